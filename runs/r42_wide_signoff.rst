Run r42: the wide derivative signed off
=======================================

Run r42 is r41 with the SRAM clocks two tree levels ahead of their registers (SRAM_CLOCK_LEAD = 2, commit c53537e), laid out with ``make GRADE=wide final views`` and signed off with ``make GRADE=wide signoff-grade SIGNOFF_FLAGS=--record`` at commit 2f0d865, whose sources synthesize to r42's netlist byte for byte.
Sign-off passed every check and goal, and every own measurement passed:

::

    SIGNOFF PASS gpm_refine_wide: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    figures: bench_cu_cycles=2291 synth_cells=50084 cell_area_um2=8183.6 power_mw=38.347 setup_slack_ns=0.022313 hold_slack_ns=0.009123
    u_pred_a: 384 read flops (128 holding a half) in a 5.40 um strip
    ceiling on added                                              5739  ceiling 7000, pass
      registers to SRAM inputs                                     208        15.16
      insertion max       334.4 ps  at u_chain/north_data[4]$_DFFE_PP_/CLK  (limit 350)
      insertion min       257.3 ps  at u_pred_a/u_macro/clk
      skew                 77.0 ps  (limit 80)
    sram_gate_check: PASS: 4 macros, each behind its own gate
    spare_report: PASS: 357 spare cells in 17 clusters, 0 used

With the macros clocked about 46 ps ahead of the mean register at SS, hold cells into the SRAM inputs fell from 875 to 208, and the whole repair shrank with them: 1,270 fewer added cells and 121 um2 less cell area than r41.
The price is skew. The own clock report counts the SRAM clock pins, and u_pred_a's, nearest the clock entry, is the earliest sink at 257.3 ps, so skew is 77.0 ps against the 80 ps limit. The latest sink is a north chain register, which is late on purpose (the south registers lead by 11.6 to 13.8 ps).
A lead of one level with fewer hold cells on the held bits would need another way to delay the hold registers' data, and no setting of the flow gives one.

The wrapper's checks became $fatal after this layout (commit 2f0d865), and the synthesized netlist did not change.
The two abutted derivatives and the derivative abutted to each grade's ECO layout in both orders (make mixed-column) passed, with views and flat timing within 1.1 ps on every chain path.

.. list-table:: The derivative against the 1.125 GHz grade (run r36) and the estimate of the plan
   :header-rows: 1

   * - Figure
     - 1.125 GHz grade
     - Estimate
     - r42
   * - setup slack SS / TT / FF (ps)
     - +20.6 / +211.6 / +283.0
     -
     - +22.3 / +192.3 / +273.3
   * - hold slack SS / TT / FF (ps)
     - +27.7 / +14.2 / +7.9
     -
     - +31.0 / +18.3 / +9.1
   * - cell area (um2)
     - 8,168.4
     - 8,270 to 8,300 (goal 8,300)
     - 8,183.6
   * - placed cells (goal 56,000)
     - 54,430
     - 54,700 to 55,650
     - 54,554
   * - cells added by the flow, spares aside (ceiling 7,000); hold cells
     - 6,358; 1,674
     - 6,200 to 6,900
     - 5,739; 1,238
   * - clk_core insertion and skew at SS (ps)
     - 310.5, 48.0
     - 300 to 320, about 48 (350, 80)
     - 334.4, 77.0
   * - tile-bus wire, make read-bus-wire (um)
     - 26,849 + 25,425
     - 20 to 35% less
     - 20,700 + 20,821, 21% less
   * - source and weight bus wire (um)
     - 18,615 + 18,845
     - within 10%
     - 19,688 + 28,681, 29% more
   * - power at TT (mW); clock tree and gates
     - 43.41; 4.98
     - 39 to 40.5, resting on the views
     - 38.35; 4.90
   * - energy per 16x16 CU at TT (nJ)
     - 88.4
     -
     - 78.1
   * - IR drop at the assumed grid, VDD / VSS
     - 1.40% (VSS)
     - 1.3 to 1.5% at the worst offset
     - 1.02% / 0.98%
   * - leakage at TT and SS, standard cells (mW)
     - 0.026 and 0.257
     -
     - 0.022 and 0.236
   * - SLVT share
     - 0%
     -
     - 0%
   * - routed wire (um)
     - 429,286
     -
     - 409,564

The estimate held except for three figures.
Cell area and added cells came out well under it. The earlier macro clocks left 208 hold cells into the SRAM inputs (520 in the grade), and 1,238 hold cells in all against 1,674, and slew repair buffered fewer nets (1,204 cells against 1,323).
Setup repair added 887 buffers against the grade's 468 but rebuilt less logic (1,385 cells against 1,851). 272 of those buffers lie on the scan-enable tree, put there by the first rebuffering pass of the detailed placement stage, although the flow's constraints take scan_en out of setup; we did not find why, and they cost about 20 um2.
Insertion came out 24 ps above the grade's, within the limit, and the skew 29 ps above, as described.
The weights' bus grew by half: the wider centre spreads the lanes that read the weights away from u_weight's strip at the north-east corner, while the tile buses no longer cross a macro.
The power and IR figures rest on the SRAM views, which charge a 256x256 access as a 256x128 one (DR-69); make ir-margin checks the grid with the grades' macro current per side.

After the sign-off, ``make GRADE=wide ir-offsets-grade`` ran the IR check at the seven other offsets of a column on this layout, and all passed:

::

    straps 2.56 um north:   drop/VDD 1.1636 %, drop/VSS 1.2174 %
    straps 5.12 um north:   drop/VDD 1.1067 %, drop/VSS 1.0137 %
    straps 7.68 um north:   drop/VDD 1.1914 %, drop/VSS 1.1346 %
    straps 10.24 um north:  drop/VDD 1.033 %,  drop/VSS 1.0449 %
    straps 12.80 um north:  drop/VDD 1.2189 %, drop/VSS 1.1814 %
    straps 15.36 um north:  drop/VDD 1.0744 %, drop/VSS 1.1011 %
    straps 17.92 um north:  drop/VDD 1.1409 %, drop/VSS 1.2216 %

The worst point at most offsets is a clock leaf buffer of the east read strip (about x 185 to 189 um, y 93 to 106 um), between u_pred_b and u_weight, where both macros' M4 bars meet the strip's registers.

``make GRADE=wide ir-margin`` then ran the same eight offsets with 5.0 mW assumed on each 256x256 macro, which puts the grades' 7.2 mW on each side (DR-69), in 18 minutes. All passed, and the worst was 1.25% on VDD with the straps 7.68 um north of the assumed grid (1.10% VDD and 1.24% VSS at the assumed grid), against the plan's estimate of 1.5 to 1.7%. The worst point moved to u_pred_b's macro at most offsets.

A second sign-off of the same layout with the release bars, ``signoff run signoff/gpm_refine_wide.toml -j 7 --release`` at commit 6edcddb (41 minutes), passed with the record compared against runs/signoff.csv:

::

    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS gpm_refine_wide: 30 passed; not applicable: antenna, rebuilt, levels, faults

``make handoff GRADES= DERIVATIVES=wide`` then built build/handoff/gpm_refine_wide, 12 files and the manifest, with the cell named gpm_refine_wide in every view.
