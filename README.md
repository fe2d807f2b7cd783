# gpm_refine

gpm_refine is the offset refinement engine for geometric partitioning (GPM) in a video encoder, hardened as an ASAP7 macro at 1.125 GHz.
For each luma CU of 8x8 to 16x16 samples it takes a descriptor, the source block and 13 predictions per side from a 128-bit job stream, scores the 16 shortlisted splits with weighted SADs, refines the best eight with blended SATD and a rate term, and sends a 64-bit record up a credit-based result chain.
The accelerator places eight of these in each column, abutted north to south.

![placed layout](runs/placed_r02.png)

The picture shows the placement of run r02 on the frozen floorplan: the four prediction SRAMs on the west and east edges, the source and weight SRAMs in the north corners, and the logic in the centre.

## Status

The sign-off command gave SIGNOFF PASS on the layout of commit ae917a5 (run r06 in runs/, figures in runs/signoff.csv), and every one of the project's own measurements passed on the same layout.
signoff/pending is empty.
The RTL is frozen (runs/rtl_freeze.rst).
Run r07 repeated it from a clean checkout of the same commit with an empty build folder, with the same verdict and every own measurement passing.
The RTL has changed once since, at commit 6bc64d9, which adds a staging register set and a COMMIT register for design review case DR-13. It synthesizes to 49,403 cells (`make synth` at that commit), and its layout has not been built yet.

| Target | Limit | Measured (run r06) |
|---|---|---|
| cycles between 16x16 records | 2,400 | 2,291 (bench, test=workload) |
| setup slack, func, SS / TT / FF | 0 | +10.6 / +172.2 / +257.4 ps |
| hold slack, func and shift, SS / TT / FF | 0 | +34.9 / +21.4 / +11.5 ps |
| synthesized cells | 100,000 (planned 50,000) | 49,149 |
| placed cells | about 50,000 | 58,188 (with tree, hold and port buffers) |
| starting utilization, 1.6:1 outline | 52% | 51.5% (r01), die 225.504 x 142.560 um |
| SLVT share of cells | 25% | 0% |
| clk_core insertion at SS | 350 ps | 344.5 ps |
| clk_core skew at SS, SRAM clock pins included | 80 ps | 38.8 ps |
| south chain registers against north | 0 to -25 ps | -9.7 to -12.0 ps |
| clock-tree slew at SS (SDC clock-path limit) | 60 ps | 48.7 ps |
| clock-pin slew at TT (sign-off) | 60 ps | 32.4 ps |
| static IR drop per rail, fed at the top's M8 straps | 2% | 1.72% |
| abutment, views against flat timing | 10 ps | 4.0 ps at SS, 3.1 at TT and FF |
| router and DRC violations | 0 | 0 and 0 |
| power at TT on the workload | | 49.6 mW |

Figures that rest on the SRAMs' typical-only timing and power views (paths through the macros, power and IR drop) are estimates.

Open:

- the layout and sign-off of the RTL of commit 6bc64d9;
- three mutants that survive because they change no output in any reachable state (doc/verification.rst), although the mutant bars pass;
- the SRAM macros have no layout in the kit, so DRC and LVS treat them as black boxes by their LEF;
- the hold slack at FF is 11.5 ps, and a flat top can lose 4 to 6 ps of it;
- the abutment check now also judges the chain-net slews, and on the layout that it was developed on (run RUN?) chain_data[37] is 2.6 ps over the 296.0 ps max_transition that the SS view gives its input (integration notes, Known weaknesses).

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
`make pin-table` writes the pin table in doc/ from the abstract, and `make unit-picture` and `make readme-picture` draw the routed layout coloured by unit into the final stage folder.
