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

Findings of the ECO plan's review
---------------------------------

The ECO plan (:doc:`eco`) was given, with the requirements and nothing else,
to a reader who had no part in it, with the task of breaking it by concrete
cases. The cases E1 to E12 follow. Their figures are the reader's own
estimates from the kit's Liberty and LEF, not timer results.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Fillers are left out of the 1,500 instances, and a refill from scratch
       shifts every filler east of a new cell. One stage of 66 repeaters would
       change 1,250 to 3,000 fillers.
     - high
     - The base's fillers go back under their own names wherever no ECO cell
       stands, and only the gaps beside new cells are filled. Fillers count
       into the 1,500 in the project's check.
     - ``make check-eco-count`` (726 of 1,500 in round e05) and its bad input
       of 1,500 and 1,501 changes
   * - E2
     - The plan writes no LEF or Liberty for the ECO revision, so the chip
       would place it with the base's pins and time it with the base's arcs.
     - high
     - ``make handoff`` builds every view of both revisions from one set of
       rules, and the ECO's views carry its own pins, SPEF and constraints.
     - ``make check-handoff`` and ``make check-port-models`` on both
       revisions
   * - E3
     - Every base instance is locked before the est port buffers are moved,
       so they are either not moved or not legalized, and they may land on
       fillers.
     - medium
     - Fillers are removed first. Only the cells outside the interface paths
       are held, and the new, resized and moved cells are legalized with all
       other cells locked.
     - ``check_placement`` in the script, sign-off's placement check
   * - E4
     - Locking keeps a cell's place, not its size, so setup repair could
       upsize an egress flop to drive the long net.
     - medium
     - Every instance and net outside the interface paths, the flops and the
       clock tree included, is dont_touch during repair.
     - ``make check-eco-freeze`` and sign-off's frozen check (clock_tree,
       logic)
   * - E5
     - The plan gives only maximum delays. With one clock latency for both
       corners, hold at the fast corner would be misjudged, and a budget
       without -min would set the minimum to the maximum.
     - medium
     - The ECO's constraints keep the base's -min 0 on every port, and the
       budgets count from each corner's own mean clock arrival, which the
       timer takes in a session of that corner.
     - sign-off's slack and sdc checks at every corner (est outputs hold
       +0.495 ns and error ingress hold +0.100 ns at the fast corner, e04)
   * - E6
     - Rows, grid and the wires of untouched nets are in the freeze, but no
       check covers them, and the router may move neighbouring wires.
     - medium
     - Sign-off's frozen check keeps the outline, and its grid check the
       supply network. The router's moves of untouched wires are measured
       (sign-off's nets_rerouted) and listed in each round's record.
     - sign-off's frozen, grid and clocks checks; rounds e03 to e05
   * - E7
     - Equivalence with scan_en held at 0 passes a restitched chain or a
       rebuilt scan_en tree, and the scan and four-state simulations are not
       planned for the ECO.
     - medium
     - Sign-off's frozen logic check compares the whole netlist with the
       base's, scan included. The scan shift and four-state simulations run
       on the ECO's netlist in ``make signoff``.
     - ``make scan-shift-eco``, ``make four-state-eco``, sign-off's frozen
       check
   * - E8
     - The budget room of 3.88 ns ignores OCV and skew, and long est wires
       into small receivers can break the antenna rule.
     - low
     - Repeaters every 600 um at most, derived from extracted capacitance,
       and antenna repair in up to three rounds after routing.
     - sign-off's slack and antenna checks (est outputs +1.256 ns at the
       slow corner, no antenna violation, e04)
   * - E9
     - ``check-eco-count`` and the pin check repeat what sign-off's frozen
       check and goal measure.
     - medium
     - Not changed. The count counts fillers, which sign-off's figures leave
       out, and the pin check holds the bus's order and east end, which
       sign-off does not. Neither tests the sign-off command.
     - the checks' bad inputs
   * - E10
     - The bit order is read from the precoder's port list, which could be
       edited with the pending floorplan change.
     - low
     - The pin check compares the order with the base's pins as well as the
       list, so a changed list fails it.
     - ``make check-eco-pins`` (item bus_order)
   * - E11
     - The plan names the bracketed budgets for both modes, though shift
       keeps the base's constraints.
     - low
     - The plan states that shift uses the base's constraints and that
       sign-off times both modes.
     - sign-off's slack check in shift mode
   * - E12
     - Round records, the equivalence result, the ECO's targets, README rows
       and integration notes are not planned.
     - low
     - Each is a deliverable of the ECO's sign-off and release.
     - ``runs/e01.rst`` to ``runs/e05.rst``, ``tools/logs/eco_equiv.txt``,
       ``signoff/vce_eco.toml``
