// Reference model of rtx_sender for the top-level testbench.
`timescale 1ns / 1ps
package rtx_model_pkg;

  // SIZES
  localparam int MAX_QP        = 8;
  localparam int WINDOW        = 4;
  localparam int LINK_BUFFERS  = 8;
  localparam int MAX_PAYLOAD   = 1024;
  localparam int GRANT_LEAD    = 4;
  localparam int UDP_PORT      = 4791;

  // Bench assumptions that the ports do not show. At most WORDS_IN_FLIGHT
  // words sit between the grant and the output port, a FIFO word is readable
  // FIFO_MARGIN core cycles after the ingress port took it, and the timer may
  // fire TIMER_SLACK cycles outside its stated bounds.
  localparam int WORDS_IN_FLIGHT = 16;
  localparam int FIFO_MARGIN    = 16;
  localparam int TIMER_SLACK    = 3;
  localparam int MAX_CANDIDATES = 96;

  // GLOBAL REGISTERS
  localparam int REG_ID                   = 'h000;
  localparam int REG_SOURCE_IP            = 'h004;
  localparam int REG_IP_CONFIG            = 'h008;
  localparam int REG_ACK_QPN              = 'h00C;
  localparam int REG_TIMER                = 'h010;
  localparam int REG_LINK_CREDIT          = 'h014;
  localparam int REG_FRAGMENTS_DISCARDED  = 'h040;
  localparam int REG_DISCARD_TAG          = 'h044;
  localparam int REG_DISCARD_QP           = 'h048;
  localparam int REG_ACKS_IGNORED         = 'h04C;
  localparam int REG_NAKS_IGNORED         = 'h050;
  localparam int REG_ACKS_UNKNOWN_QP      = 'h054;
  localparam int REG_SYNDROMES_UNEXPECTED = 'h058;
  localparam int REG_INGRESS_PADDED       = 'h05C;
  localparam int REG_INGRESS_TRUNCATED    = 'h060;
  localparam int REG_FRAGMENTS_CUT        = 'h064;

  // PER-QP REGISTERS
  localparam int QP_BASE            = 'h100;
  localparam int QP_STRIDE          = 'h40;
  localparam int QP_CONTROL         = 'h00;
  localparam int QP_STATUS          = 'h04;
  localparam int QP_DEST_IP         = 'h08;
  localparam int QP_REMOTE_QPN      = 'h0C;
  localparam int QP_UDP_SOURCE_PORT = 'h10;
  localparam int QP_RKEY            = 'h14;
  localparam int QP_RING_BASE_LOW   = 'h18;
  localparam int QP_RING_BASE_HIGH  = 'h1C;
  localparam int QP_RING_SIZE       = 'h20;
  localparam int QP_INITIAL_PSN     = 'h24;
  localparam int QP_PSN_OLDEST      = 'h28;
  localparam int QP_PSN_NEXT        = 'h2C;
  localparam int QP_PSN_LIMIT       = 'h30;
  localparam int QP_CREDIT_LIMIT    = 'h34;
  localparam int QP_RING_OFFSET     = 'h38;

`ifdef RTX_PACING
  // PACING REGISTERS
  localparam int REG_PACE_RATE  = 'h080;
  localparam int REG_PACE_BURST = 'h084;
  localparam int PACE_STRIDE    = 8;
  localparam int PACE_RATE      = 0;
  localparam int PACE_BURST     = 1;
  localparam int RATE_MASK      = 'h1FF;
  localparam int BURST_MASK     = 'hFFF;
  localparam int BUCKET_FLOOR   = -262144;    // -1,024 words in 1/256 word
