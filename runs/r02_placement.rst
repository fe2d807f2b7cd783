r02: placement of the trial netlist
===================================

The trial netlist of r01 was placed on the designed floorplan (``make detail_place``, 40 s on 8 threads at commit 89c8981).
Scan flops are swapped in after the floorplan, and the eight chains are stitched by location after the first global placement.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Utilization
   * - global placement, no repair
     - -2.8
     - -3.0
     - 54%
   * - repair and detailed placement
     - +22.9
     - 0
     - 54.0%

The first netlist of the day (51,681 cells, medium effort) reached -44.05 ps at global placement, on blend-and-SATD (``u_blend_satd/s1_blend``) and the lane adder trees, and +26.95 ps after repair.
The worst paths after repair now run through the lanes' first adder level (``g_lane[1].u_evaluator/s2_tile_a``), the blend stage and the split ranking compare, with 23 to 35 ps to spare, so no RTL change was needed to meet the -44 ps bound for this stage.
A trial global route showed no overflow, with the tightest spots over the pin edges of u_pred_a1 and u_pred_b1 at 117%.

Checks on this run:

- scripts/check_floorplan.tcl passed (utilization, halos, pin sides and layers, chain twins, macro positions and orientations, reserved M7 tracks, eight chains with chain 0 on clk_cfg alone). It failed as intended on a copy with u_pred_a1 moved by 5 um and one AXI pin on the west edge.
- The placed netlist with scan flops proved equivalent to the RTL.
- ``signoff run --early`` on the placed DEF passed lock, sdc, constrained, exceptions and the tap rule in both modes.

Not checked at this stage: the clock tree, routing, IR drop and hold.

.. image:: placed_r02.png
