release-1.3: Appleby-INA 1.3, spare cells
=========================================

Release 1.3 is the base for a metal-only ECO: release 1.2's function (1.0
with ECO 1's counter clear), built again from synthesis at both levels with
clusters of spare cells in both, in release 1.0's outline and place at
1.5625 GHz (the plan, section Spare cells (release 1.3)). The partition is
built from 1.0's RTL, the top from ECO 1's patched copy. Release 1.3 is the
design of commit 4a9408d, which the release run below built. It is released
with the open items at the end of this note.

The release run
---------------

``make signoff SPARE=1 SIGNOFF_ARGS=--release`` from a clean clone of commit
4a9408d, with an empty build folder, four threads, signoff 1.6d. It built
release 1.0 first, then release 1.3, and ended by itself after 96 minutes.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Step
     - Time
     - Result
   * - ``reference-lane``, ``reference-top``, ``reference-clocks``
     - 75 s, 343 s, 16 s
     - passed; release 1.0's layouts, byte for byte (sums below), and its
       clock check, which 1.3 is compared with
   * - ``lane-flow``, ``top-flow``
     - 141 s, 462 s
     - passed; both levels of 1.3 with their spare stages and arrival
       matches, byte for byte as in spare-route-1
   * - ``ina_lane_spare``
     - 417 s
     - SIGNOFF PASS under ``--release``, 28 passed: frozen (pins, pin
       order, outline against 1.0), equiv, rtl, slack, ir, drc, lvs and
       record among them
   * - ``ina_engine_spare``
     - 4,042 s
     - SIGNOFF FAIL under ``--release``, as expected: 26 passed, frozen (3 of
       3), levels, goals (5 of 5) and record (14 of 14) among them; bench 16
       of 16, gatesim 24 of 24, mutants 2 of 2 items; setup +17.5 ps, hold
       +7.9 ps; 433.2 mW; drop 1.39%; drc 3 of 3, lvs 7 of 7. Failed only
       clocks, sdc, constrained and exceptions, each listed in
       ``signoff/pending``: tried again, the audit still stopped at its
       60-minute time-out
   * - ``floorplan``, ``targets``, ``xcheck``, ``scan``
     - 11 s
     - passed: spare cells placed and kept out of the function's counts;
       hold buffers 4.64%, 6.18% and 5.01% flat; SLVT 0%; no control output
       unknown; 21 of 21 top chains shift
   * - ``flat-timing``, ``idle-power``, ``clocks``
     - 125 s
     - passed: 64 of 64; idle 12.16% of full load; clock pins and port
       offsets within their limits, and the comparison with 1.0 failing as
       listed (``dropin_clock_arrivals_spare``)
   * - ``spares``, ``spare-pictures``
     - 27 s
     - passed: figures below; 32 and 57 labelled boxes drawn
   * - ``dropin``, ``liberty-compare``, ``liberty``, ``equiv``
     - 96 s
     - passed: 8,357 pins of the top and every pin of the partition equal
       to 1.0's; the top's Liberty compared with 1.0's on every port arc; 372
       of 372 arcs within 2% or 5 ps of flat timing; both routed netlists
       equivalent to their RTL
   * - ``release-sums``
     - 1 s
     - passed: release 1.0's four layouts equal the sums of
       ``runs/release-1.0.rst``

``signoff steps: 21 passed, 0 failed``. The lock check was not applicable in
the clone, whose folder has no locked files beside it; ``signoff lock``
passes in the project's own checkout. In the same clone, ``make handoff
SPARE=1`` wrote 20 files with a manifest: the GDS, netlist and SPEF of both
levels, the top's LEF and Liberty at SS, TT and FF, the SDC of each mode and
the spare table of each routed level. What changed for the chip is in
``doc/integration.rst``, section Release 1.3 (spare cells).