`endif

  // COUNTERS
  localparam int COUNT_DISCARDED  = 0;
  localparam int COUNT_UNKNOWN_QP = 1;
  localparam int COUNT_UNEXPECTED = 2;
  localparam int COUNT_PADDED     = 3;
  localparam int COUNT_TRUNCATED  = 4;
  localparam int COUNT_CUT        = 5;
  localparam int COUNT_ACKS       = 6;
  localparam int COUNT_NAKS       = 7;
  localparam int COUNTERS         = 8;

  // QP EVENTS
  localparam int EVENT_WORD    = 0;
  localparam int EVENT_ENABLE  = 1;
  localparam int EVENT_DISABLE = 2;
  localparam int EVENT_RESET   = 3;

  // FRAGMENT STATES
  localparam int FRAGMENT_QUEUED    = 0;
  localparam int FRAGMENT_DONE      = 1;
  localparam int FRAGMENT_DISCARDED = 2;
  localparam int FRAGMENT_CUT       = 3;
  localparam int FRAGMENT_DROPPED   = 4;

  // FRAGMENT KINDS
  localparam int KIND_NORMAL = 0;
  localparam int KIND_SHORT  = 1;
  localparam int KIND_LONG   = 2;
  localparam int KIND_ZERO   = 3;

  // PSN ARITHMETIC
  function automatic logic [23:0] psn_distance(logic [23:0] from, logic [23:0] to);
    return to - from;
  endfunction

  function automatic bit psn_before(logic [23:0] a, logic [23:0] b);
    logic [23:0] distance;
    distance = b - a;
    return distance != 0 && distance < 24'h800000;
  endfunction

  function automatic int credit_count(int code);
    int table_value [31] = '{0, 1, 2, 3, 4, 6, 8, 12, 16, 24, 32, 48, 64, 96, 128, 192, 256,
                             384, 512, 768, 1024, 1536, 2048, 3072, 4096, 6144, 8192, 12288,
                             16384, 24576, 32768};
    return table_value[code];
  endfunction

  // ICRC AND CHECKSUM
  function automatic logic [31:0] crc_byte(logic [31:0] crc, logic [7:0] data);
    crc = crc ^ {24'h0, data};
    for (int bit_index = 0; bit_index < 8; bit_index++)
      crc = crc[0] ? ((crc >> 1) ^ 32'hEDB88320) : (crc >> 1);
    return crc;
  endfunction

  function automatic logic [15:0] ipv4_checksum(logic [63:0] word0, logic [63:0] word1,
                                                logic [31:0] destination);
    logic [31:0] sum;
    sum = word0[63:48] + word0[47:32] + word0[31:16] + word0[15:0];
    sum = sum + word1[63:48] + word1[31:16] + word1[15:0];
    sum = sum + destination[31:16] + destination[15:0];
    sum = sum[15:0] + sum[31:16];
    sum = sum[15:0] + sum[31:16];
    return ~sum[15:0];
  endfunction

  // Byte i of the header is replaced by 0xFF in the ICRC.
  function automatic bit icrc_masked(int index);
    return index == 1 || index == 8 || index == 10 || index == 11 ||
           index == 26 || index == 27 || index == 32;
  endfunction

  // PAYLOAD PATTERN
  function automatic logic [63:0] pattern_word(int unsigned seed, int unsigned index);
    logic [63:0] value;
    value = {seed, index} + 64'h9E3779B97F4A7C15;
    value = (value ^ (value >> 30)) * 64'hBF58476D1CE4E5B9;
    value = (value ^ (value >> 27)) * 64'h94D049BB133111EB;
    return value ^ (value >> 31);
  endfunction

  // CONFIGURATION
  typedef struct packed {
    logic [31:0] dest_ip;
    logic [31:0] remote_qpn;
    logic [31:0] udp_source_port;
    logic [31:0] rkey;
    logic [31:0] ring_base_low;
    logic [31:0] ring_base_high;
    logic [31:0] ring_size;
    logic [31:0] initial_psn;
  } qp_config_t;

  // FRAGMENT
  class rtx_fragment;
    int          id;
    logic [31:0] tag;
    logic [7:0]  qp;
    logic [15:0] length_field;
    logic [7:0]  reserved;
    int          length;
    int          kind;
    int          words_sent;         // payload words put on the port
    int unsigned seed;
    int          status;
    int          position;           // bytes already segmented
    int          packets_sent;
    int          accepted_bytes;     // bytes taken by the responder
    int          words_accepted;     // port words taken, descriptor included
    bit          expect_discard;
    bit          may_discard;        // its QP was disabled while it waited
    bit          cut_possible;       // an ingress reset may have cut it
    bit          lost_possible;      // a core reset may have flushed it
    bit          drop_possible;      // the ingress may drop it after a core reset
    bit          tail_uncertain;     // partly written when the ingress reset came
    longint      accepted_edge [$];  // core cycle at which each payload word was taken
    longint      last_cycle;         // core cycle of the word with frag_last

    function new(int id, logic [31:0] tag, logic [7:0] qp, logic [15:0] length_field, int kind,
                 int words_sent, int unsigned seed);
      this.id           = id;
      this.tag          = tag;
      this.qp           = qp;
      this.length_field = length_field;
      this.reserved     = seed[7:0];
      this.length       = {length_field[15:2], 2'b00};
      this.kind         = kind;
      this.words_sent   = words_sent;
      this.seed         = seed;
      this.status       = FRAGMENT_QUEUED;
    endfunction

    function int payload_words();
      return (length + 7) / 8;
    endfunction

    function logic [63:0] descriptor();
      return {tag, length_field, reserved, qp};
    endfunction

    // Word sent at port position index (1 is the first payload word).
    function logic [63:0] port_word(int index);
      return pattern_word(seed, index);
    endfunction

    // Payload word as forwarded by the ingress: padded with zeros.
    function logic [63:0] payload_word(int index);
      if (index < words_sent)
        return pattern_word(seed, index + 1);
      return 64'h0;
    endfunction

    function int port_words();
      return 1 + words_sent;
    endfunction

    // Core cycle from which the payload up to byte end_byte is readable in the FIFO.
    function longint ready_edge(int end_byte);
      int last_word;
      last_word = (end_byte + 7) / 8 - 1;
      if (last_word < accepted_edge.size() && last_word < words_sent)
        return accepted_edge[last_word] + FIFO_MARGIN;
      if (last_cycle > 0)
        return last_cycle + FIFO_MARGIN + 2 * (payload_words() - words_sent);
      return 64'h7FFFFFFFFFFFFFFF;
    endfunction
  endclass

  // PACKET BUILDER
  function automatic void build_packet(input logic [31:0] source_ip, input logic [31:0] ip_config,
                                       input qp_config_t config_value, input logic [23:0] psn,
                                       input logic [63:0] address, input int length,
                                       input rtx_fragment fragment, input int first_word,
                                       output logic [63:0] words [$], output logic [3:0] last_bytes);
    logic [63:0] header [7];
    logic [31:0] crc;
    logic [31:0] icrc;
    logic [31:0] lane;
    logic [63:0] payload;
    int          payload_words;

    header[0] = {8'h45, ip_config[15:8], 16'(60 + length), 16'h0000, 16'h4000};
    header[1] = {ip_config[7:0], 8'd17, 16'h0000, source_ip};
    header[1][47:32] = ipv4_checksum(header[0], header[1], config_value.dest_ip);
    header[2] = {config_value.dest_ip, config_value.udp_source_port[15:0], 16'(UDP_PORT)};
    header[3] = {16'(40 + length), 16'h0000, 8'h0A, 8'h00, ip_config[31:16]};
    header[4] = {8'h00, config_value.remote_qpn[23:0], 8'h80, psn};
    header[5] = address;
    header[6] = {config_value.rkey, 32'(length)};

    crc = 32'hFFFFFFFF;
    for (int index = 0; index < 8; index++)
      crc = crc_byte(crc, 8'hFF);
    for (int index = 0; index < 56; index++)
      crc = crc_byte(crc, icrc_masked(index) ? 8'hFF : header[index / 8][63 - 8 * (index % 8) -: 8]);

    words = {};
    for (int index = 0; index < 7; index++)
      words.push_back(header[index]);

    payload_words = (length + 7) / 8;
    for (int index = 0; index < payload_words; index++) begin
      payload = fragment.payload_word(first_word + index);
      for (int lane_index = 0; lane_index < 8; lane_index++)
        if (index * 8 + lane_index < length)
          crc = crc_byte(crc, payload[63 - 8 * lane_index -: 8]);
      words.push_back(payload);
    end

    icrc = ~crc;
    lane = {icrc[7:0], icrc[15:8], icrc[23:16], icrc[31:24]};
    if (length % 8 == 4) begin
      words[words.size() - 1][31:0] = lane;
      last_bytes = 4'd8;
    end else begin
      words.push_back({lane, 32'h0});
      last_bytes = 4'd4;
    end
  endfunction

  // RETRANSMIT STATE
  typedef struct {
    bit          enabled;
    bit          stopped;
    bit          exhausted;
    bit          fatal;
    logic [4:0]  code;
    logic [23:0] oldest;
    logic [23:0] next;
    logic [23:0] limit;
    logic [23:0] credit;
    bit          unlimited;
    int          retries;
    longint      restart_low;
    longint      restart_high;
    int          packets_done;
    int          acks_ignored;
    int          naks_ignored;
`ifdef RTX_PACING
    int          rate;                // RATE and BURST held in the cycle
    int          burst;
    int          bucket_low;          // bucket held in the cycle, in 1/256 word
    int          bucket_high;
    int          charge;              // words of the packet granted at the edge before
    int          charge_due;          // and two edges before, which the update takes
    int          pace_done;           // pacing writes applied
`endif
  } qp_state_t;

  typedef struct {
    longint      cycle;
    int          kind;
    logic [23:0] psn;
    logic [7:0]  syndrome;
  } qp_event_t;

  typedef struct {
    longint      grant_low;
    longint      grant_high;
    logic [23:0] psn;
    int          words;
  } qp_packet_t;

  // A TIMER write is in force from first_edge at the earliest and from
  // last_edge on. It applies to running timers at once: a QP whose tick count
  // is at or past the new TIMEOUT times out at the next tick.
  typedef struct {
    longint      first_edge;
    longint      last_edge;
    logic [31:0] timer;
  } qp_timer_write_t;

`ifdef RTX_PACING
  // A pacing write is first held in one cycle from first_edge to last_edge, so
  // the model steps from first_edge on may already use the new value.
  typedef struct {
    longint      first_edge;
    longint      last_edge;
    int          field;
    int          value;
  } qp_pace_write_t;
`endif

  typedef struct {
    longint      edge_low;
    longint      edge_high;
    int          offset;
    logic [31:0] value;
    bit          matched;
  } qp_read_t;

  // One QP of the retransmit model. The grant cycle of an observed packet is
  // known only within a window, and a timeout only within its bounds, so the
  // model keeps every state that the observations so far allow.
  class rtx_qp_model;
    int          index;
    qp_state_t   candidates [$];
    qp_event_t   events [$];
    qp_packet_t  packets [$];
    qp_read_t    reads [$];
    qp_state_t   produced [$];
    qp_state_t   next_candidates [$];
    int          packets_base;
    longint      model_edge;
    bit          broken;
    string       failure;
    int          timeout_low;
    int          timeout_high;
    int          retry_limit;
    int          tick_period;        // TICK + 1
    qp_timer_write_t timer_writes [$];
    bit          timer_open;         // a TIMER write may or may not be in force in this step
    longint      timer_grace;        // no timeout is forced before this edge
`ifdef RTX_PACING
    qp_pace_write_t pace_writes [$];
    int          pace_base;
`endif

    function new(int index);
      this.index = index;
      clear(0);
    endfunction

    function void clear(longint cycle);
      qp_state_t state;
      state = '{default: 0};
      state.restart_low = cycle;
      state.restart_high = cycle;
      candidates = {state};
      packets = {};
      packets_base = 0;
`ifdef RTX_PACING
      pace_writes = {};
      pace_base = 0;
