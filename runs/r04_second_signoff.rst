r04: second whole sign-off run
==============================

The second pass (``make signoff`` from a clean checkout of commit 448e873, layout 5 minutes, sign-off 38 minutes) carried the fixes of r03: port buffers, repair with the scan enable free, the listed AXI bits, the clock-path slew limit with a tree built to it, and the IR feed points where the top's M8 straps cross the M7 pins.
Every check passed except record, because runs/signoff.csv did not exist yet.
The report's check lines are in r04_signoff.txt.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   13 of 13 items passed
   PASS  ir           2 of 2 items passed
           note: static, with ideal supplies: VDD at the 273 points of power.sources; VSS at the 273 points of power.sources
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL gpm_refine (not signed off): 28 passed; failed: record

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - r03
     - r04
   * - setup slack, func, SS / TT / FF (ps)
     - +17.1 / +173.9 / +256.8
     - +21.4 / +208.3 / +276.5
   * - hold slack, func, SS / TT / FF (ps)
     - +34.1 / +18.0 / +8.3
     - +13.0 / +9.1 / +5.0
   * - hold slack, shift, SS (ps)
     - -56.4
     - +13.0
   * - clock-pin slew at TT (ps, limit 60)
     - 63.9
     - 29.5
   * - clk_core latency and skew (ps)
     - 281 and 37
     - 325 and 27
   * - ports without a buffer
     - 153
     - 0
   * - static IR drop
     - 0.60% (every M7 pin fed)
     - 1.53% (273 feed points a rail, limit 2%)
   * - placed cells, utilization
     - 57,484, 55.5%
     - 57,554, 55.5%
   * - power at TT on the workload
     - 49.3 mW
     - 49.3 mW

The hold slack at FF is 5.0 ps, from the AXI input s_axi_awaddr[6] to its address register, which is inside the 4 to 6 ps that a flat top can lose against the block alone.
The tree of this run still had one chain pair with its south register 6.6 ps after its north twin, which the own clock report fails and sign-off does not judge. Commit 3d23cce gives the chain registers matched branches of their own.
