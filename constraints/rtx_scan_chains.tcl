# Chain index to clock, read by the shift constraints and the stitching
set rtx_scan_chain_clocks {clk_core clk_core clk_core clk_core clk_core clk_core clk_ing clk_axi}
