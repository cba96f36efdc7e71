Appleby-INA integration notes
=============================

``ina_engine`` is delivered as one routed hard macro for one pipe of the
switch. Eight routed copies of the partition ``ina_lane`` stand in one row,
four on each side of a central spine. Every slice bit enters at the south
edge directly below the partition that folds it and leaves at the north edge
directly above it, and every other port sits at the spine. You place the macro
between the pipe's stages, bring ``pipe_clk`` and ``fabric_clk`` to its two
clock pins, feed it from the bump grid above it and configure it over
AHB-Lite. What the ports and registers do is given in the interface
specification (:doc:`interface`), and how the engine is built in the plan
(:doc:`plan`).

Each figure below names its source, which is a run record in ``runs/`` or the
make target and the build file that it comes from. The layouts described here
are those of runs lane-route-5 and engine-route-5, and the figures that those
records leave out come from the build files of the same runs.

Outline
-------

The engine is 734.400 x 124.740 um, about 5.9 to 1 (``make top-route``,
``build/ina_engine/6_final.def``, and ``SIZE`` in the abstract). Its cells and
partitions stay inside that rectangle, and its abstract obstructs every layer
from M1 to M9 over the whole of it, so nothing of yours can be routed across
the engine.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Part
     - Size and place
   * - Partition ``ina_lane``
     - 77.760 x 103.140 um, eight copies at y = 10.800 um. ``u_lane0``,
       ``u_lane2``, ``u_lane4`` and ``u_lane6`` are mirrored about the y axis
   * - Partition x origins
     - 0.216, 84.240, 168.696, 252.720, 404.136, 488.160, 572.616 and
       656.640 um for ``u_lane0`` to ``u_lane7``
   * - Spine
     - 73.656 um gap between ``u_lane3`` and ``u_lane4`` (x = 330.480 to
       404.136 um), of which the spine cells fill 61.344 um
   * - Channels between partitions
     - 6.264 um, and 6.696 um between ``u_lane1`` and ``u_lane2`` and between
       ``u_lane5`` and ``u_lane6``
   * - Strips
     - 10.800 um along the south and north edges, for the port buffers

The spine and channel figures come from ``make top-floorplan``
(``build/ina_engine/reports/3_floorplan_summary.txt``).

Pins
----

Every signal pin is a 0.024 x 0.084 um rectangle on M5 at the die edge
(``build/ina_engine/views/ina_engine.lef``). The abstract marks every pin
``USE SIGNAL``, the two clock pins included.

.. list-table::
   :header-rows: 1
   :widths: 36 10 10 44

   * - Pins
     - Count
     - Edge
     - x (um)
   * - ``in_slice``
     - 4,096
     - south
     - 0.348 to 734.268, under the partitions (table below)
   * - ``out_slice``
     - 4,096
     - north
     - as ``in_slice``. Bit ``i`` of both stands at the same x
   * - ``in_hdr``, ``in_hdr_valid``
     - 25
     - south
     - 358.764 to 363.852
   * - ``in_hdr_ready``
     - 1
     - south
     - 364.284
   * - ``pipe_rst_n``, ``scan_en``, ``scan_mode``
     - 3
     - south
     - 364.476 to 364.860
   * - ``pipe_clk``
     - 1
     - south
     - 367.212
   * - ``fabric_clk``, ``fabric_rst_n``
     - 2
     - south
     - 367.404 and 367.596
   * - AHB-Lite inputs (``ahb_hsel`` to ``ahb_hready``)
     - 52
     - south
     - 367.788 to 378.780
   * - AHB-Lite outputs (``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``)
     - 34
     - south
     - 378.972 to 386.268
   * - ``scan_in``, ``scan_out``
     - 42
     - south
     - 355.212 to 389.580
   * - ``out_disp``, ``out_disp_valid``
     - 3
     - north
     - 367.020 to 367.404

