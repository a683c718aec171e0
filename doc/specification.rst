VCE specification
=================

The vce block is the crosstalk channel estimator of a 16-line DSL vectoring
processor. It takes the clipped error samples that the line receivers return
for sync symbols, correlates the error of every victim line with the pilot of
every line, and after each pilot period sends the normalized estimates of all
256 line pairs over a window of 32 tones to the precoder. It is built in IHP
SG13G2 as one flat level with eight RM_IHPSG13_1P_512x64_c2_bm_bist SRAMs and
runs at 120 MHz on clk_core. The AHB-Lite register port runs on hclk.

Ports, registers and the outcome of colliding requests are given in
:doc:`interface`. This document gives the function, the arithmetic, the
micro-architecture, the clocks, resets and modes, and the floorplan.

Function
--------

Pilots
~~~~~~

Every line d (0 to 15) sends sync symbols s = 0 to 31 of a pilot period. Line d
multiplies its whole sync symbol by the sign w_d(s) and rotates tone t by
q_d(t) quarter turns counterclockwise, so that the transmitted pilot of tone t
is w_d(s) * j^q_d(t).

The sign is entry s of row r_d of the 32 x 32 Sylvester Walsh-Hadamard matrix,
where r_d is the ROW register of line d::

    w_d(s) = (-1) ^ popcount(r_d & s)

The rotation comes from the quadrant scrambler of line d, an 11-bit Galois LFSR
with the primitive polynomial x^11 + x^9 + 1. It shifts towards bit 0, and bit 0
is the output. One step is::

    out   = S[0]
    S'    = (S >> 1) ^ (out ? 11'h500 : 11'h000)

The LFSR is loaded with the SEED register of line d at tone 0 of every sync
symbol and takes exactly two steps per tone. Tone t therefore starts in state
S_t = A^(2t) S_0, where A is the one-step matrix, and uses the two output bits
of its two steps. The first output bit is b0 = S_t[0] and the second is
b1 = S_t[1]. The rotation is the binary number::

    q_d(t) = 2 * b1 + b0        (0, 1, 2 or 3 quarter turns)

Because the LFSR restarts each symbol, q_d(t) is the same in every symbol of a
period and only w_d(s) changes. A seed of zero is allowed and gives q = 0 on
every tone. The period of the sequence is 2,047 steps for any other seed.

These vectors follow from the definition above. The testbench's ``pilot`` case
checks them through the estimates, and the reference model reproduces them.

========  ==========================  =======  =======
Seed      q(0) to q(7)                q(1000)  q(4095)
========  ==========================  =======  =======
0x001     1 0 0 0 2 2 0 0             3        0
0x400     0 0 0 0 0 1 0 0             1        0
0x7FF     3 3 3 3 1 0 0 0             0        3
0x123     3 0 2 0 3 3 1 1             2        0
========  ==========================  =======  =======

Note that this convention is the block's own. The line transmitters are outside
this block, and their scrambler must follow the same shift direction, output
bit, two steps per tone and binary quarter-turn mapping, or the estimates of
many tones are turned by 90 or 180 degrees. The integration notes repeat this.
The convention has not been confirmed against the line transmitters'
definition, which is not available to the project.

The metal-only change of revision B lets software select the mapping with the
field QMAP, bit 15 of WINDOW, which resets to 0 (see :doc:`interface`)::

    q_d(t) = 2 * b1 + b0              (QMAP = 0, as released)
    q_d(t) = 2 * b1 + (b1 XOR b0)     (QMAP = 1, Gray order)

The pilot walk stores q as mapped, so the value of QMAP at START holds for
every line and window tone of the whole period. The vectors above are those of
QMAP = 0. The released design has no QMAP. QMAP covers the two usual
conventions of the mapping, binary and Gray. The scrambler's other
conventions (shift direction, output bits, two steps a tone) stay unconfirmed
against the line transmitters.

Window
~~~~~~

The window holds 32 tones, t_k = start + k * D for k = 0 to 31, where start is
WINDOW.start (0 to 4095) and D = 2^WINDOW.log2_decimation (1 to 128). Tone k of
the window is held by bank b = k mod 8 in tone group g = k div 8.

Reports
~~~~~~~

The error collector sends reports. A report holds one to four ingress beats of
one victim line v (err_victim) for one sync symbol s (err_sym), and ends with
err_last. A beat carries the eight window tones 8 * err_tone to
8 * err_tone + 7 as eight complex samples, sample i in err_data[16i+15:16i] as
{imaginary[7:0], real[7:0]} in two's complement, for window tone
k = 8 * err_tone + i. err_scale is a left shift of 0 to 7 that the collector
holds constant within a report. The block does not check that a report's beats
have different err_tone values, nor that err_victim, err_sym and err_scale stay
constant within a report: every beat is accumulated as it stands.