`endif
    endfunction

    function void set_timer(logic [31:0] timer);
      int tick;
      int timeout;
      tick = timer[15:0];
      timeout = timer[23:16];
      retry_limit = timer[26:24];
      tick_period = tick + 1;
      if (timeout == 0) begin
        timeout_low = 0;
        timeout_high = 0;
      end else begin
        timeout_low = (timeout - 1) * (tick + 1) - TIMER_SLACK;
        timeout_high = timeout * (tick + 1) + TIMER_SLACK;
      end
    endfunction

    // Core reset: the reset value is in force at once and no write is pending.
    function void reset_timer(logic [31:0] timer);
      timer_writes = {};
      timer_open = 0;
      timer_grace = 0;
      set_timer(timer);
    endfunction

    function void add_timer_write(longint first_edge, longint last_edge, logic [31:0] timer);
      qp_timer_write_t write;
      write.first_edge = first_edge < last_edge ? first_edge : last_edge;
      write.last_edge = last_edge;
      write.timer = timer;
      timer_writes.push_back(write);
    endfunction

    // A TICK change keeps the count, so the restart window moves to where the
    // new tick period gives the same count at the write.
    static function void carry_restart(inout longint low, inout longint high, qp_timer_write_t write,
                                       int old_period);
      int     new_period;
      longint most;
      longint least;
      new_period = int'(write.timer[15:0]) + 1;
      if (new_period == old_period)
        return;
      most = write.last_edge > low ? (write.last_edge - low + old_period - 1) / old_period : 0;
      least = write.first_edge > high ? (write.first_edge - high) / old_period : 0;
      low = write.first_edge - (most + 1) * new_period;
      high = write.last_edge - least * new_period;
    endfunction

    // TIMER writes at step t: those in force by t are applied, and one whose
    // window covers t leaves the step open to both values.
    function void step_timer(longint t);
      while (timer_writes.size() > 0 && timer_writes[0].last_edge <= t) begin
        foreach (candidates[index])
          carry_restart(candidates[index].restart_low, candidates[index].restart_high, timer_writes[0],
                        tick_period);
        set_timer(timer_writes[0].timer);
        timer_grace = timer_writes[0].last_edge + tick_period + TIMER_SLACK;
        void'(timer_writes.pop_front());
      end
      timer_open = timer_writes.size() > 0 && timer_writes[0].first_edge <= t;
    endfunction

    // Timeout bounds of one candidate at t. While a write is open, either value
    // may give the timeout and none is forced. Once in force, a write forces
    // the timeout of a count at or past its TIMEOUT only after a tick period.
    function void timeout_bounds(qp_state_t state, longint t, output bit possible, output bit forced);
      possible = 0;
      forced = 0;
      if (!running(state))
        return;
      possible = timeout_high > 0 && t >= state.restart_low + timeout_low;
      if (timer_open) begin
        qp_timer_write_t write;
        longint          low;
        longint          high;
        int              timeout;
        int              period;
        write = timer_writes[0];
        timeout = write.timer[23:16];
        period = int'(write.timer[15:0]) + 1;
        low = state.restart_low;
        high = state.restart_high;
        carry_restart(low, high, write, tick_period);
        if (timeout != 0 && t >= low + (timeout - 1) * period - TIMER_SLACK)
          possible = 1;
        return;
      end
      forced = timeout_high > 0 && t >= state.restart_high + timeout_high && t >= timer_grace;
    endfunction

    // Retry limits that a rewind at t may meet.
    function void step_limits(output int limits [$]);
      limits = {retry_limit};
      if (timer_open && int'(timer_writes[0].timer[26:24]) != retry_limit)
        limits.push_back(int'(timer_writes[0].timer[26:24]));
    endfunction

    function void add_event(longint cycle, int kind, logic [23:0] psn, logic [7:0] syndrome);
      qp_event_t event_value;
      event_value.cycle = cycle;
      event_value.kind = kind;
      event_value.psn = psn;
      event_value.syndrome = syndrome;
      for (int position = events.size(); position >= 0; position--)
        if (position == 0 || events[position - 1].cycle <= cycle) begin
          events.insert(position, event_value);
          break;
        end
    endfunction

    function void add_packet(longint grant_low, longint grant_high, logic [23:0] psn, int words = 0);
      qp_packet_t packet;
      packet.grant_low = grant_low;
      packet.grant_high = grant_high;
      packet.psn = psn;
      packet.words = words;
      packets.push_back(packet);
    endfunction

`ifdef RTX_PACING
    function void add_pace_write(longint first_edge, longint last_edge, int field, int value);
      qp_pace_write_t write;
      write.first_edge = first_edge;
      write.last_edge = last_edge;
      write.field = field;
      write.value = value;
      pace_writes.push_back(write);
    endfunction

    // Fresh data passes the bucket test in some (possible) or every (sure) value of the bucket.
    static function bit pace_possible(qp_state_t state);
      return state.rate == 0 || state.bucket_high >= 0;
    endfunction

    static function bit pace_sure(qp_state_t state);
      return state.rate == 0 || state.bucket_low >= 0;
    endfunction

    // Bucket after the edge that ends the cycle, from the values held in it.
    static function int bucket_update(int bucket, int rate, int burst, int charge);
      int value;
      if (rate == 0)
        return 256 * burst;
      value = bucket + rate;
      if (value > 256 * burst)
        value = 256 * burst;
      value -= 256 * charge;
      if (value < BUCKET_FLOOR)
        value = BUCKET_FLOOR;
      return value;
    endfunction
`endif

    function void add_read(longint edge_low, longint edge_high, int offset, logic [31:0] value);
      qp_read_t read;
      read.edge_low = edge_low;
      read.edge_high = edge_high;
      read.offset = offset;
      read.value = value;
      read.matched = 0;
      reads.push_back(read);
    endfunction

    static function bit running(qp_state_t state);
      return state.enabled && !state.stopped && state.oldest != state.limit;
    endfunction

    static function bit fresh_allowed(qp_state_t state);
      return state.next == state.limit && psn_distance(state.oldest, state.limit) < WINDOW &&
             (state.unlimited || psn_before(state.limit, state.credit) || state.oldest == state.limit);
    endfunction

    // Register value in one state.
    static function logic [31:0] register_value(qp_state_t state, int offset);
      case (offset)
        QP_STATUS:       return {9'h0, 3'(psn_distance(state.oldest, state.limit)), 4'(state.retries),
                                 3'h0, state.code, 5'h0, state.fatal, state.exhausted, state.stopped};
        QP_PSN_OLDEST:   return {8'h0, state.oldest};
        QP_PSN_NEXT:     return {8'h0, state.next};
        QP_PSN_LIMIT:    return {8'h0, state.limit};
        QP_CREDIT_LIMIT: return {state.unlimited, 7'h0, state.credit};
        default:         return 32'h0;
      endcase
    endfunction

    static function bit register_matches(qp_state_t state, int offset, logic [31:0] value);
      logic [31:0] expected;
      expected = register_value(state, offset);
      if (offset == QP_CREDIT_LIMIT && state.unlimited)
        return value[31] == 1'b1 && value[30:24] == 7'h0;
      return value == expected;
    endfunction

    static function qp_state_t apply_ack(qp_state_t state, logic [23:0] psn, logic [4:0] code, longint cycle);
      logic [23:0] acked;
      acked = psn + 1;
      state.oldest = acked;
      if (psn_before(state.next, acked))
        state.next = acked;
      if (code == 5'd31) begin
        state.unlimited = 1;
        state.credit = acked;
      end else begin
        state.unlimited = 0;
        state.credit = acked + 24'(credit_count(code));
      end
      state.retries = 0;
      state.restart_low = cycle;
      state.restart_high = cycle;
      return state;
    endfunction

    // Successor states of one candidate at cycle t.
    function void successors(qp_state_t state, bit has_word, qp_event_t word, bit timeout, bit grant,
                             logic [23:0] psn, int words, longint t, int limit);
      qp_state_t after;
      qp_state_t granted;
      bit        taken_ack;
      bit        taken_nak;
      bit        rewind;
      bit        from_nak_possible;
      logic [23:0] target;
      logic [1:0]  kind;
      logic [4:0]  code;

      after = state;
      taken_ack = 0;
      taken_nak = 0;
      rewind = 0;
      from_nak_possible = 0;
      target = 0;
`ifdef RTX_PACING
      after.bucket_low = bucket_update(state.bucket_low, state.rate, state.burst, state.charge_due);
      after.bucket_high = bucket_update(state.bucket_high, state.rate, state.burst, state.charge_due);
      after.charge_due = state.charge;
      after.charge = 0;
