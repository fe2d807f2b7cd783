gpm_refine design review
========================

The plan was reviewed before design work by reviewers who had no part in it and worked from the requirements and the plan alone.
Each finding below came with a failing case, and the plan carries its fix.
A second reading of the plan added the later rows, and DR-12 and DR-13 were added after RTL freeze.
DR-14 to DR-19 review the change of release 1.1, the RECORDS and ERRORS counters, against :doc:`interface` and the planned RTL.
DR-20 to DR-30 review the recovery plan of release 1.2 (:doc:`release`) against the requirements, before its first layout run, and DR-31 to DR-37 the SRAM clock gates that 1.2 added after it, on the trial layout of run r17.
DR-38 to DR-46 review the plan of release 1.3's 1.25 GHz grade and the changes to constraints, configuration and flow for two grades, before the first layout run at 800 ps.
DR-47 to DR-57 review the spare plan of release 1.4 and its metal-only ECO (BUSY and ID, as :doc:`interface` states them), from the requirements, the plan and the interface note, before the first layout run with spares.
DR-58 to DR-64 review the plan of the square derivative (implementation plan, square derivative) from the requirements, the plan and the interface note, before its first layout run.
DR-65 to DR-74 review the plan of the wide derivative (implementation plan, wide derivative) from the requirements, the plan, the interface note and the integration notes, with the derivative's wrapper and synthesized netlist, before its first layout run.
The last column names the bench run (``test=NAME`` in design.json), sign-off check or run record that covers the case, and says so where it does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - clk_cfg arrives about 40 ps after clk_core at the pins (divider flop at FF). A short core-to-cfg path with +19 ps of hold slack at aligned clocks drops to about -21 ps, and no hand-off view shows such internal paths to the top.
     - high
     - The top must deliver clk_cfg within 50 ps of clk_core at the pins, at every corner and in both modes (:doc:`integration`). Paths between the clocks carry 50 ps more setup and hold uncertainty in both SDCs.
     - The inter-clock uncertainty in constraints/gpm_refine_func.sdc and constraints/gpm_refine_shift.sdc; setup and hold of those paths at SS, TT and FF in the sign-off timing check (run r06, all met).
   * - DR-2
     - With u_pred_a0 (84 um) and u_source (46.8 um) stacked on the west edge, 12.2 um of edge is left, about 82 pin slots on M6 against 151 west pins (107 on the east).
     - high
     - West and east pins are spread along the whole edge on M6, above the macros, whose obstructions stop at M4, with M4 as a second layer in the corridors.
     - scripts/check_floorplan.tcl (pin sides and layers) in CI; global route with no overflow and 0 router violations (runs r03 to r06).
   * - DR-3
     - A passing record reaches the FIFO head in the cycle in which the local record becomes ready after a FIFO grant, and alternation makes it take 4 cycles pin to pin. With 4 credits on a 6-cycle loop a fifth record in a row waits 2 cycles.
     - medium
     - Passing records have strict priority, and the local record leaves only with the FIFO and the south register empty. FIFO and credits are 8 deep.
     - test=chain (a passing and a local record meeting in one cycle, a burst of more than eight passing records, each asserted at 3 cycles pin to pin).
   * - DR-4
     - A CU of 865 beats makes the intake take the next descriptor's first beat as prediction data, and every later CU is one beat off. A 32x16 descriptor writes tiles 16 to 31 into the source buffer that the CU under evaluation reads.
     - medium
     - Each CU is framed on job_last and its descriptor is checked before any write. A bad CU is discarded through job_last, writes nothing into buffers in use, sets FRAME_ERR and sends an error record with its tag. The job-stream sender shares rst_core_n.
     - test=framing (illegal size, early and late job_last, each followed by legal CUs matched against the model).
   * - DR-5
     - rst_core_n is released at edge R, but the chain's south register and FIFO leave the reset pipeline at R+2 or later, while a neighbor whose credit counter reset to full sends at R. The record is lost and its credit never returns.
     - medium
     - Each sender's credit counter resets to zero, and each receiver grants its credits only after its own reset pipeline has ended.
     - test=reset_core (south neighbor ready to send in the first legal cycle, no record lost, credit count back at eight).
   * - DR-6
     - The clock gate enables reset to 0, so during a reset outside a pass the lanes and the blend unit see no clock edge, and their valid bits and counters stay unknown into the next pass.
     - medium
     - An asserted reset opens every clock gate, and each reset's minimum length counts the gate's latency.
     - scripts/reset_xcheck.sh (make reset-x), with the core reset asserted in each of the 402 cycles from a CU's last beat to its record, on the RTL, the synthesized and the final netlist.
   * - DR-7
     - CU2's descriptor is accepted at about cycle 866 while CU1 computes its costs at about cycles 1,740 to 2,240, so with one snapshot at CU start CU1 uses CU2's lambda and tables.
     - medium
     - Each descriptor slot carries its own copy of the register values, taken when its descriptor is accepted.
     - test=regs (lambda and both tables rewritten between two back-to-back CUs, both records matched against the model).
   * - DR-8
     - The west stack is 84 + 13 + 46.8 = 143.8 um against a 143 um core, and the units count to about 48,000 cells rather than 39,500, with an estimate of about 57,000 placed.
     - medium
     - The outline is derived from the trial synthesis, and the corridor is the core height less the stacked macros.
     - The first synthesis's cell count by unit in runs/, and scripts/check_floorplan.tcl (utilization, macro positions).
   * - DR-9
     - From the west pin to the east read registers is a 132 um trunk and about 155 um of tree, which gives 350 to 450 ps of insertion with LVT buffers at SS, against the 350 ps cap.
     - medium, estimate
     - A wide trunk with the clock gates high in their branches, and SLVT clock buffers if LVT misses. A tree trial on the placed trial netlist decides before the outline is frozen.
     - scripts/clock_report.tcl (make clock-report): 344.5 ps of insertion and 38.8 ps of skew at SS with LVT clock buffers (run r06).
   * - DR-10
     - With the south chain registers clocked 20 ps after the north ones, the abutted path at FF has 31 ps of clock-to-output against 8 ps of uncertainty and about 17 ps of OCV, a hold slack of about -9 ps.
     - medium
     - The south chain registers are clocked no later than the north ones and at most 25 ps earlier.
     - scripts/clock_report.tcl (south minus north, -9.7 to -12.0 ps) and scripts/abutment_check.tcl (112.7 ps of flat hold slack at FF), run r06.
   * - DR-11
     - The top pipelines rst_core_n along a 1.2 mm column with no bound on the release difference. An upper instance released 12 cycles before the lower one grants its eight credits while the lower one's counter is still held at zero, so they are lost for good and the column hangs. A collector that is not reset with the column does the same.
     - high
     - The collector shares the column's rst_core_n, neighbors must be released within 16 cycles of each other (:doc:`integration`), and each receiver grants its first credit late enough to cover that difference (:doc:`interface`, Credits).
     - test=reset_core (neighbor releases up to 16 cycles apart in either order, all eight credits arriving).
   * - DR-12
     - The north neighbor withholds its credits for longer than a CU, so the sequencer holds the first CU's record in its record state while two legal CUs and an illegal one follow it and passing records keep coming. The longest block in the bench was 1,500 cycles, so a slot freed before its record left, a record sent twice or lost, or job_ready taking the wrong CU would have gone unseen.
     - medium
     - None needed in the design. The waiting record keeps its descriptor slot, the CU behind it is taken whole, and the next descriptor waits until the record has left. :doc:`interface` states when job_ready rises for that descriptor.
     - test=chain_block (credits withheld for 3,200 cycles, job_ready checked at each descriptor that waits for a slot and the illegal CU taken at full rate, every record matched once and in order).
   * - DR-13
     - LAMBDA, SPLIT_BITS and OFFSET_BITS take nine AXI writes, and the host cannot hold the job stream. A CU whose second descriptor beat is accepted between two of them copies a mix of old and new values, a set that the host never wrote.
     - high
     - The writes go to a staging set, and a write to COMMIT (0x00C) copies the whole of it into the active set at one clk_cfg edge. CUs copy the active set as before. This is an RTL change after freeze, listed in the RTL freeze record.
     - test=regs (the whole set rewritten in random word order and committed twelve times while one CU is sent back to back, each record matched to the set that the commit time gives, and every word-by-word mix of the two sets giving a third record; commits one clk_core edge before, at and after the edge of a second descriptor beat; writes to COMMIT that must not commit); test=reset_cfg (a CU on the reset values of the active set).
   * - DR-14
     - The ID reads 0x47504D01 in release 1.0 and in 1.1. A 1.0 part returns 0 at 0x030, as every unmapped address does, and so does a 1.1 part before its first record, so a driver that must run on both cannot tell a count of zero from a missing counter.
     - medium
     - The ID of release 1.1 is 0x47504D02, given once in the register table of :doc:`interface`. In the ECO it is a constant of the read multiplexer.
     - test=regs (ID after the register reset and after every register check); scripts/reset_xcheck.sh (make reset-x), which reads the ID after power-up.
   * - DR-15
     - The change dropped the heading "AXI4-Lite behaviour", so the six AXI rules read as part of "Record counters", and the reference to that heading under "Staging, commit and snapshot" pointed to nothing.
     - low
     - The heading is back before the AXI rules in :doc:`interface`.
     - None in the bench; the note was read again against its references.
   * - DR-16
     - The note gave no transfer edge for a record. Taking the edge that ends the cycle with chain_n_valid high, or the edge that starts it, changes a read whose AR handshake falls on that edge by one.
     - low
     - :doc:`interface` defines the transfer edge as the clk_core edge that ends a cycle in which chain_n_valid is high, the edge at which the north neighbor samples it. The counters count from the chain's north register and the local flag kept with it.
     - test=counters (RECORDS and ERRORS read with the AR handshake at the transfer edge of a local record, and at the clk_cfg edge after a record transferred between two clk_cfg edges, against a reference that follows chain_n edge by edge).
   * - DR-17
     - Several outcomes were given two or three times, and two remarks on where the clear starts could be read against the AXI wording as different edges, although no read can see where it starts.
     - low
     - The meeting cases are in the table "Where requests meet", and the two remarks are gone. The clear is given as the rule that a read can observe: every clk_core edge after the third clk_cfg edge that samples rst_cfg_n low, through the third that samples it high, with counting from the next edge.
     - test=counters_reset_cfg (an error record at the last clearing edge, not counted, and one at the next edge, which RECORDS and ERRORS read as 1 with its tag).
   * - DR-18
     - After power-up, rst_cfg_n is released before rst_core_n is first asserted. The core sends records from its power-up state, the counters count them, possibly with a random tag, and the core reset keeps them. In a four-state run RECORDS reads X.
     - low
     - After power-up or a scan test, rst_core_n must be asserted no later than rst_cfg_n is released (:doc:`interface`, :doc:`integration`). Until a release of rst_cfg_n after that, RECORDS, ERRORS and FRAME_ERR are undefined.
     - test=counters and test=counters_reset_core (RECORDS, ERRORS and STATUS read as 0 after both resets from the start of the run); scripts/reset_xcheck.sh (make reset-x, four-state from X, no unknown bit in those three reads).
   * - DR-19
     - Bit b of RECORDS first changes after 2^b records, so the bench never reaches bits 17 to 31 or the wrap, and a cut carry or a count that stops at 2^32 - 1 would go unseen.
     - low
     - None in the design. gpm_record_count is proved on its own: the increment, the wrap from 2^32 - 1 to 0, ERRORS bits 15:0 held at 65,535 with the tag still written, and the clear over a count.
     - tests/formal/record_count.sby (make proof, proof by induction from any state in which the full flags agree with the counts, :doc:`verification`); test=counters_saturate (65,539 error records at the top level).
   * - DR-20
     - With the hold ECO margin cut from 20 to 3 ps, the worst hold of 1.0 (u_sequencer a_address into the u_pred_a0 address, +18.1 ps at FF) falls to a few ps. The 50 ps hold of the SRAM view is a typical-only constant that the SDC's SRAM derate does not touch. A margin taken from the worst-slack difference of one layout does not bound the difference at every endpoint.
     - high
     - The SRAM clock leaves lead their registers by a tree level (DR-21), so hold into the SRAM inputs is met by the clock rather than by a margin. Both margins come from the correlation of every endpoint under 60 ps, by class, between the global-route estimate and extraction at FF (make hold-correlation). The flow keeps one margin for each stage because repair takes one, and the table shows that it covers the classes.
     - make hold-correlation (run r15: 95th percentile of the estimate's optimism 3.3 ps over all classes, 7.1 ps at input ports, 6.6 ps at SRAM inputs); sign-off hold at SS, TT and FF in both modes.
   * - DR-21
     - The skew figure counts the SRAM clock pins. At SS the earliest sink was 252.9 ps and the latest 300.1 ps (skew 48.1 ps), so an SRAM pin clocked two tree levels early can break the 80 ps limit, and one level has no fixed delay.
     - high
     - SRAM_CLOCK_LEAD is one level, and the clock tree stage prints each SRAM pin's arrival against the span of its clock's registers.
     - The clock report (insertion and skew with the SRAM pins); the arrivals in the clock tree log (run r15: SRAM pins 259 to 269 ps at SS against registers 275 to 315 ps on global routes, skew 55.6 ps).
   * - DR-22
     - u_intake's staged_lambda, staged_split_bits and staged_offset_bits sample the active register set at every clk_core edge. Gated by a registered enable, the row at the edge that accepts a CU's second descriptor beat would return the set committed at that edge rather than the one before.
     - high
     - The staging registers keep their every-cycle load. Release 1.2 gates no register group in the end (run r16), so the case does not arise.
     - test=regs (commits one clk_core edge before, at and after a second descriptor beat) on the RTL, and on the final netlist through equivalence.
   * - DR-23
     - A chain port register behind a clock gate would lose the gate when the clock tree stage moves it onto a chain branch, or its gate delay would land on one side only and push the south lead past its window.
     - high
     - No register that the chain branches clock is gated. The clock tree stage stops with an error on a chain port register behind a clock gate.
     - flow/cts.tcl (the check in chain_registers_off); the clock report's south-to-north lead; the abutment check at SS, TT and FF.
   * - DR-24
     - A clock gate on clk_cfg was left out of the tree builder's nets, so one ICGx2 would drive the whole register file against the 60 ps clock-path slew limit, and its branch would not be balanced.
     - high
     - Gates on clk_cfg are placed at the centre of their registers, built by the tree builder as sinks of the clk_cfg tree after the branches behind them, and balanced as branches of their own.
     - flow/cts.tcl; run r16 (the register file's gates balanced with the rest in trial 2). Release 1.2 has no gate on clk_cfg.
   * - DR-25
     - Every clk_core gate hangs on one BUFx24 at the sink centre with no tree below it. Gates in the pin channels are about 110 um away, where one driver reached 130 ps of slew at SS.
     - high
     - The gate feed was built by the tree builder (run r16, trial 1), from feeders for groups of up to six gates (trials 5 to 7), and with the gates as sinks of the register tree (trials 2 to 4). None kept insertion within 350 ps with 38 register gates, so release 1.2 keeps the five gates of 1.1 on the trunk's end, as before.
     - runs/r16_gating.rst; the clock report on the final layout (insertion, skew and slew at SS, TT and FF).
   * - DR-26
     - A gate's enable must be high in every cycle in which a flop of its group changes, its synchronous reset and clears included. The four-state reset bench watches only some valid bits, so a missing reset term could pass it.
     - medium
     - The register groups stay ungated in 1.2. The six SRAM clock gates take the macro's own chip enable, and the macro changes neither its array nor rd_out at an edge with ce_in low. The 1.2 netlist is compared with the 1.1 RTL by the equivalence checker with scan_en at 0.
     - The locked bench (twelve runs); make equiv-1v1, which finds exactly the six macro clock pins different and every other point equal (run r17); make reset-x on the RTL, the synthesized and the final netlist.
   * - DR-27
     - A gate heads its branch, so its enable must arrive a subtree's delay earlier than a register's D. The estimate credits a multiplexer less to setup repair, although the worst path has none, and the removed enable nets to the placer's buffers.
     - medium
     - Enables come from registers where the cycle allows. The six SRAM gates take the macro's enable, which the sequencer and the intake drive from registers, and the gate's setup is timed at every corner.
     - Sign-off setup at SS (the gate enable checks); make buffer-stages and make buffer-report on runs r15 and r17.
   * - DR-28
     - Re-stitched by position after the tree, links can join leaves of different branches, which share only the trunk, and the chain checks ran on the placed database alone.
     - medium
     - The chains are stitched again in the clock tree stage before hold repair, keeping each chain's flops, clock and last flop, leaf by leaf and parent by parent.
     - The stage's scan_order.rpt (run r15: 121 of 9,399 links between leaves without a common parent, 2,136 before); make scan-shift through all eight chains on the final netlist; sign-off hold in the shift mode.
   * - DR-29
     - The two trees are already balanced within 6 ps at every corner, and they share no path, so OCV keeps a cost between them. Aligning them cannot remove the 626 hold cells between the clocks.
     - medium
     - The estimate's row for the cells between the clocks rested on this premise and is not met (780 to 973 hold cells in runs r15 to r17). Those cells follow from the 58 ps between the clocks.
     - The buffer report's row between clk_core and clk_cfg (runs r15 and r17).
   * - DR-30
     - The drop-in check kept ports, pins, pin order and outline only. The cell-area and power goals and the ceilings of the buffer report were not in any file.
     - medium
     - Goals on cell_area_um2 and power_mw in the sign-off configuration; ceilings on cells added, placed cells, hold cells and scan hold cells in make buffer-report. The grid is held by make feed-points, and the chain timing by the abutment check.
     - signoff/gpm_refine.toml ([frozen], goals); make buffer-report (fails on r14's 1.0 layout on all four ceilings); make feed-points; make ir-offsets in the release run.
   * - DR-31
     - The gate and the driver after it take back most of the lead of the SRAM clock leaves. At FF the macro pins clock 10 to 15 ps ahead of the registers that launch into them (about 28 ps in run r15), u_intake pred_word[108] into the u_pred_a0 write data keeps +11.2 ps of hold, and the hold cells into SRAM inputs rose from 156 to 579.
     - high
     - Hold into the SRAM inputs is met by hold cells against the views' 50 ps, a typical-only constant, and the release notes give these figures as estimates. Two levels of lead with the gate (run r17 trials) spread the register tree and raised setup repair, so the lead stays at one level.
     - Sign-off hold at FF on the SRAM inputs; the buffer report's row of registers to SRAM inputs (555 in run r19); the clock report's skew with the SRAM pins.
   * - DR-32
     - With the macros compared at their pins, the equivalence checker finds the six clock pins different whatever the gates do. A gate wired to another macro's enable, or to the wrong part of an enable, gives the same six points.
     - high
     - scripts/sram_gate_check.py follows the final netlist from each macro's clock pin to its gate and checks that the gate's enable has the same source as the macro's ce_in, its test enable the scan_en port and its clock the clk_core port. make equiv-1v1 stays a diagnosis, which must list exactly the six clock pins.
     - make sram-gate-check in the own checks (fails on a netlist whose u_pred_a0 gate takes u_pred_a1's enable); make equiv-1v1 (run r17).
   * - DR-33
     - The kit's own simulation model of the macro drives X on rd_out after an edge with ce_in low, where the project's models hold it. Under that behaviour 1.1 lost rd_out after every idle edge and 1.2 keeps it, and the read register samples rd_out every cycle.
     - medium
     - The argument rests on the readers: no reader uses rd_out after an idle edge. The project's models flip rd_out after an idle edge when MACRO_IDLE_NOISE is defined, and the whole bench runs on the 1.1 RTL, whose macros see every edge.
     - make macro-idle-check (twelve runs pass; a model that flips rd_out after reads of odd addresses fails the workload run), in make ci and the own checks.
   * - DR-34
     - The SRAM views charge 1.345 pJ on every clock edge and nothing for an access, so the whole saving of the gates (about 6.2 mW from the enable shares) is their charge for idle edges. A compiled SRAM that gates its own clock on CE would leave 1.2 near 49.6 mW.
     - medium
     - The release notes, the README and the integration notes give the power as an estimate on the typical-only views and say that the goal rests on their clock charge. The IR drop keeps the limits file's 1.4 and 1.1 mW a macro.
     - Sign-off power (runs r17 and r19); doc/release.rst, section Release 1.2.
   * - DR-35
     - The deciding run had no record: the power, the equivalence result and the timing of the gated layout were only in scratch logs.
     - medium
     - runs/r17_sram_gating.rst and the rows of runs r15 to r19 in runs/runs.rst.
     - runs/r17_sram_gating.rst; runs/r19_signoff.txt.
   * - DR-36
     - The plan says that a reset opens every clock gate (DR-6). The SRAM gates follow enables that reset to 0, so they stay shut in reset.
     - low
     - The plan states the exception: nothing behind the SRAM gates is reset, and read_data may be unknown until a macro's first read, as in 1.1.
     - make reset-x on the RTL, the synthesized and the final netlist.
   * - DR-37
     - The equivalence holds scan_en at 0 and the macros are in no chain, so an SRAM gate's test enable tied to 0 or to a wrong net passes every check.
     - low
     - The netlist check of DR-32 requires scan_en on every SRAM gate's test enable. The integration notes say that SRAM contents are undefined after a scan test.
     - make sram-gate-check; sign-off timing in the shift mode.
   * - DR-38
     - The power run of the 1.25 GHz configuration would toggle clk_core at 888.9 ps. Sign-off appends +period_ns from design.json's first clock to every bench run, and both configurations shared one [power] workload, so power_mw, the energy goal and the IR drop of the fast grade could not be judged (sign-off wants the SDC's period within 1%).
     - high
     - design.json gains the run ``+test=workload +period_ns=0.8`` (the bench takes the first +period_ns), and [power] moves out of signoff/gpm_refine.common.toml into each configuration, the fast one naming ``test=workload,period_ns=0.8``.
     - Bench check of signoff/gpm_refine_1g25.toml (17 of 17 runs pass, and the run's log reads a clk_core period of 0.8000 ns); sign-off power of the 1.25 GHz grade in the release run.
   * - DR-39
     - Hold cells of 1.2 sit on the segment that the port paths share at their endpoints (hold36216 and hold36336 before u_regs read_data[29], hold36147, hold36148 and hold36473 before u_intake in_data[78]), where at 800 ps the setup room is smaller than their delay. The plan gave no mechanism that moves them.
     - high
     - At FF the short paths are job_data into u_intake and the clk_core counters into the read multiplexer (58 ps of hold uncertainty between the clocks), not the address or job_valid paths. Hold repair walks back from the endpoint to the first driver whose loads keep setup slack, so at 800 ps it puts its cells on those branches. No RTL change, and the fallback is a flow step that pads the named branches.
     - Global route and final of the 1.25 GHz layouts (runs r21 to r23): no setup miss on job_valid or s_axi_araddr endpoints, and hold met at FF; sign-off timing.
   * - DR-40
     - The plan's own figures put the cell area over the limit. 1.2 added 974 um2 for 6,780 cells, so 8,000 added cells on LVT and RVT synthesis (7,462 um2) give about 8,610 um2.
     - high
     - Synthesis of the fast grade maps to SLVT as well (7,186 um2, 50,183 cells), and the estimate states its area per added cell.
     - doc/release.rst, plan of the 1.25 GHz grade; cell_area_um2 in sign-off of both grades.
   * - DR-41
     - Guards named in the plan were missing: no power goal in the fast configuration, no buffer ceilings of its own, no power ceilings by group anywhere, and the buffer report read no SLVT views, so SLVT cells had no arcs.
     - medium
     - power_mw at most 51.5 in signoff/gpm_refine_1g25.toml, BUFFER_CEILINGS and POWER_CEILINGS in flow/grade_1g25.mk, ``--ceilings`` in scripts/power_breakdown.py, SLVT views in scripts/buffer_breakdown.tcl.
     - make power-breakdown (fails on 1.2's run with a 13.0 mW SRAM ceiling); make buffer-report of the 1.25 GHz layouts; signoff validate.
   * - DR-42
     - Once setup repair may take SLVT cells, its threshold-swap moves also reach flops and the cells of whole critical cones, and the plan's share of SLVT had no basis.
     - medium
     - SLVT flops, latches, clock gates and delay cells stay dont_use in setup repair as well (flow/setup_vts.tcl), and the share is measured at the final stage against 25%.
     - make slvt-share on each 1.25 GHz layout (19.0% in run r22, 19.76% in run r27, limit 25%).
   * - DR-43
     - ``make handoff HANDOFF_FROM=DIR`` passed one kept build to both grades, so the fast grade's package could hold the 1.125 GHz layout with 800 ps constraints.
     - medium
     - HANDOFF_FROM needs GRADES of one grade, and a kept build's folder must carry the grade's configuration name.
     - make -n handoff with HANDOFF_FROM and two grades stops; a 1.125 GHz folder given to the fast grade fails.
   * - DR-44
     - Fixing the chain port cells alone leaves the nets between them, the registers and the register's other loads to repair, and the clock-to-output arc still carries each grade's own insertion at the chain leaves.
     - medium
     - The chain port cells, their registers and the nets between them are fixed and dont_touch (flow/chain_ports.tcl, the registers again after the tree), and the final stage checks every cell, net and link against detailed placement's list (scripts/chain_cells.py). A fixed tap on each output register's QN takes its other loads, and the scan chains are stitched through it, so the clock-to-output arcs of the 64 bits lie within 6.4 ps of each other in each timing group at SS (run r27). The arcs of the two grades differ by their chain leaves' insertion (about 24 ps at SS).
     - scripts/chain_cells.py in the final stage (fails on a DEF with one delay cell moved one site, on one with a delay cell's pin taken off its net, and on one with a scan input moved back onto a register's QN); scripts/chain_arcs.py --ranges tables in the release notes (run r27).
   * - DR-45
     - The plan named the 45 ps of clock skew against u_eval_front to the lanes as a cause but kept the tree, and left the trigger of the SRAM-to-blend register stage unstated.
     - medium
     - The register stage is taken only if that class misses setup at SS after repair on global routes; the tree keeps its skew bound, because useful skew on one branch moves insertion and the SRAM skew.
     - Setup by class at global route and final of the 1.25 GHz layouts (runs r21 to r23).
   * - DR-46
     - The release notes' arithmetic: the power groups summed to 40.0 mW, not 40.4; 1.2's placed cells are not its synthesized cells plus the added ones (the flow takes out about 2,150); six missing endpoints had no row in the class table.
     - low
     - Corrected in the plan and estimate of the 1.25 GHz grade.
     - doc/release.rst.
   * - DR-47
     - The read-data register of u_regs has no enable pin and holds a pending response through logic in front of D. New read-data terms added behind that logic without the AR handshake change rdata while rvalid is high: a queued read of STATUS turns bit 1 to 1 when a job starts, and a master that parks araddr at 0 turns bit 0 of any pending response to 1.
     - high
     - Both ECO terms are qualified with s_axi_arvalid and arready (release notes, release 1.4, the ECO on the spares); the RTL patch keeps the read register's enable.
     - Equivalence of each ECO's final netlist with the synthesized patched RTL (sign-off equiv and rtl checks); the patched bench's reads with rready held back while arvalid shows 0x000 and 0x004.
   * - DR-48
     - The plan held M1, M6 and M7 but gave no way to see what the router moves: a neighbour or a clock net rerouted on M4 or M6 to make room for the ECO's long nets would go uncounted, and the estimate of rerouted nets was not enforced.
     - high
     - Only the touched nets are ripped up, with global guides on M2 to M5; the route stage lists every net whose routed shapes differ from the base's and fails on a clock or supply net; nets_rerouted has a ceiling of 60. Run r32 showed that the pins' vias put shapes on M1 and that the router takes M6 and M7 again for touched nets that run there in the base, so the changed masks are M1 to M7 and V1 to V6, and the frozen table holds M8, M9, V7 and V8.
     - The frozen check and goals of signoff/gpm_refine_eco.toml and signoff/gpm_refine_1g25_eco.toml; the route stage's list of changed nets (runs r33 and r34).
   * - DR-49
     - BUSY as an OR of a few register outputs cannot fall at the edge that the note defines if a slot stays held for one cycle after its record is loaded, and misses a waiting error record that only a slot holds.
     - medium
     - BUSY is written in the RTL patch from named base registers: the sequencer's slot flag (slot_busy[run_slot], which covers both slots because they are taken and freed in turn) or the north register holding the local record (north_valid and north_local). It falls at the edge that ends the cycle in which chain_n_valid carries the local record, the transfer edge at which RECORDS counts it (:doc:`interface`).
     - The patched bench's BUSY reads at every clk_cfg edge around each record transfer, both clk_cfg phases, with an error CU waiting behind a CU in refinement; equivalence of each ECO's final netlist with the synthesized patched RTL.
   * - DR-50
     - If an illegal CU's error record leaves before its job_last, BUSY falls while the rest of the CU is still being accepted, and a host that waits for BUSY at 0 stops the stream in mid-CU.
     - medium
     - BUSY follows the definition of the change, which ends a CU's hold at its own record's transfer, and :doc:`interface` states the early fall: the remaining beats are consumed and discarded with BUSY low, and the beat after job_last is the first beat of the next CU.
     - The patched bench: an illegal CU whose error record leaves before its job_last, STATUS read at every clk_cfg edge through its tail.
   * - DR-51
     - The reach rule took delay only: a NOR2xp33 or NOR3xp33 reaches the 320 ps slew limit at about 40 um of wire at SS, so spares within 50 um break the slew limit, and an address decode built from the NOR3s of three u_regs clusters needs them within 40 um of one another.
     - medium
     - A reach by kind in the plan (NOR spares 30 um, other gates 50 um, longer legs on a BUFx2); each cluster has two NOR3xp33 and two BUFx2, so that one cluster holds a 10-bit compare.
     - Sign-off's slew check on each ECO layout at SS; the ECO map stage's distances in spares_used.txt.
   * - DR-52
     - With clk_cfg made by a divider flop in a zero-delay simulation of the top, clk_cfg rises in the same update step as the clk_core registers, so a read samples BUSY after the edge and reads one clk_core cycle off the note.
     - medium
     - The integration notes ask for clk_cfg without that delta delay in a zero-delay simulation; the bench drives both clocks from one process in both phases.
     - The patched bench in both clk_cfg phases; hold of the clk_core to clk_cfg paths at FF in sign-off.
   * - DR-53
     - Spare cells serve no function until an ECO uses them, against the rule that every cell serves the function.
     - medium
     - None in the design: release 1.4 asks for spares as the planned means of metal-only changes. They are counted as their own cause in the buffer report and kept within every limit and goal.
     - make buffer-report (spare cells as a cause of their own); make spare-report.
   * - DR-54
     - The cluster table read as 17 clusters, the cluster area was 1.91 um2 and not 1.86, and the ECO's claim of three or four clusters did not fit the NOR3s and BUSY gates it named.
     - low
     - Table and cost corrected: 16 clusters of 21 cells, 336 cells, 32.9 um2, 32 flops; the ECO takes four to six clusters.
     - make spare-report on each base (cells and area by kind and region).
   * - DR-55
     - The SRAM read registers in the west and east pin channels lay over 80 um from every cluster, out of reach of a late hold or slew fix.
     - low
     - One cluster in each pin channel, at the centre of each side's read registers.
     - make spare-report (distance of each unit's registers to their nearest cluster).
   * - DR-56
     - The araddr budget was given for the 1.125 GHz grade only: at 1.25 GHz clk_cfg's 1,600 ps leave 622 ps after the 978 ps port budget, not 800.
     - low
     - The budget is stated for each grade; the decode takes about 300 ps.
     - Sign-off timing of the s_axi_araddr paths at SS in both ECO layouts.
   * - DR-57
     - Spares at the chain's south input registers cannot serve a valid or credit qualifier there, because the chain-port cells, their registers and nets are fixed and checked by name, and the chain inputs keep 132 ps at 800 ps, not hundreds.
     - low
     - The chain spares serve only logic behind the south input registers and ahead of the north output registers' D pins, with at most two gates on a chain path.
     - scripts/chain_cells.py in the final stage of each ECO layout.
   * - DR-58
     - The derivative keeps DESIGN_NAME at gpm_refine, so its abstract, Liberty views, netlist and GDS top cell take the name of the 228.096 x 142.560 um part. The two grades share that name on purpose, because they drop into one slot. The derivative does not. Its outline is 179.712 x 179.280 um, its chain pins lie 84.960 to 94.680 um from the west edge (109.152 to 118.872 um in the 1.6:1 part), and it has 31 supply straps a rail (39). A top that holds encoder cores of both column widths reads two LEF macros and two Liberty cells named gpm_refine, and its GDS merge either stops on two structures of one name or keeps one layout for both.
     - high
     - The hand-off package names the derivative's cell gpm_refine_square, the name of its limits and sign-off configuration, in the abstract, the Liberty views, the netlist, the GDS and the parasitics. Inside the flow and sign-off the top stays gpm_refine, the patched RTL's, so the bench, the equivalence check and the ECO patch read it unchanged. The integration notes get a section for the derivative with its outline, pin ranges, straps and feed points.
     - make handoff for the derivative, whose script checks the cell name in every view (run on the layout of run r38), and the sign-off of its configuration (run r38).
   * - DR-59
     - No document keeps the derivative out of a column of the 1.6:1 part, and the integration notes allow columns that mix grades in any order. No placement lets the two chains abut. With the west edges aligned, the derivative's chain pins lie 24.192 um west of the 1.6:1 part's. Centred, the shift of 24.192 um is 126 M7 groups and keeps the reserved tracks, but the M5 straps step 5.4 um from each core's west edge and sit at -1.056 and +4.320 um from the derivative's centre line against -3.648 and +1.728 um in the 1.6:1 part. The chain pins skip the strap tracks, so 38 of the 66 pins land at another x. The plan also names no abutment run of two derivatives, which the specification asks for with the hand-off.
     - medium
     - The plan and the integration notes state that the derivative forms columns of its own at a pitch of 179.280 um, never mixed with either grade of the 1.6:1 part, and give its chain pin range. make abutment times two abutted derivatives on their views and flat, and its report goes into the derivative's hand-off package.
     - make abutment on two derivatives (run r38, views against flat within 0.7 ps, at least 367.7 ps of setup and 119.9 ps of hold); make check-floorplan (each chain output at the x of its input twin).
   * - DR-60
     - The outline rests on 7,009 um2 of standard cells from synthesis of the patched copy, which has 622 more cells than the 1.125 GHz netlist of the base RTL. That netlist had 7,167 um2 for 49,578 cells (release notes, release 1.3, plan and estimate of the 1.25 GHz grade), and at its 0.145 um2 a cell about 50,200 cells come to about 7,260 um2. The frozen 648 rows hold 52% only up to 7,227 um2 of cells, and the floorplan's own rule picks 648 rows only up to 7,188 um2. Above that it picks 656 rows and a die 181.44 um tall, over the 181 um limit. The estimate's 1,160 um2 of layout cells is 8,168.4 less the derivative's 7,009, while the 1.6:1 part's layout added 8,168.4 - 7,167 = 1,001 um2.
     - medium
     - The 181 um limit, not utilization, sets the outline at 648 rows. The plan gives the floorplan's own measure of the cells (LEF area, about 1% above synthesis), with which its rule would pick 656 rows, and the starting utilization of about 51.9% that 648 rows give. The cell-area estimate becomes the 1.6:1 part's layout plus the 33 um2 that the patched synthesis adds.
     - The floorplan report of run r38 (15,930.6 um2, 51.9% at the frozen 648 rows, 656 rows from utilization) and make check-floorplan.
   * - DR-61
     - The plan expects an ECO of release 1.4's size to change only M1 to M5 and V1 to V4, because a touched net keeps its route. Release 1.4 found that the detailed router redoes the whole of a net once a pin joins it, whatever its new guides (release notes, release 1.4, the ECO on the spares and Open). In the derivative the ten address bits that the decode taps (s_axi_araddr[11:2]) enter on M6 pins 3.4 to 23.1 um above the south edge, over u_pred_b0, because the east M6 pins are spread along the whole edge in name order. Each of these nets crosses the 16.72 um macro on M6 and climbs 65 to 125 um to u_regs in the corridor, so a reroute redraws M6 and V5 at least, and its long vertical leg most likely M7 and V6.
     - medium
     - Both AXI addresses enter on M4 pins in the east corridor beside u_regs (PIN_CORRIDOR_EXTRA, 35 corridor pins on about 830 M4 tracks), so a redone decode net needs no layer above M5. The plan gives M1 to M5 and V1 to V4 as an estimate only, and release 1.4's mask set (M1 to M7, V1 to V6) stands for the derivative until an ECO trial on its layout shows fewer.
     - make check-floorplan and the pin table of run r38 (35 east pins on M4 in the corridor); an ECO trial on the derivative's layout (the route stage's list of changed nets and the masks they touch), not run in release 1.5.
   * - DR-62
     - The plan expects u_regs to stay compact in the east corridor, so that its read-data and register clusters lie within 30 um of their registers. Of the 96 east M6 pins, 46 lie over u_pred_b0 (araddr, awaddr, bresp and rdata[19:0], y = 3.4 to 85.2 um) and 26 over u_weight (wdata[31:10] and wstrb, y = 130.6 to 176.3 um), and only 22 face the corridor (y = 88.3 to 128.2 um). The pins therefore pull u_regs along 173 um of edge, against 137 um in the 1.6:1 part, where it spread over 77 x 110 um. Even held in the corridor (55.6 x 39.8 um), a cluster at the centre of half of the registers lies 33.8 um from the far corner of its half, over the 30 um reach of a NOR spare.
     - medium
     - The side pins of both edges are placed in a band on their corridor (PIN_SIDE_BAND), the east M6 pins beside u_regs and the west job data and scan pins beside the intake. 72 east M6 pins need 144 free tracks and 144 west pins need 288, and each corridor band alone has about 575. The spare report's distances on the first layout decide whether u_regs needs another read-data cluster, with the 30 um NOR reach as the bar.
     - make spare-report on the layout of run r38 (u_regs' farthest register 29.0 um from a cluster); make check-floorplan (pin sides, layers and the corridor bands).
   * - DR-63
     - The plan expects the drop of the 1.6:1 part (1.47% at its worst offset) because the feed points have the same density. On VSS they do not. With M8 VSS straps at 20 + 20n um, the core (2.16 to 177.12 um) meets eight of them, at 20 to 160 um, which gives 8 x 31 = 248 feed points against 273 (7.70 against 8.40 per 1,000 um2) and leaves unfed ends of 17.85 um at the south edge and 17.13 um at the north edge, under u_source and u_weight. VSS was the worse rail of the 1.6:1 part (runs r09 and r14) with the south end alone. At the offsets 19.28, 18.56 and 17.84 um VSS also keeps eight straps, with one end up to 19.29 um.
     - low
     - The estimate is given from the VSS rail, above the 1.6:1 part's figure rather than equal to it. The grid stays as planned, and make ir-offsets decides.
     - The sign-off of run r38 at the assumed grid (VDD 1.34%, VSS 1.66%) and make ir-offsets on the derivative at the seven other offsets.
   * - DR-64
     - The estimate takes 15 to 25% off the tile-bus wire because the pin channels lie 61 um from the centre line instead of 85 um. The tile read registers sit at the rd_out pins, 2.2 to 38.8 um above the south edge, while the source and weight read registers, whose data meet the tiles in the evaluator front end and the lanes, move from y = 93.6 to 105.9 um up to y = 130.4 to 142.6 um. The sum of Manhattan distances from the best meeting point to the four register groups is 453 um against 476 um in the 1.6:1 part, 5% less, so what the tile buses gain in x they or the source and weight buses give back in y. The added and placed cells count on that saving. 54,430 + 622 + about 400 taps and end caps already make 55,452 placed cells, 548 under the 56,000 goal and less than the 459 cells by which the new tree stage alone moved the count from 1.4 to 1.4.1.
     - low
     - The bus wire is estimated from the four register groups and the height of the centre, and the added and placed cells are given without the saving and with the spread seen between 1.4 and 1.4.1. No design change.
     - make buffer-report on run r38 (6,028 added, 55,120 placed) and the routed wire of the read-register nets (runs/r38_square.rst).
   * - DR-65
     - The floorplan puts a hold register into its macro's read strip only if it reaches nothing but that macro's wd_in pins within two cells. Synthesis builds each enabled hold register from a flop with only QN and a multiplexer in front of its own D: u_pred_a's held_q[5] drives INVx1 _0671_, whose output goes to wd_in[5] and to two inputs of the AO32x1 _0801_ in front of the same register. The search rejects all 256 hold registers, which are then placed freely between the intake and the pins (about 140 um apart for side B), and no check notices. The read-bus measurement would also count the holders' nets as tile-bus wire once they join the strip.
     - medium
     - A holder is a register whose output reaches the macro's wd_in directly or through one inverter, where every other load is a gate whose output returns to the register's own D. The floorplan stops when a prediction strip of MACRO_PLAN single holds other than 128 holders. The read-bus measurement counts only registers whose D a macro drives, and follows their nets through repair's buffers and inverters.
     - The floorplan log of the first layout of the derivative (256 read flops and 128 holders a side), make check-floorplan and make read-bus-wire on that layout.
   * - DR-66
     - The plan and the interface note say that the testbench fails on any access of a macro between a half-0 write and its half-1 write. The only such check is three immediate assertions in the wrapper under ifndef SYNTHESIS, which a simulator may compile out unless assertions are enabled. The netlist runs carry no check at all, and the bench may not reach inside the design.
     - medium
     - The checks become plain procedural code, an if with $error for each, in the same region, so that they run whatever the simulator's settings, and a bench run fails on any $error. A fourth check fails when half 0 touches the macro. Runs with copies of the sequencer and the wrapper that break each rule show that the checks fire. The interface note says that the check sits in the wrapper and runs on the RTL.
     - The derivative's bench with the checks as plain code (every run of make wide-bench), and the runs of the altered copies (runs/r43_wide_checks.rst).
   * - DR-67
     - The planned test of a core reset between two halves cannot fail on the hazard that it covers. Whatever edge between n + 1 and m + 2 the reset first acts at, the next CU writes every tile that it reads, so no record differs, and none would differ if the wrapper wrote a stale half into the macro. The framing test has one early job_last on a half-0 beat, in side B, and none in side A's predictions.
     - low
     - With the checks of DR-66 armed, the bench sweeps the reset's first edge over every cycle from n + 1 to m + 3, with 0, 1 and 5 idle cycles between the halves, on both sides. Early job_last lands on a half-0 and on a half-1 beat of side A, each followed by a CU of another size.
     - The derivative's held-half tests in its bench, with the wrapper checks armed.
   * - DR-68
     - The cell-area estimate adds 93 um2 for the hold flops to the grade's 8,168.4 um2, but each held bit also has an enable multiplexer (AO32x1) and an output inverter. Synthesis gives 133.3 um2 of cells in each wrapper against 74.8 um2 for a pair of 256x128 wrappers, and 7,277.9 um2 in all, 77.5 um2 above the patched copy. With the grade's layout increment (1,001.2 um2) and the scan swap of the 256 flops (18.7 um2) the derivative starts at about 8,298 um2 before any hold cell on the held bits, at the 8,300 um2 goal. The placed-cell range is below its own basis (54,430 + 256 + 622 = 55,308).
     - medium
     - Each side's 128 hold registers take their clock from a gate of their own (gpm_clock_gate) enabled by the low write, which removes the 256 AO32x1 multiplexers (29.9 um2) and the hold registers' idle clock power. The estimate is given from the measured synthesis and the grade's layout increment, and the placed cells from the measured synthesis.
     - cell_area_um2 and placed_cells of the derivative's sign-off, and make buffer-report (hold cells into SRAM inputs) on its first layout.
   * - DR-69
     - Sign-off's IR check adds the assumed macro power of the limits to each macro's own power from its view, and the views charge the same 1.345 pJ per clock edge and 128.9 uW of leakage whatever the macro's width, about 2.2 mW per prediction macro on the workload. For the same traffic the derivative's check therefore carries about 5.0 mW a side (2.8 + 2.2) against 7.2 mW in the grades (2 x (1.4 + 2.2)), although a real 256x256 access costs about twice a 256x128's. The estimate of 1.3 to 1.5% follows from that property of the views, and the 4.1 mW of power saved is the views' and not the part's. The plan's "over the same strip of core" is wrong (33.25 um against the pair's 53.44 um).
     - medium
     - The plan gives the IR estimate at both currents and says that the lower one rests on the views. make ir-margin runs the IR check at all eight strap offsets on a copy of the configuration with 5.0 mW on each 256x256 macro, which puts the grades' 7.2 mW on each side, and its figure is reported beside sign-off's. The README, the release notes and the integration notes mark the derivative's power and IR as resting on the views and do not present the 4 mW as a saving of the part.
     - make ir-offsets and make ir-margin on the derivative's layout.
   * - DR-70
     - The plan puts the derivative in the grades' slot, but no document says whether it may share their columns, and make times it only against the 1.125 GHz grade's ECO layout. The 1.25 GHz grade clocks its chain registers at 334.6 ps at SS against an estimated 300 to 320 ps for the derivative, so that boundary can differ by up to 35 ps, and it is not timed. The integration notes have no section for the derivative (cell name, insertion, IR).
     - medium
     - The plan and the integration notes state that the derivative may share a column with either grade at 1.125 GHz, in any order, and that a top times each instance on its own views. make signoff times the derivative against both grades' ECO layouts in both orders at 888.9 ps. The integration notes get a section for the derivative.
     - make mixed-column of the derivative with each grade's ECO layout in both orders, and make abutment on two derivatives.
   * - DR-71
     - The plan says that the tap grid is the grades'. Taps are placed from the start of each row segment, and the rows beside the prediction macros start at x 37.57 um instead of 57.78 um, so the derivative's south chain strip (x 105.15 to 122.87 um) takes taps at x 117.50 um in alternate rows, which it has none of in the grades. The chain-port runs are laid out around them and the chain arcs differ from the grades'.
     - low
     - The plan states that the taps follow the new row segments and that the south strip takes taps as the north strip does. The chain arcs of the derivative are measured against the grades' by the abutment and mixed-column checks, and a top times each part on its own views.
     - scripts/chain_cells.py in the final stage, make abutment and make mixed-column on the derivative's layout.
   * - DR-72
     - The clock section puts u_pred_b's clock pin about 230 um from clk_core and u_pred_b0's about 250 um in the grades. With clk_core at (0, 88.52) and the clock pin at y 83.72 of the macro, u_pred_b's is at (192.70, 85.88), 195.3 um away, and u_pred_b0's in the grades 211.9 um away. u_pred_a's is 38.0 um away, u_source's 87.1 um and u_weight's 244.4 um, the farthest in both parts.
     - low
     - The clock section gives these distances. The conclusion on insertion stands.
     - The clock report of the derivative's first layout.
   * - DR-73
     - With the hold registers in the strip, u_pred_a's 384 registers span y 2.2 to 60.2 um in a 5.4 um strip, and the one cluster of each prediction region lies at their centre outside the strip, about 36 um from the farthest of them, over the 30 um reach of a NOR spare. Two clusters would not help as spares.tcl stands, because it splits a region's registers by slices along x.
     - low
     - The plan states that a NOR leg to the farthest wrapper registers goes through the cluster's BUFx2, as the reach rule allows, and the spare plan stays release 1.4's.
     - make spare-report on the derivative's layout (reach of each region's registers).
   * - DR-74
     - The scan section puts the 256 hold registers at about 32 more a chain, but they are on clk_core and chain 0 is the only chain on clk_cfg, so they go into the seven clk_core chains, about 37 a chain.
     - low
     - The scan section gives about 37 more flops in each clk_core chain.
     - The scan order report of the tree stage and make scan-shift on the derivative's final netlist.
