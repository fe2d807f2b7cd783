Run r29: a column that mixes the two grades
===========================================

Both grades of release 1.3 take the same slot, with the same pins and chain budgets, but the 1.25 GHz grade clocks its chain registers about 24 ps later than the 1.125 GHz grade at SS.
A column that mixes them must run at 1.125 GHz, and at each boundary between the grades the chain registers of the two neighbours no longer keep the 0 to 25 ps lead of a column of one grade.
We timed the abutted pair flat in both orders at 888.9 ps, at SS, TT and FF.

How it was timed
----------------

The abutment check now takes the north instance from a second layout (ABUTMENT_NORTH_FINAL and ABUTMENT_NORTH_VIEWS), and ``make mixed-column`` runs it with each of two kept build folders south once.
The north netlist and views are read under the name gpm_refine_north, each half of a boundary net comes from its own instance's SPEF, and each instance is timed alone as well.
The constraints are those of ``make abutment`` (scripts/abutment_func.sdc at 888.9 ps, func mode, 5% derates, 27 and 8 ps of uncertainty).
We ran it on copies of the released layouts of run r28:

.. code-block:: text

   make mixed-column MIXED_LAYOUTS="build/r28/gpm_refine build/r28/gpm_refine_1g25"
   gpm_refine south of gpm_refine_1g25 at 888.9 ps
     SS          353.4      354.4      242.7      242.7        1.0  setup u_north/chain_s_data[1]
     TT          528.0      528.3      157.9      157.9        0.5  setup u_north/chain_s_data[8]
     FF          623.0      623.5      109.0      109.0        0.6  setup u_north/chain_s_data[8]
   abutment_check: PASS
   gpm_refine_1g25 south of gpm_refine at 888.9 ps
     SS          340.8      341.9      243.6      243.6        1.1  setup u_north/chain_s_data[35]
     TT          515.5      515.9      154.6      154.6        0.6  setup u_north/chain_s_data[63]
     FF          608.9      609.5      103.3      103.3        0.7  setup u_north/chain_s_data[62]
   abutment_check: PASS

The columns are setup on the views and flat, hold on the views and flat, and the worst difference between views and flat.
For comparison we ran the one-grade check of each grade at 888.9 ps in the same way.

Results
-------

.. list-table:: Worst of the 66 chain paths between the two instances, flat at 888.9 ps (ps)
   :header-rows: 1

   * - South / north
     - Setup SS / TT / FF
     - Hold SS / TT / FF
     - Views against flat
     - Receiving south register against sending north register, SS
   * - 1.125 / 1.125 GHz
     - 368.1 / 535.1 / 624.3
     - 268.6 / 173.4 / 118.0
     - 1.0 / 0.4 / 0.6
     - -12.0 to -14.1
   * - 1.25 / 1.25 GHz
     - 362.1 / 530.8 / 621.2
     - 265.4 / 171.4 / 116.3
     - 1.1 / 0.5 / 0.6
     - -11.8 to -13.8
   * - 1.125 / 1.25 GHz
     - 354.4 / 528.3 / 623.5
     - 242.7 / 157.9 / 109.0
     - 1.0 / 0.5 / 0.6
     - +10.9 to +12.9
   * - 1.25 / 1.125 GHz
     - 341.9 / 515.9 / 609.5
     - 243.6 / 154.6 / 103.3
     - 1.1 / 0.6 / 0.7
     - -36.4 to -38.8

Against a column of one grade, the chain data lose about 25 ps of hold and the credit about 25 ps of setup at SS with the 1.125 GHz instance south. With the 1.25 GHz instance south, the data lose about 26 ps of setup and the credit about 26 ps of hold.
The tightest figures are 341.9 ps of setup at SS (chain_s_valid) and 103.3 ps of hold at FF (the credit), so the mixed column meets timing with margin at every corner.
Chain-net slews stay under 33 ps at SS, against limits of at least 317 ps.

.. list-table:: Worst slack of each instance, flat in the mixed pair and alone, at 888.9 ps (ps, the same in both orders)
   :header-rows: 1

   * - Instance
     - Setup SS / TT / FF
     - Hold SS / TT / FF
   * - 1.125 GHz
     - 17.4 / 276.2 / 407.7
     - 26.4 / 14.0 / 8.0
   * - 1.25 GHz
     - 100.8 / 309.8 / 418.2
     - 21.2 / 11.6 / 6.6

Each instance reads the same worst slack flat as alone, so the neighbour of the other grade costs nothing inside an instance.
These slacks leave out the block's extra 50 ps between clk_core and clk_cfg and its port budgets, as in the one-grade check.
With the 1.125 GHz layout of this run's skew fix (Run r29: clk_core skew of the 1.125 GHz grade) in place of 1.3's, the chain figures move by 1.5 ps at most and both orders pass again.

The extended check fails on a north instance whose netlist has chain_s_credit renamed (its ports differ from the south one's), on ABUTMENT_NORTH_FINAL given without ABUTMENT_NORTH_VIEWS, and on a north instance with the 1.25 GHz netlist and SPEF but the 1.125 GHz views, where views and flat differ by 29.3 ps at SS against the limit of 10 ps.
For one layout its report equals that of run r28 but for the folder names, and its boundary SPEF is the same file at each corner.

Not checked
-----------

- The shift mode across the boundary, and the extra uncertainty between clk_core and clk_cfg, are not in the pair's constraints.
- The pair's clock pins are ideal and take the edge at the same time. A top that clocks the two instances apart moves the chain figures by that difference.
- Only two instances were timed. A column of eight has no other kind of boundary, so the figures hold for each one.
- Columns that mix release 1.3 with 1.1 or 1.2 were not timed.
