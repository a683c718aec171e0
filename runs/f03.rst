f03: a buffer at every input pin
================================

Round f03 is round f02 with the fix for the port model miss: the clock stage
puts a dont_touch sg13g2_buf_4 at every input pin whose only load stands over
50 um away (commit b6b1c21, layout in ``build/vce_150_f03``, rebuilt the same
in ``build/vce_150``). Three pins got one: scan_in[3], hresetn and
rst_core_n. Everything else built as in f02, and route repair saw +0.080 ns of
setup and -0.033 ns of hold on the routed wires and repaired the hold.

``make GRADE=150 check-port-models-base`` then passed at every corner and
mode; scan_in[3] is within 4 ps of the layout as the other scan inputs are::

    check_port_models: every port path of the models agrees with the layout

Sign-off
--------

``signoff run signoff/vce_150.toml -D build=build/vce_150_f03`` passed 29
checks and failed only ``record``, since ``runs/signoff.csv`` had no row for
vce_150 yet. The recording run and the release run follow on committed
checkouts (runs g05 and g06).

=====================================  =================
Figure (sign-off, f03)                 Value
=====================================  =================
Setup, func, slow                      +0.217 ns
Setup, shift, slow                     +4.668 ns
Hold, fast                             +0.049 ns
clk_core insertion (register mean)     1.766 ns
Placed cells                           26,932
Hold buffers                           709
Cell area                              515,308 um2
Utilization                            56.16%
Power on the workload                  87.25 mW
Energy of the workload                 24,545 nJ
Static IR drop, VDD and VSS            0.060%, 0.155%
DRC, router, LVS                       0, 0, clean
=====================================  =================

The VSS drop peaks at clkbuf_leaf_0_clk_core (1,680.72, 907.59 um), as does
the VDD drop, where the base's peak was 0.061%. It stays far under the 3%
limit, and was not traced further.
