r08: 1.6:1 outline, chain registers at the pins, trunk repeaters
================================================================

Run r08 is ``make signoff`` in the working checkout at commit eab8c9d, with the RTL of the freeze (9db7f99), every layout stage rebuilt from the floorplan.
It gave SIGNOFF PASS with 29 checks passed (record included, against r06's figures), and every own measurement passed.
The check lines are in r08_signoff.txt.
It tried three changes together before the register-set change of the RTL.

Outline.
The die is now 228.096 x 142.560 um, 1.6:1 on the die, where r06 had the ratio on the core (1.582:1 on the die).
The floorplan check failed on r06's placed DEF (three misses) and passes here.

Chain nets.
In r06 the chain outputs were driven by HB1xp67 hold cells, because repair had resized the port buffers, and the south chain registers were placed beside the FIFO, 39 to 108 um from their pins.
Some chain inputs had lost their port buffer to a rebuffer deep inside, behind up to 12 fF of wire.
On the abutted pair the chain nets then reached 297 to 299 ps of slew at SS (chain_data[37]), above the 296 ps max_transition that the block's own SS view gives that pin, and the view carried up to 6.4 fF of input capacitance.
The chain registers now sit in a strip at each edge's pins, and the port buffers (BUFx2 in, BUFx4 out) and their pin nets are kept from repair, so that hold delay goes inside.

Clock trunk.
The root drove 120 um of trunk alone, 130 ps of slew at SS, and repair on global routes chained three small buffers into it for about 110 ps.
That set r06's insertion of 344.5 ps against the 350 ps cap, and it also left clk_cfg about 71 ps ahead of clk_core, since clk_cfg's balance is set before that repair.
The trunk now has two BUFx24 repeaters and is kept from repair, the chain branches start at the trunk's end with repeaters of their own, and branch balance sizes each delay buffer so that it does not pass the target.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - r06 (ae917a5)
     - r08 (eab8c9d)
   * - die (um), ratio
     - 225.504 x 142.560, 1.582:1
     - 228.096 x 142.560, 1.600:1
   * - clk_core insertion at SS, without derates (own report, ps)
     - 344.5
     - 292.4
   * - skew at SS (own report, ps)
     - 38.8
     - 46.1
   * - clk_cfg mean arrival against clk_core's at SS (final stage report, ps)
     - -71.2
     - +0.7
   * - south chain registers against north (ps)
     - -9.7 to -12.0
     - -7.8 to -11.3
   * - worst chain-net slew of the abutted pair at SS (make abutment, ps)
     - 298.6
     - 24.5
   * - abutment, worst view against flat, SS / TT / FF (ps)
     - 4.0 / 3.1 / 3.1
     - 1.0 / 0.5 / 0.6
   * - setup slack, func, SS / TT / FF (ps)
     - +10.6 / +172.2 / +257.4
     - +21.7 / +185.5 / +268.8
   * - hold slack, func and shift, SS / TT / FF (ps)
     - +34.9 / +21.4 / +11.5
     - +30.0 / +17.9 / +11.3
   * - static IR drop, worst rail
     - 1.72%
     - 1.66%
   * - power at TT
     - 49.6 mW
     - 49.7 mW

The r06 chain-net slew and the clk_cfg offset were read by the extended abutment check and a timing session on a copy of the r06 layout (the build of r07, same commit); r06 itself did not measure them.

Worst paths.
At SS the worst setup path of r06 ran from job_valid to u_intake/in_data[74], through the input's HB2xp67 port cell, six cells of logic and three hold buffers that the same endpoint needed for the 0 ps minimum input budget.
In r08 it is u_decision/s1_rate[2] to u_decision/s2_product03[22], 22 cells of the rate-times-lambda product, so logic depth limits it.
At FF the worst hold path of r06 was s_axi_wdata[6] to u_regs/held_data[6] (the input cell and one AO32), set by the 0 ps minimum input budget.
In r08 it is the scan hop from u_pred_a1/read_data_q[4] to the SI pin of u_chain/south_data[2], a direct connection, which the func mode also times. Both are held at the hold margin that the flow repairs to.

Nothing was left out, and the figures of the register-set change come from a later run.
