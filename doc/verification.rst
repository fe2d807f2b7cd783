gpm_refine verification
=======================

The block is verified against the bit-exact reference model in model/, which was written from :doc:`plan` before the RTL.
model/gen_cases.py writes the cases in tests/cases/ with fixed seeds, and ``python3 model/gen_cases.py --check`` confirms that the committed files are what it writes.
For the commit case it also proves with the model that each of the 510 word-by-word mixes of the case's old and new register sets gives a record that neither whole set gives, so a CU that copied a half-updated set cannot match either record.
model/test_model.py holds a few hand-computed checks of the model itself.

Testbench
---------

tb/gpm_refine_tb.sv is a self-checking top-level bench, written from the specification and the model.
It drives the job stream and AXI4-Lite, acts as the south neighbor (passing records, sent only with credits) and as the north neighbor (credits, back-pressure), and checks every local record against the model's case, every passing record for order and content, and the credit rule.
A run ends with ``BENCH PASS`` only when every check held, and a watchdog ends a run that stops making progress.

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - workload
     - six 16x16 CUs back to back with the job source never idle and credits never short; prints ``FIGURE cu_cycles``, which must stay within 2,400
   * - sizes
     - 8x8, 8x16, 16x8 and 16x16, with clipping at both ends and ignored source bits set
   * - ties
     - ties in score at the rank cut, in SAD for each of kA1, kA2, kB1 and kB2, and in cost across positions, ka and kb
   * - random
     - ten CUs of random sizes, content over the whole 16-bit range and random registers
   * - selection
     - second-best offsets that change in small steps, and CUs whose lowest selected position is 4 or 7
   * - framing
     - illegal sizes, early and late job_last, each followed by legal CUs; FRAME_ERR set and cleared
   * - regs
     - register sets staged and committed between back-to-back CUs, staged writes without a commit at a second descriptor beat, commits one clk_core edge before, at and after that beat, writes to COMMIT that must not commit, twelve whole-set rewrites in random word order while one CU is sent back to back (each record matched to the set that the commit time gives), and the AXI cases of :doc:`interface`
   * - chain
     - a passing and a local record meeting in one cycle, a burst of 24 passing records, each at exactly 3 cycles pin to pin, and back-pressure
   * - chain_block
     - north credits withheld for 3,200 cycles while a record waits and a 16x16 CU, an illegal CU, an 8x16 CU and passing records follow it, with job_ready checked at each descriptor that waits for a slot and every record matched once and in order
   * - reset_core
     - the core reset alone in mid-traffic at its minimum length, an access in the first cycle after it, reset release with the south neighbor ready, and neighbor releases up to 16 cycles apart
   * - reset_cfg
     - the register reset alone in mid-traffic at its minimum length, with the core's CU keeping its snapshot, and a CU on the reset values of the active set with no commit
   * - reset_both
     - both resets together, and the resets in each phase of a register write and its commit followed by a CU

In ``make bench`` at commit 79259b9 the twelve runs took 2.3 s of simulation in Verilator together, and sign-off reached 99.7% of the RTL's lines (883 of 886) and 99.2% of its branches (512 of 516) over them.
Each run also passes in the simulator.

Mutants
-------

Sign-off draws 30 mutants over all modules and 20 more in control logic.
The bench catches 29 of the 30 and 18 of the 20 (``make bench`` at commit 79259b9).
Two earlier survivors (a bit of the lane's second-best SAD on side B, and a bit of the sequencer's first selected position) led to the selection run.
Three survivors are left, and each of them changes no output in any reachable state, so no test can catch them.

- In gpm_intake, the inverted constant is the cause code on the branch of a legal first descriptor beat, where no error is raised and the code is never stored.
- In gpm_sequencer, loading the tile range outside the idle state only matters if the running slot's size changes during a run, and a slot is rewritten only after it has been released.
- In gpm_evaluator, the stuck pass_start condition only matters when a pass starts in the cycle in which a finished SAD arrives, and a pass starts at least two cycles after the last SAD of the one before.

