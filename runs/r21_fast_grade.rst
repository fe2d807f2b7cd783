Runs r21 to r27: the 1.25 GHz grade
===================================

These runs brought up the 1.25 GHz grade beside the 1.125 GHz one, from release 1.2's RTL.
Each ran the layout flow at eight threads in the working checkout, the two grades side by side.
Setup and hold below are the final stage's own report (flow extraction, SS setup and worst hold of the three corners) unless marked as global route or sign-off.

Paths by class before and after
-------------------------------

Release 1.2's routed layout (run r20), timed against the 800 ps constraints at SS (make path-classes on that layout), had 865 endpoints under 0 ps.
The 1.25 GHz layout of run r23 has 65 endpoints under +30 ps, and none under +14.9 ps.

.. list-table:: Setup by class at SS (ps)
   :header-rows: 1

   * - Start -> end
     - 1.2 at 800 ps, endpoints under 0
     - Worst
     - r23, endpoints under +30
     - Worst
   * - u_eval_front -> lane evaluators
     - 250
     - -55.2
     - 32
     - +14.9
   * - u_blend_satd -> u_blend_satd
     - 155
     - -65.9
     - 7
     - +22.8
   * - u_mask_gen -> u_mask_gen
     - 92
     - -57.3
     - 5
     - +21.7
   * - evaluators -> evaluators
     - 78
     - -65.6
     - 12
     - +16.7
   * - SRAM read registers -> u_blend_satd
     - 105
     - -49.2
     - 2
     - +25.8
   * - u_sequencer -> u_blend_satd
     - 49
     - -59.1
     - 0
     -
   * - ports -> u_intake (job_valid)
     - 33
     - -51.3
     - 0
     -
   * - ports -> u_regs (s_axi_araddr, clk_cfg)
     - 29
     - -94.0
     - 0
     -
   * - u_split_rank, evaluators -> u_split_rank
     - 52
     - -62.7
     - 0
     -
   * - u_decision, u_sequencer, u_blend_satd -> u_decision
     - 16
     - -60.9
     - 7
     - +15.5
   * - others
     - 6
     - -11.3
     - 0
     -

The port classes carried 154 ps of hold cells on the segment that their long paths share with short ones (job_data into u_intake, the clk_core counters into the read multiplexer).
At 800 ps hold repair put its cells on those short branches, and the port paths keep more than 30 ps.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - r21
     - 1.25 GHz synthesis against 800 ps with SLVT (50,183 cells, 7,186 um2), setup repair alone may take SLVT cells
     - Global route: -1.8 ps setup, all on u_regs SE pins (the scan enable tree, which the flow frees for hold repair), hold +5.1 ps, 8,016 cells added. Routing stopped at filler placement (DPL-0050, no SLVT filler).
   * - r22
     - fixed chain port cells; no setup on the flow's scan enable tree; SLVT fillers
     - 1.25 GHz: +15.7 ps, hold +5.1 ps, SLVT 19.0%, 7,029 cells added, 55,471 placed, but clk_core insertion 388.3 ps in the final report. The tree builder delayed every tree by up to 41 and 53 ps to spare hold cells between them (CTS-0957). 1.125 GHz: +9.8 ps, hold +9.4 ps, insertion 320.2 ps.
   * - r23
     - trees do not wait for one another (``-no_tree_balance``)
     - 1.25 GHz: +14.9 ps, hold +5.9 ps, insertion 362.4 ps in the final report and 335.9 ps in the clock report (limit 350), skew 50.4 ps. 1.125 GHz unchanged.
   * - r24
     - first whole sign-off of both grades
     - Stopped: structure and crossings could not read the final netlist, where a chain delay cell and its output net had one name.
   * - r25
     - delay cells drive nets named ``<port>_delayed_N``
     - The layouts of r23 again. structure, crossings, frozen, sdc and exceptions pass on both grades.
   * - r26
     - whole sign-off of both grades (``make signoff SIGNOFF_FLAGS=--record``)
     - 1.125 GHz: every check that ran passed but design, which allows 12 bench runs and met 13 with the run at 0.8 ns; stopped in drc to take the next change. Two reset tests now share one run.
   * - r27
     - a fixed tap on each chain output register's QN takes its other loads, and the scan chains are stitched through it
     - Whole sign-off of both grades with --record (commit cc7dea0): SIGNOFF PASS on each, 29 checks, and every own measurement passes (runs/r27_signoff.txt).

The chain output registers' QN nets also carried the scan input of the next flop, whose wire the scan re-stitching sets.
With the taps, the clock-to-output arcs of the 64 data bits lie within 6.4 ps of each other for each timing group at SS (38 to 42 ps before), and the input arcs within 2.8 ps.
The taps moved the chain branches of the 1.125 GHz tree about 20 ps later against its core (final report: insertion 346.1 ps, skew 64.1 ps), within the clock report's limits.

Run r27
-------

.. code-block:: text

   figures: ... cell_area_um2=8151.6 power_mw=43.612 period_ns=0.8889 setup_slack_ns=0.023938 hold_slack_ns=0.007763
   SIGNOFF PASS gpm_refine: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   figures: ... cell_area_um2=8155.9 power_mw=48.457 period_ns=0.8 setup_slack_ns=0.0183 hold_slack_ns=0.006528 cu_energy_nj=88.811
   SIGNOFF PASS gpm_refine_1g25: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
     SLVT share 19.76% of 55450 cells, limit 25.0%
     insertion max       335.2 ps  at u_chain/north_data[4]$_DFFE_PP_/CLK  (limit 350)

The whole run took 54 minutes for both grades, one after the other, and no process of it held more than 7.4 GB.
The record check is not applicable in a run that records.
