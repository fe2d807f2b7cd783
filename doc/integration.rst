gpm_refine integration notes
============================

gpm_refine is placed eight times per encoder core, in north-south columns beside the motion-compensation engines, with the north edge of one instance abutting the south edge of the next.
This note lists what the top must provide and what it may assume.
Port behaviour is in :doc:`interface`, and the floorplan and clocking in :doc:`plan`.

Clocks
------

- clk_core runs at 1.125 GHz (888.9 ps) in functional mode and at 200 MHz in scan shift.
- clk_cfg is clk_core's source divided by two at the top (562.5 MHz), and 200 MHz in scan shift. There are no asynchronous clocks.
- The top must deliver the rising edge of clk_cfg within 50 ps of that of clk_core at the block's pins, at every corner and in both modes. The block's paths between the two clocks are timed single-cycle with 50 ps of extra setup and hold uncertainty for this window, and carry no synchronizer. A divider flop at the top gives about 40 ps of clock-to-output at FF, so the top must balance its own clk_core branch against it.
- Both clocks enter on the west edge. The block's internal insertion delay of clk_core is at most 350 ps at SS, and the same at every instance, so that every column position times alike.

Resets
------

- rst_core_n and rst_cfg_n are synchronous and active low. Each is registered at the block's pin.
- rst_core_n must stay low for at least 16 clk_core cycles and rst_cfg_n for at least 8 clk_cfg cycles.
- Every instance of a column, the job-stream senders of those instances and the collector at the column's north end must share one rst_core_n. The top may pipeline it along the column, but the releases at two neighbors (and at the top instance and the collector) must lie within 16 clk_core cycles of each other. Each receiver waits 32 cycles after its own release before granting its first credit, so that no credit is granted to a sender that is still in reset.
- The first job beat after a core reset must be a descriptor.

Result chain abutment
---------------------

- chain_s_valid, chain_s_data[63:0] and chain_s_credit are on the south edge, and chain_n_valid, chain_n_data[63:0] and chain_n_credit on the north edge, all on M5. Each north pin is at the x of its south twin, so abutted instances connect straight across the shared edge.
- Every chain signal is registered at both edges. The input and output budgets to the abutted neighbor are 311 ps each, counted from the mean clock arrival at the block's registers.
- The south chain registers are clocked no later than the north ones and at most 25 ps earlier.
- The collector at the north end must behave as a north neighbor: it starts with its credit grant 32 cycles after its release, grants at most eight credits, and returns one for each record that it takes.
- The instance at the south end of a column has chain_s_valid tied low, and its chain_s_credit is left open.

Job stream, registers and scan
------------------------------

- The job stream (job_valid, job_ready, job_data[127:0], job_last) is on the west edge, with 356 ps input and output budgets on clk_core.
- The scan ports (scan_en, scan_in[7:0], scan_out[7:0]) are on the west edge with the same budget. Chain 0 is on clk_cfg and chains 1 to 7 on clk_core. scan_en must be held low in functional mode.
- The AXI4-Lite slave and rst_cfg_n are on the east edge. Because the fabric is far away, the top may use 978 ps of the 1,777.8 ps clk_cfg period outside the block.

Power and metal
---------------

- The block uses M1 to M7. Its supply pins are narrow vertical M7 straps (VDD and VSS), and M8 and M9 belong to the top, which brings power down from them.
- Every third M7 track over the block carries no block metal, for buses that cross the column. The free tracks are those at 0.016 um + n x 0.192 um from the block's west edge (M7 pitch 0.064 um), so the block must be placed at an x that is a multiple of 0.192 um in the top's M7 track grid.
- The block's static IR drop is computed with feed points where the top's M8 straps cross the block's M7 supply pins. We assume an M8 strap of each rail every 20 um, VDD at 10 + 20n um and VSS at 20 + 20n um above the block's south edge (scripts/feed_points.py writes the points into the sign-off configuration). The block keeps its drop within 2% of the supply on each rail. The top's own share of drop comes on top of that and must be budgeted at the top.
- The SRAM macros are assumed to draw 1.4 mW (256x128) and 1.1 mW (64x256) each.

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
At SS the chain nets reach slews of 330 to 370 ps, a little beyond the last table index of about 320 ps, and the top extrapolates there.

make abutment times two abutted instances on the views and flat with both netlists and SPEF, with these derates and uncertainties in both.
The flat timing joins the two halves of each net between the instances into one net, because read_spef -path alone leaves the receiving half unjoined and drops its wire delay.
The views agree with flat timing within 8.1 ps at SS, 6.8 ps at TT and 5.8 ps at FF on every chain path, slightly pessimistic for setup and optimistic for hold where the slews are beyond the tables.
The tightest flat hold slack at FF is 110.6 ps, on chain_data[51].
