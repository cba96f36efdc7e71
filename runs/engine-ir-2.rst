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
(3.47 mV) against its 0.8% (``signoff run signoff/ina_lane.toml --only ir``,
then lane-signoff-2), so its own grid needs no change. The drop of an M5
strap between two landings is about 1.1 mV at the 10.8 um pitch.

Sign-off on the built layouts
-----------------------------

See engine-signoff-3 for the top's ir check on engine-route-5.

What was not checked
--------------------

The trials used the drop analysis with the power spread by area over the
top's cells rather than the sign-off run's power of each instance; only the
sign-off run's own figure counts. Current density is not judged by the
sign-off command, and was not checked here.
