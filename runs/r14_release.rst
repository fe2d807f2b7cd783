r14: release 1.1 from a clean checkout
======================================

Run r14 cloned commit 79f19b7 into a new folder with an empty build folder and ran ``make signoff``, then ``signoff run signoff/gpm_refine_eco.toml --release`` on the same build, then ``make handoff``.
``make signoff`` built release 1.0 from synthesis to the views, signed it off and ran its own measurements, and then built the ECO of release 1.1 on the 1.0 database, checked its frozen table and feed points against the committed ones, proved the counters, signed it off and ran the own measurements on its layout.
The check lines are in r14_signoff.txt.

.. list-table:: Verdicts
   :header-rows: 1

   * - Step
     - Result
   * - sign-off of 1.0 (signoff/gpm_refine.toml)
     - SIGNOFF PASS, 29 checks passed, record included
   * - own measurements of 1.0
     - SLVT share, clock report, abutment, scan shift, four-state reset on the RTL, the synthesized and the final netlist: all PASS
   * - frozen table and feed points of the ECO against the committed files, proof of the counters
     - equal, equal, proved (induction and covers)
   * - sign-off of 1.1 (signoff/gpm_refine_eco.toml)
     - SIGNOFF PASS, 30 checks passed, frozen, goals and record included
   * - own measurements of 1.1
     - SLVT share, clock report, abutment, scan shift through the eight chains, four-state reset on the patched RTL, its synthesized and the final netlist: all PASS
   * - ``--release`` sign-off of 1.1
     - SIGNOFF PASS, 30 checks passed
   * - ``make handoff``
     - 12 files and MANIFEST.tsv from the 1.1 layout; the LEF's 392 pins and its size equal those of the 1.0 LEF of the same build

Both layouts rebuilt the figures of their working-checkout runs (r09 for 1.0, r13 for 1.1) to the digit, and the ECO's generated frozen table came out equal to the committed one.

.. list-table:: Figures
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
   * - setup slack, func, SS / TT / FF (ps)
     - +25.5 / +204.0 / +276.9
     - +25.5 / +203.7 / +277.2
   * - hold slack, func and shift, SS / TT / FF (ps)
     - +45.2 / +28.9 / +18.1
     - +46.2 / +29.7 / +18.1
   * - synthesized cells, placed cells, cell area
     - 49,403, 61,170, 8,515 um2
     - 49,692, 62,090, 8,600 um2
   * - ECO: cells added, removed, resized, moved, nets rerouted
     -
     - 1,116, 196, 0, 0, 1,830
   * - clk_core insertion, skew at SS; clock-tree slew at SS (ps)
     - 298.0, 48.1; 44.6
     - 298.0, 48.1; 46.9
   * - south chain registers against north (ps)
     - -10.3 to -11.8
     - -10.3 to -11.9
   * - IR drop VDD / VSS; power at TT
     - 1.34% / 1.60%; 50.3 mW
     - 1.33% / 1.58%; 50.5 mW
   * - abutment, views against flat, SS / TT / FF (ps); chain-net slew at SS
     - 0.7 / 0.5 / 0.5; 21.6 ps
     - 1.1 / 0.5 / 0.5; 21.6 ps
   * - worst slack of two abutted instances flat against one alone, setup SS, hold FF (ps)
     - 18.2 and 18.2, 19.9 and 19.9
     - 18.2 and 18.2, 20.2 and 20.2

Cells the layout adds
---------------------

The routed 1.0 layout has 61,170 placed cells against about 57,000 in the plan. Its database holds 13,393 cells added after synthesis (not 13,983), of which 11,767 are buffers, inverters or hold delay cells.
``make buffer-report`` on the 1.0 layout of this run sorts the 13,393 cells that the layout flow added after synthesis by cause, from names and connectivity in the database (1,626 synthesized cells, 728 of them buffers or inverters, were taken out on the way).

.. list-table:: Cells added by the layout flow, 1.0 layout of run r14 (make buffer-report)
   :header-rows: 1

   * - Cause
     - Cells
     - Area (um2)
   * - clock tree
     - 621
     - 131.60
   * - of which trunk (roots, repeaters and the split at its end)
     - 6
     - 2.39
   * - of which tree buffers
     - 577
     - 122.52
   * - of which chain branches (heads, repeaters, taps and leaves)
     - 12
     - 2.86
   * - of which SRAM clock leaves
     - 6
     - 1.69
   * - of which delay buffers of branch balance
     - 20
     - 2.14
   * - port buffers
     - 374
     - 30.60
   * - of which inputs
     - 262
     - 19.17
   * - of which outputs
     - 112
     - 11.43
   * - hold buffers, by the source of the path
     - 6,196
     - 390.83
   * - of which input ports
     - 302
     - 19.54
   * - of which chain ports
     - 138
     - 10.83
   * - of which SRAM outputs
     - 0
     - 0.00
   * - of which registers to SRAM inputs
     - 783
     - 53.20
   * - of which registers to output ports
     - 0
     - 0.00
   * - of which register to register, clk_core
     - 84
     - 4.93
   * - of which register to register, clk_cfg
     - 1
     - 0.06
   * - of which register to register, between clk_core and clk_cfg
     - 626
     - 49.08
   * - of which scan shift paths
     - 4,262
     - 253.20
   * - slew, capacitance and fanout repair
     - 3,325
     - 267.21
   * - of which buffers of timing-driven global placement
     - 3,318
     - 266.54
   * - of which buffers of later repair_design
     - 5
     - 0.58
   * - of which copies of tie cells
     - 2
     - 0.09
   * - setup repair
     - 2,877
     - 247.41
   * - of which buffers and inverters
     - 1,253
     - 104.35
   * - of which rebuilt logic
     - 1,624
     - 143.06
   * - added in all
     - 13,393
     - 1,067.65

The hold buffers on scan shift paths are the largest group. A chain link runs from one flop's QN straight to the next flop's SI, often a few microns away, so nearly every link needs delay at FF to meet hold with the ECO margin of 20 ps. Stitching the chains with fewer short links, or a lower hold margin on shift paths alone, is where the next work on area and power can start.
The ECO of 1.1 adds 1,116 cells to these: 769 gates copied from the patched netlist, 67 flops, 117 setup buffers and 163 hold buffers.

Not run
-------

- The IR drop of 1.1 was computed at the assumed strap offset only, not at the seven others of run r11, because the grid is unchanged and the ECO adds about 0.2 mW.
