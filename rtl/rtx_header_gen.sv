// Header words of each granted packet merged with its payload words.
module rtx_header_gen #(
  parameter int NUM_QP = 8
) (
  input  logic                         clk,
  input  logic                         rst_n,

  // GRANTED PACKET
  input  logic                         granted,
  input  logic [2:0]                   granted_qp,
  input  logic [23:0]                  granted_psn,
  input  logic [10:0]                  granted_length,

  // CONTEXT
  input  logic [NUM_QP-1:0][31:0]      dest_ip,
  input  logic [NUM_QP-1:0][23:0]      remote_qpn,
  input  logic [NUM_QP-1:0][15:0]      udp_source_port,
  input  logic [NUM_QP-1:0][31:0]      rkey,
  input  logic [NUM_QP-1:0][63:0]      ring_base,
  input  logic [NUM_QP-1:0][3:0][28:0] slot_offset_words,
  input  logic [31:0]                  source_ip,
  input  logic [7:0]                   ip_ttl,
  input  logic [7:0]                   ip_tos,
  input  logic [15:0]                  partition_key,

  // PAYLOAD WORDS
  input  logic                         payload_valid,
  input  logic [63:0]                  payload_data,
  input  logic                         payload_last,
  input  logic                         payload_half,
  input  logic                         payload_crc_word,

  // ICRC STAGE
  output logic                         icrc_valid,
  output logic                         icrc_first,
  output logic                         icrc_last,
  output logic                         icrc_half,
  output logic                         icrc_crc_word,
  output logic [63:0]                  icrc_data,
  output logic                         word_last,          // sideband aligned with the ICRC output
  output logic                         word_four
);

  localparam logic [15:0] UDP_PORT_ROCE = 16'd4791;

  // WORD SEQUENCE
  logic [5:0] word_select;                   // one-hot, bit k while word k + 1 is formed
  logic       header_valid;
  logic       header_first;
  logic [6:0] header_step;

  assign header_step = {word_select[5:0], granted};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_select <= '0;
      header_valid <= 1'b0;
      header_first <= 1'b0;
    end else begin
      word_select <= header_step[5:0];
      header_valid <= header_step != '0;
      header_first <= granted;
    end
  end

  // GLOBAL CHECKSUM TERMS
  // The global fields change only while every QP is disabled, so their partial
  // sum is kept in a register ahead of any grant.
  logic [18:0] global_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      global_sum <= '0;
    end else begin
      global_sum <= 19'({8'h45, ip_tos}) + 19'(16'h4000) + 19'({ip_ttl, 8'd17})
                  + 19'(source_ip[31:16]) + 19'(source_ip[15:0]);
    end
  end

  // FIELDS LATCHED AT THE GRANT
  logic [15:0] total_length;
  logic [31:0] field_dest_ip;
  logic [23:0] field_remote_qpn;
  logic [15:0] field_udp_port;
  logic [31:0] field_rkey;
  logic [63:0] field_base;
  logic [28:0] field_offset;
  logic [23:0] field_psn;
  logic [10:0] field_length;
  logic [7:0]  field_ttl;
  logic [31:0] field_source_ip;
  logic [15:0] field_partition_key;
  logic [31:0] select_dest_ip;

  assign total_length = 16'd60 + {5'd0, granted_length};
  assign select_dest_ip = dest_ip[granted_qp];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      field_dest_ip <= '0;
      field_remote_qpn <= '0;
      field_udp_port <= '0;
      field_rkey <= '0;
      field_base <= '0;
      field_offset <= '0;
      field_psn <= '0;
      field_length <= '0;
      field_ttl <= '0;
      field_source_ip <= '0;
      field_partition_key <= '0;
    end else if (granted) begin
      field_dest_ip <= select_dest_ip;
      field_remote_qpn <= remote_qpn[granted_qp];
      field_udp_port <= udp_source_port[granted_qp];
      field_rkey <= rkey[granted_qp];
      field_base <= ring_base[granted_qp];
      field_offset <= slot_offset_words[granted_qp][granted_psn[1:0]];
      field_psn <= granted_psn;
      field_length <= granted_length;
      field_ttl <= ip_ttl;
      field_source_ip <= source_ip;
      field_partition_key <= partition_key;
    end
  end

  // CHECKSUM
  // The sum is formed from the latched fields in the cycle after the grant,
  // when header word 2 takes it, so the grant's QP select does not reach it.
  logic [18:0] checksum_sum;
  logic [16:0] fold_once;
  logic [15:0] fold_twice;
  logic [15:0] checksum;

  assign checksum_sum = global_sum + 19'(16'd60 + {5'd0, field_length}) + 19'(field_dest_ip[31:16])
                      + 19'(field_dest_ip[15:0]);
  assign fold_once = {1'b0, checksum_sum[15:0]} + {14'd0, checksum_sum[18:16]};
  assign fold_twice = fold_once[15:0] + {15'd0, fold_once[16]};
  assign checksum = ~fold_twice;

  // REMOTE ADDRESS
  // The 64-bit sum is formed 16 bits a cycle while words 1 to 4 go out.
  logic [63:0] remote_address;
  logic        address_carry;
  logic [16:0] address_chunk;
  logic [15:0] offset_chunk;
  logic [15:0] base_chunk;

  always_comb begin
    base_chunk = field_base[15:0];
    offset_chunk = {field_offset[12:0], 3'b000};
    if (word_select[1]) begin
      base_chunk = field_base[31:16];
      offset_chunk = field_offset[28:13];
    end
    if (word_select[2]) begin
      base_chunk = field_base[47:32];
      offset_chunk = '0;
    end
    if (word_select[3]) begin
      base_chunk = field_base[63:48];
      offset_chunk = '0;
    end
  end

  assign address_chunk = {1'b0, base_chunk} + {1'b0, offset_chunk} + {16'd0, address_carry & !word_select[0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remote_address <= '0;
      address_carry <= 1'b0;
    end else if (word_select[3:0] != '0) begin
      remote_address <= {address_chunk[15:0], remote_address[63:16]};
      address_carry <= address_chunk[16];
    end
  end

  // HEADER WORD
  logic [15:0] udp_length;
  logic [63:0] header_next;
  logic [63:0] header_word;

  assign udp_length = 16'd40 + {5'd0, field_length};

  always_comb begin
    header_next = '0;
    if (granted) begin
      header_next = {8'h45, ip_tos, total_length, 16'h0000, 16'h4000};
    end
    if (word_select[0]) begin
      header_next = {field_ttl, 8'd17, checksum, field_source_ip};
    end
    if (word_select[1]) begin
      header_next = {field_dest_ip, field_udp_port, UDP_PORT_ROCE};
    end
    if (word_select[2]) begin
      header_next = {udp_length, 16'h0000, 8'h0A, 8'h00, field_partition_key};
    end
    if (word_select[3]) begin
      header_next = {8'h00, field_remote_qpn, 8'h80, field_psn};
    end
    if (word_select[4]) begin
      header_next = remote_address;
    end
    if (word_select[5]) begin
      header_next = {field_rkey, 21'd0, field_length};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_word <= '0;
    end else begin
      header_word <= header_next;
    end
  end

  // ICRC STAGE
  assign icrc_valid = header_valid | payload_valid;
  assign icrc_first = header_first;
  assign icrc_last = payload_last;
  assign icrc_half = payload_half;
  assign icrc_crc_word = payload_crc_word;
  assign icrc_data = header_valid ? header_word : payload_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_last <= 1'b0;
      word_four <= 1'b0;
    end else begin
      word_last <= payload_last;
      word_four <= payload_crc_word;
    end
  end

endmodule