A scratch bench that watched for the three conditions inside the design saw none of them in any run, from zero, all-ones and random start states.
Sign-off did not try to prove them, because the design is too large for its analysis.

Release 1.1: record counters
----------------------------

Release 1.1 verified RECORDS and ERRORS on a patched copy of the sources (tag v1.1, ``make eco-src``).
Since release 1.2 the patched testbench, four-state reset bench and proof are the project's own files, tb/gpm_refine_tb.sv is locked, and ``make proof`` runs the proof.

The testbench keeps its own reference of both counters, which follows chain_n edge by edge.
It counts each local record at its transfer edge, holds ERRORS bits 15:0 at 65,535, takes the tag of every error record, and clears all three at each clk_core edge whose third clk_cfg edge back sampled rst_cfg_n low.
Passing records carry the passing tag, so the reference leaves them out.
Every read of RECORDS or ERRORS is checked against the reference as it stood before the read's AR edge.

Sign-off allows a bench twelve runs, so the patched design.json runs sizes, ties, selection and random (seed 7) as one run and chain and chain_block as another.
A run that names several tests runs them in order, with both resets and the bench's defaults restored between them, and each test seeds its random numbers from the run's seed as it did alone.
The regs run checks ID 0x47504D02 and no longer takes 0x030 as unmapped.

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - counters
     - RECORDS, ERRORS and STATUS read as 0, with no unknown bit, after both resets from the start of the run; the framing case with 16 short illegal CUs between its CUs, passing records from the south and random credit returns, with both counters read throughout; AR handshakes at the transfer edge of a local record and at the clk_cfg edge after a record transferred between two clk_cfg edges, for each counter; writes to both counters, one at the edge of a read of it
   * - counters_saturate
     - 65,539 error records from one-beat illegal CUs between two 8x8 CUs, with passing records and reads throughout; ERRORS read at 65,534, then after each of five more error records with new tags at 65,535 with that tag, and RECORDS counting on to 65,541
   * - counters_reset_cfg
     - two register resets in mid-traffic, each followed by a read of one counter offered in the first cycle after it; an error record held back by withheld credits and released so that it is transferred at the last clearing edge of a reset (RECORDS and ERRORS read 0) and, after another reset, at the next edge (RECORDS 1, ERRORS 1 with its tag)
   * - counters_reset_core
     - RECORDS, ERRORS and STATUS after both resets from the start, as in counters; the core reset in mid-traffic with a RECORDS read in the first cycle after it; a second core reset with north credits withheld, across which both counts are kept, and an ERRORS read in the first cycle after it

In Verilator counters_saturate takes 2.3 s for 165,305 cycles, and the twelve runs take about 4 s together.
The saturation run is one of those twelve, so it runs wherever the patched bench runs: in the bench, coverage and mutants checks and in sign-off's gate-level runs.
Each run also passes in the simulator, where counters_saturate takes about 3 s.

We checked that the counter runs fail on three changed copies of the RTL: counters fed from the chain's send decision instead of the north register, passing records counted, and the counters cleared by the core reset.

scripts/reset_xcheck.sh, run from the root of the patched copy, passes on its RTL.
Its four-state bench now reads the new ID, and RECORDS, ERRORS and STATUS after power-up with no unknown bit.

Proof of the counters
~~~~~~~~~~~~~~~~~~~~~

The bench cannot reach the wrap of RECORDS or its bits 17 to 31, so gpm_record_count is proved on its own.
The module keeps each count in two halves, with a flag that holds whether the lower half is full, so that no path runs through a 32-bit increment (run r12).
tests/formal/record_count_check.sv states what the module does from one clk_core edge to the next, for any inputs, from any state in which the flags agree with the counts, as they do after a clear:

- the flags go on agreeing with the counts;

- a record adds one to RECORDS, which wraps from 2^32 - 1 to 0, and without a record RECORDS holds;
- an error record adds one to ERRORS bits 15:0 unless they hold 65,535, where they stay, and writes its tag into bits 31:16 in both cases;
- a clear sets both words to 0, whatever record is transferred at its edge.

