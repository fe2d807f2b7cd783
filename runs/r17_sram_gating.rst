Run r17: gated SRAM clocks, a whole sign-off
=============================================

Run r17 is the first whole sign-off of a 1.2 layout.
Each SRAM macro's clock runs through a clock gate whose enable is the macro's chip enable (commit 4cf93f2), the gate hangs on the register tree with a driver beside the macro's pin, and hold repair takes the HB3xp67 and HB4xp67 delay cells (commit 9e92c27).
It ran in the working checkout with ``make signoff SIGNOFF_FLAGS=--record`` on the layout of that commit, built first in a scratch worktree from the same files and taken over unchanged, since each stage is stamped by the content of its inputs.

The sign-off failed one check, gatesim, and passed the other 28:

.. code-block:: text

   FAIL  gatesim      12 of 24 items passed
         fail final/test=workload: fails from seed3: ... edge 5: chain_n_data changed to
         bf37bf3e8fa447cd without a record
   PASS  goals        4 of 4 items passed
   figures: cell_area_um2=8168.4 power_mw=43.348 setup_slack_ns=0.021044 hold_slack_ns=0.006054

Every run of the final netlist failed from the third random start state, and every run passed from the others and on the synthesized netlist.
The bench samples just before each clock edge and holds chain_n_data to its value from the fifth sample on.
The north register loaded whenever send was high, and at the first edge of a reset send still follows the state from before it, which is random at power-up, so the register could load at the fourth edge.
Which start states do that depends on the netlist, and this one met one.
The RTL now loads the north register only outside reset (run r19), which leaves its behaviour in operation as it was.

Trials before it
----------------

The gated SRAM clocks were placed and routed to global route in several arrangements, each judged on the buffer report of the global-route database and the tree's estimate at SS.
All of them ran on the same RTL in scratch worktrees.

.. list-table::
   :header-rows: 1

   * - Trial
     - SRAM clock
     - Cells added (global route)
     - What decided it
   * - a
     - leaf copy two levels up, ICGx4 beside the macro pin
     - 8,293
     - 12 slew misses of 62 to 92 ps at the gates' outputs and macro pins after the hold ECO
   * - b
     - gate on a net three levels up, BUFx12f beside the pin
     - 7,477
     - all six gates on the tree's first net, whose load slowed the whole tree (insertion 389 ps on the estimate)
   * - c
     - gate two levels up, BUFx12f beside the pin
     - 8,733
     - macros 43 ps ahead of the registers' mean, skew 90 ps on the estimate, 4,875 cells of setup repair
   * - d
     - gate one level up, BUFx12f beside the pin (kept)
     - 8,162
     - 43.2 mW on its final layout; 613 hold cells into SRAM inputs
   * - e
     - as d, setup repair at detailed placement ending 10 ps short
     - 7,861
     - repair moved to the later stages
   * - f
     - as d, synthesis estimate with 10% derate in place of 5%
     - 8,016
     - 1,600 more synthesized cells
   * - g
     - as d, hold repair with HB3xp67 and HB4xp67 only (kept)
     - 6,732
     - 6,755 on the final layout, which run r17 signed off

Figures of the layout
---------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r15 (no SRAM gates)
     - r17
   * - cells added by the layout flow, placed cells
     - 6,529, 54,362
     - 6,755, 54,763
   * - hold cells, of which on scan shift paths, into SRAM inputs, between the clocks
     - 1,439, 61, 156, 780
     - 1,880, 53, 579, 831
   * - setup repair, slew and load repair
     - 3,108, 1,184
     - 3,017, 1,116
   * - setup slack at SS, hold slack at FF (ps)
     - +26.2, +9.4
     - +21.0, +6.1
   * - cell area (um2)
     - 8,200 (global route)
     - 8,168.4
   * - power at TT on the workload (mW)
     - 49.6
     - 43.3
   * - clock insertion, skew at SS (clock report, ps)
     - 308.2, 62.4
     - 309.9, 51.7

The SRAM macros' share of the instance power fell from 19.2 to 13.1 mW.
The views charge 1.345 pJ on every clock edge and nothing for an access, so the saving is their charge for the edges that the gates now hold back (about 32% to 40% of the cycles, ``make gate-activity``), and it rests on those typical-only views.

The gate and its driver take back most of the lead that the SRAM leaves had in run r15: at FF the macro pins clock about 10 to 15 ps ahead of the registers that launch into them, against about 28 ps before, and the hold cells into SRAM inputs rose from 156 to 579.
The 50 ps hold of the views is a typical-only constant, so these figures are estimates.
The comparison of the netlist with the RTL of 1.1 (``make equiv-1v1``) found exactly the six macro clock pins different and every other point equal.
