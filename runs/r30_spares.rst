Runs r30 to r32: spare cells in the base, and the first metal-only ECO on them
==============================================================================

Run r30 put the reviewed spare plan into the base layout of both grades and tried the ECO's map stage on it.
Run r31 moved two of u_regs' clusters to its read-data registers, rebuilt both bases, and ran the ECO's stages to the final stage.
Run r32 signed off the 1.125 GHz base and ECO of r31 and tried two read-path margins in the fast grade.
The runs that closed both grades are in :doc:`r33_signoff`.

Trial in a separate checkout
----------------------------

Before the plan was fixed, a trial of the placement script (commits e6e6b03 to f5dce86, 14 clusters of 19 cells, 266 spares) went through layout and sign-off of both grades in a checkout of its own.
Both gave SIGNOFF PASS with 30 checks, and no spare moved between the place and final stages (the spare report on every stage's database).
It showed two things that the plan did not foresee.

- The spares move global placement, and with it the tree and repair. The fast grade's SLVT share rose from 19.76% to 22.15% (limit 25%), all of it in repair cells, none in spares.
- The 1.125 GHz grade's FF hold fell from +7.8 to +2.6 ps at sign-off, on job_data[6] into u_intake.

.. list-table:: Trial against release 1.3 (sign-off figures)
   :header-rows: 1

   * - Figure
     - 1.125 GHz, trial
     - 1.125 GHz, 1.3
     - 1.25 GHz, trial
     - 1.25 GHz, 1.3
   * - cell area (um2)
     - 8,190.6
     - 8,151.6
     - 8,183.4
     - 8,155.9
   * - setup SS / TT / FF (ps)
     - +26.0 / +216.7 / +286.5
     - +23.9 / +217.6 / +286.1
     - +19.8 / +170.4 / +224.3
     - +18.3 / +152.0 / +214.1
   * - hold SS / TT / FF (ps)
     - +26.3 / +12.1 / +2.6
     - +25.8 / +13.4 / +7.8
     - +20.2 / +11.4 / +5.9
     - +21.0 / +11.4 / +6.5
   * - power (mW)
     - 43.61
     - 43.61
     - 48.61
     - 48.46

Run r30: the reviewed plan
--------------------------

Commit 37309d3 has 16 clusters of 21 cells.
Both bases routed clean and met timing in the flow's final report (1.125 GHz: +24.6 ps setup at SS, +8.1 ps hold at FF; 1.25 GHz: +12.3 and +5.6 ps).
The map stage then put the ECO on them, and on placement estimates read:

::

    1.25 GHz  worst setup -560.2 ps (s_axi_araddr[11] to u_regs/read_data[0])
      input27767/Y (BUFx2)            69.6
      spare_regs_3_nor2_1/Y (NOR2xp33) 306.5
      spare_regs_1_nand2_1/Y (NAND2xp5) 113.1
      spare_regs_1_nor3_0/Y (NOR3xp33) 313.6
      spare_regs_3_ao22_0/Y (AO22x1)  235.9

The three u_regs clusters stood at the centres of all 580 of its registers, which spread over 77 x 110 um, so they lay 31 to 50 um from the read-data registers and 75 um from one another.
The decode then needed NOR gates of two clusters, and a NOR2xp33 drove 75 um of wire, twice its reach.
The fix was in the base: two of u_regs' four clusters stand at the centres of its read-data registers (commit 261f00b), where a decode or read-data change lands, and the decode takes those two.

Run r31: the ECO's stages
-------------------------

The bases of commit 261f00b routed clean (1.125 GHz: +25.8 ps setup at SS, +9.1 ps hold at FF; 1.25 GHz: +11.0 and +5.7 ps in the flow's final report) and passed the clock report.
Three faults of the ECO stages came out, each fixed before the next run:

- The detailed router was given M5 as its top layer, to keep the ECO on M2 to M5. It then routed anew every net with wire above M5 ("3286 nets have wire above the top routing layer and are routed anew", DRT-9675), and had 18,109 violations after five iterations. The run was stopped. The router now keeps the base's layers, and only the touched nets' global guides stop at M5 (commit b04b543). The 1.125 GHz ECO then routed with 0 violations, and exactly its 39 touched nets differ from the base's DEF (22 changed, 17 new).
- Both grades' ECO makes compared the patched sources' hash in one shared file at once, and the 1.25 GHz one lost it ("mv: cannot stat build/eco/source_inputs.new"). Each make now uses a file of its own.
- The 1.25 GHz ECO closed BUSY and ID but not the present read path through them:

::

    s_axi_araddr[3] to u_regs/read_data[1], SS, clk_cfg at 1,600 ps
      u_regs/_2673_/Y (AO32x1)          28.2  1744.4
      hold33122/Y (BUFx2)               28.1  1772.5
      hold34498/Y (BUFx4)               39.6  1812.1
      spare_regs_read_1_ao22_0/Y (AO22x1) 67.9  1880.0
      slack                                     -67.5

The AO22x1 and the extra load on the old net cost 116 ps against the base (+48.7 ps on clk_cfg at SS), and at 1.125 GHz the same change left +13.9 ps.
No spare in front of that register can be faster than one gate, so the fix is again in the base: the fast grade's layout flow repairs the read address and valid 100 ps inside their port budget (commit 025cf2a in constraints/gpm_refine_1g25_func.sdc), and sign-off still reads the budget itself.

.. list-table:: Runs r30 and r31, flow's final report
   :header-rows: 1

   * - Layout
     - Setup SS (ps)
     - Hold FF (ps)
     - Router violations
     - Note
   * - r30 base, 1.125 GHz
     - +24.6
     - +8.1
     - 0
     - 16 clusters
   * - r30 base, 1.25 GHz
     - +12.3
     - +5.6
     - 0
     - map stage -560.2 ps on estimates
   * - r31 base, 1.125 GHz
     - +25.8
     - +9.1
     - 0
     - 17 clusters
   * - r31 base, 1.25 GHz
     - +11.0
     - +5.7
     - 0
     - rebuilt in r32 with the read margin
   * - r31 ECO, 1.125 GHz
     - +13.9 (clk_cfg), +25.9 (clk_core)
     - +9.1
     - 0
     - 39 nets differ from the base
   * - r31 ECO, 1.25 GHz
     - -67.5 (clk_cfg)
     - +5.7
     - 0
     - 44 nets differ from the base

Run r32: sign-off of the 1.125 GHz grade, and the fast grade's read path
------------------------------------------------------------------------

The 1.125 GHz base of r31 gave SIGNOFF PASS (29 checks, --record).
Its ECO passed equivalence with the synthesized patched RTL (6 of 6 items), slack, electrical, crossings and power, and failed the frozen check on the masks that the plan held:

::

    fail layer/M1: 36 changes: _4013_ (VIA12 new at 110.673 109.467), ...
    fail layer/M6: 19 changes: chain_n_valid_tapped (VIA56 new at 113.484 118.608), ...
    fail layer/M7: 14 changes: eco_busy_slot_held_buffered (VIA67 new at 129.744 111.12), ...

Every via onto a spare's pin puts a shape on M1, and the router took M6 and M7 for 19 of the 39 touched nets, the read address among them, which run there in the base, although their new global guides stopped at M5 ("Layer M6 lies over the highest routing layer", GRT-9700).
Keeping the wires of the nets that only gain a pin cut the changed M6 shapes from 204 to 124 and M7 from 55 to 32, but did not remove them.
The plan now names M1 to M7 and V1 to V6 as the changed masks, and the frozen table holds M8, M9, V7 and V8; the list of changed nets shows that only the touched nets differ.

In the fast grade the flow repaired the read address and valid 100 ps inside their budget, which raised the base's clk_cfg slack at SS from +48.7 to +93.6 ps, but the ECO still missed by 67.8 ps.
Hold repair had put an HB3xp67 on read_data[0]'s input, where the spare AO22x1 ten microns away then loaded it: the HB3xp67 took 93.5 ps and the AO22x1 87.9 ps.
Giving the hold ECO the margin too left the same cells (they come from the tree and global-route stages) and -69.7 ps.
A spare gate that stands off the register and adds a gate and two wires to the present path costs about 160 ps there, against 622 ps of budget for the whole read path.
The fix is a hook in the base: in the fast grade an AO22x1 stands in front of read-data bits 0 to 3 with both A inputs on the present input and both B inputs tied low, so the base is repaired with its delay, and the ECO moves only its B inputs.

Not checked in these runs: sign-off of the r30 and r31 layouts other than the 1.125 GHz base, the own measurements other than the clock report.