Accumulation
~~~~~~~~~~~~

For every accepted beat and every disturber d (0 to 15), the block adds one
term to the sum A[v][d][k] of the beat's victim v and each of its eight tones k.
With the sample x = (re, im) of tone k, the scaled sample is::

    xs = (sign_extend(re) << scale, sign_extend(im) << scale)   (15 bits each)

and the term is xs * w_d(s) * conj(j^q), where q = q_d(t_k):

===  =================
q    xs * conj(j^q)
===  =================
0    ( re,  im)
1    ( im, -re)
2    (-re, -im)
3    (-im,  re)
===  =================

followed by a negation of both parts when w_d(s) = -1. Each part of the term
lies in -16,384 to +16,384 and fits 16 bits.

Each part of the sum is a 16-bit two's complement number. The addition
saturates to -32,768 and +32,767, part by part, after every term.

Normalization
~~~~~~~~~~~~~

After the period, each part a of each sum A[v][d][k] is multiplied by the
reciprocal pilot power of line d, the RECIP register of d. RECIP is unsigned
with 12 fraction bits (0x1000 is 1.0, reset value 0x0080 is 1/32). The product
is rounded half up and saturated to 12 bits::

    e = clamp(floor((a * RECIP_d + 2048) / 4096), -2048, +2047)

The product of a 16-bit sum and a 16-bit reciprocal has 32 bits, and the
rounding adds 2,048 before an arithmetic shift by 12.

Egress order and tag
~~~~~~~~~~~~~~~~~~~~

The normalize pass sends one egress beat for every SRAM word, that is for every
victim v, window tone k and disturber pair p (disturbers 2p and 2p+1). Beats
leave bank by bank (b = 0 to 7), and within a bank in word address order
{g, v, p}, where the window tone is k = 8g + b. A pass is exactly 4,096 beats.

est_data holds disturber 2p in bits 23:0 and disturber 2p+1 in bits 47:24, each
as {imaginary[11:0], real[11:0]}. est_tag is:

=======  ===================================================================
Bits     Contents
=======  ===================================================================
2:0      disturber pair p
7:3      window tone k (0 to 31)
11:8     victim v
13:12    period number modulo 4: the number of passes that ended before this
         one since rst_core_n
14       last beat of the pass
15       saturation: one of the four 12-bit estimates of this beat was clamped
=======  ===================================================================

Throughput
~~~~~~~~~~

With LANES = 2 a beat occupies the banks for 16 cycles, so a sustained stream
of beats is accepted once every 16 clk_core cycles, and a full period of 512
one-beat reports, or of 128 four-beat reports, takes 8,192 cycles of beats. A
period of the planned 16 victims x 32 symbols x 4 beats is 2,048 beats and
32,768 cycles. With LANES = 1 every figure doubles. The normalize pass then
takes 8,192 cycles when est_ready stays high.

The testbench's workload measures the cycles between accepted beats under a
continuous err_valid (FIGURE beat_cycles) and reads LANES from the capability
register (FIGURE lanes). Their product must be at most 32.

Operation
---------

States
~~~~~~

The pass sequencer has these states. STATUS.state shows the code.

====  =========  ==============================================================
Code  State      What happens
====  =========  ==============================================================
0     IDLE       stopped; datapath registers can be written
1     CLEAR      all eight banks write zero to all 512 words in parallel (512
                 cycles); during a start the pilot walk runs beside it
2     ACCUM      the ingress is open and beats are accumulated
3     DRAIN      the ingress is closed; the last beat's updates finish
4     PASS       the normalize-and-clear pass runs and beats leave on egress
5     BIST       BIST is requested or under way; entered from IDLE and
                 ACCUM when bist_en is registered, and from CLEAR and
                 PASS when they end, before bist_ready rises
====  =========  ==============================================================

After rst_core_n is released the sequencer enters CLEAR and then IDLE. A START
command in IDLE enters CLEAR, starts the pilot walk, and enters ACCUM when both
the sweep and the walk have ended. ACCUM ends when the report count reaches
REPORTS, or after an END command, as described below. DRAIN waits until every
bank is idle, then PASS starts. When the last egress beat of the pass has been
accepted, IRQ_STATUS.done is set, the period number increments and the
sequencer returns to IDLE. Each period needs its own START command.

A START outside IDLE and an END outside ACCUM are ignored.

Ending a period
~~~~~~~~~~~~~~~

The ingress counts reports, that is accepted beats with err_last. COUNT shows
the count. When the report that makes the count equal to REPORTS is accepted,
the ingress closes on the same clock edge, so err_ready is low in the next
cycle and no beat of a later report enters the period. REPORTS should be the
number of active lines times 32. A REPORTS value of 0 never ends the period
by count.