`endif

      if (!timeout && running(state) && timeout_high > 0 && !timer_open && t >= timer_grace) begin
        if (t - timeout_high + 1 > after.restart_low)
          after.restart_low = t - timeout_high + 1;
        if (after.restart_low > after.restart_high)
          return;
      end

      // ACK OR NAK
      if (has_word) begin
        kind = word.syndrome[6:5];
        code = word.syndrome[4:0];
        if (kind == 2'b00) begin
          if (!state.enabled || state.stopped)
            after.acks_ignored++;
          else if (psn_distance(state.oldest, word.psn) < psn_distance(state.oldest, state.limit))
            taken_ack = 1;
          else
            after.acks_ignored++;
        end else if (kind == 2'b11 && code == 5'd0) begin
          if (!state.enabled || state.stopped)
            after.naks_ignored++;
          else if (psn_distance(state.oldest, word.psn) <= psn_distance(state.oldest, state.limit)) begin
            taken_nak = 1;
            rewind = 1;
            target = word.psn;
          end else
            after.naks_ignored++;
        end else if (kind == 2'b11 && code <= 5'd4) begin
          if (!state.enabled || state.stopped)
            after.naks_ignored++;
          else if (psn_distance(state.oldest, word.psn) < psn_distance(state.oldest, state.limit)) begin
            taken_nak = 1;
            after.stopped = 1;
            after.fatal = 1;
            after.code = code;
          end else
            after.naks_ignored++;
        end
      end

      // TIMEOUT
      if (timeout) begin
        if (!running(state))
          return;
        if (!taken_ack && !taken_nak) begin
          if (!timer_open && t - timeout_low < after.restart_high)
            after.restart_high = t - timeout_low;
          if (!timer_open && t > timer_grace && t - timeout_high > after.restart_low)
            after.restart_low = t - timeout_high;
          if (after.restart_low > after.restart_high)
            return;
          rewind = 1;
          target = state.oldest;
        end
      end

      // REWIND
      if (rewind) begin
        if (state.retries == limit) begin
          after.stopped = 1;
          after.exhausted = 1;
          rewind = 0;
        end else begin
          after.retries = state.retries + 1;
          after.oldest = target;
          after.next = target;
          after.restart_low = t;
          after.restart_high = t;
          from_nak_possible = taken_nak;
        end
      end

      if (!grant) begin
        if (taken_ack)
          after = apply_ack(after, word.psn, word.syndrome[4:0], t);
        produced.push_back(after);
        return;
      end

      // GRANT FROM THE STATE AT THE START OF THE CYCLE
`ifdef RTX_PACING
      after.charge = words;
`endif
      if (state.enabled && !state.stopped) begin
        granted = after;
        if (state.next != state.limit) begin
          if (psn == state.next) begin
            granted.next = rewind ? target : state.next + 1;
            finish_grant(state, granted, taken_ack, word, t);
          end
        end else if (fresh_allowed(state) && psn == state.limit
`ifdef RTX_PACING
                     && pace_possible(state)
`endif
                     ) begin
`ifdef RTX_PACING
          // the grant shows that the bucket held 0 or more
          if (state.rate != 0 && state.bucket_low < 0)
            granted = raise_bucket(granted, state);
`endif
          granted.limit = state.limit + 1;
          granted.next = rewind ? target : state.limit + 1;
          finish_grant(state, granted, taken_ack, word, t);
        end
      end

      // GRANT MADE FROM THE NAK
      if (from_nak_possible && psn == target) begin
        granted = after;
        granted.next = target + 1;
        if (target == state.limit)
          granted.limit = target + 1;
        finish_grant(state, granted, taken_ack, word, t);
      end
    endfunction

`ifdef RTX_PACING
    static function qp_state_t raise_bucket(qp_state_t granted, qp_state_t state);
      granted.bucket_low = bucket_update(0, state.rate, state.burst, state.charge_due);
      return granted;
    endfunction

`endif
    function void finish_grant(qp_state_t previous, qp_state_t granted, bit taken_ack, qp_event_t word,
                               longint t);
      granted.packets_done++;
      if (taken_ack)
        granted = apply_ack(granted, word.psn, word.syndrome[4:0], t);
      if (!running(previous) && running(granted)) begin
        granted.restart_low = t;
        granted.restart_high = t;
      end
      produced.push_back(granted);
    endfunction

    static function bit same_state(qp_state_t a, qp_state_t b);
      return a.enabled == b.enabled && a.stopped == b.stopped && a.exhausted == b.exhausted &&
             a.fatal == b.fatal && a.code == b.code && a.oldest == b.oldest && a.next == b.next &&
             a.limit == b.limit && a.credit == b.credit && a.unlimited == b.unlimited &&
             a.retries == b.retries && a.packets_done == b.packets_done &&
`ifdef RTX_PACING
             a.rate == b.rate && a.burst == b.burst && a.charge == b.charge && a.charge_due == b.charge_due &&
             a.pace_done == b.pace_done &&
`endif
             a.acks_ignored == b.acks_ignored && a.naks_ignored == b.naks_ignored;
    endfunction

    function void merge(qp_state_t state);
      foreach (next_candidates[index]) begin
        if (same_state(next_candidates[index], state)) begin
          if (state.restart_low < next_candidates[index].restart_low)
            next_candidates[index].restart_low = state.restart_low;
          if (state.restart_high > next_candidates[index].restart_high)
            next_candidates[index].restart_high = state.restart_high;
`ifdef RTX_PACING
          if (state.bucket_low < next_candidates[index].bucket_low)
            next_candidates[index].bucket_low = state.bucket_low;
          if (state.bucket_high > next_candidates[index].bucket_high)
            next_candidates[index].bucket_high = state.bucket_high;
`endif
          return;
        end
      end
      next_candidates.push_back(state);
    endfunction

    function string describe();
      string text;
      text = $sformatf("QP %0d at cycle %0d:", index, model_edge);
      foreach (candidates[index]) begin
        if (index >= 4)
          break;
        text = {text, $sformatf(" [en %0d st %0d O %06x N %06x L %06x C %06x%s R %0d done %0d restart %0d..%0d]",
                                candidates[index].enabled, candidates[index].stopped,
                                candidates[index].oldest, candidates[index].next,
                                candidates[index].limit, candidates[index].credit,
                                candidates[index].unlimited ? "u" : "", candidates[index].retries,
                                candidates[index].packets_done, candidates[index].restart_low,
                                candidates[index].restart_high)};
`ifdef RTX_PACING
        text = {text, $sformatf(" [rate %0d burst %0d bucket %0d..%0d charges %0d %0d writes %0d]", candidates[index].rate,
                                candidates[index].burst, candidates[index].bucket_low, candidates[index].bucket_high,
                                candidates[index].charge, candidates[index].charge_due, candidates[index].pace_done)};
