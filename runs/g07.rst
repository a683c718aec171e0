g07: recording run of revision B and its change
===============================================

A release run cannot record, so the figures of revision B and its change were
recorded first by runs of their own. On clean checkouts of commit 96fda4e
beside the locked limits, ``make gds-b change`` built both from the RTL and
the patched RTL, and ``signoff run signoff/vce_b.toml --record`` and
``signoff run signoff/vce_b_eco.toml --record`` signed them off and wrote
17 figures each to ``runs/signoff.csv``. Each ran in a checkout of its own, so
the two could run side by side, and their rows were put together. The rows
of vce, vce_eco and vce_150 were not touched.

::

    SIGNOFF PASS vce_b: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS vce_b_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Both final DEFs were byte for byte those of rounds k04 and m02 (MD5
a532263a2d441413d49f70fb24bc02c5 and ed24f75e473848cb0c89ad26d2a5bcb3). Setup
at the slow corner was +1.165 ns and +1.164 ns, hold at the fast corner
+0.047 ns and +0.046 ns. The project's own checks were not part of this run;
the release run g08 runs them.
