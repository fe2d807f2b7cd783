gpm_refine integration notes
============================

gpm_refine is placed eight times per encoder core, in north-south columns beside the motion-compensation engines, with the north edge of one instance abutting the south edge of the next.
This note lists what the top must provide and what it may assume.
Port behaviour is in :doc:`interface`, the floorplan and clocking in :doc:`plan`, and every pin's layer and rectangle in :doc:`pins` (:doc:`pins_square` for the square derivative).

Every measured figure below names the run that made it, as recorded in runs/.
Run r09 closed the design of release 1.0, and the release run r10 repeated it from a clean checkout with the same figures.
Release 1.1 is a functional ECO on that layout (:doc:`release`). Its outline, pins, pin order, power grid and clock tree are those of 1.0, which the ECO's frozen check shows, so every figure of placement, pins and grid below holds for 1.1 as well. Where 1.1 measured a figure afresh (runs r13 and r14), it is given beside the 1.0 one.
Release 1.2 is a new layout of the 1.1 function with the same outline, ports, pins, pin order and power grid, which the sign-off's frozen check against 1.1's layout and the feed points show (runs r19 and r20). Its own figures are given beside the others, and where a paragraph gives none for 1.2, its clock tree and timing figures differ and are in :doc:`release`.

Placing an instance
-------------------

- Every instance is placed in R0. A flip about the x axis (MX) swaps the north and south edges, and one about the y axis (MY) swaps the west and east edges and moves the reserved M7 tracks off the top's grid.
- The block must be placed at an x that is a multiple of 0.192 um in the top's M7 track grid (see Power and metal). The final outline is 1,188 x 0.192 um wide, so instances side by side at the block's width stay on that grid.
- The instances of a column share one x and follow each other at the die height (142.560 um), so that each north edge abuts the next south edge with no gap.
- The die is 228.096 x 142.560 um (32,517 um2, 1.6:1), frozen with the RTL and derived in :doc:`plan`.
- The 66 chain pins of each of the north and south edges are on M5 at three tracks (0.144 um) apart in a strip of about 9.7 um around the vertical centre line (109.152 to 118.872 um from the west edge, run r09). Each north pin is at the x of its south twin, so the top draws no wire on the chain.
- The instance at the south end of a column has chain_s_valid tied low, and its chain_s_credit is left open. Its chain_s_data[63:0] are ignored while chain_s_valid is low, but must be tied as well (low is the usual choice), so that no input floats.
- The north end of a column connects to the collector, which behaves as a north neighbor (see Result chain).

Power and metal
---------------

- The block uses M1 to M7. Its supply pins are narrow vertical M7 straps (VDD and VSS), and M8 and M9 belong to the top, which brings power down from them.
- The straps are 0.032 um wide, one of each rail every 5.76 um, with VSS and VDD 0.192 um apart (the first pair at 2.176 and 2.368 um from the west edge), and run the core height from 2.151 to 140.409 um (39 of each rail, run r09).
- Every third M7 track over the block carries no block metal, for buses that cross the column. The free tracks are those at 0.016 um + n x 0.192 um from the block's west edge (M7 pitch 0.064 um).
- The top may route over the block only on those reserved M7 tracks. The abstract obstructs M1 to M6 over the whole block and M7 everywhere else, and leaves around each signal pin a notch of four tracks and one spacing on the pin's layer and on the layers above and below, for access from the edge. An instance half a track off the top's M4 and M6 grid, as every other instance of a column is, routed in a trial top with every pin reached and no violation.
- The block's static IR drop is computed with feed points where the top's M8 straps cross the block's M7 supply pins. We assume an M8 strap of each rail every 20 um, VDD at 10 + 20n um and VSS at 20 + 20n um above the block's south edge (scripts/feed_points.py writes the points into the sign-off configuration), which gives 273 feed points a rail (run r09).
- The block keeps its drop within 2% of the supply on each rail and uses 1.34% on VDD and 1.60% on VSS (run r09), 1.33% and 1.58% in release 1.1 (run r14), and 1.42% on the worse rail in release 1.2 (run r19). The top's own drop adds to that, so the top must budget its share of the supply against what the block uses.
- The SRAM macros are assumed to draw 1.4 mW (256x128) and 1.1 mW (64x256) each. The block draws 50.3 mW at TT on the workload (run r09), 50.5 mW in release 1.1 (run r14) and 43.3 mW in release 1.2 (run r19). The 1.2 figure rests on the SRAM views, which charge every clock edge and nothing for an access, and 1.2 gates each macro's clock with its chip enable (:doc:`release`).