``make proof`` (tests/formal/record_count.sby) proves the assertions by induction (task prove) and reaches three covers (task cover): the wrap, an error record at 65,535 with a new tag, and a clear at the edge of an error record.
The harness reads the flags by hierarchical names, which the SystemVerilog front end of the proof reads (read_slang).
It was seen to fail on scratch copies of the first, unsplit module whose ERRORS held at 65,534, whose RECORDS stopped at 2^32 - 1, and whose clear left the tag as it was, and on a copy of the split module whose lower-half flag was set one count early.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Bar
     - Release 1.1 (patched copy)
   * - lines covered
     - 90%
     - 99.7% (905 of 908), make eco-bench at commit f134ee8
   * - branches covered
     - 90%
     - 99.2% (524 of 528), make eco-bench at commit f134ee8
   * - mutants caught, all modules
     - 26 of 30
     - 29 of 30, make eco-bench at commit f134ee8
   * - mutants caught, control logic
     - 14 of 20
     - 18 of 20, make eco-bench at commit f134ee8

Every line and branch of the new and changed RTL is reached. The three lines and four branches that are not are in the mask generator, the sequencer and the intake, as many as in 1.0.
The change of the chain's north register block moved one mutant of the draw onto it, which inverted a bit of chain_n_data between records and survived the first mutants run.
The bench now checks that chain_n_data holds while chain_n_valid is low, which catches it.
The three survivors are the unreachable ones of 1.0 in gpm_intake, gpm_sequencer and gpm_evaluator, described under Mutants.

Release 1.2: SRAM clock gates
-----------------------------

Release 1.2 clocks each SRAM macro through a gate whose enable is the macro's ce_in, and changes the north chain register to load only outside reset.
The locked bench passes its twelve runs on this RTL, and sign-off's gate-level runs pass on the synthesized and the final netlist from each start state that it tries, three random and all ones (run r19).
The r17 netlist, without the chain change, failed those runs from one random start state, because the north register could load at the first edge of a reset (runs/r17_sram_gating.rst).

Two own checks stand where the equivalence checker cannot, since it compares the macros at their pins and finds their clock pins changed by design:

- ``make sram-gate-check`` follows the final netlist from each macro's clock pin back to its gate, and checks that the gate's enable has the same source as the macro's ce_in, its test enable is the scan_en port and its clock the clk_core port. It fails on a copy whose u_pred_a0 gate takes u_pred_a1's enable.
- ``make macro-idle-check`` runs the twelve bench runs on the RTL of 1.1, whose macros see every clock edge, with the SRAM models built with MACRO_IDLE_NOISE, which inverts rd_out after each edge with ce_in low. All pass, so no reader uses rd_out after an idle edge, and a macro that sees no such edge behaves the same at the ports. It fails on a model that inverts rd_out after reads at odd addresses.

``make equiv-1v1`` compares the synthesized netlist with the RTL of 1.1 with scan_en at 0, and finds exactly the six macro clock pins different and every other point equal (run r17). It exits with a failure and is a diagnosis, not a gate.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bar
     - Release 1.2 (run r19)
   * - lines covered
     - 90%
     - 99.7% (905 of 908)
   * - branches covered
     - 90%
     - 98.9% (522 of 528)
   * - mutants caught, all modules
     - 26 of 30
     - 29 of 30
   * - mutants caught, control logic
     - 14 of 20
     - 18 of 20

The two branches that 1.2 no longer reaches are the idle branches of the SRAM models, which a gated macro never sees, because its clock does not run while ce_in is low.
The three survivors are the unreachable ones of 1.0.

Release 1.3: two speed grades
-----------------------------

Release 1.3 keeps 1.2's RTL and bench, so one bench serves both grades.
The bench run list gains ``+test=workload +period_ns=0.8``, the workload at the 1.25 GHz grade's period, from which that grade's sign-off takes its power (the bench takes the first +period_ns it is given).
To stay within sign-off's twelve runs, reset_cfg and reset_both share one run, which the bench allows by a comma-separated test list.
Both configurations pass the bench (16 items) and the gate-level runs of their own synthesized and final netlists (run r27), and the idle-edge bench passes all twelve runs on the 1.1 RTL.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bar
     - Release 1.3, both grades (run r27)
   * - lines covered
     - 90%
     - 99.7%
   * - branches covered
     - 90%
     - 98.9%
   * - mutants caught, all modules
     - 26 of 30
     - 29 of 30
   * - mutants caught, control logic
     - 14 of 20
     - 18 of 20