`endif
      end
      return text;
    endfunction

    // Advance the model over cycle t.
    function void step(longint t);
      qp_event_t word;
      bit        has_word;
      int        packet_index;
      bit        have_packet;
      bit        must_grant;
      bit        timeout_possible;
      bit        timeout_forced;
      int        limits [$];
      qp_state_t state;

      model_edge = t;
      if (broken)
        return;
      next_candidates = {};

      has_word = 0;
      while (events.size() > 0 && events[0].cycle <= t) begin
        if (events[0].kind == EVENT_WORD) begin
          word = events[0];
          has_word = 1;
        end else begin
          foreach (candidates[index]) begin
            case (events[0].kind)
              EVENT_ENABLE: begin
                if (!candidates[index].enabled) begin
                  candidates[index].enabled = 1;
                  candidates[index].stopped = 0;
                  candidates[index].exhausted = 0;
                  candidates[index].fatal = 0;
                  candidates[index].code = 0;
                  candidates[index].oldest = events[0].psn;
                  candidates[index].next = events[0].psn;
                  candidates[index].limit = events[0].psn;
                  candidates[index].credit = events[0].psn;
                  candidates[index].unlimited = 0;
                  candidates[index].retries = 0;
                end
              end
              EVENT_DISABLE: candidates[index].enabled = 0;
              EVENT_RESET: begin
                candidates[index].enabled = 0;
                candidates[index].stopped = 0;
                candidates[index].exhausted = 0;
                candidates[index].fatal = 0;
                candidates[index].code = 0;
                candidates[index].oldest = 0;
                candidates[index].next = 0;
                candidates[index].limit = 0;
                candidates[index].credit = 0;
                candidates[index].unlimited = 0;
                candidates[index].retries = 0;
                candidates[index].acks_ignored = 0;
                candidates[index].naks_ignored = 0;
`ifdef RTX_PACING
                candidates[index].rate = 0;
                candidates[index].burst = 0;
                candidates[index].bucket_low = 0;
                candidates[index].bucket_high = 0;
                candidates[index].charge = 0;
                candidates[index].charge_due = 0;
                candidates[index].pace_done = 0;
`endif
              end
              default: ;
            endcase
          end
        end
`ifdef RTX_PACING
        if (events[0].kind == EVENT_RESET) begin
          pace_writes = {};
          pace_base = 0;
        end
`endif
        events.pop_front();
      end

`ifdef RTX_PACING
      apply_pace_writes(t);
`endif
      step_timer(t);
      step_limits(limits);
      foreach (candidates[index]) begin
        state = candidates[index];
        packet_index = state.packets_done - packets_base;
        have_packet = packet_index < packets.size() && packets[packet_index].grant_low <= t;
        must_grant = have_packet && t >= packets[packet_index].grant_high;
        timeout_bounds(state, t, timeout_possible, timeout_forced);
        for (int grant = 0; grant < 2; grant++) begin
          if (grant == 0 && must_grant)
            continue;
          if (grant == 1 && !have_packet)
            continue;
          for (int timeout = 0; timeout < 2; timeout++) begin
            if (timeout == 0 && timeout_forced)
              continue;
            if (timeout == 1 && !timeout_possible)
              continue;
            foreach (limits[limit_index]) begin
              produced = {};
              successors(state, has_word, word, timeout[0], grant[0],
                         have_packet ? packets[packet_index].psn : 24'h0,
                         have_packet ? packets[packet_index].words : 0, t, limits[limit_index]);
              foreach (produced[produced_index])
                merge(produced[produced_index]);
            end
          end
        end
      end

      if (next_candidates.size() == 0) begin
        broken = 1;
        failure = $sformatf("no legal state left; %s", describe());
        if (packets_base < packets_base + packets.size())
          foreach (candidates[index]) begin
            packet_index = candidates[index].packets_done - packets_base;
            if (packet_index < packets.size()) begin
              failure = {failure, $sformatf(" next observed packet PSN %06x granted in %0d..%0d",
                                            packets[packet_index].psn, packets[packet_index].grant_low,
                                            packets[packet_index].grant_high)};
              break;
            end
          end
        if (has_word)
          failure = {failure, $sformatf(" word PSN %06x syndrome %02x", word.psn, word.syndrome)};
        return;
      end
      if (next_candidates.size() > MAX_CANDIDATES) begin
        broken = 1;
        failure = $sformatf("more than %0d states; %s", MAX_CANDIDATES, describe());
        return;
      end
      candidates = next_candidates;

      // Drop packets that every candidate has granted.
      begin
        int lowest;
        lowest = candidates[0].packets_done;
        foreach (candidates[index])
          if (candidates[index].packets_done < lowest)
            lowest = candidates[index].packets_done;
        while (packets_base < lowest) begin
          packets.pop_front();
          packets_base++;
        end
`ifdef RTX_PACING
        lowest = candidates[0].pace_done;
        foreach (candidates[index])
          if (candidates[index].pace_done < lowest)
            lowest = candidates[index].pace_done;
        while (pace_base < lowest) begin
          pace_writes.pop_front();
          pace_base++;
        end
`endif
      end

      // Register reads whose window covers t.
      for (int read_index = 0; read_index < reads.size(); read_index++) begin
        if (reads[read_index].edge_low <= t && !reads[read_index].matched)
          foreach (candidates[index])
            if (register_matches(candidates[index], reads[read_index].offset, reads[read_index].value))
              reads[read_index].matched = 1;
      end
    endfunction

`ifdef RTX_PACING
    // A pacing write whose window covers t is either in force in the cycle or
    // not yet, and it is in force from its last edge on.
    function void apply_pace_writes(longint t);
      qp_state_t expanded [$];
      qp_state_t state;
      int        position;
      foreach (candidates[index]) begin
        state = candidates[index];
        position = state.pace_done - pace_base;
        if (position < pace_writes.size() && pace_writes[position].first_edge <= t) begin
          if (t < pace_writes[position].last_edge)
            expanded.push_back(state);
          if (pace_writes[position].field == PACE_RATE)
            state.rate = pace_writes[position].value;
          else
            state.burst = pace_writes[position].value;
          state.pace_done++;
        end
        expanded.push_back(state);
      end
      candidates = expanded;
    endfunction

    function bit pace_write_open(longint t);
      foreach (candidates[index])
        if (candidates[index].pace_done - pace_base < pace_writes.size() &&
            pace_writes[candidates[index].pace_done - pace_base].first_edge <= t)
          return 1;
      return 0;
    endfunction

`endif
    // Reads whose window has closed: returns a message for the first mismatch.
    function string close_reads(longint t);
      string message;
      message = "";
      while (reads.size() > 0 && reads[0].edge_high <= t) begin
        if (!reads[0].matched && !broken && message == "")
          message = $sformatf("QP %0d register 0x%02x read 0x%08x, model allows %s", index,
                              reads[0].offset, reads[0].value, allowed_values(reads[0].offset));
        reads.pop_front();
      end
      return message;
    endfunction

    function string allowed_values(int offset);
      string text;
      text = "";
      foreach (candidates[index])
        text = {text, $sformatf("0x%08x ", register_value(candidates[index], offset))};
      return text;
    endfunction

    // Properties that hold in every candidate.
    function bit surely_owes_replay();
      if (broken)
        return 0;
      foreach (candidates[index])
        if (!candidates[index].enabled || candidates[index].stopped || candidates[index].next == candidates[index].limit)
          return 0;
      return 1;
    endfunction

    function bit surely_fresh();
      if (broken)
        return 0;
`ifdef RTX_PACING
      if (pace_write_open(model_edge + 1))
        return 0;
`endif
      foreach (candidates[index])
        if (!candidates[index].enabled || candidates[index].stopped || !fresh_allowed(candidates[index])
`ifdef RTX_PACING
            || !pace_sure(candidates[index])
