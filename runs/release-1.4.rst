release-1.4: release 1.4, the reset and crossing repairs
========================================================

Release 1.4 is release 1.3 with four repairs in the spine (the plan, section
Reset and crossing repairs (release 1.4)): the configuration receiver takes
``CTRL`` only once every job mask is back after a pipe reset, and a fabric
reset that drops the resend leads to a new one; ``in_hdr_ready`` falls as the
pipe reset asserts; RUNNING follows ``in_hdr_ready``; and the command and
configuration receivers wait 16 ``pipe_clk`` cycles after their reset, with
the counter clear toggle returned in a register without reset. The partition
is release 1.3's, byte for byte. Releases 1.0 to 1.3 carry the four faults.

Release run
-----------

``make signoff REPAIR=1 SIGNOFF_ARGS=--release THREADS=4`` ran in a clean
clone of commit 0e513ca, with an empty build folder and a home of its own,
with signoff 1.6d, from 01:15 to 03:07 on 2026-12-24 (24 of 24 steps passed,
about 108 minutes, beside a CI run). It built release 1.0's levels, matched
and checked the clocks against them, built release 1.4's levels, ran the
sign-off command whole on the partition and then on the top, and ran the
project's checks.

.. code-block:: text

   signoff ina_lane_repair: whole_run ina_lane_repair PASS
   SIGNOFF PASS ina_lane_repair: 28 passed; not applicable: antenna, rebuilt, levels, goals, faults, record
   signoff ina_engine_repair: whole_run ina_engine_repair OPEN
   SIGNOFF FAIL ina_engine_repair (not signed off): 27 passed; failed: clocks, sdc, constrained, exceptions; not applicable: antenna, rebuilt, faults
   verdict: every failed check is listed in signoff/pending
   signoff steps: 24 passed, 0 failed

The top fails under ``--release`` on the four audit checks alone, each a
``tool:`` row of ``signoff/pending``: the audit timed out at 60 minutes
after tracing 2,640 of the 8,357 ports in ``func`` and 2,920 in ``shift``,
none after the exceptions (``audit.tsv`` of each mode). Every other check
passes, frozen (die, pins and pin order against 1.0's routed top), equiv,
rtl, gatesim (24 of 24), levels, goals and record among them:

.. code-block:: text

   figures: bench_throughput_gbps=6400 bench_latency_cycles=5 synth_cells=30185 die_area_um2=91609 core_area_um2=91212 cell_area_um2=7926 wire_length_um=4.2823e+05 power_mw=433.29 period_ns=0.64 setup_slack_ns=0.006721 hold_slack_ns=0.005932 outline_aspect=5.8874

The project's steps passed: floorplan, targets, four-state check, scan
(21 of 21 top chains), flat timing (64 of 64), the partition's Liberty
against flat timing (96 of 96 arcs within 0.52 ps), idle power (12.15% at
TT), clocks (with the open drop-in row, below), spares, spare pictures,
drop-in (both abstracts equal to 1.0's), the top's Liberty against 1.0's and
against flat timing (372 of 372 arcs within 4.73 ps), equivalence of both
routed netlists, the partition's sums against release 1.3's, the fault tests
on 1.3's function and on the repair (12 of 12), and release 1.0's sums.
``make handoff REPAIR=1`` then wrote the 20 files of the hand-off in the same
clone.

Layouts
-------

SHA-256 of the routed layouts of the release run. The partition's are
release 1.3's (``runs/release-1.3.rst``), 1.0's are release 1.0's, and the
top's equal those of repair-route-1 in the project's own build.

.. code-block:: text

   cc44a27c33261ba1b420bdc82c5520621e61079f581a1743a7727b55e8a097c5  repair/ina_lane/6_final.def
   ca432af48b477a493e2ac91639ffdbd242f57db5e7361c29cb3ac6d65618be8b  repair/ina_lane/6_final.gds
   31109f13920ce20c2a3397cfea0c04ce62f72a230564e6bdf11128ccafc50b87  repair/ina_engine/6_final.def
   a4d32a62b3b074509d9c8b842cd85fc718b807b845649459719043e14df61619  repair/ina_engine/6_final.gds

What is open
------------

- ``dropin_clock_arrivals_repair``: the means of both clocks are within 5 ps
  of 1.0's and 560 of the 588 ``fabric_clk`` port registers, but 115 of the
  spine's 122 ``pipe_clk`` port registers are up to 14.4 ps late at SS and
  the partitions' pins up to 6.7 ps (repair-route-1).
- The four audit checks of the top (``tool:``), as at every top.
- What the fault tests leave out (repair-faults-1): the "both resets" rows
  only with the fabric reset first; a fabric reset after ``CTRL`` was taken
  but before the masks are back; and no failing test for the configuration
  receiver's wait, which is reasoned.

Later commits add the fault tests on the routed netlists
(``make repair-faults-netlist REPAIR=1``, 10 of 10), the review rows, the
integration notes' section and the records; they change neither the RTL nor
the layouts.
