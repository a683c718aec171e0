VCE wide-window derivative
==========================

The derivative ``vce_w`` estimates a window of 64 tones in each pilot period,
so the chip sweeps the band in half the periods. It is revision C of vce
(clock gates, spare rules, planned reset trees, clock tree, shared ties and
power recovery, see :doc:`revision_c`) with twice the window and eight
RM_IHPSG13_1P_1024x64_c2_bm_bist SRAMs in place of the 512 x 64 banks. Every
other rule of the block stands as :doc:`specification` and :doc:`interface`
give it: 16 lines, the 32-symbol pilot period, LANES = 2 and 16 cycles a beat,
the two-cycle read-modify-write slot, the last update of a beat written within
19 cycles, the normalizer's rounding and saturation, the modes, full scan and
clock gating.

You build it with ``make REVISION=W`` and any stage target, in
``build/vce_w``. Its RTL is the frozen RTL with revision C's clock gating patch
and then the window patch ``eco/window_rtl.patch``, applied to a copy, so that
the RTL of the seven released configurations stays as it is. Its flow runs
revision C's settings and then ``flow/revision_w.tcl``. Its sign-off
configuration is ``signoff/vce_w.toml``, with the limits of vce, an outline
of about 2:1 and a die of 4.90 to 5.30 million um2.

Window
------

The window holds 64 tones, t_k = start + k * D for k = 0 to 63, with start
and D from WINDOW as in the base. Tone k is held by bank b = k mod 8 in tone
group g = k div 8, which now has three bits. A bank's word address is
{g[2:0], v[3:0], p[2:0]}, so each bank holds 1,024 words.

A report holds one to eight ingress beats of one victim and symbol. A beat
carries the eight window tones 8 * err_tone to 8 * err_tone + 7, where
err_tone has three bits. As in the base, the block does not check that the
beats of a report have different err_tone values.

The pilot generator's table holds 16 lines x 64 tones x 2 bits. The walk to
the window and along it takes at most 256 + 15 + 63 x 8 + 64 = 839 cycles.
As in the base, ACCUM begins only when both the walk and the clear sweep
have ended, and the sweep now takes longer than any walk.

Inside the block, the bank interface of :doc:`specification` widens the same
way: beat_group has three bits, and maint_addr and bist_addr have ten.

The clear sweep writes zero to the 1,024 words of all eight banks in 1,024
cycles. The normalize pass reads and clears 8 x 1,024 words in 16,384 cycles
and sends 8,192 egress beats, bank by bank and within a bank in word address
order.

Periods
~~~~~~~

REPORTS resets to 512, one report for each line and symbol, and so does the
base. A period of 512 eight-beat reports is 4,096 beats and 65,536 cycles of
beats. If the collector sends one-beat reports instead, the same period is
4,096 reports, and REPORTS and COUNT have 13 bits so that this count fits.
With REPORTS = 0, COUNT wraps to 0 after 8,191 reports. Software must set
REPORTS to the number of reports that the collector sends in a period, as in
the base. A reset value of 4,096 would close a period of
eight-beat reports only after eight pilot periods, with every estimate eight
times too large.

Egress tag
~~~~~~~~~~

est_tag keeps 16 bits, so the egress beat keeps its 48 data and 16 tag bits
and the precoder's port is unchanged. The window tone takes six bits, and the
period number keeps one:

=======  ===================================================================
Bits     Contents
=======  ===================================================================
2:0      disturber pair p
8:3      window tone k (0 to 63)
12:9     victim v
13       period number modulo 2: the number of passes that ended before this
         one since rst_core_n
14       last beat of the pass
15       saturation: one of the four 12-bit estimates of this beat was clamped
=======  ===================================================================

COUNT still shows the period number modulo 4 in bits 17:16.

Interface
---------

Ports
~~~~~

Two ports widen. Each widened bus stands in the base's place and bit order,
with the new bit after the old ones, and the neighbors' port lists in
``flow/neighbors/`` are extended the same way. The north edge then holds 307
pins and the west edge 120.

==============  ====  =====  ====  ===================================================
Port            Dir   Width  Base  Meaning
==============  ====  =====  ====  ===================================================
err_tone        in    3      2     tone group: window tones 8 err_tone to
                                   8 err_tone + 7
bist_addr       in    10     9     BIST word address
==============  ====  =====  ====  ===================================================

Registers
~~~~~~~~~

Three registers change. Every other register, field, reset value and access
rule is the base's.

