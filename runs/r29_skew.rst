Run r29: clk_core skew of the 1.125 GHz grade
=============================================

Release 1.3's 1.125 GHz layout has 66.0 ps of clk_core skew at SS, against 43.0 ps in release 1.2 and 49.5 ps in the 1.25 GHz grade, with the same RTL and period as 1.2.
We ran the clock report on a copy of the released final database (run r28) and sorted every clock sink by the branch that it hangs on.

.. code-block:: text

   insertion max       320.0 ps  at g_lane[3].u_evaluator/s1_pair_b[65]$_DFF_P_/CLK  (limit 350)
   insertion mean      281.4 ps
   insertion min       254.0 ps  at u_eval_front/s1_pred_a[3]$_DFF_P_/CLK
   skew                 66.0 ps  (limit 80)

Cause
-----

Neither end of the skew is a chain register.
The latest sinks hang on clknet_leaf_49__4075_, a leaf of lane 3's gated branch, and the earliest on clknet_leaf_169_clk_core_tree34045 of the register tree.
Each lane's gated branch had leaves at two depths, three and four buffers below the branch's balance buffers, so 95 to 173 of each lane's 419 registers came 15 to 21 ps (means) after the rest of the lane, and up to 37 ps.
The tree stage's log says why: the tree builder kept skew on purpose, planned within 27 ps, because a trial repair found it saved area.
The 1.25 GHz tree stage made the opposite choice on its own trial, and its gated branches have one depth and spread by 3 to 5 ps each.

