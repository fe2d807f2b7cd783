r05: sign-off run with SIGNOFF PASS
===================================

The third pass (``make signoff SIGNOFF_FLAGS=--record`` in the working checkout at commit 3d23cce, layout 6 minutes, sign-off 25 minutes) gave SIGNOFF PASS, with 28 checks passed and frozen, antenna, rebuilt, levels, faults and record not applicable.
It recorded its figures in runs/signoff.csv.
The report's check lines are in r05_signoff.txt.
The tree of this run has matched branches for the chain registers (commit 3d23cce).

.. list-table:: Figures
   :header-rows: 1

   * - Figure
     - r04
     - r05
   * - setup slack, func, SS / TT / FF (ps)
     - +21.4 / +208.3 / +276.5
     - +10.9 / +172.7 / +258.6
   * - hold slack, func and shift, SS / TT / FF (ps)
     - +13.0 / +9.1 / +5.0
     - +34.8 / +21.5 / +11.1
   * - clk_core latency and skew, sign-off (ps)
     - 325 and 27
     - 319 and 41
   * - clock-pin slew at TT, sign-off (ps)
     - 29.5
     - 32.4
   * - static IR drop (273 feed points a rail)
     - 1.53%
     - 1.62%
   * - placed cells, utilization
     - 57,554, 55.5%
     - 58,188, 55.8%
   * - power at TT on the workload
     - 49.3 mW
     - 49.6 mW

The own measurements on the same layout:

.. code-block:: text

   slvt_share: PASS                                   (0 SLVT cells)
   insertion max       344.4 ps  at u_chain/north_data[49]$_DFFE_PP_/CLK  (limit 350)
   skew                 38.7 ps  (limit 80)
   chain arrival, south register minus north register
     latest            -9.5 ps  chain_s_data[17] - chain_n_data[17]  (limit +0)
     earliest         -11.9 ps  chain_s_data[9] - chain_n_data[9]  (limit -25)
   slew func  ss      61.5 ps  at clkbuf_leaf_124_clk_core_tree8952/A  (limit 60, 2 of 9846 pins over)
   slew func  tt      52.8 ps  at clkbuf_leaf_124_clk_core_tree8952/A  (limit 60, 0 of 9846 pins over)
   clock_report: FAIL: clock slew 61.5 ps at clkbuf_leaf_124_clk_core_tree8952/A in func at ss is over 60 ps (2 pins over)
     corner setup view setup flat  hold view  hold flat worst diff
     SS          243.3      244.9      237.8      238.1        3.7  setup u_north/chain_s_data[37]
     TT          463.7      465.5      157.6      157.7        2.8  hold u_north/chain_s_data[37]
     FF          579.4      581.8      111.1      111.2        2.8  hold u_north/chain_s_data[37]
   abutment_check: PASS                                (flat hold slack at FF 111.2 ps)
   scan_shift: PASS                                    (eight chains, 335 and 7 x 1,251 flops)
   reset_xcheck: PASS (rtl)
   reset_xcheck: PASS (netlist)

The one miss is our own: two clock-tree pins reach 61.5 ps of slew at SS against the SDC's clock-path limit of 60 ps, which the tree must meet at the slow corner so that TT stays well inside sign-off's 60 ps.
Sign-off, which extracts afresh and judges the SDC limit too, saw no pin over.
The fix goes into the flow before detailed routing, where clock nets over the limit less a margin get a stronger driver.
