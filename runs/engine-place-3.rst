engine-place-3: top level placed after a high-effort synthesis
==============================================================

With the spine 50 um wide (engine-place-1) its 30,000 cells filled about 75%
of it, spilled into the south and north strips, and missed by about 250 ps.
The spine is now sized from its cell area at 55% (73.4 um). That run
(engine-place-2) still missed by 197.5 ps on three spine paths of about 18
logic levels, each lengthened by wire across the 5,248-flop slot table:

.. code-block:: text

   bitmap_q2 -> rules -> new entry -> S1 bypass -> bitmap_q2     -197 ps
   command CLEAR -> S1 bypass -> bitmap_q2                        -181 ps
   table read of the command port -> cmd_bitmap                   -176 ps

These are logic depth, not placement, so synthesis was asked for a
high-effort build aimed at speed (66 s instead of 16 s). The spine paths then
close, and the worst path is a control line to the farthest partition
(``u_lane0``), about 300 um of wire into a partition pin that carries 130 to
156 ps of setup in the partition's view.

.. list-table::
   :header-rows: 1

   * - Run
     - Synthesis
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Overflow
   * - engine-place-2
     - default
     - -197.5 ps
     - -18,123 ps
     - +18.5 ps
     - 0
   * - engine-place-3
     - high effort, speed
     - +11.9 ps
     - 0
     - +21.8 ps
     - 0

.. code-block:: text

   placed cells      43875
   cell area         6219.8 um2
   setup WNS         11.9 ps
   setup TNS         0.0 ps
   hold WNS          21.8 ps
   farthest from tap 24.9 um, 0 cells over 30 um

The die is 877.392 x 106.920 um, about 8.2 to 1 rather than the outline's
6 to 1, because the partitions came out 85.3 um tall at 63% utilization. The
views of the partition come from its placed database without a clock tree,
so the top's slack at the partition pins is an estimate.
