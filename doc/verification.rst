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
     - clk_core insertion and skew at SS with the SRAM clock pins, and the arrival of each south chain register against its north twin
   * - scripts/abutment_check.tcl
     - abutment
     - two stacked instances, every chain path timed on the hand-off Liberty views and flat with both SPEFs, within 10 ps at SS, TT and FF, and the slew of every chain net within the last slew index of its receiving pins' tables and the max_transition of the SS view, and no negative slack over the whole flat pair, whose worst setup and hold are reported against one instance alone
   * - scripts/pin_table.py
     - pin-table
     - every pin of the abstract on one die edge, the edge that the interface gives it and the layer that the settings give that edge, M4 only beside no macro, and each north chain pin at the x of its south twin

The reset check takes its RTL folder from RESET_RTL and its work folder from RESET_WORK, and the scan check its work folder from SCAN_WORK, so that a second layout can be checked without overwriting the results of the first.
