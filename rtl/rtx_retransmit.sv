// Per-QP go-back-N state, timers and the one-cycle rewind.
module rtx_retransmit #(
  parameter int NUM_QP = 8
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_mode,

  // CONFIGURATION
  input  logic [NUM_QP-1:0]            qp_enable,
  input  logic [NUM_QP-1:0]            enable_set,
  input  logic [NUM_QP-1:0][23:0]      initial_psn,
  input  logic [4:0]                   ack_qpn_prefix,
  input  logic [15:0]                  timer_tick,
  input  logic [7:0]                   timer_timeout,
  input  logic [2:0]                   retry_limit,

  // REGISTERED ACK PORT
  input  logic                         ack_valid,
  input  logic [63:24]                 ack_data,           // MSN dropped

  // GRANT DECISION
  input  logic                         grant_point,        // a grant may be made this cycle
  input  logic [NUM_QP-1:0]            round_robin_pick,   // one-hot, taken unless the NAK is granted
  input  logic                         round_robin_fresh,
  input  logic [2:0]                   fresh_qp,
  input  logic [10:0]                  fresh_length,
  input  logic [28:0]                  fresh_next_offset,

  // ELIGIBILITY
  output logic [NUM_QP-1:0]            replay_request,
  output logic [NUM_QP-1:0]            fresh_request,
  output logic [NUM_QP-1:0]            priority_request,
  output logic                         nak_request,
  output logic [2:0]                   nak_qp,
  output logic [23:0]                  nak_psn,
  output logic [10:0]                  nak_length,

  // STATE
  output logic [NUM_QP-1:0]            qp_sendable,        // enabled and not stopped
  output logic [NUM_QP-1:0][23:0]      psn_oldest,
  output logic [NUM_QP-1:0][23:0]      psn_next,
  output logic [NUM_QP-1:0][23:0]      psn_limit,
  output logic [NUM_QP-1:0][16:0]      credit_distance,    // C - L, two's complement
  output logic [NUM_QP-1:0]            credit_unlimited,
  output logic [NUM_QP-1:0][10:0]      replay_length,      // payload bytes of PSN next
  output logic [NUM_QP-1:0][28:0]      ring_offset_words,
  output logic [NUM_QP-1:0][3:0][28:0] slot_offset_words,
  output logic [NUM_QP-1:0][31:0]      qp_status,

  // COUNTER EVENTS
  output logic                         count_ack_ignored,
  output logic                         count_nak_ignored,
  output logic                         count_ack_unknown_qp,
  output logic                         count_syndrome_unexpected
);

  // STATE REGISTERS
  logic [NUM_QP-1:0][23:0]     oldest;
  logic [NUM_QP-1:0][23:0]     next;
  logic [NUM_QP-1:0][23:0]     limit;
  logic [NUM_QP-1:0][16:0]     distance;
  logic [NUM_QP-1:0]           unlimited;
  logic [NUM_QP-1:0][2:0]      retries;
  logic [NUM_QP-1:0]           stopped;
  logic [NUM_QP-1:0]           exhausted;
  logic [NUM_QP-1:0]           fatal;
  logic [NUM_QP-1:0][4:0]      fatal_code;
  logic [NUM_QP-1:0]           priority_flag;
  logic [NUM_QP-1:0][7:0]      timer_count;
  logic [NUM_QP-1:0][28:0]     ring_offset;
  logic [NUM_QP-1:0][3:0][28:0] slot_offset;
  logic [NUM_QP-1:0][3:0][8:0] slot_length;               // payload bytes / 4

  // WINDOW POSITIONS
  // O <= N <= L and L - O <= 4 hold at every edge, so positions within the window
  // are exact in three bits.
  logic [NUM_QP-1:0][2:0]      window;
  logic [NUM_QP-1:0][2:0]      owed;
  logic [NUM_QP-1:0]           credit_ok;

  for (genvar q = 0; q < NUM_QP; q++) begin : g_view
    assign window[q] = limit[q][2:0] - oldest[q][2:0];
    assign owed[q] = limit[q][2:0] - next[q][2:0];
    assign credit_ok[q] = unlimited[q] | (window[q] == 3'd0) | (!distance[q][16] & (distance[q] != 17'd0));
    assign qp_sendable[q] = qp_enable[q] & !stopped[q];
    assign replay_request[q] = qp_sendable[q] & (owed[q] != 3'd0);
    assign fresh_request[q] = qp_sendable[q] & (owed[q] == 3'd0) & !window[q][2] & credit_ok[q];
    assign priority_request[q] = priority_flag[q] & replay_request[q];
    assign replay_length[q] = {slot_length[q][next[q][1:0]], 2'b00};
    assign qp_status[q] = {9'd0, window[q], 1'b0, retries[q], 3'd0, fatal_code[q],
                           5'd0, fatal[q], exhausted[q], stopped[q]};
  end

`ifdef VERILATOR
  // Simulation checks only. They start once the reset has been seen, since
  // the state before it is arbitrary.
  logic check_window = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      check_window <= 1'b1;
    end
    for (int q = 0; q < NUM_QP; q++) begin
      if (check_window & rst_n) begin
        assert ((window[q] <= 3'd4) & (owed[q] <= window[q]));
      end
    end
  end
`endif

  assign psn_oldest = oldest;
  assign psn_next = next;
  assign psn_limit = limit;
  assign credit_distance = distance;
  assign credit_unlimited = unlimited;
  assign ring_offset_words = ring_offset;
  assign slot_offset_words = slot_offset;

  // ACK WORD DECODE
  logic [7:0]  ack_qpn;
  logic [23:0] ack_psn;
  logic [1:0]  ack_kind;
  logic [4:0]  ack_code;
  logic [2:0]  ack_index;
  logic        ack_known;
  logic        is_ack;
  logic        is_nak_sequence;
  logic        is_nak_fatal;
  logic        is_unexpected;

  assign ack_qpn = ack_data[63:56];
  assign ack_psn = ack_data[55:32];
  assign ack_kind = ack_data[30:29];
  assign ack_code = ack_data[28:24];
  assign ack_index = ack_qpn[2:0];
  assign ack_known = ack_valid & (ack_qpn[7:3] == ack_qpn_prefix) & (32'(ack_index) < NUM_QP);
  assign is_ack = ack_kind == 2'b00;
  assign is_nak_sequence = (ack_kind == 2'b11) & (ack_code == 5'd0);
  assign is_nak_fatal = (ack_kind == 2'b11) & (ack_code != 5'd0) & (ack_code <= 5'd4);
  assign is_unexpected = !is_ack & !is_nak_sequence & !is_nak_fatal;

  // REWIND WINDOW TEST
  // Every QP compares the PSN with its own O in parallel and the QPN selects the
  // one-bit results, which keeps the 24-bit state mux off the rewind path. The
  // PSN lies within 7 above O exactly when its upper 21 bits equal O's, or equal
  // O's plus one with a borrow from the low 3 bits. The plus-one test has no
  // carry chain: the bits that differ must be a run from bit 0, and within the
  // run O holds ones below its top bit and a zero at it, or the run wraps past
  // bit 20.
  logic [NUM_QP-1:0] qp_in_ack_range;
  logic [NUM_QP-1:0] qp_in_nak_range;
  logic [NUM_QP-1:0] qp_at_limit;
  logic              in_ack_range;
  logic              in_nak_range;
  logic              at_limit;
  logic              sel_sendable;
  logic              rewind_allowed;
  logic              ack_taken;
  logic              nak_taken;
  logic              fatal_taken;
  logic [23:0]       psn_plus_one;

  assign psn_plus_one = ack_psn + 24'd1;

  for (genvar q = 0; q < NUM_QP; q++) begin : g_range
    logic [20:0] differ;
    logic [19:0] differ_above;
    logic [20:0] run_ok;
    logic        high_equal;
    logic        high_plus_one;
    logic        low_borrow;
    logic        psn_near;
    logic [2:0]  psn_offset;

    assign differ = ack_psn[23:3] ^ oldest[q][23:3];
    assign differ_above = differ[20:1];

    for (genvar bit_index = 0; bit_index < 21; bit_index++) begin : g_bit
      if (bit_index == 0) begin : g_first
        assign run_ok[bit_index] = differ[0] & (oldest[q][3] == differ_above[0]);
      end else if (bit_index == 20) begin : g_top
        assign run_ok[bit_index] = !differ[bit_index] | differ[bit_index-1];
      end else begin : g_next
        assign run_ok[bit_index] = !differ[bit_index]
                                 | (differ[bit_index-1] & (oldest[q][3+bit_index] == differ_above[bit_index]));
      end
    end

    assign high_equal = differ == 21'd0;
    assign high_plus_one = &run_ok;
    assign low_borrow = ack_psn[2:0] < oldest[q][2:0];
    assign psn_near = low_borrow ? high_plus_one : high_equal;
    assign psn_offset = ack_psn[2:0] - oldest[q][2:0];
    assign qp_in_ack_range[q] = psn_near & (psn_offset < window[q]);
    assign qp_in_nak_range[q] = psn_near & (psn_offset <= window[q]);
    assign qp_at_limit[q] = psn_offset == window[q];
  end

  always_comb begin
    in_ack_range = 1'b0;
    in_nak_range = 1'b0;
    at_limit = 1'b0;
    sel_sendable = 1'b0;
    rewind_allowed = 1'b0;
    for (int q = 0; q < NUM_QP; q++) begin
      if (ack_index == 3'(q)) begin
        in_ack_range = qp_in_ack_range[q];
        in_nak_range = qp_in_nak_range[q];
        at_limit = qp_at_limit[q];
        sel_sendable = qp_sendable[q] & !enable_set[q];
        rewind_allowed = retries[q] != retry_limit;
      end
    end
  end

  assign ack_taken = ack_known & sel_sendable & is_ack & in_ack_range;
  assign nak_taken = ack_known & sel_sendable & is_nak_sequence & in_nak_range;
  assign fatal_taken = ack_known & sel_sendable & is_nak_fatal & in_ack_range;

  // A same-cycle NAK is granted only when no other QP waits on its priority flag, since flagged
  // QPs go first at a packet boundary.
  logic nak_rewind;
  logic other_flagged;

  always_comb begin
    other_flagged = 1'b0;
    for (int q = 0; q < NUM_QP; q++) begin
      if (priority_request[q] & (ack_index != 3'(q))) begin
        other_flagged = 1'b1;
      end
    end
  end

  assign nak_rewind = nak_taken & rewind_allowed & !at_limit;
  assign nak_request = nak_rewind & !other_flagged;
  assign nak_qp = ack_index;
  assign nak_psn = ack_psn;

  always_comb begin
    nak_length = '0;
    for (int q = 0; q < NUM_QP; q++) begin
      if (ack_index == 3'(q)) begin
        nak_length = {slot_length[q][ack_psn[1:0]], 2'b00};
      end
    end
  end

  // COUNTER EVENTS
  assign count_ack_unknown_qp = ack_valid & !ack_known;
  assign count_syndrome_unexpected = ack_known & is_unexpected;
  assign count_ack_ignored = ack_known & is_ack & !ack_taken;
  assign count_nak_ignored = ack_known & ((is_nak_sequence & !nak_taken) | (is_nak_fatal & !fatal_taken));

  // CREDIT CODE
  logic [15:0] credit_value;

  always_comb begin
    case (ack_code)
      5'd0:    credit_value = 16'd0;
      5'd1:    credit_value = 16'd1;
      5'd2:    credit_value = 16'd2;
      5'd3:    credit_value = 16'd3;
      5'd4:    credit_value = 16'd4;
      5'd5:    credit_value = 16'd6;
      5'd6:    credit_value = 16'd8;
      5'd7:    credit_value = 16'd12;
      5'd8:    credit_value = 16'd16;
      5'd9:    credit_value = 16'd24;
      5'd10:   credit_value = 16'd32;
      5'd11:   credit_value = 16'd48;
      5'd12:   credit_value = 16'd64;
      5'd13:   credit_value = 16'd96;
      5'd14:   credit_value = 16'd128;
      5'd15:   credit_value = 16'd192;
      5'd16:   credit_value = 16'd256;
      5'd17:   credit_value = 16'd384;
      5'd18:   credit_value = 16'd512;
      5'd19:   credit_value = 16'd768;
      5'd20:   credit_value = 16'd1024;
      5'd21:   credit_value = 16'd1536;
      5'd22:   credit_value = 16'd2048;
      5'd23:   credit_value = 16'd3072;
      5'd24:   credit_value = 16'd4096;
      5'd25:   credit_value = 16'd6144;
      5'd26:   credit_value = 16'd8192;
      5'd27:   credit_value = 16'd12288;
      5'd28:   credit_value = 16'd16384;
      5'd29:   credit_value = 16'd24576;
      5'd30:   credit_value = 16'd32768;
      default: credit_value = 16'd0;
    endcase
  end

  // CREDIT LESS THE PSNS STILL OUTSTANDING
  // C - L after an ACK is the credit less the 0 to 4 PSNs between a + 1 and L.
  logic [4:0][16:0] credit_less;

  for (genvar behind = 0; behind <= 4; behind++) begin : g_credit
    assign credit_less[behind] = {1'b0, credit_value} - 17'(behind);
  end

  // TIMER PRESCALER
  logic [15:0] prescaler;
  logic        tick;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prescaler <= '0;
      tick <= 1'b0;
    end else begin
      tick <= prescaler >= timer_tick;
      if (prescaler >= timer_tick) begin
        prescaler <= '0;
      end else begin
        prescaler <= prescaler + 16'd1;
      end
    end
  end

  // FRESH LIMIT
  // Fresh data goes only to the head fragment's QP, so one incrementer serves.
  logic [23:0] fresh_limit_plus_one;

  logic [16:0] fresh_distance_minus_one;

  assign fresh_limit_plus_one = limit[fresh_qp] + 24'd1;
  assign fresh_distance_minus_one = distance[fresh_qp] - 17'd1;

  // PER-QP UPDATE
  for (genvar q = 0; q < NUM_QP; q++) begin : g_qp
    logic        ack_word;
    logic        ack_here;
    logic        nak_here;
    logic        fatal_here;
    logic        priority_here;
    logic        round_robin_here;
    logic        grant_here;
    logic        fresh_here;
    logic        fresh_offered;
    logic        running;
    logic        expire;
    logic        timeout_here;
    logic        rewind_here;
    logic        exhaust;
    logic [23:0] limit_after;
    logic [23:0] next_update;
    logic [16:0] distance_update;
    logic        state_enable;
    logic        timer_enable;
    logic        slot_enable;
    logic        state_clk;
    logic        timer_clk;
    logic        slot_clk;

    assign ack_word = ack_known & (ack_index == 3'(q));
    assign ack_here = ack_taken & (ack_index == 3'(q));
    assign nak_here = nak_taken & (ack_index == 3'(q));
    assign fatal_here = fatal_taken & (ack_index == 3'(q));
    // the registered NAK arrives last, so it only gates the early grant terms
    assign priority_here = grant_point & nak_request & (ack_index == 3'(q));
    assign round_robin_here = grant_point & !nak_request & round_robin_pick[q];
    assign grant_here = priority_here | round_robin_here;
    assign fresh_here = round_robin_here & round_robin_fresh;
    assign fresh_offered = grant_point & round_robin_pick[q] & round_robin_fresh;

    // timer expiry; an ACK or NAK of the same cycle wins
    assign running = qp_sendable[q] & (window[q] != 3'd0);
    assign expire = tick & running & (timer_timeout != 8'd0) & ({1'b0, timer_count[q]} + 9'd1 >= {1'b0, timer_timeout});
    assign timeout_here = expire & !ack_here & !nak_here & !fatal_here;
    assign rewind_here = nak_here | timeout_here;
    assign exhaust = rewind_here & (retries[q] == retry_limit);

    // next for each kind of grant, merged with an ACK ahead of the late grant select
    logic [2:0]  acked_position;
    logic [23:0] next_plus_one;
    logic [23:0] merged_idle;
    logic [23:0] merged_replay;
    logic [23:0] merged_fresh;
    logic [2:0]  behind_idle;
    logic [2:0]  behind_fresh;

    assign acked_position = psn_plus_one[2:0] - oldest[q][2:0];
    assign next_plus_one = next[q] + 24'd1;
    assign merged_idle = (ack_here & ((next[q][2:0] - oldest[q][2:0]) < acked_position)) ? psn_plus_one : next[q];
    assign merged_replay = (ack_here & ((next_plus_one[2:0] - oldest[q][2:0]) < acked_position)) ? psn_plus_one : next_plus_one;
    assign merged_fresh = (ack_here & ((fresh_limit_plus_one[2:0] - oldest[q][2:0]) < acked_position)) ? psn_plus_one : fresh_limit_plus_one;
    assign limit_after = fresh_here ? fresh_limit_plus_one : limit[q];
    assign behind_idle = limit[q][2:0] - psn_plus_one[2:0];
    assign behind_fresh = behind_idle + 3'd1;

    // A NAK grant excludes every other grant, so the late nak_request makes the
    // last choice between the two outcomes.
    logic [23:0] next_without_request;
    logic [23:0] next_with_request;
    logic        round_robin_offered;

    assign round_robin_offered = grant_point & round_robin_pick[q];

    always_comb begin
      if (nak_here & !exhaust) begin
        next_without_request = ack_psn;
      end else if (timeout_here & !exhaust) begin
        next_without_request = oldest[q];
      end else if (round_robin_offered & round_robin_fresh) begin
        next_without_request = merged_fresh;
      end else if (round_robin_offered) begin
        next_without_request = merged_replay;
      end else begin
        next_without_request = merged_idle;
      end
    end

    always_comb begin
      if (ack_index == 3'(q)) begin
        next_with_request = grant_point ? psn_plus_one : ack_psn;
      end else if (timeout_here & !exhaust) begin
        next_with_request = oldest[q];
      end else begin
        next_with_request = next[q];
      end
    end

    assign next_update = nak_request ? next_with_request : next_without_request;

    always_comb begin
      if (ack_here) begin
        distance_update = fresh_here ? credit_less[behind_fresh] : credit_less[behind_idle];
      end else if (fresh_here) begin
        distance_update = fresh_distance_minus_one;
      end else begin
        distance_update = distance[q];
      end
    end

    // GATED STATE
    assign state_enable = enable_set[q] | ack_word | grant_point | tick;
    assign timer_enable = enable_set[q] | ack_word | tick;
    assign slot_enable = enable_set[q] | (grant_point & (fresh_qp == 3'(q)));

    rtx_clock_gate u_gate_state (
      .clk         (clk),
      .enable      (state_enable),
      .test_enable (scan_mode),
      .gated_clk   (state_clk)
    );

    rtx_clock_gate u_gate_timer (
      .clk         (clk),
      .enable      (timer_enable),
      .test_enable (scan_mode),
      .gated_clk   (timer_clk)
    );

    rtx_clock_gate u_gate_slot (
      .clk         (clk),
      .enable      (slot_enable),
      .test_enable (scan_mode),
      .gated_clk   (slot_clk)
    );

    // REGISTERS OF THIS QP
    logic [23:0]      qp_oldest;
    logic [23:0]      qp_next;
    logic [23:0]      qp_limit;
    logic [16:0]      qp_distance;
    logic             qp_unlimited;
    logic [2:0]       qp_retries;
    logic             qp_stopped;
    logic             qp_exhausted;
    logic [4:0]       qp_fatal_code;
    logic             qp_fatal;
    logic             qp_priority_flag;
    logic [7:0]       qp_timer_count;
    logic [28:0]      qp_ring_offset;
    logic [3:0][28:0] qp_slot_offset;
    logic [3:0][8:0]  qp_slot_length;

    assign oldest[q] = qp_oldest;
    assign next[q] = qp_next;
    assign limit[q] = qp_limit;
    assign distance[q] = qp_distance;
    assign unlimited[q] = qp_unlimited;
    assign retries[q] = qp_retries;
    assign stopped[q] = qp_stopped;
    assign exhausted[q] = qp_exhausted;
    assign fatal_code[q] = qp_fatal_code;
    assign fatal[q] = qp_fatal;
    assign priority_flag[q] = qp_priority_flag;
    assign timer_count[q] = qp_timer_count;
    assign ring_offset[q] = qp_ring_offset;
    assign slot_offset[q] = qp_slot_offset;
    assign slot_length[q] = qp_slot_length;

    always_ff @(posedge state_clk or negedge rst_n) begin
      if (!rst_n) begin
        qp_oldest <= '0;
        qp_next <= '0;
        qp_limit <= '0;
        qp_distance <= '0;
        qp_unlimited <= 1'b0;
        qp_retries <= '0;
        qp_stopped <= 1'b0;
        qp_exhausted <= 1'b0;
        qp_fatal <= 1'b0;
        qp_fatal_code <= '0;
        qp_priority_flag <= 1'b0;
      end else if (enable_set[q]) begin
        qp_oldest <= initial_psn[q];
        qp_next <= initial_psn[q];
        qp_limit <= initial_psn[q];
        qp_distance <= '0;
        qp_unlimited <= 1'b0;
        qp_retries <= '0;
        qp_stopped <= 1'b0;
        qp_exhausted <= 1'b0;
        qp_fatal <= 1'b0;
        qp_fatal_code <= '0;
        qp_priority_flag <= 1'b0;
      end else begin
        qp_next <= next_update;
        qp_limit <= limit_after;
        if (nak_here & !exhaust) begin
          qp_oldest <= ack_psn;
        end else if (ack_here) begin
          qp_oldest <= psn_plus_one;
        end
        qp_distance <= distance_update;
        if (ack_here) begin
          qp_unlimited <= ack_code == 5'd31;
        end
        if (ack_here) begin
          qp_retries <= '0;
        end else if (rewind_here & !exhaust) begin
          qp_retries <= qp_retries + 3'd1;
        end
        if (exhaust | fatal_here) begin
          qp_stopped <= 1'b1;
        end
        if (exhaust) begin
          qp_exhausted <= 1'b1;
        end
        if (fatal_here) begin
          qp_fatal <= 1'b1;
          qp_fatal_code <= ack_code;
        end
        if (nak_here & nak_rewind & !priority_here) begin
          qp_priority_flag <= 1'b1;
        end else if (grant_here | exhaust | fatal_here | (owed[q] == 3'd0)) begin
          qp_priority_flag <= 1'b0;
        end
      end
    end

    always_ff @(posedge timer_clk or negedge rst_n) begin
      if (!rst_n) begin
        qp_timer_count <= '0;
      end else if (enable_set[q] | ack_here | rewind_here | !running) begin
        qp_timer_count <= '0;
      end else if (tick) begin
        qp_timer_count <= qp_timer_count + 8'd1;
      end
    end

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        qp_ring_offset <= '0;
        qp_slot_offset <= '0;
        qp_slot_length <= '0;
      end else if (enable_set[q]) begin
        qp_ring_offset <= '0;
      end else begin
        if (fresh_here) begin
          qp_ring_offset <= fresh_next_offset;
        end
        // The slot at L is outside the window and is written again by the
        // grant that takes it, so it is written even when the NAK takes the
        // grant point. This keeps the NAK off these loads.
        if (fresh_offered) begin
          qp_slot_offset[qp_limit[1:0]] <= qp_ring_offset;
          qp_slot_length[qp_limit[1:0]] <= fresh_length[10:2];
        end
      end
    end
  end

endmodule
