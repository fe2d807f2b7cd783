gpm_refine releases
===================

Release 1.0
-----------

Release 1.0 is gpm_refine at commit 210bb71: the RTL with the staging set and COMMIT register (design review DR-13), the 228.096 x 142.560 um outline at 1.6:1, and the layout flow with the chain strips, the clock trunk with repeaters and the hold ECO on the routed database.
It is signed off, with nothing open in signoff/pending.

Contents
~~~~~~~~

We hand the top-level owner the package that ``make handoff`` builds in build/handoff/ (its files are listed in :doc:`integration`):

- the merged GDS, with the six SRAM macros as empty cells;
- the LEF abstract, whose pins are in :doc:`pins`;
- the gate-level netlist without fill, decap and tap cells;
- Liberty timing views at SS, TT and FF, each written in a session of its own;
- the SPEF of each extraction corner;
- the SDC of the func and shift modes as signed off, standing alone;
- the abutment timing report of two stacked instances at SS, TT and FF;
- MANIFEST.tsv with the checksum, commit and make target of each file.

None of it is committed. The repository rebuilds it from its own files and the installed tools.

How it was built and signed off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We closed the design in the working checkout with run r09 (commit 2964230, ``make signoff SIGNOFF_FLAGS=--record``), which gave SIGNOFF PASS and passed every own measurement.
Commit 210bb71 adds its recorded figures and the pin table to that, and changes nothing that the build reads.
The release run r10 cloned 210bb71 into a new folder with an empty build folder and ran, in order:

- ``make signoff``, which builds synthesis to the views, runs the whole sign-off and then the own measurements (SLVT share, clock report, abutment, scan shift through the eight chains, four-state reset on the RTL and the netlist);
- ``signoff run signoff/gpm_refine.toml --release`` on the same build;
- ``make handoff``.

Both sign-off verdicts were SIGNOFF PASS, and every own measurement passed.
The figures are in the README and in runs/r10_release.rst, and the check lines in runs/r10_signoff.txt.
CI (``.ci/run``, which runs ``make ci``) passed on a clean clone of the same commit with an empty HOME.

What rests on estimates
~~~~~~~~~~~~~~~~~~~~~~~

- The SRAM macros have typical-only timing and power views. Paths through the macros carry 10% derates, and the power and the static IR drop rest on the assumed 1.4 mW and 1.1 mW of each macro.
- The kit has no layout of the SRAM macros, so DRC and LVS treat them as black boxes by their LEF pins.
- The IR drop assumes the top's M8 straps every 20 um. Sign-off computed it at the offset given in :doc:`integration`, and run r11 at the seven other offsets at which such a grid meets the instances of a column (1.62% at the worst), on the same layout after the release, with commit c45f192, which adds only ``make ir-offsets`` and the offset option of the feed-point generator.

Open
~~~~

- Three mutants survive, because they change no output in any reachable state (:doc:`verification`). The mutant bars pass with them.
- The hold slack at FF is 18.1 ps. A flat top reads hold inside a block somewhat lower than the block alone, and that loss has not been measured for this block.

Release 1.1
-----------

Release 1.1 adds two read-only registers, RECORDS and ERRORS, which count the records that an instance has sent and the last error (:doc:`interface`).
It is a functional ECO on the routed 1.0 database, so the top keeps the outline, the pins, the chain timing, the power hookup and the place of every 1.0 cell.
The 1.0 RTL, bench and scripts are unchanged, and ``make signoff`` still builds and signs off the 1.0 database first.

How the ECO is built
~~~~~~~~~~~~~~~~~~~~

The RTL, bench and proof changes are patches in eco/, which ``make eco-src`` applies to a copy of the sources in build/eco/src.
The copy is synthesized with the 1.0 synthesis script, and the layout change is made by stages that each save a database under build/eco/layout:

- ``eco-cones`` reads the 1.0 and the patched netlist flat, and finds the new registers and the registers whose next state changed. Each register input is compared by 1,024 random words on shared leaves, then by structure or by a solver where the cone is small. It writes the plan of gates to copy from the patched netlist.
- ``eco-import`` copies those cones into the 1.0 final database by register and port names, removes the gates that are left without loads, hangs each new flop on the leaf net of a nearby 1.0 flop of the same clock (three new flops at most on a leaf), stitches the new flops into the nearest clk_core scan chain, and places the new cells among the 1.0 cells, which are locked.
- ``eco-route`` routes again only the nets that the import touched.
- ``eco-repair`` extracts the routes and repairs setup, slew, load and hold with every 1.0 cell held, and hold buffers only on nets that reach a new cell.
- ``eco-fill``, ``eco-final`` and ``eco-views`` fill the gaps and run the final and view scripts of 1.0 on the result.

signoff/gpm_refine_eco.toml signs off the result with the same limits file. Its frozen table starts from the 1.0 final DEF and keeps ports, pins, pin order, outline, placement and clock tree, with the removed gates and the new flops as named exceptions (signoff/gpm_refine_eco.frozen.toml, written by ``make eco-frozen-update`` and checked against each build). Equivalence compares the final netlist with the synthesized patched RTL.

ECO targets
~~~~~~~~~~~

We set the ECO's goals from this estimate. It was written after trial runs of the import, route and repair stages on the working checkout and after one run of the frozen check on the first ECO layout (1,116 cells added and 1,830 nets rerouted), and before the first sign-off run of the ECO, so it is not independent of those figures.

- No 1.0 cell moves or changes size: cells_moved and cells_resized at most 0.
- Cells added: the plan copies about 770 gates and 67 flops. Repair of a copied cone that synthesis had sized for ideal wires adds up to half as many again, so at most 1,300.
- Nets rerouted: about 1,200 nets touched by the import and 500 by repair, with margin for the router's neighbours, so at most 2,000.

Removed cells are not bounded. They are the gates of the old read multiplexer and its buffers that the new cones leave dead.
