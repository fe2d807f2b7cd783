# gpm_refine

gpm_refine is the offset refinement engine for geometric partitioning (GPM) in a video encoder, hardened as an ASAP7 macro in two speed grades: 1.125 GHz, the main product, and 1.25 GHz for the faster product.
For each luma CU of 8x8 to 16x16 samples it takes a descriptor, the source block and 13 predictions per side from a 128-bit job stream, scores the 16 shortlisted splits with weighted SADs, refines the best eight with blended SATD and a rate term, and sends a 64-bit record up a credit-based result chain.
The accelerator places eight of these in each column, abutted north to south. Both grades take the same slot, with the same ports, pins, outline, power grid and function.

![routed layout of the 1.125 GHz grade's ECO of release 1.4, cells coloured by unit, spare cells marked](runs/routed_r33_1g125_small.png)

The picture is the routed layout of the 1.125 GHz grade's ECO of release 1.4 from run r33, which the release run r34 rebuilt byte for byte, drawn by flow/unit_picture.py (`make readme-picture`): the four prediction SRAMs on the west and east edges, the source and weight SRAMs in the north corners, the logic in the centre coloured by unit, the chain strips at the middle of the south and north edges, and the spare cells as squares, red where the ECO used them and light blue where they are left.
runs/units_r33_1g125.png and runs/units_r33_1g25.png are the two grades' ECO layouts at full size, with a legend (`make unit-picture`).

Release 1.4 has 357 spare cells in 17 clusters in the base layout of both grades (361 in the fast grade, with four read-data hooks), and a metal-only ECO on that base that adds STATUS bit 1 (BUSY) and changes ID to 0x47504D03 (doc/interface.rst). The ECO adds, removes, moves and resizes no cell, and routes only the nets that it touches.

| Target | Limit or goal | 1.4 ECO at 1.125 GHz (r33, r34) | 1.4 ECO at 1.25 GHz (r34) | 1.3 at 1.125 GHz (r27, r28) | 1.3 at 1.25 GHz (r27, r28) |
|---|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS | PASS | PASS, and PASS with --release | PASS, and PASS with --release |
| clk_core period | | 888.9 ps | 800 ps | 888.9 ps | 800 ps |
| cells added, removed, resized and moved by the ECO | 0 | 0, 0, 0, 0 | 0, 0, 0, 0 | | |
| nets rerouted by the ECO | 60 | 39 | 43 | | |
| masks changed by the ECO | metal and vias only | M1 to M7, V1 to V6 | M1 to M7, V1 to V6 | | |
| spare cells used by the ECO, left | | 17, 340 | 17 and the tie of the hooks, 343 | | |
| cells added by the layout flow, spares aside (make buffer-report) | 7,000 at 1.125 GHz, 9,000 at 1.25 GHz | 7,154 (over, tb/pending) | 7,218 | 6,816 | 6,933 |
| placed cells | 56,000 at 1.125 GHz, 60,000 at 1.25 GHz | 54,889 | 56,032 | 54,753 | 55,450 |
| hold cells, of which on scan shift paths | 2,500, 500 | 1,712, 67 | 1,769, 122 | 1,799, 94 | 1,843, 92 |
| cell area | 8,300 um2 at 1.125 GHz, 8,600 um2 at 1.25 GHz | 8,182.5 um2 | 8,231.8 um2 | 8,151.6 um2 | 8,155.9 um2 |
| power at TT on the workload (estimate, SRAM views typical-only) | 48.5 mW at 1.125 GHz, 51.5 mW at 1.25 GHz | 43.46 mW | 49.02 mW | 43.61 mW | 48.46 mW |
| energy per 16x16 CU at TT | 95 nJ at 1.25 GHz | 88.5 nJ | 89.8 nJ | 88.8 nJ | 88.8 nJ |
| power of the clock tree and gates at TT (make power-breakdown) | 5.8 mW at 1.25 GHz | 4.99 mW | 5.90 mW (over, tb/pending) | | |
| cycles between 16x16 records | 2,400 | 2,291 | 2,291 | 2,291 | 2,291 |
| setup slack, func, SS / TT / FF | 0 | +33.4 / +190.0 / +267.1 ps | +18.5 / +163.0 / +223.8 ps | +23.9 / +217.6 / +286.1 ps | +18.3 / +152.0 / +214.1 ps |
| hold slack, func and shift, SS / TT / FF | 0 | +27.4 / +16.3 / +8.7 ps | +20.6 / +11.7 / +6.5 ps | +25.8 / +13.4 / +7.8 ps | +21.0 / +11.4 / +6.5 ps |
| BUSY and ID paths into the read data, setup at SS / hold at FF (flow's final timing) | 0 | +19.4 / +27.3 ps | +88.9 / +38.1 ps | | |
| die, 1.6:1 outline frozen at RTL freeze | 32,518 um2 | 228.096 x 142.560 um, the base's ports, pins and outline ([frozen]) | the same | the same as 1.1 | the same |
| SLVT share of cells | 25% | 0% | 19.84% | 0% | 19.76% |
| leakage at TT and SS, standard cells | | 0.025 and 0.257 mW | 0.118 and 0.797 mW | 0.024 and 0.237 mW | 0.113 and 0.767 mW |
| clk_core insertion at SS, without derates | 350 ps | 309.4 ps | 310.5 ps | 320.0 ps | 335.2 ps |
| clk_core skew at SS, SRAM clock pins included | 80 ps | 47.2 ps | 39.8 ps | 66.0 ps | 49.5 ps |
| south chain registers against north | 0 to -25 ps | -10.7 to -12.9 ps | -10.9 to -12.8 ps | -12.0 to -14.1 ps | -11.8 to -13.8 ps |
| clock-tree slew at SS (SDC clock-path limit) | 60 ps | 46.6 ps | 48.7 ps | 46.6 ps | 46.2 ps |
| static IR drop, worse rail, fed at the top's M8 straps; worst of the seven other offsets | 2% | 1.43%; 1.46% (r34) | 1.81%; 1.75% (r34) | 1.36% | 1.77% |
| abutment, views against flat timing, SS / TT / FF | 10 ps | 1.0 / 0.5 / 0.6 ps | 1.0 / 0.5 / 0.7 ps | 1.0 / 0.4 / 0.6 ps | 1.1 / 0.5 / 0.6 ps |
| chain-net slew of two abutted instances at SS | 319 ps (receiving pins) | 31.2 ps | 29.6 ps | 31.6 ps | 31.1 ps |
| worst hold of two abutted instances flat at FF, against one alone | | 9.1 ps, the same | 6.6 ps, the same | 8.0 ps, the same | 6.6 ps, the same |
| router and DRC violations | 0 | 0 and 0 | 0 and 0 | 0 and 0 | 0 and 0 |

The bases' figures, the ECO's paths and the spares by kind and region are in doc/release.rst, and the figures of 1.2 and earlier releases there too.

## Status

Release 1.4 is commit 1d45688 (tag v1.4).
The release run r34 cloned 1d45688 into a new folder with no build folder and ran `make signoff SIGNOFF_FLAGS=--release`, which builds both bases and both ECOs and runs `signoff run` with --release on all four configurations: SIGNOFF PASS on each, 30 checks with the record (runs/r34_release.rst). It then ran `make ir-offsets` (28 offsets, worst 1.46% and 1.75%, limit 2%) and `make handoff` (12 files and a manifest for each grade's ECO layout).
Run r33 had signed off all four in the working checkout and recorded their figures (runs/r33_signoff.rst).
Every own measurement passes on the four layouts but two, which tb/pending lists:

- the 1.125 GHz grade's layout flow added 7,154 cells, spares aside, against the 7,000 ceiling of the buffer report, in its base and so in its ECO;
- the fast grade's clock tree and gates draw 5.90 mW at TT against the 5.8 mW ceiling of its power breakdown, in its base and ECO. Run r33's layouts, built with the tree option that forbids skew on purpose, drew 5.52 mW; the option was taken out before the release commit on a wrong diagnosis (runs/r29_skew.rst).

CI (`.ci/run`, which runs `make ci`) passed on a clean clone of 1d45688 with an empty HOME in 929 s, while the release run used the machine.
The commits after 1d45688 add the records, pictures and notes, and one change of make: `make signoff` now runs every own measurement even when one fails. None changes a layout or a sign-off figure.

Earlier releases are rebuilt from their tags in a clean clone with an empty build folder: `git checkout v1.3` (1916cae), `v1.2` (eab8988), `v1.1` (79f19b7) or `v1.0` (210bb71), then `make signoff` and `make handoff`.

Open:

- The 1.125 GHz base's added cells, 7,154 against the 7,000 ceiling (tb/pending). The spares move global placement, and with it repair.
- The fast grade's clock tree and gates, 5.90 mW against the 5.8 mW ceiling (tb/pending). Putting the tree option of run r29 back is the fix.
- The ECO changes the masks of M1 to M7 and V1 to V6, not M2 to M5 as planned: every via onto a spare's pin puts a shape on M1, and the router takes M6 and M7 again for the touched nets that run there in the base (the read address). Only the touched nets differ from the base (the route stage's list), and the frozen table holds M8, M9, V7 and V8.
- BUSY = slot_busy[run_slot] | record_sent rests on the two slots being taken and freed in turn, which the bench reaches in every run but nothing proves.
- Power, energy and the IR drop rest on the SRAM views, which charge every clock edge and nothing for an access.
- `make equiv-1v1` finds exactly the six SRAM clock pins different from 1.1, by design, and exits with a failure; the SRAM gate check and the idle-edge bench stand in for it.
- Three mutants survive because they change no output in any reachable state (doc/verification.rst), although the mutant bars pass.
- The SRAM macros have no layout in the kit, so DRC and LVS treat them as black boxes by their LEF.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | the plan (specification, floorplan, clocking), the interface, the integration notes, the generated pin table, the design review and the verification note |
| model/ | the bit-exact reference model and the generator of the test cases in tests/cases/ |
| rtl/, models/ | the RTL, one module per file, and behavioural models of the two SRAM macros |
| eco/ | the patches of release 1.4's ECO to the RTL, the model and the bench, applied to a copy |
| tb/ | the self-checking top-level testbench |
| tests/ | test cases and the benches of the own scan and reset checks |
| constraints/ | SDC for the func and shift modes; the 1.25 GHz grade's functional SDC sets its period and reads the 1.125 GHz one |
| flow/ | the layout scripts, one per stage, their settings in flow/config.mk and flow/back_end.mk, and each grade's own settings in flow/grade_1g125.mk and flow/grade_1g25.mk |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools; see tools/README.rst |
| scripts/ | the project's own measurements |
| signoff/ | the sign-off configuration of each grade's base and ECO and what they share, the locked limits, the IR feed points and the frame of 1.1's layout for the drop-in check |
| runs/ | the table of runs and their records |

## Building and testing

The flow needs the tools listed in tools/README.rst, the ASAP7 platform in `$FLOW_HOME`, and the installed `signoff` command, which is the project's sign-off.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the testbench, coverage and mutants through `signoff`, the patched bench of the ECO under both ECO configurations, the proof of the record counters and the bench on the 1.1 RTL with SRAM models that flip rd_out after an idle edge (`make macro-idle-check`), and then, for both grades side by side, synthesis, the layout flow through placement (the spare cells included), equivalence of the placed netlist with the RTL, `signoff --early` on the placed design and the floorplan check.

A stage target (`synth`, `place`, ... `final`, `views`) builds the base of the grade that `GRADE` names: `GRADE=1g125` (the default, build/gpm_refine) or `GRADE=1g25` (build/gpm_refine_1g25).
The ECO's stages (`eco-source`, `eco-synth`, `eco-map`, `eco-route`, `eco-final`, `eco-views`) apply the patches in eco/ to a copy of the sources in build/eco/source, synthesize it, put the change onto the base's spare cells (flow/eco_busy_id.tcl), route the touched nets again and extract, in build/eco/gpm_refine and build/eco/gpm_refine_1g25.
`make signoff` builds both grades' bases side by side to GDS and the hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC), and for both grades side by side runs the whole sign-off (signoff/gpm_refine.toml, signoff/gpm_refine_1g25.toml), sorts the power by group against the grade's ceilings (`make power-breakdown`) and runs the own measurements (`make own-checks`: SLVT share, clock report, abutment, scan shift, four-state reset, the buffer report with its ceilings, the SRAM gate check, leakage at SS and TT, and the spare report).
It then builds both ECOs and does the same with their configurations (signoff/gpm_refine_eco.toml, signoff/gpm_refine_1g25_eco.toml), times the two ECO layouts abutted in both orders (`make mixed-column`), and runs the idle-edge bench and the proof of the counters.
`ECO=1` points a sign-off or own-measurement target at the grade's ECO layout, `SIGNOFF_FLAGS=--release` applies the release bars, and `GRADES=1g25` limits `signoff`, `handoff` and `ir-offsets` to one grade.

`make handoff` collects what the top needs from each grade's ECO layout in build/handoff/gpm_refine and build/handoff/gpm_refine_1g25, each with its own manifest of checksums, as the integration notes describe.
`make spare-report` lists the spare cells of a layout by kind and region, used or left, and fails on one that is missing, moved or not kept from repair.
`make buffer-report` counts the cells that the layout flow added after synthesis, by cause, and fails over the grade's ceilings (`BUFFER_LAYOUT=DIR` reads the final folder of a kept build), and `make buffer-stages` does the same on the placed, tree and global-route databases.
`make path-classes` sorts the setup endpoints under a threshold by the units of their worst paths, at a stage that `CLASSES_STAGE` names.
`make hold-correlation` compares FF hold on global routes with extraction by path class, and `make gate-activity` gives each clock gate's share of enabled cycles on the workload.
`make ir-offsets` repeats the sign-off's IR check of both grades' bases and ECOs at the seven other offsets at which a top grid of M8 straps every 20 um meets the instances of a column.
`make pin-table` writes the pin table in doc/ from the abstract, and `make unit-picture` and `make readme-picture` draw a grade's layout coloured by unit into build/pictures.
