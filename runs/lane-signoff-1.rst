lane-signoff-1: whole sign-off run of the partition
===================================================

The sign-off command ran whole on the partition of lane-route-4
(``signoff run signoff/ina_lane.toml --record``) and gave SIGNOFF PASS. Its
main figures stand in ``runs/signoff.csv``. An earlier whole run, on the
layout of lane-route-1 and with the kit's SRAM view, passed every check but
``record``, which needs that file. This run reads the SRAM at the typical
corner from the run-time view without the placeholder clock energy
(``make sram-power-view``), with the limits' 2.5 mW an instance on top.

.. code-block:: text

   PASS  crossings    2 of 2 items passed
   PASS  rtl          6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        14 of 14 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       10 of 10 items passed
   PASS  sdc          20 of 20 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
           note: 21820 markers lie in 11 rules that stock blocks break too, and are not judged
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS ina_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Power comes from the testbench's ``workload`` run on the routed netlist,
tested where the partition stands in the top (instance ``u_lane0``), at TT.

.. list-table::
   :header-rows: 1

   * - Part
     - Power
   * - Whole partition
     - 48.44 mW
   * - SRAMs, the limits' 2.5 mW each included
     - 21.31 mW
   * - Internal, switching, leakage (cells)
     - 17.33, 10.08, 1.04 mW
   * - Clock network
     - 4.52 mW

The SRAM lines of the power report (``power/instances.tsv``) give each
instance's Liberty power without the placeholder energy, to which the 2.5 mW
is added:

.. code-block:: text

   g_pair[0].u_pair.u_sram.u_macro fakeregfile_128x64 0.1598 mW
   g_pair[1].u_pair.u_sram.u_macro fakeregfile_128x64 0.1672 mW
   g_pair[2].u_pair.u_sram.u_macro fakeregfile_128x64 0.1571 mW
   g_pair[3].u_pair.u_sram.u_macro fakeregfile_128x64 0.1711 mW
   g_pair[4].u_pair.u_sram.u_macro fakeregfile_128x64 0.1583 mW
   g_pair[5].u_pair.u_sram.u_macro fakeregfile_128x64 0.1687 mW
   g_pair[6].u_pair.u_sram.u_macro fakeregfile_128x64 0.1568 mW
   g_pair[7].u_pair.u_sram.u_macro fakeregfile_128x64 0.1672 mW

With the kit's view, the first whole run of lane-route-1 had read 85.8 mW of
SRAM power in a 114.3 mW partition. The drop, fed over the partition's M5
pins, is 0.276% on VDD and 0.219% on VSS against 0.8%. The SRAM figures rest
on the kit's typical-only view and are estimates.
