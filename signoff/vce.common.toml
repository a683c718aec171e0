# Settings of vce shared by the base and the ECO revision

# Bus reset
# The fabric releases hresetn on an hclk edge, as it drives its AHB-Lite signals.
[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 9.0]

# Unused bus inputs
[[allow]]
what = "unread_input"
names = ["ahb_burst", "ahb_prot", "ahb_mastlock", "ahb_trans[0]", "ahb_addr[0]", "ahb_addr[1]"]
reason = "a word-only slave that takes bursts beat by beat needs no burst kind, protection, lock, sequential flag or byte offset"

[[allow]]
what = "unread_input"
names = ["ahb_wdata[19]", "ahb_wdata[20]", "ahb_wdata[21]", "ahb_wdata[22]", "ahb_wdata[23]", "ahb_wdata[24]", "ahb_wdata[25]", "ahb_wdata[26]", "ahb_wdata[27]", "ahb_wdata[28]", "ahb_wdata[29]", "ahb_wdata[30]", "ahb_wdata[31]"]
reason = "no register has a field above bit 18"

# Crossings between hclk and clk_core
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.bridge_request"]
to = ["u_regs.u_request_sync.first"]
reason = "bridge request, raised and dropped by the four-phase handshake"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.bridge_address", "u_ahb.bridge_write", "u_ahb.bridge_wdata"]
reason = "held while the request is high and used only once the synchronized request is seen"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.bridge_acknowledge"]
to = ["u_ahb.u_acknowledge_sync.first"]
reason = "bridge acknowledge, raised and dropped by the four-phase handshake"

[[crossing]]
scheme = "qualified"
from = ["u_regs.bridge_rdata", "u_regs.bridge_error"]
reason = "held while the acknowledge is high and taken only once the synchronized acknowledge is seen"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.irq"]
to = ["u_ahb.u_irq_sync.first"]
reason = "level interrupt, a register in clk_core"

# Core reset
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "asynchronous port. Its fall clears every clk_core register and the hclk reset synchronizer at once, and each of them only goes to its reset value. Its rise is retimed by a reset synchronizer in each clock. The AHB-Lite slave reads the hclk one only through a further two-stage synchronizer, so it sees both edges on hclk edges"

[[crossing]]
scheme = "other"
from = ["rst_core_n"]
modes = ["shift"]
reason = "with scan_mode high the synchronizers pass the port straight to every register, so the tester controls the resets"

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops are swapped for scan flip-flops and stitched into eight chains after the floorplan"

# Unreachable state codes
[[coverage.exclude]]
module = "vce_ahb"
text = ["default: begin"]
reason = "phase is only ever assigned the five codes of its type and resets to IDLE, and every input of its next state is an hclk register, an AHB-Lite input timed to hclk or the core's error flag, which is held while the synchronized acknowledge is high, so no split sample can load codes 5 to 7"

[[coverage.exclude]]
module = "vce_sequencer"
text = ["default: begin"]
reason = "state is only ever assigned the codes 0 to 5 and resets to CLEAR, so codes 6 and 7 never occur"
