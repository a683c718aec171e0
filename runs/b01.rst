b01: ports without a buffer
===========================

Run b01 was the first routed layout, from the back-end flow in the working
tree on commit 97b8948, before the ports had buffers. The quick sign-off run
(slack, electrical and clocks) passed timing and the clock checks and failed
one electrical item::

    OPEN  electrical   18 of 19 items passed, 54 s
            fail port_buffers: 97 ports meet logic with no buffer or pad between: ahb_irq, ahb_rdata[0], ahb_rdata[10], ahb_rdata[11], ahb_rdata[12] and 92 more
    figures: period_ns=8.333 setup_slack_ns=0.84054 hold_slack_ns=0.030109

Sign-off asks for a buffer or pad at every port that switches. The outputs
come straight from flip-flops, as the interface asks, and only the ports
whose nets repair had buffered for slew or hold passed. A first fix that
buffered the outputs alone left 106 inputs that meet a gate directly, such as
ahb_sel and ahb_size, so the clock stage now buffers every input and output
ahead of the tree (commit 4084028). Clock inputs and constant outputs get
none. Hold repair
may later turn an input buffer into a delay cell, which still counts as a
buffer.

================================  ==========  ==============  ==============
Figure (quick sign-off)           b01         Outputs only    Every port
================================  ==========  ==============  ==============
Ports without a buffer            97          106             0
Setup slack, slow (ns)            +0.841      +1.050          +0.715
Hold slack, fast (ns)             +0.030      +0.023          +0.047
================================  ==========  ==============  ==============

The slack moves with the RTL, which changed between these runs, and with the
repair's choices, not with the port buffers, whose paths keep over 2 ns of
setup slack. With every port buffered nothing fails under the pending row of
the electrical check, and the row has to go.