Note that the die height of 142.560 um is not a multiple of the 20 um strap pitch.
A top grid at a fixed pitch therefore crosses the instances of a column at eight offsets 2.56 um apart.
``make ir-offsets`` computes the drop at the other seven (run r11): the worst instance drops 1.62%, on VDD with the straps 10.24 um north of the assumed grid and on VSS at 15.36 um, against 1.60% at the assumed grid.
A strap pitch that divides 142.560 um (17.82 um, for example) would give every instance the same offset.

Clocks
------

- clk_core runs at 1.125 GHz (888.9 ps) in functional mode, or at 1.25 GHz (800 ps) in the fast grade, and at 200 MHz in scan shift. Each grade has its own hand-off package (build/handoff/gpm_refine and build/handoff/gpm_refine_1g25), and the two drop into the same slot.
- clk_cfg is clk_core's source divided by two at the top (562.5 MHz, or 625 MHz in the fast grade), and 200 MHz in scan shift. There are no asynchronous clocks.
- The top must deliver the rising edge of clk_cfg within 50 ps of that of clk_core at the block's pins, at every corner and in both modes. The block's paths between the two clocks are timed single-cycle with 50 ps of extra setup and hold uncertainty for this window, and carry no synchronizer. A divider flop at the top gives about 40 ps of clock-to-output at FF (an estimate of the design review), so the top must balance its own clk_core branch against it.
- In a zero-delay simulation of the top, clk_cfg must rise in the same time step as clk_core and before any register of that edge updates, as it does when both come from one process. A divider flop that is clocked by clk_core's source raises clk_cfg after the clk_core registers have taken their new values, and a read of STATUS, RECORDS or ERRORS then returns the value one clk_core cycle later than :doc:`interface` states. The block's testbench makes both clocks in one process.
- Both clocks enter on the west edge. The block's internal insertion delay of clk_core is at most 350 ps at SS, and the same at every instance, so that every column position times alike. The own clock report measures 298.0 ps at SS without derates, with 48.1 ps of skew (run r09, and the same in release 1.1, run r14), and 307.5 ps with 43.0 ps in release 1.2 (run r19). In release 1.3 (run r28) it is 320.0 ps with 66.0 ps of skew at 1.125 GHz and 335.2 ps with 49.5 ps at 1.25 GHz, so a top that takes either grade must balance to that grade's views.

For the top's balancing, the clock arrival at the block's registers from an ideal edge at the pin is as below (final stage report of run r09, midway between early and late, so without derates).
clk_cfg is balanced to clk_core's mean arrival, within 6 ps at every corner.

.. list-table:: Clock arrival at the registers (ps, run r09)
   :header-rows: 1

   * - Clock
     - Corner
     - Earliest
     - Mean
     - Latest
   * - clk_core
     - SS
     - 252.9
     - 270.2
     - 300.1
   * - clk_core
     - TT
     - 192.3
     - 205.5
     - 227.1
   * - clk_core
     - FF
     - 156.3
     - 169.1
     - 185.6
   * - clk_cfg
     - SS
     - 265.2
     - 276.2
     - 280.4
   * - clk_cfg
     - TT
     - 199.1
     - 207.5
     - 210.3
   * - clk_cfg
     - FF
     - 160.4
     - 167.5
     - 170.2

Resets
------

- rst_core_n and rst_cfg_n are synchronous and active low. Each is registered at the block's pin.
- rst_core_n must stay low for at least 16 clk_core cycles and rst_cfg_n for at least 8 clk_cfg cycles.
- Every instance of a column, the job-stream senders of those instances and the collector at the column's north end must share one rst_core_n. The top may pipeline it along the column, but the releases at two neighbors (and at the top instance and the collector) must lie within 16 clk_core cycles of each other. The first credit grant comes late enough that no credit is granted to a sender that is still in reset (:doc:`interface`, Credits).
- Each job-stream sender takes its instance's rst_core_n with no pipeline stage between them.
- The first job beat after a core reset must be a descriptor.
- After power-up or a scan test, rst_core_n must be asserted no later than rst_cfg_n is released. Otherwise a core in an unknown state can send records that the counters of release 1.1 (RECORDS, ERRORS) count and keep through the core reset.
- The SRAM contents are undefined after a scan test, as after power-up, because scan_en opens the macros' clock gates (release 1.2) while the shift drives their inputs.

