# gpm_refine

gpm_refine is the offset refinement engine for geometric partitioning (GPM) in a video encoder, hardened as an ASAP7 macro at 1.125 GHz.
For each luma CU of 8x8 to 16x16 samples it takes a descriptor, the source block and 13 predictions per side from a 128-bit job stream, scores the 16 shortlisted splits with weighted SADs, refines the best eight with blended SATD and a rate term, and sends a 64-bit record up a credit-based result chain.
The accelerator places eight of these in each column, abutted north to south.

![placed layout](runs/placed_r02.png)

The picture is the placed design of run r02 (commit 89c8981): the four prediction SRAMs on the west and east edges, the source and weight SRAMs in the north corners, and the logic in the centre.

## Status

The design is not signed off.
The RTL, the testbench, the constraints and the flow through detailed placement are in place, and the figures below come from commit 89c8981 (runs r01 and r02 in runs/).
The clock tree, routing, GDS, the whole sign-off run and the hand-off views are still open, as are the own measurements that need a routed layout.

| Target | Limit | Measured | Run |
|---|---|---|---|
| cycles between 16x16 records | 2,400 | 2,291 | bench, test=workload |
| synthesized cells | 100,000 (planned 50,000) | 49,155 | r01 |
| placed cells (taps and macros aside) | about 50,000 | 52,173 | r02 |
| starting utilization | 52% | 51.5% | r01 |
| setup slack at SS, placed, ideal clocks | -44 ps for this stage, 0 at sign-off | +22.9 ps | r02 |
| SLVT share of cells | 25% | 0% | r02 |
| hold slack at SS and FF | 0 | not measured | |
| clk_core insertion and skew at SS | 350 ps, 80 ps | not measured on a routed layout | |
| chain arrival, south against north | 0 to -25 ps | not measured on a routed layout | |
| static IR drop per rail | 2% | not measured | |
| abutment, views against flat timing | 10 ps | not measured | |

Sign-off with `signoff run signoff/gpm_refine.toml --only lock,design,bench,coverage,mutants` passes (coverage over 90% of lines and branches, mutants 26 of 30 and 18 of 20 caught).
Open items are listed in signoff/pending.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | the plan (specification, floorplan, clocking), the interface, the integration notes and the design review |
| model/ | the bit-exact reference model and the generator of the test cases in tests/cases/ |
| rtl/, models/ | the RTL, one module per file, and behavioural models of the two SRAM macros |
| tb/ | the self-checking top-level testbench |
| tests/ | test cases and the benches of the own scan and reset checks |
| constraints/ | SDC for the func and shift modes |
| flow/ | the layout scripts, one per stage, and their settings in flow/config.mk |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools; see tools/README.rst |
| scripts/ | the project's own measurements |
| signoff/ | the sign-off configuration and the locked limits |
| runs/ | the table of runs and their records |

## Building and testing

The flow needs the tools listed in tools/README.rst, the ASAP7 platform in `$FLOW_HOME`, and the installed `signoff` command, which is the project's sign-off.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the testbench and mutants through `signoff`, synthesis, the layout flow through placement, equivalence of the placed netlist with the RTL, `signoff --early` on the placed design and the floorplan check.
`make detail_place` continues to the repaired, legalized placement.
