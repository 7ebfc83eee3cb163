// Packet port register with a skid buffer for the words in flight.
module rtx_tx_output #(
  parameter int CAPACITY = 12
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,

  // ICRC STAGE
  input  logic        in_valid,
  input  logic [63:0] in_data,
  input  logic        in_last,
  input  logic        in_four,

  // ISSUE CREDIT
  input  logic        commit_packet,      // seven header words committed
  input  logic        commit_word,        // one lead word committed
  output logic        packet_room,
  output logic        word_room,

  // PACKET PORT
  output logic        pkt_valid,
  input  logic        pkt_ready,
  output logic [63:0] pkt_data,
  output logic        pkt_last,
  output logic [3:0]  pkt_bytes
);

  localparam int POINTER_WIDTH = $clog2(CAPACITY);
  localparam logic [POINTER_WIDTH-1:0] LAST_ENTRY = POINTER_WIDTH'(CAPACITY - 1);

  // OCCUPANCY
  // Every committed word is counted until its transfer is seen, so the words in
  // flight, in the skid buffer and in the port register never exceed CAPACITY.
  logic [4:0] occupancy;
  logic       transferred;

  // The header words of a grant are counted from the cycle after the grant edge,
  // so a lead word issued in that cycle sees them added here.
  assign packet_room = occupancy <= 5'(CAPACITY - 7);
  assign word_room = occupancy + (commit_packet ? 5'd7 : 5'd0) <= 5'(CAPACITY - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occupancy <= '0;
      transferred <= 1'b0;
    end else begin
      transferred <= pkt_valid & pkt_ready;
      occupancy <= occupancy + (commit_packet ? 5'd7 : 5'd0) + 5'(commit_word) - 5'(transferred);
    end
  end

  // SKID BUFFER
  // Every arriving word is written at the write pointer. The port register takes
  // the entry at the read pointer, or the arriving word when the buffer is empty.
  logic [65:0]              entry [CAPACITY];
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic                     buffer_empty;
  logic [65:0]              source;
  logic                     source_valid;

  assign buffer_empty = write_pointer == read_pointer;
  assign source = buffer_empty ? {in_last, in_four, in_data} : entry[read_pointer];
  assign source_valid = !buffer_empty | in_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (in_valid) begin
      write_pointer <= (write_pointer == LAST_ENTRY) ? '0 : write_pointer + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      entry[write_pointer] <= {in_last, in_four, in_data};
    end
  end

  // PORT REGISTER
  // pkt_ready reaches only this clock gate and the transfer flop.
  logic port_enable;
  logic port_clk;

  assign port_enable = pkt_ready | !pkt_valid;

  rtx_clock_gate u_gate_port (
    .clk         (clk),
    .enable      (port_enable),
    .test_enable (scan_mode),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      pkt_valid <= 1'b0;
      pkt_last <= 1'b0;
      pkt_bytes <= 4'd8;
      pkt_data <= '0;
    end else begin
      pkt_valid <= source_valid;
      pkt_last <= source[65];
      pkt_bytes <= source[64] ? 4'd4 : 4'd8;
      pkt_data <= source[63:0];
      if (source_valid) begin
        read_pointer <= (read_pointer == LAST_ENTRY) ? '0 : read_pointer + 1'b1;
      end
    end
  end

`ifdef VERILATOR
  // Simulation checks only. They start once the reset has been seen, since
  // the state before it is arbitrary.
  logic check_occupancy = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      check_occupancy <= 1'b1;
    end
    if (check_occupancy & rst_n) begin
      assert (occupancy <= 5'(CAPACITY));
    end
  end
`endif

endmodule
