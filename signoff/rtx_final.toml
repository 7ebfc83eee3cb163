include = "signoff/rtx_final.limits.toml"
design = "designs/rtx_final.json"

[files]
synth = "build/rtx_final/1_synth.v"
odb = "build/rtx_final/6_final.odb"
gds = "build/rtx_final/6_final.gds"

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
names = ["ack_data[0]", "ack_data[1]", "ack_data[2]", "ack_data[3]", "ack_data[4]", "ack_data[5]", "ack_data[6]", "ack_data[7]", "ack_data[8]", "ack_data[9]", "ack_data[10]", "ack_data[11]", "ack_data[12]", "ack_data[13]", "ack_data[14]", "ack_data[15]", "ack_data[16]", "ack_data[17]", "ack_data[18]", "ack_data[19]", "ack_data[20]", "ack_data[21]", "ack_data[22]", "ack_data[23]", "ack_data[31]"]
reason = "the MSN and AETH bit 7: each packet is one message, so the block keeps end-to-end credit by PSN and ignores both"

[[allow]]
what = "constant_output"
names = ["pkt_bytes[0]", "pkt_bytes[1]"]
reason = "pkt_bytes is 4 or 8, so its two low bits are always 0"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the block answers OKAY (00) or SLVERR (10) and never EXOKAY or DECERR, so bit 0 of each response is always 0"

# CROSSINGS

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_gray", "u_fifo.write_pointer[9]", "u_fifo.read_gray", "u_fifo.read_pointer[9]"]
reason = "FIFO pointers in Gray code, through u_fifo.u_sync_write_pointer into clk_core and u_fifo.u_sync_read_pointer into clk_ing; synthesis shares each pointer's top bit between its binary and Gray registers"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.flush_request", "u_fifo.flush_acknowledge"]
reason = "flush request and acknowledge, levels through u_fifo.u_sync_flush_request and u_fifo.u_sync_flush_acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.count_request", "u_csr.count_acknowledge"]
reason = "ingress count request and acknowledge, levels through u_csr.u_sync_count_request and u_ingress.u_sync_count_acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_ingress.count_padded", "u_ingress.count_truncated"]
to = ["u_csr.ingress_padded", "u_csr.ingress_truncated"]
reason = "the counts are held while their request is open, and clk_core adds them only after the request has passed u_csr.u_sync_count_request"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n", "rst_ing_n", "rst_axi_n"]
reason = "each reset pin reaches only the two-flop chains of u_reset_sync_* (asynchronous assertion) and u_*.u_reset_sync_*_hold (synchronous assertion) in the domains that it clears"

# POWER
# The chip's TopMetal2 straps run east to west over the block, VDD and VSS in turn 100 um apart, so
# each net has a strap every 200 um. They feed the block's TopMetal1 straps (VDD at x = 56.2 um,
# VSS at x = 18.4 um, each net every 75.6 um) where they cross, one source at each crossing.

