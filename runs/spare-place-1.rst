spare-place-1: spare clusters of release 1.3
============================================

Both levels of release 1.3 were built with ``make lane-final lane-views
top-route top-gds top-views SPARE=1`` in ``build/spare`` and checked with
``make check-spares SPARE=1`` on the routed DEFs. The spare stage
(``flow/common/spares.tcl``) runs inside each level's placement, after the
first legalization and before timing repair, and the grid comes from
``scripts/spare_grid.py`` (the plan, section Spare cells (release 1.3)).

The first grid of the partition, with radii kept 0.25 to 1 um under the
reach for margin, needed 40 clusters, because a lattice of 15 um pitch covers
the core only at the full 15 um. The radius now runs up to the reach, and
the partition gets 32 clusters (chains of 635), whose worst register lies
14.74 um away after legalization. At the top the first grid at 15 um gave
47 clusters whose worst register ended 15.07 to 15.17 um away once the spine
was legalized, and a grid 1 um under the reach gave 71 clusters, 1.6% of the
area. The stage now adds a cluster at a register left within 0.25 um of the
reach after legalization, ten times at most: 47 grid clusters and 10 added.

.. code-block:: text

   ina_lane: spares: reach: 5056 registers, the worst g_pair\[1\].u_pair.slice_q2\[58\]$_DFF_P_ at 14.74 um from spare_23 (limit 15 um)
   ina_lane: spares: share: 384 spare cells (32 flops), 44.32 um2 of 3103.44 um2 cell area, 1.428 % (limit 2.5 %)
   ina_lane: spares: 32 of 32 tie nets routed, the shortest with 4.00 um of wire
   ina_engine: spares: reach: 7325 registers, the worst u_spine.u_occupancy.entry\[10\].bitmap\[25\]$_DFFE_PP_ at 14.88 um from spare_40 (limit 15 um)
   ina_engine: spares: share: 741 spare cells (114 flops), 99.73 um2 of 7858.28 um2 cell area, 1.269 % (limit 2.5 %)
   ina_engine: spares: 114 of 114 spare flops on a chain with clock and scan enable

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``ina_lane``
     - ``ina_engine``
   * - Clusters
     - 32 (grid origin 11.25, 0 um)
     - 57 (47 on the grid, 10 added)
   * - Spare cells and flops
     - 384 and 32
     - 741 and 114
   * - Spare area and share of the routed cell area
     - 44.3 um2, 1.43%
     - 99.7 um2, 1.27%
   * - Worst reach, routed
     - 14.74 um
     - 14.88 um
   * - Tie nets routed
     - 32 of 32
     - 57 of 57
   * - Tie pins reached by a via or wire of their net
     - 736 of 736
     - 1,368 of 1,368
   * - Scan chains
     - 8 of 635 flops each
     - 4 of 1,637 to 1,638 (``pipe_clk``), 1 of 870 (``fabric_clk``)
   * - Clock sinks added
     - 32 a partition, 256 in the eight
     - 114

The 370 spare flops, 256 in the eight partitions and 114 at the top, lie
within the plan's 300 to 450 new clock sinks. ``make check-spares-selftest SPARE=1`` damages copies of the partition's
routed DEF and sees the check fail on each: a register moved 21.57 um from the
nearest cluster, a tie net stripped of its wires, a spare output joined to a
signal net, a spare NAND2 moved 10 um along its row off the wires of its
inputs (``no wire of spare_0_low lands on spare_0_nand0/A``), and a DEF cut
short (could not run).

The pictures of the routed levels with every cluster drawn as a labelled box
are ``runs/pictures/ina_lane_spares.png`` and
``runs/pictures/ina_engine_spares.png`` (``make spare-pictures SPARE=1``,
32 and 57 boxes). The check first read each tie net's wires net by net, so
that a net with one wire passed even if one of its pins only touched another
shape. It now also takes each pin's shapes from the LEF, placed by the cell's
orientation, and needs on each pin of a tie net, the tie cell's output too, a
via (VIA12 or VIA23) or the centre line of a wire of that net on the pin's own
metal (M1 or M2; the flops' D and XOR2's B are reached on M2). Run again on
the same routed DEFs (SHA-256 as in release-1.3) at the commit that added it:
736 of 736 pins in the partition and 1,368 of 1,368 at the top. The width of a
wire is not counted, so a wire whose centre line passes beside a pin without
touching it fails where the metal might touch. ``dont_touch`` is not in the
DEF and is not checked there.
