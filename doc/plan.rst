Appleby-INA plan
================

Appleby-INA is the in-network aggregation stage of one pipe of a 51.2 Tb/s
switch, built in ASAP7 at 1.5625 GHz. Its top level ``ina_engine`` holds a
central spine and eight copies of one hardened partition, ``ina_lane``. Every
cycle it takes a 512-byte slice of INT32 gradients with a header, folds the
slice into one of 128 slot accumulators, and returns the slice or the sum with
a disposition five cycles later. What the ports and registers do is given in
the interface specification (:doc:`interface`). This plan gives how the engine
is built: its pipeline, memories, clocks, floorplan and budgets.

Structure
---------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Contents
   * - Spine
     - Header register and disposition pipeline, the occupancy check with its
       128-entry flop table, the run control and ``in_hdr_ready``, nine clock
       gates with their enable registers, the AHB-Lite register block, the
       three crossing handshakes and both reset synchronizers
   * - ``ina_lane`` (x8)
     - ``FOLD_LANES`` 32-bit fold lanes, in ``FOLD_LANES``/2 fold pairs. Each
       pair owns one ``fakeregfile_128x64`` SRAM that holds the running sums of
       its two lanes for all 128 slots

The lane partitions have no reset and no state that outlives a pass: every
control that they use comes from the spine in the cycle that needs it.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - RTL module
     - Function
   * - ``ina_engine``
     - Top level, spine and eight partitions
   * - ``ina_spine``
     - Spine
   * - ``ina_occupancy``
     - Occupancy table, disposition rules, forward selects, counters
   * - ``ina_run_control``
     - Enable, drain and ``in_hdr_ready``
   * - ``ina_gate_branch``
     - Enable pipeline and clock gate of one branch
   * - ``ina_regs``
     - AHB-Lite slave, registers and the register-side ends of the crossings
   * - ``ina_cfg_receive``, ``ina_cmd_receive``, ``ina_stat_send``
     - Pipe-side ends of the crossings
   * - ``ina_lane``
     - Lane partition
   * - ``ina_sram_128x64``, ``ina_clock_gate``, ``ina_sync``,
       ``ina_reset_sync``
     - Wrappers of the SRAM, the clock gate and the synchronizers

Pipeline
--------

Edge E1 samples the ports. The spine and the lanes run in lock step with no
stall, and every pass leaves at E6, five cycles after it was taken.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Stage
     - Spine
     - Lane partition
   * - E1
     - Header register, one copy of valid and slot for each partition
     - Slice register
   * - S1
     - Table read with bypass of the update in S2, mask read, slot compare
       with the passes 1, 2 and 3 ahead
     - Slot address in transport
   * - E2
     - Entry, mask, forward selects and zero flag registered
     - Read address and read enable registered
   * - S2
     - Disposition and table update decided
     - Forward selects in transport
   * - E3
     - Table written, disposition and write group registered
     - SRAM read latched, forward selects registered
   * - S3
     - Write group in transport
     - SRAM access, then merge with the sums 2 and 3 passes ahead
   * - E4
     - Disposition delayed
     - Memory data and write group registered
   * - S4
     -
     - Fold loop: memory data, the sum 1 pass ahead, or zero, then add and
       saturate
   * - E5
     - Disposition delayed
     - Sum registered
   * - S5
     -
     - SRAM write presented, result or slice selected
   * - E6
     - Disposition out
     - SRAM write latched, written-sum register loaded, slice out

A pass latches its SRAM read at its E3, the same edge at which the pass three
ahead latches its write. The passes one and two ahead have not written yet,
and the pass four ahead wrote one edge before. The lanes therefore take the
sums of the three passes ahead from registers, the youngest first:

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Pass ahead
     - Where its sum is
     - Where it is selected
   * - 1
     - Sum register, loaded at this pass's E4
     - Fold loop in S4
   * - 2
     - Sum register, loaded at this pass's E3
     - Merge in S3
   * - 3
     - Written-sum register, loaded at this pass's E3 with the sum that the
       SRAM latched at the same edge
     - Merge in S3
   * - 4 or more
     - SRAM
     - Read at E3

The spine computes the forward selects. The select for the pass one ahead
comes from the S2 decision in the same cycle, so only a pass that absorbs is
ever forwarded, and the selects for two and three ahead come from write bits
registered at E3 and E4. The zero flag is set when the bypassed bitmap is
empty, that is, for the first contributor of a round, and it overrides every
forward and the memory. This is why the SRAMs need no clear. A RESULT pass
does not write its sum back, because the next round starts from zero anyway.

Only the select of the sum one ahead, the adder and the saturation sit in the
one-cycle fold loop. Every enable inside a lane comes from a lane register
(read enable for the memory data, fold for the sum, write for the SRAM and the
written-sum register), so each ``ctl_`` input ends on plain registers. Each
fold pair keeps its own copies of the control registers to limit their fan-out.

Occupancy check
---------------

The table holds 128 entries of a 32-bit bitmap and an 8-bit pass counter,
5,120 flops, with a synchronous clear on the pipe reset. It has one lookup read
(S1), one update write (E3), and a command port for the registers that reads an
entry and clears one entry or all of them. A command and a pass that update
the same entry at the same edge are resolved for the command, and the S1 bypass
gives a pass the entry as the edge will leave it, so every pass sees every
earlier update.

The critical path of the spine runs from the E2 entry through the rule
decision to the bypass multiplexer and back to the E2 registers. The table's
128:1 read runs in parallel with the decision.

Memories
--------

Each lane partition holds ``FOLD_LANES``/2 ``fakeregfile_128x64`` two-port
SRAMs (8.36 x 33.6 um, every pin on the west edge on M4), 64 in the engine. A
word holds one slot's two 32-bit sums for a fold pair, lane ``2p`` in bits 31
to 0 and lane ``2p+1`` in bits 63 to 32. Both clocks take the partition clock
and the mask input is tied to all ones.

The kit's Verilog model of this SRAM has the wrong ports, so the project has its
own, with the Liberty view's ports. A write is visible to a read latched at any
later edge, and a read latched at the same edge as a write to its address
returns X. The forwarding above never uses such a read.

The SRAM has only a typical timing view, so it is derated by 10% at every
corner, and its 218 ps clock-to-output counts as about 240 ps. For power and IR
drop the SRAM's placeholder clock energy is replaced by the specification's
2.5 mW an instance. Figures that rest on this are estimates.

