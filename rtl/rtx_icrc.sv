// RoCEv2 invariant CRC, inserted into the last word of each packet.
module rtx_icrc (
  input  logic        clk_core,
  input  logic        rst_core_sync_n,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_last,
  input  logic        in_half,
  input  logic        in_crc_word,
  input  logic [63:0] in_data,
  output logic        out_valid,
  output logic [63:0] out_data
);

  localparam logic [31:0] POLYNOMIAL = 32'hEDB8_8320;

  // BIT-SERIAL REFERENCE
  // Used only at elaboration to build the step matrices below. Bytes are taken
  // from bits [63:56] down, each byte least significant bit first.
  function automatic logic [31:0] crc_serial(input logic [31:0] crc, input logic [63:0] data, input int bytes);
    logic [31:0] state;
    logic        feedback;
    state = crc;
    for (int position = 0; position < bytes; position++) begin
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        feedback = state[0] ^ data[56 - 8 * position + bit_index];
        state    = state >> 1;
        if (feedback) begin
          state = state ^ POLYNOMIAL;
        end
      end
    end
    return state;
  endfunction

  // STEP MATRICES
  // Bit 32 * i + j of a state matrix is set when state bit j feeds bit i of
  // the next state, and bit 64 * i + j of a data matrix when data bit j does.
  function automatic logic [1023:0] state_matrix(input int bytes);
    logic [1023:0] matrix;
    logic [31:0]   column;
    for (int j = 0; j < 32; j++) begin
      column = crc_serial(32'd1 << j, 64'd0, bytes);
      for (int i = 0; i < 32; i++) begin
        matrix[32 * i + j] = column[i];
      end
    end
    return matrix;
  endfunction

  function automatic logic [2047:0] data_matrix(input int bytes);
    logic [2047:0] matrix;
    logic [31:0]   column;
    for (int j = 0; j < 64; j++) begin
      column = crc_serial(32'd0, 64'd1 << j, bytes);
      for (int i = 0; i < 32; i++) begin
        matrix[64 * i + j] = column[i];
      end
    end
    return matrix;
  endfunction

  localparam logic [1023:0] STATE_STEP_WORD = state_matrix(8);
  localparam logic [2047:0] DATA_STEP_WORD  = data_matrix(8);
  localparam logic [1023:0] STATE_STEP_HALF = state_matrix(4);
  localparam logic [2047:0] DATA_STEP_HALF  = data_matrix(4);

  // CRC of the eight 0xFF bytes that stand in for the masked LRH
  localparam logic [31:0] SEED = crc_serial(32'hFFFF_FFFF, 64'hFFFF_FFFF_FFFF_FFFF, 8);

  // INPUT REGISTER
  // The stage's register sits ahead of the XOR trees, so the word from the
  // FIFO mouth and the CRC step each get a cycle of their own. The state then
  // trails the words by a cycle, and the output word is formed from the held
  // word and that state, exactly as it was a cycle earlier from the input.
  logic        held_valid;
  logic        held_first;
  logic        held_last;
  logic        held_half;
  logic        held_crc_word;
  logic [63:0] held_data;

  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      held_valid    <= 1'b0;
      held_first    <= 1'b0;
      held_last     <= 1'b0;
      held_half     <= 1'b0;
      held_crc_word <= 1'b0;
      held_data     <= 64'd0;
    end else begin
      held_valid <= in_valid;
      if (in_valid) begin
        held_first    <= in_first;
        held_last     <= in_last;
        held_half     <= in_half;
        held_crc_word <= in_crc_word;
        held_data     <= in_data;
      end
    end
  end

  // FIELD MASKS
  logic [2:0]  word_index;       // saturates at 5, past the last masked word
  logic [2:0]  current_index;
  logic [63:0] mask;
  logic [63:0] masked_data;

  assign current_index = held_first ? 3'd0 : word_index;

  always_comb begin
    case (current_index)
      3'd0:    mask = 64'h00FF_0000_0000_0000;   // TOS
      3'd1:    mask = 64'hFF00_FFFF_0000_0000;   // TTL, IPv4 checksum
      3'd3:    mask = 64'h0000_FFFF_0000_0000;   // UDP checksum
      3'd4:    mask = 64'hFF00_0000_0000_0000;   // BTH reserved byte
      default: mask = 64'd0;
    endcase
  end

  assign masked_data = held_data | mask;

  // NEXT STATE
  logic [31:0] state;
  logic [31:0] start_state;
  logic [31:0] word_state;
  logic [31:0] half_state;
  logic [31:0] crc_word;
  logic [31:0] crc_half;

  assign start_state = held_first ? SEED : state;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      word_state[i] = ^(start_state & STATE_STEP_WORD[32 * i +: 32]) ^ ^(masked_data & DATA_STEP_WORD[64 * i +: 64]);
      half_state[i] = ^(state & STATE_STEP_HALF[32 * i +: 32]) ^ ^(held_data & DATA_STEP_HALF[64 * i +: 64]);
    end
  end

  // ICRC goes out least significant byte first
  assign crc_word = ~{state[7:0], state[15:8], state[23:16], state[31:24]};
  assign crc_half = ~{half_state[7:0], half_state[15:8], half_state[23:16], half_state[31:24]};

  // OUTPUT WORD
  assign out_valid = held_valid;

  always_comb begin
    if (held_last && held_half) begin
      out_data = {held_data[63:32], crc_half};
    end else if (held_last && held_crc_word) begin
      out_data = {crc_word, 32'd0};
    end else begin
      out_data = held_data;
    end
  end

  // STATE
  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      state      <= SEED;
      word_index <= 3'd0;
    end else if (held_valid) begin
      state <= word_state;
      if (current_index != 3'd5) begin
        word_index <= current_index + 3'd1;
      end else begin
        word_index <= current_index;
      end
    end
  end

endmodule
