g12: record run of vce_c
========================

The record run built vce_c on a clean checkout of commit ac75d04 beside the
locked limits, with an empty build folder (``make REVISION=C gds``), and ran
``signoff run signoff/vce_c.toml --record``. It rebuilt round c04's final DEF
byte for byte (MD5 6f742fb6ccf674433f55a6e187e6578a) and wrote the vce_c rows
of ``runs/signoff.csv``::

    PASS  goals        5 of 5 items passed
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vce_c: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=====================================  =====================
Figure (runs/signoff.csv)              vce_c
=====================================  =====================
setup_slack_ns                         0.612594
hold_slack_ns                          0.059374
cell_area_um2                          539831
die_area_um2                           3.11694e+06
power_mw                               64.2719
synth_cells                            20068
wire_length_um                         2.59231e+06
timed_endpoints                        23224
=====================================  =====================

The goals are the power (at most 70.0 mW) and cell area (at most
545,000 um2) of the locked limits, with the die area and the ingress
throughput of vce's. The run ran no project check; round c04 and the
release run did.
