// Ingress clock-crossing FIFO of 512 words in two two-port macros.
module rtx_ingress_fifo #(
  // Read request register, macro, capture flop at the macro pins
  localparam int FIFO_READ_LATENCY = 3
) (
  input  logic        clk_ing,
  input  logic        clk_core,
  input  logic        rst_ing_n,
  input  logic        rst_core_n,
  input  logic        rst_ing_sync_n,
  input  logic        rst_core_sync_n,
  input  logic        scan_mode,

  input  logic        push_valid,
  input  logic [63:0] push_data,
  output logic        write_space,
  output logic        write_run,

  output logic [9:0]  fifo_count,
  input  logic        fifo_read,
  output logic [63:0] fifo_data,
  output logic        flush_pending,
  input  logic        flush_accept
);

  // Room kept free for the words that the ingress has in flight
  localparam logic [9:0] WRITE_MARGIN = 10'd8;

  // WRITE SIDE RESETS
  // Both assert on a clk_ing edge, so the push enable and the handshake state,
  // which drive the kept write pointer, never change between edges.
  logic write_hold_n;
  logic core_hold_ing_n;

  rtx_reset_sync_hold u_reset_sync_ing_hold (
    .clk        (clk_ing),
    .rst_n      (rst_ing_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (write_hold_n)
  );

  rtx_reset_sync_hold u_reset_sync_core_ing_hold (
    .clk        (clk_ing),
    .rst_n      (rst_core_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (core_hold_ing_n)
  );

  // READ SIDE RESETS
  logic read_hold_n;
  logic ing_hold_core_n;

  rtx_reset_sync_hold u_reset_sync_core_hold (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (read_hold_n)
  );

  rtx_reset_sync_hold u_reset_sync_ing_core_hold (
    .clk        (clk_core),
    .rst_n      (rst_ing_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (ing_hold_core_n)
  );

  // CROSSINGS
  logic [9:0] write_gray;
  logic [9:0] read_gray;
  logic [9:0] write_gray_core;
  logic [9:0] read_gray_ing;
  logic       flush_request;
  logic       flush_request_ing;
  logic       flush_acknowledge;
  logic       flush_acknowledge_core;

  rtx_sync #(.WIDTH(10)) u_sync_write_pointer (
    .clk   (clk_core),
    .rst_n (rst_core_sync_n),
    .d     (write_gray),
    .q     (write_gray_core)
  );

  rtx_sync #(.WIDTH(10)) u_sync_read_pointer (
    .clk   (clk_ing),
    .rst_n (rst_ing_sync_n),
    .d     (read_gray),
    .q     (read_gray_ing)
  );

  rtx_sync #(.WIDTH(1)) u_sync_flush_request (
    .clk   (clk_ing),
    .rst_n (write_hold_n),
    .d     (flush_request),
    .q     (flush_request_ing)
  );

  rtx_sync #(.WIDTH(1)) u_sync_flush_acknowledge (
    .clk   (clk_core),
    .rst_n (read_hold_n),
    .d     (flush_acknowledge),
    .q     (flush_acknowledge_core)
  );

  function automatic logic [9:0] gray_to_binary(input logic [9:0] gray);
    logic [9:0] binary;
    binary[9] = gray[9];
    for (int i = 8; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  // WRITE HANDSHAKE
  // After its own reset, or while the core is in reset, the write side stays
  // frozen until the core requests the clear. The acknowledge trails the
  // cleared write pointer by one clk_ing cycle, so clk_core never sees it
  // ahead of the pointer. The write side runs again once the request falls.
  typedef enum logic [1:0] {
    WRITE_FROZEN,
    WRITE_CLEAR,
    WRITE_ACKNOWLEDGE,
    WRITE_RUN
  } write_state_t;

  write_state_t write_state;
  write_state_t write_state_next;

  always_comb begin
    write_state_next = write_state;
    case (write_state)
      WRITE_FROZEN: begin
        if (flush_request_ing) begin
          write_state_next = WRITE_CLEAR;
        end
      end
      WRITE_CLEAR: begin
        write_state_next = WRITE_ACKNOWLEDGE;
      end
      WRITE_ACKNOWLEDGE: begin
        if (!flush_request_ing) begin
          write_state_next = WRITE_RUN;
        end
      end
      default: begin
        write_state_next = WRITE_RUN;
      end
    endcase
    if (!core_hold_ing_n) begin
      write_state_next = WRITE_FROZEN;
    end
  end

  logic        push_write;
  logic [63:0] push_word;

  always_ff @(posedge clk_ing or negedge write_hold_n) begin
    if (!write_hold_n) begin
      write_state       <= WRITE_FROZEN;
      flush_acknowledge <= 1'b0;
      write_run         <= 1'b0;
      push_write        <= 1'b0;
      push_word         <= 64'd0;
    end else begin
      write_state       <= write_state_next;
      flush_acknowledge <= write_state_next == WRITE_ACKNOWLEDGE;
      write_run         <= write_state_next == WRITE_RUN;
      push_write        <= push_valid && write_state_next == WRITE_RUN;
      push_word         <= push_data;
    end
  end

  // WRITE POINTER
  // Kept through a reset of either side and cleared only by the handshake,
  // so it has no reset of its own.
  logic [9:0] write_pointer;

  always_ff @(posedge clk_ing) begin
    if (write_state == WRITE_FROZEN && write_state_next == WRITE_CLEAR) begin
      write_pointer <= 10'd0;
      write_gray    <= 10'd0;
    end else if (push_write) begin
      write_pointer <= write_pointer + 10'd1;
      write_gray    <= (write_pointer + 10'd1) ^ ((write_pointer + 10'd1) >> 1);
    end
  end

  // FREE SPACE
  logic [9:0] write_used;

  assign write_used = write_pointer - gray_to_binary(read_gray_ing);

  always_ff @(posedge clk_ing or negedge rst_ing_sync_n) begin
    if (!rst_ing_sync_n) begin
      write_space <= 1'b0;
    end else begin
      write_space <= write_used <= 10'd512 - WRITE_MARGIN;
    end
  end

  // MACROS
  logic        read_request;
  logic [9:0]  read_pointer;
  logic [63:0] macro_read_data;

  rtx_sram_tp512x32 u_ram_low (
    .write_clk     (clk_ing),
    .write         (push_write),
    .write_address (write_pointer[8:0]),
    .write_data    (push_word[31:0]),
    .read_clk      (clk_core),
    .read          (read_request),
    .read_address  (read_pointer[8:0]),
    .read_data     (macro_read_data[31:0])
  );

  rtx_sram_tp512x32 u_ram_high (
    .write_clk     (clk_ing),
    .write         (push_write),
    .write_address (write_pointer[8:0]),
    .write_data    (push_word[63:32]),
    .read_clk      (clk_core),
    .read          (read_request),
    .read_address  (read_pointer[8:0]),
    .read_data     (macro_read_data[63:32])
  );

  // The read path leaves no room for logic ahead of this flop.
  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      fifo_data <= 64'd0;
    end else begin
      fifo_data <= macro_read_data;
    end
  end

  // READ HANDSHAKE
  // An ingress reset seen on clk_core holds the request low, so that the write
  // side never answers a request left over from before its reset. The clear is
  // requested once the segmenter has drained the FIFO and pulsed flush_accept,
  // or at once after a core reset, whose segmenter has nothing in flight.
  typedef enum logic [2:0] {
    READ_HOLD,
    READ_DRAIN,
    READ_REQUEST,
    READ_SETTLE_1,
    READ_SETTLE_2,
    READ_RELEASE,
    READ_IDLE
  } read_state_t;

  read_state_t read_state;
  read_state_t read_state_next;
  logic        drained;
  logic        drained_next;
  logic        read_clear;

  always_comb begin
    read_state_next = read_state;
    drained_next    = drained;
    case (read_state)
      READ_HOLD: begin
        if (flush_accept) begin
          drained_next = 1'b1;
        end
        if (drained_next) begin
          read_state_next = READ_REQUEST;
        end else begin
          read_state_next = READ_DRAIN;
        end
      end
      READ_DRAIN: begin
        if (flush_accept) begin
          drained_next    = 1'b1;
          read_state_next = READ_REQUEST;
        end
      end
      READ_REQUEST: begin
        if (flush_acknowledge_core) begin
          read_state_next = READ_SETTLE_1;
        end
      end
      // The cleared read pointer reaches clk_ing ahead of the falling request.
      READ_SETTLE_1: begin
        read_state_next = READ_SETTLE_2;
      end
      READ_SETTLE_2: begin
        read_state_next = READ_RELEASE;
      end
      // The write side may run again from here on, so a new ingress reset
      // ends this flush and starts another with a fresh drain.
      READ_RELEASE: begin
        if (!flush_acknowledge_core || !ing_hold_core_n) begin
          drained_next    = 1'b0;
          read_state_next = READ_IDLE;
        end
      end
      default: begin
        read_state_next = READ_IDLE;
      end
    endcase
    if (!ing_hold_core_n && read_state != READ_RELEASE) begin
      read_state_next = READ_HOLD;
    end
  end

  assign read_clear = read_state == READ_REQUEST && flush_acknowledge_core;

  always_ff @(posedge clk_core or negedge read_hold_n) begin
    if (!read_hold_n) begin
      read_state    <= READ_HOLD;
      drained       <= 1'b1;
      flush_request <= 1'b0;
      read_request  <= 1'b0;
    end else begin
      read_state    <= read_state_next;
      drained       <= drained_next;
      flush_request <= read_state_next == READ_REQUEST
                    || read_state_next == READ_SETTLE_1
                    || read_state_next == READ_SETTLE_2;
      read_request  <= fifo_read;
    end
  end

  // READ POINTER
  // Kept like the write pointer. read_request comes from a flop with a
  // synchronously asserted reset, so a core reset does not upset it.
  always_ff @(posedge clk_core) begin
    if (read_clear) begin
      read_pointer <= 10'd0;
      read_gray    <= 10'd0;
    end else if (read_request) begin
      read_pointer <= read_pointer + 10'd1;
      read_gray    <= (read_pointer + 10'd1) ^ ((read_pointer + 10'd1) >> 1);
    end
  end

  // WORD COUNT
  // The count is live while idle and during the drain, and 0 from
  // flush_accept until both pointers are clear. popped runs one ahead of
  // read_pointer while a read is in flight.
  logic [9:0] popped;
  logic [9:0] popped_next;
  logic [9:0] write_pointer_core;
  logic       count_live;

  assign popped_next = popped + {9'd0, fifo_read};
  assign count_live  = read_state_next == READ_IDLE
                    || (!drained_next && (read_state_next == READ_HOLD || read_state_next == READ_DRAIN));

  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      popped             <= 10'd0;
      write_pointer_core <= 10'd0;
      fifo_count         <= 10'd0;
      flush_pending      <= 1'b1;
    end else begin
      if (read_clear) begin
        popped <= 10'd0;
      end else begin
        popped <= popped_next;
      end
      write_pointer_core <= gray_to_binary(write_gray_core);
      if (count_live) begin
        fifo_count <= write_pointer_core - popped_next;
      end else begin
        fifo_count <= 10'd0;
      end
      flush_pending <= read_state_next != READ_IDLE;
    end
  end

endmodule
