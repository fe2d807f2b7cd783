Run r47: release run of 1.6.1
=============================

``make release-run RELEASE_DIR=/work/rel161 RELEASE_COMMIT=b4eda22 RELEASE_BUILD=/var/cache/rel161_build`` (scripts/release_run.sh) cloned the release commit into a new folder beside the locked files, with no build folder, and ran ``make signoff SIGNOFF_FLAGS=--release`` on all six configurations, then ``make ir-offsets``, ``make handoff`` and the pictures.
The clone lies inside the tree of the locked files, so the lock check ran in every sign-off and passed.

::

    release run of b4eda22 (b4eda22) from /work/main in /work/rel161
    build folder present after checkout: no
    build is a symlink to /var/cache/rel161_build
    configurations: 1g125 1g25 square wide
    step               start (UTC)          end (UTC)             seconds  exit  command
    signoff            2026-12-27 23:56:00  2026-12-28 01:37:38      6099     0  make signoff SIGNOFF_FLAGS=--release
    ir_offsets         2026-12-28 01:37:38  2026-12-28 02:36:25      3527     0  make ir-offsets
    handoff            2026-12-28 02:36:25  2026-12-28 02:39:13       168     0  make handoff
    pictures_1g125     2026-12-28 02:39:13  2026-12-28 02:39:23        10     0  make GRADE=1g125 unit-picture readme-picture
    pictures_1g25      2026-12-28 02:39:23  2026-12-28 02:39:32         9     0  make GRADE=1g25 unit-picture readme-picture
    pictures_square    2026-12-28 02:39:32  2026-12-28 02:39:44        12     0  make GRADE=square unit-picture readme-picture
    pictures_wide      2026-12-28 02:39:44  2026-12-28 02:39:55        11     0  make GRADE=wide unit-picture readme-picture
    ended 2026-12-28 02:39:55 UTC after 9836 s, every step exited 0

    SIGNOFF PASS gpm_refine: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS gpm_refine_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS gpm_refine_1g25: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS gpm_refine_1g25_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS gpm_refine_square: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS gpm_refine_wide: 30 passed; not applicable: antenna, rebuilt, levels, faults

All six sign-offs passed with the release bars, the lock and the record (every main figure within 2% of runs/signoff.csv).
The wide derivative's rows of runs/signoff.csv are run r46's, and its figures here equal them to the last digit.
The 1.25 GHz base's and ECO's rows still hold run r44's figures from before the setup round on their extracted routes (cell area 8,342.63 um2 against 8,362.49 um2 here), within 2%.

``make signoff`` exited 0: every own measurement passed on the six layouts, and the mixed column (the grades' ECOs abutted in both orders, and the wide derivative with each of them in both orders, six pairs at 888.9 ps, at least 336.2 ps of setup at SS and 103.8 ps of hold at FF on the chain paths, flat), the idle-edge benches of the 1.1 RTL and of the wide derivative, the wide derivative's rule-breaking copies, the proof of the counters and the proof of the slot order with its mutant passed:

::

    ceiling on added                                              6842  ceiling 7000, pass     (1.125 GHz base and ECO)
    ceiling on added                                              6301  ceiling 9000, pass     (1.25 GHz base and ECO)
    ceiling on added                                              5933  ceiling 7000, pass     (square)
    ceiling on added                                              6544  ceiling 7000, pass     (wide)
    abutment_check: PASS                                                                      (six mixed pairs)
    macro_idle_check: PASS: 12 bench runs with rd_out flipped after idle SRAM edges
    variants: PASS: every copy that breaks a rule fails
    SBY  1:37:35 [slot_order_prove] summary: successful proof by k-induction.
    mutant caught: the proof fails when the release frees the newer slot

The clock report now times sign-off's extraction of each layout (commit 5fd546c):

.. list-table:: Clock report on sign-off's extraction, SS
   :header-rows: 1

   * - Configuration
     - insertion (ps)
     - skew (ps)
     - south minus north (ps)
     - worst clock-tree slew (ps), pin
     - on the flow's extraction (ps)
   * - 1.125 GHz ECO (base alike)
     - 310.5
     - 43.7
     - -10.5 to -12.7
     - 51.9, u_pred_a0's SRAM clock gate
     - 49.1 (r45)
   * - 1.25 GHz ECO (base alike)
     - 311.3
     - 42.5
     - -11.3 to -13.5
     - 58.3, u_source's SRAM clock gate
     - 56.2 (r45)
   * - square
     - 300.4
     - 45.5
     - -11.3 to -13.6
     - 52.5, u_pred_b0's SRAM clock gate
     - 50.4 (r45)
   * - wide
     - 334.4
     - 60.8
     - -12.0 to -14.0
     - 47.2, u_weight's SRAM clock gate
     - 43.5 (r46)

Every final DEF of the grades and of the square derivative equals release 1.6's (the checksums of run r45), and the wide derivative's equals run r46's in the working checkout:

::

    3aa1ba273aa37566  gpm_refine/final/gpm_refine.def
    08277799a0adad0a  gpm_refine_1g25/final/gpm_refine.def
    fb4120d3aebe71eb  gpm_refine_square/final/gpm_refine.def
    6cde81da945782c3  gpm_refine_wide/final/gpm_refine.def
    50d450b0918414d5  eco/gpm_refine/final/gpm_refine.def
    585525ce38bf14de  eco/gpm_refine_1g25/final/gpm_refine.def

``make ir-offsets`` passed at every offset:

::

    make ir-offsets: 42 offsets, 84 rail checks, all within 2% (exit 0)
    1.125 GHz base and ECO   worst 1.547%  VDD, straps 10.24 um north
    1.25 GHz base and ECO    worst 1.813%  VDD, straps 7.68 um north
    square derivative        worst 1.913%  VSS, straps 16.40 um north
    wide derivative          worst 1.142%  VDD, straps 12.80 um north

The wide derivative reads 1.06% at the assumed grid in sign-off, against 1.11% in release 1.6.
``make handoff`` built the four packages, each with 12 files and a manifest that names commit b4eda22: build/handoff/gpm_refine and build/handoff/gpm_refine_1g25 from the grades' ECO layouts, and build/handoff/gpm_refine_square and build/handoff/gpm_refine_wide from the derivatives' layouts, with their cells renamed after them.
The pictures of the grades and of the square derivative equal release 1.6's byte for byte (runs/routed_r44_1g125_small.png, runs/units_r44_*.png); the wide derivative's is runs/units_r47_wide.png.

Not run
-------

- ``make ir-margin`` of the wide derivative on its new layout.
- ``make abstract-trial`` in the clone. It ran in the working checkout on the wide derivative's abstract, which equals this run's byte for byte: 392 pins, no router violation with the instance on the top's grid or 0.032 um off it. The other five layouts are release 1.6's.
