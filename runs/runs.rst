Runs of gpm_refine
==================

Each row is a run that decided something, with its record beside it.
Slacks are at SS in the func mode, with OCV derates, uncertainty, scan flops and clock gates in.
Until the tree is built they are with ideal clocks.
Cell area is the standard cells' area without the macros, as the figures line of each sign-off report gives it (cell_area_um2), and Cells counts the placed cells without fill and taps unless marked synthesized.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Cells
     - Record
   * - r01
     - 9db7f99
     - synthesis
     - -106 (estimate, no repair)
     - -4,120
     -
     -
     -
     - 15,560 with the six macros, which take 8,539
     - 49,155 synthesized
     - :doc:`r01_synthesis`
   * - r02
     - 89c8981
     - detailed placement
     - +22.9
     - 0
     -
     - 0 (trial global route)
     -
     - not recorded
     - 49,155 synthesized (the netlist of r01)
     - :doc:`r02_placement`
   * - r03
     - b8d9d73
     - GDS and whole sign-off (FAIL)
     - +17.1
     - 0
     - -56.4 (shift), +8.3 (func, FF)
     - 0
     - 0
     - 8,165
     - 57,484
     - :doc:`r03_first_signoff`
   * - r04
     - 448e873
     - GDS and whole sign-off (FAIL on record only)
     - +21.4
     - 0
     - +5.0 (FF)
     - 0
     - 0
     - 8,168
     - 57,554
     - :doc:`r04_second_signoff`
   * - r05
     - 3d23cce
     - GDS and whole sign-off (PASS); own clock report misses slew by 1.5 ps
     - +10.9
     - 0
     - +11.1 (FF)
     - 0
     - 0
     - 8,233
     - 58,188
     - :doc:`r05_signoff_pass`
   * - r06
     - ae917a5
     - GDS and whole sign-off (PASS), every own measurement passes
     - +10.6
     - 0
     - +11.5 (FF)
     - 0
     - 0
     - 8,234
     - 58,188
     - :doc:`r06_signed_off`
   * - r07
     - ae917a5
     - clean checkout to GDS and whole sign-off (PASS, record included), every own measurement passes
     - as r06
     - 0
     - as r06
     - 0
     - 0
     - 8,234
     - as r06
     - r07_signoff.txt
   * - r08
     - eab8c9d
     - GDS and whole sign-off (PASS, record included) on the freeze RTL, with the 1.6:1 outline, chain strips and trunk repeaters
     - +21.7
     - 0
     - +11.3 (FF)
     - 0
     - 0
     - 8,112
     - 56,693
     - :doc:`r08_outline_chain_clock`
   * - r09, first attempt
     - 2ee975b
     - whole sign-off, stopped after the electrical check failed on a hold-ECO buffer (544 ps slew at SS)
     -
     -
     -
     - 0
     - 0
     - not recorded
     -
     - :doc:`r09_closure`
   * - r09
     - 2964230
     - GDS and whole sign-off (PASS, figures recorded) with the register-commit RTL and the hold ECO, every own measurement passes
     - +25.5
     - 0
     - +18.1 (FF)
     - 0
     - 0
     - 8,515
     - 61,170
     - :doc:`r09_closure`
   * - r10
     - 210bb71
     - release 1.0: clean checkout to GDS, whole sign-off (PASS, record included), --release sign-off on the same build (PASS), every own measurement passes, hand-off package built
     - +25.5
     - 0
     - +18.1 (FF)
     - 0
     - 0
     - 8,515
     - 61,170
     - :doc:`r10_release`
   * - r11
     - c45f192
     - static IR drop of r09's layout at the other seven strap offsets of a column (every run PASS)
     -
     -
     -
     -
     -
     - not recorded
     -
     - :doc:`r11_ir_offsets`
   * - r12
     - f134ee8
     - release 1.1 ECO stages on the 1.0 database, in the working checkout: four attempts to the repair stage, the last with the split counters (no sign-off)
     - +18.2 (repair stage, extracted)
     - 0
     - +20.2 (FF, repair stage)
     - 0
     - 0
     - not recorded
     - 62,090
     - :doc:`r12_eco_closure`
   * - r13
     - badf5fc
     - release 1.1: the ECO signed off in the working checkout (PASS, 29 checks, figures recorded), every own measurement of the ECO layout passes
     - +25.5
     - 0
     - +18.1 (FF)
     - 0
     - 0
     - 8,600
     - 62,090
     - r13_signoff.txt
   * - r14
     - 79f19b7
     - release 1.1: clean checkout, make signoff of 1.0 and of the ECO (both PASS), --release sign-off of the ECO (PASS), every own measurement passes on both layouts, hand-off package of 1.1 built
     - +25.5
     - 0
     - +18.1 (FF)
     - 0
     - 0
     - 8,600
     - 62,090
     - :doc:`r14_release`
   * - r15
     - 8a8c536
     - 1.1 RTL on the 1.2 flow (scan in tree order, margins, no placer repair): final layout, slack, power and clock sign-off checks; 6,529 cells added
     - +26.2
     - 0
     - +9.4 (FF)
     - 0
     - 0
     - 8,200 (global route)
     - 54,362
     - :doc:`r15_flow`
   * - r16
     - 8a8c536 and scratch RTL
     - 38 register clock gates: seven clock tree arrangements, two to the final layout; insertion 356 to 358 ps against 350, not taken
     -
     -
     -
     -
     -
     -
     -
     - :doc:`r16_gating`
   * - r17
     - 9e92c27
     - gated SRAM clocks: whole sign-off with --record; FAIL in gatesim only (one random start state), 43.3 mW, 6,755 cells added
     - +21.0
     - 0
     - +6.1 (FF)
     - 0
     - 0
     - 8,168
     - 54,763
     - :doc:`r17_sram_gating`
   * - r18
     - 11cd50d
     - release run of the layout without clock gates and with the power goal open, stopped in synthesis to take up clock gating again
     -
     -
     -
     -
     -
     -
     -
     -
   * - r19
     - 27bc581 (recorded in eab8988)
     - the north register loads outside reset: whole sign-off with --record, SIGNOFF PASS (29 checks), every own measurement passes
     - +30.2
     - 0
     - +8.9 (FF)
     - 0
     - 0
     - 8,141
     - 54,208
     - runs/r19_signoff.txt
   * - r20
     - eab8988
     - release 1.2: clean clone, make signoff (PASS, 30 checks with the record), --release (PASS), every own measurement passes, IR at the seven other offsets within 1.44%, hand-off package built
     - +30.2
     - 0
     - +8.9 (FF)
     - 0
     - 0
     - 8,141
     - 54,208
     - :doc:`r20_release`
   * - r21
     - f268e70 (content, run from the working tree)
     - 1.25 GHz to global route; routing stopped at filler placement (DPL-0050)
     - -1.8 (GR)
     - -4.4
     - +5.1 (GR)
     - 0
     - not reached
     - 
     - 56,733 (GR)
     - :doc:`r21_fast_grade`
   * - r22
     - 5f198a8
     - both grades to final; 1.25 GHz insertion 388.3 ps in the final report (trees waiting for hold)
     - +15.7 / +9.8 (flow)
     - 0
     - +5.1 / +9.4 (flow)
     - 0
     - 0
     - 
     - 55,471 / 54,208
     - :doc:`r21_fast_grade`
   * - r23
     - 56866b6
     - both grades to final; 1.25 GHz insertion 335.9 ps (clock report)
     - +14.9 / +9.8 (flow)
     - 0
     - +5.9 / +9.4 (flow)
     - 0
     - 0
     - 
     - 
     - :doc:`r21_fast_grade`
   * - r24
     - 8b76c58
     - first whole sign-off of both grades, stopped: net and instance of one name
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`r21_fast_grade`
   * - r25
     - ea988fe
     - both grades to final again; structure, crossings, frozen, sdc, exceptions pass
     - +14.9 / +9.8 (flow)
     - 0
     - +5.9 / +9.4 (flow)
     - 0
     - 0
     - 
     - 
     - :doc:`r21_fast_grade`
   * - r26
     - ea988fe
     - whole sign-off, 1.125 GHz: every check that ran passed but design (13 bench runs, at most 12); stopped in drc
     - met (sign-off slack check passed)
     - 0
     - 
     - 0
     - 0
     - 
     - 
     - :doc:`r21_fast_grade`
   * - r27
     - cc7dea0
     - whole sign-off of both grades with --record: SIGNOFF PASS on each (29 checks), every own measurement passes
     - +18.3 (1.25 GHz) / +23.9 (1.125 GHz)
     - 0
     - +6.5 / +7.8 (FF)
     - 0
     - 0
     - 8,156 / 8,152
     - 55,450 / 54,753
     - runs/r27_signoff.txt
   * - r28
     - 1916cae
     - release 1.3: clean clone, make signoff SIGNOFF_FLAGS=--release (PASS on both configurations, 30 checks each with the record), every own measurement passes, IR at the seven other offsets within 1.40% and 1.77%, both hand-off packages built
     - +18.3 (1.25 GHz) / +23.9 (1.125 GHz)
     - 0
     - +6.5 / +7.8 (FF)
     - 0
     - 0
     - 8,156 / 8,152
     - 55,450 / 54,753
     - :doc:`r28_release`
   * - r29
     - f0e0060
     - 1.125 GHz from 1.3's detailed placement to final and views with no skew on purpose in the tree: clock report skew 49.9 ps (66.0 in 1.3), chain arcs within 2.4 ps of 1.3's, sign-off slack and electrical pass
     - +23.5
     - 0
     - +7.8 (FF)
     - 4 tracks at the end of global routing (3 in 1.3)
     - 0 (router, after fill)
     - not recorded
     - 54,766
     - :doc:`r29_skew`
   * - r29
     - a43f0eb
     - the two grades of 1.3 (layouts of r28) abutted in both orders, flat at 888.9 ps, make mixed-column: PASS, chain paths at least 341.9 ps of setup (SS) and 103.3 ps of hold (FF)
     -
     -
     -
     -
     -
     -
     -
     - :doc:`r29_mixed_column`
   * - r30 (trial)
     - f5dce86
     - both grades to sign-off with 14 clusters of 19 spare cells, in a checkout of its own: SIGNOFF PASS each, no spare moved after placement; the fast grade's SLVT share rose to 22.15%
     - +19.8 (1.25 GHz) / +26.0 (1.125 GHz)
     - 0
     - +5.9 / +2.6 (FF)
     - 0
     - 0 (router, after fill)
     - 8,183 / 8,191
     - 55,548 / 54,797
     - :doc:`r30_spares`
   * - r30
     - 37309d3
     - both grades to final with the reviewed plan (16 clusters), then the ECO's map stage: the decode spread over u_regs clusters 31 to 50 um from the read-data registers, -560.2 ps at SS on placement estimates (1.25 GHz)
     - +12.3 / +24.6 (flow)
     - 0
     - +5.6 / +8.1 (FF, flow)
     - 0
     - 0
     - not recorded
     - not recorded
     - :doc:`r30_spares`
   * - r31
     - 261f00b
     - bases with two clusters at the read-data registers (17 clusters), ECO stages to final: the router's top layer at M5 rerouted 3,286 nets (stopped), then 1.125 GHz ECO +13.9 ps on clk_cfg with 39 nets changed, 1.25 GHz ECO -67.5 ps
     - +11.0 / +25.8 (flow)
     - 0
     - +5.7 / +9.1 (FF, flow)
     - 0
     - 0
     - not recorded
     - not recorded
     - :doc:`r30_spares`
   * - r32
     - 025cf2a
     - 1.125 GHz base signed off (PASS, --record); its ECO passed equivalence and failed the frozen masks M1, M6, M7; the fast grade's read margin (+93.6 ps base) still left the ECO at -67.8 and -69.7 ps
     - +25.8 (1.125 GHz base, flow)
     - 0
     - +9.1 (FF)
     - 0
     - 0
     - 8,182.5 (1.125 GHz base)
     - not recorded
     - :doc:`r30_spares`
   * - r33
     - 1d45688
     - both bases and both ECOs signed off with --record (the 1.125 GHz base's r32 record, same DEF): SIGNOFF PASS on four configurations; ECOs with 0 cells changed, 39 and 44 nets rerouted; every own measurement passes but the 1.125 GHz buffer ceiling (7,154 of 7,000)
     - +33.4 (1.125 GHz) / +17.3 (1.25 GHz ECO)
     - 0
     - +8.7 / +5.5 (FF)
     - 0
     - 0 and 0
     - 8,182.5 / 8,243.0
     - 54,889 / 55,948
     - :doc:`r33_signoff`
   * - r34
     - 1d45688
     - release run from a clean clone with no build folder: make signoff SIGNOFF_FLAGS=--release (SIGNOFF PASS with the release bars on both bases and both ECOs, mixed column, idle bench, proof), make ir-offsets, make handoff; two own-measurement ceilings missed (tb/pending)
     - +33.4 (1.125 GHz) / +18.5 (1.25 GHz)
     - 0
     - +8.7 / +6.5 (FF)
     - 0
     - 0 and 0
     - 8,182.5 / 8,231.8
     - 54,889 / 56,032
     - :doc:`r34_release`
   * - r35
     - dbf5cbc, 516f616
     - the tree option of r29 back; three trials of setup repair after the tree on 1.4's placed databases (laypnr's few-cells and no-downsizing options judged at the tree and global-route stages, dropped; no tree-stage setup repair carried to the final stage in both grades and kept): added cells 6,358 at 1.125 GHz and 6,920 at 1.25 GHz
     - +15.6 (1.125 GHz, flow) / +7.0 (1.25 GHz, flow)
     - 0
     - +9.8 / +5.7 (FF, flow)
     - 0
     - 0
     - not recorded
     - 54,430 / 55,780
     - :doc:`r35_tree_repair`
   * - r36
     - 516f616
     - both bases and both ECOs signed off with --record: SIGNOFF PASS on four configurations; ECOs with 0 cells changed, 39 and 45 nets rerouted; every own measurement passes on the four layouts, the mixed column, idle bench and proof pass
     - +20.6 (1.125 GHz) / +14.2 (1.25 GHz)
     - 0
     - +7.9 / +5.6 (FF)
     - 0
     - 0 and 0
     - 8,168.4 / 8,202.5
     - 54,430 / 55,780
     - :doc:`r36_signoff`
   * - r37
     - 14af614
     - release run of 1.4.1 from a clean clone with no build folder: make signoff SIGNOFF_FLAGS=--release (SIGNOFF PASS with the release bars on both bases and both ECOs, every own measurement, mixed column, idle bench, proof; exit 0), make ir-offsets (28 offsets, worst 1.47% and 1.70%), make handoff
     - +20.6 (1.125 GHz) / +14.2 (1.25 GHz)
     - 0
     - +7.9 / +5.6 (FF)
     - 0
     - 0 and 0
     - 8,168.4 / 8,202.5
     - 54,430 / 55,780
     - :doc:`r37_release`
   * - r38
     - 5efd9cc
     - first layout and sign-off of the square derivative: make GRADE=square final views (about five minutes), then signoff-grade with --record (SIGNOFF PASS, 28 checks, every own measurement, exit 0)
     - +23.3
     - 0
     - +8.8 (FF)
     - 0
     - 0
     - 8,153.4
     - 55,120
     - :doc:`r38_square`
   * - r39
     - abed5aa
     - release run of 1.5 from a clean clone with no build folder (make release-run): make signoff SIGNOFF_FLAGS=--release (SIGNOFF PASS with the release bars on both grades' bases and ECOs and the derivative, every own measurement, mixed column, idle bench, both proofs; exit 0), make ir-offsets (35 offsets, worst 1.47%, 1.70% and 1.78%), make handoff (three packages)
     - +20.6 (1.125 GHz) / +14.2 (1.25 GHz) / +23.3 (derivative)
     - 0
     - +7.9 / +5.6 / +8.8 (FF)
     - 0
     - 0 and 0
     - 8,168.4 / 8,202.5 / 8,153.4
     - 54,430 / 55,780 / 55,120
     - :doc:`r39_release`
   * - r40
     - d2b5483
     - trial of the wide derivative to global route (make GRADE=wide global_route), before the hold register took its gate: the scan stitch stopped once on a name clash (fixed), then no gcell above 100% and -36.2 ps before repair, met by sizing
     - -36.2 (before repair), +10.3 after
     - -104
     -
     - 0
     -
     -
     -
     - :doc:`r40_wide_trial`
   * - r41
     - bc35e5b
     - first layout and sign-off of the wide derivative: make GRADE=wide final views, signoff-grade; SIGNOFF FAIL on cell area 8,304.8 over 8,300, the frozen frame and the unfinished held-half tests; added cells 7,009 over 7,000 (875 hold cells into SRAM inputs)
     - +23.9
     - 0
     - +9.1 (FF)
     - 0
     - 0 and 0
     - 8,304.8
     - 55,592
     - :doc:`r41_wide_first`
   * - r42
     - c53537e
     - the wide derivative with SRAM clocks two levels ahead: make GRADE=wide final views, signoff-grade with --record at 2f0d865 (SIGNOFF PASS, 29 checks, every own measurement, exit 0), mixed column with both grades in both orders, ir-offsets-grade (worst 1.22%), ir-margin (worst 1.25%), then the same layout with --release at 6edcddb (SIGNOFF PASS, 30 checks) and its hand-off package
     - +22.3
     - 0
     - +9.1 (FF)
     - 0
     - 0 and 0
     - 8,183.6
     - 54,554
     - :doc:`r42_wide_signoff`
   * - r43
     - 2f0d865
     - make wide-variants: nine copies of the derivative that break one rule each all fail, after the held-half checks were changed from $error to $fatal
     -
     -
     -
     -
     -
     -
     -
     - :doc:`r43_wide_checks`
   * - r44
     - c5dd70e
     - all six configurations with the mended reset edges and the closed abstract in the working checkout: make layouts, make eco-layouts, make signoff with --record (bench, coverage, gate-level simulation and mutants of the four configurations on the patched bench again after the busy test was corrected), the wide derivative's chain-end fault and the 1.25 GHz base's setup round on the extracted routes
     - +4.6 (1.25 GHz, before the setup round; +9.0 after it)
     - 0
     - +5.8 (FF, 1.25 GHz)
     - 0
     - 0 and 0
     - 8,105.5 to 8,342.6
     - 53,750 to 57,284
     - :doc:`r44_reset_edges`
   * - r45
     - c5dd70e
     - release run of 1.6 from a clean clone beside the locked files: make signoff with --release on all six configurations (SIGNOFF PASS each, lock and record compared, every own measurement, mixed column of six pairs, idle-edge benches, rule-breaking copies, both proofs, exit 0), every final DEF equal to r44's; stopped in make ir-offsets, which ran in the working checkout with make handoff
     - +9.0 (1.25 GHz)
     - 0
     - +5.8 (FF, 1.25 GHz)
     - 0
     - 0 and 0
     - 8,105.5 to 8,362.5
     - 53,750 to 57,552
     - :doc:`r45_release`
   * - r46
     - 5fd546c, b4eda22
     - the wide derivative's clock pins against the SDC's clock-path slew limit on sign-off's extraction: release 1.6's layout at 60.8 ps (two pins over in each mode, clock report on sign-off's extraction FAIL), the tree stage's copies of the driver above an SRAM clock, the new layout signed off with --record (SIGNOFF PASS, every own measurement, 47.2 ps)
     - +19.3
     - 0
     - +7.1 (FF)
     - 0
     - 0 and 0
     - 8,247.0
     - 55,151
     - :doc:`r46_wide_clock_slew`
   * - r47
     - b4eda22
     - release run of 1.6.1 from a clean clone beside the locked files: make signoff with --release on all six configurations (SIGNOFF PASS each, lock and record compared, every own measurement, mixed column of six pairs, idle-edge benches, rule-breaking copies, both proofs, exit 0), five final DEFs equal to release 1.6's and the wide derivative's to r46's; then make ir-offsets (42 offsets within 2%), make handoff (four packages) and the pictures, every step exit 0
     - +9.0 (1.25 GHz)
     - 0
     - +5.8 (FF, 1.25 GHz)
     - 0
     - 0 and 0
     - 8,105.5 to 8,362.5
     - 53,750 to 57,552
     - :doc:`r47_release`
   * - r48
     - eefda5c, 6100ef1, 67d9103
     - release 1.6.1's layouts read again, no layout built: the 1.25 GHz grade's base and ECO signed off with --record on r47's layouts (SIGNOFF PASS, every own measurement, figures equal to r47's), the clock report's arrival by corner of the four delivered configurations, make ir-margin on the wide derivative (worst 1.25%), the pin tables written again with the mended script, a 1.25 GHz package with its cell renamed
     - +9.0 (1.25 GHz)
     - 0
     - +5.8 (FF, 1.25 GHz)
     - 0
     - 0 and 0
     - 8,362.5 (1.25 GHz)
     - 57,552 (1.25 GHz)
     - :doc:`r48_records`
