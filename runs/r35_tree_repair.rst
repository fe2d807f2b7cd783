Run r35: setup repair at the tree stage, and the tree option back
=================================================================

Release 1.4 left two own measurements over their ceilings (tb/pending of release 1.4): the 1.125 GHz base's layout flow added 7,154 cells, spares aside, against 7,000, and the 1.25 GHz base's clock tree and gates drew 5.90 mW at TT against 5.8 mW.
Run r35 put the tree option of run r29 back (commits 7495fc8 and dbf5cbc) and tried three changes of the setup repair after the tree, each in a copy of the working checkout that started from the release's placed databases (detail_place, unchanged), on 8 threads.

Cause
-----

The buffer report of the release layout sorts the 7,154 cells as 398 in the clock tree, 248 port buffers, 396 fixed chain port cells, 1,712 hold cells, 1,293 slew, capacitance and fanout repairs and 3,107 setup repairs (885 buffers and inverters, 2,222 cells of rebuilt logic).
Against run r29's layout without spares (6,876 added), setup repair is 329 cells up, and the rest within 41.
The setup repairs come from two stages (the logs of the placement and tree stages; the global-route stage found no setup miss and added none):

.. code-block:: text

   placement stage, ideal clocks:  222 endpoints, WNS -163.2 ps; 201 buffers in, 107 out, 1,085 cones rebuilt
   tree stage, placement estimates: 61 endpoints, WNS  -64.7 ps; 784 buffers in, 176 out,   269 cones rebuilt,
                                    13,869 cells resized

The tree stage's table shows where its buffers went: its first sizing pass took the misses from 61 endpoints to 502 (TNS -940.6 to -14,635 ps), three buffering passes then bought 17 ps of WNS for 784 buffers, and the closing pass, which sizes all cells together, took WNS from -46.9 to -3.8 ps.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Tree stage
     - Global-route stage
     - Judged at
   * - laypnr's option that changes only the cells of failing paths, in the tree stage's setup repair
     - repaired nothing: WNS -64.7 ps left on 61 endpoints
     - from -36.9 ps on 52 endpoints to +11.9 ps, 356 buffers in, 152 out, 365 cones rebuilt
     - global route; its database was overwritten by a rebuild with the default settings before it was routed
   * - laypnr's option that forbids smaller sizes, in the tree stage's setup repair
     - 915 buffers in, 368 out, 392 cones rebuilt, 16,389 cells resized, WNS +16.3 ps
     - not run
     - tree stage: more buffers than without the option; dropped
   * - no setup repair at the tree stage (CTS_SETUP_REPAIR = 0), 1.125 GHz
     - hold repair only (1,164 hold cells, as before)
     - from -62.8 ps on 51 endpoints to +10.5 ps, 376 buffers in, 153 out, no cone rebuilt, 7,723 cells resized
     - final stage, below
   * - the same, 1.25 GHz, with the tree option of run r29
     - hold repair only
     - as the repair saw fit
     - final stage, below

The rebuild that overwrote the first trial's global-route database ran the tree and global-route stages with the default settings, and its buffer counts at the placement, tree and global-route stages (4,382, 6,968 and 7,490 with spares) equalled the working checkout's: the flow repeats exactly at 8 threads.

Result at the final stage (flow's own timing)
---------------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.125 GHz, release 1.4 (r34)
     - 1.125 GHz, r35
     - 1.25 GHz, release 1.4 (r34)
     - 1.25 GHz, r35
   * - cells added by repair, tree and ports, spares aside (ceiling)
     - 7,154 (7,000)
     - 6,358 (7,000)
     - 7,218 (9,000)
     - 6,920 (9,000)
   * - setup repair: buffers and inverters, rebuilt logic
     - 885, 2,222
     - 468, 1,851
     - 1,599, 1,629
     - 1,559, 1,596
   * - clock tree cells
     - 398
     - 398
     - 587
     - 415
   * - slew, capacitance and fanout repair
     - 1,293
     - 1,323
     - 990
     - 1,018
   * - hold cells
     - 1,712
     - 1,674
     - 1,769
     - 1,688
   * - placed cells (ceiling)
     - 54,889 (56,000)
     - 54,430 (56,000)
     - 56,032 (60,000)
     - 55,780 (60,000)
   * - clk_core setup at SS, TT (flow)
     - +25.8, +188.1 ps
     - +15.6, +210.2 ps
     - +5.3 ps at SS (see below)
     - +7.0, +146.3 ps
   * - clk_core hold at SS, TT (flow)
     - +27.6, +16.2 ps
     - +28.1, +17.9 ps
     - +18.4 ps at SS (see below)
     - +18.6, +11.4 ps

The 1.25 GHz cell counts of release 1.4 are those of its layout without the tree option, as released (the working checkout's buffer report of that layout, whose added and placed counts equal r34's); its flow slacks are those of the working checkout's layout with the tree option and the tree-stage repair (the first rebuild of r35), since the flow's report of r34 was not kept.
r35's 1.25 GHz run has both changes, and its 172 fewer tree cells are the option's (run r29 found 217 on 1.3's placement).
The 1.125 GHz grade gives up 10 ps of the flow's SS setup slack for 796 fewer cells; the 1.25 GHz grade gains 1.7 ps.
The change went into the flow for both grades (commit 516f616), and run r36 signs it off.

Not checked in r35
------------------

- Sign-off, power, IR drop, the ECOs and the other own measurements did not run on these layouts; run r36 runs them on the layouts that the working checkout rebuilt with the committed settings.
