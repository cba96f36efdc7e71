grade-route-1: the 1.75 GHz grade routed at both levels
========================================================

Both levels were built with ``GRADE=1750`` from synthesis to the routed and
filled layout, the top with its ECO stage and flat timing. Each attempt was
judged at placement and global route first, and the settings that it showed
to be needed went into the next one. The last attempt of each level is the
grade's layout.

.. list-table:: Partition attempts
   :header-rows: 1
   :widths: 8 40 13 13 26

   * - Try
     - Change
     - Setup SS
     - Hold FF
     - Finding
   * - 1
     - Grade constraints, ``ctl_`` minimum 60 ps, SLVT in repair
     - +11.1 ps
     - +9.4 ps
     - The outline grew to 104.76 um (rows from synthesis area), so it was
       rerun at 380 rows; four ``ctl_`` ports met logic with no buffer
   * - 2
     - ``ctl_`` port buffers before placement, no clock moves in repair
     - +22.9 ps
     - +8.9 ps
     - Tree one level deeper: insertion 254.2 ps at SS, 26 ps over 1.0
   * - 3
     - Port buffers inserted after the tree
     - +8.7 ps
     - +9.9 ps
     - Insertion 230.9 ps (1.0: 228.3 ps); buffer names with brackets left
       20 port nets without parasitics at sign-off
   * - 4
     - Buffer names without brackets
     - +8.7 ps
     - +9.9 ps
     - The grade's partition

.. list-table:: Top attempts
   :header-rows: 1
   :widths: 8 40 13 13 26

   * - Try
     - Change
     - Setup SS
     - Hold FF
     - Flat timing
   * - 1
     - Grade constraints, SLVT in repair (partition try 1)
     - -6.2 ps
     - +8.8 ps
     - -22.0 ps at ``out_disp[1]``; the die came out 736.56 um wide
   * - 2
     - Spine outputs repaired 30 ps tighter, extra routed rounds (partition
       try 3)
     - +1.7 ps
     - +2.8 ps
     - -5.8 ps at ``out_disp_valid``
   * - 3
     - Spine width fixed at 61.344 um, outputs 45 ps tighter (partition
       try 4)
     - -0.8 ps
     - +7.2 ps
     - -2.5 ps on 180 ``in_slice`` paths
   * - 4
     - Routed repair with a 5 ps setup margin
     - +3.0 ps
     - +4.9 ps
     - 64 of 64 checks pass

The first top came out 2.16 um wider than 1.0 because its spine width follows
the synthesized area, which the grade's period raises by 35 um2. Its
disposition output missed flat by 22 ps: the register that stands for the
mean arrival lies in a partition, and besides the derates the output carried
two hold cells (87 ps at SS) from the ECO's flat hold step.

.. code-block:: text

   ina_engine: figure                       before      after      (top try 4, ECO stage)
   ina_engine: ss setup WNS (ps)             -0.2       3.0
   ina_engine: ff hold WNS (ps)              -4.0       4.9
   ina_engine: DRC violations    0
   flat: 64 passed, 0 pending, 0 failed

.. list-table:: The grade against 1.0
   :header-rows: 1

   * - Figure
     - 1.0 (lane-route-5, engine-route-5)
     - Grade
   * - Partition setup SS, hold FF
     - +19.0 ps, +9.8 ps at 640 ps
     - +8.7 ps, +9.9 ps at 571.4 ps
   * - Top setup SS, hold FF
     - +9.9 ps, +7.0 ps
     - +3.0 ps, +4.9 ps
   * - Flat setup SS, hold FF
     - +9.9 ps, +7.1 ps
     - +3.0 ps, +4.9 ps
   * - Partition cells, cell area
     - 19,541, 3,066 um2
     - 20,595, 3,122 um2
   * - Top cells (routed)
     - 61,627
     - 56,796
   * - SLVT share: partition, top, flat
     - 0%, 0%, 0%
     - 3.76%, 17.27%, 7.22%
   * - Hold buffers: partition, top, flat
     - 4.69%, 5.02%, 4.77%
     - 4.84%, 3.59%, 4.56%
   * - Tap spread, skew flat, insertion (SS)
     - 6.4 ps, 25.6 ps, 512.5 ps
     - 3.3 ps, 26.9 ps, 519.0 ps
   * - Partition insertion SS, FF
     - 228.3 ps, 141.2 ps
     - 230.9 ps, 143.6 ps

