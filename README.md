# gpm_refine

gpm_refine is the offset refinement engine for geometric partitioning (GPM) in a video encoder, hardened as an ASAP7 macro at 1.125 GHz.
For each luma CU of 8x8 to 16x16 samples it takes a descriptor, the source block and 13 predictions per side from a 128-bit job stream, scores the 16 shortlisted splits with weighted SADs, refines the best eight with blended SATD and a rate term, and sends a 64-bit record up a credit-based result chain.
The accelerator places eight of these in each column, abutted north to south.

![routed layout of release 1.2, cells coloured by unit](runs/routed_r20_small.png)

The picture is the routed layout of release 1.2 from the release run r20, drawn by flow/unit_picture.py (`make readme-picture`): the four prediction SRAMs on the west and east edges, the source and weight SRAMs in the north corners, the logic in the centre coloured by unit, and the chain strips at the middle of the south and north edges.
runs/units_r20.png is the same layout at full size, with a legend (`make unit-picture`).

| Target | Limit or goal | 1.2 (runs r19, r20) | 1.1 (run r14) | 1.0 (run r10) |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS, and PASS with --release | PASS, and PASS with --release | PASS, and PASS with --release |
| cells added by the layout flow (make buffer-report) | 7,000 | 6,780 | 13,673 | 13,393 |
| placed cells | 56,000 (planned about 50,000) | 54,208 | 62,090 | 61,170 |
| hold cells, of which on scan shift paths | 2,500, 500 | 1,623, 58 | 6,359, 4,262 | 6,196, 4,262 |
| cell area | 8,300 um2 | 8,141.1 um2 | 8,600 um2 | 8,515 um2 |
| power at TT on the workload (estimate, SRAM views typical-only) | 48.5 mW | 43.3 mW | 50.5 mW | 50.3 mW |
| cycles between 16x16 records | 2,400 | 2,291 | 2,291 | 2,291 |
| setup slack, func, SS / TT / FF | 0 | +30.2 / +202.9 / +284.5 ps | +25.5 / +203.7 / +277.2 ps | +25.5 / +204.0 / +276.9 ps |
| hold slack, func and shift, SS / TT / FF | 0 | +27.0 / +15.7 / +8.9 ps | +46.2 / +29.7 / +18.1 ps | +45.2 / +28.9 / +18.1 ps |
| synthesized cells | 100,000 | 49,572 | 49,692 | 49,403 |
| die, 1.6:1 outline frozen at RTL freeze | 32,518 um2 | 228.096 x 142.560 um, the same ports, pins and pin order as 1.1 ([frozen]) | the same | the same |
| SLVT share of cells | 25% | 0% | 0% | 0% |
| clk_core insertion at SS, without derates | 350 ps | 307.5 ps | 298.0 ps | 298.0 ps |
| clk_core skew at SS, SRAM clock pins included | 80 ps | 43.0 ps | 48.1 ps | 48.1 ps |
| south chain registers against north | 0 to -25 ps | -9.4 to -11.2 ps | -10.3 to -11.9 ps | -10.3 to -11.8 ps |
| clock-tree slew at SS (SDC clock-path limit) | 60 ps | 49.2 ps | 46.9 ps | 44.6 ps |
| static IR drop, worse rail, fed at the top's M8 straps | 2% | 1.42%; 1.44% at the worst strap offset (r20) | 1.58% | 1.60% |
| abutment, views against flat timing, SS / TT / FF | 10 ps | 1.1 / 0.5 / 0.6 ps | 1.1 / 0.5 / 0.5 ps | 0.7 / 0.5 / 0.5 ps |
| chain-net slew of two abutted instances at SS | 319 ps (receiving pins) | 24.8 ps | 21.6 ps | 21.6 ps |
| worst hold of two abutted instances flat at FF, against one alone | | 9.0 ps, the same | 20.2 ps, the same | 19.9 ps, the same |
| router and DRC violations | 0 | 0 and 0 | 0 and 0 | 0 and 0 |

## Status