Partition ``u_laneK`` folds slice bits ``512K`` to ``512K+511``, and their pins
stand within the partition's width, two M5 tracks (0.096 um) apart at the
closest. The mirrored partitions run their bits from east to west
(``make top-route``, ``build/ina_engine/6_final.def``).

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Partition
     - Slice bits
     - Pin x (um), lowest bit first
     - Partition x (um)
   * - ``u_lane0``
     - 0 to 511
     - 77.868 to 0.348
     - 0.216 to 77.976
   * - ``u_lane1``
     - 512 to 1023
     - 84.348 to 161.868
     - 84.240 to 162.000
   * - ``u_lane2``
     - 1024 to 1535
     - 246.348 to 168.828
     - 168.696 to 246.456
   * - ``u_lane3``
     - 1536 to 2047
     - 252.828 to 330.348
     - 252.720 to 330.480
   * - ``u_lane4``
     - 2048 to 2559
     - 481.788 to 404.268
     - 404.136 to 481.896
   * - ``u_lane5``
     - 2560 to 3071
     - 488.268 to 565.788
     - 488.160 to 565.920
   * - ``u_lane6``
     - 3072 to 3583
     - 650.268 to 572.748
     - 572.616 to 650.376
   * - ``u_lane7``
     - 3584 to 4095
     - 656.748 to 734.268
     - 656.640 to 734.400

Clocks
------

``pipe_clk`` (1.5625 GHz) enters at the middle of the south edge. A trunk and
an H-tree carry it to the eight partitions and to a tap for the spine, and
each partition has its own tree below its clock pin. ``fabric_clk`` (500 MHz)
is asynchronous to it and clocks only the register block in the spine. The
timing models were written with no driver on any pin, and their arcs are
tables of the transition at the pin, so your timing tool takes the slew of
your own clock and data drivers.

Your clock tree must balance the insertion delay of the engine against your
own registers that exchange data with it. Deliver ``pipe_clk`` to the engine
earlier than to those registers by that insertion, so that both ends of each
port are clocked together. The route stage measures the tree at SS and
FF, and the timing models carry the insertion at every corner as clock-tree
path arcs.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ``pipe_clk``, from its pin
     - SS
     - TT
     - FF
   * - Partition clock pins and spine tap
     - 244.1 to 250.4 ps
     - not measured
     - 152.5 to 157.0 ps
   * - Registers of the top
     - 450.4 to 472.2 ps
     - not measured
     - 270.1 to 283.0 ps
   * - Registers of the flat design, estimated
     - 443.3 to 480.4 ps
     - not measured
     - 270.1 to 306.3 ps
   * - Latest register, late arrival
     - 505.8 ps
     - not measured
     - 318.2 ps
   * - Mean over every register, timed flat
     - 462.4 ps
     - not measured
     - 288.5 ps
   * - Mean late arrival over the registers and partition pins
     - 493.8 ps
     - 369.5 ps
     - 298.9 ps
   * - Timing model, clock-tree path (earliest to latest)
     - 401.0 to 496.7 ps
     - 304.3 to 381.8 ps
     - 246.0 to 317.2 ps

The first four rows come from the route stage's clock report (``make
top-route``, ``build/ina_engine/reports/6_final_clock.txt``), which also gives
a tap spread of 6.4 ps at SS and 4.5 ps at FF (engine-route-5). The mean comes
from the flat timing that ends ``make top-route``
(``build/flat/ss_func/summary.txt`` and ``ff_func``), which also gives a skew
of 25.6 ps at SS and 32.5 ps at FF over 46,899 registers, and a mean
``fabric_clk`` arrival of 104.2 ps at SS and 60.1 ps at FF. The row of late
arrivals comes from the project's clock check (``make check-clocks``, which
also finds the clock-pin slew at TT at 47.3 ps), with each partition pin
standing for its registers through its view. The last row is
the rising edge of the timing models (``make top-views``,
``build/ina_engine/views/ina_engine_*.lib``) with the constraints' 5% derate
applied. The models put the insertion of ``fabric_clk`` at 73.7 to 92.0 ps at
SS, 55.5 to 69.5 ps at TT and 45.5 to 57.3 ps at FF.

