include = "signoff/rtx_base.limits.toml"
design = "design.json"

[files]
synth = "build/rtx_base/1_synth.v"
odb = "build/rtx_base/6_final.odb"
gds = "build/rtx_base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/rtx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rtx_shift.sdc"]

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; scan_mode stays a functional input of the RTL"

# STRUCTURE

[[allow]]
what = "unread_input"
names = ["ack_data[23:0]", "ack_data[31]"]
reason = "the MSN and AETH bit 7: each packet is one message, so the block keeps end-to-end credit by PSN and ignores both"

[[allow]]
what = "constant_output"
names = ["pkt_bytes[1:0]"]
reason = "pkt_bytes is 4 or 8, so its two low bits are always 0"

# PORT BUDGETS BEYOND THE SPECIFICATION'S
# The specification budgets the functional ports in func. These add the scan ports, the drivers of
# clock and reset pins, and the same functional budgets in shift, where those ports still have paths.

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "clk_*"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "rst_*"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "frag_*"
modes = ["shift"]
input_ns = [0.0, 5.6]
output_ns = [0.0, 5.6]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "pkt_*"
modes = ["shift"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "ack_*"
modes = ["shift"]
input_ns = [0.0, 4.2]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "link_*"
modes = ["shift"]
input_ns = [0.0, 4.2]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 9.2]
output_ns = [0.0, 9.2]
driver = "sg13g2_buf_4"
load_ff = 20
