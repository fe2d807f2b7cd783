r10: release 1.0 from a clean checkout
======================================

Run r10 is the release run of gpm_refine 1.0, at commit 210bb71.
The commit was cloned into a new folder whose build folder was an empty directory, and three commands ran there in order:

.. code-block:: text

   make signoff
   signoff run signoff/gpm_refine.toml -j 8 --release --out build/signoff/release
   make handoff

``make signoff`` built every stage from synthesis to the views, ran the whole sign-off and then the own measurements.
It gave SIGNOFF PASS with 29 checks passed, the record among them (against the figures that r09 recorded), and every own measurement passed.
The release run of the sign-off on the same build gave SIGNOFF PASS as well, with nothing open.
``make handoff`` then wrote the package and its manifest.
The check lines of both runs are in r10_signoff.txt, and an excerpt of the abutment timing report in r10_abutment_report.txt.

Every figure equals the one of r09 to the last digit that the reports print: the flow repeats exactly at its fixed thread counts.
The README carries them as the figures of release 1.0, and runs/r09_closure.rst compares them with r06, before the closure.

.. list-table:: Release figures
   :header-rows: 1

   * - Figure
     - r10
   * - setup slack, func, SS / TT / FF (ps)
     - +25.5 / +204.0 / +276.9
   * - hold slack, func and shift, SS / TT / FF (ps)
     - +45.2 / +28.9 / +18.1
   * - clk_core insertion at SS without derates, skew (own report, ps)
     - 298.0, 48.1
   * - south chain registers against north (ps)
     - -10.3 to -11.8
   * - clock-tree slew at SS (own report, ps)
     - 44.6
   * - abutment, worst view against flat, SS / TT / FF (ps)
     - 0.7 / 0.5 / 0.5
   * - worst chain-net slew of the abutted pair, SS / TT / FF (ps)
     - 21.6 / 14.3 / 10.7
   * - static IR drop, VDD / VSS
     - 1.34% / 1.60%
   * - power at TT on the workload
     - 50.3 mW
   * - synthesized cells, placed cells, SLVT share
     - 49,403, 61,170, 0%
   * - die
     - 228.096 x 142.560 um, 32,517 um2

The worst setup path at SS is u_decision/s1_rate[3] to u_decision/s2_product03[21] (21 cells of the rate times lambda product, limited by logic depth).
The worst hold path at FF is u_sequencer/a_address[6] to the address pin of u_pred_a0 (one hold buffer and an inverter, limited by the SRAM's 50 ps hold requirement).

CI (``.ci/run`` with an empty HOME) passed on another clean clone of 210bb71 in 12 minutes, while r10 ran beside it.
The layout pictures runs/units_r10.png and runs/routed_r10_small.png were drawn from r10's final DEF by flow/unit_picture.py, as ``make unit-picture`` and ``make readme-picture`` do.
Paths through the SRAMs, power and IR drop rest on the SRAMs' typical-only views and are estimates.
