Run r39: release run of 1.5
===========================

``make release-run RELEASE_COMMIT=abed5aa`` (scripts/release_run.sh) cloned the release commit into a new folder with no build folder and ran, in order, ``make signoff SIGNOFF_FLAGS=--release``, ``make ir-offsets``, ``make handoff`` and the pictures of every configuration (1g125, 1g25, square), with a log of each step and a summary.
``make signoff`` created build/ itself.

::

    release run of abed5aa (abed5aa), build folder present after checkout: no
    configurations: 1g125 1g25 square
    step               start (UTC)          end (UTC)             seconds  exit  command
    signoff            2026-12-26 17:53:35  2026-12-26 19:19:11      5136     0  make signoff SIGNOFF_FLAGS=--release
    ir_offsets         2026-12-26 19:19:11  2026-12-26 20:26:22      4031     0  make ir-offsets
    handoff            2026-12-26 20:26:22  2026-12-26 20:29:09       167     0  make handoff
    pictures_1g125     2026-12-26 20:29:09  2026-12-26 20:29:23        14     0  make GRADE=1g125 unit-picture readme-picture
    pictures_1g25      2026-12-26 20:29:23  2026-12-26 20:29:38        15     0  make GRADE=1g25 unit-picture readme-picture
    pictures_square    2026-12-26 20:29:38  2026-12-26 20:29:54        16     0  make GRADE=square unit-picture readme-picture
    ended 2026-12-26 20:29:54 UTC after 9379 s, every step exited 0
    SIGNOFF PASS gpm_refine: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS gpm_refine_1g25: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS gpm_refine_square: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS gpm_refine_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS gpm_refine_1g25_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

All five sign-offs passed with the release bars and the record (figures within 2% of runs/signoff.csv, recorded by runs r36 and r38).
The lock check was not applicable in this clone, because the new folder lies outside the tree that holds the locked files. ``signoff run --only lock`` passed on all five configurations in the working checkout at commit 19c808c, whose locked copies, testbench and test cases equal the release commit's.
``make signoff`` exited 0: every own measurement passed on the five layouts, and the mixed column (both orders at 888.9 ps), the idle-edge bench, the proof of the counters and the proof of the slot order with its mutant passed:

::

    ceiling on added                                              6028  ceiling 7000, pass      (square)
    ceiling on placed                                            55120  ceiling 56000, pass     (square)
      insertion max       274.6 ps  at u_chain/north_data[4]$_DFFE_PP_/CLK  (limit 350)   (square)
      skew                 30.5 ps  (limit 80)                                          (square)
    gpm_refine south of gpm_refine_1g25 at 888.9 ps ... abutment_check: PASS
    gpm_refine_1g25 south of gpm_refine at 888.9 ps ... abutment_check: PASS
    SBY [slot_order_prove] summary: successful proof by k-induction.
    mutant caught: the proof fails when the release frees the newer slot

Every final DEF equals its working build's byte for byte: the bases and ECOs of both grades run r36's (md5 42832f78... and 1424c9bd..., 73cca380... and fd4dff44...), and the derivative run r38's (7652ed4f...).
So the figures of runs/r36_signoff.rst hold for the grades and those of runs/r38_square.rst for the derivative, and the mixed column kept at least 341.5 ps of setup and 102.7 ps of hold, as in release 1.4.1.

``make ir-offsets`` passed at all 35 offsets (seven for each layout, both rails), the worst 1.469% in the 1.125 GHz base, 1.471% in its ECO, 1.700% in the 1.25 GHz base and in its ECO, and 1.783% in the derivative, on VSS with the straps 15.68 um north of the assumed grid (limit 2%).
``make handoff`` built the three packages, each with 12 files and a manifest, at commit abed5aa: build/handoff/gpm_refine and build/handoff/gpm_refine_1g25 from the grades' ECO layouts, and build/handoff/gpm_refine_square from the derivative's layout, whose files and cell are named gpm_refine_square (the manifest's first line says so).
``make pin-table PIN_TABLE_RUN=r39`` in the same clone afterwards wrote pin tables equal to runs r37's and r38's but for their run lines (doc/pins.rst, doc/pins_square.rst).
The pictures are runs/routed_r39_1g125_small.png, runs/units_r39_1g125.png, runs/units_r39_1g25.png and runs/units_r39_square.png, drawn with the corrected legend.

CI (.ci/run, which runs ``make ci``, now with the derivative through placement, its equivalence with the patched RTL, its early sign-off and floorplan check, and the slot-order proof) passed on a clean clone of abed5aa with an empty HOME in 1,222 s, started while this run's sign-off used the machine, and on a clean clone of 19c808c, whose build inputs equal abed5aa's, in 656 s on an idle machine.
