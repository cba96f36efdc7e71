engine-ir-1: static drop of the top, first whole sign-off run
=============================================================

The first whole sign-off run of the top (engine-route-2, with the partition
of lane-route-4 at its own run's 48.4 mW) read 0.422 W and missed the top's
2.2% drop by far. The supply was fed at one row of 16 um pads a rail, one pad
on each 1.6 um M9 strap.

.. code-block:: text

   FAIL  ir    0 of 2 items passed
       fail drop/VDD: 14.873 % (at most 2.2), 104 mV at output7781 (0.513, 98.82)
       fail drop/VSS: 24.26 % (at most 2.2), 170 mV at u_lane1 (120.067, 53.779)

Where the drop comes from
-------------------------

The sign-off command's own drop script was run again on a copy of its
database, with the VSS net fed on every shape of one layer instead of at the
pads. The last column comes from the same analysis in the router on the
placed top, whose cells carry the sign-off run's powers by name.

.. list-table::
   :header-rows: 1

   * - VSS fed at
     - Worst drop
     - Worst in the partitions
     - Worst in the top's cells
   * - The pads (sign-off run)
     - 24.3%
     - 170 mV
     -
   * - Every M9 strap
     - 6.8%
     - 47.5 mV
     - 36.7 mV
   * - Every M7 strap
     - 3.9%
     - 27.3 mV
     - 17.7 mV
   * - Every M6 strap
     - 2.1%
     - 14.6 mV
     - 5.4 mV

Most of the drop lies between the pads and M8, since one pad a strap leaves
up to 80 um of 1.6 um M9 between a pad and a cell, at 0.4 ohm a square. Even
with every M6 strap held at ground, each partition's 69 mA reaches its M5
pins with 14.6 mV (2.1%) of drop, which leaves the top almost nothing of its
2.2%.

Grid trials on the placed top
-----------------------------

.. list-table::
   :header-rows: 1

   * - Grid
     - VSS drop
   * - As built (M8 1.6 um at 21.6 um, M9 1.6 um at 43.2 um, one pad row)
     - 17.9%
   * - M8 and M9 2.0 um at 10.8 um
     - 11.2%
   * - and M7 at 10.8 um
     - 10.5%
   * - and M6 0.576 um at 5.4 um
     - 10.2%
   * - and a second pad row
     - 7.0% (top cells 0.7%, partitions 7.0%)

The next top (engine-route-3) takes the M8 and M9 change and the two pad rows,
which touch no signal layer. The denser M6 and M7 gained little for the
routing they would take from the top's buses and H-tree, and were not built.
The drop is listed in ``signoff/pending`` with the figure of the run that
follows.

Second grid
-----------

The whole run of engine-route-4 (engine-signoff-2) read 3.03% on VDD and 5.85%
on VSS, both at ``u_lane7``; the top's own cells stay under 11 mV. The drop
script of that run, repeated on the same layout, gives the same 5.85%, and its
currents show where the partitions' supply goes. Inside the area of
``u_lane7`` the VSS current of about 72 mA rises from the partition's M5 pins
through 396 via stacks to the top's M6 straps, and on through only 50 M6-to-M7
crossings, which carry up to 5.9 mA each. Trials in the router's analysis with
M7 at 10.8 um and M6 at 5.4 um gained under 1%, and a third pad row 0.1%, so
the next grid needs M6 and M7 over the partitions several times denser, judged
by the command's own drop script before it is built. A partition abstract
without its M1 and M2 rails gave the same 5.85%, so the rails in the abstract
play no part.
