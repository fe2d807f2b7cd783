gpm_refine release 1.0
======================

Release 1.0 is gpm_refine at commit 210bb71: the RTL with the staging set and COMMIT register (design review DR-13), the 228.096 x 142.560 um outline at 1.6:1, and the layout flow with the chain strips, the clock trunk with repeaters and the hold ECO on the routed database.
It is signed off, with nothing open in signoff/pending.

Contents
--------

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
-------------------------------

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
-----------------------

- The SRAM macros have typical-only timing and power views. Paths through the macros carry 10% derates, and the power and the static IR drop rest on the assumed 1.4 mW and 1.1 mW of each macro.
- The kit has no layout of the SRAM macros, so DRC and LVS treat them as black boxes by their LEF pins.
- The IR drop assumes the top's M8 straps every 20 um. Sign-off computed it at the offset given in :doc:`integration`, and run r11 at the seven other offsets at which such a grid meets the instances of a column (1.62% at the worst), on the same layout after the release, with commit c45f192, which adds only ``make ir-offsets`` and the offset option of the feed-point generator.

Open
----

- Three mutants survive, because they change no output in any reachable state (:doc:`verification`). The mutant bars pass with them.
- The hold slack at FF is 18.1 ps. A flat top reads hold inside a block somewhat lower than the block alone, and that loss has not been measured for this block.
