spare-clock-1: release 1.3's clock arrivals against 1.0's
=========================================================

The chip's clock tree is built for release 1.0, so release 1.3 must keep the
mean ``pipe_clk`` and ``fabric_clk`` arrivals and every port register's
arrival within 5 ps of 1.0's at SS and FF (the plan, section Spare cells
(release 1.3), review B2). Each level has an arrival-matching stage after
detailed routing (``flow/common/match_arrivals.tcl``), which times 1.0's
routed level and its own on extracted wires and trims the root of each tree.
The project's clock check then compares the routed top with 1.0's
(``make check-clocks SPARE=1`` against ``build/clocks``).

The partition
-------------

The partition's first tree had one level more than 1.0's (eight levels from
the pin to the registers against seven) and came out 21 ps later at SS (``make grade-clock-probe``: mean 267.2 ps, latest
276.6 ps, against 246.3 and 255.9 ps). Leaves of at most 25 registers
(``LANE_CTS_CLUSTER=25``) give 1.0's seven levels; the tree then came out
3.4 ps later on the mean. The stage sized the two buffers from the clock pin
to the first branch (``BUFx24`` and ``BUFx12f`` to ``BUFx16f`` each) in one
round:

.. code-block:: text

   match: routed pipe_clk ss mean 231.7 ps (reference 228.3), latest 243.4 ps (reference 238.0)
   match: routed pipe_clk ff mean 144.2 ps (reference 141.2), latest 154.0 ps (reference 151.4)
   match: pipe_clk chain as built, sizes BUFx16f_ASAP7_75t_L, BUFx16f_ASAP7_75t_L, as_built, predicted shift -4.5 ps at ss, -2.9 ps at ff, predicted miss 1.1 ps
   match: matched pipe_clk ss mean 228.0 ps (reference 228.3), latest 239.7 ps (reference 238.0)
   match: matched pipe_clk ff mean 142.0 ps (reference 141.2), latest 151.8 ps (reference 151.4)
   match: pipe_clk miss 5.4 ps routed, 1.7 ps matched

The partition's timing view gives its clock insertion to the top at about
1.0's value, and setup at SS is +8.6 ps (1.0: +19.0 ps), hold at FF
+9.7 ps (1.0: +9.8 ps).

The top
-------

At the top the stage found the mean ``pipe_clk`` arrival of the spine's
registers 4.3 ps later than 1.0's at SS and the ``fabric_clk`` mean 8.3 ps
later (112.5 against 104.2 ps; 64.6 against 60.1 ps at FF). The levels of
the ``fabric_clk`` tree, timed on extracted wires, show where it comes from:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - ``fabric_clk`` at SS
     - Release 1.0
     - Release 1.3
     - Difference
   * - Root input
     - 15.7 ps
     - 17.2 ps
     - +1.5 ps
   * - Root output
     - 47.6 ps
     - 48.7 ps
     - +1.1 ps
   * - Branch outputs (mean)
     - 82.1 ps, 6 buffers
     - 87.1 ps, 4 buffers
     - +5.0 ps
   * - Leaf outputs (mean)
     - 112.9 ps, 30 leaves
     - 121.7 ps, 31 leaves
     - +8.8 ps

The tree builder gave 1.3's tree four branch buffers of about eight leaves
each, where 1.0's has six of five, since the fabric registers spread further
west along the south strip (a leaf at x 322 um). Each branch buffer carries
more load, and so does each of its wires.

.. list-table:: Attempts of the stage on the top's ``fabric_clk``
   :header-rows: 1
   :widths: 6 44 50

   * - Try
     - Change
     - Result
   * - 1
     - Every size of the root and one size for the four branch buffers, a
       delay cell at the pin, three rounds
     - No trial earlier than the tree as built: larger root or branch
       buffers load the level above more than their drive gains, and a delay
       cell only adds. Miss 8.5 ps
   * - 2
     - Each branch buffer of more than six leaves split in two, the copy at
       the middle of the eastern half of its leaves, then sized again
     - Worse: mean 114.5 ps and latest 119.2 ps at SS (112.5 and 114.2 ps
       as built), since the root then drives eight branch buffers
   * - 3
     - The same split with both halves moved to the middle of their leaves
     - Worse: mean 114.2 ps and latest 117.8 ps at SS
   * - 4
     - One size for all 31 leaves as well, with try 1's choices
     - No trial earlier than the tree as built. Miss 8.5 ps

Tries 2 to 4 are not kept in the flow. The stage keeps try 1, which left the
top as routed.

.. code-block:: text

   make check-clocks SPARE=1, against 1.0's check
   arrivals ss: fabric_clk mean 114.073 ps over 855 pins, checked 122.969 ps over 873 pins
   arrivals ss: pipe_clk mean 493.794 ps over 6463 pins, checked 497.123 ps over 6565 pins
   arrivals ss: FAIL fabric_clk mean moved +8.896 ps, over 5 ps
   arrivals ss: 719 registers compared, largest difference -15.370 ps at pipe_clk u_spine.u_occupancy.read_slot_q1[21]$_DFF_P_/CLK, mean difference +5.408 ps, difference of the mean fabric_clk +8.896 ps, pipe_clk +3.329 ps, limit 5 ps
   arrivals ff: 719 registers compared, largest difference -8.443 ps at pipe_clk u_spine.u_occupancy.read_slot_q1[21]$_DFF_P_/CLK, mean difference +3.142 ps, difference of the mean fabric_clk +4.707 ps, pipe_clk +1.343 ps, limit 5 ps

The mean ``pipe_clk`` arrival is within the rule at both corners, and so are
the partitions' pins (-2.6 to +1.9 ps). The port registers are not: all 588
of ``fabric_clk`` lie 6.7 to 11.5 ps later at SS (251 over 5 ps at FF), and
121 of the spine's 123 on ``pipe_clk`` more than 5 ps off at SS, from
-15.4 ps (``read_slot_q1``, which ``in_hdr`` feeds) to +6.2 ps (54 at FF).
The spread lies below the root, leaf by leaf, where a trim at the root moves
every register alike. ECO 1's
new port registers of ``ahb_hresp`` (``copy_wait``, ``reset_copies``) are
judged against 1.0's registers of that port and lie 3.4 to 4.3 ps outside
them at FF. The rule stays open as ``dropin_clock_arrivals_spare`` in
``signoff/pending``: a root trim cannot reach a difference that lies in the
tree's branches and leaves, and matching it needs the tree's own shape
matched to 1.0's, or a trim at each leaf.