An END command written while a report is in progress (a beat without err_last
has been accepted) takes effect on the edge that accepts that report's
err_last beat. Written between reports, it closes the ingress at once.

The sequencer learns of the close two edges after the closing edge. A first
stage of bist_en set on the closing edge or earlier aborts the period, as under
`BIST hand-over`_. One set on a later edge finds the period closed, and the pass
runs.

Bank schedule
~~~~~~~~~~~~~

Each bank is one SRAM with its own address, read, write and update logic. A
word address is {g[1:0], v[3:0], p[2:0]}. A word holds disturber 2p in bits
31:0 and 2p+1 in bits 63:32, each as {imaginary[15:0], real[15:0]}.

The SRAM has a clock-to-output of 6.3 to 6.7 ns at the slow corner, so the read
data is captured in a register beside the SRAM and the update takes the next
cycle. The SRAM's address and controls come from registers. Its write data
comes from the update logic: sign and rotation, the 16-bit complex add and the
saturation, driven from the capture register.

Let E0 be the clock edge at which a bank takes a new beat. With LANES = 2 there
are eight updates u = 0 to 7, one for each word p = u, each updating both
halves. With LANES = 1 there are 16 updates u = 0 to 15, one for each
disturber d = u, in word p = u div 2, written with the bit mask of its half.
Updates go in pairs, read, read, write, write:

===============================  ==============================================
Edge                             Action
===============================  ==============================================
R(u) = E0 + 1 + 4(u div 2) +     SRAM reads the word of update u
(u mod 2)
R(u) + 1                         A_DOUT captured; pilot bits of u registered
R(u) + 2                         SRAM writes the updated word of update u
===============================  ==============================================

With LANES = 2 the last write is at E0 + 16 and the bank takes its next beat
at E0 + 16 at the earliest. With LANES = 1 the last write is at E0 + 32.

Every beat walks the words in the same order, and each write comes two edges
after its read, so a word is read again at least 14 edges after its write.
A one-beat report for the same victim and tones that follows at once therefore
reads the updated sums. No read can overtake a write, and the block has no
forwarding path. An assertion in vce_bank checks on every run that no SRAM
read addresses a word whose write is still in flight. With LANES = 1 the two
updates of a word read it twice before either half is written, and each write
carries only its own half under the bit mask, so there the rule holds per
half word: no read uses a half whose write is in flight.

The requirements' architecture names a forwarding mux into the write. The
block deviates from it, because with this schedule the mux would never
select.

Ingress timing
~~~~~~~~~~~~~~

The ingress holds one beat at most. err_ready is a register. It is high only in
ACCUM, with the ingress open, when the banks can take a beat within two cycles,
and it falls in the cycle after any acceptance. A beat accepted at edge a is
handed to the banks at E0 = a + 1, and its last write is at a + 17 with
LANES = 2 (a + 33 with LANES = 1), within the required 19 (35) cycles. An
assertion checks the bound on every run. Under a continuous err_valid a beat is
accepted every 16 cycles (32 with LANES = 1).

Pilot walk
~~~~~~~~~~

The pilot generator keeps one 11-bit LFSR for each line. On a START it loads
every LFSR with its seed and walks all 16 in step through the tones, using the
matrices M1 = A^2 (one tone) and M16 = A^32 (16 tones). It jumps by M16 while
16 or more tones remain to the window's first tone and then takes single-tone
steps. At each window tone it stores q of every line in a table of 16 lines x
32 tones x 2 bits. Between window tones it advances by D tones: D single-tone
steps when D < 16, else D / 16 jumps. The walk takes at most 256 + 15 + 31 x 8
+ 32 cycles, about 550, and the ingress opens only when it has ended.

The reference model steps the LFSR one bit at a time, and the testbench's
``pilot`` case compares the estimates with the model over the whole window for
windows at the extremes of start and D.

For every update u of a beat, the pilot generator sends each bank the
rotations of the update's disturbers at the bank's window tone (4 bits: q of
2p in bits 1:0, q of 2p+1 in bits 3:2 with LANES = 2; q of d in bits 1:0 with
LANES = 1) and the signs of those disturbers for the beat's symbol (2 bits,
1 meaning negative). These bits are registered in the bank at R(u) + 1.

Normalize pass
~~~~~~~~~~~~~~

The pass reads one bank at a time, word by word. Each word is read in one cycle
and written with zero in the next, so the pass takes 8 banks x 512 words x 2
cycles = 8,192 cycles. The read data travels through the bank's capture
register, a registered select in the channel of each bank pair, a registered
select at each column's channel mouth and a final registered select in the
normalizer, then through the pipelined multiply, rounding and saturation into
the egress register. The normalizer holds an output queue of eight entries
besides the egress register. The sequencer
reads a word only when the queue has room for it and for every word already in
flight, so back-pressure on est_ready stalls the pass and never drops a beat.

