engine-ir-2: supply grid rebuilt around the partitions' landings
================================================================

The second grid (engine-route-4) read 3.03% on VDD and 5.85% on VSS against
the top's 2.2% (engine-signoff-2), and the partition's own run fed it over
the whole length of its M5 pins, which the top never does. This record
covers the cause, the grid that replaced it, the trials that judged it, and
the figures of the sign-off runs on the built layouts.

Where the drop came from
------------------------

The top's drop analysis puts each partition's current at the middle of each
of its M5 supply pins. From there the current runs along the pin, 0.12 um of
M5 at 3.86 ohm/um, to the nearest M6 strap of its net. A partition's 36 pins
a rail carry 1.94 mA each, so every micron between the middle and the
landing costs about 7.5 mV. On the old grid VDD landed 1.9 um from the
middle and VSS 3.5 um, which accounts for most of the 21.2 and 40.9 mV, and
for VSS reading twice VDD. The old pads, every 21.6 um against M9 straps
every 10.8 um a net, also gave the two nets different numbers of straps a pad.

The new grid (plan, section Power) puts the M6 and M8 straps in VSS and VDD
pairs every 10.8 um with one pair across the partitions' mid-height, so each
net lands 0.36 um from the middle; makes M7 dense over the partitions; and
moves the pads to 27 um in three rows, so every pad covers two straps of its
net. The partition's feed points are the top's 324 landings a rail, and
``scripts/power_sources.py`` derives them and the pads' points from the
built grid.

Trials on the placed top
------------------------

Each grid was built by the grid script on a copy of the placed top (5_place
of engine-route-5) and judged with the same drop analysis as the sign-off
command's script (``analyze_power_grid`` with the kit's layer resistances that
the command sets, sources on the pads' points), with each partition at its
run's 48.85 mW and the top's cells sharing 33.8 mW by area. The top's own
cells are split into the spine and the rest (strips and channels).

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
     - Partition landings, VDD and VSS
     - Spine cells, VDD and VSS
     - Other top cells, VDD and VSS
   * - engine-route-4 on the old outline (sign-off run engine-signoff-2)
     - 3.03%
     - 5.85%
     - 21.2 and 40.9 mV
     -
     -
   * - New grid, pairs 1.5 um south of the mid-height
     - 2.04%
     - 2.48%
     - 12.8 and 17.4 mV
     - 6.7 and 4.5 mV
     - 14.3 and 6.9 mV
   * - New grid, as built
     - 1.93%
     - 1.20%
     - 7.2 and 8.4 mV
     - 5.8 and 4.5 mV (0.82% and 0.65%)
     - 13.5 and 5.9 mV

Moving the pairs 1.5 um off the middle (VDD landing 1.14 um from it, VSS
1.86 um) raised the partitions' drop by 5.6 and 9.0 mV, as the landing
distance predicts. The spine's cells stay under the 1.4% kept for the grid
above them. The worst of the top's own cells are twelve port buffers in the
north strip at the west end (``output7745`` at 5.1, 114.5 um, 1.93%), beyond
the last pad column, still under 2.2%.

The partition under the top's feed
----------------------------------

With its sources at the 324 landings a rail, the partition reads 0.50%
(3.47 mV) against its 0.8% (lane-signoff-2), so its own grid needs no
change. The drop of an M5
strap between two landings is about 1.1 mV at the 10.8 um pitch.

Sign-off on the built layouts
-----------------------------

The top's whole sign-off run on engine-route-5 (engine-signoff-3) reads
1.10% on VDD (7.67 mV) and 1.39% on VSS (9.75 mV) against 2.2%, and the
partition's (lane-signoff-2) 0.50% against 0.8%. From the sign-off run's own
voltages, the partition landings reach 7.10 and 8.21 mV, the spine's cells
5.66 and 4.97 mV (0.81% and 0.71%), and the worst of the top's other cells
is a partition clock driver in its channel (9.75 mV on VSS).

.. list-table::
   :header-rows: 1

   * - Sign-off run
     - VDD
     - VSS
   * - engine-signoff-2 (old outline and grid)
     - 3.03% (21.2 mV)
     - 5.85% (40.9 mV)
   * - engine-signoff-3 (this grid)
     - 1.10% (7.67 mV)
     - 1.39% (9.75 mV)

The trials read higher than the sign-off run on the top's own cells, since
they spread the top's power by area: twelve port buffers in the north-west
corner of the strip read 1.93% in the trial and are not among the worst in
the sign-off run, whose power comes from the workload's activity.

What was not checked
--------------------

The trials used the drop analysis with the power spread by area over the
top's cells rather than the sign-off run's power of each instance; only the
sign-off run's own figure counts. Current density is not judged by the
sign-off command, and was not checked here.
