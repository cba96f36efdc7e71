grade-signoff-1: the grade's partition signed off
=================================================

``signoff run signoff/ina_lane_1750.toml`` ran whole on the grade's routed
partition (grade-route-1), against the grade's locked limits (``pipe_clk``
0.5714 ns, SRAMs at 2.8 mW), fed at the top's landing points. The first run
passed 28 checks and failed only ``record``, since ``runs/signoff.csv`` had no
row for the grade. A second whole run with ``--record`` wrote the row and gave
SIGNOFF PASS.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  mutants      2 of 2 items passed
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
   figures: bench_throughput_gbps=7173.4 bench_latency_cycles=5 synth_cells=16952 die_area_um2=8020.2
            cell_area_um2=3122 power_mw=54.831 period_ns=0.5714 setup_slack_ns=0.014191 hold_slack_ns=0.008412
   SIGNOFF PASS ina_lane_1750: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (lane-signoff-2)
     - Grade
   * - Setup, worst (SS)
     - +23.3 ps
     - +14.2 ps, ``in_slice[30]`` to ``slice_q1[30]``
   * - Hold, worst (FF)
     - +9.8 ps
     - +8.4 ps
   * - Power (TT, workload)
     - 48.8 mW
     - 54.8 mW
   * - Static drop
     - 0.50%
     - 0.57% VDD, 0.50% VSS (at most 0.8%)
   * - Port registers against the mean (SS)
     - within 30 ps
     - 16.3 ps
   * - Mutants, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20

The surviving mutant is 1.0's (``ina_fold_pair.v`` line 60,
``read_slot_q2[0]`` inverted, the plan, section Verification), and the locked
testbench ran at the grade's period. The recording run took 24 minutes beside the
grade's other work.

The grade's top
---------------

``signoff run signoff/ina_engine_1750.toml --record --only`` with every
check but the constraint audit (clocks, sdc, constrained, exceptions), drc,
ir and the function checks ran on the grade's routed top (grade-route-1) and
passed its 15 checks: setup +0.5 ps at SS (``in_slice[515]`` into
``u_lane1``), hold +5.0 ps at FF, 480.1 mW at TT. Its figures are the
``ina_engine_1750`` rows of ``runs/signoff.csv``; its report was not kept in
the repository. No whole run of the grade's top has finished: it is expected
to stop at the audit's 60-minute time-out as 1.0's does (the plan, section
Sign-off runs of the top), and its drc, ir, levels and goals are judged only
there, so the top's static drop of the grade is not yet measured.
