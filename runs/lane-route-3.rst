lane-route-3: partition routed with delay cells for hold
========================================================

The partition was carried again from the stitched placement of lane-route-1
through the clock tree, global and detailed routing, GDS and views. Placement
and tree are unchanged. Each hold repair (after the tree, at global route and
on the extracted wires) may now use the kit's delay cells ``HB1xp67`` to
``HB4xp67`` in RVT, which the platform's ``*xp*`` pattern bars along with the
other weak cells. The bar is lifted for each ``repair_timing -hold`` and set
again right after it, so that setup, slew and load repair still never pick an
``*xp*`` cell. Setup and hold repair at global route are two calls for that
reason. The router runs with seed 2.

Cause
-----

After the tree and setup repair, and before any hold repair, 800 endpoints
are short of the 6 ps hold margin at FF and 561 at SS.

.. list-table::
   :header-rows: 1

   * - Paths
     - Endpoints at FF
     - Short at FF, mean and worst
     - Endpoints at SS
     - Short at SS, mean and worst
   * - ``in_slice`` to its first register
     - 512
     - 37.9 and 46.3 ps
     - 512
     - 52.8 and 63.0 ps
   * - ``ctl_`` inputs
     - 52
     - 24.8 and 43.1 ps
     - 40
     - 35.1 and 58.6 ps
   * - ``scan_in`` to the first flop of each chain
     - 8
     - 25.7 and 34.4 ps
     - 8
     - 24.1 and 38.9 ps
   * - Registers to SRAM inputs
     - 219
     - 5.3 and 34.5 ps
     - 1
     - 4.2 ps
   * - Registers to scan inputs
     - 9
     - 0.8 and 1.6 ps
     - 0
     -

The ``in_slice`` paths carry 88% of the shortfall at FF, summed over the
endpoints. SS is short by more picoseconds, but a buffer is about twice as
slow there, so FF sets the number of cells. The minimum input delay of 0 ps
counts from the register that stands for the mean clock arrival. The timer
launches from that register's early arrival (0.95 derate) and captures at the
port register's late arrival (1.05). An input delay with a reference pin has
no clock path of its own, so the tree that the two clock paths share earns no
reconvergence credit. Below, they share six levels, which account for 15.6 ps
of the 25.3 ps between launch and capture at FF. Uncertainty and the flop's
hold time add 16 ps, against a port wire of under 1 ps.