The clock report and flat timing drive each clock pin with the constraints'
``BUFx2_ASAP7_75t_R``, and the timing models drive none, so the measured
arrivals read later than the models' clock-tree paths. Take the insertion
that your tree balances against from the models with your own clock driver,
or from the measured figures if your driver is of that size.

Time the engine with propagated clocks. The models hold the insertion in
their clock-tree path arcs and include it in every setup, hold and
clock-to-output arc, so an ideal clock drops it from the clock-to-output arcs
and reads them some 470 ps early at SS. The models' delay arcs
(clock-to-output and clock-tree path) are written without the 5% cell derate
of the constraints, which your timing tool applies to them as it does to any
cell. Their setup and hold arcs include the derate of the paths inside.

Port budgets
------------

The constraints give each port group one budget, counted from the mean clock
arrival at the registers of the engine (table above), at SS, TT and FF alike
(``constraints/`` and the plan, section Boundary budgets). An input budget is
the time after that arrival by which your stage must have the data at the
pin. An output budget is the time that your stage needs after the pin, before
the next edge. Every budget has a minimum of 0 ps for hold.

.. list-table::
   :header-rows: 1
   :widths: 40 16 22 22

   * - Ports
     - Clock
     - Functional mode
     - Shift mode
   * - ``in_slice`` in
     - ``pipe_clk``
     - 230 ps
     - path cut
   * - ``out_slice`` out
     - ``pipe_clk``
     - 225 ps
     - path cut
   * - ``in_hdr``, ``in_hdr_valid`` in
     - ``pipe_clk``
     - 260 ps
     - path cut
   * - ``in_hdr_ready`` out
     - ``pipe_clk``
     - 225 ps
     - path cut
   * - ``out_disp``, ``out_disp_valid`` out
     - ``pipe_clk``
     - 300 ps
     - path cut
   * - AHB-Lite inputs and outputs
     - ``fabric_clk``
     - 1.0 ns
     - path cut
   * - ``scan_in[19:0]``, ``scan_out[19:0]``
     - ``pipe_clk``
     - 230 ps in, 225 ps out, paths cut but hold from ``scan_in[19:16]``
     - 4 ns
   * - ``scan_in[20]``, ``scan_out[20]``
     - ``fabric_clk``
     - 1.0 ns, paths cut but hold from ``scan_in[20]``
     - 4 ns
   * - ``pipe_rst_n``, ``fabric_rst_n``
     - none
     - assertion within 640 ps and 2.0 ns
     - not timed

The timing models state what the engine itself needs at its pins. The table
gives the worst arc of each group at each corner, counted from the clock edge
at the clock pin with the insertion included, for inputs that switch with
no slew and for 4 fF on each output (``make top-views``,
``build/ina_engine/views/ina_engine_*.lib``). A negative setup means that the
data may arrive after the edge at the pin.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Ports, setup / hold
     - SS
     - TT
     - FF
   * - ``in_slice``
     - -133.3 / 344.9 ps
     - -138.9 / 269.8 ps
     - -133.6 / 234.1 ps
   * - ``in_hdr``, ``in_hdr_valid``
     - -159.9 / 364.5 ps
     - -139.6 / 281.1 ps
     - -125.2 / 232.0 ps
   * - AHB-Lite inputs
     - 215.2 / 39.7 ps
     - 136.2 / 34.5 ps
     - 95.4 / 32.3 ps

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Ports, clock-to-output latest / earliest
     - SS
     - TT
     - FF
   * - ``out_slice``
     - 798.5 / 550.9 ps
     - 580.7 / 407.9 ps
     - 458.8 / 327.2 ps
   * - ``in_hdr_ready``
     - 675.8 / 571.7 ps
     - 488.3 / 417.5 ps
     - 382.0 / 330.0 ps
   * - ``out_disp``, ``out_disp_valid``
     - 697.1 / 590.8 ps
     - 505.5 / 431.0 ps
     - 397.8 / 341.1 ps
   * - AHB-Lite outputs
     - 597.0 / 202.4 ps
     - 404.8 / 141.9 ps
     - 297.9 / 107.6 ps

