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
       falls at the next edge and the state goes to DRAINING
   * - DRAINING
     - Waits 8 cycles, more than the five that the last pass needs to leave,
       then closes the gates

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
synchronizer in its own domain. Only the synchronizer flops have an
asynchronous reset. Every other register that needs a reset takes the
synchronized reset synchronously, so it can be a scan flop, and data registers
have none. ``scan_mode`` holds both synchronizers released.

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
     - Counters, RUNNING, STOPPED and a flag set by a pipe reset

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
       rests
   * - Sender reset while its request is high
     - The request falls. The receiver takes the request with its unchanged
       data or does not see it at all. No reset value is ever loaded, because
       the data register has no reset
   * - Sender reset while the receiver still acknowledges
     - The sender starts no new request until the synchronized acknowledge is
       low, so the data cannot change under the receiver

The pipe copy of the configuration is cleared by a pipe reset, but the register
side sends it again: the STAT snapshot carries a flag that every pipe reset
sets, and the register side marks every configuration item as pending when it
receives a snapshot with that flag. A second pipe reset during that resend sets
the flag again. Items are sent again whenever they are pending, so the pipe
domain always ends with the register values.

Verification
------------

The testbench of the top level (``tb/ina_engine_tb.sv``) is self-checking
against the reference model in ``model/ina_ref.sv`` and tests the partitions
where they stand. Its runs are listed in the review table
(:doc:`design_review`) against the findings that they cover.