.. code-block:: text

   Startpoint: in_slice[15] (input port clocked by pipe_clk)
   Endpoint: g_pair[0].u_pair.slice_q1[15]$_DFF_P_
   Corner: ff
    103.16 ^ clkbuf_5_4_0_pipe_clk/Y (BUFx8_ASAP7_75t_L)
    140.26 ^ g_pair[2].u_pair.slice_q4[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    140.26 v input external delay
    141.21 v g_pair[0].u_pair.slice_q1[15]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
    118.72 ^ clkbuf_5_4_0_pipe_clk/Y (BUFx8_ASAP7_75t_L)
    165.51 ^ g_pair[0].u_pair.slice_q1[15]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    173.51   clock uncertainty
      0.00   clock reconvergence pessimism
    181.46   library hold time
    -40.26   slack (VIOLATED)

A BUFx2 adds about 11 ps there, so lane-route-1 put three or four buffers on
each ``in_slice`` bit after the tree. At FF, with a 10 ps input slew and 1.44 fF of load,
``HB4xp67_ASAP7_75t_R`` gives 37.8 ps rising and 45.2 ps falling for
0.102 um2, and ``BUFx2_ASAP7_75t_R`` gives 16.7 and 17.2 ps for 0.073 um2.

Trials at the clock tree
------------------------

Each trial repaired hold once on the same tree and was judged there, before
routing.

.. list-table::
   :header-rows: 1

   * - Trial
     - Hold cells
     - Hold cell area
     - Share of cell area
   * - Buffers only, margin 6 ps (lane-route-1)
     - 2,492
     - 211.5 um2
     - 6.77%
   * - Buffers only, margin 4 ps
     - 2,476
     - 209.3 um2
     - 6.70%
   * - Delay cells free, margin 6 ps (kept)
     - 1,556
     - 113.7 um2
     - 3.76%
   * - Delay cells free, margin 4 ps
     - 1,485
     - 110.5 um2
     - 3.65%
   * - Delay cells free, tree of BUFx16f and BUFx24 only
     - 1,612
     - 119.3 um2
     - 3.93%
   * - Delay cells free, sink clusters of 40 um at most
     - 1,621
     - 118.7 um2
     - 3.92%

The margins stay, since a 4 ps margin saves only 3 um2 and the margin covers
the hold that flat timing at the top takes from the partition's paths. The
clock wire estimate of M5, M3 or the platform's own value gave the same tree to
the picosecond, because the tree builder prices its trunks by the layers that
they will be routed on. The two other trees came out 4 to 6 ps later at FF and
needed more cells. The SRAM clock pins already sit on the register tree, 3 ps after the
mean at FF, and their inputs account for 5% of the shortfall, so they were left
as they were.

Routing
-------

With seed 1, the first detailed route left a spacing violation and a short to
VSS on M4 at ``rdata_out[0]`` of the SRAM of ``g_pair[4]``, and extraction then
stopped on the short (RCX-0577). Seed 3 left three violations of the same kind
at a pin of the SRAM of ``g_pair[1]``. Seed 2 routed clean, and the make flow
gives the same result on a second run. Detailed routing at the SRAMs' M4 pins
is marginal on this floorplan, with either kind of hold cell.

Results
-------

.. code-block:: text

   cells             19648
   cell area         3072.4 um2
   utilization       67.4 %
   repair cells      682 at global route, 126 after detailed routing
   routed setup WNS  -20.3 ps at global route
   DRC violations    0
   ss setup WNS      10.7 ps        ff setup WNS      121.2 ps
   ss hold WNS       26.5 ps        ff hold WNS       9.9 ps
   ss insertion      240.1 ps       ff insertion      150.0 ps
   ss skew           13.7 ps        ff skew           12.9 ps
   ss port offset    7.2 ps         ff port offset    6.7 ps
   hold buffers      2355 cells, 161.7 of 3072.4 um2, 5.26 %

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-route-1
     - lane-route-3
   * - Hold cells
     - 3,301
     - 2,355
   * - Hold cell area
     - 282.1 um2
     - 161.7 um2
   * - Share of cell area
     - 8.83%
     - 5.26%
   * - Hold cells after the tree
     - 2,474
     - 1,538
   * - Cells added at global route and after detailed routing
     - 442 and 367
     - 682 and 126
   * - Setup WNS at SS, global route
     - -3.6 ps
     - -20.3 ps
   * - Setup WNS at SS
     - +8.8 ps
     - +10.7 ps
   * - Hold WNS at FF
     - +10.2 ps
     - +9.9 ps
   * - Cell area
     - 3,195.3 um2
     - 3,072.4 um2
   * - Utilization
     - 69.0%
     - 67.4%
   * - Router violations
     - 0
     - 0

Of the 2,355 hold cells, 2,325 are delay cells (1,312 HB1, 475 HB2, 457 HB3
and 81 HB4) and 30 are buffers. The sign-off command's routing, slack,
electrical and clocks checks passed on this database, with setup +12.1 ps at
SS, hold +9.3 ps at FF, clock skew 14.0 ps, port skew 7.1 ps and clock slew
27.75 ps. The routed netlist is proved equal to the RTL, and all eight chains
shift 631 flops once the scan check counts delay cells as buffers.

Not checked
-----------

The top was not built again on these views. Counted flat with the routed top
of engine-route-1, hold cells take 6.05% of the cell area, but the top's own
share stays at 8.64% until its flow frees the delay cells too. In the
new FF view the largest hold requirement of an ``in_slice`` pin is 152.1 ps,
1.6 ps above that of lane-route-1. The setup loss at global route, which the
extracted wires make up, was not traced to its paths.