Clocks and gating
-----------------

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Clock
     - ``func``
     - ``shift``
     - Uncertainty (setup, hold)
   * - ``pipe_clk``
     - 0.640 ns
     - 10 ns
     - 20 ps, 8 ps
   * - ``fabric_clk``
     - 2.0 ns, asynchronous
     - 10 ns
     - 20 ps, 8 ps

Nine clock gates (``ICGx1`` behind ``ina_clock_gate``) switch the pipe clock:
one for each partition and one for the spine's header and disposition
pipeline. The table, the counters, the synchronizers, the crossing ends and
the run control stay on the ungated clock, so a reset, a register command or a
new enable is always seen.

Each gate's enable leaves the run control and passes through three registers on
the ungated clock, the last of which stands next to the gate. The registers
reset to one, so the gates are held open while the synchronized pipe reset is
asserted and the lanes flush their control registers. The run control changes
the enable only while the pipeline is drained:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - State
     - Behaviour
   * - OFF
     - Gates closed, ``in_hdr_ready`` low. Leaves for OPENING when the pipe
       copy of ``CTRL.ENABLE`` is set
   * - OPENING
     - Gates requested open. After 8 cycles, more than the three enable
       registers and the gate's latch need, goes to RUN
   * - RUN
     - ``in_hdr_ready`` high. When the enable copy clears, ``in_hdr_ready``
       falls at the next edge and the state goes to DRAINING. If the copy
       cleared during OPENING, the state spends one cycle here with
       ``in_hdr_ready`` low
   * - DRAINING
     - Waits 8 cycles, more than the five that the last pass needs to leave,
       then closes the gates

RUNNING in the STAT copy is the ``in_hdr_ready`` register itself, not the
state, so it is never high while ``in_hdr_ready`` is low. STOPPED is the OFF
state.

The enable register beside each gate is clocked from the ungated branch, ahead
of the partition's own tree, so its clock arrives about 160 ps before the
partition's flops (the gate and three buffer levels at about 40 ps each at
SS). Measured against every register of the flat design this would exceed the
120 ps skew limit. The clock tree therefore takes the enable registers' clock
from a leaf that is delayed to match the partition's flops, and the enable
reaches the gate, which is clocked earlier, in the rest of the cycle (about
400 ps for a wire of a few micrometres).

Resets
------

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own domain. Only the synchronizer flops and the
``in_hdr_ready`` register have an asynchronous reset. ``in_hdr_ready`` takes
the synchronized pipe reset asynchronously, so it falls as ``pipe_rst_n`` is
asserted and no ``pipe_clk`` edge in reset hands a pass over. It has no scan
twin and stays off the chains. Every other register that needs a reset takes
the synchronized reset synchronously, so it can be a scan flop, and data
registers have none. ``scan_mode`` holds both synchronizers released.

The AHB front end captures the address phase in registers without reset,
whenever ``ahb_hready`` is high. A transfer that a master starts in the first
cycle after ``fabric_rst_n`` rises is therefore captured even though the
register logic is still held by its synchronizer, and the front end drives
``ahb_hreadyout`` low until the logic is released. While the master is in
reset it drives IDLE, so the capture registers hold no transfer from the first
edge of the reset on and ``ahb_hreadyout`` is high.

Crossings
---------

Three four-phase handshakes cross between the domains.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Channel
     - Direction
     - Data
   * - CFG
     - fabric to pipe
     - One configuration item: ``CTRL.ENABLE`` or one job mask, with its index
   * - CMD
     - fabric to pipe, result back
     - Slot command, and the entry read by a READ
   * - STAT
     - pipe to fabric
     - Counters, RUNNING, STOPPED, the counter clear toggle, a flag set by a
       pipe reset, and a flag raised while job masks are missing

Every request and acknowledge passes through a two-flop synchronizer without
reset, so after a reset of either side the synchronized level is the true one.
Each handshake rests with request and acknowledge low, which is also the reset
state of both its ends, and its data register is never reset and changes only
while the handshake rests. These rules settle every one-sided reset:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Receiver reset while its sender's request is high
     - After the reset the receiver sees the request again and takes it, with
       the data unchanged. Nothing is lost
   * - Receiver reset after it acknowledged
     - Its acknowledge falls. If the sender had not yet seen it, the request
       is taken a second time, which repeats a configuration load or a slot
       command after the pipe reset. If the sender had seen it, the handshake
       rests. The CFG and CMD receivers take no request for 16 ``pipe_clk``
       cycles after their reset (10.2 ns), longer than a sender needs to act
       on the acknowledge from before the reset and drop its request (two
       ``fabric_clk`` synchronizer stages and one cycle, then two
       ``pipe_clk`` stages, 7.3 ns at the nominal clocks). A sender that saw
       the acknowledge therefore captures a result that does not change, and
       the next request starts in step. The returned entry and counter clear
       toggle are held in registers without reset. The STAT sender waits as
       long before its first copy, for the same reason
   * - Sender reset while its request is high
     - The request falls. The receiver takes the request with its unchanged
       data or does not see it at all. No reset value is ever loaded, because
       the data register has no reset
   * - Sender reset while the receiver still acknowledges
     - The sender starts no new request until the synchronized acknowledge is
       low, so the data cannot change under the receiver

The pipe copy of the configuration is cleared by a pipe reset, and the register
side sends it again. The STAT copy carries a flag that every pipe reset sets,
and the register side marks every configuration item as pending when it takes
a copy with that flag, so a second pipe reset during a resend starts it again.
Items that the register side sent before it learned of the reset can still
arrive after it, a ``CTRL`` among them. The pipe domain therefore takes
``CTRL`` only once every job mask has been loaded since its reset, and until
then each STAT copy reports the masks as missing. On such a copy the register
side marks every item pending if it has asked for no resend since its own
reset, so a fabric reset that drops a resend leads to a new one, with the
values the registers hold after it, while a resend in progress runs to its end.
Items are sent again whenever they are pending, so the pipe domain always ends
with the register values.

Sizing
------

``FOLD_LANES`` sets the size. The first synthesis at the planned 16 fold lanes
(run lane-place-2) gave 15,958 cells a partition, 5,048 of them flip-flops,
with 2,399 um2 of standard cells and 2,201 um2 of SRAM by their Liberty area.
That is under half the estimate of 34,000, and 16 is the top of the accepted
range, so ``FOLD_LANES`` stays at 16: the parameter can only shrink the design,
and nothing is added to reach a size. The partition is sized from these
figures below. The top's synthesis gives 29,952 cells (7,305 flip-flops), close
to its estimate of 27,000. The engine is about 160,000 cells as placed, not
300,000.

