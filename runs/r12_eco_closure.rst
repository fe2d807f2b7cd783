r12: the functional ECO of release 1.1 brought to timing
=======================================================

Run r12 is the set of ECO stage runs in the working checkout that decided how the counters of release 1.1 go into the routed 1.0 database (the r09 layout, which r10 rebuilt bit for bit).
Each attempt ran ``eco-import``, ``eco-route`` and ``eco-repair`` on the same 1.0 final database, and was judged on the repair stage's report of the extracted routes at SS and FF.
No sign-off ran on the failed attempts.

The plan of the first RTL patch copied 762 gates and 65 flops, rewired the D pins of the 32 ``u_regs/read_data`` flops, and left 196 gates of the old read multiplexer and its hold buffers dead.
The cone comparison found 24 of those 32 flops by random words alone, because an address decode is rarely hit. The solver found the other eight, and the comparison now proves every small cone that simulates equal.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Setup SS before / after repair (ps)
     - Hold after (ps)
     - Slew and load misses after
   * - 1
     - new cells at the mean place of their neighbours, fill cleared in windows around them, every new flop on the nearest leaf
     - -630.0 / -637.2
     - +9.5
     - 104
   * - 2
     - at most three new flops on a leaf, all fill taken out until the fill stage
     - -452.7 / -459.7
     - +15.6
     - 0
   * - 3
     - new cells spread by global placement among the locked 1.0 cells
     - -137.0 / -111.4
     - +20.0
     - 0
   * - 3b
     - setup repair before repair_design
     - -137.0 / -94.7
     - +9.1
     - 0
   * - 4
     - counters in halves with registered full flags (RTL patch as released)
     - -166.7 / +18.2
     - +20.2
     - 0

Causes and fixes
----------------

- Attempt 1 hung all 65 new flops on one leaf net, whose slew reached 102 ps at SS against the 60 ps limit, and 802 new cells ended more than 12 rows from their targets because the targets piled up where the fill had been cleared. A leaf now takes three new flops at most (23 leaves), and the fill comes out for the import and goes back in the fill stage, where the gaps without a new cell take the same fill again.
- In attempts 2 and 3 the worst paths ran through the copied counters. The worst, ``u_counters/error_count[1]`` to ``error_count[2]``, passed 14 gates, because synthesis had built the saturation test on the incrementer's carry chain, and ``record_count[0]`` to ``record_count[28]`` ran through 16 OR gates. Global placement of the new cells (attempt 3) took 300 ps off, and setup repair before repair_design another 17 ps, still 95 ps short.
- gpm_record_count now keeps RECORDS and ERRORS bits 15:0 in 16-bit halves, with a registered flag that says whether the lower half is full. No path then goes through a 32-bit increment, and the ECO meets setup with the 1.0 worst path unchanged (u_decision s2_product, +18.2 ps on these routes). The proof of the module covers the flags (verification note, Proof of the counters).

Attempt 4 is the layout that run r13 signed off.

.. list-table:: Attempt 4, stage reports
   :header-rows: 1

   * - Stage
     - Figures
   * - eco-cones
     - 67 new flops, 32 changed, 769 gates to copy; 3,744 register inputs equal by structure, 5,963 proved equal by the solver, 11 found changed by it, 694 left at the solver's 2 s limit and 3 with cones of over 400 gates, which random words alone compared
   * - eco-import
     - 196 gates removed, 23 clock leaves taken, 67 flops stitched after ``u_intake/staged_offset_bits[80]``, 1,192 nets touched
   * - eco-route
     - 1,192 nets routed again, 0 router violations, 0 antenna violations
   * - eco-repair
     - 117 setup buffers and 163 hold buffers, 465 nets routed again; setup +18.2 ps, hold +20.2 ps, no slew or load miss
   * - eco-fill
     - 0 router violations after fill

The register inputs that the solver left open or that only random words compared are not a gap in the result: the equivalence check of sign-off proves the final netlist against the synthesized patched RTL.
