Design review
=============

The plan was reviewed before any design work by readers who had no part in it
and who had only the requirements and the plan. They worked concrete cases
through it and reported the faults that they could show. A second reading of
the plan and the requirements gave the cases S1 to S5. Each finding below has
its failing case, its severity, the fix that the design carries, and the test
or run that covers it. Test runs are named by the bench's ``+test=`` argument.

Findings of the plan's review
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A one-beat holding buffer behind a registered err_ready takes a second
       beat at once. In a four-beat report that beat starts 17 cycles late,
       so its last write lands 32 cycles after acceptance (bound 19), and after
       the last report of a period the next period's first beat is summed into
       the old one.
     - serious
     - The ingress holds one beat. err_ready is raised only when the banks can
       take a beat within two cycles and falls in the cycle after every
       acceptance. The report count closes the ingress on the accepting edge.
     - latency assertions in vce_bank and the top, on every run; ``workload``
       (err_valid held high for a whole period); ``period_end`` (count
       boundary with err_valid high)
   * - R2
     - Nothing clears the SRAMs before the first period, after a reset in
       mid-period or after BIST, so the next period starts from stale sums.
     - serious
     - A clear sweep of all banks (512 cycles) runs after rst_core_n, after
       BIST and on every START. err_ready stays low until it ends.
     - ``resets`` (reset in mid-period, then a full period checked against
       the model); ``bist`` (a period after BIST); gate-level runs from
       random starts (gatesim)
   * - R3
     - BIST can take the SRAMs in the middle of a beat or of the pass, against
       the SRAM's rule of no access in the cycle around an A_BIST_EN change.
     - serious
     - bist_en passes two stages. The first closes the ingress and waits for
       the banks, the pass and the sweep to be idle, and the second drives
       A_BIST_EN. The wrappers hold both memory enables low in the cycle
       before and after the change.
     - ``bist`` (entry during a beat, during the pass and during a sweep,
       exit into traffic)
   * - R4
     - A reset of one clock domain alone breaks the AHB bridge: the fabric can
       hang, a command can repeat, or the core can take a half-cleared
       address.
     - serious
     - The core's reset state is synchronized into hclk. While the core is in
       reset the slave answers ERROR and raises no request, a pending access
       ends with ERROR, and the four-phase handshake leaves both sides idle
       after either reset. See also S2 and S3.
     - ``resets`` (each reset alone at every step of a bridge transfer, an
       access in the first cycle after each reset)
   * - R5
     - Four SRAM rows, two channels and the north band do not fit the 54%,
       2:1 outline at the plan's size.
     - serious
     - The channel and band heights follow from the measured outline, and the
       floorplan document shows the stack fits.
     - runs p01 and c01 (the stack fits with 93.66 um to spare) and the
       floorplan check in CI
   * - R6
     - Eight 64-bit read-outs converge on a normalizer above the west column
       and overflow the cut there.
     - serious
     - The normalizer sits at the north-west corner of the middle column. Each
       pair selects its bank in its channel and each column its pair at the
       channel mouth, so 64 bits a column reach it.
     - global-route congestion of runs p01 and g01 (0.2% and 0.0% of the
       die over capacity)
   * - R7
     - A channel mouth carries two read-outs, a 141-bit BIST broadcast and two
       banks' lanes, close to the usable tracks.
     - moderate
     - Pilot bits go per update, each bank scales its own sample, and BIST
       data is an 8-bit background repeated in each bank. The floorplan
       document counts the wires at each mouth.
     - the wire count at each mouth in the floorplan document (34% of the
       mouth's tracks) and run c01
   * - R8
     - The size estimate leaves out the clock tree, hold cells and port
       buffers and cannot reach 31,000 cells.
     - moderate
     - The first synthesis counts the real figure, which sets LANES, and the
       specification records it.
     - run s01 and the specification's Size section
   * - R9
     - With the read, read, write, write schedule no read falls inside an
       update, so a forwarding mux would never select.
     - moderate
     - The specification states the 14-cycle distance and builds no
       forwarding path. An assertion checks that no read meets a write in
       flight.
     - ``backtoback`` and the hazard assertion in vce_bank
   * - R10
     - The SRAM inputs need up to 1.4 ns of hold at the slow corner.
     - moderate
     - The SRAM clocks are taken about 0.5 ns early and delay cells pad the
       rest.
     - hold at both corners in sign-off
   * - R11
     - A period-end command in mid-report would cut a report in two, and a
       fixed count of 512 drifts when a line drops out.
     - moderate
     - END takes effect at the report's err_last. REPORTS is the number of
       active lines times 32.
     - ``period_end``
   * - R12
     - The ECO moves 66 pins east of the AHB-Lite pins with no room kept
       there.
     - moderate
     - At least 70 free pin slots stay at the east end of the north edge.
     - the floorplan check in CI

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The scrambler's steps per tone, output bit and two-bit mapping were
       open, so the RTL and the model could agree and both be wrong.
     - serious
     - The specification fixes the shift direction, the output bit, two steps
       per tone and the binary quarter-turn mapping, with test vectors. They
       still have to be confirmed against the line transmitters' definition,
       which is not available to the block.
     - ``saturation`` (window extremes and the seed vectors through the
       estimates); the model compares the bitwise and matrix forms
   * - S2
     - A reset of one side clears the bridge's held address, data or read data
       while the other side still samples them.
     - serious
     - The held address, control, write data and read data have no
       functional reset. Only the handshake is reset, and the minimum reset
       length covers the other side's last use.
     - ``resets`` (each reset at every step of a write and a read)
   * - S3
     - An access in the first hclk cycle after hresetn falls while the slave
       is still held by its reset synchronizer.
     - serious
     - hresetn is released synchronously to hclk, as AMBA requires, and resets
       the hclk domain directly, with recovery and removal timed.
     - ``resets`` (access in the first cycle after hresetn)
   * - S4
     - The BIST controller cannot tell when the SRAMs are handed over, so its
       first writes can be lost during a sweep or a pass.
     - serious
     - A registered bist_ready output on the west edge, high while the SRAMs
       accept BIST accesses.
     - ``bist`` (the controller waits for bist_ready after entries during a
       sweep, a beat and the pass)
   * - S5
     - BIST in mid-period leaves the report count running, so a later pass
       sends sums of part of a period.
     - serious
     - BIST entry aborts the period: the count and a pending END are cleared,
       IRQ_STATUS.abort is set, and the estimator waits for START.
     - ``bist`` (entry in mid-period and in mid-report)
