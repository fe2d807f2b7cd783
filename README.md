# gpm_refine

gpm_refine is the offset refinement engine for geometric partitioning (GPM) in a video encoder, hardened as an ASAP7 macro in two speed grades: 1.125 GHz, the main product, and 1.25 GHz for the faster product.
For each luma CU of 8x8 to 16x16 samples it takes a descriptor, the source block and 13 predictions per side from a 128-bit job stream, scores the 16 shortlisted splits with weighted SADs, refines the best eight with blended SATD and a rate term, and sends a 64-bit record up a credit-based result chain.
The accelerator places eight of these in each column, abutted north to south. Both grades take the same slot, with the same ports, pins, outline, power grid and function.
Release 1.5 adds gpm_refine_square, a derivative with release 1.4's ECO function at 1.125 GHz in a 1:1 outline of 179.712 x 179.280 um for columns 181 um wide, which forms columns of its own (doc/integration.rst, Square derivative).
Release 1.6 lays out every configuration anew, with every ready and credit output low in each cycle in which its logic's reset is asserted and an abstract that closes the block to the top's router but for the reserved M7 tracks, and adds gpm_refine_wide, the same function at 1.125 GHz in the grades' slot with one 256x256 prediction SRAM a side, four SRAM macros in all, which may share the grades' columns (doc/integration.rst, Wide derivative).
Release 1.6.1 lays out the wide derivative anew from its clock tree on, with the same synthesis and placement, so that no pin of its clock trees passes the SDC's 60 ps clock-path slew limit on sign-off's own extraction, and leaves every other configuration as it is (doc/release.rst, Release 1.6.1).

