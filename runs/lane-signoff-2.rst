lane-signoff-2: partition signed off with the top's feed
========================================================

The sign-off command ran whole on the partition of lane-route-5, with its
supply fed at the 324 points a rail where the top's M6 straps land on its M5
pins (``[power]`` of ``signoff/ina_lane.toml``, written by
``scripts/power_sources.py`` from the top's grid of engine-route-5). It gives
SIGNOFF PASS:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  bench        14 of 14 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 3 (all): rtl/ina_fold_pair.v:60: g_pair[4].u_pair.read_slot_q2[0] inverted
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
           note: static, with ideal supplies: VDD at the 324 points of power.sources; VSS at the 324 points of power.sources
   PASS  record       16 of 16 items passed
   SIGNOFF PASS ina_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-signoff-1
     - lane-signoff-2
   * - Outline
     - 94.176 x 85.320 um
     - 77.760 x 103.140 um
   * - Setup slack (worst corner and mode)
     - +18.8 ps
     - +23.3 ps
   * - Hold slack
     - +10.2 ps
     - +9.8 ps
   * - Power at the workload
     - 48.44 mW
     - 48.85 mW
   * - Static drop
     - 0.28%, fed along the whole pins
     - 0.50% (3.47 mV), fed at the top's landings
   * - Mutants, all and control
     - 29 of 30, 15 of 20
     - 29 of 30, 20 of 20
   * - Wire length
     - 126,105 um
     - 137,993 um

The partition's own testbench (``tb/ina_lane_tb.sv``) is new in this run and
brings the control mutants to 20 of 20. The survivor left is the one address
bit of one pair's SRAM, inverted at every access, which no port can show (the
plan, section Verification).

An earlier whole run on the same layout ended SIGNOFF FAIL on its record
check alone, since ``runs/signoff.csv`` still held lane-signoff-1's wire
length (126,105 against 137,993 um). The file was brought up to this layout's
figures before this run.
