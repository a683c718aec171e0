VCE interface
=============

This document gives what you see at the ports and registers of vce: every
port, every register, the timing of each interface and the outcome wherever
two requests can meet on one address or resource. The arithmetic behind the
estimates is in :doc:`specification`.

Ports
-----

North edge
~~~~~~~~~~

All north-edge ports are timed on clk_core, except the AHB-Lite ports, which
are timed on hclk. Every error and estimate input meets a flip-flop with at
most one gate between them, and every output comes straight from a flip-flop.
The AHB-Lite inputs are the exception. An AHB-Lite slave must decode the
address phase in the cycle in which it is presented, so ahb_sel, ahb_trans and
ahb_ready pass a few gates before the slave's registers. The 11 ns left of the
hclk period after the 9 ns budget cover them.

Estimate egress, to the precoder:

===============  ====  =====  ================================================
Port             Dir   Width  Meaning
===============  ====  =====  ================================================
est_data         out   48     two estimates, see the specification
est_tag          out   16     pair, window tone, victim, period, last, sat
est_valid        out   1      est_data and est_tag hold a beat
est_ready        in    1      the precoder takes the beat
===============  ====  =====  ================================================

Error ingress, from the error collector:

===============  ====  =====  ================================================
Port             Dir   Width  Meaning
===============  ====  =====  ================================================
err_data         in    128    eight complex samples, sample i in bits
                              16i+15:16i as {imaginary[7:0], real[7:0]}
err_victim       in    4      victim line v
err_tone         in    2      tone group: window tones 8 err_tone to
                              8 err_tone + 7
err_sym          in    5      sync symbol s within the pilot period
err_scale        in    3      left shift of the samples, constant in a report
err_last         in    1      last beat of a report
err_valid        in    1      the collector offers a beat
err_ready        out   1      the block takes the beat
===============  ====  =====  ================================================

AHB-Lite, from the fabric, on hclk:

================  ====  =====  ===============================================
Port              Dir   Width  Meaning
================  ====  =====  ===============================================
ahb_sel           in    1      HSELx
ahb_addr          in    12     HADDR[11:0]
ahb_trans         in    2      HTRANS
ahb_write         in    1      HWRITE
ahb_size          in    3      HSIZE; only 3'b010 (word) is accepted
ahb_burst         in    3      HBURST; not used, bursts are taken beat by beat
ahb_prot          in    4      HPROT; not used
ahb_mastlock      in    1      HMASTLOCK; not used
ahb_ready         in    1      HREADY
ahb_wdata         in    32     HWDATA
ahb_rdata         out   32     HRDATA
ahb_readyout      out   1      HREADYOUT
ahb_resp          out   1      HRESP (0 OKAY, 1 ERROR)
ahb_irq           out   1      interrupt, level, high while an enabled
                               IRQ_STATUS bit is set
================  ====  =====  ===============================================

West edge
~~~~~~~~~

==============  ====  =====  =================================================
Port            Dir   Width  Meaning
==============  ====  =====  =================================================
clk_core        in    1      core clock, 120 MHz
hclk            in    1      AHB-Lite clock, 50 MHz
rst_core_n      in    1      clk_core domain reset, asynchronous, low active
hresetn         in    1      hclk domain reset, low active, released
                             synchronously to hclk
scan_en         in    1      scan shift enable
scan_mode       in    1      scan test mode
scan_in         in    8      scan chain inputs
scan_out        out   8      scan chain outputs
bist_en         in    1      request the SRAMs for BIST
bist_ready      out   1      the SRAMs are under BIST control
bist_sel        in    3      bank selected for BIST accesses
bist_men        in    1      BIST memory enable
bist_wen        in    1      BIST write enable
bist_ren        in    1      BIST read enable
bist_addr       in    9      BIST word address
bist_din        in    8      BIST write background, repeated eight times
bist_bm         in    8      BIST bit mask, repeated eight times
bist_dout       out   64     BIST read data
==============  ====  =====  =================================================

The south and east edges have no pins. bist_ready is an addition to the plan's
port list. Without it the BIST controller cannot tell when the SRAMs have been
handed over.

Pin order
~~~~~~~~~

The north-edge pins follow the port lists of the three neighbors above the
block, west to east: the precoder's estimate input, the error collector's
output and the fabric's AHB-Lite slave port. The lists are kept as data in
``flow/neighbors/``, one port or bus bit a line in the neighbor's order, and
``flow/pins.tcl`` places the pins from them. In the ECO revision the estimate
bus takes the last 66 slots at the east end of the north edge instead, in the
same order, and no other pin moves (:doc:`eco`).

