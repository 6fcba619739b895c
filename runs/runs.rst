Runs
====

One row for each run that decided something. Timing is at the slow corner with 5%
derates and ideal clocks until the clock tree is built. Area is the core area with the
utilization as placed, or the standard cells' area at synthesis. A dash means that the
stage was not reached or the figure does not apply.

======  ========  ===================  ==========  =========  ==========  ========  =====  ===============================  ====================================
Run     Commit    Stage reached        WNS (ns)    TNS (ns)   Hold (ns)   Overflow  DRC    Area                             Record
======  ========  ===================  ==========  =========  ==========  ========  =====  ===============================  ====================================
syn-1   bf4211a   synthesis            -1.50 (*)   -          -           -         -      cells 1,121,042 um2              placement_timing.rst
pl-1    bf4211a   detailed placement   -3.239      -58.46     -0.314      -         -      core 2752 x 1826 um, 58.9% util  placement_timing.rst (before)
qs-1    bf4211a   reference model      -           -          -           -         -      -                                queue_study.rst
syn-2   0fdaef8   synthesis            +0.03 (*)   -          -           -         -      cells 1,129,906 um2              cell_count.rst
pl-2    0fdaef8   detailed placement   +0.599      0.000      -0.311      -         -      core 2756 x 1830 um, 59.1% util  placement_timing.rst (after)
======  ========  ===================  ==========  =========  ==========  ========  =====  ===============================  ====================================

(*) synthesis's own estimate of the layout, not a placed figure.

Hold at placement is the merge-fed B_DIN pins of the macros, with ideal clocks
(review finding R8); it is left to the macro clock advance in the clock tree.
