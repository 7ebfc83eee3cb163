// Per-QP token buckets that hold back fresh packets above each QP's rate.
module rtx_pacer #(
  parameter int NUM_QP = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // PACING REGISTERS
  input  logic                    config_write,
  input  logic [5:2]              config_address,     // [5:3] QP, [2] BURST
  input  logic [11:0]             config_write_data,
  output logic [11:0]             config_read_data,

  // GRANTED PACKET
  input  logic                    granted,
  input  logic [2:0]              granted_qp,
  input  logic [10:3]             granted_length,     // payload bytes / 8

  output logic [NUM_QP-1:0]       fresh_allow
);

  // Buckets count 1/256 words in 22 bits, from the floor of -1,024 words up to BURST. Sums take 23.
  localparam logic [22:0] FLOOR = -23'sd262144;

  // CHARGE
  // Seven header words, the payload and the ICRC: 8 + P / 8 words. The grant registers sit in the
  // scheduler, so the charge is registered here first and lands one edge later. No grant follows
  // within seven cycles, so the next decision still sees it.
  logic [NUM_QP-1:0] charge_select;
  logic [7:0]        charge_words;
  logic [22:0]       charge;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      charge_select <= '0;
      charge_words <= '0;
    end else begin
      for (int q = 0; q < NUM_QP; q++) begin
        charge_select[q] <= granted & (granted_qp == 3'(q));
      end
      if (granted) begin
        charge_words <= 8'd8 + granted_length;
      end
    end
  end

  assign charge = {7'd0, charge_words, 8'd0};

  // BUCKETS
  logic [NUM_QP-1:0][8:0]  rate;
  logic [NUM_QP-1:0][11:0] burst;

  for (genvar q = 0; q < NUM_QP; q++) begin : g_qp
    logic        rate_write;
    logic        burst_write;
    logic [8:0]  rate_next;
    logic [22:0] charge_here;
    logic [21:0] bucket;
    logic [22:0] bucket_wide;
    logic [22:0] rate_wide;
    logic [22:0] cap;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [22:0] room;                       // only the sign is used
    /* verilator lint_on UNUSEDSIGNAL */
    logic [22:0] spent_filled;
    logic [21:0] spent_cap;
    logic        below_floor;
    logic [21:0] bucket_next;

    assign rate_write = config_write & (config_address[5:3] == 3'(q)) & !config_address[2];
    assign burst_write = config_write & (config_address[5:3] == 3'(q)) & config_address[2];
    assign rate_next = rate_write ? config_write_data[8:0] : rate[q];
    assign charge_here = charge_select[q] ? charge : 23'd0;

    // REFILL, CAP AND CHARGE
    // The bucket loop closes in one cycle, so the cap test, the refilled sum and the capped value
    // are each one adder from the flops, and the result is only selected after them.
    assign bucket_wide = {bucket[21], bucket};
    assign rate_wide = {14'd0, rate[q]};
    assign cap = {3'd0, burst[q], 8'd0};
    assign room = cap - bucket_wide - rate_wide;
    assign spent_filled = bucket_wide + rate_wide - charge_here;
    assign spent_cap = cap[21:0] - charge_here[21:0];

    // A charge starts from the floor or above, so a sum below the floor lies within one packet of
    // it, where bits [22:18] read 0x1E. This replaces a full compare. The capped value never
    // reaches the floor.
    assign below_floor = spent_filled[22:18] == 5'h1E;

    always_comb begin
      if (rate[q] == 9'd0) begin
        bucket_next = cap[21:0];
      end else if (room[22]) begin
        bucket_next = spent_cap;
      end else if (below_floor) begin
        bucket_next = FLOOR[21:0];
      end else begin
        bucket_next = spent_filled[21:0];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        rate[q] <= '0;
        burst[q] <= '0;
        bucket <= '0;
        fresh_allow[q] <= 1'b1;
      end else begin
        rate[q] <= rate_next;
        if (burst_write) begin
          burst[q] <= config_write_data;
        end
        bucket <= bucket_next;
        fresh_allow[q] <= (rate_next == 9'd0) | !bucket_next[21];
      end
    end
  end

  // READ
  always_comb begin
    config_read_data = '0;
    for (int q = 0; q < NUM_QP; q++) begin
      if (config_address[5:3] == 3'(q)) begin
        config_read_data = config_address[2] ? burst[q] : {3'd0, rate[q]};
      end
    end
  end

endmodule
