// Round-robin packet grant with NAK priority and link credit.
module rtx_scheduler #(
  parameter int NUM_QP       = 8,
  parameter int LINK_BUFFERS = 8
) (
  input  logic                     clk,
  input  logic                     rst_n,

  // REQUESTS
  input  logic [NUM_QP-1:0]        replay_request,
  input  logic [NUM_QP-1:0]        fresh_request,
  input  logic [NUM_QP-1:0]        priority_request,
  input  logic                     nak_request,
  input  logic [2:0]               nak_qp,
  input  logic [23:0]              nak_psn,
  input  logic [10:0]              nak_length,
  input  logic [NUM_QP-1:0][23:0]  psn_next,
  input  logic [NUM_QP-1:0][23:0]  psn_limit,
  input  logic [NUM_QP-1:0][10:0]  replay_length,
  input  logic                     candidate_valid,
  input  logic [2:0]               candidate_qp,
  input  logic [10:0]              candidate_length,
  input  logic                     slot_free,
  input  logic                     packet_room,
  input  logic                     link_credit,        // registered pulse

  // GRANT DECISION
  output logic                     grant_point,
  output logic [NUM_QP-1:0]        round_robin_pick,
  output logic                     round_robin_fresh,

  // GRANTED PACKET
  output logic                     granted,
  output logic [2:0]               granted_qp,
  output logic [23:0]              granted_psn,
  output logic                     granted_fresh,
  output logic [10:0]              granted_length,

  output logic [3:0]               link_credit_count
);

  // REQUEST VECTOR
  logic [NUM_QP-1:0] request;
  logic [NUM_QP-1:0] urgent;
  logic [NUM_QP-1:0] candidate_select;

  for (genvar q = 0; q < NUM_QP; q++) begin : g_request
    assign candidate_select[q] = candidate_valid & (candidate_qp == 3'(q));
    assign request[q] = replay_request[q] | (fresh_request[q] & candidate_select[q]);
  end

  assign urgent = priority_request;

  // ROUND ROBIN
  // Requests above the last grant win over those at or below it.
  logic [NUM_QP-1:0] last_grant;                     // one-hot
  logic [NUM_QP-1:0] above_last;
  logic [NUM_QP-1:0] pool;
  logic [NUM_QP-1:0] pool_above;
  logic [NUM_QP-1:0] pick;
  logic [2:0]        pick_index;

  always_comb begin
    above_last = '0;
    for (int q = 1; q < NUM_QP; q++) begin
      above_last[q] = above_last[q-1] | last_grant[q-1];
    end
  end

  assign pool = (urgent != '0) ? urgent : request;
  assign pool_above = pool & above_last;

  always_comb begin
    logic [NUM_QP-1:0] search;
    search = (pool_above != '0) ? pool_above : pool;
    pick = '0;
    pick_index = '0;
    for (int q = NUM_QP - 1; q >= 0; q--) begin
      if (search[q]) begin
        pick = '0;
        pick[q] = 1'b1;
        pick_index = 3'(q);
      end
    end
  end

  // GRANT
  logic       credit_available;
  logic       grant_valid;
  logic [2:0] grant_qp;
  logic       grant_fresh;

  assign credit_available = link_credit_count != 4'd0;
  assign grant_point = slot_free & packet_room & credit_available;
  assign grant_valid = grant_point & (nak_request | (request != '0));
  assign grant_qp = nak_request ? nak_qp : pick_index;
  assign grant_fresh = !nak_request & round_robin_fresh;
  assign round_robin_pick = pick;
  assign round_robin_fresh = (pick & replay_request) == '0;

  logic [23:0] pick_psn;
  logic [10:0] pick_length;

  always_comb begin
    pick_psn = '0;
    pick_length = '0;
    for (int q = 0; q < NUM_QP; q++) begin
      if (pick[q]) begin
        pick_psn = replay_request[q] ? psn_next[q] : psn_limit[q];
        pick_length = replay_request[q] ? replay_length[q] : candidate_length;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      granted <= 1'b0;
      granted_qp <= '0;
      granted_psn <= '0;
      granted_fresh <= 1'b0;
      granted_length <= '0;
      last_grant <= NUM_QP'(1);
    end else begin
      granted <= grant_valid;
      if (grant_valid) begin
        granted_qp <= grant_qp;
        granted_psn <= nak_request ? nak_psn : pick_psn;
        granted_fresh <= grant_fresh;
        granted_length <= nak_request ? nak_length : pick_length;
      end
      if (grant_valid & !nak_request) begin
        last_grant <= pick;
      end
    end
  end

  // LINK CREDIT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_credit_count <= 4'(LINK_BUFFERS);
    end else if (grant_valid & !link_credit) begin
      link_credit_count <= link_credit_count - 4'd1;
    end else if (!grant_valid & link_credit & (link_credit_count != 4'(LINK_BUFFERS))) begin
      link_credit_count <= link_credit_count + 4'd1;
    end
  end

endmodule
