grade-gap-1: release 1.0 timed at 571.4 ps
============================================

Release 1.0's routed layouts (lane-route-5, engine-route-5, rebuilt from
commit 3a11e35) were timed against the 1.75 GHz grade's constraints without
any change to the layout: the partition alone, the top alone with the
partition's timing views, and flat with all eight partitions, setup at SS and
hold at FF. Every failing endpoint was sorted into a path class by its start
and end (``make grade-gap``, ``scripts/grade_gap.tcl``). Hold passes at FF on
every level, so the gap is setup only.

.. list-table:: Worst setup slack at SS, 571.4 ps, by class
   :header-rows: 1

   * - Class
     - Partition
     - Top
     - Flat
     - Failing endpoints (flat)
   * - Fold loop (``sum_q`` to ``sum_q``)
     - -49.6 ps
     -
     - -49.6 ps
     - 3,928
   * - ``ctl_`` into the partition
     - -47.0 ps
     - -45.1 ps (spine side)
     - -45.1 ps
     - 33
   * - Occupancy read (``read_slot_q1`` to ``counter_q2``)
     -
     - -58.7 ps
     - -58.7 ps
     - 11
   * - Slot command (``u_cmd_receive`` to the table)
     -
     - -58.6 ps
     - -58.6 ps
     - 139
   * - Lane output to ``out_slice``
     - passes
     - -58.3 ps
     - -54.3 ps
     - 1,018
   * - Header into the ``ctl_`` copies
     -
     - -37.7 ps
     - -42.5 ps
     - 38
   * - ``in_slice`` into the partitions
     - -17.1 ps
     - -33.5 ps
     - -38.3 ps
     - 1,933
   * - Table write (``*_q2`` to ``entry``)
     -
     - -29.4 ps
     - -29.4 ps
     - 2,190
   * - Disposition output
     -
     - -2.4 ps
     - -29.4 ps
     - 3
   * - Pipe reset to the status data
     -
     - -13.6 ps
     - -13.6 ps
     - 4
   * - Others in the occupancy table
     -
     - -44.3 ps
     - -44.3 ps
     - 15

The plan's table is borne out on the classes that it names, each about
68.6 ps below its 1.0 slack. The fold loop's worst path is launched 43 ps
after its capturing flop is clocked, as the plan says:

.. code-block:: text

   253.5 ^ g_pair[2].u_pair.sum_q[45]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
   362.1 v g_pair[2].u_pair.sum_q[45]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
   689.2 ^ _19910_/CON (FAx1_ASAP7_75t_L)
   801.3 v g_pair[2].u_pair.sum_q[57]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
   781.8 ^ g_pair[2].u_pair.sum_q[57]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
   -49.6   slack (VIOLATED)

Four classes are not in the plan's table. The table write from the second
pipe stage into the 128 entries (2,190 endpoints, -29.4 ps) and the other
occupancy paths follow the same decode fan-out as the read. The ``in_slice``
class misses because the top pads every slice input for hold with three
``BUFx2`` cells (about 93 ps at SS, 38 ps at FF): at FF the partitions'
registers are clocked later than the top's mean arrival, to which the input
budget counts. The disposition output misses flat only, and the pipe reset's
synchronizer output fans out to the status data.

The ``ctl_`` arrivals that the partition's budgets are derived from were
measured flat on the same layouts (``make grade-ctl-arrival``), against each
copy's mean register clock arrival:

.. code-block:: text

   partition   pins      data_ps clock_mean_ps  budget_ps  pin          (FF, earliest)
   u_lane2      26        336.2        266.8       69.4  u_lane2/ctl_slot[3]
   u_lane3      26        336.7        266.7       70.0  u_lane3/ctl_slot[0]
   u_lane4      26        334.5        270.5       64.0  u_lane4/ctl_read
   u_lane5      26        331.4        270.4       61.1  u_lane5/ctl_slot[3]
   u_lane0, 1, 6, 7                           103.0 to 114.7
   partition   pins      data_ps clock_mean_ps  budget_ps  pin          (SS, latest)
   u_lane7      26        870.3        502.6      367.7  u_lane7/ctl_slot[2]

So the partition's minimum ``ctl_`` input delay becomes 60 ps and the maximum
stays 380 ps. The nearest copies are ``u_lane4`` and ``u_lane5`` by arrival,
and ``u_lane2`` and ``u_lane3`` follow within 9 ps.
