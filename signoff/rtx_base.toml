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
names = ["ack_data[23:0]"]
reason = "MSN of the AETH: each packet is one message, so the block keeps end-to-end credit by PSN and does not read the MSN"
