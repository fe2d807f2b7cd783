Run r36: both bases and both ECOs signed off with the two fixes
===============================================================

Run r36 ran ``make signoff SIGNOFF_FLAGS=--record`` in the working checkout at commit 516f616, which adds the tree option of run r29 (no skew on purpose, commits 7495fc8 and dbf5cbc) and leaves setup repair after the tree to the global-route stage (run r35) to release 1.4.
It rebuilt both bases from their placed databases (unchanged) side by side, signed them off side by side on 7 threads each, built both ECOs, signed them off, and ran every own measurement on the four layouts, the mixed column, the idle-edge bench and the proof, in 70 minutes.
Both final DEFs equal run r35's byte for byte (md5 42832f78... at 1.125 GHz, 1424c9bd... at 1.25 GHz).
``make signoff`` exited 0.

::

    SIGNOFF PASS gpm_refine: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gpm_refine_1g25: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gpm_refine_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gpm_refine_1g25_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    abutment_check: PASS          (gpm_refine south of gpm_refine_1g25, and the other order, at 888.9 ps)
    macro_idle_check: PASS: 12 bench runs with rd_out flipped after idle SRAM edges
    SBY 13:21:40 [record_count_prove] DONE (PASS, rc=0)

The two own measurements that release 1.4 missed now pass:

::

    ceiling on added                                              6358  ceiling 7000, pass      (1.125 GHz base and ECO)
      clock tree and gates                             5.498 of    5.800  pass              (1.25 GHz base; ECO 5.498)

Both ECOs' frozen checks passed with 10 of 10 items, with 0 cells added, removed, resized or moved, and 39 and 45 nets rerouted (goal 60), no router violation and no fill gap.
The ECO used the same 17 spares at 1.125 GHz (decision 5, regs_read_1 5, regs_read_2 7; 340 left) and 18 at 1.25 GHz (chain_north 2, decision 3, regs_read_1 4, regs_read_2 7, hooks 0 and 1; 343 left) as in release 1.4.

.. list-table:: Sign-off figures and own measurements
   :header-rows: 1

   * - Figure
     - 1.125 GHz base
     - 1.125 GHz ECO
     - 1.25 GHz base
     - 1.25 GHz ECO
   * - setup SS / TT / FF (ps)
     - +20.6 / +211.8 / +282.9
     - +20.6 / +211.6 / +283.0
     - +14.2 / +151.1 / +219.8
     - +14.2 / +150.6 / +219.9
   * - hold SS / TT / FF (ps)
     - +27.7 / +13.9 / +7.9
     - +27.7 / +14.2 / +7.9
     - +18.7 / +11.3 / +5.6
     - +18.7 / +11.3 / +5.6
   * - cell area (um2), placed cells
     - 8,168.4, 54,430
     - 8,168.4, 54,430
     - 8,202.5, 55,780
     - 8,202.5, 55,780
   * - cells added by the flow, spares aside (ceiling); hold cells, on scan shift paths
     - 6,358 (7,000); 1,674, 64
     - 6,358 (7,000); 1,674, 64
     - 6,920 (9,000); 1,688, 94
     - 6,920 (9,000); 1,688, 94
   * - power at TT (mW); clock tree and gates (mW); energy per CU (nJ)
     - 43.41; 4.98
     - 43.41; 4.98
     - 48.44; 5.50; 88.8
     - 48.44; 5.50; 88.8
   * - SLVT share; leakage TT / SS, standard cells (mW)
     - 0%; 0.026 / 0.257
     - 0%; 0.026 / 0.257
     - 17.93%; 0.105 / 0.727
     - 17.93%; 0.105 / 0.727
   * - clk_core insertion, skew at SS (ps); chain arrival south against north (ps)
     - 310.4, 48.0; -11.6 to -13.9
     - 310.5, 48.0; -11.6 to -13.9
     - 334.6, 44.3; -10.9 to -12.9
     - 334.6, 44.3; -10.9 to -12.9
   * - clock-tree slew at SS (ps)
     - 46.3
     - 46.3
     - 50.9
     - 51.1
   * - IR drop, worse rail
     - 1.40%
     - 1.41%
     - 1.76%
     - 1.76%
   * - abutment, views against flat, SS / TT / FF (ps)
     - 1.0 / 0.4 / 0.5
     - 1.0 / 0.4 / 0.5
     - 1.1 / 0.7 / 0.6
     - 1.1 / 0.7 / 0.6
   * - clk_cfg setup at SS, flow's final timing of the ECO (ps)
     -
     - +76.7
     -
     - +48.9

The mixed column (the two ECO layouts abutted, in both orders, timed flat at 888.9 ps) passed: views against flat within 1.1 ps, chain-net slew at most 32.0 ps, chain hold at FF at least 102.7 ps, and each instance's worst slack flat equal to its own alone.

Against release 1.4 the 1.125 GHz grade has 12.8 ps less setup slack at SS (+20.6 against +33.4), 796 fewer added cells and 14 um2 less cell area; the 1.25 GHz grade has 4.3 ps less (+14.2 against +18.5), 252 fewer placed cells, 0.58 mW less power and a clk_core insertion of 334.6 ps against 310.5 (limit 350), the tree option's: release 1.3's tree, built without skew on purpose at this grade, had 335.2 ps.

Not run in r36: the IR drop at the seven other strap offsets and the hand-off packages, which the release run makes.