![routed layout of the 1.125 GHz grade's ECO of releases 1.6 and 1.6.1, cells coloured by unit, spare cells marked](runs/routed_r44_1g125_small.png)

The picture is the routed layout of the 1.125 GHz grade's ECO of releases 1.6 and 1.6.1 (run r44, whose final DEF the release runs r45 and r47 rebuilt byte for byte), drawn by flow/unit_picture.py (`make readme-picture`): the four prediction SRAMs on the west and east edges, the source and weight SRAMs in the north corners, the logic in the centre coloured by unit, the chain strips at the middle of the south and north edges, and the spare cells as squares, red where the ECO used them and light blue where they are left.
runs/units_r44_1g125.png and runs/units_r44_1g25.png are the two grades' ECO layouts at full size, with a legend (`make unit-picture`), and runs/units_r44_square.png and runs/units_r47_wide.png the derivatives' layouts.

Release 1.4 has 357 spare cells in 17 clusters in the base layout of both grades (361 in the fast grade, with four read-data hooks), and a metal-only ECO on that base that adds STATUS bit 1 (BUSY) and changes ID to 0x47504D03 (doc/interface.rst). The ECO adds, removes, moves and resizes no cell, and routes only the nets that it touches.
Release 1.4.1 is release 1.4 with two changes of the layout flow's tree stage that bring the two own measurements that 1.4 missed under their ceilings (doc/release.rst, Release 1.4.1).

| Target | Limit or goal | 1.6.1 ECO at 1.125 GHz (r47) | 1.6.1 ECO at 1.25 GHz (r47) | 1.6.1 square derivative at 1.125 GHz (r47) | 1.6.1 wide derivative at 1.125 GHz (r46, r47) |
|---|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS | PASS | PASS | PASS |
| clk_core period |  | 888.9 ps | 800.0 ps | 888.9 ps | 888.9 ps |
| cells added, removed, resized and moved by the ECO | 0 | 0, 0, 0, 0 | 0, 0, 0, 0 | no ECO | no ECO |
| nets rerouted by the ECO | 60 | 40 | 44 |  |  |
| masks changed by the ECO | metal and vias only | M1 to M7, V1 to V6 | M1 to M7, V1 to V6 | estimate M1 to M5, V1 to V4 (no trial) | no ECO |
| spare cells used by the ECO, left |  | 17, 340 | 17 and the tie of the hooks, 343 | 0, 357 | 0, 357 |
| cells added by the layout flow, spares aside (make buffer-report) | 7,000 at 1.125 GHz, 9,000 at 1.25 GHz | 6,842 | 6,301 | 5,933 | 6,544 |
| placed cells | 56,000 at 1.125 GHz, 60,000 at 1.25 GHz | 54,740 | 57,552 | 53,750 | 55,151 |
| hold cells, of which on scan shift paths | 2,500, 500 | 1,788, 80 | 1,742, 85 | 1,740, 78 | 1,889, 87 |
| cell area | 8,300 um2 at 1.125 GHz, 8,600 um2 at 1.25 GHz | 8,153.6 um2 | 8,362.5 um2 | 8,105.5 um2 | 8,247.0 um2 |
| power at TT on the workload (estimate, SRAM views typical-only) | 48.5 mW at 1.125 GHz, 51.5 mW at 1.25 GHz | 43.36 mW | 48.67 mW | 43.32 mW | 38.58 mW |
| energy per 16x16 CU at TT | 95 nJ at 1.25 GHz | 88.3 nJ | 89.2 nJ | 88.2 nJ | 78.6 nJ |
| power of the clock tree and gates at TT (make power-breakdown) | 5.8 mW at 1.25 GHz | 4.94 mW | 5.51 mW | 4.96 mW | 5.01 mW |
| cycles between 16x16 records | 2,400 | 2,291 | 2,291 | 2,291 | 2,291 |
| setup slack, func, SS / TT / FF | 0 | +21.6 / +198.8 / +277.6 ps | +9.0 / +159.7 / +223.8 ps | +22.0 / +227.6 / +286.5 ps | +19.3 / +215.8 / +288.2 ps |
| hold slack, func and shift, SS / TT / FF | 0 | +30.1 / +17.6 / +8.7 ps | +19.2 / +11.5 / +5.8 ps | +31.7 / +17.7 / +9.7 ps | +27.8 / +16.0 / +7.1 ps |
| clk_cfg paths of the ECO, BUSY and ID into the read data included, setup at SS / hold at FF (flow's final timing) | 0 | +69.2 / +11.4 ps | +63.3 / +11.4 ps | +139.8 / +11.1 ps | +103.0 / +8.9 ps |
| die, 1.6:1 outline frozen at RTL freeze | 32,518 um2 | 228.096 x 142.560 um, the base's ports, pins and outline ([frozen]) | the same | 179.712 x 179.280 um, 32,219 um2, 1:1 (limits 181 x 181 um) | 228.096 x 142.560 um, the grades' slot, 1.1's ports, pins and outline ([frozen]) |
| SLVT share of cells | 25% | 0.00% | 19.94% | 0.00% | 0.00% |
| leakage at TT and SS, standard cells |  | 0.025 and 0.257 mW | 0.120 and 0.807 mW | 0.025 and 0.257 mW | 0.024 and 0.252 mW |
| clk_core insertion at SS, without derates, sign-off's extraction (make clock-report) | 350 ps | 310.5 ps | 311.3 ps | 300.4 ps | 334.4 ps |
| clk_core skew at SS, SRAM clock pins included | 80 ps | 43.7 ps | 42.5 ps | 45.5 ps | 60.8 ps |
| south chain registers against north | 0 to -25 ps | -10.5 to -12.7 ps | -11.3 to -13.5 ps | -11.3 to -13.6 ps | -12.0 to -14.0 ps |
| clock-tree slew at SS, every pin of both trees (SDC clock-path limit) | 60 ps | 51.9 ps | 58.3 ps | 52.5 ps | 47.2 ps |
| static IR drop, worse rail, fed at the top's M8 straps; worst of the seven other offsets | 2% | 1.54%; 1.55% | 1.61%; 1.81% | 1.81%; 1.91% | 1.06%; 1.14% |
| abutment, views against flat timing, SS / TT / FF | 10 ps | 1.0 / 0.4 / 0.8 ps | 1.0 / 0.5 / 0.7 ps | 0.7 / 0.4 / 0.6 ps | 1.1 / 0.4 / 0.6 ps |
| chain-net slew of two abutted instances at SS | 319 ps (receiving pins) | 29.8 ps | 31.6 ps | 27.4 ps | 25.3 ps |
| worst hold of two abutted instances flat at FF, against one alone |  | 9.2 ps, the same | 5.9 ps, the same | 9.9 ps, the same | 9.0 ps, the same |
| router and DRC violations | 0 | 0 and 0 | 0 and 0 | 0 and 0 | 0 and 0 |

The bases' figures, the ECO's paths and the spares by kind and region are in doc/release.rst, and the figures of 1.2 and earlier releases there too.

## Status

Release 1.6.1 is commit b4eda22 (tag v1.6.1). It is release 1.6 with the wide derivative laid out anew from its clock tree on, with the same synthesis and placement (doc/release.rst, Release 1.6.1).

- Where an SRAM's clock starts more than one tree level above the leaf of its nearest register, as in the wide derivative, the tree stage feeds the macro's clock gate through a copy of that level's driver placed beside it, so that the gates at the block's edges no longer stretch the register tree's level-2 nets. The wide derivative's worst clock-tree slew at SS is 47.2 ps on sign-off's extraction, against the SDC's clock-path limit of 60 ps.
- The clock report (`make clock-report`) times sign-off's own extraction of each layout, which the sign-off run leaves in its folder, and fails when a driver of the clock trees has no parasitics in it. Its four rows of the table come from that extraction in every configuration.

The release run r47 (`make release-run`, runs/r47_release.rst) cloned b4eda22 into a new folder beside the locked files with no build folder and ran `make signoff SIGNOFF_FLAGS=--release`: SIGNOFF PASS with the release bars, the lock and the record on all six configurations, every own measurement passing on the six layouts, the mixed column of six pairs, both idle-edge benches, the wide derivative's rule-breaking copies and both proofs, and `make signoff` exited 0.
It then ran `make ir-offsets` (42 offsets within 2%, the worst 1.55% in the 1.125 GHz grade, 1.81% in the 1.25 GHz grade, 1.91% in the square derivative and 1.14% in the wide derivative), `make handoff` (four packages) and the pictures, and every step exited 0 (9,836 s in all).
The final DEFs of the grades' bases and ECOs and of the square derivative equal release 1.6's byte for byte (run r45's checksums), and the wide derivative's equals run r46's.
Run r46 (runs/r46_wide_clock_slew.rst) rebuilt release 1.6's wide layout, on which sign-off's extraction puts the clock pins of two SRAM clock gates at 60.8 and 60.7 ps in both modes, mended the tree stage and signed off the new layout with the record.
CI (`.ci/run`) passed on a clean clone of b4eda22 with an empty HOME in 739 s while the release run used the machine.
The commits after b4eda22 add the records, pictures and documents, and none changes a layout or a sign-off figure. Among them, the integration notes now state release 1.6.1's figures for the four delivered configurations, the clock report also gives the clock arrival at SS, TT and FF, `make pin-table` reads the macros from the drawn abstract (it failed on every closed abstract of release 1.6 and 1.6.1), and `HANDOFF_CELL` renames one configuration's cell for a top that holds both grades.
Run r48 (runs/r48_records.rst) read r47's layouts again: the 1.25 GHz grade's base and ECO signed off with the record (SIGNOFF PASS, figures equal to r47's), the arrival tables, `make ir-margin` on the wide derivative (worst 1.25%), the pin tables and a renamed 1.25 GHz package.

Release 1.6 is commit c5dd70e (tag v1.6). It lays out all six configurations anew from rtl/ and the patches, with two mends that concern every one of them, and adds the wide derivative gpm_refine_wide (doc/release.rst, Release 1.6).

- The registers behind job_ready, awready, wready, arready and chain_s_credit clear one cycle ahead of the reset, so each output is low in every cycle in which its logic's reset is asserted. The interface gives the edges around each reset (doc/interface.rst).
- The abstract obstructs M1 to M6 over the whole block and M7 but for the reserved tracks, with a notch around each signal pin on its layer and the layers beside it. The views stage fails on any other open track (flow/check_abstract.py), and `make abstract-trial` routes a top to every pin on the top's grid and half a track off it.
- The tests of the reset edges (an always-on check of the five outputs at every edge at which a reset acts, a column reset at the stated limits, and offers at that edge) are a patch of the bench, eco/40_reset_edges.patch, because tb/gpm_refine_tb.sv is locked. They run on the four delivered configurations, and each failed on the RTL before the mend.

The release run r45 (`make release-run`, runs/r45_release.rst) cloned c5dd70e into a new folder beside the locked files with no build folder and ran `make signoff SIGNOFF_FLAGS=--release`: SIGNOFF PASS with the release bars, the lock and the record on all six configurations, every own measurement passing on the six layouts, the mixed column of the grades' ECOs and the wide derivative (six pairs), both idle-edge benches, the wide derivative's rule-breaking copies and both proofs, and `make signoff` exited 0. Every final DEF equals the working checkout's of run r44 byte for byte.
The run was stopped a few minutes into its `make ir-offsets` step, so that this session could land in time; `make ir-offsets` (42 offsets within 2%, the worst 1.55% in the 1.125 GHz grade, 1.81% in the 1.25 GHz grade, 1.91% in the square derivative and 1.14% in the wide derivative), `make handoff` (four packages) and the pictures ran in the working checkout on the same DEFs. The table's columns come from r45, and its IR offsets from r44.
Run r44 (runs/r44_reset_edges.rst) built the same layouts in the working checkout and signed them off with the record. It found three faults, each mended before the release commit: the wide derivative's scan chain ended on a chain port register (the chain port stage stopped), the 1.25 GHz base closed at -1.1 ps of setup at SS in the flow's own timing (the ECO stage now repairs setup once more on the extracted routes, +3.7 ps after it), and the ECO's busy test still expected a beat to be taken at the edge at which the reset acts.
A trial top then showed that notches of one spacing left the M6 pins with no access point where every other instance of a column stands half a track off the top's grid, and the notches were widened before the release run.
CI (`.ci/run`) passed on a clean clone of fd643dc with an empty HOME in 1,069 s while the release run used the machine.
The commits after c5dd70e add `make abstract-trial`, a wording change of the interface, the records, pictures and this README. None changes a layout or a sign-off figure.
No ECO script or patch of an earlier layout is left unused: release 1.4's ECO is mapped onto the new bases by the same scripts.

Release 1.5 is commit abed5aa (tag v1.5). It adds the square derivative gpm_refine_square beside the two grades of release 1.4.1, whose RTL, settings and layouts it leaves as they are (doc/release.rst, Release 1.5).
The derivative's plan and its review (DR-58 to DR-64) landed before its first layout run, r38, which met every limit, goal and own measurement with SIGNOFF PASS and recorded its figures (runs/r38_square.rst).
The release run r39 (`make release-run`, runs/r39_release.rst) cloned abed5aa into a new folder with no build folder and ran `make signoff SIGNOFF_FLAGS=--release`: SIGNOFF PASS with the release bars and the record on all five configurations (both grades' bases and ECOs and the derivative), every own measurement passing on the five layouts, the mixed column, the idle-edge bench, the proof of the counters and the proof of the slot order with its mutant, and `make signoff` exited 0. It then ran `make ir-offsets` (35 offsets within 2%, the worst 1.47%, 1.70% and 1.78% in the derivative), `make handoff` (three packages, the derivative's cell named gpm_refine_square) and the pictures.
The lock check was not applicable in that clone, which lies outside the tree of the locked files; `signoff run --only lock` passed on all five configurations in the working checkout. Every final DEF of r39 equals its working build's (r36 for the grades, r38 for the derivative), so the table's figures are those runs'.
`make proof-slots` now proves that the two descriptor slots are taken and freed in turn, so BUSY no longer rests on the bench alone. tb/pending is empty.
CI (`.ci/run`, which runs `make ci`) passed on a clean clone of abed5aa with an empty HOME in 1,222 s while the release run used the machine, and on a clean clone of 19c808c (the same build inputs) in 656 s on an idle machine, within the 20-minute aim.
The commits after abed5aa add the release run's records, pictures and pin tables and the tools note; none changes a layout or a sign-off figure.

Release 1.4.1 is commit 14af614 (tag v1.4.1), rebuilt from its tag. It is release 1.4 with two changes of the tree stage: the tree builder spends no skew on purpose (the option of run r29, back), and setup repair after the tree is left to the global-route stage (run r35).
The release run r37 cloned 14af614 into a new folder with no build folder and signed off all four configurations with --release, with every own measurement passing, 28 IR offsets within 2% and both hand-off packages (runs/r37_release.rst).

Release 1.4 is commit 1d45688 (tag v1.4), signed off by the release run r34 (runs/r34_release.rst) with the two own-measurement misses above listed.

Earlier releases are rebuilt from their tags in a clean clone with an empty build folder: `git checkout v1.4.1` (14af614), `v1.4` (1d45688), `v1.3` (1916cae), `v1.2` (eab8988), `v1.1` (79f19b7) or `v1.0` (210bb71), then `make signoff` and `make handoff`.

Open:

- The 1.25 GHz grade keeps 9.0 ps of setup at SS in sign-off (+3.6 ps in the flow's own timing of the flat pair) after the setup round on its extracted routes, against 14.2 ps in release 1.4.1.
- Cells added by the layout flow came close to the ceiling of 7,000 in the 1.125 GHz grade (6,842, against 6,358 in its earlier layout) after a new synthesis and placement of an RTL change of three gates; the wide derivative adds 6,544. The square derivative's IR drop at its worst strap offset is 1.91% against 2%.
- Sign-off's electrical check lists no clock pin against the SDC's clock-path slew limit: it passed release 1.6's wide layout with two clock pins over it. The clock report is the project's check of that limit, on sign-off's extraction. The 1.25 GHz grade's worst clock pin is 58.3 ps at SS (u_source's SRAM clock gate), 1.7 ps under the limit.
- The flow's own extraction, from which the hand-off SPEF and timing views are written and on which its stages repair, reads less slew on the clock trees than sign-off's: at the worst pin of each delivered configuration 2.1 to 3.7 ps less (49.1, 56.2, 50.4 and 43.5 ps against 51.9, 58.3, 52.5 and 47.2 ps, runs r45, r46 and r47). The two extractors read the same layout and rules differently: on the net that feeds the 1.25 GHz grade's worst pin, 17.6 fF against 18.7 fF, most of it coupling (1.7 against 2.5 fF), and the layout tool gives its own figure again when it reads the final DEF as sign-off does (run r48).
- The column test puts the block in the upper instance's place with a bench model as the lower one, because a sign-off bench may hold the design once, and that model sends about two cycles sooner after its reset than a real block would. The bases' bench is the locked one, which does not run the new tests.
- The trial top of the abstract holds one instance. A column with the top's own buses on the reserved M7 tracks has not been routed.
- The wide derivative's weight bus, 52% longer than the grade's, and the 272 setup buffers on its scan-enable tree were measured on r42's layout and not again. Its power and IR drop rest on the SRAM views, which charge a 256x256 access as a 256x128 one; `make ir-margin` with 5.0 mW on each 256x256 macro gives at most 1.25% (run r48).
- The grades' ECO changes the masks of M1 to M7 and V1 to V6, not M2 to M5 as planned: every via onto a spare's pin puts a shape on M1, and the router takes M6 and M7 again for the touched nets that run there in the base (the read address). Only the touched nets differ from the base (the route stage's list), and the frozen table holds M8, M9, V7 and V8.
- No ECO was tried on the derivatives, so their spares and the plan's estimate of the masks that a change of release 1.4's size would take (M1 to M5, V1 to V4) are untried.
- The square derivative cannot share a column with the 1.6:1 parts, whose chain pins lie elsewhere.
- Power, energy and the IR drop rest on the SRAM views, which are typical-only and charge every clock edge and nothing for an access.
- `make equiv-1v1` finds exactly the six SRAM clock pins different from 1.1, by design, and exits with a failure; the SRAM gate check and the idle-edge bench stand in for it.
- Three mutants survive because they change no output in any reachable state (doc/verification.rst), although the mutant bars pass; the wide derivative has a fourth, its hold register's enable held at 1.
- The SRAM macros have no layout in the kit, so DRC and LVS treat them as black boxes by their LEF.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | the plan (specification, floorplan, clocking), the interface, the integration notes, the generated pin table, the design review and the verification note |
| model/ | the bit-exact reference model and the generator of the test cases in tests/cases/ |
| rtl/, models/ | the RTL, one module per file, and behavioural models of the three SRAM macros |
| eco/ | the patches of release 1.4's ECO to the RTL, the model and the bench, and the bench's tests of the ready and credit outputs in a reset (the base bench is locked), applied to a copy |
| wide/ | the wide derivative's prediction wrapper and its patches of the top, the design file and the bench, applied to the ECO's copy |
| tb/ | the self-checking top-level testbench |
| tests/ | test cases, the benches of the own scan and reset checks, the proofs and the wide derivative's rule-breaking copies |
| constraints/ | SDC for the func and shift modes; the 1.25 GHz grade's functional SDC sets its period and reads the 1.125 GHz one |
| flow/ | the layout scripts, one per stage, their settings in flow/config.mk and flow/back_end.mk, each grade's own settings in flow/grade_1g125.mk and flow/grade_1g25.mk, and the derivatives' in flow/grade_square.mk and flow/grade_wide.mk |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools; see tools/README.rst |
| scripts/ | the project's own measurements |
| signoff/ | the sign-off configuration of each grade's base and ECO, of both derivatives, and what they share, the locked limits, the IR feed points and the frame of 1.1's layout for the drop-in check |
| runs/ | the table of runs and their records |

## Building and testing

The flow needs the tools listed in tools/README.rst, the ASAP7 platform in `$FLOW_HOME`, and the installed `signoff` command, which is the project's sign-off.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the testbench, coverage and mutants through `signoff`, the patched bench of the ECO under both ECO configurations, the proof of the record counters, the proof of the slot order on the patched RTL with its mutant, the bench on the 1.1 RTL with SRAM models that flip rd_out after an idle edge (`make macro-idle-check`), the wide derivative's bench, idle-edge bench and rule-breaking copies (`make wide-ci wide-idle-check wide-variants`), and then, for both grades and both derivatives side by side, synthesis, the layout flow through placement (the spare cells included), equivalence of the placed netlist with the RTL (the patched RTL, or its wide copy, for a derivative), `signoff --early` on the placed design and the floorplan check.

A stage target (`synth`, `place`, ... `final`, `views`) builds the base of the grade that `GRADE` names: `GRADE=1g125` (the default, build/gpm_refine) or `GRADE=1g25` (build/gpm_refine_1g25), or a derivative with `GRADE=square` (build/gpm_refine_square), which synthesizes the patched copy of the sources, or `GRADE=wide` (build/gpm_refine_wide), which synthesizes that copy with the change in wide/ (`make wide-source`, build/wide/source).
The ECO's stages (`eco-source`, `eco-synth`, `eco-map`, `eco-route`, `eco-final`, `eco-views`) apply the patches in eco/ to a copy of the sources in build/eco/source, synthesize it, put the change onto the base's spare cells (flow/eco_busy_id.tcl), route the touched nets again and extract, in build/eco/gpm_refine and build/eco/gpm_refine_1g25.
`make signoff` builds both grades' bases side by side to GDS and the hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC), and side by side, at most three configurations at a time (SIGNOFF_JOBS), runs the whole sign-off (signoff/gpm_refine.toml, signoff/gpm_refine_1g25.toml), sorts the power by group against the grade's ceilings (`make power-breakdown`) and runs the own measurements (`make own-checks`: SLVT share, clock report, abutment, scan shift, four-state reset, the buffer report with its ceilings, the SRAM gate check, leakage at SS and TT, and the spare report). The clock report reads the extraction that the sign-off run leaves in build/signoff, so it runs after sign-off.
The two derivatives are built and signed off beside them (signoff/gpm_refine_square.toml, signoff/gpm_refine_wide.toml) with the same own measurements.
It then builds both ECOs and does the same with their configurations (signoff/gpm_refine_eco.toml, signoff/gpm_refine_1g25_eco.toml), times the two ECO layouts abutted in both orders, and the wide derivative with each of them (`make mixed-column`), and runs the idle-edge benches, the wide derivative's rule-breaking copies, the proof of the counters and the proof of the slot order (`make proof-slots`, with `make proof-slots-mutant`).
`ECO=1` points a sign-off or own-measurement target at the grade's ECO layout, `SIGNOFF_FLAGS=--release` applies the release bars, and `GRADES=1g25 DERIVATIVES=` limits `signoff`, `handoff` and `ir-offsets` to one grade.
`make release-run RELEASE_DIR=DIR` clones a commit (`RELEASE_COMMIT`, HEAD by default) into the new folder DIR and runs there, with a log and a summary, `make signoff SIGNOFF_FLAGS=--release`, `make ir-offsets`, `make handoff` and the pictures of every configuration (scripts/release_run.sh).

`make handoff` collects what the top needs from each grade's ECO layout in build/handoff/gpm_refine and build/handoff/gpm_refine_1g25, and from each derivative's layout in build/handoff/gpm_refine_square and build/handoff/gpm_refine_wide with its cell renamed after it, each with its own manifest of checksums, as the integration notes describe. Both grades' cells keep the name gpm_refine; `HANDOFF_CELL=NAME` with one configuration in `GRADES` and `DERIVATIVES` renames its cell.
`make spare-report` lists the spare cells of a layout by kind and region, used or left, and fails on one that is missing, moved or not kept from repair.
`make buffer-report` counts the cells that the layout flow added after synthesis, by cause, and fails over the grade's ceilings (`BUFFER_LAYOUT=DIR` reads the final folder of a kept build), and `make buffer-stages` does the same on the placed, tree and global-route databases.
`make path-classes` sorts the setup endpoints under a threshold by the units of their worst paths, at a stage that `CLASSES_STAGE` names.
`make hold-correlation` compares FF hold on global routes with extraction by path class, and `make gate-activity` gives each clock gate's share of enabled cycles on the workload.
`make ir-offsets` repeats the sign-off's IR check of both grades' bases and ECOs and of both derivatives at the seven other offsets at which a top grid of M8 straps every 20 um meets the instances of a column.
`make ir-margin` repeats them with more power on one kind of macro (the wide derivative's 256x256 at 5.0 mW), and `make read-bus-wire` gives the routed wire of each SRAM read bus.
`make abstract-trial` routes a top with one instance of the hand-off abstract to every pin, on the top's grid and half a track off it, and fails on a pin with no access point or a router violation.
`make pin-table` writes the pin table in doc/ from the abstract, and `make unit-picture` and `make readme-picture` draw a grade's layout coloured by unit into build/pictures.
