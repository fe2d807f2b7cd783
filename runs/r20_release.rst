Run r20: release 1.2 from a clean clone
=======================================

Run r20 cloned commit eab8988 (tag v1.2) into a new folder with an empty build folder and ran, in order:

- ``make signoff``: synthesis to the hand-off views, the whole sign-off, the power by group, every own measurement and the counter proof (31 minutes);
- ``signoff run signoff/gpm_refine.toml --release`` on the same build (22 minutes);
- ``make ir-offsets`` (14 minutes) and ``make handoff``;
- ``make readme-picture unit-picture``, whose pictures are runs/routed_r20_small.png and runs/units_r20.png.

Both verdicts were SIGNOFF PASS with 30 checks, the record check among them, so every main figure lies within 2% of run r19's, and they are equal to the digit:

.. code-block:: text

   SIGNOFF PASS gpm_refine: 30 passed; not applicable: antenna, rebuilt, levels, faults
   figures: bench_cu_cycles=2291 synth_cells=49572 cell_area_um2=8141.1 power_mw=43.266
            setup_slack_ns=0.030156 hold_slack_ns=0.008915

Every own measurement passed: SLVT share 0%, clock report (insertion 307.5 ps, skew 43.0 ps, south chain registers 9.4 to 11.2 ps ahead of the north ones, clock-tree slew 49.2 ps), abutment, scan shift through the eight chains, four-state reset on the RTL, the synthesized and the final netlist, the buffer report within its ceilings (6,780 added, 54,208 placed, 1,623 hold, 58 on scan shift paths), the SRAM gate check and the idle-edge bench.

The IR drop at the seven other strap offsets stays within 1.44% (VDD with the straps 10.24 um north), against 1.42% at the assumed offset.
``make handoff`` packed 12 files and MANIFEST.tsv at commit eab8988.

CI (``.ci/run`` with an empty HOME, which runs ``make ci``) passed on a clean clone of eab8988 in 9 minutes 31 seconds, alongside this run.
The check lines are in runs/r20_signoff.txt.
