# gpm_refine

gpm_refine is the offset refinement engine for geometric partitioning (GPM) in a video encoder, hardened as an ASAP7 macro at 1.125 GHz.
For each luma CU of 8x8 to 16x16 samples it takes a descriptor, the source block and 13 predictions per side from a 128-bit job stream, scores the 16 shortlisted splits with weighted SADs, refines the best eight with blended SATD and a rate term, and sends a 64-bit record up a credit-based result chain.
The accelerator places eight of these in each column, abutted north to south.

![routed layout, cells coloured by unit](runs/routed_r10_small.png)

The picture is the routed layout of the release run r10, drawn by flow/unit_picture.py (`make readme-picture`): the four prediction SRAMs on the west and east edges, the source and weight SRAMs in the north corners, the logic in the centre coloured by unit, and the chain strips at the middle of the south and north edges.
runs/units_r10.png is the same layout at full size, with a legend (`make unit-picture`).

## Status

Release 1.0 is commit 210bb71 (tag v1.0).
`make signoff` from a clean checkout of that commit with an empty build folder (run r10) gave SIGNOFF PASS, every own measurement passed, and `signoff run signoff/gpm_refine.toml --release` on the same build gave SIGNOFF PASS.
`make handoff` then built the hand-off package (doc/integration.rst).
signoff/pending is empty.
The figures below are those of r10, which repeated those of r09 (the closing run in the working checkout, recorded in runs/signoff.csv).
doc/release.rst says what 1.0 contains and what rests on estimates.

| Target | Limit | Measured (run r10) |
|---|---|---|
| cycles between 16x16 records | 2,400 | 2,291 (bench, test=workload) |
| setup slack, func, SS / TT / FF | 0 | +25.5 / +204.0 / +276.9 ps |
| hold slack, func and shift, SS / TT / FF | 0 | +45.2 / +28.9 / +18.1 ps |
| synthesized cells | 100,000 (planned 50,000) | 49,403 |
| placed cells | about 50,000 | 61,170 (with tree, hold and port buffers) |
| die, 1.6:1 outline frozen at RTL freeze | 32,518 um2 | 228.096 x 142.560 um, 32,517 um2 |
| SLVT share of cells | 25% | 0% |
| clk_core insertion at SS, without derates | 350 ps | 298.0 ps |
| clk_core skew at SS, SRAM clock pins included | 80 ps | 48.1 ps |
| south chain registers against north | 0 to -25 ps | -10.3 to -11.8 ps |
| clock-tree slew at SS (SDC clock-path limit) | 60 ps | 44.6 ps |
| static IR drop per rail, fed at the top's M8 straps | 2% | 1.34% VDD, 1.60% VSS; 1.62% at the worst of the eight strap offsets along a column (r11) |
| abutment, views against flat timing, SS / TT / FF | 10 ps | 0.7 / 0.5 / 0.5 ps |
| chain-net slew of two abutted instances at SS | 319 ps (receiving pins) | 21.6 ps |
| router and DRC violations | 0 | 0 and 0 |
| power at TT on the workload | | 50.3 mW |

Figures that rest on the SRAMs' typical-only timing and power views (paths through the macros, power and IR drop) are estimates.

Open:

- three mutants that survive because they change no output in any reachable state (doc/verification.rst), although the mutant bars pass;
- the SRAM macros have no layout in the kit, so DRC and LVS treat them as black boxes by their LEF;
- the hold slack at FF is 18.1 ps, and a flat top reads hold inside a block somewhat lower, which has not been measured for this block.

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
| signoff/ | the sign-off configuration, the locked limits, the IR feed points and the open items |
| runs/ | the table of runs and their records |

## Building and testing

The flow needs the tools listed in tools/README.rst, the ASAP7 platform in `$FLOW_HOME`, and the installed `signoff` command, which is the project's sign-off.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the testbench, coverage and mutants through `signoff`, synthesis, the layout flow through placement, equivalence of the placed netlist with the RTL, `signoff --early` on the placed design and the floorplan check.

`make signoff` builds the layout to GDS and the hand-off views (build/gpm_refine/final and build/gpm_refine/views: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC), runs the whole sign-off and then the own measurements (`make own-checks`).

`make handoff` collects what the top needs in build/handoff/ with a manifest of checksums, as the integration notes describe.
`make buffer-report` counts the cells that the layout flow added after synthesis, by cause, with their area (`BUFFER_LAYOUT=DIR` reads the final folder of a kept build instead).
`make ir-offsets` repeats the sign-off's IR check at the seven other offsets at which a top grid of M8 straps every 20 um meets the instances of a column.
`make pin-table` writes the pin table in doc/ from the abstract, and `make unit-picture` and `make readme-picture` draw the routed layout coloured by unit into the final stage folder.
