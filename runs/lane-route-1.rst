lane-route-1: partition routed to GDS
=====================================

The partition was carried from placement (lane-place-2) through scan
stitching, clock tree, global and detailed routing, fill and GDS. Eight chains
of 631 flops each end in a lock-up latch, gated onto ``scan_out`` by
``scan_en`` so that the functional output is a constant, as in the RTL. The
tree is built with a bounded skew on LVT buffers and the SRAM clock pins on the
register tree, and hold is repaired after the tree, at global route and again
on the extracted wires after detailed routing.

.. code-block:: text

   ss setup WNS      8.8 ps        ff setup WNS      115.0 ps
   ss hold WNS       31.6 ps       ff hold WNS       10.2 ps
   ss insertion      239.1 ps      ff insertion      149.3 ps
   ss skew           15.0 ps       ff skew           13.7 ps
   ss port offset    8.4 ps at 1157 port registers
   cells             20585
   cell area         3195.3 um2
   utilization       69.0 %
   DRC violations    0

The sign-off command's routing, electrical, slack and clocks checks passed on
this database (clock skew 14.3 ps, port skew 8.2 ps against 32 ps, clock slew
27.8 ps at TT against 60 ps). The routed netlist is proved equal to the RTL.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed (lane-place-2)
     - Routed (lane-route-1)
   * - Setup WNS at SS
     - +24.8 ps (ideal clock)
     - +8.8 ps
   * - Hold WNS at FF
     - not timed
     - +10.2 ps
   * - Cell area
     - 2,861.6 um2
     - 3,195.3 um2
   * - Utilization
     - 64.8%
     - 69.0%

The hold buffers take 8.83% of the cell area, against the specification's 7%.
Most sit on the ``in_slice`` and ``ctl_`` input paths, whose minimum input
delay of 0 ps leaves the port registers the whole early derate to cover. A
trial with a minimum input delay derived from the top's port buffer (10 ps)
and spine register (25 ps), lane-route-2, changed the placement after the
tree enough that detailed routing left five violations, so it was not kept.
The miss stands in ``signoff/pending``.
