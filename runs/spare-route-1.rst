spare-route-1: both levels of release 1.3 routed
================================================

``make lane-final lane-views top-route top-gds top-views SPARE=1`` built
release 1.3 from synthesis in ``build/spare``: the partition from 1.0's RTL,
the top from ECO 1's patched copy, both with spare clusters (spare-place-1)
and the arrival match after routing (spare-clock-1). Both levels routed with
no router violation, and both GDS files were written. The drop-in check
(``make check-dropin SPARE=1``) found the partition's and the top's abstract
equal to 1.0's, 8,357 top pins and the die of 734.4 x 124.74 um, and the
frozen check of ``ina_lane_spare`` passes on pins, pin order and outline.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Figure
     - ``ina_lane`` 1.0
     - ``ina_lane`` 1.3
     - ``ina_engine`` 1.0
     - ``ina_engine`` 1.3
   * - Synthesized cells
     - 15,958
     - 15,958
     - 30,355
     - 30,331
   * - Routed cells, cell area
     - 19,541, 3,066.3 um2
     - 19,842, 3,103.4 um2
     - 61,627, 7,868.3 um2
     - 62,137, 7,858.3 um2
   * - Setup WNS at SS
     - +19.0 ps
     - +8.6 ps
     - +9.9 ps
     - +13.9 ps
   * - Hold WNS at FF
     - +9.8 ps
     - +9.7 ps
     - +7.1 ps
     - +7.5 ps
   * - Signal wire
     - 138,115 um
     - 137,975 um
     - 439,030 um
     - 425,227 um
   * - Clock insertion at SS
     - 228.3 ps
     - 228.0 ps
     - 505.8 ps (latest)
     - 506.9 ps (latest)
   * - Tap spread at SS, skew of the top's registers
     -
     -
     - 6.4 ps, 21.8 ps
     - 5.1 ps, 23.0 ps

The worst paths beside 1.0's (``reports/6_final_ss_setup.rpt`` and
``6_final_ff_hold.rpt`` of each build):

.. code-block:: text

   ina_lane 1.0    setup  19.00  g_pair[2].u_pair.sum_q[45] -> g_pair[2].u_pair.sum_q[57]
   ina_lane 1.3    setup   8.60  ctl_write -> g_pair[1].u_pair.write_q4
   ina_lane 1.0    hold    9.77  g_pair[7].u_pair.slice_q4[0] -> g_pair[7].u_pair.mem_q[1]
   ina_lane 1.3    hold    9.71  g_pair[7].u_pair.slice_q4[11] -> g_pair[7].u_pair.slice_q5[11]
   ina_engine 1.0  setup   9.93  u_spine.u_occupancy.read_slot_q1[20] -> u_spine.u_occupancy.counter_q2[7]
   ina_engine 1.3  setup  13.89  in_hdr[17] -> u_spine.u_occupancy.read_slot_q1[4]
   ina_engine 1.0  hold    7.08  ahb_hready -> u_spine.u_regs.transfer_valid
   ina_engine 1.3  hold    7.47  ahb_hready -> u_spine.u_regs.transfer_in_reset

The partition's worst setup path is now a ``ctl_`` input, 10.4 ps closer to
its budget than 1.0's worst path. Leaves of at most 25 registers and the
arrival match move the registers' arrivals, and the input budget counts from
the mean. It passes. At the top, the ``read_slot_q1`` registers that the
``in_hdr`` inputs feed sit on a leaf about 15 ps earlier than in 1.0
(spare-clock-1), which moves the top's worst setup path from their outputs
to their inputs.

Flat timing of release 1.3 (``make flat-timing SPARE=1``, both routed
netlists and their parasitics, SS and FF in both modes) passed 64 of 64. The top's clock tree report
passed every target at SS and FF. The project's scan shift (``make check-scan
SPARE=1``) shifted all 21 chains of the top and the partition's eight of 635
flops, and the four-state check of the patched RTL (``make check-x SPARE=1``)
found no control output unknown after reset. The equivalence runs and the
idle power are in spare-signoff-1.
