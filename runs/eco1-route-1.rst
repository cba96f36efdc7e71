eco1-route-1: ECO 1 on release 1.0's routed top
================================================

``make eco1-final`` of commit 3cbb269 and later (the stages did not change
the layout after it), on release 1.0's routed top of commit 92e7c2f's RTL
(``build/ina_engine/6_final.def`` 441e237...). The ECO gives ``SLOT_CMD``
operation 3 the counter clear (the plan, section ECO 1: counter clear).

Changed points
--------------

Synthesis of the patched RTL by 1.0's script gave 29,994 cells against 1.0's
30,355: the synthesizer rebuilds the whole netlist, so no cell name survives,
and the changed points are found by function.
``scripts/eco_cones.py`` compared both netlists at 15,788 points (register
inputs, ports, clock-gate enables and partition inputs) with registers paired
by name: 131 points differed under random values, and of the 15,651 that the
values left equal, SAT found 20 more different.

.. list-table::
   :header-rows: 1
   :widths: 45 15 40

   * - Point
     - Count
     - Kind of change
   * - ``u_occupancy.cnt_pass``, ``cnt_loopback``, ``cnt_absorb``,
       ``cnt_result``
     - 128
     - old next state ANDed with the clear's complement (one gate each)
   * - ``u_regs.command_data``
     - 17
     - load enable, since a write during the copy wait now errs
   * - ``u_regs.phase`` (3 bits)
     - 3
     - no reserved operation, a write during the copy wait errs
   * - ``u_regs.read_data[3]``
     - 1
     - STATUS.CMD_BUSY with the copy wait
   * - ``ahb_hresp``, ``ahb_hreadyout``
     - 2
     - ports decoded from the data phase without a register (review E2)
   * - New registers
     - 6
     - ``clear_toggle``, ``stat_data[131]``, ``copy_wait``,
       ``clear_expected``, ``reset_copies[1:0]``

A first try rebuilt the whole cones of the counters: 747 cells before any
repair, and 925 added with the setup repair, over the cap of 800. Reusing
nets of the routed start that SAT proved equal cut that to 517 cells, but a
counter's carry chain built on 1.0's partial carries ran 213 ps late after
routing, since the joined logic was deeper than either. The tried fix that
kept: each counter bit keeps its routed cone, and an AND gate joins the new
clear in, as the plan's Size row suggests. Found by random values alone, one
such gate on ``phase[2]`` made the routed netlist differ from the patched RTL
(the equivalence checker found them different at ``ahb_hreadyout``); every
gate is now proved by SAT before it is used, and that one is rebuilt as a
cone.

Result
------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - ECO 1
     - Limit
   * - Cells added (frozen check)
     - 322
     - at most 800
   * - Cells removed, filler aside (frozen check)
     - 59
     - at most 800
   * - Cells resized and moved (frozen check)
     - 0 and 0
     - 0 moved
   * - Nets routed again (frozen check)
     - 721
     -
   * - Router violations, wiring and antenna faults
     - 0, 0, 0
     - 0
   * - Setup WNS at SS, whole top
     - +9.6 ps (1.0: +9.9 ps)
     - >= 0
   * - Hold WNS at SS and FF, whole top
     - +28.4 and +6.8 ps (1.0: +28.6 and +7.1 ps)
     - >= 0
   * - Equivalence with the patched RTL (``make eco1-equiv``)
     - equivalent
     -
   * - Scan chains (``make check-scan ECO=1``)
     - 21 of 21 shift; chains 16, 17 and 20 longer by 1, 1 and 4
     -

The 322 added cells are the 128 counter gates, 120 cells of the rebuilt
cones, the 6 registers, and 68 cells of the setup repair on the global
routes. The new cells lie 0.7 um on average from their start
and 12.1 um from the nearest removed gate, since with the counters' gates
only 59 gates were removed.

The changed logic, before and after (``make eco1-changed-paths``):

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Path
     - Release 1.0
     - ECO 1
   * - Worst setup into the changed points, SS
     - +40.0 ps
     - +16.6 ps
   * - Worst hold into the changed points, FF
     - +12.0 ps
     - +10.1 ps
   * - Occupancy read into ``counter_q2``, SS
     - +9.9 ps
     - +9.6 ps

The worst setup path of the changed logic runs from ``cnt_result[0]`` into
``cnt_result[30]``, through 1.0's carry chain and the new AND gate.

Frozen wires
------------

Held only by closing M6 and M7 to the global router, the detailed router
still ripped up neighbours and put the new nets' vias on M6 (67 changes on
M6). Every net that the patch did not touch is therefore held as fixed shapes
while the changed nets are routed on M2 to M5, and nets with wires over a new
cell's pins are left free only where they have no wire above M5. 16 changed
nets that 1.0 wired above M5 are routed again below M6 or removed with their
gates, and lose their upper vias (3 of them also on V6 and M7): they are the
layer exceptions of the frozen check, listed by name. No other wire from M6 up
differs from 1.0's.

What was not done
-----------------

- The picture of the ECO's cells in the spine: a highlight of the new cells
  did not show in the batch picture, so only the whole routed top is drawn
  (``runs/pictures/ina_engine_eco1_routed.png``).
- A run of the floorplan check's new partition-chain rule on a damaged DEF.