``make check-liberty`` compares these models with flat timing of the routed
engine, both netlists and parasitics, at each corner. On this build all 372
sampled arcs of 31 ports agree within 3.7 ps, against a limit of 2% or 5 ps
(``build/liberty_check/report.txt``).

Latency and throughput
----------------------

The engine takes one pass in every ``pipe_clk`` cycle and returns its
disposition five cycles after the edge that took it, with no stall. The
testbench's ``workload`` run measures a latency of 5 cycles and 6,400 Gb/s over
9,000 passes (sign-off check ``bench``, figures ``bench_latency_cycles`` and
``bench_throughput_gbps``).

Reset and enable
----------------

Both resets are active low. Each may be asserted at any time, alone or with
the other, and the engine synchronizes each release in its own domain. Keep
``scan_en`` and ``scan_mode`` low in functional mode. Drive ``ahb_hready``
from the interconnect, which holds it high during reset as AHB-Lite requires,
and never loop it straight back from ``ahb_hreadyout`` while the bus is in
reset, because the address phase is captured in registers without reset.

Bring the engine up as follows:

#. Start both clocks with ``pipe_rst_n`` and ``fabric_rst_n`` asserted. Hold
   both asserted together for at least two cycles of the slower clock, then
   release them in either order.
#. Write ``JOB_MASK[j]`` for each job that you use, and clear the slots that
   the jobs will use with ``SLOT_CMD`` CLEAR or CLEAR_ALL.
#. Set ``CTRL.ENABLE``. About ten ``pipe_clk`` cycles after the pipe domain
   receives it, the clock gates are open and ``in_hdr_ready`` rises.
   ``STATUS.RUNNING`` follows with the next counter copy (:doc:`interface`,
   section Counters).
#. Offer passes while ``in_hdr_ready`` is high.

To stop the engine, clear ``CTRL.ENABLE``. ``in_hdr_ready`` falls at once, the
passes already taken return their dispositions, and the gates close eight
cycles later, which ``STATUS.STOPPED`` shows. Steer the pipe's traffic around
the engine while it is disabled. The table, the counters, the configuration
and slot commands stay live. After a ``pipe_rst_n`` alone, the register side
sends the whole configuration again, and the engine runs again if
``CTRL.ENABLE`` is set once every job mask is back, about 350 ``pipe_clk``
cycles after the reset ends at the nominal clocks. After a ``fabric_rst_n``
alone, the pipe domain keeps running on the configuration that it last
received until you write the registers again. The interface specification,
section Resets, gives every case.

Power
-----

The abstract gives each supply 68 pins on M9 that run the full height of the
engine (2.0 x 124.218 um). VDD and VSS alternate every 5.4 um, so each net has
a strap every 10.8 um, the first VSS strap from x = 1.7 um and the first VDD
strap from x = 7.1 um (``build/ina_engine/views/ina_engine.lef``). Connect your
grid to these M9 straps. The abstract also lists short stubs on M1, M2, M6
and M8, 18 to 40 nm deep, where rails and straps of the engine end at its west
and east edges. They are not meant for a connection.

Sign-off feeds the engine from an assumed bump grid (``flow/grid.mk``) of 16 um
pads in three rows at y = 19.17, 62.37 and 105.57 um, 27 um apart along each
row, starting at x = 13.5, 18.9 and 13.5 um. VDD and VSS alternate along each
row and from row to row, which gives 41 VDD and 40 VSS pads, and every pad
lies over M9 straps of its own net. If your bumps stand elsewhere, each must
still land on straps of its net.

