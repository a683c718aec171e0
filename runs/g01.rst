g01: first routed layout and its sign-off
=========================================

Run g01 is the first build from synthesis to GDS, at commit 4084028 with
LANES = 2 and the RTL of the working tree. ``make gds`` takes about 50 s on
4 threads, and ``make signoff`` then ran the whole sign-off and the project's
own checks on it in about 31 minutes.

Clock tree
----------

The clock stage buffers every port, takes the 16 SRAM clock pins off
clk_core, builds the trees with clusters of at most 8 sinks within 50 um and
hangs each SRAM on a tap of the built tree through its own buffer. Each tap is
chosen so that the SRAM is clocked about 0.5 ns ahead of its bank's
registers. ``make check-clock-latency`` measures the insertion delay on the
extracted wires, with the constraints' late derate:

=========  ============  ============  ============  ============
Corner     clk_core      clk_core      SRAM lead     hclk
           insertion     register      over their    insertion
           (ns)          skew (ns)     bank (ns)     (ns)
=========  ============  ============  ============  ============
slow       0.960-1.653   0.141         0.556-0.643   0.927-1.005
typical    0.622-1.091   0.105         0.357-0.412   0.610-0.660
fast       0.427-0.770   0.093         0.238-0.277   0.434-0.464
=========  ============  ============  ============  ============

The limit is 2.7 ns, so the tree keeps 1.0 ns in hand at the slow corner.
The lead shrinks at the fast corner with every other delay, and the SRAM
inputs still meet hold there.

Repair and routing
------------------

Setup and hold are repaired at the slow and fast corners together after the
tree and again on the global routes, with scan_en free so that the shift
paths are repaired too, a hold margin of 0.05 ns and 0.1 ns more at the SRAM
clock pins. About 980 hold buffers were added, most on scan links and SRAM
inputs. Global routing left no gcell over what detailed routing can fill
(tightest 97%), and the router reached no violation in its sixth pass.
The repair stage on extracted wires found nothing to repair.

===================================  ==========  ==========  ==========
Figure                               After the   Global      Extracted
                                     tree        route       wires
===================================  ==========  ==========  ==========
Setup slack, slow, clk_core (ns)     +0.898      +1.072      +1.142
Hold slack, fast, clk_core (ns),     +0.051      +0.051      +0.014
with the extra SRAM margin
Die over 100%                        not routed  0.0%        not routed
===================================  ==========  ==========  ==========

Sign-off
--------

The whole run passed every check of the layout, timing and the decks. Each
of these groups failed only on its pending row, which lists a fault that is
gone::

    FAIL  drc          3 of 4 items passed, 1764 s
            fail pending/*: nothing fails under the pending row vce:drc: remove the row
    figures: ... power_mw=70.207 period_ns=8.333 setup_slack_ns=1.0721 hold_slack_ns=0.048109 ...

==================================  ==============
Sign-off figure                     g01
==================================  ==============
Setup slack, slow (ns)              +1.072
Hold slack, fast (ns)               +0.048
Hold slack, typical (ns)            +0.108
clk_core mean arrival, slow (ns)    1.628
Clock skew (ns)                     0.188
Port register skew (ns)             0.106
Clock slew, typical (ps)            55
Router violations, DRC markers      0, 0
Placed cells (no fill)              28,287
Cell area                           523,474 um2
Utilization                         56.4%
Wire length                         2.72 m
Power, workload                     70.2 mW
==================================  ==============

These failed for reasons outside the layout:

- coverage: 87.7% of lines and 83.3% of branches, against 90%.
- mutants: 19 of 30 caught (63.3%), against 85%.
- rtl: hresetn is declared synchronous in the design's JSON, but it resets
  registers only asynchronously.
- record: runs/signoff.csv had no row yet.

The project's own checks passed: the floorplan check, the clock insertion
delay at all three corners, the TopMetal2 spacing (0 TopMetal2 shapes read),
the scan shift through all eight chains and the four-state run, all on the
final netlist.

Not yet checked
---------------

The static IR drop of 0.04% comes from feeding the grid over all its
TopMetal1 straps, which sign-off does when it is given no feed points. The
floorplan document gives the feed points of the chip's TopMetal2 straps, and
the figure means little until sign-off takes them. The clock insertion check
uses the extraction rules' nominal wires at every corner, while sign-off's
own extraction moves them by about 11%.