The table has 128 x 41 flops rather than 128 x 40, because each entry keeps an
empty flag that spares the S1 path a 32-bit compare. The slot register is
copied four times to split the table's read decode, and each partition gets
its own copies of the header registers that drive its ``ctl_`` pins.

Floorplan
---------

The partition is four bit-sliced columns, each carrying 128 slice bits (fold
lanes ``4c`` to ``4c+3``) from the south edge to the north edge. Each column is
a logic strip with its two SRAMs stacked on its east side, unmirrored, so the
SRAMs' west-edge pins face the strip that uses them. The lower SRAM serves the
column's first fold pair and the upper one the second. The SRAMs sit in the
middle of the height.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Size
     - Derivation
   * - Partition width 77.760 um
     - 4 x (10 um strip + 2 x 0.54 um keep-out + 8.36 um SRAM) = 77.76 um,
       exactly 180 x 0.432 um. The strip width is the setting
       ``STRIP_WIDTH``
   * - Partition height 103.140 um
     - (2,767 um2 of cells after the scan swap + 2,247 um2 of SRAM) / 0.63 /
       77.76 um = 102.4 um of core, rounded up to 380 rows, plus one edge row
       at the south and north edges. Utilization 62.9% at the floorplan
   * - Channels 6.264 to 6.696 um
     - Room for a tap and the pair's clock gates, enable registers and
       repeaters, under the limit of 12 um. The mirrored copies' M5 pins
       must land on the top's tracks, which sets the exact widths
   * - Spine 61.344 um in a 73.656 um gap
     - The top's 5,014 um2 of cells at 55% over the 124.2 um core height.
       At 50 um (and 85 um tall partitions) the spine filled to 75%,
       spilled into the strips and missed timing by about 250 ps
   * - Strips 10.8 um
     - Port buffers and pin escape on the south and north edges
   * - Die 734.400 x 124.740 um
     - Eight partitions, the spine gap and the strips: 91,609 um2 and an
       aspect of 5.89 to 1, inside the goals of 95,000 um2 and 5.5 to 6.5

A strip of 10 um holds the west-edge pins of its two SRAMs and the logic of
its 128 slice bits. The placed partition (lane-route-5) meets setup with
+31.1 ps, and its global route clears the 1,858 tracks of first-route
overflow to none. Rows under 14 um beside a macro get no taps from the
standard tap insertion, so every row piece that it leaves bare gets taps by
script (``flow/common/taps.tcl``), as the top's channel rows do. In the
partition the end caps already tap every strip row, and the script adds
none. The floorplan check (``make check-floorplan``) derives the partition
width from ``STRIP_WIDTH`` and fails on the 94.176 um outline of the 14 um
strips.

Sizes are multiples of 0.27 um (a row) and 0.432 um, which the site (0.054 um)
and the M5 pitch (0.048 um) both divide. The mirrored partitions stand half a
0.432 um step off the unmirrored ones, so that their mirrored M5 pins land on
the top's tracks. Slice pins are on M5. Each bit's input and output share one
M5 track inside the bit's column, clear of the M5 supply straps, and the die
pins of the slice stand directly below and above them. The partition's clock,
``ctl_`` and scan pins are on M4 around the middle of its west edge.

The pair channels (``u_lane0`` with ``u_lane1``, ``u_lane2`` with ``u_lane3``,
and so on) hold the two clock gates of the pair with their enable registers,
placed by script at the middle of the channel where the H-tree branch ends.
Every channel row gets a tap by script. The registers that drive the
partitions' ``ctl_`` pins are placed by script at the spine's west and east
edges, because the placer otherwise pulled them out towards the partitions and
left the header inputs 170 ps short.

Boundary budgets
----------------

Port budgets count from the mean clock arrival at the registers. The
partition's budgets are written once, for the worst of the eight placements.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Path
     - Budget
     - Derivation
   * - ``in_slice`` into the partition
     - input delay 290 ps
     - The top's 230 ps input delay plus 60 ps for its port buffer and the
       10.8 um strip
   * - ``out_slice`` out of the partition
     - output delay 285 ps
     - The top's 225 ps output delay plus the same 60 ps
   * - ``ctl_`` into the partition
     - input delay 380 ps
     - Clock-to-output of the spine register plus about 250 ps of wire and
       repeaters to the farthest copies (``u_lane0`` and ``u_lane7``, about
       285 um from the spine). This leaves 240 ps after uncertainty inside
       the partition, where repair buffers each bit out to the eight fold
       pairs. The minimum input delay is 0, which holds for the nearest
       copies (``u_lane3`` and ``u_lane4``, about 84 um away), and flat
       timing checks hold into every copy
   * - ``scan_`` in functional mode
     - 320 ps each way
     - One register-to-register hop through the top, split evenly
   * - ``scan_`` in shift mode
     - 4 ns each way
     - The specification's scan budget

At the top the limits are the specification's: 230 ps on slices and 260 ps on
the header in, 225 ps on slices and ``in_hdr_ready`` and 300 ps on the
disposition out, 1.0 ns on AHB-Lite and 4 ns on scan. Crossings between the
two clocks are bounded by ``set_max_delay -ignore_clock_latency`` (640 ps into
the pipe domain, 2.0 ns into the register domain) with hold cut, since every
crossing is a handshake whose data is held while its request synchronizes.

Scan
----

Every flip-flop but the four reset synchronizer flops and the ``in_hdr_ready``
register is a scan flop. Synthesis bars the flops that have no scan twin with
the same output, and the layout flow swaps each remaining flop for its scan
twin after the floorplan (5,048 in a partition, 7,301 in the top), with the
scan input tied to D until the chains are stitched. The chains are planned as
below and are stitched by location after the first global placement.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Chains
     - Route
   * - ``scan_in[7:0]``
     - Through ``u_lane0`` to ``u_lane3``, eight chains a partition, each
       ending in a lock-up latch inside the partition
   * - ``scan_in[15:8]``
     - Through ``u_lane4`` to ``u_lane7`` in the same way
   * - ``scan_in[19:16]``
     - The spine's pipe-domain flops
   * - ``scan_in[20]``
     - The spine's register-domain flops

In the partition each chain ends in a lock-up latch (``DLLx1``), open while
the clock is low, and an AND gate with ``scan_en`` drives ``scan_out``. The
gate holds the output at zero in functional mode, as the RTL does, because the
latch opens in mid-cycle and could not meet the functional budget of the port.
The partition's eight chains are 631 flops each (run lane-route-4).

