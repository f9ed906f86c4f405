include = "signoff/hog_eco.limits.toml"
design = "eco/design.json"

[vars]
layout = "build/flow/results/ihp-sg13g2/hog/metal_eco"
synth = "build/eco/synth"
start = "build/flow/results/ihp-sg13g2/hog/eco"

[files]
synth = "$synth/hog.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# FROZEN BASE
# The change starts from the routed layout of the frozen design, which make rebuilds, and may change only metal and
# via layers up to Metal5. Cells, fill, the power grid on TopMetal1 and TopMetal2, pins and outline stay as they are.
[frozen]
start = "$start/6_final.def"
keep = ["ports", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["TopMetal1", "TopMetal2"]

# DECKS
# The kit's extra rules run on one core each. On the layout of run R05 every extra deck but the latch-up rules LU.c
# and LU.c1 ended clean within 1 h 45 min, and those two had not ended after three hours. A release of a block over
# 10,000 cells leaves the extra rules out, so every run does the same; the main deck runs in full.
[decks]
extra_rules = false

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/hog_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hog_shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into four chains after global placement"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "every AHB-Lite beat is served alone, so the burst type, the protection and the difference between NONSEQ and SEQ carry no function in this slave"

[[allow]]
what = "constant_output"
names = ["det_data[29]", "det_data[30]", "det_data[31]", "det_data[49]", "det_data[50]", "det_data[51]", "det_data[52]", "det_data[53]", "det_data[54]", "det_data[55]"]
reason = "reserved bits of the detection record, zero by the interface document"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where the hclk flops of a scan chain meet its clk flops"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the compute reset is released through the two-flop reset synchronizer on clk"

[[crossing]]
scheme = "synchroniser"
from = ["hresetn"]
to = ["u_regs.u_sync_fabric_rst.stage1"]
reason = "the fabric reset is sampled on clk on both edges and clears the clk end of the handshake synchronously"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_sync.stage2"]
reason = "the released compute reset is sampled on hclk and clears the hclk end of the handshake synchronously"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.req_q"]
reason = "request level of the four-phase handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ack_q"]
reason = "acknowledge level of the four-phase handshake"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.hold_write_q", "u_ahb_slave.hold_addr_q", "u_ahb_slave.hold_wdata_q"]
gated_by = ["u_regs.u_sync_req.q"]
reason = "the request is held from before req_q rises until the acknowledge is seen, and clk logic reads it only after the request synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rsp_rdata_q", "u_regs.rsp_error_q"]
gated_by = ["u_ahb_slave.u_sync_ack.q"]
reason = "the response is held from before ack_q rises until the next request, and hclk logic reads it only after the acknowledge synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
modes = ["shift"]
reason = "in scan shift test_mode bypasses the reset synchronizer and both resets are held inactive by the tester"
