// Fragment head tracking, packet cuts and the payload word sequence.
module rtx_segmenter #(
  parameter int NUM_QP              = 8,
  parameter int REPLAY_READ_LATENCY = 8
) (
  input  logic                     clk,
  input  logic                     rst_n,

  // INGRESS FIFO
  input  logic [9:0]               fifo_count,
  output logic                     fifo_read,
  input  logic [63:0]              fifo_data,
  input  logic                     flush_pending,
  output logic                     flush_accept,

  // QP STATE
  input  logic [NUM_QP-1:0]        qp_sendable,
  input  logic [NUM_QP-1:0][28:0]  ring_size_words,
  input  logic [NUM_QP-1:0][28:0]  ring_offset_words,

  // CANDIDATE AND GRANT
  output logic                     candidate_valid,
  output logic [2:0]               candidate_qp,
  output logic [10:0]              candidate_length,
  output logic [28:0]              candidate_next_offset,
  output logic                     slot_free,
  input  logic                     granted,
  input  logic [2:0]               granted_qp,
  input  logic [1:0]               granted_slot,
  input  logic                     granted_fresh,
  input  logic [10:0]              granted_length,

  // OUTPUT FLOW CONTROL
  input  logic                     word_room,
  output logic                     word_issue,

  // REPLAY STORE
  output logic                     access_valid,
  output logic                     access_write,
  output logic [2:0]               access_bank,
  output logic [8:0]               access_address,
  output logic [63:0]              access_write_data,
  input  logic [63:0]              read_data,

  // PAYLOAD WORDS
  output logic                     payload_valid,
  output logic [63:0]              payload_data,
  output logic                     payload_last,
  output logic                     payload_half,       // last word with 4 payload bytes
  output logic                     payload_crc_word,   // word that carries only the ICRC

  // COUNTER EVENTS
  output logic                     count_fragment_discarded,
  output logic [31:0]              discard_tag,
  output logic [7:0]               discard_qp,
  output logic                     count_fragment_cut
);

  // Fresh payload is popped LEAD cycles before its word reaches the ICRC stage.
  // The lead covers the next descriptor's pop, return and the candidate pipeline
  // behind the last pop of a fragment, so fragments follow with no idle cycle.
  localparam int FIFO_READ_LATENCY = 3;
  localparam int LEAD = 8;
  localparam int DELAY = LEAD - FIFO_READ_LATENCY;
  localparam int READ_STAGE = LEAD - 1 - REPLAY_READ_LATENCY;   // pipe index of the bank read, -1 at the lead

  // LEAD SEQUENCER
  // The lead runs one payload or ICRC slot per cycle from the grant edge. A packet
  // has length[10:3] + 1 slots: the last is the half word when length is 4 mod 8,
  // else the ICRC word.
  logic       lead_active;
  logic [7:0] lead_word;
  logic [2:0] lead_gap;
  logic       lead_busy;
  logic [7:0] slot_word;
  logic       slot_final;
  logic       slot_payload;
  logic       lead_pops_pending;

  assign lead_busy = granted | lead_active;
  assign slot_word = granted ? 8'd0 : lead_word;
  assign slot_final = slot_word == granted_length[10:3];
  assign slot_payload = !slot_final | granted_length[2];
  assign word_issue = lead_busy & word_room;
  assign lead_pops_pending = lead_busy & granted_fresh & slot_payload;
  assign slot_free = !lead_busy & (lead_gap == 3'd7);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lead_active <= 1'b0;
      lead_word <= '0;
      lead_gap <= 3'd7;
    end else begin
      if (word_issue & slot_final) begin
        lead_active <= 1'b0;
        lead_gap <= 3'd1;
      end else begin
        lead_active <= lead_busy;
        if (!lead_busy & (lead_gap != 3'd7)) begin
          lead_gap <= lead_gap + 3'd1;
        end
      end
      if (word_issue) begin
        lead_word <= slot_word + 8'd1;
      end else begin
        lead_word <= slot_word;
      end
    end
  end

  // SLOT PIPE
  typedef struct packed {
    logic       valid;
    logic       fresh;
    logic       payload;
    logic       last;
    logic       half;
    logic [6:0] word;
  } slot_t;

  slot_t issue_slot;
  slot_t pipe [LEAD];

  assign issue_slot.valid = word_issue;
  assign issue_slot.fresh = granted_fresh;
  assign issue_slot.payload = slot_payload;
  assign issue_slot.last = slot_final;
  assign issue_slot.half = slot_final & granted_length[2];
  assign issue_slot.word = slot_word[6:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < LEAD; stage++) begin
        pipe[stage] <= '0;
      end
    end else begin
      pipe[0] <= issue_slot;
      for (int stage = 1; stage < LEAD; stage++) begin
        pipe[stage] <= pipe[stage-1];
      end
    end
  end

  // REPLAY STORE ACCESS
  // Writes go out FIFO_READ_LATENCY cycles after the lead and reads LEAD minus
  // REPLAY_READ_LATENCY cycles after it. Packets hold a gap of at least 7 idle
  // lead cycles, so a read can meet a write only if the two offsets differ by 8
  // or more.
  slot_t read_slot;
  slot_t write_slot;
  logic  read_access;
  logic  write_access;

  if (READ_STAGE < 0) begin : g_read_at_lead
    assign read_slot = issue_slot;
  end else begin : g_read_in_pipe
    assign read_slot = pipe[READ_STAGE];
  end

  assign write_slot = pipe[FIFO_READ_LATENCY-1];
  assign read_access = read_slot.valid & !read_slot.fresh & read_slot.payload;
  assign write_access = write_slot.valid & write_slot.fresh & write_slot.payload;
  assign access_valid = read_access | write_access;
  assign access_write = write_access;
  assign access_bank = granted_qp;
  assign access_address = {granted_slot, write_access ? write_slot.word : read_slot.word};
  assign access_write_data = fifo_data;

`ifdef VERILATOR
  // Simulation checks only. They start once the reset has been seen, since
  // the state before it is arbitrary.
  logic check_bank = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      check_bank <= 1'b1;
    end
    if (check_bank & rst_n) begin
      assert (!(read_access & write_access));
    end
  end
`endif

  // FRESH DATA DELAY
  logic [63:0] delay_line [DELAY];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < DELAY; stage++) begin
        delay_line[stage] <= '0;
      end
    end else begin
      delay_line[0] <= fifo_data;
      for (int stage = 1; stage < DELAY; stage++) begin
        delay_line[stage] <= delay_line[stage-1];
      end
    end
  end

  // PAYLOAD WORDS
  slot_t out_slot;

  assign out_slot = pipe[LEAD-1];
  assign payload_valid = out_slot.valid;
  assign payload_last = out_slot.valid & out_slot.last;
  assign payload_half = out_slot.valid & out_slot.half;
  assign payload_crc_word = out_slot.valid & !out_slot.payload;

  always_comb begin
    if (!out_slot.valid | !out_slot.payload) begin
      payload_data = '0;
    end else if (out_slot.fresh) begin
      payload_data = delay_line[DELAY-1];
    end else begin
      payload_data = read_data;
    end
  end

  // FIFO RETURN TAGS
  logic [FIFO_READ_LATENCY-1:0] descriptor_flight;
  logic [FIFO_READ_LATENCY-1:0] skip_flight;
  logic                         lead_pop;
  logic                         descriptor_pop;
  logic                         skip_pop;
  logic                         descriptor_return;
  logic                         skip_return;

  assign lead_pop = word_issue & granted_fresh & slot_payload;
  assign fifo_read = lead_pop | descriptor_pop | skip_pop;
  assign descriptor_return = descriptor_flight[FIFO_READ_LATENCY-1];
  assign skip_return = skip_flight[FIFO_READ_LATENCY-1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      descriptor_flight <= '0;
      skip_flight <= '0;
    end else begin
      descriptor_flight <= {descriptor_flight[FIFO_READ_LATENCY-2:0], descriptor_pop};
      skip_flight <= {skip_flight[FIFO_READ_LATENCY-2:0], skip_pop};
    end
  end

`ifdef VERILATOR
  // Simulation checks only. They start once the reset has been seen, since
  // the state before it is arbitrary.
  logic check_pop = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      check_pop <= 1'b1;
    end
    if (check_pop & rst_n) begin
      assert (!fifo_read | (fifo_count != 10'd0));
    end
  end
`endif

  // HEAD FRAGMENT
  // Only the lead pops while a packet of the head is in flight. A discard or a
  // drain pops one word a cycle while the FIFO holds one.
  logic        head_valid;
  logic [7:0]  head_qp;
  logic [31:0] head_tag;
  logic [15:0] head_remaining;               // bytes, a multiple of 4
  logic [13:0] head_words;                   // the same rounded up to words
  logic        head_sendable;
  logic        head_discard;
  logic        head_done;

  assign head_sendable = (32'(head_qp) < NUM_QP) & qp_sendable[head_qp[2:0]];
  assign head_done = granted & granted_fresh & (head_remaining == {5'd0, granted_length});

  // SKIP COUNT
  // Words to drop are counted down as they return from the FIFO. While the FIFO
  // drains for a flush, a returned word with nothing left to skip is a descriptor.
  logic [13:0] skip_count;
  logic [1:0]  skip_in_flight;
  logic        draining;
  logic        accepted;
  logic        after_reset;                  // the first drain after a core reset counts nothing
  logic        drain_start;
  logic        drain_descriptor;
  logic [13:0] descriptor_words;
  logic        lead_pops_in_flight;

  assign lead_pops_in_flight = (pipe[0].valid & pipe[0].fresh & pipe[0].payload)
                             | (pipe[1].valid & pipe[1].fresh & pipe[1].payload);
  assign skip_in_flight = 2'(skip_flight[0]) + 2'(skip_flight[1]) + 2'(skip_flight[2]);
  assign drain_start = flush_pending & !draining & !lead_pops_pending & (descriptor_flight == '0);
  assign drain_descriptor = draining & skip_return & (skip_count == 14'd0);
  assign descriptor_words = fifo_data[31:19] + {13'd0, fifo_data[18]};
  assign head_discard = head_valid & !head_sendable & !lead_pops_pending & !flush_pending & !draining;

  assign descriptor_pop = !head_valid & (skip_count == 14'd0) & (descriptor_flight == '0)
                        & !lead_pops_pending & !flush_pending & !draining & (fifo_count != 10'd0);
  assign skip_pop = (fifo_count != 10'd0) & !lead_pops_pending
                  & (draining ? !accepted : (skip_count > {12'd0, skip_in_flight}));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_qp <= '0;
      head_tag <= '0;
      head_remaining <= '0;
      head_words <= '0;
    end else if (descriptor_return) begin
      head_valid <= fifo_data[31:18] != 14'd0;
      head_qp <= fifo_data[7:0];
      head_tag <= fifo_data[63:32];
      head_remaining <= {fifo_data[31:18], 2'b00};
      head_words <= descriptor_words;
    end else if (head_discard | drain_start | head_done) begin
      head_valid <= 1'b0;
    end else if (granted & granted_fresh) begin
      // a packet that leaves bytes behind is whole words long
      head_remaining <= head_remaining - {5'd0, granted_length};
      head_words <= head_words - {6'd0, granted_length[10:3]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skip_count <= '0;
      draining <= 1'b0;
      accepted <= 1'b0;
      after_reset <= 1'b1;
    end else begin
      if (head_discard | (drain_start & head_valid)) begin
        skip_count <= head_words;
      end else if (drain_descriptor) begin
        skip_count <= descriptor_words;
      end else if (skip_return & (skip_count != 14'd0)) begin
        skip_count <= skip_count - 14'd1;
      end
      if (drain_start) begin
        draining <= 1'b1;
      end else if (draining & accepted & !flush_pending) begin
        draining <= 1'b0;
        accepted <= 1'b0;
        skip_count <= '0;
        after_reset <= 1'b0;
      end else if (flush_accept) begin
        accepted <= 1'b1;
      end
      if (descriptor_return) begin
        after_reset <= 1'b0;
      end
    end
  end

  assign flush_accept = draining & !accepted & (fifo_count == 10'd0) & (skip_flight == '0) & !lead_pops_in_flight;
  assign count_fragment_discarded = head_discard;
  assign discard_tag = head_tag;
  assign discard_qp = head_qp;
  assign count_fragment_cut = !after_reset & ((drain_start & head_valid) | drain_descriptor);

  // CANDIDATE PIPELINE
  // Stage A follows the head's QP every cycle, stage B takes the room to the ring
  // end, stage C cuts the packet and checks that its payload is in the FIFO.
  logic [2:0]  next_head_index;
  logic        next_head_valid;
  logic [28:0] head_size;
  logic [28:0] head_offset;
  logic        stage_a_valid;

  assign next_head_index = descriptor_return ? fifo_data[2:0] : head_qp[2:0];
  assign next_head_valid = descriptor_return ? (fifo_data[31:18] != 14'd0) & (32'(fifo_data[7:0]) < NUM_QP) & qp_sendable[fifo_data[2:0]]
                                             : head_valid & !head_done & !head_discard & !drain_start & head_sendable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_size <= '0;
      head_offset <= '0;
      stage_a_valid <= 1'b0;
    end else begin
      head_size <= ring_size_words[next_head_index];
      head_offset <= ring_offset_words[next_head_index];
      stage_a_valid <= next_head_valid;
    end
  end

  logic        stage_b_valid;
  logic [28:0] stage_b_room;
  logic [13:0] stage_b_words;
  logic [10:0] stage_b_bytes;
  logic [28:0] stage_b_plus_cap;
  logic [28:0] stage_b_plus_rest;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_b_valid <= 1'b0;
      stage_b_room <= '0;
      stage_b_words <= '0;
      stage_b_bytes <= '0;
      stage_b_plus_cap <= '0;
      stage_b_plus_rest <= '0;
    end else begin
      stage_b_valid <= stage_a_valid & head_valid;
      stage_b_room <= head_size - head_offset;
      stage_b_words <= head_words;
      stage_b_bytes <= head_remaining[10:0];
      stage_b_plus_cap <= head_offset + 29'd128;
      stage_b_plus_rest <= head_offset + {15'd0, head_words};
    end
  end

  // a room of 0 comes only from an unusable RING_SIZE and is taken as no limit
  logic        room_small;
  logic [7:0]  cap_words;
  logic        cut_last;
  logic [7:0]  cut_words;
  logic        candidate_ready;
  logic [10:0] cut_length;
  logic [28:0] cut_next_offset;

  assign room_small = (stage_b_room != 29'd0) & (stage_b_room <= 29'd128);
  assign cap_words = room_small ? stage_b_room[7:0] : 8'd128;
  assign cut_last = stage_b_words <= {6'd0, cap_words};
  assign cut_words = cut_last ? stage_b_words[7:0] : cap_words;
  assign cut_length = cut_last ? stage_b_bytes : {cap_words, 3'b000};

  always_comb begin
    if (cut_last) begin
      cut_next_offset = ({15'd0, stage_b_words} == stage_b_room) ? 29'd0 : stage_b_plus_rest;
    end else begin
      cut_next_offset = room_small ? 29'd0 : stage_b_plus_cap;
    end
  end

  assign candidate_ready = stage_b_valid & head_valid & (fifo_count >= {2'd0, cut_words});

  logic candidate_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_stage <= 1'b0;
      candidate_qp <= '0;
      candidate_length <= '0;
      candidate_next_offset <= '0;
    end else begin
      candidate_stage <= candidate_ready;
      candidate_qp <= head_qp[2:0];
      candidate_length <= cut_length;
      candidate_next_offset <= cut_next_offset;
    end
  end

  assign candidate_valid = candidate_stage & head_valid & !lead_busy & !flush_pending & !draining;

endmodule