Port timing
~~~~~~~~~~~

Every budget counts from the mean clock arrival at the block's registers, so
the clock insertion delay does not enter it. Every input, clocks included, is
driven by an sg13g2_buf_4, and every output carries 20 fF.

=========================================  =====  ========  =============  ============
Ports                                      Clock  Mode      Input (ns)     Output (ns)
=========================================  =====  ========  =============  ============
err_* inputs, est_ready                    core   func      0.0 to 3.0
err_ready, est_* outputs                   core   func                     0.0 to 3.4
bist_*, scan_* (chains 0 to 6)             core   func      0.0 to 4.167   0.0 to 4.167
scan_in[7], scan_out[7]                    hclk   func      0.0 to 10.0    0.0 to 10.0
ahb_*                                      hclk   func      0.0 to 9.0     0.0 to 9.0
hresetn (release)                          hclk   func      0.0 to 9.0
every port                                 own    shift     0.0 to 10.0    0.0 to 10.0
=========================================  =====  ========  =============  ============

In the ECO revision the error ingress inputs and est_ready get 3.75 ns and
err_ready and the est_* outputs 4.2 ns. rst_core_n is asynchronous. Its
assertion is bounded to one clk_core period (8.333 ns in func, 10 ns in
shift), and so is every path between clk_core and hclk, whose hold is not
checked.

Valid/ready interfaces
----------------------

err_* and est_* are valid/ready interfaces on clk_core. A beat moves at a
rising edge where valid and ready are both high. A source that raises valid
keeps it and its data unchanged until the beat moves. The block's est_valid
obeys this, and the block accepts err_valid that does.

err_ready is low while rst_core_n or its synchronizer holds the clk_core domain
in reset, outside ACCUM, and in the cycle after every accepted beat. est_valid
is low in reset and outside a pass. It is also low for at least one cycle after
every beat that the precoder takes, so the block sends at most one beat every
two cycles, which is the rate of the pass.

BIST port
---------

The BIST port is synchronous to clk_core. Requests are sampled on every rising
edge while bist_ready is high. A request with bist_men and bist_wen high
writes bist_din repeated eight times, under bist_bm repeated eight times, to
word bist_addr of bank bist_sel. A 1 in bist_bm writes the bits under it, and
a 0 keeps them. A request with bist_men and bist_ren high reads that word, and
the word appears on bist_dout six cycles after the edge that sampled the
request. Requests sampled while bist_ready is low are
ignored, and so is a request in the cycle in which bist_en falls, since the
hand-over's quiet cycle follows it. The controller must end its last access at
least one cycle before it drops bist_en. Outside BIST reads, bist_dout shows
whatever the read-out path last selected, for example the words of a pass, and
has no meaning. While scan_mode is high the SRAMs are deselected, so a BIST
read reaches no SRAM and returns the word of that bank's last read, by the
pass or by BIST. Writes without bist_ren and clear sweeps leave that word
unchanged.

Registers
---------