==========  ==========  ====  ========  ====================================================
Address     Name        Kind  Reset     Fields
==========  ==========  ====  ========  ====================================================
0x000       CAP         RO    see text  3:0 lanes (LANES), 7:4 banks (8), 12:8 lines (16),
                                        22:16 window tones (64)
0x014       REPORTS     RW D  0x200     12:0 reports per period
0x01C       COUNT       RO    0         12:0 reports accepted in this period, 17:16 period
                                        number mod 4
==========  ==========  ====  ========  ====================================================

CAP bits 22:16 read 0 in the released configurations, whose window is 32
tones. Software that finds 0 there takes a window of 32.

SRAM
----

The RM_IHPSG13_1P_1024x64_c2_bm_bist is 784.48 x 336.46 um (263,946 um2), as
wide as the 512 x 64 SRAM and 1.76 times as tall, with every signal pin on
one long edge and its supply pins VDD!, VDDARRAY! and VSS! on Metal4. Its
Liberty gives these figures at a clock slew of 0.04 ns, a data slew of 0.10
ns and 7 fF on A_DOUT, the larger of rise and fall (``scripts/sram_arcs.py
--cell RM_IHPSG13_1P_1024x64_c2_bm_bist --typical``). The BIST pins have the
figures of their functional twins.

=========================  ==========  ==========  ==========  ===============
Arc                        Slow        Typical     Fast        512 x 64, slow
=========================  ==========  ==========  ==========  ===============
A_CLK to A_DOUT            7.313 ns    4.371 ns    2.689 ns    6.445 ns
A_ADDR setup, hold         -0.538,     -0.275,     -0.130,     -0.538,
                           0.791 ns    0.464 ns    0.288 ns    0.791 ns
A_DIN, A_BM setup, hold    -0.754,     -0.390,     -0.189,     -0.753,
                           0.977 ns    0.563 ns    0.339 ns    0.977 ns
A_MEN setup, hold          0.503,      0.347,      0.256,      0.503,
                           0.322 ns    0.195 ns    0.126 ns    0.322 ns
A_WEN setup, hold          0.497,      0.343,      0.253,      0.497,
                           0.322 ns    0.191 ns    0.122 ns    0.322 ns
A_REN setup, hold          0.174,      0.149,      0.132,      0.174,
                           0.357 ns    0.214 ns    0.134 ns    0.357 ns
A_CLK minimum pulse width  0.400 ns    0.210 ns    0.120 ns    0.400 ns
Read energy on A_CLK       68.0 pJ     91.8 pJ     118.3 pJ    68.9 pJ typical
Write energy on A_CLK      86.2 pJ     110.9 pJ    139.6 pJ    80.0 pJ typical
=========================  ==========  ==========  ==========  ===============

Over clock slews of 0.02 to 0.3 ns and loads of 2 to 50 fF the clock-to-output
is 7.29 to 7.47 ns at slow and 2.68 to 2.77 ns at fast. Only the read grows,
by 0.87 ns at slow. The input setup and hold times are those of the smaller
SRAM.

Read capture
~~~~~~~~~~~~

The read data is captured in a register beside the SRAM, as in the base. With
the 5% late derate the clock-to-output is about 7.78 ns at slow, against
8.333 - 0.25 = 8.083 ns of the period less the setup uncertainty, so the
capture register's setup and wire leave about 0.2 ns before any SRAM clock
lead. The SRAM clock is therefore taken from the tree ahead of the registers
by a lead that covers the capture. The lead takes the same time from the
setup of the SRAM inputs, whose registers have over 6 ns to spare, and gives
their hold the same time, which cuts the hold buffers on them. The capture
register's hold at fast gains nothing from the lead, since the read data
changes 2.7 ns after the SRAM clock. Each layout round reports the read
capture's slack, the lead and the SRAM inputs' setup at slow.

Floorplan
---------

Two rows of four upright SRAMs would fill 3,138 um of a core about 3,150 um
wide, and the wires over the upper row would cross the Metal5 straps over
every SRAM. The derivative therefore places the eight SRAMs in one row along
the south edge of the core, each turned 90 degrees, in facing pairs: bank 2p
with its pins facing east and bank 2p + 1 with its pins facing west, and pair
p's bank logic and read-out select in the channel between them. Pairs stand
back to back. The rest of the logic is in the north band above the row,
under the north pins.