Release 1.2 is commit eab8988 (tag v1.2).
It is a new layout of the 1.1 function with the SRAM clocks gated by each macro's chip enable, the scan chains stitched again after the clock tree, hold margins taken from a measured correlation, and the north chain register kept from loading in reset.
Run r19 signed it off in the working checkout and recorded its figures (runs/r19_signoff.txt). The release run r20 cloned eab8988 into a new folder with an empty build folder and ran `make signoff` (SIGNOFF PASS, 30 checks, every own measurement passing), `signoff run signoff/gpm_refine.toml --release` (SIGNOFF PASS), `make ir-offsets` (within 1.44% at every offset) and `make handoff` (12 files), with figures equal to r19's (runs/r20_release.rst, runs/r20_signoff.txt).
CI passed on a clean clone of eab8988 with an empty HOME in 9 minutes 31 seconds.
The commits after eab8988 add these records, the notes and the README, a shared helper of the own simulation checks, and tools/README rows; none changes the layout flow.
tb/pending, the list of open sign-off items, is empty.
doc/release.rst says what changed and why, the cells by cause before and after, and what rests on estimates.

Earlier releases are rebuilt from their tags (or commits) in a clean clone with an empty build folder: `git checkout v1.0` (210bb71) or `git checkout v1.1` (79f19b7), then `make signoff`, which for 1.1 builds and signs off 1.0 and then the ECO of 1.1 on it, and `make handoff`.
Runs r10 and r14 did exactly this.

Open:

- The chain ports' Liberty arcs differ from 1.1's by up to 96 ps (doc/release.rst, Drop-in). Both layouts meet the 311 ps chain budgets.
- The power saving, and so the power goal, rests on the SRAM views, which charge every clock edge and nothing for an access (design review DR-34).
- Setup repair adds 3,141 cells, more than the estimate's 2,000; gating register groups, which was to shorten their paths, broke the insertion limit (runs/r16_gating.rst).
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
| constraints/ | SDC for the func and shift modes |
| flow/ | the layout scripts, one per stage, and their settings in flow/config.mk and flow/back_end.mk |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools; see tools/README.rst |
| scripts/ | the project's own measurements |
| signoff/ | the sign-off configuration, the locked limits, the IR feed points and the frame of 1.1's layout for the drop-in check |
| runs/ | the table of runs and their records |

## Building and testing

The flow needs the tools listed in tools/README.rst, the ASAP7 platform in `$FLOW_HOME`, and the installed `signoff` command, which is the project's sign-off.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the testbench, coverage and mutants through `signoff`, the proof of the record counters, the bench on the 1.1 RTL with SRAM models that flip rd_out after an idle edge (`make macro-idle-check`), synthesis, the layout flow through placement, equivalence of the placed netlist with the RTL, `signoff --early` on the placed design and the floorplan check.

`make signoff` builds the layout to GDS and the hand-off views (build/gpm_refine/final and build/gpm_refine/views: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC), runs the whole sign-off, sorts the power by group (`make power-breakdown`), runs the own measurements (`make own-checks`: SLVT share, clock report, abutment, scan shift, four-state reset, the buffer report with its ceilings, the SRAM gate check and the idle-edge bench) and proves the counters.

`make handoff` collects what the top needs in build/handoff/ with a manifest of checksums, as the integration notes describe.
`make buffer-report` counts the cells that the layout flow added after synthesis, by cause, and fails over the ceilings of 1.2 (`BUFFER_LAYOUT=DIR` reads the final folder of a kept build), and `make buffer-stages` does the same on the placed, tree and global-route databases.
`make hold-correlation` compares FF hold on global routes with extraction by path class, and `make gate-activity` gives each clock gate's share of enabled cycles on the workload.
`make ir-offsets` repeats the sign-off's IR check at the seven other offsets at which a top grid of M8 straps every 20 um meets the instances of a column.
`make pin-table` writes the pin table in doc/ from the abstract, and `make unit-picture` and `make readme-picture` draw the layout coloured by unit into build/pictures.
