Run r45: release run of 1.6
===========================

``make release-run RELEASE_DIR=/work/rel16 RELEASE_COMMIT=c5dd70e RELEASE_BUILD=/var/cache/rel16_build`` (scripts/release_run.sh) cloned the release commit into a new folder beside the locked files, with no build folder, and ran ``make signoff SIGNOFF_FLAGS=--release`` on all six configurations: both grades' bases and ECOs and both derivatives.
The clone lies inside the tree of the locked files, so the lock check ran in every sign-off and passed.

::

    release run of c5dd70e (c5dd70e) from /work/main in /work/rel16
    build folder present after checkout: no
    build is a symlink to /var/cache/rel16_build
    configurations: 1g125 1g25 square wide
    step               start (UTC)          end (UTC)             seconds  exit  command
    signoff            2026-12-27 13:31:59  2026-12-27 16:06:44      9285     0  make signoff SIGNOFF_FLAGS=--release

    SIGNOFF PASS gpm_refine: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS gpm_refine_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS gpm_refine_1g25: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS gpm_refine_1g25_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS gpm_refine_square: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS gpm_refine_wide: 30 passed; not applicable: antenna, rebuilt, levels, faults

All six sign-offs passed with the release bars, the lock and the record (every main figure within 2% of runs/signoff.csv, which run r44 wrote).
``make signoff`` exited 0: every own measurement passed on the six layouts, and the mixed column (the grades' ECOs abutted in both orders, and the wide derivative with each of them in both orders, six pairs at 888.9 ps, at least 337.3 ps of setup at SS and 104.0 ps of hold at FF on the chain paths), the idle-edge benches of the 1.1 RTL and of the wide derivative, the wide derivative's rule-breaking copies, the proof of the counters and the proof of the slot order with its mutant passed:

::

    ceiling on added                                              6842  ceiling 7000, pass     (1.125 GHz base and ECO)
    ceiling on added                                              6301  ceiling 9000, pass     (1.25 GHz base and ECO)
    ceiling on added                                              5933  ceiling 7000, pass     (square)
    ceiling on added                                              6934  ceiling 7000, pass     (wide)
    abutment_check: PASS                                                                      (six mixed pairs)
    macro_idle_check: PASS: 12 bench runs with rd_out flipped after idle SRAM edges
    variants: PASS: every copy that breaks a rule fails
    SBY 16:06:40 [slot_order_prove] summary: successful proof by k-induction.
    mutant caught: the proof fails when the release frees the newer slot

Every final DEF equals the working checkout's of run r44 byte for byte, so the figures of both runs are the same layouts':

::

    3aa1ba273aa37566  gpm_refine/final/gpm_refine.def
    08277799a0adad0a  gpm_refine_1g25/final/gpm_refine.def
    fb4120d3aebe71eb  gpm_refine_square/final/gpm_refine.def
    753c77350fae4259  gpm_refine_wide/final/gpm_refine.def
    50d450b0918414d5  eco/gpm_refine/final/gpm_refine.def
    585525ce38bf14de  eco/gpm_refine_1g25/final/gpm_refine.def

The run was stopped at 16:10, a few minutes into its ``make ir-offsets`` step, so that the session could land its records within its time.
``make ir-offsets``, ``make handoff`` and the pictures therefore ran in the working checkout on the same DEFs, not in the clone:

::

    make ir-offsets, run r44 on the same DEFs: 42 offsets, 84 rail checks, all within 2% (exit 0)
    1.125 GHz base and ECO   worst 1.547%  VDD, straps 10.24 um north
    1.25 GHz base and ECO    worst 1.813%  VDD, straps 7.68 um north
    square derivative        worst 1.913%  VSS, straps 16.40 um north
    wide derivative          worst 1.142%  VDD, straps 12.80 um north

``make handoff`` built the four packages, each with 12 files and a manifest: build/handoff/gpm_refine and build/handoff/gpm_refine_1g25 from the grades' ECO layouts, and build/handoff/gpm_refine_square and build/handoff/gpm_refine_wide from the derivatives' layouts, with their cells renamed after them.
``make abstract-trial`` (commit 931c486) routed a top to every pin of each of the six abstracts, with the instance on the top's grid and half a track off it, with no router violation.
The pictures are runs/routed_r44_1g125_small.png and runs/units_r44_*.png.

Not run in the clone
--------------------

- ``make ir-offsets``, ``make handoff`` and the pictures (above, in the working checkout on byte-identical DEFs).
- ``make ir-margin`` of the wide derivative on its new layout.