Two own checks came with the grades:

- scripts/chain_cells.py, in the final stage, checks every fixed chain port cell's master, name and place, the exact pins of every protected net, and that each output inverter and tap stands on its register's QN. It fails on a DEF with one delay cell moved one site, on one with a delay cell's pin taken off its net, and on one with a scan input moved back onto a register's QN.
- ``make power-breakdown`` fails over the grade's power ceilings by group; it fails on release 1.2's run with a 13.0 mW ceiling on the SRAM macros.

Release 1.4: BUSY and ID on spare cells
---------------------------------------

The base of release 1.4 keeps 1.3's RTL and bench, and its bench runs unchanged on it.
BUSY and ID 0x47504D03 are a patch of the RTL, the model and the bench in eco/, which ``make eco-source`` applies to a copy in build/eco/source; signoff/gpm_refine_eco.toml and signoff/gpm_refine_1g25_eco.toml run that copy's bench.

The patched bench keeps a reference of BUSY that follows the ports: it counts a CU in at the edge that accepts its first beat and out at the transfer edge of its own record on chain_n, and drops every CU at the edge at which the core reset acts.
Every read of STATUS anywhere in the bench is checked against that reference as it stood before the read's AR edge, and outside core resets also against the CUs that the case still has outstanding.
The busy test reads STATUS at the edge at which BUSY rises and falls and one and two edges after, between jobs while records pass from the south, around error CUs (one of them an illegal CU whose error record leaves before its job_last), and after writes of 0x2, 0xFFFFFFFE and 0x3 to STATUS.
The busy_reset test asserts rst_core_n alone three times in mid-traffic, with reads where the reset acts, during it and in the first cycle after it, a beat accepted two edges before the reset acts and one offered at that edge, which is refused, and rst_cfg_n alone with the core busy and idle, and reads ID after each reset.
Sign-off allows twelve runs, so busy runs with framing and busy_reset with reset_core.
The model gains the new ID and STATUS fields and a reference of BUSY over a stream, with unit tests that ``make eco-model`` runs before the bench.

