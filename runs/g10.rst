g10: release attempt with six sign-off runs side by side
========================================================

Run g10 was ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of
commit 6ddbbfd beside the locked limits, with an empty build folder. It
rebuilt all six configurations; their final DEFs were those of release 1.2
and, for vce_s, of round d02 and run g09 (MD5
becebc5bf1eacb36c14631f04fff179c). It then started the six sign-off runs side
by side, as the Makefile then did. It took 59 minutes (03:08 to 04:07) and
ended ``signoff: failed: signoff-vce_b_eco``::

    SIGNOFF PASS vce: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS vce_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS vce_150: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS vce_b: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS vce_s: 30 passed; not applicable: frozen, rebuilt, levels, faults

The sign-off run of vce_b_eco printed ``Killed`` after its mutants check: the
kernel's out-of-memory killer had stopped it while the six runs held about
42 of the machine's 47 GB. The other five passed with the release bars, and
all 73 of the project's own checks and bad inputs passed, vce_s's 13 among
them.

``make signoff`` now runs at most ``SIGNOFF_JOBS`` sign-off runs at once,
four by default (commit ebfbbd3), and the release run g11 was made again from
a clean checkout of that commit.