The registers are reached through the AHB-Lite port. Addresses are byte
addresses, every register is 32 bits wide, and only word accesses
(ahb_size = 3'b010) are accepted. Bits not listed read as zero and ignore
writes. Addresses not listed read as zero and ignore writes, with an OKAY
response. "Datapath" registers can be written only in IDLE; a write to one in
any other state gets an ERROR response and changes nothing.

==========  ==========  ====  ========  ==============================================================
Address     Name        Kind  Reset     Fields
==========  ==========  ====  ========  ==============================================================
0x000       CAP         RO    see text  3:0 lanes (LANES), 7:4 banks (8), 12:8 lines (16)
0x004       CMD         WO    0         0 START, 1 END (write 1 to issue; reads 0)
0x008       STATUS      RO    0         2:0 state, 3 pilot table valid, 4 bist_ready
0x00C       IRQ_STATUS  W1C   0         0 done (a pass ended), 1 abort (BIST aborted a period)
0x010       IRQ_ENABLE  RW    0         1:0 enables for IRQ_STATUS
0x014       REPORTS     RW D  0x200     9:0 reports per period
0x018       WINDOW      RW D  0         11:0 start tone, 18:16 log2 of the decimation D
0x01C       COUNT       RO    0         9:0 reports accepted in this period, 17:16 period number mod 4
0x100 + 4d  SEED d      RW D  d + 1     10:0 scrambler seed of line d
0x140 + 4d  ROW d       RW D  d         4:0 Walsh-Hadamard row of line d
0x180 + 4d  RECIP d     RW D  0x0080    15:0 reciprocal pilot power of line d, 12 fraction bits
==========  ==========  ====  ========  ==============================================================

"RW D" marks the datapath registers. d runs from 0 to 15.

COUNT[9:0] is cleared when ACCUM begins and when BIST aborts a period. It
counts modulo 1,024, so with REPORTS = 0, which never ends a period by count,
it wraps to 0 after 1,023 reports. After a period it keeps that period's count
until the next ACCUM, so it still holds the old count during the sweep of a
START.

STATUS bit 3 (pilot table valid) is set when the pilot walk of a START ends,
and cleared when a START is taken and by rst_core_n. Writes of SEED, ROW and
WINDOW leave it.

Writing 1 to an IRQ_STATUS bit clears it. A bit that is set by the hardware in
the same cycle as a clearing write stays set. ahb_irq follows
(IRQ_STATUS & IRQ_ENABLE) != 0 through a clk_core register and a synchronizer
into hclk, so it changes one clk_core cycle and two to three hclk cycles after
the register.

QMAP in revision B's change
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The metal-only change of revision B (sign-off configuration vce_b_eco) adds the
field QMAP at bit 15 of WINDOW. It selects how the two output bits of a line's
quadrant scrambler, b0 first and b1 second, give the quarter turn q of a tone
(see the specification). The table above describes the released design, which
has no QMAP, so there bit 15 of WINDOW reads as zero and ignores writes.

=====  ====  =====  ==========================================
Bits   Name  Reset  Fields
=====  ====  =====  ==========================================
15     QMAP  0      quarter-turn mapping of the scrambler bits
=====  ====  =====  ==========================================

====  ======================  ================================
QMAP  Quarter turn q          q for (b1, b0) = 00, 01, 10, 11
====  ======================  ================================
0     2 * b1 + b0             0, 1, 2, 3 (as released)
1     2 * b1 + (b1 XOR b0)    0, 1, 3, 2 (Gray order)
====  ======================  ================================

QMAP is part of the datapath register WINDOW, so you can write it only in
IDLE. A write of WINDOW in any other state gets ERROR and leaves QMAP
unchanged, and a read of WINDOW returns it. QMAP applies to every line and
every window tone of each period that starts while it is set. The writable
bits of WINDOW in the changed design are 0x0007_8FFF.

AHB-Lite timing
~~~~~~~~~~~~~~~

The slave takes an address phase when ahb_sel, ahb_trans[1] and ahb_ready are
high. Every access then waits in the data phase, with ahb_readyout low, while
the bridge carries it into clk_core and back, which takes about 3 hclk and 3
clk_core cycles. An OKAY read returns the register in ahb_rdata in the last
cycle of the data phase, and an OKAY write returns there the register's value
from before the write. An ERROR response takes two cycles, with ahb_resp high
in both and ahb_readyout low in the first. In the functional mode
ahb_readyout is low for at most nine hclk cycles in a row. IDLE and BUSY
transfers get a zero-wait OKAY. ahb_readyout is high during hresetn.

ERROR is returned for:

- an access with ahb_size other than 3'b010, without a bridge request;
- a write to a datapath register outside IDLE;
- any access while the clk_core domain is in reset, as seen through the
  synchronizers in hclk, without a bridge request;
- an access pending in the bridge when the clk_core domain enters reset.

Colliding requests
------------------

+---------------------------------+----------------------------------------------+
| Case                            | Outcome                                      |
+=================================+==============================================+
| Datapath register write outside | ERROR; the register keeps its value.         |
| IDLE                            |                                              |
+---------------------------------+----------------------------------------------+
| START outside IDLE, END outside | ignored, OKAY.                               |
| ACCUM                           |                                              |
+---------------------------------+----------------------------------------------+
| END between reports             | err_ready falls for at least one cycle. A    |
|                                 | beat taken on the edge at which the END      |
|                                 | reaches the ingress still belongs to the     |
|                                 | period, and if it opens a report, the END    |
|                                 | waits for that report's err_last.            |
+---------------------------------+----------------------------------------------+
| END in the middle of a report   | takes effect on the edge that accepts the    |
|                                 | report's err_last beat; no later beat enters |
|                                 | the period.                                  |
+---------------------------------+----------------------------------------------+
| The REPORTS-th report while     | the ingress closes on the edge that accepts  |
| err_valid stays high            | the report's err_last beat; err_ready is low |
|                                 | from the next cycle until the next period.   |
+---------------------------------+----------------------------------------------+
| One-beat report for the same    | both are summed; the second reads the sums   |
| victim and tones right after    | that the first wrote (no forwarding needed,  |
| another                         | see the specification).                      |
+---------------------------------+----------------------------------------------+
| bist_en rises during a beat     | the beat's updates finish; the period is     |
|                                 | aborted (count and a pending END cleared,    |
|                                 | IRQ_STATUS.abort set); bist_ready rises once |
|                                 | the banks are idle.                          |
+---------------------------------+----------------------------------------------+
| bist_en rises during the pass   | the pass finishes and every beat is sent;    |
|                                 | bist_ready rises after it.                   |
+---------------------------------+----------------------------------------------+
| bist_en rises during a sweep    | the sweep finishes first. A sweep of a       |
|                                 | START is followed by the abort.              |
+---------------------------------+----------------------------------------------+
| bist_en rises during DRAIN      | the period has ended: the pass runs, and no  |
|                                 | abort is set.                                |
+---------------------------------+----------------------------------------------+
| bist_en meets the close of a    | the first stage of bist_en, registered on or |
| period                          | before the edge that closes the ingress (by  |
|                                 | count or by END), aborts the period.         |
|                                 | Registered on a later edge, it meets an      |
|                                 | ended period: the pass runs, and no abort is |
|                                 | set.                                         |
+---------------------------------+----------------------------------------------+
| START and bist_en rise together | START is taken, and the period is aborted    |
|                                 | after its sweep.                             |
+---------------------------------+----------------------------------------------+
| bist_en falls                   | bist_ready falls in the next cycle; a clear  |
|                                 | sweep runs; the estimator is then stopped in |
|                                 | IDLE until a START. The sweep runs even if   |
|                                 | bist_en rises again before it, and the SRAMs |
|                                 | are handed over again only after it.         |
+---------------------------------+----------------------------------------------+
| bist_en falls before bist_ready | a request that meets IDLE, ACCUM, CLEAR      |
|                                 | after its sweep or the end of a pass ends as |
|                                 | a BIST session does: a START or an ACCUM     |
|                                 | period is aborted, a clear sweep runs once   |
|                                 | the banks are idle, and the estimator stops  |
|                                 | in IDLE. A request that falls before it      |
|                                 | meets any of these, during a sweep, DRAIN    |
|                                 | or PASS, is dropped, and the block goes on   |
|                                 | as if it had not come.                       |
+---------------------------------+----------------------------------------------+
| Beats offered after an abort    | err_ready stays low until the next ACCUM,    |
|                                 | and the beats offered then enter that        |
|                                 | period as they stand. The rest of a report   |
|                                 | that the abort cut is summed there, and its  |
|                                 | err_last beat counts as a report.            |
+---------------------------------+----------------------------------------------+
| rst_core_n during an AHB access | the access ends with ERROR, unless the       |
|                                 | core's acknowledge reaches the slave ahead   |
|                                 | of its reset state. The access then ends     |
|                                 | with OKAY, and the last cycle of its data    |
|                                 | phase begins on one of the first two hclk    |
|                                 | edges after rst_core_n falls, or on the      |
|                                 | third when the fall meets the first edge's   |
|                                 | sampling window. An access whose last cycle  |
|                                 | has begun (ahb_readyout high) keeps its      |
|                                 | response. In every case, a register that     |
|                                 | the core wrote is reset.                     |
+---------------------------------+----------------------------------------------+
| hresetn during an AHB access    | the fabric's access is abandoned. A write    |
|                                 | whose request the core had already seen is   |
|                                 | done exactly once, with the held address and |
|                                 | data; otherwise nothing is written.          |
+---------------------------------+----------------------------------------------+
| Access in the first hclk cycle  | taken normally: the slave is out of reset in |
| after hresetn                   | that cycle.                                  |
+---------------------------------+----------------------------------------------+
| Access after rst_core_n         | an address phase on the first four hclk      |
|                                 | edges after the release gets ERROR, one on   |
|                                 | the fifth gets ERROR when the release meets  |
|                                 | the first edge's sampling window, and from   |
|                                 | the sixth edge on every access is taken      |
|                                 | normally. With scan_mode high, read two,     |
|                                 | three and four for four, five and six.       |
+---------------------------------+----------------------------------------------+
| START or write as a pass ends   | a command or a datapath write can reach the  |
|                                 | core before or after the end of a pass, and  |
|                                 | the order is free. A START is taken only if  |
|                                 | it meets IDLE, and is otherwise ignored with |
|                                 | OKAY. A datapath write that meets IDLE is    |
|                                 | done with OKAY, and one that meets PASS gets |
|                                 | ERROR and changes nothing. An END is ignored |
|                                 | either way.                                  |
+---------------------------------+----------------------------------------------+
| IRQ_STATUS clear in the cycle   | the bit stays set.                           |
| the hardware sets it            |                                              |
+---------------------------------+----------------------------------------------+
