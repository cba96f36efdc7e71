Appleby-INA integration notes
=============================

These notes are for the pipe integrator who places ``ina_engine`` between its
neighbouring stages. The ports and their behaviour are given in the interface
specification (:doc:`interface`), and the floorplan and budgets in the plan
(:doc:`plan`).

Outline and pins
----------------

The block is 877.392 x 106.920 um (run engine-place-4). Slice inputs
``in_slice`` enter on the south edge and ``out_slice`` leaves on the north
edge, on M5, each bit directly below or above the partition pin that it feeds,
so each partition takes its 512 bits straight across. The header, ready, AHB,
reset, scan and clock pins sit on the spine's south edge, and the disposition
pins on the spine's north edge. The block routes signals on M2 to M7 and
carries its supply on M8 and M9.

The outline is about 8.2 to 1, not the 6 to 1 that the neighbouring stages
planned for, because the partitions came out 85 um tall at their 63% starting
utilization. Tell the neighbouring stages' owners before they fix their own
pin positions.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Port
     - Connect to
   * - ``pipe_clk``
     - The pipe clock, 1.5625 GHz. The block's tree starts at this pin
   * - ``fabric_clk``
     - The AHB-Lite clock, 500 MHz, asynchronous to ``pipe_clk``
   * - ``pipe_rst_n``, ``fabric_rst_n``
     - Active-low resets. Each may be asserted at any time and released
       asynchronously: the block synchronizes the release itself

Drive ``ahb_hready`` from the interconnect, which holds it high during
reset, as AHB-Lite requires. The address phase is captured in registers
without reset, so ``ahb_hready`` must never be looped straight back from
``ahb_hreadyout`` while the bus is in reset.

Traffic while disabled
----------------------

While ``CTRL.ENABLE`` is clear, or while the engine drains after it was
cleared, ``in_hdr_ready`` is low and the engine takes no pass. Steer the pipe's
traffic around the engine in that state. Aggregation holds a pipe for only part
of the day, and the disabled state is the low-power state: every partition
clock is stopped.

Test
----

Tie ``scan_en`` and ``scan_mode`` low in functional mode. In shift mode both
are high, and the 21 chains of ``scan_in`` and ``scan_out`` shift at 100 MHz.
Chains 0 to 7 pass through ``u_lane0`` to ``u_lane3`` and chains 8 to 15
through ``u_lane4`` to ``u_lane7``, 2,524 flops each. Chains 16 to 19 hold the
spine's pipe-domain flops (1,612 or 1,613 each) and chain 20 its 852
register-domain flops, which shift on ``fabric_clk`` (run engine-route-4).
Each chain inverts its data an even or odd number of times, as
``make check-scan`` reports for each chain.

Views
-----

``make lane-final`` routes the partition and writes its GDS
(``build/ina_lane/6_final.gds``), its abstract (``build/ina_lane/views/ina_lane.lef``)
and its timing views at SS, TT and FF (``ina_lane_ss.lib``, ``ina_lane_tt.lib``,
``ina_lane_ff.lib``), each written in a session of its own from constraints
without a driving cell and with the partition's clock insertion in its arcs.
Before the partition is routed, ``make place`` writes the same views from the
placed partition without a clock tree, as estimates.

``make top-gds`` writes the top's GDS (``build/ina_engine/6_final.gds``) with
the routed partitions inside, and ``make top-views`` its abstract
(``build/ina_engine/views/ina_engine.lef``), its timing views at SS, TT and FF
(``ina_engine_ss.lib`` and so on) and each corner's parasitics, written the same
way from the routed top. The routed netlist is ``build/ina_engine/6_final.v``
with ``build/ina_lane/6_final.v`` for the partitions, and the constraints are
``constraints/ina_engine.func.sdc`` and ``constraints/ina_engine.shift.sdc``.
The SRAMs inside the partitions have only a typical timing view, so every
figure of a path through them is an estimate.
