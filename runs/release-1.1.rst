release-1.1: Appleby-INA 1.1, the 1.75 GHz grade
=================================================

Release 1.1 adds the 1.75 GHz grade to release 1.0: the same RTL (frozen at
commit 92e7c2f), testbench, latency, die, pins and bump grid, with
``pipe_clk`` at 571.4 ps (the plan, section Speed grade 1.75 GHz). You build
it with ``GRADE=1750``. Without it every target builds 1.0, whose layouts
rebuild byte for byte. Release 1.1 is the design of commit 6ff5b4f,
whose grade the release run below built; release 1.0's release run of 1.1 ran
from commit c7ae37f, whose layouts are the same byte for byte (see Commits).
Later commits make the clock comparison fail when it cannot run (cfaef42)
and change records and documents only. It is released with the open items at
the end of this note: the grade's top
passes every check of the sign-off command but the four audit checks, and
the drop-in clock rule and one arc of the top's timing model are open.

What 1.1 contains
-----------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Contents
   * - Design
     - Release 1.0's ``ina_engine`` and ``ina_lane``, and the grade's layouts
       of both, built from the same RTL with the grade's constraints
       (``constraints/*_1750.*.sdc``) and settings (``GRADE=1750``)
   * - Layouts
     - GDS of ``ina_lane`` and of ``ina_engine`` for each grade
   * - Views for the pipe integrator
     - ``make handoff GRADE=1750``: the grade's top LEF, its Liberty at SS,
       TT and FF, netlists and SPEF of both levels, the grade's SDC of each
       mode, and a manifest; the integration notes, section The 1.75 GHz
       grade
   * - Checks
     - ``make test`` (CI, 36 checks over both grades), ``make signoff`` and
       ``make signoff GRADE=1750``

The release runs
----------------

Each ran from a clean clone with an empty build folder and an empty home, on
four threads, with signoff 1.6d, and ended by itself.

``make signoff`` (release 1.0), clean clone of commit c7ae37f:

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Step
     - Time
     - Result
   * - ``lane-flow``, ``top-flow``
     - 67 s, 297 s
     - passed; all four layouts byte for byte as in ``runs/release-1.0.rst``
   * - ``ina_lane``
     - 531 s
     - SIGNOFF PASS, 28 passed: setup +23.3 ps, hold +9.8 ps, 48.85 mW
   * - ``ina_engine``
     - 4,087 s
     - SIGNOFF OPEN, as expected: 26 passed, levels, goals (5 of 5) and
       record (14 of 14) among them, ir 1.10% VDD and 1.39% VSS, drc 3 of
       3, slack 39 of 39; open: clocks, sdc, constrained and exceptions, the
       audit's time-out (it had traced 2,108 ports in functional mode and
       2,352 in shift mode of 8,357, all before the exceptions)
   * - ``floorplan``, ``targets``, ``xcheck``, ``scan``
     - 16 s
     - passed: hold buffers 4.69% partition, 5.02% top, 4.77% flat; SLVT
       none; 8 of 8 partition and 21 of 21 top chains shift
   * - ``flat-timing``, ``idle-power``, ``clocks``
     - 159 s
     - passed: 64 of 64, setup +9.9 ps (SS), hold +7.1 ps (FF); idle 12.08%
       of full load (33.1 of 273.9 mW at TT)

``signoff steps: 11 passed, 0 failed``.

``make signoff GRADE=1750 SIGNOFF_ARGS=--release``, clean clone of commit
6ff5b4f:

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Step
     - Time
     - Result
   * - ``lane-flow``, ``top-flow``
     - 71 s, 319 s
     - passed; both layouts byte for byte as in grade-route-1 (sums below)
   * - ``ina_lane_1750``
     - 318 s
     - SIGNOFF PASS under ``--release``, 29 passed, record included: setup
       +14.2 ps, hold +8.4 ps, 54.8 mW, drop 0.57% VDD and 0.50% VSS,
       7,173.4 Gb/s at 5 cycles
   * - ``ina_engine_1750``
     - 4,029 s
     - SIGNOFF FAIL under ``--release``, as expected: 26 passed, levels,
       goals (9 of 9) and record (14 of 14) among them, slack 39 of 39
       (setup +0.5 ps, hold +5.0 ps), ir 1.14% VDD and 1.54% VSS against
       2.2%, drc 3 of 3, lvs 7 of 7, 480.1 mW; failed only clocks, sdc,
       constrained and exceptions, each listed in ``signoff/pending``: the
       audit timed out at 60 minutes after tracing 2,282 ports in
       functional mode and 2,458 in shift mode of 8,357, all before the
       exceptions
   * - ``floorplan``, ``targets``, ``xcheck``, ``scan``
     - 13 s
     - passed: SLVT 3.76% partition, 17.27% top, 7.22% flat; hold buffers
       4.84%, 3.59%, 4.56%; 8 of 8 partition and 21 of 21 top chains shift
   * - ``flat-timing``, ``idle-power``
     - 143 s
     - passed: 64 of 64, setup +3.0 ps (SS), hold +4.9 ps (FF); idle 11.77%
       of full load (36.0 of 306.3 mW at TT)
   * - ``reference-lane``, ``reference-views``, ``reference-clocks``
     - 380 s
     - passed: release 1.0's routed layouts and clock check in the same
       clone
   * - ``clocks``
     - 19 s
     - passed, the drop-in comparison pending under its row
       (``dropin_clock_arrivals_1750``): 719 port registers at SS, largest
       difference +10.4 ps at ``u_lane3``, means ``pipe_clk`` +2.8 ps and
       ``fabric_clk`` +6.7 ps; 718 at FF, largest +9.3 ps
   * - ``dropin``, ``liberty-grades``
     - 54 s
     - passed: 1,059 partition pins and 8,357 top pins at 1.0's place,
       layer and size (0 differences); the grade's top Liberty compared
       with 1.0's on every port arc at SS, TT and FF (75,197 arcs each)

``signoff steps: 16 passed, 0 failed``. In the same clone, ``make handoff
GRADE=1750`` wrote 18 files (529 MB) with a manifest, and ``make
check-liberty GRADE=1750`` found 368 of 372 sampled arcs of the grade's top
Liberty within 2% or 5 ps of flat timing, largest difference 6.09 ps, and
failed as listed (``liberty_model_1750``).

Earlier release runs of the grade
---------------------------------

Two earlier runs of ``make signoff GRADE=1750 SIGNOFF_ARGS=--release`` from
clean clones did not give the release:

- From c7ae37f, side by side with 1.0's run and with other layout work on
  the machine: the grade's sign-off process was killed for want of memory
  (the kernel's out-of-memory killer) 700 s into the top's whole run, after
  ``ina_lane_1750`` had given SIGNOFF PASS.
- From 89ed7bc, alone: ``ina_lane_1750`` SIGNOFF PASS; ``ina_engine_1750``
  FAIL under ``--release`` with only the four audit checks failed (26
  passed, ir 1.14% VDD and 1.54% VSS, drc 3 of 3, levels, goals 9 of 9 and
  record 14 of 14; the audit had traced 2,353 ports in functional mode and
  2,597 in shift mode, all before the exceptions); the project's checks
  passed, but the four comparisons with 1.0 failed: with no 1.0 build in the
  clone, ``top-views`` built 1.0's top on the partition's views from
  placement, whose clock tree then stopped. Commit 6ff5b4f builds 1.0's
  routed partition first. In that run the clock comparison passed as pending
  without its reference; commit cfaef42 makes a comparison that cannot
  run fail whatever the list of open items says.

Commits
-------

Between c7ae37f (1.0's release run) and 6ff5b4f (the grade's) the
flow gained a leaf-size setting of the partition's tree with an empty
default, ``make grade-clock-probe``, and the grade path of
``scripts/run_signoff.sh``; the rest is records and documents. ``make
lane-final`` rebuilt both grades' partitions byte for byte with the setting
(grade-clock-1), the top's flow did not change, and 1.0's path through
``scripts/run_signoff.sh`` is the same.

Layout checksums
----------------

SHA-256 of the routed layouts of the release runs. Release 1.0's equal the
sums in ``runs/release-1.0.rst``, and the grade's equal those of the layouts
that the README's figures come from (grade-route-1).

.. code-block:: text

   release 1.0 (clean clone of c7ae37f)
   47385889e08a2534f3162dabc771b8f2ea5df1569e88a4ffa2d20f0b4d423543  ina_lane/6_final.def
   fc97c81ecd40e633fc73cea7dbde17f6090fc3ea6e0ad022cd70f82b04b010da  ina_lane/6_final.gds
   441e23718e9af0c9f25bd54c05e374adeb859138bb8774c44a1ce0630c4315fb  ina_engine/6_final.def
   65d1296b12aa1708b3c10ea88bed9e9ad8a2e2b28cce56240fe6a52db3d37417  ina_engine/6_final.gds
   1.75 GHz grade (build/1750, clean clone of 6ff5b4f)
   512e0cff0d79ace1cf31e0a739e9d516966a8a2e5d32ce6dde223fda99a54c33  ina_lane/6_final.def
   9c46ea4f4bf8ea3f39bf220d8acd095b3462e8f171f528bc8538aface190688d  ina_lane/6_final.gds
   93161350ad32c36c43e28818df3e097b0d87a69e2a5e73beb24c1ac0032befe4  ina_engine/6_final.def
   235a72bab99a7db52c9d1dca7fe3fe422dbd27e6bfa1afcbc715126421e8fd64  ina_engine/6_final.gds

What stays open
---------------

- ``ina_engine`` and ``ina_engine_1750`` clocks, sdc, constrained and
  exceptions: the constraint audit stops at its 60-minute time-out
  (``tool:`` rows in ``signoff/pending``, with how far it got).
- ``dropin_clock_arrivals_1750``: ``pipe_clk`` mean +2.8 ps, but the
  ``fabric_clk`` mean +6.7 ps and the partitions' latest registers up to
  +10.4 ps at SS against 5 ps; three attempts in ``runs/grade-clock-1.rst``.
- ``liberty_model_1750``: the grade's top model 5.2 to 6.1 ps off flat
  timing on the setup arcs of ``in_slice[4095]``.

Continuous integration
----------------------

``.ci/run`` (``make test``, 36 checks over both grades, in a clean clone with
an empty home) passed all 36 on commit 89a378f, which holds the flow, checks
and pending list of this release; later commits change records and documents
only.