We checked that the new tests fail on changed copies of the patched RTL: BUSY one edge late (through sign-off's bench, "BUSY, 1 edges after the first beat of CU 15: got 0x0, expected 0x1"), BUSY falling at the edge that loads the north register, passing records counted, BUSY not cleared by the core reset, a write of 1 setting bit 1, and the old ID (each in the simulator over the twelve runs).
The patched four-state reset bench fails on the base RTL, which reads ID 0x47504D02.

In ``make eco-bench`` the patched bench reached 99.67% of the patched RTL's lines (905 of 908) and 98.86% of its branches (522 of 528), and caught 29 of 30 mutants over all modules and 18 of 20 in control logic, with the three unreachable survivors of 1.0 left. The sign-off of both ECO configurations in run r33 gave the same figures, and ran the patched bench on both ECOs' final netlists as well.
The mutant drawn on the new line of gpm_refine.v is caught.

The model's reference of BUSY is exercised by its own tests only. The bench cannot call the model, so the check against the model is the case files' CU boundaries and records.
BUSY = slot_busy[run_slot] | record_sent rests on the slots being taken and freed in turn, so that the sequencer's slot is the older one whenever either is held. In every state that the bench reached it equals the OR of both slot flags and record_sent, which a scratch copy compared in all twelve runs. Since release 1.5 the order is proved (below), and ``make signoff`` runs the proof and its mutant beside the proof of the counters.

Proof of the slot order
~~~~~~~~~~~~~~~~~~~~~~~

BUSY in the ECO is run_busy | record_sent, that is slot_busy[run_slot] of u_intake or the own record in the north register of u_chain.
That covers both descriptor slots only if they are taken and freed in turn, so that the sequencer's slot is the older one whenever either is held.
``make proof-slots`` proves this with SymbiYosys by k-induction on the patched RTL, which it copies from build/eco/source after ``make eco-source`` (tests/formal/slot_order.sby and slot_order_check.sv).

The checker instantiates the patched gpm_refine and keeps u_core_reset, u_intake, u_sequencer and u_chain.
Every other unit but the register reset pipe is cut, so its outputs are free in every cycle.
clk_cfg runs with clk_core, because only the cut units and that reset pipe, which drives nothing else, are on it.
There are no assumptions, so the ports and the cut outputs take any value.
The checker counts the CUs held from the ports as :doc:`interface` defines them under Busy status.
A CU comes in at an accepted first beat and goes out at a transfer edge of chain_n with a local record, and the count is cleared at the fourth edge that samples rst_core_n low.
Every property is asserted from the first core reset on.

.. list-table::
   :header-rows: 1

   * - Property
     - Signals
   * - the core reset acts at the fourth edge that samples rst_core_n low
     - u_core_reset, rst_core
   * - a take sets only the slot after the last one taken, and that slot was free
     - slot_busy, next_slot
   * - a hand-off to the chain clears only the oldest slot, and that slot was busy
     - slot_busy, run_slot, record_taken
   * - no slot changes at any other edge, and a reset clears both
     - slot_busy
   * - the older slot is run_slot, so slot_busy[run_slot] is set whenever either slot is
     - slot_busy, run_slot, next_slot
   * - the CUs held are the busy slots plus record_sent, never more than two
     - slot_busy, record_sent
   * - BUSY is high exactly while a CU is held, and equals the OR of both slots and record_sent
     - busy
   * - supporting: first beats as at the ports, job_ready only for a free slot, the sequencer away from idle only on a busy slot, record_valid only in the record state, every hand-off releases the slot
     - beat_first, job_ready, state, record_valid, slot_release

Induction closes at depth 1.
The base case and the covers run to depth 45, because the south input takes records only 32 edges after the core reset and a passing record first reaches chain_n at step 40.
Six covers are reached between steps 10 and 40: both slots busy, one slot busy with a record on chain_n, a take and a transfer at one edge with BUSY staying high, BUSY falling at a transfer edge, an error record that frees slot 1 before its CU's job_last, and a passing record with BUSY low.

``make proof-slots`` passed both tasks in 10 to 11 s, and in 13 s when the patched copy was made again.
The target fails on a failed assertion, an unreached cover, an error, a timeout (600 s) or an undecided induction.
``make proof-slots-mutant`` runs the same proof on a copy whose release clears slot_busy[~run_slot] in gpm_intake.
It fails in the base case at step 12, one edge after the first hand-off, on the slot update, the order of the two slots, slot_busy[run_slot] covering both and the CU count. The target passes only on such a failure (3.1 s).
We also saw the proof fail in the base case on copies that never toggle next_slot, never toggle the sequencer's slot, check the wrong slot for the CU after a one-beat CU, or drop record_sent from BUSY.
Two changes on the chain side (north_local always set in u_chain, and BUSY from chain_n_valid) fail only at step 40 and stay undecided at depth 20, which is why the depth is 45.

What the proof does not cover:

- STATUS itself. The read multiplexer and read-data register of u_regs on clk_cfg are cut, so the read path and its timing rest on the testbench and sign-off.
- Which record on chain_n is the block's own. The count takes it from the north_local flag of u_chain, and the testbench checks the records by their tags.
- The time before the first core reset, in which BUSY is undefined.
- The cut units, which the proof replaces by free outputs. A result that holds for any outputs of theirs holds for the real units, but the covers may use outputs that those units never give.
- The netlists of the ECO on the spares, which equivalence checking and the patched testbench cover.

Release 1.6: ready and credit outputs in a reset
------------------------------------------------

Each reset passes three registers, so the logic is in reset from the fourth edge that samples its pin low (E4 on clk_core, C4 on clk_cfg).
The registers behind job_ready, the three AXI readies and chain_s_credit clear on the reset pipeline's value for the next cycle, so each output is low in the cycle that ends at E4 or C4 and through the reset (:doc:`interface`, Job stream, Credits and AXI4-Lite behaviour).

tb/gpm_refine_tb.sv is locked, so the checks and tests of these edges are a patch of the bench, eco/40_reset_edges.patch, which follows the ECO's patches in the copy.
They therefore run on both ECO configurations and on both derivatives, every configuration that is delivered; the bases run the locked bench.

- At every edge at which a reset acts, job_ready and chain_s_credit (clk_core) or awready, wready and arready (clk_cfg) must be low, in every run and every reset, the power-up reset included.
- The south neighbor may never hold more credits than the block has free places, counting its records still inside the block.
- The column test puts the block in the place of the upper instance. The design stands once in a sign-off bench, so the south neighbor plays the lower instance, whose reset leads by 16 cycles and which counts the block's credits again from the edge at which the block's reset acts, and the north neighbor plays the collector. Both resets last 16 cycles. The collector returns credits slowly, so the block's FIFO is still sending lower records as its reset acts. The lower instance then sends at once after its reset in one pass, and waits for the block's grant and sends more records than the block can pass in a second, and every record must reach the collector once and in order. The stand-in sends about two cycles sooner after its reset than a real block would.
- The reset_edge test offers, each in exactly the cycle that ends at E4 or C4, a beat in the middle of a 16x16 CU, a descriptor to an idle block for a legal and for an illegal CU, and a write and a read together (twice). None may be taken, the CUs are sent again and checked, the registers read their reset values, and no response may follow.
- The busy_reset test offers a beat at E4 and expects it refused, with BUSY low.

The column run is ``chain,chain_block,column`` and the reset_edge test runs with reset_core and busy_reset, so the bench keeps its twelve runs.
The always-on check, the credit check, the column test and the reset_edge test each failed on the RTL of release 1.5, whose five registers clear at E4 or C4 (:doc:`../runs/r44_reset_edges`, The new tests on the RTL of release 1.5).

Release 1.6: the wide derivative
--------------------------------

The wide derivative runs the patched bench on its own sources (build/wide/source, ``make wide-source``), whose only change is the prediction wrapper with one 256x256 macro a side.
The bench may not look inside the design, so the held half is checked by the wrapper itself, in plain code outside synthesis that ends an RTL run with an error when:

- half 0 touches the macro,
- a read comes while a half is held,
- half 1 comes with no half held, or at another address than the held one.

A second half 0 is allowed, because a CU cut short by job_last or a core reset between the halves leaves a half held that the next CU's half 0 replaces.
The netlist runs carry no such check, and they and the model's records cover the function.

Four tests of the held half join existing runs, so that the bench keeps sign-off's twelve runs (design review, DR-67):

.. list-table::
   :header-rows: 1

   * - Test
     - Run
     - What it does
   * - held_gap
     - sizes, ties, selection, random
     - 3 to 8 idle cycles on the job stream before every half 1, over the eight sizes CUs (936 tiles a side with a gap)
   * - held_joined
     - sizes, ties, selection, random
     - no gaps, every half 1 on the beat after its half 0 (936 a side), and 1,864 tiles following the one before with no gap
   * - held_reset
     - reset_cfg, reset_both
     - 36 core resets whose first edge is swept from the edge after half 0 is taken to three edges after half 1, with 0, 1 and 5 idle cycles between the halves, on both sides and with passing records in the FIFO; each CU is sent again and matched against the model
   * - held_early
     - framing, busy
     - job_last on a half-0 beat and on a half-1 beat of side A, each followed by a CU of another size

With the gaps off, the feeder behaves and draws random numbers exactly as before, so the existing checks and their figures are unchanged (FIGURE cu_cycles 2291).
On the derivative's RTL the bench passed its twelve runs, and sign-off reached 99.67% of the lines (913 of 916) and 98.88% of the branches (529 of 535).
It caught 28 of 30 mutants over all modules and 18 of 20 in control logic.
Three survivors are the unreachable ones of 1.0.
The fourth holds u_pred_b's low write at 1, so that the hold register loads on every edge. The intake's pred_word changes only on prediction beats, so in the edge before every half-1 write it still holds half 0, and the register takes the same word. Only the register's clock power changes, so no test can catch it.

Each wrapper check was seen to fail on copies of the RTL that break its rule (run r43): a sequencer that raises the high enable after each half 0, one that drops the low enable, a half-1 address with bit 0 flipped, and a wrapper that writes half 0 straight to the macro, which the records alone did not show.
A wrapper that forwards nothing for half 0 failed on the records.
The new tests were seen to fail on a feeder that ignores the gaps, random gaps in the joined test, a reset one edge early or two edges late, a CU not sent again after the reset, and job_last one beat off.

The four-state reset check runs on the derivative's RTL and both netlists with the 256x256 model (MACROS from the derivative's settings), the SRAM gate check finds its four macros each behind its own gate, and ``make wide-idle-check`` runs every bench run on the derivative's RTL with models that flip rd_out after an idle edge.
The macro clocks are gated, so in the workload the models flip only twice a prediction macro. A copy with the four macro clocks ungated passed all twelve runs with 4,318 flips a prediction macro.

