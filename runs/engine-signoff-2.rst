engine-signoff-2: second whole sign-off run of the top
======================================================

The sign-off command ran whole on the top of engine-route-4, with the
partition of lane-route-4 and its passing run (lane-signoff-1) behind it.
Every check that finished passed but ir:

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  crossings    8 of 8 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  grid         7 of 7 items passed
   PASS  macros       7 of 7 items passed
   PASS  power        4 of 4 items passed
           note: each ina_lane counts with the 48.44 mW of its own run
   PASS  lvs          7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  corners      11 of 11 items passed
   PASS  slack        39 of 39 items passed
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 3.0284 % (at most 2.2), 21.2 mV at u_lane7 (806.694, 53.594)
           fail drop/VSS: 5.8476 % (at most 2.2), 40.9 mV at u_lane7 (802.627, 53.779)
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
           note: 135002 markers lie in 17 rules that stock blocks break too, and are not judged

The slack check now passes both modes at SS, TT and FF, the shift mode
included, and its gating checks on the nine clock-gate enables with it. Hold
at FF is +3.7 ps in functional mode. The engine draws 0.42 W: 33.8 mW in the
top's own cells and eight partitions at 48.44 mW.

The checks clocks, sdc, constrained and exceptions rest on the command's
constraint audit, which traces the paths of every port on its own, with
parasitics and propagated clocks, once before and once after the exceptions.
At SS it covered 611 of the top's 8,357 ports in its first 50 minutes (14 a
minute while the CI checks ran beside it; the first run reached about 35 a
minute). At either rate one run needs more than the eight hours of a session,
and this run was stopped after 75 minutes, so those four checks, levels and
record have no result. The same four checks pass in the early run on the
stitched placement in CI (ideal clocks, no parasitics), and flat-timing-3
finds no unconstrained endpoint in the routed engine. Both stand in, and the
item is listed in ``signoff/pending``.
