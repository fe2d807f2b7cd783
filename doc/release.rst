gpm_refine releases
===================

Release 1.0
-----------

Release 1.0 is gpm_refine at commit 210bb71: the RTL with the staging set and COMMIT register (design review DR-13), the 228.096 x 142.560 um outline at 1.6:1, and the layout flow with the chain strips, the clock trunk with repeaters and the hold ECO on the routed database.
It is signed off, with nothing open in signoff/pending.

Contents
~~~~~~~~

We hand the top-level owner the package that ``make handoff`` builds in build/handoff/ (its files are listed in :doc:`integration`):

- the merged GDS, with the six SRAM macros as empty cells;
- the LEF abstract, whose pins are in :doc:`pins`;
- the gate-level netlist without fill, decap and tap cells;
- Liberty timing views at SS, TT and FF, each written in a session of its own;
- the SPEF of each extraction corner;
- the SDC of the func and shift modes as signed off, standing alone;
- the abutment timing report of two stacked instances at SS, TT and FF;
- MANIFEST.tsv with the checksum, commit and make target of each file.

None of it is committed. The repository rebuilds it from its own files and the installed tools.

How it was built and signed off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We closed the design in the working checkout with run r09 (commit 2964230, ``make signoff SIGNOFF_FLAGS=--record``), which gave SIGNOFF PASS and passed every own measurement.
Commit 210bb71 adds its recorded figures and the pin table to that, and changes nothing that the build reads.
The release run r10 cloned 210bb71 into a new folder with an empty build folder and ran, in order:

- ``make signoff``, which builds synthesis to the views, runs the whole sign-off and then the own measurements (SLVT share, clock report, abutment, scan shift through the eight chains, four-state reset on the RTL and the netlist);
- ``signoff run signoff/gpm_refine.toml --release`` on the same build;
- ``make handoff``.

Both sign-off verdicts were SIGNOFF PASS, and every own measurement passed.
The figures are in the README and in runs/r10_release.rst, and the check lines in runs/r10_signoff.txt.
CI (``.ci/run``, which runs ``make ci``) passed on a clean clone of the same commit with an empty HOME.

What rests on estimates
~~~~~~~~~~~~~~~~~~~~~~~

- The SRAM macros have typical-only timing and power views. Paths through the macros carry 10% derates, and the power and the static IR drop rest on the assumed 1.4 mW and 1.1 mW of each macro.
- The kit has no layout of the SRAM macros, so DRC and LVS treat them as black boxes by their LEF pins.
- The IR drop assumes the top's M8 straps every 20 um. Sign-off computed it at the offset given in :doc:`integration`, and run r11 at the seven other offsets at which such a grid meets the instances of a column (1.62% at the worst), on the same layout after the release, with commit c45f192, which adds only ``make ir-offsets`` and the offset option of the feed-point generator.

Open
~~~~

- Three mutants survive, because they change no output in any reachable state (:doc:`verification`). The mutant bars pass with them.
- The hold slack at FF is 18.1 ps. A flat top reads hold inside a block somewhat lower than the block alone, and that loss has not been measured for this block.

Release 1.1
-----------

Release 1.1 adds two read-only registers, RECORDS and ERRORS, which count the records that an instance has sent and the last error (:doc:`interface`).
It is a functional ECO on the routed 1.0 database, so the top keeps the outline, the pins, the chain timing, the power hookup and the place of every 1.0 cell.
The 1.0 RTL, bench and scripts are unchanged, and ``make signoff`` still builds and signs off the 1.0 database first.

How the ECO is built
~~~~~~~~~~~~~~~~~~~~

The RTL, bench and proof changes are patches in eco/, which ``make eco-src`` applies to a copy of the sources in build/eco/src.
The copy is synthesized with the 1.0 synthesis script, and the layout change is made by stages that each save a database under build/eco/layout:

- ``eco-cones`` reads the 1.0 and the patched netlist flat, and finds the new registers and the registers whose next state changed. Each register input is compared by 1,024 random words on shared leaves, then by structure or by a solver where the cone is small. It writes the plan of gates to copy from the patched netlist.
- ``eco-import`` copies those cones into the 1.0 final database by register and port names, removes the gates that are left without loads, hangs each new flop on the leaf net of a nearby 1.0 flop of the same clock (three new flops at most on a leaf), stitches the new flops into the nearest clk_core scan chain, and places the new cells among the 1.0 cells, which are locked.
- ``eco-route`` routes again only the nets that the import touched.
- ``eco-repair`` extracts the routes and repairs setup, slew, load and hold with every 1.0 cell held, and hold buffers only on nets that reach a new cell.
- ``eco-fill``, ``eco-final`` and ``eco-views`` fill the gaps and run the final and view scripts of 1.0 on the result.

signoff/gpm_refine_eco.toml signs off the result with the same limits file. Its frozen table starts from the 1.0 final DEF and keeps ports, pins, pin order, outline, placement and clock tree, with the removed gates and the new flops as named exceptions (signoff/gpm_refine_eco.frozen.toml, written by ``make eco-frozen-update`` and checked against each build). Equivalence compares the final netlist with the synthesized patched RTL.

ECO targets
~~~~~~~~~~~

We set the ECO's goals from this estimate. It was written after trial runs of the import, route and repair stages on the working checkout and after one run of the frozen check on the first ECO layout (1,116 cells added and 1,830 nets rerouted), and before the first sign-off run of the ECO, so it is not independent of those figures.

- No 1.0 cell moves or changes size: cells_moved and cells_resized at most 0.
- Cells added: the plan copies about 770 gates and 67 flops. Repair of a copied cone that synthesis had sized for ideal wires adds up to half as many again, so at most 1,300.
- Nets rerouted: about 1,200 nets touched by the import and 500 by repair, with margin for the router's neighbours, so at most 2,000.

Removed cells are not bounded. They are the gates of the old read multiplexer and its buffers that the new cones leave dead.

How it was built and signed off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run r12 brought the ECO to timing in the working checkout, and run r13 (commit badf5fc, ``make eco-signoff SIGNOFF_FLAGS=--record``) signed it off and recorded its figures.
Release 1.1 is commit 79f19b7, which adds those figures to runs/signoff.csv and changes nothing that the build reads.
The release run r14 cloned 79f19b7 into a new folder with an empty build folder and ran, in order:

- ``make signoff``, which builds 1.0 from synthesis to the views, signs it off and runs its own measurements, then builds the ECO (patched sources, synthesis, cone plan, import, route, repair, fill, final, views), checks its frozen table and feed points, proves the counters, signs it off with signoff/gpm_refine_eco.toml and runs the own measurements on the ECO layout;
- ``signoff run signoff/gpm_refine_eco.toml --release`` on the same build;
- ``make handoff``, which packs the 1.1 layout.

The verdicts and figures are in runs/r14_release.rst.
CI (``.ci/run``, which runs ``make ci`` with the patched bench and the proof) passed on a clean clone of d376e56, the commit that adds these records, with an empty HOME in 9 minutes.

ECO figures
~~~~~~~~~~~

The frozen check of run r13 compares the final layout of 1.1 with the final DEF of 1.0.
Ports, pins, pin order, outline, placement and clock tree are unchanged but for the listed exceptions.

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Run r13
   * - cells added
     - 1,300 at most
     - 1,116 (769 copied gates, 67 flops, 117 setup buffers, 163 hold buffers)
   * - cells removed
     -
     - 196 (the old read multiplexer and its hold buffers)
   * - cells resized
     - 0
     - 0
   * - cells moved
     - 0
     - 0
   * - nets rerouted
     - 2,000 at most
     - 1,830

The new flops hang on 23 leaf nets of the 1.0 clock tree, at most three on one, and are stitched after u_intake/staged_offset_bits[80] into that register's clk_core scan chain, which grows by 67 flops.
The fill and decap cells change where the new cells went (1,407 of them), which the check does not count.

Timing and measurements before and after
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (run r10)
     - 1.1 (run r13)
   * - setup slack, func, SS / TT / FF (ps)
     - +25.5 / +204.0 / +276.9
     - +25.5 / +203.7 / +277.2
   * - hold slack, func and shift, SS / TT / FF (ps)
     - +45.2 / +28.9 / +18.1
     - +46.2 / +29.7 / +18.1
   * - synthesized cells
     - 49,403
     - 49,692
   * - placed cells, SLVT share
     - 61,170, 0%
     - 62,090, 0%
   * - cell area (um2)
     - 8,515
     - 8,600
   * - clk_core insertion at SS without derates, skew (ps)
     - 298.0, 48.1
     - 298.0, 48.1
   * - clock-tree slew at SS (ps)
     - 44.6
     - 46.9 (at a counter flop)
   * - south chain registers against north (ps)
     - -10.3 to -11.8
     - -10.3 to -11.9
   * - static IR drop, VDD / VSS
     - 1.34% / 1.60%
     - 1.33% / 1.58%
   * - power at TT on the workload
     - 50.3 mW
     - 50.5 mW
   * - abutment, views against flat, SS / TT / FF (ps)
     - 0.7 / 0.5 / 0.5
     - 1.1 / 0.5 / 0.5
   * - chain-net slew of two abutted instances at SS (ps)
     - 21.6
     - 21.6

The worst paths of 1.0 stay the worst: u_decision s1_rate to s2_product at SS for setup, and u_sequencer a_address to the u_pred_a0 address at FF for hold.
The new paths meet with margin. The counters' increments and the read of the counters into read_data on clk_cfg were repaired to the same setup margin of 0 and hold margin of 20 ps as the hold ECO of 1.0.

Hold in a flat top
~~~~~~~~~~~~~~~~~~

Release 1.0 left open how much hold a flat top loses against the block alone.
The abutment check now times two abutted instances flat over every path of both, with the block's func constraints, and one instance alone from the same netlist, SPEF and constraints.
The pair reads the same worst setup and hold as one instance at every corner, on 1.0 and on 1.1, because the paths inside an instance see the same clock and loads, and the chain paths between the two keep about 100 ps of hold at FF.

.. list-table:: Worst slack, flat pair and one instance alone (ps)
   :header-rows: 1

   * - Layout
     - Setup SS / TT / FF, pair
     - Setup, alone
     - Hold SS / TT / FF, pair
     - Hold, alone
   * - 1.0 (r10 layout)
     - 18.2 / 276.8 / 409.7
     - the same
     - 46.3 / 29.7 / 19.9
     - the same
   * - 1.1 (run r13)
     - 18.2 / 276.8 / 408.8
     - the same
     - 46.3 / 30.4 / 20.2
     - the same

These figures leave out the block's extra 50 ps between clk_core and clk_cfg and its port budgets, which sign-off applies, so they differ from the sign-off slacks. A top whose clock network skews the two instances would see more, and that network is the top's to time.

What rests on estimates
~~~~~~~~~~~~~~~~~~~~~~~

As in 1.0, the SRAM views are typical-only, so paths through the macros, power and IR drop are estimates, and DRC and LVS see the SRAMs as LEF black boxes.
The IR drop of 1.1 was computed at the assumed offset of the top's M8 straps only. The power grid is unchanged and the added cells draw about 0.2 mW, so the seven other offsets of run r11 were not run again.

Open
~~~~

