r06: SIGNOFF PASS with every own measurement passing
====================================================

The fourth pass (``make signoff SIGNOFF_FLAGS=--record`` in the working checkout at commit ae917a5, with every stage whose inputs changed rebuilt, from the tree onwards) gave SIGNOFF PASS, and every own measurement that ``make signoff`` runs after it passed.
It recorded its figures in runs/signoff.csv.
The check lines are in r06_signoff.txt.

The only change from r05 is the clock-tree slew repair on global routes.
In r05 one clock net (a BUFx12f driving 81 um of wire to eight leaf buffers and two SRAM clock leaves) left two leaf inputs at 61.5 ps of slew at SS, over the SDC's 60 ps clock-path limit.
The global-route stage now steps up the driver of every clock-tree net whose slew at SS on the global routes is above the limit less 9 ps, and that net got a BUFx24.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - r05
     - r06
   * - worst clock-tree slew at SS / TT (own report, ps)
     - 61.5 / 52.8
     - 48.7 / 43.6
   * - setup slack, func, SS / TT / FF (ps)
     - +10.9 / +172.7 / +258.6
     - +10.6 / +172.2 / +257.4
   * - hold slack, func and shift, SS / TT / FF (ps)
     - +34.8 / +21.5 / +11.1
     - +34.9 / +21.4 / +11.5
   * - clk_core insertion at SS, skew (own report, ps)
     - 344.4, 38.7
     - 344.5, 38.8
   * - south chain registers against north (ps)
     - -9.5 to -11.9
     - -9.7 to -12.0
   * - abutment, worst view against flat (ps)
     - 3.7
     - 4.0
   * - static IR drop
     - 1.62%
     - 1.72%
   * - power at TT
     - 49.6 mW
     - 49.6 mW

.. code-block:: text

   SIGNOFF PASS gpm_refine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   slvt_share: PASS
   clock_report: PASS
   abutment_check: PASS
   scan_shift: PASS
   reset_xcheck: PASS (rtl)
   reset_xcheck: PASS (netlist)

The run reused the synthesis and placement stages of the same content from earlier in the working checkout.
Run r07 then repeated ``make signoff`` from a clean checkout of the same commit, with an empty build folder: SIGNOFF PASS with 29 checks passed (record included, against the figures of r05) and every own measurement passing (r07_signoff.txt).
Paths through the SRAMs, power and IR drop rest on the SRAMs' typical-only views and are estimates.