Clear sweep
~~~~~~~~~~~

The sweep writes zero to the 512 words of all eight banks in parallel, in 512
cycles. It runs after rst_core_n is released, after the SRAMs return from
BIST, and on every START. err_ready stays low until it ends.

BIST hand-over
~~~~~~~~~~~~~~

The BIST port is synchronous to clk_core. Its inputs are registered at the west
edge. bist_en passes two stages. The first stage, a register of bist_en, closes
the ingress and aborts an accumulating period: the report count and a pending
END are cleared, IRQ_STATUS.abort is set, and the estimator stays stopped until
the next START. A running pass is not aborted: it finishes, so that no beat is
lost. The second stage is set once the first is set and the banks, the pass and
the sweep are idle. It drives A_BIST_EN of every SRAM. The SRAM wrappers hold
A_MEN and A_BIST_MEN low in the cycle before and the cycle after A_BIST_EN
changes. bist_ready is a register that is high exactly while the SRAMs accept
BIST accesses. The BIST controller must wait for bist_ready before its first
access.

Because the bank registers a request before it reaches the SRAM, the
sequencer keeps sram_quiet low in the cycle after the last maintenance or BIST
request that a bank sampled, and bist_ready is low during the quiet cycles.

A BIST access goes to the bank that bist_sel selects. bist_din and bist_bm are
repeated eight times across the 64-bit word. A read's word appears on
bist_dout six clk_core cycles after the edge that samples the request, and
bist_dout holds it until the next read's word arrives. When bist_en falls,
bist_ready falls in the next cycle, A_BIST_EN is released, and a clear sweep
follows before the sequencer returns to IDLE. Once the SRAMs have been handed
over, the release always ends in that sweep, even if bist_en rises again
before it, and the second stage is set again only after the sweep. A request
that is withdrawn before the hand-over leaves BIST once the banks are idle,
so a beat's updates end before the sweep starts.

Clocks, resets and modes
------------------------

Clocks
~~~~~~

==========  ====================  =========================  ==============
Clock       Port                  func                       shift
==========  ====================  =========================  ==============
clk_core    clk_core              8.333 ns (120 MHz)         40 ns (25 MHz)
hclk        hclk                  20 ns (50 MHz)             40 ns
==========  ====================  =========================  ==============

The two clocks are asynchronous. The only crossings are the AHB bridge, the
interrupt and the core's reset state, each through a vce_sync or
vce_reset_sync, as listed under `Clock-domain crossings`_.

Outside a reset, hclk may stop between AHB-Lite accesses, after the edge that
ends one data phase and before the edge that takes the next address phase. The
estimator runs on, and the next access is taken normally. ahb_irq keeps its
level while hclk is stopped and follows the interrupt again from the second
hclk edge after hclk restarts.

Resets
~~~~~~

rst_core_n resets the clk_core domain. It is asserted asynchronously and
released through a vce_reset_sync. A reset of clk_core alone stops the
estimator: any period or pass is lost, err_ready and est_valid go low at once,
the registers take their reset values and the pilot table becomes invalid.
After the release a clear sweep runs, and the estimator is then stopped in
IDLE. An AHB access that meets a clk_core reset ends with ERROR, as the
interface document describes.

hresetn resets the hclk domain: the AHB-Lite slave, its half of the bridge and
the interrupt output. As AMBA requires, hresetn is asserted asynchronously and
released synchronously to hclk, and the block uses it directly, without a
synchronizer. Its recovery and removal are timed against hclk. The slave is
therefore out of reset in the first hclk cycle after the release and can take
an address phase in it. A reset of hclk alone leaves the estimator running.
An access whose request the clk_core side has already seen completes there,
and an access whose request it has not seen is dropped. The held address,
control, write data and read data of the bridge have no reset, so neither
reset can change them while the other side uses them.

The slave takes every decision from one registered copy of the core's reset
state, which passes vce_reset_sync and then a two-stage vce_sync in hclk, so
that its fall is synchronized as well as its release. The slave therefore
ends a pending access and drops its bridge request on the third hclk edge
after rst_core_n falls, or on the fourth when the fall meets the first edge's
sampling window.

Each reset must stay low for at least four cycles of each of the two clocks,
80 ns at the nominal rates, with both clocks running. Four hclk edges cover
the slave's decision to answer ERROR and the fall of its request, and the
clk_core side's request synchronizer stays in reset for two more clk_core
edges after the release, so it never samples a request from before the
reset. With scan_mode high that synchronizer is released with rst_core_n
itself, and the request has still fallen by then. Four edges are also enough for the other side to finish its last use
of the bridge registers.

Modes
~~~~~