The engine draws 430.5 mW at the workload with the SRAMs at 2.5 mW each
(engine-signoff-3): eight partitions at 48.85 mW and 39.7 mW in the top's own
cells, or about 0.61 A from the 0.7 V of the TT corner, some 15 mA a VDD pad.
The static drop at that power is 1.10% on VDD and 1.39% on VSS inside the
engine against the 2.2% allowed to it, and 0.50% inside each partition
(engine-signoff-3, lane-signoff-2). Of the standard cells' 273.9 mW at full
load, 12.08% remains when the engine is disabled and idle (power-idle-3).

Test
----

Shift runs at 100 MHz with ``scan_en`` and ``scan_mode`` high, and ``scan_en``
also opens every clock gate. Each chain ends in a lock-up latch. The
partitions gate their chain outputs with ``scan_en``, so ``scan_out[15:0]``
read zero in functional mode.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Chains
     - Clock
     - Contents
   * - ``scan_in[7:0]``
     - ``pipe_clk``
     - Through ``u_lane0`` to ``u_lane3``, 2,524 flops each
   * - ``scan_in[15:8]``
     - ``pipe_clk``
     - Through ``u_lane4`` to ``u_lane7``, 2,524 flops each
   * - ``scan_in[19:16]``
     - ``pipe_clk``
     - Pipe-domain flops of the spine, 1,612, 1,612, 1,612 and 1,613
   * - ``scan_in[20]``
     - ``fabric_clk``
     - Register-domain flops of the spine, 852

Each partition holds eight chains of 631 flops (``make lane-stitch``,
``build/ina_lane/logs/5_1_stitch.log``), and the spine's chains come from
``make top-stitch`` (``build/ina_engine/logs/5_1_stitch.log``). Chain ``k``
leaves on ``scan_out[k]``. Each chain inverts its data an even or odd number
of times, as ``make check-scan`` reports for each chain.

Hand-off
--------

``make handoff`` gathers the routed levels into ``build/handoff`` and writes
``manifest.txt`` there, with the size, SHA-256 and contents of each file. It
builds no layout and refuses a file that is missing or older than the layout
that it comes from, so run ``make lane-final``, ``make top-route``, ``make
top-gds`` and ``make top-views`` first. ``make check-liberty`` then compares
the timing models with flat timing, and fails on any sampled arc that is off,
missing or unread.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - File
     - Bytes
     - Contents
   * - ``gds/ina_engine.gds``
     - 151,738,440
     - The routed top with the eight routed partitions inside
   * - ``gds/ina_lane.gds``
     - 31,367,290
     - The routed partition
   * - ``lef/ina_engine.lef``
     - 1,346,767
     - Abstract of the top
   * - ``lib/ina_engine_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - 22,275,536, 21,539,333, 21,420,325
     - Timing models, each written in a session of its own from the
       functional constraints without driving cells, with the scan enable
       free
   * - ``netlist/ina_engine.v``, ``netlist/ina_lane.v``
     - 31,701,355 and 5,702,664
     - Routed gate netlists of the top and the partition
   * - ``spef/ina_engine_{ss,tt,ff}.spef``
     - 69,950,886 each
     - Parasitics of the top
   * - ``spef/ina_lane_{ss,tt,ff}.spef``
     - 25,999,546 to 25,999,548
     - Parasitics of the partition, which you read once for each copy
   * - ``sdc/ina_engine.func.sdc``, ``.shift.sdc``
     - 5,845 and 5,320
     - Constraints of the top in functional and shift mode
   * - ``sdc/ina_lane.func.sdc``, ``.shift.sdc``
     - 2,250 and 1,733
     - Constraints of the partition

The sizes are those of the build described here (``make handoff``,
``manifest.txt``). The kit has one set of
extraction rules, so the three parasitics files of a level hold the same
wires. The route stage writes the SS and FF files, and the TT file comes from
the views session at TT. The SRAMs inside the partitions have only a typical
timing view, so every figure of a path through them is an estimate.

The constraints source the sign-off command's SDC helper for
``at_mean_arrival``, which names the register whose clock arrival is nearest
the mean as the reference of the budgets. Outside this project, replace those
lines with your own clock reference.

The 1.75 GHz grade
------------------