Result chain
------------

- chain_s_valid, chain_s_data[63:0] and chain_s_credit are on the south edge, and chain_n_valid, chain_n_data[63:0] and chain_n_credit on the north edge, all on M5, so abutted instances connect straight across the shared edge.
- Every chain signal is registered at both edges. The input and output budgets to the abutted neighbor are 311 ps each, counted from the mean clock arrival at the block's registers.
- The south chain registers are clocked no later than the north ones and at most 25 ps earlier. They lead by 10.3 to 11.8 ps (run r09).
- The collector at the north end must behave as a north neighbor: it grants its first credit no earlier than the block does after the same release (:doc:`interface`, Credits), grants at most eight credits, holds its credit output low while it is in reset, and returns one credit for each record that it takes.

Job stream, registers and scan
------------------------------

- The job stream (job_valid, job_ready, job_data[127:0], job_last) is on the west edge, with 356 ps input and output budgets on clk_core.
- The scan ports (scan_en, scan_in[7:0], scan_out[7:0]) are on the west edge with the same budget. Chain 0 is on clk_cfg and chains 1 to 7 on clk_core. scan_en must be held low in functional mode.
- The AXI4-Lite slave and rst_cfg_n are on the east edge. Because the fabric is far away, the top may use 978 ps of the 1,777.8 ps clk_cfg period outside the block.

Timing views
------------

We hand over one Liberty view per corner (gpm_refine_ss.lib, gpm_refine_tt.lib and gpm_refine_ff.lib), written from the functional constraints with the block's derates set, together with the abstract, the netlist and the SPEF.
The clock-to-output arcs and the clock tree latencies in the views are nominal.
The setup and hold arcs at the inputs already carry the block's own variation: a late data path from the pin against an early capture clock for setup, and the reverse for hold.

The top therefore applies its 5% derates (0.95 early, 1.05 late, on cell and net delays) to the gpm_refine cells as to any other cell, and leaves their check arcs alone (no -cell_check derate on gpm_refine).
The 10% of the typical-only SRAM views does not apply to gpm_refine: no path from a port reaches an SRAM macro.
The clock uncertainty (27 ps for setup and 8 ps for hold) stays at the top.
The views carry no common clock path, so the top gets no pessimism removal inside the block; two abutted instances share only the top's clock net, which loses nothing.

Each input pin's capacitance stands for the whole wire behind it, and the check arcs include that wire's delay, so the top adds only its own wiring to the pins (none on the abutted chain nets).

The views leave out:

- the shift mode, which the top times on the netlist, the SPEF and the shift SDC of the package;
- the paths inside the block, the paths between clk_core and clk_cfg among them;
- the drivers of the functional SDC, because the top times its own drivers into the block's pins;
- coupling between nets, which the views took to ground, as read_spef does by default.

