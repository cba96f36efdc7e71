lane-route-5: partition reshaped to 10 um strips
================================================

The partition was rebuilt from synthesis with logic strips of 10 um instead
of 14 um (``STRIP_WIDTH``), the same 63% starting utilization, the four
bit-sliced columns and the SRAM stacks on the strips' east sides. The outline
goes from 94.176 x 85.320 um to 77.760 x 103.140 um (180 x 0.432 um, 380 rows
and two edge rows), which brings the top to 734.4 x 124.7 um.

.. code-block:: text

   floorplan: cells 2767.4 um2, 8 SRAMs 2247.2 um2, 63% over the core
   floorplan: partition 77.760 x 103.140 um (180 x 0.432, 380 rows and 2 edge rows), utilization 62.9%
   floorplan: 0 taps placed in strip rows
   floorplan: 1139 rows, none under 10.000 um

A 10 um strip holds the west-edge pins of its two SRAMs and the logic of 128
slice bits. The shape was judged at placement and global route before the
rest of the flow ran. The first global routes overflowed 1,858 tracks on
1,706 edges, and the router's extra iterations cleared them to none. In the
placement picture (``pictures/ina_lane_place.png``) the strips fill their
height and spill a little above and below the SRAM stacks, and the SRAM edges
show no hole. The stock tap insertion's end caps already tap every strip row,
so the strip script added no tap, and the farthest cell is 12.4 um from a tap.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M3              248724         93619           37.64%             0 /  0 /  0
   M5              225540         60875           26.99%             0 /  0 /  0
   Total           823823        211150           25.63%             0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-route-4 (14 um strips)
     - lane-route-5 (10 um strips)
   * - Outline
     - 94.176 x 85.320 um
     - 77.760 x 103.140 um
   * - Placed setup WNS (SS)
     - +24.8 ps
     - +31.1 ps
   * - Routed setup WNS (SS)
     - +17.7 ps
     - +19.0 ps
   * - Routed hold WNS (FF)
     - +11.3 ps
     - +9.8 ps
   * - Cells routed
     - 19,716
     - 19,541
   * - Router violations
     - 0
     - 0
   * - Insertion and skew (SS)
     -
     - 228.3 ps, 14.3 ps

The floorplan check now derives the partition width from ``STRIP_WIDTH``.
On the placed partition of the 14 um strips (rebuilt from commit 843fdda) it
fails:

.. code-block:: text

   partition width    94.176 um    77.760 um, 4 x (10 + 2 x 0.54 + 8.360) on the 0.432 um grid FAIL
   17 passed, 1 failed, 1 reported, 1 open

The placed and routed pictures are ``pictures/ina_lane_place.png`` and
``pictures/ina_lane_routed.png``.

Worst paths
-----------

From the release run of 1.1 (``runs/release-1.1.rst``), which rebuilt this
layout byte for byte from a clean clone. The worst setup path at SS is the
fold loop, launched 43 ps after its capturing flop is clocked:

.. code-block:: text

   Startpoint: g_pair[2].u_pair.sum_q[45]$_DFFE_PP_
   Endpoint: g_pair[2].u_pair.sum_q[57]$_DFFE_PP_
                            253.48  253.48   clock network delay (propagated)
        4    2.97   56.30  108.62  362.10 v g_pair[2].u_pair.sum_q[45]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
        1    0.95   68.04   28.28  689.24 ^ _19910_/CON (FAx1_ASAP7_75t_L)
        1    0.62   20.26   45.00  801.28 v _19916_/Y (AO332x1_ASAP7_75t_L)
                            210.41  850.41   clock network delay (propagated)
                            -21.74  820.32   library setup time
                                     19.00   slack (MET)

The worst hold path at FF is a scan link between two fold-pair registers:

.. code-block:: text

   Startpoint: g_pair[7].u_pair.slice_q4[0]$_DFF_P_
   Endpoint: g_pair[7].u_pair.mem_q[1]$_DFFE_PP_
                            131.98  131.98   clock network delay (propagated)
        2    1.26   14.04   29.81  161.79 v g_pair[7].u_pair.slice_q4[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                            152.80  152.80   clock network delay (propagated)
                              8.07  152.12   library hold time
                                      9.77   slack (MET)
