  // ==========================================================================
  // COMMON STEPS
  // ==========================================================================
  localparam logic [31:0] TIMER_NONE = 32'h0700FFFF;      // timeouts off, retry limit 7

  function automatic logic [31:0] timer_value(int tick, int timeout, int retry_limit);
    return {5'h0, 3'(retry_limit), 8'(timeout), 16'(tick)};
  endfunction

  // Bring the block out of the power-up reset and start the aggregator.
  task automatic start_block(input bit check_reset_values = 1);
    // The resets start released and fall at 50 ns. From a random start a reset
    // synchronizer may already hold 0, and a pin held low from time 0 would then
    // give its flops no falling edge to clear on.
    #(50.0);
    rst_axi_n = 1'b0;
    rst_core_n = 1'b0;
    rst_ing_n = 1'b0;
    #(150.0);
    checking = 1;
    #(100.0);
    axi_idle();
    fork
      begin #(real'(random_range(0, 20))); rst_axi_n = 1'b1; end
      begin #(real'(random_range(0, 20))); rst_core_n = 1'b1; end
      begin #(real'(random_range(0, 20))); rst_ing_n = 1'b1; end
    join
    agg_enable = 1;
    wait_core(60);
    discover_qps();
    if (check_reset_values)
      check_everything();
  endtask

  // The QP count is the block's parameter: take it from the ID register.
  task automatic discover_qps();
    logic [31:0] value;
    int          response;
    bit          done;
    longint      address_cycle;
    longint      response_cycle;
    axi_read(REG_ID, value, response, done, address_cycle, response_cycle);
    if (!done || value[31:8] != 24'h525401 || value[7:0] < 1 || value[7:0] > MAX_QP)
      fail($sformatf("ID register reads 0x%08x", value));
    else
      model.num_qp = value[7:0];
  endtask

  task automatic send_word(input int qp, input logic [23:0] psn, input logic [7:0] syndrome, input int delay = 1);
    schedule_word(ack_word(qp, psn, syndrome), core_cycle + delay);
  endtask

  task automatic send_ack(input int qp, input logic [23:0] psn, input int code = 31, input int delay = 1);
    send_word(qp, psn, {1'($urandom), 2'b00, 5'(code)}, delay);
  endtask

  task automatic send_nak(input int qp, input logic [23:0] psn, input int code = 0, input int delay = 1);
    send_word(qp, psn, {1'($urandom), 2'b11, 5'(code)}, delay);
  endtask

  // Acknowledge everything a QP has sent.
  task automatic ack_all(input int qp, input int code = 31);
    if (model.limit_seen[qp] != model.qp_config[qp].initial_psn[23:0] || model.packets_fresh > 0)
      send_ack(qp, model.limit_seen[qp] - 1, code);
  endtask

  // After an enable the credit limit equals the initial PSN, so a QP sends one
  // packet and waits for an ACK that opens its credit.
  task automatic open_credit();
    for (int qp = 0; qp < model.num_qp; qp++)
      void'(queue_fragment(qp, 64, KIND_NORMAL));
    wait_packets(-1, model.num_qp);
    for (int qp = 0; qp < model.num_qp; qp++)
      send_ack(qp, model.limit_seen[qp] - 1, 31, 1 + qp);
    wait_idle();
  endtask

  // Wait until the output has been idle for cycles and the aggregator is empty.
  task automatic wait_idle(input int cycles = 40, input int limit = 40000);
    longint quiet_since;
    longint start;
    quiet_since = core_cycle;
    start = core_cycle;
    while (core_cycle - quiet_since < cycles) begin
      @(posedge clk_core);
      if (pkt_valid_s === 1'b1 || rx_active || agg_busy() || ack_queue_due.size() > 0)
        quiet_since = core_cycle;
      if (core_cycle - start > limit) begin
        fail($sformatf("output did not go idle within %0d cycles", limit));
        break;
      end
    end
  endtask

  // Wait until n more packets of qp (any QP when qp < 0) have been received.
  task automatic wait_packets(input int qp, input int count, input int limit = 20000);
    int     seen;
    int     index;
    longint start;
    seen = 0;
    index = log_first.size();
    start = core_cycle;
    while (seen < count) begin
      @(posedge clk_core);
      while (index < log_first.size()) begin
        if (qp < 0 || log_qp[index] == qp)
          seen++;
        index++;
      end
      if (core_cycle - start > limit) begin
        fail($sformatf("waited %0d cycles for %0d packets of QP %0d, saw %0d", limit, count, qp, seen));
        break;
      end
    end
  endtask

  // Wait for the first word of a packet of qp to be in flight; returns the cycle of its last word.
  task automatic wait_packet_start(input int qp, output longint last_word, input int limit = 20000);
    longint start;
    start = core_cycle;
    last_word = 0;
    forever begin
      @(posedge clk_core);
      if (rx_active && rx_words.size() >= 7 && (qp < 0 || rx_qp == qp)) begin
        last_word = rx_first + 7 + (rx_words[6][31:0] + 7) / 8 - (rx_words[6][2:0] == 0 ? 0 : 1);
        break;
      end
      if (core_cycle - start > limit) begin
        fail($sformatf("no packet of QP %0d started within %0d cycles", qp, limit));
        break;
      end
    end
  endtask

  // Drain every QP, acknowledge all, and compare every register with the model.
  task automatic finish_traffic(input bit expect_all_delivered = 1);
    packet_loss_percent = 0;
    ack_loss_percent = 0;
    ready_low_percent = 0;
    ready_forced_low = 0;
    ready_hold_low = 0;
    credit_withhold = 0;
    while (mac_held > credit_due.size())
      credit_due.push_back(core_cycle + random_range(2, 20));
    settle(300, 80000, expect_all_delivered);
    for (int qp = 0; qp < model.num_qp; qp++)
      if (model.enabled[qp] && expected_psn[qp] != model.qp_config[qp].initial_psn[23:0])
        send_ack(qp, expected_psn[qp] - 1, 31, 1 + qp);
    settle(100, 20000, expect_all_delivered);
    check_everything();
    model.final_accounting(expect_all_delivered);
  endtask

  // ==========================================================================
  // WORKLOAD
  // ==========================================================================
  // Sustained traffic over all QPs with fresh data, losses, replays and every
  // kind of ACK. The stall variant adds pkt_ready patterns and starves the link.
  task automatic test_workload(input bit stalls);
    int phases;
    measure_throughput = stalls ? 1 : 2;
    measure_latency = 1;
    watchdog_cycles = 260000;
    start_block();
    configure_all(timer_value(15, 140, 7), 1024, 24576);
    responder_auto = 1;
    coalesce = 2;
    ack_delay_low = 10;
    ack_delay_high = 160;
    packet_loss_percent = 1;
    ack_loss_percent = 1;
    duplicate_ack_percent = 5;
    stale_ack_percent = 5;
    credit_code_random = 0;
    credit_code = 31;
    agg_idle_percent = stalls ? 20 : 2;
    credit_delay_low = stalls ? 20 : 4;
    credit_delay_high = stalls ? 400 : 40;
    phases = stalls ? 12 : 16;
    for (int phase = 0; phase < phases; phase++) begin
      int fragments;
      coalesce = random_range(1, 3);
      credit_code = chance(60) ? 31 : random_range(8, 16);
      fragments = random_range(12, 20);
      for (int index = 0; index < fragments; index++)
        void'(queue_fragment(random_range(0, model.num_qp - 1), random_length(3), KIND_NORMAL));
      // Let the FIFO fill behind a stopped output or an empty link, then release it.
      if (phase % 3 == 1) begin
        if (chance(50))
          ready_hold_low = random_range(300, 700);
        else begin
          credit_withhold = 1;
          wait_core(random_range(300, 700));
          credit_withhold = 0;
          while (mac_held > credit_due.size())
            credit_due.push_back(core_cycle + random_range(1, 8));
        end
      end
      if (stalls) begin
        ready_low_percent = random_range(0, 50);
        if (chance(30))
          ready_hold_low = random_range(500, 2500);
      end
      while (agg_queue.size() > 4)
        wait_core(50);
      if (phase == phases / 2) begin
        settle(200, 60000, 0);
        check_everything();
      end
    end
    ready_low_percent = 0;
    finish_traffic();
  endtask

  // ==========================================================================
  // NAK LATENCY
  // ==========================================================================
  // Fill a QP's window with count short packets that stay unacknowledged.
  task automatic fill_window(input int qp, input int count, input int length = 256);
    for (int index = 0; index < count; index++)
      void'(queue_fragment(qp, length, KIND_NORMAL));
    wait_packets(qp, count);
  endtask

  // A disabled QP keeps an open window of two PSNs, and one ACK or NAK at its
  // oldest PSN reaches the port offset cycles after the write that enables it
  // again. Wherever the word falls against the enable it meets either the
  // disabled QP or the fresh state, so it is ignored and counted.
  task automatic enable_under_word(input int qp, input bit nak, input int offset, output int write_cycles);
    int          base;
    logic [23:0] oldest;
    logic [23:0] initial_psn;
    logic [31:0] acks_before;
    logic [31:0] naks_before;
    logic [31:0] acks_after;
    logic [31:0] naks_after;
    logic [31:0] value;
    int          logged;
    longint      start;
    base = QP_BASE + QP_STRIDE * qp;

    // open window, then disable
    fill_window(qp, 2, 64);
    wait_idle(20);
    oldest = model.limit_seen[qp] - 24'd2;
    disable_qp(qp);
    initial_psn = oldest + 24'h400000 + 24'($urandom % 4096);
    write_register(base + QP_INITIAL_PSN, {8'($urandom), initial_psn});
    read_value(REG_ACKS_IGNORED, acks_before);
    read_value(REG_NAKS_IGNORED, naks_before);

    // enable with the word on its way
    logged = log_first.size();
    if (nak)
      send_nak(qp, oldest, 0, offset);
    else
      send_ack(qp, oldest, 31, offset);
    start = core_cycle;
    write_register(base + QP_CONTROL, 32'h1, 4'hF, 0);
    write_cycles = int'(core_cycle - start);
    responder_enable(qp);
    wait_idle(30);

    // counted, no effect
    read_value(REG_ACKS_IGNORED, acks_after);
    read_value(REG_NAKS_IGNORED, naks_after);
    if (acks_after[15:0] != acks_before[15:0] + 16'(!nak) || naks_after[15:0] != naks_before[15:0] + 16'(nak))
      fail($sformatf("%s for QP %0d at PSN 0x%06x, %0d cycles into the enable: ACKS_IGNORED %0d to %0d, %s",
                     nak ? "NAK" : "ACK", qp, oldest, offset, acks_before[15:0], acks_after[15:0],
                     $sformatf("NAKS_IGNORED %0d to %0d", naks_before[15:0], naks_after[15:0])));
    for (int register_offset = QP_PSN_OLDEST; register_offset <= QP_PSN_LIMIT; register_offset += 4) begin
      read_value(base + register_offset, value);
      if (value != {8'h00, initial_psn})
        fail($sformatf("QP %0d register 0x%02x reads 0x%08x after the enable under a %s at offset %0d, %s", qp,
                       register_offset, value, nak ? "NAK" : "ACK", offset,
                       $sformatf("INITIAL_PSN 0x%06x", initial_psn)));
    end
    check_register(base + QP_STATUS);
    check_register(base + QP_CREDIT_LIMIT);
    for (int index = logged; index < log_first.size(); index++)
      if (log_qp[index] == qp)
        fail($sformatf("QP %0d sent PSN 0x%06x after the enable under a %s at offset %0d, before any fragment",
                       qp, log_psn[index], nak ? "NAK" : "ACK", offset));

    // first PSN after the enable
    logged = log_first.size();
    void'(queue_fragment(qp, 64, KIND_NORMAL));
    wait_packets(qp, 1);
    for (int index = logged; index < log_first.size(); index++)
      if (log_qp[index] == qp && log_psn[index] != initial_psn)
        fail($sformatf("QP %0d sent PSN 0x%06x first after the enable, INITIAL_PSN 0x%06x", qp, log_psn[index],
                       initial_psn));
    send_ack(qp, initial_psn, 31);
    wait_idle(20);
  endtask

  task automatic test_nak();
    longint last_word;
    logic [23:0] oldest;
    measure_throughput = 1;
    measure_latency = 2;
    watchdog_cycles = 120000;
    start_block(0);
    configure_all(TIMER_NONE, 4096, 65536);
    responder_auto = 0;
    credit_delay_low = 2;
    credit_delay_high = 6;
    open_credit();

    // Idle output: rewind to the second of four outstanding PSNs.
    fill_window(0, 4);
    wait_idle();
    send_nak(0, model.limit_seen[0] - 3);
    wait_packets(0, 3);
    wait_idle();
    ack_all(0);

    // Rewind to the oldest PSN, and a NAK for PSN L (nothing to replay).
    fill_window(1, 2);
    wait_idle();
    send_nak(1, model.limit_seen[1] - 2);
    wait_packets(1, 2);
    wait_idle();
    send_nak(1, model.limit_seen[1]);
    wait_idle();
    ack_all(1);

    // Mid-packet: a full packet of QP 2 is on the output when QP 0's NAK arrives.
    fill_window(0, 2);
    wait_idle();
    for (int offset = 0; offset < 130; offset += 43) begin
      void'(queue_fragment(2, 1024, KIND_NORMAL));
      wait_packet_start(2, last_word);
      send_nak(0, model.limit_seen[0] - 2, 0, offset);
      wait_idle();
      ack_all(2);
    end
    ack_all(0);
    wait_idle();

    // The next packet is already granted when the NAK is sampled: sweep the NAK
    // around the boundary of back-to-back full packets of QPs 2 and 3.
    for (int offset = -7; offset <= 2; offset++) begin
      int target;
      int targets [3];
      targets = '{1, 4, model.num_qp - 1};
      target = targets[(offset + 7) % 3];
      fill_window(target, 2);
      wait_idle();
      ready_hold_low = 60;
      void'(queue_fragment(2, 1024, KIND_NORMAL));
      void'(queue_fragment(3, 1024, KIND_NORMAL));
      void'(queue_fragment(2, 1024, KIND_NORMAL));
      wait_packet_start(2, last_word);
      wait_core(int'(last_word - core_cycle) + offset - 1);
      send_nak(target, model.limit_seen[target] - 2, 0, 1);
      wait_idle();
      ack_all(2);
      ack_all(3);
      ack_all(target);
      wait_idle();
    end

    // Two NAKs for different QPs in successive cycles, at an idle output and mid-packet.
    for (int round = 0; round < 2; round++) begin
      fill_window(0, 3);
      fill_window(1, 3);
      wait_idle();
      if (round == 1) begin
        void'(queue_fragment(2, 1024, KIND_NORMAL));
        wait_packet_start(2, last_word);
      end
      send_nak(0, model.limit_seen[0] - 3, 0, 20);
      send_nak(1, model.limit_seen[1] - 2, 0, 21);
      wait_idle();
      ack_all(0);
      ack_all(1);
      ack_all(2);
      wait_idle();
    end

    // ACK and NAK for one QP back to back, then a NAK outside the window.
    fill_window(5, 4);
    wait_idle();
    oldest = model.limit_seen[5] - 4;
    send_ack(5, oldest, 31, 5);
    send_nak(5, oldest + 2, 0, 6);
    send_nak(5, oldest + 9, 0, 8);
    send_nak(5, oldest - 3, 0, 9);
    wait_idle();
    ack_all(5);

    // Credit pulses around the grant made from a NAK, with buffers held by the MAC.
    for (int offset = -2; offset <= 2; offset++) begin
      fill_window(model.num_qp - 2, 2);
      wait_idle();
      credit_withhold = 1;
      void'(queue_fragment(model.num_qp - 1, 64, KIND_NORMAL));
      wait_packets(model.num_qp - 1, 1);
      wait_idle();
      send_nak(model.num_qp - 2, model.limit_seen[model.num_qp - 2] - 2, 0, 4);
      credit_due.push_back(core_cycle + 4 + offset);
      wait_idle();
      check_register(REG_LINK_CREDIT);
      credit_withhold = 0;
      while (mac_held > credit_due.size())
        credit_due.push_back(core_cycle + random_range(1, 8));
      wait_idle();
      ack_all(model.num_qp - 2);
      ack_all(model.num_qp - 1);
    end

    // Fatal NAK stops the QP; ACKs and NAKs for it are then ignored.
    fill_window(3, 2);
    wait_idle();
    send_nak(3, model.limit_seen[3] - 1, 2);
    wait_idle();
    send_ack(3, model.limit_seen[3] - 1);
    send_nak(3, model.limit_seen[3] - 2);
    wait_idle();
    for (int qp = 0; qp < model.num_qp; qp++)
      if (qp != 3)
        ack_all(qp);
    finish_traffic();
  endtask

  // ==========================================================================
  // ACKS AND CREDIT
  // ==========================================================================
  task automatic test_acks();
    logic [23:0] oldest;
    measure_throughput = 1;
    measure_latency = 1;
    watchdog_cycles = 160000;
    start_block(0);
    configure_all(TIMER_NONE, 8192, 65536);
    responder_auto = 0;
    open_credit();

    // Coalesced, duplicate, stale and beyond-limit ACKs.
    fill_window(0, 4);
    wait_idle();
    oldest = model.limit_seen[0] - 4;
    send_ack(0, oldest + 2);
    send_ack(0, oldest + 2, 31, 3);
    send_ack(0, oldest, 31, 5);
    send_ack(0, oldest + 9, 31, 7);
    send_ack(0, oldest + 4, 31, 9);
    send_ack(0, oldest + 3, 31, 11);
    wait_idle();

    // A full window at the head: four packets out, the fifth waits for an ACK
    // and holds back the fragment of QP 1 behind it.
    for (int index = 0; index < 6; index++)
      void'(queue_fragment(0, 128, KIND_NORMAL));
    void'(queue_fragment(1, 128, KIND_NORMAL));
    wait_packets(0, 4);
    wait_core(500);
    check_qp(0);
    send_ack(0, model.limit_seen[0] - 3);
    wait_idle();
    ack_all(0);
    ack_all(1);
    wait_idle();

    // Words for no local QP and syndromes that the block does not take.
    schedule_word({~model.ack_qpn[7:3], 3'd0, 24'h0, 8'h1F, 24'h0}, core_cycle + 1);
    schedule_word({model.ack_qpn[7:3] ^ 5'h1, 3'd2, 24'h0, 8'h60, 24'h0}, core_cycle + 2);
    if (model.num_qp < MAX_QP)
      schedule_word({model.ack_qpn[7:3], 3'(model.num_qp), 24'h0, 8'h1F, 24'h0}, core_cycle + 4);
    send_word(0, model.limit_seen[0], 8'h20);
    send_word(0, model.limit_seen[0], 8'h41, 3);
    send_word(0, model.limit_seen[0], 8'h65, 5);
    send_word(0, model.limit_seen[0], 8'h7F, 7);
    send_word(0, model.limit_seen[0], 8'hE9, 9);
    wait_idle();
    check_globals();

    // Every credit code: one packet, then an ACK with the code, then CREDIT_LIMIT.
    for (int code = 0; code < 32; code++) begin
      void'(queue_fragment(1, 64, KIND_NORMAL));
      wait_packets(1, 1);
      send_ack(1, model.limit_seen[1] - 1, code);
      wait_idle(10);
      check_register(QP_BASE + QP_STRIDE * 1 + QP_CREDIT_LIMIT);
    end

    // Zero credit at the head: one packet past the limit, then the head waits
    // and holds back the fragment of QP 3 behind it.
    void'(queue_fragment(2, 64, KIND_NORMAL));
    wait_packets(2, 1);
    send_ack(2, model.limit_seen[2] - 1, 0);
    wait_idle();
    void'(queue_fragment(2, 3000, KIND_NORMAL));
    void'(queue_fragment(3, 200, KIND_NORMAL));
    wait_packets(2, 1);
    wait_core(600);
    check_qp(2);
    send_ack(2, model.limit_seen[2] - 1, 1);
    wait_packets(2, 1);
    wait_core(300);
    send_ack(2, model.limit_seen[2] - 1, 3);
    wait_packets(3, 1);
    ack_all(3);
    wait_idle();
    ack_all(2, 31);

    // A packet sent past the credit limit is lost and must be replayed
    // without end-to-end credit.
    void'(queue_fragment(4, 64, KIND_NORMAL));
    wait_packets(4, 1);
    send_ack(4, model.limit_seen[4] - 1, 0);
    wait_idle();
    drop_next[4] = model.limit_seen[4] + 1;
    void'(queue_fragment(4, 512, KIND_NORMAL));
    wait_packets(4, 1);
    wait_idle();
    send_nak(4, model.limit_seen[4] - 1);
    wait_packets(4, 1);
    wait_idle();
    if (expected_psn[4] != model.limit_seen[4])
      fail("the packet sent past the credit limit was not replayed");
    ack_all(4);

    // End-to-end credit runs out with a backlog on several QPs.
    for (int qp = model.num_qp - 3; qp < model.num_qp; qp++) begin
      void'(queue_fragment(qp, 64, KIND_NORMAL));
      wait_packets(qp, 1);
      send_ack(qp, model.limit_seen[qp] - 1, 2);
    end
    wait_idle();
    for (int index = 0; index < 9; index++)
      void'(queue_fragment(model.num_qp - 3 + index % 3, 1024, KIND_NORMAL));
    wait_core(3000);
    check_qp(model.num_qp - 3);
    for (int qp = model.num_qp - 3; qp < model.num_qp; qp++)
      send_ack(qp, model.limit_seen[qp] - 1, 31, 1 + qp);
    wait_core(2000);
    for (int qp = model.num_qp - 3; qp < model.num_qp; qp++)
      send_ack(qp, model.limit_seen[qp] - 1, 31, 1 + qp);

    // Link credit exhaustion: the MAC keeps every buffer for a while.
    credit_withhold = 1;
    for (int index = 0; index < 12; index++)
      void'(queue_fragment(index % model.num_qp, 128, KIND_NORMAL));
    wait_core(1500);
    check_register(REG_LINK_CREDIT);
    credit_withhold = 0;
    while (mac_held > credit_due.size())
      credit_due.push_back(core_cycle + random_range(1, 30));
    wait_idle();
    for (int qp = 0; qp < model.num_qp; qp++)
      ack_all(qp);
    // Pulses beyond the buffer count are ignored.
    wait_idle();
    extra_pulses = 3;
    wait_core(20);
    check_register(REG_LINK_CREDIT);

    // Enable under an ACK or NAK for the old window. The bench cannot see the
    // core cycle of the enable, so the word is swept past the longest write.
    begin
      int write_cycles;
      int longest;
      longest = 0;
      for (int offset = 0; offset <= longest + 1; offset++)
        for (int nak = 0; nak < 2; nak++) begin
          enable_under_word(1, nak[0], offset, write_cycles);
          if (write_cycles > longest)
            longest = write_cycles;
        end
      $display("enable under a word: offsets 0 to %0d, longest enable write %0d cycles", longest + 1, longest);
    end
    finish_traffic();
  endtask

  // ==========================================================================
  // TIMEOUTS, STOPPED AND ABSENT QPS, PSN WRAP
  // ==========================================================================
  task automatic test_timeout();
    rtx_fragment fragment;
    measure_throughput = 1;
    measure_latency = 1;
    watchdog_cycles = 120000;
    start_block(0);
    configure_global(timer_value(7, 20, 3));
    for (int qp = 0; qp < model.num_qp; qp++)
      configure_qp(qp, 16384, qp == 4 ? 24'hFFFFFE : qp == 5 ? 24'h7FFFFE : 24'($urandom));
    after_core_reset = 0;
    responder_auto = 0;
    open_credit();

    // No ACK at all: timeouts rewind until the retry limit stops QP 0.
    fill_window(0, 3);
    wait_core(1500);
    wait_idle();
    check_qp(0);

    // A late ACK after a timeout still covers everything up to the limit.
    fill_window(1, 2);
    wait_packets(1, 2);
    ack_all(1);
    wait_idle();

    // NAKs up to the retry limit on QP 5, with an ACK in between resetting R.
    // Timeouts are off here so that only the NAKs count.
    settle(100, 20000, 0);
    write_register(REG_TIMER, timer_value(7, 0, 3));
    fill_window(5, 4);
    wait_idle();
    for (int index = 0; index < 3; index++) begin
      send_nak(5, model.limit_seen[5] - 4);
      wait_packets(5, 4, 3000);
      wait_idle();
    end
    send_ack(5, model.limit_seen[5] - 4);
    wait_idle();
    for (int index = 0; index < 5; index++) begin
      send_nak(5, model.limit_seen[5] - 3);
      wait_idle();
    end
    check_qp(5);
    settle(100, 20000, 0);
    write_register(REG_TIMER, timer_value(7, 20, 3));

    // Stopped, absent and disabled QPs at the head are discarded; QP 2 goes on.
    fragment = queue_fragment(0, 512, KIND_NORMAL);
    fragment.expect_discard = 1;
    void'(queue_fragment(model.num_qp, 128, KIND_NORMAL));
    void'(queue_fragment(255, 2000, KIND_NORMAL));
    void'(queue_fragment(2, 128, KIND_NORMAL));
    disable_qp(3);
    void'(queue_fragment(3, 300, KIND_NORMAL));
    void'(queue_fragment(2, 128, KIND_NORMAL));
    wait_packets(2, 2);
    ack_all(2);
    wait_idle();
    check_globals();
    enable_qp(3);

    // PSN wrap through 2^24 on QP 4 with ACKs and a NAK across it.
    for (int index = 0; index < 8; index++) begin
      void'(queue_fragment(4, 1024, KIND_NORMAL));
      wait_packets(4, 1);
      if (index == 3)
        send_nak(4, model.limit_seen[4] - 1);
      if (index % 2 == 1)
        ack_all(4);
    end
    wait_idle();
    ack_all(4);
    wait_idle();
    check_qp(4);

    // TIMER written while a timer runs past the new TIMEOUT.
    timer_writes_while_running(2);

    // Loss with automatic recovery through the timer, on the remaining QPs.
    responder_auto = 1;
    coalesce = 1;
    packet_loss_percent = 10;
    ack_loss_percent = 10;
    for (int index = 0; index < 30; index++)
      void'(queue_fragment(random_range(1, 4), random_length(1), KIND_NORMAL));
    wait_core(2000);
    finish_traffic(0);
    for (int qp = 1; qp < model.num_qp; qp++)
      if (!model.qps[qp].maybe_stopped() && expected_psn[qp] != model.limit_seen[qp])
        fail($sformatf("QP %0d did not deliver its packets", qp));
  endtask

  // ==========================================================================
  // RING ADDRESSING, LONG FRAGMENTS, INGRESS ERRORS
  // ==========================================================================
  task automatic test_ring();
    int sizes [8] = '{1024, 1032, 1036, 4096, 6000, 65536, 1536, 2048};
    measure_throughput = 1;
    measure_latency = 1;
    watchdog_cycles = 160000;
    start_block(0);
    configure_global(timer_value(31, 60, 7));
    for (int qp = 0; qp < model.num_qp; qp++)
      configure_qp(qp, sizes[qp], 24'($urandom));
    after_core_reset = 0;
    responder_auto = 1;
    coalesce = 2;

    // Lengths of 0 and 4 mod 8 walk the offsets around every ring end.
    for (int round = 0; round < 6; round++)
      for (int qp = 0; qp < model.num_qp; qp++)
        void'(queue_fragment(qp, random_range(1, 300) * 4 + (round % 2) * 1024, KIND_NORMAL));
    // A ring of 1032 bytes wraps on the alignment step alone: 1024 + 4 + 4.
    void'(queue_fragment(1, 1028, KIND_NORMAL));
    // Fragments over 4 KB on one QP.
    void'(queue_fragment(5, 6004, KIND_NORMAL));
    void'(queue_fragment(5, 9000, KIND_NORMAL));
    void'(queue_fragment(4, 4100, KIND_NORMAL));
    settle(200, 60000);
    check_everything();

    // Ingress length errors, with the ignored length bits set at random.
    for (int index = 0; index < 24; index++) begin
      int kind;
      kind = index % 4;
      void'(queue_fragment(random_range(0, model.num_qp - 1), kind == KIND_ZERO ? 0 : random_range(1, 400) * 4, kind));
    end
    settle(200, 60000);
    check_everything();

    // pkt_ready low for long stretches: the FIFO fills and frag_ready falls.
    for (int index = 0; index < 30; index++)
      void'(queue_fragment(random_range(0, model.num_qp - 1), random_length(2), KIND_NORMAL));
    ready_hold_low = 3000;
    wait_core(3500);
    ready_low_percent = 60;
    wait_core(3000);
    ready_low_percent = 0;
    ready_hold_low = 1500;
    finish_traffic();
  endtask

  // ==========================================================================
  // REGISTERS AND THE AXI RESET
  // ==========================================================================
  // Write one register with a read of another presented together, so that the
  // read runs right behind the write. Address and data of the write go together.
  task automatic write_with_read(input int write_address, input logic [31:0] data, input int read_address);
    int          response;
    bit          done;
    longint      cycle;
    logic [31:0] value;
    int          read_response;
    bit          read_done;
    longint      address_cycle;
    longint      response_cycle;
    fork
      axi_write(write_address, data, 4'hF, 0, response, done, cycle);
      axi_read(read_address, value, read_response, read_done, address_cycle, response_cycle);
    join
    if (!done || !read_done) begin
      fail($sformatf("write of 0x%03x with a read of 0x%03x not served", write_address, read_address));
      return;
    end
    if (response != model.write_register(write_address, data, 4'hF, cycle))
      fail($sformatf("write of 0x%03x with a read of 0x%03x: response %0d", write_address, read_address, response));
    judge_read(read_address, value, read_response, address_cycle, response_cycle);
  endtask

  // Each connection field read back as early as the port allows: first with
  // the read presented together with its write, then behind a write of another
  // register that directly follows it at the port.
  task automatic connection_readback(input int qp);
    for (int offset = QP_DEST_IP; offset <= QP_INITIAL_PSN; offset += 4) begin
      int          address;
      int          behind;
      logic [31:0] behind_data;
      address = QP_BASE + QP_STRIDE * qp + offset;
      case ((offset / 4 + qp) % 3)
        0: behind = QP_BASE + QP_STRIDE * qp + (offset == QP_INITIAL_PSN ? QP_DEST_IP : offset + 4);
        1: behind = QP_BASE + QP_STRIDE * ((qp + 1) % model.num_qp) + offset;
        default: behind = REG_TIMER;
      endcase
      behind_data = behind == REG_TIMER ? timer_value(random_range(50, 200), 200, 5) : $urandom;

      write_with_read(address, $urandom, address);

      write_register(address, $urandom, 4'hF, 0);
      write_with_read(behind, behind_data, address);
      check_register(behind);
    end
  endtask

  task automatic test_csr();
    int          response;
    bit          done;
    longint      cycle;
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] new_value;
    longint      address_cycle;
    longint      response_cycle;
    int          unmapped [12] = '{'h018, 'h03C, 'h068, 'h0FC, 'h13C, 'h17C, 'h300, 'h33C, 'h400, 'hFFC, 'h800, 'h0F0};
    int          read_only [5] = '{REG_ID, REG_LINK_CREDIT, REG_FRAGMENTS_DISCARDED, REG_FRAGMENTS_CUT, REG_ACKS_IGNORED};
    measure_throughput = 0;
    measure_latency = 0;
    watchdog_cycles = 120000;
    start_block(1);

    // Global fields while every QP is disabled, then per-QP fields.
    configure_global(timer_value(100, 200, 5));
    for (int qp = 0; qp < model.num_qp; qp++)
      for (int offset = QP_DEST_IP; offset <= QP_INITIAL_PSN; offset += 4)
        write_register(QP_BASE + QP_STRIDE * qp + offset, $urandom);
    check_everything();

    // Connection fields read back at once, also behind another write.
    for (int qp = 0; qp < model.num_qp; qp++)
      connection_readback(qp);
    check_everything();

    // Unmapped offsets, absent QPs, read-only registers and partial strobes.
    foreach (unmapped[index]) begin
      write_register(unmapped[index], $urandom);
      check_register(unmapped[index]);
    end
    for (int qp = model.num_qp; qp < model.num_qp + 3; qp++) begin
      write_register(QP_BASE + QP_STRIDE * qp + QP_CONTROL, 32'h1);
      check_register(QP_BASE + QP_STRIDE * qp + QP_CONTROL);
    end
    foreach (read_only[index])
      write_register(read_only[index], $urandom);
    for (int offset = QP_STATUS; offset <= QP_RING_OFFSET; offset += 4)
      if (offset == QP_STATUS || offset >= QP_PSN_OLDEST)
        write_register(QP_BASE + QP_STRIDE * 2 + offset, $urandom);
    for (int index = 0; index < 16; index++) begin
      write_register(REG_TIMER, $urandom, 4'(index == 15 ? 7 : index));
      write_register(QP_BASE + QP_STRIDE * 3 + QP_RKEY, $urandom, 4'(random_range(0, 14)));
    end
    check_everything();

    // Enabled QPs refuse connection fields, and global fields while any is enabled.
    configure_all(timer_value(100, 200, 5), 1024, 4096);
    for (int offset = QP_DEST_IP; offset <= QP_INITIAL_PSN; offset += 4)
      write_register(QP_BASE + QP_STRIDE * 1 + offset, $urandom);
    write_register(REG_SOURCE_IP, $urandom);
    write_register(REG_IP_CONFIG, $urandom);
    write_register(REG_ACK_QPN, $urandom);
    write_register(REG_TIMER, timer_value(100, 200, 6));
    disable_qp(1);
    write_register(QP_BASE + QP_STRIDE * 1 + QP_RKEY, $urandom);
    enable_qp(1);
    check_everything();

    // Read and write of one register in the same cycle: the read sees the write.
    for (int index = 0; index < 6; index++) begin
      int address;
      address = index % 2 == 0 ? REG_TIMER : QP_BASE + QP_STRIDE * 2 + QP_CONTROL;
      new_value = index % 2 == 0 ? timer_value(random_range(50, 200), 200, 7) : 32'(index / 2 % 2 == 0);
      fork
        begin
          axi_write(address, new_value, 4'hF, 0, response, done, cycle);
          if (done && response != model.write_register(address, new_value, 4'hF, cycle))
            fail("write response with a read in the same cycle");
        end
        begin
          axi_read(address, value, response, done, address_cycle, response_cycle);
        end
      join
      if (done && value != (index % 2 == 0 ? new_value & 32'h07FFFFFF : new_value))
        fail($sformatf("read together with a write of 0x%03x returned 0x%08x, not the new value 0x%08x", address,
                       value, new_value));
      if (index % 2 == 1 && !new_value[0])
        enable_qp(2);
    end

    // AXI reset around a register write: it is done whole or not at all, and
    // the first transfer after the reset is served.
    for (int offset = 0; offset < 14; offset++) begin
      int address;
      int expected_response;
      address = offset % 2 == 0 ? REG_TIMER : QP_BASE + QP_STRIDE * (model.num_qp - 1) + QP_RKEY;
      if (offset == 1)
        disable_qp(model.num_qp - 1);
      old_value = offset % 2 == 0 ? model.timer : model.qp_config[model.num_qp - 1].rkey;
      new_value = offset % 2 == 0 ? timer_value(random_range(50, 200), 200, 7) : $urandom;
      fork
        axi_write(address, new_value, 4'hF, offset % 3, response, done, cycle);
        begin
          @(posedge clk_axi);
          repeat (offset / 2) @(posedge clk_axi);
          #(real'(random_range(1, 15)));
          rst_axi_n = 1'b0;
          #(200.0);
          @(posedge clk_axi);
          #(1.0);
          rst_axi_n = 1'b1;
        end
      join
      if (done) begin
        expected_response = model.write_register(address, new_value, 4'hF, cycle);
        if (response != expected_response)
          fail("write response around an AXI reset");
      end
      @(posedge clk_axi);
      axi_read(address, value, response, done, address_cycle, response_cycle);
      if (!done || response != 0)
        fail("first read after the AXI reset was not served");
      else if (value == (offset % 2 == 0 ? new_value & 32'h07FFFFFF : new_value))
        void'(model.write_register(address, new_value, 4'hF, core_cycle));
      else if (value != (offset % 2 == 0 ? old_value & 32'h07FFFFFF : old_value))
        fail($sformatf("register 0x%03x reads 0x%08x after an AXI reset during its write: neither 0x%08x nor 0x%08x",
                       address, value, old_value, new_value));
    end
    enable_qp(model.num_qp - 1);
    for (int qp = 0; qp < model.num_qp; qp++)
      void'(queue_fragment(qp, random_length(1), KIND_NORMAL));

    // An AXI reset at the minimum length in mid-traffic leaves the traffic alone.
    for (int index = 0; index < 20; index++)
      void'(queue_fragment(random_range(0, model.num_qp - 1), random_length(1), KIND_NORMAL));
    wait_core(300);
    reset_pulse(4, 200.0);
    write_register(REG_TIMER, timer_value(100, 200, 7), 4'hF, 0);
    finish_traffic();
    pace_register_map();
  endtask

  // ==========================================================================
  // RESETS
  // ==========================================================================
  // Traffic for the reset runs: a mix of lengths over every QP.
  task automatic background_traffic(input int count);
    for (int index = 0; index < count; index++)
      void'(queue_fragment(random_range(0, model.num_qp - 1), random_length(3), KIND_NORMAL));
  endtask

  // Reconfigure after a core reset. A probe fragment for an absent QP goes first
  // because the ingress may still drop words up to a frag_last.
  task automatic recover_core();
    void'(queue_fragment(200, 64, KIND_NORMAL));
    configure_all(timer_value(15, 140, 7), 1024, 24576);
  endtask

  task automatic test_reset_ingress();
    longint last_word;
    measure_throughput = 0;
    measure_latency = 0;
    watchdog_cycles = 220000;
    start_block(0);
    configure_all(timer_value(15, 140, 7), 1024, 24576);
    responder_auto = 1;
    coalesce = 2;

    // Whole fragments behind the head. pkt_ready held low stops the output, so
    // the FIFO keeps fragments whose last word was taken long before the reset;
    // the flush discards each and counts it in FRAGMENTS_CUT. This runs first,
    // while the counter's expected range is still exact, and the counter is
    // read as soon as the flush has ended.
    for (int round = 0; round < 2; round++) begin
      ready_forced_low = 1;
      for (int index = 0; index < 4 + 2 * round; index++)
        void'(queue_fragment(random_range(0, model.num_qp - 1), random_length(0), KIND_NORMAL));
      while (agg_busy())
        @(posedge clk_ing);
      wait_core(60);
      reset_pulse(2, 200.0);
      wait_core(random_range(0, 40));
      ready_forced_low = 0;
      settle(300, 60000);
      check_register(REG_FRAGMENTS_CUT);
    end

    // Sweep the assertion over the ingress cycles around a fragment's last word,
    // which covers the FIFO pointer update, at the minimum length.
    for (int offset = 0; offset < 12; offset++) begin
      background_traffic(6);
      while (agg_queue.size() > 2)
        @(posedge clk_ing);
      repeat (offset) @(posedge clk_ing);
      #(real'(random_range(0, 12)) + 0.37);
      reset_pulse(2, 200.0);
      wait_core(random_range(50, 400));
    end
    settle(300, 60000);
    check_everything();

    // A second ingress reset while the flush of the first is running, swept
    // over the cycles of the handshake.
    for (int offset = 0; offset < 12; offset++) begin
      background_traffic(4);
      wait_core(random_range(100, 300));
      reset_pulse(2, 200.0);
      repeat (offset) @(posedge clk_ing);
      #(3.1);
      reset_pulse(2, 200.0 + offset * 10.0);
      wait_core(200);
    end

    // Mid-packet and mid-fragment: the reset lands inside a long packet.
    for (int offset = 0; offset < 6; offset++) begin
      void'(queue_fragment(3, 4000, KIND_NORMAL));
      void'(queue_fragment(4, 3000, KIND_NORMAL));
      wait_packet_start(3, last_word);
      wait_core(offset * 20);
      reset_pulse(2, 200.0);
      wait_core(100);
    end

    // A core reset during the ingress flush.
    for (int offset = 0; offset < 4; offset++) begin
      background_traffic(4);
      wait_core(200);
      reset_pulse(2, 200.0);
      wait_core(offset * 3);
      reset_pulse(1, 200.0);
      recover_core();
      wait_core(300);
    end
    finish_traffic();
  endtask

  task automatic test_reset_core();
    longint last_word;
    logic [31:0] value;
    int          response;
    bit          done;
    longint      address_cycle;
    longint      response_cycle;
    measure_throughput = 0;
    measure_latency = 0;
    watchdog_cycles = 220000;
    start_block(0);
    configure_all(timer_value(15, 140, 7), 1024, 24576);
    responder_auto = 1;
    coalesce = 2;

    // Core reset at the minimum length in mid-packet, swept over the packet, with
    // an ACK, a credit pulse and an AXI read in the first cycle after it ends.
    for (int offset = 0; offset < 10; offset++) begin
      background_traffic(5);
      wait_packet_start(-1, last_word);
      wait_core(offset * 15);
      reset_pulse(1, 200.0);
      fork
        axi_read(REG_LINK_CREDIT, value, response, done, address_cycle, response_cycle);
      join
      if (!done || response != 0 || value != LINK_BUFFERS)
        fail($sformatf("LINK_CREDIT after a core reset: done %0d response %0d value %0d", done, response, value));
      recover_core();
      wait_core(random_range(100, 500));
    end
    settle(300, 60000);
    check_everything();

    // Core reset in the middle of ingress activity, swept over ingress cycles.
    for (int offset = 0; offset < 8; offset++) begin
      background_traffic(4);
      while (agg_queue.size() > 2)
        @(posedge clk_ing);
      repeat (offset) @(posedge clk_ing);
      #(real'(random_range(0, 12)) + 0.71);
      reset_pulse(1, 200.0 + offset * 3.0);
      recover_core();
      wait_core(200);
    end

    // Core reset in mid-packet with scan_mode high, which hands rst_core_n to
    // the flops directly. The pin moves clear of every clock edge, since no
    // synchronizer orders it, and scan_mode falls only after the synchronizers
    // have released, because their outputs would assert the reset again.
    background_traffic(5);
    wait_packet_start(-1, last_word);
    scan_mode <= #(DRIVE_DELAY) 1'b1;
    wait_core(10);
    wait_clear_of_edges();
    reset_pulse(1, 200.0);
    wait_core(8);
    scan_mode <= #(DRIVE_DELAY) 1'b0;
    wait_core(2);
    check_everything();
    recover_core();
    wait_core(300);

    // rst_core_n alone at offsets through the clk_axi and clk_ing periods.
    core_reset_offsets();
    finish_traffic();
  endtask

  task automatic test_reset_all();
    logic [31:0] value;
    int          response;
    bit          done;
    longint      address_cycle;
    longint      response_cycle;
    measure_throughput = 0;
    measure_latency = 0;
    watchdog_cycles = 200000;

    // Power-up from a random state: all three resets at the minimum length,
    // falling at 30 ns (see start_block).
    #(30.0);
    rst_axi_n = 1'b0;
    rst_core_n = 1'b0;
    rst_ing_n = 1'b0;
    checking = 1;
    #(200.0);
    rst_axi_n = 1'b1;
    rst_core_n = 1'b1;
    rst_ing_n = 1'b1;
    agg_enable = 1;
    axi_idle();
    wait_core(80);
    discover_qps();
    check_everything();
    recover_core();
    responder_auto = 1;
    coalesce = 1;

    // All together in mid-traffic, then each alone, each at the minimum length,
    // with an access in the first cycle after release.
    for (int round = 0; round < 4; round++) begin
      int which;
      which = round == 0 ? 7 : round == 1 ? 1 : round == 2 ? 2 : 4;
      background_traffic(8);
      wait_core(random_range(400, 900));
      reset_pulse(which, 200.0);
      if (which & 4)
        axi_read(REG_ID, value, response, done, address_cycle, response_cycle);
      else
        check_register(REG_ID);
      if (which & 1)
        recover_core();
      wait_core(500);
    end
    finish_traffic();
  endtask

  // ==========================================================================
  // MIXED EVENTS
  // ==========================================================================
  // Traffic with ingress errors, absent QPs, every credit code, a QP disabled
  // and enabled again with fragments waiting, fatal NAKs, output stalls and an
  // empty link, all at once.
  function automatic int random_kind();
    int roll;
    roll = random_range(0, 99);
    if (roll < 85)
      return KIND_NORMAL;
    return roll < 90 ? KIND_SHORT : roll < 95 ? KIND_LONG : KIND_ZERO;
  endfunction

  task automatic mixed_traffic(input int count);
    for (int index = 0; index < count; index++) begin
      int qp;
      int kind;
      qp = random_range(0, model.num_qp - 1);
      if (chance(4))
        qp = random_range(model.num_qp, 255);
      else if (!model.enabled[qp])
        continue;
      kind = random_kind();
      void'(queue_fragment(qp, kind == KIND_ZERO ? 0 : random_length(3), kind));
    end
  endtask

  // Disable a QP with fragments waiting, let its packets drain, and enable it
  // again on a fresh PSN range.
  task automatic cycle_qp(input int qp);
    int     last_seen;
    longint quiet_since;
    disable_qp(qp);
    foreach (model.fragments[index])
      if (model.fragments[index].qp == qp && model.fragments[index].status == FRAGMENT_QUEUED)
        model.fragments[index].may_discard = 1;
    for (int index = ack_queue_due.size() - 1; index >= 0; index--)
      if (ack_queue_word[index][58:56] == qp) begin
        ack_queue_word.delete(index);
        ack_queue_due.delete(index);
        ack_queue_uncertain.delete(index);
      end
    last_seen = log_first.size();
    quiet_since = core_cycle;
    while (core_cycle - quiet_since < 400) begin
      @(posedge clk_core);
      while (last_seen < log_first.size()) begin
        if (log_qp[last_seen] == qp)
          quiet_since = core_cycle;
        last_seen++;
      end
      if (rx_active && rx_qp == qp)
        quiet_since = core_cycle;
    end
    write_register(QP_BASE + QP_STRIDE * qp + QP_INITIAL_PSN, $urandom);
    enable_qp(qp);
  endtask

  task automatic test_mix();
    measure_throughput = 1;
    measure_latency = 1;
    watchdog_cycles = 250000;
    start_block(0);
    configure_all(timer_value(15, 100, 4), 1024, 16384);
    responder_auto = 1;
    coalesce = 2;
    packet_loss_percent = 3;
    ack_loss_percent = 3;
    duplicate_ack_percent = 5;
    stale_ack_percent = 5;
    credit_code_random = 1;
    agg_idle_percent = 5;
    for (int phase = 0; phase < 12; phase++) begin
      mixed_traffic(14);
      wait_core(random_range(300, 1500));
      case (phase % 4)
        0: cycle_qp(random_range(0, model.num_qp - 1));
        1: begin
          int qp;
          qp = random_range(0, model.num_qp - 1);
          if (model.enabled[qp] && model.limit_seen[qp] != expected_psn[qp] - 1)
            send_nak(qp, model.limit_seen[qp] - 1, random_range(1, 4));
        end
        2: ready_hold_low = random_range(200, 1500);
        default: begin
          credit_withhold = 1;
          wait_core(random_range(200, 800));
          credit_withhold = 0;
          while (mac_held > credit_due.size())
            credit_due.push_back(core_cycle + random_range(1, 20));
        end
      endcase
      while (agg_queue.size() > 6)
        wait_core(50);
    end
    // Stopped QPs are enabled again so that everything queued is delivered.
    for (int qp = 0; qp < model.num_qp; qp++)
      if (model.qps[qp].maybe_stopped())
        cycle_qp(qp);
    finish_traffic(0);
  endtask

  `include "rtx_tests_more.svh"
  `include "rtx_tests_pacing.svh"

  // ==========================================================================
  // DISPATCH
  // ==========================================================================
  task automatic run_test();
    case (test_name)
      "workload":      test_workload(0);
      "stalls":        test_workload(1);
      "nak":           test_nak();
      "acks":          test_acks();
      "timeout":       test_timeout();
      "ring":          test_ring();
      "csr":           test_csr();
      "reset_ingress": test_reset_ingress();
      "reset_core":    test_reset_core();
      "reset_all":     test_reset_all();
      "all_qps":       test_all_qps();
      "priority":      test_priority();
      "mix":           test_mix();
      default:         fail($sformatf("unknown test %s", test_name));
    endcase
`ifdef RTX_PACING
    if ($value$plusargs("pace=%s", pace_name))
      run_pacing(pace_name);
`endif
  endtask
