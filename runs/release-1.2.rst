release-1.2: Appleby-INA 1.2, ECO 1 (counter clear)
====================================================

Release 1.2 is release 1.0 with ECO 1: ``SLOT_CMD`` operation 3 clears the
four disposition counters (``doc/interface.rst``, section Counter clear
(release 1.2); the plan, section ECO 1: counter clear). It is a functional
ECO on release 1.0's routed top. The partitions are 1.0's, byte for byte,
and the top keeps 1.0's outline, pins, clock tree and wires from M6 up. The
ECO is all-layer, not metal-only: 1.0 has no spare cells, so its 322 new
cells are placed in the spine. The 1.75 GHz grade (release 1.1) does not
carry it. Release 1.2 is the design of commit 3498b3e, which the release run
below built. It is released with the open items at the end of this note.

The release run
---------------

``make signoff ECO=1 SIGNOFF_ARGS=--release`` from a clean clone of commit
3498b3e, with an empty build folder and an empty home, four threads, signoff
1.6d. It ended by itself after 90 minutes.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Step
     - Time
     - Result
   * - ``lane-flow``, ``top-flow``
     - 60 s, 268 s
     - passed; release 1.0's layouts, byte for byte (sums below)
   * - ``eco-flow``
     - 435 s
     - passed; the ECO's layout byte for byte as in eco1-route-1
   * - ``eco-equiv``, ``eco-copy-coverage``
     - 14 s, 0 s
     - passed: the routed netlist is equivalent to the patched RTL; 50 of
       96 swept clears met a copy in flight at the completion, CMD_BUSY at
       most 11 edges
   * - ``ina_lane``
     - 337 s
     - SIGNOFF PASS under ``--release``, 28 passed
   * - ``ina_engine_eco1``
     - 4,002 s
     - SIGNOFF FAIL under ``--release``, as expected: 27 passed, frozen
       (13 of 13), goals (8 of 8: 322 cells added, 59 removed, 0 moved),
       levels and record (14 of 14) among them; bench 16 of 16, gatesim 24
       of 24, mutants 96.7% and 95.0% of control, lines and branches 100%;
       setup +15.7 ps (SS), hold +6.9 ps (FF); 430.5 mW; drop 1.39%; drc 3
       of 3, lvs 7 of 7. Failed only clocks, sdc, constrained and
       exceptions, each listed in ``signoff/pending`` (the audit's 60-minute
       time-out)
   * - ``floorplan``, ``targets``, ``xcheck``, ``scan``
     - 38 s
     - passed: hold buffers 5.00% top and 4.77% flat, SLVT 0%; one ERROR of
       one expected; 21 of 21 top chains shift
   * - ``flat-timing``, ``idle-power``, ``clocks``
     - 184 s
     - passed: 64 of 64; idle 12.08% of full load; clock pins and port
       registers within their limits
   * - ``release-sums``
     - 1 s
     - passed: release 1.0's four layouts equal the sums of
       ``runs/release-1.0.rst``
   * - ``dropin``, ``liberty-compare``, ``changed-paths``, ``liberty``
     - 85 s
     - passed: 8,357 pins equal to 1.0's; the top's Liberty compared with
       1.0's on every port arc; changed logic setup +16.6 ps (SS, 1.0
       +40.0), hold +10.1 ps (FF, 1.0 +12.0); 372 of 372 Liberty arcs
       within 2% or 5 ps of flat timing, largest 3.71 ps

``signoff steps: 19 passed, 0 failed``. In the same clone, ``make handoff
ECO=1`` wrote 18 files (550 MB) with a manifest: the GDS, netlist and SPEF of
the ECO's top, its LEF and Liberty, the partition's views and the SDC of each
mode. The ECO's software-visible change and its differences from 1.0 are in
``doc/integration.rst``, section Release 1.2 (ECO 1).

A first release run from commit bd8ef38 was stopped: the ECO's make variable
reached release 1.0's build through the environment, so the top's flow step
looked for the ECO's netlist in its flat timing and failed. Commit 3498b3e
builds 1.0 without it.

Frozen check
------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Cells added
     - 322 (at most 800)
   * - Cells removed, filler aside
     - 59 (at most 800)
   * - Cells resized, moved
     - 0, 0
   * - Nets routed again
     - 721
   * - Exceptions
     - 6 new registers (clock tree), 59 removed gates (placement), 16
       changed nets that 1.0 wired above M5 (M6, 3 of them also V6 and M7)

Layout checksums
----------------

.. code-block:: text

   release 1.0 (rebuilt in the clean clone of 3498b3e)
   47385889e08a2534f3162dabc771b8f2ea5df1569e88a4ffa2d20f0b4d423543  ina_lane/6_final.def
   fc97c81ecd40e633fc73cea7dbde17f6090fc3ea6e0ad022cd70f82b04b010da  ina_lane/6_final.gds
   441e23718e9af0c9f25bd54c05e374adeb859138bb8774c44a1ce0630c4315fb  ina_engine/6_final.def
   65d1296b12aa1708b3c10ea88bed9e9ad8a2e2b28cce56240fe6a52db3d37417  ina_engine/6_final.gds
   release 1.2, ECO 1 (build/eco1)
   14fc6dfb2a5a631f3fbfd13ef5e00d1d9cbf7838c711ccc77a93a4ab4e5c0831  eco1/6_final.def
   5bc7e8e7dbcb334cc1160649dce378adb4d43907c7ee413d8910d5058ea86eb9  eco1/6_final.gds

What stays open
---------------

- The four audit checks of ``ina_engine_eco1`` (clocks, sdc, constrained,
  exceptions) stop at their 60-minute time-out, as at 1.0, under ``tool:``
  rows of their own. The clock check and flat timing of the ECO's layout
  stand in.
- The rule that no wire of M6 to M9 changes holds with 16 named changed nets
  of the counter and command logic, which 1.0 wired above M5 and the ECO
  routes again below M6, so their upper vias are gone.
- With these handshakes a copy from before the clear is always loaded no
  later than the command completes at the register side, so no port test
  can fail on a design that ignores the toggle; the copy sweep counts the
  case from inside the design.
- The two surviving mutants are release 1.0's (the plan, section
  Verification).
