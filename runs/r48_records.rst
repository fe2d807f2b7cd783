Run r48: release 1.6.1's layouts read again
===========================================

Run r48 builds no layout. It reads the six layouts and sign-off folders of the release run r47 again, in a clone of commit eefda5c whose build folder is r47's (the Makefile and pin table script of commits 6100ef1 and 67d9103 were copied into it for the last two steps), to give the integration notes the figures of release 1.6.1 and to close two records that release 1.6.1 left open.
Every step exited 0 unless this record says otherwise.

Sign-off record of the 1.25 GHz grade
-------------------------------------

``make GRADE=1g25 ECO=0 signoff-grade SIGNOFF_FLAGS=--record`` and the same with ``ECO=1`` ran side by side on 7 threads each.
Both gave SIGNOFF PASS with 29 checks (the record check does not apply to a run that writes the record), and every own measurement passed.
Every figure of both reports equals run r47's, so runs/signoff.csv now holds release 1.6.1's rows for the grade in place of run r44's (commit 69d9efe):

.. list-table:: runs/signoff.csv, 1.25 GHz grade
   :header-rows: 1

   * - Figure
     - r44 (before)
     - r48, base / ECO
   * - cell_area_um2
     - 8,342.63
     - 8,362.49 / 8,362.49
   * - power_mw
     - 48.6446 / 48.6474
     - 48.6727 / 48.6747
   * - cu_energy_nj
     - 89.1558 / 89.161
     - 89.2074 / 89.2109
   * - wire_length_um
     - 435,824 / 437,440
     - 436,130 / 437,746

Setup slack (+9.0 ps at SS), hold slack (+5.8 ps at FF) and the other rows are unchanged.
The first attempt started both runs at once, and the base's stage stamps collided with the ECO's (``mv: cannot stat .../place/inputs.sha.new``), so the base was started again once the ECO run had passed its stamps. No stage was rebuilt in either.
runs/signoff.csv also holds 13 rows under the name gpm_refine-eco, which no configuration uses any more; the record check reads the rows of its own configuration.

Clock arrival by corner
-----------------------

The clock report now gives the earliest, mean and latest clock arrival at SS, TT and FF (commit eefda5c), read on sign-off's extraction from an ideal edge at the pin without derates.
``make clock-report`` on r47's sign-off folders of the 1.125 GHz ECO, the square derivative and the wide derivative, and the own measurements of the record runs above for the 1.25 GHz grade, passed. The wide derivative's rows:

::

    arrival by corner (ps, late rising edge, no derates)
      clk_core         ss  9106 pins  earliest  302.8  mean  316.9  latest  334.4
      SRAM clock pins  ss     4 pins  earliest  273.6  mean  279.6  latest  285.7
      clk_cfg          ss   591 pins  earliest  320.5  mean  324.4  latest  326.2
      clk_core         ff  9106 pins  earliest  186.9  mean  196.6  latest  207.6

The SS latest equals the report's insertion line (334.4 ps) in every configuration.
A copy of the script whose pattern matches no line of the arrival report failed with nine lines and exit 1.
The integration notes give all four configurations' tables.

IR margin of the wide derivative
--------------------------------

``make GRADE=wide ir-margin`` ran in the working checkout on a final DEF equal to r47's (sha256 6cde81da...), with 5.0 mW on each 256x256 macro at the assumed grid and the seven other offsets.
Every offset stayed within 2%. The worst was 1.2520% on VDD with the straps 7.68 um north of the assumed grid, at u_pred_b's macro, against 1.25% on r42's layout. The run took 12.5 minutes.

Pin tables and the renamed package
----------------------------------

``make pin-table`` failed on every abstract of release 1.6.1: the closed abstract obstructs M1 over the whole block, and the script took that obstruction for a macro beside each of the 16 M4 corridor pins.
It now reads the macros from the drawn abstract of the views stage (commit 6100ef1). On r47's abstracts the tables of the 1.125 GHz ECO and the square derivative equal run r39's but for the run's name, and those of the 1.25 GHz ECO and the wide derivative equal the 1.125 GHz grade's.
The script alone on the delivered abstract now fails with "no macro in the M1 obstructions".

``make handoff GRADES=1g25 DERIVATIVES= HANDOFF_FROM=build/eco/gpm_refine_1g25 HANDOFF_CELL=gpm_refine_1g25`` (commit 67d9103), into a folder of its own, ran the abutment check (PASS) and wrote 12 files and the manifest, named gpm_refine_1g25 in the GDS, LEF, Liberty, netlist, SPEF and SDC.

The two extractions
-------------------

The flow's extraction reads 2.1 to 3.7 ps less clock-tree slew than sign-off's at the worst pin of each delivered configuration (README, open items).
On the net that feeds the 1.25 GHz ECO's worst pin (clknet_2_0_0_clk_core_tree30784, 9 pins, into u_source's SRAM clock gate) the two SPEFs give:

.. list-table:: clknet_2_0_0_clk_core_tree30784, 1.25 GHz ECO
   :header-rows: 1

   * - SPEF
     - Total capacitance
     - Coupling
     - Resistance, sum of the segments
   * - flow, final stage
     - 17.64 fF
     - 1.71 fF
     - 2,737 ohm
   * - sign-off's extraction (OpenROAD 26Q2)
     - 18.68 fF
     - 2.50 fF
     - 2,770 ohm

The layout tool, reading the final DEF with the kit's LEFs as sign-off does and extracting with the same rules file, gives 17.64 fF and 1.71 fF again, with or without a process corner defined, so the difference lies in the two extractors and not in the database that the flow extracts from.
The flow's SPEF, the hand-off views and the flow's repairs keep the layout tool's extraction; the clock report reads sign-off's.

Not run
-------

No layout, ECO, mixed column, IR offset or release run was repeated, and no hand-off package of r47 was rewritten. The commits of this run change no stage of the layout flow and no sign-off input.
