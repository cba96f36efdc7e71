Appleby-INA design review
=========================

The plan was reviewed against the requirements by working concrete cases
through it. Each row gives the case that failed, its severity, the fix now in
the plan or the interface specification, and the testbench run or flow run
that covers it. Runs of the testbench are named by their ``+test`` argument.
Rows R1 to R13 come from the first review of the plan, rows S1 to S5 from a
second one, rows V1 to V6 from a review of the reshaped outline and the
rebuilt supply grid, rows G1 to G7 from a review of the 1.75 GHz speed
grade, rows E1 to E5 from a review of ECO 1, the counter clear of release
1.2, rows B1 to B6 from a review of the spare cells of release 1.3, and rows
F1 to F4 from working the reset cases through the repairs of release 1.4.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Eight SRAMs in one row as facing pairs leave 256 data nets per 6 um pin
       channel, about 127% of its tracks before addresses and enables
     - serious
     - Four bit-sliced columns per partition, each a logic strip of at least
       14 um with two SRAMs stacked on its east side, pins facing the strip
     - First global route of the placed partition with no overflow, with its
       congestion report and picture in ``runs/``
   * - R2
     - The SRAM view's placeholder clock energy (1.345 pJ an edge, 8.4 mW an
       SRAM) plus the specification's 2.5 mW puts about 0.7 W of SRAM power
       into the IR check. At about 4 W/mm2 a coarse bump grid drops too much
     - serious
     - Power and IR use a run-time copy of the SRAM view without the
       placeholder energy, plus 2.5 mW an instance. M8 and M9 mesh and bump
       pitch sized for 4 W/mm2. The 3% drop is shared as 0.8% in the partition
       and 2.2% in the top
     - Sign-off power and ir of the whole runs: the partition passes (48.4 mW,
       0.26% drop), the top misses its 2.2% (pending, runs engine-ir-1 and
       engine-route-4)
   * - R3
     - A gate clocked at its tap time with its enable launched by a spine
       register up to 650 ps later cannot close over 330 um
     - serious
     - Each gate's enable is registered beside the gate, fed through one
       register per channel hop, and changes only while the pipeline is
       drained
     - Gating checks of the top's whole sign-off run (slack passes in
       functional mode at SS, TT and FF), the enable paths of flat-timing-2
       (enable setup at least +139.8 ps at SS, hold +136.4 ps at FF, on all
       nine gates);
       ``enable`` run for the drain rule
   * - R4
     - Rows under 14 um beside a macro get no taps, so cells in a 6 um pin
       channel break the 30 um tap rule
     - minor
     - Removed by R1: the logic strips are at least 14 um wide
     - Tap rule of the early sign-off run on the placed partition in CI
   * - R5
     - A 114 um partition is not a whole number of rows, and a mirrored copy
       puts its M5 pins off the unmirrored copy's tracks
     - minor
     - Partition sizes are multiples of 0.27 um and 0.432 um, and mirrored
       copies are placed on track
     - Floorplan check in CI (sizes, orientations, pins on track)
   * - R6
     - A pass three behind another on one slot latches its read at the edge of
       the other's write, when the sum register already holds a younger pass,
       so it folds a stale word
     - serious
     - A written-sum register, loaded with the sum as the SRAM latches it,
       feeds the forward from three ahead. The SRAM model returns X on a
       same-edge read of the written address
     - ``forward`` (distances 1 to 4), ``model`` (the pipeline model's cases),
       pipeline model
   * - R7
     - The second half of a 1 KB packet matched both the duplicate rule and
       the ahead rule. With PASS it leaves unfolded and the round waits
       forever. An empty mask with a pass ahead looped forever
     - serious
     - The rules are ordered: mask, behind, ahead, duplicate, then RESULT or
       ABSORB
     - ``rules`` (one-slot packet back to back, empty mask with a pass
       ahead), ``model`` (the protocol model's cases), protocol model
   * - R8
     - With every partition clock stopped a disabled engine neither takes nor
       returns a slice, and synchronizers behind the spine's gate never see a
       new enable
     - serious
     - A disabled engine takes no slice and holds ``in_hdr_ready`` low, the
       integrator steers traffic around it. Crossings and run control stay on
       the ungated clock
     - ``enable`` (disable and re-enable in mid-traffic), ``make
       check-power-idle`` (idle 11.9% of full load, power-idle-1)
   * - R9
     - A pipe reset with every gate closed never reaches the table, so a slot
       keeps a stale bitmap and counter and a new job is passed forever
     - serious
     - The table and the crossing ends are on the ungated clock, and the gates
       are held open during the pipe reset
     - ``reset_pipe`` (pipe reset while disabled, then a new job, and a slot
       READ while disabled)
   * - R10
     - With toggle handshakes a one-sided reset loads a reset value or
       replays an old command
     - serious
     - Four-phase handshakes that rest at their reset state, data registers
       without reset, synchronizers without reset (see S1)
     - ``reset_fabric`` and ``reset_pipe`` (each reset alone in mid-traffic)
   * - R11
     - A transfer started in the first cycle after ``fabric_rst_n`` rises was
       completed by reset values of HREADYOUT and HRESP and lost
     - serious
     - The address phase is captured by registers without reset, and the slave
       inserts wait states until the register logic leaves reset
     - ``reset_fabric`` (write and read back in the first cycle after the
       reset)
   * - R12
     - Passes offered while the valid bits are still held after a pipe reset,
       or while the engine drains, were sampled and dropped
     - serious
     - The registered ``in_hdr_ready`` output, low in reset, while leaving it,
       while disabled and while draining
     - ``reset_pipe`` and ``enable`` (passes offered while ready is low)
   * - R13
     - SRAMs turned by 90 degrees need 268.8 um in a 94 um partition
     - minor
     - Fallback dropped with R1
     - R1
   * - S1
     - With toggle handshakes that adopt the synchronized level at reset, a
       mask request pending at a pipe reset is never loaded, and a fabric reset
       under a resting request of one creates a false request that loads a
       reset value
     - serious
     - Four-phase handshakes, data registers without reset, and a resend of
       the whole configuration after every pipe reset (plan, section
       Crossings)
     - ``reset_pipe`` (28 resets of one or two cycles against the fabric
       clock) and ``reset_fabric`` (configuration write in flight at each
       reset)
   * - S2
     - Both halves of a 1 KB packet sent to one slot loop the second half back
       for all but the last worker, so 32 packets take about 95 passes and a
       packet about three
     - serious
     - The interface specification sends the halves to an even and the next
       odd slot with the same pass number, so both fold at once
     - ``workload`` (no loopback of aligned workers, two passes a packet)
   * - S3
     - Clock gates and ``ctl_`` repeaters stand in 6 um channel rows, which the
       stock tap insertion leaves without taps
     - serious
     - The top's floorplan places taps in every channel row by script before
       any gate or repeater
     - Tap rule of the early sign-off run on the placed top and the floorplan
       check in CI (farthest cell 24.9 um from a tap)
   * - S4
     - Two jobs that use one slot number fold into one sum and bitmap, and the
       slot never completes
     - minor
     - Slot numbers are global and a slot belongs to one job at a time. It is
       cleared before it is given to another job
     - ``rules`` (two jobs on one slot, then CLEAR)
   * - S5
     - Enable registers clocked ahead of the partition's gate and tree sit
       about 160 ps before the partition's flops, beyond the 120 ps skew limit
     - serious
     - The enable registers take a delayed leaf that matches the partition's
       flops, and reach their gate in the rest of the cycle
     - Flat timing of engine-route-2 with the partition of lane-route-4
       (flat-timing-2: skew 39.9 ps over 46,899 registers, enables met); the
       gating checks of the top's whole sign-off run
   * - V1
     - The mesh and bump pitch were sized from the die average of about
       4 W/mm2, while a partition draws about 6 W/mm2, so a grid that just
       meets 2.2% on average gives about 3.3% over every partition
     - serious
     - The M8 and M9 mesh and the bump grid are sized from a partition's
       69 mA a rail on 8,020 um2 (plan, section Power): M8 pairs every
       10.8 um, M9 every 5.4 um, 16 um pads every 27 um in three rows
     - The top's ir check with the partitions at their own run's power
       (engine-signoff-3) and the grid trials of engine-ir-2
   * - V2
     - With supply entering a partition only where M6 lands, an M5 strap
       drops i r P^2 / 8 between landings, which more vias do not reduce
     - serious
     - The M6 landing pitch is derived from that term: 10.8 um gives 1.1 mV
       on the partition's 0.12 um straps every 2.16 um. One setting
       (``LANDING_PITCH``) feeds the top's grid and the partition's feed
       points, which a script derives from the built grid
     - The partition's ir check with its sources at the top's 324 landing
       points a rail (lane-signoff-2)
   * - V3
     - The top's 2.2% was spent between the pads and the landings, leaving
       nothing for the spine's cells, the channel gates and the port
       buffers
     - serious
     - The grid above the spine keeps to about 1.4%, and the worst drop of
       the top's own cells and of the partition landings are reported apart
     - The top's ir check (engine-signoff-3) and the split of its
       voltages in engine-ir-2
   * - V4
     - 78 x 103 um is off the site and row grids, so mirrored copies would
       leave the track grid
     - minor
     - The partition is 77.760 x 103.140 um (180 x 0.432 um, 382 rows)
     - The floorplan check in CI, which derives the width from the strip
       setting and fails on the 14 um strips' outline (lane-route-5)
   * - V5
     - The plan's Power section used M6 and M7 sparingly and also made M7 a
       dense strap layer
     - minor
     - The Power section gives each layer's use and derivation once
     - ``flow/ina_engine/pdn.tcl`` and engine-ir-2
   * - V6
     - No single placement is the worst for a partition's budgets: the
       ``ctl_`` bus reaches ``u_lane3`` and ``u_lane4`` after about 84 um
       and ``u_lane0`` and ``u_lane7`` after about 285 um
     - minor
     - A partition's input budget takes its latest arrival from the
       farthest placement and its earliest from the nearest, and the flat
       timing of the routed engine times every copy
     - Flat timing hold on the ``ctl_`` paths into every partition
       (engine-route-5: hold into partitions +20.0 ps at FF)
   * - G1
     - The spine-to-partition ``ctl_`` path was left out of the grade's gap:
       ``ctl_slot[3]`` to ``read_slot_q2[3]`` misses by about 47 ps at
       571.4 ps, and the partition spends 115 ps of it in two hold cells that
       only the nearest copies need
     - serious
     - The partition's ``ctl_`` minimum input delay is raised to the nearest
       copies' earliest flat arrival (60 ps), the top pads its own nets where
       they come earlier, and flat hold into every copy must pass
     - grade-gap-1 (the class and the arrivals), the grade's partition and top
       runs, flat timing of the grade (``make flat-timing GRADE=1750``)
   * - G2
     - Vt was put last for a wrong reason, and a remapped adder had no area
       budget in the fixed outline
     - serious
     - SLVT is swapped in by slack from placement on, with the same
       footprints; synthesis changes get about 250 um2 a partition; the idle
       argument names the spine's clock and the hold buffers on toggling
       inputs
     - ``make check-targets GRADE=1750`` (SLVT and hold-buffer shares),
       ``make check-floorplan GRADE=1750``, ``make check-power-idle
       GRADE=1750``
   * - G3
     - Judged against 1.0's limits, a grade built at 640 ps by mistake still
       passes, the SRAMs are taken at 2.5 mW and throughput at 6,400 Gb/s
     - serious
     - The grade has sign-off configurations of its own, ``ina_lane_1750``
       and ``ina_engine_1750``, each including locked limits of its name
     - The grade's whole sign-off runs and ``signoff lock``
   * - G4
     - A drop-in grade moved the clock reference that the chip's tree is
       balanced to
     - serious
     - The mean arrival and the port registers' arrivals at SS and FF stay
       within 5 ps of 1.0's, and the grade's Liberty is compared with 1.0's on
       every port arc
     - ``make check-clocks GRADE=1750`` (compared with 1.0's), ``make
       compare-liberty-grades GRADE=1750``, ``doc/integration.rst``; the
       arrivals' rule is open after three attempts (``runs/grade-clock-1.rst``)
   * - G5
     - Sign-off holds port registers within 30 ps of the mean, so the clock
       gives the ``out_slice`` path only about 20 of the 58 ps it needs
     - minor
     - Placement and repair close the rest
     - The grade's top sign-off run and flat timing
   * - G6
     - The constraints bound the crossings and the reset assertion at 640 ps
     - minor
     - At the grade these bounds are 571.4 ps
     - ``constraints/ina_engine_1750.func.sdc`` and ``.shift.sdc``, the
       grade's top sign-off run
   * - G7
     - The settle count is in pipe cycles, so the first status snapshot after
       a pipe reset comes earlier at the faster clock
     - minor
     - The Verification section's argument is made again at 571.4 ps
     - The plan, section Speed grade 1.75 GHz; the grade's mutants check
   * - E1
     - ``CNT_PASS`` is 1000 and operation 3 is written. A fabric reset right
       after the clear drops the register side's wait while a copy of 1000
       is still held in the pipe domain's request, so CMD_BUSY is low and a
       read returns 1000. With a toggle that a pipe reset clears, a pipe
       reset between the completion and the copy leaves CMD_BUSY set for
       ever
     - serious
     - After a fabric reset CMD_BUSY holds until the second counter copy
       after the reset; a copy from a reset pipe domain counts as following
       the clear. The command returns the toggle's new value, so no copy
       from before the clear matches after a pipe reset either
     - Patched testbench ``clear_reset_fabric`` (fabric reset 0 to 3 cycles
       after the write, inside the runs of ``reset_fabric``) and
       ``clear_reset_pipe`` (pipe reset between the completion and the copy,
       inside ``reset_pipe``), each with an access in the first cycle after
       the reset
   * - E2
     - ``ahb_hresp`` is decoded without a register. Replacing only register
       cones leaves it one cycle short for a write during the copy wait,
       which AHB-Lite forbids, and equivalence fails on the port
     - serious
     - The ECO replaces the cones of every register and output port whose
       function changed; ``ahb_hresp`` and ``ahb_hreadyout`` are among the
       changed points that ``scripts/eco_cones.py`` finds
     - ``make eco1-equiv`` and the sign-off equiv and rtl checks of
       ``ina_engine_eco1``; patched testbench ``clear_busy`` (a two-cycle
       ERROR, also between the completion and the copy, inside ``regs``)
   * - E3
     - Replacing the counters' whole cones moves about 500 cells each way,
       and counting filler and taps doubles it, against a cap of 616
     - serious
     - The cap counts logic cells without filler and taps, 800 each way.
       Each counter keeps its routed cone behind one gate
     - Goals of ``ina_engine_eco1`` on the frozen check's figures: 322 cells
       added, 59 removed, 0 moved (``runs/eco1-route-1.rst``)
   * - E4
     - Synthesis gives plain flops, so the new registers would have no scan
       and break the clock-tree comparison
     - minor
     - The ECO stage adds new registers as scan flops, stitched into the
       shortest spine chain of their clock, never ahead of a
       synchronizer's stage, and lists them as clock-tree exceptions
     - ``make check-scan ECO=1`` (21 of 21 chains shift),
       ``make check-floorplan ECO=1`` (scan swap and chains on the ECO's
       layout), the frozen check
   * - E5
     - With only "about seven cycles" for the copy period, a testbench cannot
       aim a copy from before the clear at the completion, and a design that
       takes the first copy after the completion survives
     - minor
     - The specification gives the longest CMD_BUSY of the operation, 11
       ``fabric_clk`` cycles, and the test sweeps the write across the copy
       period and ``pipe_clk`` phases
     - Patched testbench ``clear_sweep`` (inside the runs of ``model``) and
       its mutants; ``make eco1-copy-coverage`` counts the copies in flight
       at the completion (50 of 96 swept clears), which the testbench cannot
       see from the ports
   * - B1
     - A fresh synthesis moves the spine's area by about 1% (29,994 cells of
       the patched RTL against 30,355), which the area-derived width rounds to
       60.912 or 61.776 um, so the east partitions, the H-tree's centre, the
       east pins and the die edge move by 0.432 um
     - serious
     - The outline is fixed as 1.0's, as the grade fixes it (spine 61.344 um,
       partition 380 rows, die 734.400 x 124.740 um), and the floorplan check
       reports the spine's utilization with the ECO logic and the spares
     - ``make check-dropin SPARE=1`` (every pin of both abstracts against
       1.0's) and the frozen check of ``ina_lane_spare`` and
       ``ina_engine_spare`` (pins, pin order and outline against 1.0's routed
       DEF), spare-route-1
   * - B2
     - Port budgets count from each build's own mean arrival while the chip's
       tree is balanced to 1.0's; a ``fabric_clk`` mean 7.1 ps later fails
       1.0's worst FF hold path (``ahb_hready`` to ``transfer_valid``,
       +7.08 ps) in the chip while the level's own sign-off passes
     - serious
     - Means and port registers within 5 ps of 1.0's at SS and FF, reached by
       an arrival-matching stage after routing at each level, with the timing
       model compared with 1.0's on every port arc
     - ``make check-clocks SPARE=1`` against 1.0's check, ``make
       compare-liberty-grades SPARE=1``, spare-clock-1
   * - B3
     - A square grid of pitch P reaches only P, four clusters on a band's
       mid-line leave its edge 18.3 um away, and 30 clusters of two flops make
       the partition's chains unequal (638 or 639)
     - serious
     - A staggered grid (rows 15 um apart, 30 um along a row, alternate rows
       offset by 15 um), one flop a cluster in the partition, its count a
       multiple of eight, channel clusters by their registers, and the share
       restated as about 1.5% and 1% and at most 2.5%
     - ``make check-spares SPARE=1`` (worst reach and share of each routed
       level) and its selftest, the scan shift with eight equal chains
       (``make check-scan SPARE=1``), spare-place-1
   * - B4
     - At the plan's first grid the partitions held 384 spare flops and the
       spine some 70 more, three times the stated 100 to 200 clock sinks
     - minor
     - One flop a cluster in the partition, two in the spine and channels,
       and the tree's figures measured again
     - The clock tree report and ``make check-clocks SPARE=1``, with the
       spare tables' flop counts (spare-place-1)
   * - B5
     - "No repair buffer drives a spare input" also bars hold buffers on the
       spare flops' scan inputs, while 1.0's worst partition hold at FF is
       already a scan link (+9.8 ps)
     - minor
     - The rule covers the tied inputs only: the gates and the tie nets are
       ``dont_touch``, the flops are not, and their scan links are repaired
       like any other
     - Shift-mode hold at FF in the whole sign-off runs and flat timing of
       release 1.3 (spare-signoff-1)
   * - B6
     - The ECO 1 record notes that highlighted cells did not show in the batch
       picture, so a spare picture drawn that way shows no cluster
     - minor
     - Each cluster is drawn as a labelled box from the spare table over the
       routed level
     - ``make spare-pictures SPARE=1``, which fails unless it draws as many
       boxes as the table has clusters (``runs/pictures``)
   * - F1
     - Taking ``CTRL`` only once every mask is back after a pipe reset leaves
       the engine unable to start if a fabric reset drops the resend midway,
       since the register side forgets what was pending
     - serious
     - Each STAT copy reports the masks as missing, and the register side
       asks for the whole configuration on such a copy where it has asked for
       none since its own reset
     - ``+test=reset_config`` (a fabric reset alone or both resets 20 to
       220 ns into the resend), repair-faults-1
   * - F2
     - The counter clear toggle that the register side captures at a
       command's completion is cleared by the pipe reset itself, so it can
       change inside the capture window even with the receiver's wait
     - serious
     - The command returns the toggle in a result register without reset,
       loaded at execution with the entry
     - The CLEAR_COUNTERS sweep of ``tests/read_capture_tb.sv``
       (``clear_capture``), repair-faults-1
   * - F3
     - The configuration receiver takes the request still high after its
       reset at once, as the command receiver did, so a pipe reset that meets
       ``cfg_ack`` high leaves the handshake a phase out for the rest of the
       resend
     - moderate
     - The configuration receiver waits 16 ``pipe_clk`` cycles after its
       reset, as the command receiver does
     - Reasoned only: a timed check of the payload against the pipe's takes
       found no change inside its window on 1.3 or on the repair, and was not
       kept (repair-faults-1)
   * - F4
     - The arrival match can size a fixed cell, such as the H-tree's root by
       the clock pin, which its legalization leaves where it stands
     - serious
     - The stage places a changed fixed cell for its legalization and fixes
       it again afterwards
     - The routed top of release 1.4 with 0 router violations
       (repair-route-1)