The grade (the plan, section Speed grade 1.75 GHz) takes 1.0's place with
nothing changed on your side: the die, every pin's place, layer and size, the
supply pins, the bump grid, the latency of 5 cycles and the registers are
1.0's. Run ``pipe_clk`` at 571.4 ps. Every port budget keeps its absolute
figure in ps. The bounds written as one pipe period become 571.4 ps, so the
pipe reset must assert within 571.4 ps, and the configuration and command
payload must settle into ``pipe_clk`` within 571.4 ps.

``make check-dropin GRADE=1750`` compares both levels' abstracts with 1.0's
and finds the die sizes and all 8,357 pins of the top and 1,059 of the
partition equal. The clock reference moves little: the mean ``pipe_clk``
arrival over the registers and partition pins is 2.8 ps later at SS and
1.6 ps later at FF (``make check-clocks GRADE=1750``, run grade-route-1), and
the top's timing models put the clock-tree path 3.0 to 5.3 ps later at SS and
2.0 to 3.7 ps later at FF. Some single port registers move more (the
partitions' latest registers up to 10.4 ps later, the ``fabric_clk`` registers
4 to 9 ps later at SS), which is open.

The timing models of the grade were compared with 1.0's on every port arc
(``make compare-liberty-grades GRADE=1750``). The mean is over every point of
every table of that kind, and the largest difference lies at the tables' far
points of slew and load.

.. list-table:: Grade minus 1.0, mean over the table points, in ps
   :header-rows: 1
   :widths: 40 15 15 30

   * - Arc
     - SS
     - FF
     - Largest (SS)
   * - Setup at the inputs
     - -22.9
     - -11.2
     - +994.7 at ``scan_en``
   * - Hold at the inputs
     - +21.6
     - +11.0
     - +117.7 at ``in_slice[3552]``
   * - Clock to output
     - -21.5
     - -7.1
     - -363.2 at ``ahb_hresp``
   * - Clock-tree path, earliest and latest
     - +3.0, +5.3
     - +2.0, +3.7
     - +8.0 at ``pipe_clk``
   * - Pin capacitance (fF)
     - +0.09
     - +0.10
     - -6.3 at ``scan_out[15]``

The grade asks about 20 ps more hold on the inputs at SS, mostly on the
slices, because its faster cells shorten the paths behind the pins. Your
stage's outputs must still meet the minimum budget of 0 ps after the mean
arrival, as in 1.0; timed with the engine's constraints, hold passes at FF on
every input (flat timing, grade-route-1).

Release 1.2 (ECO 1)
-------------------

Release 1.2 is release 1.0 with ECO 1, which gives ``SLOT_CMD`` operation 3
the meaning CLEAR_COUNTERS (:doc:`interface`, section Counter clear (release
1.2)). The 1.75 GHz grade (release 1.1) does not carry it and answers
operation 3 with ERROR, as 1.0 does. Software sees these changes:

.. list-table::
   :header-rows: 1
   :widths: 35 30 35

   * - Behaviour
     - Releases 1.0 and 1.1
     - Release 1.2
   * - ``SLOT_CMD`` write of operation 3
     - One wait state, then ERROR
     - One wait state, then OKAY, and the four counters are cleared
   * - CMD_BUSY after operation 3
     - (not started)
     - At most 11 ``fabric_clk`` cycles, until a counter copy taken after
       the clear is loaded
   * - CMD_BUSY after a fabric reset
     - Set only while a command that the pipe domain took is finishing
     - Also set until the second counter copy after the reset has been
       loaded, about ten cycles after the reset ends with the pipe domain
       running. A ``SLOT_CMD`` write then gets ERROR

Nothing else changes at the ports. The ECO keeps 1.0's die, pins, supply
pins, clock tree and every wire from M6 up: ``make eco1-dropin`` finds all
8,357 pins of the abstract equal to 1.0's. Build the hand-off files of
release 1.2 with ``make handoff ECO=1``, into ``build/eco1/handoff``.

