// AXI4-Lite slave, global registers and counters.
module rtx_csr #(
  parameter int NUM_QP = 8,
  parameter bit PACING = 1'b0
) (
  input  logic        clk_core,
  input  logic        clk_axi,
  input  logic        rst_core_n,
  input  logic        rst_core_sync_n,
  input  logic        rst_axi_n,
  input  logic        rst_axi_sync_n,
  input  logic        rst_ing_n,
  input  logic        scan_mode,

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

  output logic        reg_write,
  output logic        reg_read,
  output logic [11:0] reg_address,
  output logic [31:0] reg_write_data,
  input  logic [31:0] qp_read_data,
  input  logic        qp_error,

  output logic        pace_write,
  output logic [5:2]  pace_address,
  output logic [11:0] pace_write_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] pace_read_data,           // read only by rtx_final
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [31:0] source_ip,
  output logic [7:0]  ip_ttl,
  output logic [7:0]  ip_tos,
  output logic [15:0] partition_key,
  output logic [4:0]  ack_qpn_prefix,
  output logic [15:0] timer_tick,
  output logic [7:0]  timer_timeout,
  output logic [2:0]  retry_limit,
  input  logic        any_qp_enabled,
  input  logic [3:0]  link_credit_count,

  input  logic        count_fragment_discarded,
  input  logic [31:0] discard_tag,
  input  logic [7:0]  discard_qp,
  input  logic        count_ack_ignored,
  input  logic        count_nak_ignored,
  input  logic        count_ack_unknown_qp,
  input  logic        count_syndrome_unexpected,
  input  logic        count_fragment_cut,

  input  logic        count_request,
  input  logic [5:0]  count_padded,
  input  logic [5:0]  count_truncated,
  output logic        count_acknowledge
);

  localparam logic [1:0] RESPONSE_OKAY   = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

  // AXI RESETS
  // Flops that feed the core take the AXI reset on a clk_axi edge, so a write
  // reaches the core whole or not at all. The ready flops fall at once only
  // with the AXI reset, the interface's own. The core reset reaches them
  // synchronized to clk_axi and clears them on a clk_axi edge, so that the
  // fabric and the request registers, which run on through a core reset, see
  // the same handshake at every edge.
  logic axi_hold_n;
  logic core_axi_hold_n;

  rtx_reset_sync_hold u_reset_sync_axi_hold (
    .clk        (clk_axi),
    .rst_n      (rst_axi_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (axi_hold_n)
  );

  rtx_reset_sync_hold u_reset_sync_core_axi_hold (
    .clk        (clk_axi),
    .rst_n      (rst_core_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (core_axi_hold_n)
  );

  // AXI CHANNELS
  logic        write_address_full;
  logic [11:0] write_address;
  logic        write_data_full;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        read_address_full;
  logic [11:0] read_address;
  logic        write_issued;
  logic        read_issued;
  logic        write_address_full_next;
  logic        write_data_full_next;
  logic        read_address_full_next;
  logic        write_done;
  logic        read_done;

  assign write_done = s_axi_bvalid && s_axi_bready;
  assign read_done  = s_axi_rvalid && s_axi_rready;

  assign write_address_full_next = (s_axi_awvalid && s_axi_awready) || (write_address_full && !write_done);
  assign write_data_full_next    = (s_axi_wvalid && s_axi_wready) || (write_data_full && !write_done);
  assign read_address_full_next  = (s_axi_arvalid && s_axi_arready) || (read_address_full && !read_done);

  always_ff @(posedge clk_axi or negedge axi_hold_n) begin
    if (!axi_hold_n) begin
      write_address_full <= 1'b0;
      write_address      <= 12'd0;
      write_data_full    <= 1'b0;
      write_data         <= 32'd0;
      write_strobe       <= 4'd0;
      read_address_full  <= 1'b0;
      read_address       <= 12'd0;
    end else begin
      write_address_full <= write_address_full_next;
      write_data_full    <= write_data_full_next;
      read_address_full  <= read_address_full_next;
      if (s_axi_awvalid && s_axi_awready) begin
        write_address <= s_axi_awaddr;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        write_data   <= s_axi_wdata;
        write_strobe <= s_axi_wstrb;
      end
      if (s_axi_arvalid && s_axi_arready) begin
        read_address <= s_axi_araddr;
      end
    end
  end

  // Each channel takes one transfer and opens again after its response.
  always_ff @(posedge clk_axi or negedge rst_axi_sync_n) begin
    if (!rst_axi_sync_n) begin
      s_axi_awready <= 1'b0;
      s_axi_wready  <= 1'b0;
      s_axi_arready <= 1'b0;
    end else if (!core_axi_hold_n) begin
      s_axi_awready <= 1'b0;
      s_axi_wready  <= 1'b0;
      s_axi_arready <= 1'b0;
    end else begin
      s_axi_awready <= !write_address_full_next;
      s_axi_wready  <= !write_data_full_next;
      s_axi_arready <= !read_address_full_next;
    end
  end

  // CORE ACCESS
  // One access at a time crosses to clk_core by a toggle. The core runs it in
  // the next core cycle and has the response ready three cycles later, which
  // is the second clk_axi edge after the toggle. A write ready in the same
  // cycle as a read goes first.
  logic        access_toggle;
  logic        access_write;
  logic [11:0] access_address;
  logic        access_active;
  logic        access_waiting;
  logic        issue_write;
  logic        issue_read;
  logic [31:0] response_data;
  logic        response_error;

  assign issue_write = !access_active && write_address_full && write_data_full && !write_issued;
  assign issue_read  = !access_active && !issue_write && read_address_full && !read_issued;

  always_ff @(posedge clk_axi or negedge axi_hold_n) begin
    if (!axi_hold_n) begin
      access_toggle  <= 1'b0;
      access_write   <= 1'b0;
      access_address <= 12'd0;
      access_active  <= 1'b0;
      access_waiting <= 1'b0;
      write_issued   <= 1'b0;
      read_issued    <= 1'b0;
    end else begin
      if (issue_write || issue_read) begin
        access_toggle  <= !access_toggle;
        access_write   <= issue_write;
        access_address <= issue_write ? write_address : read_address;
        access_active  <= 1'b1;
        access_waiting <= 1'b1;
      end else if (access_waiting) begin
        access_waiting <= 1'b0;
      end else begin
        access_active <= 1'b0;
      end
      if (issue_write) begin
        write_issued <= 1'b1;
      end else if (write_done) begin
        write_issued <= 1'b0;
      end
      if (issue_read) begin
        read_issued <= 1'b1;
      end else if (read_done) begin
        read_issued <= 1'b0;
      end
    end
  end

  // RESPONSES
  logic response_capture;

  assign response_capture = access_active && !access_waiting;

  always_ff @(posedge clk_axi or negedge rst_axi_sync_n) begin
    if (!rst_axi_sync_n) begin
      s_axi_bvalid <= 1'b0;
      s_axi_bresp  <= RESPONSE_OKAY;
      s_axi_rvalid <= 1'b0;
      s_axi_rdata  <= 32'd0;
      s_axi_rresp  <= RESPONSE_OKAY;
    end else begin
      if (response_capture && access_write) begin
        s_axi_bvalid <= 1'b1;
        s_axi_bresp  <= response_error ? RESPONSE_SLVERR : RESPONSE_OKAY;
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end
      if (response_capture && !access_write) begin
        s_axi_rvalid <= 1'b1;
        s_axi_rdata  <= response_data;
        s_axi_rresp  <= response_error ? RESPONSE_SLVERR : RESPONSE_OKAY;
      end else if (s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

  // ACCESS DETECT
  // Follows the AXI reset rather than the core reset, so that an access is
  // never run twice across a core reset.
  logic access_seen;
  logic access_start;

  always_ff @(posedge clk_core or negedge axi_hold_n) begin
    if (!axi_hold_n) begin
      access_seen <= 1'b0;
    end else begin
      access_seen <= access_toggle;
    end
  end

  assign access_start = access_toggle != access_seen;

  // DECODE
  logic       qp_target;
  logic       strobe_error;
  logic       global_mapped;
  logic       global_writable;
  logic       global_write_error;
  logic       global_write;

  assign qp_target    = access_address[11:8] != 4'd0;
  assign strobe_error = access_write && write_strobe != 4'hF;

  always_comb begin
    global_mapped   = 1'b0;
    global_writable = 1'b0;
    case (access_address[7:0])
      8'h00, 8'h14, 8'h40, 8'h44, 8'h48, 8'h4C, 8'h50, 8'h54, 8'h58, 8'h5C, 8'h60, 8'h64: begin
        global_mapped = 1'b1;
      end
      8'h04, 8'h08, 8'h0C: begin
        global_mapped   = 1'b1;
        global_writable = !any_qp_enabled;
      end
      8'h10: begin
        global_mapped   = 1'b1;
        global_writable = 1'b1;
      end
      default: begin
      end
    endcase
  end

  assign global_write_error = strobe_error || !global_writable;
  assign global_write       = access_start && access_write && !qp_target && !global_write_error;

  // GLOBAL REGISTERS
  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      source_ip      <= 32'd0;
      ip_ttl         <= 8'h40;
      ip_tos         <= 8'h00;
      partition_key  <= 16'hFFFF;
      ack_qpn_prefix <= 5'd0;
      timer_tick     <= 16'hFFFF;
      timer_timeout  <= 8'h10;
      retry_limit    <= 3'd7;
    end else if (global_write) begin
      case (access_address[7:0])
        8'h04: begin
          source_ip <= write_data;
        end
        8'h08: begin
          ip_ttl        <= write_data[7:0];
          ip_tos        <= write_data[15:8];
          partition_key <= write_data[31:16];
        end
        8'h0C: begin
          ack_qpn_prefix <= write_data[7:3];
        end
        default: begin
          timer_tick    <= write_data[15:0];
          timer_timeout <= write_data[23:16];
          retry_limit   <= write_data[26:24];
        end
      endcase
    end
  end

  // COUNTERS
  logic [15:0] fragments_discarded;
  logic [31:0] last_discard_tag;
  logic [7:0]  last_discard_qp;
  logic [15:0] acks_ignored;
  logic [15:0] naks_ignored;
  logic [15:0] acks_unknown_qp;
  logic [15:0] syndromes_unexpected;
  logic [15:0] ingress_padded;
  logic [15:0] ingress_truncated;
  logic [15:0] fragments_cut;
  logic        count_request_core;
  logic        ingress_add;

  assign ingress_add = count_request_core && !count_acknowledge;

  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      fragments_discarded  <= 16'd0;
      last_discard_tag     <= 32'd0;
      last_discard_qp      <= 8'd0;
      acks_ignored         <= 16'd0;
      naks_ignored         <= 16'd0;
      acks_unknown_qp      <= 16'd0;
      syndromes_unexpected <= 16'd0;
      ingress_padded       <= 16'd0;
      ingress_truncated    <= 16'd0;
      fragments_cut        <= 16'd0;
    end else begin
      if (count_fragment_discarded) begin
        fragments_discarded <= fragments_discarded + 16'd1;
        last_discard_tag    <= discard_tag;
        last_discard_qp     <= discard_qp;
      end
      acks_ignored         <= acks_ignored + {15'd0, count_ack_ignored};
      naks_ignored         <= naks_ignored + {15'd0, count_nak_ignored};
      acks_unknown_qp      <= acks_unknown_qp + {15'd0, count_ack_unknown_qp};
      syndromes_unexpected <= syndromes_unexpected + {15'd0, count_syndrome_unexpected};
      fragments_cut        <= fragments_cut + {15'd0, count_fragment_cut};
      if (ingress_add) begin
        ingress_padded    <= ingress_padded + {10'd0, count_padded};
        ingress_truncated <= ingress_truncated + {10'd0, count_truncated};
      end
    end
  end

  // INGRESS COUNT HANDSHAKE
  // Reset with the ingress, not the core: a transfer open across a core reset
  // finishes while the counters are still held clear.
  logic ing_hold_n;

  rtx_reset_sync_hold u_reset_sync_ing_core_hold (
    .clk        (clk_core),
    .rst_n      (rst_ing_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (ing_hold_n)
  );

  rtx_sync #(.WIDTH(1)) u_sync_count_request (
    .clk   (clk_core),
    .rst_n (ing_hold_n),
    .d     (count_request),
    .q     (count_request_core)
  );

  always_ff @(posedge clk_core or negedge ing_hold_n) begin
    if (!ing_hold_n) begin
      count_acknowledge <= 1'b0;
    end else begin
      count_acknowledge <= count_request_core;
    end
  end

  // READ MUX
  logic [31:0] global_read_data;

  always_comb begin
    case (access_address[7:0])
      8'h00:   global_read_data = {16'h5254, 8'h01, 8'(NUM_QP)};
      8'h04:   global_read_data = source_ip;
      8'h08:   global_read_data = {partition_key, ip_tos, ip_ttl};
      8'h0C:   global_read_data = {24'd0, ack_qpn_prefix, 3'd0};
      8'h10:   global_read_data = {5'd0, retry_limit, timer_timeout, timer_tick};
      8'h14:   global_read_data = {28'd0, link_credit_count};
      8'h40:   global_read_data = {16'd0, fragments_discarded};
      8'h44:   global_read_data = last_discard_tag;
      8'h48:   global_read_data = {24'd0, last_discard_qp};
      8'h4C:   global_read_data = {16'd0, acks_ignored};
      8'h50:   global_read_data = {16'd0, naks_ignored};
      8'h54:   global_read_data = {16'd0, acks_unknown_qp};
      8'h58:   global_read_data = {16'd0, syndromes_unexpected};
      8'h5C:   global_read_data = {16'd0, ingress_padded};
      8'h60:   global_read_data = {16'd0, ingress_truncated};
      8'h64:   global_read_data = {16'd0, fragments_cut};
      default: global_read_data = 32'd0;
    endcase
  end

  // PACING REGISTERS
  // Only rtx_final maps them. They are writable at any time, and their writes bypass the global
  // registers, whose case would take any other offset as TIMER. The base takes the global
  // decode as it is, so that it elaborates to the same cells as before.
  logic        mapped;
  logic        write_error;
  logic [31:0] read_data;

  if (PACING) begin : g_pace_decode
    logic pace_mapped;

    assign pace_mapped = (access_address[7:6] == 2'b10) && (32'(access_address[5:3]) < NUM_QP)
                       && (access_address[1:0] == 2'd0);
    assign pace_write  = access_start && access_write && !qp_target && !strobe_error && pace_mapped;
    assign mapped      = global_mapped || pace_mapped;
    assign write_error = pace_mapped ? strobe_error : global_write_error;
    assign read_data   = pace_mapped ? {20'd0, pace_read_data} : global_read_data;
  end else begin : g_no_pace_decode
    assign pace_write  = 1'b0;
    assign mapped      = global_mapped;
    assign write_error = global_write_error;
    assign read_data   = global_read_data;
  end

  assign pace_address    = access_address[5:2];
  assign pace_write_data = write_data[11:0];

  // QP REGISTER BUS AND RESPONSE
  // rtx_qp_context answers in the cycle after the request.
  logic qp_waiting;
  logic qp_reading;

  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      reg_write      <= 1'b0;
      reg_read       <= 1'b0;
      reg_address    <= 12'd0;
      reg_write_data <= 32'd0;
      qp_waiting     <= 1'b0;
      qp_reading     <= 1'b0;
      response_data  <= 32'd0;
      response_error <= 1'b0;
    end else begin
      reg_write  <= access_start && access_write && qp_target && !strobe_error;
      reg_read   <= access_start && !access_write && qp_target;
      qp_waiting <= reg_write || reg_read;
      qp_reading <= reg_read;
      if (access_start) begin
        reg_address    <= access_address;
        reg_write_data <= write_data;
      end
      if (access_start && qp_target) begin
        response_data  <= 32'd0;
        response_error <= strobe_error;
      end else if (access_start) begin
        response_data  <= access_write || !mapped ? 32'd0 : read_data;
        response_error <= access_write ? write_error : !mapped;
      end else if (qp_waiting) begin
        response_data  <= qp_reading && !qp_error ? qp_read_data : 32'd0;
        response_error <= qp_error;
      end
    end
  end

endmodule
