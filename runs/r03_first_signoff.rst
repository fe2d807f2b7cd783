r03: first whole sign-off run
=============================

The first pass to GDS (``make signoff`` from a clean checkout of commit b8d9d73) built the layout in about 4 minutes and ran the whole sign-off in 30 minutes.
The verdict was SIGNOFF FAIL, with 24 checks passed and five failed.
The report's check lines are in r03_signoff.txt.

.. code-block:: text

   FAIL  structure    4 of 6 items passed
           fail constant_output: ... s_axi_bresp[0], s_axi_bresp[1], s_axi_rresp[0], s_axi_rresp[1]
           fail unread_input: ... s_axi_araddr[0], s_axi_araddr[1], s_axi_awaddr[0], s_axi_awaddr[1]
   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 153 ports meet logic with no buffer or pad between
   FAIL  slack        33 of 36 items passed
           fail hold/shift/SS: -0.056395 ns, scan_en to u_intake/in_data[90]$_DFFE_PP_/SE
   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 63.874 ps (at most 60), u_chain/fifo_data[7][24]$_DFFE_PP_/CLK; 414 of 9092 pins over
   ERROR record       runs/signoff.csv has no row for gpm_refine

.. list-table:: Figures of the run
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, SS / TT / FF
     - +17.1 / +173.9 / +256.8 ps
   * - hold slack, func, SS / TT / FF
     - +34.1 / +18.0 / +8.3 ps
   * - hold slack, shift, SS / TT / FF
     - -56.4 / -42.7 / -38.9 ps
   * - clk_core latency (mean) and skew
     - 281 ps and 37 ps at SS
   * - clock-pin slew at TT
     - 63.9 ps (limit 60)
   * - placed cells, utilization
     - 57,484, 55.5%
   * - power at TT on the workload
     - 49.3 mW
   * - static IR drop, fed over every M7 pin
     - 0.60%
   * - router and DRC violations
     - 0 and 0

Causes and fixes:

- The AXI responses are always OKAY and address bits 1:0 are ignored, as the interface specifies. They are now listed under [[allow]] with that reason.
- No port had a buffer of its own. The detailed placement stage now runs buffer_ports on the inputs and outputs.
- The flow read the functional SDC, whose case analysis holds scan_en at 0, so the scan enable paths to the SE pins never saw hold repair. The flow now reads the SDC with scan_en free, and sign-off still holds it at 0 in the func mode.
- The tree's leaves drive too many or too distant sinks for the 60 ps limit at TT. The fix goes into the tree and into a clock-path slew limit in the SDC, which the own clock report then measures.
- runs/signoff.csv is written by a run with --record once the design passes.

The IR figure of this run was taken with every M7 pin as a feed point, which is optimistic. The next runs use the feed points where the top's M8 straps cross the M7 pins.

The routed layout of the run, with fill in every row:

.. image:: routed_r03.png
