power-idle-1750: idle power of the 1.75 GHz grade
=================================================

``make check-power-idle GRADE=1750`` ran on the grade's routed levels
(grade-route-1) with the method of power-idle-3, at the grade's clock: the
testbench drives ``pipe_clk`` at 571 ps in whole picoseconds (286 ps high,
285 ps low), and the window is 5,000 cycles. Two faults of the check showed on
the first tries and were mended before this run: the cell models had no SLVT
twin, so the simulation did not compile, and the SLVT cells' pins were left
out of the activity file, which the check's 98% coverage bar caught (94.31%).

.. code-block:: text

   power:   scenario part         internal  switching    leakage      total
   power:   full     cells         189.850    116.163      0.254    306.260
   power:   idle     cells          24.615     11.103      0.315     36.032
   power:   enabled  cells         167.540     89.247      0.268    257.060
   power: idle / full                 11.77%  (limit 15%)
   power: enabled, no pass / full     83.94%
   power: PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (power-idle-3)
     - Grade
   * - Standard cells at full load
     - 273.9 mW
     - 306.3 mW
   * - Standard cells idle
     - 33.1 mW
     - 36.0 mW
   * - Idle share
     - 12.08%
     - 11.77%
   * - Leakage, idle
     - 0.10 mW
     - 0.32 mW

Every figure scales with the clock, by 640 / 571.4 = 1.12, and full load also
carries the grade's larger cells. The SLVT cells (6.8% of the engine's cells)
triple leakage, which still stays under 1% of idle power. As in 1.0 the idle
power is mostly the spine's ungated tree and its port buffers (30.6 of
36.0 mW).