`endif
            )
          return 0;
      return 1;
    endfunction

    function bit maybe_stopped();
      foreach (candidates[index])
        if (candidates[index].stopped || !candidates[index].enabled)
          return 1;
      return 0;
    endfunction

    function bit surely_quiet();
      foreach (candidates[index])
        if (running(candidates[index]) || candidates[index].next != candidates[index].limit)
          return 0;
      return 1;
    endfunction

    function void ignored_range(output int acks_low, output int acks_high, output int naks_low,
                                output int naks_high);
      acks_low = candidates[0].acks_ignored;
      acks_high = acks_low;
      naks_low = candidates[0].naks_ignored;
      naks_high = naks_low;
      foreach (candidates[index]) begin
        if (candidates[index].acks_ignored < acks_low) acks_low = candidates[index].acks_ignored;
        if (candidates[index].acks_ignored > acks_high) acks_high = candidates[index].acks_ignored;
        if (candidates[index].naks_ignored < naks_low) naks_low = candidates[index].naks_ignored;
        if (candidates[index].naks_ignored > naks_high) naks_high = candidates[index].naks_ignored;
      end
    endfunction
  endclass

  // WHOLE BLOCK
  class rtx_model;
    int          num_qp = MAX_QP;    // read from the ID register

    // REGISTERS
    logic [31:0] source_ip;
    logic [31:0] ip_config;
    logic [31:0] ack_qpn;
    logic [31:0] timer;
    qp_config_t  qp_config [MAX_QP];
    bit          enabled [MAX_QP];
    longint      write_taken;        // edge at which the block took the write's address and data
`ifdef RTX_PACING
    int          pace_rate [MAX_QP];
    int          pace_burst [MAX_QP];
`endif

    // FRAGMENTS
    rtx_fragment fragments [$];
    int          head;

    // OUTPUT CONTENT
    logic [23:0] limit_seen [MAX_QP];
    longint      ring_offset [MAX_QP];
    logic [63:0] slot_words [MAX_QP][WINDOW][$];
    logic [23:0] slot_psn [MAX_QP][WINDOW];
    bit          slot_valid [MAX_QP][WINDOW];
    int          slot_fragment [MAX_QP][WINDOW];
    int          slot_length [MAX_QP][WINDOW];

    // RETRANSMIT
    rtx_qp_model qps [MAX_QP];

    // COUNTERS
    int          count_low [COUNTERS];
    int          count_high [COUNTERS];
    logic [31:0] discard_tag;
    logic [7:0]  discard_qp;
    bit          discard_known;

    // RESULTS
    int          errors;
    int          packets_fresh;
    int          packets_replayed;

    function new();
      for (int qp = 0; qp < MAX_QP; qp++)
        qps[qp] = new(qp);
      reset_core(0);
    endfunction

    function void error(string message);
      errors++;
      if (errors <= 20)
        $display("BENCH ERROR %0t: %s", $realtime, message);
    endfunction

    function void count_add(int counter, int low, int high);
      count_low[counter] += low;
      count_high[counter] += high;
    endfunction

    // CORE RESET
    function void reset_core(longint cycle);
      source_ip = 0;
      ip_config = 32'hFFFF0040;
      ack_qpn = 0;
      timer = 32'h0710FFFF;
      for (int qp = 0; qp < num_qp; qp++) begin
        qp_config[qp] = '0;
        enabled[qp] = 0;
`ifdef RTX_PACING
        pace_rate[qp] = 0;
        pace_burst[qp] = 0;
`endif
        clear_content(qp, 0);
        qps[qp].reset_timer(timer);
        qps[qp].add_event(cycle, EVENT_RESET, 0, 0);
      end
      for (int counter = 0; counter < COUNTERS; counter++) begin
        count_low[counter] = 0;
        count_high[counter] = 0;
      end
      discard_tag = 0;
      discard_qp = 0;
      discard_known = 1;
      foreach (fragments[index])
        if (fragments[index].status == FRAGMENT_QUEUED)
          fragments[index].lost_possible = 1;
    endfunction

    function void clear_content(int qp, logic [23:0] psn);
      limit_seen[qp] = psn;
      ring_offset[qp] = 0;
      for (int slot = 0; slot < WINDOW; slot++) begin
        slot_valid[qp][slot] = 0;
        slot_words[qp][slot] = {};
      end
    endfunction

    // REGISTER WRITE: returns the expected response (0 OKAY, 2 SLVERR)
    function int write_register(int address, logic [31:0] data, logic [3:0] strobe, longint cycle);
      bit any_enabled;
      int qp;
      int offset;
      any_enabled = 0;
      for (int index = 0; index < num_qp; index++)
        any_enabled |= enabled[index];
      if (strobe != 4'hF)
        return 2;
`ifdef RTX_PACING
      if (address >= REG_PACE_RATE && address < REG_PACE_RATE + PACE_STRIDE * num_qp && address % 4 == 0) begin
        // The value is held from the second edge after the one that took the write,
        // and at the latest in the cycle before the response is seen.
        qp = (address - REG_PACE_RATE) / PACE_STRIDE;
        if (address % PACE_STRIDE == 0) begin
          pace_rate[qp] = data & RATE_MASK;
          qps[qp].add_pace_write(write_taken + 2, cycle - 1, PACE_RATE, data & RATE_MASK);
        end else begin
          pace_burst[qp] = data & BURST_MASK;
          qps[qp].add_pace_write(write_taken + 2, cycle - 1, PACE_BURST, data & BURST_MASK);
        end
        return 0;
      end
`endif
      if (address < QP_BASE) begin
        case (address)
          REG_SOURCE_IP: begin
            if (any_enabled) return 2;
            source_ip = data;
          end
          REG_IP_CONFIG: begin
            if (any_enabled) return 2;
            ip_config = data;
          end
          REG_ACK_QPN: begin
            if (any_enabled) return 2;
            ack_qpn = data & 32'hF8;
          end
          REG_TIMER: begin
            timer = data & 32'h07FFFFFF;
            for (int index = 0; index < num_qp; index++)
              qps[index].add_timer_write(write_taken + 2, cycle - 1, timer);
          end
          default: return 2;
        endcase
        return 0;
      end
      qp = (address - QP_BASE) / QP_STRIDE;
      offset = (address - QP_BASE) % QP_STRIDE;
      if (qp >= num_qp)
        return 2;
      if (offset == QP_CONTROL) begin
        if (data[0] && !enabled[qp]) begin
          enabled[qp] = 1;
          clear_content(qp, qp_config[qp].initial_psn[23:0]);
          qps[qp].add_event(cycle, EVENT_ENABLE, qp_config[qp].initial_psn[23:0], 0);
        end else if (!data[0] && enabled[qp]) begin
          enabled[qp] = 0;
          qps[qp].add_event(cycle, EVENT_DISABLE, 0, 0);
        end
        return 0;
      end
      if (offset >= QP_DEST_IP && offset <= QP_INITIAL_PSN) begin
        if (enabled[qp])
          return 2;
        case (offset)
          QP_DEST_IP:         qp_config[qp].dest_ip = data;
          QP_REMOTE_QPN:      qp_config[qp].remote_qpn = data & 32'hFFFFFF;
          QP_UDP_SOURCE_PORT: qp_config[qp].udp_source_port = data & 32'hFFFF;
          QP_RKEY:            qp_config[qp].rkey = data;
          QP_RING_BASE_LOW:   qp_config[qp].ring_base_low = data;
          QP_RING_BASE_HIGH:  qp_config[qp].ring_base_high = data;
          QP_RING_SIZE:       qp_config[qp].ring_size = data & 32'hFFFFFFF8;
          QP_INITIAL_PSN:     qp_config[qp].initial_psn = data & 32'hFFFFFF;
          default: ;
        endcase
        return 0;
      end
      return 2;
    endfunction

    // REGISTER READ
    // kind: 0 exact value, 1 per-QP state (deferred), 2 counter range, 3 link credit, 4 ignored
    function void read_register(int address, output int response, output logic [31:0] value,
                                output int kind, output int counter);
      int qp;
      int offset;
      response = 0;
      value = 0;
      kind = 0;
      counter = 0;
`ifdef RTX_PACING
      if (address >= REG_PACE_RATE && address < REG_PACE_RATE + PACE_STRIDE * num_qp && address % 4 == 0) begin
        qp = (address - REG_PACE_RATE) / PACE_STRIDE;
        value = address % PACE_STRIDE == 0 ? pace_rate[qp] : pace_burst[qp];
        return;
      end
