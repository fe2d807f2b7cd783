Run r37: release run of 1.4.1
=============================

The release run cloned commit 14af614 (tag v1.4.1) into a new folder with no build folder and ran, in order, ``make signoff SIGNOFF_FLAGS=--release``, ``make ir-offsets``, ``make handoff`` and the pictures of both grades.
A script kept outside the repository ran these steps with the machine's tools. ``make release-run`` (scripts/release_run.sh) now runs the same steps from the repository.
``make signoff`` created build/ itself.

::

    r37 start Sat Dec 26 13:26:34 UTC 2026 commit 14af614, build folder present: no
    make signoff SIGNOFF_FLAGS=--release rc=0 at 4032 s
    SIGNOFF PASS gpm_refine: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS gpm_refine_1g25: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS gpm_refine_1g25_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS gpm_refine_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

All four sign-offs passed with the release bars and the record (figures within 2% of runs/signoff.csv, recorded by run r36).
``make signoff`` exited 0: every own measurement passed on the four layouts, among them the two that release 1.4 missed,

::

    ceiling on added                                              6358  ceiling 7000, pass      (1.125 GHz base and ECO)
      clock tree and gates                             5.498 of    5.800  pass              (1.25 GHz base and ECO)

and the mixed column (both orders at 888.9 ps), the idle-edge bench and the proof passed:

::

    gpm_refine south of gpm_refine_1g25 at 888.9 ps ... abutment_check: PASS
    gpm_refine_1g25 south of gpm_refine at 888.9 ps ... abutment_check: PASS
    macro_idle_check: PASS: 12 bench runs with rd_out flipped after idle SRAM edges
    SBY 14:33:46 [record_count_prove] DONE (PASS, rc=0)

The final DEFs of all four layouts equal run r36's byte for byte (md5 42832f78... and 1424c9bd... for the bases, 73cca380... and fd4dff44... for the ECOs), so every figure of runs/r36_signoff.rst holds for the release: setup at SS +20.6 and +14.2 ps, hold at FF +7.9 and +5.6 ps, cell area 8,168.4 and 8,202.5 um2, placed cells 54,430 and 55,780, power at TT 43.41 and 48.44 mW, IR drop 1.41% and 1.76% (ECOs), and 0 cells changed and 39 and 45 nets rerouted by the ECOs.

Then:

::

    make ir-offsets rc=0 at 7761 s
    make handoff rc=0 at 7874 s
    pictures 1g125 rc=0 at 7892 s
    pictures 1g25 rc=0 at 7910 s
    r37 end Sat Dec 26 15:38:24 UTC 2026

``make ir-offsets`` passed at all 28 offsets (seven for each layout, both rails), the worst 1.469% in the 1.125 GHz base, 1.471% in its ECO, 1.700% in the 1.25 GHz base and 1.700% in its ECO (limit 2%).
``make handoff`` built both packages from the ECO layouts, each with 12 files and a manifest (build/handoff/gpm_refine and build/handoff/gpm_refine_1g25) at commit 14af614.
``make pin-table PIN_TABLE_RUN=r37``, run in the same clone afterwards, wrote a pin table from the 1.125 GHz ECO's abstract that equals release 1.4's but for its run line (doc/pins.rst), so the pins and the outline are 1.3's and 1.4's.
The pictures of both grades' ECO layouts are runs/routed_r37_1g125_small.png, runs/units_r37_1g125.png and runs/units_r37_1g25.png.

CI (.ci/run, which runs ``make ci``) passed on a clean clone of 14af614 with an empty HOME in 752 s, started while this run's ``make ir-offsets`` used the machine.