The timing models of release 1.2 were compared with 1.0's on every port arc
(``make eco1-liberty-compare``, table in
``build/eco1/liberty_compare/table.txt``). Only the arcs of the AHB-Lite
slave moved: the clock-to-output of ``ahb_hresp`` and ``ahb_hreadyout``,
whose logic the ECO rebuilt, and the constraints at ``ahb_hwdata``, which
the patched command logic reads.

.. list-table:: Release 1.2 minus 1.0, in ps
   :header-rows: 1
   :widths: 40 20 20 20

   * - Arc
     - Mean over all ports, SS
     - Largest, SS
     - Largest, FF
   * - Clock to output
     - +0.04
     - +85.0 at ``ahb_hreadyout``
     - +45.0 at ``ahb_hreadyout``
   * - Setup at the inputs
     - -0.01
     - -40.8 at ``ahb_hwdata[16]``
     - -17.5 at ``ahb_hwdata[16]``
   * - Hold at the inputs
     - -0.01
     - -46.9 at ``ahb_hwdata[13]``
     - -21.8 at ``ahb_hwdata[13]``
   * - Clock-tree path, latest
     - +0.13
     - +0.32 at ``fabric_clk``
     - +0.24 at ``fabric_clk``
   * - Pin capacitance (fF)
     - 0.00
     - +0.77 at ``fabric_clk``
     - +0.77 at ``fabric_clk``

The AHB-Lite ports keep their budgets of 1 ns in each direction, which the
ECO's layout meets in sign-off.

Release 1.3 (spare cells)
-------------------------

Release 1.3 carries release 1.2's function (ECO 1's counter clear) and adds
clusters of spare cells at both levels, so that a later fix can be made in
metal and via layers alone. Both levels are built again from synthesis, and
both keep 1.0's outline: ``make check-dropin SPARE=1`` finds the die
(734.400 x 124.740 um), all 8,357 pins of the top's abstract and every pin of
the partition's abstract equal to 1.0's, and the partitions sit in 1.0's
places. Nothing changes at the pins, and software sees release 1.2's
behaviour. Build the hand-off files with ``make handoff SPARE=1``, into
``build/spare/handoff``. They hold the spare table of each routed level
(``spares/ina_lane_spares.txt`` and ``spares/ina_engine_spares.txt``), which
gives each cluster's centre, box and cells by instance name, beside the
pictures ``runs/pictures/ina_lane_spares.png`` and
``runs/pictures/ina_engine_spares.png``.

.. list-table:: Spare clusters of release 1.3
   :header-rows: 1
   :widths: 40 30 30

   * - Level
     - ``ina_lane``, each copy
     - ``ina_engine``, own cells
   * - Clusters, spare cells, spare flops
     - 32, 384, 32
     - 57, 741, 114
   * - Worst register-to-cluster distance
     - 14.74 um
     - 14.88 um
   * - Share of the standard-cell area
     - 1.43%
     - 1.27%

The spare flops are sinks of the clock trees. The partition's tree is matched
to 1.0's insertion (228.0 ps at SS against 228.3 ps), but the top's trees are
not all within 5 ps of 1.0's: the mean ``pipe_clk`` arrival is 3.3 ps later at
SS and 1.3 ps at FF, the mean ``fabric_clk`` arrival 8.9 ps later at SS and
4.7 ps at FF, the ``fabric_clk`` port registers (the AHB-Lite slave) 6.7 to
11.5 ps later, and the spine's ``pipe_clk`` port registers from 15.4 ps
earlier to 6.2 ps later at SS, while the partitions' clock pins stay within
2.6 ps
(``make check-clocks SPARE=1``, run spare-clock-1). A chip tree balanced to
1.0 therefore sees those ports' registers that much off, and the row stays
open.

The timing models of release 1.3 were compared with 1.0's on every port arc
(``make compare-liberty-grades SPARE=1``, table in
``build/spare/liberty_grades/table.txt``):

