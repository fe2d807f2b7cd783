Run r41: first layout and sign-off of the wide derivative
=========================================================

Run r41 laid out gpm_refine_wide with ``make GRADE=wide final views`` at commit bc35e5b, with the hold register's gate of DR-68 in the working tree's wrapper, and ran ``make GRADE=wide signoff-grade``.
The layout took five minutes on 8 threads and met setup and hold at every corner by the final stage's own timing (+13.8 ps at SS, +9.2 ps of hold at FF), with no router violation.
The floorplan put 256 read and 128 hold registers in each prediction strip, and global routing had no gcell above 100% (tightest 88%, in the centre).

Sign-off failed on two goals and on the bench runs that were still being written:

::

    FAIL  goals        8 of 9 items passed
            fail cell_area_um2: 8304.8 (at most 8300)
    ERROR frozen       0 of 1 items passed
            error run: openroad exited with 1: [WARNING ODB-0092] error: unknown library cell referenced (fakeram_256x128) for instance (u_pred_a0/u_macro)
    ceiling on added                                              7009  ceiling 7000, FAIL
      registers to SRAM inputs                                     875        74.34

The buffer report put the excess on the macro inputs: 875 hold cells on paths into the SRAM pins against 520 in the 1.125 GHz grade.
The hold registers sit beside the wd_in pins, so their data arrive with almost no wire, while the macros' clocks arrived at the mean of the registers' (305.1 ps against 315.0 ps at SS by the tree stage) and ask for 50 ps of hold.
In the grades the intake's registers drive the same pins from far away, and the wire gives the delay.

The drop-in check failed because its frame, 1.1's final layout, places the 256x128 macros, whose LEF the derivative does not read.
The derivative got a frame of its own without them (signoff/gpm_refine_wide_1v1_frame.def, written by scripts/frame_def.py from 1.1's frame), which keeps the ports, pins, pin order and outline that the check compares.

We moved each macro's clock one tree level further up (SRAM_CLOCK_LEAD = 2 in flow/grade_wide.mk), so that the macros clock ahead of the hold registers that launch into them.
Their write and address paths had the whole cycle less the macro's setup, and their read paths gain the same time.
The next run, r42, is that change alone.

.. list-table:: r41 against the 1.125 GHz grade (run r36) and the estimate
   :header-rows: 1

   * - Figure
     - 1.125 GHz grade
     - Estimate
     - r41
   * - cell area (um2)
     - 8,168.4
     - 8,270 to 8,300 (goal 8,300)
     - 8,304.8
   * - cells added by the flow, spares aside (ceiling 7,000)
     - 6,358
     - 6,200 to 6,900
     - 7,009
   * - hold cells; into SRAM inputs
     - 1,674; 520
     -
     - 1,967; 875
   * - placed cells (goal 56,000)
     - 54,430
     - 54,700 to 55,650
     - 55,592
   * - setup / hold at SS and FF, sign-off (ps)
     - +20.6 / +7.9
     -
     - +23.9 / +9.1
   * - power at TT (mW)
     - 43.41
     - 39 to 40.5
     - 38.69
   * - IR drop, assumed grid
     - 1.40%
     -
     - 1.01% and 1.02%

The bench, coverage, mutants and gate-level checks failed in this run only because the held-half tests were still being written (the sizes run timed out on an unfinished test); they passed in r42.
