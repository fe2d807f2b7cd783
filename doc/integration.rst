gpm_refine integration notes
============================

gpm_refine is placed eight times per encoder core, in north-south columns beside the motion-compensation engines, with the north edge of one instance abutting the south edge of the next.
This note lists what the top must provide and what it may assume.
Port behaviour is in :doc:`interface`, the floorplan and clocking in :doc:`plan`, and every pin's layer and rectangle in :doc:`pins` (:doc:`pins_square` for the square derivative).

These notes describe release 1.6.1 (commit b4eda22, tag v1.6.1) and its four hand-off packages: the ECO layouts of the 1.125 GHz grade and of the 1.25 GHz grade, the square derivative gpm_refine_square and the wide derivative gpm_refine_wide.
Every measured figure names the run that made it, as recorded in runs/.
Where a line names no run, its figure comes from the release run r47, which built all six configurations from a clean clone of b4eda22 and signed them off with the release bars.
Run r48 read r47's layouts and sign-off extraction again: the clock report's arrival by corner, and ``make ir-margin`` on the wide derivative.
The figures of earlier releases are in :doc:`release`.

Placing an instance
-------------------

- Every instance is placed in R0. A flip about the x axis (MX) swaps the north and south edges, and one about the y axis (MY) swaps the west and east edges and moves the reserved M7 tracks off the top's grid.
- The block must be placed at an x that is a multiple of 0.192 um in the top's M7 track grid (see Power and metal). The outline is 1,188 x 0.192 um wide, so instances side by side at the block's width stay on that grid.
- The instances of a column share one x and follow each other at the die height (142.560 um), so that each north edge abuts the next south edge with no gap.
- The die is 228.096 x 142.560 um (32,517 um2, 1.6:1), frozen with the RTL and derived in :doc:`plan`. The two grades and the wide derivative share this outline and every pin, which the frozen check of their sign-off holds to release 1.1's layout (each ECO to its base).
- The 66 chain pins of each of the north and south edges are on M5 at least three tracks (0.144 um) apart in a strip of about 9.7 um around the vertical centre line (109.152 to 118.872 um from the west edge, :doc:`pins`). Each north pin is at the x of its south twin, so the top draws no wire on the chain.
- The instance at the south end of a column has chain_s_valid tied low, and its chain_s_credit is left open. Its chain_s_data[63:0] are ignored while chain_s_valid is low, but must be tied as well (low is the usual choice), so that no input floats.
- The north end of a column connects to the collector, which behaves as a north neighbor (see Result chain).

Power and metal
---------------