- The three mutant survivors of 1.0 survive in 1.1 as well, for the same reasons.
- The register inputs that the cone comparison left to random words (694 at the solver's time limit, 3 with large cones) are proved by sign-off's equivalence check of the result, not by the comparison.
- The goals of the ECO were set after trial runs of its stages, as said above.

Release 1.2
-----------

Release 1.2 is a new layout of the 1.1 function that removes the cells which the layout flow adds at their causes and cuts the clock power of idle registers.
The RTL, bench and proof of 1.1 are folded into the main line, so ``make signoff`` builds 1.2 from synthesis, and releases 1.0 and 1.1 are rebuilt from their tags.
The top keeps 1.1's ports, pin shapes and layers, outline, power grid and chain timing, which [frozen] in the sign-off configuration checks against the frame of 1.1's final DEF.

Plan and estimate
~~~~~~~~~~~~~~~~~

We wrote this estimate from the buffer report of the 1.0 layout of run r14, its stage logs and the power report of 1.1, before the first layout run of 1.2.
The goals of 1.2 come from it.

Hold repair on the 1.0 layout ran three times: 2,718 buffers after the clock tree (2,680 of them in one pass over 2,279 endpoints, margin 15 ps on placement estimates), 623 on global routes, and 2,855 in the hold ECO on extracted routes (1,094 endpoints, margin 20 ps).
Before the hold ECO, the worst hold at FF on extracted routes was +7.5 ps, so none of the 2,855 ECO buffers was needed to meet the specification's 8 ps of hold uncertainty, which the constraints already carry.
The ECO margin was set for the 4 to 6 ps that a flat top was expected to lose, and the flat-pair check of runs r13 and r14 reads no loss at any corner.

.. list-table:: Cells added by the layout flow, by cause (1.0 layout of run r14, and the 1.2 estimate)
   :header-rows: 1

   * - Cause
     - 1.0 (r14)
     - 1.2 estimate
     - What changes
   * - hold on scan shift paths
     - 4,262
     - 400
     - chains stitched again after the clock tree, link by link on the same or a neighbouring leaf; hold margins from measured correlation
   * - hold into SRAM inputs
     - 783
     - 450
     - each SRAM clock leaf taken one level nearer the root, so the macro clocks about one buffer stage ahead of the registers that launch into it, within the setup slack of the write and address paths
   * - hold between clk_core and clk_cfg
     - 626
     - 450
     - clk_cfg tree balanced to clk_core's insertion, so that only the constraints' 58 ps stands between them
   * - other hold (ports, chain ports, register to register)
     - 525
     - 300
     - margins from measured correlation
   * - timing-driven global placement (slew, load, fanout)
     - 3,318
     - 1,500
     - the enable nets of the feedback multiplexers go with clock gating; the placer's repair kept only where a net breaks a limit
   * - setup repair
     - 2,877
     - 2,000
     - a multiplexer less on every gated register's data path
   * - clock tree, port buffers, other
     - 1,002
     - 1,100
     - the gated branches add leaves
   * - all
     - 13,393
     - 6,200
     -

Hold margins: the flow's route estimate read the worst FF hold 7.5 ps above extraction at the end of global routing, and the flow's extraction read it 1.8 ps above sign-off's (hold ECO log and sign-off of run r14).
We set HOLD_MARGIN to 8 ps for the clock tree and global route stages and ECO_HOLD_MARGIN to 3 ps on extracted routes, and measure both correlations again on the first 1.2 layout.

Clock gating: the power report of 1.1 gives 11.9 mW to flip-flops, of which 4.35 mW is in 3,878 enable flops clocked every cycle and 2.6 mW in the 1,324 flops of u_eval_front.
Gating register groups that share an enable through gpm_clock_gate, with scan_en on the test enable, removes the feedback multiplexers and the clock pin power of idle cycles.
We count on 2.0 to 3.0 mW from it, and 0.5 mW from fewer repair and hold cells, so 1.2 is estimated at about 47.5 mW at TT on the workload.

.. list-table:: Targets of 1.2 and goals
   :header-rows: 1

   * - Figure
     - 1.1 (r14)
     - Estimate
     - Goal
   * - cells added by the layout flow
     - 13,673
     - 6,200
     - 7,000 at most
   * - placed cells
     - 62,090
     - 52,500
     - 56,000 at most
   * - hold repair cells, of which on scan shift paths
     - 6,359, 4,262
     - 1,600, 400
     - 2,500 and 500 at most
   * - cell area (um2)
     - 8,600
     - 8,000
     - 8,300 at most
   * - power at TT on the workload (mW)
     - 50.5
     - 47.5
     - 48.5 at most

The sign-off configuration holds the goals on cell area and power, and ``make buffer-report`` fails over the ceilings on cells added, placed cells and hold cells.

How it was built and signed off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run r19 signed off the layout in the working checkout (``make signoff SIGNOFF_FLAGS=--record``), and commit eab8988, release 1.2 (tag v1.2), adds its recorded figures.
The release run r20 cloned eab8988 into a new folder with an empty build folder and ran ``make signoff``, ``signoff run signoff/gpm_refine.toml --release``, ``make ir-offsets`` and ``make handoff``.
Both verdicts were SIGNOFF PASS with 30 checks, every own measurement passed, the drop at the seven other strap offsets stayed within 1.44%, and the figures equal r19's (runs/r20_release.rst).
CI passed on a clean clone of eab8988 with an empty HOME in 9 minutes 31 seconds.

What changed
~~~~~~~~~~~~

- The scan chains are stitched again in the clock tree stage, leaf by leaf and parent by parent, keeping each chain's flops, clock and last flop (flow/scan_order.tcl). Links between leaves without a common parent fell from 2,136 to 121 (run r15).
- The hold margins come from the correlation of every endpoint under 60 ps at FF between the global-route estimate and extraction (make hold-correlation, run r15): 5 ps after the tree and on global routes, 3 ps on extracted routes. Hold repair takes the HB3xp67 and HB4xp67 delay cells.
- Global placement runs without its own repair passes, so detailed placement buffers only the nets that break a limit.
- Each SRAM macro's clock runs through a clock gate whose enable is the macro's chip enable, with scan_en on the test enable. The SRAM views charge 1.345 pJ on every clock edge, and the macros are accessed in 60% to 68% of the workload's cycles (make gate-activity). The gate hangs on the register tree one level above the nearest register's leaf, with a BUFx12f beside the macro's pin.
- The north chain register loads only outside reset. At the first edge of a reset its enable still followed the state from before, and the gate-level run of the r17 netlist met a random start state at which chain_n_data changed at the fifth edge.
- Gating 38 register groups (run r16) was tried and left out: with those gates the tree held the ungated registers back by about 45 ps and broke the 350 ps insertion limit in seven arrangements.

Cells the layout adds, before and after
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: make buffer-report on the final layout
   :header-rows: 1

   * - Cause
     - 1.0 layout (r14)
     - 1.2 (r19)
   * - clock tree
     - 621
     - 383
   * - port buffers
     - 374
     - 380
   * - hold, scan shift paths
     - 4,262
     - 58
   * - hold, registers to SRAM inputs
     - 783
     - 555
   * - hold, between clk_core and clk_cfg
     - 626
     - 583
   * - hold, input and chain ports, register to register
     - 525
     - 427
   * - slew, capacitance and fanout repair
     - 3,325
     - 1,253
   * - setup repair
     - 2,877
     - 3,141
   * - added in all
     - 13,393 (13,673 with the ECO of 1.1)
     - 6,780
   * - placed cells
     - 61,170 (62,090 in 1.1)
     - 54,208

Against the estimate, scan hold, the placer's buffers and the hold margins gave what they were expected to give.
Setup repair did not fall, because the register gating that was to take a multiplexer off many paths was left out.
The hold between the clocks (583, estimate 450) rests on the 58 ps between them (DR-29), and the hold into the SRAM inputs (555, estimate 450) on the clock gate and driver in front of each macro, which take back most of the lead of its leaf (DR-31).

Figures of 1.2
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (r14)
     - 1.2 (r19)
   * - setup slack, func, SS / TT / FF (ps)
     - +25.5 / +203.7 / +277.2
     - +30.2 / +202.9 / +284.5
   * - hold slack, func and shift, SS / TT / FF (ps)
     - +46.2 / +29.7 / +18.1
     - +27.0 / +15.7 / +8.9
   * - cell area (um2)
     - 8,600
     - 8,141.1
   * - placed cells
     - 62,090
     - 54,208
   * - power at TT on the workload (mW)
     - 50.5
     - 43.3
   * - clk_core insertion, skew at SS (clock report, ps)
     - 298.0, 48.1
     - 307.5, 43.0
   * - clock-tree slew at SS (ps)
     - 46.9
     - 49.2
   * - south chain registers against north (ps)
     - -10.3 to -11.9
     - -9.4 to -11.2
   * - static IR drop, worse rail; at the worst of the seven other strap offsets
     - 1.58%; not rerun
     - 1.42%; 1.44% (r20)
   * - abutment, views against flat, SS / TT / FF (ps); chain-net slew at SS
     - 1.1 / 0.5 / 0.5; 21.6
     - 1.1 / 0.5 / 0.6; 24.8
   * - worst hold of two abutted instances flat at FF, against one alone (ps)
     - 20.2, the same
     - 9.0, the same
   * - SLVT share
     - 0%
     - 0%

The hold slack is lower because the margins no longer add 15 and 20 ps that sign-off does not ask for.
The flat pair still reads the same hold as one instance alone, and the specification's 8 ps of hold uncertainty is in every figure.

.. list-table:: Power at TT on the workload by group (make power-breakdown, mW)
   :header-rows: 1

   * - Group
     - 1.1 (r14)
     - 1.2 (r19)
   * - SRAM macros (Liberty)
     - 19.29
     - 13.06
   * - flip-flops
     - 12.03
     - 12.49
   * - clock tree and gates
     - 5.68
     - 4.90
   * - combinational logic
     - 3.89
     - 4.58
   * - hold cells
     - 0.25
     - 0.05
   * - repair and port buffers
     - 1.57
     - 0.38
   * - internal, switching, leakage
     - 33.33, 8.58, 0.81
     - 26.70, 7.96, 0.80
   * - assumed power of the six macros (limits file)
     - 7.80
     - 7.80
   * - power of the run
     - 50.51
     - 43.27

The saving is almost all in the SRAM macros, and it is the SRAM views' charge for clock edges that the gates now hold back (DR-34).
A compiled SRAM that gates its own clock on its chip enable would not show it, and 1.2 would then draw about 49.6 mW, the figure of run r15 without the gates.

Drop-in
~~~~~~~

[frozen] in the sign-off configuration keeps ports, pin shapes, pin order and outline against the frame of 1.1's final DEF (signoff/gpm_refine_1v1_frame.def, run r14), and passes, and the pin table written from the 1.2 abstract equals 1.1's but for the run's name.
A copy of the frame with chain_n_credit three M5 tracks east fails its pins item.
The power grid is the same, which the committed feed points show on every build.

The chain ports' Liberty arcs are not 1.1's (scripts/chain_arcs.py against the views of run r14): the clock-to-output of chain_n_data is up to 84 ps later at SS, 55 at TT and 40 at FF, and the input hold and setup arcs of chain_s_data move by up to 90 and 96 ps.
Repair sized a smaller inverter between the north registers and the output buffers, and the lower hold margins put less delay behind the input buffers.
Sign-off checks each layout against the 311 ps chain budgets at every corner and both meet them, so by those budgets a column may mix them, but the arcs differ and this item of the plan is not met.

What rests on estimates
~~~~~~~~~~~~~~~~~~~~~~~

- The power figure and its saving rest on the SRAM views' charge for each clock edge, which is typical-only and charges nothing for an access.
- Hold into the SRAM inputs is met against the views' constant 50 ps, typical-only.
- The flat-pair figures are those of two 1.2 instances. A mixed column of 1.1 and 1.2 instances was not timed flat.
- As before: the SRAM macros have no layout in the kit (DRC and LVS black boxes).

Open
~~~~

- The chain ports' arcs differ from 1.1's (above).
- Setup repair adds 3,141 cells, more than estimated. Most are in u_blend_satd, whose first stage reads the prediction SRAMs' read registers at the die's west and east edges across the core.
- Three mutants survive because they change no output in a reachable state, as before.
- make equiv-1v1 finds the six SRAM clock pins different from 1.1's, by design, and every other point equal. It is a diagnosis and exits with a failure.

Release 1.3
-----------

Release 1.3 is commit 1916cae (tag v1.3), signed off by the release run r28. It adds a 1.25 GHz speed grade beside the 1.125 GHz part, which stays the main product.
Both grades come from one RTL and one flow, each with its own settings (flow/grade_1g125.mk, flow/grade_1g25.mk), constraints, build folder and sign-off configuration (signoff/gpm_refine.toml, signoff/gpm_refine_1g25.toml).
The fast grade takes 1.2's slot in the same column, so ports, pin shapes, pin order, outline, power grid and function stay 1.2's, and every external delay stays in picoseconds (chain 311 ps, west edge 356 ps, AXI4-Lite 978 ps of the 1,600 ps clk_cfg period).

Plan and estimate of the 1.25 GHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We wrote this plan from two readings taken before the first layout run at 800 ps.
The first times release 1.2's routed layout (release run r20, SS extraction) against the 800 ps constraints.
The second is synthesis of the unchanged RTL against the 800 ps constraints.

On 1.2's layout, 836 clk_core endpoints and 26 clk_cfg endpoints miss at SS.
For each we summed the delay of the hold cells on its worst path.

.. list-table:: Endpoints that miss at 800 ps on 1.2's layout, by class (SS, worst path of each endpoint)
   :header-rows: 1

   * - Start -> end
     - Endpoints
     - Worst slack (ps)
     - Met without the path's hold cells
     - Cause
   * - u_eval_front -> lane evaluators
     - 250
     - -55.2
     - 0
     - ripple chains of full adders in the pair sums, and the launching registers' clock 45 ps later than the capturing ones'
   * - u_blend_satd -> u_blend_satd
     - 155
     - -65.9
     - 0
     - adder chains of the column and row halves
   * - u_mask_gen -> u_mask_gen
     - 92
     - -57.3
     - 0
     - logic depth
   * - evaluators -> evaluators, evaluators -> u_split_rank, u_split_rank -> u_split_rank
     - 130
     - -65.6
     - 1
     - adder and compare chains
   * - SRAM read registers of u_pred_a0/a1/b0/b1 -> u_blend_satd
     - 105
     - -49.2
     - 0
     - the read data cross the core, then the blend's first adders
   * - u_sequencer -> u_blend_satd, u_sequencer / u_blend_satd -> u_decision, u_decision -> u_decision
     - 65
     - -60.9
     - 0
     - position pipe fan-out and the rate times lambda product
   * - u_eval_front -> u_eval_front, u_split_rank -> u_sequencer
     - 6
     - -11.3
     - 0
     - logic depth
   * - job_valid -> u_intake
     - 33
     - -48.8
     - 33
     - 155 ps of hold cells on the shared part of the path
   * - s_axi_araddr -> u_regs read data (clk_cfg)
     - 26
     - -91.7
     - 26
     - 145 ps of hold cells on the shared part of the path

Synthesis sized all of these paths for 888.9 ps.
Synthesis builds its adders and carry networks to the clock, so the grade's own constraints are the first fix.
Against 800 ps it gives 52,534 cells and 7,462 um2 of standard cells, against 49,578 cells and 7,167 um2 for 888.9 ps (+6.0% cells, +4.1% area), and its layout estimate reads a worst path of -10.0 ps where 1.2's read +2.7 ps.
1.2's layout ended 27 ps better than its synthesis estimate.

Synthesis with SLVT cells beside LVT and RVT reaches the period with less logic than LVT and RVT alone, because it takes a faster flavour where it would otherwise widen an adder or size up a cell.
We synthesized three ways before the first layout run, all against 800 ps with the flops held to LVT.

.. list-table:: Synthesis against 800 ps (standard cells only; the layout estimate's worst path)
   :header-rows: 1

   * - Flavours
     - Cells
     - Area (um2)
     - SLVT cells
     - Worst path (ps)
   * - LVT, RVT (1.2's netlist at 888.9 ps for comparison)
     - 49,578
     - 7,167
     - 0
     - +2.7 at 888.9 ps
   * - LVT, RVT
     - 52,534
     - 7,462
     - 0
     - -10.0
   * - LVT, RVT, SLVT at a leakage price of 0.2
     - 52,838
     - 7,434
     - 3,322 (6.3%)
     - +3.9
   * - LVT, RVT, SLVT at the default leakage price
     - 50,183
     - 7,186
     - 7,734 (15.4%)
     - +4.0

The layout of 1.2 added 974 um2 to its synthesized cells for 6,780 added cells (0.144 um2 a cell) and took out about 2,150 cells of synthesis.
At that rate 8,000 added cells come to 1,150 um2, which with LVT and RVT alone gives 8,610 um2, over the 8,600 um2 limit, and with SLVT 8,340 um2.
Leakage at TT is 0.026 mW in 1.2's standard cells (make leakage), so even ten times that on a sixth of the cells adds under 0.05 mW.
We therefore take SLVT in synthesis at the default price, which leaves 9.6 points of the 25% for repair and the most room under both area limits.

The fixes, each at its cause:

- Adder and compare chains (u_eval_front to the evaluators, u_blend_satd, u_mask_gen, u_split_rank, u_decision): synthesis against 800 ps with SLVT, as above (SYNTH_VTS in flow/grade_1g25.mk).
- What still misses after that: setup repair may take SLVT cells, and only setup repair (SETUP_ONLY_VTS). Fill, decap, the clock tree, hold cells and the placer's own repair stay LVT and RVT.
- The input ports (job_valid, s_axi_araddr): hold repair put its cells on the part of the path that the long and short paths share, where 1.2 had setup slack to spare. At 800 ps repair keeps the setup margin, so the hold cells must go on the short branches. We change no RTL here. Registering the AXI read address would move the AR handshake or the read data one clk_cfg edge later, and the interface fixes both (a read returns the registers as they stand at its AR edge, and a read may be accepted at the edge at which a write takes effect).
- SRAM read data to u_blend_satd: synthesis and SLVT first. A register stage at the blend's input would add one clk_core cycle to each CU and 512 flops (about 187 um2) to both grades. We take it only if this class still misses setup at SS after repair on global routes.
- Clock skew on u_eval_front to the lanes: the launching registers clocked up to 45 ps after the capturing ones in 1.2. We leave the tree's skew bound (60 ps) as it is and let synthesis and repair close the class, because useful skew on one branch moves the insertion and the SRAM skew that the clock report holds.
- Clock tree: unchanged. Insertion (307.5 ps in 1.2) and skew do not depend on the period, and the 350 ps limit holds at both grades.

No RTL change is planned for the fast grade, so both grades build from release 1.2's RTL.
Cycles per CU therefore stay the bench's 2,291 for both.

.. list-table:: Estimate and goals of the 1.25 GHz grade
   :header-rows: 1

   * - Figure
     - 1.2 (r20)
     - Estimate
     - Goal or limit
   * - standard cells after synthesis
     - 49,578
     - 50,183 (synthesis)
     -
   * - cells added by the layout flow
     - 6,780
     - 8,000
     - 9,000 at most
   * - of which setup repair
     - 3,141
     - 4,200
     -
   * - hold cells, of which on scan shift paths
     - 1,623, 58
     - 1,900, 100
     - 2,500 and 500 at most
   * - placed cells
     - 54,208
     - 56,700
     - 60,000 at most (specification)
   * - cell area (um2)
     - 8,141.1
     - 8,350
     - 8,600 at most (specification)
   * - SLVT share of cells
     - 0%
     - 17%
     - 25% at most (specification)
   * - power at TT on the workload (mW)
     - 43.27
     - 48.7
     - 51.5 at most
   * - energy per 16x16 CU at TT (nJ)
     - 88.1
     - 89.3
     - 95 at most (specification)

Power scales with the clock for every group but leakage, and leakage at TT is 0.80 mW of 43.27, nearly all of it the SRAM views' constant.
The limits file scales the macros' assumed power to 1.56 and 1.22 mW (8.68 mW in all, 7.80 at 1.125 GHz).
The instance power of 1.2 (35.47 mW) times 1.111 gives 39.4 mW, and the estimate adds 0.6 mW for the larger logic and repair, so the groups below sum to 40.0 mW and, with the macros' 8.68 mW, to 48.7 mW.
Energy per CU is power times the bench's 2,291 cycles times 0.8 ns.
The goal on power follows from the 95 nJ limit (51.8 mW at 2,291 cycles), less a margin.

.. list-table:: Power at TT by group, estimate of the 1.25 GHz grade (mW)
   :header-rows: 1

   * - Group
     - 1.2 (r20)
     - Estimate
     - Ceiling
   * - SRAM macros (Liberty)
     - 13.06
     - 14.51
     - 15.0
   * - flip-flops
     - 12.49
     - 13.88
     - 14.5
   * - clock tree and gates
     - 4.90
     - 5.45
     - 5.8
   * - combinational logic
     - 4.58
     - 5.60
     - 6.3
   * - hold cells, repair and port buffers
     - 0.43
     - 0.60
     - 1.0

The fast grade's sign-off configuration holds the goal on power, and its buffer report (flow/grade_1g25.mk) and power breakdown fail over the ceilings above.
The 1.125 GHz grade keeps 1.2's configuration, goals and ceilings.

Chain ports in both grades
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2's chain arcs moved against 1.1's because repair chose the cells in front of the output buffers and behind the input buffers.
In 1.3 the flow builds each chain port from named cells of fixed masters, placed by script beside the pin and kept from every repair step: the inverter that drives each chain output's buffer, and the delay cells between each chain input's buffer and its register.
The chain arcs of both grades are then set by these cells, and scripts/chain_arcs.py tabulates them against 1.1's and 1.2's at each corner.

What changed
~~~~~~~~~~~~

The RTL and the bench are release 1.2's. Both grades changed in the flow:

- Each grade synthesizes against its own constraints, so synthesis sizes its adders and carry networks to the grade's period. The 1.25 GHz grade maps to SLVT as well where a path needs it, with flops held to LVT (flow/grade_1g25.mk).
- After synthesis only setup repair may take SLVT cells, and never SLVT flops, latches, clock gates or delay cells (flow/setup_vts.tcl). Fill and decap include SLVT fillers where SLVT cells stand, because filler placement needs a filler for every implant in the rows.
- The flow frees scan_en for hold repair, and setup from scan_en is left to the shift mode at 5 ns. At 800 ps the scan enable tree had led the worst setup endpoints at global route (run r21).
- Clock trees do not wait for one another to spare hold cells. At 800 ps the tree builder made every tree up to 53 ps later for that (run r22).
- Every chain port runs through named cells of fixed masters, placed by script beside the pin and kept from every repair step (flow/chain_ports.tcl): the port buffer, two HB4xp67 delay cells behind each input, an INVxp67 between each output register and its buffer, and a BUFx2 tap that takes the output register's other loads, scan input included. The registers keep their SDFHx1 master. The final stage checks every cell, net and link against detailed placement's list (scripts/chain_cells.py).
- Two reset tests share one bench run, so that the workload run at 0.8 ns keeps the count at 12. The 1.25 GHz configuration takes its power from that run.

Chain arcs of 1.3
~~~~~~~~~~~~~~~~~

The chain data arcs of both grades now lie within 3 ps of each other over the 64 bits on the input side, and within 6.4 ps in each timing group of the clock-to-output arcs (scripts/chain_arcs.py --ranges on the views of run r27).
The table gives each arc's range over the bits in its rising timing group.
The two grades differ by the insertion at their chain leaves, about 24 ps at SS, and 1.1 and 1.2 spread by 39 to 136 ps because repair chose their cells.
Every chain path meets the 311 ps budgets in both grades, and the abutment check reads views and flat timing within 1.1 ps.

.. list-table:: Chain data arcs over the 64 bits, first table entry (ps)
   :header-rows: 1

   * - Corner, arc
     - 1.1 (r14)
     - 1.2 (r20)
     - 1.3 at 1.125 GHz
     - 1.3 at 1.25 GHz
   * - SS, input hold, rise
     - 92.3 to 167.1
     - 145.4 to 184.6
     - 137.0 to 139.7
     - 163.1 to 165.8
   * - SS, input setup, rise
     - -94.3 to -12.3
     - -110.1 to -64.4
     - -53.5 to -50.8
     - -76.7 to -74.1
   * - SS, clock to output, rise
     - 411.5 to 547.1
     - 443.1 to 544.5
     - 430.3 to 456.6
     - 454.3 to 481.1
   * - TT, input hold, rise
     - 90.9 to 136.7
     - 125.8 to 150.9
     - 117.1 to 119.5
     - 136.4 to 138.8
   * - TT, input setup, rise
     - -87.8 to -35.5
     - -98.5 to -69.3
     - -61.3 to -59.2
     - -78.5 to -76.5
   * - TT, clock to output, rise
     - 298.7 to 386.4
     - 322.4 to 385.6
     - 315.0 to 332.6
     - 332.7 to 350.6
   * - FF, input hold, rise
     - 88.7 to 120.8
     - 113.3 to 129.9
     - 105.9 to 108.4
     - 121.1 to 123.3
   * - FF, input setup, rise
     - -79.5 to -45.3
     - -89.5 to -69.9
     - -60.2 to -58.2
     - -73.7 to -71.8
   * - FF, clock to output, rise
     - 234.5 to 294.2
     - 253.7 to 297.0
     - 248.7 to 262.2
     - 262.4 to 276.1

How it was built and signed off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run r27 signed off both grades in the working checkout (``make signoff SIGNOFF_FLAGS=--record``, commit cc7dea0, recorded in 1916cae): SIGNOFF PASS on each configuration with 29 checks, and every own measurement passed.
The runs that led there, with the paths by class before and after, are in runs/r21_fast_grade.rst.
The release run r28 cloned 1916cae (tag v1.3) into a new folder with an empty build folder and ran ``make signoff SIGNOFF_FLAGS=--release``, which runs ``signoff run`` with --release on both configurations, then ``make ir-offsets`` and ``make handoff``.
Both verdicts were SIGNOFF PASS with 30 checks including the record, every own measurement passed, the drop at the seven other strap offsets stayed within 1.40% (1.125 GHz) and 1.77% (1.25 GHz), and every figure equals r27's (runs/r28_release.rst).

Figures of 1.3
~~~~~~~~~~~~~~

.. list-table:: Run r27 (sign-off and own measurements)
   :header-rows: 1

   * - Figure
     - 1.3 at 1.25 GHz
     - 1.3 at 1.125 GHz
     - 1.2 (r19)
   * - setup slack, func, SS / TT / FF (ps)
     - +18.3 / +152.0 / +214.1
     - +23.9 / +217.6 / +286.1
     - +30.2 / +202.9 / +284.5
   * - hold slack, func and shift, SS / TT / FF (ps)
     - +21.0 / +11.4 / +6.5
     - +25.8 / +13.4 / +7.8
     - +27.0 / +15.7 / +8.9
   * - synthesized cells
     - 50,177
     - 49,572
     - 49,572
   * - cells added by the layout flow, of which setup repair
     - 6,933, 3,061
     - 6,816, 2,406
     - 6,780, 3,141
   * - hold cells, of which on scan shift paths
     - 1,843, 92
     - 1,799, 94
     - 1,623, 58
   * - placed cells
     - 55,450
     - 54,753
     - 54,208
   * - cell area (um2)
     - 8,155.9
     - 8,151.6
     - 8,141.1
   * - SLVT share of cells
     - 19.76%
     - 0%
     - 0%
   * - power at TT on the workload (mW)
     - 48.46
     - 43.61
     - 43.27
   * - energy per 16x16 CU at TT (nJ, power times 2,291 cycles times the period)
     - 88.8
     - 88.8
     - 88.1
   * - leakage at TT, in all and in standard cells (mW)
     - 0.886, 0.113
     - 0.797, 0.024
     - 0.799, 0.026
   * - leakage at SS, in all and in standard cells (mW)
     - 1.540, 0.767
     - 1.010, 0.237
     - 1.030, 0.257
   * - clk_core insertion, skew at SS (clock report, ps)
     - 335.2, 49.5
     - 320.0, 66.0
     - 307.5, 43.0
   * - south chain registers against north (ps)
     - -11.8 to -13.8
     - -12.0 to -14.1
     - -9.4 to -11.2
   * - clock-tree slew at SS (ps)
     - 46.2
     - 46.6
     - 49.2
   * - static IR drop, worse rail, at the assumed strap offset; worst of the seven other offsets (r28)
     - 1.77%; 1.77%
     - 1.36%; 1.40%
     - 1.42%; 1.44%
   * - abutment, views against flat, SS / TT / FF (ps); chain-net slew at SS
     - 1.1 / 0.5 / 0.6; 31.1
     - 1.0 / 0.4 / 0.6; 31.6
     - 1.1 / 0.5 / 0.6; 24.8
   * - worst hold of two abutted instances flat at FF, against one alone (ps)
     - 6.6, the same
     - 8.0, the same
     - 9.0, the same

The energy per CU is nearly the same at both clocks, because nearly all of the power is switching and internal power, which a CU spends once whatever the clock.
SLVT costs 0.09 mW of leakage at TT and 0.53 mW at SS in the fast grade.
The 1.125 GHz grade's tree spends skew on purpose (66 ps, within 80), and its chain branches came out about 20 ps later against the core once the chain taps stood beside the registers.

.. list-table:: Estimate of the 1.25 GHz grade against run r27
   :header-rows: 1

   * - Figure
     - Estimate
     - Result
     - Goal or limit
   * - cells added by the layout flow, of which setup repair
     - 8,000, 4,200
     - 6,933, 3,061
     - 9,000
   * - hold cells, of which on scan shift paths
     - 1,900, 100
     - 1,843, 92
     - 2,500, 500
   * - placed cells
     - 56,700
     - 55,450
     - 60,000
   * - cell area (um2)
     - 8,350
     - 8,155.9
     - 8,600
   * - SLVT share
     - 17%
     - 19.76%
     - 25%
   * - power at TT (mW)
     - 48.7
     - 48.46
     - 51.5
   * - energy per CU (nJ)
     - 89.3
     - 88.8
     - 95

.. list-table:: Power at TT on the workload by group (make power-breakdown, run r27, mW)
   :header-rows: 1

   * - Group
     - 1.3 at 1.25 GHz (ceiling)
     - 1.3 at 1.125 GHz
     - 1.2 (r19)
   * - SRAM macros (Liberty)
     - 14.42 (15.0)
     - 13.07
     - 13.06
   * - flip-flops
     - 13.86 (14.5)
     - 12.41
     - 12.49
   * - clock tree and gates
     - 5.54 (5.8)
     - 5.39
     - 4.90
   * - combinational logic
     - 5.38 (6.3)
     - 4.61
     - 4.58
   * - hold cells, repair and port buffers
     - 0.58 (1.0)
     - 0.33
     - 0.43
   * - assumed power of the six macros (limits file)
     - 8.68
     - 7.80
     - 7.80
   * - power of the run
     - 48.46
     - 43.61
     - 43.27

What rests on estimates
~~~~~~~~~~~~~~~~~~~~~~~

- Power, energy and the IR drop rest on the SRAM views, which are typical-only and charge every clock edge (DR-34), and on the limits file's assumed macro power.
- The fast grade's power is taken from the workload run at 0.8 ns, the same bench with the faster clock.
- Hold into the SRAM inputs is met against the views' constant 50 ps, as in 1.2.

Open
~~~~

- The chain arcs differ between the grades by their chain leaves' insertion, and from 1.1's and 1.2's by their spread. Each grade's own views give its arcs, and a column of one grade meets the budgets by sign-off and the abutment check. A column that mixes grades or releases was not timed flat.
- The clock-to-output arcs of the chain_n_data bits still differ by the two timing groups of each pin (about 19 ps at SS), which the tables of the view keep apart.
- The 1.125 GHz grade's skew rose from 43.0 to 66.0 ps, within the 80 ps limit.
- As in 1.2: three unreachable mutant survivors, make equiv-1v1 as a diagnosis, and no SRAM layout in the kit.

Figures of earlier releases
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (run r14)
     - 1.0 (run r10)
   * - sign-off verdict
     - PASS, and PASS with --release
     - PASS, and PASS with --release
   * - cells added by the layout flow
     - 13,673
     - 13,393
   * - placed cells
     - 62,090
     - 61,170
   * - hold cells, of which on scan shift paths
     - 6,359, 4,262
     - 6,196, 4,262
   * - cell area (um2)
     - 8,600
     - 8,515
   * - power at TT on the workload (mW)
     - 50.5
     - 50.3
   * - cycles between 16x16 records
     - 2,291
     - 2,291
   * - setup slack, func, SS / TT / FF (ps)
     - +25.5 / +203.7 / +277.2
     - +25.5 / +204.0 / +276.9
   * - hold slack, func and shift, SS / TT / FF (ps)
     - +46.2 / +29.7 / +18.1
     - +45.2 / +28.9 / +18.1
   * - synthesized cells
     - 49,692
     - 49,403
   * - SLVT share of cells
     - 0%
     - 0%
   * - clk_core insertion, skew at SS (ps)
     - 298.0, 48.1
     - 298.0, 48.1
   * - south chain registers against north (ps)
     - -10.3 to -11.9
     - -10.3 to -11.8
   * - clock-tree slew at SS (ps)
     - 46.9
     - 44.6
   * - static IR drop, worse rail
     - 1.58%
     - 1.60%
   * - abutment, views against flat, SS / TT / FF (ps); chain-net slew at SS
     - 1.1 / 0.5 / 0.5; 21.6
     - 0.7 / 0.5 / 0.5; 21.6
   * - worst hold of two abutted instances flat at FF, against one alone (ps)
     - 20.2, the same
     - 19.9, the same

Release 1.3 figures
~~~~~~~~~~~~~~~~~~~

Release 1.3 was signed off by runs r27 and r28. Its figures were kept in the README until release 1.6 and are given here.

.. list-table:: Release 1.3 against its limits and goals (runs r27 and r28)
   :header-rows: 1

   * - Target
     - Limit or goal
     - 1.3 at 1.125 GHz (r27, r28)
     - 1.3 at 1.25 GHz (r27, r28)
   * - sign-off verdict
     - SIGNOFF PASS
     - PASS, and PASS with --release
     - PASS, and PASS with --release
   * - clk_core period
     -
     - 888.9 ps
     - 800 ps
   * - cells added by the layout flow, spares aside (make buffer-report)
     - 7,000 at 1.125 GHz, 9,000 at 1.25 GHz
     - 6,816
     - 6,933
   * - placed cells
     - 56,000 at 1.125 GHz, 60,000 at 1.25 GHz
     - 54,753
     - 55,450
   * - hold cells, of which on scan shift paths
     - 2,500, 500
     - 1,799, 94
     - 1,843, 92
   * - cell area
     - 8,300 um2 at 1.125 GHz, 8,600 um2 at 1.25 GHz
     - 8,151.6 um2
     - 8,155.9 um2
   * - power at TT on the workload (estimate, SRAM views typical-only)
     - 48.5 mW at 1.125 GHz, 51.5 mW at 1.25 GHz
     - 43.61 mW
     - 48.46 mW
   * - energy per 16x16 CU at TT
     - 95 nJ at 1.25 GHz
     - 88.8 nJ
     - 88.8 nJ
   * - cycles between 16x16 records
     - 2,400
     - 2,291
     - 2,291
   * - setup slack, func, SS / TT / FF
     - 0
     - +23.9 / +217.6 / +286.1 ps
     - +18.3 / +152.0 / +214.1 ps
   * - hold slack, func and shift, SS / TT / FF
     - 0
     - +25.8 / +13.4 / +7.8 ps
     - +21.0 / +11.4 / +6.5 ps
   * - die, 1.6:1 outline frozen at RTL freeze
     - 32,518 um2
     - the same as 1.1
     - the same
   * - SLVT share of cells
     - 25%
     - 0%
     - 19.76%
   * - leakage at TT and SS, standard cells
     -
     - 0.024 and 0.237 mW
     - 0.113 and 0.767 mW
   * - clk_core insertion at SS, without derates
     - 350 ps
     - 320.0 ps
     - 335.2 ps
   * - clk_core skew at SS, SRAM clock pins included
     - 80 ps
     - 66.0 ps
     - 49.5 ps
   * - south chain registers against north
     - 0 to -25 ps
     - -12.0 to -14.1 ps
     - -11.8 to -13.8 ps
   * - clock-tree slew at SS (SDC clock-path limit)
     - 60 ps
     - 46.6 ps
     - 46.2 ps
   * - static IR drop, worse rail, fed at the top's M8 straps; worst of the seven other offsets
     - 2%
     - 1.36%
     - 1.77%
   * - abutment, views against flat timing, SS / TT / FF
     - 10 ps
     - 1.0 / 0.4 / 0.6 ps
     - 1.1 / 0.5 / 0.6 ps
   * - chain-net slew of two abutted instances at SS
     - 319 ps (receiving pins)
     - 31.6 ps
     - 31.1 ps
   * - worst hold of two abutted instances flat at FF, against one alone
     -
     - 8.0 ps, the same
     - 6.6 ps, the same
   * - router and DRC violations
     - 0
     - 0 and 0
     - 0 and 0

Release 1.4
-----------

Release 1.4 puts planned spare cells into the base layout of both grades and proves them with a metal-only ECO on that base.
The 1.4 base has the function of 1.3, ID 0x47504D02 included, and is rebuilt by ``make`` from the base RTL and scripts.
The ECO adds STATUS bit 1 (BUSY) and changes ID to 0x47504D03, in both grades from one patch in eco/ (:doc:`interface`).
The base layers of each grade (every cell and its place, fill included) stay exactly as in the 1.4 base, and only metal and via masks change.

Spare plan
~~~~~~~~~~

We wrote this plan before the first layout run with spares.
It sizes the spares from the changes that a block like this needs late, and the first user of the plan is the BUSY and ID change.

.. list-table:: Late changes and the spares they take
   :header-rows: 1

   * - Change
     - Where
     - Cells
   * - a register bit or its decode (a new status or control bit, a changed constant)
     - u_regs, u_counters
     - a flop on clk_cfg, 4 to 6 gates for a 10-bit address compare, an AO22 per read-data bit
   * - a control term (a condition in a state machine, a stall, a qualifier)
     - u_sequencer, u_decision, u_intake
     - 2 to 4 gates (NAND, NOR, AOI, OAI), sometimes a flop
   * - a chain or credit term (a FIFO or credit count condition, a send qualifier)
     - u_chain, behind its south input registers and ahead of its north output registers
     - 2 to 4 gates, one XOR for a counter bit
   * - a hold or slew fix at the SRAM read registers
     - the SRAM pin channels
     - an HB1xp67 or a BUFx2
   * - a hold or slew fix found after tape-in
     - any unit
     - an HB1xp67 or a BUFx2
   * - a constant changed from 0 to 1
     - anywhere
     - a TIEHIx1

One cluster covers one such change with room for a second.
It has 21 cells, all RVT: NAND2xp5 (2), NOR2xp33 (2), NAND3xp33, NOR3xp33 (2), AOI21xp5, OAI21xp5, AOI22xp5, INVx1 (2), BUFx2 (2), XOR2xp5, AO22x1, HB1xp67, SDFHx1 (2), TIELOx1 and TIEHIx1.
A 10-bit address compare takes two NOR3xp33 and a NOR2xp33 of one cluster, and the second BUFx2 carries a term out of the cluster's reach.
The kit has no two-input multiplexer, so an AO22x1 with an INVx1 stands for one.
A spare cell is RVT because RVT leaks least of the two flavours that fill, repair and the tree use, and no spare may move the fast grade's SLVT share.

.. list-table:: Clusters
   :header-rows: 1

   * - Region
     - Clusters
     - Clock of the spare flops
     - Placed at
   * - u_regs
     - 4
     - clk_cfg
     - the centres of two groups of its read-data registers, and of two groups of all its registers, by position
   * - u_counters
     - 1
     - clk_core
     - the centre of its registers
   * - u_intake
     - 2
     - clk_core
     - the centres of two groups of its registers by position
   * - u_sequencer, u_decision
     - 1 each
     - clk_core
     - the centre of each unit's registers
   * - u_chain
     - 2
     - clk_core
     - the centres of its south input registers and of its north output registers
   * - u_eval_front, the four lanes taken together, u_split_rank, u_blend_satd
     - 1 each, 4 in all
     - clk_core
     - the centre of each unit's registers
   * - SRAM read registers
     - 2
     - clk_core
     - the centres of the read registers of side A (west pin channel) and of side B (east pin channel)

That is 17 clusters and 357 cells, 34 of them flops (8 on clk_cfg).
The first base with spares (run r30) had three clusters at the centres of all 580 registers of u_regs, which spread over 77 x 110 um, and they stood 31 to 50 um from the read-data registers. The map stage put the ECO's address decode over two of them and read -560 ps at SS at 1.25 GHz on placement estimates, because a NOR2xp33 then drove 75 um of wire. Two clusters now stand at the read-data registers, where a read-data or decode change lands.
A script places them after the first global placement, from the units' registers that it finds by query, and before the scan chains are stitched.
The clusters are legalized with the rest and are not moved by any later stage.

- Every spare input is tied to its cluster's TIELOx1, and the outputs are open. The TIEHIx1's output is open too, ready to serve as a constant 1.
- Gates, tie cells and tie nets are dont_touch, so that repair never resizes, removes or buffers them.
- The spare flops are scan flops: D on the tie net, SE on scan_en, SI and QN on a scan chain of their clock, stitched by location with the other flops, and CLK on the clock net, so the tree builder hangs them on its tree. They are not dont_touch, because the tree builder stops on a dont_touch flop. Lane spares hang on clk_core ahead of the lanes' clock gates, so a late change in a lane that needs a gated flop cannot use them.
- The buffer report counts the spares as their own cause.
- The chain-port cells of u_chain, their registers and the nets between them are fixed and checked by name (scripts/chain_cells.py), so the chain spares serve only logic behind the south input registers and ahead of the north output registers' D pins.

The distance that a spare may be from its logic follows from the delay of a spare gate with its wire at SS, RVT, 40 ps input slew, load 0.173 fF/um:

.. list-table:: Delay of a spare gate with its wire at SS (ps, OpenSTA on the kit's Liberty, without the wire's resistance, which adds about 7 ps at 50 um and 28 ps at 100 um)
   :header-rows: 1

   * - Wire
     - NAND2xp5
     - BUFx2
   * - 10 um
     - 43
     - 43
   * - 25 um
     - 68
     - 50
   * - 50 um
     - 109
     - 63
   * - 100 um
     - 192
     - 91

The output slew limits the reach more than the delay does.
The kit's inputs take at most 320 ps of slew at SS, which each kind reaches at these lengths of wire (OpenSTA at SS, RVT, 40 ps input slew, 0.173 fF/um, without the wire's resistance, from the review of this plan): NOR3xp33 40 um, NOR2xp33 42 um, XOR2xp5 and AOI22xp5 62 um, AOI21xp5 and OAI21xp5 64 um, NAND3xp33 66 um, NAND2xp5 and HB1xp67 84 um, AO22x1 126 um, INVx1 128 um and BUFx2 256 um.
A NOR spare therefore drives at most 30 um of wire, any other gate at most 50 um, and a longer leg goes through a BUFx2.

A register path of the datapath keeps 18 to 30 ps at SS in the fast grade, so a spare cannot serve one at 1.25 GHz, and a spare within 25 um takes about 70 ps of it at 1.125 GHz, where the worst datapath path keeps 24 ps and most keep 100 ps or more.
Control and register-file terms keep hundreds of ps, so a spare within reach serves them at both periods, and a BUFx2 carries such a term 100 um in about 120 ps.
The chain's input paths keep less (the worst had 132 ps at 800 ps), so a chain term takes at most two spare gates.
The spare report gives each unit's registers' distance to their nearest cluster after placement.

.. list-table:: Cost of the spares (OpenSTA at TT on the kit's Liberty, one cluster times 17)
   :header-rows: 1

   * - Figure
     - One cluster
     - 17 clusters
     - 1.125 GHz grade (1.3, limit or goal)
     - 1.25 GHz grade (1.3, limit or goal)
   * - cell area (um2)
     - 2.06
     - 35.0
     - 8,151.6 + 35.0 = 8,186.6 (8,300)
     - 8,155.9 + 35.0 = 8,190.9 (8,600)
   * - placed cells
     - 21
     - 357
     - 54,753 + 357 = 55,110 (56,000)
     - 55,450 + 357 = 55,807 (60,000)
   * - leakage at TT / SS (uW)
     - 0.0017 / 0.020
     - 0.029 / 0.35
     - 0.797 mW at TT, unchanged to three places
     - 0.886 mW at TT, unchanged to three places
   * - power at TT (mW)
     - 0.0026 in the two flops' clock pins at 1.125 GHz, and about 0.0018 in the tree's wire to them
     - 0.074 at 1.125 GHz, 0.082 at 1.25 GHz
     - 43.61 + 0.07 = 43.68 (48.5)
     - 48.46 + 0.08 = 48.54 (51.5)

The tree gains 34 sinks, two at each cluster's place, which its leaf clustering takes without a new level.
The energy per 16x16 CU of the fast grade grows by 0.17%, from 88.8 to about 89.0 nJ (95).

The ECO on the spares
~~~~~~~~~~~~~~~~~~~~~

BUSY is formed from registers that the base already has in the clk_core domain, as a small function of their outputs, and the read multiplexer of u_regs takes it into read data bit 1 at STATUS.
ID's bit 0 becomes 1, which adds a term for address 0 into read data bit 0.
Both are read on clk_cfg like FRAME_ERR and the record counters, as timed paths between the related clocks, so no synchronizer is needed.

- Logic. BUSY is slot_busy[run_slot] | (north_valid & north_local) in the RTL patch, from registers of u_intake, u_sequencer and u_chain. The read-data register of u_regs has no enable pin, so it holds its value through logic in front of D. Each new term is therefore qualified with the AR handshake (s_axi_arvalid and arready), or it would change the read data of a pending response. The two address decodes share a NOR of bits 11:3 and the handshake, and then take bit 2 each. Each read-data bit passes one AO22x1, with both A inputs on its present input and the new term on both B inputs, so the present path gains one gate. In all 17 cells from four clusters, and no new register.
- Read-path margin. The read-data registers' present path from s_axi_araddr is among the worst clk_cfg paths of the fast grade, and the ECO puts one AO22x1 in front of two of them. In run r31 that cost 116 ps and left -67.5 ps at SS at 1.25 GHz (+13.9 ps at 1.125 GHz), so the fast grade's layout flow repairs the read address and valid 100 ps inside their port budget (constraints/gpm_refine_1g25_func.sdc, in the flow's repair stages only). Sign-off and the views read the budget itself.
- Timing. BUSY's path runs from clk_core registers to the read-data register of u_regs on clk_cfg, one clk_core period at most, about 120 um of wire on a BUFx2 and four gates: about 350 ps at SS against 888.9 and 800 ps. The address decode runs from the s_axi_araddr port, whose budget of 978 ps leaves 800 ps of clk_cfg's 1,778 ps in the 1.125 GHz grade and 622 ps of 1,600 ps in the fast grade, against about 300 ps for the decode. Hold at FF on these short paths is read after the ECO and closed on a cluster's HB1xp67 where it misses.
- Masks. The changed nets get global guides on M2 to M5 only, and no other net is ripped up. The plan held M1, M6 and M7 as well, but run r32 showed two things: every via onto a spare's pin puts a shape on M1, and the detailed router takes M6 and M7 again for the touched nets that run there in the base (the read address from the east edge, whose route it redoes once a pin joins it), even with their new guides below M6. A lower top layer for the router made it route anew every net with wire above that layer (run r31). So the masks of M1 to M7 and V1 to V6 change, only by the touched nets' shapes, and the ECO's sign-off configuration holds the wires and vias of M8, M9, V7 and V8 in its frozen table, with base_layers, ports, pins, pin_order, outline and clock_tree. The route stage lists every net whose routed shapes differ from the base's and fails if a clock or supply net is among them, and sign-off's count of rerouted nets has a ceiling.
- Estimate for the goals. Cells added, removed, resized and moved: 0. Nets rerouted: the spare inputs' nets, their sources (ten address bits, the handshake, the BUSY terms), the two read-data inputs, the new nets and the tie nets of the clusters used, about 40, with a ceiling of 60.

After the ECO, the record lists the spares used and left, by kind and region.

How it was built and signed off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan above was committed (71f3c1f) and reviewed (DR-47 to DR-57 in :doc:`design_review`) before the first layout run with spares, and fixed after runs r30 to r32 (runs/r30_spares.rst) in three steps, each in the base:

- two of u_regs' four clusters stand at its read-data registers (run r30),
- the fast grade's flow repairs the AXI read path 100 ps inside its budget (run r31),
- and the fast grade has an AO22x1 hook in front of read-data bits 0 to 3 (run r32).

Run r33 (commit 1d45688, runs/r33_signoff.rst) signed off all four configurations in the working checkout with --record: SIGNOFF PASS, 29 checks each.
The 1.125 GHz base's record is run r32's, on a layout that r33 rebuilt byte for byte (the same final DEF).
Every own measurement passes on the four layouts but the 1.125 GHz grade's buffer-report ceiling (tb/pending).
The fast grade's base and ECO of run r33 were built with the tree option of run r29, which commit b603f77 took out before the release commit, so the release run rebuilt them differently; the figures below are the release run's.

The release run r34 cloned 1d45688 into a new folder with no build folder and ran, in order:

- ``make signoff SIGNOFF_FLAGS=--release``, which built both bases side by side, signed them off side by side with --release, built both ECOs, signed them off with --release, ran the own measurements, timed the mixed column and ran the idle-edge bench and the proof. SIGNOFF PASS on all four configurations, 30 checks each with the record. It exited with a failure because of the two listed misses (the 1.125 GHz buffer ceiling and the fast grade's clock-tree power ceiling), each of which stopped the own measurements after it in its grade; those were run again in the same clone with ``make -k`` and passed (runs/r34_release.rst).
- ``make ir-offsets`` on all four layouts (every offset within 2%, the worst 1.46% at 1.125 GHz and 1.75% at 1.25 GHz), and ``make handoff``, which built the packages of both grades' ECO layouts (12 files and a manifest each).

The 1.125 GHz layouts of r34 equal r33's byte for byte, and the fast grade's those of the working checkout after b603f77.

Figures of the bases
~~~~~~~~~~~~~~~~~~~~

Sign-off figures of the release run r34 (the 1.125 GHz base's equal run r32's and r33's), against 1.3's of run r27.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.125 GHz base
     - 1.25 GHz base
     - 1.125 GHz, 1.3
     - 1.25 GHz, 1.3
   * - setup slack SS / TT / FF (ps)
     - +33.4 / +190.3 / +266.9
     - +18.5 / +163.1 / +223.8
     - +23.9 / +217.6 / +286.1
     - +18.3 / +152.0 / +214.1
   * - hold slack SS / TT / FF (ps)
     - +27.4 / +16.3 / +8.8
     - +20.6 / +11.7 / +6.5
     - +25.8 / +13.4 / +7.8
     - +21.0 / +11.4 / +6.5
   * - cell area (um2), of which spares
     - 8,182.5, 35.0
     - 8,231.8, 35.5
     - 8,151.6
     - 8,155.9
   * - placed cells, of which spares
     - 54,889, 357
     - 56,032, 361
     - 54,753
     - 55,450
   * - cells added by the flow, spares aside; hold cells
     - 7,154 (ceiling 7,000); 1,712
     - 7,218 (ceiling 9,000); 1,769
     - 6,816; 1,799
     - 6,933; 1,843
   * - power at TT (mW); energy per CU (nJ)
     - 43.46; 88.5
     - 49.02; 89.8
     - 43.61; 88.8
     - 48.46; 88.8
   * - SLVT share
     - 0%
     - 19.84%
     - 0%
     - 19.76%
   * - leakage TT / SS, standard cells (mW)
     - 0.025 / 0.257
     - 0.118 / 0.797
     - 0.024 / 0.237
     - 0.113 / 0.767
   * - clk_core insertion, skew at SS (ps)
     - 309.4, 47.2
     - 310.5, 39.8
     - 320.0, 66.0
     - 335.2, 49.5
   * - IR drop, worse rail
     - 1.43%
     - 1.81%
     - 1.36%
     - 1.77%

The spares cost about what the plan estimated in area (35.0 um2 against 35.0) and power, but they moved global placement, and repair with it: the 1.125 GHz grade took 338 more added cells than 1.3, and its base misses the 7,000 ceiling by 154.
The fast grade's hooks and read margin cost 0.1 points of SLVT share and 40 um2 more than the spares alone, against 1.3, and its clock tree and gates drew 5.90 mW at TT, over the 5.8 mW ceiling of 1.3's power breakdown; with the tree option of run r29 (run r33's layouts) they drew 5.52 mW.
The 1.125 GHz grade's clk_core skew came back to 47.2 ps (1.2: 43.0, 1.3: 66.0) with the tree settings of 1.3: on the new placement the tree builder planned no skew on purpose, and the option that forbids it made no difference (runs/r29_skew.rst).

The ECO
~~~~~~~

The ECO of each grade starts from its base's final database and changes nothing but connections and wires (signoff/gpm_refine_eco.toml, signoff/gpm_refine_1g25_eco.toml, frozen table against the base's final DEF).

.. list-table:: ECO figures (sign-off's frozen check and the route stage's list, runs r33 and r34)
   :header-rows: 1

   * - Figure
     - 1.125 GHz
     - 1.25 GHz
     - Goal
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 0, 0, 0, 0
     - 0
   * - nets rerouted (new)
     - 39 (17)
     - 43 (15)
     - 60 at most
   * - clock and supply nets rerouted
     - 0
     - 0
     - 0
   * - masks changed
     - M1 to M7, V1 to V6
     - M1 to M7, V1 to V6
     - metal and vias only
   * - base_layers, ports, pins, pin order, outline, clock tree, M8, M9, V7, V8
     - unchanged
     - unchanged
     - unchanged
   * - setup SS / hold FF (ps)
     - +33.4 / +8.7
     - +18.5 / +6.5
     - 0

The paths of the change, from the flow's timing of each ECO's final database with the same extraction (sign-off's slack check passed on both):

.. list-table:: New and changed paths into u_regs' read data (ps)
   :header-rows: 1

   * - Path
     - 1.125 GHz setup SS
     - 1.125 GHz hold FF
     - 1.25 GHz setup SS
     - 1.25 GHz hold FF
   * - u_sequencer/slot to read_data[1] (BUSY)
     - +364.3
     - +27.3
     - +228.4
     - +38.1
   * - u_intake/slot_busy[0] to read_data[1] (BUSY)
     - +312.4
     - +59.4
     - +164.4
     - +70.9
   * - u_chain/north_valid, north_local to read_data[1] (BUSY)
     - +277.6, +341.1
     - +81.6, +47.9
     - +172.9, +210.2
     - +77.8, +54.8
   * - s_axi_araddr to read_data[0] (ID and present path)
     - +120.0
     - +92.3
     - +88.9
     - +56.7
   * - s_axi_araddr to read_data[1] (STATUS and present path)
     - +19.4
     - +69.0
     - +107.7
     - +51.7

In the 1.125 GHz grade the worst of them is the present read path into read_data[1] through the spare AO22x1 (+19.4 ps, +228.2 in the base: the AO22x1 and its wires cost 209 ps). In the fast grade that path goes through the hook, whose delay the base was repaired with, and the worst path is the new decode into the hook (+88.9 ps; the base had +141.3 on read_data[0]).

Spares used, by region (make spare-report on each ECO layout):

.. list-table::
   :header-rows: 1

   * - Region
     - 1.125 GHz used of 21
     - 1.25 GHz used of 21
   * - regs_read_1
     - 5 (AO22x1, AOI22xp5, NAND2xp5, NOR3xp33 x2)
     - 4 (AOI22xp5, NAND2xp5, NOR3xp33 x2)
   * - regs_read_2
     - 7 (AO22x1, NAND2xp5 x2, NOR2xp33 x2, NOR3xp33 x2)
     - 7 (NAND2xp5 x2, NOR2xp33 x2, NOR3xp33 x2, and its TIELOx1, which ties the hooks)
   * - decision_1
     - 5 (INVx1, AOI22xp5, BUFx2 x2, NOR2xp33)
     - 3 (INVx1, AOI22xp5, BUFx2)
   * - chain_north_1
     - 0
     - 2 (NOR2xp33, BUFx2)
   * - hooks
     -
     - 2 of 4 (bits 0 and 1)
   * - all
     - 17 used, 340 left
     - 18 used, 343 left

By kind, the 1.125 GHz grade has left NAND2xp5 31, NOR2xp33 31, NAND3xp33 17, NOR3xp33 30, AOI21xp5 17, OAI21xp5 17, AOI22xp5 15, INVx1 33, BUFx2 32, XOR2xp5 17, AO22x1 15, HB1xp67 17, SDFHx1 34, TIELOx1 17 and TIEHIx1 17; the fast grade the same but AO22x1 17, TIELOx1 16 and two hooks.
Every region keeps a whole cluster but regs_read_1 and regs_read_2, which keep 14 to 17 cells each.

Estimate against result
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate
     - 1.125 GHz
     - 1.25 GHz
   * - spare area (um2)
     - 35.0
     - 35.0
     - 35.5 (with the hooks)
   * - power at TT (mW)
     - 43.68, 48.54
     - 43.46
     - 49.02
   * - spares used by the ECO
     - 17 from four clusters
     - 17 from three
     - 16 and two hooks from four
   * - nets rerouted
     - about 40, at most 60
     - 39
     - 43
   * - BUSY path at SS
     - about 350 ps of path, +500 ps of slack
     - +277.6 ps worst
     - +164.4 ps worst
   * - masks changed
     - M2 to M5, V1 to V4
     - M1 to M7, V1 to V6
     - M1 to M7, V1 to V6

What rests on estimates
~~~~~~~~~~~~~~~~~~~~~~~

As before, the SRAM views are typical-only, so paths through the macros, power, energy and IR drop are estimates, and DRC and LVS see the SRAMs as LEF black boxes.
The paths of the change in the table above are the flow's timing on the final database, not sign-off's report; sign-off passed its slack check on both ECOs.

Open
~~~~

- The 1.125 GHz base's added cells, 7,154 against the ceiling of 7,000 (tb/pending of 1.4; closed in 1.4.1).
- The fast grade's clock tree and gates, 5.90 mW against the 5.8 mW ceiling (tb/pending of 1.4; closed in 1.4.1). Putting the tree option of run r29 back is the fix.
- The ECO's masks are M1 to M7 and V1 to V6. Keeping M6 and M7 would need the touched nets of the base that run there left as they are, which the router does not do once a pin joins a net, or a route spliced in from a session in which every other net is special.
- BUSY = slot_busy[run_slot] | record_sent rests on the slots being taken and freed in turn, which the bench reaches but nothing proves.
- The fast grade's hooks stand only at read-data bits 0 to 3. A change to another bit of its read data would miss timing on a spare.

Release 1.4.1
-------------

Release 1.4.1 is release 1.4 (the same RTL, spare plan, ECO patch and sign-off configurations) with the two own measurements that 1.4 missed brought under their ceilings, by two changes of the layout flow's tree stage:

- The tree option of run r29 is back (``PNR_CTS_OPTIONS`` in tools/tools.mk, passed on by flow/cts.tcl; commits 7495fc8 and dbf5cbc): the tree builder spends no skew on purpose. It had been taken out before the 1.4 release commit on a wrong diagnosis (runs/r29_skew.rst). The fast grade's clock tree and gates draw 5.498 mW at TT against the 5.8 mW ceiling (5.903 in 1.4).
- Setup repair after the tree is left to the global-route stage (``CTS_SETUP_REPAIR = 0`` in flow/back_end.mk; commit 516f616). On 1.4's placements the tree stage's repair, on placement estimates, took 784 buffers and 269 rebuilt cones for misses of 65 ps at 61 endpoints, and the global-route stage's repair of the same misses (63 ps at 51 endpoints) took 376 buffers and none (run r35). The 1.125 GHz base's layout flow adds 6,358 cells, spares aside, against the 7,000 ceiling (7,154 in 1.4), and the 1.25 GHz base's 6,920 (7,218).

The placed databases (synthesis, floorplan, placement with the spares, scan) are 1.4's; every stage from the tree on is new, so both bases and both ECOs were built again and signed off.
Run r36 (runs/r36_signoff.rst) signed off all four configurations in the working checkout with --record: SIGNOFF PASS, 29 checks each, and every own measurement passes on the four layouts, with the mixed column, the idle-edge bench and the proof.
Release 1.4.1 is commit 14af614 (tag v1.4.1).
The release run r37 (runs/r37_release.rst) cloned it into a new folder with no build folder and ran ``make signoff SIGNOFF_FLAGS=--release``: SIGNOFF PASS with the release bars and the record on all four configurations (30 checks each), every own measurement passing on the four layouts, the mixed column in both orders, the idle-edge bench and the proof; ``make signoff`` exited 0.
It then ran ``make ir-offsets`` (all 28 offsets within 2%, the worst 1.47% at 1.125 GHz and 1.70% at 1.25 GHz) and ``make handoff`` (12 files and a manifest for each grade's ECO layout; the pin table from the 1.125 GHz ECO's abstract equals 1.4's but for its run line).
Its four final DEFs equal run r36's byte for byte, so the figures below are both runs'.

.. list-table:: Figures of 1.4.1 against 1.4 (runs r36 and r37; 1.4 from the release run r34)
   :header-rows: 1

   * - Figure
     - 1.125 GHz, 1.4.1
     - 1.125 GHz, 1.4
     - 1.25 GHz, 1.4.1
     - 1.25 GHz, 1.4
   * - setup slack SS / TT / FF (ps), ECO
     - +20.6 / +211.6 / +283.0
     - +33.4 / +190.0 / +267.1
     - +14.2 / +150.6 / +219.9
     - +18.5 / +163.0 / +223.8
   * - hold slack SS / TT / FF (ps), ECO
     - +27.7 / +14.2 / +7.9
     - +27.4 / +16.3 / +8.7
     - +18.7 / +11.3 / +5.6
     - +20.6 / +11.7 / +6.5
   * - cell area (um2); placed cells
     - 8,168.4; 54,430
     - 8,182.5; 54,889
     - 8,202.5; 55,780
     - 8,231.8; 56,032
   * - cells added by the flow, spares aside (ceiling)
     - 6,358 (7,000)
     - 7,154
     - 6,920 (9,000)
     - 7,218
   * - power at TT (mW); clock tree and gates (ceiling 5.8 mW at 1.25 GHz)
     - 43.41; 4.98
     - 43.46; 4.99
     - 48.44; 5.50
     - 49.02; 5.90
   * - energy per CU at TT (nJ)
     - 88.4
     - 88.5
     - 88.8
     - 89.8
   * - SLVT share
     - 0%
     - 0%
     - 17.93%
     - 19.84%
   * - clk_core insertion, skew at SS (ps)
     - 310.5, 48.0
     - 309.4, 47.2
     - 334.6, 44.3
     - 310.5, 39.8
   * - IR drop, worse rail; worst of the seven other offsets
     - 1.41%; 1.47%
     - 1.43%; 1.46%
     - 1.76%; 1.70%
     - 1.81%; 1.75%
   * - ECO: cells changed; nets rerouted; spares used, left
     - 0; 39; 17, 340
     - 0; 39; 17, 340
     - 0; 45; 18, 343
     - 0; 43; 18, 343

The 1.125 GHz grade gives up 12.8 ps of setup slack at SS for 796 fewer added cells. The fast grade's clk_core insertion rose to 334.6 ps (limit 350), as in 1.3 (335.2 ps), whose tree at that grade also had no skew on purpose; it gains 0.58 mW and 1.9 points of SLVT share.
The mixed column of the two grades' ECO layouts, timed flat at 888.9 ps in both orders, kept at least 341.5 ps of setup and 102.7 ps of hold on the chain paths (1.4: 368.1 and 118.4 ps), since the fast grade's chain registers are again about 24 ps later than the 1.125 GHz grade's, as in 1.3 (:doc:`integration`).
The ECO maps onto the same spares as in 1.4, and its new paths close: the flow's final timing of the ECOs has clk_cfg setup at SS of +76.7 ps at 1.125 GHz and +48.9 ps at 1.25 GHz.

Open in 1.4.1, as in 1.4: the ECO's masks (M1 to M7, V1 to V6), BUSY's reliance on the slots being taken and freed in turn, the fast grade's hooks at read-data bits 0 to 3 only, and the estimates listed for 1.4.

Release 1.5
-----------

Release 1.5 adds gpm_refine_square, a derivative for encoder cores whose motion-compensation engines leave columns only 181 um wide.
It has release 1.4's ECO function (STATUS.BUSY, ID 0x47504D03) at 1.125 GHz, synthesized from the patched copy of the sources that ``make eco-source`` builds, so rtl/ stays as it is, and it is laid out anew by the same scripts in a 1:1 outline of 179.712 x 179.280 um (:doc:`plan`, square derivative).
The four configurations of release 1.4.1 are unchanged: their RTL, settings and layouts are 1.4.1's, and ``make signoff`` builds and signs them off beside the derivative.

Changes
~~~~~~~

- The derivative (``GRADE=square``, in ``DERIVATIVES``): flow/grade_square.mk holds the settings that differ from the 1.125 GHz grade's (outline, side pins in a band on the corridors, both AXI addresses on M4, feed points, IR offsets, pin table), constraints/gpm_refine_square_func.sdc reads the 1.125 GHz grade's file unchanged, and signoff/gpm_refine_square.toml includes its locked limits with the goals of the estimate. ``make signoff``, ``make handoff``, ``make ir-offsets`` and ``make ci`` take it with the grades.
- The plan of the derivative and its review (DR-58 to DR-64, :doc:`design_review`) landed before its first layout run. The review moved the side pins into the corridor bands and the addresses onto M4 beside u_regs, renamed the cell in the hand-off package, and corrected the outline's derivation and the estimates of IR drop, bus wire and cells.
- The hand-off package of the derivative names its cell gpm_refine_square in every view, and flow/handoff.py checks it, while the flow and sign-off keep gpm_refine, the RTL's top.
- ``make proof-slots`` proves on the patched RTL that the two descriptor slots are taken and freed in turn and that BUSY is high exactly while a CU is held, and ``make proof-slots-mutant`` shows the proof failing on a copy that frees the newer slot (:doc:`verification`). Both run in ``make signoff`` and ``make ci``, so BUSY = slot_busy[run_slot] | record_sent no longer rests on the bench alone.
- ``make release-run`` (scripts/release_run.sh) clones a commit into a new folder with no build folder and runs the release's steps there with a log and a summary, so the release run is repeatable from the repository.
- The spare report gives the reach of each region's registers to their nearest cluster.
- The unit picture's legend sizes its columns from the longest label, so the SRAM macros' entry is no longer overprinted.

The derivative
~~~~~~~~~~~~~~

Its first layout run, r38 (runs/r38_square.rst), met every limit, goal and own measurement, so no second layout run was made.
Release 1.5 is commit abed5aa (tag v1.5).
The release run r39 (runs/r39_release.rst, ``make release-run``) cloned it into a new folder with no build folder and ran ``make signoff SIGNOFF_FLAGS=--release``: SIGNOFF PASS with the release bars and the record on all five configurations, every own measurement passing on the five layouts, the mixed column, the idle-edge bench and both proofs, and ``make signoff`` exited 0. ``make ir-offsets`` passed at all 35 offsets (the derivative's worst 1.78%) and ``make handoff`` built the three packages.
Every final DEF of r39 equals run r36's for the grades and run r38's for the derivative, so the figures below are those runs'.
The lock check was not applicable in the release clone, which lies outside the tree of the locked files, and passed on all five configurations in the working checkout.

.. list-table:: The derivative against the 1.125 GHz grade's ECO of release 1.4.1 (runs r37 and r38)
   :header-rows: 1

   * - Figure
     - 1.125 GHz grade, 1.4.1
     - Derivative, estimate
     - Derivative, r38
   * - setup slack SS / TT / FF (ps)
     - +20.6 / +211.6 / +283.0
     - 
     - +23.3 / +209.9 / +286.3
   * - hold slack SS / TT / FF (ps)
     - +27.7 / +14.2 / +7.9
     - 
     - +28.9 / +16.9 / +8.8
   * - cell area (um2); placed cells
     - 8,168.4; 54,430
     - 8,150 to 8,250; 55,000 to 55,900
     - 8,153.4; 55,120
   * - cells added by the flow, spares aside (ceiling 7,000); hold cells
     - 6,358; 1,674
     - 6,000 to 6,800
     - 6,028; 1,673
   * - power at TT (mW); clock tree and gates (mW)
     - 43.41; 4.98
     - 42.5 to 43.5
     - 43.38; 4.94
   * - clk_core insertion, skew at SS (ps)
     - 310.5, 48.0
     - about 295, about 48
     - 274.6, 30.5
   * - wire of the tile read registers' nets (um)
     - 37,394
     - 5 to 20% less
     - 32,066 (14% less); by ``make read-bus-wire`` (release 1.6) 52,274 against 42,386, 19% less
   * - IR drop, VDD / VSS at the assumed grid; worst of the seven other offsets
     - 1.41% (worse rail); 1.47%
     - 1.6 to 1.8% at the worst offset
     - 1.34% / 1.66%; 1.78% (VSS, 15.68 um, runs r38 and r39)
   * - reach of u_regs' registers to a cluster, farthest (um)
     - 101.5
     - within 30
     - 29.0

The insertion fell further than the estimate because the trunk is shorter and the sinks lie closer together, and the skew fell with it.
The source and weight read nets came out shorter, not longer as the review expected, because the logic that reads them moved north with them.
VSS is the worse rail, as estimated, because it has fewer feed points for its area and unfed ends at both edges.

What rests on estimates
~~~~~~~~~~~~~~~~~~~~~~~

- The derivative's power, IR drop and SRAM paths rest on the SRAM views, which are typical-only and charge every clock edge, as for the grades.
- Its IR drop rests on the assumed M8 strap grid and on a column of eight at a pitch of 179.280 um.
- The masks that a change of release 1.4's size would take in the derivative (M1 to M5 and V1 to V4) are the plan's estimate. No ECO was tried on it, so release 1.4's mask set (M1 to M7, V1 to V6) stands until a trial shows fewer.

Open
~~~~

- No ECO layout of the derivative exists, so its spares and the estimate of its masks are untried.
- The derivative cannot share a column with the 1.6:1 part (:doc:`integration`), so an encoder core takes one or the other.
- Unchanged from 1.4.1: the fast grade's hooks serve read-data bits 0 to 3 only, the SRAM views are typical-only, three unreachable mutant survivors, and ``make equiv-1v1`` is a diagnosis that fails by design on the six SRAM clock pins.

Release 1.6
-----------

Release 1.6 lays out every configuration anew with two mends that concern all of them, and adds gpm_refine_wide.

- The ready and credit outputs (job_ready, awready, wready, arready and chain_s_credit) are low in every cycle in which the reset of the logic behind them is asserted. Before, each was still high in the cycle that ends at the edge at which the reset takes effect, so a beat, an access or a credit there was dropped, and in a column at the stated limits of the reset (releases 16 cycles apart, resets 16 cycles long) a record could be lost or a sender could hold nine credits against eight places.
- The abstract closes M1 to M7 over the block but for the reserved M7 tracks, with a notch around each signal pin. Before, it obstructed only the block's drawn metal, so every free track between the block's wires was open to the top's router.
- gpm_refine_wide holds each side's prediction tiles in one 256x256 SRAM macro (fakeram7_256x256) instead of a pair of 256x128 macros, so it has four SRAM macros. It has release 1.4's ECO function (STATUS.BUSY, ID 0x47504D03) at 1.125 GHz and takes the grades' slot: the same outline, pins, supply straps and grid, which its drop-in check holds to 1.1's frame, so it may share their columns (:doc:`plan`, wide derivative, and :doc:`integration`, wide derivative).

Both grades keep the structure of release 1.4: a base laid out from rtl/ with its spare cells, and release 1.4's ECO mapped onto that base's spares with metal and vias only. The ECO was mapped again onto the new bases by the same scripts.

Release 1.6 is commit c5dd70e (tag v1.6).
The release run r45 (runs/r45_release.rst) cloned it beside the locked files with no build folder and ran ``make signoff SIGNOFF_FLAGS=--release``: SIGNOFF PASS with the release bars, the lock and the record on all six configurations, every own measurement, the mixed column of six pairs, both idle-edge benches, the rule-breaking copies and both proofs, and ``make signoff`` exited 0.
It was stopped a few minutes into ``make ir-offsets``, which ran with ``make handoff`` in the working checkout on the same DEFs (run r44).

Changes
~~~~~~~

- The reset pipeline gives its value one cycle ahead (reset_next), and the registers behind the ready and credit outputs clear on it. The outputs stay registered, and nothing changes after a reset ends. :doc:`interface` gives the edges around each reset.
- flow/abstract_obs.py writes the abstract's obstructions from the drawn one, and flow/check_abstract.py fails the views stage on an open track other than the reserved ones and the pin notches, on an obstruction within one spacing of a signal pin, and on M7 metal at a reserved track.
- The ECO stage on the routed database repairs setup once more, by sizing, buffering and flavour swaps, where extraction reads less than 3 ps of setup at SS. Only the 1.25 GHz base reached it (-1.1 ps, then +3.7 ps).
- A scan chain ends on no flop that drives a port through buffers or inverters, which the new reset net led the wide derivative's placement to.
- The tests of the reset edges are a patch of the bench (eco/40_reset_edges.patch), because tb/gpm_refine_tb.sv is locked. They run on both ECO configurations and both derivatives (:doc:`verification`).
- The interface and the integration notes give the edges after each reset, the credit and priority rules, job_ready for every beat, the bound for a lone CU, the AXI responses, FRAME_ERR for a dropped error CU and the senders' reset exactly, and say that the top may route over the block only on the reserved M7 tracks.
- ``make signoff`` signs off at most three configurations at a time (SIGNOFF_JOBS) and starts the rest after one fails.
- The derivative (``GRADE=wide``, in ``DERIVATIVES``): its sources are the patched copy of the ECO with its own change on top (flow/wide_source.mk), the new prediction wrapper in wide/overlay/rtl/gpm_sram_256x256.v and patches of the top, the design file and the bench in wide/. flow/grade_wide.mk holds the settings that differ (MACROS, MACRO_PLAN single, SRAM_CLOCK_LEAD 2 and the IR margin), and signoff/gpm_refine_wide.toml includes its locked limits with the goals of the estimate and a drop-in check against 1.1's frame without the 256x128 macros.
- The wrapper holds half 0 of a tile in a register behind its own clock gate and writes the whole word with half 1, and checks in simulation that half 0 leaves the macro idle, that no read comes while a half is held and that half 1 comes at the held address. Four bench tests cover gaps between the halves, joined halves, a core reset swept over every edge between them and early job_last (:doc:`verification`). ``make wide-variants`` shows each check and test failing on a copy that breaks its rule.
- The floorplan places one prediction macro a side under the corner macro, both pin edges facing the centre, and puts each wrapper's 256 read and 128 hold registers in its read strip. The macro grid, the flow's views and the checks take the configuration's macros from MACROS. The released floorplans are unchanged.
- The plan of the derivative and its review (DR-65 to DR-74) landed before its first layout run. The review found the hold registers missing from the strip, checks that could not fire, a reset test that could not fail, the cell area at its goal, IR figures that rest on the SRAM views, and no rule for shared columns, and the plan carries the fixes.
- ``make read-bus-wire`` measures the routed wire of each SRAM read bus through repair's buffers. It replaces the uncommitted script of run r38, whose record it corrects.
- ``make ir-margin`` repeats the IR check at every strap offset with more power on a macro kind, for the derivative 5.0 mW on each 256x256 macro.
- ``make signoff`` also times the derivative abutted to each grade's ECO layout in both orders, and runs its idle-edge bench and its rule-breaking copies. ``make ci`` takes it through its bench, placement, equivalence, ``signoff --early`` and the floorplan check.
- The scan stitch's reset-flop trade, which no earlier layout had reached, used a variable name that the spare placement held as an array. The derivative's first placement reached it.
- The README's table keeps the configurations of the current release, and the columns of release 1.3 moved to Release 1.3 figures above.

The derivative
~~~~~~~~~~~~~~

A trial to global route (run r40, runs/r40_wide_trial.rst) found no congestion above 100% and the setup miss before repair at -36.2 ps against -64.5 ps in the grade.
The first full run, r41 (runs/r41_wide_first.rst), missed the cell-area goal by 4.8 um2 and the ceiling of added cells by 9, with 875 hold cells into the SRAM inputs, because the hold registers sit beside the macros' pins.
Run r42 (runs/r42_wide_signoff.rst) clocks the macros two tree levels ahead of their registers and passed sign-off with the record, with every own measurement passing.
A second sign-off of the same layout with the release bars (``--release``, commit 6edcddb) passed too, with the record compared (30 checks), and ``make handoff`` built the derivative's package.

.. list-table:: The derivative against the 1.125 GHz grade (run r36) and the estimate
   :header-rows: 1

   * - Figure
     - 1.125 GHz grade
     - Estimate
     - Derivative, r42
   * - cell area (um2); placed cells
     - 8,168.4; 54,430
     - 8,270 to 8,300; 54,700 to 55,650
     - 8,183.6; 54,554
   * - cells added by the flow, spares aside; hold cells
     - 6,358; 1,674
     - 6,200 to 6,900
     - 5,739; 1,238
   * - clk_core insertion, skew at SS (ps)
     - 310.5, 48.0
     - 300 to 320, about 48
     - 334.4, 77.0
   * - tile-bus wire (um)
     - 52,274
     - 20 to 35% less
     - 41,521 (21% less)
   * - source and weight bus wire (um)
     - 37,460
     - within 10%
     - 48,369 (29% more)
   * - power at TT (mW)
     - 43.41
     - 39 to 40.5
     - 38.35
   * - IR drop at the assumed grid, worse rail; worst offset
     - 1.40%; 1.47%
     - 1.3 to 1.5%
     - 1.02%; 1.22% (VSS, 17.92 um)
   * - IR drop with 5.0 mW on each 256x256 macro, worst offset
     -
     - 1.5 to 1.7%
     - 1.25% (VDD, 7.68 um); 1.24% at the assumed grid

Layouts of release 1.6
~~~~~~~~~~~~~~~~~~~~~~

Run r44 (runs/r44_reset_edges.rst) laid out and signed off all six configurations in the working checkout with the record, and the release run r45 (runs/r45_release.rst) rebuilt them from a clean clone of c5dd70e with every final DEF equal byte for byte.
The derivative's column above (r42) is the layout before the mends. In the new one its insertion and skew came to 333.6 and 58.3 ps, its cells added to 6,934 and its hold cells to 1,750, and its cell area to 8,247.2 um2 (README, table).
The bases of the grades, which are not delivered, signed off as follows in r45.

.. list-table:: The grades' bases, run r45
   :header-rows: 1

   * - Figure
     - 1.125 GHz base
     - 1.25 GHz base
   * - setup slack SS / TT / FF (ps)
     - +21.6 / +198.8 / +277.9
     - +9.0 / +159.7 / +224.1
   * - hold slack SS / TT / FF (ps)
     - +30.1 / +17.6 / +8.7
     - +19.2 / +11.5 / +5.8
   * - cell area (um2); placed cells
     - 8,153.6; 54,740
     - 8,362.5; 57,552
   * - cells added by the flow, spares aside; hold cells
     - 6,842; 1,788
     - 6,301; 1,742
   * - power at TT (mW); IR drop at the assumed grid
     - 43.36; 1.54%
     - 48.67; 1.61%

What rests on estimates
~~~~~~~~~~~~~~~~~~~~~~~

- Power, energy and IR drop rest on the SRAM views, which charge a 256x256 access as a 256x128 one and every clock edge alike. The derivative's lower power is the views', not the part's (DR-69), and make ir-margin gives the drop with the grades' macro current per side.
- The SRAM views are typical-only and derated by 10%, as for the grades.

Open
~~~~

- The release run r45 was stopped after sign-off, so ``make ir-offsets``, ``make handoff`` and the pictures ran in the working checkout on the same DEFs, and ``make ir-margin`` was not run again on the wide derivative's new layout.
- The 1.25 GHz grade keeps 9.0 ps of setup at SS in sign-off after the setup round on its extracted routes, against 14.2 ps in release 1.4.1.
- Cells added by the flow came to 6,842 in the 1.125 GHz grade and 6,934 in the wide derivative, against the ceiling of 7,000, and the wide derivative's clock-tree slew at SS to 58.3 ps against 60 ps on the flow's extraction; on sign-off's extraction two of its clock pins read 60.8 and 60.7 ps, over the limit, which release 1.6.1 mends. The square derivative's IR drop at its worst strap offset is 1.91% against 2%.
- The column test's lower instance is a bench model, because a sign-off bench holds the design once, and the bases run the locked bench without the new tests (:doc:`verification`).
- The trial top of the abstract holds one instance; a column with the top's buses on the reserved tracks has not been routed.
- 272 setup buffers of the derivative lay on the scan-enable tree in r42, whose setup the flow's constraints leave out; the cause is not known, and the new layout was not measured for it.
- One mutant of the derivative survives besides the three of 1.0: the hold register's enable held at 1, which changes no output (:doc:`verification`).
- No ECO was tried on the derivative.

Release 1.6.1
-------------

Release 1.6.1 is release 1.6 with the wide derivative's clock tree mended, so that every pin of its clock trees keeps under the SDC's clock-path slew limit of 60 ps at SS on sign-off's own extraction.
In release 1.6 the clock report read 58.3 ps on the flow's extraction, and on sign-off's extraction of the same layout the clock pins of u_source's and u_pred_a's SRAM clock gates read 60.8 and 60.7 ps in both modes; sign-off's electrical check lists no clock pin (run r46).
The RTL, the constraints, the patches, the sign-off configurations and the layouts of the grades and of the square derivative are release 1.6's.

Release 1.6.1 is commit b4eda22 (tag v1.6.1), signed off by the release run r47 (runs/r47_release.rst).

Changes
~~~~~~~

- flow/cts.tcl: where an SRAM's clock starts more than one tree level above the leaf of its nearest register (the wide derivative's SRAM_CLOCK_LEAD of 2), the macro's clock gate or leaf takes its clock from a copy of that level's driver, placed beside the driver on its input net. The gates at the block's edges no longer stretch the register tree's level-2 nets, and the macro's clock passes as many stages as before. The grades and the square derivative have a lead of one level, and the branch does not run for them.
- The clock report (``make clock-report``) times sign-off's own extraction of the layout, which the sign-off run leaves in its folder (``CLOCK_RUN``), instead of the flow's SPEF, and fails when a driver of the clock trees has no parasitics there. Its insertion, skew, chain-lead and slew figures of every configuration come from sign-off's extraction from this release on.
- The buffer report counts the copies in a row of their own under the clock tree.

The wide derivative
~~~~~~~~~~~~~~~~~~~

The layout keeps release 1.6's synthesis and placement and is laid out anew from the clock tree on (run r46).

.. list-table:: The wide derivative in releases 1.6 and 1.6.1
   :header-rows: 1

   * - Figure
     - Release 1.6
     - Release 1.6.1 (r46, r47)
   * - worst clock-tree slew at SS, sign-off's extraction
     - 60.8 ps, 2 pins over 60 ps
     - 47.2 ps
   * - clk_core insertion, skew at SS (clock report, sign-off's extraction)
     - 333.5, 56.4 ps
     - 334.4, 60.8 ps
   * - sign-off setup slack at SS; hold slack at FF
     - +22.4; +6.7 ps
     - +19.3; +7.1 ps
   * - cells added by the flow, spares aside; hold cells
     - 6,934; 1,750
     - 6,544; 1,889
   * - cell area; power at TT
     - 8,247.2 um2; 38.54 mW
     - 8,247.0 um2; 38.58 mW

Of the hold cells, 735 lie on paths into the SRAM inputs against 615 before, and setup repair took 2,351 cells against 2,879 (make buffer-report).

The release run
~~~~~~~~~~~~~~~

The release run r47 (runs/r47_release.rst) cloned b4eda22 beside the locked files with no build folder and ran ``make signoff SIGNOFF_FLAGS=--release``: SIGNOFF PASS with the release bars, the lock and the record on all six configurations, every own measurement, the mixed column of six pairs, both idle-edge benches, the rule-breaking copies and both proofs, and ``make signoff`` exited 0.
The final DEFs of the grades' bases and ECOs and of the square derivative equal release 1.6's byte for byte, so their figures are release 1.6's but for the clock report's, which now come from sign-off's extraction (README, table).
It then ran ``make ir-offsets`` (42 offsets within 2%, the wide derivative's worst 1.14%), ``make handoff`` (four packages) and the pictures, and every step exited 0.

Open
~~~~

- Sign-off's electrical check lists no clock pin against the SDC's clock-path slew limit, and the clock report is the project's check of it. The 1.25 GHz grade's worst clock pin reads 58.3 ps at SS on sign-off's extraction, 1.7 ps under the limit.
- The flow's own extraction, from which the hand-off SPEF and timing views are written and on which the flow's stages repair, reads 2.1 to 3.7 ps less clock-tree slew than sign-off's at the worst pin of each delivered configuration (runs r45 to r47).
- runs/signoff.csv holds run r44's figures of the 1.25 GHz base and ECO from before their setup round, which the release runs compare within 2%.
- ``make ir-margin`` was not run on the wide derivative's layouts of releases 1.6 and 1.6.1; the other open items of release 1.6 stand.