=====  =======  =========  ========================================
Mode   scan_en  scan_mode  Use
=====  =======  =========  ========================================
func   0        0          normal operation
shift  1        1          scan shift at 25 MHz on both clocks
=====  =======  =========  ========================================

Every flip-flop is a scan flip-flop. Eight chains run from scan_in[i] to
scan_out[i]. Chains 0 to 6 hold only clk_core registers and chain 7 only hclk
registers, so no chain crosses a clock. Clock gates are sg13g2_slgcp_1 behind
vce_clock_gate, with the test enable driven by scan_en. While scan_mode is
high, the reset synchronizers' outputs follow rst_core_n and the SRAMs are
deselected. The slave's copy of the core's reset state follows two hclk edges
later.

Clock-domain crossings
~~~~~~~~~~~~~~~~~~~~~~

===================================  =========  ======================================
Signal                               Direction  Scheme
===================================  =========  ======================================
bridge request                       h to core  two-stage vce_sync
bridge address, control, write data  h to core  held; qualified by the synchronized
                                                request
bridge acknowledge                   core to h  two-stage vce_sync
bridge read data, response           core to h  held; qualified by the synchronized
                                                acknowledge
interrupt                            core to h  two-stage vce_sync
core reset state                     core to h  vce_reset_sync, then a two-stage
                                                vce_sync in hclk
===================================  =========  ======================================

The bridge uses a four-phase handshake. The hclk side raises the request only
while the synchronized acknowledge is low, and drops it after it has seen the
acknowledge. The clk_core side performs the access once, when the synchronized
request rises, raises the acknowledge, and drops it after the request falls.

Units
-----

=================  ======================  =====================================
Unit               Modules                 Contents
=================  ======================  =====================================
Ingress unpacker   vce_ingress             err_ready, the accepted beat, the
                                           report count and the period close,
                                           dispatch to the banks and the pilot
Pilot generator    vce_pilot               16 LFSRs, the walk, the quadrant
                                           table, Walsh-Hadamard signs, the
                                           per-update pilot bits
Accumulator bank   vce_bank, vce_sram      one SRAM, its registered address and
(x8)                                       controls, the capture register, the
                                           LANES update lanes
Normalizer         vce_readout,            read-out selects, reciprocal select,
                   vce_normalizer          multiply, rounding, saturation, tag,
                                           output queue, egress register
Pass sequencer     vce_sequencer,          states, sweep and pass addressing,
                   vce_bist, vce_regs,     BIST port and hand-over, register
                   vce_ahb                 file, AHB-Lite slave and bridge
Wrappers           vce_sram,               kit SRAM, sg13g2_slgcp_1, two-stage
                   vce_clock_gate,         synchronizer, reset synchronizer
                   vce_sync,
                   vce_reset_sync
=================  ======================  =====================================

The top vce has the parameter LANES (1 or 2, default 2) and instantiates the
units under these names, which the floorplan scripts find by query: u_ingress,
u_pilot, u_bank0 to u_bank7 (each with u_sram and, inside it, u_macro),
u_pair0 to u_pair3 and u_column0 to u_column1 (vce_readout), u_normalizer,
u_sequencer, u_bist, u_regs, u_ahb.

Banks 0 and 1 form pair 0 in the upper channel of the west column, banks 2 and
3 pair 1 in its lower channel, banks 4 and 5 pair 2 and banks 6 and 7 pair 3 in
the east column. u_column0 selects between pairs 0 and 1, u_column1 between 2
and 3, and the normalizer selects between the two columns.

Bank interface
~~~~~~~~~~~~~~

vce_bank takes these inputs from the ingress, the pilot generator and the
sequencer. All are registered by their sources.

==================  =====  ====================================================
Signal              Width  Meaning
==================  =====  ====================================================
beat_go             1      take a beat at this edge (E0)
beat_sample         16     this bank's sample {imaginary[7:0], real[7:0]}
beat_scale          3      err_scale of the beat
beat_victim         4      err_victim of the beat
beat_group          2      err_tone of the beat
slot_quadrant       4      rotations of update u (see the pilot walk)
slot_sign           2      signs of update u, 1 meaning negative
maint_read          1      read word maint_addr (pass)
maint_clear         1      write zero to word maint_addr (pass, sweep)
maint_addr          9      word address of a maintenance access
sram_bist_en        1      drives A_BIST_EN
sram_quiet          1      holds A_MEN and A_BIST_MEN low
bist_men, _wen,     1      BIST request for this bank, already qualified by
_ren                       bist_sel and bist_ready
bist_addr           9      BIST word address
bist_din, bist_bm   8      BIST background and mask
==================  =====  ====================================================