The spine's flops are stitched after the top's placement in the same way,
grouped by the clock port that each flop's clock reaches. Chains 16 to 19
hold the pipe-domain flops (1,612 or 1,613 each) and chain 20 the 852
register-domain flops (run engine-route-2). No chain ends on the first stage
of a synchronizer, since the lock-up latch would then sample it.

Shift runs at 100 MHz with ``scan_en`` and ``scan_mode`` high. ``scan_en`` is
also the test enable of every clock gate.

Clock tree
----------

The clock pin is at the spine's south end. A trunk runs north on M7 to the
spine's centre, an H-tree on M6 runs east and west to the middle of each side
(the channel between ``u_lane1`` and ``u_lane2``, and between ``u_lane5`` and
``u_lane6``), and then to the four pair channels, where each partition's gate
drives its clock pin. Every wire from the root to a partition tap has the same
length. The spine's tap leaves the root through a branch delayed to match, and
the spine's own tree is balanced to a partition's pin-to-flop insertion so that
flops on both sides of a boundary are clocked together. The targets are a tap
spread of 15 ps, a skew of 120 ps over every register of the flat design and an
insertion of 650 ps. The enable registers beside the gates take a delayed leaf,
as the section Clocks and gating says. The tree is built by script at every run
of the top, and each run records its spread, skew, insertion and flat hold.

The spine's branch is folded into the crowded spine, and its detailed route
can come out slower than its estimate while the H-tree's arms come out
faster. The ECO stage after detailed routing (``flow/ina_engine/eco.tcl``)
therefore measures the spine's tap against the partition pins on the
extracted wires and resizes the tap buffer and the gate's stand-in to bring
them within 3 ps where a size allows, moving only those two cells and routing
only their nets again. The same stage repairs what setup and hold the
extracted wires leave, fills the rows and writes the final database, with the
figures before and after in ``build/ina_engine/reports/6_eco_figures.txt``.
It also holds the spine's pipe outputs to 30 ps more hold
(``PORT_HOLD_OFFSET``). The port budgets count from the register nearest the
mean clock arrival, which in flat timing lies in a partition whose clock
shares only the H-tree's root with the spine's registers, and the 5% derates
on the rest of the two paths, about 300 ps each, take some 30 ps of hold that
the top alone credits back (engine-route-5).
``make top-route`` then times the routed engine flat (``make flat-timing``),
so one run gives the tap spread, insertion, skew and flat hold.

Power
-----

The engine draws 430.5 mW at the workload (engine-signoff-3), and the
partitions take 390.8 mW of it on 70% of the die. A partition draws 48.8 mW,
70 mA a rail on 8,020 um2, about 6 W/mm2, so the grid is sized from a
partition's current and not from the die average of 4.7 W/mm2. The 3% static
drop is shared as 0.8% in the partition and 2.2% in the top, and the grid
above the spine keeps to about 1.4%, which leaves the spine's own rails a
partition's share. Every grid was judged with the sign-off command's drop
script on a copy of the placed top before it was built (engine-ir-2).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Layer
     - Use and derivation
   * - M1, M2
     - Rails along the rows, at both levels
   * - M5, partition
     - 0.12 um straps, VDD and VSS every 2.16 um, to both edges; the
       partition's supply pins. Each net's 36 straps carry 1.94 mA each, or
       18.8 uA/um at 3.86 ohm/um. Between two landings a strap drops
       i r P^2 / 8: 1.1 mV at a 10.8 um landing pitch, 4.2 mV at 21.6 um,
       and more vias change nothing. The straps and their spacing take 8.5
       of the 45 M5 tracks of each 2.16 um, which leaves 328 free tracks a
       column for its 128 slice bits
   * - M5, top
     - 0.12 um straps every 2.16 um in columns clear of the slice pins
   * - M6
     - 0.576 um straps in VSS and VDD pairs 0.144 um apart, one pair every
       10.8 um (``LANDING_PITCH``), with one pair across the partitions'
       mid-height. They leave the ``ctl_`` bus and the H-tree arms the
       tracks between the pairs, about 88% of M6
   * - M7
     - Over the partitions, where no signal crosses the slices, a dense
       strap layer: 0.544 um straps, VDD and VSS every 1.08 um. Elsewhere
       0.544 um straps every 5.4 um
   * - M8
     - 2.0 um straps in VSS and VDD pairs 1.0 um apart every 10.8 um, one
       pair across the partitions' mid-height
   * - M9
     - 2.0 um straps, VDD and VSS alternating every 5.4 um; the top's supply
       pins

Every crossing of two straps of one net has a full via array. The M6 and M8
pairs straddle the partitions' mid-height because the top's drop analysis
puts each partition's current at the middle of each of its M5 pins, from
where it runs along the 3.86 ohm/um strap to the nearest M6 landing of its
net. On the earlier grid VDD landed 1.9 um from that point and VSS 3.5 um,
which is why VSS read almost twice the drop of VDD (40.9 against 21.2 mV in
engine-signoff-2). Each landing is now 0.36 um from it. The grid settings
are shared by the top's grid script and the feed points of both sign-off
configurations (``flow/grid.mk``).

The top is fed from an assumed bump grid of 16 um pads every 27 um in three
rows, at y = 19.17, 62.37 and 105.57 um, the middle row at the partitions'
mid-height. VDD and VSS alternate along each row and from row to row, and
the rows start 5.4 um apart, so that every pad covers two M9 straps of its
net. A partition lies under about nine pads, four or five a rail, some
16 mA a pad. ``scripts/power_sources.py`` derives the feed points of both
configurations from the built grid: the pads' points on the M9 straps for
the top, and for the partition the 324 points a rail where the top's M6 lands
on its M5 pins, in the partition's coordinates. CI checks that both
configurations match the grid.

The kit's SRAM view charges a placeholder energy of 1.345 pJ on every edge of
each clock pin, about 8.4 mW an SRAM at full rate. Timing uses that view as it
is. Power and IR use a run-time copy without the clock pins' energy
(``make sram-power-view``), and the limits add the specification's 2.5 mW an
instance, so every power figure that includes the SRAMs is an estimate.

Model checking
--------------

Two Murphi models under ``model/`` check the protocol before its RTL was
relied on. ``make model`` compiles and runs them with Rumur (outside CI), and
fails on an error or on a run past five minutes.

