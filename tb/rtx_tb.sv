// Top-level testbench of rtx_sender.
`timescale 1ns / 1ps

module rtx_tb;
  import rtx_model_pkg::*;

  // CLOCKS AND RESETS
  logic        clk_core = 1'b0;
  logic        clk_ing = 1'b0;
  logic        clk_axi = 1'b0;
  logic        rst_core_n = 1'b1;                 // asserted at 50 ns, see start_block
  logic        rst_ing_n = 1'b1;
  logic        rst_axi_n = 1'b1;

  // FRAGMENT INGRESS
  logic        frag_valid;
  logic        frag_ready;
  logic [63:0] frag_data;
  logic        frag_last;

  // PACKET OUTPUT
  logic        pkt_valid;
  logic        pkt_ready;
  logic [63:0] pkt_data;
  logic        pkt_last;
  logic [3:0]  pkt_bytes;

  // ACK AND LINK CREDIT
  logic        ack_valid;
  logic [63:0] ack_data;
  logic        link_credit;

  // AXI4-LITE
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;

  // SCAN
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = 8'h00;
  logic [7:0]  scan_out;

  rtx_sender dut (.*);

  // Inputs change DRIVE_DELAY after the edge that launches them, so no flop
  // can see them early.
  localparam real DRIVE_DELAY = 1.0;

  // SAMPLED PORTS
  // Every port is copied just before the clock edge that samples it, so the
  // bench sees what the flops see whatever order the simulator runs processes in.
  logic        pkt_valid_s;
  logic        pkt_ready_s;
  logic [63:0] pkt_data_s;
  logic        pkt_last_s;
  logic [3:0]  pkt_bytes_s;
  logic        frag_valid_s;
  logic        frag_ready_s;
  logic        awvalid_s;
  logic        awready_s;
  logic        wvalid_s;
  logic        wready_s;
  logic        bvalid_s;
  logic        bready_s;
  logic [1:0]  bresp_s;
  logic        arvalid_s;
  logic        arready_s;
  logic        rvalid_s;
  logic        rready_s;
  logic [31:0] rdata_s;
  logic [1:0]  rresp_s;

  function automatic void sample_core();
    pkt_valid_s = pkt_valid;
    pkt_ready_s = pkt_ready;
    pkt_data_s = pkt_data;
    pkt_last_s = pkt_last;
    pkt_bytes_s = pkt_bytes;
  endfunction

  function automatic void sample_axi();
    awvalid_s = s_axi_awvalid;
    awready_s = s_axi_awready;
    wvalid_s = s_axi_wvalid;
    wready_s = s_axi_wready;
    bvalid_s = s_axi_bvalid;
    bready_s = s_axi_bready;
    bresp_s = s_axi_bresp;
    arvalid_s = s_axi_arvalid;
    arready_s = s_axi_arready;
    rvalid_s = s_axi_rvalid;
    rready_s = s_axi_rready;
    rdata_s = s_axi_rdata;
    rresp_s = s_axi_rresp;
  endfunction

  // RUN SETTINGS
  string       test_name;
  int          seed;
  real         core_period;
  real         ing_period;
  real         ing_phase;
  realtime     ing_edge_time;
  realtime     ing_rise_time;
  realtime     axi_rise_time;
  bit          edge_watch;                  // judge the edge rule
  int          words_in_core_reset;         // fragment words taken while rst_core_n alone was low
  int          requests_in_core_reset;      // AXI address and data transfers taken then
  int          edge_breaks;                 // output changes against the edge rule
  longint      core_cycle;
  longint      ing_cycle;
  rtx_model    model;
  bit          checking;           // outputs are judged only after the first reset
  int          bench_errors;
  bit          verbose;
  bit          after_core_reset;     // fragments may be dropped whole by the ingress
  int          measure_throughput;   // 2 the figure must be measured, 1 printed when measured
  int          measure_latency;

  function automatic void fail(string message);
    bench_errors++;
    if (bench_errors <= 20)
      $display("BENCH ERROR %0t: %s", $realtime, message);
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return ($urandom % 100) < percent;
  endfunction

  // CLOCK GENERATION
  // clk_axi toggles on every clk_core rising edge, so it rises with one.
  initial begin
    real high;
    real low;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 8.333;
    high = $floor(core_period * 500.0 + 0.5) / 1000.0;
    low = core_period - high;
    #(2.0);
    forever begin
      sample_core();
      if (!clk_axi) begin
        sample_axi();
        axi_rise_time = $realtime;
      end
      core_cycle++;
      clk_core = 1'b1;
      clk_axi = ~clk_axi;
      #(high);
      clk_core = 1'b0;
      #(low);
    end
  end

  // clk_ing runs 0.03% slow of 12.5 ns, so its phase against clk_core sweeps.
  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    ing_period = 12.5 * 1.0003;
    ing_phase = 1.0 + 12.5 * ((seed * 0.6180339887) - $floor(seed * 0.6180339887));
    #(ing_phase);
    forever begin
      frag_valid_s = frag_valid;
      frag_ready_s = frag_ready;
      ing_cycle++;
      ing_rise_time = $realtime;
      clk_ing = 1'b1;
      ing_edge_time = $realtime;
      #(ing_period / 2.0);
      clk_ing = 1'b0;
      ing_edge_time = $realtime;
      #(ing_period / 2.0);
    end
  end

  // Wait for a moment at least 1 ns from every clk_core and clk_ing edge.
  task automatic wait_clear_of_edges();
    @(posedge clk_core);
    #(1.0);
    while ($realtime - ing_edge_time < 1.0 || $realtime - ing_edge_time > ing_period / 2.0 - 1.0)
      #(0.25);
  endtask

  // WATCHDOG
  longint watchdog_cycles = 400000;
  always @(posedge clk_core) begin
    if (core_cycle > watchdog_cycles) begin
      $display("BENCH ERROR: watchdog expired at core cycle %0d in %s", core_cycle, test_name);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // ==========================================================================
  // AGGREGATOR
  // ==========================================================================
  rtx_fragment agg_queue [$];
  rtx_fragment agg_current;
  int          agg_position;     // 0 descriptor, then payload words
  int          agg_idle_percent;
  bit          agg_enable;
  longint      agg_last_accept;

  function automatic bit agg_busy();
    return agg_queue.size() > 0 || agg_current != null;
  endfunction

  function automatic logic [63:0] agg_word(rtx_fragment fragment, int position);
    if (position == 0)
      return fragment.descriptor();
    return fragment.port_word(position);
  endfunction

  always @(posedge clk_ing or negedge rst_ing_n) begin
    if (!rst_ing_n) begin
      // The next descriptor waits on the port, so it is offered in the first cycle after release.
      if (checking && agg_enable && agg_queue.size() > 0) begin
        frag_valid <= #(DRIVE_DELAY) 1'b1;
        frag_data <= #(DRIVE_DELAY) agg_queue[0].descriptor();
        frag_last <= #(DRIVE_DELAY) agg_queue[0].words_sent == 0;
      end else begin
        frag_valid <= #(DRIVE_DELAY) 1'($urandom);
        frag_data <= #(DRIVE_DELAY) {$urandom, $urandom};
        frag_last <= #(DRIVE_DELAY) 1'($urandom);
      end
      agg_current = null;
    end else if (!agg_enable) begin
      frag_valid <= #(DRIVE_DELAY) 1'b0;
    end else begin
      if (frag_valid_s && frag_ready_s && agg_current != null) begin
        agg_last_accept = core_cycle;
        if (agg_position == 0)
          agg_current.words_accepted = 1;
        else begin
          agg_current.words_accepted++;
          if (agg_position <= agg_current.payload_words())
            agg_current.accepted_edge.push_back(core_cycle);
        end
        if (agg_position == agg_current.words_sent) begin
          agg_current.last_cycle = core_cycle;
          model.fragment_complete(agg_current);
          agg_current = null;
        end else
          agg_position++;
      end
      if (agg_current == null && agg_queue.size() > 0) begin
        agg_current = agg_queue.pop_front();
        agg_position = 0;
      end
      if (agg_current != null && (frag_valid_s && !frag_ready_s || !chance(agg_idle_percent))) begin
        frag_valid <= #(DRIVE_DELAY) 1'b1;
        frag_data <= #(DRIVE_DELAY) agg_word(agg_current, agg_position);
        frag_last <= #(DRIVE_DELAY) agg_position == agg_current.words_sent;
      end else begin
        frag_valid <= #(DRIVE_DELAY) 1'b0;
        frag_data <= #(DRIVE_DELAY) {$urandom, $urandom};
        frag_last <= #(DRIVE_DELAY) 1'($urandom);
      end
    end
  end

  // Ready must stay low while the ingress reset is low, and while the core
  // reset is low from the fourth clk_ing edge on. The core reset reaches the
  // ready flop through a two-flop synchronizer and clears it at the third edge.
  int ing_reset_age;
  int ing_core_reset_age;
  always @(posedge clk_ing) begin
    ing_reset_age = rst_ing_n ? 0 : ing_reset_age + 1;
    ing_core_reset_age = rst_core_n ? 0 : ing_core_reset_age + 1;
    if (checking && (ing_reset_age >= 2 || ing_core_reset_age >= 4) && frag_ready_s === 1'b1)
      fail("frag_ready high during a reset");
    if (!rst_core_n && rst_ing_n && frag_valid_s === 1'b1 && frag_ready_s === 1'b1)
      words_in_core_reset++;
  end

  // ==========================================================================
  // FRAGMENT TRAFFIC
  // ==========================================================================
  int fragment_tag;

  function automatic rtx_fragment queue_fragment(int qp, int length, int kind);
    rtx_fragment fragment;
    logic [15:0] field;
    int          words;
    int          sent;
    field = 16'(length);
    field[1:0] = 2'($urandom);      // ignored bits
    words = (length + 7) / 8;
    case (kind)
      KIND_SHORT: sent = random_range(0, words - 1);
      KIND_LONG:  sent = words + random_range(1, 4);
      KIND_ZERO:  sent = random_range(0, 3);
      default:    sent = words;
    endcase
    fragment_tag++;
    fragment = model.new_fragment(8'(qp), field, kind, sent, {8'(seed), 24'(fragment_tag)}, $urandom);
    if (after_core_reset)
      fragment.drop_possible = 1;
    if (verbose)
      $display("fragment %0d: QP %0d, %0d bytes, kind %0d, %0d words sent, tag %08x", fragment.id, qp,
               fragment.length, kind, sent, fragment.tag);
    agg_queue.push_back(fragment);
    return fragment;
  endfunction

  function automatic int random_length(int profile);
    int length;
    case (profile)
      0: length = random_range(1, 64) * 4;
      1: length = random_range(1, 512) * 4;
      2: length = random_range(256, 1536) * 4;
      default: begin
        if (chance(50))
          length = random_range(1, 256) * 4;
        else if (chance(80))
          length = random_range(257, 1024) * 4;
        else
          length = random_range(1025, 2000) * 4;
      end
    endcase
    return length;
  endfunction

  // ==========================================================================
  // AXI4-LITE MASTER
  // ==========================================================================
  longint axi_timeout_cycles = 400;
  longint axi_write_taken;          // edge that took the address and data of the last write
  longint axi_write_answered;       // edge that took its response
  int     axi_write_address;
  bit     axi_write_open;           // taken and not yet answered

  task automatic axi_idle();
    s_axi_awvalid <= #(DRIVE_DELAY) 1'b0;
    s_axi_wvalid <= #(DRIVE_DELAY) 1'b0;
    s_axi_bready <= #(DRIVE_DELAY) 1'b0;
    s_axi_arvalid <= #(DRIVE_DELAY) 1'b0;
    s_axi_rready <= #(DRIVE_DELAY) 1'b0;
  endtask

  // order: 0 address and data together, 1 address first, 2 data first
  task automatic axi_write(input int address, input logic [31:0] data, input logic [3:0] strobe,
                           input int order, output int response, output bit done,
                           output longint response_cycle);
    bit     address_done;
    bit     data_done;
    bit     taken;
    longint start;
    done = 0;
    response = -1;
    address_done = 0;
    data_done = 0;
    taken = 0;
    start = core_cycle;
    s_axi_awaddr <= #(DRIVE_DELAY) 12'(address);
    s_axi_wdata <= #(DRIVE_DELAY) data;
    s_axi_wstrb <= #(DRIVE_DELAY) strobe;
    s_axi_awvalid <= #(DRIVE_DELAY) order != 2;
    s_axi_wvalid <= #(DRIVE_DELAY) order != 1;
    s_axi_bready <= #(DRIVE_DELAY) 1'b1;
    forever begin
      @(posedge clk_axi);
      if (!rst_axi_n) begin
        s_axi_awvalid <= #(DRIVE_DELAY) 1'b0;
        s_axi_wvalid <= #(DRIVE_DELAY) 1'b0;
        s_axi_bready <= #(DRIVE_DELAY) 1'b0;
        axi_write_open = 0;
        return;
      end
      if (awvalid_s && awready_s) begin
        address_done = 1;
        s_axi_awvalid <= #(DRIVE_DELAY) 1'b0;
        if (!data_done && order == 1)
          s_axi_wvalid <= #(DRIVE_DELAY) 1'b1;
      end
      if (wvalid_s && wready_s) begin
        data_done = 1;
        s_axi_wvalid <= #(DRIVE_DELAY) 1'b0;
        if (!address_done && order == 2)
          s_axi_awvalid <= #(DRIVE_DELAY) 1'b1;
      end
      if (address_done && data_done && !taken) begin
        taken = 1;
        axi_write_taken = core_cycle;
        axi_write_address = address;
        axi_write_open = 1;
        model.write_taken = core_cycle;
      end
      if (bvalid_s && bready_s) begin
        if (!(address_done && data_done))
          fail($sformatf("AXI write response at 0x%03x before address and data were taken", address));
        response = bresp_s;
        response_cycle = core_cycle;
        axi_write_answered = core_cycle;
        axi_write_open = 0;
        s_axi_bready <= #(DRIVE_DELAY) 1'b0;
        done = 1;
        return;
      end
      if (core_cycle - start > axi_timeout_cycles) begin
        fail($sformatf("AXI write to 0x%03x got no response", address));
        axi_write_open = 0;
        axi_idle();
        return;
      end
    end
  endtask

  task automatic axi_read(input int address, output logic [31:0] data, output int response,
                          output bit done, output longint address_cycle, output longint response_cycle);
    longint start;
    bit     address_done;
    done = 0;
    data = 0;
    response = -1;
    address_done = 0;
    start = core_cycle;
    address_cycle = core_cycle;
    s_axi_araddr <= #(DRIVE_DELAY) 12'(address);
    s_axi_arvalid <= #(DRIVE_DELAY) 1'b1;
    s_axi_rready <= #(DRIVE_DELAY) 1'b1;
    forever begin
      @(posedge clk_axi);
      if (!rst_axi_n) begin
        s_axi_arvalid <= #(DRIVE_DELAY) 1'b0;
        s_axi_rready <= #(DRIVE_DELAY) 1'b0;
        return;
      end
      if (arvalid_s && arready_s) begin
        address_done = 1;
        address_cycle = core_cycle;
        s_axi_arvalid <= #(DRIVE_DELAY) 1'b0;
      end
      if (rvalid_s && rready_s) begin
        if (!address_done)
          fail($sformatf("AXI read data at 0x%03x before the address was taken", address));
        data = rdata_s;
        response = rresp_s;
        response_cycle = core_cycle;
        s_axi_rready <= #(DRIVE_DELAY) 1'b0;
        done = 1;
        return;
      end
      if (core_cycle - start > axi_timeout_cycles) begin
        fail($sformatf("AXI read of 0x%03x got no response", address));
        axi_idle();
        return;
      end
    end
  endtask

  // Write and check the response against the model.
  task automatic write_register(input int address, input logic [31:0] data, input logic [3:0] strobe = 4'hF,
                                input int order = -1);
    int     response;
    int     expected;
    bit     done;
    longint cycle;
    if (order < 0)
      order = random_range(0, 2);
    axi_write(address, data, strobe, order, response, done, cycle);
    if (!done)
      return;
`ifdef RTX_PACING
    model.write_taken = axi_write_taken;
    if (response == 0 && address >= REG_PACE_RATE && address < REG_PACE_RATE + PACE_STRIDE * model.num_qp)
      pace_log_write(address, data, axi_write_taken, cycle);
