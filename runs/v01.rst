v01: the platform's SRAM Liberty
================================

The early sign-off run could not read the DEF of run p01::

    [WARNING ODB-0167] error: cannot file VIA GENERATE rule in technology (viaTop1Array).
    [ERROR ODB-0421] DEF parser returns an error!

Sign-off reads OpenROAD's platform copies of the kit's technology and cell
LEF, and the platform's technology LEF names its TopVia1 rule differently from
the kit's (it also gives TopMetal1 a pitch of 2.28 um, not 3.28). Run v01
switched every view of the flow and of synthesis to the platform's copies, on
the scripts of commit 3efad12 with that change in the working tree.

The DEF then read, but setup at placement failed on every SRAM read and the
channels filled up::

    timing: func clk_core max slack -0.841 ns from u_bank5.u_sram.u_macro/A_DOUT[32] to u_bank5.read_data[32]$_DFF_P_/D

Global routing put the tightest area at 208% of what detailed routing can
fill, with 6.5% of the die above 100% (the router's own line is in
``tools/logs/c01_v01_global_route.txt``).

The platform's SRAM Liberty differs from the kit's in one line, the
capacitance limit of the A_DOUT pins, which it writes as the string
"6.4e-14" where the kit has 0.064 (pF). Read in pF, the limit is near zero,
so repair put buffers on all 512 read outputs. Sign-off corrects the same line
in its own copy, so the flow now takes the technology and cell views from the
platform and the SRAM's Liberty from the kit (commit 05a7279).

========================  =====================  =====================
Figure                    v01                    p02
========================  =====================  =====================
Setup slack, func (ns)    -0.841                 +0.354
Die over 100%             6.5%                   0.3%
Early sign-off            could not read p01's   passes (partial run)
                          DEF
========================  =====================  =====================

With the kit's SRAM Liberty and either technology LEF, the same netlist gave
+0.612 ns and 0.2%, so the LEF change alone costs nothing at placement.
