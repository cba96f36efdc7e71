engine-route-1: top level with its scripted H-tree, routed
==========================================================

The first global route of the top after the H-tree (engine-grt-1) missed by
240 ps on 48 paths, every one a scan chain link from one partition's
``scan_out`` to the next partition's ``scan_in``. In the routed partition each
chain ends in a lock-up latch that opens on the falling edge, 421 ps after the
partition's clock pin, and the partition's timing view carries that arc but not
the AND with ``scan_en`` that holds ``scan_out`` at zero in functional mode. The
functional constraints now cut setup on those links and keep hold. The shift
mode still times them.

With the partition's routed views, which carry its own 239 ps of clock
insertion, the top's placement on ideal clocks reads -48.7 ps (engine-place-5):
the views' arcs include an insertion that the top's ideal clock does not. The
H-tree then delays the spine's registers and the gates' enable registers to the
partitions' insertion, and the global route reached -29.6 ps at SS with no
overflow. The flow's gate for detailed routing was set at 5% of the period,
the margin of the placement target, and detailed routing with a repair on the
extracted wires closed all but one path.

.. code-block:: text

   tap arrival ps   u_lane0 244.3, u_lane1 243.8, u_lane2 245.9, u_lane3 245.9,
                    u_lane4 245.6, u_lane5 245.5, u_lane6 245.5, u_lane7 244.8, spine 245.2
   tap spread                   2.1 ps
   top registers                452.2 to 473.6 ps, skew 21.4 ps
   flat design, estimated       452.2 to 487.9 ps, skew 35.7 ps
   insertion, latest register   508.3 ps
   ss setup WNS      -1.5 ps      ff setup WNS      172.3 ps
   ss hold WNS       30.2 ps      ff hold WNS       7.6 ps
   cells             57945
   cell area         7519.2 um2
   DRC violations    0

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Setup WNS at SS
     - Setup TNS at SS
     - Hold WNS at FF
   * - engine-grt-1
     - global route
     - -239.7 ps
     - -7,024 ps
     - +0.4 ps
   * - engine-route-1
     - global route
     - -29.6 ps
     - -36.2 ps
     - +6.1 ps
   * - engine-route-1
     - detailed route
     - -1.5 ps
     - -1.5 ps
     - +7.6 ps

The one failing path of the flow's own report runs from ``in_hdr[13]`` to a
copy of the slot register (``read_slot_q1[21]``). The sign-off command's slack
check, with its own extraction, passes the same layout in both modes at every
corner:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 1125 s
           note: timed by the project's Liberty views as given, not flat: ina_lane
   figures: period_ns=0.64 setup_slack_ns=0.020104 hold_slack_ns=0.007118

The flow's figure stays in ``signoff/pending`` under the project's own key. The flat skew is an
estimate from the partition views' shortest and longest insertion, not from a
flat extraction, which is not run yet. Hold buffers take 8.64% of the top's
cell area, mostly on the ``in_slice`` paths at FF. The routed netlist is proved
equal to the RTL.
