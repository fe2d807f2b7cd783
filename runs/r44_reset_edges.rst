Run r44: every configuration laid out with the mended reset edges and the closed abstract
=========================================================================================

Run r44 lays out and signs off all six configurations in the working checkout after two mends that concern every one of them (commits ef4dc57 and 89838d4).
The RTL now clears the registers behind job_ready, the three AXI readies and chain_s_credit one cycle ahead of the reset, so that each output is low in every cycle in which its logic's reset is asserted.
The views stage now writes an abstract that obstructs M1 to M6 over the whole block and M7 but for the reserved tracks.
Every layout was rebuilt from synthesis with ``make layouts`` and ``make eco-layouts`` on 8 threads, and signed off with ``make signoff SIGNOFF_FLAGS=--record``.

Three faults were found on the way and mended before the record was committed.

The wide derivative's chain
---------------------------

The reset pipeline now drives a second net out of its module (reset_next), and the derivative's placement put the chain_s_credit register nearest scan_out[1].
The scan stitch ended chain 1 on it, and the chain port stage, which moves every other load of a chain port register's QN behind a tap, then stopped at the kept scan_out buffer:

::

    [ERROR ODB-0370] Attempt to disconnect term A of dont_touch instance output28558
    Error: detail_place.tcl, 35 ODB-0370

A chain now ends on no flop that drives a port through up to three buffers or inverters (commit 1dcafd2).
The placements of the grades and of the square derivative came out byte-identical with the change, so only the wide derivative's layout differs from the first pass.

The 1.25 GHz grade's setup
--------------------------

The 1.25 GHz base closed at -1.1 ps of setup at SS in the flow's final report, on a lane's adder path from an SDFHx1 that drives 9.1 fF at 150 ps of slew.
Sign-off read +4.6 ps on the same layout, but the own abutment check, which times the flat pair with the flow's timer, failed on it:

::

    abutment_check: FAIL: setup slack of the flat pair at SS: -1.1 ps

The hold ECO stage on the routed database now repairs setup once more on the extracted routes when SS setup is under ECO_SETUP_MARGIN (3 ps), by sizing, buffering and flavour swaps, before the hold round (commit 2a5a613).
A first try with flavour swaps alone changed nothing.
The other three bases read 11.8 to 16.3 ps at that point, skip the round, and their ECO-stage databases and final DEFs are unchanged byte for byte.

.. list-table:: The 1.25 GHz base, SS setup
   :header-rows: 1

   * - Reading
     - Before the setup round
     - After it
   * - ECO stage, extracted (ps)
     - -1.1
     - +3.7
   * - flow's final report (ps)
     - -1.1
     - +3.6
   * - own abutment check, flat pair (ps)
     - -1.1 (FAIL)
     - +3.6 (PASS)
   * - sign-off, ``--only slack`` (ps)
     - +4.6
     - +9.0
   * - nets routed again by the round
     -
     - 493, no router violation after fill

The ECO of the grade was mapped again onto the new base.
Its full sign-off, and the base's, were not run again in this checkout; the release run r45 runs them.

The ECO's busy test
-------------------

The ECO's busy_reset test offered a beat at the edge at which the core reset acts and required it to be taken, which the mended RTL refuses.
Every configuration that runs the patched bench (both ECOs and both derivatives) failed bench, coverage, gate-level simulation and mutants on it in the first sign-off.
eco/40_reset_edges.patch, which also carries the new tests (:doc:`../doc/verification`), now expects the beat to be refused, and those four checks passed in a second run on each of the four configurations (``signoff run ... --record --only lock,design,bench,coverage,mutants,gatesim``).

The new tests on the RTL of release 1.5
---------------------------------------

Before the mend, the five registers cleared at the edge at which their reset acts, so each output was still high in the cycle that ends at it.
In a column whose upper instance is released 16 cycles after the lower one, a credit granted at the upper instance's E4 was counted by the lower one, whose reset had just ended, and the record sent on it was lost.
eco/40_reset_edges.patch was run in the simulator on that RTL before the mend was committed:

- with the ECO's patches, both new runs failed (11 and 27 failures), first at the power-up reset ("job_ready x and chain_s_credit x", "awready x, wready x and arready x") and then at each later reset ("job_ready 1 and chain_s_credit 0 at an edge at which rst_core_n acts");
- on a copy of the base bench with the same tests and the error limit raised: "south neighbor holds 8 credits with 1 of its records in the block, which has 8 places", "1 passing records never arrived", "beat taken at the edge at which rst_core_n acts", "descriptor taken at the edge at which rst_core_n acts" and "AW 1, W 1 and AR 1 taken at the edge at which rst_cfg_n acts";
- the second pass of the column test alone ended with nine records in the block against eight places and a passing record out of order.

