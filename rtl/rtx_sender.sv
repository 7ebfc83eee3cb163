// RoCEv2 event-fragment sender.
module rtx_sender #(
  parameter int NUM_QP       = 6,
  parameter int LINK_BUFFERS = 8,
  // The design file of rtx_final defines RTX_PACING.
`ifdef RTX_PACING
  parameter bit PACING       = 1'b1
`else
  parameter bit PACING       = 1'b0
`endif
) (
  input  logic        clk_core,
  input  logic        clk_ing,
  input  logic        clk_axi,
  input  logic        rst_core_n,
  input  logic        rst_ing_n,
  input  logic        rst_axi_n,

  // FRAGMENT INGRESS
  input  logic        frag_valid,
  output logic        frag_ready,
  input  logic [63:0] frag_data,
  input  logic        frag_last,

  // PACKET OUTPUT
  output logic        pkt_valid,
  input  logic        pkt_ready,
  output logic [63:0] pkt_data,
  output logic        pkt_last,
  output logic [3:0]  pkt_bytes,

  // ACK AND LINK CREDIT
  input  logic        ack_valid,
  input  logic [63:0] ack_data,
  input  logic        link_credit,

  // AXI4-LITE
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  // SCAN
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Equal to the constant of the same name in rtx_replay_store.
  localparam int REPLAY_READ_LATENCY = 1 + 3 + (NUM_QP + 1) / 2;

  // Words committed to the output and not yet taken, up to 11 in the skid buffer.
  localparam int OUTPUT_CAPACITY = 12;

  assign scan_out = '0;

  // RESETS
  logic rst_core_sync_n;
  logic rst_ing_sync_n;
  logic rst_axi_sync_n;

  rtx_reset_sync u_reset_sync_core (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (rst_core_sync_n)
  );

  rtx_reset_sync u_reset_sync_ing (
    .clk        (clk_ing),
    .rst_n      (rst_ing_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (rst_ing_sync_n)
  );

  rtx_reset_sync u_reset_sync_axi (
    .clk        (clk_axi),
    .rst_n      (rst_axi_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (rst_axi_sync_n)
  );

  // PORT REGISTERS
  logic        ack_valid_q;
  logic [63:24] ack_data_q;                  // the MSN is not used
  logic        link_credit_q;

  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      ack_valid_q <= 1'b0;
      ack_data_q <= '0;
      link_credit_q <= 1'b0;
    end else begin
      ack_valid_q <= ack_valid;
      ack_data_q <= ack_data[63:24];
      link_credit_q <= link_credit;
    end
  end

  // INGRESS AND FIFO
  logic        push_valid;
  logic [63:0] push_data;
  logic        write_space;
  logic        write_run;
  logic        count_request;
  logic [5:0]  count_padded;
  logic [5:0]  count_truncated;
  logic        count_acknowledge;
  logic [9:0]  fifo_count;
  logic        fifo_read;
  logic [63:0] fifo_data;
  logic        flush_pending;
  logic        flush_accept;

  rtx_ingress u_ingress (
    .clk_ing           (clk_ing),
    .rst_ing_sync_n    (rst_ing_sync_n),
    .rst_core_n        (rst_core_n),
    .scan_mode         (scan_mode),
    .frag_valid        (frag_valid),
    .frag_ready        (frag_ready),
    .frag_data         (frag_data),
    .frag_last         (frag_last),
    .push_valid        (push_valid),
    .push_data         (push_data),
    .write_space       (write_space),
    .write_run         (write_run),
    .count_request     (count_request),
    .count_padded      (count_padded),
    .count_truncated   (count_truncated),
    .count_acknowledge (count_acknowledge)
  );

  rtx_ingress_fifo u_fifo (
    .clk_ing         (clk_ing),
    .clk_core        (clk_core),
    .rst_ing_n       (rst_ing_n),
    .rst_core_n      (rst_core_n),
    .rst_ing_sync_n  (rst_ing_sync_n),
    .rst_core_sync_n (rst_core_sync_n),
    .scan_mode       (scan_mode),
    .push_valid      (push_valid),
    .push_data       (push_data),
    .write_space     (write_space),
    .write_run       (write_run),
    .fifo_count      (fifo_count),
    .fifo_read       (fifo_read),
    .fifo_data       (fifo_data),
    .flush_pending   (flush_pending),
    .flush_accept    (flush_accept)
  );

  // REGISTERS
  logic        reg_write;
  logic        reg_read;
  logic [11:0] reg_address;
  logic [31:0] reg_write_data;
  logic [31:0] qp_read_data;
  logic        qp_error;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        pace_write;                   // the base leaves the pacing bus open
  logic [5:2]  pace_address;
  logic [11:0] pace_write_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [11:0] pace_read_data;
  logic [31:0] source_ip;
  logic [7:0]  ip_ttl;
  logic [7:0]  ip_tos;
  logic [15:0] partition_key;
  logic [4:0]  ack_qpn_prefix;
  logic [15:0] timer_tick;
  logic [7:0]  timer_timeout;
  logic [2:0]  retry_limit;
  logic        any_qp_enabled;
  logic [3:0]  link_credit_count;
  logic        count_fragment_discarded;
  logic [31:0] discard_tag;
  logic [7:0]  discard_qp;
  logic        count_ack_ignored;
  logic        count_nak_ignored;
  logic        count_ack_unknown_qp;
  logic        count_syndrome_unexpected;
  logic        count_fragment_cut;

  rtx_csr #(
    .NUM_QP (NUM_QP),
    .PACING (PACING)
  ) u_csr (
    .clk_core                  (clk_core),
    .clk_axi                   (clk_axi),
    .rst_core_n                (rst_core_n),
    .rst_core_sync_n           (rst_core_sync_n),
    .rst_axi_n                 (rst_axi_n),
    .rst_axi_sync_n            (rst_axi_sync_n),
    .rst_ing_n                 (rst_ing_n),
    .scan_mode                 (scan_mode),
    .s_axi_awvalid             (s_axi_awvalid),
    .s_axi_awready             (s_axi_awready),
    .s_axi_awaddr              (s_axi_awaddr),
    .s_axi_wvalid              (s_axi_wvalid),
    .s_axi_wready              (s_axi_wready),
    .s_axi_wdata               (s_axi_wdata),
    .s_axi_wstrb               (s_axi_wstrb),
    .s_axi_bvalid              (s_axi_bvalid),
    .s_axi_bready              (s_axi_bready),
    .s_axi_bresp               (s_axi_bresp),
    .s_axi_arvalid             (s_axi_arvalid),
    .s_axi_arready             (s_axi_arready),
    .s_axi_araddr              (s_axi_araddr),
    .s_axi_rvalid              (s_axi_rvalid),
    .s_axi_rready              (s_axi_rready),
    .s_axi_rdata               (s_axi_rdata),
    .s_axi_rresp               (s_axi_rresp),
    .reg_write                 (reg_write),
    .reg_read                  (reg_read),
    .reg_address               (reg_address),
    .reg_write_data            (reg_write_data),
    .qp_read_data              (qp_read_data),
    .qp_error                  (qp_error),
    .pace_write                (pace_write),
    .pace_address              (pace_address),
    .pace_write_data           (pace_write_data),
    .pace_read_data            (pace_read_data),
    .source_ip                 (source_ip),
    .ip_ttl                    (ip_ttl),
    .ip_tos                    (ip_tos),
    .partition_key             (partition_key),
    .ack_qpn_prefix            (ack_qpn_prefix),
    .timer_tick                (timer_tick),
    .timer_timeout             (timer_timeout),
    .retry_limit               (retry_limit),
    .any_qp_enabled            (any_qp_enabled),
    .link_credit_count         (link_credit_count),
    .count_fragment_discarded  (count_fragment_discarded),
    .discard_tag               (discard_tag),
    .discard_qp                (discard_qp),
    .count_ack_ignored         (count_ack_ignored),
    .count_nak_ignored         (count_nak_ignored),
    .count_ack_unknown_qp      (count_ack_unknown_qp),
    .count_syndrome_unexpected (count_syndrome_unexpected),
    .count_fragment_cut        (count_fragment_cut),
    .count_request             (count_request),
    .count_padded              (count_padded),
    .count_truncated           (count_truncated),
    .count_acknowledge         (count_acknowledge)
  );

  // QP CONTEXT
  logic [NUM_QP-1:0]            qp_enable;
  logic [NUM_QP-1:0]            enable_set;
  logic [NUM_QP-1:0][31:0]      dest_ip;
  logic [NUM_QP-1:0][23:0]      remote_qpn;
  logic [NUM_QP-1:0][15:0]      udp_source_port;
  logic [NUM_QP-1:0][31:0]      rkey;
  logic [NUM_QP-1:0][63:0]      ring_base;
  logic [NUM_QP-1:0][28:0]      ring_size_words;
  logic [NUM_QP-1:0][23:0]      initial_psn;
  logic [NUM_QP-1:0][31:0]      qp_status;
  logic [NUM_QP-1:0][23:0]      psn_oldest;
  logic [NUM_QP-1:0][23:0]      psn_next;
  logic [NUM_QP-1:0][23:0]      psn_limit;
  logic [NUM_QP-1:0][16:0]      credit_distance;
  logic [NUM_QP-1:0]            credit_unlimited;
  logic [NUM_QP-1:0][28:0]      ring_offset_words;
  logic [NUM_QP-1:0][3:0][28:0] slot_offset_words;

  rtx_qp_context #(
    .NUM_QP (NUM_QP)
  ) u_context (
    .clk               (clk_core),
    .rst_n             (rst_core_sync_n),
    .scan_mode         (scan_mode),
    .reg_write         (reg_write),
    .reg_read          (reg_read),
    .reg_address       (reg_address),
    .reg_write_data    (reg_write_data),
    .qp_read_data      (qp_read_data),
    .qp_error          (qp_error),
    .qp_enable         (qp_enable),
    .enable_set        (enable_set),
    .any_qp_enabled    (any_qp_enabled),
    .dest_ip           (dest_ip),
    .remote_qpn        (remote_qpn),
    .udp_source_port   (udp_source_port),
    .rkey              (rkey),
    .ring_base         (ring_base),
    .ring_size_words   (ring_size_words),
    .initial_psn       (initial_psn),
    .qp_status         (qp_status),
    .psn_oldest        (psn_oldest),
    .psn_next          (psn_next),
    .psn_limit         (psn_limit),
    .credit_distance   (credit_distance),
    .credit_unlimited  (credit_unlimited),
    .ring_offset_words (ring_offset_words)
  );

  // RETRANSMIT AND SCHEDULER
  logic [NUM_QP-1:0]       replay_request;
  logic [NUM_QP-1:0]       fresh_request;
  logic [NUM_QP-1:0]       priority_request;
  logic [NUM_QP-1:0]       fresh_eligible;     // fresh request that passed the pacing test
  logic                    nak_request;
  logic [2:0]              nak_qp;
  logic [23:0]             nak_psn;
  logic [10:0]             nak_length;
  logic [NUM_QP-1:0]       qp_sendable;
  logic [NUM_QP-1:0][10:0] replay_length;
  logic                    grant_point;
  logic [NUM_QP-1:0]       round_robin_pick;
  logic                    round_robin_fresh;
  logic                    granted;
  logic [2:0]              granted_qp;
  logic [23:0]             granted_psn;
  logic                    granted_fresh;
  logic [10:0]             granted_length;
  logic                    candidate_valid;
  logic [2:0]              candidate_qp;
  logic [10:0]             candidate_length;
  logic [28:0]             candidate_next_offset;
  logic                    slot_free;
  logic                    packet_room;
  logic                    word_room;
  logic                    word_issue;

  rtx_retransmit #(
    .NUM_QP (NUM_QP)
  ) u_retransmit (
    .clk                       (clk_core),
    .rst_n                     (rst_core_sync_n),
    .scan_mode                 (scan_mode),
    .qp_enable                 (qp_enable),
    .enable_set                (enable_set),
    .initial_psn               (initial_psn),
    .ack_qpn_prefix            (ack_qpn_prefix),
    .timer_tick                (timer_tick),
    .timer_timeout             (timer_timeout),
    .retry_limit               (retry_limit),
    .ack_valid                 (ack_valid_q),
    .ack_data                  (ack_data_q),
    .grant_point               (grant_point),
    .round_robin_pick          (round_robin_pick),
    .round_robin_fresh         (round_robin_fresh),
    .fresh_qp                  (candidate_qp),
    .fresh_length              (candidate_length),
    .fresh_next_offset         (candidate_next_offset),
    .replay_request            (replay_request),
    .fresh_request             (fresh_request),
    .priority_request          (priority_request),
    .nak_request               (nak_request),
    .nak_qp                    (nak_qp),
    .nak_psn                   (nak_psn),
    .nak_length                (nak_length),
    .qp_sendable               (qp_sendable),
    .psn_oldest                (psn_oldest),
    .psn_next                  (psn_next),
    .psn_limit                 (psn_limit),
    .credit_distance           (credit_distance),
    .credit_unlimited          (credit_unlimited),
    .replay_length             (replay_length),
    .ring_offset_words         (ring_offset_words),
    .slot_offset_words         (slot_offset_words),
    .qp_status                 (qp_status),
    .count_ack_ignored         (count_ack_ignored),
    .count_nak_ignored         (count_nak_ignored),
    .count_ack_unknown_qp      (count_ack_unknown_qp),
    .count_syndrome_unexpected (count_syndrome_unexpected)
  );

  rtx_scheduler #(
    .NUM_QP       (NUM_QP),
    .LINK_BUFFERS (LINK_BUFFERS)
  ) u_scheduler (
    .clk               (clk_core),
    .rst_n             (rst_core_sync_n),
    .replay_request    (replay_request),
    .fresh_request     (fresh_eligible),
    .priority_request  (priority_request),
    .nak_request       (nak_request),
    .nak_qp            (nak_qp),
    .nak_psn           (nak_psn),
    .nak_length        (nak_length),
    .psn_next          (psn_next),
    .psn_limit         (psn_limit),
    .replay_length     (replay_length),
    .candidate_valid   (candidate_valid),
    .candidate_qp      (candidate_qp),
    .candidate_length  (candidate_length),
    .slot_free         (slot_free),
    .packet_room       (packet_room),
    .link_credit       (link_credit_q),
    .grant_point       (grant_point),
    .round_robin_pick  (round_robin_pick),
    .round_robin_fresh (round_robin_fresh),
    .granted           (granted),
    .granted_qp        (granted_qp),
    .granted_psn       (granted_psn),
    .granted_fresh     (granted_fresh),
    .granted_length    (granted_length),
    .link_credit_count (link_credit_count)
  );

  // PACER
  if (PACING) begin : g_pacer
    logic [NUM_QP-1:0] fresh_allow;

    rtx_pacer #(
      .NUM_QP (NUM_QP)
    ) u_pacer (
      .clk               (clk_core),
      .rst_n             (rst_core_sync_n),
      .config_write      (pace_write),
      .config_address    (pace_address),
      .config_write_data (pace_write_data),
      .config_read_data  (pace_read_data),
      .granted           (granted),
      .granted_qp        (granted_qp),
      .granted_length    (granted_length[10:3]),
      .fresh_allow       (fresh_allow)
    );

    assign fresh_eligible = fresh_request & fresh_allow;
  end else begin : g_no_pacer
    assign fresh_eligible = fresh_request;
    assign pace_read_data = '0;
  end

  // SEGMENTER AND REPLAY STORE
  logic        access_valid;
  logic        access_write;
  logic [2:0]  access_bank;
  logic [8:0]  access_address;
  logic [63:0] access_write_data;
  logic [63:0] read_data;
  logic        payload_valid;
  logic [63:0] payload_data;
  logic        payload_last;
  logic        payload_half;
  logic        payload_crc_word;

  rtx_segmenter #(
    .NUM_QP              (NUM_QP),
    .REPLAY_READ_LATENCY (REPLAY_READ_LATENCY)
  ) u_segmenter (
    .clk                      (clk_core),
    .rst_n                    (rst_core_sync_n),
    .fifo_count               (fifo_count),
    .fifo_read                (fifo_read),
    .fifo_data                (fifo_data),
    .flush_pending            (flush_pending),
    .flush_accept             (flush_accept),
    .qp_sendable              (qp_sendable),
    .ring_size_words          (ring_size_words),
    .ring_offset_words        (ring_offset_words),
    .candidate_valid          (candidate_valid),
    .candidate_qp             (candidate_qp),
    .candidate_length         (candidate_length),
    .candidate_next_offset    (candidate_next_offset),
    .slot_free                (slot_free),
    .granted                  (granted),
    .granted_qp               (granted_qp),
    .granted_slot             (granted_psn[1:0]),
    .granted_fresh            (granted_fresh),
    .granted_length           (granted_length),
    .word_room                (word_room),
    .word_issue               (word_issue),
    .access_valid             (access_valid),
    .access_write             (access_write),
    .access_bank              (access_bank),
    .access_address           (access_address),
    .access_write_data        (access_write_data),
    .read_data                (read_data),
    .payload_valid            (payload_valid),
    .payload_data             (payload_data),
    .payload_last             (payload_last),
    .payload_half             (payload_half),
    .payload_crc_word         (payload_crc_word),
    .count_fragment_discarded (count_fragment_discarded),
    .discard_tag              (discard_tag),
    .discard_qp               (discard_qp),
    .count_fragment_cut       (count_fragment_cut)
  );

  rtx_replay_store #(
    .NUM_QP (NUM_QP)
  ) u_replay (
    .clk_core          (clk_core),
    .rst_core_sync_n   (rst_core_sync_n),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_bank       (access_bank),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .read_data         (read_data)
  );

  // HEADER, ICRC AND OUTPUT
  logic        icrc_valid;
  logic        icrc_first;
  logic        icrc_last;
  logic        icrc_half;
  logic        icrc_crc_word;
  logic [63:0] icrc_data;
  logic        word_last;
  logic        word_four;
  logic        out_valid;
  logic [63:0] out_data;

  rtx_header_gen #(
    .NUM_QP (NUM_QP)
  ) u_header (
    .clk               (clk_core),
    .rst_n             (rst_core_sync_n),
    .granted           (granted),
    .granted_qp        (granted_qp),
    .granted_psn       (granted_psn),
    .granted_length    (granted_length),
    .dest_ip           (dest_ip),
    .remote_qpn        (remote_qpn),
    .udp_source_port   (udp_source_port),
    .rkey              (rkey),
    .ring_base         (ring_base),
    .slot_offset_words (slot_offset_words),
    .source_ip         (source_ip),
    .ip_ttl            (ip_ttl),
    .ip_tos            (ip_tos),
    .partition_key     (partition_key),
    .payload_valid     (payload_valid),
    .payload_data      (payload_data),
    .payload_last      (payload_last),
    .payload_half      (payload_half),
    .payload_crc_word  (payload_crc_word),
    .icrc_valid        (icrc_valid),
    .icrc_first        (icrc_first),
    .icrc_last         (icrc_last),
    .icrc_half         (icrc_half),
    .icrc_crc_word     (icrc_crc_word),
    .icrc_data         (icrc_data),
    .word_last         (word_last),
    .word_four         (word_four)
  );

  rtx_icrc u_icrc (
    .clk_core        (clk_core),
    .rst_core_sync_n (rst_core_sync_n),
    .in_valid        (icrc_valid),
    .in_first        (icrc_first),
    .in_last         (icrc_last),
    .in_half         (icrc_half),
    .in_crc_word     (icrc_crc_word),
    .in_data         (icrc_data),
    .out_valid       (out_valid),
    .out_data        (out_data)
  );

  rtx_tx_output #(
    .CAPACITY (OUTPUT_CAPACITY)
  ) u_output (
    .clk           (clk_core),
    .rst_n         (rst_core_sync_n),
    .scan_mode     (scan_mode),
    .in_valid      (out_valid),
    .in_data       (out_data),
    .in_last       (word_last),
    .in_four       (word_four),
    .commit_packet (granted),
    .commit_word   (word_issue),
    .packet_room   (packet_room),
    .word_room     (word_room),
    .pkt_valid     (pkt_valid),
    .pkt_ready     (pkt_ready),
    .pkt_data      (pkt_data),
    .pkt_last      (pkt_last),
    .pkt_bytes     (pkt_bytes)
  );

endmodule