A maintenance or BIST request sampled by the bank at edge E reaches the SRAM at
E + 1, and a read's word is in read_data (the capture register) after E + 2.
The slot bits sampled at R(u) + 1 = E0 + 2 + 4(u div 2) + (u mod 2) belong to
update u. The bank's outputs are read_data (64 bits) and busy, which is high
from E0 until the beat's last write. The sequencer never overlaps maintenance
with a beat, and never gives a bank a maintenance access in the cycle after
beat_go.

Read-out latency
~~~~~~~~~~~~~~~~

A pass read sampled by a bank at edge E gives its word in the bank's capture
register after E + 2, in the pair select after E + 3, in the column select
after E + 4 and in the normalizer's select after E + 5. A BIST request sampled
at the port at edge P reaches the bank's register at P + 1, and its word is in
bist_dout after P + 6.

Testbench
---------

The testbench compares every egress beat with the reference model, which
steps each scrambler bit by bit. The sign-off command runs these twelve runs,
each selected with +test:

=====================  =====================================================
Run                    What it covers
=====================  =====================================================
workload               a full period of 2,048 beats under a continuous
                       err_valid, the beat spacing and the pass length
random, seeds 1 to 3   two periods each of random configuration, reports,
                       gaps and back-pressure, with COUNT polled
backtoback             one-beat reports for the same victim and tones
saturation             both rails, window extremes and the pilot table read
                       back through the estimates
ahb                    every register, transfer kind and size, datapath
                       writes outside IDLE, the value that a write returns
                       and the interrupt
resets, traffic        each reset alone in ACCUM and in the pass, and both
resets, bridge         each reset at every step of a bridge transfer, an
                       OKAY during rst_core_n only within three hclk edges,
                       and the first access after the release on each of
                       hclk edges 1 to 6
bist                   BIST entry in every state, reads in scan mode, exit
                       into traffic, bist_en withdrawn during a beat's
                       updates, and bist_en low for one to three cycles
                       after a session
period_end             the count and END closing a period
collisions             the colliding requests of :doc:`interface`, among
                       them bist_en on and after the closing edge, by count
                       and by END, and the first access after rst_core_n
                       in scan mode on hclk edges 1 to 4
=====================  =====================================================

Core reset proof
~~~~~~~~~~~~~~~~

When rst_core_n falls within the sampling window of an hclk edge, each flop
that reads the core's reset state can resolve it on its own. A simulation
gives every register the same value, so the slave's handling of this case is
proved instead, in ``tb/formal/core_reset_split.sby``. The harness is mapped
to single-bit gates and flip-flops without enables, and
``scripts/split_samples.py`` then finds by structure the bits that change
asynchronously to hclk: the outputs of registers on another clock and of hclk
registers that rst_core_n clears, and rst_core_n itself. Every hclk flop whose
input depends on one of them gets its own copy of that logic, in which each
such bit is replaced by a choice, free in every step, between the bit and its
value one step earlier. At an edge each flop therefore takes the value that
it would have with or without a change in the step before, independently of
the others. Nothing in the script names the slave's registers, so it applies
to any version of the slave.

The harness holds the slave, both reset synchronizers, the clk_core request
synchronizer and a model of the core's side of the handshake. The model
performs an access when its synchronized request rises, acknowledges it with
a free error flag, drops the acknowledge after the request falls and is
cleared by the core reset. The clocks and rst_core_n follow the proof under
`Surviving mutants`_, in the functional mode and with scan_mode high, and
hresetn too stays low for at least four rising edges of each clock. Every
AHB-Lite input is free in every step. ahb_ready needs no constraint, because
the slave takes an address phase only while its own ahb_readyout is high.

==============================================  ========================
Property                                        Bad input that breaks it
==============================================  ========================
bridge_request only while ahb_readyout is low   release 1.5's slave
bridge_request low when rst_core_n is released  a core reset of three
                                                hclk edges
no access performed after an ERROR to it        an hclk reset of one step
ahb_readyout low for at most nine hclk cycles   none
==============================================  ========================

The documents give the bridge's latency only as about three cycles of each
clock, so the bound was derived from the worst case: one cycle in DATA, two in
HOLD while the slave still sees the acknowledge of the access before, five in
WAIT when rst_core_n falls just before the acknowledge reaches the slave, and
the first cycle of ERROR. With READY_CYCLES set to eight, abc pdr finds that
case at step 487 (about 4 minutes). The bound is proved in the functional
mode only. With the clocks of shift mode clk_core can be slower than hclk,
and an access then waits longer.

``make core-reset-split-proof`` runs four tasks side by side, one thread each,
and takes about 3 minutes. The times below are from two runs on a shared
machine.

=====  =====================================================  ============
Task   Work                                                   Time
=====  =====================================================  ============
func   first three properties, functional mode, abc pdr       72 to 106 s
ready  the bound, functional mode, abc pdr                    77 to 102 s
shift  first three properties, scan_mode high, abc pdr        164 to 174 s
reach  an access waiting for the core when rst_core_n falls,  101 to 103 s
       smtbmc (step 209)
