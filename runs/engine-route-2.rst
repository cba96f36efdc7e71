engine-route-2: top with the spine's chains stitched, on the partition of lane-route-4
==================================================================================

The top was built again from synthesis on the views of lane-route-4. Three
changes came with it. The spine's flops are stitched into chains of their own
after placement, grouped by the clock port that each flop's clock reaches:
pipe_clk into chains 16 to 19, fabric_clk into chain 20. Hold repair may use
the kit's HB delay cells, as in the partition (lane-route-3). The H-tree's
nets are named ``NAME_y`` after their buffer, because the crossing check's
netlist reader stopped on a wire and a cell that shared the name ``delay_1``.

.. code-block:: text

   chain 16 has 1612 flops     chain 19 has 1613 flops
   chain 20 has 852 flops      7301 flops on 5 chains
   scan_en reaches 7310 SE pins, at most 68 on one net
   tap arrival ps   u_lane0 243.9, u_lane1 243.4, u_lane2 244.9, u_lane3 245.4,
                    u_lane4 247.1, u_lane5 246.7, u_lane6 245.1, u_lane7 244.5, spine 253.6
   tap spread                   10.2 ps (spine tap at spine_tap/Y)
   top registers                450.1 to 483.6 ps, skew 33.5 ps
   insertion, latest register   519.4 ps
   cells             56031
   cell area         7314.5 um2
   DRC violations    0

.. list-table::
   :header-rows: 1

   * - Figure
     - engine-route-1
     - engine-route-2
   * - Setup WNS at SS, global route
     - -29.6 ps
     - -10.6 ps
   * - Setup WNS at SS, routed
     - -1.5 ps
     - +9.9 ps
   * - Hold WNS at FF, routed
     - +7.6 ps
     - +3.9 ps
   * - Hold buffers, top
     - 8.64% of cell area
     - 3.57%
   * - Hold buffers, flat with eight partitions
     - 8.79%
     - 4.94%
   * - H-tree tap spread at SS
     - 2.1 ps
     - 10.2 ps
   * - Skew over the top's registers at SS
     - 21.4 ps
     - 33.5 ps
   * - Router violations
     - 0
     - 0

The tap spread grew because the spine's tap now arrives 8 ps after the
partitions' taps. Its cause was not traced in this run. The spread stays
inside the 15 ps target and the skew inside 120 ps.
