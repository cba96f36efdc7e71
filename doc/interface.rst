Appleby-INA interface
=====================

Appleby-INA (``ina_engine``) aggregates INT32 gradient slices in one pipe of the
switch. Every ``pipe_clk`` cycle you can offer it one pass: a slice of
``8 x FOLD_LANES x 32`` bits (4,096 bits, 512 bytes, with ``FOLD_LANES`` = 16)
and a 24-bit header. Five cycles later the engine returns the slice, or the
running sum, together with a disposition that tells you what to do with the
packet. Software configures the engine through a 32-bit AHB-Lite slave on
``fabric_clk``.

This document gives everything that can be seen at the ports and registers.
The plan (:doc:`plan`) gives the pipeline, floorplan and clocking behind it.
It describes release 1.4. Releases 1.0 and 1.1 (the 1.75 GHz grade) lack the
counter clear of section `Counter clear (release 1.2)`_.

Ports
-----

All ports of the pipe interface are sampled and launched on the rising edge of
``pipe_clk``. The AHB-Lite ports use the rising edge of ``fabric_clk``. The two
clocks are asynchronous.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Width
     - Function
   * - ``pipe_clk``
     - in
     - 1
     - Pipe clock, 1.5625 GHz (0.640 ns). The crossings also hold at any
       slower frequency
   * - ``pipe_rst_n``
     - in
     - 1
     - Pipe domain reset, active low, asserted asynchronously
   * - ``fabric_clk``
     - in
     - 1
     - Register clock, 500 MHz (2.0 ns). The crossings also hold at any
       frequency down to 350 MHz (2.857 ns)
   * - ``fabric_rst_n``
     - in
     - 1
     - Register domain reset, active low, asserted asynchronously
   * - ``in_slice``
     - in
     - 4096
     - Slice of the offered pass, 128 INT32 elements. Element ``i`` is
       ``in_slice[32i+31:32i]``
   * - ``in_hdr``
     - in
     - 24
     - Header of the offered pass
   * - ``in_hdr_valid``
     - in
     - 1
     - A pass is offered in this cycle
   * - ``in_hdr_ready``
     - out
     - 1
     - The engine takes a pass in this cycle. Driven by a register
   * - ``out_slice``
     - out
     - 4096
     - Returned slice or sum
   * - ``out_disp_valid``
     - out
     - 1
     - ``out_disp`` and ``out_slice`` belong to a pass
   * - ``out_disp``
     - out
     - 2
     - Disposition of the pass
   * - ``ahb_hsel``
     - in
     - 1
     - Slave select
   * - ``ahb_haddr``
     - in
     - 12
     - Byte address
   * - ``ahb_htrans``
     - in
     - 2
     - Transfer type
   * - ``ahb_hwrite``
     - in
     - 1
     - Write transfer
   * - ``ahb_hsize``
     - in
     - 3
     - Transfer size, must be word (``3'b010``)
   * - ``ahb_hwdata``
     - in
     - 32
     - Write data
   * - ``ahb_hready``
     - in
     - 1
     - Previous transfer on the bus has completed
   * - ``ahb_hreadyout``
     - out
     - 1
     - This slave completes the transfer in this cycle
   * - ``ahb_hresp``
     - out
     - 1
     - ERROR response
   * - ``ahb_hrdata``
     - out
     - 32
     - Read data
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, also the test enable of every clock gate
   * - ``scan_mode``
     - in
     - 1
     - Test mode. Holds the reset synchronizers released
   * - ``scan_in``
     - in
     - 21
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 21
     - Scan chain outputs

The slice width scales with ``FOLD_LANES``: ``in_slice`` and ``out_slice`` are
``256 x FOLD_LANES`` bits wide. Partition ``u_laneK`` takes and returns bits
``512K+511`` to ``512K`` (for ``FOLD_LANES`` = 16).

In functional mode tie ``scan_en`` and ``scan_mode`` low. The scan chains are
listed in the plan.

Header
------

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Field
     - Bits
     - Meaning
   * - job
     - ``in_hdr[23:20]``
     - Job, selects one of the 16 contributor masks
   * - slot
     - ``in_hdr[19:13]``
     - Slot, one of 128 accumulators
   * - worker
     - ``in_hdr[12:8]``
     - Contributor, 0 to 31
   * - pass
     - ``in_hdr[7:0]``
     - Round number of this contribution, counted modulo 256

Slot numbers are global. A slot belongs to one job at a time, and the table
keeps no job number. Before you give a slot to another job, clear it with a
``SLOT_CMD`` CLEAR. Passes of two jobs that share a slot are folded into one
sum and one bitmap, so the round can only finish by chance, and the slot then
loops passes back until it is cleared.

Taking a pass
-------------

The engine takes a pass at a rising edge of ``pipe_clk`` when ``in_hdr_valid``
and ``in_hdr_ready`` are both high before that edge. That edge also samples
``in_slice``. A pass offered while ``in_hdr_ready`` is low is not taken, and no
disposition is returned for it.

``in_hdr_ready`` falls as ``pipe_rst_n`` is asserted, so no edge in reset
takes a pass. After the reset it stays low until every job mask has been sent
again and the clock gates have opened. It is also low while the engine is
disabled, and while it drains after ``CTRL.ENABLE`` is cleared.

Dispositions
------------

The disposition of a pass taken at edge ``n`` is launched at edge ``n+5``:
``out_disp_valid`` is high, and ``out_disp`` and ``out_slice`` hold the result
from then until edge ``n+6``. The latency is fixed at five cycles, with no
stall.

Each slot has a 32-bit contributor bitmap and an 8-bit pass counter. The rules
below are tried in order against the slot's entry, and the first that matches
gives the disposition. *ahead* is ``(pass - counter) mod 256``.

.. list-table::
   :header-rows: 1
   :widths: 6 40 12 8 16 18

   * - Order
     - Case
     - Disposition
     - Code
     - ``out_slice``
     - Table
   * - 1
     - Mask of the job is zero, or the worker's bit is clear in it
     - PASS
     - 0
     - slice
     - unchanged
   * - 2
     - *ahead* is 128 to 255 (the pass is behind by 1 to 128)
     - PASS
     - 0
     - slice
     - unchanged
   * - 3
     - *ahead* is 1 to 127
     - LOOPBACK
     - 1
     - slice
     - unchanged
   * - 4
     - *ahead* is 0 and the worker's bit is set in the bitmap
     - PASS
     - 0
     - slice
     - unchanged
   * - 5
     - *ahead* is 0 and the bitmap with the worker's bit set equals the mask
     - RESULT
     - 3
     - sum
     - bitmap cleared, counter + 1
   * - 6
     - *ahead* is 0, otherwise
     - ABSORB
     - 2
     - slice
     - worker's bit set

The sum of a RESULT is the saturating sum of the slices of every pass that
was absorbed in that round, and of the RESULT pass itself. Each element is
added separately. A sum above 2,147,483,647 is held at that value, and one
below -2,147,483,648 at that value. Saturation applies at each addition, in
the order in which the passes were taken.

Each pass sees the table as left by every pass taken before it, and the sum as
folded by every pass before it, whatever the distance between them. Back-to-back
passes to one slot therefore behave as if each had waited for the one ahead.

Outside a valid cycle ``out_disp`` is ``2'b00``. While the engine runs,
``out_slice`` carries ``in_slice`` from five cycles earlier in every cycle that
holds no RESULT. While the engine opens, drains or is in reset, ``out_slice``
is undefined outside a valid cycle. When the engine stops its clocks,
``out_slice`` keeps its last value.

Rounds and packets
------------------

A round of a slot collects one pass from every worker in the job's mask. The
pass that completes the round gets RESULT with the sum and moves the slot's
counter on by one, so the next round starts from an empty bitmap and a sum of
zero. A worker that is one or more rounds ahead gets LOOPBACK, and must offer
the same pass again later. A worker that is behind, or that repeats a pass of
the current round, gets PASS, and the engine ignores the pass.

A 1 KB packet is sent as two passes to two slots with the same pass number,
the first half to an even slot ``2k`` and the second to ``2k+1``. Both halves
are folded at once, so a packet takes exactly two passes while its workers
keep pace. If both halves were sent to one slot with consecutive pass numbers,
the second half would be looped back until every worker's first half had
completed the round, and a packet would take about three passes.

A job's mask must change only while none of its slots holds a partial round.
At a new job, clear its slots first, and only once every pass of the previous
job has left the engine, including passes that are still being looped back. A
stale pass that arrives after the clear is taken as a pass of the new job.

Pass numbers are compared modulo 256, so the rules hold only within a window.
A worker must never be more than 127 rounds ahead of its slot's counter: a pass
128 rounds ahead counts as behind and gets PASS, and its round then never
completes. A pass must also reach the engine within 128 rounds of the round it
belongs to: a pass that arrives later counts as ahead, is looped back, and
would be folded into a later round.

Registers
---------

The registers are 32 bits wide, at byte addresses in ``ahb_haddr``. Reserved
bits read as zero and are ignored on writes.

.. list-table::
   :header-rows: 1
   :widths: 12 16 8 64

   * - Address
     - Name
     - Access
     - Contents
   * - 0x000
     - ``CTRL``
     - RW
     - Bit 0 ENABLE. The engine takes passes only while it is set
   * - 0x004
     - ``STATUS``
     - RO
     - Bit 0 RUNNING, bit 1 STOPPED, bit 2 CFG_PENDING, bit 3 CMD_BUSY
   * - 0x008
     - ``SLOT_CMD``
     - RW
     - Bits 6:0 slot, bits 15:8 pass, bits 17:16 operation. Reads the last
       command written
   * - 0x00C
     - ``SLOT_BITMAP``
     - RO
     - Bitmap returned by the last READ command
   * - 0x010
     - ``SLOT_PASS``
     - RO
     - Bits 7:0 counter returned by the last READ command
   * - 0x020
     - ``CNT_PASS``
     - RO
     - Passes given PASS
   * - 0x024
     - ``CNT_LOOPBACK``
     - RO
     - Passes given LOOPBACK
   * - 0x028
     - ``CNT_ABSORB``
     - RO
     - Passes given ABSORB
   * - 0x02C
     - ``CNT_RESULT``
     - RO
     - Passes given RESULT
   * - 0x040 + 4j
     - ``JOB_MASK[j]``
     - RW
     - Contributor mask of job ``j`` (0 to 15). Bit ``w`` set means worker
       ``w`` contributes

Every register resets to zero on a fabric reset, except that CMD_BUSY stays
set until a command that the pipe domain had already taken has finished. In
release 1.2 it also stays set until the second counter copy after the reset
has been loaded (section `Counter clear (release 1.2)`_).

``STATUS`` bits:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bit
     - Meaning
   * - RUNNING
     - The pipe domain has its clocks running and ``in_hdr_ready`` high
   * - STOPPED
     - The pipe domain has drained and closed its clock gates
   * - CFG_PENDING
     - A write to ``CTRL`` or ``JOB_MASK`` has not yet reached the pipe domain
   * - CMD_BUSY
     - A slot command is in progress

RUNNING and STOPPED travel in the counter copy, so the bound on the age of a
counter read (section `Counters`_) holds for them too. Both are low while the
engine opens its gates or drains.

Slot commands
~~~~~~~~~~~~~

A write to ``SLOT_CMD`` starts a command in the pipe domain.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Operation
     - Name
     - Effect
   * - 0
     - READ
     - Copies the slot's bitmap and counter to ``SLOT_BITMAP`` and ``SLOT_PASS``
   * - 1
     - CLEAR
     - Sets the slot's bitmap to zero and its counter to the pass field
   * - 2
     - CLEAR_ALL
     - Sets every bitmap and counter to zero
   * - 3
     - CLEAR_COUNTERS
     - Release 1.2: sets the four counters to zero (section `Counter clear
       (release 1.2)`_). Releases 1.0 and 1.1: reserved, ERROR response,
       nothing is started

``CMD_BUSY`` is set from the write until the command has executed in the pipe
domain and the result has returned, about six ``fabric_clk`` cycles. A write to
``SLOT_CMD`` while ``CMD_BUSY`` is set gets an ERROR response and is ignored.
Commands execute whether the engine is enabled or not. A command that is
pending while the pipe domain is in reset, or is written in the 16
``pipe_clk`` cycles after that reset has ended, executes once those 16 cycles
have passed.

Counters
~~~~~~~~

The four counters count the passes given each disposition, modulo 2^32. They
count in the pipe domain, which sends a copy to the registers about every
six ``fabric_clk`` cycles. At the nominal clocks a read returns a copy at most
nine ``fabric_clk`` cycles old, except during a pipe reset until the first copy
after it arrives (the registers keep the last copy until then), and after a
fabric reset until CMD_BUSY has fallen. A pipe reset clears the counters.

Counter clear (release 1.2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 1.2 a write of operation 3 (CLEAR_COUNTERS) to ``SLOT_CMD`` sets
``CNT_PASS``, ``CNT_LOOPBACK``, ``CNT_ABSORB`` and ``CNT_RESULT`` to zero
without a pipe reset, so that you can restart them for a new job while traffic
flows. The slot and pass fields of the write are ignored. ``SLOT_CMD`` reads
back the written word, as for every command, and the table, the configuration
and the other registers are left as they are. The write is answered like the
other operations, OKAY after one wait state, and ERROR in two cycles while
CMD_BUSY is set. Releases 1.0 and 1.1 answer operation 3 with ERROR and start
nothing.

The counters are cleared at one ``pipe_clk`` edge, the clear edge, which lies
after the write has completed and before CMD_BUSY falls. The clear edge is not
seen at the ports. A pass is counted
at edge ``n+3``, where ``n`` is the edge that takes it, two edges before its
disposition is launched. Which passes are counted after the clear is bounded
as follows.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Pass
     - Counted after the clear
   * - Disposition launched before the ``fabric_clk`` edge that starts the
       data phase of the write
     - Never
   * - Counted at the clear edge itself
     - Never. The clear wins and that count is lost
   * - Taken after the ``fabric_clk`` edge that completes a ``STATUS`` read
       returning CMD_BUSY low
     - Always
   * - Any other
     - Either, which is not fixed by the AHB write

CMD_BUSY falls only once a counter copy taken at or after the clear edge has
been loaded into the registers, so a counter read that starts after you have
read CMD_BUSY low never returns a count from before the clear. A copy taken
just before the clear edge can still be on its way when the command completes,
since copies and commands cross on separate handshakes. Each copy therefore
carries a toggle that the pipe domain flips at every clear, and the command
returns the toggle's new value. A copy taken by a pipe domain that was reset
since the previous copy counts as following the clear, because its counts
start from zero.

At the nominal clocks (``fabric_clk`` 2 ns, ``pipe_clk`` 640 ps) a copy is
taken about every six ``fabric_clk`` cycles, and CMD_BUSY stays set for at
most 11 ``fabric_clk`` cycles after the edge that completes a CLEAR_COUNTERS
write, counting the edges at which a ``STATUS`` read would take it high. The
other operations take at most 7 by the same count. For a command that waits
for the 16 ``pipe_clk`` cycles after a pipe reset (section `Slot commands`_),
the count starts at the first ``fabric_clk`` edge after those 16 cycles.

The resets act on the operation as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Reset
     - CLEAR_COUNTERS
   * - ``pipe_rst_n`` while the operation waits for the pipe domain
     - The counters are zero from the reset. The operation executes once the
       reset has ended, and CMD_BUSY falls as above
   * - ``pipe_rst_n`` between the clear and the copy
     - The first copy after the reset carries the reset and ends the wait.
       CMD_BUSY never stays set for longer than the reset and one copy
   * - ``fabric_rst_n`` at any time
     - The register side forgets the operation. If the pipe domain had
       already taken the request, it still clears the counters. CMD_BUSY is
       set from the first ``fabric_clk`` edge in reset until the second
       counter copy after the reset has been loaded, even if no command was in
       progress, because a copy from before the clear can still be held in the
       pipe domain's request. A ``SLOT_CMD`` write in that time gets ERROR
   * - both
     - As for ``pipe_rst_n`` and ``fabric_rst_n`` together. CMD_BUSY falls with
       the second copy after both have ended

The first transfer after a reset ends is served as in section `Resets`_. After
a fabric reset a counter read returns zero or a copy loaded after the reset.

Enabling and disabling
~~~~~~~~~~~~~~~~~~~~~~

Setting ``CTRL.ENABLE`` opens the clock gates. About ten pipe cycles after the
pipe domain receives the new value, ``in_hdr_ready`` rises. Clearing it drops
``in_hdr_ready`` at once, lets the passes already taken finish with their
dispositions, and then closes the gates. A change of ``CTRL.ENABLE`` that
arrives while the engine opens or drains takes effect once that step has
ended. While the engine is disabled it takes no passes, and you steer the
pipe's traffic around it. The table, the counters, the configuration and slot
commands stay live while it is disabled.

AHB-Lite transfers
------------------

Only word transfers are served. Every transfer is answered as below.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Transfer
     - Response
   * - IDLE or BUSY
     - OKAY, no wait state
   * - Write to a mapped register other than ``SLOT_CMD``
     - OKAY, no wait state. The register changes at the end of the data phase
   * - Write to ``SLOT_CMD``
     - OKAY after one wait state. The response depends on the operation in
       the write data, which arrives too late in the data phase to decide it
       in the same cycle
   * - Write to a read-only register
     - OKAY, no wait state, nothing changes
   * - Read of a mapped register
     - OKAY after one wait state. The value is taken at the ``fabric_clk``
       edge that ends the wait state
   * - Unmapped address, ``ahb_hsize`` other than word, or address not word
       aligned
     - ERROR, in two cycles
   * - ``SLOT_CMD`` write with operation 3, in releases 1.0 and 1.1
     - One wait state, then ERROR in two cycles
   * - ``SLOT_CMD`` write while CMD_BUSY is set
     - ERROR, in two cycles
   * - Any transfer whose address phase is sampled while the register logic
       is in reset
     - Wait states until the register logic leaves reset, then as above

``ahb_hrdata`` is zero except in the cycle that completes a read with an OKAY
response.
``ahb_hresp`` is low except in the two cycles of an ERROR response.

Crossings
---------

``CTRL`` and the job masks are kept in the register domain, and the pipe domain
keeps its own copy of each, loaded only when a transfer arrives from the
register side. The pipe domain reads its copy. A write to one of them marks it
as pending, and the register side sends the pending values one at a time over
a request and acknowledge handshake, the job masks before ``CTRL``. After a
pipe reset the pipe domain takes ``CTRL`` only once every job mask has arrived
again, so the engine is never enabled while a mask is missing. A value written
again while it is pending is sent once, with its newest contents.

Slot commands and their results use a second handshake, and the counters and
the RUNNING and STOPPED bits return over a third. Every handshake rests with
request and acknowledge low, which is also the reset state of each side, and
the data of a request is held unchanged until it is acknowledged.

Resets
------

Each reset is asserted asynchronously and released through a synchronizer in
its own domain. The two can be asserted alone or together, in any order. At
power-up, hold both resets asserted together for at least two cycles of the
slower clock.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Reset
     - Pipe domain
     - Register domain
   * - ``pipe_rst_n`` alone
     - Table cleared (every bitmap and counter zero), passes in flight dropped
       with no disposition, counters cleared, configuration copy cleared,
       ``in_hdr_ready`` low from the assertion. Clock gates are held open
       while the reset lasts. After it ends, the register side sends the
       whole configuration again, a pending slot command executes, and the
       engine runs again once every mask is back if ``CTRL.ENABLE`` is set
     - Registers keep their values. AHB transfers go on, and slot commands
       wait for the pipe domain
   * - ``fabric_rst_n`` alone
     - Keeps running on its last configuration. A request that it had already
       received completes. The table and counters are not touched
     - Every register returns to zero, and pending configuration is dropped.
       ``SLOT_BITMAP`` and ``SLOT_PASS`` stay zero until a READ written after
       the reset completes. ``ahb_hreadyout`` is high from the first
       ``fabric_clk`` edge in reset. A transfer that starts in the first
       cycles after the reset ends gets wait states until the register logic
       is out of reset
   * - both
     - As for ``pipe_rst_n``. The configuration sent afterwards is all zero
     - As for ``fabric_rst_n``

A configuration value that is in flight when a reset asserts is neither lost
nor invented. If the pipe side is reset first, the request is taken again after
the reset. If the register side is reset first, the pipe side either takes the
value it was already sampling or nothing, because the data register of the
request is never reset. After a reset of the register side alone, the pipe
domain keeps the configuration that it last received until you write the
registers again. If that reset falls while the register side sends the
configuration again after a pipe reset, the register side sends the whole
configuration once more after its own reset, with the values it then holds, so
the engine starts once you write the job masks and ``CTRL`` again.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Meeting
     - Outcome
   * - Passes to one slot at distances 1, 2, 3 and 4 cycles
     - Each pass sees every update and every sum of the passes ahead of it,
       as if they had run one at a time
   * - CLEAR or CLEAR_ALL against a pass that updates the same slot at the same
       pipe edge
     - The command wins. The pass keeps its disposition, and a RESULT still
       returns its sum, but its update of the table is lost
   * - CLEAR or CLEAR_ALL against a pass that reads the slot in the cycle
       before the command's edge or later
     - The pass sees the cleared entry
   * - READ against a pass that updates the slot at the same edge
     - READ returns the entry before that update
   * - Mask write against passes of that job
     - The pipe copy of the mask is loaded at one pipe edge. Passes taken
       before that edge use the old mask and later passes the new one. Which
       passes fall on which side is not fixed by the AHB write
   * - ``CTRL.ENABLE`` cleared against offered passes
     - Passes taken while ``in_hdr_ready`` was high complete. No pass is taken
       after it falls
   * - Two writes to one configuration register before the first reaches the
       pipe domain
     - The pipe domain may see only the second value
   * - SLOT_CMD written while a command is busy
     - ERROR, and the busy command completes unchanged. In release 1.2 this
       includes the wait of CLEAR_COUNTERS for its copy, after the command
       has executed in the pipe domain
   * - ``pipe_rst_n`` against a slot command that the pipe domain has just
       executed
     - If the register side had seen the command's completion, it keeps the
       result from before the reset. Otherwise the command executes again
       after the reset. ``SLOT_BITMAP`` and ``SLOT_PASS`` hold one entry,
       never a mix of the two
   * - ``pipe_rst_n`` against a ``CTRL`` or ``JOB_MASK`` value in flight
     - The value is taken after the reset or sent again with the rest of the
       configuration. ``CTRL.ENABLE`` takes effect only once every mask is back
   * - CLEAR_COUNTERS against a pass counted at the same pipe edge (release
       1.2)
     - The clear wins, and that pass is not counted
   * - CLEAR_COUNTERS against a counter read while CMD_BUSY is set (release
       1.2)
     - The read returns the last copy loaded, from before or after the clear,
       and which is not fixed
   * - Read and write of one SRAM word at the same edge (inside a partition)
     - Never used. The write of the pass three ahead is taken from a register
       instead of the memory

Throughput and latency
----------------------

With ``FOLD_LANES`` = 16 the engine takes 4,096 bits in every cycle, or
6,400 Gb/s at 1.5625 GHz, and the latency is five cycles. With fewer fold
lanes the slice narrows and the throughput falls in proportion.
