# gpm_refine

gpm_refine is the offset refinement engine for geometric partitioning (GPM) in a video encoder, hardened as an ASAP7 macro in two speed grades: 1.125 GHz, the main product, and 1.25 GHz for the faster product.
For each luma CU of 8x8 to 16x16 samples it takes a descriptor, the source block and 13 predictions per side from a 128-bit job stream, scores the 16 shortlisted splits with weighted SADs, refines the best eight with blended SATD and a rate term, and sends a 64-bit record up a credit-based result chain.
The accelerator places eight of these in each column, abutted north to south. Both grades take the same slot, with the same ports, pins, outline, power grid and function.

![routed layout of the 1.25 GHz grade of release 1.3, cells coloured by unit](runs/routed_r28_1g25_small.png)

The picture is the routed layout of the 1.25 GHz grade of release 1.3 from the release run r28, drawn by flow/unit_picture.py (`make GRADE=1g25 readme-picture`): the four prediction SRAMs on the west and east edges, the source and weight SRAMs in the north corners, the logic in the centre coloured by unit, and the chain strips at the middle of the south and north edges.
runs/units_r28_1g25.png and runs/units_r28_1g125.png are the two grades at full size, with a legend (`make unit-picture`).

| Target | Limit or goal | 1.3 at 1.25 GHz (r27, r28) | 1.3 at 1.125 GHz (r27, r28) | 1.2 (r19, r20) |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS, and PASS with --release | PASS, and PASS with --release | PASS, and PASS with --release |
| clk_core period | | 800 ps | 888.9 ps | 888.9 ps |
| cells added by the layout flow (make buffer-report) | 9,000 at 1.25 GHz, 7,000 at 1.125 GHz | 6,933 | 6,816 | 6,780 |
| placed cells | 60,000 at 1.25 GHz, 56,000 at 1.125 GHz | 55,450 | 54,753 | 54,208 |
| hold cells, of which on scan shift paths | 2,500, 500 | 1,843, 92 | 1,799, 94 | 1,623, 58 |
| cell area | 8,600 um2 at 1.25 GHz, 8,300 um2 at 1.125 GHz | 8,155.9 um2 | 8,151.6 um2 | 8,141.1 um2 |
| power at TT on the workload (estimate, SRAM views typical-only) | 51.5 mW at 1.25 GHz, 48.5 mW at 1.125 GHz | 48.46 mW | 43.61 mW | 43.27 mW |
| energy per 16x16 CU at TT | 95 nJ at 1.25 GHz | 88.8 nJ | 88.8 nJ | 88.1 nJ |
| cycles between 16x16 records | 2,400 | 2,291 | 2,291 | 2,291 |
| setup slack, func, SS / TT / FF | 0 | +18.3 / +152.0 / +214.1 ps | +23.9 / +217.6 / +286.1 ps | +30.2 / +202.9 / +284.5 ps |
| hold slack, func and shift, SS / TT / FF | 0 | +21.0 / +11.4 / +6.5 ps | +25.8 / +13.4 / +7.8 ps | +27.0 / +15.7 / +8.9 ps |
| synthesized cells | 100,000 | 50,177 | 49,572 | 49,572 |
| die, 1.6:1 outline frozen at RTL freeze | 32,518 um2 | 228.096 x 142.560 um, the same ports, pins and pin order as 1.1 ([frozen]) | the same | the same |
| SLVT share of cells | 25% | 19.76% | 0% | 0% |
| leakage at TT and SS, standard cells | | 0.113 and 0.767 mW | 0.024 and 0.237 mW | 0.026 and 0.257 mW |
| clk_core insertion at SS, without derates | 350 ps | 335.2 ps | 320.0 ps | 307.5 ps |
| clk_core skew at SS, SRAM clock pins included | 80 ps | 49.5 ps | 66.0 ps | 43.0 ps |
| south chain registers against north | 0 to -25 ps | -11.8 to -13.8 ps | -12.0 to -14.1 ps | -9.4 to -11.2 ps |
| clock-tree slew at SS (SDC clock-path limit) | 60 ps | 46.2 ps | 46.6 ps | 49.2 ps |
| static IR drop, worse rail, fed at the top's M8 straps; worst of the seven other offsets | 2% | 1.77%; 1.77% (r28) | 1.36%; 1.40% (r28) | 1.42%; 1.44% (r20) |
| abutment, views against flat timing, SS / TT / FF | 10 ps | 1.1 / 0.5 / 0.6 ps | 1.0 / 0.4 / 0.6 ps | 1.1 / 0.5 / 0.6 ps |
| chain-net slew of two abutted instances at SS | 319 ps (receiving pins) | 31.1 ps | 31.6 ps | 24.8 ps |
| worst hold of two abutted instances flat at FF, against one alone | | 6.6 ps, the same | 8.0 ps, the same | 9.0 ps, the same |
| chain data arcs over the 64 bits at SS: input hold, clock to output (rise) | set by fixed cells | 163.1 to 165.8, 454.3 to 481.1 ps | 137.0 to 139.7, 430.3 to 456.6 ps | 145.4 to 184.6, 443.1 to 544.5 ps |
| router and DRC violations | 0 | 0 and 0 | 0 and 0 | 0 and 0 |

The figures of 1.1 and 1.0 are in doc/release.rst.

## Status