.. list-table::
   :header-rows: 1
   :widths: 18 52 15 15

   * - Model
     - Scope and sizes
     - States
     - Time
   * - ``slot_protocol.m``
     - The messages of the slot protocol with the engine as one atomic step.
       Two workers, masks of one or two, two jobs of three packets, pass
       numbers modulo 8 (1 to 3 ahead loops back, 4 to 7 is behind). Both
       packet layouts: two slots with one pass number, and one slot with
       consecutive pass numbers. The network reorders passes, duplicates one
       pass a job and carries one stray pass a job from outside the mask.
       A slot CLEAR starts a new job
     - 583,450
     - about 1 min
   * - ``pipeline.m``
     - The table and accumulator pipeline, one edge a step: the S1 bypasses of
       the S2 update and of a command, the forward selects of the passes one to
       three ahead, the zero flag, the merge and fold, the sum and written-sum
       registers, the SRAM read at E3 and write at E6 with X on a same-edge
       read, and CLEAR and CLEAR_ALL winning at E3. Two slots, two workers,
       pass numbers modulo 4, slices saturating at 7
     - 3,625,980
     - about 3.5 min

The protocol model checks that every disposition is one the slot expects, that
each RESULT holds every member exactly once, that rounds complete in order and
that every job can still complete from every state. Rumur's own deadlock check
is off, because a looped-back pass leaves the state unchanged, and progress is
a liveness property instead. The pipeline model checks every disposition, the
value and the round of every fold operand, every RESULT's sum and the table
against a reference that takes the passes one at a time, and that no X reaches
a sum.

Neither model finds an error in the design. Deliberate faults were caught:
the duplicate rule ahead of the ahead rule, no written-sum register, the
forward from three ahead taking priority over two ahead, no S2 bypass, no
command bypass, the pass's write winning over a command, and the forward from
one ahead winning over the zero flag.

The protocol model needed three rules of use, which the interface
specification now states: a slot is cleared only once every pass of its old job
has left the engine, a worker stays within 127 rounds of its slot, and a pass
arrives within 128 rounds of its round. Its writer also assumed that software
never reuses a slot while looped-back passes of the old job circulate.

The models leave out the engine's timing (in the protocol model), lost passes
and retransmission, mask changes inside a job, READ, two jobs sharing a slot,
more than two workers, reset, enabling and the clock gates, the per-lane copies
of the control registers, and commands closer than five cycles apart (the
handshake spaces them by about nineteen).

Verification
------------

The testbench of the top level (``tb/ina_engine_tb.sv``) is self-checking
against the reference model in ``model/ina_ref.sv`` and tests the partitions
where they stand. It checks every output in every cycle. Where a register
request meets the pipeline at a time that the crossing decides, the scoreboard
keeps one copy of the model for each outcome that the interface specification
allows and drops each copy that an observation contradicts.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Contents
   * - ``workload``
     - Sustained traffic of 1 KB packets from 32 workers over many slot pairs
       and jobs. Prints the throughput and the measured latency
   * - ``forward``
     - Passes to one slot at distances 1 to 4, with rounds ending between them
   * - ``rules``
     - Every rule and its order, the one-slot packet, an empty mask with a
       pass ahead, two jobs sharing a slot
   * - ``saturate``
     - Sums at and beyond both INT32 limits, pass counter wrap
   * - ``regs``
     - Every register, reset values, ERROR cases, wait states, pipelined
       transfers behind wait states and ERROR responses
   * - ``meet``
     - Slot commands and mask writes meeting pipeline updates
   * - ``reset_pipe``
     - The pipe reset alone in mid-traffic, while disabled, with a command
       pending, and 28 short resets against the fabric clock
   * - ``reset_fabric``
     - The fabric reset alone in mid-traffic, transfers in the first cycles
       after it, and reads with the pipe held in reset
   * - ``enable``
     - Disable and re-enable in mid-traffic, passes offered while
       ``in_hdr_ready`` is low
   * - ``model``
     - The counterexamples of both models, with a slot CLEAR swept across the
       edge at which it meets the passes
   * - ``random``
     - Random traffic and register requests, two seeds

The partition has a testbench of its own (``tb/ina_lane_tb.sv``), which drives
``ina_lane``'s ports with control sequences that the spine never sends, so
that each register enable of a fold pair is seen alone. Its run ``enables``
holds the sum without a fold, the memory data without a read and the written
sum without a write, each against a hand-computed result, and two ``random``
runs check ``out_slice`` in every cycle against a reference built from the
Pipeline section. Values that the specification leaves undefined (power-up
state, unwritten SRAM words, a read and a write of one word in the same
cycle) are tracked and never compared.

The sign-off command's mutants check draws 30 mutants over all modules and 20
in control logic at each level, and a run that fails or hangs catches one.
Three survivors are left, and no test can catch them from the specification:

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Level
     - Mutant
     - Why no test catches it
   * - ``ina_lane``
     - ``ina_fold_pair.v`` line 60, ``g_pair[4].read_slot_q2[0]`` inverted
     - The register is the only source of the pair's SRAM read address and,
       through ``slot_q3`` to ``slot_q5``, of its write address. Every
       access goes to word ``slot ^ 1``, a fixed remapping of the 128 words
       under which every write followed by a read returns the same data.
       Only a word that was never written could differ, and the engine never
       reads one, since the zero flag replaces the memory for a round's
       first pass
   * - ``ina_engine``
     - ``ina_fold_pair.v`` line 60, ``u_lane5.g_pair[5].read_en_q2`` stuck
       at 1
     - The SRAM then reads in every cycle and ``mem_q`` reloads in every
       cycle. The spine sends every fold three cycles after its own pass's
       read, so at every edge where ``mem_q`` feeds a sum it holds the same
       value as without the mutant. The extra reads cost power and change
       no port
   * - ``ina_engine``
     - ``ina_stat_send.v`` line 39, ``settle_count[2]`` stuck at 0 in the
       compare with zero
     - The first status snapshot after a pipe reset is sent 4 pipe cycles
       (2.56 ns) early, so a STATUS read in ``reset_pipe`` returns 0x2
       instead of 0x6 and traffic restarts 9 pipe cycles sooner. The
       interface specification gives both times only approximately, so a
       test of them would test the RTL's own latency. The race that the
       count guards cannot occur at the specified clocks: the early send
       still comes 8.96 ns after the reset, later than the 7.3 ns by which
       the stale acknowledge has dropped. This survivor stays open

