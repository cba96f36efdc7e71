release-1.1: Appleby-INA 1.1, the 1.75 GHz grade
=================================================

Release 1.1 adds the 1.75 GHz grade to release 1.0: the same RTL (frozen at
commit 92e7c2f), testbench, latency, die, pins and bump grid, with
``pipe_clk`` at 571.4 ps (the plan, section Speed grade 1.75 GHz). You build
it with ``GRADE=1750``. Without it every target builds 1.0, whose layouts
rebuild byte for byte. **Status: draft, not released.** No release run
has reached its end yet; what the runs so far gave is below.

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
       mode, and a manifest (18 files); the integration notes, section The
       1.75 GHz grade
   * - Checks
     - ``make test`` (CI, 36 checks over both grades), ``make signoff`` and
       ``make signoff GRADE=1750``

The release runs so far
-----------------------

``make signoff`` and ``make signoff GRADE=1750 SIGNOFF_ARGS=--release`` ran
side by side from one clean clone of commit a94a9a0, with an empty build
folder and an empty home each, on four threads (signoff 1.6d). Neither
reached its end:

- All four layouts rebuilt byte for byte (the sums below).
- ``ina_lane``: SIGNOFF PASS (474 s). ``ina_lane_1750`` under ``--release``:
  SIGNOFF PASS (541 s).
- ``ina_engine_1750`` under ``--release``: every check before the constraint
  audit passed, 25 of them, among them ir (VDD 1.14%, VSS 1.54% against
  2.2%), drc (3 of 3, after 1,160 s), slack 39 of 39, routing, lvs, power
  and mutants. The run was then in the audit, which stops at its 60-minute
  time-out, and was ended with it; levels, goals and record have no result
  from it, and the verdict is not known.
- The 1.0 top's whole run was ended in its first minutes. Release 1.0's
  project checks (floorplan, targets, four-state, scan, flat timing, idle
  power, clocks) passed in the same clone.
- The grade's project checks and ``make handoff GRADE=1750`` did not run in
  the clean clone.

``make test`` (CI) passed all 36 checks on commit a94a9a0 in a clean clone
with an empty home.

Layout checksums
----------------

SHA-256 of the routed layouts rebuilt in the clean clone of a94a9a0. Release
1.0's equal the sums in ``runs/release-1.0.rst``, and the grade's equal those
of the layouts that the README's figures come from (grade-route-1).

.. code-block:: text

   release 1.0
   47385889e08a2534f3162dabc771b8f2ea5df1569e88a4ffa2d20f0b4d423543  ina_lane/6_final.def
   fc97c81ecd40e633fc73cea7dbde17f6090fc3ea6e0ad022cd70f82b04b010da  ina_lane/6_final.gds
   441e23718e9af0c9f25bd54c05e374adeb859138bb8774c44a1ce0630c4315fb  ina_engine/6_final.def
   65d1296b12aa1708b3c10ea88bed9e9ad8a2e2b28cce56240fe6a52db3d37417  ina_engine/6_final.gds
   1.75 GHz grade (build/1750)
   512e0cff0d79ace1cf31e0a739e9d516966a8a2e5d32ce6dde223fda99a54c33  ina_lane/6_final.def
   9c46ea4f4bf8ea3f39bf220d8acd095b3462e8f171f528bc8538aface190688d  ina_lane/6_final.gds
   93161350ad32c36c43e28818df3e097b0d87a69e2a5e73beb24c1ac0032befe4  ina_engine/6_final.def
   235a72bab99a7db52c9d1dca7fe3fe422dbd27e6bfa1afcbc715126421e8fd64  ina_engine/6_final.gds

What stays open
---------------

- The release itself: a release run that ends (both grades' ``make signoff``
  with the tops reaching the audit's time-out, the grade's project checks,
  ``make handoff GRADE=1750``), and this note's verdicts from it.
- ``ina_engine_1750`` clocks, sdc, constrained and exceptions: the
  constraint audit stops at its 60-minute time-out (``tool:`` rows in
  ``signoff/pending``); how far the grade's audit gets is not yet measured.
- ``dropin_clock_arrivals_1750``: partitions' latest registers up to 10.4 ps
  and ``fabric_clk`` registers 4 to 9 ps later than 1.0's at SS, against
  5 ps.
- ``liberty_model_1750``: the grade's top model 5.2 to 6.1 ps off flat
  timing on the setup arcs of ``in_slice[4095]``.
