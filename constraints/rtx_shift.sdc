# CLOCKS
# The tester drives each clock port with its own 25 MHz clock in shift.
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_ing -period 40.0 [get_ports clk_ing]
create_clock -name clk_axi -period 40.0 [get_ports clk_axi]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# TEST CONTROLS
# Shift runs with scan on: clock gates are open and every reset comes straight from its pin.
set_case_analysis 1 [get_ports scan_mode]

# Every scan flop takes its scan input while shifting.
set_case_analysis 1 [get_ports scan_en]

# The tester holds every reset released while it shifts, and capture is not a mode of this block.
set_case_analysis 1 [get_ports {rst_core_n rst_ing_n rst_axi_n}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [get_ports {frag_ready pkt_valid pkt_data[*] pkt_last pkt_bytes[*] scan_out[*]}]
set_load 0.020 [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]

# SCAN PORTS
source /opt/signoff/sdc.tcl
source constraints/rtx_scan_chains.tcl

set chain 0
foreach clock $rtx_scan_chain_clocks {
  set tester [at_mean_arrival $clock]
  set_input_delay {*}$tester -max 8.0 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$tester -min 0.0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$tester -max 8.0 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$tester -min 0.0 [get_ports "scan_out\[$chain\]"]
  incr chain
}

# FUNCTIONAL PORTS
# Their data goes nowhere while shifting, but the flops still check it. The functional budgets are kept against the shift clocks.
set ingress_clock [at_mean_arrival clk_ing]
set frag_inputs [get_ports {frag_valid frag_data[*] frag_last}]
set_input_delay {*}$ingress_clock -max 5.6 $frag_inputs
set_input_delay {*}$ingress_clock -min 0.0 $frag_inputs
set_output_delay {*}$ingress_clock -max 5.6 [get_ports frag_ready]
set_output_delay {*}$ingress_clock -min 0.0 [get_ports frag_ready]

set core_clock [at_mean_arrival clk_core]
set mac_inputs [get_ports {pkt_ready ack_valid ack_data[*] link_credit}]
set mac_outputs [get_ports {pkt_valid pkt_data[*] pkt_last pkt_bytes[*]}]
set_input_delay {*}$core_clock -max 4.2 $mac_inputs
set_input_delay {*}$core_clock -min 0.0 $mac_inputs
set_output_delay {*}$core_clock -max 3.3 $mac_outputs
set_output_delay {*}$core_clock -min 0.0 $mac_outputs

set axi_clock [at_mean_arrival clk_axi]
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$axi_clock -max 9.2 $axi_inputs
set_input_delay {*}$axi_clock -min 0.0 $axi_inputs
set_output_delay {*}$axi_clock -max 9.2 $axi_outputs
set_output_delay {*}$axi_clock -min 0.0 $axi_outputs

# CROSSINGS
# The functional crossings between clk_ing and clk_core keep their bound here too, although shift data never takes them. Hold has no meaning on them.
set_max_delay 8.333 -ignore_clock_latency -to [get_pins -hierarchical *u_sync*stage1*/D]
set_false_path -hold -to [get_pins -hierarchical *u_sync*stage1*/D]

# The ingress error counts that rtx_csr samples after a handshake keep their functional bound too.
set held_counts [get_pins -hierarchical {*ingress_padded*/D *ingress_truncated*/D}]
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_ing] -to $held_counts
set_false_path -hold -from [get_clocks clk_ing] -to $held_counts
