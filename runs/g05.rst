g05: recording run of the 150 MHz grade
=======================================

A release run cannot record, so the grade's figures were recorded first by a
run of their own. On a clean checkout of commit 773b16b beside the locked
limits, ``make gds-150`` built the grade from the RTL, and ``signoff run
signoff/vce_150.toml --record`` signed it off and wrote its 17 figures to
``runs/signoff.csv``. The rows of vce and vce_eco were not touched.

::

    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vce_150: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The grade's final DEF was byte for byte that of round f03 (MD5
510e812fbf96fc58b57dc579f0a0df41), with setup +0.217 ns at the slow corner,
hold +0.049 ns at the fast corner and 87.25 mW on the workload. The project's
own checks were not part of this run; the release run g06 runs them.
