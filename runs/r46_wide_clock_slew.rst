Run r46: the wide derivative's clock-path slew on sign-off's extraction
=======================================================================

Run r46 rebuilds the wide derivative's layout of release 1.6 in the working checkout, times two of its clock pins against the SDC's clock-path slew limit on sign-off's own extraction, mends the clock tree stage (commit 5fd546c) and signs off the new layout with the record (commit b4eda22).
Every layout step ran on 8 threads, from the same synthesis and placement as release 1.6.

The layout of release 1.6
-------------------------

``make GRADE=wide final`` at commit 2a1d0e1 rebuilt the layout, and ``signoff run signoff/gpm_refine_wide.toml --only timing`` on it gave the figures of release 1.6's record to the last digit (setup_slack_ns 0.022368, hold_slack_ns 0.006657, timed_endpoints 50792).
That run passed its electrical check (13 of 13 items), whose slew report lists no clock pin.

Timed in the layout tool with each extraction and the functional SDC at SS, the clock pins of two SRAM clock gates read:

.. list-table:: Slew at SS, rising, on the same layout
   :header-rows: 1

   * - Clock pin
     - Flow's SPEF (final stage)
     - Sign-off's SPEF (its parasitics check)
     - SDC clock-path limit
   * - u_source/u_macro_clock_gate/u_cell/CLK
     - 58.2 ps
     - 60.8 ps
     - 60 ps
   * - u_pred_a/u_macro_clock_gate/u_cell/CLK
     - 58.3 ps
     - 60.7 ps
     - 60 ps

The clock report read the flow's SPEF and passed at 58.3 ps.
Pointed at sign-off's extraction of the same layout (``CLOCK_RUN``, commit 5fd546c) it fails:

::

    slew func  ss      60.8 ps  at u_source/u_macro_clock_gate/u_cell/CLK  (limit 60, 2 of 10891 pins over)
    slew shift ss      60.8 ps  at u_source/u_macro_clock_gate/u_cell/CLK  (limit 60, 2 of 10891 pins over)
    clock_report: FAIL: clock slew 60.8 ps at u_source/u_macro_clock_gate/u_cell/CLK in func at ss is over 60 ps (2 pins over)
    clock_report: FAIL: clock slew 60.8 ps at u_source/u_macro_clock_gate/u_cell/CLK in shift at ss is over 60 ps (2 pins over)

Both extractions use the kit's rules and its via resistances (the flow sets them from the kit's RC file in every stage); the layout tool's extraction without the via resistances reads 62.6 ps at u_source's gate.
The two extractions differ at these pins by about 2.5 ps of slew, and the clock report now reads sign-off's.

The cause
---------

The derivative clocks each SRAM clock gate from two tree levels above the leaf of its nearest register (SRAM_CLOCK_LEAD 2, run r42).
Three of the four gates came to one level-2 net, clknet_2_0_0, whose loads lie far apart:

.. list-table:: clknet_2_0_0 in the layout of release 1.6
   :header-rows: 1

   * - Pin
     - Cell
     - Place (um)
   * - driver clkbuf_2_0_0
     - BUFx24 (BUFx12f from the tree builder)
     - 106.2, 103.4
   * - three level-3 buffers
     - BUFx16f
     - 59.5, 107.2; 100.9, 109.1; 144.3, 105.3
   * - u_pred_a's gate
     - ICGx2
     - 38.2, 86.4
   * - u_source's gate
     - ICGx2
     - 43.0, 134.2
   * - u_weight's gate
     - ICGx2
     - 184.1, 138.5

The global-route stage flagged the net and could only give its driver the largest buffer:

::

    clock slew: clknet_2_0_0_clk_core_tree31363 81.5 ps at ss (aim 51.0), clkbuf_2_0_0_clk_core_tree31363 BUFx12f_ASAP7_75t_L to BUFx24_ASAP7_75t_L, 69.0 ps

The mend
--------

Where the lead is more than one level, flow/cts.tcl now feeds the gate (or an ungated macro's leaf) through a copy of the parent net's driver, placed beside that driver on its input net.
The parent keeps the loads that the tree builder gave it, and the macro's clock passes as many stages as before.
The grades and the square derivative have a lead of one level, and the branch does not run for them.
The clock report also fails now when a driver of the trees has no parasitics in the SPEF; on a copy of sign-off's SPEF without clknet_2_0_0 it read "2 of the trees' 597 drivers have no parasitics in the SPEF" and failed.

``make GRADE=wide final`` rebuilt the derivative from its clock tree stage, and ``make GRADE=wide signoff-grade SIGNOFF_FLAGS=--record`` signed it off: SIGNOFF PASS, 29 checks passed, and every own measurement passed.
The global-route stage reported no clock net over its aim.

.. list-table:: The wide derivative before and after the mend
   :header-rows: 1

   * - Figure
     - Release 1.6
     - r46
   * - worst clock-tree slew at SS, sign-off's extraction (clock report)
     - 60.8 ps, 2 pins over 60 ps
     - 47.2 ps at u_weight's gate
   * - clk_core insertion, skew at SS (clock report, sign-off's extraction)
     - 333.5, 56.4 ps
     - 334.4, 60.8 ps
   * - earliest clock pin at SS
     - 277.0 ps, u_pred_b's macro
     - 273.6 ps, u_pred_b's macro
   * - south chain registers against north
     - -10.6 to -12.6 ps
     - -12.0 to -14.0 ps
   * - sign-off setup slack at SS; hold slack at FF
     - +22.4; +6.7 ps
     - +19.3; +7.1 ps
   * - cells added by the flow, spares aside; placed cells
     - 6,934; 55,268
     - 6,544; 55,151
   * - hold cells; of which into SRAM inputs
     - 1,750; 615
     - 1,889; 735
   * - setup repair cells
     - 2,879
     - 2,351
   * - cell area; power at TT
     - 8,247.21 um2; 38.543 mW
     - 8,247.03 um2; 38.578 mW

The release-1.6 column of the clock report's rows comes from the same report run on sign-off's extraction of that layout (commit 5fd546c, ``CLOCK_RUN`` pointed at the ``--only timing`` run).
