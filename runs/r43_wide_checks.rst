Run r43: the held-half checks seen failing
==========================================

Run r43 ran ``make wide-variants`` (tests/wide/variants.sh) at commit 2f0d865.
Each of nine copies of the derivative's sources breaks one rule, and the run passes only if every copy fails, those that break a rule of the wrapper's check on that check's message.

::

    variants: read_while_held fails as it must: FATAL: ... gpm_sram_256x256: read of 0xx0 while half 0 of 0x00 is held
    variants: no_half_0 fails as it must: ... half 1 written at 0x00 with no half 0 held
    variants: wrong_address fails as it must: ... half 1 written at 0x01, half 0 held for 0x00
    variants: half_0_to_macro fails as it must: ... macro accessed for half 0
    variants: forwards_nothing fails as it must: ... record of CU 0: got 0x200756261002644, expected 0x200756239...
    variants: no_gap fails as it must: ... tiles with a gap before half 1, side A: got 0x0, expected 0x3a8
    variants: reset_early fails as it must: ... bench: rst_core_n for edge 189 fell after edge 186
    variants: reset_late fails as it must: ... bench: halves taken at edges 189 and 190, not 191 and 192
    variants: early_last_off fails as it must: ... the early job_last beats are not half 0 and half 1 of ...
    variants: PASS: every copy that breaks a rule fails

The first run of the script, with the checks written with $error, failed: the simulator printed the error of read_while_held and half_0_to_macro and carried on to BENCH PASS.
The sign-off's bench stops at $error, but the own checks that run in the simulator (the idle-edge bench, the four-state reset run and this script) would have passed such a run.
The checks now end the simulation with $fatal, and all twelve bench runs of the derivative then passed in the simulator with no check firing.

The copies cover what the records cannot show. A wrapper that writes half 0 straight to the macro passes the records, because half 1 overwrites the word, and only the check catches it. A wrapper that forwards nothing for half 0 fails on the records.
Not covered here: a copy that drops the bench's resend after the reset, and random gaps in the joined test, which were seen to fail in scratch runs before the script was written and are not repeated by it.
