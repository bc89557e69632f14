Runs
====

Each row is one run of the flow or of sign-off. WNS and TNS are setup figures at SS in the functional
mode. Until the clock tree is built, clocks are ideal and hold is not judged. Cells count standard cells
without the 3,241 tap cells and the 9 macros. The records below the table hold the runs that decided
something.

=====================  ========  ======================  =========  =========  ========  ========  =====  ======  =============
run                    commit    stage reached           WNS (ps)   TNS (ps)   hold      overflow  DRC    cells   area
=====================  ========  ======================  =========  =========  ========  ========  =====  ======  =============
synth, EQ_TAPS = 9     2bcba85   synthesis               -139.5     n/a        n/a       n/a       n/a    43,871  9,863 um2
synth, EQ_TAPS = 10    2bcba85   synthesis               -119.3     -15,123    n/a       n/a       n/a    44,699  10,023 um2
synth, EQ_TAPS = 11    2bcba85   synthesis               -75.7      n/a        n/a       n/a       n/a    47,488  10,343 um2
place                  2bcba85   global placement        -14.9      -46.8      n/a       n/a       n/a    48,298  n/a
place                  2bcba85   detailed placement      -6.2       -6.2       n/a       n/a       n/a    48,669  55.9% util
=====================  ========  ======================  =========  =========  ========  ========  =====  ======  =============

Synthesis slack is before any repair, with ideal clocks and wires estimated by fan-out.

Records
-------

=================================  ==========================================================
record                             decided
=================================  ==========================================================
``first_synthesis.rst``            EQ_TAPS = 10 from the first cell counts
``trial_placement.rst``            placed timing at SS within 5% of the period
``bench_and_mutants.rst``          the bench's port rule for MAINT_CMD, and ch_ready in reset
=================================  ==========================================================
