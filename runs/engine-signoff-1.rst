engine-signoff-1: first whole sign-off run of the top
=====================================================

The sign-off command ran whole on the top of engine-route-2, with the
partition of lane-route-4 and its passing run behind it. Seven checks failed
or did not finish:

.. code-block:: text

   FAIL  structure    4 of 6 items passed
       fail latch: 5 latches not listed under [[allow]] what = "latch": scan_lockup_16, ... scan_lockup_20
       fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": ahb_htrans[0]
   FAIL  electrical   12 of 13 items passed
       fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[20]
   FAIL  slack        36 of 39 items passed
       fail hold/shift/SS: -0.0359 ns (at least 0), scan_in[20] to u_spine.u_regs.transfer_address[1]$_DFFE_PP_/SI
       fail hold/shift/TT: -0.028001 ns (at least 0), scan_in[20] to u_spine.u_regs.transfer_address[1]$_DFFE_PP_/SI
       fail hold/shift/FF: -0.024576 ns (at least 0), scan_in[20] to u_spine.u_regs.transfer_address[1]$_DFFE_PP_/SI
   FAIL  ir           0 of 2 items passed
       fail drop/VDD: 14.873 % (at most 2.2), 104 mV at output7781 (0.513, 98.82)
       fail drop/VSS: 24.26 % (at most 2.2), 170 mV at u_lane1 (120.067, 53.779)

Lock, size, design, bench, coverage, crossings, equiv, rtl, gatesim,
placement, grid, mutants, macros, lvs, parasitics, corners, power (each
partition at its own run's 48.44 mW), routing and drc passed. The run was
stopped after 90 minutes while its constraint audit (checks clocks, sdc,
constrained and exceptions) was still working through the top's 4,200 ports
at SS, so those checks, levels and record have no result from it.

.. list-table::
   :header-rows: 1

   * - Failure
     - Cause
     - Fix
   * - structure, latches
     - The spine's chains end in lock-up latches, as the partition's do
     - Listed under ``[[allow]]`` with their reason
   * - structure, unread input
     - HTRANS[0] tells SEQ from NONSEQ, which the register slave treats alike
     - Listed under ``[[allow]]`` with its reason
   * - electrical and slack
     - Repair removed the stitched input buffer of ``scan_in[20]``, whose
       paths the functional constraints cut, so no repair padded its hold
     - Input buffers kept, hold kept on the spine's chains (engine-route-4)
   * - ir
     - One pad a strap on 1.6 um M9 and M8 straps
     - Wider and denser M8 and M9, two pad rows (engine-ir-1, engine-route-4)