`endif
    expected = model.write_register(address, data, strobe, cycle);
    if (response != expected)
      fail($sformatf("write 0x%08x to 0x%03x (strobe %h): response %0d, expected %0d", data, address, strobe,
                     response, expected));
  endtask

  // Read and check against the model.
  task automatic check_register(input int address);
    logic [31:0] value;
    int          response;
    bit          done;
    longint      address_cycle;
    longint      response_cycle;
    axi_read(address, value, response, done, address_cycle, response_cycle);
    if (done)
      judge_read(address, value, response, address_cycle, response_cycle);
  endtask

  function automatic void judge_read(int address, logic [31:0] value, int response, longint address_cycle,
                                     longint response_cycle);
    int          expected_response;
    logic [31:0] expected;
    int          kind;
    int          counter;
    int          qp;
    model.read_register(address, expected_response, expected, kind, counter);
    if (response != expected_response) begin
      fail($sformatf("read of 0x%03x: response %0d, expected %0d", address, response, expected_response));
      return;
    end
    if (response == 2) begin
      if (value != 0)
        fail($sformatf("SLVERR read of 0x%03x returned 0x%08x", address, value));
      return;
    end
    case (kind)
      0: if (value != expected)
           fail($sformatf("read of 0x%03x: 0x%08x, expected 0x%08x", address, value, expected));
      1: begin
        qp = (address - QP_BASE) / QP_STRIDE;
        model.qps[qp].add_read(address_cycle - 2, response_cycle, (address - QP_BASE) % QP_STRIDE, value);
      end
      2: begin
        if (counter == COUNT_ACKS || counter == COUNT_NAKS)
          model.ignored_ranges();
        if (!model.counter_matches(counter, value))
          fail($sformatf("counter at 0x%03x reads %0d, model allows %0d to %0d", address, value,
                         model.count_low[counter], model.count_high[counter]));
      end
      3: if (value != 32'(LINK_BUFFERS - mac_held))
           fail($sformatf("LINK_CREDIT reads %0d, expected %0d", value, LINK_BUFFERS - mac_held));
      default: ;
    endcase
  endfunction

  // AXI ready must stay low while the AXI reset is low, and while the core
  // reset is low from the fourth clk_axi edge on, as for frag_ready.
  int axi_reset_age;
  int axi_core_reset_age;
  always @(posedge clk_axi) begin
    axi_reset_age = rst_axi_n ? 0 : axi_reset_age + 1;
    axi_core_reset_age = rst_core_n ? 0 : axi_core_reset_age + 1;
    if (checking && (axi_reset_age >= 2 || axi_core_reset_age >= 4) &&
        (awready_s === 1'b1 || wready_s === 1'b1 || arready_s === 1'b1))
      fail("AXI ready high during a reset");
    if (!rst_core_n && rst_axi_n)
      requests_in_core_reset += (awvalid_s && awready_s) + (wvalid_s && wready_s) + (arvalid_s && arready_s);
  end

  // EDGE RULE
  // Every AXI output changes only at a clk_axi rising edge and frag_ready only
  // at a clk_ing rising edge. Only the port's own reset may act between edges.
  function automatic void edge_rule(string name, logic [31:0] value, logic own_reset_n, string clock,
                                    realtime rise_time);
    if (!edge_watch || !checking || own_reset_n !== 1'b1)
      return;
    if ($realtime != rise_time) begin
      edge_breaks++;
      fail($sformatf("%s changed to 0x%0h at %0.3f ns, %0.3f ns after the last %s rising edge (rst_core_n %b)",
                     name, value, $realtime, $realtime - rise_time, clock, rst_core_n));
    end
  endfunction

  always @(s_axi_awready) edge_rule("s_axi_awready", 32'(s_axi_awready), rst_axi_n, "clk_axi", axi_rise_time);
  always @(s_axi_wready)  edge_rule("s_axi_wready", 32'(s_axi_wready), rst_axi_n, "clk_axi", axi_rise_time);
  always @(s_axi_arready) edge_rule("s_axi_arready", 32'(s_axi_arready), rst_axi_n, "clk_axi", axi_rise_time);
  always @(s_axi_bvalid)  edge_rule("s_axi_bvalid", 32'(s_axi_bvalid), rst_axi_n, "clk_axi", axi_rise_time);
  always @(s_axi_bresp)   edge_rule("s_axi_bresp", 32'(s_axi_bresp), rst_axi_n, "clk_axi", axi_rise_time);
  always @(s_axi_rvalid)  edge_rule("s_axi_rvalid", 32'(s_axi_rvalid), rst_axi_n, "clk_axi", axi_rise_time);
  always @(s_axi_rdata)   edge_rule("s_axi_rdata", s_axi_rdata, rst_axi_n, "clk_axi", axi_rise_time);
  always @(s_axi_rresp)   edge_rule("s_axi_rresp", 32'(s_axi_rresp), rst_axi_n, "clk_axi", axi_rise_time);
  always @(frag_ready)    edge_rule("frag_ready", 32'(frag_ready), rst_ing_n, "clk_ing", ing_rise_time);

  // ==========================================================================
  // MAC, RESPONDER AND MONITORS (clk_core)
  // ==========================================================================
  // pkt_ready pattern
  int          ready_low_percent;
  int          ready_hold_low;        // cycles left of a forced low stretch
  bit          ready_forced_low;

  // link credit
  int          mac_held;
  longint      credit_due [$];
  int          credit_delay_low = 4;
  int          credit_delay_high = 40;
  bit          credit_withhold;
  int          extra_pulses;

  // receive
  bit          rx_active;
  logic [63:0] rx_words [$];
  logic [3:0]  rx_bytes [$];
  longint      rx_first;
  longint      rx_grant_low;           // earliest grant edge of the packet being received
  int          rx_qp;
  longint      last_empty;             // last edge with pkt_valid low
  longint      word_time [$];          // transfer edges of the latest words
  longint      words_since_empty;
  bit          last_stall;
  logic [63:0] last_data;
  logic        last_last;
  logic [3:0]  last_bytes;
  int          core_reset_age;

  // packet log
  longint      log_first [$];
  longint      log_last [$];
  int          log_words [$];
  int          log_qp [$];
  logic [23:0] log_psn [$];
  longint      log_grant_low [$];
  longint      log_epoch [$];
  bit          log_fresh [$];
  bit          ready_low_log [$];
  bit          can_send_log [$];
  longint      pulse_log [$];
  longint      grant_log [$];          // first word of every packet, for the credit bound
  longint      grant_epoch [$];
  longint      fresh_first [$];        // fresh packets, for the head fragment at a past cycle
  longint      fresh_grant_low [$];
  int          fresh_fragment [$];
  int          fresh_end [$];
  int          fresh_index;
  longint      epoch;                 // core cycle of the last core reset

  // responder
  bit          responder_auto;
  logic [23:0] expected_psn [MAX_QP];
  bit          nak_sent [MAX_QP];
  int          unacked [MAX_QP];
  longint      last_packet_cycle [MAX_QP];
  int          coalesce = 1;
  int          ack_delay_low = 8;
  int          ack_delay_high = 40;
  int          packet_loss_percent;
  int          ack_loss_percent;
  int          duplicate_ack_percent;
  int          stale_ack_percent;
  int          credit_code = 31;
  int          credit_code_random;
  int          drop_next [MAX_QP];        // lose the packet with this PSN (+1), 0 for none
  logic [63:0] ack_queue_word [$];
  longint      ack_queue_due [$];
  bit          ack_queue_uncertain [$];
  longint      nak_log_cycle [$];
  int          nak_log_qp [$];
  logic [23:0] nak_log_psn [$];
  int          packets_received;
  int          packets_lost;

  function automatic logic [63:0] ack_word(int qp, logic [23:0] psn, logic [7:0] syndrome);
    return {model.ack_qpn[7:3], 3'(qp), psn, syndrome, 24'($urandom)};
  endfunction

  function automatic void schedule_word(logic [63:0] word, longint due, bit uncertain = 0);
    int position;
    position = ack_queue_due.size();
    while (position > 0 && ack_queue_due[position - 1] > due)
      position--;
    ack_queue_word.insert(position, word);
    ack_queue_due.insert(position, due);
    ack_queue_uncertain.insert(position, uncertain);
  endfunction

  function automatic void schedule_ack(int qp, logic [23:0] psn, int delay);
    int code;
    code = credit_code_random ? (chance(50) ? 31 : random_range(0, 30)) : credit_code;
    if (chance(ack_loss_percent))
      return;
    schedule_word(ack_word(qp, psn, {1'($urandom), 2'b00, 5'(code)}), core_cycle + delay);
  endfunction

  function automatic void schedule_nak(int qp, logic [23:0] psn, int code, int delay);
    if (chance(ack_loss_percent))
      return;
    schedule_word(ack_word(qp, psn, {1'($urandom), 2'b11, 5'(code)}), core_cycle + delay);
  endfunction

  function automatic void responder_enable(int qp);
    expected_psn[qp] = model.qp_config[qp].initial_psn[23:0];
    nak_sent[qp] = 0;
    unacked[qp] = 0;
    drop_next[qp] = 0;
  endfunction

  // One packet reached the responder.
  function automatic void responder_packet(int qp, logic [23:0] psn);
    int delay;
    delay = random_range(ack_delay_low, ack_delay_high);
    last_packet_cycle[qp] = core_cycle;
    if (drop_next[qp] != 0 && psn == 24'(drop_next[qp] - 1)) begin
      drop_next[qp] = 0;
      packets_lost++;
      return;
    end
    if (responder_auto && chance(packet_loss_percent)) begin
      packets_lost++;
      return;
    end
    packets_received++;
    if (psn == expected_psn[qp]) begin
      model.accept(qp, psn);
      expected_psn[qp]++;
      nak_sent[qp] = 0;
      unacked[qp]++;
      if (responder_auto && unacked[qp] >= coalesce) begin
        schedule_ack(qp, psn, delay);
        unacked[qp] = 0;
        if (chance(stale_ack_percent))
          schedule_ack(qp, psn - 24'(random_range(1, 6)), delay + random_range(1, 30));
        if (chance(duplicate_ack_percent))
          schedule_ack(qp, psn, delay + random_range(1, 30));
      end
    end else if (psn_before(psn, expected_psn[qp])) begin
      if (responder_auto && chance(50))
        schedule_ack(qp, expected_psn[qp] - 1, delay);
    end else if (responder_auto && !nak_sent[qp]) begin
      schedule_nak(qp, expected_psn[qp], 0, delay);
      nak_sent[qp] = 1;
    end
  endfunction

  // Words of a packet on pkt_* from the IPv4 total length in its first word.
  function automatic int packet_words(logic [63:0] first_word);
    int payload;
    payload = int'(first_word[47:32]) - 60;
    if (payload < 0)
      payload = 0;
    return 8 + payload / 8;
  endfunction

  function automatic int qp_of_remote(logic [23:0] remote);
    for (int qp = 0; qp < model.num_qp; qp++)
      if (model.enabled[qp] && model.qp_config[qp].remote_qpn[23:0] == remote)
        return qp;
    for (int qp = 0; qp < model.num_qp; qp++)
      if (model.qp_config[qp].remote_qpn[23:0] == remote)
        return qp;
    return -1;
  endfunction

  // A complete packet at the MAC.
  function automatic void packet_done(longint last_cycle);
    int          qp;
    logic [23:0] psn;
    bit          fresh;
    bit          ok;
    model.observe_packet(rx_words, rx_bytes, qp, psn, fresh, ok);
    if (verbose)
      $display("packet %0d..%0d QP %0d PSN %06x %s, %0d words, address %016x length %0d%s", rx_first, last_cycle, qp,
               psn, fresh ? "fresh" : "replay", rx_words.size(), rx_words[5], rx_words[6][31:0],
               qp >= 0 ? $sformatf(", offset after %0d of %0d", model.ring_offset[qp], model.qp_config[qp].ring_size) : "");
    if (fresh && qp >= 0) begin
      fresh_first.push_back(rx_first);
      fresh_grant_low.push_back(rx_grant_low);
      fresh_fragment.push_back(model.slot_fragment[qp][psn[1:0]]);
      fresh_end.push_back(model.fragments[model.slot_fragment[qp][psn[1:0]]].position);
    end
    log_first.push_back(rx_first);
    log_last.push_back(last_cycle);
    log_words.push_back(rx_words.size());
    log_qp.push_back(qp);
    log_psn.push_back(psn);
    log_grant_low.push_back(rx_grant_low);
    log_epoch.push_back(epoch);
    log_fresh.push_back(fresh);
    mac_held++;
    if (mac_held > LINK_BUFFERS)
      fail($sformatf("MAC holds %0d packets, more than its %0d buffers", mac_held, LINK_BUFFERS));
    if (!credit_withhold)
      credit_due.push_back(core_cycle + random_range(credit_delay_low, credit_delay_high));
    if (qp >= 0)
      responder_packet(qp, psn);
  endfunction

  // MAC side of a core reset: the cut packet and the held buffers are dropped.
  function automatic void mac_reset();
    rx_active = 0;
    rx_words = {};
    rx_bytes = {};
    mac_held = 0;
    credit_due = {};
    ack_queue_word = {};
    ack_queue_due = {};
    ack_queue_uncertain = {};
    for (int qp = 0; qp < MAX_QP; qp++)
      unacked[qp] = 0;
    last_empty = core_cycle + 1;
    words_since_empty = 0;
    last_stall = 0;
  endfunction

  // pkt_valid falls with the assertion of rst_core_n, ahead of the next edge.
  // The first assertion is the power-up reset, which is not judged.
  int core_resets;

  always @(negedge rst_core_n) begin
    core_resets++;
    if (core_resets > 1) begin
      #(DRIVE_DELAY / 2.0);
      if (!rst_core_n && pkt_valid !== 1'b0)
        fail("pkt_valid still high after the core reset was asserted");
    end
  end

  // Per-cycle monitor and drivers of the core side.
  longint model_cycle;
  int     link_low;
  int     link_grant_index;
  int     link_pulse_index;

  always @(posedge clk_core) begin
    if (!rst_core_n)
      core_reset_age++;
    else
      core_reset_age = 0;

    ready_low_log.push_back(!(pkt_ready_s === 1'b1));

    if (checking && core_reset_age >= 2 && pkt_valid_s !== 1'b0)
      fail("pkt_valid_s not low during the core reset");

    if (checking && rst_core_n && core_reset_age == 0) begin
      // hold rule
      if (last_stall && pkt_valid_s !== 1'b1 && rx_active)
        fail("pkt_valid_s fell while a word was stalled");
      if (last_stall && pkt_valid_s === 1'b1 && (pkt_data_s !== last_data || pkt_last_s !== last_last || pkt_bytes_s !== last_bytes))
        fail("pkt_data_s, pkt_last_s or pkt_bytes_s changed while stalled");
      if (rx_active && pkt_valid_s !== 1'b1)
        fail($sformatf("pkt_valid_s low inside a packet (word %0d)", rx_words.size()));

      // A packet was granted no earlier than 3 edges before the output was last
      // empty, nor before the word WORDS_IN_FLIGHT ahead of its first left.
      if (pkt_valid_s !== 1'b1) begin
        last_empty = core_cycle;
        words_since_empty = 0;
      end

      if (pkt_valid_s === 1'b1 && pkt_ready_s === 1'b1) begin
        if (!rx_active) begin
          rx_active = 1;
          rx_first = core_cycle;
          rx_grant_low = earliest_grant();
          rx_words = {};
          rx_bytes = {};
          grant_log.push_back(rx_grant_low);
          grant_epoch.push_back(epoch);
        end
        rx_words.push_back(pkt_data_s);
        rx_bytes.push_back(pkt_bytes_s);
        word_time.push_back(core_cycle);
        if (word_time.size() > WORDS_IN_FLIGHT + 2)
          void'(word_time.pop_front());
        words_since_empty++;
        if (rx_words.size() == 5) begin
          rx_qp = qp_of_remote(pkt_data_s[55:32]);
          if (rx_qp >= 0)
            model.qps[rx_qp].add_packet(rx_grant_low, rx_first - GRANT_LEAD, pkt_data_s[23:0],
                                        packet_words(rx_words[0]));
        end
        if (pkt_last_s === 1'b1) begin
          rx_active = 0;
          packet_done(core_cycle);
        end else if (rx_words.size() > 200) begin
          fail("packet longer than 200 words");
          rx_active = 0;
        end
      end
      last_stall = pkt_valid_s === 1'b1 && pkt_ready_s !== 1'b1;
      last_data = pkt_data_s;
      last_last = pkt_last_s;
      last_bytes = pkt_bytes_s;
    end

    // pkt_ready
    if (ready_hold_low > 0) begin
      ready_hold_low--;
      pkt_ready <= #(DRIVE_DELAY) 1'b0;
    end else
      pkt_ready <= #(DRIVE_DELAY) !ready_forced_low && !chance(ready_low_percent);

    // link credit
    if (credit_due.size() > 0 && credit_due[0] <= core_cycle && rst_core_n) begin
      void'(credit_due.pop_front());
      link_credit <= #(DRIVE_DELAY) 1'b1;
      pulse_log.push_back(core_cycle + 1);
      mac_held--;
    end else if (extra_pulses > 0 && rst_core_n) begin
      extra_pulses--;
      link_credit <= #(DRIVE_DELAY) 1'b1;
      pulse_log.push_back(core_cycle + 1);
    end else
      link_credit <= #(DRIVE_DELAY) (checking && rst_core_n) ? 1'b0 : 1'($urandom);

    // ACK and NAK words
    if (ack_queue_due.size() > 0 && ack_queue_due[0] <= core_cycle && rst_core_n) begin
      logic [63:0] word;
      bit          uncertain;
      int          qp;
      word = ack_queue_word.pop_front();
      void'(ack_queue_due.pop_front());
      uncertain = ack_queue_uncertain.pop_front();
      ack_valid <= #(DRIVE_DELAY) 1'b1;
      ack_data <= #(DRIVE_DELAY) word;
      qp = model.ack_word(word, core_cycle + 1, uncertain);
      if (verbose)
        $display("word sampled at %0d: QP %0d PSN %06x syndrome %02x", core_cycle + 1, qp, word[55:32], word[31:24]);
      if (qp >= 0 && word[30:24] == 7'b1100000) begin
        nak_log_cycle.push_back(core_cycle + 1);
        nak_log_qp.push_back(qp);
        nak_log_psn.push_back(word[55:32]);
      end
    end else begin
      ack_valid <= #(DRIVE_DELAY) (checking && rst_core_n) ? 1'b0 : 1'($urandom);
      ack_data <= #(DRIVE_DELAY) {$urandom, $urandom};
    end

    // responder flush of coalesced ACKs
    if (responder_auto)
      for (int qp = 0; qp < model.num_qp; qp++)
        if (unacked[qp] > 0 && model.enabled[qp] && core_cycle - last_packet_cycle[qp] > 60) begin
          schedule_ack(qp, expected_psn[qp] - 1, random_range(ack_delay_low, ack_delay_high));
          unacked[qp] = 0;
        end

    // model
    if (checking)
      advance_model(safe_model_cycle());
  end

  function automatic longint safe_model_cycle();
    longint limit;
    limit = core_cycle - GRANT_LEAD - 2;
    if (earliest_grant() - 1 < limit)
      limit = earliest_grant() - 1;
    if (rx_active && rx_words.size() < 5 && rx_grant_low - 1 < limit)
      limit = rx_grant_low - 1;
    return limit;
  endfunction

  // Earliest grant edge of a packet whose first word is the next word out.
  function automatic longint earliest_grant();
    if (words_since_empty > WORDS_IN_FLIGHT)
      return word_time[word_time.size() - WORDS_IN_FLIGHT - 1];
    return last_empty - 3;
  endfunction

  // Step the model to cycle limit, noting at each cycle whether some QP surely could send.
  function automatic void advance_model(longint limit);
    // A pacing or TIMER write may land from the second edge after it was
    // taken, and the model learns of it only at the response.
`ifdef RTX_PACING
    if (axi_write_open && limit > axi_write_taken + 1)
      limit = axi_write_taken + 1;
