// Fragment ingress: port registers, descriptor check and the pipeline into the FIFO.
module rtx_ingress (
  input  logic        clk_ing,
  input  logic        rst_ing_sync_n,
  input  logic        rst_core_n,
  input  logic        scan_mode,

  input  logic        frag_valid,
  output logic        frag_ready,
  input  logic [63:0] frag_data,
  input  logic        frag_last,

  output logic        push_valid,
  output logic [63:0] push_data,
  input  logic        write_space,
  input  logic        write_run,

  output logic        count_request,
  output logic [5:0]  count_padded,
  output logic [5:0]  count_truncated,
  input  logic        count_acknowledge
);

  // READY RESET
  // frag_ready falls at once only with the ingress reset, the port's own. The
  // core reset reaches it synchronized to clk_ing and clears it on a clk_ing
  // edge, so that the aggregator and the port registers, which run on through
  // a core reset, see the same handshake at every edge. The write side holds
  // it low afterwards until the flush is done.
  logic core_hold_ing_n;

  rtx_reset_sync_hold u_reset_sync_core_ing_hold (
    .clk        (clk_ing),
    .rst_n      (rst_core_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (core_hold_ing_n)
  );

  // PORT REGISTERS
  logic        accept;
  logic        port_valid;
  logic [63:0] port_data;
  logic        port_last;
  logic        consume;

  assign accept = frag_valid && frag_ready;

  always_ff @(posedge clk_ing or negedge rst_ing_sync_n) begin
    if (!rst_ing_sync_n) begin
      port_valid <= 1'b0;
      port_data  <= 64'd0;
      port_last  <= 1'b0;
    end else begin
      if (accept) begin
        port_data <= frag_data;
        port_last <= frag_last;
      end
      port_valid <= accept || (port_valid && !consume);
    end
  end

  // DESCRIPTOR CHECK
  // write_space keeps room for eight words. That covers all that the flag seen
  // here does not count yet: words pushed meanwhile, the pipeline down to the
  // FIFO and the word accepted next. Pad words wait for the flag as well.
  typedef enum logic [1:0] {
    CHECK_DESCRIPTOR,
    CHECK_PAYLOAD,
    CHECK_DISCARD,
    CHECK_PAD
  } check_state_t;

  check_state_t check_state;
  check_state_t check_state_next;
  logic [13:0]  remaining;          // payload words still owed
  logic [13:0]  remaining_next;
  logic [13:0]  descriptor_words;
  logic         dropping;           // after a core flush, up to the next frag_last
  logic         dropping_next;
  logic         space_ing;
  logic         run_ing;
  logic         emit;
  logic [63:0]  emit_data;
  logic         padded_event;
  logic         truncated_event;

  // Length bits [17:16] are ignored, so the length is a multiple of four bytes.
  assign descriptor_words = {1'b0, port_data[31:19]} + {13'd0, port_data[18]};
  assign consume = port_valid && (check_state != CHECK_PAD || !run_ing);

  always_comb begin
    check_state_next = check_state;
    remaining_next   = remaining;
    dropping_next    = dropping;
    emit             = 1'b0;
    emit_data        = port_data;
    padded_event     = 1'b0;
    truncated_event  = 1'b0;
    // A flush empties the FIFO under a fragment that is still arriving, so the
    // rest of that fragment is dropped. A word in the port register is consumed
    // here and starts or continues a fragment unless it is the last one.
    if (!run_ing) begin
      check_state_next = CHECK_DESCRIPTOR;
      remaining_next   = 14'd0;
      if (port_valid) begin
        dropping_next = !port_last;
      end else begin
        dropping_next = dropping || check_state == CHECK_PAYLOAD || check_state == CHECK_DISCARD;
      end
    end else if (check_state == CHECK_PAD) begin
      if (space_ing) begin
        emit           = 1'b1;
        emit_data      = 64'd0;
        remaining_next = remaining - 14'd1;
        if (remaining == 14'd1) begin
          check_state_next = CHECK_DESCRIPTOR;
        end
      end
    end else if (port_valid) begin
      if (dropping) begin
        if (port_last) begin
          dropping_next = 1'b0;
        end
      end else begin
        case (check_state)
          CHECK_DESCRIPTOR: begin
            if (descriptor_words == 14'd0) begin
              truncated_event = 1'b1;
              if (!port_last) begin
                check_state_next = CHECK_DISCARD;
              end
            end else begin
              emit           = 1'b1;
              remaining_next = descriptor_words;
              if (port_last) begin
                padded_event     = 1'b1;
                check_state_next = CHECK_PAD;
              end else begin
                check_state_next = CHECK_PAYLOAD;
              end
            end
          end
          CHECK_PAYLOAD: begin
            emit           = 1'b1;
            remaining_next = remaining - 14'd1;
            if (remaining == 14'd1) begin
              if (port_last) begin
                check_state_next = CHECK_DESCRIPTOR;
              end else begin
                truncated_event  = 1'b1;
                check_state_next = CHECK_DISCARD;
              end
            end else if (port_last) begin
              padded_event     = 1'b1;
              check_state_next = CHECK_PAD;
            end
          end
          default: begin
            if (port_last) begin
              check_state_next = CHECK_DESCRIPTOR;
            end
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk_ing or negedge rst_ing_sync_n) begin
    if (!rst_ing_sync_n) begin
      check_state  <= CHECK_DESCRIPTOR;
      remaining    <= 14'd0;
      dropping     <= 1'b0;
      space_ing    <= 1'b0;
      run_ing      <= 1'b0;
    end else begin
      check_state  <= check_state_next;
      remaining    <= remaining_next;
      dropping     <= dropping_next;
      space_ing    <= write_space;
      run_ing      <= write_run;
    end
  end

  always_ff @(posedge clk_ing or negedge rst_ing_sync_n) begin
    if (!rst_ing_sync_n) begin
      frag_ready <= 1'b0;
    end else if (!core_hold_ing_n) begin
      frag_ready <= 1'b0;
    end else begin
      frag_ready <= run_ing && space_ing && check_state_next != CHECK_PAD;
    end
  end

  // PIPELINE TO THE FIFO
  // One stage after the check and one down the spine; the FIFO registers the
  // word again beside its macros.
  logic        checked_valid;
  logic [63:0] checked_data;

  always_ff @(posedge clk_ing or negedge rst_ing_sync_n) begin
    if (!rst_ing_sync_n) begin
      checked_valid <= 1'b0;
      checked_data  <= 64'd0;
      push_valid    <= 1'b0;
      push_data     <= 64'd0;
    end else begin
      checked_valid <= emit;
      checked_data  <= emit_data;
      push_valid    <= checked_valid;
      push_data     <= checked_data;
    end
  end

  // ERROR COUNTS
  // Four-phase handshake into rtx_csr. The held counts change only while no
  // transfer is open, so clk_core samples them stable. They keep their value
  // through an ingress reset for the same reason and have no reset. A round
  // trip takes about ten clk_ing cycles and a fragment at least one, so the
  // six-bit pending counts never wrap.
  logic       count_acknowledge_ing;
  logic [5:0] pending_padded;
  logic [5:0] pending_truncated;
  logic       count_start;

  rtx_sync #(.WIDTH(1)) u_sync_count_acknowledge (
    .clk   (clk_ing),
    .rst_n (rst_ing_sync_n),
    .d     (count_acknowledge),
    .q     (count_acknowledge_ing)
  );

  assign count_start = !count_request && !count_acknowledge_ing
                    && (pending_padded != 6'd0 || pending_truncated != 6'd0);

  always_ff @(posedge clk_ing or negedge rst_ing_sync_n) begin
    if (!rst_ing_sync_n) begin
      pending_padded    <= 6'd0;
      pending_truncated <= 6'd0;
      count_request     <= 1'b0;
    end else begin
      if (count_start) begin
        pending_padded    <= {5'd0, padded_event};
        pending_truncated <= {5'd0, truncated_event};
        count_request     <= 1'b1;
      end else begin
        pending_padded    <= pending_padded + {5'd0, padded_event};
        pending_truncated <= pending_truncated + {5'd0, truncated_event};
        if (count_acknowledge_ing) begin
          count_request <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk_ing) begin
    if (count_start) begin
      count_padded    <= pending_padded;
      count_truncated <= pending_truncated;
    end
  end

endmodule
