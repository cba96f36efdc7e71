engine-route-4: top with the scan-input fix, the wider mesh and the tap trim
===========================================================================

Three runs of the top followed the first whole sign-off run of engine-route-2,
all on the partition of lane-route-4.

engine-grt-2 kept hold on every scan input in functional mode. Hold repair
then padded the sixteen chain inputs of the partitions as well, the top's hold
cells after the tree rose from 95 to 264, and the control paths to the outer
partitions reached -37.5 ps at global route. The gate for detailed routing
(-32 ps) refused it.

engine-route-3 keeps hold only on the spine's chains (``scan_in[16]`` to
``[20]``), keeps the stitched input buffers, and has the wider M8 and M9 mesh
of engine-ir-1. It routed with no violation, but its tap spread read 15.8 ps
at SS against the 15 ps target: the spine's tap arrived 12.9 ps after the
partition pins, where global routing had them 3 ps apart.

engine-route-4 adds the tap trim to the route stage. On the extracted wires it
resized the tap buffer and the gate's stand-in:

.. code-block:: text

   route: spine tap at 257.6 ps (ss) and 161.3 ps (ff), partition pins at 244.7 ps and 153.7 ps
   route: spine_tap from BUFx12f_ASAP7_75t_L to BUFx6f_ASAP7_75t_L, spine tap at 254.5 ps (ss) and 159.3 ps (ff)
   route: spine_copy_gate from BUFx3_ASAP7_75t_R to BUFx6f_ASAP7_75t_L, spine tap at 247.9 ps (ss) and 157.0 ps (ff)

.. list-table::
   :header-rows: 1

   * - Figure
     - engine-route-2
     - engine-grt-2
     - engine-route-3
     - engine-route-4
   * - Setup WNS at SS, global route
     - -10.6 ps
     - -37.5 ps
     - -21.8 ps
     - -21.8 ps
   * - Setup WNS at SS, routed
     - +9.9 ps
     -
     - +10.9 ps
     - +3.3 ps
   * - Hold WNS at FF, routed
     - +3.9 ps
     -
     - +3.8 ps
     - +3.8 ps
   * - Tap spread at SS
     - 10.2 ps
     -
     - 15.8 ps
     - 6.2 ps
   * - Skew over the top's registers at SS
     - 33.5 ps
     -
     - 32.9 ps
     - 29.1 ps
   * - Insertion at SS
     - 519.4 ps
     -
     - 519.1 ps
     - 513.7 ps
   * - Cells, cell area
     - 56,031, 7,314.5 um2
     -
     - 54,940, 7,199.7 um2
     - 54,940, 7,199.7 um2
   * - Router violations
     - 0
     -
     - 0
     - 0

The earlier tap moves the spine's registers about 6 ps earlier, which costs
the spine-to-partition paths the same in setup: the worst setup at SS fell
from +10.9 to +3.3 ps. The figures come from the flow's own reports and the
clock report of each run.