.. list-table:: Release 1.3 minus 1.0, in ps
   :header-rows: 1
   :widths: 40 20 20 20

   * - Arc
     - Mean over all ports, SS, fall and rise
     - Largest, SS
     - Largest, FF
   * - Clock to output
     - +1.7 to +4.8
     - -328 at ``ahb_hresp``
     - -133 at ``ahb_hresp``
   * - Setup at the inputs
     - +9.2 to +10.2
     - +995 at ``scan_en``
     - +512 at ``scan_en``
   * - Hold at the inputs
     - -7.6 to -9.1
     - -89.0 at ``in_slice[346]``
     - -43.3 at ``in_slice[973]``
   * - Clock-tree path, latest
     - -1.8 to +3.0
     - +6.5 at ``fabric_clk``
     - +3.9 at ``fabric_clk``
   * - Pin capacitance (fF)
     - +0.05
     - -5.05 at ``scan_in[6]``
     - -5.05 at ``scan_in[6]``

The largest differences lie on the AHB-Lite slave, which ECO 1 rebuilt and
whose clock moved, and on ``scan_en``, whose buffer tree was built again.
Every functional port meets its budget in the level's own sign-off.

Release 1.4 (reset and crossing repairs)
----------------------------------------

Release 1.4 is release 1.3 with four repairs in the spine (the plan, section
Reset and crossing repairs (release 1.4)). Software and the pipe see these
changes, each stated in the interface specification: ``in_hdr_ready`` falls
as ``pipe_rst_n`` is asserted; after a pipe reset the engine takes passes
again only once every job mask is back, about 350 ``pipe_clk`` cycles after
the reset ends; RUNNING is never read as 1 while ``in_hdr_ready`` is low; and
a slot command waits for the 16 ``pipe_clk`` cycles after a pipe reset
(interface, Slot commands). Releases 1.0 to 1.3 lack all four.

The partition is release 1.3's, byte for byte (``make check-release-sums
REPAIR=1``), and the top is built again from synthesis in 1.0's outline:
``make check-dropin REPAIR=1`` finds the die and all 8,357 pins of the top's
abstract and every pin of the partition's abstract equal to 1.0's. Build the
hand-off files with ``make handoff REPAIR=1``, into ``build/repair/handoff``,
with the spare tables of both levels as for release 1.3. The top has 55
spare clusters (715 cells, 110 flops, 14.88 um reach, 1.21% of the
standard-cell area, ``runs/pictures/ina_engine_repair_spares.png``).

The means of both clocks' arrivals at the top are within 5 ps of 1.0's
(``pipe_clk`` 4.7 ps later at SS and 4.4 ps at FF, ``fabric_clk`` 3.3 ps and
1.5 ps), and 560 of the 588 ``fabric_clk`` port registers are within 5 ps at
SS, the rest up to 5.8 ps. The spine's ``pipe_clk`` port registers (the header
inputs and the disposition outputs) are up to 14.4 ps later at SS and 11.3 ps
at FF, and the partitions' clock pins up to 6.7 ps at SS (``make check-clocks
REPAIR=1``, run repair-route-1). A chip tree balanced to 1.0 sees those
registers that much late, and the row stays open.

The timing models of release 1.4 were compared with 1.0's on every port arc
(``make compare-liberty-grades REPAIR=1``, table in
``build/repair/liberty_grades/table.txt``). The clock-tree path is 0.1 to
3.1 ps longer on average at SS. Clock to output is 9.9 to 12.8 ps longer on
average at SS, by up to 416 ps at ``out_slice[1416]`` at the table's largest
load, where the top drives that port through a smaller buffer than 1.0's.
Setup at the inputs is 3.2 to 4.2 ps longer and hold 2.1 to 3.5 ps shorter
on average at SS. Every functional port meets its budget in the level's own
sign-off, and the top's models are within 4.73 ps of flat timing on 372 of
372 sampled arcs (``make check-liberty REPAIR=1``).

What is open
------------

The README lists what is open, one row for each item in ``signoff/pending``.
The clock tree at TT is measured only by the project's clock check (mean
late arrival and slew, above); the route stage and flat timing time SS and
FF.