`else
    if (axi_write_open && axi_write_address == REG_TIMER && limit > axi_write_taken + 1)
      limit = axi_write_taken + 1;
`endif
    while (model_cycle < limit) begin
      model_cycle++;
      while (can_send_log.size() < model_cycle)
        can_send_log.push_back(1'b0);
      can_send_log.push_back(some_qp_can_send(model_cycle));
      model.advance(model_cycle);
    end
  endfunction

  // Lower bound of the link credit count and the send condition at cycle t.
  function automatic bit some_qp_can_send(longint t);
    int          head_qp;
    longint      ready;
    int          index;
    rtx_fragment fragment;
    int          end_byte;
    int          length;
    longint      room;

    while (link_grant_index < grant_log.size() && grant_log[link_grant_index] <= t) begin
      if (grant_epoch[link_grant_index] == epoch)
        link_low--;
      link_grant_index++;
    end
    while (link_pulse_index < pulse_log.size() && pulse_log[link_pulse_index] + 2 <= t) begin
      if (pulse_log[link_pulse_index] > epoch && link_low < LINK_BUFFERS)
        link_low++;
      link_pulse_index++;
    end
    if (link_low <= 0 || t <= epoch + 40)
      return 0;

    for (int qp = 0; qp < model.num_qp; qp++)
      if (model.qps[qp].surely_owes_replay())
        return 1;

    // The head at t is the fragment of the first fresh packet not surely granted before t.
    while (fresh_index < fresh_first.size() && fresh_first[fresh_index] - GRANT_LEAD < t)
      fresh_index++;
    if (fresh_index < fresh_first.size()) begin
      if (fresh_grant_low[fresh_index] < t)
        return 0;
      if (fresh_index > 0 && fresh_first[fresh_index - 1] - GRANT_LEAD >= t - 1)
        return 0;
      fragment = model.fragments[fresh_fragment[fresh_index]];
      end_byte = fresh_end[fresh_index];
      if (fresh_index > 0 && fresh_fragment[fresh_index - 1] != fresh_fragment[fresh_index] &&
          fragment.id != next_live_fragment(fresh_fragment[fresh_index - 1]))
        return 0;
    end else begin
      index = model.head_fragment();
      if (index >= model.fragments.size())
        return 0;
      fragment = model.fragments[index];
      if (model.discardable(fragment) || fragment.qp >= model.num_qp)
        return 0;
      room = longint'(model.qp_config[fragment.qp].ring_size) - model.ring_offset[fragment.qp];
      length = fragment.length - fragment.position;
      if (length > MAX_PAYLOAD)
        length = MAX_PAYLOAD;
      if (room < length)
        length = int'(room);
      end_byte = fragment.position + length;
    end
    head_qp = fragment.qp;
    ready = fragment.ready_edge(end_byte);
    return t >= ready && model.qps[head_qp].surely_fresh();
  endfunction

  // Fragment that follows another in the FIFO when nothing between them was discarded.
  function automatic int next_live_fragment(int id);
    for (int index = id + 1; index < model.fragments.size(); index++)
      if (model.fragments[index].status != FRAGMENT_DROPPED)
        return index;
    return -1;
  endfunction

  // ==========================================================================
  // RESETS
  // ==========================================================================
  function automatic void on_core_reset();
    epoch = core_cycle + 1;
    link_low = LINK_BUFFERS;
    model.reset_core(core_cycle + 1);
    mac_reset();
    after_core_reset = 1;
    // The fragment on the port either loses its words to the dropping ingress
    // or, when the reset came between fragments, is taken and then discarded.
    if (agg_current != null) begin
      agg_current.lost_possible = 0;
      agg_current.drop_possible = 1;
      agg_current.expect_discard = 1;
    end
    // The aggregator finishes its fragment into the dropping ingress, and the
    // tests queue new traffic once the QPs are configured again.
    foreach (agg_queue[index])
      agg_queue[index].status = FRAGMENT_CUT;
    agg_queue = {};
    // ingress counts still crossing may land after the reset
    foreach (model.fragments[index])
      if (model.fragments[index].last_cycle > core_cycle - 40 && model.fragments[index].kind != KIND_NORMAL)
        model.count_add(model.fragments[index].kind == KIND_SHORT ? COUNT_PADDED : COUNT_TRUNCATED, 0, 1);
    if (agg_current != null && agg_current.kind != KIND_NORMAL)
      model.count_add(agg_current.kind == KIND_SHORT ? COUNT_PADDED : COUNT_TRUNCATED, 0, 1);
  endfunction

  function automatic void on_ingress_reset();
    foreach (model.fragments[index]) begin
      rtx_fragment fragment;
      fragment = model.fragments[index];
      if (fragment.status == FRAGMENT_QUEUED && fragment.words_accepted > 0) begin
        fragment.cut_possible = 1;
        if (fragment.last_cycle == 0 || fragment.last_cycle > core_cycle - 24) begin
          fragment.tail_uncertain = 1;
        end
      end
      if (fragment.last_cycle > core_cycle - 24 && fragment.kind != KIND_NORMAL)
        model.count_add(fragment.kind == KIND_SHORT ? COUNT_PADDED : COUNT_TRUNCATED, -1, 0);
    end
    if (agg_current != null) begin
      agg_current.cut_possible = 1;
      agg_current.tail_uncertain = 1;
      if (agg_current.words_accepted == 0) begin
        agg_current.status = FRAGMENT_CUT;
      end
      if (agg_current.kind == KIND_LONG && agg_current.words_accepted > agg_current.payload_words())
        model.count_add(COUNT_TRUNCATED, 0, 1);
      if (agg_current.kind == KIND_ZERO && agg_current.words_accepted > 0)
        model.count_add(COUNT_TRUNCATED, 0, 1);
      if (agg_current.kind == KIND_SHORT)
        model.count_add(COUNT_PADDED, 0, 1);
    end
  endfunction

  // Assert a set of resets (1 core, 2 ingress, 4 AXI) for length_ns.
  task automatic reset_pulse(input int which, input real length_ns);
    if (which & 1) begin
      rst_core_n = 1'b0;
      on_core_reset();
    end
    if (which & 2) begin
      on_ingress_reset();
      rst_ing_n = 1'b0;
    end
    if (which & 4)
      rst_axi_n = 1'b0;
    #(length_ns);
    if (which & 1) begin
      rst_core_n = 1'b1;
      // an ACK word and a credit pulse in the first cycle after release
      ack_valid = 1'b1;
      ack_data = ack_word(random_range(0, model.num_qp - 1), 24'($urandom), 8'h1F);
      void'(model.ack_word(ack_data, core_cycle + 1, 1));
      link_credit = 1'b1;
    end
    if (which & 2)
      rst_ing_n = 1'b1;
    if (which & 4)
      rst_axi_n = 1'b1;
  endtask

  // ==========================================================================
  // CONFIGURATION
  // ==========================================================================
  int ring_size_choice [MAX_QP];
  int initial_psn_choice [MAX_QP];

  task automatic configure_global(input logic [31:0] timer_value);
    write_register(REG_SOURCE_IP, {8'd10, 8'(seed), 16'($urandom)});
    write_register(REG_IP_CONFIG, {16'($urandom), 8'($urandom), 8'(random_range(1, 255))});
    write_register(REG_ACK_QPN, $urandom);
    write_register(REG_TIMER, timer_value);
  endtask

  task automatic configure_qp(input int qp, input int ring_size, input logic [23:0] initial_psn);
    write_register(QP_BASE + QP_STRIDE * qp + QP_DEST_IP, {8'd192, 8'd168, 8'(qp), 8'($urandom)});
    write_register(QP_BASE + QP_STRIDE * qp + QP_REMOTE_QPN, {8'($urandom), 4'(qp), 4'(seed), 16'($urandom)});
    write_register(QP_BASE + QP_STRIDE * qp + QP_UDP_SOURCE_PORT, {16'($urandom), 16'($urandom)});
    write_register(QP_BASE + QP_STRIDE * qp + QP_RKEY, $urandom);
    write_register(QP_BASE + QP_STRIDE * qp + QP_RING_BASE_LOW, {$urandom} & 32'hFFFFFFF8);
    write_register(QP_BASE + QP_STRIDE * qp + QP_RING_BASE_HIGH, chance(50) ? 32'hFFFFFFFF : $urandom);
    write_register(QP_BASE + QP_STRIDE * qp + QP_RING_SIZE, ring_size | random_range(0, 7));
    write_register(QP_BASE + QP_STRIDE * qp + QP_INITIAL_PSN, {8'($urandom), initial_psn});
    enable_qp(qp);
  endtask

  task automatic enable_qp(input int qp);
    write_register(QP_BASE + QP_STRIDE * qp + QP_CONTROL, 32'h1);
    responder_enable(qp);
  endtask

  task automatic disable_qp(input int qp);
    write_register(QP_BASE + QP_STRIDE * qp + QP_CONTROL, 32'h0);
  endtask

  task automatic configure_all(input logic [31:0] timer_value, input int ring_low, input int ring_high);
    configure_global(timer_value);
    for (int qp = 0; qp < model.num_qp; qp++) begin
      ring_size_choice[qp] = random_range(ring_low / 8, ring_high / 8) * 8;
      initial_psn_choice[qp] = chance(25) ? 24'hFFFFFF - random_range(0, 6) : $urandom;
      configure_qp(qp, ring_size_choice[qp], 24'(initial_psn_choice[qp]));
    end
    after_core_reset = 0;
  endtask

  // ==========================================================================
  // WAITING AND CHECKS
  // ==========================================================================
  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  function automatic bit responder_done();
    for (int qp = 0; qp < model.num_qp; qp++)
      if (model.enabled[qp] && expected_psn[qp] != model.limit_seen[qp] && !model.qps[qp].maybe_stopped())
        return 0;
    return 1;
  endfunction

  // Wait until traffic has drained: nothing to send, nothing on the wires.
  task automatic settle(input int quiet_cycles = 300, input int limit = 60000, input bit need_delivery = 1);
    longint start;
    longint quiet_since;
    start = core_cycle;
    quiet_since = core_cycle;
    forever begin
      @(posedge clk_core);
      if (agg_busy() || rx_active || ack_queue_due.size() > 0 || credit_due.size() > 0 || pkt_valid_s === 1'b1 ||
          (need_delivery && !responder_done()))
        quiet_since = core_cycle;
      if (core_cycle - quiet_since >= quiet_cycles)
        break;
      if (core_cycle - start > limit) begin
        fail($sformatf("traffic did not drain within %0d cycles", limit));
        break;
      end
    end
    advance_model(core_cycle - GRANT_LEAD - 2);
    model.retire_discards();
  endtask

  task automatic check_globals();
    int addresses [16] = '{REG_ID, REG_SOURCE_IP, REG_IP_CONFIG, REG_ACK_QPN, REG_TIMER, REG_LINK_CREDIT,
                           REG_FRAGMENTS_DISCARDED, REG_DISCARD_TAG, REG_DISCARD_QP, REG_ACKS_IGNORED,
                           REG_NAKS_IGNORED, REG_ACKS_UNKNOWN_QP, REG_SYNDROMES_UNEXPECTED,
                           REG_INGRESS_PADDED, REG_INGRESS_TRUNCATED, REG_FRAGMENTS_CUT};
    foreach (addresses[index])
      check_register(addresses[index]);
  endtask

  task automatic check_qp(input int qp);
    for (int offset = 0; offset <= QP_RING_OFFSET; offset += 4)
      check_register(QP_BASE + QP_STRIDE * qp + offset);
  endtask

  task automatic check_everything();
    check_globals();
    for (int qp = 0; qp < model.num_qp; qp++)
      check_qp(qp);
    wait_core(4);
    advance_model(core_cycle - GRANT_LEAD - 2);
  endtask

  // ==========================================================================
  // FIGURES
  // ==========================================================================
  function automatic bit ready_was_high(longint from, longint to);
    if (from < 1)
      return 0;
    for (longint cycle = from; cycle <= to; cycle++)
      if (cycle > ready_low_log.size() || ready_low_log[cycle - 1])
        return 0;
    return 1;
  endfunction

  function automatic bit could_send(longint from, longint to);
    for (longint cycle = from; cycle <= to; cycle++)
      if (cycle < 1 || cycle >= can_send_log.size() || !can_send_log[cycle])
        return 0;
    return 1;
  endfunction

  // Lowest words-to-cycles ratio over backlogged windows, in percent; -1 when there is none.
  function automatic int throughput_percent(output int windows, output longint window_cycles);
    int     lowest;
    int     first;
    longint words;
    windows = 0;
    window_cycles = 0;
    lowest = -1;
    first = 0;
    words = log_words.size() > 0 ? log_words[0] : 0;
    for (int index = 1; index <= log_first.size(); index++) begin
      bit joined;
      joined = 0;
      if (index < log_first.size() && log_epoch[index] == log_epoch[index - 1]) begin
        longint grant_point;
        grant_point = log_last[index - 1] - 3;
        joined = ready_was_high(log_first[index - 1], log_last[index]) &&
                 could_send(log_grant_low[index] < grant_point ? log_grant_low[index] : grant_point, grant_point);
      end
      if (joined) begin
        words += log_words[index];
      end else begin
        if (index - first >= 2) begin
          longint cycles;
          int     ratio;
          cycles = log_last[index - 1] - log_first[first] + 1;
          ratio = int'((words * 100) / cycles);
          windows++;
          window_cycles += cycles;
          if (lowest < 0 || ratio < lowest)
            lowest = ratio;
          if (ratio < 100)
            $display("throughput window %0d..%0d: %0d words in %0d cycles", log_first[first], log_last[index - 1],
                     words, cycles);
        end
        first = index;
        words = index < log_words.size() ? log_words[index] : 0;
      end
    end
    return lowest;
  endfunction

  // Worst NAK latency under the stated conditions; -1 when no NAK qualifies.
  // Two NAKs taken close together are replayed in the scheduler's order, which need not be the
  // order of sampling, so the one replayed later counts from the end of the other's replay.
  int nak_measured;
  function automatic int nak_latency(bit print_each);
    int     worst;
    int     replay_of [$];
    worst = -1;
    nak_measured = 0;

    // replayed packet of each NAK
    foreach (nak_log_cycle[nak]) begin
      int replay;
      replay = -1;
      foreach (log_first[index])
        if (replay < 0 && log_first[index] > nak_log_cycle[nak] + GRANT_LEAD && log_qp[index] == nak_log_qp[nak] &&
            log_psn[index] == nak_log_psn[nak])
          replay = index;
      replay_of.push_back(replay);
    end

    foreach (nak_log_cycle[nak]) begin
      longint sample;
      longint start;
      int     replay;
      sample = nak_log_cycle[nak];
      start = sample;
      replay = replay_of[nak];
      if (replay < 0)
        continue;
      foreach (log_first[index])
        if (log_first[index] <= sample + GRANT_LEAD && log_last[index] >= sample && log_last[index] > start)
          start = log_last[index];

      // another flagged NAK's replay that went out between this NAK and its own replay; a NAK
      // granted from its register in the cycle after sampling must not pass a flagged one
      foreach (nak_log_cycle[other]) begin
        int  other_replay;
        bit  other_flagged;
        other_replay = replay_of[other];
        if (other == nak || other_replay < 0)
          continue;
        other_flagged = log_first[other_replay] > nak_log_cycle[other] + GRANT_LEAD + 1;
        if (other_flagged && log_first[other_replay] > sample + GRANT_LEAD &&
            log_first[other_replay] < log_first[replay] && log_last[other_replay] > start)
          start = log_last[other_replay];
      end

      if (!ready_was_high(sample - 6, log_first[replay]))
        continue;
      if (log_first[replay] - start > 200)
        continue;
      if (!link_free(sample, log_first[replay]))
        continue;
      nak_measured++;
      if (print_each)
        $display("NAK QP %0d PSN %06x sampled at %0d, start %0d, replay first word at %0d: %0d cycles",
                 nak_log_qp[nak], nak_log_psn[nak], sample, start, log_first[replay], log_first[replay] - start);
      if (int'(log_first[replay] - start) > worst)
        worst = int'(log_first[replay] - start);
    end
    return worst;
  endfunction

  function automatic bit link_free(longint from, longint to);
    // MAC buffers free at every cycle
    for (longint cycle = from; cycle <= to; cycle++)
      if (cycle < 1 || cycle > link_free_log.size() || !link_free_log[cycle - 1])
        return 0;
    return 1;
  endfunction

  bit link_free_log [$];
  always @(posedge clk_core)
    link_free_log.push_back(LINK_BUFFERS - mac_held >= 2);

  // ==========================================================================
  // TESTS
  // ==========================================================================
  `include "rtx_tests.svh"

  initial begin
    model = new();
    link_low = LINK_BUFFERS;
    agg_enable = 0;
    checking = 0;
    responder_auto = 1;
    fragment_tag = 0;
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($urandom(seed));
    // random input values before the first reset
    frag_valid = 1'($urandom);
    frag_data = {$urandom, $urandom};
    frag_last = 1'($urandom);
    pkt_ready = 1'($urandom);
    ack_valid = 1'($urandom);
    ack_data = {$urandom, $urandom};
    link_credit = 1'($urandom);
    s_axi_awvalid = 1'($urandom);
    s_axi_awaddr = 12'($urandom);
    s_axi_wvalid = 1'($urandom);
    s_axi_wdata = $urandom;
    s_axi_wstrb = 4'($urandom);
    s_axi_bready = 1'($urandom);
    s_axi_arvalid = 1'($urandom);
    s_axi_araddr = 12'($urandom);
    s_axi_rready = 1'($urandom);
    run_test();
    finish_run();
  end

  task automatic finish_run();
    int     throughput;
    int     windows;
    longint window_cycles;
    int     latency;
    if (model.errors > 0 || bench_errors > 0)
      $display("errors: %0d from the model, %0d from the bench", model.errors, bench_errors);
    $display("packets: %0d fresh, %0d replayed, %0d received, %0d lost on purpose", model.packets_fresh,
             model.packets_replayed, packets_received, packets_lost);
    advance_model(core_cycle - GRANT_LEAD - 2);
    model.advance(core_cycle + 1000);
    throughput = throughput_percent(windows, window_cycles);
    if (measure_throughput > 0) begin
      if (throughput < 0) begin
        if (measure_throughput > 1)
          fail("no backlogged window to measure throughput on");
      end else begin
        $display("throughput over %0d backlogged windows, %0d cycles", windows, window_cycles);
        $display("FIGURE throughput_pct %0d", throughput);
      end
    end
    latency = nak_latency(measure_latency > 1);
    if (measure_latency > 0) begin
      if (latency < 0) begin
        if (measure_latency > 1)
          fail("no NAK qualified for the latency figure");
      end else begin
        $display("NAK latency over %0d NAKs", nak_measured);
        $display("FIGURE nak_latency_cycles %0d", latency);
      end
    end
    $display("FIGURE cycles %0d", core_cycle);
    if (model.errors > 0 || bench_errors > 0)
      $display("BENCH FAIL");
    else
      $display("BENCH PASS");
    $finish;
  endtask

endmodule
