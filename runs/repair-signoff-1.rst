repair-signoff-1: sign-off of release 1.4's levels, recorded
============================================================

``signoff run signoff/ina_lane_repair.toml --record`` ran whole on the
partition in ``build/repair`` (the layout of repair-route-1, equal to release
1.3's), and ``signoff run signoff/ina_engine_repair.toml --record`` on every
check of the top but the four audit checks (clocks, sdc, constrained and
exceptions), which time out at 60 minutes at every top (audit-retry-1) and
are run in the release run. Both wrote their figures to ``runs/signoff.csv``.
The partition gives SIGNOFF PASS; the top passes every check that ran,
levels (the partition's PASS on the same GDS), goals and frozen among them.

Partition:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 18 s
   PASS  grid         7 of 7 items passed, 24 s
   PASS  macros       7 of 7 items passed, 33 s
   PASS  size         2 of 2 items passed, 35 s
   PASS  structure    7 of 7 items passed, 38 s
   PASS  frozen       3 of 3 items passed, 67 s
   PASS  parasitics   3 of 3 items passed, 68 s
   PASS  electrical   13 of 13 items passed, 70 s
   PASS  crossings    2 of 2 items passed, 71 s
   PASS  slack        36 of 36 items passed, 71 s
   PASS  corners      11 of 11 items passed, 73 s
   PASS  design       14 of 14 items passed, 81 s
   PASS  equiv        6 of 6 items passed, 102 s
   PASS  routing      6 of 6 items passed, 107 s
   PASS  lvs          7 of 7 items passed, 108 s
   PASS  rtl          6 of 6 items passed, 111 s
   PASS  bench        14 of 14 items passed, 180 s
   PASS  coverage     3 of 3 items passed, 180 s
   PASS  exceptions   3 of 3 items passed, 219 s
   PASS  clocks       10 of 10 items passed, 219 s
   PASS  constrained  19 of 19 items passed, 219 s
   PASS  sdc          20 of 20 items passed, 220 s
   PASS  drc          3 of 3 items passed, 220 s
   PASS  mutants      2 of 2 items passed, 220 s
   PASS  gatesim      24 of 24 items passed, 357 s
   PASS  power        3 of 3 items passed, 389 s
   PASS  ir           2 of 2 items passed, 474 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ina_lane_repair: 28 passed; not applicable: antenna, rebuilt, levels, goals, faults, record

Top:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 28 s
   PASS  structure    7 of 7 items passed, 30 s
   N/A   antenna      the kit has no antenna rules
   PASS  coverage     3 of 3 items passed, 113 s
   PASS  crossings    8 of 8 items passed, 117 s
   PASS  bench        16 of 16 items passed, 118 s
   PASS  equiv        6 of 6 items passed, 144 s
   PASS  design       14 of 14 items passed, 217 s
   PASS  placement    4 of 4 items passed, 264 s
   PASS  frozen       3 of 3 items passed, 282 s
   PASS  grid         7 of 7 items passed, 374 s
   PASS  parasitics   3 of 3 items passed, 380 s
   PASS  electrical   13 of 13 items passed, 381 s
   PASS  slack        48 of 48 items passed, 382 s
   PASS  corners      11 of 11 items passed, 382 s
   PASS  rtl          6 of 6 items passed, 388 s
   PASS  macros       7 of 7 items passed, 413 s
   PASS  gatesim      24 of 24 items passed, 448 s
   PASS  lvs          7 of 7 items passed, 535 s
   PASS  mutants      2 of 2 items passed, 550 s
   PASS  power        4 of 4 items passed, 579 s
   PASS  routing      6 of 6 items passed, 630 s
   PASS  ir           2 of 2 items passed, 815 s
   PASS  drc          3 of 3 items passed, 974 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       12 figures were written to runs/signoff.csv, not compared
   SIGNOFF PARTIAL ina_engine_repair (not signed off): 26 passed; not applicable: antenna, rebuilt, faults, record; not run: clocks, sdc, constrained, exceptions

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure of the top's sign-off
     - ``ina_engine_spare`` (release-1.3)
     - ``ina_engine_repair``
   * - Setup and hold slack
     - +17.5 ps, +7.9 ps
     - +6.7 ps, +5.9 ps
   * - Power, static drop (VDD, VSS)
     - 433.2 mW, 1.39%
     - 433.3 mW, 1.02% and 1.42%
   * - Cell area, wire
     - 7,858.3 um2
     - 7,926.0 um2, 428,230 um

The worst setup path of the sign-off's timing runs from the spine's
``lane_result_q3[0]`` into ``u_lane0/ctl_result``, timed against the
partition's model; the top's own report (+14.1 ps) and flat timing
(+11.6 ps at SS) time the same layout with the partitions' netlists. The new
asynchronous reset of ``in_hdr_ready`` is timed from the synchronizer's second
stage: recovery slack 454 to 525 ps and removal slack 37 to 75 ps at SS, TT
and FF in the functional mode.
