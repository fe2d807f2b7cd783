Run r16: clock gating of register groups, clock tree trials
==========================================================

Run r16 laid out an RTL with 38 clock gates on idle register groups, through gpm_clock_gate with its test enable on scan_en: the intake's beat, snapshot, source, prediction, zero-fill and descriptor registers, the split ranking's scores and offsets, the chain FIFO rows, the register file's staging and active sets on clk_cfg, the SRAM read registers, the two stages of u_eval_front, and each lane's best-offset registers behind the lane gate.
On that RTL the bench passed its twelve runs, coverage and mutants passed their bars (26 of 30 and 18 of 20, with three new survivors that change no output), synthesis fell from 49,698 to 48,043 cells, and the netlist was proved equal to its RTL.
It ran in scratch worktrees from commit 8a8c536 and later, to the clock tree and in two trials to the final layout, and none of it is on the main line.

The clock tree could not carry it within the 350 ps insertion limit at SS.
Each trial below changed one thing in flow/cts.tcl, and each was judged on the tree's placement estimate (the CTS column) and, where it got that far, on the final layout with the clock report.
Run r15, without these gates, read 361.6 ps on the estimate and 308.2 ps on its final layout.

.. list-table:: Insertion at SS, placement estimate after the tree and final clock report
   :header-rows: 1

   * - Trial
     - Gate feed
     - CTS (ps)
     - Final (ps)
     - What set it
   * - 1
     - all clk_core gates on one net from the trunk's end, built by the tree builder
     - branches balanced to 447
     -
     - the gate net's own tree, and the clk_cfg gates at 531 and 577 ps, which nothing balanced
   * - 2
     - gate clock pins as sinks of the register tree, branches behind gates built first
     - 412.6
     - 356.2 (chain north register), clock slew 63.8 ps at two SRAM leaves
     - every branch held back to the gated ones, about 45 ps over r15's mean
   * - 3
     - as 2, sink slew aim 55 ps in place of 47
     - 415.8
     -
     - no change
   * - 4
     - as 2, gates sized to ICGx4, SRAM leaves BUFx16f
     - 413.2
     - 358.3, clock slew 63.1 ps at four SRAM leaf inputs
     - as 2
   * - 5
     - gates fed from the trunk's end by 10 feeders, each for up to six gates within 40 um
     - 444.7
     -
     - the lanes' tree, which balances the nested best-offset gates (about 405 ps)
   * - 6
     - as 5, without the nested gates
     - 473.7
     -
     - the beat gate (379 registers over both ends of the intake) and the register file's gates, about 451 ps
   * - 7
     - as 6, each gate copied for every group of registers within 50 um
     - 499.4
     -
     - 196 copies on 39 feeders: the feed net itself

Every arrangement put a gate and the tree behind it in series with the trunk, and the tree builder then held the ungated registers back to match, about 45 ps on the clk_core mean.
The chain branches follow the core's mean, so the chain ports would also have moved against 1.1's.
We kept the gated register groups off the main line and turned to the SRAM clocks (run r17), whose clock pins carry most of the power and sit behind no tree.