- The block uses M1 to M7. Its supply pins are narrow vertical M7 straps (VDD and VSS), and M8 and M9 belong to the top, which brings power down from them.
- The straps are 0.032 um wide, one of each rail every 5.76 um, with VSS and VDD 0.192 um apart (the first pair at 2.176 and 2.368 um from the west edge), and run the core height from 2.151 to 140.409 um (39 of each rail).
- Every third M7 track over the block carries no block metal, for buses that cross the column. The free tracks are those at 0.016 um + n x 0.192 um from the block's west edge (M7 pitch 0.064 um).
- The top may route over the block only on those reserved M7 tracks. The abstract obstructs M1 to M6 over the whole block and M7 everywhere else, and leaves around each signal pin a notch of four tracks and one spacing on the pin's layer and on the layers above and below, for access from the edge. An instance half a track off the top's M4 and M6 grid, as every other instance of a column is, routed in a trial top with every pin reached and no violation (``make abstract-trial``, one instance, on each configuration's abstract, runs r45 and r47).
- The block's static IR drop is computed with feed points where the top's M8 straps cross the block's M7 supply pins. We assume an M8 strap of each rail every 20 um, VDD at 10 + 20n um and VSS at 20 + 20n um above the block's south edge (scripts/feed_points.py writes the points into the sign-off configuration), which gives 273 feed points a rail.
- The block keeps its drop within 2% of the supply on each rail. The top's own drop adds to it, so the top must budget its share of the supply against what the block uses.
- The IR analysis adds an assumed power to each SRAM macro's power from its view: 1.4 mW a 256x128 macro and 1.1 mW a 64x256 macro (1.56 and 1.22 mW in the 1.25 GHz grade), and 2.8 mW a 256x256 macro. The power figures rest on the kit's SRAM views, which are typical-only and charge every clock edge and nothing for an access; each macro's clock is gated with its chip enable (:doc:`release`).

.. list-table:: Power at TT on the workload and static IR drop at the assumed grid (sign-off, run r47)
   :header-rows: 1

   * - Configuration
     - Power, supply current at 0.7 V
     - Drop on VDD
     - Drop on VSS
     - Worst of the seven other offsets (make ir-offsets)
   * - 1.125 GHz grade, ECO
     - 43.36 mW, 62 mA
     - 1.20%
     - 1.54%
     - 1.55%, VDD, straps 10.24 um north
   * - 1.25 GHz grade, ECO
     - 48.67 mW, 70 mA
     - 1.58%
     - 1.61%
     - 1.81%, VDD, 7.68 um
   * - square derivative
     - 43.32 mW, 62 mA
     - 1.42%
     - 1.81%
     - 1.91%, VSS, 16.40 um
   * - wide derivative
     - 38.58 mW, 55 mA
     - 0.93%
     - 1.06%
     - 1.14%, VDD, 12.80 um

The die height of 142.560 um is not a multiple of the 20 um strap pitch.
A top grid at a fixed pitch therefore crosses the instances of a column at eight offsets 2.56 um apart, and ``make ir-offsets`` computes the drop at the other seven on the same layout (the last column above).
A strap pitch that divides 142.560 um (17.82 um, for example) would give every instance the same offset.

Clocks
------

- clk_core runs at 1.125 GHz (888.9 ps) in functional mode, or at 1.25 GHz (800 ps) in the fast grade, and at 200 MHz in scan shift. Each grade has its own hand-off package (build/handoff/gpm_refine and build/handoff/gpm_refine_1g25), and the two drop into the same slot.
- clk_cfg is clk_core's source divided by two at the top (562.5 MHz, or 625 MHz in the fast grade), and 200 MHz in scan shift. There are no asynchronous clocks.
- The top must deliver the rising edge of clk_cfg within 50 ps of that of clk_core at the block's pins, at every corner and in both modes. The block's paths between the two clocks are timed single-cycle with 50 ps of extra setup and hold uncertainty for this window, and carry no synchronizer. A divider flop at the top gives about 40 ps of clock-to-output at FF (an estimate of the design review), so the top must balance its own clk_core branch against it.
- In a zero-delay simulation of the top, clk_cfg must rise in the same time step as clk_core and before any register of that edge updates, as it does when both come from one process. A divider flop that is clocked by clk_core's source raises clk_cfg after the clk_core registers have taken their new values, and a read of STATUS, RECORDS or ERRORS then returns the value one clk_core cycle later than :doc:`interface` states. The block's testbench makes both clocks in one process.
- Both clocks enter on the west edge. The block's internal insertion delay of clk_core is at most 350 ps at SS and its skew at most 80 ps, the same at every instance of one configuration, so that every column position times alike. The configurations differ, so a top that holds more than one must balance each instance to its own views.

.. list-table:: clk_core insertion and skew at SS, from an ideal edge at the pin, without derates, on sign-off's extraction (make clock-report, run r47)
   :header-rows: 1

   * - Configuration
     - Insertion, latest register
     - Mean
     - Skew, SRAM clock pins included
     - Worst clock-tree slew at SS (limit 60 ps)
   * - 1.125 GHz grade, ECO
     - 310.5 ps
     - 287.4 ps
     - 43.7 ps
     - 51.9 ps, u_pred_a0's SRAM clock gate
   * - 1.25 GHz grade, ECO
     - 311.3 ps
     - 288.1 ps
     - 42.5 ps
     - 58.3 ps, u_source's SRAM clock gate
   * - square derivative
     - 300.4 ps
     - 276.2 ps
     - 45.5 ps
     - 52.5 ps, u_pred_b0's SRAM clock gate
   * - wide derivative
     - 334.4 ps
     - 316.9 ps
     - 60.8 ps
     - 47.2 ps, u_weight's SRAM clock gate

For the top's balancing, the clock arrival at the block's registers from an ideal edge at the pin is as below: the late arrival of the rising edge without derates, on sign-off's extraction (the clock report's arrival by corner, run r48 on run r47's layouts).
The timing views carry the clock latencies in their arcs, from the flow's own extraction, which reads slightly less clock-tree slew than sign-off's (Timing views).

.. list-table:: Clock arrival at the registers and SRAM clock pins, earliest / mean / latest (ps, run r48)
   :header-rows: 1

   * - Configuration
     - Corner
     - clk_core registers
     - SRAM clock pins
     - clk_cfg registers
   * - 1.125 GHz grade, ECO
     - SS
     - 266.8 / 287.4 / 310.5
     - 275.2 / 276.5 / 277.1
     - 277.3 / 281.2 / 283.3
   * -
     - TT
     - 205.7 / 219.7 / 237.0
     - 208.5 / 211.3 / 213.6
     - 209.6 / 212.7 / 214.5
   * -
     - FF
     - 169.4 / 181.6 / 194.5
     - 170.9 / 174.8 / 178.3
     - 170.6 / 173.6 / 175.6
   * - 1.25 GHz grade, ECO
     - SS
     - 268.8 / 288.1 / 311.3
     - 269.4 / 273.7 / 280.3
     - 281.1 / 283.7 / 285.1
   * -
     - TT
     - 206.5 / 221.9 / 239.7
     - 207.3 / 211.6 / 218.1
     - 212.9 / 215.3 / 216.8
   * -
     - FF
     - 170.9 / 184.5 / 202.6
     - 171.9 / 176.3 / 182.8
     - 172.9 / 175.6 / 177.1
   * - square derivative
     - SS
     - 254.9 / 276.2 / 300.4
     - 256.4 / 263.4 / 266.9
     - 269.7 / 272.0 / 273.4
   * -
     - TT
     - 192.9 / 208.2 / 228.3
     - 193.6 / 198.8 / 201.2
     - 203.2 / 204.9 / 206.6
   * -
     - FF
     - 157.8 / 169.8 / 186.8
     - 158.0 / 162.2 / 165.0
     - 164.3 / 166.2 / 168.0
   * - wide derivative
     - SS
     - 302.8 / 316.9 / 334.4
     - 273.6 / 279.6 / 285.7
     - 320.5 / 324.4 / 326.2
   * -
     - TT
     - 229.0 / 240.1 / 254.2
     - 206.9 / 213.2 / 219.2
     - 241.5 / 244.6 / 246.4
   * -
     - FF
     - 186.9 / 196.6 / 207.6
     - 168.7 / 175.4 / 181.5
     - 195.2 / 198.2 / 200.0

clk_cfg's mean arrival lies within 9 ps of clk_core's at every corner: 3.3 to 8.9 ps earlier in the grades and the square derivative, and 1.6 to 7.5 ps later in the wide derivative.

Resets
------

- rst_core_n and rst_cfg_n are synchronous and active low. Each is registered at the block's pin.
- rst_core_n must stay low for at least 16 clk_core cycles and rst_cfg_n for at least 8 clk_cfg cycles.
- Every instance of a column, the job-stream senders of those instances and the collector at the column's north end must share one rst_core_n. The top may pipeline it along the column, but the releases at two neighbors (and at the top instance and the collector) must lie within 16 clk_core cycles of each other. The first credit grant comes late enough that no credit is granted to a sender that is still in reset (:doc:`interface`, Credits).
- Each job-stream sender takes its instance's rst_core_n with no pipeline stage between them.
- The first job beat after a core reset must be a descriptor.
- After power-up or a scan test, rst_core_n must be asserted no later than rst_cfg_n is released. Otherwise a core in an unknown state can send records that the counters RECORDS and ERRORS count and keep through the core reset.
- The registers behind job_ready, awready, wready, arready and chain_s_credit clear one cycle ahead of the reset, so each of these outputs is low in every cycle in which its logic's reset is asserted (:doc:`interface`).
- The SRAM contents are undefined after a scan test, as after power-up, because scan_en opens the macros' clock gates while the shift drives their inputs.

Result chain
------------

- chain_s_valid, chain_s_data[63:0] and chain_s_credit are on the south edge, and chain_n_valid, chain_n_data[63:0] and chain_n_credit on the north edge, all on M5, so abutted instances connect straight across the shared edge.
- Every chain signal is registered at both edges. The input and output budgets to the abutted neighbor are 311 ps each, counted from the mean clock arrival at the block's registers.
- The south chain registers are clocked no later than the north ones and at most 25 ps earlier. At SS they lead by 10.5 to 12.7 ps in the 1.125 GHz grade, 11.3 to 13.5 ps in the 1.25 GHz grade, 11.3 to 13.6 ps in the square derivative and 12.0 to 14.0 ps in the wide derivative (clock report, pin to pin).
- The chain registers sit in strips at the pins. The cells between each register and its pin are fixed at detailed placement, and the final stage checks them by name against that stage's list (scripts/chain_cells.py), so it fails if a later repair changed a chain net.
- The collector at the north end must behave as a north neighbor: it grants its first credit no earlier than the block does after the same release (:doc:`interface`, Credits), grants at most eight credits, holds its credit output low while it is in reset, and returns one credit for each record that it takes.

Job stream, registers and scan
------------------------------

- The job stream (job_valid, job_ready, job_data[127:0], job_last) is on the west edge, with 356 ps input and output budgets on clk_core.
- The scan ports (scan_en, scan_in[7:0], scan_out[7:0]) are on the west edge with the same budget. Chain 0 is on clk_cfg and chains 1 to 7 on clk_core. scan_en must be held low in functional mode.
- The AXI4-Lite slave and rst_cfg_n are on the east edge. Because the fabric is far away, the top may use 978 ps of the clk_cfg period (1,777.8 ps, or 1,600 ps in the fast grade) outside the block.

Timing views
------------

We hand over one Liberty view per corner (gpm_refine_ss.lib, gpm_refine_tt.lib and gpm_refine_ff.lib), each written in a session of its own from the functional constraints with the block's derates set, together with the abstract, the netlist and the SPEF.
The clock-to-output arcs and the clock tree latencies in the views are nominal.
The setup and hold arcs at the inputs already carry the block's own variation: a late data path from the pin against an early capture clock for setup, and the reverse for hold.

The top therefore applies its 5% derates (0.95 early, 1.05 late, on cell and net delays) to the gpm_refine cells as to any other cell, and leaves their check arcs alone (no -cell_check derate on gpm_refine).
The 10% of the typical-only SRAM views does not apply to gpm_refine: no path from a port reaches an SRAM macro.
The clock uncertainty (27 ps for setup and 8 ps for hold) stays at the top.
The views carry no common clock path, so the top gets no pessimism removal inside the block; two abutted instances share only the top's clock net, which loses nothing.

Each input pin's capacitance stands for the whole wire behind it, and the check arcs include that wire's delay, so the top adds only its own wiring to the pins (none on the abutted chain nets).

The views and the SPEF come from the flow's own extraction of the final layout. At the worst clock-tree pin of each configuration it reads 2.1 to 3.7 ps less slew than sign-off's extraction, which the clock report above reads (49.1, 56.2, 50.4 and 43.5 ps against 51.9, 58.3, 52.5 and 47.2 ps, runs r45 to r47).

The views leave out:

- the shift mode, which the top times on the netlist, the SPEF and the shift SDC of the package;
- the paths inside the block, the paths between clk_core and clk_cfg among them;
- the drivers of the functional SDC, because the top times its own drivers into the block's pins;
- coupling between nets, which the views took to ground, as read_spef does by default.

make abutment times two abutted instances on the views and flat with both netlists and SPEF, with these derates and uncertainties in both (scripts/abutment_func.sdc, func mode).
The flat timing joins the two halves of each net between the instances into one net, because read_spef -path alone leaves the receiving half unjoined and drops its wire delay.
It fails where views and flat differ by more than 10 ps, and where a chain-net slew is over the limit of its receiving pins (the last slew index of the view's and the cells' tables, and the input's max_transition in the SS view).
It also reports the worst setup and hold slack over every path of the flat pair, next to one instance timed alone from the same netlist, SPEF and constraints, and fails on a negative flat slack.
The full table goes to build/own_checks/CONFIGURATION/abutment/abutment_report.txt, and into the hand-off package.

.. list-table:: Two abutted instances of one configuration, chain paths (make abutment, run r47)
   :header-rows: 1

   * - Figure
     - 1.125 GHz grade, ECO
     - 1.25 GHz grade, ECO (800 ps)
     - square derivative
     - wide derivative
   * - views against flat, worst difference, SS / TT / FF
     - 1.0 / 0.4 / 0.8 ps
     - 1.0 / 0.5 / 0.7 ps
     - 0.7 / 0.4 / 0.6 ps
     - 1.1 / 0.4 / 0.6 ps
   * - tightest flat setup slack at SS
     - 361.8 ps
     - 272.5 ps
     - 365.2 ps
     - 359.4 ps
   * - tightest flat hold slack at FF (the credit going south)
     - 118.1 ps
     - 117.7 ps
     - 118.2 ps
     - 116.8 ps
   * - worst chain-net slew at the receiving pin, SS / TT / FF (flat)
     - 29.8 / 20.5 / 15.8 ps
     - 31.6 / 21.4 / 16.2 ps
     - 27.4 / 18.5 / 13.9 ps
     - 25.3 / 17.0 / 12.8 ps
   * - worst slew at a receiving register's D pin, SS (flat)
     - 32.5 ps
     - 32.4 ps
     - 32.3 ps
     - 32.4 ps
   * - least slew limit of a chain net (receiving pin at SS)
     - 316.6 ps
     - 316.9 ps
     - 318.3 ps
     - 318.9 ps

.. list-table:: Worst slack over both instances of the flat pair, against one instance alone, setup at SS / hold at FF (make abutment, run r47)
   :header-rows: 1

   * - Configuration
     - Pair
     - Alone
   * - 1.125 GHz grade, ECO
     - 16.3 / 9.2 ps
     - 16.3 / 9.2 ps
   * - 1.25 GHz grade, ECO (800 ps)
     - 3.6 / 5.9 ps
     - 3.6 / 5.9 ps
   * - square derivative
     - 11.8 / 9.9 ps
     - 11.8 / 9.9 ps
   * - wide derivative
     - 10.9 / 9.0 ps
     - 10.9 / 9.0 ps

The pair and the single instance read the same worst slack at every corner in every configuration. The pair's clock ports are ideal, so no path inside an instance changes, and the chain paths between the two keep far more slack.
These slacks leave out the block's extra uncertainty between clk_core and clk_cfg and its port budgets, so they are not the sign-off figures, which are in the README.

Columns that mix grades
-----------------------

A column may hold instances of both grades and of the wide derivative in any order, and then runs at 1.125 GHz.
The grades clock their north chain registers within 1 ps of each other at SS (insertion 310.5 and 311.3 ps), and the wide derivative about 24 ps after them (334.4 ps).
At a boundary between the wide derivative and a grade, every chain path that the later instance captures, chain data going north or credit going south, has less hold than in a column of one configuration, and every path that it launches less setup, by about the difference of their chain registers' clocks (about 24 ps at SS). The tightest paths of the six pairs keep 336.2 ps of setup at SS against at least 359.4 ps in a pair of one configuration at 888.9 ps, and 103.8 ps of hold at FF against at least 116.8 ps.
``make mixed-column``, part of ``make signoff``, times each pair abutted flat in both orders at 888.9 ps with the constraints of ``make abutment``.
In run r47 views and flat agreed within 1.1 ps on all six pairs, and each instance read the same worst slack as alone, so these mixed columns are allowed at 1.125 GHz.
A top that clocks two neighbours apart moves the chain slacks below by that difference.

.. list-table:: Worst chain path between two abutted instances, flat at 888.9 ps (ps, make mixed-column, run r47)
   :header-rows: 1

   * - South / north
     - Setup SS / TT / FF
     - Hold SS / TT / FF
   * - 1.125 GHz grade / 1.25 GHz grade
     - 361.7 / 531.6 / 622.1
     - 265.1 / 174.1 / 119.7
   * - 1.25 GHz grade / 1.125 GHz grade
     - 361.5 / 530.9 / 621.8
     - 266.2 / 171.3 / 116.1
   * - wide derivative / 1.125 GHz grade
     - 336.4 / 513.0 / 608.3
     - 243.4 / 154.9 / 103.8
   * - 1.125 GHz grade / wide derivative
     - 355.9 / 528.5 / 623.2
     - 242.4 / 157.7 / 108.6
   * - wide derivative / 1.25 GHz grade
     - 336.2 / 513.2 / 607.9
     - 246.4 / 156.9 / 105.4
   * - 1.25 GHz grade / wide derivative
     - 358.3 / 530.6 / 625.5
     - 245.4 / 160.0 / 110.2

The two grades' packages both name their cell gpm_refine, so that either grade drops into a top unchanged.
A top that holds both grades takes one of them with its cell renamed, for example ``make handoff GRADES=1g25 DERIVATIVES= HANDOFF_CELL=gpm_refine_1g25``, which names the cell gpm_refine_1g25 in every view of the 1.25 GHz package (run r48, from run r47's layout).
Columns that mix release 1.6.1 with earlier releases were not timed.

Square derivative
-----------------

gpm_refine_square is the same block, with release 1.4's ECO function (STATUS.BUSY, ID 0x47504D03) at 1.125 GHz, in a 1:1 outline for encoder cores whose columns are 181 um wide.
Its ports, their behaviour and its timing budgets are the 1.125 GHz grade's, and everything above holds for it except what this section says.

- The die is 179.712 x 179.280 um (32,219 um2), 936 groups of three M7 tracks wide, so it too must be placed at an x that is a multiple of 0.192 um.
- Its instances form columns of their own, eight to a column at a pitch of 179.280 um, north edge to south edge with no gap, in R0.
- The chain pins are on M5 from 84.960 to 94.680 um from the west edge, each north pin at the x of its south twin (:doc:`pins_square`).
- The side pins lie in a band on each corridor, from 88.384 to 128.096 um above the south edge on the west and from 88.512 to 127.968 um on the east. clk_core is at 91.152 um. The job data and scan pairs are on M6, the west control pins on M4, and on the east the AXI handshakes, both addresses and rst_cfg_n on M4 (35 pins) and the rest on M6. doc/pins_square.rst lists every pin (``make pin-table`` on the derivative's abstract).
- The supply pins are 31 M7 straps of each rail, VSS and VDD 0.192 um apart (the first pair at 2.176 and 2.368 um), from 2.151 to 177.129 um.

The derivative cannot share a column with the 1.6:1 part.
The 1.6:1 part is 228.096 um wide and does not fit a 181 um column, and in a wider column the chains do not meet: with the west edges aligned the derivative's chain pins lie 24.192 um west of the 1.6:1 part's (109.152 to 118.872 um), and with the centre lines aligned the M5 straps stand elsewhere against the centre line, so that 38 of the 66 chain pins land at another x (from both pin tables).
Its die height of 179.280 um also differs from 142.560 um, so the top's strap grid meets the two parts at different offsets.

The top's M8 straps every 20 um meet the instances of a column of eight derivatives 0.72 um further south each time, at 0, 19.28, 18.56, 17.84, 17.12, 16.40, 15.68 and 14.96 um north of the assumed grid.
The assumed grid gives 279 VDD and 248 VSS feed points.
VSS has fewer feed points than in the 1.6:1 part (248 against 273) and unfed ends of 17.85 um at the south edge and 17.13 um at the north edge, which makes it the worse rail: 1.81% at the assumed grid and 1.91% with the straps 16.40 um north of it.

The derivative's package in build/handoff/gpm_refine_square holds the same parts as a grade's.
Its cell is gpm_refine_square in every view (the GDS top structure, the LEF macro, the Liberty cell and library, the netlist's top module, the SPEF design and the SDC's current_design), and its files take that name, so a top can hold it beside either grade.
Inside the flow the top stays gpm_refine, so the sign-off reports, the build folder and the abutment report in the package name gpm_refine.
The first line of the manifest gives the cell name and the name it was renamed from.

Wide derivative
---------------

gpm_refine_wide is the same block, with release 1.4's ECO function (STATUS.BUSY, ID 0x47504D03) at 1.125 GHz, that holds each side's prediction tiles in one 256x256 SRAM macro instead of two 256x128 macros.
It takes the slot of the two grades: the same outline (228.096 x 142.560 um), ports, pin shapes, pin order, supply straps and grid, which its sign-off's drop-in check holds to 1.1's frame.
Everything above holds for it except what this section says.

- It may share a column with either grade, in any order, at 1.125 GHz (888.9 ps), and every instance keeps the column pitch of 142.560 um (Columns that mix grades).
- A top times each instance on its own views. The derivative's clock insertion at SS is 334.4 ps at its latest register, and its four SRAM clock pins come 31 to 43 ps ahead of the mean arrival at its registers (316.9 ps; the earliest, u_pred_b's, at 273.6 ps). Its skew with the SRAM clock pins is 60.8 ps, within the 80 ps of the specification, and no pin of its clock trees passes 47.2 ps of slew at SS (clock report on sign-off's extraction, run r47). The arrival at each group of pins at every corner is in the table under Clocks (run r48).
- It has four SRAM macros: two fakeram7_256x256 and the two fakeram7_64x256 corner macros. The GDS holds them as empty cells, as it holds the grades' six.
- It draws 38.58 mW at TT on the workload against 43.36 mW in the 1.125 GHz grade. The difference rests on the kit's SRAM views, which charge a 256x256 access as a 256x128 one, so a top should budget the grade's figure for this slot.
- ``make ir-margin`` repeats the IR analysis at the assumed grid and the seven other offsets with 5.0 mW assumed on each 256x256 macro, which puts the grades' 7.2 mW on each side (:doc:`plan`), and the worst is then 1.25% (VDD, straps 7.68 um north, run r48), against 1.14% with the assumed 2.8 mW.
- Its hand-off package in build/handoff/gpm_refine_wide names the cell gpm_refine_wide in every view, as the square derivative's does, so a top can hold it beside either grade in one column.

Hand-off package
----------------

``make handoff`` builds the four packages of release 1.6.1 from a clean checkout, one from each grade's ECO layout and one from each derivative's layout, into build/handoff/gpm_refine, build/handoff/gpm_refine_1g25, build/handoff/gpm_refine_square and build/handoff/gpm_refine_wide, running the bases, the ECOs, the views and the abutment check first (release run r47). Earlier releases' packages are built from their tags.
It stops if the abutment check fails.
The SDC of each mode is written afresh with write_sdc from the final database, its SPEF and the mode's constraints, because the constraints in the repository source a Tcl file of the sign-off install, which the top lacks.
Its port budgets count from the register whose clock arrival is nearest the mean at all three corners (a -reference_pin inside the block), where sign-off chooses one for each corner.
``make handoff HANDOFF_FROM=DIR`` packs the final/ and views/ of a kept build folder instead, without running the layout, and ``HANDOFF_CELL`` renames one configuration's cell (Columns that mix grades).

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Make target
   * - gpm_refine.gds
     - merged layout, standard cells from the kit's GDS, the SRAM macros as empty cells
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

A derivative's package, or a grade's with HANDOFF_CELL, names its files after its cell.

What rests on estimates
-----------------------

- The SRAM macros have typical-only timing and power views. Paths through the macros, the power and the IR drop rest on them, and the macros take 10% derates instead of 5%.
- The kit has no layout of the SRAM macros, so DRC and LVS treat them as black boxes by their LEF, and the GDS holds them as empty cells.
- The IR drop rests on the assumed macro power and on the M8 strap pitch and offset above.

Known weaknesses
----------------

- The hold slack at FF in sign-off is 8.7 ps in the 1.125 GHz grade and 9.7 ps in the square derivative, on scan inputs (SI) of registers, which func mode still checks, 5.8 ps in the 1.25 GHz grade on a scan input in u_pred_b0, and 7.1 ps in the wide derivative, from s_axi_wdata[12] to its holding register in u_regs. Two abutted instances timed flat read the same worst hold as one instance alone at every corner (the table of the flat pair above); a top whose own clock network skews the instances must time that itself.
- The 1.25 GHz grade keeps 9.0 ps of setup at SS in sign-off, and its worst clock-tree pin reads 58.3 ps of slew at SS on sign-off's extraction, 1.7 ps under the SDC's limit.
- The views and the SPEF of the package come from the flow's extraction, which reads slightly less clock-tree slew than sign-off's (Timing views).
- The trial top of the abstract holds one instance. A column with the top's own buses on the reserved M7 tracks has not been routed.
- Three mutants survive because they change no output in any reachable state (:doc:`verification`); the wide derivative has a fourth. The mutant bars pass with them.
- The SRAM views are typical-only, so the figures listed under What rests on estimates are estimates.