`endif
      if (address < QP_BASE) begin
        case (address)
          REG_ID:                   value = 32'h52540100 | num_qp;
          REG_SOURCE_IP:            value = source_ip;
          REG_IP_CONFIG:            value = ip_config;
          REG_ACK_QPN:              value = ack_qpn;
          REG_TIMER:                value = timer;
          REG_LINK_CREDIT:          kind = 3;
          REG_FRAGMENTS_DISCARDED:  begin kind = 2; counter = COUNT_DISCARDED; end
          REG_DISCARD_TAG:          begin value = discard_tag; kind = discard_known ? 0 : 4; end
          REG_DISCARD_QP:           begin value = {24'h0, discard_qp}; kind = discard_known ? 0 : 4; end
          REG_ACKS_IGNORED:         begin kind = 2; counter = COUNT_ACKS; end
          REG_NAKS_IGNORED:         begin kind = 2; counter = COUNT_NAKS; end
          REG_ACKS_UNKNOWN_QP:      begin kind = 2; counter = COUNT_UNKNOWN_QP; end
          REG_SYNDROMES_UNEXPECTED: begin kind = 2; counter = COUNT_UNEXPECTED; end
          REG_INGRESS_PADDED:       begin kind = 2; counter = COUNT_PADDED; end
          REG_INGRESS_TRUNCATED:    begin kind = 2; counter = COUNT_TRUNCATED; end
          REG_FRAGMENTS_CUT:        begin kind = 2; counter = COUNT_CUT; end
          default:                  response = 2;
        endcase
        return;
      end
      qp = (address - QP_BASE) / QP_STRIDE;
      offset = (address - QP_BASE) % QP_STRIDE;
      if (qp >= num_qp) begin
        response = 2;
        return;
      end
      case (offset)
        QP_CONTROL:         value = {31'h0, enabled[qp]};
        QP_DEST_IP:         value = qp_config[qp].dest_ip;
        QP_REMOTE_QPN:      value = qp_config[qp].remote_qpn;
        QP_UDP_SOURCE_PORT: value = qp_config[qp].udp_source_port;
        QP_RKEY:            value = qp_config[qp].rkey;
        QP_RING_BASE_LOW:   value = qp_config[qp].ring_base_low;
        QP_RING_BASE_HIGH:  value = qp_config[qp].ring_base_high;
        QP_RING_SIZE:       value = qp_config[qp].ring_size;
        QP_INITIAL_PSN:     value = qp_config[qp].initial_psn;
        QP_STATUS, QP_PSN_OLDEST, QP_PSN_NEXT, QP_PSN_LIMIT, QP_CREDIT_LIMIT: kind = 1;
        QP_RING_OFFSET:     value = 32'(ring_offset[qp]);
        default:            response = 2;
      endcase
    endfunction

    // Counter value against its range, modulo 2^16.
    function bit counter_matches(int counter, logic [31:0] value);
      if (value[31:16] != 0)
        return 0;
      for (int count = count_low[counter]; count <= count_high[counter]; count++)
        if (16'(count) == value[15:0])
          return 1;
      return 0;
    endfunction

    // Ignored ACK and NAK counters: the QP models' ranges plus the global slack.
    function void ignored_ranges();
      int acks_low;
      int acks_high;
      int naks_low;
      int naks_high;
      int total [4];
      total = '{0, 0, 0, 0};
      for (int qp = 0; qp < num_qp; qp++) begin
        qps[qp].ignored_range(acks_low, acks_high, naks_low, naks_high);
        total[0] += acks_low;
        total[1] += acks_high;
        total[2] += naks_low;
        total[3] += naks_high;
      end
      count_low[COUNT_ACKS] = total[0] + acks_slack_low;
      count_high[COUNT_ACKS] = total[1] + acks_slack_high;
      count_low[COUNT_NAKS] = total[2] + naks_slack_low;
      count_high[COUNT_NAKS] = total[3] + naks_slack_high;
    endfunction

    int acks_slack_low;
    int acks_slack_high;
    int naks_slack_low;
    int naks_slack_high;

    // ACK WORD: returns the QP index, or -1 when the word goes to no QP.
    function int ack_word(logic [63:0] word, longint sample_edge, bit uncertain);
      int qp;
      logic [1:0] kind;
      logic [4:0] code;
      kind = word[30:29];
      code = word[28:24];
      qp = word[58:56];
      if (word[63:59] != ack_qpn[7:3] || qp >= num_qp) begin
        count_add(COUNT_UNKNOWN_QP, uncertain ? 0 : 1, 1);
        return -1;
      end
      if (kind == 2'b01 || kind == 2'b10 || (kind == 2'b11 && code > 5'd4)) begin
        count_add(COUNT_UNEXPECTED, uncertain ? 0 : 1, 1);
        return -1;
      end
      if (uncertain) begin
        if (kind == 2'b00)
          acks_slack_high++;
        else
          naks_slack_high++;
        return -1;
      end
      qps[qp].add_event(sample_edge + 1, EVENT_WORD, word[55:32], word[31:24]);
      return qp;
    endfunction

    // NEW FRAGMENT
    function rtx_fragment new_fragment(logic [7:0] qp, logic [15:0] length_field, int kind, int words_sent,
                                       logic [31:0] tag, int unsigned seed);
      rtx_fragment fragment;
      fragment = new(fragments.size(), tag, qp, length_field, kind, words_sent, seed);
      if (fragment.length == 0)
        fragment.kind = KIND_ZERO;
      if (fragment.kind == KIND_ZERO)
        fragment.status = FRAGMENT_DROPPED;
      fragment.expect_discard = qp >= num_qp || !enabled[qp];
      fragments.push_back(fragment);
      return fragment;
    endfunction

    // Ingress counts for a fragment whose last word was taken.
    function void fragment_complete(rtx_fragment fragment);
      case (fragment.kind)
        KIND_SHORT: count_add(COUNT_PADDED, 1, 1);
        KIND_LONG:  count_add(COUNT_TRUNCATED, 1, 1);
        KIND_ZERO:  count_add(COUNT_TRUNCATED, 1, 1);
        default: ;
      endcase
    endfunction

    function bit discardable(rtx_fragment fragment);
      if (fragment.expect_discard || fragment.may_discard || fragment.cut_possible || fragment.lost_possible ||
          fragment.drop_possible)
        return 1;
      if (fragment.qp < num_qp && qps[fragment.qp].maybe_stopped())
        return 1;
      return 0;
    endfunction

    // The head fragment leaves the FIFO without a packet (more).
    function void retire_head(rtx_fragment fragment);
      if (fragment.lost_possible) begin
        fragment.status = FRAGMENT_CUT;
      end else if (fragment.cut_possible) begin
        fragment.status = FRAGMENT_CUT;
        count_add(COUNT_CUT, fragment.tail_uncertain ? 0 : 1, 1);
      end else if (fragment.drop_possible) begin
        fragment.status = FRAGMENT_DISCARDED;
        count_add(COUNT_DISCARDED, 0, 1);
        discard_known = 0;
      end else if (fragment.position == 0) begin
        fragment.status = FRAGMENT_DISCARDED;
        count_add(COUNT_DISCARDED, 1, 1);
        discard_tag = fragment.tag;
        discard_qp = fragment.qp;
      end else begin
        // A QP stopped in the middle of a fragment: the rest is discarded.
        fragment.status = FRAGMENT_DISCARDED;
        count_add(COUNT_DISCARDED, 0, 1);
        discard_known = 0;
      end
    endfunction

    // Retire the head fragments that can only be discarded (used when the output is idle).
    function void retire_discards();
      while (head < fragments.size()) begin
        if (fragments[head].status != FRAGMENT_QUEUED) begin
          head++;
          continue;
        end
        if (!(fragments[head].expect_discard || fragments[head].may_discard || fragments[head].cut_possible ||
              fragments[head].lost_possible ||
              fragments[head].drop_possible || (fragments[head].qp < num_qp && qps[fragments[head].qp].maybe_stopped() &&
                                                !qps[fragments[head].qp].surely_owes_replay())))
          break;
        retire_head(fragments[head]);
        head++;
      end
    endfunction

    // First queued fragment and whether fresh data of a QP can come from it.
    function int head_fragment();
      while (head < fragments.size() && fragments[head].status != FRAGMENT_QUEUED)
        head++;
      return head;
    endfunction

    // OBSERVED PACKET: content check against a replay slot or the next fresh packet.
    function void observe_packet(logic [63:0] words [$], logic [3:0] bytes [$], output int qp,
                                 output logic [23:0] psn, output bit fresh, output bit ok);
      logic [23:0] remote;
      int          slot;
      logic [63:0] expected [$];
      logic [3:0]  last_bytes;
      string       mismatch;

      ok = 0;
      fresh = 0;
      qp = -1;
      psn = 0;
      if (words.size() < 8) begin
        error($sformatf("packet of %0d words", words.size()));
        return;
      end
      remote = words[4][55:32];
      for (int index = 0; index < num_qp; index++)
        if (enabled[index] && qp_config[index].remote_qpn[23:0] == remote)
          qp = index;
      if (qp < 0)
        for (int index = 0; index < num_qp; index++)
          if (qp_config[index].remote_qpn[23:0] == remote)
            qp = index;
      if (qp < 0) begin
        error($sformatf("packet for unknown destination QP %06x", remote));
        return;
      end
      psn = words[4][23:0];
      slot = psn[1:0];

      if (slot_valid[qp][slot] && slot_psn[qp][slot] == psn && psn != limit_seen[qp]) begin
        mismatch = compare(words, bytes, slot_words[qp][slot], slot_words[qp][slot].size() == words.size() ?
                           bytes[bytes.size() - 1] : 4'd0);
        if (mismatch != "")
          error($sformatf("replay of QP %0d PSN %06x differs from its first transmission: %s", qp, psn, mismatch));
        packets_replayed++;
        ok = mismatch == "";
        return;
      end

      if (psn != limit_seen[qp]) begin
        error($sformatf("QP %0d sent PSN %06x, neither a held replay nor the next fresh PSN %06x",
                        qp, psn, limit_seen[qp]));
        return;
      end

      // FRESH PACKET
      fresh = 1;
      while (1) begin
        int          index;
        rtx_fragment fragment;
        int          length;
        longint      room;
        logic [63:0] address;

        index = head_fragment();
        if (index >= fragments.size()) begin
          error($sformatf("fresh packet of QP %0d PSN %06x with no fragment left", qp, psn));
          return;
        end
        fragment = fragments[index];
        if (fragment.qp != qp || fragment.expect_discard) begin
          if (!discardable(fragment))
            error($sformatf("fresh packet of QP %0d PSN %06x while fragment %0d (QP %0d, tag %08x) waits at the head",
                            qp, psn, fragment.id, fragment.qp, fragment.tag));
          retire_head(fragment);
          continue;
        end

        room = longint'(qp_config[qp].ring_size) - ring_offset[qp];
        length = fragment.length - fragment.position;
        if (length > MAX_PAYLOAD)
          length = MAX_PAYLOAD;
        if (room < length)
          length = int'(room);
        address = {qp_config[qp].ring_base_high, qp_config[qp].ring_base_low} + 64'(ring_offset[qp]);
        build_packet(source_ip, ip_config, qp_config[qp], psn, address, length, fragment,
                     fragment.position / 8, expected, last_bytes);
        mismatch = compare(words, bytes, expected, last_bytes);
        if (mismatch != "" && (fragment.cut_possible || fragment.lost_possible || fragment.drop_possible ||
                               fragment.may_discard)) begin
          retire_head(fragment);
          continue;
        end
        if (mismatch != "")
          error($sformatf("fresh packet QP %0d PSN %06x (fragment %0d at byte %0d, offset %0d, length %0d): %s; %s",
                          qp, psn, fragment.id, fragment.position, ring_offset[qp], length, mismatch,
                          words.size() > 7 ? locate(words[7]) : ""));

        // Commit the packet whatever the comparison gave, to keep later checks aligned.
        slot_valid[qp][slot] = 1;
        slot_psn[qp][slot] = psn;
        slot_words[qp][slot] = words;
        slot_fragment[qp][slot] = fragment.id;
        slot_length[qp][slot] = length;
        limit_seen[qp] = psn + 1;
        fragment.position += length;
        fragment.packets_sent++;
        ring_offset[qp] += length;
        if (fragment.position >= fragment.length) begin
          if (fragment.length % 8 == 4)
            ring_offset[qp] += 4;
          fragment.status = FRAGMENT_DONE;
          head++;
        end
        if (ring_offset[qp] >= longint'(qp_config[qp].ring_size))
          ring_offset[qp] = 0;
        packets_fresh++;
        ok = mismatch == "";
        return;
      end
    endfunction

    // Where a payload word came from, for the failure message.
    function string locate(logic [63:0] word);
      for (int index = fragments.size() - 1; index >= 0 && index >= fragments.size() - 200; index--)
        for (int position = 0; position < fragments[index].payload_words(); position++)
          if (fragments[index].payload_word(position) == word)
            return $sformatf("its first payload word is byte %0d of fragment %0d (QP %0d, %0d bytes)", position * 8,
                             index, fragments[index].qp, fragments[index].length);
      return "its first payload word is in no recent fragment";
    endfunction

    // Word-by-word comparison; the low half of a lone ICRC word is free.
    static function string compare(logic [63:0] words [$], logic [3:0] bytes [$], logic [63:0] expected [$],
                                   logic [3:0] last_bytes);
      logic [63:0] mask;
      if (words.size() != expected.size())
        return $sformatf("%0d words, expected %0d", words.size(), expected.size());
      foreach (words[index]) begin
        mask = (index == words.size() - 1 && last_bytes == 4) ? 64'hFFFFFFFF00000000 : 64'hFFFFFFFFFFFFFFFF;
        if ((words[index] & mask) != (expected[index] & mask))
          return $sformatf("word %0d is %016x, expected %016x", index, words[index], expected[index]);
        if (bytes[index] != ((index == words.size() - 1) ? last_bytes : 4'd8))
          return $sformatf("word %0d has pkt_bytes %0d", index, bytes[index]);
      end
      return "";
    endfunction

    // The responder took PSN psn of a QP in order.
    function void accept(int qp, logic [23:0] psn);
      int slot;
      slot = psn[1:0];
      if (slot_valid[qp][slot] && slot_psn[qp][slot] == psn)
        fragments[slot_fragment[qp][slot]].accepted_bytes += slot_length[qp][slot];
      else
        error($sformatf("responder took QP %0d PSN %06x that the model does not hold", qp, psn));
    endfunction

    // ADVANCE THE RETRANSMIT MODEL
    function void advance(longint cycle);
      string message;
      for (int qp = 0; qp < num_qp; qp++) begin
        while (qps[qp].model_edge < cycle) begin
          qps[qp].step(qps[qp].model_edge + 1);
          message = qps[qp].close_reads(qps[qp].model_edge);
          if (message != "")
            error(message);
        end
        if (qps[qp].broken && qps[qp].failure != "") begin
          error($sformatf("retransmit rules: %s", qps[qp].failure));
          qps[qp].failure = "";
        end
      end
    endfunction

    // END OF RUN: every fragment accounted for.
    // A run may account more than once; each pass covers the fragments since the one before.
    int          accounted;

    function void final_accounting(bit expect_all_delivered);
      retire_discards();
      for (int index = accounted; index < fragments.size(); index++) begin
        rtx_fragment fragment;
        fragment = fragments[index];
        if (fragment.status == FRAGMENT_QUEUED && expect_all_delivered)
          error($sformatf("fragment %0d (QP %0d, %0d bytes) was never sent", fragment.id, fragment.qp,
                          fragment.length));
        if (fragment.accepted_bytes != fragment.position && expect_all_delivered)
          error($sformatf("fragment %0d: %0d bytes sent, %0d taken by the responder", fragment.id,
                          fragment.position, fragment.accepted_bytes));
      end
      accounted = fragments.size();
    endfunction
  endclass

endpackage
