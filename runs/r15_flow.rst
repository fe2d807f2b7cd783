Run r15: the 1.1 function on the layout flow of 1.2
====================================================

Run r15 is the first layout of the 1.1 function from the main line, with the flow changes of the 1.2 plan and no RTL change.
It ran in the working checkout at commit 8a8c536 (the flow of 86465c4 and cc1b367 with SRAM_CLOCK_LEAD = 1), through ``make final`` and ``make buffer-stages``, then ``make buffer-report``, ``make hold-correlation`` and ``signoff run --only slack,power,clocks,electrical,size``.
Its sign-off figures are from that partial run, not from a whole sign-off.

Folded sources
--------------

A clone of tag v1.1 (commit 79f19b7) made its patched copy with ``make eco-src``, and ``diff -r`` compared that copy with main at a009c1a.
rtl/, tests/, model/ and models/ are equal, and tb/ differs only by tb/pending, which is the lock's file and no patch makes.
design.json is equal once the copy's build/eco/src/ prefix is taken off its paths.

Cells the layout adds
---------------------

The scan chains were stitched again in the clock tree stage, the hold margins were taken from the correlation of run r14, the SRAM clock leaves lead by a tree level, and global placement ran without its own repair.

.. list-table:: Cells added by the layout flow (make buffer-report)
   :header-rows: 1

   * - Cause
     - r14, 1.0 layout
     - r15
   * - clock tree
     - 621
     - 418
   * - port buffers
     - 374
     - 380
   * - hold, scan shift paths
     - 4,262
     - 61
   * - hold, registers to SRAM inputs
     - 783
     - 156
   * - hold, between clk_core and clk_cfg
     - 626
     - 780
   * - hold, input and chain ports, register to register
     - 525
     - 442
   * - slew, capacitance and fanout repair
     - 3,325 (3,318 in global placement)
     - 1,184 (all in detailed placement)
   * - setup repair
     - 2,877
     - 3,108
   * - added in all
     - 13,393
     - 6,529
   * - placed cells
     - 61,170
     - 54,362

All four ceilings pass (added 6,529 of 7,000, placed 54,362 of 56,000, hold 1,439 of 2,500, scan hold 61 of 500).
By stage on placement estimates (``make buffer-stages``): 3,797 added after detailed placement, 6,012 after the clock tree and 6,516 after global routing.
The hold ECO on extracted routes added 13 cells, where 1.0's added 2,855.

The scan re-stitch (cts/scan_order.rpt) kept every chain's flops, clock and last flop:

.. code-block:: text

   chain   flops  links before: same/sibling/other after
   all            5591/1672/2136               8934/344/121

Against the estimate, the hold between the clocks went up rather than down (DR-29), and setup repair did not fall, since this run has no clock gating yet.
Setup repair is concentrated in u_blend_satd (687 rebuilt cells and 463 buffers) and the four evaluators (637 rebuilt cells), on the ripple-carry adder chains that synthesis leaves there.

Hold correlation
----------------

``make hold-correlation`` compares the FF hold of each endpoint under 60 ps on the global-route estimate with extraction before the hold ECO:

.. code-block:: text

   class            endpoints    mean  95th pct    most
   between_clocks         314     0.7       5.2     9.8
   chain_port              66     2.3       3.3     3.5
   input_port             325     1.9       7.1    15.7
   output_port             11    -3.0      -2.4    -2.4
   register              3698     0.2       3.2     8.4
   scan_shift            9384     0.2       2.1    14.0
   sram_input             737     2.5       6.6    11.1
   all                  14535     0.4       3.3    15.7

   worst hold on extraction before the ECO: 5.8 ps

The 8 ps margin at global route covers the 95th percentile of every class, and the hold ECO's 3 ps margin mends the few endpoints in the tail.
The classes differ by a few ps, less than one hold cell, so the flow keeps one margin a stage.

Timing, clock and power
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (r14)
     - r15
   * - setup slack, func, SS / TT / FF (ps)
     - +25.5 / +203.7 / +277.2
     - +26.2 / +195.5 / +262.7
   * - hold slack, func and shift, SS / TT / FF (ps)
     - +46.2 / +29.7 / +18.1
     - +30.9 / +17.8 / +9.4
   * - clock latency, skew (sign-off figures, ps)
     - 282.0, 46.5
     - 291.8, 44.5
   * - power at TT on the workload (mW)
     - 50.5
     - 49.6
   * - cell area on global routes (um2)
     - 8,600 (final)
     - 8,200

The power falls by 0.9 mW with the hold and repair cells, which the instance table puts at 0.4 mW (1.8 mW on r14's 1.1 layout).
The goal of 48.5 mW needs the clock gating.

Checks seen to fail
-------------------

- The drop-in check ([frozen] against signoff/gpm_refine_1v1_frame.def): a copy of the frame with chain_n_credit three M5 tracks east fails ``pins`` (1 change), where the real frame passes 4 of 4.
- ``make buffer-report`` on r14's 1.0 layout fails all four ceilings (13,393 added, 61,170 placed, 6,196 hold, 4,262 scan hold).
- ``make equiv-1v1`` with the 1.0 RTL (commit 210bb71) as reference gives NOT-EQUIVALENT, and EQUIVALENT with the 1.1 RTL.
- scripts/hold_correlation.py stops on a file with a non-numeric slack.
