grade-clock-1: the grade's clock arrivals against 1.0's
=======================================================

The drop-in rule of the plan (section Speed grade 1.75 GHz, review G4) asks
that the mean clock arrival and every port register's arrival at SS and FF
stay within 5 ps of 1.0's. The grade's layouts of grade-route-1 miss it
(``make check-clocks GRADE=1750``, listed in ``signoff/pending`` as
``dropin_clock_arrivals_1750``). This record gives the three attempts at it
and what limits it. None of them changed the grade's layouts: the knob of the
third is committed with an empty default, and ``make lane-final`` rebuilt
both grades' partitions byte for byte with it (``6_final.def`` 4738588... and
512e0cf..., the sums of ``runs/release-1.1.rst``).

Where the difference comes from
-------------------------------

``make grade-clock-probe`` times the routed partition on its extracted wires,
one corner a session, and lists the latest leaves of its tree. A partition's
port register counts at the top with the partition's latest register (the
view's ``max_clock_tree_path``), so the partition's latest arrival is the
figure that matters there.

.. code-block:: text

   release 1.0 (PROBE_LANE=build/ina_lane, the 1.0 constraints)
   probe ss routed: 5056 registers, mean 246.3 ps, earliest 232.8, latest 255.9, 99th percentile 252.8, 196 leaves
   probe ff routed: 5056 registers, mean 151.6 ps, earliest 143.6, latest 162.2, 99th percentile 157.0, 196 leaves
   grade-route-1 (GRADE=1750)
   probe ss routed: 5056 registers, mean 249.6 ps, earliest 239.4, latest 266.7, 99th percentile 260.2, 126 leaves
   probe ss routed: leaf clkbuf_leaf_141_pipe_clk (BUFx12f_ASAP7_75t_L, 32 registers) latest 266.7 ps
   probe ss routed: leaf clkbuf_leaf_65_pipe_clk (BUFx12f_ASAP7_75t_L, 41 registers) latest 261.1 ps
   probe ff routed: 5056 registers, mean 154.3 ps, earliest 146.8, latest 171.6, 99th percentile 166.7, 126 leaves

The tree builder gave 1.0's partition 196 leaves, 189 of them ``BUFx8`` with
about 25 registers each, and the grade's 126 leaves of ``BUFx12f`` with about
41. Two leaves make the grade's latest registers: ``clkbuf_leaf_141`` holds
the ``out_q`` registers, whose parent ``clkbuf_5_14__f`` reaches it over a
wire of 14.8 ps at SS, with the slew rising from 38 to 56 ps on the way.

At the top the port registers also move with the top's own tree. Take from
the difference at each partition pin (check minus reference, SS) the part
that the partition's own latest register explains (+10.8 ps in
grade-route-1, -10.3 ps in try 3): what is left comes from the top's tree.
It lies between -5.5 and -0.4 ps across the four pairs of partitions in
grade-route-1 and between -8.4 and +7.3 ps in try 3, so it moved by up to
7.7 ps at one pair between two builds of the same top script (below).

The attempts
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 60

   * - Try
     - Change
     - Result
   * - 1
     - Partition tree's skew limit 10 ps instead of 20 ps (grade-route-1)
     - The same tree and figures: the tree met 7.2 ps at clock tree
       synthesis already, and the spread to 22.2 ps comes from routing
   * - 2
     - Upsize the clock buffers above every leaf whose latest register is
       more than 8 ps after the mean, on the routed partition, four rounds
       (``make grade-clock-probe GRADE=1750 PROBE_TRIM_SPREAD=8``)
     - Worse: latest 266.7 to 281.3 ps at SS and 171.6 to 186.0 ps at FF;
       setup 8.7 to 7.5 ps, FF hold 9.9 to 4.0 ps. A larger leaf loads its
       parent's long wire more than its own drive gains
   * - 3
     - Leaves of at most 25 registers, as 1.0's tree has
       (``LANE_CTS_CLUSTER=25``; both levels rebuilt with ``GRADE=1750
       BUILD=build/1750c``, the top with its ECO stage and flat timing)
     - A better partition, not a drop-in: 232 leaves (226 ``BUFx8``), skew
       14.9 ps at SS and 13.1 ps at FF (22.2 and 22.8), setup +18.0 ps
       (+8.7), FF hold +10.1 ps, 20,177 cells (20,595), no DRC; but the mean
       arrival is 9.1 ps and the latest 10.3 ps earlier than 1.0's at SS.
       The top (setup +12.3 ps, FF hold +0.1 ps, flat 64 of 64) then came
       out 11.9 ps early on the mean at SS; the pipe_clk port registers moved
       -19.3 to -2.8 ps at SS and -14.5 to -0.8 ps at FF

.. code-block:: text

   make check-clocks GRADE=1750 BUILD=build/1750c, against 1.0's check (try 3)
   arrivals ss: pipe_clk mean 493.794 ps over 6463 pins, checked 481.872 ps over 6463 pins
   arrivals ss: FAIL pipe_clk mean moved -11.922 ps, over 5 ps
   arrivals ss: 719 registers compared, largest difference -19.272 ps at pipe_clk u_lane7/pipe_clk
   arrivals ff: 719 registers compared, largest difference -14.542 ps at pipe_clk u_lane7/pipe_clk

Difference of each class of port register from 1.0's, in ps (check minus
reference; the partitions by pair, the spine's registers by clock):

.. code-block:: text

                         grade-route-1                try 3
                         SS              FF           SS              FF
   u_lane0, u_lane1      +9.2  +9.3      +8.5  +8.5   -8.5  -8.4      -7.0  -6.9
   u_lane2, u_lane3     +10.4 +10.4      +9.3  +9.3   -3.0  -2.8      -3.6  -3.4
   u_lane4, u_lane5      +6.9  +7.0      +6.8  +6.9  -10.0 -10.1      -8.3  -8.4
   u_lane6, u_lane7      +5.4  +5.1      +5.8  +5.7  -18.7 -19.3     -14.4 -14.5
   spine pipe_clk (123)  -3.5 to +6.9    -1.8 to +4.4 -15.1 to -4.2   -7.2 to -0.8
   fabric_clk (588)      +4.3 to +8.9    +0.8 to +5.4  -3.1 to +2.5   -3.4 to +3.0

What limits it
--------------

The rule binds each level's absolute clock latency, not its skew. The
partition's insertion follows the tree that the builder picks for the
placement (228.3 ps in 1.0, 230.9 ps in grade-route-1, 254.2 ps in its
second try, 219.5 ps in try 3), and the top's tree adds a difference of its
own at each pair of partition pins and at the spine, which spread over
15.7 ps across the pairs in try 3 and moved by up to 7.7 ps at one pair
between two builds of the same top script. Meeting 5 ps on all 719
registers at both corners needs a stage that matches arrivals to 1.0's
after routing at both levels: a fixed delay at the partition's clock root
set from 1.0's insertion, and at the top a trim of each pair's partition
driver and of the spine's and ``fabric_clk`` roots against 1.0's arrivals.
That stage does not exist yet, and the rule stays open with the best figure
of grade-route-1: mean within 2.8 ps, registers up to +10.4 ps at SS and
+9.3 ps at FF.

Try 3 was run from the commit that adds ``LANE_CTS_CLUSTER`` and
``make grade-clock-probe``; the figures of try 2 and of the probe come from
that commit's ``make grade-clock-probe`` on the layouts of grade-route-1 and
of release 1.0, rebuilt byte for byte.