=====  =====================================================  ============

``make core-reset-split-proof-bad`` passes only if each bad input in the first
table gives a counterexample (14 s in all). Release 1.5's slave is made from a
copy of the present one by ``tests/cases/core_reset_split_bad/unsynchronized_fall.patch``,
which takes out the synchronizer of the fall.

On release 1.5's slave, rst_core_n falls one step before the hclk edge that
ends an access's DATA cycle. bridge_request and bit 2 of phase take the old
reset state and bits 0 and 1 the new one, so phase goes to IDLE with the
request raised, and ahb_readyout rises on the next edge while the request
stays high for good. The short hclk reset lets the acknowledge and error flag
of an access that hresetn abandoned reach the slave during the next access's
WAIT. That access then ends with ERROR although the core performs it, so the
minimum length of hresetn matters as much as that of rst_core_n.

Surviving mutants
~~~~~~~~~~~~~~~~~

Sign-off's draw on the present RTL leaves mutant 21 of the base (revision C's
22) and, where sign-off's own analysis of it does not end in time, the base's
mutant 31. Mutant 14 of the base (revision C's 16) and revision C's mutant 8
are caught by checks that were added for them. The mutant that takes the
reset off the first stage of the request synchronizer (108 of earlier draws)
is no longer drawn, and a proof covers it.

Mutant 31 lets the pilot generator's step counter run on past all ones after
a beat's last update, so the pilot bits that it registers change between
beats. A bank takes those bits only at the capture edges of a beat's reads,
which all come before the counter would wrap, so no output changes. This rests
on reading the RTL and was not proved. When sign-off's analysis of the mutant
ends, it sets it aside as changing only values that no output uses (vce_s in
run g16), and when it does not end in time the mutant counts as a survivor.

Mutant 14 sets bank 2's A_REN in every access that is not part of a beat, so
each clear becomes a write with read-through, and the SRAM's output register
takes the zero word. In normal operation a read refreshes that register before
anything uses it, so only a read that reaches no SRAM can show the change. The
bist run writes a word of every bank, reads it back and writes another word,
lets the sweep after BIST clear every bank, and then reads each bank once with
scan_mode high. Each read must return the word that its SRAM read last, as the
interface document's BIST port section states. On mutant 14, and on revision
C's mutant 16, bank 2 returns zero and the run fails.

Mutant 8 of revision C inverts the clock of line 9's SEED gate, so that the
register takes a write on the falling edge, half a cycle early. The response to
a write carries the register's value from before the write (interface
document, AHB-Lite timing), which the read multiplexer gives at the edge that
takes the write. On the mutant that value is already the new one. The ahb run
reads each of the 51 writable registers, writes its inverse and compares the
write's ahb_rdata with the value read before, and it fails on mutant 8 at
SEED 9.

