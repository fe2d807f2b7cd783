RTL freeze
==========

The RTL is frozen as it has stood since commit 9db7f99, which is also the RTL of the first whole sign-off run (r03), with NUM_EVAL = 4.

- The synthesized netlist has 49,149 cells (r03's synth_cells), 9,092 of them registers, and the routed layout 57,484 placed cells.
- The outline is frozen at a die of 225.504 x 142.560 um (32,148 um2) and a core of 221.184 x 138.240 um (512 rows of 4,096 sites), which the first synthesis gave at 52% starting utilization and 1.6:1 (r01). flow/config.mk now sets it directly.
- Coverage over the eleven bench runs is 99.7% of lines and 99.2% of branches, and the mutants pass (29 of 30 overall and 18 of 20 in control logic with the selection run). Coverage now runs in CI.
- The setup slack at SS after routing and extraction was +17.1 ps in r03, and no report called for an RTL change.

From here on an RTL change needs a reason from a report, a review or a failing test, stated in its commit.

RTL change after freeze: staged register set
--------------------------------------------

Commit 6bc64d9 changes gpm_regs for case DR-13 of the design review (half-updated register set).
LAMBDA, SPLIT_BITS and OFFSET_BITS take nine AXI writes, and the host cannot hold the job stream, so a CU whose second descriptor beat was accepted between two of them copied a mix of old and new values.
AXI now writes a staging set, and a write of 1 to COMMIT (0x00C) copies all of it into the active set at one clk_cfg edge.
The core copies the active set at beat 1 as before, so gpm_intake, the clock crossing and the constraints are unchanged.
The rest of the RTL is as frozen.

The synthesis figures are from ``make synth`` at commits 862b006 (the frozen RTL) and 6bc64d9. Coverage and mutants of the frozen RTL are those recorded above, and the new ones are from ``make bench`` at commit 79259b9.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Frozen RTL
     - Staged set
   * - synthesized cells (sign-off's synth_cells)
     - 49,149
     - 49,403
   * - registers
     - 9,092
     - 9,340
   * - gpm_regs cells
     - 997
     - 1,743
   * - worst setup slack in the synthesis estimate, before repair (ps)
     - -106.4
     - -159.6
   * - coverage, lines / branches
     - 99.7% / 99.2%
     - 99.7% / 99.2%
   * - mutants caught, all / control
     - 29 of 30 / 18 of 20
     - 29 of 30 / 18 of 20

The 248 new registers are the active set (16 + 128 + 104 bits).
The worst estimated path moved from the mask generator (from u_intake/mask_slot to u_mask_gen/s2_constant) to the input job_valid into bit 4 of the intake's beat counter, logic that the change does not touch.
That path starts at a port, which the layout flow buffers before repair, so the estimate says little about the routed slack.

The four-state reset check (``make reset-x``) passes on the RTL and the synthesized netlist of commit 6bc64d9.
Run r09 built the layout from this RTL and signed it off (SIGNOFF PASS, every own measurement passing), and the release run r10 repeated that from a clean checkout of commit 210bb71.
