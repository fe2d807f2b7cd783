Run r33: both bases and both ECOs of release 1.4 signed off
===========================================================

Run r33 rebuilt both bases with the read-data hooks of the fast grade (commit b603f77 and after), built both ECOs, and signed off all four configurations in the working checkout with ``--record``, each followed by its power breakdown and own measurements.
The runs went two or three side by side on 4 to 7 threads each.

The 1.125 GHz base came out byte for byte the same as in run r31 (the same final DEF, md5 76850c28...), so its sign-off of run r32, with ``--record``, stands for it, and only its own measurements ran again.
The fast grade's base and ECO were built and signed off with the tree option of run r29 (no skew on purpose). The option was taken out at commit b603f77, before the release commit, and the release run r34 rebuilt the fast grade without it; its figures there differ (runs/r34_release.rst), within the record's 2%.

::

    figures: ... cell_area_um2=8182.5 ... power_mw=43.463 period_ns=0.8889 setup_slack_ns=0.033355 hold_slack_ns=0.008765
    SIGNOFF PASS gpm_refine: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    figures: ... cell_area_um2=8243 ... power_mw=49.003 period_ns=0.8 setup_slack_ns=0.017687 hold_slack_ns=0.005503 ... cu_energy_nj=89.813
    SIGNOFF PASS gpm_refine_1g25: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    figures: ... cell_area_um2=8182.5 ... power_mw=43.464 period_ns=0.8889 setup_slack_ns=0.033355 hold_slack_ns=0.008666
    SIGNOFF PASS gpm_refine_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    figures: ... cell_area_um2=8243 ... power_mw=49.005 period_ns=0.8 setup_slack_ns=0.017304 hold_slack_ns=0.005503 ... cu_energy_nj=89.817
    SIGNOFF PASS gpm_refine_1g25_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Both ECOs' frozen checks passed with 10 of 10 items (base_layers, ports, pins, pin order, outline, clock tree, and the wires and vias of M8, M9, V7 and V8), with 0 cells added, removed, resized or moved, and 39 and 44 nets rerouted.
Their equivalence checks passed against the synthesized patched RTL, and the patched bench passed with 99.67% of lines and 98.86% of branches, and 29 of 30 mutants and 18 of 20 in control logic caught.

Own measurements
----------------

Every own measurement passed on the four layouts but one:

::

    ceiling on added                                              7154  ceiling 7000, FAIL
    buffer_breakdown: FAIL: a figure is over its ceiling

in the 1.125 GHz base and, with the same cells, its ECO (tb/pending).
The first buffer report of the fast grade's ECO failed too ("11953 added cells fit no group"), because it read the patched synthesis, whose cell names the layout does not hold; the report of an ECO layout now reads its base's synthesis (commit 0e85bcb), and then passed (7,218 against 9,000).
Where a failing measurement stopped make before the rest of the list, the rest was run again with ``make -k`` and passed: SLVT share, clock report, abutment, scan shift, four-state reset on the RTL, the synthesized and the final netlist (the patched ones for the ECOs), the SRAM gate check, leakage and the spare report.

.. list-table::
   :header-rows: 1

   * - Measurement
     - 1.125 GHz base and ECO
     - 1.25 GHz base and ECO
   * - SLVT share
     - 0%
     - 19.84%
   * - insertion, skew at SS (ps)
     - 309.4, 47.2
     - 310.5, 39.8
   * - chain arrival, south against north (ps)
     - -10.7 to -12.9
     - -10.9 to -12.8
   * - abutment, views against flat, SS / TT / FF (ps)
     - 1.0 / 0.5 / 0.6
     - 1.0 / 0.5 / 0.7
   * - spare report
     - 357 spares, 0 used in the base, 17 in the ECO
     - 361 spares, 1 used in the base (the tie of the hooks), 18 in the ECO

Not run in r33: the IR drop at the seven other strap offsets, the hand-off packages and the mixed column, which the release run makes.