.. code-block:: text

   SIGNOFF PASS ina_lane_spare: 28 passed; not applicable: lock, antenna, rebuilt, levels, goals, faults
   SIGNOFF FAIL ina_engine_spare (not signed off): 26 passed; failed: clocks, sdc, constrained, exceptions; not applicable: lock, antenna, rebuilt, faults
   error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out) [open: tool: the audit's 60-minute time-out, as for ina_engine_spare:clocks]
   verdict: every failed check is listed in signoff/pending

Spare cells
-----------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``ina_lane``
     - ``ina_engine``
   * - Clusters, spare cells, spare flops
     - 32, 384, 32
     - 57, 741, 114
   * - Worst register-to-cluster distance (limit 15 um)
     - 14.74 um
     - 14.88 um
   * - Share of the standard-cell area (limit 2.5%)
     - 1.43%
     - 1.27%
   * - Tie nets routed, spare flops on a chain
     - 32 of 32, 32 of 32
     - 57 of 57, 114 of 114
   * - Scan chains
     - 8 of 635 flops
     - 4 of 1,637 to 1,638, 1 of 870

Clock at the ports
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Against release 1.0 (limit 5 ps)
     - SS
     - FF
   * - Partition, mean and latest register
     - -0.3 ps, +1.7 ps
     - +0.8 ps, +0.4 ps
   * - Top, mean ``pipe_clk``
     - +3.3 ps
     - +1.3 ps
   * - Top, mean ``fabric_clk``
     - +8.9 ps
     - +4.7 ps
   * - Top, ``fabric_clk`` port registers
     - +6.7 to +11.5 ps, 588 of 588 over 5 ps
     - +2.6 to +7.5 ps, 251 over 5 ps
   * - Top, the spine's ``pipe_clk`` port registers
     - -15.4 to +6.2 ps, 121 of 123 over 5 ps
     - -8.4 to +2.1 ps, 54 over 5 ps
   * - Top, the partitions' clock pins
     - -2.4 to +1.9 ps
     - -2.6 to +0.8 ps

Layout checksums
----------------

After the run, ``make eco1-final`` with ``make check-release-sums ECO=1``, and
the grade's flows with ``make check-release-sums GRADE=1750``, rebuilt
releases 1.2 and 1.1 in the same clone, equal to the sums of their notes.

.. code-block:: text

   release 1.3 (build/spare, the clean clone of 4a9408d)
   cc44a27c33261ba1b420bdc82c5520621e61079f581a1743a7727b55e8a097c5  spare/ina_lane/6_final.def
   ca432af48b477a493e2ac91639ffdbd242f57db5e7361c29cb3ac6d65618be8b  spare/ina_lane/6_final.gds
   890efce63be86be3b63a71793dd32a8de7b0db19c2c47466317c98f0a080c708  spare/ina_engine/6_final.def
   9369dc42a501c25a60e0845241b852ad2f04241a4e036a2a1fd96cbd28a51dbe  spare/ina_engine/6_final.gds
   release 1.0 (rebuilt in the same clone)
   47385889e08a2534f3162dabc771b8f2ea5df1569e88a4ffa2d20f0b4d423543  ina_lane/6_final.def
   fc97c81ecd40e633fc73cea7dbde17f6090fc3ea6e0ad022cd70f82b04b010da  ina_lane/6_final.gds
   441e23718e9af0c9f25bd54c05e374adeb859138bb8774c44a1ce0630c4315fb  ina_engine/6_final.def
   65d1296b12aa1708b3c10ea88bed9e9ad8a2e2b28cce56240fe6a52db3d37417  ina_engine/6_final.gds
   release 1.2, ECO 1 (make eco1-final in the same clone)
   14fc6dfb2a5a631f3fbfd13ef5e00d1d9cbf7838c711ccc77a93a4ab4e5c0831  eco1/6_final.def
   5bc7e8e7dbcb334cc1160649dce378adb4d43907c7ee413d8910d5058ea86eb9  eco1/6_final.gds
   release 1.1, the 1.75 GHz grade (make GRADE=1750 in the same clone)
   512e0cff0d79ace1cf31e0a739e9d516966a8a2e5d32ce6dde223fda99a54c33  1750/ina_lane/6_final.def
   9c46ea4f4bf8ea3f39bf220d8acd095b3462e8f171f528bc8538aface190688d  1750/ina_lane/6_final.gds
   93161350ad32c36c43e28818df3e097b0d87a69e2a5e73beb24c1ac0032befe4  1750/ina_engine/6_final.def
   235a72bab99a7db52c9d1dca7fe3fe422dbd27e6bfa1afcbc715126421e8fd64  1750/ina_engine/6_final.gds

What stays open
---------------

- The drop-in clock rule at the top (``dropin_clock_arrivals_spare``): the
  mean ``fabric_clk`` arrival is 8.9 ps later than 1.0's at SS, its port
  registers 6.7 to 11.5 ps later, and 121 of the spine's 123 ``pipe_clk``
  port registers more than 5 ps off (-15.4 to +6.2 ps), while the
  partitions' pins stay within 2.6 ps. The top's ``fabric_clk`` tree came out
  with four branch buffers of about eight leaves where 1.0's has six of
  five, and four attempts of the arrival match missed it (spare-clock-1).
- The four audit checks of ``ina_engine_spare`` stop at their 60-minute
  time-out, as for 1.0 to 1.2, under ``tool:`` rows of their own. The early
  runs in CI, the clock check and flat timing stand in.
- The spare check reads each tie net's wires net by net, so a net with a
  wire passes even if one of its pins only touches; ``dont_touch`` is not in
  the DEF. The worst reach leaves 0.26 um and 0.12 um in hand.

After the release, on the same layouts: the spare check now needs a via or
wire of the tie net on each tied pin (736 of 736 and 1,368 of 1,368,
spare-place-1); the floorplan check counts a chain that starts on a spare
flop (8 of 8 chain inputs on the routed partition, where it read 7); and the
four audit checks timed out again at every top (audit-retry-1).
- The mutants' survivors are release 1.0's (the plan, section Verification).
