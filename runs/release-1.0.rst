release-1.0: Appleby-INA 1.0
============================

Release 1.0 is the engine of commit 20e8da4: the RTL and the engine's
testbench of commit 92e7c2f, the partition reshaped to 10 um strips
(lane-route-5), the top on a 734.4 x 124.7 um die with the supply grid of
engine-ir-2 (engine-route-5), and the hand-off views that ``make handoff``
builds from them. Later commits change documents and one comment only.

What 1.0 contains
-----------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Contents
   * - Design
     - ``ina_engine`` with eight ``ina_lane`` partitions, 64 SRAMs, 16 fold
       lanes a partition
   * - Layouts
     - GDS of ``ina_lane`` and of ``ina_engine`` with the routed partitions
       inside
   * - Views for the pipe integrator
     - The top's LEF abstract, its Liberty at SS, TT and FF, gate netlists
       and SPEF of both levels, the SDC of each mode, and a manifest
       (``make handoff``); the integration notes (``doc/integration.rst``)
   * - Checks
     - ``make test`` (CI, 16 checks), ``make signoff`` (both levels to GDS,
       the sign-off command whole on each, the project's checks)

The release run
---------------

``make signoff`` ran once from a clean clone of commit 20e8da4, with an empty
build folder and an empty home, on four threads.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Step
     - Time
     - Result
   * - ``lane-flow``
     - 117 s
     - passed: partition synthesized, placed, routed, GDS and views
   * - ``top-flow``
     - 636 s
     - passed: top routed with its ECO stage and flat timing (64 of 64),
       GDS and views
   * - ``ina_lane``
     - 706 s
     - SIGNOFF PASS: 27 passed (lock not applicable in a clone without the
       locked limits beside it); setup +23.3 ps, hold +9.8 ps, 48.85 mW,
       drop 0.50%, mutants 29 of 30 and 20 of 20, record 16 of 16
   * - ``ina_engine``
     - stopped at 2,068 s
     - every one of the 22 checks that finished passes, ir (1.10% VDD,
       1.39% VSS) and drc included; the constraint audit had covered 261
       ports in functional mode and 332 in shift mode of 8,357 in its first
       21 minutes, and the run was stopped there, so clocks, sdc,
       constrained, exceptions, levels, record and goals have no result from
       it
   * - ``floorplan``, ``targets``, ``xcheck``, ``scan``
     - 22 s
     - passed: hold buffers 4.69% partition, 5.02% top, 4.77% flat; SLVT
       none; 21 of 21 top chains and 8 of 8 partition chains shift
   * - ``flat-timing``
     - 35 s
     - passed: 64 of 64, setup +9.9 ps (SS), hold +7.1 ps (FF), skew
       25.6 ps and insertion 512.5 ps at SS
   * - ``idle-power``
     - 258 s
     - passed: idle 12.08% of full load (33.1 of 273.9 mW at TT)
   * - ``make handoff``, ``make check-liberty``
     - 35 s
     - 18 files, 549 MB, with a manifest; 372 of 372 sampled arcs of the
       top's Liberty within 2% or 5 ps of flat timing, largest difference
       3.71 ps

``make signoff`` ends ``not signed off: ina_engine``, ``signoff steps: 9
passed, 1 failed``, the failed step being the stopped top run. Every figure in
the README was compared with this run and matches it.

Both routed layouts and the top's GDS are byte-identical to those of the
runs that the README cites (SHA-256 of ``6_final.def`` and ``6_final.gds``).

Release bars
------------

``signoff run --release`` ran on both levels in the release clone, each
with its own output folder, one after the other.

.. code-block:: text

   SIGNOFF PASS ina_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

``ina_lane`` meets the release bars. At a release the partition's own
testbench does not count towards the mutants, and the engine's testbench
alone catches 29 of 30 and 15 of 20, still over the bars of 26 and 14.

``ina_engine`` passed every check that finished, 22 of them, ir and drc
included, with the same two surviving mutants as engine-signoff-3. Its
constraint audit had covered 227 ports in functional mode and 263 in shift
mode after 18 minutes, and the run was stopped there after 32 minutes, so it
gives no verdict. Two things keep the top's release bars open: nothing may
be pending at a release, and ``signoff/pending`` holds the four ``tool:``
rows of the audit, which no run within a session can clear.

Open items
----------

- The top's constraint audit (checks clocks, sdc, constrained and
  exceptions) cannot end within a session, at about 16 ports a minute of
  8,357. ``signoff/pending`` lists the four checks in rows whose reason
  starts with ``tool:``, and ``make check-clocks``, the early run's checks in
  CI and flat timing stand in.
- The top's surviving mutant ``ina_stat_send.v`` line 39 changes the time of
  the first status snapshot after a pipe reset, which the specification
  gives only approximately (the plan, section Verification).

Layout checksums
----------------

SHA-256 of the routed layouts of release 1.0, so that a later rebuild can be
compared with them. They were taken from ``make lane-final top-route
top-gds`` of commit 3a11e35. The release run of 1.1 (``runs/release-1.1.rst``)
rebuilt 1.0 from a clean clone and compared its layouts with them.

.. code-block:: text

   47385889e08a2534f3162dabc771b8f2ea5df1569e88a4ffa2d20f0b4d423543  ina_lane/6_final.def
   fc97c81ecd40e633fc73cea7dbde17f6090fc3ea6e0ad022cd70f82b04b010da  ina_lane/6_final.gds
   441e23718e9af0c9f25bd54c05e374adeb859138bb8774c44a1ce0630c4315fb  ina_engine/6_final.def
   65d1296b12aa1708b3c10ea88bed9e9ad8a2e2b28cce56240fe6a52db3d37417  ina_engine/6_final.gds
