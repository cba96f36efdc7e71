audit-retry-1: the four audit checks of each top, run again
===========================================================

The clocks, sdc, constrained and exceptions checks of the sign-off command
share one constraint audit, which at each top stops at its 60-minute
time-out (``signoff/pending``, rows starting ``tool:``). They were run again
on 2026-12-23 with the installed sign-off command (1.6d), on the routed
layouts of the working build, whose DEFs carry the SHA-256 sums of the
release notes (1.0, 1.1 and 1.2 in ``runs/release-1.3.rst``, 1.3 in the same
note):

.. code-block:: text

   signoff run signoff/ina_engine_spare.toml --only clocks,sdc,constrained,exceptions -j 4 --out build/signoff-retry/spare-audit
   signoff run signoff/ina_engine.toml       --only clocks,sdc,constrained,exceptions -j 2 --out build/signoff-retry/ina_engine-audit
   signoff run signoff/ina_engine_1750.toml  --only clocks,sdc,constrained,exceptions -j 2 --out build/signoff-retry/ina_engine_1750-audit
   signoff run signoff/ina_engine_eco1.toml  --only clocks,sdc,constrained,exceptions -j 2 --out build/signoff-retry/ina_engine_eco1-audit

The first ran beside a CI rehearsal; the other three ran side by side, each
with two cores, so each ran its two modes one after the other, the first 22
minutes of their ``shift`` audits beside a second CI rehearsal.

Each ended as before: every one of the four checks failed on the audit's
time-out, and the verdict was PARTIAL with all four listed as open.

.. code-block:: text

   OPEN  sdc          0 of 1 items passed, 4041 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see .../spare-audit/timing/func/SS/audit.log [open: tool: the audit's 60-minute time-out, as for ina_engine_spare:clocks]
   SIGNOFF PARTIAL ina_engine_spare (not signed off): 0 passed; open: clocks, sdc, constrained, exceptions; ...

Ports traced in each mode before the time-out, counted as the ``before-port``
lines of each mode's ``audit.tsv``; no mode reached the pass after the
exceptions (no ``after`` line):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Configuration
     - ``func``
     - ``shift``
     - of ports
     - wall time
   * - ``ina_engine_spare``
     - 2,569
     - 2,813
     - 8,357
     - 67 min
   * - ``ina_engine``
     - 2,765
     - 2,836
     - 8,357
     - 129 min
   * - ``ina_engine_1750``
     - 2,593
     - 2,664
     - 8,357
     - 129 min
   * - ``ina_engine_eco1``
     - 2,798
     - 2,834
     - 8,357
     - 128 min

The rate, 43 to 47 ports a minute in each mode, is that of release 1.0's
release run (2,108 and 2,352 ports). One mode would need about three hours
to trace every port before the exceptions and as long again after them,
about six hours, so a whole run at ``patience = 6`` or more would take longer
than a working session can hold, and a session's end stops every run. The
rows stay open with the same stand-ins: ``make check-clocks`` on each routed
top, flat timing of each release, and the early run's sdc, constrained and
exceptions checks on the stitched placement in CI.
