# gpm_refine

gpm_refine is the offset refinement engine for geometric partitioning (GPM) in a video encoder, hardened as an ASAP7 macro at 1.125 GHz.
For each luma CU of 8x8 to 16x16 samples it takes a descriptor, the source block and 13 predictions per side from a 128-bit job stream, scores the 16 shortlisted splits with weighted SADs, refines the best eight with blended SATD and a rate term, and sends a 64-bit record up a credit-based result chain.
The accelerator places eight of these in each column, abutted north to south.

![routed layout of release 1.1, cells coloured by unit](runs/routed_r14_small.png)

The picture is the routed layout of release 1.1 from the release run r14, drawn by flow/unit_picture.py (`make readme-picture`): the four prediction SRAMs on the west and east edges, the source and weight SRAMs in the north corners, the logic in the centre coloured by unit, the chain strips at the middle of the south and north edges, and the record counters of 1.1 in magenta beside the register file.
runs/units_r14.png is the same layout at full size, with a legend (`make unit-picture`).

## Status

Release 1.1 is commit 79f19b7 (tag v1.1).
It adds the read-only registers RECORDS and ERRORS (doc/interface.rst) as a functional ECO on the routed database of release 1.0, which keeps the outline, the pins, the chain timing, the power grid and the place of every 1.0 cell.
The release run r14 cloned that commit into a new folder with an empty build folder and ran `make signoff`, which built and signed off 1.0 and then the ECO, `signoff run signoff/gpm_refine_eco.toml --release` on the same build, and `make handoff`, which built the package of 1.1.
signoff/pending is empty.
doc/release.rst says what each release contains, how the ECO was made, its figures, and what rests on estimates.

| Target | Limit | 1.1 (run r14) | 1.0 (run r10) |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS, and PASS with --release | PASS, and PASS with --release |
| cycles between 16x16 records | 2,400 | 2,291 | 2,291 |
| setup slack, func, SS / TT / FF | 0 | +25.5 / +203.7 / +277.2 ps | +25.5 / +204.0 / +276.9 ps |
| hold slack, func and shift, SS / TT / FF | 0 | +46.2 / +29.7 / +18.1 ps | +45.2 / +28.9 / +18.1 ps |
| synthesized cells | 100,000 (planned 50,000) | 49,692 | 49,403 |
| placed cells | about 50,000 | 62,090 | 61,170 |
| die, 1.6:1 outline frozen at RTL freeze | 32,518 um2 | 228.096 x 142.560 um, 32,517 um2 | the same |
| ECO: 1.0 cells moved or resized | 0 | 0 and 0 | |
| ECO: cells added, nets rerouted (goals) | 1,300, 2,000 | 1,116, 1,830 | |
| SLVT share of cells | 25% | 0% | 0% |
| clk_core insertion at SS, without derates | 350 ps | 298.0 ps | 298.0 ps |
| clk_core skew at SS, SRAM clock pins included | 80 ps | 48.1 ps | 48.1 ps |
| south chain registers against north | 0 to -25 ps | -10.3 to -11.9 ps | -10.3 to -11.8 ps |
| clock-tree slew at SS (SDC clock-path limit) | 60 ps | 46.9 ps | 44.6 ps |
| static IR drop per rail, fed at the top's M8 straps | 2% | 1.33% VDD, 1.58% VSS | 1.34%, 1.60%; 1.62% at the worst strap offset (r11) |
| abutment, views against flat timing, SS / TT / FF | 10 ps | 1.1 / 0.5 / 0.5 ps | 0.7 / 0.5 / 0.5 ps |
| chain-net slew of two abutted instances at SS | 319 ps (receiving pins) | 21.6 ps | 21.6 ps |
| worst hold of two abutted instances flat at FF, against one alone | | 20.2 ps, the same | 19.9 ps, the same (1.0 layout of r14) |
| router and DRC violations | 0 | 0 and 0 | 0 and 0 |
| power at TT on the workload | | 50.5 mW | 50.3 mW |

Figures that rest on the SRAMs' typical-only timing and power views (paths through the macros, power and IR drop) are estimates.

Open:

- three mutants that survive because they change no output in any reachable state (doc/verification.rst), although the mutant bars pass;
- the SRAM macros have no layout in the kit, so DRC and LVS treat them as black boxes by their LEF;
- the goals of the ECO were set after trial runs of its stages (doc/release.rst).

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | the plan (specification, floorplan, clocking), the interface, the integration notes, the generated pin table, the design review and the verification note |
| model/ | the bit-exact reference model and the generator of the test cases in tests/cases/ |
| rtl/, models/ | the RTL, one module per file, and behavioural models of the two SRAM macros |
| tb/ | the self-checking top-level testbench |
| tests/ | test cases and the benches of the own scan and reset checks |
| constraints/ | SDC for the func and shift modes |
| flow/ | the layout scripts, one per stage, and their settings in flow/config.mk, flow/back_end.mk and flow/eco.mk |
| eco/ | the patches of release 1.1 to the RTL, the testbench and the tests, which make applies to a copy |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools; see tools/README.rst |
| scripts/ | the project's own measurements |
| signoff/ | the sign-off configuration, the locked limits, the IR feed points and the open items |
| runs/ | the table of runs and their records |

## Building and testing

The flow needs the tools listed in tools/README.rst, the ASAP7 platform in `$FLOW_HOME`, and the installed `signoff` command, which is the project's sign-off.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the testbench, coverage and mutants through `signoff`, synthesis, the layout flow through placement, equivalence of the placed netlist with the RTL, `signoff --early` on the placed design and the floorplan check, and then the patched bench of release 1.1 and the proof of its counters (`make eco-ci`).

`make signoff` builds the 1.0 layout to GDS and the hand-off views (build/gpm_refine/final and build/gpm_refine/views: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC), runs the whole sign-off and the own measurements (`make own-checks`), and then does the same for the ECO of release 1.1 (`make eco-signoff`: the patches in eco/ applied to a copy of the sources, its synthesis, the ECO stages on the 1.0 database under build/eco/layout, signoff/gpm_refine_eco.toml and `make eco-own-checks`).

`make handoff` collects what the top needs from the 1.1 layout in build/handoff/ with a manifest of checksums, as the integration notes describe.
`make buffer-report` counts the cells that the layout flow added after synthesis, by cause, with their area (`BUFFER_LAYOUT=DIR` reads the final folder of a kept build instead).
`make ir-offsets` repeats the sign-off's IR check at the seven other offsets at which a top grid of M8 straps every 20 um meets the instances of a column.
`make pin-table` writes the pin table in doc/ from the abstract, and `make unit-picture` and `make readme-picture` draw the released layout coloured by unit into build/pictures.
