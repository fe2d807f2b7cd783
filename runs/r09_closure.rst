r09: register commit RTL and hold ECO, SIGNOFF PASS
===================================================

Run r09 is ``make signoff SIGNOFF_FLAGS=--record`` in the working checkout at commit 2964230: the RTL with the staging set and COMMIT (6bc64d9, design review DR-13), the layout flow of r08, and the new hold ECO stage on the routed database.
Every stage was rebuilt from synthesis.
It gave SIGNOFF PASS with 28 checks passed, recorded its figures in runs/signoff.csv, and every own measurement passed.
The check lines are in r09_signoff.txt.

A first attempt of this run, at commit 2d3fd13 with the same RTL, failed the electrical check and was stopped.
Its hold ECO had put an HB1xp67 before an SRAM address pin, 70 um from the pin, where it drove 24.5 fF with 544 ps of slew at SS, because the hold repair judges a new net without wire.
The ECO stage now extracts the new routes, repairs slew, capacitance and fanout on them (3 misses, 4 nets routed again) and stops if any miss is left.

Hold ECO.
Hold repair on global routes keeps 15 ps, and extraction reads the fast corner about 10 ps lower on long input and scan wires, so FF hold came out at 10 to 11 ps in r06 and r08.
The eco stage repairs hold once more on the extracted routes to 20 ps, with every existing cell locked.
Here it added 2,707 hold buffers on 964 endpoints and routed 5,697 nets again without a router violation.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - r06 (ae917a5, freeze RTL)
     - r09 (2964230)
   * - synthesized cells, registers
     - 49,149, 9,092
     - 49,403, 9,340
   * - die (um), ratio
     - 225.504 x 142.560, 1.582:1
     - 228.096 x 142.560, 1.600:1
   * - placed cells (without fill and taps), SLVT share
     - 58,188, 0%
     - 61,170, 0%
   * - setup slack, func, SS / TT / FF (ps)
     - +10.6 / +172.2 / +257.4
     - +25.5 / +204.0 / +276.9
   * - hold slack, func and shift, SS / TT / FF (ps)
     - +34.9 / +21.4 / +11.5
     - +45.2 / +28.9 / +18.1
   * - clk_core insertion at SS without derates, skew (own report, ps)
     - 344.5, 38.8
     - 298.0, 48.1
   * - south chain registers against north (ps)
     - -9.7 to -12.0
     - -10.3 to -11.8
   * - clock-tree slew at SS (own report, ps)
     - 48.7
     - 44.6
   * - worst chain-net slew of the abutted pair, SS / TT / FF (ps)
     - 298.6 / 188.2 / 130.9
     - 21.6 / 14.3 / 10.7
   * - abutment, worst view against flat, SS / TT / FF (ps)
     - 4.0 / 3.1 / 3.1
     - 0.7 / 0.5 / 0.5
   * - tightest flat hold of the abutted chain at FF (ps)
     - 112.7
     - 99.4
   * - static IR drop, VDD / VSS
     - 1.72% (worst rail)
     - 1.34% / 1.60%
   * - power at TT on the workload
     - 49.6 mW
     - 50.3 mW

The r06 chain-net slews were measured on a copy of its layout (the build of r07, same commit) with the abutment check as it now stands.

Worst setup path at SS.
Before (r06): job_valid to u_intake/in_data[74], +10.6 ps. The path went through the input's HB2xp67 port cell, six cells of logic and three hold buffers that the same endpoint needed against the 0 ps minimum input budget, so the port budget and the hold padding limited it.
After (r09): u_decision/s1_rate[3] to u_decision/s2_product03[21], +25.5 ps, 21 cells of logic after the register (the rate times lambda product of the decision unit, full adders on the long carry). Logic depth limits it.

Worst hold path at FF.
Before (r06): s_axi_wdata[6] to u_regs/held_data[6], +11.5 ps, through the input's HB1xp67 and one AO32, limited by the 0 ps minimum input budget and the repair margin on global routes.
After (r09): u_sequencer/a_address[6] to the address pin of u_pred_a0, +18.1 ps, through one hold buffer and an inverter. The SRAM's 50 ps hold requirement limits it, with the 20 ps ECO margin less what the slew repair took.

The IR drop and the paths through the SRAMs rest on the SRAMs' typical-only views and are estimates.
