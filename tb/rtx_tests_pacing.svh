  // ==========================================================================
  // PACING REGISTER PAGE
  // ==========================================================================
  // 0x080 to 0x0BC hold the pacing registers of rtx_final and are unmapped in
  // rtx_base. The model answers for the revision it was built for. The data is
  // fixed so that the run draws no random numbers here.
  task automatic pace_register_map();
    logic [31:0] patterns [4] = '{32'hFFFF_FFFF, 32'h0001_8000, 32'hA5A5_5A5A, 32'h0000_0000};
    for (int address = 'h080; address < 'h0C0; address += 4)
      check_register(address);
    foreach (patterns[index])
      for (int address = 'h080; address < 'h0C0; address += 4) begin
        write_register(address, patterns[index] ^ address, 4'hF, index % 3);
        check_register(address);
      end
    for (int address = 'h080; address < 'h0C0; address += 4)
      write_register(address, 32'h0, 4'hF, 0);
  endtask

`ifdef RTX_PACING
  // ==========================================================================
  // PACING LOG AND PORT RULES
  // ==========================================================================
  int     pace_log_qp [$];
  int     pace_log_field [$];
  int     pace_log_value [$];
  longint pace_log_taken [$];
  longint pace_log_answered [$];
  longint pace_log_epoch [$];
  longint pace_phase_start;
  string  pace_name;

  function automatic int rate_address(int qp);
    return REG_PACE_RATE + PACE_STRIDE * qp;
  endfunction

  function automatic int burst_address(int qp);
    return REG_PACE_BURST + PACE_STRIDE * qp;
  endfunction

  function automatic logic [31:0] pace_mask(int address);
    return address % PACE_STRIDE == 0 ? RATE_MASK : BURST_MASK;
  endfunction

  function automatic void pace_log_write(int address, logic [31:0] data, longint taken, longint answered);
    if (address % 4 != 0)
      return;
    pace_log_qp.push_back((address - REG_PACE_RATE) / PACE_STRIDE);
    pace_log_field.push_back(address % PACE_STRIDE == 0 ? PACE_RATE : PACE_BURST);
    pace_log_value.push_back(data & pace_mask(address));
    pace_log_taken.push_back(taken);
    pace_log_answered.push_back(answered);
    pace_log_epoch.push_back(epoch);
  endfunction

  // A write taken at edge E and answered at edge R is in force in the cycles
  // ending at R - 1 and later, and in none ending before E + 2.
  function automatic longint write_first_use(int index);
    return pace_log_taken[index] + 2;
  endfunction

  function automatic longint write_last_use(int index);
    return pace_log_answered[index] - 1 < write_first_use(index) ? write_first_use(index) :
           pace_log_answered[index] - 1;
  endfunction

  // Value of a pacing field held in the cycle ending at edge, when it is known.
  function automatic bit pace_value(int qp, int field, longint clock_edge, output int value);
    value = 0;
    for (int index = 0; index < pace_log_qp.size(); index++) begin
      if (pace_log_qp[index] != qp || pace_log_field[index] != field || pace_log_epoch[index] != epoch)
        continue;
      if (clock_edge >= write_last_use(index))
        value = pace_log_value[index];
      else if (clock_edge >= write_first_use(index))
        return 0;
    end
    return 1;
  endfunction

  // No write of the QP performed in a cycle from first to last (a write is
  // performed in the cycle before the one that first holds its value).
  function automatic bit pace_stable(int qp, longint first, longint last);
    for (int index = 0; index < pace_log_qp.size(); index++)
      if (pace_log_qp[index] == qp && pace_log_epoch[index] == epoch &&
          write_first_use(index) - 1 <= last && write_last_use(index) - 1 >= first)
        return 0;
    return 1;
  endfunction

  // Grant edge of a logged packet: exact with pkt_ready high ahead of it,
  // else the window that the monitor kept.
  function automatic void grant_edges(int index, output longint low, output longint high);
    high = log_first[index] - GRANT_LEAD;
    low = ready_was_high(log_first[index] - GRANT_LEAD - WORDS_IN_FLIGHT - 4, log_first[index]) ? high :
          log_grant_low[index];
  endfunction

  // Rate bound and spacing at BURST 0, over the packets of every QP granted
  // after edge from in this epoch.
  function automatic void check_pace_rules(longint from, string phase);
    int checked;
    int spaced;
    checked = 0;
    spaced = 0;
    for (int qp = 0; qp < model.num_qp; qp++) begin
      int packets [$];
      foreach (log_first[index])
        if (log_qp[index] == qp && log_epoch[index] == epoch && log_first[index] - GRANT_LEAD > from)
          packets.push_back(index);
      for (int first = 0; first < packets.size(); first++) begin
        longint first_low;
        longint first_high;
        int     rate;
        int     burst;
        longint words;
        int     fresh_seen;
        if (!log_fresh[packets[first]])
          continue;
        grant_edges(packets[first], first_low, first_high);
        if (!pace_value(qp, PACE_RATE, first_low - 1, rate) || !pace_value(qp, PACE_BURST, first_low - 1, burst) ||
            rate == 0)
          continue;
        words = 0;
        fresh_seen = 0;
        for (int last = first; last < packets.size(); last++) begin
          longint last_low;
          longint last_high;
          longint cycles;
          if (!log_fresh[packets[last]])
            break;
          grant_edges(packets[last], last_low, last_high);
          if (!pace_stable(qp, first_low - 1, last_high))
            break;
          words += log_words[packets[last]];
          fresh_seen++;
          // an inexact grant edge is taken at the end of its window that loosens the bound
          cycles = last_high - first_low + 1;
          checked++;
          if (256 * words > 256 * longint'(burst) + 256 * 136 + (cycles + 2) * rate)
            fail($sformatf("%s: QP %0d sent %0d words in grants %0d..%0d (%0d cycles), over BURST %0d + 136 + (T + 2) x RATE %0d / 256",
                           phase, qp, words, first_low, last_high, cycles, burst, rate));
          if (fresh_seen == 2 && burst == 0) begin
            longint gap;
            longint least;
            gap = last_high - first_low;
            least = 3 + (256 * longint'(log_words[packets[first]]) + rate - 1) / rate;
            spaced++;
            if (gap < least)
              fail($sformatf("%s: QP %0d fresh grants at %0d and %0d are %0d cycles apart, at BURST 0 and RATE %0d at least %0d after %0d words",
                             phase, qp, first_low, last_high, gap, rate, least, log_words[packets[first]]));
          end
        end
      end
    end
    $display("%s: rate bound on %0d spans, spacing at BURST 0 on %0d pairs", phase, checked, spaced);
  endfunction

  // ==========================================================================
  // REFERENCE BUCKET
  // ==========================================================================
  // The bucket of one QP replayed from edge start, where its RATE is 0, over
  // its logged grants and pacing writes up to edge stop, with every landing of
  // the writes in their windows. A landing fits when every fresh grant of the
  // QP passes the bucket test and comes at the first edge at which its grant
  // point, its data and the test are all there. Some landing must fit.
  function automatic int reference_bucket(int bucket, int rate, int burst, int charge);
    int value;
    if (rate == 0)
      return 256 * burst;
    value = bucket + rate;
    if (value > 256 * burst)
      value = 256 * burst;
    value -= 256 * charge;
    return value < -262144 ? -262144 : value;
  endfunction

  typedef struct {
    int bucket;
    int rate;
    int burst;
    int next_write;
    bit failed_at_earliest;    // the test failed at the earliest edge of the coming fresh grant
    bit passed_since;          // and passed at a later edge before the grant
    int held;
  } pace_path_t;

  function automatic bit same_path(pace_path_t a, pace_path_t b);
    return a.bucket == b.bucket && a.rate == b.rate && a.burst == b.burst && a.next_write == b.next_write &&
           a.failed_at_earliest == b.failed_at_earliest && a.passed_since == b.passed_since;
  endfunction

  function automatic void check_pace_timing(int qp, longint start, longint stop, string name);
    int         writes [$];
    int         grants [$];
    int         charge_at [$];        // words charged at each edge from start, two after the grant
    longint     earliest [$];         // edge by which everything but the bucket was ready
    int         rate_start;
    int         burst_start;
    int         coming;               // next fresh grant
    int         held;
    pace_path_t paths [$];
    string      lost;

    if (!pace_value(qp, PACE_RATE, start, rate_start) || rate_start != 0 ||
        !pace_value(qp, PACE_BURST, start, burst_start)) begin
      fail($sformatf("%s: QP %0d pacing registers not settled at RATE 0 at edge %0d", name, qp, start));
      return;
    end

    for (int index = 0; index < pace_log_qp.size(); index++)
      if (pace_log_qp[index] == qp && pace_log_epoch[index] == epoch && write_last_use(index) > start &&
          write_first_use(index) <= stop)
        writes.push_back(index);

    for (longint clock_edge = start; clock_edge <= stop + 2; clock_edge++)
      charge_at.push_back(0);
    foreach (log_first[index])
      if (log_qp[index] == qp && log_epoch[index] == epoch && log_first[index] - GRANT_LEAD > start &&
          log_first[index] - GRANT_LEAD <= stop) begin
        longint low;
        longint high;
        grant_edges(index, low, high);
        if (low != high) begin
          fail($sformatf("%s: QP %0d packet at %0d has no exact grant edge (pkt_ready low)", name, qp,
                         log_first[index]));
          return;
        end
        charge_at[high + 2 - start] = log_words[index];
        if (log_fresh[index])
          grants.push_back(index);
      end

    // the grant point and the data of each fresh packet
    foreach (grants[position]) begin
      longint clock_edge;
      int     previous;
      clock_edge = start + 1;
      previous = -1;
      foreach (log_first[index])
        if (log_first[index] < log_first[grants[position]])
          previous = index;
      if (previous >= 0 && log_last[previous] - 3 > clock_edge)
        clock_edge = log_last[previous] - 3;
      if (fresh_ready(grants[position]) > clock_edge)
        clock_edge = fresh_ready(grants[position]);
      earliest.push_back(clock_edge);
    end

    // Every path of write landings is stepped edge by edge, and equal paths merge.
    paths.push_back('{bucket: 256 * burst_start, rate: 0, burst: burst_start, next_write: 0,
                     failed_at_earliest: 0, passed_since: 0, held: 0});
    coming = 0;
    lost = "";
    for (longint clock_edge = start + 1; clock_edge <= stop && paths.size() > 0; clock_edge++) begin
      pace_path_t stepped [$];
      longint     grant;
      grant = coming < grants.size() ? log_first[grants[coming]] - GRANT_LEAD : -1;
      foreach (paths[index]) begin
        pace_path_t path;
        pace_path_t variants [$];
        path = paths[index];
        path.bucket = reference_bucket(path.bucket, path.rate, path.burst, charge_at[clock_edge - 1 - start]);
        variants.push_back(path);
        // a write in its window is in force on some paths
        for (int variant = 0; variant < variants.size(); variant++) begin
          pace_path_t landed;
          int         write;
          write = variants[variant].next_write;
          if (write < writes.size() && write_first_use(writes[write]) <= clock_edge) begin
            landed = variants[variant];
            if (pace_log_field[writes[write]] == PACE_RATE)
              landed.rate = pace_log_value[writes[write]];
            else
              landed.burst = pace_log_value[writes[write]];
            landed.next_write++;
            if (clock_edge >= write_last_use(writes[write])) begin
              variants[variant] = landed;
              variant--;
            end else
              variants.push_back(landed);
          end
        end
        foreach (variants[variant]) begin
          bit passes;
          bit keep;
          path = variants[variant];
          passes = path.rate == 0 || path.bucket >= 0;
          keep = 1;
          if (grant >= 0 && clock_edge == earliest[coming] && clock_edge < grant)
            path.failed_at_earliest = !passes;
          else if (grant >= 0 && clock_edge > earliest[coming] && clock_edge < grant && path.failed_at_earliest && passes)
            path.passed_since = 1;
          if (clock_edge == earliest[coming] && clock_edge < grant && passes) begin
            keep = 0;
            if (lost == "")
              lost = $sformatf("fresh grant at %0d, but its grant point, data and bucket test were all there at %0d",
                               grant, clock_edge);
          end
          if (clock_edge == grant) begin
            if (!passes) begin
              keep = 0;
              if (lost == "")
                lost = $sformatf("fresh grant at %0d while the bucket test fails (RATE %0d, BURST %0d, bucket %0d)",
                                 grant, path.rate, path.burst, path.bucket);
            end else if (path.passed_since) begin
              keep = 0;
              if (lost == "")
                lost = $sformatf("fresh grant at %0d, after the bucket test passed from a later edge than %0d",
                                 grant, earliest[coming]);
            end else if (path.failed_at_earliest)
              path.held++;
            path.failed_at_earliest = 0;
            path.passed_since = 0;
          end
          if (keep) begin
            bit merged;
            merged = 0;
            foreach (stepped[other])
              if (!merged && same_path(stepped[other], path)) begin
                merged = 1;
                if (path.held > stepped[other].held)
                  stepped[other].held = path.held;
              end
            if (!merged)
              stepped.push_back(path);
          end
        end
      end
      if (clock_edge == grant)
        coming++;
      paths = stepped;
      if (paths.size() > 4000) begin
        fail($sformatf("%s: QP %0d, more than 4000 paths of write landings", name, qp));
        return;
      end
    end

    held = 0;
    foreach (paths[index])
      if (paths[index].held > held)
        held = paths[index].held;
    if (paths.size() == 0)
      fail($sformatf("%s: QP %0d, no landing of %0d pacing writes fits the %0d fresh grants: %s", name, qp,
                     writes.size(), grants.size(), lost));
    else
      $display("%s: QP %0d, %0d fresh grants (%0d held by the bucket), %0d paths of %0d writes fit", name, qp,
               grants.size(), held, paths.size(), writes.size());
  endfunction
`endif

`ifdef RTX_PACING
  // ==========================================================================
  // PACING PHASES
  // ==========================================================================
  // Each phase follows a base test on the same run. It starts from a quiet
  // block, configures every QP again and leaves every RATE at 0.
  task automatic pace_setup(input logic [31:0] timer, input longint budget);
    if (model.head_fragment() < model.fragments.size())
      fail($sformatf("fragment %0d still queued when the pacing phase starts", model.head_fragment()));
    watchdog_cycles = core_cycle + budget;
    responder_auto = 0;
    packet_loss_percent = 0;
    ack_loss_percent = 0;
    duplicate_ack_percent = 0;
    stale_ack_percent = 0;
    credit_code_random = 0;
    credit_code = 31;
    coalesce = 1;
    ack_delay_low = 8;
    ack_delay_high = 40;
    agg_idle_percent = 0;
    ready_low_percent = 0;
    credit_delay_low = 2;
    credit_delay_high = 6;
    for (int qp = 0; qp < model.num_qp; qp++)
      if (model.enabled[qp])
        disable_qp(qp);
    wait_idle();
    for (int qp = 0; qp < model.num_qp; qp++) begin
      write_register(rate_address(qp), 32'h0);
      write_register(burst_address(qp), 32'h0);
    end
    configure_global(timer);
    for (int qp = 0; qp < model.num_qp; qp++)
      configure_qp(qp, 65536, 24'($urandom));
    after_core_reset = 0;
    open_credit();
    pace_phase_start = core_cycle;
  endtask

  task automatic set_pacing(input int qp, input int rate, input int burst);
    write_register(burst_address(qp), burst);
    write_register(rate_address(qp), rate);
  endtask

  task automatic clear_pacing(input int qp);
    write_register(rate_address(qp), 32'h0);
    write_register(burst_address(qp), 32'h0);
  endtask

  task automatic check_pacing_registers();
    for (int qp = 0; qp < model.num_qp; qp++) begin
      check_register(rate_address(qp));
      check_register(burst_address(qp));
    end
  endtask

  // Latency of the last NAK, as the figure counts it.
  function automatic int last_nak_latency(output bit at_idle);
    longint sample;
    longint start;
    int     last;
    int     replay;
    last = nak_log_cycle.size() - 1;
    at_idle = 0;
    if (last < 0)
      return -1;
    sample = nak_log_cycle[last];
    start = sample;
    replay = -1;
    foreach (log_first[index]) begin
      if (log_first[index] <= sample + GRANT_LEAD && log_last[index] >= sample && log_last[index] > start)
        start = log_last[index];
      if (replay < 0 && log_first[index] > sample + GRANT_LEAD && log_qp[index] == nak_log_qp[last] &&
          log_psn[index] == nak_log_psn[last])
        replay = index;
    end
    at_idle = start == sample;
    return replay < 0 ? -1 : int'(log_first[replay] - start);
  endfunction

  function automatic void expect_replay_latency(string what);
    int latency;
    bit at_idle;
    latency = last_nak_latency(at_idle);
    if (latency < 0)
      fail($sformatf("%s: NAK of QP %0d PSN %06x sampled at %0d was not replayed", what,
                     nak_log_qp[nak_log_qp.size() - 1], nak_log_psn[nak_log_psn.size() - 1],
                     nak_log_cycle[nak_log_cycle.size() - 1]));
    else if (latency > (at_idle ? 5 : 6))
      fail($sformatf("%s: NAK of QP %0d sampled at %0d replayed after %0d cycles (limit %0d)", what,
                     nak_log_qp[nak_log_qp.size() - 1], nak_log_cycle[nak_log_cycle.size() - 1], latency,
                     at_idle ? 5 : 6));
    else
      $display("%s: replay %0d cycles after the NAK%s", what, latency, at_idle ? " at an idle output" : "");
  endfunction

  // Edge from which the data of a logged fresh packet is in the FIFO.
  function automatic longint fresh_ready(int index);
    foreach (fresh_first[position])
      if (fresh_first[position] == log_first[index])
        return model.fragments[fresh_fragment[position]].ready_edge(fresh_end[position]);
    return 64'h7FFFFFFFFFFFFFFF;
  endfunction

  // Wait until count packets of qp have been received since log index first.
  task automatic wait_qp_packets(input int qp, input int first, input int count, input int limit);
    longint start;
    int     seen;
    start = core_cycle;
    forever begin
      seen = 0;
      for (int index = first; index < log_first.size(); index++)
        seen += log_qp[index] == qp;
      if (seen >= count)
        break;
      if (core_cycle - start > limit) begin
        fail($sformatf("waited %0d cycles for %0d packets of QP %0d, saw %0d", limit, count, qp, seen));
        break;
      end
      @(posedge clk_core);
    end
  endtask

  // Gaps between the grant edges of the QP's packets since index first, for the log.
  function automatic string grant_gaps(int qp, int first);
    string  text;
    longint previous;
    text = "";
    previous = -1;
    for (int index = first; index < log_first.size(); index++)
      if (log_qp[index] == qp) begin
        if (previous >= 0)
          text = {text, $sformatf(" %0d", log_first[index] - previous)};
        previous = log_first[index];
      end
    return text;
  endfunction

  // ==========================================================================
  // SPACING, BURSTS AND THE RATE BOUND
  // ==========================================================================
  // The round's fragments wait in the FIFO behind a small packet that empties
  // the bucket at RATE 1, so that the data of the first ones is there when
  // the bucket lets them go. With start_full the bucket is then filled to
  // BURST through RATE 0.
  task automatic spacing_round(input int qp, input int rate, input int burst, input int length, input int count,
                               input string name, input bit start_full = 0);
    longint start;
    int     first;
    int     other;
    other = (qp + 1) % model.num_qp;
    wait_idle();
    start = core_cycle;
    set_pacing(qp, 1, 0);
    void'(queue_fragment(qp, 8, KIND_NORMAL));
    wait_packets(qp, 1);
    first = log_first.size();
    for (int index = 0; index < count; index++)
      void'(queue_fragment(qp, length, KIND_NORMAL));
    void'(queue_fragment(other, 256, KIND_NORMAL));
    wait_core(800);
    if (start_full)
      write_register(rate_address(qp), 32'h0);
    set_pacing(qp, rate, burst);
    wait_packets(other, 1, 60000);
    wait_idle();
    clear_pacing(qp);
    $display("%s: QP %0d at RATE %0d BURST %0d, %0d packets of %0d bytes, first words apart:%s", name, qp, rate,
             burst, count, length, grant_gaps(qp, first));
    if ((burst & BURST_MASK) == 0)
      check_exact_spacing(qp, first, rate & RATE_MASK, name);
    check_pace_timing(qp, start, core_cycle, name);
  endtask

  // At BURST 0 a backlogged QP is granted max(W, 3 + ceil(256 x W / RATE))
  // edges after its earlier grant. A pair is judged only when nothing else was
  // sent between the two packets and the later one's data was in the FIFO by then.
  function automatic void check_exact_spacing(int qp, int first, int rate, string name);
    int judged;
    judged = 0;
    for (int index = first + 1; index < log_first.size(); index++) begin
      longint earlier_low;
      longint earlier_high;
      longint later_low;
      longint later_high;
      longint spacing;
      if (log_qp[index] != qp || log_qp[index - 1] != qp || !log_fresh[index] || !log_fresh[index - 1])
        continue;
      grant_edges(index - 1, earlier_low, earlier_high);
      grant_edges(index, later_low, later_high);
      if (earlier_low != earlier_high || later_low != later_high)
        continue;
      spacing = 3 + (256 * longint'(log_words[index - 1]) + rate - 1) / rate;
      if (spacing < log_words[index - 1])
        spacing = log_words[index - 1];
      if (fresh_ready(index) > earlier_high + spacing)
        continue;
      judged++;
      if (later_high - earlier_high != spacing)
        fail($sformatf("%s: QP %0d fresh grants at %0d and %0d are %0d cycles apart, expected exactly %0d (W %0d, RATE %0d, BURST 0)",
                       name, qp, earlier_high, later_high, later_high - earlier_high, spacing, log_words[index - 1],
                       rate));
    end
    if (judged == 0)
      fail($sformatf("%s: no pair of QP %0d grants to judge the spacing at BURST 0 on", name, qp));
    else
      $display("%s: exact spacing at BURST 0 on %0d pairs", name, judged);
  endfunction

  task automatic pace_spacing();
    pace_setup(TIMER_NONE, 200000);
    responder_auto = 1;
    spacing_round(0, 'h0100, 0, 1024, 4, "BURST 0 at one word a cycle");
    spacing_round(1, 'h002B, 0, 100, 4, "BURST 0 at 43/256 word a cycle");
    spacing_round(1, 'h0003, 0, 4, 3, "BURST 0 at 3/256 word a cycle, smallest packets");
    spacing_round(2, 'h0100, 2, 1024, 4, "BURST 2 at one word a cycle");
    spacing_round(3, 'h0100, 3, 1024, 4, "BURST 3 at one word a cycle");
    spacing_round(4, 'h0020, 300, 512, 6, "burst of 300 words");
    spacing_round(5, 'h0010, 100, 1024, 3, "BURST below one packet");
    spacing_round(0, 'hFFFF, 0, 1024, 3, "highest RATE, written with every bit set");
    spacing_round(1, 'h0010, 'hFFFF, 1024, 6, "highest BURST, written with every bit set, from RATE 0", 1);
    spacing_round(2, 'h0010, 'hFFFF, 1024, 2, "highest BURST, raised from a negative bucket");
    spacing_round(3, 'h0001, 0, 8, 2, "smallest RATE, smallest packets");
    spacing_round(4, 'h0001, 0, 1024, 2, "smallest RATE, full packets");
    check_pace_rules(pace_phase_start, "spacing");
  endtask

  // ==========================================================================
  // HEAD-OF-LINE WAIT
  // ==========================================================================
  task automatic pace_head_of_line();
    int          paced;
    int          behind;
    int          replaying;
    int          seen;
    int          index;
    longint      start;
    longint      taken;
    longint      answered;
    logic [23:0] oldest;
    paced = 1;
    behind = 2;
    replaying = 3;
    pace_setup(TIMER_NONE, 120000);

    // a held fragment at the head keeps the other QP's fragments behind it
    fill_window(replaying, 2, 256);
    wait_idle();
    oldest = model.limit_seen[replaying] - 2;
    start = core_cycle;
    set_pacing(paced, 'h0008, 0);
    void'(queue_fragment(paced, 1024, KIND_NORMAL));
    void'(queue_fragment(paced, 1024, KIND_NORMAL));
    void'(queue_fragment(behind, 256, KIND_NORMAL));
    void'(queue_fragment(behind, 256, KIND_NORMAL));
    wait_packets(paced, 1);
    ack_all(paced);
    seen = log_first.size();
    wait_core(1500);
    if (log_first.size() != seen)
      fail($sformatf("QP %0d sent at %0d while QP %0d was held at the head", log_qp[seen], log_first[seen],
                     paced));

    // only replays go during the wait
    send_nak(replaying, oldest);
    wait_packets(replaying, 2);
    expect_replay_latency("replay during a head-of-line wait");
    ack_all(replaying);
    seen = log_first.size();
    wait_packets(behind, 2, 8000);
    wait_idle();
    index = seen;
    while (index < log_first.size() && log_qp[index] != paced)
      index++;
    if (index + 2 >= log_first.size() || log_qp[index + 1] != behind || log_qp[index + 2] != behind)
      fail($sformatf("QP %0d fragments did not follow the paced QP %0d packet", behind, paced));
    else if (log_first[index + 1] != log_last[index] + 1 || log_first[index + 2] != log_last[index + 1] + 1)
      fail($sformatf("QP %0d packets at %0d and %0d do not follow QP %0d packet ending at %0d back to back", behind,
                     log_first[index + 1], log_first[index + 2], paced, log_last[index]));
    ack_all(paced);
    ack_all(behind);
    wait_idle();

    // RATE written to 0 ends the wait at once
    void'(queue_fragment(paced, 1024, KIND_NORMAL));
    void'(queue_fragment(behind, 256, KIND_NORMAL));
    seen = log_first.size();
    wait_core(800);
    if (log_first.size() != seen)
      fail($sformatf("QP %0d sent at %0d while QP %0d was held at the head", log_qp[seen], log_first[seen],
                     paced));
    write_register(rate_address(paced), 32'h0);
    taken = axi_write_taken;
    answered = core_cycle;
    wait_packets(behind, 1);
    wait_idle();
    if (log_qp[seen] != paced || log_first[seen] - GRANT_LEAD < taken + 2 ||
        log_first[seen] - GRANT_LEAD > answered - 1)
      fail($sformatf("QP %0d first word at %0d after RATE 0 was written (taken at %0d, answered at %0d)",
                     log_qp[seen], log_first[seen], taken, answered));
    else
      $display("head-of-line wait: RATE 0 taken at %0d, answered at %0d, paced packet granted at %0d", taken,
               answered, log_first[seen] - GRANT_LEAD);
    ack_all(paced);
    ack_all(behind);
    wait_idle();
    check_pace_timing(paced, start, core_cycle, "head-of-line wait");

    // one paced QP bounds the fresh data of all
    start = core_cycle;
    seen = log_first.size();
    set_pacing(paced, 'h0040, 0);
    responder_auto = 1;
    for (int round = 0; round < 8; round++) begin
      void'(queue_fragment(paced, 512, KIND_NORMAL));
      void'(queue_fragment(behind, 512, KIND_NORMAL));
    end
    wait_packets(behind, 8, 30000);
    wait_idle();
    clear_pacing(paced);
    begin
      longint first_grant;
      longint last_grant;
      longint paced_words;
      longint all_words;
      longint cycles;
      first_grant = -1;
      last_grant = -1;
      for (int packet = seen; packet < log_first.size(); packet++)
        if (log_qp[packet] == paced && log_fresh[packet]) begin
          if (first_grant < 0)
            first_grant = log_first[packet] - GRANT_LEAD;
          last_grant = log_first[packet] - GRANT_LEAD;
        end
      paced_words = 0;
      all_words = 0;
      for (int packet = seen; packet < log_first.size(); packet++)
        if (log_fresh[packet] && log_first[packet] - GRANT_LEAD >= first_grant &&
            log_first[packet] - GRANT_LEAD <= last_grant) begin
          all_words += log_words[packet];
          if (log_qp[packet] == paced)
            paced_words += log_words[packet];
        end
      // The FIFO holds the two QPs' fragments in turn and of one size, so f is 1/2.
      cycles = last_grant - first_grant + 1;
      $display("head-of-line share: %0d fresh words in %0d cycles (%0.3f a cycle), %0d of the paced QP; RATE / (256 f) is 0.5",
               all_words, cycles, real'(all_words) / cycles, paced_words);
      if (first_grant < 0 || 256 * all_words > 2 * (256 * 136 + (cycles + 2) * 64))
        fail($sformatf("head-of-line share: %0d fresh words of all QPs in %0d cycles, over (136 + (T + 2) x RATE / 256) / f",
                       all_words, cycles));
    end
    check_pace_timing(paced, start, core_cycle, "head-of-line share");
    check_pace_rules(pace_phase_start, "head of line");
  endtask

  // ==========================================================================
  // NAKS, REPLAYS AND THE FLOOR
  // ==========================================================================
  // Rewinds of a full window at a low RATE take the QP's bucket below the
  // floor. The fresh packet after them is granted when the clamped bucket is
  // back at 0, which the bucket replay fixes to the edge.
  task automatic floor_round(input int qp, input int rate, input int rewinds);
    longint start;
    longint last_replay;
    longint limit;
    int     seen;
    clear_pacing(qp);
    wait_idle();
    start = core_cycle;
    fill_window(qp, 4, 1024);
    wait_idle();
    set_pacing(qp, rate, 0);
    for (int round = 0; round < rewinds; round++) begin
      send_nak(qp, model.limit_seen[qp] - 4);
      wait_packets(qp, 4);
      wait_idle();
      expect_replay_latency("rewind of a full window with a negative bucket");
    end
    last_replay = log_first[log_first.size() - 1] - GRANT_LEAD;
    ack_all(qp);
    wait_idle();

    seen = log_first.size();
    void'(queue_fragment(qp, 64, KIND_NORMAL));
    wait_packets(qp, 1, 20000);
    wait_idle();
    limit = last_replay + 3 + (262144 + rate - 1) / rate;
    if (log_first.size() <= seen || log_qp[seen] != qp)
      fail($sformatf("floor: no fresh packet of QP %0d after the rewinds", qp));
    else begin
      $display("floor: QP %0d at RATE %0d, last replay granted at %0d, fresh packet at %0d, at the latest %0d", qp,
               rate, last_replay, log_first[seen] - GRANT_LEAD, limit);
      if (log_first[seen] - GRANT_LEAD > limit)
        fail($sformatf("floor: QP %0d fresh packet granted at %0d, later than 2 + ceil(262144 / RATE) after the replay at %0d",
                       qp, log_first[seen] - GRANT_LEAD, last_replay));
    end
    ack_all(qp);
    wait_idle();
    clear_pacing(qp);
    check_pace_timing(qp, start, core_cycle, $sformatf("rewinds to the floor, QP %0d", qp));
  endtask

  task automatic pace_nak();
    int     paced;
    int     other;
    longint start;
    longint last_word;
    paced = 0;
    other = 2;
    pace_setup(TIMER_NONE, 200000);

    // NAK with an empty bucket, at an idle output and behind a packet in progress
    start = core_cycle;
    set_pacing(paced, 'h0020, 0);
    fill_window(paced, 1, 1024);
    wait_idle();
    send_nak(paced, model.limit_seen[paced] - 1);
    wait_packets(paced, 1);
    wait_idle();
    expect_replay_latency("NAK with an empty bucket");
    void'(queue_fragment(other, 1024, KIND_NORMAL));
    wait_packet_start(other, last_word);
    send_nak(paced, model.limit_seen[paced] - 1, 0, 40);
    wait_idle();
    expect_replay_latency("NAK with an empty bucket behind a packet");
    ack_all(other);

    // the fresh packet after them carries the charge of both replays
    void'(queue_fragment(paced, 256, KIND_NORMAL));
    wait_packets(paced, 1, 20000);
    wait_idle();
    ack_all(paced);
    wait_idle();
    check_pace_timing(paced, start, core_cycle, "replays charged");

    // repeated rewinds of a full window reach the floor, on every QP
    floor_round(paced, 'h0020, 3);
    for (int qp = 0; qp < model.num_qp; qp++)
      if (qp != paced)
        floor_round(qp, 'h0040, 4);

    // a rewind by timeout is charged as well
    clear_pacing(paced);
    wait_idle();
    start = core_cycle;
    set_pacing(paced, 'h0020, 0);
    write_register(REG_TIMER, timer_value(7, 20, 7));
    fill_window(paced, 1, 512);
    wait_packets(paced, 1, 2000);
    ack_all(paced);
    wait_idle();
    write_register(REG_TIMER, TIMER_NONE);
    void'(queue_fragment(paced, 512, KIND_NORMAL));
    wait_packets(paced, 1, 20000);
    ack_all(paced);
    wait_idle();
    clear_pacing(paced);
    check_pace_timing(paced, start, core_cycle, "rewind by timeout");
    check_pace_rules(pace_phase_start, "NAK");
  endtask

  // ==========================================================================
  // WRITES NEAR GRANTS AND REPLAYS
  // ==========================================================================
  int write_lead;          // cycles from the call of a write to the first edge that may use it

  task automatic calibrate_write_lead();
    longint called;
    called = core_cycle;
    write_register(rate_address(0), 32'h0);
    write_lead = int'(axi_write_taken + 2 - called);
    $display("write lead %0d cycles (called %0d, taken %0d)", write_lead, called, axi_write_taken);
  endtask

  // Call a write so that its first possible edge of use is edge target.
  task automatic wait_for_write(input longint target);
    while (core_cycle < target - write_lead)
      @(posedge clk_core);
  endtask

  // RATE set to 0 and back around the edge at which a held fresh packet may go.
  task automatic rate_zero_round(input int qp, input int offset);
    longint start;
    longint last_word;
    longint grant;
    int     first;
    wait_idle();
    start = core_cycle;
    first = log_first.size();
    set_pacing(qp, 'h0040, 0);
    wait_core(10);
    for (int index = 0; index < 3; index++)
      void'(queue_fragment(qp, 512, KIND_NORMAL));
    wait_packet_start(qp, last_word);
    grant = rx_first - GRANT_LEAD;
    wait_for_write(grant + 3 + 256 * 72 / 64 + offset);
    write_register(rate_address(qp), 32'h0);
    write_register(rate_address(qp), 32'h40);
    wait_qp_packets(qp, first, 3, 4000);
    wait_idle();
    clear_pacing(qp);
    check_pace_timing(qp, start, core_cycle, $sformatf("RATE 0 for one write, %0d cycles off the pass", offset));
  endtask

  // BURST lowered to 0 around the grant of the third packet of a burst. The
  // burst waits in the FIFO behind a small packet that empties the bucket at
  // RATE 1, and RATE 0 then fills the bucket to BURST.
  task automatic burst_drop_round(input int qp, input int offset);
    longint start;
    longint last_word;
    longint grant;
    int     first;
    wait_idle();
    start = core_cycle;
    first = log_first.size();
    set_pacing(qp, 1, 0);
    void'(queue_fragment(qp, 8, KIND_NORMAL));
    wait_qp_packets(qp, first, 1, 4000);
    for (int index = 0; index < 4; index++)
      void'(queue_fragment(qp, 512, KIND_NORMAL));
    wait_core(400);
    write_register(rate_address(qp), 32'h0);
    set_pacing(qp, 'h0040, 200);
    wait_qp_packets(qp, first, 2, 4000);
    wait_packet_start(qp, last_word);
    grant = rx_first - GRANT_LEAD;
    wait_for_write(grant + 72 + offset);
    write_register(burst_address(qp), 32'h0);
    wait_qp_packets(qp, first, 5, 4000);
    wait_idle();
    clear_pacing(qp);
    check_pace_timing(qp, start, core_cycle, $sformatf("BURST 200 to 0, %0d cycles off a grant", offset));
  endtask

  // CONTROL.ENABLE written off and on while the bucket is negative. The
  // fragment is queued after the enable, since a disabled head QP would have
  // it discarded.
  task automatic enable_round(input int qp, input int pause);
    longint start;
    int     first;
    wait_idle();
    start = core_cycle;
    first = log_first.size();
    set_pacing(qp, 'h0010, 0);
    void'(queue_fragment(qp, 1024, KIND_NORMAL));
    wait_qp_packets(qp, first, 1, 4000);
    wait_core(pause);
    disable_qp(qp);
    wait_idle();
    enable_qp(qp);
    void'(queue_fragment(qp, 1024, KIND_NORMAL));
    wait_qp_packets(qp, first, 2, 6000);
    wait_idle();
    clear_pacing(qp);
    check_pace_timing(qp, start, core_cycle, $sformatf("ENABLE written %0d cycles after a paced grant", pause));
  endtask

  // RATE set to 0 and back around the grant made from a NAK.
  task automatic replay_write_round(input int qp, input int offset);
    longint start;
    longint due;
    wait_idle();
    start = core_cycle;
    set_pacing(qp, 'h0040, 0);
    fill_window(qp, 1, 512);
    wait_idle();
    // a word due at cycle E is sampled at E + 1, and the replay is granted at the edge after
    due = core_cycle + 30;
    send_nak(qp, model.limit_seen[qp] - 1, 0, 30);
    void'(queue_fragment(qp, 512, KIND_NORMAL));
    wait_for_write(due + 2 + offset);
    write_register(rate_address(qp), 32'h0);
    write_register(rate_address(qp), 32'h40);
    wait_packets(qp, 2, 4000);
    wait_idle();
    expect_replay_latency($sformatf("replay with RATE 0 written %0d cycles off its grant", offset));
    ack_all(qp);
    wait_idle();
    clear_pacing(qp);
    check_pace_timing(qp, start, core_cycle, $sformatf("RATE 0 for one write, %0d cycles off a replay", offset));
  endtask

  task automatic pace_writes();
    pace_setup(TIMER_NONE, 150000);
    calibrate_write_lead();
    responder_auto = 1;
    for (int offset = -12; offset <= 12; offset += 3)
      rate_zero_round((offset + 12) / 3 % model.num_qp, offset);
    for (int offset = -9; offset <= 9; offset += 2)
      burst_drop_round((offset + 9) / 2 % model.num_qp, offset);
    enable_round(1, 10);
    enable_round(4, 600);
    responder_auto = 0;
    for (int offset = -18; offset <= 6; offset += 3)
      replay_write_round((offset + 18) / 3 % model.num_qp, offset);
    check_pace_rules(pace_phase_start, "writes");
  endtask

  // ==========================================================================
  // RANDOM PACING IN MIXED TRAFFIC
  // ==========================================================================
  task automatic random_pace_write();
    int qp;
    int value;
    qp = random_range(0, model.num_qp - 1);
    if (chance(55)) begin
      value = chance(20) ? 0 : chance(10) ? RATE_MASK : random_range('h20, 'h1C0);
      write_register(rate_address(qp), {23'($urandom), 9'(value)});
    end else begin
      value = chance(20) ? 0 : chance(10) ? BURST_MASK : random_range(1, 300);
      write_register(burst_address(qp), {20'($urandom), 12'(value)});
    end
  endtask

  task automatic pace_mix();
    pace_setup(timer_value(15, 100, 4), 260000);
    responder_auto = 1;
    coalesce = 2;
    packet_loss_percent = 3;
    ack_loss_percent = 3;
    duplicate_ack_percent = 5;
    stale_ack_percent = 5;
    credit_code_random = 1;
    agg_idle_percent = 5;
    for (int qp = 0; qp < model.num_qp; qp++)
      set_pacing(qp, random_range('h40, 'h1C0), random_range(0, 300));
    for (int phase = 0; phase < 10; phase++) begin
      mixed_traffic(14);
      for (int index = 0; index < 4; index++) begin
        wait_core(random_range(20, 400));
        random_pace_write();
      end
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
    check_pacing_registers();
    for (int qp = 0; qp < model.num_qp; qp++)
      write_register(rate_address(qp), 32'h0);
    for (int qp = 0; qp < model.num_qp; qp++)
      if (model.qps[qp].maybe_stopped())
        cycle_qp(qp);
    settle(300, 80000, 0);
    check_pace_rules(pace_phase_start, "mix");
  endtask

  // ==========================================================================
  // CORE RESET WITH PACING
  // ==========================================================================
  task automatic pace_core_reset();
    int     first;
    longint start;
    pace_setup(timer_value(15, 140, 7), 120000);
    responder_auto = 1;
    for (int qp = 0; qp < model.num_qp; qp++)
      set_pacing(qp, 'h0010, 0);
    for (int qp = 0; qp < model.num_qp; qp++) begin
      void'(queue_fragment(qp, 1024, KIND_NORMAL));
      void'(queue_fragment(qp, 1024, KIND_NORMAL));
    end
    wait_packets(-1, 3, 20000);
    wait_core(300);
    reset_pulse(1, 200.0);
    recover_core();
    check_pacing_registers();
    open_credit();

    // unpaced after the reset: full packets of one QP at line rate
    wait_idle();
    first = log_first.size();
    for (int index = 0; index < 4; index++)
      void'(queue_fragment(2, 1024, KIND_NORMAL));
    wait_packets(2, 4, 8000);
    wait_idle();
    $display("after the core reset: QP 2 full packets, first words apart:%s", grant_gaps(2, first));
    for (int index = first + 1; index < log_first.size(); index++)
      if (log_qp[index] == 2 && log_qp[index - 1] == 2 && log_first[index] != log_last[index - 1] + 1 &&
          fresh_ready(index) < log_last[index - 1] - 3)
        fail($sformatf("QP 2 packet at %0d after the core reset does not follow the one ending at %0d",
                       log_first[index], log_last[index - 1]));

    // the bucket starts from 0 and the first paced packet goes at once
    start = core_cycle;
    set_pacing(3, 'h0010, 0);
    void'(queue_fragment(3, 1024, KIND_NORMAL));
    void'(queue_fragment(3, 64, KIND_NORMAL));
    wait_packets(3, 2, 20000);
    wait_idle();
    clear_pacing(3);
    check_pace_timing(3, start, core_cycle, "first paced packets after a core reset");
    check_pace_rules(pace_phase_start, "core reset");
  endtask

  // ==========================================================================
  // PACING REGISTERS
  // ==========================================================================
  task automatic pace_registers();
    int          response;
    bit          done;
    longint      cycle;
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] new_value;
    longint      address_cycle;
    longint      response_cycle;
    pace_setup(TIMER_NONE, 60000);
    check_pacing_registers();

    // every QP while enabled, bits above the fields ignored
    for (int qp = 0; qp < model.num_qp; qp++) begin
      write_register(rate_address(qp), $urandom);
      write_register(burst_address(qp), $urandom);
    end
    check_pacing_registers();

    // partial strobes, unmapped QP indexes and unaligned addresses
    for (int strobe = 0; strobe < 15; strobe++) begin
      write_register(rate_address(strobe % model.num_qp), $urandom, 4'(strobe));
      write_register(burst_address(strobe % model.num_qp), $urandom, 4'(strobe));
    end
    check_pacing_registers();
    for (int address = REG_PACE_RATE + PACE_STRIDE * model.num_qp; address < 'h0C0; address += 4) begin
      write_register(address, $urandom);
      check_register(address);
    end
    expect_unaligned_error('h082);
    expect_unaligned_error('h085);
    expect_unaligned_error(REG_PACE_BURST + PACE_STRIDE * (model.num_qp - 1) + 3);

    // a read together with a write returns the new value
    for (int index = 0; index < 4; index++) begin
      int address;
      address = index % 2 == 0 ? rate_address(index) : burst_address(index);
      new_value = $urandom;
      fork
        begin
          axi_write(address, new_value, 4'hF, 0, response, done, cycle);
          model.write_taken = axi_write_taken;
          if (done && response != model.write_register(address, new_value, 4'hF, cycle))
            fail("pacing write response with a read in the same cycle");
        end
        axi_read(address, value, response, done, address_cycle, response_cycle);
      join
      if (done && value != (new_value & pace_mask(address)))
        fail($sformatf("read together with a write of 0x%03x returned 0x%08x, not the new value 0x%08x", address,
                       value, new_value & pace_mask(address)));
    end

    // AXI reset around a pacing write: done whole or not at all
    for (int offset = 0; offset < 8; offset++) begin
      int address;
      int qp;
      qp = offset % model.num_qp;
      address = offset % 2 == 0 ? burst_address(qp) : rate_address(qp);
      old_value = offset % 2 == 0 ? model.pace_burst[qp] : model.pace_rate[qp];
      new_value = $urandom | 32'h1;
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
        model.write_taken = axi_write_taken;
        if (response != model.write_register(address, new_value, 4'hF, cycle))
          fail("pacing write response around an AXI reset");
      end
      @(posedge clk_axi);
      axi_read(address, value, response, done, address_cycle, response_cycle);
      if (!done || response != 0)
        fail("first read after the AXI reset was not served");
      else if (value == (new_value & pace_mask(address))) begin
        model.write_taken = core_cycle - 2;
        void'(model.write_register(address, new_value, 4'hF, core_cycle));
      end else if (value != old_value)
        fail($sformatf("pacing register 0x%03x reads 0x%08x after an AXI reset during its write: neither 0x%08x nor 0x%08x",
                       address, value, old_value, new_value & pace_mask(address)));
    end
    check_pacing_registers();
    for (int qp = 0; qp < model.num_qp; qp++)
      clear_pacing(qp);
    check_pacing_registers();
  endtask

  task automatic run_pacing(input string name);
    case (name)
      "nak":       pace_nak();
      "hol":       pace_head_of_line();
      "spacing":   pace_spacing();
      "writes":    pace_writes();
      "mix":       pace_mix();
      "reset":     pace_core_reset();
      "registers": pace_registers();
      default:     fail($sformatf("unknown pacing phase %s", name));
    endcase
    finish_traffic(name != "mix");
  endtask
`endif