The locked base bench passes on the mended RTL unchanged.

The abstract
------------

flow/check_abstract.py found 223,073 open places in the drawn abstract of the 1.125 GHz base and none in the new abstract of any configuration.
It also failed, as it must, on copies of the new abstract with one M7 rectangle over the whole block (1 fault, the first reserved track), with M5 closed over the chain pins (132 faults, one for each pin), and with a 0.2 um slot across M3 (1 fault).

The first closed abstract left each signal pin a notch of one spacing on its own layer.
A trial top with one instance and a wire from every pin to a port on its edge, routed on M2 to M7, then stopped with no access point for the 240 M6 pins, where the drawn abstract had routed clean:

::

    [ERROR DRT-0073] No access point for u_block/job_data[0] (gpm_refine). 240 pins have none ...

Every other instance of a column stands half a track off the top's M4 and M6 grid (142.560 um is 742.5 groups of 0.192 um), so the router must reach a pin through a via or a jog.
A release run started on that abstract (commit 0ba7e73) was stopped four minutes in, during layout.

.. list-table:: Trial top, by the y of the instance (um)
   :header-rows: 1

   * - Notch around each signal pin
     - 23.744, on the M6 grid, off the M4 grid
     - 23.776, half an M6 track off
   * - one spacing, pin's layer
     - 240 pins with no access point at 23.760
     - not run
   * - one track and a spacing, pin's layer
     - 18 M4 pins with no access point
     - 258 pins with no access point
   * - one track and a spacing, pin's layer and the layers beside it
     - 3 router violations
     - 1,244 router violations
   * - four tracks and a spacing, pin's layer and the layers beside it
     - 0
     - 0

The last is the abstract of commit c5dd70e, and ``make abstract-trial`` (commit 931c486), with the instance at 23.808 um (on both grids) and 23.840 um, routed it with no violation for all six configurations, and failed on the second row's abstract half a track off (258 pins with no access point).

Results
-------

::

    SIGNOFF PASS gpm_refine: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gpm_refine_1g25: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL gpm_refine_square (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim; ...
    SIGNOFF FAIL gpm_refine_wide (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim; ...
    SIGNOFF FAIL gpm_refine_eco (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim; ...
    SIGNOFF FAIL gpm_refine_1g25_eco (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim; ...
    after eco/40_reset_edges.patch, on each of the four: PASS lock, design, bench, coverage, gatesim, mutants

.. list-table:: Sign-off at SS, TT and FF (ps) and the main figures, first run (the 1.25 GHz grade before the setup round)
   :header-rows: 1

   * - Configuration
     - setup SS / TT / FF
     - hold SS / TT / FF
     - cell area (um2)
     - power at TT (mW)
     - IR drop, worse rail
   * - 1.125 GHz base
     - +21.6 / +198.8 / +277.9
     - +30.1 / +17.6 / +8.7
     - 8,153.6
     - 43.36
     - 1.54%
   * - 1.125 GHz ECO
     - +21.6 / +198.8 / +277.6
     - +30.1 / +17.6 / +8.7
     - 8,153.6
     - 43.36
     - 1.54%
   * - 1.25 GHz base
     - +4.6 / +159.7 / +224.0
     - +19.2 / +11.5 / +5.8
     - 8,342.6
     - 48.64
     - 1.61%
   * - 1.25 GHz ECO
     - +4.6 / +159.7 / +224.1
     - +19.2 / +11.5 / +5.8
     - 8,342.6
     - 48.65
     - 1.61%
   * - square derivative
     - +22.0 / +227.6 / +286.5
     - +31.7 / +17.7 / +9.7
     - 8,105.5
     - 43.32
     - 1.81%
   * - wide derivative
     - +22.4 / +225.8 / +294.2
     - +27.3 / +16.3 / +6.7
     - 8,247.2
     - 38.54
     - 1.11%

Every own measurement passed on the 1.125 GHz base and ECO and on both derivatives, and the idle-edge benches, the wide derivative's rule-breaking copies, the proof of the counters and the proof of the slot order with its mutant passed.
The mixed column ran on the 1.25 GHz ECO from before the setup round, so its figures are not kept.
``make ir-offsets`` and ``make handoff`` were not run in this checkout.

CI (.ci/run) passed on a clean clone of 5985564 with an empty HOME in 1,091 s, while sign-off runs used the machine.

Not run here
------------

- The full sign-off and own measurements of the 1.25 GHz base and ECO after the setup round, the mixed column with that ECO, ``make ir-offsets`` and ``make handoff``: the release run r45 runs them from a clean clone of c5dd70e.