Turned, a channel runs north to south for the SRAM's 784.48 um, and the wires
that leave it through its north mouth run on Metal2 and Metal4 at 0.48 um.
The channel width follows the base's rule (:doc:`floorplan`): the larger of
the width that holds the pair's logic at the channel density and the width
whose mouth tracks carry the pair's mouth nets at the mouth share, plus a
halo at each pin edge. An estimate before synthesis gave about 138.5 um a
channel and a row of about 3,246 um. The flow derives the widths from the
synthesized netlist (``flow/floorplan_row.tcl``).

The core's width follows from the row, and its height from the cells (every
flop at its scan twin's size, spares included) and the SRAMs at 54%. The
floorplan stops if the die's aspect ratio or area leaves the limits' goals of
1.8 to 2.2 and 4.90 to 5.30 million um2, since with a row this wide a few
microns more of channel push the ratio over 2.2 (review case W11).

The netlist of run g16 (22,768 cells, 5,634 flops) gives these figures:

=================================  ==============================
Quantity                           vce_w
=================================  ==============================
Pair logic in a channel            32,489 to 32,578 um2
Nets leaving a channel             179 to 185
Channel for the cells              68.3 um
Channel for the mouth wires        185 x 0.48 / (2 x 0.35) = 126.9 um
Channel with its two halos         142.08 um
Row                                3,282.68 um
Cells with scan flops and spares   524,099 um2
SRAMs (8 x 263,946 um2)            2,111,569 um2
Core                               3,282.72 x 1,523.34 um
Die                                3,301.92 x 1,538.46 um
Die area                           5,079,872 um2
Aspect ratio of the die            2.146
North band                         728.78 um tall
Utilization at placement           54.62%, 1.41 points of it spares
=================================  ==============================

The logic of the band stands in regions under its pins, as in the base: the
normalizer under the precoder's pins, the ingress and pilot generator under
the error collector's, and the sequencer, registers and AHB-Lite slave under
the fabric's. u_column0 and u_column1 stand above their halves of the row.
At 54% in a 2:1 outline the band's west and east thirds hold only spare
clusters. The west pins stand beside the band, clear of bank 0 (review case
W12).

The router also runs channel-to-channel nets over the SRAMs on Metal5, which
the row leaves free of straps. That is legal and routed clean, but it means
that the mouth rule is not what binds the channels. The nets that leave each
channel were not cut.

Power grid
~~~~~~~~~~

Turned 90 degrees, the SRAM's VSS! and VDDARRAY! Metal4 stripes run east to
west, parallel to the Metal5 straps that the base lays over its SRAMs, and
VDD! is a 38.8 um stub that a TopMetal1 strap every 75.6 um covers in only
about half the placements. Over the SRAMs the grid therefore joins every
TopMetal1 strap that crosses a Metal4 supply stripe to it by stacked vias, and
where no VDD strap of the core grid lies over an SRAM's VDD! stubs, one more
VDD strap is laid over them, clear of the VSS strap there. Five of the eight
SRAMs got such a strap. Every supply stripe of every SRAM has stacked vias (68
of 68 VDD! stripes, 64 of 64 VDDARRAY! and 68 of 68 VSS!, 84 to 340 stacks a
pin). The grid keeps to Metal5 and TopMetal1, and TopMetal2 stays empty.

Clock tree
~~~~~~~~~~

clk_core enters on the west edge at y = 973.35 um, beside the band, halfway
between the two farthest sinks: the north-east corner of the core and the foot
of the east channel, which the tree reaches through the channel's mouth. From
there the tree's longest branch is shortest. The sinks are the registers of the
north band, the bank registers in the four channels and the eight SRAM clock
pins, the farthest about 3,000 um from the pin. The tree keeps revision C's
100 um leaf clusters and buffers, and the SRAM clocks are taken from the tree
ahead of the bank registers by a lead of 0.8 ns, as in revision C. The read
capture and the slowest path into A_DIN have about equal margins at that lead,
and the SRAM inputs' hold at slow needs at least 0.66 to 0.79 ns of it
(review case W8).

The plan expected 2.3 to 2.5 ns of insertion at slow, and the review's
estimate for a tree with repeaters every 200 um was 2.6 to 3.5 ns (case W6).
The built tree reaches the registers in 1.239 to 2.563 ns at slow, 0.816 to
1.659 ns at typical and 0.571 to 1.139 ns at fast, and hclk's 76 registers in
1.105 to 1.178 ns at slow (``make REVISION=W check-clock-latency``, run g16).
Its latest arrival at slow is above the plan's range and 0.137 ns inside the
2.7 ns limit. Where the tree leaves an SRAM short of its lead, one to three
sg13g2_buf_2 delay that bank's capture registers instead (12 buffers), as the
150 MHz grade does. The latest sink is a register of bank 4 (2.563 ns), whose
capture registers three buffers delay to 2.538 ns, and the register skew is
0.544 ns at slow.

