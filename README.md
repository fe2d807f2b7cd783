# gpm_refine

gpm_refine is the offset refinement engine for geometric partitioning (GPM) in a video encoder, hardened as an ASAP7 macro in two speed grades: 1.125 GHz, the main product, and 1.25 GHz for the faster product.
For each luma CU of 8x8 to 16x16 samples it takes a descriptor, the source block and 13 predictions per side from a 128-bit job stream, scores the 16 shortlisted splits with weighted SADs, refines the best eight with blended SATD and a rate term, and sends a 64-bit record up a credit-based result chain.
The accelerator places eight of these in each column, abutted north to south. Both grades take the same slot, with the same ports, pins, outline, power grid and function.
Release 1.5 adds gpm_refine_square, a derivative with release 1.4's ECO function at 1.125 GHz in a 1:1 outline of 179.712 x 179.280 um for columns 181 um wide, which forms columns of its own (doc/integration.rst, Square derivative).
Release 1.6 adds gpm_refine_wide, the same function at 1.125 GHz in the grades' slot with one 256x256 prediction SRAM a side, four SRAM macros in all, which may share the grades' columns (doc/integration.rst, Wide derivative). Its release run has not been made yet (Status).

![routed layout of the 1.125 GHz grade's ECO of release 1.4.1, cells coloured by unit, spare cells marked](runs/routed_r39_1g125_small.png)

The picture is the routed layout of the 1.125 GHz grade's ECO of release 1.4.1 from the release run r39 of release 1.5 (the same DEF as runs r36 and r37), drawn by flow/unit_picture.py (`make readme-picture`): the four prediction SRAMs on the west and east edges, the source and weight SRAMs in the north corners, the logic in the centre coloured by unit, the chain strips at the middle of the south and north edges, and the spare cells as squares, red where the ECO used them and light blue where they are left.
runs/units_r39_1g125.png and runs/units_r39_1g25.png are the two grades' ECO layouts at full size, with a legend (`make unit-picture`), runs/units_r39_square.png is the square derivative's layout (run r39), and runs/units_r42_wide.png the wide derivative's (run r42).

Release 1.4 has 357 spare cells in 17 clusters in the base layout of both grades (361 in the fast grade, with four read-data hooks), and a metal-only ECO on that base that adds STATUS bit 1 (BUSY) and changes ID to 0x47504D03 (doc/interface.rst). The ECO adds, removes, moves and resizes no cell, and routes only the nets that it touches.
Release 1.4.1 is release 1.4 with two changes of the layout flow's tree stage that bring the two own measurements that 1.4 missed under their ceilings (doc/release.rst, Release 1.4.1).

| Target | Limit or goal | 1.4.1 ECO at 1.125 GHz (r36, r37, r39) | 1.4.1 ECO at 1.25 GHz (r36, r37, r39) | 1.5 square derivative at 1.125 GHz (r38, r39) | 1.6 wide derivative at 1.125 GHz (r42) |
|---|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS | PASS | PASS | PASS |
| clk_core period |  | 888.9 ps | 800 ps | 888.9 ps | 888.9 ps |
| cells added, removed, resized and moved by the ECO | 0 | 0, 0, 0, 0 | 0, 0, 0, 0 | no ECO | no ECO |
| nets rerouted by the ECO | 60 | 39 | 45 | |  |
| masks changed by the ECO | metal and vias only | M1 to M7, V1 to V6 | M1 to M7, V1 to V6 | estimate M1 to M5, V1 to V4 (no trial) | no ECO |
| spare cells used by the ECO, left |  | 17, 340 | 17 and the tie of the hooks, 343 | 0, 357 | 0, 357 |
| cells added by the layout flow, spares aside (make buffer-report) | 7,000 at 1.125 GHz, 9,000 at 1.25 GHz | 6,358 | 6,920 | 6,028 | 5,739 |
| placed cells | 56,000 at 1.125 GHz, 60,000 at 1.25 GHz | 54,430 | 55,780 | 55,120 | 54,554 |
| hold cells, of which on scan shift paths | 2,500, 500 | 1,674, 64 | 1,688, 94 | 1,673, 80 | 1,238, 74 |
| cell area | 8,300 um2 at 1.125 GHz, 8,600 um2 at 1.25 GHz | 8,168.4 um2 | 8,202.5 um2 | 8,153.4 um2 | 8,183.6 um2 |
| power at TT on the workload (estimate, SRAM views typical-only) | 48.5 mW at 1.125 GHz, 51.5 mW at 1.25 GHz | 43.41 mW | 48.44 mW | 43.38 mW | 38.35 mW |
| energy per 16x16 CU at TT | 95 nJ at 1.25 GHz | 88.4 nJ | 88.8 nJ | 88.3 nJ | 78.1 nJ |
| power of the clock tree and gates at TT (make power-breakdown) | 5.8 mW at 1.25 GHz | 4.98 mW | 5.50 mW | 4.94 mW | 4.90 mW |
| cycles between 16x16 records | 2,400 | 2,291 | 2,291 | 2,291 | 2,291 |
| setup slack, func, SS / TT / FF | 0 | +20.6 / +211.6 / +283.0 ps | +14.2 / +150.6 / +219.9 ps | +23.3 / +209.9 / +286.3 ps | +22.3 / +192.3 / +273.3 ps |
| hold slack, func and shift, SS / TT / FF | 0 | +27.7 / +14.2 / +7.9 ps | +18.7 / +11.3 / +5.6 ps | +28.9 / +16.9 / +8.8 ps | +31.0 / +18.3 / +9.1 ps |
| clk_cfg paths of the ECO, BUSY and ID into the read data included, setup at SS / hold at FF (flow's final timing) | 0 | +76.7 / +10.1 ps | +48.9 / +10.9 ps | +155.7 / +11.9 ps | +84.5 / +9.9 ps |
| die, 1.6:1 outline frozen at RTL freeze | 32,518 um2 | 228.096 x 142.560 um, the base's ports, pins and outline ([frozen]) | the same | 179.712 x 179.280 um, 32,219 um2, 1:1 (limits 181 x 181 um) | 228.096 x 142.560 um, the grades' slot, 1.1's ports, pins and outline ([frozen]) |
| SLVT share of cells | 25% | 0% | 17.93% | 0% | 0% |
| leakage at TT and SS, standard cells |  | 0.026 and 0.257 mW | 0.105 and 0.727 mW | 0.025 and 0.257 mW | 0.022 and 0.236 mW |
| clk_core insertion at SS, without derates | 350 ps | 310.5 ps | 334.6 ps | 274.6 ps | 334.4 ps |
| clk_core skew at SS, SRAM clock pins included | 80 ps | 48.0 ps | 44.3 ps | 30.5 ps | 77.0 ps |
| south chain registers against north | 0 to -25 ps | -11.6 to -13.9 ps | -10.9 to -12.9 ps | -10.1 to -12.4 ps | -11.6 to -13.8 ps |
| clock-tree slew at SS (SDC clock-path limit) | 60 ps | 46.3 ps | 51.1 ps | 47.4 ps | 43.4 ps |
| static IR drop, worse rail, fed at the top's M8 straps; worst of the seven other offsets | 2% | 1.41%; 1.47% (r37) | 1.76%; 1.70% (r37) | 1.66%; 1.78% (r38, r39) | 1.02%; 1.22% (r42) |
| abutment, views against flat timing, SS / TT / FF | 10 ps | 1.0 / 0.4 / 0.5 ps | 1.1 / 0.7 / 0.6 ps | 0.7 / 0.4 / 0.5 ps | 1.1 / 0.5 / 0.6 ps |
| chain-net slew of two abutted instances at SS | 319 ps (receiving pins) | 30.0 ps | 31.5 ps | 27.4 ps | 28.4 ps |
| worst hold of two abutted instances flat at FF, against one alone |  | 9.8 ps, the same | 5.7 ps, the same | 8.9 ps, the same | 9.3 ps, the same |
| router and DRC violations | 0 | 0 and 0 | 0 and 0 | 0 and 0 | 0 and 0 |

The bases' figures, the ECO's paths and the spares by kind and region are in doc/release.rst, and the figures of 1.2 and earlier releases there too.

## Status

Release 1.6 is in progress at the commit of this README. The wide derivative gpm_refine_wide is built from the patched copy of the sources with its own prediction wrapper (wide/), and the five configurations of release 1.5 are unchanged: their floorplans and placements, rebuilt with the changed scripts, are byte-identical to r39's, and no later stage reran.
The derivative's plan and its review (DR-65 to DR-74) landed before its first layout run. A trial to global route (r40) showed no congestion. The first full run (r41) missed the cell-area goal by 4.8 um2 and the ceiling of added cells by 9, with 875 hold cells into the SRAM inputs. Run r42 clocks the macros two tree levels ahead of their registers and gave SIGNOFF PASS (29 checks) with the record, every own measurement passing, the mixed column with both grades in both orders, and IR within 2% at all eight strap offsets (worst 1.22%) (runs/r42_wide_signoff.rst). The column of the table comes from r42.
`make wide-variants` shows each check of the held half failing on a copy that breaks its rule (run r43).
On the same layout, `signoff run signoff/gpm_refine_wide.toml --release` at commit 6edcddb gave SIGNOFF PASS with the release bars and the record compared (30 checks), `make ir-margin` passed at all eight offsets with 5.0 mW on each 256x256 macro (worst 1.25%), and `make handoff GRADES= DERIVATIVES=wide` built the derivative's package (12 files and the manifest, cell gpm_refine_wide).
CI (`.ci/run`) passed on a clean clone of 6edcddb with an empty HOME in 1,054 s on an idle machine, within the 20-minute aim.
Not yet done for 1.6: the release run (`make release-run` on all six configurations, `make ir-offsets`, `make handoff`) from a clean clone, and the tag.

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

- Release 1.6's release run has not been made, so the derivative has no PASS with --release from a clean clone yet and no tag.
- The wide derivative's skew with the SRAM clock pins is 77.0 ps against the 80 ps limit, the price of clocking its macros ahead of the hold registers; its weight bus came out 52% longer than the grade's; 272 of its setup buffers lie on the scan-enable tree for a reason not found.
- The wide derivative's power and IR drop rest on the SRAM views, which charge a 256x256 access as a 256x128 one; `make ir-margin` checks the grid with the grades' macro current per side (worst 1.25%, run r42).
- The 1.125 GHz grade's setup slack at SS is 20.6 ps, 12.8 ps less than in 1.4, the price of leaving setup repair to the global routes (796 fewer added cells); the fast grade's clk_core insertion is 334.6 ps against the 350 ps limit, as in 1.3.
- The grades' ECO changes the masks of M1 to M7 and V1 to V6, not M2 to M5 as planned: every via onto a spare's pin puts a shape on M1, and the router takes M6 and M7 again for the touched nets that run there in the base (the read address). Only the touched nets differ from the base (the route stage's list), and the frozen table holds M8, M9, V7 and V8.
- No ECO was tried on the derivative, so its spares and the plan's estimate of the masks that a change of release 1.4's size would take in it (M1 to M5, V1 to V4) are untried.
- The derivative cannot share a column with the 1.6:1 part, whose chain pins lie elsewhere.
- Power, energy and the IR drop rest on the SRAM views, which charge every clock edge and nothing for an access.
- `make equiv-1v1` finds exactly the six SRAM clock pins different from 1.1, by design, and exits with a failure; the SRAM gate check and the idle-edge bench stand in for it.
- Three mutants survive because they change no output in any reachable state (doc/verification.rst), although the mutant bars pass; the wide derivative has a fourth, its hold register's enable held at 1.
- The SRAM macros have no layout in the kit, so DRC and LVS treat them as black boxes by their LEF.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | the plan (specification, floorplan, clocking), the interface, the integration notes, the generated pin table, the design review and the verification note |
| model/ | the bit-exact reference model and the generator of the test cases in tests/cases/ |
| rtl/, models/ | the RTL, one module per file, and behavioural models of the three SRAM macros |
| eco/ | the patches of release 1.4's ECO to the RTL, the model and the bench, applied to a copy |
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
`make signoff` builds both grades' bases side by side to GDS and the hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC), and for both grades side by side runs the whole sign-off (signoff/gpm_refine.toml, signoff/gpm_refine_1g25.toml), sorts the power by group against the grade's ceilings (`make power-breakdown`) and runs the own measurements (`make own-checks`: SLVT share, clock report, abutment, scan shift, four-state reset, the buffer report with its ceilings, the SRAM gate check, leakage at SS and TT, and the spare report).
The two derivatives are built and signed off beside them (signoff/gpm_refine_square.toml, signoff/gpm_refine_wide.toml) with the same own measurements.
It then builds both ECOs and does the same with their configurations (signoff/gpm_refine_eco.toml, signoff/gpm_refine_1g25_eco.toml), times the two ECO layouts abutted in both orders, and the wide derivative with each of them (`make mixed-column`), and runs the idle-edge benches, the wide derivative's rule-breaking copies, the proof of the counters and the proof of the slot order (`make proof-slots`, with `make proof-slots-mutant`).
`ECO=1` points a sign-off or own-measurement target at the grade's ECO layout, `SIGNOFF_FLAGS=--release` applies the release bars, and `GRADES=1g25 DERIVATIVES=` limits `signoff`, `handoff` and `ir-offsets` to one grade.
`make release-run RELEASE_DIR=DIR` clones a commit (`RELEASE_COMMIT`, HEAD by default) into the new folder DIR and runs there, with a log and a summary, `make signoff SIGNOFF_FLAGS=--release`, `make ir-offsets`, `make handoff` and the pictures of every configuration (scripts/release_run.sh).

`make handoff` collects what the top needs from each grade's ECO layout in build/handoff/gpm_refine and build/handoff/gpm_refine_1g25, and from each derivative's layout in build/handoff/gpm_refine_square and build/handoff/gpm_refine_wide with its cell renamed after it, each with its own manifest of checksums, as the integration notes describe.
`make spare-report` lists the spare cells of a layout by kind and region, used or left, and fails on one that is missing, moved or not kept from repair.
`make buffer-report` counts the cells that the layout flow added after synthesis, by cause, and fails over the grade's ceilings (`BUFFER_LAYOUT=DIR` reads the final folder of a kept build), and `make buffer-stages` does the same on the placed, tree and global-route databases.
`make path-classes` sorts the setup endpoints under a threshold by the units of their worst paths, at a stage that `CLASSES_STAGE` names.
`make hold-correlation` compares FF hold on global routes with extraction by path class, and `make gate-activity` gives each clock gate's share of enabled cycles on the workload.
`make ir-offsets` repeats the sign-off's IR check of both grades' bases and ECOs and of both derivatives at the seven other offsets at which a top grid of M8 straps every 20 um meets the instances of a column.
`make ir-margin` repeats them with more power on one kind of macro (the wide derivative's 256x256 at 5.0 mW), and `make read-bus-wire` gives the routed wire of each SRAM read bus.
`make pin-table` writes the pin table in doc/ from the abstract, and `make unit-picture` and `make readme-picture` draw a grade's layout coloured by unit into build/pictures.
