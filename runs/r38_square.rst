Run r38: first layout and sign-off of the square derivative
===========================================================

Run r38 laid out gpm_refine_square with ``make GRADE=square final views`` at commit 5efd9cc, the first layout run of the derivative, after its plan and review (DR-58 to DR-64) had landed.
The stages ran in about five minutes on 8 threads, and the final stage's own timing met setup and hold at every corner, so the layout was taken to sign-off as it was.
``make feed-points-update`` wrote the derivative's feed points (commit a5b8e88), and ``make GRADE=square ECO=0 signoff-grade SIGNOFF_FLAGS=--record`` ran the whole sign-off, the power breakdown and every own measurement in 45 minutes and exited 0.

::

    Outline from utilization: 656 rows of 3280 sites; frozen outline: 648 rows of 3248 sites
    Synthesized area 15930.6 um2, 51.9 % of the core
    [INFO GRT-0096] Final congestion report: ... Total 16.11%, 0 / 0 / 0 (overflow H / V / total)
    [INFO DRT-0199]   Number of violations = 0.
    SIGNOFF PASS gpm_refine_square: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    ceiling on added                                              6028  ceiling 7000, pass
    ceiling on placed                                            55120  ceiling 56000, pass
      insertion max       274.6 ps  at u_chain/north_data[4]$_DFFE_PP_/CLK  (limit 350)
      skew                 30.5 ps  (limit 80)
        latest           -10.1 ps  chain_s_data[27] - chain_n_data[27]  (limit +0)
        earliest         -12.4 ps  chain_s_data[8] - chain_n_data[8]  (limit -25)
    spare_report: PASS: 357 spare cells in 17 clusters, 0 used

The floorplan's own rule would have picked 656 rows and a die 181.44 um tall, over the limit, as the review found (DR-60), and the frozen 648 rows hold 51.9% on its measure.
With the side pins in the corridor bands (DR-62) u_regs stayed in the east corridor, and its farthest register lies 29.0 um from a cluster (the spare report's reach, added after this run and run on its layout), within the 30 um reach of a NOR spare, against 101.5 um in the 1.125 GHz grade's ECO of release 1.4.1.
The source and weight read nets came out shorter than the review feared (DR-64), because the logic that reads them moved north with them.

.. list-table:: The derivative against the 1.125 GHz grade's ECO of release 1.4.1 (run r37)
   :header-rows: 1

   * - Figure
     - 1.125 GHz grade, r37
     - Derivative, estimate
     - Derivative, r38
   * - die (um), area (um2)
     - 228.096 x 142.560, 32,518
     - 179.712 x 179.280, 32,219
     - 179.712 x 179.280, 32,219
   * - setup SS / TT / FF (ps)
     - +20.6 / +211.6 / +283.0
     -
     - +23.3 / +209.9 / +286.3
   * - hold SS / TT / FF (ps)
     - +27.7 / +14.2 / +7.9
     -
     - +28.9 / +16.9 / +8.8
   * - cell area (um2)
     - 8,168.4
     - 8,150 to 8,250 (8,300)
     - 8,153.4
   * - placed cells
     - 54,430
     - 55,000 to 55,900 (56,000)
     - 55,120
   * - cells added by the layout, spares aside; hold cells
     - 6,358; 1,674
     - 6,000 to 6,800 (7,000)
     - 6,028; 1,673
   * - clk_core insertion and skew at SS, own clock report (ps)
     - 310.5, 48.0
     - about 295, about 48 (350, 80)
     - 274.6, 30.5
   * - south chain registers against north (ps)
     - -11.6 to -13.9
     -
     - -10.1 to -12.4
   * - wire from the tile read registers (um, nets)
     - 19,217 (389) + 18,177 (385)
     - 5 to 20% less
     - 13,593 (310) + 18,473 (379), 14% less
   * - wire from the source and weight read registers (um, nets)
     - 7,996 (162) + 13,726 (300)
     - longer
     - 4,734 (160) + 8,183 (268), 41% less
   * - routed wire (um, global route)
     - 529,345
     -
     - 528,803
   * - power at TT (mW); clock tree and gates
     - 43.41; 4.98
     - 42.5 to 43.5 (48.5)
     - 43.38; 4.94
   * - IR drop, assumed grid, VDD / VSS
     - 1.41% (worse rail)
     - 1.6 to 1.8% at the worst offset
     - 1.34% / 1.66%
   * - abutment, views against flat, SS / TT / FF (ps)
     - 1.0 / 0.4 / 0.5
     -
     - 0.7 / 0.4 / 0.5
   * - chain paths of two abutted instances, least setup / hold (ps)
     - 
     -
     - 367.7 (SS) / 119.9 (FF)
   * - leakage at TT and SS, standard cells (mW)
     - 0.026 and 0.257
     -
     - 0.025 and 0.257
   * - SLVT share
     - 0%
     -
     - 0%

The wire figures above sum the routed length of every net driven by a cell in the read-register strips of the macros (a short script on the final databases, not committed then), so they count the nets that repair left on each strip, which differ between the layouts.
That measure was later committed as ``make read-bus-wire`` in a corrected form, which follows each read register's bus (the registers whose D a macro drives) through the buffers and inverters that repair put on it and counts no other cell of the strips.
Run on the same final databases it reads, for the 1.125 GHz grade (run r36, the same DEF as r37) and the derivative:

.. list-table:: Read-bus wire by make read-bus-wire (um, read registers)
   :header-rows: 1

   * - Bus
     - 1.125 GHz grade
     - Derivative
   * - side A tiles
     - 26,849 (256)
     - 18,385 (256), 32% less
   * - side B tiles
     - 25,425 (256)
     - 24,001 (256), 6% less
   * - source
     - 18,615 (160)
     - 13,937 (160), 25% less
   * - weights
     - 18,845 (256)
     - 17,820 (256), 5% less

The tile buses together are 19% shorter and the source and weight buses 15% shorter, against 14% and 41% by the first measure, so the derivative's gain lies mostly in side A and the source, which share the west edge's shorter reach to the logic.
The global-route congestion stayed at the main part's level, with the tightest gcell at 121% in the west pin channel and 1.6% of the die above 100%, and detailed routing left no violation.

After the sign-off, ``make GRADE=square ir-offsets-grade`` ran the IR check at the seven other offsets of a column of eight on this layout, and all passed:

::

    straps 19.28 um north:  drop/VDD 1.2991 %, drop/VSS 1.651 %
    straps 18.56 um north:  drop/VDD 1.2866 %, drop/VSS 1.5796 %
    straps 17.84 um north:  drop/VDD 1.2821 %, drop/VSS 1.5993 %
    straps 17.12 um north:  drop/VDD 1.3523 %, drop/VSS 1.6734 %
    straps 16.40 um north:  drop/VDD 1.3473 %, drop/VSS 1.7474 %
    straps 15.68 um north:  drop/VDD 1.3436 %, drop/VSS 1.7833 %  (at load_slew26879, 143.262 82.62 um)
    straps 14.96 um north:  drop/VDD 1.3319 %, drop/VSS 1.7184 %

``make GRADE=square handoff-grade`` built the derivative's package (12 files and the manifest, cell gpm_refine_square), and ``make GRADE=square synth equiv early check-floorplan``, the derivative's part of ``make ci``, passed in 3 minutes.
No ECO was tried on the derivative, so the masks that a change of release 1.4's size would take in it rest on the plan's estimate.