Own checks
----------

These scripts cover what the sign-off command does not measure, and each was seen to fail on a bad input.

.. list-table::
   :header-rows: 1

   * - Script
     - Make target
     - Check
   * - scripts/reset_xcheck.sh
     - reset-x
     - four-state run from X of the RTL, the synthesized netlist and the final netlist (scan flops, clock tree and hold cells included), with each reset at its minimum length, no control output unknown afterwards, and the core reset asserted in each of the 402 cycles from a CU's last beat to its record (intake, every evaluation pass and the gaps between them, ranking and refinement)
   * - scripts/scan_shift.sh
     - scan-shift
     - a pattern shifted through each of the eight chains of the final netlist, with the inversion parity of each chain worked out from the netlist
   * - scripts/check_floorplan.tcl
     - check-floorplan
     - utilization, halos, pin sides and layers, chain twins, macro positions and orientations, reserved M7 tracks and chains on the placed design
   * - scripts/slvt_share.tcl
     - slvt-share
     - SLVT share of cells, at most 25%
   * - scripts/clock_report.tcl
     - clock-report
     - on sign-off's own extraction of the layout: clk_core insertion and skew at SS with the SRAM clock pins, the arrival of each south chain register against its north twin, the earliest, mean and latest arrival at the registers and SRAM clock pins of both clocks at SS, TT and FF, and the slew of every pin of both clock trees, buffers, gates and clock pins, against the SDC's clock-path limit in each mode at SS, TT and FF; it fails when a driver of the trees has no parasitics or a register's arrival cannot be read
   * - scripts/abutment_check.tcl
     - abutment
     - two stacked instances, every chain path timed on the hand-off Liberty views and flat with both SPEFs, within 10 ps at SS, TT and FF, and the slew of every chain net within the last slew index of its receiving pins' tables and the max_transition of the SS view, and no negative slack over the whole flat pair, whose worst setup and hold are reported against one instance alone
   * - scripts/pin_table.py
     - pin-table
     - every pin of the abstract on one die edge, the edge that the interface gives it and the layer that the settings give that edge, M4 only beside no macro (the macros read from the drawn abstract of the views stage), and each north chain pin at the x of its south twin
   * - scripts/abstract_trial.tcl
     - abstract-trial
     - a top with one instance of the hand-off abstract and a wire from every pin to a port on its edge, routed on M2 to M7 with the instance on the top's grid and half a track off it, with every pin reached and no router violation
   * - flow/check_abstract.py
     - views, eco-views
     - no place in the abstract where a minimum-width wire of M1 to M7 fits between the obstructions with its spacing, other than the reserved M7 tracks and the notches around each signal pin, no obstruction within one spacing of a signal pin, and no M7 metal on or beside a reserved track

The reset check takes its RTL folder from RESET_RTL and its work folder from RESET_WORK, and the scan check its work folder from SCAN_WORK, so that a second layout can be checked without overwriting the results of the first.
