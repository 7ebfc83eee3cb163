// Gate-level testbench that looks for unknown control outputs of rtx_sender after reset.
`timescale 1ns / 1ps

`ifndef FLOP_Q_DELAY
`define FLOP_Q_DELAY 0.1
`endif

// FLOP WRAPPERS
// The kit flops switch Q with zero delay, so Icarus can let new data reach a flop that sits a few
// buffers deeper in the clock tree before that flop has seen the edge. The script renames every
// sg13g2_sdfrbpq cell of the netlist copy to these wrappers, which add a small delay on Q.
module delayed_sdfrbpq_1 (output Q, input CLK, input D, input RESET_B, input SCD, input SCE);
  wire flop_q;
  sg13g2_sdfrbpq_1 flop (.Q(flop_q), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));
  assign #(`FLOP_Q_DELAY) Q = flop_q;
endmodule

module delayed_sdfrbpq_2 (output Q, input CLK, input D, input RESET_B, input SCD, input SCE);
  wire flop_q;
  sg13g2_sdfrbpq_2 flop (.Q(flop_q), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));
  assign #(`FLOP_Q_DELAY) Q = flop_q;
endmodule

module reset_x_tb;

  localparam real CORE_HIGH = 4.167;     // 8.333 ns period
  localparam real CORE_LOW = 4.166;
  localparam real ING_HALF = 6.25;       // 12.5 ns period
  localparam real RESET_HOLD = 500.0;    // 200 ns is the minimum
  localparam SETTLE_EDGES = 8;           // two-flop synchronizers and the crossings between domains
  localparam CHECKED_EDGES = 48;

  // PORTS
  reg clk_core, clk_ing, clk_axi;
  reg rst_core_n, rst_ing_n, rst_axi_n;
  reg scan_mode, scan_en;
  reg [7:0] scan_in;
  reg frag_valid, frag_last;
  reg [63:0] frag_data;
  reg pkt_ready;
  reg ack_valid, link_credit;
  reg [63:0] ack_data;
  reg s_axi_awvalid, s_axi_wvalid, s_axi_bready, s_axi_arvalid, s_axi_rready;
  reg [11:0] s_axi_awaddr, s_axi_araddr;
  reg [31:0] s_axi_wdata;
  reg [3:0] s_axi_wstrb;

  wire frag_ready, pkt_valid, pkt_last;
  wire [3:0] pkt_bytes;
  wire [63:0] pkt_data;
  wire s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid;
  wire [1:0] s_axi_bresp, s_axi_rresp;
  wire [31:0] s_axi_rdata;
  wire [7:0] scan_out;

  rtx_sender dut (
    .clk_core(clk_core), .clk_ing(clk_ing), .clk_axi(clk_axi),
    .rst_core_n(rst_core_n), .rst_ing_n(rst_ing_n), .rst_axi_n(rst_axi_n),
    .frag_valid(frag_valid), .frag_ready(frag_ready), .frag_data(frag_data), .frag_last(frag_last),
    .pkt_valid(pkt_valid), .pkt_ready(pkt_ready), .pkt_data(pkt_data), .pkt_last(pkt_last),
    .pkt_bytes(pkt_bytes),
    .ack_valid(ack_valid), .ack_data(ack_data), .link_credit(link_credit),
    .s_axi_awvalid(s_axi_awvalid), .s_axi_awready(s_axi_awready), .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid), .s_axi_wready(s_axi_wready), .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid), .s_axi_bready(s_axi_bready), .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid), .s_axi_arready(s_axi_arready), .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid), .s_axi_rready(s_axi_rready), .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .scan_en(scan_en), .scan_mode(scan_mode), .scan_in(scan_in), .scan_out(scan_out)
  );

  // CLOCKS
  // Every input starts X. clk_axi toggles on each clk_core rise, so both rise together.
  initial begin
    #10;
    clk_core = 1'b1;
    clk_axi = 1'b1;
    forever begin
      #(CORE_HIGH) clk_core = 1'b0;
      #(CORE_LOW) clk_core = 1'b1;
      clk_axi = !clk_axi;
    end
  end

  initial begin
    #10;
    clk_ing = 1'b1;
    forever #(ING_HALF) clk_ing = !clk_ing;
  end

  // RESET SEQUENCE
  // Data inputs stay X, because the interface reads each only with its valid high (scan_in with scan_en).
  // Ready inputs stay low, as from a sink still in reset, so that no held state is flushed by a handshake.
  reg released = 1'b0;

  initial begin
    $timeformat(-9, 3, " ns", 0);
    #5;
    rst_core_n = 1'b0;
    rst_ing_n = 1'b0;
    rst_axi_n = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    frag_valid = 1'b0;
    ack_valid = 1'b0;
    link_credit = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    pkt_ready = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;

    // Released at 505 ns, clear of every clock edge
    #(RESET_HOLD);
    rst_core_n = 1'b1;
    rst_ing_n = 1'b1;
    rst_axi_n = 1'b1;
    released = 1'b1;
  end

  // JUDGED OUTPUTS
  // Judged: pkt_valid, pkt_last (clk_core), frag_ready (clk_ing), s_axi_awready, s_axi_wready,
  // s_axi_bvalid, s_axi_arready, s_axi_rvalid (clk_axi).
  // Data outputs (pkt_data, pkt_bytes, s_axi_bresp, s_axi_rdata, s_axi_rresp, scan_out) are not judged.
  integer core_edges = 0;
  integer ing_edges = 0;
  integer axi_edges = 0;
  integer samples = 0;
  integer unknowns = 0;
  reg [7:0] reported = 8'd0;

  // Only the first X or Z of each output is printed
  task judge(input integer index, input [8*16-1:0] name, input value, input [8*8-1:0] clock,
             input integer edge_number);
    begin
      samples = samples + 1;
      if (value !== 1'b0 && value !== 1'b1) begin
        unknowns = unknowns + 1;
        if (!reported[index])
          $display("X on %0s: %b at %t, %0s edge %0d after release", name, value, $realtime, clock,
                   edge_number);
        reported[index] = 1'b1;
      end
    end
  endtask

  always @(posedge clk_core) if (released) begin
    core_edges = core_edges + 1;
    if (core_edges > SETTLE_EDGES && core_edges <= SETTLE_EDGES + CHECKED_EDGES) begin
      judge(0, "pkt_valid", pkt_valid, "clk_core", core_edges);
      judge(1, "pkt_last", pkt_last, "clk_core", core_edges);
    end
  end

  always @(posedge clk_ing) if (released) begin
    ing_edges = ing_edges + 1;
    if (ing_edges > SETTLE_EDGES && ing_edges <= SETTLE_EDGES + CHECKED_EDGES)
      judge(2, "frag_ready", frag_ready, "clk_ing", ing_edges);
  end

  always @(posedge clk_axi) if (released) begin
    axi_edges = axi_edges + 1;
    if (axi_edges > SETTLE_EDGES && axi_edges <= SETTLE_EDGES + CHECKED_EDGES) begin
      judge(3, "s_axi_awready", s_axi_awready, "clk_axi", axi_edges);
      judge(4, "s_axi_wready", s_axi_wready, "clk_axi", axi_edges);
      judge(5, "s_axi_bvalid", s_axi_bvalid, "clk_axi", axi_edges);
      judge(6, "s_axi_arready", s_axi_arready, "clk_axi", axi_edges);
      judge(7, "s_axi_rvalid", s_axi_rvalid, "clk_axi", axi_edges);
    end
  end

  // VERDICT
  localparam EXPECTED_SAMPLES = 8 * CHECKED_EDGES;

  initial begin
    wait (core_edges > SETTLE_EDGES + CHECKED_EDGES && ing_edges > SETTLE_EDGES + CHECKED_EDGES &&
          axi_edges > SETTLE_EDGES + CHECKED_EDGES);
    if (unknowns == 0 && samples == EXPECTED_SAMPLES) begin
      $display("RESET X PASS: 8 control outputs known at %0d edges of their clock after release",
               CHECKED_EDGES);
      $finish;
    end
    $fatal(1, "RESET X FAIL: %0d unknown in %0d samples of %0d", unknowns, samples,
           EXPECTED_SAMPLES);
  end

endmodule
