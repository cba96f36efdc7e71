power-idle-1: idle power of the routed engine against full load
================================================================

The requirements allow the standard cells of an idle engine at most 15% of
their power at full load. Idle is the disabled state, with the slice inputs
still toggling, because the integrator steers the pipe's traffic around the
engine rather than stopping it. The routed engine (top of 15:57, partition of
16:13) draws 31.9 mW in its standard cells when idle and 268.1 mW at full
load, an idle share of 11.9%. With the engine enabled and no valid pass the
standard cells draw 83.9% of full load. ``make check-power-idle`` passes.

Method
------

``tests/power_tb.sv`` drives the ports of the flat gate-level design, the
routed top with its eight routed partition copies, the kit's cell models and
the SRAM model, with zero delays. Every scenario starts the same way: both
resets, sixteen job masks of the workload's sizes, CLEAR_ALL, ENABLE, and
1,000 cycles of the workload (1 KB packets over 64 slot pairs, a pass in every
cycle, as in the testbench's ``workload`` run). The engine is then brought to
the scenario's state, and the simulator writes the activity of every net in a
window of 5,000 ``pipe_clk`` cycles (3.2 us at 0.640 ns) from 1.5 us.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Scenario
     - State in the window
   * - full
     - The workload goes on: 5,000 passes taken, 3,928 ABSORB and 1,072
       RESULT, no PASS or LOOPBACK
   * - idle
     - ``CTRL.ENABLE`` cleared and STATUS.STOPPED read before the window,
       ``in_hdr_ready`` low throughout
   * - enabled
     - ``in_hdr_ready`` high, ``in_hdr_valid`` low throughout

In every scenario ``in_slice`` and ``in_hdr`` take new random data in every
cycle, ``fabric_clk`` runs at 500 MHz and the bus is idle. The testbench fails
if the scenario's state is reached late, if an output is unknown in the
window, or if the counts above differ.

The simulator reports the activity of nets, so ``scripts/power_idle.py`` gives
every pin of every cell the activity of its net before the router reads it.
The router (``flow/common/power.tcl``) links the top with the partition
netlist, reads the top's SPEF and the partition's SPEF on each of ``u_lane0``
to ``u_lane7``, and reports power with the typical Liberty views (RVT and LVT,
``TT_LIB_FILES``). Both levels are extracted with the kit's single set of RC
rules, so the SPEF written for SS serves the typical corner. The check copies
the four inputs first, because the first full run read a top that had been
routed again between the simulation and the power analysis. That run found
only 95.53% of the pins annotated and failed.

Results
-------

.. code-block:: text

   power:   full       814513 of   814513 pins (100.00%), 224 of 216473 cells' drivers
   power:   scenario part         internal  switching    leakage      total
   power:   full     cells         169.620     98.428      0.072    268.120
   power:   full     SRAMs         538.430      2.012      8.250    548.690
   power:   idle     cells          23.300      8.527      0.095     31.922
   power:   idle     SRAMs           0.000      0.000      8.250      8.250
   power:   enabled  cells         149.870     74.898      0.080    224.840
   power:   enabled  SRAMs         538.000      0.000      8.250    546.250
   power: idle / full                 11.91%  (limit 15%)
   power: enabled, no pass / full     83.86%

The 224 drivers without parasitics are 28 full-adder outputs in each
partition that drive nothing. The SRAM lines come from the kit's placeholder
view (8.4 mW an instance while clocked, against the specification's 2.5 mW)
and are given only to show that they are kept out of the ratio.

Of the idle 31.9 mW, 26.9 mW is in the spine and 5.0 mW in the eight
partitions, whose clocks are stopped. The spine's share is the logic that the
plan keeps on the ungated clock and the buffers that the toggling inputs
drive:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Spine cells
     - Idle
     - Full
   * - Registers of the occupancy table and counters (5,698 flops)
     - 10.2 mW
     - 10.8 mW
   * - Leaves of the spine's clock tree (257 buffers)
     - 4.6 mW
     - 4.6 mW
   * - Hold buffers (6,678)
     - 4.5 mW
     - 4.5 mW
   * - Input port buffers (4,183)
     - 3.5 mW
     - 3.5 mW
   * - Spine in all
     - 26.9 mW
     - 38.8 mW

The enabled state without passes costs nearly full power because every
partition still loads ``in_slice`` into its slice register and returns it on
``out_slice`` in every cycle, as the interface specification requires.

The partition was routed again during this work, with fewer hold buffers on
its inputs, and the idle share fell with it:

.. list-table::
   :header-rows: 1

   * - Partition layout
     - Hold buffers in the partition
     - Idle, cells
     - Full, cells
     - Idle / full
   * - 13:37
     - 3,301
     - 39.7 mW
     - 279.8 mW
     - 14.20%
   * - 16:13
     - 2,401
     - 31.9 mW
     - 268.1 mW
     - 11.91%

On the 13:37 layout a second seed gave 14.19%. The whole check took 4 min 17 s
of wall time: the three simulations side by side on one thread each (136 s,
up to 3.1 GB each), then the router on four threads (27 to 35 s a scenario).

Not measured
------------

The simulation has no delays, so glitches are not counted in any scenario.
They add most where the fold lanes add, at full load, so the idle share is
more likely overstated than understated. Only the typical corner was
analysed. Random data toggles half of the slice bits in every cycle, more
than gradients are likely to. At full load 0.56% of the net time is unknown,
from the SRAM model's unknown read where a read meets a write of the same
word, which the forwarding never uses. That time counts as no toggle. Register
traffic, scan shift and IR drop were not part of this run.