.. list-table:: clk_core sinks at SS by branch, release 1.3 at 1.125 GHz (clock report's arrival, ps)
   :header-rows: 1

   * - Branch
     - Sinks
     - Earliest
     - Mean
     - Latest
   * - SRAM clock pins
     - 6
     - 259.0
     - 264.8
     - 271.9
   * - register tree
     - 5,963
     - 254.0
     - 277.3
     - 297.6
   * - u_blend gate
     - 1,053
     - 277.5
     - 286.0
     - 311.4
   * - lane gates 0 to 3
     - 4 x 419
     - 281.4
     - 288.3 to 293.6
     - 320.0
   * - south chain registers
     - 66
     - 295.5
     - 296.8
     - 297.4
   * - north chain registers
     - 66
     - 309.1
     - 309.8
     - 310.5

The skew served setup from u_eval_front, whose early leaves launch, to the lanes, whose late leaves capture.
At the tree stage, before repair, 51 endpoints missed setup with it and 97 without it, and in the final layout the class u_eval_front to the lanes has 184 endpoints under 60 ps with it (worst +26.1 ps) and 176 without (worst +19.9 ps).
Repair closes these paths either way. Without the skew it takes 372 more setup repair cells, and the tree 217 fewer buffers.

The chain ports did not set the 66 ps.
The chain branches are the same with and without the skew (south 296.8 and north 309.8 ps, then 296.5 and 309.7 ps), and in a balanced tree the north chain registers are the latest sinks, as they are at 1.25 GHz.
We did not rebuild release 1.2's tree to compare it branch by branch.

Fix
---

The tree stage passes PNR_CTS_OPTIONS (tools/tools.mk), which keeps the tree builder from spending skew on purpose, and its settings stamp includes the variable.
We tried three settings on the tree stage alone, from a copy of 1.3's detailed placement of each grade, and read the stage's own report (placement estimates).

.. list-table:: Tree stage from 1.3's detailed placement (placement estimates, SS)
   :header-rows: 1

   * - Tree builder
     - 1.125 GHz skew
     - 1.125 GHz setup, hold after repair
     - 1.25 GHz skew
     - 1.25 GHz setup, hold after repair
   * - as in 1.3
     - 61.4 ps
     - +15.6, +5.5 ps
     - 44.7 ps
     - +14.1, +5.7 ps
   * - no skew on purpose (taken)
     - 50.9 ps
     - +6.1, +8.3 ps
     - the same DEF as 1.3
     - +14.1, +5.7 ps
   * - tree built without the data paths
     - 43.3 ps
     - +14.2, +6.3 ps
     - 40.8 ps
     - +7.3, +5.0 ps

A bound of zero on skew on purpose alone changed nothing, and a skew limit of zero gave the same tree as the setting taken.
The tree built without the data paths was tighter, but it changes the 1.25 GHz layout and cost it 7 ps of setup at this stage, so we took the setting that leaves that grade's tree stage as it is.

Result
------

We then ran ``make GRADE=1g125 final`` and ``views`` from the tree stage on (2 minutes), the clock report, the buffer report, scripts/chain_arcs.py against 1.3's views and sign-off's slack and electrical checks, which passed.

.. code-block:: text

   insertion max       310.7 ps  at u_chain/north_data[4]$_DFFE_PP_/CLK  (limit 350)
   insertion mean      282.8 ps
   insertion min       260.8 ps  at u_chain/fifo_data[2][2]$_DFFE_PP_/CLK
   skew                 49.9 ps  (limit 80)
   figures: period_ns=0.8889 setup_slack_ns=0.023508 hold_slack_ns=0.007835

.. list-table:: 1.125 GHz layout before and after
   :header-rows: 1

   * - Figure
     - 1.3 (r28)
     - r29
   * - clk_core skew at SS, clock report
     - 66.0 ps
     - 49.9 ps
   * - insertion at SS, latest and earliest
     - 320.0, 254.0 ps
     - 310.7, 260.8 ps
   * - south chain registers against north
     - -12.0 to -14.1 ps
     - -12.2 to -14.6 ps
   * - clock-tree slew at SS
     - 46.6 ps
     - 48.3 ps
   * - setup slack, func, SS / TT / FF (sign-off)
     - +23.9 / +217.6 / +286.1 ps
     - +23.5 / +216.0 / +287.9 ps
   * - hold slack, func and shift, SS / TT / FF (sign-off)
     - +25.8 / +13.4 / +7.8 ps
     - +28.5 / +16.4 / +7.8 ps
   * - chain data arcs against 1.3's views
     -
     - within 2.4 ps at SS, TT and FF
   * - cells added by the layout flow
     - 6,816
     - 6,876
   * - clock tree buffers, setup repair cells, hold cells
     - 656, 2,406, 1,799
     - 439, 2,778, 1,713

The gated lanes now spread by 3 to 6 ps each.
The remaining 49.9 ps lies between the north chain registers, whose branch is unchanged so that the chain arcs stay, and two u_chain FIFO registers beside the north chain strip on the register tree.

Not checked
-----------

- The whole sign-off, power, IR drop, DRC, LVS and the other own measurements were not run on the new layout. Only the slack and electrical checks of sign-off ran.
- The 1.25 GHz grade was run to the tree stage only. Its DEF there equals release 1.3's byte for byte, so its later stages were not rerun.
- Cells added are 124 under the ceiling of 7,000, against 184 in 1.3.
- The release notes put the rise on the chain taps. This run does not bear that out, and the notes were left as they are.

Release 1.4
-----------

With the spare cells of 1.4 the option made no difference to the 1.125 GHz base, which came out byte for byte the same with and without it (run r33, the same final DEF), with 47.2 ps of skew at SS.
It was taken out again (commit b603f77) on the belief that it cost that grade its ceiling of added cells (7,154 against 7,000), which it did not.
It did change the fast grade's tree: the release layouts built without it (run r34) put 5.903 mW into the clock tree and gates, over the 5.8 mW ceiling of 1.3, where run r33's layouts with it had 5.521 mW (tb/pending). Putting the option back is the fix for the next release.
It came back in release 1.4.1 (commits 7495fc8 and dbf5cbc), and the fast grade's clock tree and gates then drew 5.498 mW (run r36).
The skew of 1.3's 1.125 GHz grade (66.0 ps) served the setup paths from u_eval_front into the lanes' gated branches: with it, 51 endpoints miss setup at the tree stage before repair, and without it 97, for 372 more setup cells on 1.3's placement.
