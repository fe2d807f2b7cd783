Run r28: release 1.3
====================

Run r28 cloned commit 1916cae (tag v1.3) into a new folder with an empty build folder and ran, one after the other:

- ``make signoff SIGNOFF_FLAGS=--release``: both grades' layouts side by side, then for each grade ``signoff run`` with --release on its configuration, its power breakdown against its ceilings and its own measurements, then the idle-edge bench and the proof of the record counters;
- ``make ir-offsets``: the IR check of both grades at the seven other strap offsets;
- ``make handoff``: one package for each grade, each with its manifest;
- ``make readme-picture unit-picture`` for each grade.

Every step exited 0 in 90 minutes (runs/r28_signoff.txt).
Each configuration gave SIGNOFF PASS with --release, 30 checks including the record, and every figure of the record equals run r27's to the last digit.
Every own measurement passed in both grades, with the figures of r27.

.. code-block:: text

   SIGNOFF PASS gpm_refine: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS gpm_refine_1g25: 30 passed; not applicable: antenna, rebuilt, levels, faults
   handoff: 12 files and MANIFEST.tsv in build/handoff/gpm_refine at 1916caed3872263f507cf9f16c2ca56665949cdd
   handoff: 12 files and MANIFEST.tsv in build/handoff/gpm_refine_1g25 at 1916caed3872263f507cf9f16c2ca56665949cdd

.. list-table:: Static IR drop at the seven other strap offsets, worse rail (make ir-offsets)
   :header-rows: 1

   * - Straps north of the assumed grid (um)
     - 1.125 GHz
     - 1.25 GHz
   * - 0 (sign-off)
     - 1.36%
     - 1.77%
   * - 2.56
     - 1.33%
     - 1.45%
   * - 5.12
     - 1.35%
     - 1.55%
   * - 7.68
     - 1.40%
     - 1.71%
   * - 10.24
     - 1.39%
     - 1.77%
   * - 12.80
     - 1.28%
     - 1.40%
   * - 15.36
     - 1.30%
     - 1.60%
   * - 17.92
     - 1.30%
     - 1.70%

The two packages hold the same files, and their functional constraints differ in the periods (888.9 and 800 ps).
The pin table written from the fast grade's abstract equals the one from 1.125 GHz's and 1.2's but for the run's name.
runs/routed_r28_1g25_small.png, runs/units_r28_1g25.png and runs/units_r28_1g125.png are the pictures of this run.
