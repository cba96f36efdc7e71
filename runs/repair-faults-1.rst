repair-faults-1: each fault's test on release 1.3's function and on the repaired RTL
===================================================================================

``make repair-faults REPAIR=1`` runs the tests of the four faults in the
simulator, each on release 1.3's function (ECO 1's patched copy in
``build/repair/eco1``) and on the repaired RTL (``build/repair/repair``),
with the repaired testbench on both. A test must fail on 1.3 with the
failure it is written for, and pass on the repair; a compile error or a
failure for another reason counts as a wrong verdict. All 12 runs gave their
required verdict:

.. code-block:: text

   repair-faults: reset_config on the repaired RTL: PASS as required, 1.7 s (0 of 44 pipe resets let the engine run before its masks were back)
   repair-faults: reset_config on release 1.3's function: FAIL as required, 1.7 s (29 of 44 pipe resets let the engine run before its masks were back)
   repair-faults: reset_ready on the repaired RTL: PASS as required, 0.7 s (in_hdr_ready was high at the first edge in reset after 0 of 16 resets)
   repair-faults: reset_ready on release 1.3's function: FAIL as required, 0.5 s (in_hdr_ready was high at the first edge in reset after 16 of 16 resets)
   repair-faults: status_running on the repaired RTL: PASS as required, 0.7 s (64 of 64 trials judged with in_hdr_ready low throughout, 0 with it rising; 0 reads in 0 trials showed RUNNING)
   repair-faults: status_running on release 1.3's function: FAIL as required, 0.4 s (64 of 64 trials judged with in_hdr_ready low throughout, 0 with it rising; 75 reads in 8 trials showed RUNNING)
   repair-faults: reset_config with 8 fold lanes on the repaired RTL: PASS as required, 1.4 s (0 of 44 pipe resets let the engine run before its masks were back)
   repair-faults: reset_config with 8 fold lanes on release 1.3's function: FAIL as required, 1.4 s (29 of 44 pipe resets let the engine run before its masks were back)
   repair-faults: read_capture on the repaired RTL: PASS as required, 2.3 s (322 captures timed, 0 changes inside a window)
   repair-faults: read_capture on release 1.3's function: FAIL as required, 1.6 s (322 captures timed, 136 changes inside a window)
   repair-faults: clear_capture on the repaired RTL: PASS as required, 1.8 s (322 captures timed, 0 changes inside a window)
   repair-faults: clear_capture on release 1.3's function: FAIL as required, 2.0 s (322 captures timed, 124 changes inside a window)
   repair-faults: PASS, every test passes on the repaired RTL and fails on release 1.3's function

``make repair-faults-netlist REPAIR=1`` runs the three bench tests and the two
capture sweeps on the routed netlists of release 1.4's top (repair-route-1,
with its partition) and of release 1.3's top (``build/spare``), with the
kit's cell models. The capture check then watches the pipe side's result
registers and the register side's request, synchronizer and operation
registers by their instance names, and first checks that its probes read
the entry of a READ without a reset. All 10 runs gave their required verdict:

.. code-block:: text

   repair-faults: reset_config on the repaired routed netlist: PASS as required, 8.7 s (0 of 44 pipe resets let the engine run before its masks were back)
   repair-faults: reset_config on release 1.3's routed netlist: FAIL as required, 8.4 s (29 of 44 pipe resets let the engine run before its masks were back)
   repair-faults: reset_ready on the repaired routed netlist: PASS as required, 5.3 s (in_hdr_ready was high at the first edge in reset after 0 of 16 resets)
   repair-faults: reset_ready on release 1.3's routed netlist: FAIL as required, 3.0 s (in_hdr_ready was high at the first edge in reset after 16 of 16 resets)
   repair-faults: status_running on the repaired routed netlist: PASS as required, 3.0 s (64 of 64 trials judged with in_hdr_ready low throughout, 0 with it rising; 0 reads in 0 trials showed RUNNING)
   repair-faults: status_running on release 1.3's routed netlist: FAIL as required, 2.8 s (64 of 64 trials judged with in_hdr_ready low throughout, 0 with it rising; 75 reads in 8 trials showed RUNNING)
   repair-faults: read_capture on the repaired routed netlist: PASS as required, 11.3 s (322 captures timed, 0 changes inside a window)
   repair-faults: read_capture on release 1.3's routed netlist: FAIL as required, 12.4 s (322 captures timed, 137 changes inside a window)
   repair-faults: clear_capture on the repaired routed netlist: PASS as required, 11.2 s (322 captures timed, 0 changes inside a window)
   repair-faults: clear_capture on release 1.3's routed netlist: FAIL as required, 12.2 s (322 captures timed, 133 changes inside a window)
   repair-faults-netlist: PASS, every test passes on the repaired routed netlist and fails on release 1.3's

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Test
     - Input
     - Judged
   * - ``reset_config``
     - 16 distinct masks, ``CTRL`` = 1 written again and a three-cycle pipe
       reset 0 to 5 ns after it (11 cases); a second two-cycle reset 160 to
       220 ns after a first (33 cases); a fabric reset alone or both resets
       20 to 220 ns into the resend (12 cases). Also with 8 fold lanes
     - Once ``in_hdr_ready`` rises, a pass of each job to a fresh slot gives
       ABSORB. After a fabric reset, the engine starts once job 1's mask and
       ``CTRL`` are written again
   * - ``reset_ready``
     - A pass offered every cycle, ``pipe_rst_n`` falling at 16 points of a
       cycle
     - ``in_hdr_ready`` low 1 ps before the next edge
   * - ``status_running``
     - ``fabric_clk`` 640 ps, ``pipe_clk`` 2 ns; ``CTRL`` = 1, then 0 after
       0 to 7 cycles, 48 ``STATUS`` reads, 64 trials
     - RUNNING 0 in every read of a trial in which ``in_hdr_ready`` never
       rose
   * - ``read_capture``, ``clear_capture``
     - READ (or CLEAR_COUNTERS) after a CLEAR of slot 5 to pass 0xA5; a
       200 ps pipe reset 1.4 to 3.3 ns after ``cmd_ack``; 160 trials over 8
       pipe phases, every eighth of ``fabric_clk`` reached
     - At each capture by the register side, the returned entry (or toggle)
       steady from 2.0 ns before the edge (the crossing's maximum delay) to
       0.65 ns after it (the clock tree's insertion limit)

``reset_config`` and ``reset_ready`` also run on the routed netlist in the
sign-off command's gate-level bench (gatesim, 24 of 24 in repair-signoff-1).

On 1.3, ``in_hdr_ready`` rose 12 cycles after the release of a reset that
met a ``CTRL`` in flight, with all 16 masks missing; the repaired RTL takes
343 to 347 cycles, the time to send the 16 masks and ``CTRL`` again. In the
READ sweep ``SLOT_PASS`` read 0x00 in 136 trials and 0xA5 in 24 on 1.3
(the reload at the fourth edge after the release), and 0x00 in 8 and 0xA5
in 152 on the repair, where the closest change of the result came 4.04 ns
before a capture.

The capture checks watch signals inside the design, so they run outside the
sign-off bench, which refuses probes into the design. ``reset_config`` and
``reset_ready`` also run in the sign-off bench of ``ina_engine_repair``, inside
its ``reset_pipe`` run (the design check allows 12 bench runs), which fails on
1.3's RTL at the first reset that meets a ``CTRL`` in flight and passes on the
repaired RTL. ``status_running`` needs clocks other than the nominal ones and
runs here only.

What the tests leave out: the "both resets" rows are tried with the fabric
reset asserted first, at six points; a fabric reset after the pipe domain has
taken ``CTRL`` but before its masks are back is not tried. The configuration
receiver's wait after its reset mends the same cause as the command
receiver's (a request taken again at once after a reset), by which the
handshake ran a phase out after a pipe reset that met ``cfg_ack`` high; a
timed check of the configuration payload against the pipe's takes (tried
with 160 resets after ``cfg_ack`` at the nominal clocks and at 640 ps and
2 ns) found no change inside the window on either function, so no test fails
on 1.3 for it, and none was kept.
