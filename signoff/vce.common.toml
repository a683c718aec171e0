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

# Accumulator SRAMs
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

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
reason = "asynchronous port, released through a reset synchronizer in clk_core and another in hclk for the core's reset state"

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
reason = "phase is only ever assigned the five codes of its type and resets to IDLE, so codes 5 to 7 never occur"

[[coverage.exclude]]
module = "vce_sequencer"
text = ["default: begin"]
reason = "state is only ever assigned the codes 0 to 5 and resets to CLEAR, so codes 6 and 7 never occur"

# Power
# Feed points where the chip's TopMetal2 straps cross the TopMetal1 pins,
# a VDD and VSS pair every 151.2 um (written by scripts/power_sources.py)
[power]
mode = "func"
sources.VDD = [
    ["TopMetal1", 66.30, 37.80], ["TopMetal1", 66.30, 189.00], ["TopMetal1", 66.30, 340.20], ["TopMetal1", 66.30, 491.40],
    ["TopMetal1", 66.30, 642.60], ["TopMetal1", 66.30, 793.80], ["TopMetal1", 66.30, 945.00], ["TopMetal1", 66.30, 1096.20],
    ["TopMetal1", 66.30, 1247.40], ["TopMetal1", 141.90, 37.80], ["TopMetal1", 141.90, 189.00], ["TopMetal1", 141.90, 340.20],
    ["TopMetal1", 141.90, 491.40], ["TopMetal1", 141.90, 642.60], ["TopMetal1", 141.90, 793.80], ["TopMetal1", 141.90, 945.00],
    ["TopMetal1", 141.90, 1096.20], ["TopMetal1", 141.90, 1247.40], ["TopMetal1", 217.50, 37.80], ["TopMetal1", 217.50, 189.00],
    ["TopMetal1", 217.50, 340.20], ["TopMetal1", 217.50, 491.40], ["TopMetal1", 217.50, 642.60], ["TopMetal1", 217.50, 793.80],
    ["TopMetal1", 217.50, 945.00], ["TopMetal1", 217.50, 1096.20], ["TopMetal1", 217.50, 1247.40], ["TopMetal1", 293.10, 37.80],
    ["TopMetal1", 293.10, 189.00], ["TopMetal1", 293.10, 340.20], ["TopMetal1", 293.10, 491.40], ["TopMetal1", 293.10, 642.60],
    ["TopMetal1", 293.10, 793.80], ["TopMetal1", 293.10, 945.00], ["TopMetal1", 293.10, 1096.20], ["TopMetal1", 293.10, 1247.40],
    ["TopMetal1", 368.70, 37.80], ["TopMetal1", 368.70, 189.00], ["TopMetal1", 368.70, 340.20], ["TopMetal1", 368.70, 491.40],
    ["TopMetal1", 368.70, 642.60], ["TopMetal1", 368.70, 793.80], ["TopMetal1", 368.70, 945.00], ["TopMetal1", 368.70, 1096.20],
    ["TopMetal1", 368.70, 1247.40], ["TopMetal1", 444.30, 37.80], ["TopMetal1", 444.30, 189.00], ["TopMetal1", 444.30, 340.20],
    ["TopMetal1", 444.30, 491.40], ["TopMetal1", 444.30, 642.60], ["TopMetal1", 444.30, 793.80], ["TopMetal1", 444.30, 945.00],
    ["TopMetal1", 444.30, 1096.20], ["TopMetal1", 444.30, 1247.40], ["TopMetal1", 519.90, 37.80], ["TopMetal1", 519.90, 189.00],
    ["TopMetal1", 519.90, 340.20], ["TopMetal1", 519.90, 491.40], ["TopMetal1", 519.90, 642.60], ["TopMetal1", 519.90, 793.80],
    ["TopMetal1", 519.90, 945.00], ["TopMetal1", 519.90, 1096.20], ["TopMetal1", 519.90, 1247.40], ["TopMetal1", 595.50, 37.80],
    ["TopMetal1", 595.50, 189.00], ["TopMetal1", 595.50, 340.20], ["TopMetal1", 595.50, 491.40], ["TopMetal1", 595.50, 642.60],
    ["TopMetal1", 595.50, 793.80], ["TopMetal1", 595.50, 945.00], ["TopMetal1", 595.50, 1096.20], ["TopMetal1", 595.50, 1247.40],
    ["TopMetal1", 671.10, 37.80], ["TopMetal1", 671.10, 189.00], ["TopMetal1", 671.10, 340.20], ["TopMetal1", 671.10, 491.40],
    ["TopMetal1", 671.10, 642.60], ["TopMetal1", 671.10, 793.80], ["TopMetal1", 671.10, 945.00], ["TopMetal1", 671.10, 1096.20],
    ["TopMetal1", 671.10, 1247.40], ["TopMetal1", 746.70, 37.80], ["TopMetal1", 746.70, 189.00], ["TopMetal1", 746.70, 340.20],
    ["TopMetal1", 746.70, 491.40], ["TopMetal1", 746.70, 642.60], ["TopMetal1", 746.70, 793.80], ["TopMetal1", 746.70, 945.00],
    ["TopMetal1", 746.70, 1096.20], ["TopMetal1", 746.70, 1247.40], ["TopMetal1", 822.30, 37.80], ["TopMetal1", 822.30, 189.00],
    ["TopMetal1", 822.30, 340.20], ["TopMetal1", 822.30, 491.40], ["TopMetal1", 822.30, 642.60], ["TopMetal1", 822.30, 793.80],
    ["TopMetal1", 822.30, 945.00], ["TopMetal1", 822.30, 1096.20], ["TopMetal1", 822.30, 1247.40], ["TopMetal1", 897.90, 37.80],
    ["TopMetal1", 897.90, 189.00], ["TopMetal1", 897.90, 340.20], ["TopMetal1", 897.90, 491.40], ["TopMetal1", 897.90, 642.60],
    ["TopMetal1", 897.90, 793.80], ["TopMetal1", 897.90, 945.00], ["TopMetal1", 897.90, 1096.20], ["TopMetal1", 897.90, 1247.40],
    ["TopMetal1", 973.50, 37.80], ["TopMetal1", 973.50, 189.00], ["TopMetal1", 973.50, 340.20], ["TopMetal1", 973.50, 491.40],
    ["TopMetal1", 973.50, 642.60], ["TopMetal1", 973.50, 793.80], ["TopMetal1", 973.50, 945.00], ["TopMetal1", 973.50, 1096.20],
    ["TopMetal1", 973.50, 1247.40], ["TopMetal1", 1049.10, 37.80], ["TopMetal1", 1049.10, 189.00], ["TopMetal1", 1049.10, 340.20],
    ["TopMetal1", 1049.10, 491.40], ["TopMetal1", 1049.10, 642.60], ["TopMetal1", 1049.10, 793.80], ["TopMetal1", 1049.10, 945.00],
    ["TopMetal1", 1049.10, 1096.20], ["TopMetal1", 1049.10, 1247.40], ["TopMetal1", 1124.70, 37.80], ["TopMetal1", 1124.70, 189.00],
    ["TopMetal1", 1124.70, 340.20], ["TopMetal1", 1124.70, 491.40], ["TopMetal1", 1124.70, 642.60], ["TopMetal1", 1124.70, 793.80],
    ["TopMetal1", 1124.70, 945.00], ["TopMetal1", 1124.70, 1096.20], ["TopMetal1", 1124.70, 1247.40], ["TopMetal1", 1200.30, 37.80],
    ["TopMetal1", 1200.30, 189.00], ["TopMetal1", 1200.30, 340.20], ["TopMetal1", 1200.30, 491.40], ["TopMetal1", 1200.30, 642.60],
    ["TopMetal1", 1200.30, 793.80], ["TopMetal1", 1200.30, 945.00], ["TopMetal1", 1200.30, 1096.20], ["TopMetal1", 1200.30, 1247.40],
    ["TopMetal1", 1275.90, 37.80], ["TopMetal1", 1275.90, 189.00], ["TopMetal1", 1275.90, 340.20], ["TopMetal1", 1275.90, 491.40],
    ["TopMetal1", 1275.90, 642.60], ["TopMetal1", 1275.90, 793.80], ["TopMetal1", 1275.90, 945.00], ["TopMetal1", 1275.90, 1096.20],
    ["TopMetal1", 1275.90, 1247.40], ["TopMetal1", 1351.50, 37.80], ["TopMetal1", 1351.50, 189.00], ["TopMetal1", 1351.50, 340.20],
    ["TopMetal1", 1351.50, 491.40], ["TopMetal1", 1351.50, 642.60], ["TopMetal1", 1351.50, 793.80], ["TopMetal1", 1351.50, 945.00],
    ["TopMetal1", 1351.50, 1096.20], ["TopMetal1", 1351.50, 1247.40], ["TopMetal1", 1427.10, 37.80], ["TopMetal1", 1427.10, 189.00],
    ["TopMetal1", 1427.10, 340.20], ["TopMetal1", 1427.10, 491.40], ["TopMetal1", 1427.10, 642.60], ["TopMetal1", 1427.10, 793.80],
    ["TopMetal1", 1427.10, 945.00], ["TopMetal1", 1427.10, 1096.20], ["TopMetal1", 1427.10, 1247.40], ["TopMetal1", 1502.70, 37.80],
    ["TopMetal1", 1502.70, 189.00], ["TopMetal1", 1502.70, 340.20], ["TopMetal1", 1502.70, 491.40], ["TopMetal1", 1502.70, 642.60],
    ["TopMetal1", 1502.70, 793.80], ["TopMetal1", 1502.70, 945.00], ["TopMetal1", 1502.70, 1096.20], ["TopMetal1", 1502.70, 1247.40],
    ["TopMetal1", 1578.30, 37.80], ["TopMetal1", 1578.30, 189.00], ["TopMetal1", 1578.30, 340.20], ["TopMetal1", 1578.30, 491.40],
    ["TopMetal1", 1578.30, 642.60], ["TopMetal1", 1578.30, 793.80], ["TopMetal1", 1578.30, 945.00], ["TopMetal1", 1578.30, 1096.20],
    ["TopMetal1", 1578.30, 1247.40], ["TopMetal1", 1653.90, 37.80], ["TopMetal1", 1653.90, 189.00], ["TopMetal1", 1653.90, 340.20],
    ["TopMetal1", 1653.90, 491.40], ["TopMetal1", 1653.90, 642.60], ["TopMetal1", 1653.90, 793.80], ["TopMetal1", 1653.90, 945.00],
    ["TopMetal1", 1653.90, 1096.20], ["TopMetal1", 1653.90, 1247.40], ["TopMetal1", 1729.50, 37.80], ["TopMetal1", 1729.50, 189.00],
    ["TopMetal1", 1729.50, 340.20], ["TopMetal1", 1729.50, 491.40], ["TopMetal1", 1729.50, 642.60], ["TopMetal1", 1729.50, 793.80],
    ["TopMetal1", 1729.50, 945.00], ["TopMetal1", 1729.50, 1096.20], ["TopMetal1", 1729.50, 1247.40], ["TopMetal1", 1805.10, 37.80],
    ["TopMetal1", 1805.10, 189.00], ["TopMetal1", 1805.10, 340.20], ["TopMetal1", 1805.10, 491.40], ["TopMetal1", 1805.10, 642.60],
    ["TopMetal1", 1805.10, 793.80], ["TopMetal1", 1805.10, 945.00], ["TopMetal1", 1805.10, 1096.20], ["TopMetal1", 1805.10, 1247.40],
    ["TopMetal1", 1880.70, 37.80], ["TopMetal1", 1880.70, 189.00], ["TopMetal1", 1880.70, 340.20], ["TopMetal1", 1880.70, 491.40],
    ["TopMetal1", 1880.70, 642.60], ["TopMetal1", 1880.70, 793.80], ["TopMetal1", 1880.70, 945.00], ["TopMetal1", 1880.70, 1096.20],
    ["TopMetal1", 1880.70, 1247.40], ["TopMetal1", 1956.30, 37.80], ["TopMetal1", 1956.30, 189.00], ["TopMetal1", 1956.30, 340.20],
    ["TopMetal1", 1956.30, 491.40], ["TopMetal1", 1956.30, 642.60], ["TopMetal1", 1956.30, 793.80], ["TopMetal1", 1956.30, 945.00],
    ["TopMetal1", 1956.30, 1096.20], ["TopMetal1", 1956.30, 1247.40], ["TopMetal1", 2031.90, 37.80], ["TopMetal1", 2031.90, 189.00],
    ["TopMetal1", 2031.90, 340.20], ["TopMetal1", 2031.90, 491.40], ["TopMetal1", 2031.90, 642.60], ["TopMetal1", 2031.90, 793.80],
    ["TopMetal1", 2031.90, 945.00], ["TopMetal1", 2031.90, 1096.20], ["TopMetal1", 2031.90, 1247.40], ["TopMetal1", 2107.50, 37.80],
    ["TopMetal1", 2107.50, 189.00], ["TopMetal1", 2107.50, 340.20], ["TopMetal1", 2107.50, 491.40], ["TopMetal1", 2107.50, 642.60],
    ["TopMetal1", 2107.50, 793.80], ["TopMetal1", 2107.50, 945.00], ["TopMetal1", 2107.50, 1096.20], ["TopMetal1", 2107.50, 1247.40],
    ["TopMetal1", 2183.10, 37.80], ["TopMetal1", 2183.10, 189.00], ["TopMetal1", 2183.10, 340.20], ["TopMetal1", 2183.10, 491.40],
    ["TopMetal1", 2183.10, 642.60], ["TopMetal1", 2183.10, 793.80], ["TopMetal1", 2183.10, 945.00], ["TopMetal1", 2183.10, 1096.20],
    ["TopMetal1", 2183.10, 1247.40], ["TopMetal1", 2258.70, 37.80], ["TopMetal1", 2258.70, 189.00], ["TopMetal1", 2258.70, 340.20],
    ["TopMetal1", 2258.70, 491.40], ["TopMetal1", 2258.70, 642.60], ["TopMetal1", 2258.70, 793.80], ["TopMetal1", 2258.70, 945.00],
    ["TopMetal1", 2258.70, 1096.20], ["TopMetal1", 2258.70, 1247.40], ["TopMetal1", 2334.30, 37.80], ["TopMetal1", 2334.30, 189.00],
    ["TopMetal1", 2334.30, 340.20], ["TopMetal1", 2334.30, 491.40], ["TopMetal1", 2334.30, 642.60], ["TopMetal1", 2334.30, 793.80],
    ["TopMetal1", 2334.30, 945.00], ["TopMetal1", 2334.30, 1096.20], ["TopMetal1", 2334.30, 1247.40], ["TopMetal1", 2409.90, 37.80],
    ["TopMetal1", 2409.90, 189.00], ["TopMetal1", 2409.90, 340.20], ["TopMetal1", 2409.90, 491.40], ["TopMetal1", 2409.90, 642.60],
    ["TopMetal1", 2409.90, 793.80], ["TopMetal1", 2409.90, 945.00], ["TopMetal1", 2409.90, 1096.20], ["TopMetal1", 2409.90, 1247.40],
]
sources.VSS = [
    ["TopMetal1", 28.50, 113.40], ["TopMetal1", 28.50, 264.60], ["TopMetal1", 28.50, 415.80], ["TopMetal1", 28.50, 567.00],
    ["TopMetal1", 28.50, 718.20], ["TopMetal1", 28.50, 869.40], ["TopMetal1", 28.50, 1020.60], ["TopMetal1", 28.50, 1171.80],
    ["TopMetal1", 104.10, 113.40], ["TopMetal1", 104.10, 264.60], ["TopMetal1", 104.10, 415.80], ["TopMetal1", 104.10, 567.00],
    ["TopMetal1", 104.10, 718.20], ["TopMetal1", 104.10, 869.40], ["TopMetal1", 104.10, 1020.60], ["TopMetal1", 104.10, 1171.80],
    ["TopMetal1", 179.70, 113.40], ["TopMetal1", 179.70, 264.60], ["TopMetal1", 179.70, 415.80], ["TopMetal1", 179.70, 567.00],
    ["TopMetal1", 179.70, 718.20], ["TopMetal1", 179.70, 869.40], ["TopMetal1", 179.70, 1020.60], ["TopMetal1", 179.70, 1171.80],
    ["TopMetal1", 255.30, 113.40], ["TopMetal1", 255.30, 264.60], ["TopMetal1", 255.30, 415.80], ["TopMetal1", 255.30, 567.00],
    ["TopMetal1", 255.30, 718.20], ["TopMetal1", 255.30, 869.40], ["TopMetal1", 255.30, 1020.60], ["TopMetal1", 255.30, 1171.80],
    ["TopMetal1", 330.90, 113.40], ["TopMetal1", 330.90, 264.60], ["TopMetal1", 330.90, 415.80], ["TopMetal1", 330.90, 567.00],
    ["TopMetal1", 330.90, 718.20], ["TopMetal1", 330.90, 869.40], ["TopMetal1", 330.90, 1020.60], ["TopMetal1", 330.90, 1171.80],
    ["TopMetal1", 406.50, 113.40], ["TopMetal1", 406.50, 264.60], ["TopMetal1", 406.50, 415.80], ["TopMetal1", 406.50, 567.00],
    ["TopMetal1", 406.50, 718.20], ["TopMetal1", 406.50, 869.40], ["TopMetal1", 406.50, 1020.60], ["TopMetal1", 406.50, 1171.80],
    ["TopMetal1", 482.10, 113.40], ["TopMetal1", 482.10, 264.60], ["TopMetal1", 482.10, 415.80], ["TopMetal1", 482.10, 567.00],
    ["TopMetal1", 482.10, 718.20], ["TopMetal1", 482.10, 869.40], ["TopMetal1", 482.10, 1020.60], ["TopMetal1", 482.10, 1171.80],
    ["TopMetal1", 557.70, 113.40], ["TopMetal1", 557.70, 264.60], ["TopMetal1", 557.70, 415.80], ["TopMetal1", 557.70, 567.00],
    ["TopMetal1", 557.70, 718.20], ["TopMetal1", 557.70, 869.40], ["TopMetal1", 557.70, 1020.60], ["TopMetal1", 557.70, 1171.80],
    ["TopMetal1", 633.30, 113.40], ["TopMetal1", 633.30, 264.60], ["TopMetal1", 633.30, 415.80], ["TopMetal1", 633.30, 567.00],
    ["TopMetal1", 633.30, 718.20], ["TopMetal1", 633.30, 869.40], ["TopMetal1", 633.30, 1020.60], ["TopMetal1", 633.30, 1171.80],
    ["TopMetal1", 708.90, 113.40], ["TopMetal1", 708.90, 264.60], ["TopMetal1", 708.90, 415.80], ["TopMetal1", 708.90, 567.00],
    ["TopMetal1", 708.90, 718.20], ["TopMetal1", 708.90, 869.40], ["TopMetal1", 708.90, 1020.60], ["TopMetal1", 708.90, 1171.80],
    ["TopMetal1", 784.50, 113.40], ["TopMetal1", 784.50, 264.60], ["TopMetal1", 784.50, 415.80], ["TopMetal1", 784.50, 567.00],
    ["TopMetal1", 784.50, 718.20], ["TopMetal1", 784.50, 869.40], ["TopMetal1", 784.50, 1020.60], ["TopMetal1", 784.50, 1171.80],
    ["TopMetal1", 860.10, 113.40], ["TopMetal1", 860.10, 264.60], ["TopMetal1", 860.10, 415.80], ["TopMetal1", 860.10, 567.00],
    ["TopMetal1", 860.10, 718.20], ["TopMetal1", 860.10, 869.40], ["TopMetal1", 860.10, 1020.60], ["TopMetal1", 860.10, 1171.80],
    ["TopMetal1", 935.70, 113.40], ["TopMetal1", 935.70, 264.60], ["TopMetal1", 935.70, 415.80], ["TopMetal1", 935.70, 567.00],
    ["TopMetal1", 935.70, 718.20], ["TopMetal1", 935.70, 869.40], ["TopMetal1", 935.70, 1020.60], ["TopMetal1", 935.70, 1171.80],
    ["TopMetal1", 1011.30, 113.40], ["TopMetal1", 1011.30, 264.60], ["TopMetal1", 1011.30, 415.80], ["TopMetal1", 1011.30, 567.00],
    ["TopMetal1", 1011.30, 718.20], ["TopMetal1", 1011.30, 869.40], ["TopMetal1", 1011.30, 1020.60], ["TopMetal1", 1011.30, 1171.80],
    ["TopMetal1", 1086.90, 113.40], ["TopMetal1", 1086.90, 264.60], ["TopMetal1", 1086.90, 415.80], ["TopMetal1", 1086.90, 567.00],
    ["TopMetal1", 1086.90, 718.20], ["TopMetal1", 1086.90, 869.40], ["TopMetal1", 1086.90, 1020.60], ["TopMetal1", 1086.90, 1171.80],
    ["TopMetal1", 1162.50, 113.40], ["TopMetal1", 1162.50, 264.60], ["TopMetal1", 1162.50, 415.80], ["TopMetal1", 1162.50, 567.00],
    ["TopMetal1", 1162.50, 718.20], ["TopMetal1", 1162.50, 869.40], ["TopMetal1", 1162.50, 1020.60], ["TopMetal1", 1162.50, 1171.80],
    ["TopMetal1", 1238.10, 113.40], ["TopMetal1", 1238.10, 264.60], ["TopMetal1", 1238.10, 415.80], ["TopMetal1", 1238.10, 567.00],
    ["TopMetal1", 1238.10, 718.20], ["TopMetal1", 1238.10, 869.40], ["TopMetal1", 1238.10, 1020.60], ["TopMetal1", 1238.10, 1171.80],
    ["TopMetal1", 1313.70, 113.40], ["TopMetal1", 1313.70, 264.60], ["TopMetal1", 1313.70, 415.80], ["TopMetal1", 1313.70, 567.00],
    ["TopMetal1", 1313.70, 718.20], ["TopMetal1", 1313.70, 869.40], ["TopMetal1", 1313.70, 1020.60], ["TopMetal1", 1313.70, 1171.80],
    ["TopMetal1", 1389.30, 113.40], ["TopMetal1", 1389.30, 264.60], ["TopMetal1", 1389.30, 415.80], ["TopMetal1", 1389.30, 567.00],
    ["TopMetal1", 1389.30, 718.20], ["TopMetal1", 1389.30, 869.40], ["TopMetal1", 1389.30, 1020.60], ["TopMetal1", 1389.30, 1171.80],
    ["TopMetal1", 1464.90, 113.40], ["TopMetal1", 1464.90, 264.60], ["TopMetal1", 1464.90, 415.80], ["TopMetal1", 1464.90, 567.00],
    ["TopMetal1", 1464.90, 718.20], ["TopMetal1", 1464.90, 869.40], ["TopMetal1", 1464.90, 1020.60], ["TopMetal1", 1464.90, 1171.80],
    ["TopMetal1", 1540.50, 113.40], ["TopMetal1", 1540.50, 264.60], ["TopMetal1", 1540.50, 415.80], ["TopMetal1", 1540.50, 567.00],
    ["TopMetal1", 1540.50, 718.20], ["TopMetal1", 1540.50, 869.40], ["TopMetal1", 1540.50, 1020.60], ["TopMetal1", 1540.50, 1171.80],
    ["TopMetal1", 1616.10, 113.40], ["TopMetal1", 1616.10, 264.60], ["TopMetal1", 1616.10, 415.80], ["TopMetal1", 1616.10, 567.00],
    ["TopMetal1", 1616.10, 718.20], ["TopMetal1", 1616.10, 869.40], ["TopMetal1", 1616.10, 1020.60], ["TopMetal1", 1616.10, 1171.80],
    ["TopMetal1", 1691.70, 113.40], ["TopMetal1", 1691.70, 264.60], ["TopMetal1", 1691.70, 415.80], ["TopMetal1", 1691.70, 567.00],
    ["TopMetal1", 1691.70, 718.20], ["TopMetal1", 1691.70, 869.40], ["TopMetal1", 1691.70, 1020.60], ["TopMetal1", 1691.70, 1171.80],
    ["TopMetal1", 1767.30, 113.40], ["TopMetal1", 1767.30, 264.60], ["TopMetal1", 1767.30, 415.80], ["TopMetal1", 1767.30, 567.00],
    ["TopMetal1", 1767.30, 718.20], ["TopMetal1", 1767.30, 869.40], ["TopMetal1", 1767.30, 1020.60], ["TopMetal1", 1767.30, 1171.80],
    ["TopMetal1", 1842.90, 113.40], ["TopMetal1", 1842.90, 264.60], ["TopMetal1", 1842.90, 415.80], ["TopMetal1", 1842.90, 567.00],
    ["TopMetal1", 1842.90, 718.20], ["TopMetal1", 1842.90, 869.40], ["TopMetal1", 1842.90, 1020.60], ["TopMetal1", 1842.90, 1171.80],
    ["TopMetal1", 1918.50, 113.40], ["TopMetal1", 1918.50, 264.60], ["TopMetal1", 1918.50, 415.80], ["TopMetal1", 1918.50, 567.00],
    ["TopMetal1", 1918.50, 718.20], ["TopMetal1", 1918.50, 869.40], ["TopMetal1", 1918.50, 1020.60], ["TopMetal1", 1918.50, 1171.80],
    ["TopMetal1", 1994.10, 113.40], ["TopMetal1", 1994.10, 264.60], ["TopMetal1", 1994.10, 415.80], ["TopMetal1", 1994.10, 567.00],
    ["TopMetal1", 1994.10, 718.20], ["TopMetal1", 1994.10, 869.40], ["TopMetal1", 1994.10, 1020.60], ["TopMetal1", 1994.10, 1171.80],
    ["TopMetal1", 2069.70, 113.40], ["TopMetal1", 2069.70, 264.60], ["TopMetal1", 2069.70, 415.80], ["TopMetal1", 2069.70, 567.00],
    ["TopMetal1", 2069.70, 718.20], ["TopMetal1", 2069.70, 869.40], ["TopMetal1", 2069.70, 1020.60], ["TopMetal1", 2069.70, 1171.80],
    ["TopMetal1", 2145.30, 113.40], ["TopMetal1", 2145.30, 264.60], ["TopMetal1", 2145.30, 415.80], ["TopMetal1", 2145.30, 567.00],
    ["TopMetal1", 2145.30, 718.20], ["TopMetal1", 2145.30, 869.40], ["TopMetal1", 2145.30, 1020.60], ["TopMetal1", 2145.30, 1171.80],
    ["TopMetal1", 2220.90, 113.40], ["TopMetal1", 2220.90, 264.60], ["TopMetal1", 2220.90, 415.80], ["TopMetal1", 2220.90, 567.00],
    ["TopMetal1", 2220.90, 718.20], ["TopMetal1", 2220.90, 869.40], ["TopMetal1", 2220.90, 1020.60], ["TopMetal1", 2220.90, 1171.80],
    ["TopMetal1", 2296.50, 113.40], ["TopMetal1", 2296.50, 264.60], ["TopMetal1", 2296.50, 415.80], ["TopMetal1", 2296.50, 567.00],
    ["TopMetal1", 2296.50, 718.20], ["TopMetal1", 2296.50, 869.40], ["TopMetal1", 2296.50, 1020.60], ["TopMetal1", 2296.50, 1171.80],
    ["TopMetal1", 2372.10, 113.40], ["TopMetal1", 2372.10, 264.60], ["TopMetal1", 2372.10, 415.80], ["TopMetal1", 2372.10, 567.00],
    ["TopMetal1", 2372.10, 718.20], ["TopMetal1", 2372.10, 869.40], ["TopMetal1", 2372.10, 1020.60], ["TopMetal1", 2372.10, 1171.80],
    ["TopMetal1", 2447.70, 113.40], ["TopMetal1", 2447.70, 264.60], ["TopMetal1", 2447.70, 415.80], ["TopMetal1", 2447.70, 567.00],
    ["TopMetal1", 2447.70, 718.20], ["TopMetal1", 2447.70, 869.40], ["TopMetal1", 2447.70, 1020.60], ["TopMetal1", 2447.70, 1171.80],
]
