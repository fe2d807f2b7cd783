RTL freeze
==========

The RTL is frozen as it has stood since commit 9db7f99, which is also the RTL of the first whole sign-off run (r03), with NUM_EVAL = 4.

- The synthesized netlist has 49,149 cells (r03's synth_cells), 9,092 of them registers, and the routed layout 57,484 placed cells.
- The outline is frozen at a die of 225.504 x 142.560 um (32,148 um2) and a core of 221.184 x 138.240 um (512 rows of 4,096 sites), which the first synthesis gave at 52% starting utilization and 1.6:1 (r01). flow/config.mk now sets it directly.
- Coverage over the eleven bench runs is 99.7% of lines and 99.2% of branches, and the mutants pass (29 of 30 overall and 18 of 20 in control logic with the selection run). Coverage now runs in CI.
- The setup slack at SS after routing and extraction was +17.1 ps in r03, and no report called for an RTL change.

From here on an RTL change needs a reason from a report, a review or a failing test, stated in its commit.
