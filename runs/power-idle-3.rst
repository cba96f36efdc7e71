power-idle-3: idle power of the reshaped engine
===============================================

``make check-power-idle`` ran on the routed levels of engine-route-5 and
lane-route-5, with the method of power-idle-1: a gate-level simulation of the
flat routed engine in three scenarios, each with a window of 5,000
``pipe_clk`` cycles after the workload has run, read by the router's power
analysis at TT with the extracted wires of both levels.

.. code-block:: text

   power:   scenario part         internal  switching    leakage      total
   power:   full     cells         171.440    102.420      0.080    273.930
   power:   idle     cells          22.749     10.237      0.104     33.089
   power:   enabled  cells         151.990     78.420      0.087    230.500
   power:   full     spine   41.212  partitions  232.718
   power:   idle     spine   28.334  partitions    4.755
   power: idle / full                 12.08%  (limit 15%)
   power: enabled, no pass / full     84.15%
   power: PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - power-idle-2 (old outline)
     - power-idle-3
   * - Standard cells at full load
     - 264.4 mW
     - 273.9 mW
   * - Idle share
     - 10.98%
     - 12.08%
   * - Enabled with no pass
     - 83.96%
     - 84.15%

Of the 33.1 mW that the idle engine draws, 28.3 mW is in the spine, whose
ungated tree (``spine_free``, 6,100 registers) and port buffers keep running
while the partitions' gates are shut. The run took 367 s. The SRAM figures come from the kit's model
with the placeholder clock energy and are not part of the target.