make abutment times two abutted instances on the views and flat with both netlists and SPEF, with these derates and uncertainties in both (scripts/abutment_func.sdc, func mode).
The flat timing joins the two halves of each net between the instances into one net, because read_spef -path alone leaves the receiving half unjoined and drops its wire delay.
It fails where views and flat differ by more than 10 ps, and where a chain-net slew is over the limit of its receiving pins (the last slew index of the view's and the cells' tables, and the input's max_transition in the SS view).
It also reports the worst setup and hold slack over every path of the flat pair, next to one instance timed alone from the same netlist, SPEF and constraints, and fails on a negative flat slack.
The full table goes to build/own_checks/abutment/abutment_report.txt.

.. list-table:: Abutted chain paths
   :header-rows: 1

   * - Figure
     - r06
     - r09
   * - views against flat, worst difference, SS / TT / FF
     - 4.0 / 3.1 / 3.1 ps
     - 0.7 / 0.5 / 0.5 ps
   * - tightest flat hold slack at FF
     - 112.7 ps
     - 99.4 ps on chain_data[51]
   * - worst chain-net slew, SS / TT / FF (flat, at the receiving pin)
     - 298.6 / 188.2 / 130.9 ps on chain_data[37]
     - 21.6 / 14.3 / 10.7 ps
   * - worst slew at a receiving register's D pin, SS (flat)
     - 245.0 ps
     - 60.9 ps
   * - least slew limit of a chain net (receiving pin at SS)
     - 296.0 ps (max_transition of chain_s_data[37])
     - 319.2 ps

In r06 the chain outputs were driven by hold cells that repair had put in place of the port buffers, and the south chain registers sat next to the FIFO, up to 108 um from their pins, so the chain nets came close to the end of the Liberty tables.
Since r08 the chain registers sit in strips at the pins, and every port has a buffer beside its pin (BUFx2 at an input, BUFx4 at an output) that repair leaves as it is.
The r06 column was measured on a copy of the r06 layout with the abutment check as it now stands.

.. list-table:: Worst slack of the flat pair and of one instance alone, 1.0 layout (ps)
   :header-rows: 1

   * - Corner
     - Setup, pair
     - Setup, alone
     - Hold, pair
     - Hold, alone
   * - SS
     - 18.2
     - 18.2
     - 46.3
     - 46.3
   * - TT
     - 276.8
     - 276.8
     - 29.7
     - 29.7
   * - FF
     - 409.7
     - 409.7
     - 19.9
     - 19.9

The pair and the single instance read the same worst slack at every corner. The pair's clock ports are ideal, so no path inside an instance changes, and the chain paths between the two keep more slack (99.4 ps of hold at FF).
The worst hold is a scan input (SI) of a register in u_pred_b0, which func mode still checks.
These slacks leave out the block's extra uncertainty between clk_core and clk_cfg and its port budgets, so they are not the sign-off figures.

Columns that mix grades
-----------------------

A column may hold instances of both grades of release 1.4.1 in any order, and then runs at 1.125 GHz.
In 1.4.1 the fast grade clocks its chain registers about 24 ps after the 1.125 GHz grade at SS (insertion 334.6 against 310.5 ps), as in 1.3, so at a boundary between the grades every chain path that the later instance captures, chain data going north or credit going south, has up to 24 ps less hold than in a column of one grade, and every path that it launches up to 24 ps less setup.
``make mixed-column``, part of ``make signoff``, times the two grades' ECO layouts abutted flat in both orders at 888.9 ps with the constraints of ``make abutment``.
In the release run r37 every chain path kept at least 341.5 ps of setup and 102.7 ps of hold, views and flat agreed within 1.1 ps, and each instance read the same worst slack as alone, so the mixed column is allowed at 1.125 GHz.
A top that clocks two neighbours apart moves the chain slacks below by that difference.

.. list-table:: Worst chain path between two abutted ECO layouts of release 1.4.1, flat at 888.9 ps (ps, run r37)
   :header-rows: 1

   * - South / north
     - Setup SS / TT / FF
     - Hold SS / TT / FF
   * - 1.125 / 1.25 GHz
     - 354.7 / 527.8 / 622.6
     - 242.7 / 157.1 / 107.3
   * - 1.25 / 1.125 GHz
     - 342.5 / 515.8 / 609.2
     - 243.3 / 154.2 / 102.7

Release 1.4's grades clocked their chain registers within about 1 ps of each other, and its mixed column kept at least 368.1 ps of setup and 118.4 ps of hold (run r34); release 1.3's differed by about 24 ps, and kept at least 341.9 ps and 103.3 ps (run r29).
Columns that mix release 1.4.1 with earlier releases were not timed.

Square derivative
-----------------

gpm_refine_square is the same block, with release 1.4's ECO function (STATUS.BUSY, ID 0x47504D03) at 1.125 GHz, in a 1:1 outline for encoder cores whose columns are 181 um wide.
Its ports, their behaviour and its timing budgets are the 1.125 GHz grade's, and everything above holds for it except what this section says.
Its figures come from run r38 (:doc:`release`, Release 1.5).

- The die is 179.712 x 179.280 um (32,219 um2), 936 groups of three M7 tracks wide, so it too must be placed at an x that is a multiple of 0.192 um.
- Its instances form columns of their own, eight to a column at a pitch of 179.280 um, north edge to south edge with no gap, in R0.
- The chain pins are on M5 from 84.960 to 94.680 um from the west edge, each north pin at the x of its south twin. Two derivatives abutted flat keep at least 367.7 ps of setup and 119.9 ps of hold on every chain path, and views and flat agree within 0.7 ps (``make abutment``, run r38).
- The side pins lie in a band on each corridor, from 88.384 to 128.064 um above the south edge on the west and from 88.512 to 127.936 um on the east. clk_core is at 91.152 um. The job data and scan pairs are on M6, the west control pins on M4, and on the east the AXI handshakes, both addresses and rst_cfg_n on M4 (35 pins) and the rest on M6. doc/pins_square.rst lists every pin (``make pin-table`` on the derivative's abstract).
- The supply pins are 31 M7 straps of each rail, VSS and VDD 0.192 um apart (the first pair at 2.176 and 2.368 um), from 2.151 to 177.129 um.
- clk_core's insertion at SS is 274.6 ps without derates and its skew 30.5 ps (run r38), against 310.5 ps in the 1.125 GHz grade's release 1.4.1, so a top that holds both parts must balance each to its own views.

The derivative cannot share a column with the 1.6:1 part.
The 1.6:1 part is 228.096 um wide and does not fit a 181 um column, and in a wider column the chains do not meet: with the west edges aligned the derivative's chain pins lie 24.192 um west of the 1.6:1 part's (109.152 to 118.872 um), and with the centre lines aligned the M5 straps stand elsewhere against the centre line, so that 38 of the 66 chain pins land at another x (from both pin tables).
Its die height of 179.280 um also differs from 142.560 um, so the top's strap grid meets the two parts at different offsets.

The top's M8 straps every 20 um meet the instances of a column of eight derivatives 0.72 um further south each time, at 0, 19.28, 18.56, 17.84, 17.12, 16.40, 15.68 and 14.96 um north of the assumed grid.
With the assumed grid (279 VDD and 248 VSS feed points) the drop is 1.34% on VDD and 1.66% on VSS (run r38), and ``make ir-offsets`` computes the drop at the other seven on the same layout: every offset stays within 2%, the worst 1.78% on VSS with the straps 15.68 um north of the assumed grid, and 1.35% on VDD at 17.12 um.
VSS has fewer feed points than in the 1.6:1 part (248 against 273) and unfed ends of 17.85 um at the south edge and 17.13 um at the north edge, which makes it the worse rail.

The derivative's package in build/handoff/gpm_refine_square holds the same parts as a grade's (release run r39).
Its cell is gpm_refine_square in every view (the GDS top structure, the LEF macro, the Liberty cell and library, the netlist's top module, the SPEF design and the SDC's current_design), and its files take that name, so a top can hold it beside either grade.
Inside the flow the top stays gpm_refine, so the sign-off reports, the build folder and the abutment report in the package name gpm_refine.
The first line of the manifest gives the cell name and the name it was renamed from.

Wide derivative
---------------

gpm_refine_wide is the same block, with release 1.4's ECO function (STATUS.BUSY, ID 0x47504D03) at 1.125 GHz, that holds each side's prediction tiles in one 256x256 SRAM macro instead of two 256x128 macros.
It takes the slot of the two grades: the same outline (228.096 x 142.560 um), ports, pin shapes, pin order, supply straps and grid, which its sign-off's drop-in check holds to 1.1's frame.
Everything above holds for it except what this section says, and its figures come from run r42 (:doc:`release`, Release 1.6) where a line names no other run.

- It may share a column with either grade, in any order, at 1.125 GHz (888.9 ps), and every instance keeps the column pitch of 142.560 um. ``make signoff`` times it abutted to each grade's ECO layout in both orders. On every chain path the views agree with flat timing within 1.1 ps, with at least 343.6 ps of setup at SS and 103.6 ps of hold at FF (wide south of the 1.125 GHz grade). Two derivatives abutted keep at least 361.1 ps of setup and 117.3 ps of hold.
- A top times each instance on its own views. In release 1.6.1 the derivative's clock insertion at SS is 334.4 ps at its latest register, and its four SRAM clock pins come 31 to 43 ps ahead of the mean arrival at its registers (316.9 ps; the earliest, u_pred_b's, at 273.6 ps). Its skew with the SRAM clock pins is 60.8 ps, within the 80 ps of the specification, and no pin of its clock trees passes 47.2 ps of slew at SS (clock report on sign-off's extraction, run r47).
- It has four SRAM macros: two fakeram7_256x256 and the two fakeram7_64x256 corner macros. The GDS holds them as empty cells, as it holds the grades' six.
- The block draws 38.7 mW at TT on the workload (7.8 mW of it the assumed macro power, 2 x 2.8 + 2 x 1.1), about 55 mA from each of VDD and VSS at 0.7 V, against 43.4 mW in the 1.125 GHz grade. The difference rests on the kit's SRAM views, which charge a 256x256 access as a 256x128 one, so a top should budget the grade's figure for this slot.
- Its IR drop at the assumed grid is 1.02% on VDD and 0.98% on VSS (run r42), and ``make ir-offsets`` gives the drop at the seven other offsets of a column, which are the grades' (2.56 to 17.92 um): every offset stays within 2%, the worst 1.22% on VSS with the straps 17.92 um north of the assumed grid. ``make ir-margin`` repeats the eight with 5.0 mW on each 256x256 macro, the grades' current per side, and the worst is then 1.25% (VDD, 7.68 um, run r42).
- Its hand-off package in build/handoff/gpm_refine_wide names the cell gpm_refine_wide in every view, as the square derivative's does, so a top can hold it beside either grade in one column.

Hand-off package
----------------

``make handoff`` builds the packages of release 1.5, one from each grade's ECO layout of release 1.4.1 and one from the square derivative's layout, from a clean checkout into build/handoff/gpm_refine, build/handoff/gpm_refine_1g25 and build/handoff/gpm_refine_square, running the bases, the ECOs, the views and the abutment check first (release run r39). Earlier releases' packages are built from their tags.
It stops if the abutment check fails.
The SDC of each mode is written afresh with write_sdc from the final database, its SPEF and the mode's constraints, because the constraints in the repository source a Tcl file of the sign-off install, which the top lacks.
Its port budgets count from the register whose clock arrival is nearest the mean at all three corners (a -reference_pin inside the block), where sign-off chooses one for each corner.
``make handoff HANDOFF_FROM=DIR`` packs the final/ and views/ of a kept build folder instead, without running the layout.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Make target
   * - gpm_refine.gds
     - merged layout, standard cells from the kit's GDS, the six SRAM macros as empty cells
     - final
   * - gpm_refine.lef
     - abstract with the pins and the M7 supply straps, M1 to M6 obstructed over the whole block and M7 but for the reserved tracks
     - views
   * - gpm_refine.v
     - gate-level netlist without fill, decap and tap cells
     - views
   * - gpm_refine_ss.lib, gpm_refine_tt.lib, gpm_refine_ff.lib
     - timing views, one for each corner
     - views
   * - gpm_refine_ss.spef, gpm_refine_tt.spef, gpm_refine_ff.spef
     - parasitics of the final layout (one set of extraction rules, so the three hold the same values)
     - final
   * - gpm_refine_func.sdc, gpm_refine_shift.sdc
     - the constraints of the two modes as signed off, standing alone
     - handoff-sdc
   * - abutment_report.txt
     - every chain path at SS, TT and FF: slacks on views and flat, their difference, slews and limits, and the verdict
     - abutment
   * - MANIFEST.tsv
     - each file with its sha256, the commit (-dirty for a changed tree) and its make target
     - handoff

What rests on estimates
-----------------------

- The SRAM macros have typical-only timing and power views. Paths through the macros, the power and the IR drop rest on them, and the macros take 10% derates instead of 5%.
- The kit has no layout of the SRAM macros, so DRC and LVS treat them as black boxes by their LEF, and the GDS holds them as empty cells.
- The IR drop rests on the assumed macro power and on the M8 strap pitch and offset above.

Known weaknesses
----------------

- The hold slack at FF is 18.1 ps in 1.0 and 1.1 (runs r09 and r14), on the address of u_pred_a0 against the SRAM's 50 ps hold requirement, and 8.9 ps in 1.2 (run r19), on a scan shift link, since the hold margins of 1.2 no longer add the 15 and 20 ps that sign-off does not ask for. Two abutted instances timed flat read the same worst hold as one instance alone at every corner (the table of the flat pair above, and :doc:`release` for 1.1); a top whose own clock network skews the instances must time that itself.
- The chain ports' Liberty arcs of 1.2 differ from 1.1's by up to 96 ps (:doc:`release`, Drop-in), although both meet the 311 ps chain budgets.
- Three mutants survive because they change no output in any reachable state (:doc:`verification`). The mutant bars pass with them.
- The SRAM views are typical-only, so the figures listed under What rests on estimates are estimates.
