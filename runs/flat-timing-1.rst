flat-timing-1: the engine timed flat across its partitions
===========================================================

The routed top of engine-route-1 was linked with the routed partition of
lane-route-1, so that each of the eight ``ina_lane`` copies is timed by its own
cells and wires instead of its Liberty view. Each copy reads the partition's
extracted parasitics at its instance (``read_spef -path u_laneN``) and the top
reads its own. Every session loads the kit Liberty of one corner only (SS with
the SS extraction, FF with the FF extraction), propagates the clocks through the
built trees and reads the top's constraints of one mode, with their 5% derates
and the 10% derate on the SRAMs' typical view. You run it with
``make flat-timing``, which starts the four sessions side by side with two
threads each and writes ``build/flat/CORNER_MODE/``. The check fails on negative
slack or a missed target unless ``signoff/pending`` lists its key
(``flat_setup_ss_func`` and the like).

The chain-link exception
------------------------

The functional constraints cut setup at the partitions' ``scan_in`` pins. In
the flat netlist those are pins of a module, where no path ends, and the timer
drops the exception with a warning. The session therefore writes a flat copy of
the constraints at run time (``ina_engine.func.flat.sdc``), with the same
comments, in which the exception names the 64 register pins that those paths
reach (the first scan flop of each chain in each copy). A trial with
``scan_en`` left free showed the difference on the links out of ``u_lane1``:

.. list-table::
   :header-rows: 1

   * - Constraints
     - Setup on the links
     - Hold on the links
   * - The top's own, read flat
     - timed, worst -307.7 ps
     - +621.6 ps
   * - The flat copy
     - cut
     - +621.6 ps

With ``scan_en`` held low, as the functional constraints do, the links carry a
constant in the flat netlist and are not timed in either case. The shift
constraints cut only at ports and through partition pins, which the timer
matches in a flat netlist, so they are read unchanged.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - SS func
     - SS shift
     - FF func
     - FF shift
   * - Setup WNS, whole design
     - -11.2 ps (4 endpoints)
     - +131.0 ps
     - +156.5 ps
     - +385.6 ps
   * - Hold WNS, whole design
     - +20.3 ps
     - +31.6 ps
     - -9.6 ps (3 endpoints)
     - +10.2 ps
   * - Setup, spine into partitions / out of them
     - +14.9 / +53.3 ps
     - +4312.4 / +146.1 ps
     - +206.0 / +226.9 ps
     - +4639.9 / +562.8 ps
   * - Hold, spine into partitions / out of them
     - +88.2 / +63.2 ps
     - +138.3 / +5188.4 ps
     - +30.3 / +18.8 ps
     - +52.2 / +5077.6 ps
   * - Chain links between partitions (48), setup / hold
     - not timed
     - +4312.4 / +5188.4 ps
     - not timed
     - +4639.9 / +5077.6 ps
   * - Clock gate enables (9), setup / hold
     - +159.5 / +240.8 ps
     - +9519.5 / +240.8 ps
     - +382.3 / +125.4 ps
     - +9742.3 / +125.4 ps
   * - Skew of ``pipe_clk``, 46,899 registers
     - 29.7 ps
     - 29.7 ps
     - 32.1 ps
     - 32.1 ps
   * - Insertion of ``pipe_clk``
     - 520.3 ps
     - 520.3 ps
     - 328.6 ps
     - 328.6 ps
   * - Endpoints without a constraint
     - 0
     - 0
     - 0
     - 0
   * - Wall time, peak memory
     - 60 s, 1.65 GB
     - 53 s, 1.77 GB
     - 60 s, 1.65 GB
     - 53 s, 1.77 GB

The partitions hold no clock gate of their own, so the nine gates are those of
the spine's branches. ``fabric_clk`` has 3.3 ps of skew and 125.8 ps of
insertion at SS. Skew is taken between arrivals midway between early and late,
as in the tree's own report. With the derates in, the earliest early and latest
late arrivals of ``pipe_clk`` are 419.1 and 520.3 ps at SS.

Against each level's own report
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Top's own report
     - Partition's own report
     - Flat
   * - Setup WNS at SS
     - -1.5 ps
     - +8.8 ps, +11.0 ps between registers
     - -11.2 ps, +11.0 ps between partition registers
   * - Hold WNS at FF
     - +7.6 ps
     - +10.2 ps
     - -9.6 ps, +10.2 ps between partition registers
   * - Skew at SS
     - 21.4 ps over its registers, about 36 ps flat (estimated)
     - 15.0 ps
     - 29.7 ps
   * - Insertion at SS
     - 508.3 ps
     - 239.1 ps from its pin
     - 520.3 ps

Inside the partitions the flat figures equal the partition's own, so the
partition's views time its copies as its layout does. Both flat misses are port
paths of the spine. The setup miss runs from ``in_hdr[13]`` to the slot register
copy ``read_slot_q1[21]``, the path that reads -1.5 ps in the top's own report,
and three more ``in_hdr`` paths follow it. The hold miss runs from the
disposition registers to ``out_disp_valid`` and ``out_disp[1:0]``.

.. code-block:: text

   Startpoint: in_hdr[13] (input port clocked by pipe_clk)
   Endpoint: u_spine.u_occupancy.read_slot_q1[21]$_DFF_P_
     509.0 ^ u_lane5/g_pair[7].u_pair.slice_q3[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     260.0  769.0 v input external delay
                             -11.2   slack (VIOLATED)

The cause is the reference of the port budgets, which count from the mean clock
arrival at the registers. In the flat design the partitions' 40,448 registers
join that mean, and the register nearest it now sits in a partition. The mean
moves later by 8.3 ps at SS (463.1 to 471.4 ps) and by 14.0 ps at FF (281.5 to
295.5 ps). Input budgets then start later and output budgets end later, so the
header inputs lose about 10 ps of setup at SS and the disposition outputs about
17 ps of hold at FF. The register interface on ``fabric_clk``, which has no
register in the partitions, reads the same +7.6 ps of hold at FF in both
reports. Whether the specification's budgets count from the mean over the
whole engine or over the spine's registers is still to be settled. Until the
paths are mended or the rows below are listed in ``signoff/pending``, the check
fails:

.. code-block:: text

   flat_setup_ss_func  setup WNS -11.2 ps, TNS -21.9 ps, 4 failing endpoints, worst in_hdr[13] to u_spine.u_occupancy.read_slot_q1[21]$_DFF_P_/SI
   flat_hold_ff_func  hold WNS -9.6 ps, TNS -14.6 ps, 3 failing endpoints, worst u_spine.u_occupancy.out_disp_valid$_DFF_P_/QN to out_disp_valid
   flat: 62 passed, 0 pending, 2 failed

Not checked
-----------

The spine's scan chains were not stitched in this layout, so ``scan_in[16]`` to
``scan_in[20]`` drive nothing, like ``ahb_htrans[0]``, which the register block
does not read. These six inputs are listed apart from the endpoints without a
constraint. In shift mode 8,408 endpoints (the ``out_slice`` ports, the
partitions' first slice registers and the spine's registers that take the
header) are cut by the shift constraints, and in functional mode 16 chain inputs are cut by the
constraints on ``scan_in``. 248 drivers have no parasitics because their outputs
drive nothing: 224 unused carry outputs of full adders and three hold buffers
in each copy (``hold1496`` to ``hold1498``). The TT corner, crosstalk and the
sign-off command's own timing were not run.

The check was shown to fail on a bad input: with the partition's SS parasitics
cut short, both SS sessions stopped with a syntax error and ``make flat-timing``
failed; a missing netlist, and a summary line in an unknown form, failed it
too.
