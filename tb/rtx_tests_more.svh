  // ==========================================================================
  // PER-QP CHECKS ON EVERY QP
  // ==========================================================================
  // An unaligned address is unmapped: SLVERR on write and read, read data 0.
  // The model is not asked because the write must change nothing.
  task automatic expect_unaligned_error(input int address);
    int          response;
    bit          done;
    longint      cycle;
    logic [31:0] value;
    longint      address_cycle;
    longint      response_cycle;
    axi_write(address, $urandom, 4'hF, random_range(0, 2), response, done, cycle);
    if (!done || response != 2)
      fail($sformatf("write to unaligned 0x%03x: response %0d, expected SLVERR", address, response));
    axi_read(address, value, response, done, address_cycle, response_cycle);
    if (!done || response != 2 || value != 0)
      fail($sformatf("read of unaligned 0x%03x: response %0d data 0x%08x, expected SLVERR and 0", address,
                     response, value));
  endtask

  task automatic unaligned_accesses();
    int addresses [10] = '{'h002, 'h006, 'h00A, 'h00E, 'h012, 'h046, 'h001, 'h007, 'h103, 'h003};
    foreach (addresses[index])
      expect_unaligned_error(addresses[index]);
    for (int qp = 0; qp < model.num_qp; qp++) begin
      expect_unaligned_error(QP_BASE + QP_STRIDE * qp + 2);
      expect_unaligned_error(QP_BASE + QP_STRIDE * qp + 'h0A);
      expect_unaligned_error(QP_BASE + QP_STRIDE * qp + 'h26);
      expect_unaligned_error(QP_BASE + QP_STRIDE * qp + 'h15);
    end
    check_everything();
  endtask

  // Read one register and return its value; the model judges it as well.
  task automatic read_value(input int address, output logic [31:0] value);
    int     response;
    bit     done;
    longint address_cycle;
    longint response_cycle;
    axi_read(address, value, response, done, address_cycle, response_cycle);
    if (done)
      judge_read(address, value, response, address_cycle, response_cycle);
    else
      fail($sformatf("read of 0x%03x not served", address));
  endtask

  // Replays of lengths with every length bit from 2 to 10 set and clear. The
  // lengths rotate so that each replay slot sees bit 6 set and clear.
  task automatic replay_lengths(input int qp);
    int          lengths [8] = '{4, 100, 12, 500, 132, 1020, 1024, 64};
    logic [23:0] oldest;
    logic [23:0] acked_limit;
    for (int group = 0; group < 4; group++) begin
      for (int index = 0; index < 4; index++)
        void'(queue_fragment(qp, lengths[(4 * (group / 2) + index + group % 2) % 8], KIND_NORMAL));
      wait_packets(qp, 4);
      wait_idle();
      oldest = model.limit_seen[qp] - 4;
      send_nak(qp, oldest);
      wait_packets(qp, 4);
      wait_idle(200);
      // a packet split at the ring end leaves a fifth one behind the window
      acked_limit = model.limit_seen[qp];
      ack_all(qp);
      wait_idle(200);
      if (model.limit_seen[qp] != acked_limit)
        ack_all(qp);
      wait_idle(10);
    end
  endtask

  // Each ACK position in a full window with a finite credit code, then a
  // duplicate and a beyond-limit ACK, each followed by the PSN registers.
  task automatic ack_positions(input int qp);
    int          base;
    logic [23:0] oldest;
    base = QP_BASE + QP_STRIDE * qp;
    oldest = model.limit_seen[qp];
    for (int position = 3; position >= 0; position--) begin
      int missing;
      missing = 4 - int'(24'(model.limit_seen[qp] - oldest));
      for (int index = 0; index < missing; index++)
        void'(queue_fragment(qp, 64, KIND_NORMAL));
      wait_packets(qp, missing);
      wait_idle(10);
      send_ack(qp, oldest + 24'(position), random_range(4, 12));
      wait_idle(10);
      oldest = oldest + 24'(position) + 24'd1;
      check_register(base + QP_PSN_OLDEST);
      check_register(base + QP_PSN_NEXT);
      check_register(base + QP_PSN_LIMIT);
      check_register(base + QP_CREDIT_LIMIT);
      check_register(base + QP_STATUS);
    end
    send_ack(qp, oldest - 24'd1, 5);
    wait_idle(10);
    check_register(REG_ACKS_IGNORED);
    send_ack(qp, model.limit_seen[qp], 5);
    wait_idle(10);
    check_register(REG_ACKS_IGNORED);
    check_qp(qp);

    // unlimited credit again: one packet past the limit, then code 31
    void'(queue_fragment(qp, 64, KIND_NORMAL));
    wait_packets(qp, 1);
    send_ack(qp, model.limit_seen[qp] - 1, 31);
    wait_idle(10);
  endtask

  // Disable, new INITIAL_PSN, enable again while another QP's packet is
  // stalled on the output, so that no grant point coincides with the enable.
  task automatic enable_during_packet(input int qp, input logic [23:0] initial_psn);
    int          other;
    int          base;
    longint      last_word;
    logic [31:0] value;
    other = (qp + 1) % model.num_qp;
    base = QP_BASE + QP_STRIDE * qp;
    void'(queue_fragment(other, 1024, KIND_NORMAL));
    wait_packet_start(other, last_word);
    ready_hold_low = 700;
    disable_qp(qp);
    write_register(base + QP_INITIAL_PSN, {8'($urandom), initial_psn});
    enable_qp(qp);
    read_value(base + QP_PSN_OLDEST, value);
    if (value[23:0] != initial_psn)
      fail($sformatf("QP %0d PSN_OLDEST 0x%06x after enable, INITIAL_PSN 0x%06x", qp, value[23:0], initial_psn));
    read_value(base + QP_PSN_NEXT, value);
    if (value[23:0] != initial_psn)
      fail($sformatf("QP %0d PSN_NEXT 0x%06x after enable, INITIAL_PSN 0x%06x", qp, value[23:0], initial_psn));
    read_value(base + QP_PSN_LIMIT, value);
    if (value[23:0] != initial_psn)
      fail($sformatf("QP %0d PSN_LIMIT 0x%06x after enable, INITIAL_PSN 0x%06x", qp, value[23:0], initial_psn));
    read_value(base + QP_CREDIT_LIMIT, value);
    if (value != {8'h00, initial_psn})
      fail($sformatf("QP %0d CREDIT_LIMIT 0x%08x after enable, INITIAL_PSN 0x%06x", qp, value, initial_psn));
    check_qp(qp);
    ready_hold_low = 0;
    wait_idle();
    ack_all(other);

    // first PSNs after the enable
    void'(queue_fragment(qp, 200, KIND_NORMAL));
    wait_packets(qp, 1);
    send_ack(qp, model.limit_seen[qp] - 1, 31);
    void'(queue_fragment(qp, 1028, KIND_NORMAL));
    wait_packets(qp, 2);
    ack_all(qp);
    wait_idle();
    if (expected_psn[qp] != initial_psn + 24'd3)
      fail($sformatf("QP %0d delivered up to 0x%06x after enable at 0x%06x", qp, expected_psn[qp], initial_psn));
  endtask

  // Retry exhaustion of one QP by timeouts while the others keep sending.
  task automatic exhaust_one(input int qp);
    logic [31:0] value;
    longint      start;
    void'(queue_fragment(qp, 128, KIND_NORMAL));
    wait_packets(qp, 1);
    start = core_cycle;
    while (core_cycle - start < 1600) begin
      int other;
      other = random_range(0, model.num_qp - 1);
      if (other != qp) begin
        void'(queue_fragment(other, random_range(1, 40) * 4, KIND_NORMAL));
        wait_packets(other, 1);
        send_ack(other, model.limit_seen[other] - 1, 31, 2);
      end
      wait_core(random_range(20, 80));
    end
    wait_idle();
    read_value(QP_BASE + QP_STRIDE * qp + QP_STATUS, value);
    if (value[1:0] != 2'b11)
      fail($sformatf("QP %0d STATUS 0x%08x after timeouts past RETRY_LIMIT", qp, value));
    for (int other = 0; other < model.num_qp; other++)
      if (other != qp) begin
        read_value(QP_BASE + QP_STRIDE * other + QP_STATUS, value);
        if (value[1:0] != 2'b00)
          fail($sformatf("QP %0d STATUS 0x%08x while only QP %0d ran out of retries", other, value, qp));
      end
    check_qp(qp);

    // a stopped QP discards its head fragments; enable it again
    void'(queue_fragment(qp, 64, KIND_NORMAL));
    wait_idle();
    settle(100, 20000, 0);
    disable_qp(qp);
    enable_qp(qp);
    void'(queue_fragment(qp, 64, KIND_NORMAL));
    wait_packets(qp, 1);
    send_ack(qp, model.limit_seen[qp] - 1, 31);
    wait_idle();
  endtask

  // Retry exhaustion of one QP by NAKs inside its window. Each NAK names the
  // PSN after O, so O and N move at every rewind, and the NAK that finds R at
  // RETRY_LIMIT (2) must leave O, N and L as they were.
  task automatic exhaust_by_nak(input int qp);
    logic [31:0] value;
    fill_window(qp, 4);
    wait_idle();
    check_qp(qp);
    for (int rewind = 0; rewind < 3; rewind++) begin
      send_nak(qp, model.limit_seen[qp] - 24'(3 - rewind));
      if (rewind < 2)
        wait_packets(qp, 3 - rewind, 3000);
      wait_idle();
      check_qp(qp);
    end
    read_value(QP_BASE + QP_STRIDE * qp + QP_STATUS, value);
    if (value[1:0] != 2'b11)
      fail($sformatf("QP %0d STATUS 0x%08x after NAKs past RETRY_LIMIT", qp, value));

    settle(100, 20000, 0);
    disable_qp(qp);
    enable_qp(qp);
    void'(queue_fragment(qp, 64, KIND_NORMAL));
    wait_packets(qp, 1);
    send_ack(qp, model.limit_seen[qp] - 1, 31);
    wait_idle();
  endtask

  task automatic test_all_qps();
    logic [23:0] shared_psn;
    measure_throughput = 1;
    measure_latency = 1;
    watchdog_cycles = 300000;
    start_block(1);
    unaligned_accesses();

    // Every QP on one INITIAL_PSN, so ACKs of one QP fall in the windows of all.
    shared_psn = 24'($urandom);
    configure_global(timer_value(15, 60, 7));
    for (int qp = 0; qp < model.num_qp; qp++)
      configure_qp(qp, random_range(512, 2048) * 8, shared_psn);
    after_core_reset = 0;
    responder_auto = 1;
    coalesce = 2;
    packet_loss_percent = 5;
    ack_loss_percent = 3;
    duplicate_ack_percent = 5;
    stale_ack_percent = 5;
    for (int index = 0; index < 60; index++)
      void'(queue_fragment(random_range(0, model.num_qp - 1), random_length(0), KIND_NORMAL));
    while (agg_busy())
      wait_core(50);
    wait_core(1000);
    packet_loss_percent = 0;
    ack_loss_percent = 0;
    settle(300, 60000);
    duplicate_ack_percent = 0;
    stale_ack_percent = 0;
    for (int qp = 0; qp < model.num_qp; qp++)
      if (expected_psn[qp] != model.limit_seen[qp])
        fail($sformatf("QP %0d delivered up to 0x%06x of 0x%06x", qp, expected_psn[qp], model.limit_seen[qp]));
    check_everything();

    // Replays of varied lengths and ACK positions, every QP.
    write_register(REG_TIMER, TIMER_NONE);
    responder_auto = 0;
    for (int qp = 0; qp < model.num_qp; qp++) begin
      replay_lengths(qp);
      ack_positions(qp);
    end

    // Enable on a new INITIAL_PSN in mid-packet, every QP.
    for (int qp = 0; qp < model.num_qp; qp++)
      enable_during_packet(qp, qp == 2 ? 24'hFFFFFE : 24'(32'h10000 * (qp + 1) + $urandom % 4096 + 1));
    check_everything();

    // Back-to-back tiny packets alternating between QPs.
    responder_auto = 1;
    coalesce = 3;
    ready_hold_low = 150;
    for (int index = 0; index < 72; index++)
      void'(queue_fragment(index % model.num_qp, index % 3 == 2 ? 8 : 4, KIND_NORMAL));
    wait_core(400);
    ready_low_percent = 40;
    for (int index = 0; index < 72; index++)
      void'(queue_fragment((index * 5) % model.num_qp, index % 2 == 0 ? 8 : 4, KIND_NORMAL));
    wait_core(1500);
    ready_low_percent = 0;
    settle(200, 40000);

    // Retry exhaustion, each QP in turn.
    responder_auto = 0;
    write_register(REG_TIMER, timer_value(7, 24, 2));
    for (int qp = 0; qp < model.num_qp; qp++)
      exhaust_one(qp);

    // Retry exhaustion by NAKs, each QP in turn, with timeouts off.
    write_register(REG_TIMER, timer_value(7, 0, 2));
    for (int qp = 0; qp < model.num_qp; qp++)
      exhaust_by_nak(qp);
    write_register(REG_TIMER, TIMER_NONE);
    finish_traffic();
  endtask

  // ==========================================================================
  // NAK PRIORITY OVER OWED REPLAYS, RESETS IN MID-WORK
  // ==========================================================================
  // QP rewound owes replays without priority while a NAK for QP nacked
  // arrives mid-packet: the NAKed QP goes first at the boundary. The QP whose
  // fresh packet went last is chosen so that round-robin alone would pick the
  // rewound QP first.
  task automatic priority_round(input int rewound);
    int          nacked;
    int          last_fresh;
    longint      last_word;
    logic [23:0] rewound_oldest;
    logic [23:0] nacked_oldest;
    int          first_index;
    int          replay_index;
    longint      sample;
    longint      start;
    nacked = (rewound + 2) % model.num_qp;
    last_fresh = (rewound + model.num_qp - 1) % model.num_qp;
    fill_window(nacked, 1, 64);
    rewound_oldest = model.limit_seen[rewound];
    fill_window(rewound, 3, 1024);
    fill_window(last_fresh, 1, 64);
    wait_idle();
    wait_core(60);
    nacked_oldest = model.limit_seen[nacked] - 1;
    first_index = log_first.size();
    send_nak(rewound, rewound_oldest);
    wait_packet_start(rewound, last_word);
    wait_core(random_range(10, 100));
    send_nak(nacked, nacked_oldest);
    wait_idle();

    // the packet in progress when the NAK was sampled, then the NAKed PSN
    sample = nak_log_cycle[nak_log_cycle.size() - 1];
    start = sample;
    replay_index = -1;
    for (int index = first_index; index < log_first.size(); index++) begin
      if (log_first[index] <= sample + GRANT_LEAD && log_last[index] >= sample)
        start = log_last[index];
      else if (log_first[index] > sample + GRANT_LEAD && replay_index < 0)
        replay_index = index;
    end
    if (replay_index < 0)
      fail($sformatf("QP %0d: no packet after the NAK sampled at %0d", nacked, sample));
    else if (log_qp[replay_index] != nacked || log_psn[replay_index] != nacked_oldest)
      fail($sformatf("QP %0d PSN 0x%06x went out before QP %0d's NAKed PSN 0x%06x (QP %0d rewound)",
                     log_qp[replay_index], log_psn[replay_index], nacked, nacked_oldest, rewound));
    else if (log_first[replay_index] - start > 6)
      fail($sformatf("NAK of QP %0d replayed %0d cycles after the packet in progress", nacked,
                     log_first[replay_index] - start));
    ack_all(rewound);
    ack_all(nacked);
    ack_all(last_fresh);
    wait_idle();
  endtask

  // A NAK taken mid-packet flags its QP, and a second NAK for another QP is
  // sampled shift cycles off the edge that leaves it in the NAK register at the
  // grant edge ending that packet. One of the two QPs sits just above the
  // round-robin pointer and the other just below it. A NAK granted from its
  // register at that edge must not go ahead of the flagged QP.
  task automatic boundary_round(input int packet_qp, input int shift, input bit flagged_above, output bit hit);
    int          above_qp;
    int          below_qp;
    int          flagged_qp;
    int          boundary_qp;
    logic [23:0] flagged_psn;
    logic [23:0] boundary_psn;
    longint      last_word;
    longint      flagged_sample;
    longint      boundary_sample;
    longint      first_replay;
    longint      second_replay;
    bit          flagged_first;
    string       note;
    int          first_index;
    int          packet_index;
    int          flagged_replay;
    int          boundary_replay;
    hit = 0;
    above_qp = (packet_qp + 1) % model.num_qp;
    below_qp = (packet_qp + model.num_qp - 1) % model.num_qp;
    flagged_qp = flagged_above ? above_qp : below_qp;
    boundary_qp = flagged_above ? below_qp : above_qp;

    // one owed PSN each, then a long packet that moves the pointer
    fill_window(flagged_qp, 1, 64);
    fill_window(boundary_qp, 1, 64);
    wait_idle();
    flagged_psn = model.limit_seen[flagged_qp] - 1;
    boundary_psn = model.limit_seen[boundary_qp] - 1;
    first_index = log_first.size();
    void'(queue_fragment(packet_qp, 1024, KIND_NORMAL));
    wait_packet_start(packet_qp, last_word);
    if (last_word - core_cycle < 100) begin
      fail($sformatf("QP %0d packet started too late to place the NAKs before its end", packet_qp));
      wait_idle();
      ack_all(flagged_qp);
      ack_all(boundary_qp);
      ack_all(packet_qp);
      wait_idle();
      return;
    end

    // A NAK word due at cycle E is sampled at E + 1.
    flagged_sample = last_word - random_range(20, 90);
    boundary_sample = last_word - GRANT_LEAD + shift;
    send_nak(flagged_qp, flagged_psn, 0, int'(flagged_sample - core_cycle - 1));
    send_nak(boundary_qp, boundary_psn, 0, int'(boundary_sample - core_cycle - 1));
    wait_idle();

    // the long packet and both replays
    packet_index = -1;
    flagged_replay = -1;
    boundary_replay = -1;
    for (int index = first_index; index < log_first.size(); index++) begin
      if (packet_index < 0 && log_qp[index] == packet_qp)
        packet_index = index;
      else if (flagged_replay < 0 && log_qp[index] == flagged_qp && log_psn[index] == flagged_psn &&
               log_first[index] > flagged_sample + GRANT_LEAD)
        flagged_replay = index;
      else if (boundary_replay < 0 && log_qp[index] == boundary_qp && log_psn[index] == boundary_psn &&
               log_first[index] > boundary_sample + GRANT_LEAD)
        boundary_replay = index;
    end

    // order at the boundary
    if (packet_index < 0 || flagged_replay < 0 || boundary_replay < 0)
      fail($sformatf("QP %0d packet, QP %0d or QP %0d replay missing (shift %0d)", packet_qp, flagged_qp,
                     boundary_qp, shift));
    else begin
      flagged_first = log_first[flagged_replay] < log_first[boundary_replay];
      first_replay = flagged_first ? log_first[flagged_replay] : log_first[boundary_replay];
      second_replay = flagged_first ? log_first[boundary_replay] : log_first[flagged_replay];
      hit = boundary_sample + GRANT_LEAD + 1 == first_replay;
      note = hit ? ", in the register at the grant edge" : "";
      $display("NAK pair after QP %0d packet ending at %0d: QP %0d flagged at %0d, QP %0d sampled at %0d %s%s",
               packet_qp, log_last[packet_index], flagged_qp, flagged_sample, boundary_qp, boundary_sample,
               $sformatf("(shift %0d)", shift), note);
      $display("NAK pair replays: QP %0d at %0d, then QP %0d at %0d", flagged_first ? flagged_qp : boundary_qp,
               first_replay, flagged_first ? boundary_qp : flagged_qp, second_replay);
      if (log_first[flagged_replay] <= flagged_sample + GRANT_LEAD + 1)
        fail($sformatf("QP %0d NAK sampled at %0d inside QP %0d packet was granted at once", flagged_qp,
                       flagged_sample, packet_qp));
      if (log_first[boundary_replay] < log_first[flagged_replay] &&
          log_first[boundary_replay] == boundary_sample + GRANT_LEAD + 1)
        fail($sformatf("QP %0d granted from its NAK register at %0d ahead of flagged QP %0d (NAK at %0d)",
                       boundary_qp, log_first[boundary_replay] - GRANT_LEAD, flagged_qp, flagged_sample));
    end
    ack_all(flagged_qp);
    ack_all(boundary_qp);
    ack_all(packet_qp);
    wait_idle();
  endtask

  // A fragment that crosses the ring end goes out as two packets. When the
  // next length would not fit, a fragment of exactly the room left takes the
  // QP's ring offset back to 0.
  task automatic make_ring_room(input int qp, input int length);
    longint room;
    room = longint'(model.qp_config[qp].ring_size) - model.ring_offset[qp];
    if (room < length) begin
      void'(queue_fragment(qp, int'(room), KIND_NORMAL));
      wait_packets(qp, 1);
      ack_all(qp);
      wait_idle();
    end
  endtask

  // A QP flagged mid-packet is passed over at the boundary for another flagged
  // QP, while the QP after that one in round-robin order has a fresh packet
  // ready. A word for the waiting QP is sampled shift cycles off the edge that
  // leaves it in the ACK register at the grant edge ending the packet: either a
  // duplicate ACK after the NAK that flagged it, or that NAK itself. An ignored
  // ACK must not clear the flag, and a NAK that is not granted must set it.
  task automatic held_flag_round(input int word_qp, input int shift, input bit duplicate_ack, output bit hit);
    int          packet_qp;
    int          flagged_qp;
    int          fresh_qp;
    logic [23:0] flagged_psn;
    logic [23:0] word_psn;
    longint      last_word;
    longint      flagged_sample;
    longint      nak_sample;
    longint      word_sample;
    string       sampling;
    string       note;
    int          first_index;
    int          packet_index;
    int          flagged_replay;
    int          word_replay;
    int          fresh_index;
    hit = 0;
    packet_qp = (word_qp + 1) % model.num_qp;
    flagged_qp = (word_qp + 2) % model.num_qp;
    fresh_qp = (word_qp + 3) % model.num_qp;

    // one owed PSN each, then a long packet that moves the pointer
    make_ring_room(packet_qp, 1024);
    fill_window(flagged_qp, 1, 64);
    fill_window(word_qp, 1, 64);
    wait_idle();
    flagged_psn = model.limit_seen[flagged_qp] - 1;
    word_psn = model.limit_seen[word_qp] - 1;
    first_index = log_first.size();
    void'(queue_fragment(packet_qp, 1024, KIND_NORMAL));
    wait_packet_start(packet_qp, last_word);
    void'(queue_fragment(fresh_qp, 256, KIND_NORMAL));
    if (last_word - core_cycle < 100) begin
      fail($sformatf("QP %0d packet started too late to place the words before its end", packet_qp));
      wait_idle();
      ack_all(flagged_qp);
      ack_all(word_qp);
      ack_all(packet_qp);
      ack_all(fresh_qp);
      wait_idle();
      return;
    end

    // A word due at cycle E is sampled at E + 1.
    flagged_sample = last_word - random_range(60, 90);
    word_sample = last_word - GRANT_LEAD + shift;
    send_nak(flagged_qp, flagged_psn, 0, int'(flagged_sample - core_cycle - 1));
    if (duplicate_ack) begin
      nak_sample = last_word - random_range(20, 50);
      send_nak(word_qp, word_psn, 0, int'(nak_sample - core_cycle - 1));
      send_ack(word_qp, word_psn - 24'd1, 31, int'(word_sample - core_cycle - 1));
    end else
      send_nak(word_qp, word_psn, 0, int'(word_sample - core_cycle - 1));
    wait_idle();

    // the long packet, both replays and the fresh packet
    packet_index = -1;
    flagged_replay = -1;
    word_replay = -1;
    fresh_index = -1;
    for (int index = first_index; index < log_first.size(); index++) begin
      if (packet_index < 0 && log_qp[index] == packet_qp)
        packet_index = index;
      else if (flagged_replay < 0 && log_qp[index] == flagged_qp && log_psn[index] == flagged_psn &&
               log_first[index] > flagged_sample + GRANT_LEAD)
        flagged_replay = index;
      else if (word_replay < 0 && log_qp[index] == word_qp && log_psn[index] == word_psn && packet_index >= 0)
        word_replay = index;
      else if (fresh_index < 0 && log_qp[index] == fresh_qp)
        fresh_index = index;
    end

    // order at the two boundaries
    if (packet_index < 0 || flagged_replay < 0 || word_replay < 0 || fresh_index < 0)
      fail($sformatf("QP %0d packet, QP %0d or QP %0d replay or QP %0d fresh packet missing (shift %0d)", packet_qp,
                     flagged_qp, word_qp, fresh_qp, shift));
    else begin
      hit = word_sample + GRANT_LEAD + 1 == log_first[flagged_replay];
      note = hit ? ", in the register at the grant edge" : "";
      if (duplicate_ack)
        sampling = $sformatf("NAK sampled at %0d, duplicate ACK at %0d", nak_sample, word_sample);
      else
        sampling = $sformatf("NAK sampled at %0d", word_sample);
      $display("Held flag after QP %0d packet ending at %0d: QP %0d flagged at %0d, QP %0d %s (shift %0d)%s",
               packet_qp, log_last[packet_index], flagged_qp, flagged_sample, word_qp, sampling, shift, note);
      $display("Held flag replays: QP %0d at %0d, QP %0d at %0d, QP %0d fresh at %0d", flagged_qp,
               log_first[flagged_replay], word_qp, log_first[word_replay], fresh_qp, log_first[fresh_index]);
      if (flagged_replay != packet_index + 1)
        fail($sformatf("QP %0d went out at %0d after QP %0d packet, ahead of flagged QP %0d", log_qp[packet_index + 1],
                       log_first[packet_index + 1], packet_qp, flagged_qp));
      else if (word_replay != flagged_replay + 1)
        fail($sformatf("QP %0d went out at %0d ahead of flagged QP %0d (%s, shift %0d)", log_qp[flagged_replay + 1],
                       log_first[flagged_replay + 1], word_qp, sampling, shift));
    end
    ack_all(flagged_qp);
    ack_all(word_qp);
    ack_all(packet_qp);
    ack_all(fresh_qp);
    wait_idle();
  endtask

  // A QP flagged mid-packet takes an ACK of its first one or two PSNs, which
  // leaves replays owed. The ACK is sampled shift cycles off the edge that
  // leaves it in the ACK register at the grant edge ending the packet, or well
  // inside the packet. The QP after the packet's QP in round-robin order has a
  // fresh packet ready, and the flagged QP sits just below the pointer, so only
  // its flag puts it first.
  task automatic acked_flag_round(input int acked_qp, input int shift, input int acked, output bit hit);
    int          packet_qp;
    int          fresh_qp;
    logic [23:0] oldest;
    logic [23:0] expected_psn_first;
    longint      last_word;
    longint      nak_sample;
    longint      ack_sample;
    string       note;
    int          first_index;
    int          packet_index;
    int          next_index;
    hit = 0;
    packet_qp = (acked_qp + 1) % model.num_qp;
    fresh_qp = (acked_qp + 2) % model.num_qp;

    // three outstanding PSNs, then a long packet that moves the pointer
    make_ring_room(packet_qp, 1024);
    make_ring_room(fresh_qp, 256);
    make_ring_room(acked_qp, 192);
    fill_window(acked_qp, 3, 64);
    wait_idle();
    oldest = model.limit_seen[acked_qp] - 3;
    first_index = log_first.size();
    void'(queue_fragment(packet_qp, 1024, KIND_NORMAL));
    wait_packet_start(packet_qp, last_word);
    void'(queue_fragment(fresh_qp, 256, KIND_NORMAL));
    if (last_word - core_cycle < 100) begin
      fail($sformatf("QP %0d packet started too late to place the words before its end", packet_qp));
      wait_idle();
      ack_all(acked_qp);
      ack_all(packet_qp);
      ack_all(fresh_qp);
      wait_idle();
      return;
    end

    // NAK of the oldest PSN, then the ACK; a word due at cycle E is sampled at E + 1
    nak_sample = last_word - random_range(70, 90);
    ack_sample = last_word - GRANT_LEAD + shift;
    send_nak(acked_qp, oldest, 0, int'(nak_sample - core_cycle - 1));
    send_ack(acked_qp, oldest + 24'(acked - 1), 31, int'(ack_sample - core_cycle - 1));
    wait_idle();

    // An ACK taken before the grant cycle has moved N past the acknowledged PSNs.
    expected_psn_first = ack_sample + 1 < last_word - 3 ? oldest + 24'(acked) : oldest;
    packet_index = -1;
    for (int index = first_index; index < log_first.size(); index++)
      if (packet_index < 0 && log_qp[index] == packet_qp)
        packet_index = index;
    next_index = packet_index + 1;
    if (packet_index < 0 || next_index >= log_first.size()) begin
      fail($sformatf("QP %0d packet or the packet after it missing (ACK of QP %0d, shift %0d)", packet_qp, acked_qp,
                     shift));
    end else begin
      hit = ack_sample + GRANT_LEAD + 1 == log_first[next_index];
      note = hit ? ", in the register at the grant edge" : "";
      $display("Acked flag after QP %0d packet ending at %0d: QP %0d NAK of PSN %06x sampled at %0d, ACK of PSN %06x at %0d (shift %0d)%s",
               packet_qp, log_last[packet_index], acked_qp, oldest, nak_sample, oldest + 24'(acked - 1), ack_sample, shift,
               note);
      $display("Acked flag next packet: QP %0d PSN %06x at %0d", log_qp[next_index], log_psn[next_index],
               log_first[next_index]);
      if (log_first[next_index] != log_last[packet_index] + 1)
        fail($sformatf("QP %0d packet ending at %0d followed by an idle gap to %0d", packet_qp, log_last[packet_index],
                       log_first[next_index]));
      if (log_qp[next_index] != acked_qp || log_psn[next_index] != expected_psn_first)
        fail($sformatf("QP %0d PSN %06x went out at %0d after QP %0d packet, expected flagged QP %0d PSN %06x (NAK at %0d, ACK at %0d, shift %0d)",
                       log_qp[next_index], log_psn[next_index], log_first[next_index], packet_qp, acked_qp,
                       expected_psn_first, nak_sample, ack_sample, shift));
    end
    ack_all(acked_qp);
    ack_all(packet_qp);
    ack_all(fresh_qp);
    wait_idle();
  endtask

  // Two QPs owe replays in round-robin order. The lower one is rewound at an
  // idle output and the upper one is flagged inside that replay. A NAK for a
  // third QP outside the pair is sampled shift cycles off the edge that leaves it
  // in the NAK register at the grant edge ending the lower QP's second replay.
  // A grant from the registered NAK must leave the round-robin pointer where it
  // was, and a flagged grant must move it.
  task automatic pointer_round(input int rewound_qp, input int shift, output bit hit);
    int          flagged_qp;
    int          nacked_qp;
    logic [23:0] rewound_oldest;
    logic [23:0] flagged_oldest;
    logic [23:0] nacked_psn;
    longint      last_word;
    longint      flagged_sample;
    longint      nak_sample;
    int          first_index;
    int          nacked_replay;
    bit          nacked_flagged;
    string       sampling;
    int          expected_qp [$];
    logic [23:0] expected_psn_order [$];
    string       expected_reason [$];
    hit = 0;
    flagged_qp = rewound_qp + 2;
    nacked_qp = (rewound_qp + 4) % model.num_qp;

    // room for three full packets before each ring end
    for (int qp = rewound_qp; qp <= flagged_qp; qp += 2) begin
      longint room;
      room = longint'(model.qp_config[qp].ring_size) - model.ring_offset[qp];
      if (room < 3 * MAX_PAYLOAD) begin
        void'(queue_fragment(qp, int'(room), KIND_NORMAL));
        wait_idle();
        ack_all(qp);
        wait_idle();
      end
    end
    make_ring_room(nacked_qp, 64);

    // three outstanding PSNs each, one for the NAKed QP, the rewound QP last
    fill_window(nacked_qp, 1, 64);
    fill_window(flagged_qp, 3, MAX_PAYLOAD);
    fill_window(rewound_qp, 3, MAX_PAYLOAD);
    wait_idle();
    rewound_oldest = model.limit_seen[rewound_qp] - 24'd3;
    flagged_oldest = model.limit_seen[flagged_qp] - 24'd3;
    nacked_psn = model.limit_seen[nacked_qp] - 24'd1;
    first_index = log_first.size();

    // rewind, then flag the upper QP inside the first replay
    send_nak(rewound_qp, rewound_oldest);
    wait_packet_start(rewound_qp, last_word);
    flagged_sample = last_word - random_range(20, 90);
    send_nak(flagged_qp, flagged_oldest, 0, int'(flagged_sample - core_cycle - 1));

    // NAK at the end of the rewound QP's second replay; a word due at cycle E is sampled at E + 1
    wait_core(int'(last_word - core_cycle) + 1);
    wait_packet_start(flagged_qp, last_word);
    wait_core(int'(last_word - core_cycle) + 1);
    wait_packet_start(rewound_qp, last_word);
    nak_sample = last_word - GRANT_LEAD + shift;
    send_nak(nacked_qp, nacked_psn, 0, int'(nak_sample - core_cycle - 1));
    wait_idle();

    nacked_replay = -1;
    for (int index = first_index; index < log_first.size(); index++)
      if (nacked_replay < 0 && log_qp[index] == nacked_qp && log_psn[index] == nacked_psn)
        nacked_replay = index;
    if (nacked_replay < 0 || log_first.size() - first_index != 7) begin
      fail($sformatf("QP %0d NAK at %0d: %0d packets after the rewind of QP %0d, expected 7 with QP %0d PSN %06x among them",
                     nacked_qp, nak_sample, log_first.size() - first_index, rewound_qp, nacked_qp, nacked_psn));
      ack_all(rewound_qp);
      ack_all(flagged_qp);
      ack_all(nacked_qp);
      wait_idle();
      return;
    end
    hit = log_first[nacked_replay] == nak_sample + GRANT_LEAD + 1;
    nacked_flagged = !hit && nacked_replay == first_index + 3;
    sampling = hit ? "granted from its register" : nacked_flagged ? "flagged" : "flagged after the boundary";
    $display("Pointer round: QP %0d rewound, QP %0d flagged at %0d, QP %0d NAK sampled at %0d (shift %0d), %s",
             rewound_qp, flagged_qp, flagged_sample, nacked_qp, nak_sample, shift, sampling);

    // expected order of the seven packets
    expected_qp = '{rewound_qp, flagged_qp, rewound_qp};
    expected_psn_order = '{rewound_oldest, flagged_oldest, rewound_oldest + 24'd1};
    expected_reason = '{"the rewind at an idle output", "the flagged QP first",
                        $sformatf("the grant of flagged QP %0d moves the pointer to it", flagged_qp)};
    if (hit) begin
      expected_qp = {expected_qp, nacked_qp, flagged_qp, rewound_qp, flagged_qp};
      expected_psn_order = {expected_psn_order, nacked_psn, flagged_oldest + 24'd1, rewound_oldest + 24'd2,
                            flagged_oldest + 24'd2};
      expected_reason = {expected_reason, "the registered NAK at the boundary",
                         $sformatf("the grant from QP %0d's registered NAK leaves the pointer at QP %0d", nacked_qp,
                                   rewound_qp),
                         "round-robin order", "round-robin order"};
    end else if (nacked_flagged) begin
      expected_qp = {expected_qp, nacked_qp, rewound_qp, flagged_qp, flagged_qp};
      expected_psn_order = {expected_psn_order, nacked_psn, rewound_oldest + 24'd2, flagged_oldest + 24'd1,
                            flagged_oldest + 24'd2};
      expected_reason = {expected_reason, "the flagged QP first",
                         $sformatf("the grant of flagged QP %0d moves the pointer to it", nacked_qp),
                         "round-robin order", "round-robin order"};
    end else begin
      expected_qp = {expected_qp, flagged_qp, nacked_qp, rewound_qp, flagged_qp};
      expected_psn_order = {expected_psn_order, flagged_oldest + 24'd1, nacked_psn, rewound_oldest + 24'd2,
                            flagged_oldest + 24'd2};
      expected_reason = {expected_reason, "round-robin order", "the flagged QP first",
                         $sformatf("the grant of flagged QP %0d moves the pointer to it", nacked_qp),
                         "round-robin order"};
    end
    foreach (expected_qp[position]) begin
      int index;
      index = first_index + position;
      if (log_qp[index] != expected_qp[position] || log_psn[index] != expected_psn_order[position]) begin
        fail($sformatf("pointer round, QP %0d NAK %s: packet %0d at %0d is QP %0d PSN %06x, expected QP %0d PSN %06x (%s)",
                       nacked_qp, sampling, position + 1, log_first[index], log_qp[index], log_psn[index],
                       expected_qp[position], expected_psn_order[position], expected_reason[position]));
        break;
      end
    end
    ack_all(rewound_qp);
    ack_all(flagged_qp);
    ack_all(nacked_qp);
    wait_idle();
  endtask

  // Core reset while a fragment of an absent QP is being discarded.
  task automatic reset_in_discard(input int words_before);
    rtx_fragment fragment;
    fragment = queue_fragment(200 + words_before % 50, 4000, KIND_NORMAL);
    while (agg_current != fragment || fragment.words_accepted < words_before)
      @(posedge clk_ing);
    #(real'(random_range(0, 8)) + 0.43);
    reset_pulse(1, 200.0);
    recover_core();
    open_credit();
    background_traffic(4);
    wait_core(300);
  endtask

  // A short or long fragment just before a reset, so its count is crossing.
  task automatic reset_in_count(input int which, input int delay);
    void'(queue_fragment(random_range(0, model.num_qp - 1), random_range(2, 20) * 8,
                         delay % 2 == 0 ? KIND_SHORT : KIND_LONG));
    while (agg_busy())
      @(posedge clk_ing);
    repeat (delay) @(posedge clk_ing);
    #(real'(random_range(0, 8)) + 0.29);
    reset_pulse(which, 200.0);
    if (which & 1) begin
      recover_core();
      open_credit();
    end
    for (int index = 0; index < 6; index++)
      void'(queue_fragment(random_range(0, model.num_qp - 1), random_range(2, 30) * 8, random_range(1, 2)));
    settle(100, 20000);
    check_globals();
  endtask

  task automatic test_priority();
    int boundary_hits [2];
    int held_hits [2];
    bit hit;
    measure_throughput = 1;
    measure_latency = 2;
    watchdog_cycles = 300000;
    start_block(1);
    configure_all(TIMER_NONE, 4096, 65536);
    responder_auto = 0;
    credit_delay_low = 2;
    credit_delay_high = 6;
    open_credit();
    for (int rewound = 0; rewound < model.num_qp; rewound++)
      priority_round(rewound);

    // round-robin pointer after a grant from the registered NAK and after a flagged grant
    if (model.num_qp < 5)
      fail($sformatf("%0d QPs, too few to place a NAK outside two QPs owing replays", model.num_qp));
    else
      for (int rewound = 0; rewound + 2 < model.num_qp && rewound < 4; rewound++) begin
        int pointer_hits;
        pointer_hits = 0;
        for (int shift = -1; shift <= 1; shift++) begin
          pointer_round(rewound, shift, hit);
          pointer_hits += hit;
        end
        if (pointer_hits == 0)
          fail($sformatf("no NAK granted from its register at the boundary in the pointer rounds of QP %0d", rewound));
      end

    // flagged NAK against a NAK registered at the grant edge
    boundary_hits = '{0, 0};
    for (int shift = -3; shift <= 3; shift++)
      for (int above = 0; above < 2; above++) begin
        boundary_round((2 * (shift + 3) + above) % model.num_qp, shift, above, hit);
        boundary_hits[above] += hit;
      end
    if (boundary_hits[0] == 0 || boundary_hits[1] == 0)
      fail($sformatf("no NAK in the register at the grant edge (%0d with the flagged QP below the pointer, %0d above)",
                     boundary_hits[0], boundary_hits[1]));

    // flag held over a boundary, word at the grant edge
    if (model.num_qp < 4)
      fail($sformatf("%0d QPs, too few to hold a flag over a boundary", model.num_qp));
    else
      for (int word_qp = 0; word_qp < model.num_qp; word_qp++) begin
        held_hits = '{0, 0};
        for (int shift = -3; shift <= 3; shift++)
          for (int duplicate = 0; duplicate < 2; duplicate++) begin
            held_flag_round(word_qp, shift, duplicate, hit);
            held_hits[duplicate] += hit;
          end
        if (held_hits[0] == 0 || held_hits[1] == 0)
          fail($sformatf("no word of QP %0d in the register at the grant edge (%0d NAKs, %0d duplicate ACKs)", word_qp,
                         held_hits[0], held_hits[1]));
      end

    // flag held over an ACK that leaves replays owed, one or two PSNs acknowledged
    for (int acked_qp = 0; acked_qp < model.num_qp; acked_qp++) begin
      int acked_hits;
      acked_hits = 0;
      for (int shift = -3; shift <= 3; shift++) begin
        acked_flag_round(acked_qp, shift, 1 + (shift + acked_qp + 3) % 2, hit);
        acked_hits += hit;
      end
      acked_flag_round(acked_qp, -random_range(20, 40), random_range(1, 2), hit);
      if (acked_hits == 0)
        fail($sformatf("no ACK of QP %0d in the register at the grant edge", acked_qp));
    end
    settle(100, 20000);
    check_everything();

    responder_auto = 1;
    coalesce = 2;
    for (int round = 0; round < 3; round++)
      reset_in_discard(40 + round * 150);
    settle(200, 40000);
    check_everything();
    for (int delay = 0; delay < 12; delay++)
      reset_in_count(2, delay);
    for (int delay = 0; delay < 4; delay++)
      reset_in_count(1, delay * 3);
    finish_traffic();
  endtask

  // ==========================================================================
  // CORE RESET AGAINST THE READY OUTPUTS
  // ==========================================================================
  // rst_core_n alone falls offset ns after a rising edge of clk_axi or
  // clk_ing, with fragment words flowing and a TIMER write and an ID read on
  // offer, before the assertion (request_edges below 0) or that many clk_axi
  // edges after it. Both requests must be answered. A fragment that starts
  // after the reset must be kept, so the probe behind the flush is discarded
  // at the head and recorded.
  int odd_reads;                     // ID reads answered OKAY with other data
  int lost_writes;                   // OKAY writes that the reset cleared

  task automatic core_reset_at(input int point, input bit ingress_edge, input real offset, input int request_edges);
    localparam logic [31:0] TIMER_RESET = 32'h0710FFFF;
    localparam logic [31:0] TIMER_PROBE = 32'h06331234;
    rtx_fragment probe;
    logic [31:0] timer;
    logic [31:0] value;
    int          response;
    bit          done;
    longint      address_cycle;
    longint      response_cycle;
    longint      start;
    logic [31:0] discarded;
    logic [31:0] tag;
    logic [31:0] qp;

    // words on offer: short fragments of absent QPs leave the head at once
    for (int index = 0; index < 8; index++)
      void'(queue_fragment(random_range(model.num_qp, 199), random_range(1, 4) * 8, KIND_NORMAL));
    repeat (6) @(posedge clk_ing);

    if (ingress_edge)
      @(posedge clk_ing);
    else
      @(posedge clk_axi);
    fork
      begin
        #(offset);
        reset_pulse(1, 200.0);
      end
      begin
        if (request_edges >= 0) begin
          #(offset);
          repeat (request_edges) @(posedge clk_axi);
          // Each delayed assignment of the AXI tasks runs as a blocking delay in this simulator, so
          // a write takes 6 ns to put itself on offer. Started closer than that to a clk_axi edge, a
          // task missed the edge at which its address was taken (reset 10 of the line-coverage build).
          if (axi_rise_time + 2.0 * core_period - $realtime < 6.0 * DRIVE_DELAY + 0.5)
            @(posedge clk_axi);
        end
        fork
          write_register(REG_TIMER, TIMER_PROBE, 4'hF, point % 3);
          begin
            axi_read(REG_ID, value, response, done, address_cycle, response_cycle);
            if (!done)
              fail($sformatf("core reset %0d: ID read on offer at the reset was not answered", point));
            else if (response == 2 ? value != 0 : response != 0)
              fail($sformatf("core reset %0d: ID read on offer at the reset returned 0x%08x with response %0d",
                             point, value, response));
            else if (response == 0 && value != (32'h52540100 | model.num_qp)) begin
              // A read taken while the core is in reset returns undefined data.
              odd_reads++;
              $display("core reset %0d: ID read taken at %0d, rst_core_n low from %0d, answered OKAY with 0x%08x",
                       point, address_cycle, epoch, value);
            end
          end
        join
      end
    join

    // flush, then the fragment on the port runs out into the dropping ingress
    start = core_cycle;
    while (agg_current != null || frag_ready_s !== 1'b1) begin
      @(posedge clk_ing);
      if (core_cycle - start > 4000) begin
        fail($sformatf("core reset %0d: ingress not ready again within 4000 cycles", point));
        break;
      end
    end

    probe = queue_fragment(200 + point % 50, 64, KIND_NORMAL);
    while (agg_busy())
      @(posedge clk_ing);
    wait_core(60);
    model.retire_discards();
    read_value(REG_FRAGMENTS_DISCARDED, discarded);
    read_value(REG_DISCARD_TAG, tag);
    read_value(REG_DISCARD_QP, qp);
    if (discarded < 1 || discarded > 2 || tag != probe.tag || qp != {24'h0, probe.qp})
      fail($sformatf("core reset %0d: probe fragment tag %08x of QP %0d not kept after the reset: %s", point,
                     probe.tag, probe.qp, $sformatf("FRAGMENTS_DISCARDED %0d, DISCARD_TAG %08x, DISCARD_QP %0d",
                                                    discarded, tag, qp)));

    // A write that met the core in reset may be cleared, but never split.
    axi_read(REG_TIMER, timer, response, done, address_cycle, response_cycle);
    if (!done || response != 0 || (timer != TIMER_PROBE && timer != TIMER_RESET))
      fail($sformatf("core reset %0d: TIMER reads 0x%08x (response %0d) after a write of 0x%08x around the reset",
                     point, timer, response, TIMER_PROBE));
    else if (timer != model.timer) begin
      lost_writes++;
      model.write_taken = core_cycle - 2;
      void'(model.write_register(REG_TIMER, timer, 4'hF, core_cycle));
    end
  endtask

  // Requests offered up to three clk_axi edges after the assertion reach the
  // last edge at which the readies may still be high. The edge rule is judged
  // from here to the end of the run.
  task automatic core_reset_offsets();
    int resets;
    int words_before;
    int requests_before;
    edge_watch = 1;
    agg_idle_percent = 0;
    words_before = words_in_core_reset;
    requests_before = requests_in_core_reset;
    resets = 0;

    // through the clk_axi period, requests on offer first
    for (int step = 0; step < 10; step++) begin
      core_reset_at(resets, 0, 0.2 + step * 16.667 / 10.0, -1);
      resets++;
    end

    // through the clk_ing period, requests after the assertion
    for (int step = 0; step < 8; step++) begin
      core_reset_at(resets, 1, 0.2 + step * 12.5 / 8.0, step % 4);
      resets++;
    end
    $display("core reset offsets: %0d resets, %0d output changes between edges, %0d AXI transfers and %0d fragment words taken with rst_core_n low",
             resets, edge_breaks, requests_in_core_reset - requests_before, words_in_core_reset - words_before);
    $display("core reset offsets: %0d ID reads taken in the reset answered OKAY without the ID, %0d TIMER writes answered OKAY and cleared",
             odd_reads, lost_writes);
    check_register(REG_ID);
    recover_core();
    background_traffic(6);
    wait_core(300);
  endtask

  // ==========================================================================
  // TIMER WRITES WHILE A TIMER RUNS
  // ==========================================================================
  // One QP's packet stays unacknowledged, and TIMER is written wait_cycles
  // after its grant with a TIMEOUT that the count has passed. The replay must
  // start within TIMEOUT x (TICK + 1) cycles of the write's response, plus one
  // edge from the rewind to the grant (eligibility uses the state held at the
  // start of the cycle) and the grant lead.
  task automatic timer_write_round(input int qp, input logic [31:0] start_timer, input int wait_cycles,
                                   input logic [31:0] new_timer);
    int          first;
    int          sent;
    int          replay;
    longint      grant;
    longint      taken;
    longint      answered;
    longint      latest;
    longint      start;
    logic [23:0] psn;
    write_register(REG_TIMER, start_timer);
    first = log_first.size();
    void'(queue_fragment(qp, 64, KIND_NORMAL));
    wait_packets(qp, 1);
    sent = first;
    while (sent < log_first.size() && log_qp[sent] != qp)
      sent++;
    if (sent >= log_first.size()) begin
      fail($sformatf("TIMER write: no packet of QP %0d", qp));
      return;
    end
    grant = log_first[sent] - GRANT_LEAD;
    psn = log_psn[sent];

    wait_core(int'(grant + wait_cycles - core_cycle));
    write_register(REG_TIMER, new_timer, 4'hF, 0);
    taken = axi_write_taken;
    answered = axi_write_answered;
    latest = answered + longint'(new_timer[23:16]) * (longint'(new_timer[15:0]) + 1) + 1 + GRANT_LEAD;

    // replay, waited for past the bound to measure a late one
    replay = -1;
    start = core_cycle;
    while (replay < 0 && core_cycle - start < 3000) begin
      @(posedge clk_core);
      for (int index = sent + 1; index < log_first.size(); index++)
        if (replay < 0 && log_qp[index] == qp)
          replay = index;
    end
    if (replay < 0)
      fail($sformatf("TIMER 0x%08x written %0d cycles after the grant of QP %0d PSN %06x: no replay within 3000 cycles",
                     new_timer, taken - grant, qp, psn));
    else if (log_psn[replay] != psn || log_first[replay] - GRANT_LEAD <= taken + 1)
      fail($sformatf("TIMER 0x%08x: QP %0d sent PSN %06x at %0d, expected the replay of PSN %06x after the write taken at %0d",
                     new_timer, qp, log_psn[replay], log_first[replay], psn, taken));
    else if (log_first[replay] > latest)
      fail($sformatf("TIMER 0x%08x written %0d cycles after the grant of QP %0d PSN %06x: replay at %0d, %0d cycles after the response at %0d, latest %0d",
                     new_timer, taken - grant, qp, psn, log_first[replay], log_first[replay] - answered, answered,
                     latest));
    else
      $display("TIMER 0x%08x written %0d cycles after the grant of QP %0d PSN %06x: replay %0d cycles after the response (latest %0d)",
               new_timer, taken - grant, qp, psn, log_first[replay] - answered, latest - answered);
    send_ack(qp, psn);
    wait_idle();
  endtask

  // Only the QP under test stays enabled, so its timer is the only one running.
  task automatic timer_writes_while_running(input int qp);
    bit was_enabled [MAX_QP];
    wait_idle();
    for (int other = 0; other < model.num_qp; other++) begin
      was_enabled[other] = model.enabled[other];
      if (other != qp && model.enabled[other])
        disable_qp(other);
    end

    // TICK 8: TIMEOUT 250 lowered to 6 at a count above 100
    timer_write_round(qp, 32'h07FA0008, 1000, 32'h07060008);

    // TICK 4: timeouts off, then TIMEOUT 3 at a count above 100
    timer_write_round(qp, 32'h07000004, 530, 32'h07030004);

    write_register(REG_TIMER, timer_value(7, 20, 3));
    for (int other = 0; other < model.num_qp; other++)
      if (other != qp && was_enabled[other])
        enable_qp(other);
  endtask
