spare-signoff-1: sign-off runs of release 1.3
=============================================

The layouts of spare-route-1 were signed off with their figures recorded:
``ina_lane_spare`` whole (``signoff run signoff/ina_lane_spare.toml
--record``), and ``ina_engine_spare`` on every check but the four audit
checks (``--record --only`` with clocks, sdc, constrained and exceptions left
out), which time out at 60 minutes on the top's 8,357 ports as in releases
1.0 to 1.2. The release run (release-1.3) runs both levels whole.

.. code-block:: text

   SIGNOFF PASS ina_lane_spare: 28 passed; not applicable: antenna, rebuilt, levels, goals, faults, record
   figures: bench_throughput_gbps=6400 bench_latency_cycles=5 synth_cells=15950 cell_area_um2=3103.4 power_mw=49.096 setup_slack_ns=0.010271 hold_slack_ns=0.00965
   SIGNOFF PARTIAL ina_engine_spare (not signed off): 26 passed; not applicable: antenna, rebuilt, faults, record; not run: clocks, sdc, constrained, exceptions
   figures: synth_cells=29952 die_area_um2=91609 cell_area_um2=7858.3 wire_length_um=4.246e+05 power_mw=433.17 setup_slack_ns=0.017464 hold_slack_ns=0.007944

The first whole run of the partition failed two ways: the SRAM's power view
of ``build/spare/views`` had not been made (``make sram-power-view
SPARE=1``, now a step of ``make signoff SPARE=1``), and the record check
found no row for the new configuration, which the run with ``--record``
wrote. In the partition's run, equiv, rtl and frozen (pins, pin order and
outline against 1.0's routed DEF) pass with the spare cells in place, and so
do they at the top, with levels and goals.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - ``ina_lane_spare``
     - ``ina_engine_spare``
   * - Setup, hold (sign-off)
     - +10.3 ps, +9.7 ps
     - +17.5 ps, +7.9 ps
   * - Power at TT on the workload
     - 49.1 mW (1.0: 48.8 mW)
     - 433.2 mW (1.0: 430.5 mW)
   * - Static drop
     - 0.50% VDD, 0.44% VSS (limit 0.8%)
     - 1.06% VDD, 1.39% VSS (limit 2.2%)
   * - Bench, gate-level runs, mutants
     - 14 of 14, mutants 2 of 2 items
     - 16 of 16, 24 of 24, mutants 2 of 2 items

The project's own checks on release 1.3 (``SPARE=1``):

.. list-table::
   :header-rows: 1
   :widths: 32 48 20

   * - Check
     - Result
     - Verdict
   * - ``check-spares`` and its selftest
     - figures of spare-place-1; four damaged copies fail
     - pass
   * - ``check-floorplan``
     - 384 and 741 spare cells placed, scan flops counted apart, spine 57.4%
     - pass
   * - ``check-targets``
     - hold buffers 4.64% partition, 6.18% top, 5.01% flat, spares left out;
       SLVT 0%
     - pass
   * - ``check-x``
     - no control output unknown, 483 passes
     - pass
   * - ``check-scan``
     - 21 of 21 top chains, partition chains of 635
     - pass
   * - ``flat-timing``
     - 64 of 64
     - pass
   * - ``check-power-idle``
     - 12.16% idle (33.7 of 277.1 mW), 83.98% enabled with no pass
     - pass
   * - ``check-liberty``
     - 372 of 372 arcs within 2% or 5 ps of flat timing, 4.70 ps
     - pass
   * - ``check-dropin``
     - 8,357 pins, 0 differences, and the partition's
     - pass
   * - ``lane-equiv``, ``top-equiv``
     - equivalent
     - pass
   * - ``check-clocks``
     - clock slew and port offsets pass; against 1.0, ``fabric_clk`` mean
       +8.9 ps (SS)
     - open

The idle-power check first failed on 3,354 drivers without parasitics: the
open outputs of the spare gates have no wire, and the check now leaves
drivers of no load out of that count. The spare pictures were written with 32
and 57 labelled boxes (``runs/pictures/ina_lane_spares.png``,
``runs/pictures/ina_engine_spares.png``).
