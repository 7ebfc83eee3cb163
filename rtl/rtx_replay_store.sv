// Replay store: one single-port bank per QP with an OR gather down the macro stack.
module rtx_replay_store #(
  parameter  int NUM_QP              = 8,
  // An access presented in cycle t is on the macro pins in cycle t + 1 and
  // is sampled by the edge that ends that cycle, for every bank alike.
  localparam int BANK_ACCESS_DELAY   = 1,
  // Read data of an access presented in cycle t is on read_data in cycle
  // t + REPLAY_READ_LATENCY: 8 for seven or eight banks, 7 for five or six.
  localparam int REPLAY_READ_LATENCY = BANK_ACCESS_DELAY + 3 + (NUM_QP + 1) / 2
) (
  input  logic        clk_core,
  input  logic        rst_core_sync_n,
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [2:0]  access_bank,
  input  logic [8:0]  access_address,
  input  logic [63:0] access_write_data,
  output logic [63:0] read_data
);

  // Pairs are numbered from the north end of the stack, where the gather starts.
  localparam int NUM_PAIRS = (NUM_QP + 1) / 2;

  logic [NUM_QP-1:0]            bank_read;          // at the macro pins
  logic [NUM_QP-1:0]            bank_write;
  logic [NUM_QP-1:0]            read_returning;     // macro output is being read out
  logic [NUM_QP-1:0]            capture_valid;
  logic [NUM_QP-1:0][63:0]      macro_read_data;
  logic [NUM_QP-1:0][63:0]      capture;
  logic [NUM_PAIRS-1:0][8:0]    pair_address;
  logic [NUM_PAIRS-1:0][63:0]   pair_write_data;
  logic [NUM_PAIRS-1:0][63:0]   pair_data;          // pair register at the band mouth
  logic [NUM_PAIRS-1:0][63:0]   aligned;            // pair data delayed to its chain slot
  logic [NUM_PAIRS-1:0][63:0]   chain;

  // BANKS
  for (genvar b = 0; b < NUM_QP; b++) begin : g_bank
    logic selected;

    assign selected = access_valid && (access_bank == 3'(b));

    always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
      if (!rst_core_sync_n) begin
        bank_read[b]      <= 1'b0;
        bank_write[b]     <= 1'b0;
        read_returning[b] <= 1'b0;
        capture_valid[b]  <= 1'b0;
      end else begin
        bank_read[b]      <= selected && !access_write;
        bank_write[b]     <= selected && access_write;
        read_returning[b] <= bank_read[b];
        capture_valid[b]  <= read_returning[b];
      end
    end

    rtx_sram_sp512x64 u_ram (
      .clk        (clk_core),
      .read       (bank_read[b]),
      .write      (bank_write[b]),
      .address    (pair_address[b / 2]),
      .write_data (pair_write_data[b / 2]),
      .read_data  (macro_read_data[b])
    );

    // The read path leaves no room for logic ahead of this flop.
    always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
      if (!rst_core_sync_n) begin
        capture[b] <= 64'd0;
      end else begin
        capture[b] <= macro_read_data[b];
      end
    end
  end

  // PAIRS
  for (genvar p = 0; p < NUM_PAIRS; p++) begin : g_pair
    logic [63:0] pair_or;

    if (2 * p + 1 < NUM_QP) begin : g_two
      assign pair_or = (capture[2 * p] & {64{capture_valid[2 * p]}})
                     | (capture[2 * p + 1] & {64{capture_valid[2 * p + 1]}});
    end else begin : g_one
      assign pair_or = capture[2 * p] & {64{capture_valid[2 * p]}};
    end

    // Local request registers in the band, loaded only for their own pair
    // so that each band keeps a copy of its own.
    logic pair_selected;

    assign pair_selected = access_valid && (access_bank[2:1] == 2'(p));

    always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
      if (!rst_core_sync_n) begin
        pair_address[p]    <= 9'd0;
        pair_write_data[p] <= 64'd0;
        pair_data[p]       <= 64'd0;
      end else begin
        if (pair_selected) begin
          pair_address[p]    <= access_address;
          pair_write_data[p] <= access_write_data;
        end
        pair_data[p] <= pair_or;
      end
    end

    // Every bank sees its access in the same cycle, so the latency is evened
    // out on the data side: pair p joins the chain p - 1 cycles after its
    // pair register, and the nearer pairs wait in a delay line at the mouth.
    if (p < 2) begin : g_direct
      assign aligned[p] = pair_data[p];
    end else begin : g_delay
      logic [p-2:0][63:0] delay;

      always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
        if (!rst_core_sync_n) begin
          delay <= '0;
        end else begin
          delay[0] <= pair_data[p];
          for (int k = 1; k < p - 1; k++) begin
            delay[k] <= delay[k-1];
          end
        end
      end

      assign aligned[p] = delay[p-2];
    end

    // GATHER CHAIN
    if (p == 0) begin : g_head
      assign chain[p] = aligned[p];
    end else begin : g_link
      always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
        if (!rst_core_sync_n) begin
          chain[p] <= 64'd0;
        end else begin
          chain[p] <= chain[p-1] | aligned[p];
        end
      end
    end
  end

  // OUTPUT REGISTER
  // Sits at the foot of the stack, one hop from the last pair and from the core.
  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      read_data <= 64'd0;
    end else begin
      read_data <= chain[NUM_PAIRS-1];
    end
  end

endmodule