The top's cell count and its SLVT and hold-buffer shares first given in this
table (59,262 cells; SLVT 15.41% top and 6.84% flat; hold buffers 6.25% top
and 5.16% flat) were not those of the grade's final layout. The figures above
are ``make check-targets GRADE=1750`` on it, from the release run of 1.1
(``runs/release-1.1.rst``), which rebuilt this record's layout byte for byte.

Worst setup path at SS (flat, the ``in_slice`` class, 1.6 ps): the top pads
the slice input with one buffer and the partition adds three delay cells,
since the partition's minimum input delay of 0 is what the earliest copy
needs (11 ps at FF, make grade-slice-arrival).

.. code-block:: text

   Startpoint: in_slice[3601] (input port clocked by pipe_clk)
   Endpoint: u_lane7/g_pair[0].u_pair.slice_q1[17]$_DFF_P_
                         230.0  730.2 v input external delay
        1    1.5   15.2   31.4  764.1 v input2968/Y (BUFx2_ASAP7_75t_R)
        1    0.8   11.5   30.9  795.0 v hold32248/Y (BUFx2_ASAP7_75t_R)
        1    0.5   25.9   75.8  870.8 v u_lane7/hold2797/Y (HB3xp67_ASAP7_75t_R)
        1    0.4   18.8   55.3  926.1 v u_lane7/hold2798/Y (HB2xp67_ASAP7_75t_R)
        1    0.6   16.0   33.7  959.8 v u_lane7/hold4164/Y (HB1xp67_ASAP7_75t_R)
                   27.2    1.1 1001.3 ^ u_lane7/g_pair[0].u_pair.slice_q1[17]$_DFF_P_/CLK
                                  1.6   slack (MET)

Worst hold path at FF (flat, 4.9 ps), an AHB-Lite input into the register
side:

.. code-block:: text

   Startpoint: ahb_htrans[1]
   Endpoint: u_spine.u_regs.transfer_valid$_DFFE_PP_
        1    0.5    4.7   11.3   70.2 v input18/Y (BUFx2_ASAP7_75t_R)
        1    0.7    6.3   15.5   85.8 v _53872_/Y (AO32x1_ASAP7_75t_R)
                   15.8    0.6   67.9 ^ u_spine.u_regs.transfer_valid$_DFFE_PP_/CLK
                            5.1   81.0   library hold time
                                  4.9   slack (MET)

The worst slack of each class after the grade's routing, listed to 60 ps
(``make grade-gap GAP_LANE=build/1750/ina_lane GAP_TOP=build/1750/ina_engine
GAP_SLACK=60``):

.. code-block:: text

   flat, setup at SS                                 flat, hold at FF
   in_slice        1.6  in_slice[3601] -> u_lane7    other           4.9  ahb_htrans[1]
   out_slice       5.1  u_lane1 out_q[53]            occupancy_read  9.9
   fold_loop      20.5  fwd1_q4[2] -> sum_q[29]      table_write    10.0
   header_copies  32.0  in_hdr[3] -> pass_q1[3]      fold_loop      11.2
                                                     in_slice       13.1
                                                     ctl_spine      37.4  lane_read_q1[4] -> u_lane4

The other classes of grade-gap-1 have more than 60 ps of setup slack.

The drop-in clock rule is not met (``make check-clocks GRADE=1750``, listed in
``signoff/pending``). The partition's tree leaves clock tree synthesis with
7.2 ps of skew and comes out of routing with 22.2 ps, against 14.3 ps in 1.0,
so its latest register, which the top's check reads through the partition's
view, is 8.7 ps later than 1.0's while the mean is 2.6 ps later. A build of
the partition with the tree's skew target at 10 ps instead of 20 ps (into a
separate build folder) gave the same tree and the same figures, since the
tree already met 7.2 ps; the spread comes from routing and extraction. The
``fabric_clk`` registers come out 4 to 9 ps later at SS than in 1.0 from their
own tree, with the spine's cells placed anew.

.. code-block:: text

   arrivals ss: pipe_clk mean 493.794 ps over 6463 pins, checked 496.561 ps over 6463 pins
   arrivals ss: fabric_clk mean 114.073 ps over 855 pins, checked 120.740 ps over 855 pins
   arrivals ss: 719 registers compared, largest difference +10.398 ps at pipe_clk u_lane3/pipe_clk
   arrivals ff: 718 registers compared, largest difference +9.292 ps at pipe_clk u_lane2/pipe_clk
