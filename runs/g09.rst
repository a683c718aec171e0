g09: record run of vce_s
========================

The record run built vce_s on a clean checkout of commit efccb2a beside the
locked limits, with an empty build folder (``make gds-s``), and ran
``signoff run signoff/vce_s.toml --record``. It rebuilt round d02's final DEF
byte for byte (MD5 becebc5bf1eacb36c14631f04fff179c) and wrote the vce_s rows
of ``runs/signoff.csv``::

    SIGNOFF PASS vce_s: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=====================================  =====================
Figure (runs/signoff.csv)              vce_s
=====================================  =====================
setup_slack_ns                         1.18335
hold_slack_ns                          0.052609
cell_area_um2                          550024
core_area_um2                          2.58606e+06
die_area_um2                           2.64261e+06
die_aspect_ratio                       2.00125
power_mw                               71.8141
wire_length_um                         2.4525e+06
timed_endpoints                        22832
=====================================  =====================

The sign-off command wrote the file anew, with the vce_eco rows after those of
revision B and its change; their values are unchanged. The run ran no project
check; round d02 and the release run did.