The review table (:doc:`design_review`) lists the runs against the findings
that they cover. The project's own checks add a four-state simulation of the
RTL in which no control output is unknown after reset (``make check-x``), the
scan shift of every chain of the routed partition and of the routed top with
the partition in its eight places (``make check-scan``), the floorplan and
scan-swap targets (``make check-floorplan``), the SLVT and hold-buffer shares
(``make check-targets``), flat timing of the routed engine across its
partitions (``make flat-timing``), idle standard-cell power against full load
from a gate-level simulation of the routed engine (``make check-power-idle``),
and the clock tree report of every run of the top. ``make signoff`` rebuilds
both levels to GDS and runs the sign-off command whole on each, then all of
these checks.

RTL freeze
----------

The RTL and the engine's testbench are frozen at commit 92e7c2f. The
partition's testbench (``tb/ina_lane_tb.sv``) came later, to answer five
surviving mutants that the engine's testbench cannot reach, and changes
neither. The first whole
sign-off runs and the project's own checks found nothing that called for an
RTL change. A later RTL change needs a reason from a report, a review finding
or a failing test, and each is listed here with its commit.

Speed grade 1.75 GHz
--------------------

The 1.75 GHz grade runs the same engine with ``pipe_clk`` at 571.4 ps, which
carries 7,168 Gb/s over the 4,096-bit slice. It drops into release 1.0's
place: the RTL, latency, outline, pins, bump grid and clock reference are
1.0's, and the locked testbench runs unchanged at the grade's period
(``+period_ns=0.5714``, 7,173.4 Gb/s and 5 cycles). You build it with
``GRADE=1750`` on any make target. It then has its own build folder
(``build/1750``), constraints (``constraints/*_1750.*.sdc``), sign-off
configurations (``signoff/ina_lane_1750.toml`` and
``signoff/ina_engine_1750.toml``) and hand-off. Without ``GRADE`` every target
builds 1.0, whose layouts rebuild byte for byte.

Constraints
~~~~~~~~~~~

The grade's constraints differ from 1.0's only where a figure follows from
the period. The port budgets at the top are the specification's absolute
figures.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - 1.0
     - Grade
     - Reason
   * - ``pipe_clk`` period
     - 640 ps
     - 571.4 ps
     - the grade
   * - Pipe reset assertion, crossings into ``pipe_clk``
     - 640 ps
     - 571.4 ps
     - one pipe period
   * - Partition scan ports in functional mode
     - 320 ps
     - 285.7 ps
     - half a period a side
   * - Partition ``ctl_`` inputs, minimum
     - 0 ps
     - 60 ps
     - earliest flat arrival
   * - Partition ``ctl_`` inputs, maximum
     - 380 ps
     - 380 ps
     - latest flat arrival 367.7 ps

The ``ctl_`` figures were measured flat on 1.0's routed layouts against each
copy's mean register clock arrival (``make grade-ctl-arrival``, run
grade-gap-1). The nearest copies, ``u_lane5`` and ``u_lane4``, see a control
bit 61.1 and 64.0 ps after their mean clock arrival at FF, and the far copies
69 to 115 ps after it. With a minimum of 0 every copy carried two hold cells
(115 ps at SS) on each ``ctl_`` input, which only the nearest copies needed.
At 60 ps the partition pads nothing there, and the top pads its own nets
where a copy would see a bit earlier. The control inputs get one port buffer
each, since the hold cells had served as one.

Flow
~~~~

The grade's flow is 1.0's, with these settings from the Makefile:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Setting
     - Effect
   * - ``VT_TAGS``, ``SYNTH_VT_TAGS``
     - Synthesis maps to RVT and LVT as in 1.0. From placement on, timing
       repair may swap SLVT cells in by slack, with the same footprints
   * - ``LANE_CORE_ROWS``, ``ENGINE_SPINE_WIDTH``
     - The partition keeps 380 rows and the top its 61.344 um spine, so both
       dies and every pin stay where 1.0 has them. Synthesis at 571.4 ps gives
       the partition 78 um2 and the spine 35 um2 more than 1.0
   * - ``LANE_BUFFERED_INPUTS``
     - A port buffer on each ``ctl_`` input, inserted once the clock tree is
       built so that the tree sees the placement that timing was judged on
   * - ``LANE_FIXED_CLOCK``
     - Setup repair in the partition leaves the clock tree alone
   * - ``ENGINE_PORT_SETUP_OFFSET``
     - The top's ECO stage repairs the routed wires with a 5 ps setup margin
       and its extra rounds, and then repairs the spine's pipe outputs with
       their budgets 45 ps tighter. Timed flat, the register that stands for
       the mean arrival lies in a partition, and the derates on the two
       clock paths cost those outputs about that much setup, as they cost
       them 30 ps of hold in 1.0

The classes were taken in the order of the review: clock, budgets,
placement, Vt, then synthesis. The partition's clock is left as its tree
builds it, since its arrivals must stay with 1.0's, and setup repair there
moves no clock. The ``ctl_`` budget closed both ``ctl_`` classes. The
``out_slice`` registers needed no move to the north edge: the strip now
carries two buffers instead of four, and the class has 5.1 ps of slack flat.
Synthesis runs with 1.0's settings at the grade's period, which maps the
spine's decode for the shorter cycle at 35 um2 more, and the fold loop and the
rest closed with SLVT cells swapped in by slack (3.8% of the partition's
cells, 15.4% of the top's). No change to synthesis itself was needed, so the
250 um2 a partition stays unspent.

.. list-table:: Worst setup slack at SS by class, flat unless named
   :header-rows: 1
   :widths: 40 20 20

   * - Class
     - 1.0 at 571.4 ps (grade-gap-1)
     - Grade (grade-route-1)
   * - Fold loop
     - -49.6 ps
     - +20.5 ps
   * - ``ctl_`` into the partition (partition)
     - -47.0 ps
     - +37.6 ps
   * - Occupancy read, slot command, table write
     - -58.7 ps
     - over +60 ps
   * - Lane output to ``out_slice``
     - -54.3 ps
     - +5.1 ps
   * - Header into the ``ctl_`` copies
     - -42.5 ps
     - +32.0 ps
   * - ``in_slice`` into the partitions
     - -38.3 ps
     - +1.6 ps
   * - Disposition output
     - -29.4 ps
     - passes, flat timing +3.0 ps overall

Hold at FF passes at both levels and flat. The ``ctl_`` paths into the
nearest copies have 37.4 ps of hold flat.

Settle count at 571.4 ps
~~~~~~~~~~~~~~~~~~~~~~~~

The settle count of ``ina_stat_send`` is 16 pipe cycles, so the first status
snapshot after a pipe reset comes 18 pipe cycles after the reset, 10.3 ns at
571.4 ps instead of 11.5 ns. The surviving mutant of line 39 sends it 4 cycles
early, 8.0 ns after the reset instead of 9.0 ns. The stale acknowledge has
dropped by 7.3 ns, a figure of ``fabric_clk``, which the grade leaves at
2.0 ns. So the race that the count guards still cannot occur, with 3.0 ns to
spare for the design and 0.7 ns for the mutant, and the survivor stays open as
in 1.0. A grade faster than about 2 GHz would need the count raised.

Drop-in
~~~~~~~

``make check-dropin GRADE=1750`` compares the grade's abstracts of both levels
with 1.0's: the die sizes and every pin's layer and shapes are equal.
``make check-clocks GRADE=1750`` compares the mean clock arrival and the
arrivals of the port registers with 1.0's at SS and FF, and
``make compare-liberty-grades GRADE=1750`` tabulates the top's port arcs
against 1.0's (:doc:`integration`). The mean arrival of ``pipe_clk`` is within
2.8 ps of 1.0's at SS and FF. The port registers are not all within 5 ps: the
partitions' latest registers are up to 10.4 ps later, because the partition's
tree comes out of routing with 22 ps of skew against 1.0's 14 ps, and the
``fabric_clk`` registers are 4 to 9 ps later at SS. These stay open in
``signoff/pending``.

Sign-off runs of the top
~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command's constraint audit traces each of the top's 8,357 ports
on its own, once before and once after the exceptions. In the release runs
of 1.1 it timed out after 2,108 ports in functional mode and 2,352 in shift
mode at 1.0, and 2,282 and 2,458 at the 1.75 GHz grade, all before the
exceptions: some 35 to 40 ports a minute, so one mode would take about eight
hours (``runs/release-1.1.rst``). Both tops' configurations set ``patience = 1``, under which
the audit stops at its time-out of 60 minutes: a probe run at a patience of
0.1 stopped there too, so a patience under 1 shortens nothing. The longest
check that finishes at the top, the routing check, takes about 19 minutes,
well inside the time-out. A whole run of a top therefore ends by itself after
about 80 minutes, with the four audit checks failed under their ``tool:``
rows in ``signoff/pending``, and judges levels, goals and record in the same
run. ``make signoff`` expects that verdict (OPEN, or FAIL in a release run)
and accepts it only while every failed check is listed.

ECO 1: counter clear (release 1.2)
----------------------------------

Release 1.2 is release 1.0 with one functional ECO: ``SLOT_CMD`` operation 3
clears the four disposition counters (:doc:`interface`, section Counter clear
(release 1.2)). The partitions stay as hardened, and the top keeps 1.0's
outline, pins, clock tree and wires from M6 up. The 1.75 GHz grade does not
carry the ECO.

The frozen RTL, testbench and reference model stay as they are, so ``make``
rebuilds 1.0's database. The ECO's changes are patches in
``eco/counter_clear/`` that ``make eco1-sources`` applies to copies under
``build/eco1``.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Block
     - Change
   * - ``ina_occupancy``
     - The counters' synchronous clear also takes the command's execute
       strobe with operation 3. A pass counted at that edge is lost
   * - ``ina_cmd_receive``
     - A clear toggle, reset by the pipe reset, flips at each counter clear,
       at the edge that raises ``cmd_ack``
   * - ``ina_stat_send``
     - Each counter copy carries the toggle as bit 131 of ``stat_data``
   * - ``ina_cmd_send``
     - After operation 3 completes, CMD_BUSY holds until a copy loaded with
       the toggle that the command returned, or one from a reset pipe domain.
       After a fabric reset it holds until the second copy after the reset
   * - ``ina_regs``
     - Operation 3 no longer errs. The write keeps its wait state

The toggle crosses as data of the command handshake, read when the
synchronized acknowledge completes the command, and as data of the counter
copy. Both are listed among the returned values of the sign-off crossings.

ECO stages
~~~~~~~~~~

``make eco1-final`` runs the ECO on 1.0's routed top (``build/ina_engine``)
into ``build/eco1``, a script for each step.

#. Synthesis of the patched RTL by 1.0's synthesis script and settings.
#. ``scripts/eco_cones.py`` finds the registers and output ports whose next
   state or function changed. It compares 1.0's and the patched netlist by
   random values, with registers paired by name, and proves every point that
   the values leave equal by SAT, since a decoded address is rarely reached at
   random. Where a changed register's new next state is its old one ANDed or
   ORed with one net, as for the 128 counter bits, the register keeps its
   routed cone and one gate joins that net in. Each such gate is proved by SAT
   too. Other changed points get their whole new cone, which reads a net of
   the routed start where one is proved equal and lies no deeper.
#. ``flow/eco1/patch.tcl`` adds the new cells and registers, drives the
   changed register inputs and ports (``ahb_hresp`` and ``ahb_hreadyout``
   among them) from them, and removes the gates left without load. New
   registers become scan flops on the clock leaf of a neighbour in their
   domain, stitched into the shortest spine chain of their clock, never ahead
   of a synchronizer's stage. The new cells start at the mean of the nets
   they connect and are legalized with every other cell locked. New loads on
   a buffered net of the start take the nearest branch of its buffer tree.
   Global routing is closed above M5. Limits and setup are repaired on the
   global routes with every other cell and net held.
#. ``flow/eco1/route.tcl`` routes the changed nets in detail on M2 to M5,
   while every other net is held as fixed shapes, and then fills the rows.
#. Timing at SS and FF, the GDS, and the abstract and timing views.

``make eco1-equiv`` proves the ECO's routed netlist equal to the patched RTL,
``make eco1-changed-paths`` compares the changed logic's worst paths with
1.0's, and the sign-off configuration ``ina_engine_eco1`` judges the layout
against 1.0's routed top in its frozen check. The exceptions of that check,
the new registers, the removed gates and the changed nets that 1.0 wired above
M5, are written into the configuration by ``scripts/eco_frozen_except.py``
from the ECO stage's own lists. The run record is ``runs/eco1-route-1.rst``.

The ECO is all-layer, not metal-only: 1.0 has no spare cells, so the new
cells are placed in the spine. Its size follows the Size row of the ECO's
plan: the counters keep their cones behind one gate each instead of
replacing about 500 cells.

Spare cells (release 1.3)
-------------------------

Release 1.3 is the base for a metal-only ECO. It carries release 1.2's
function, is built again from synthesis at both levels with clusters of
spare cells placed in both, and drops into release 1.0's place at
1.5625 GHz. ``make`` with ``SPARE=1`` builds it in ``build/spare``. The
partition is built from 1.0's RTL, and the top from the copy of the RTL that
ECO 1's patches make (``build/spare/eco1``), whose bench and model are the
patched copies too. Without ``SPARE`` every build is as released.

Outline
~~~~~~~

The outline is fixed as the grade fixes it, not derived from the synthesized
area: 380 rows in the partition (``LANE_CORE_ROWS``) and a spine of
61.344 um (``ENGINE_SPINE_WIDTH``), which give 1.0's die, partition places,
channels, pins and H-tree. The patched top synthesizes to 4,974.9 um2 of
cells in the spine against 1.0's 5,013.6 um2, and the floorplan check reports
the spine's utilization after placement with the ECO logic and the spares.

Clusters
~~~~~~~~

A cluster holds the cells below. Its cells sit in two rows next to each
other, the tie cell and the flops in the lower row, so that a fix can use a
gate and its neighbour with short wires.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Cell
     - Partition
     - Top
   * - ``SDFHx1_ASAP7_75t_R`` scan flop
     - 1
     - 2
   * - ``INVx1``, ``NAND2x1``, ``NOR2x1``
     - 2 each
     - 2 each
   * - ``AOI22x1``, ``OAI22x1``, ``XOR2x1``
     - 1 each
     - 1 each
   * - ``BUFx2``
     - 1
     - 1
   * - ``TIELOx1``, holding every gate input and flop D
     - 1
     - 1
   * - Area
     - 1.385 um2
     - 1.750 um2

Every gate input reaches its cluster's tie cell through a net of its own
cluster, so that a metal fix can cut it, and every output is left open. The
gates and tie nets are ``dont_touch``, so repair neither sizes nor buffers
them. The flops are not, because the tree builder must take them as sinks:
each takes the clock net of the nearest scan flop that is not a
synchronizer's first stage (in the partition a gated branch clock, in the
spine ``pipe_clk`` or ``fabric_clk``), its D from the tie cell, its shift
enable from ``scan_en``, and its scan input from the chain stitched by
location. Its scan links are repaired for hold like any other.

Grid and reach
~~~~~~~~~~~~~~

Every register must lie within 15 um of a cluster, Manhattan between centres.
Clusters sit on a staggered grid, rows 15 um apart, points 30 um apart along
a row and alternate rows offset by 15 um, which reaches every point within
15 um. ``scripts/spare_grid.py`` moves each grid point to the nearest place
where a cluster's two rows fit (outside the SRAMs, the partitions and their
halos), drops points that reach no register on their own, and adds a point at
the farthest register until every register is within reach. It tries grid
origins an eighth of the step and a quarter of the pitch apart and radii from
14 to 15 um, and keeps the fewest clusters, then the shortest worst reach.
The partition's count is rounded up to a multiple of its eight chains, so
that they stay equal. At the top, where legalizing the crowded spine moves
clusters further, a cluster is added at a register left within 0.25 um of
the reach, up to ten times.

``flow/common/spares.tcl`` runs inside the placement stage, after the first
legalization of the global placement and before timing repair. It finds the
registers and the cell area by query, places the clusters, legalizes them
and fixes them in place, and writes the spare table ``reports/spares.txt``
(cluster, grid place, cells) and its figures. ``make check-spares`` checks
each routed level against its table: the mix, each tie net routed and
holding only its cluster's pins, open outputs, every spare flop on a chain,
the worst reach and the share of the standard-cell area without filler and
taps (at most 2.5%). The spare cells stay out of the function's counts: the
floorplan check counts the function's scan flops apart from them, and the
hold-buffer share leaves them out. Utilization after placement, power, the
SLVT share and the static drop include them.

Clock at the ports
~~~~~~~~~~~~~~~~~~

The chip's clock tree is built for 1.0, so the mean arrival of ``pipe_clk``
and ``fabric_clk`` and every port register's arrival must stay within 5 ps
of 1.0's at SS and FF. A new synthesis, new sinks and a new placement move
them, so each level has an arrival-matching stage after detailed routing
(``flow/common/match_arrivals.tcl``). 1.0's routed level is timed first on
its extracted wires, its mean and latest register arrival for each clock and
corner (``flow/common/clock_reference.tcl``). The stage then times its own
routed level the same way and tries every size of the buffers from the clock
pin down to the first branch, one size for the buffers of that branch, at
the top one size for the leaves below it, a level of a single buffer taken
out, and a delay cell at the pin. The trial whose shift of a sample of the
clock's registers brings the mean and latest arrival closest at both corners
is kept, the changed cells are legalized with every other cell locked, and
their nets are routed again. A clock still more than 2 ps off is matched once
more from its new wires, three rounds at most. In the partition, leaves of
at most 25 registers (``LANE_CTS_CLUSTER``) give the tree 1.0's seven levels,
so that the root's trim can reach 1.0's insertion. ``make check-clocks
SPARE=1`` then compares the routed top's port registers and means with 1.0's
check. A port register that only one design has, such as those of ECO 1's
command wait, is judged against 1.0's registers of the same port and clock.

Reset and crossing repairs (release 1.4)
----------------------------------------

Release 1.4 is release 1.3 with four repairs in the spine, laid out once. The
configuration receiver takes ``CTRL`` only once every job mask is back after
a pipe reset, and the register side sends the configuration again where a
fabric reset dropped a resend (section `Crossings`_). ``in_hdr_ready`` falls
as the pipe reset asserts (section `Resets`_). RUNNING follows
``in_hdr_ready`` (section `Clocks and gating`_). The command receiver waits
16 cycles after its reset before it takes a request and returns the counter
clear toggle in a register without reset, and the configuration receiver
waits as long (section `Crossings`_). The partition is not touched.

``make`` with ``REPAIR=1`` builds it in ``build/repair``. The repairs are
patches (``eco/repair``) on the copy of the RTL, bench and model that ECO 1's
patches make, written to ``build/repair/repair``. The partition is built
again with release 1.3's settings and must equal 1.3's layout byte for byte
(``make check-release-sums REPAIR=1``). The top is built from synthesis with
1.3's settings: 1.0's outline, die and pins, spare clusters, and the arrival
match to 1.0's clocks. Its sign-off configuration is ``ina_engine_repair``,
with ``ina_lane_repair`` for the partition in the same build folder.
``make repair-faults REPAIR=1`` runs each fault's test on 1.3's function,
where it must fail, and on the repaired RTL, where it must pass.
