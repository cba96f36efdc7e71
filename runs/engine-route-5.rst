engine-route-5: top on the reshaped outline and rebuilt grid
============================================================

The top was rebuilt from synthesis around the partitions of lane-route-5,
with the grid of engine-ir-2, the routed-wire repair and the tap trim in an
ECO stage of their own, and flat timing at the end of ``make top-route``.

Floorplan
---------

.. code-block:: text

   spine             61.344 um wide in a gap of 73.656 um, 5013.6 um2 of cells
   channels          6.264 6.696 6.264 6.264 6.696 6.264 um
   channel taps      12

The die is 734.400 x 124.740 um, 91,609 um2 at 5.89 to 1, against the goals
of 95,000 um2 and 5.5 to 6.5 (engine-place-4 was 877.392 x 106.920 um at
8.2 to 1). Synthesis gives 30,355 cells, placement 45,792 with the port
buffers and repeaters, and the routed top holds 61,627.

Routing
-------

The first routed top (same run, before the fix) left 1,596 V6 cut spacing
markers, all in the strips: where an M7 strap crosses the outermost M6 pair,
the grid generator had put a single row of cuts at each edge of the M6 strap
on top of the full 7 x 7 array. The grid script now drops the 228 redundant
arrays, and the routed top has no router violation.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (SS)
     - Hold WNS (FF)
     - Note
   * - Placement
     - -37.9 ps
     -
     - ideal clocks, overflow 0
   * - Clock tree
     - -56.6 ps
     - +1.8 ps
     - before the repair at global route
   * - Global route
     - -4.8 ps
     - +3.3 ps
     - overflow 0, detailed routing may start
   * - Detailed route, extracted
     - +9.9 ps
     - -11.0 ps
     - ECO stage, before
   * - ECO, extracted
     - +9.9 ps
     - +7.0 ps
     - ECO stage, after

ECO stage
---------

The first ECO passed the top's own timing, and flat timing then failed one
endpoint by 0.2 ps at FF: ``out_disp[1]``, launched in the spine. The port
budgets count from the register nearest the mean clock arrival. Timed flat,
that register lies in ``u_lane3``, whose clock shares only the H-tree's root
with the spine's registers, so the derates on the rest of both paths take
about 30 ps of hold that the top alone credits back (+29.3 ps at the top
against -0.2 ps flat on the same path). The ECO now holds the spine's pipe
outputs to 30 ps more, with every other cell locked. The plain repair then
padded every endpoint to the slack it keeps in hand (1,436 buffers for three
endpoints), so it is capped at 0.1% of the cells, which gave 100.

.. code-block:: text

   figure                       before      after
   ss setup WNS (ps)               9.9        9.9
   ss hold WNS (ps)                8.8       28.7
   ff setup WNS (ps)             186.6      189.1
   ff hold WNS (ps)              -11.0        7.0
   ff hold TNS (ps)             -522.9        0.0
   spine tap - pins (ps)          -7.1       -0.7

The spine's tap buffer went from ``BUFx12f`` to ``BUFx4``, which brings the
tap to 0.7 ps of the partition pins at SS.

Clock tree and flat timing
--------------------------

.. code-block:: text

   tap spread                   6.4 ps (ss), 4.5 ps (ff)
   insertion, latest register   505.8 ps (ss), 318.2 ps (ff)
   flat_skew_ss_func     pipe_clk 25.6 ps over 46899 registers
   flat_skew_ff_func     pipe_clk 32.5 ps over 46899 registers
   flat_insertion_ss_func  pipe_clk 512.5 ps, fabric_clk 115.8 ps, limit 650 ps
   flat_setup_ss_func    setup WNS 9.9 ps, 0 failing endpoints
   flat_hold_ff_func     hold WNS 7.1 ps, 0 failing endpoints
   flat_boundary_hold_ff_func  hold into partitions WNS 20.0 ps, out of them 20.9 ps
   flat: 64 passed, 0 pending, 0 failed

Hold into the partitions covers the ``ctl_`` paths into every copy, the nearest
(``u_lane3`` and ``u_lane4``) and the farthest (``u_lane0`` and ``u_lane7``).

Cell shares (``make check-targets``): hold buffers 4.69% of the partition's
cell area, 5.02% of the top's (the 100 output buffers included) and 4.77%
flat, SLVT none. With the uncapped repair of the spine's outputs (1,436
buffers) the top had read 5.95%.

Worst paths
-----------

From the release run of 1.1 (``runs/release-1.1.rst``), which rebuilt this
layout byte for byte from a clean clone. The worst setup path at SS is the
spine's occupancy read, through four buffer levels of the read decode into
the 128-entry select:

.. code-block:: text

   Startpoint: u_spine.u_occupancy.read_slot_q1[20]$_DFF_P_
   Endpoint: u_spine.u_occupancy.counter_q2[7]$_DFF_P_
                    26.64    0.75  496.68 ^ u_spine.u_occupancy.read_slot_q1[20]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        4    2.47   43.53   75.17  571.85 ^ u_spine.u_occupancy.read_slot_q1[20]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        7   10.74   39.47   37.21  673.08 ^ load_slew30202/Y (BUFx4f_ASAP7_75t_L)
       13    8.33   39.08   45.39  718.47 ^ rebuffer14072/Y (BUFx3_ASAP7_75t_L)
       15    9.96   45.89   43.82  762.29 ^ load_slew30449/Y (BUFx3_ASAP7_75t_L)
       16    9.65   44.59   45.18  807.47 ^ load_slew30450/Y (BUFx3_ASAP7_75t_L)
        1    3.54   52.97   60.52  867.99 ^ _51158_/Y (OA332x1_ASAP7_75t_L)
                    41.86    5.11 1083.01 v u_spine.u_occupancy.counter_q2[7]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                    26.76    0.35 1071.27 ^ u_spine.u_occupancy.counter_q2[7]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                            59.76 1111.03   clock reconvergence pessimism
                           -18.10 1092.94   library setup time
                                     9.93   slack (MET)

The worst hold path at FF is an AHB-Lite input into the register side:

.. code-block:: text

   Startpoint: ahb_hready (input port clocked by fabric_clk)
   Endpoint: u_spine.u_regs.transfer_valid$_DFFE_PP_
                             0.00   55.18 v input external delay
        5    3.62   13.05   15.36   71.36 v input13/Y (BUFx2_ASAP7_75t_R)
        1    0.58    6.21   14.86   86.22 v _53093_/Y (AO32x1_ASAP7_75t_R)
                    15.73    1.69   66.10 ^ u_spine.u_regs.transfer_valid$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                             5.07   79.17   library hold time
                                     7.08   slack (MET)