Release 1.3 is commit 1916cae (tag v1.3), both grades from one RTL and one flow.
Run r27 signed off both grades in the working checkout and recorded their figures (runs/r27_signoff.txt).
The release run r28 cloned 1916cae into a new folder with an empty build folder and ran `make signoff SIGNOFF_FLAGS=--release`, which runs `signoff run` with --release on both configurations (SIGNOFF PASS on each, 30 checks with the record, every own measurement passing), `make ir-offsets` (within 1.40% and 1.77% at every offset) and `make handoff` (12 files and a manifest for each grade), with figures equal to r27's (runs/r28_release.rst, runs/r28_signoff.txt).
CI passed on a clean clone of c5e346c, which differs from 1916cae only in notes, with an empty HOME in 9 minutes 23 seconds while the release run used the machine.
The commits after 1916cae add the records of r28, the pictures, the pin table and the notes; none changes what the build reads.
tb/pending, the list of open sign-off items, is empty.
doc/release.rst gives the plan and estimate of the fast grade, what changed and why, the paths by class before and after, the chain arcs, power by group and leakage, what rests on estimates and what is open; runs/r21_fast_grade.rst has the runs that led there.

Earlier releases are rebuilt from their tags (or commits) in a clean clone with an empty build folder: `git checkout v1.0` (210bb71), `git checkout v1.1` (79f19b7) or `git checkout v1.2` (eab8988), then `make signoff` and `make handoff`.
For 1.1, `make signoff` builds and signs off 1.0 and then the ECO of 1.1 on it. Runs r10, r14 and r20 did exactly this.

Open:

- The chain arcs are set by fixed cells in both grades, but the grades differ by their chain leaves' insertion (about 24 ps at SS), and both differ from 1.1's and 1.2's, which spread by up to 136 ps. A column that mixes grades or releases was not timed flat.
- The 1.125 GHz grade's clock skew rose from 43.0 to 66.0 ps (limit 80), with the tree's skew on purpose and the chain taps.
- Power, energy and the IR drop rest on the SRAM views, which charge every clock edge and nothing for an access (design review DR-34).
- `make equiv-1v1` finds exactly the six SRAM clock pins different from 1.1, by design, and exits with a failure; the SRAM gate check and the idle-edge bench stand in for it (DR-32, DR-33).
- Three mutants survive because they change no output in any reachable state (doc/verification.rst), although the mutant bars pass.
- The SRAM macros have no layout in the kit, so DRC and LVS treat them as black boxes by their LEF.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | the plan (specification, floorplan, clocking), the interface, the integration notes, the generated pin table, the design review and the verification note |
| model/ | the bit-exact reference model and the generator of the test cases in tests/cases/ |
| rtl/, models/ | the RTL, one module per file, and behavioural models of the two SRAM macros |
| tb/ | the self-checking top-level testbench |
| tests/ | test cases and the benches of the own scan and reset checks |
| constraints/ | SDC for the func and shift modes; the 1.25 GHz grade's functional SDC sets its period and reads the 1.125 GHz one |
| flow/ | the layout scripts, one per stage, their settings in flow/config.mk and flow/back_end.mk, and each grade's own settings in flow/grade_1g125.mk and flow/grade_1g25.mk |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools; see tools/README.rst |
| scripts/ | the project's own measurements |
| signoff/ | the sign-off configuration of each grade and what they share, the locked limits, the IR feed points and the frame of 1.1's layout for the drop-in check |
| runs/ | the table of runs and their records |

## Building and testing

The flow needs the tools listed in tools/README.rst, the ASAP7 platform in `$FLOW_HOME`, and the installed `signoff` command, which is the project's sign-off.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the testbench, coverage and mutants through `signoff`, the proof of the record counters and the bench on the 1.1 RTL with SRAM models that flip rd_out after an idle edge (`make macro-idle-check`), and then, for both grades side by side, synthesis, the layout flow through placement, equivalence of the placed netlist with the RTL, `signoff --early` on the placed design and the floorplan check.

A stage target (`synth`, `place`, ... `final`, `views`) builds the grade that `GRADE` names: `GRADE=1g125` (the default, build/gpm_refine) or `GRADE=1g25` (build/gpm_refine_1g25).
`make signoff` builds both grades' layouts side by side to GDS and the hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC), then for each grade runs the whole sign-off with its configuration (signoff/gpm_refine.toml, signoff/gpm_refine_1g25.toml), sorts the power by group against the grade's ceilings (`make power-breakdown`) and runs the own measurements (`make own-checks`: SLVT share, clock report, abutment, scan shift, four-state reset, the buffer report with its ceilings, the SRAM gate check and leakage at SS and TT), and then the idle-edge bench and the proof of the counters.
`SIGNOFF_FLAGS=--release` applies the release bars, and `GRADES=1g25` limits `signoff`, `handoff` and `ir-offsets` to one grade.

`make handoff` collects what the top needs in build/handoff/gpm_refine and build/handoff/gpm_refine_1g25, each with its own manifest of checksums, as the integration notes describe.
`make buffer-report` counts the cells that the layout flow added after synthesis, by cause, and fails over the grade's ceilings (`BUFFER_LAYOUT=DIR` reads the final folder of a kept build), and `make buffer-stages` does the same on the placed, tree and global-route databases.
`make path-classes` sorts the setup endpoints under a threshold by the units of their worst paths, at a stage that `CLASSES_STAGE` names.
`make hold-correlation` compares FF hold on global routes with extraction by path class, and `make gate-activity` gives each clock gate's share of enabled cycles on the workload.
`make ir-offsets` repeats the sign-off's IR check of both grades at the seven other offsets at which a top grid of M8 straps every 20 um meets the instances of a column.
`make pin-table` writes the pin table in doc/ from the abstract, and `make unit-picture` and `make readme-picture` draw a grade's layout coloured by unit into build/pictures.