[power]
workload = "test=workload,seed=1"
sources.VDD = [
  ["TopMetal1", 56.2, 100.0], ["TopMetal1", 131.8, 100.0], ["TopMetal1", 207.4, 100.0], ["TopMetal1", 283.0, 100.0], ["TopMetal1", 358.6, 100.0], ["TopMetal1", 434.2, 100.0], ["TopMetal1", 509.8, 100.0], ["TopMetal1", 585.4, 100.0], ["TopMetal1", 661.0, 100.0], ["TopMetal1", 736.6, 100.0], ["TopMetal1", 812.2, 100.0], ["TopMetal1", 887.8, 100.0], ["TopMetal1", 963.4, 100.0],
  ["TopMetal1", 56.2, 300.0], ["TopMetal1", 131.8, 300.0], ["TopMetal1", 207.4, 300.0], ["TopMetal1", 283.0, 300.0], ["TopMetal1", 358.6, 300.0], ["TopMetal1", 434.2, 300.0], ["TopMetal1", 509.8, 300.0], ["TopMetal1", 585.4, 300.0], ["TopMetal1", 661.0, 300.0], ["TopMetal1", 736.6, 300.0], ["TopMetal1", 812.2, 300.0], ["TopMetal1", 887.8, 300.0], ["TopMetal1", 963.4, 300.0],
  ["TopMetal1", 56.2, 500.0], ["TopMetal1", 131.8, 500.0], ["TopMetal1", 207.4, 500.0], ["TopMetal1", 283.0, 500.0], ["TopMetal1", 358.6, 500.0], ["TopMetal1", 434.2, 500.0], ["TopMetal1", 509.8, 500.0], ["TopMetal1", 585.4, 500.0], ["TopMetal1", 661.0, 500.0], ["TopMetal1", 736.6, 500.0], ["TopMetal1", 812.2, 500.0], ["TopMetal1", 887.8, 500.0], ["TopMetal1", 963.4, 500.0],
  ["TopMetal1", 56.2, 700.0], ["TopMetal1", 131.8, 700.0], ["TopMetal1", 207.4, 700.0], ["TopMetal1", 283.0, 700.0], ["TopMetal1", 358.6, 700.0], ["TopMetal1", 434.2, 700.0], ["TopMetal1", 509.8, 700.0], ["TopMetal1", 585.4, 700.0], ["TopMetal1", 661.0, 700.0], ["TopMetal1", 736.6, 700.0], ["TopMetal1", 812.2, 700.0], ["TopMetal1", 887.8, 700.0], ["TopMetal1", 963.4, 700.0],
  ["TopMetal1", 56.2, 900.0], ["TopMetal1", 131.8, 900.0], ["TopMetal1", 207.4, 900.0], ["TopMetal1", 283.0, 900.0], ["TopMetal1", 358.6, 900.0], ["TopMetal1", 434.2, 900.0], ["TopMetal1", 509.8, 900.0], ["TopMetal1", 585.4, 900.0], ["TopMetal1", 661.0, 900.0], ["TopMetal1", 736.6, 900.0], ["TopMetal1", 812.2, 900.0], ["TopMetal1", 887.8, 900.0], ["TopMetal1", 963.4, 900.0],
  ["TopMetal1", 56.2, 1100.0], ["TopMetal1", 131.8, 1100.0], ["TopMetal1", 207.4, 1100.0], ["TopMetal1", 283.0, 1100.0], ["TopMetal1", 358.6, 1100.0], ["TopMetal1", 434.2, 1100.0], ["TopMetal1", 509.8, 1100.0], ["TopMetal1", 585.4, 1100.0], ["TopMetal1", 661.0, 1100.0], ["TopMetal1", 736.6, 1100.0], ["TopMetal1", 812.2, 1100.0], ["TopMetal1", 887.8, 1100.0], ["TopMetal1", 963.4, 1100.0],
  ["TopMetal1", 56.2, 1300.0], ["TopMetal1", 131.8, 1300.0], ["TopMetal1", 207.4, 1300.0], ["TopMetal1", 283.0, 1300.0], ["TopMetal1", 358.6, 1300.0], ["TopMetal1", 434.2, 1300.0], ["TopMetal1", 509.8, 1300.0], ["TopMetal1", 585.4, 1300.0], ["TopMetal1", 661.0, 1300.0], ["TopMetal1", 736.6, 1300.0], ["TopMetal1", 812.2, 1300.0], ["TopMetal1", 887.8, 1300.0], ["TopMetal1", 963.4, 1300.0],
  ["TopMetal1", 56.2, 1500.0], ["TopMetal1", 131.8, 1500.0], ["TopMetal1", 207.4, 1500.0], ["TopMetal1", 283.0, 1500.0], ["TopMetal1", 358.6, 1500.0], ["TopMetal1", 434.2, 1500.0], ["TopMetal1", 509.8, 1500.0], ["TopMetal1", 585.4, 1500.0], ["TopMetal1", 661.0, 1500.0], ["TopMetal1", 736.6, 1500.0], ["TopMetal1", 812.2, 1500.0], ["TopMetal1", 887.8, 1500.0], ["TopMetal1", 963.4, 1500.0],
  ["TopMetal1", 56.2, 1700.0], ["TopMetal1", 131.8, 1700.0], ["TopMetal1", 207.4, 1700.0], ["TopMetal1", 283.0, 1700.0], ["TopMetal1", 358.6, 1700.0], ["TopMetal1", 434.2, 1700.0], ["TopMetal1", 509.8, 1700.0], ["TopMetal1", 585.4, 1700.0], ["TopMetal1", 661.0, 1700.0], ["TopMetal1", 736.6, 1700.0], ["TopMetal1", 812.2, 1700.0], ["TopMetal1", 887.8, 1700.0], ["TopMetal1", 963.4, 1700.0],
  ["TopMetal1", 56.2, 1900.0], ["TopMetal1", 131.8, 1900.0], ["TopMetal1", 207.4, 1900.0], ["TopMetal1", 283.0, 1900.0], ["TopMetal1", 358.6, 1900.0], ["TopMetal1", 434.2, 1900.0], ["TopMetal1", 509.8, 1900.0], ["TopMetal1", 585.4, 1900.0], ["TopMetal1", 661.0, 1900.0], ["TopMetal1", 736.6, 1900.0], ["TopMetal1", 812.2, 1900.0], ["TopMetal1", 887.8, 1900.0], ["TopMetal1", 963.4, 1900.0],
  ["TopMetal1", 56.2, 2100.0], ["TopMetal1", 131.8, 2100.0], ["TopMetal1", 207.4, 2100.0], ["TopMetal1", 283.0, 2100.0], ["TopMetal1", 358.6, 2100.0], ["TopMetal1", 434.2, 2100.0], ["TopMetal1", 509.8, 2100.0], ["TopMetal1", 585.4, 2100.0], ["TopMetal1", 661.0, 2100.0], ["TopMetal1", 736.6, 2100.0], ["TopMetal1", 812.2, 2100.0], ["TopMetal1", 887.8, 2100.0], ["TopMetal1", 963.4, 2100.0],
  ["TopMetal1", 56.2, 2300.0], ["TopMetal1", 131.8, 2300.0], ["TopMetal1", 207.4, 2300.0], ["TopMetal1", 283.0, 2300.0], ["TopMetal1", 358.6, 2300.0], ["TopMetal1", 434.2, 2300.0], ["TopMetal1", 509.8, 2300.0], ["TopMetal1", 585.4, 2300.0], ["TopMetal1", 661.0, 2300.0], ["TopMetal1", 736.6, 2300.0], ["TopMetal1", 812.2, 2300.0], ["TopMetal1", 887.8, 2300.0], ["TopMetal1", 963.4, 2300.0],
  ["TopMetal1", 56.2, 2500.0], ["TopMetal1", 131.8, 2500.0], ["TopMetal1", 207.4, 2500.0], ["TopMetal1", 283.0, 2500.0], ["TopMetal1", 358.6, 2500.0], ["TopMetal1", 434.2, 2500.0], ["TopMetal1", 509.8, 2500.0], ["TopMetal1", 585.4, 2500.0], ["TopMetal1", 661.0, 2500.0], ["TopMetal1", 736.6, 2500.0], ["TopMetal1", 812.2, 2500.0], ["TopMetal1", 887.8, 2500.0], ["TopMetal1", 963.4, 2500.0],
  ["TopMetal1", 56.2, 2700.0], ["TopMetal1", 131.8, 2700.0], ["TopMetal1", 207.4, 2700.0], ["TopMetal1", 283.0, 2700.0], ["TopMetal1", 358.6, 2700.0], ["TopMetal1", 434.2, 2700.0], ["TopMetal1", 509.8, 2700.0], ["TopMetal1", 585.4, 2700.0], ["TopMetal1", 661.0, 2700.0], ["TopMetal1", 736.6, 2700.0], ["TopMetal1", 812.2, 2700.0], ["TopMetal1", 887.8, 2700.0], ["TopMetal1", 963.4, 2700.0],
  ["TopMetal1", 56.2, 2900.0], ["TopMetal1", 131.8, 2900.0], ["TopMetal1", 207.4, 2900.0], ["TopMetal1", 283.0, 2900.0], ["TopMetal1", 358.6, 2900.0], ["TopMetal1", 434.2, 2900.0], ["TopMetal1", 509.8, 2900.0], ["TopMetal1", 585.4, 2900.0], ["TopMetal1", 661.0, 2900.0], ["TopMetal1", 736.6, 2900.0], ["TopMetal1", 812.2, 2900.0], ["TopMetal1", 887.8, 2900.0], ["TopMetal1", 963.4, 2900.0],
  ["TopMetal1", 56.2, 3100.0], ["TopMetal1", 131.8, 3100.0], ["TopMetal1", 207.4, 3100.0], ["TopMetal1", 283.0, 3100.0], ["TopMetal1", 358.6, 3100.0], ["TopMetal1", 434.2, 3100.0], ["TopMetal1", 509.8, 3100.0], ["TopMetal1", 585.4, 3100.0], ["TopMetal1", 661.0, 3100.0], ["TopMetal1", 736.6, 3100.0], ["TopMetal1", 812.2, 3100.0], ["TopMetal1", 887.8, 3100.0], ["TopMetal1", 963.4, 3100.0],
  ["TopMetal1", 56.2, 3300.0], ["TopMetal1", 131.8, 3300.0], ["TopMetal1", 207.4, 3300.0], ["TopMetal1", 283.0, 3300.0], ["TopMetal1", 358.6, 3300.0], ["TopMetal1", 434.2, 3300.0], ["TopMetal1", 509.8, 3300.0], ["TopMetal1", 585.4, 3300.0], ["TopMetal1", 661.0, 3300.0], ["TopMetal1", 736.6, 3300.0], ["TopMetal1", 812.2, 3300.0], ["TopMetal1", 887.8, 3300.0], ["TopMetal1", 963.4, 3300.0],
  ["TopMetal1", 56.2, 3500.0], ["TopMetal1", 131.8, 3500.0], ["TopMetal1", 207.4, 3500.0], ["TopMetal1", 283.0, 3500.0], ["TopMetal1", 358.6, 3500.0], ["TopMetal1", 434.2, 3500.0], ["TopMetal1", 509.8, 3500.0], ["TopMetal1", 585.4, 3500.0], ["TopMetal1", 661.0, 3500.0], ["TopMetal1", 736.6, 3500.0], ["TopMetal1", 812.2, 3500.0], ["TopMetal1", 887.8, 3500.0], ["TopMetal1", 963.4, 3500.0],
  ["TopMetal1", 56.2, 3700.0], ["TopMetal1", 131.8, 3700.0], ["TopMetal1", 207.4, 3700.0], ["TopMetal1", 283.0, 3700.0], ["TopMetal1", 358.6, 3700.0], ["TopMetal1", 434.2, 3700.0], ["TopMetal1", 509.8, 3700.0], ["TopMetal1", 585.4, 3700.0], ["TopMetal1", 661.0, 3700.0], ["TopMetal1", 736.6, 3700.0], ["TopMetal1", 812.2, 3700.0], ["TopMetal1", 887.8, 3700.0], ["TopMetal1", 963.4, 3700.0],
  ["TopMetal1", 56.2, 3900.0], ["TopMetal1", 131.8, 3900.0], ["TopMetal1", 207.4, 3900.0], ["TopMetal1", 283.0, 3900.0], ["TopMetal1", 358.6, 3900.0], ["TopMetal1", 434.2, 3900.0], ["TopMetal1", 509.8, 3900.0], ["TopMetal1", 585.4, 3900.0], ["TopMetal1", 661.0, 3900.0], ["TopMetal1", 736.6, 3900.0], ["TopMetal1", 812.2, 3900.0], ["TopMetal1", 887.8, 3900.0], ["TopMetal1", 963.4, 3900.0],
]
sources.VSS = [
  ["TopMetal1", 18.4, 200.0], ["TopMetal1", 94.0, 200.0], ["TopMetal1", 169.6, 200.0], ["TopMetal1", 245.2, 200.0], ["TopMetal1", 320.8, 200.0], ["TopMetal1", 396.4, 200.0], ["TopMetal1", 472.0, 200.0], ["TopMetal1", 547.6, 200.0], ["TopMetal1", 623.2, 200.0], ["TopMetal1", 698.8, 200.0], ["TopMetal1", 774.4, 200.0], ["TopMetal1", 850.0, 200.0], ["TopMetal1", 925.6, 200.0], ["TopMetal1", 1001.2, 200.0],
  ["TopMetal1", 18.4, 400.0], ["TopMetal1", 94.0, 400.0], ["TopMetal1", 169.6, 400.0], ["TopMetal1", 245.2, 400.0], ["TopMetal1", 320.8, 400.0], ["TopMetal1", 396.4, 400.0], ["TopMetal1", 472.0, 400.0], ["TopMetal1", 547.6, 400.0], ["TopMetal1", 623.2, 400.0], ["TopMetal1", 698.8, 400.0], ["TopMetal1", 774.4, 400.0], ["TopMetal1", 850.0, 400.0], ["TopMetal1", 925.6, 400.0], ["TopMetal1", 1001.2, 400.0],
  ["TopMetal1", 18.4, 600.0], ["TopMetal1", 94.0, 600.0], ["TopMetal1", 169.6, 600.0], ["TopMetal1", 245.2, 600.0], ["TopMetal1", 320.8, 600.0], ["TopMetal1", 396.4, 600.0], ["TopMetal1", 472.0, 600.0], ["TopMetal1", 547.6, 600.0], ["TopMetal1", 623.2, 600.0], ["TopMetal1", 698.8, 600.0], ["TopMetal1", 774.4, 600.0], ["TopMetal1", 850.0, 600.0], ["TopMetal1", 925.6, 600.0], ["TopMetal1", 1001.2, 600.0],
  ["TopMetal1", 18.4, 800.0], ["TopMetal1", 94.0, 800.0], ["TopMetal1", 169.6, 800.0], ["TopMetal1", 245.2, 800.0], ["TopMetal1", 320.8, 800.0], ["TopMetal1", 396.4, 800.0], ["TopMetal1", 472.0, 800.0], ["TopMetal1", 547.6, 800.0], ["TopMetal1", 623.2, 800.0], ["TopMetal1", 698.8, 800.0], ["TopMetal1", 774.4, 800.0], ["TopMetal1", 850.0, 800.0], ["TopMetal1", 925.6, 800.0], ["TopMetal1", 1001.2, 800.0],
  ["TopMetal1", 18.4, 1000.0], ["TopMetal1", 94.0, 1000.0], ["TopMetal1", 169.6, 1000.0], ["TopMetal1", 245.2, 1000.0], ["TopMetal1", 320.8, 1000.0], ["TopMetal1", 396.4, 1000.0], ["TopMetal1", 472.0, 1000.0], ["TopMetal1", 547.6, 1000.0], ["TopMetal1", 623.2, 1000.0], ["TopMetal1", 698.8, 1000.0], ["TopMetal1", 774.4, 1000.0], ["TopMetal1", 850.0, 1000.0], ["TopMetal1", 925.6, 1000.0], ["TopMetal1", 1001.2, 1000.0],
  ["TopMetal1", 18.4, 1200.0], ["TopMetal1", 94.0, 1200.0], ["TopMetal1", 169.6, 1200.0], ["TopMetal1", 245.2, 1200.0], ["TopMetal1", 320.8, 1200.0], ["TopMetal1", 396.4, 1200.0], ["TopMetal1", 472.0, 1200.0], ["TopMetal1", 547.6, 1200.0], ["TopMetal1", 623.2, 1200.0], ["TopMetal1", 698.8, 1200.0], ["TopMetal1", 774.4, 1200.0], ["TopMetal1", 850.0, 1200.0], ["TopMetal1", 925.6, 1200.0], ["TopMetal1", 1001.2, 1200.0],
  ["TopMetal1", 18.4, 1400.0], ["TopMetal1", 94.0, 1400.0], ["TopMetal1", 169.6, 1400.0], ["TopMetal1", 245.2, 1400.0], ["TopMetal1", 320.8, 1400.0], ["TopMetal1", 396.4, 1400.0], ["TopMetal1", 472.0, 1400.0], ["TopMetal1", 547.6, 1400.0], ["TopMetal1", 623.2, 1400.0], ["TopMetal1", 698.8, 1400.0], ["TopMetal1", 774.4, 1400.0], ["TopMetal1", 850.0, 1400.0], ["TopMetal1", 925.6, 1400.0], ["TopMetal1", 1001.2, 1400.0],
  ["TopMetal1", 18.4, 1600.0], ["TopMetal1", 94.0, 1600.0], ["TopMetal1", 169.6, 1600.0], ["TopMetal1", 245.2, 1600.0], ["TopMetal1", 320.8, 1600.0], ["TopMetal1", 396.4, 1600.0], ["TopMetal1", 472.0, 1600.0], ["TopMetal1", 547.6, 1600.0], ["TopMetal1", 623.2, 1600.0], ["TopMetal1", 698.8, 1600.0], ["TopMetal1", 774.4, 1600.0], ["TopMetal1", 850.0, 1600.0], ["TopMetal1", 925.6, 1600.0], ["TopMetal1", 1001.2, 1600.0],
  ["TopMetal1", 18.4, 1800.0], ["TopMetal1", 94.0, 1800.0], ["TopMetal1", 169.6, 1800.0], ["TopMetal1", 245.2, 1800.0], ["TopMetal1", 320.8, 1800.0], ["TopMetal1", 396.4, 1800.0], ["TopMetal1", 472.0, 1800.0], ["TopMetal1", 547.6, 1800.0], ["TopMetal1", 623.2, 1800.0], ["TopMetal1", 698.8, 1800.0], ["TopMetal1", 774.4, 1800.0], ["TopMetal1", 850.0, 1800.0], ["TopMetal1", 925.6, 1800.0], ["TopMetal1", 1001.2, 1800.0],
  ["TopMetal1", 18.4, 2000.0], ["TopMetal1", 94.0, 2000.0], ["TopMetal1", 169.6, 2000.0], ["TopMetal1", 245.2, 2000.0], ["TopMetal1", 320.8, 2000.0], ["TopMetal1", 396.4, 2000.0], ["TopMetal1", 472.0, 2000.0], ["TopMetal1", 547.6, 2000.0], ["TopMetal1", 623.2, 2000.0], ["TopMetal1", 698.8, 2000.0], ["TopMetal1", 774.4, 2000.0], ["TopMetal1", 850.0, 2000.0], ["TopMetal1", 925.6, 2000.0], ["TopMetal1", 1001.2, 2000.0],
  ["TopMetal1", 18.4, 2200.0], ["TopMetal1", 94.0, 2200.0], ["TopMetal1", 169.6, 2200.0], ["TopMetal1", 245.2, 2200.0], ["TopMetal1", 320.8, 2200.0], ["TopMetal1", 396.4, 2200.0], ["TopMetal1", 472.0, 2200.0], ["TopMetal1", 547.6, 2200.0], ["TopMetal1", 623.2, 2200.0], ["TopMetal1", 698.8, 2200.0], ["TopMetal1", 774.4, 2200.0], ["TopMetal1", 850.0, 2200.0], ["TopMetal1", 925.6, 2200.0], ["TopMetal1", 1001.2, 2200.0],
  ["TopMetal1", 18.4, 2400.0], ["TopMetal1", 94.0, 2400.0], ["TopMetal1", 169.6, 2400.0], ["TopMetal1", 245.2, 2400.0], ["TopMetal1", 320.8, 2400.0], ["TopMetal1", 396.4, 2400.0], ["TopMetal1", 472.0, 2400.0], ["TopMetal1", 547.6, 2400.0], ["TopMetal1", 623.2, 2400.0], ["TopMetal1", 698.8, 2400.0], ["TopMetal1", 774.4, 2400.0], ["TopMetal1", 850.0, 2400.0], ["TopMetal1", 925.6, 2400.0], ["TopMetal1", 1001.2, 2400.0],
  ["TopMetal1", 18.4, 2600.0], ["TopMetal1", 94.0, 2600.0], ["TopMetal1", 169.6, 2600.0], ["TopMetal1", 245.2, 2600.0], ["TopMetal1", 320.8, 2600.0], ["TopMetal1", 396.4, 2600.0], ["TopMetal1", 472.0, 2600.0], ["TopMetal1", 547.6, 2600.0], ["TopMetal1", 623.2, 2600.0], ["TopMetal1", 698.8, 2600.0], ["TopMetal1", 774.4, 2600.0], ["TopMetal1", 850.0, 2600.0], ["TopMetal1", 925.6, 2600.0], ["TopMetal1", 1001.2, 2600.0],
  ["TopMetal1", 18.4, 2800.0], ["TopMetal1", 94.0, 2800.0], ["TopMetal1", 169.6, 2800.0], ["TopMetal1", 245.2, 2800.0], ["TopMetal1", 320.8, 2800.0], ["TopMetal1", 396.4, 2800.0], ["TopMetal1", 472.0, 2800.0], ["TopMetal1", 547.6, 2800.0], ["TopMetal1", 623.2, 2800.0], ["TopMetal1", 698.8, 2800.0], ["TopMetal1", 774.4, 2800.0], ["TopMetal1", 850.0, 2800.0], ["TopMetal1", 925.6, 2800.0], ["TopMetal1", 1001.2, 2800.0],
  ["TopMetal1", 18.4, 3000.0], ["TopMetal1", 94.0, 3000.0], ["TopMetal1", 169.6, 3000.0], ["TopMetal1", 245.2, 3000.0], ["TopMetal1", 320.8, 3000.0], ["TopMetal1", 396.4, 3000.0], ["TopMetal1", 472.0, 3000.0], ["TopMetal1", 547.6, 3000.0], ["TopMetal1", 623.2, 3000.0], ["TopMetal1", 698.8, 3000.0], ["TopMetal1", 774.4, 3000.0], ["TopMetal1", 850.0, 3000.0], ["TopMetal1", 925.6, 3000.0], ["TopMetal1", 1001.2, 3000.0],
  ["TopMetal1", 18.4, 3200.0], ["TopMetal1", 94.0, 3200.0], ["TopMetal1", 169.6, 3200.0], ["TopMetal1", 245.2, 3200.0], ["TopMetal1", 320.8, 3200.0], ["TopMetal1", 396.4, 3200.0], ["TopMetal1", 472.0, 3200.0], ["TopMetal1", 547.6, 3200.0], ["TopMetal1", 623.2, 3200.0], ["TopMetal1", 698.8, 3200.0], ["TopMetal1", 774.4, 3200.0], ["TopMetal1", 850.0, 3200.0], ["TopMetal1", 925.6, 3200.0], ["TopMetal1", 1001.2, 3200.0],
  ["TopMetal1", 18.4, 3400.0], ["TopMetal1", 94.0, 3400.0], ["TopMetal1", 169.6, 3400.0], ["TopMetal1", 245.2, 3400.0], ["TopMetal1", 320.8, 3400.0], ["TopMetal1", 396.4, 3400.0], ["TopMetal1", 472.0, 3400.0], ["TopMetal1", 547.6, 3400.0], ["TopMetal1", 623.2, 3400.0], ["TopMetal1", 698.8, 3400.0], ["TopMetal1", 774.4, 3400.0], ["TopMetal1", 850.0, 3400.0], ["TopMetal1", 925.6, 3400.0], ["TopMetal1", 1001.2, 3400.0],
  ["TopMetal1", 18.4, 3600.0], ["TopMetal1", 94.0, 3600.0], ["TopMetal1", 169.6, 3600.0], ["TopMetal1", 245.2, 3600.0], ["TopMetal1", 320.8, 3600.0], ["TopMetal1", 396.4, 3600.0], ["TopMetal1", 472.0, 3600.0], ["TopMetal1", 547.6, 3600.0], ["TopMetal1", 623.2, 3600.0], ["TopMetal1", 698.8, 3600.0], ["TopMetal1", 774.4, 3600.0], ["TopMetal1", 850.0, 3600.0], ["TopMetal1", 925.6, 3600.0], ["TopMetal1", 1001.2, 3600.0],
  ["TopMetal1", 18.4, 3800.0], ["TopMetal1", 94.0, 3800.0], ["TopMetal1", 169.6, 3800.0], ["TopMetal1", 245.2, 3800.0], ["TopMetal1", 320.8, 3800.0], ["TopMetal1", 396.4, 3800.0], ["TopMetal1", 472.0, 3800.0], ["TopMetal1", 547.6, 3800.0], ["TopMetal1", 623.2, 3800.0], ["TopMetal1", 698.8, 3800.0], ["TopMetal1", 774.4, 3800.0], ["TopMetal1", 850.0, 3800.0], ["TopMetal1", 925.6, 3800.0], ["TopMetal1", 1001.2, 3800.0],
  ["TopMetal1", 18.4, 4000.0], ["TopMetal1", 94.0, 4000.0], ["TopMetal1", 169.6, 4000.0], ["TopMetal1", 245.2, 4000.0], ["TopMetal1", 320.8, 4000.0], ["TopMetal1", 396.4, 4000.0], ["TopMetal1", 472.0, 4000.0], ["TopMetal1", 547.6, 4000.0], ["TopMetal1", 623.2, 4000.0], ["TopMetal1", 698.8, 4000.0], ["TopMetal1", 774.4, 4000.0], ["TopMetal1", 850.0, 4000.0], ["TopMetal1", 925.6, 4000.0], ["TopMetal1", 1001.2, 4000.0],
]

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
