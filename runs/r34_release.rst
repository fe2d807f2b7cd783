Run r34: release run of 1.4
===========================

The release run cloned commit 1d45688 into a new folder with no build folder and ran, in order, ``make signoff SIGNOFF_FLAGS=--release``, ``make ir-offsets`` and ``make handoff``.
A script kept outside the repository ran these steps with the machine's tools.
``make signoff`` created build/ itself, so a fresh clone runs it as it stands.

::

    r34 start Sat Dec 26 09:26:23 UTC 2026 commit 1d45688, build folder present: no
    make signoff SIGNOFF_FLAGS=--release rc=2 at 4487 s
    SIGNOFF PASS gpm_refine: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS gpm_refine_1g25: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS gpm_refine_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS gpm_refine_1g25_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

All four sign-offs passed with the release bars and the record (figures within 2% of runs/signoff.csv).
``make signoff`` exited with a failure because of two own measurements over their ceilings, which tb/pending lists:

::

    ceiling on added                                              7154  ceiling 7000, FAIL      (1.125 GHz base and ECO)
      clock tree and gates                             5.903 of    5.800  FAIL              (1.25 GHz base; ECO 5.904)

At commit 1d45688 a failing own measurement stopped the ones after it in its grade, so in the same clone and build the own measurements of all four layouts were run again with ``make -k``; every other one passed (SLVT share, clock report, abutment, scan shift, four-state reset on the RTL, the synthesized and the final netlist, buffer report but the 1.125 GHz ceiling, SRAM gate check, leakage, spare report: 357 spares and 17 used in the 1.125 GHz ECO, 361 and 18 in the fast one).
The mixed column, the idle-edge bench and the proof passed:

::

    gpm_refine south of gpm_refine_1g25 at 888.9 ps ... abutment_check: PASS
    gpm_refine_1g25 south of gpm_refine at 888.9 ps ... abutment_check: PASS
    macro_idle_check: PASS: 12 bench runs with rd_out flipped after idle SRAM edges
    SBY 10:41:09 [record_count_prove] DONE (PASS, rc=0)

.. list-table:: Figures of the release run
   :header-rows: 1

   * - Figure
     - 1.125 GHz base
     - 1.125 GHz ECO
     - 1.25 GHz base
     - 1.25 GHz ECO
   * - setup SS (ps), hold FF (ps)
     - +33.4, +8.8
     - +33.4, +8.7
     - +18.5, +6.5
     - +18.5, +6.5
   * - cell area (um2), placed cells
     - 8,182.5, 54,889
     - 8,182.5, 54,889
     - 8,231.8, 56,032
     - 8,231.8, 56,032
   * - power at TT (mW)
     - 43.46
     - 43.46
     - 49.02
     - 49.02
   * - IR drop, worse rail; worst of the seven other offsets
     - 1.43%; 1.46%
     - 1.43%; 1.46%
     - 1.81%; 1.75%
     - 1.81%; 1.75%
   * - cells added, removed, resized, moved; nets rerouted
     -
     - 0, 0, 0, 0; 39
     -
     - 0, 0, 0, 0; 43

The 1.125 GHz layouts equal run r33's byte for byte (final DEFs of base and ECO).
The fast grade's equal the working checkout's after commit b603f77 took the tree option of run r29 out; run r33 had signed them off with the option, so its fast-grade figures differ (area 8,243.0 against 8,231.8 um2, power 49.00 against 49.02 mW, clock-tree power 5.52 against 5.90 mW).

``make ir-offsets`` passed at all 28 offsets (seven for each layout), the worst 1.46% at 1.125 GHz and 1.75% at 1.25 GHz (limit 2%).
``make handoff`` built both packages from the ECO layouts, each with 12 files and a manifest (build/handoff/gpm_refine and build/handoff/gpm_refine_1g25), and the script's own ``make handoff`` after ``make ir-offsets`` repacked them (rc=0), as did the pictures of both grades.

::

    make ir-offsets rc=0 at 7915 s
    make handoff rc=0 at 7984 s
    pictures 1g125 rc=0 at 8000 s
    pictures 1g25 rc=0 at 8016 s
    r34 end Sat Dec 26 11:39:59 UTC 2026 The pin table written from the 1.125 GHz ECO's abstract equals release 1.3's but for its run line (doc/pins.rst), so the pins and the outline are 1.3's.
It was started beside ``make ir-offsets`` in the same clone, to finish within the session, rather than after it.

CI (.ci/run, which runs ``make ci``) passed on a clean clone of 1d45688 with an empty HOME in 929 s while this run used the machine.
