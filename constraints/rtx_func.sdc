# CLOCKS
create_clock -name clk_core -period 8.333 [get_ports clk_core]

# clk_ing comes from the aggregator and has no phase relation to clk_core. Its crossings are bounded below.
create_clock -name clk_ing -period 12.5 [get_ports clk_ing]

# clk_axi arrives from the chip's divider and rises with a clk_core rising edge, so it is timed as clk_core divided by two.
create_generated_clock -name clk_axi -source [get_ports clk_core] -divide_by 2 [get_ports clk_axi]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The chip may deliver clk_core and clk_axi up to 0.25 ns apart. An inter-clock value replaces the clocks' own, so it carries that skew on top of 0.25 (setup) and 0.05 (hold).
set_clock_uncertainty -setup 0.50 -from [get_clocks clk_core] -to [get_clocks clk_axi]
set_clock_uncertainty -setup 0.50 -from [get_clocks clk_axi] -to [get_clocks clk_core]
set_clock_uncertainty -hold 0.30 -from [get_clocks clk_core] -to [get_clocks clk_axi]
set_clock_uncertainty -hold 0.30 -from [get_clocks clk_axi] -to [get_clocks clk_core]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# TEST CONTROLS
# Functional mode runs with scan off: clock gates follow their enables and reset synchronizers are in the path.
set_case_analysis 0 [get_ports scan_mode]

# Functional mode never shifts, so every scan flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [get_ports {frag_ready pkt_valid pkt_data[*] pkt_last pkt_bytes[*] scan_out[*]}]
set_load 0.020 [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl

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

# RESETS
set_input_delay -clock clk_core 0.0 [get_ports rst_core_n]
set_input_delay -clock clk_ing 0.0 [get_ports rst_ing_n]
set_input_delay -clock clk_axi 0.0 [get_ports rst_axi_n]

# A reset pin changes at any time and reaches only its domain's reset synchronizer. It is bounded to one clk_core period of data path, and hold has no meaning against an unrelated edge.
set_max_delay 8.333 -ignore_clock_latency -from [get_ports {rst_core_n rst_ing_n rst_axi_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_ing_n rst_axi_n}]

# CROSSINGS
# Gray pointers, flush and count handshakes between clk_ing and clk_core enter an rtx_sync instance named u_sync*. Each is bounded to one clk_core period of data path so that the first stage sees a settled code, and hold has no meaning across unrelated clocks.
set_max_delay 8.333 -ignore_clock_latency -to [get_pins -hierarchical *u_sync*stage1*/D]
set_false_path -hold -to [get_pins -hierarchical *u_sync*stage1*/D]

# The ingress error counts are held stable while their request is open, and rtx_csr samples them only after the request has passed u_sync_count_request. The same bound applies from clk_ing.
set held_counts [get_pins -hierarchical {*ingress_padded*/D *ingress_truncated*/D}]
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_ing] -to $held_counts
set_false_path -hold -from [get_clocks clk_ing] -to $held_counts

# SCAN PORTS
# scan_en is 0 here, so the scan ports carry nothing. Each still gets a loose budget against its chain's clock, so that its paths stay bounded.
source constraints/rtx_scan_chains.tcl
set chain 0
foreach clock $rtx_scan_chain_clocks {
  set tester [at_mean_arrival $clock]
  set_input_delay {*}$tester -max 2.0 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$tester -min 0.0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$tester -max 2.0 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$tester -min 0.0 [get_ports "scan_out\[$chain\]"]
  incr chain
}