The request synchronizer's mutant takes the reset off the first stage of the
bridge request synchronizer in clk_core. It differs from the design only when a clk_core edge
samples a high request in the last cycle of a core reset. The hclk side drops
its request on the third hclk edge after rst_core_n falls (the fourth when the
fall meets the first edge's sampling window) and raises it again no sooner
than the sixth hclk edge after the release. In the functional mode the core's
reset ends two clk_core edges after the release, well before that.
``tb/formal/request_sync.sby`` proves that the synchronized request is the
same with and without the first stage's reset in every step. The model holds
the AHB-Lite slave, both reset synchronizers and the request synchronizer,
with every AHB-Lite input and the core's acknowledge, read data, error and
interrupt free in every step. Its assumptions are these:

- A step is 0.833 ns. clk_core's half period is 5 steps, and each half period
  of hclk is free from 11 to 13 steps, so hclk's cycle lies between 18.3 and
  21.7 ns at any phase to clk_core. In shift mode each half period of both
  clocks is free from 10 to 14 steps.
- Both resets are low at power-up. rst_core_n stays low for at least four
  rising edges of each clock, the minimum under `Resets`_. hresetn is free.

``make request-sync-proof`` proves the property by abc pdr in the functional
mode (8 s) and reaches a transfer into the core and a request that a clk_core
edge samples during a core reset (steps 225 and 215, about 3.5 minutes).

With scan_mode high the mutant is not equal to the design. The request
synchronizer's reset then follows rst_core_n, so the core's reset ends at the
release, and a request that the slave still holds in the last clk_core cycle
of the reset reaches the mutant's second stage on the first edge after it.
Since the slave drops its request only on the third or fourth hclk edge after
rst_core_n falls, four edges of reset leave no clk_core edge after the drop in
the worst case. ``make request-sync-proof-bad``
gives a counterexample in shift mode, and two more for what the functional
assumptions carry: a core reset with no hclk edge in it, and an hclk 2.5 to 5
times as fast as clk_core (half periods of one or two steps). All three take
under 5 s.

The equivalence tool counts clock ticks but has no clock periods or reset
lengths, so on the whole block it reports the difference after a core reset of
one cycle with both clocks ticking together. The mutant is therefore equal to
the design under the specified clocks and resets in the functional mode, but
not for every input and not with scan_mode high, where a bench case could
kill it. Revision C's patch leaves the slave and the synchronizers as they
are, so the proof holds for revision C and vce_w as well.

Mutant 21 inverts the sign bit of the 6-bit index that selects bank 3's
first-lane quadrant bits in the pilot table. The index then lies below the
table word, and the bits read there are unknown, so the mutant is not equal to
the design. In a four-state simulation the backtoback run fails on it, with
16 of bank 3's egress beats different from the model. The sign-off command
simulates in two states and drops the index's sign bit, which leaves the
design itself, so no run can fail there and the mutant stays a survivor of
sign-off's draw, as does revision C's mutant 22.

The testbench of revision B's metal-only change is this one with
``eco/qmap_bench.patch`` applied in the copy. The patch gives the testbench
its own register table, in which WINDOW's writable bits are 0x0007_8FFF, and
hands QMAP to the model. The random runs then draw QMAP with the rest of
WINDOW. It adds the run qmap and leaves out random seed 3, because the
sign-off command takes at most twelve runs. Seed 3 draws the same kinds of
period as seeds 1 and 2, so its loss costs least, and coverage and mutants
still reach their bars without it.

The run qmap reads QMAP after reset, writes and reads it back, and checks that
hresetn keeps it and rst_core_n clears it. It then runs a full period of 512
reports with QMAP = 0 and one with QMAP = 1, and three short periods at the
windows that hold tones 1000 and 4095, the last with QMAP = 0 again. In the
first three periods a write of the other mapping, in CLEAR, ACCUM and PASS in
turn, must get ERROR and leave WINDOW as it was. Lines 0 to 3 carry the seeds
of the pilot table, and the quarter turns of each, read back through the
estimates of one probed victim, must match a table that
``eco/quarter_turns.py`` derives from the LFSR and the QMAP formula alone. For
QMAP = 1 the table is:

========  ==========================  =======  =======
Seed      q(0) to q(7)                q(1000)  q(4095)
========  ==========================  =======  =======
0x001     1 0 0 0 3 3 0 0             2        0
0x400     0 0 0 0 0 1 0 0             1        0
0x7FF     2 2 2 2 1 0 0 0             0        2
0x123     2 0 3 0 2 2 1 1             3        0
========  ==========================  =======  =======

Every released run except ahb must also pass unchanged on the change's
netlist, since QMAP resets to 0. ``make bench-released-netlist NETLIST=FILE``
runs them at gate level. ahb fails there by design, because it writes the
inverse of every value it reads back and so sets QMAP.

Size
----

The plan estimated about 22,700 cells at LANES = 2, clock tree, hold cells and
port buffers included. The first synthesis of the full RTL (run s01) counted
21,084 cells at LANES = 2 and 19,435 at LANES = 1, 4,496 and 4,472 of them
flip-flops. LANES = 2 comes nearer the requirements' 31,000 cells and is the
value the block is built with. The present RTL synthesizes to 21,139 cells,
4,580 of them flip-flops, and its routed layout (run g17) holds 27,155 placed
cells, since the clock tree, the port buffers and 1,121 hold buffers come on
top. The design is not padded to reach 31,000 cells.

Following each hold buffer chain to its load (``scripts/hold_padding.py`` on
the final DEFs of runs g16 and g17) gives 879 of the base's on SRAM inputs, 238
on register and gate inputs and 4 on scan inputs. The SRAMs' hold times, which
the early SRAM clock covers only in part, take most of them. The 150 MHz grade
holds 823, since its longer SRAM lead covers more of the SRAMs' hold, revision
B 1,072, vce_s 971, revision C 835 and vce_w 869.

The locked limits set cells = 62,000 and describe it as a ceiling of twice the
planned size. The sign-off command reads that number as the planned size and
allows 1.5 times it, so the limit misstates the plan. It is listed as an open
item.

Floorplan
---------

The outline, the SRAM stack, the channels, the placement regions, the pins
and the power grid are derived in :doc:`floorplan`.

RTL freeze
----------

The RTL was first frozen at commit 48e8148, after the first routed layout (run
g01) met timing with over 1 ns of setup slack and the testbench reached every
line and branch. It is now frozen at commit 0ca53d7, which mends the BIST
hand-over and the slave's view of the core reset in the frozen RTL and in the
patches of revision C and vce_w (record of run g16), and every configuration
was laid out again from it. An RTL change needs a reason from a report, a
review or a failing test, and its run record names it.
