lane-place-2: partition placed with setup repair
================================================

The first placement of ``ina_lane`` (lane-place-1) had no setup repair and
missed by 108 ps, all on paths from the ``ctl_`` inputs. Each control bit
arrives 380 ps after the clock (the budget of a spine register 430 um away)
and must fan out to eight fold pairs across the 94 um partition before the
scan flop's 70 ps setup time. The placer alone gave those nets single small
drivers.

One setup repair pass after global placement buffers the control nets. The
fold loop is now the worst path, inside the partition:

.. code-block:: text

   placed cells      17114
   cell area         2861.6 um2
   utilization       64.8 %
   setup WNS         24.8 ps
   setup TNS         0.0 ps
   hold WNS          -8.7 ps
   route overflow    0
   cells of flavor R   80.9 %
   cells of flavor L   19.1 %

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS
     - Setup TNS
     - Overflow
   * - lane-place-1
     - -108 ps
     - not recorded
     - 0
   * - lane-place-2
     - +24.8 ps
     - 0
     - 0

The global route of the placed partition ends with no overflow on M2 to M5
(the first routes were 1,599 tracks short, cleared in 21 extra iterations).
The tightest spot is 107% at the pin edge of one SRAM. Hold is on ideal clocks
and is repaired after the clock tree. No SLVT cell is used, and LVT is 19.1%
of the cells.
