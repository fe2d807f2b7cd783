Run r40: trial placement of the wide derivative
===============================================

Run r40 took the wide derivative through global routing (``make GRADE=wide global_route``) at commit d2b5483 with the wrapper of the working tree, after the review DR-65 to DR-74 had landed and before the prediction wrapper took the gate for its hold register (DR-68).
It was a trial of the floorplan and the placement, to judge the single-macro plan at global route before the first full layout.

::

    [FLOW-040] 50078 cells, 9663 of them registers, area 15816.5
    Synthesized area 15976.1 um2, 51.6 % of the core
    u_pred_a: 384 read flops (128 holding a half) in a 5.40 um strip
    u_pred_b: 384 read flops (128 holding a half) in a 5.40 um strip
    [INFO TAP-0004] Inserted 1024 endcaps.
    [INFO TAP-0005] Inserted 786 tapcells.
    [INFO GRT-9011] Tightest area (43.3, 61.6) (45.6, 63.8) um: 95% of what detailed routing can fill; 0.0% of the die is above 100%.
    worst slack max -36.19

The first placement stopped in scan stitching with ``can't set "taken": variable is array``.
One of the eight bands had no flop that may end a chain, so the reset-flop trade ran for the first time, and its variable had the name of the spare placement's array in the same scope.
The variable was renamed (commit bc35e5b), and the stitch then ended chains 2 and 3 on two of the sequencer's write registers from chain 4's band, with 1,300 or 1,301 flops in every clk_core chain.

The floorplan found the 128 hold registers of each side with the rule of DR-65, and the strips took them.
Global routing had no gcell above 100%, where the 1.125 GHz grade's layout had 0.6% of the die above 100% and its tightest gcell at 120% in the west pin channel.
The tightest gcell lay in u_pred_a's strip beside the wd_in pins, where each hold register's multiplexer sat next to its flop.
Setup before the global-route repair was -36.2 ps against -64.5 ps in the grade, and the repair met it with +10.3 ps by sizing alone.

.. list-table:: Trial against the 1.125 GHz grade's base (run r36), global route
   :header-rows: 1

   * - Figure
     - 1.125 GHz grade
     - Derivative, trial
   * - legalized HPWL after placement (um)
     - 386,455
     - 362,709
   * - end caps and taps
     - 2,304 and 626
     - 1,024 and 786
   * - gcells above 100%, tightest
     - 0.6%, 120%
     - 0%, 95%
   * - setup at SS before repair on the global routes (ps)
     - -64.5
     - -36.2
   * - hold cells of the global-route repair
     - 480
     - 297

The trial confirmed the plan, so the wrapper took the gate of DR-68, which removes the multiplexers from the strip, and the next run went to the end.
Nothing after global routing was run on this netlist.
