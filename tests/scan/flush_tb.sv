// Scan shift flush of the gate-level rtx_sender, every chain on its own clock.
`timescale 1ns/1ps

// CELL MODEL WIRES
// The kit's models take reset and set through the delayed nets of $recrem, which Verilator ignores
// (it does turn $setuphold into wires). Those nets are driven here so that the models can be used
// unchanged, because undriven they would hold the flops in reset.
module delayed_reset (input RESET_B, output delayed_RESET_B);
  assign delayed_RESET_B = RESET_B;
endmodule

module delayed_set (input SET_B, output delayed_SET_B);
  assign delayed_SET_B = SET_B;
endmodule

bind sg13g2_sdfrbpq_1 delayed_reset u_delayed_reset (.*);
bind sg13g2_sdfrbpq_2 delayed_reset u_delayed_reset (.*);
bind sg13g2_sdfrbp_1 delayed_reset u_delayed_reset (.*);
bind sg13g2_sdfrbp_2 delayed_reset u_delayed_reset (.*);
bind sg13g2_sdfbbp_1 delayed_reset u_delayed_reset (.*);
bind sg13g2_sdfbbp_1 delayed_set u_delayed_set (.*);
bind sg13g2_dfrbp_1 delayed_reset u_delayed_reset (.*);
bind sg13g2_dfrbp_2 delayed_reset u_delayed_reset (.*);
bind sg13g2_dfrbpq_1 delayed_reset u_delayed_reset (.*);
bind sg13g2_dfrbpq_2 delayed_reset u_delayed_reset (.*);
bind sg13g2_dlhr_1 delayed_reset u_delayed_reset (.*);
bind sg13g2_dlhrq_1 delayed_reset u_delayed_reset (.*);
bind sg13g2_dllr_1 delayed_reset u_delayed_reset (.*);
bind sg13g2_dllrq_1 delayed_reset u_delayed_reset (.*);

module flush_tb;
  parameter int BOUND = 8192;  // fill length, at least the longest chain

  // CLOCKS
  // The periods only need to differ from each other, so that a flop on the wrong clock breaks its
  // chain.
  logic clk_core = 0;
  logic clk_ing = 0;
  logic clk_axi = 0;
  always #5 clk_core = !clk_core;
  always #4 clk_ing = !clk_ing;
  always #6 clk_axi = !clk_axi;

  // DEVICE
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  rtx_sender dut (
    .clk_core, .clk_ing, .clk_axi,
    .rst_core_n(1'b1), .rst_ing_n(1'b1), .rst_axi_n(1'b1),
    .scan_mode(1'b1), .scan_en(1'b1), .scan_in, .scan_out,
    .frag_valid(1'b0), .frag_data(64'b0), .frag_last(1'b0), .frag_ready(),
    .pkt_ready(1'b0), .pkt_valid(), .pkt_data(), .pkt_last(), .pkt_bytes(),
    .ack_valid(1'b0), .ack_data(64'b0), .link_credit(1'b0),
    .s_axi_awvalid(1'b0), .s_axi_awaddr(12'b0), .s_axi_awready(),
    .s_axi_wvalid(1'b0), .s_axi_wdata(32'b0), .s_axi_wstrb(4'b0), .s_axi_wready(),
    .s_axi_bready(1'b0), .s_axi_bvalid(), .s_axi_bresp(),
    .s_axi_arvalid(1'b0), .s_axi_araddr(12'b0), .s_axi_arready(),
    .s_axi_rready(1'b0), .s_axi_rvalid(), .s_axi_rdata(), .s_axi_rresp()
  );

  // CHAINS
  bit [7:0] finished;

  for (genvar chain = 0; chain < 8; chain++) begin : g_chain
    wire clock = chain == 6 ? clk_ing : chain == 7 ? clk_axi : clk_core;
    string clock_name = chain == 6 ? "clk_ing" : chain == 7 ? "clk_axi" : "clk_core";
    int length = 0;
    int errors = 0;
    string reason = "";
    bit expected[$];
    // Each chain gets its own pattern, so crossed chains show as mismatches.
    int unsigned state = 32'h1234_5678 + chain * 32'h9e37_79b9;

    // Inputs change and outputs are sampled on the falling edge, half a period from the shift.
    initial begin
      // FILL
      repeat (BOUND) @(negedge clock);
      if (scan_out[chain] !== 1'b0)
        reason = $sformatf("scan_out is %b after %0d zeros", scan_out[chain], BOUND);

      // LENGTH
      if (reason == "") begin
        scan_in[chain] = 1;
        for (int shifts = 1; shifts <= BOUND && length == 0; shifts++) begin
          @(negedge clock);
          scan_in[chain] = 0;
          if (scan_out[chain] === 1'b1) length = shifts;
        end
        if (length == 0) reason = $sformatf("marker not seen within %0d shifts", BOUND);
      end

      // FLUSH
      // The marker has just come out, so the next length - 1 bits out are the zeros behind it.
      if (length > 0) begin
        repeat (length - 1) expected.push_back(0);
        for (int position = 0; position < 2 * length + 64; position++) begin
          state ^= state << 13;
          state ^= state >> 17;
          state ^= state << 5;
          scan_in[chain] = state[0];
          expected.push_back(state[0]);
          @(negedge clock);
          if (scan_out[chain] !== expected[0]) begin
            if (errors == 0)
              reason = $sformatf("scan_out is %b, expected %b, at flush bit %0d",
                                 scan_out[chain], expected[0], position);
            errors++;
          end
          void'(expected.pop_front());
        end
      end

      $display("flush: chain %0d clock %s length %0d errors %0d %s", chain, clock_name, length, errors,
               reason == "" ? "pass" : {"FAIL (", reason, ")"});
      finished[chain] = 1;
    end
  end

  initial begin
    wait (&finished);
    $display("flush: done");
    $finish;
  end
endmodule
