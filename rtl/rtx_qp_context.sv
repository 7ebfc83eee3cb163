// Per-QP configuration registers and the per-QP register map.
module rtx_qp_context #(
  parameter int NUM_QP = 8
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_mode,

  // REGISTER BUS
  input  logic                     reg_write,
  input  logic                     reg_read,
  input  logic [11:0]              reg_address,
  input  logic [31:0]              reg_write_data,
  output logic [31:0]              qp_read_data,
  output logic                     qp_error,

  // CONFIGURATION
  output logic [NUM_QP-1:0]        qp_enable,
  output logic [NUM_QP-1:0]        enable_set,         // ENABLE written from 0 to 1
  output logic                     any_qp_enabled,
  output logic [NUM_QP-1:0][31:0]  dest_ip,
  output logic [NUM_QP-1:0][23:0]  remote_qpn,
  output logic [NUM_QP-1:0][15:0]  udp_source_port,
  output logic [NUM_QP-1:0][31:0]  rkey,
  output logic [NUM_QP-1:0][63:0]  ring_base,
  output logic [NUM_QP-1:0][28:0]  ring_size_words,    // RING_SIZE in 8-byte words
  output logic [NUM_QP-1:0][23:0]  initial_psn,

  // STATE VIEWS
  input  logic [NUM_QP-1:0][31:0]  qp_status,
  input  logic [NUM_QP-1:0][23:0]  psn_oldest,
  input  logic [NUM_QP-1:0][23:0]  psn_next,
  input  logic [NUM_QP-1:0][23:0]  psn_limit,
  input  logic [NUM_QP-1:0][16:0]  credit_distance,
  input  logic [NUM_QP-1:0]        credit_unlimited,
  input  logic [NUM_QP-1:0][28:0]  ring_offset_words
);

  // REGISTER OFFSETS (word index within a QP's 64 bytes)
  localparam logic [3:0] CONTROL         = 4'h0;
  localparam logic [3:0] STATUS          = 4'h1;
  localparam logic [3:0] DEST_IP         = 4'h2;
  localparam logic [3:0] REMOTE_QPN      = 4'h3;
  localparam logic [3:0] UDP_SOURCE_PORT = 4'h4;
  localparam logic [3:0] RKEY            = 4'h5;
  localparam logic [3:0] RING_BASE_LOW   = 4'h6;
  localparam logic [3:0] RING_BASE_HIGH  = 4'h7;
  localparam logic [3:0] RING_SIZE       = 4'h8;
  localparam logic [3:0] INITIAL_PSN     = 4'h9;
  localparam logic [3:0] PSN_OLDEST      = 4'hA;
  localparam logic [3:0] PSN_NEXT        = 4'hB;
  localparam logic [3:0] PSN_LIMIT       = 4'hC;
  localparam logic [3:0] CREDIT_LIMIT    = 4'hD;
  localparam logic [3:0] RING_OFFSET     = 4'hE;

  // DECODE
  logic [5:0] index;
  logic       index_valid;
  logic [3:0] offset;
  logic       selected_enable;
  logic       read_only;
  logic       connection;
  logic       unmapped;
  logic       write_error;
  logic       read_error;
  logic       write_accept;

  assign index = reg_address[11:6] - 6'd4;
  assign index_valid = (reg_address[11:8] != 4'd0) & (32'(index) < NUM_QP);
  assign offset = reg_address[5:2];
  assign selected_enable = qp_enable[index[2:0]];
  assign unmapped = (offset == 4'hF) | (reg_address[1:0] != 2'd0);
  assign read_only = (offset == STATUS) | (offset >= PSN_OLDEST);
  assign connection = (offset >= DEST_IP) & (offset <= INITIAL_PSN);
  assign write_error = !index_valid | unmapped | read_only | (connection & selected_enable);
  assign read_error = !index_valid | unmapped;
  assign write_accept = reg_write & !write_error;

  // CONTROL
  for (genvar q = 0; q < NUM_QP; q++) begin : g_control
    logic control_write;

    assign control_write = write_accept & (index[2:0] == 3'(q)) & (offset == CONTROL);
    assign enable_set[q] = control_write & reg_write_data[0] & !qp_enable[q];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        qp_enable[q] <= 1'b0;
      end else if (control_write) begin
        qp_enable[q] <= reg_write_data[0];
      end
    end
  end

  assign any_qp_enabled = qp_enable != '0;

  // CONNECTION FIELDS
  // Each register has its own clock gate, opened in the cycle after a write to it. The gate heads
  // its own branch of the tree and is clocked well ahead of the bus registers, so its enable comes
  // from a flop beside it. The bus holds address and data until the response, so the late capture
  // sees the written value.
  for (genvar q = 0; q < NUM_QP; q++) begin : g_field
    logic [9:2] field_write;
    logic [9:2] field_write_late;
    logic [9:2] field_clk;

    for (genvar field = 2; field <= 9; field++) begin : g_gate
      assign field_write[field] = write_accept & (index[2:0] == 3'(q)) & (offset == 4'(field));

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          field_write_late[field] <= 1'b0;
        end else begin
          field_write_late[field] <= field_write[field];
        end
      end

      rtx_clock_gate u_gate (
        .clk         (clk),
        .enable      (field_write_late[field]),
        .test_enable (scan_mode),
        .gated_clk   (field_clk[field])
      );
    end

    logic [31:0] field_dest_ip;
    logic [23:0] field_remote_qpn;
    logic [15:0] field_udp_source_port;
    logic [31:0] field_rkey;
    logic [31:0] field_ring_base_low;
    logic [31:0] field_ring_base_high;
    logic [28:0] field_ring_size_words;
    logic [23:0] field_initial_psn;

    always_ff @(posedge field_clk[DEST_IP] or negedge rst_n) begin
      if (!rst_n) begin
        field_dest_ip <= '0;
      end else begin
        field_dest_ip <= reg_write_data;
      end
    end

    always_ff @(posedge field_clk[REMOTE_QPN] or negedge rst_n) begin
      if (!rst_n) begin
        field_remote_qpn <= '0;
      end else begin
        field_remote_qpn <= reg_write_data[23:0];
      end
    end

    always_ff @(posedge field_clk[UDP_SOURCE_PORT] or negedge rst_n) begin
      if (!rst_n) begin
        field_udp_source_port <= '0;
      end else begin
        field_udp_source_port <= reg_write_data[15:0];
      end
    end

    always_ff @(posedge field_clk[RKEY] or negedge rst_n) begin
      if (!rst_n) begin
        field_rkey <= '0;
      end else begin
        field_rkey <= reg_write_data;
      end
    end

    always_ff @(posedge field_clk[RING_BASE_LOW] or negedge rst_n) begin
      if (!rst_n) begin
        field_ring_base_low <= '0;
      end else begin
        field_ring_base_low <= reg_write_data;
      end
    end

    always_ff @(posedge field_clk[RING_BASE_HIGH] or negedge rst_n) begin
      if (!rst_n) begin
        field_ring_base_high <= '0;
      end else begin
        field_ring_base_high <= reg_write_data;
      end
    end

    always_ff @(posedge field_clk[RING_SIZE] or negedge rst_n) begin
      if (!rst_n) begin
        field_ring_size_words <= '0;
      end else begin
        field_ring_size_words <= reg_write_data[31:3];
      end
    end

    always_ff @(posedge field_clk[INITIAL_PSN] or negedge rst_n) begin
      if (!rst_n) begin
        field_initial_psn <= '0;
      end else begin
        field_initial_psn <= reg_write_data[23:0];
      end
    end

    assign dest_ip[q] = field_dest_ip;
    assign remote_qpn[q] = field_remote_qpn;
    assign udp_source_port[q] = field_udp_source_port;
    assign rkey[q] = field_rkey;
    assign ring_base[q] = {field_ring_base_high, field_ring_base_low};
    assign ring_size_words[q] = field_ring_size_words;
    assign initial_psn[q] = field_initial_psn;
  end

  // CREDIT LIMIT VIEW
  // The credit limit of each QP is summed into a register, so that the adder is off the path from
  // the register address to the read data. A read sees the limit one cycle late.
  logic [NUM_QP-1:0][23:0] credit_limit;
  logic [NUM_QP-1:0]       credit_limit_unlimited;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_limit <= '0;
      credit_limit_unlimited <= '0;
    end else begin
      for (int q = 0; q < NUM_QP; q++) begin
        credit_limit[q] <= psn_limit[q] + {{7{credit_distance[q][16]}}, credit_distance[q]};
      end
      credit_limit_unlimited <= credit_unlimited;
    end
  end

  // READ
  logic [2:0]  read_index;
  logic [31:0] read_value;

  assign read_index = index[2:0];

  always_comb begin
    case (offset)
      CONTROL:         read_value = {31'd0, qp_enable[read_index]};
      STATUS:          read_value = qp_status[read_index];
      DEST_IP:         read_value = dest_ip[read_index];
      REMOTE_QPN:      read_value = {8'd0, remote_qpn[read_index]};
      UDP_SOURCE_PORT: read_value = {16'd0, udp_source_port[read_index]};
      RKEY:            read_value = rkey[read_index];
      RING_BASE_LOW:   read_value = ring_base[read_index][31:0];
      RING_BASE_HIGH:  read_value = ring_base[read_index][63:32];
      RING_SIZE:       read_value = {ring_size_words[read_index], 3'b000};
      INITIAL_PSN:     read_value = {8'd0, initial_psn[read_index]};
      PSN_OLDEST:      read_value = {8'd0, psn_oldest[read_index]};
      PSN_NEXT:        read_value = {8'd0, psn_next[read_index]};
      PSN_LIMIT:       read_value = {8'd0, psn_limit[read_index]};
      CREDIT_LIMIT:    read_value = {credit_limit_unlimited[read_index], 7'd0, credit_limit[read_index]};
      RING_OFFSET:     read_value = {ring_offset_words[read_index], 3'b000};
      default:         read_value = '0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      qp_read_data <= '0;
      qp_error <= 1'b0;
    end else if (reg_read) begin
      qp_read_data <= read_error ? 32'd0 : read_value;
      qp_error <= read_error;
    end else if (reg_write) begin
      qp_read_data <= '0;
      qp_error <= write_error;
    end
  end

endmodule
