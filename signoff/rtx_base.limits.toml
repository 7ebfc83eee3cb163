kind = "block"
kit = "ihp-sg13g2"
cells = 58000                  # ceiling, twice the 29,000-cell estimate

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# CLOCKS

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_ing"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_axi"               # clk_core divided by two
modes = ["func"]
period_ns = 16.667
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"                     # scan shift at 25 MHz
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# PORT BUDGETS

[[timing.port]]
name = "frag_*"                # fragment aggregator
modes = ["func"]
input_ns = [0.0, 5.6]
output_ns = [0.0, 5.6]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "pkt_*"                 # MAC
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "ack_*"                 # MAC
modes = ["func"]
input_ns = [0.0, 4.2]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "link_*"                # MAC
modes = ["func"]
input_ns = [0.0, 4.2]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "s_axi_*"               # control fabric
modes = ["func"]
input_ns = [0.0, 9.2]
output_ns = [0.0, 9.2]
driver = "sg13g2_buf_4"
load_ff = 20

# TARGETS

[[goal]]
figure = "bench_min_throughput_pct"
min = 100

[[goal]]
figure = "bench_max_nak_latency_cycles"
max = 6

[[goal]]
figure = "die_area_um2"        # outline 1034.4 x 4137.6 um, set at RTL freeze for 51% utilization
min = 4279933
max = 4279934
