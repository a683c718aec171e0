k03: tie cells named as their nets
==================================

Round k03 was k02 with the clock stage's fix (commit 385dc89). Its SRAMs hang
on free tree nets, ``make REVISION=B check-spares`` passed (every kind within
134 um of every placed cell), and the equivalence, scan shift, four-state,
floorplan and clock insertion checks passed. The change's round m01 ran on
it.

Sign-off ran ``signoff/vce_b.toml`` on it and stopped in every check that
reads the final netlist::

    ERROR equiv  yosys exited with 1: ... ERROR: Cannot add cell `\spare0_tie_0'
                 because a signal with the same name was already created
    FAIL  parasitics  570 of 28971 loaded nets have no or partial parasitics:
                 spare0_tie_0, spare0_tie_1, ...

Each spare tie cell and its net had the same name. The tie nets are now
named ``spareN_tie_K_net`` (commit 9d0575b), and round k04 rebuilt the layout.