Results
-------

.. image:: layout_w.png
   :width: 600

The routed layout of run g16 (``make doc/layout_w.png``, drawn with
``flow/picture.tcl`` without the supply grid). The eight SRAMs stand in one
row with the four channels between the facing pairs, and the logic of the
band under the pins in the middle of the north edge.

Two rounds were run (records of rounds w01 and w02). Round w01 placed the band
regions at the channel mouths, which left 40 tracks over at global routing
where the AHB-Lite wires crossed the ingress region, and gave the SRAMs only
0.37 to 0.76 ns of lead. Round w02 put each region under its pins and delays
the capture registers of a bank whose SRAM falls short of its lead, and it
passes every check. The record of round w02 gives its power by group and cell
area by origin against revision C's.

======================================  ===========================  ====
Target                                  vce_w (g16)                  Met
======================================  ===========================  ====
Setup, func, slow                       +0.422 ns                    yes
Setup, shift, slow                      +4.442 ns                    yes
Hold, fast and slow                     +0.053, +0.220 ns            yes
Read capture slack, slow                +0.760 ns                    yes
Clock insertion, at most 2.7 ns         2.563 ns slow, 1.139 fast    yes
Static IR drop, 3% a rail               0.072% (VSS), 0.056% (VDD)   yes
Die aspect ratio, 1.8 to 2.2            2.146                        yes
Die area, 4.90 to 5.30 million um2      5,079,872 um2                yes
Starting utilization 54%                54.62% at placement          yes
Spare rule, 150 um                      farthest spare within        yes
                                        ``make check-spares``
Pins, edges and order                   the base's, and two bits     yes
                                        added after their buses
Ingress throughput, 32 cycles a beat    16 cycles a beat, two lanes  yes
and lane
======================================  ===========================  ====

The figures are from the record run g16, which built the layout with ``make
REVISION=W gds`` from a clean checkout of commit f18cfac, ran ``signoff run
signoff/vce_w.toml`` on it and then the project's checks. Every check but the
IR drop passed there. That check had feed points from an earlier layout of
the row, one of which lies on no VDD strap of this grid. With the points of
``signoff/vce_w.power.toml`` written from this layout (commit 36b8296), a run
of the IR check alone passed. The project's own checks passed. The read
capture slack is that of ``make REVISION=W sram-report`` on the final layout.
The SRAMs take 68.0 mW of the workload's 81.6 mW at typical, 16.9 mW more
than revision C's, as their Liberty energy predicts. Sign-off weights the SRAM
clock states by independent pin duties, as it does for the smaller SRAM
(:doc:`revision_c`), and the real access count gives about 82 mW for the
eight SRAMs.

Mutants
~~~~~~~

Sign-off's mutant draw on vce_w's RTL (record run g16) killed 29 of 30 and
20 of 20 control mutants, and four more were proved equal to the design. The
survivor is revision C's, the quadrant index's sign bit (22), which only a
four-state simulator tells apart. Branch coverage is 233 of 234. The branch
left is CLEAR's wait for the pilot walk after the sweep has ended. With 64
tones the sweep (1,024 cycles) outlasts every walk (at most 839), so that wait
never occurs and no run can reach it. With 32 tones the walk outlasts the
sweep, and the bench covers the branch there.

Testbench
---------

The testbench and the reference model take the window's tone count as the
parameter TONES, 32 by default. The seven released configurations run the
bench at 32 tones, with every case, seed, run and check of release 1.4 and an
unchanged workload, so their figures stand. vce_w's design file sets 64
through the bench's defines. The 64-tone pilot vectors come from a committed
generator.

At 64 tones the twelve runs keep their cases and scale with the window.
Reports hold one to eight beats, BIST reaches all 1,024 words of every bank,
and every egress beat is compared with the model in the 64-tone tag layout.
The workload run sends a full period of 4,096 beats and measures the beat
spacing and the pass of 16,384 cycles. The saturation run reads the quarter
turns of lines 0 to 3 back through the estimates at all 64 tones of its three
windows and compares them with ``tests/cases/pilot_vectors_64.hex``, which
``scripts/pilot_vectors.py`` derives from the scrambler's definition alone.
The ahb run expects 64 in CAP bits 22:16 and a 13-bit REPORTS. The twelve
runs take about 8 s of simulation together.
