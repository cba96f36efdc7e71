repair-route-1: the repaired top of release 1.4 routed
======================================================

``make lane-final lane-views top-route top-gds top-views REPAIR=1`` built
release 1.4 in ``build/repair``: the partition again with release 1.3's
settings, and the top from synthesis of the repaired RTL (``eco/repair``
on ECO 1's patched copy) with 1.3's settings, spare clusters and the arrival
match. The partition's routed DEF and GDS equal release 1.3's byte for byte
(``make check-release-sums REPAIR=1``, 2 of 2 sums). The top routed with no
router violation, and flat timing passes 64 of 64 checks.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``ina_engine`` 1.3 (spare-route-1)
     - ``ina_engine`` 1.4
   * - Synthesized cells, registers
     - 29,960, 7,311
     - 30,193, 7,340
   * - Routed cells, cell area
     - 62,137, 7,858.3 um2
     - 61,680, 7,926.0 um2
   * - Setup WNS at SS, hold WNS at FF
     - +13.9 ps, +7.5 ps
     - +14.1 ps, +5.3 ps
   * - Signal wire
     - 425,227 um
     - 428,871 um
   * - Tap spread at SS, skew of the top's registers, latest insertion
     - 5.1 ps, 23.0 ps, 506.9 ps
     - 10.4 ps, 19.4 ps, 509.9 ps
   * - Spare clusters, reach, share
     - 57, 14.88 um, 1.27 %
     - 55, 14.88 um, 1.21 %

The repairs add 29 registers to the spine: 16 flags of the masks loaded since
the reset, two settle counts of five bits, the returned counter clear toggle,
the status bit of the missing masks and the register side's resend flag (1.3's
synthesis figures from the same build of this commit). The ``in_hdr_ready``
register has an asynchronous reset and is kept off the
chains with the synchronizers (7,335 of 7,340 flops on chains, 5 kept plain).

A first run of the ECO stage stopped after the arrival match: it sized the
H-tree's root buffer by the ``pipe_clk`` pin from BUFx12f to BUFx16f, the
root is a fixed cell, and the stage legalized only placed cells, so the
larger root overlapped the scan input buffer beside it. The router left six
shorts on M1 at (367.70, 0.30) um and extraction refused the layout
(RCX-0577). ``flow/common/match_arrivals.tcl`` now frees a changed fixed cell
for legalization and fixes it again afterwards. The change leaves 1.3's
levels as they were: the partition's match moves no fixed cell (its sums
are unchanged), and 1.3's top match changed no cell. In the final run the
match found no trial closer than the tree as built.

.. code-block:: text

   match: matched pipe_clk ss mean 463.1 ps (reference 458.6), latest 474.6 ps (reference 472.2)
   match: matched fabric_clk ss mean 107.2 ps (reference 104.2), latest 108.9 ps (reference 105.8)
   match: pipe_clk miss 6.8 ps routed, 6.8 ps matched
   match: fabric_clk miss 3.2 ps routed, 3.2 ps matched

Project checks on this layout: ``check-dropin`` (both abstracts equal to
1.0's), ``check-spares`` (1,320 of 1,320 tie pins reached, 110 of 110 spare
flops on chains), ``check-floorplan``, ``check-targets`` (hold buffers 5.95 %
at the top and 4.96 % flat, SLVT 0 %), ``check-scan`` (21 of 21 top chains,
8 partition chains of 635) and ``top-equiv`` pass. ``check-clocks REPAIR=1``
fails on the drop-in clock rule:

.. code-block:: text

   arrivals ss: 718 registers compared, largest difference +14.420 ps at pipe_clk u_spine.u_occupancy.read_slot_q1[7]$_DFF_P_/CLK, mean difference +4.266 ps, difference of the mean fabric_clk +3.251 ps, pipe_clk +4.700 ps, limit 5 ps
   arrivals ff: 718 registers compared, largest difference +11.308 ps at pipe_clk u_spine.u_occupancy.read_slot_q1[14]$_DFF_P_/CLK, mean difference +2.427 ps, difference of the mean fabric_clk +1.548 ps, pipe_clk +4.419 ps, limit 5 ps

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Port registers beyond 5 ps of 1.0's
     - 1.3 (spare-clock-1)
     - 1.4
   * - ``fabric_clk``, 588 registers, SS
     - 588, +6.7 to +11.5 ps
     - 28, up to +5.8 ps
   * - spine ``pipe_clk``, SS
     - 121 of 123, -15.4 to +6.2 ps
     - 115 of 122, +1.6 to +14.4 ps
   * - partitions' pins, SS
     - within 2.6 ps
     - up to 6.7 ps

The means now meet the rule, and the ``fabric_clk`` tree almost does, but
the spine's ``pipe_clk`` port registers sit on leaves 5 to 14 ps later than
1.0's. The rule stays open as ``dropin_clock_arrivals_repair`` in
``signoff/pending``. Nothing else was tried on it in this run.
