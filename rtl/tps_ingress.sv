module tps_ingress #(
  parameter int LANES = 4,
  parameter int MACROS = 2 * LANES + 7
) (
  input  logic              clk,
  input  logic              rst,

  input  logic              in_valid,
  input  logic [191:0]      in_data,
  output logic              in_ready,

  output logic              vector_valid,
  output logic [3:0]        vector_subband,
  output logic [175:0]      vector_data,
  output logic [3:0]        vector_shift,
  output logic              lane_wake,
  input  logic              lane_idle,
  output logic              copy_start,
  output logic              copy_active,
  input  logic [LANES-1:0]  copy_done,

  output logic              refresh_start,
  output logic [29:0]       refresh_diag_load,
  output logic              refresh_wake,
  output logic              refresh_running,
  input  logic              refresh_done,
  input  logic [1:0]        bank_complete,

  output logic              ue_start,
  output logic [15:0]       ue_id,
  output logic [8:0]        ue_first_prb,
  output logic [8:0]        ue_prb_count,
  output logic              column_valid,
  output logic [175:0]      column_data,
  output logic [8:0]        column_prb,
  output logic [1:0]        column_port,
  output logic              ue_end,
  output logic              ue_abort,
  output logic              whiten_wake,
  input  logic              column_ready,
  input  logic              end_waiting,

  output logic              token_valid,
  output logic [1:0]        token_kind,
  output logic              token_expects_results,
  output logic [63:0]       token_header,
  output logic [63:0]       token_readback,
  input  logic              token_ready,
  input  logic              egress_drop,

  output logic              bist_start_packet,
  input  logic              bist_begin,
  input  logic              bist_request,
  output logic              drain_done,
  input  logic              bist_done,
  input  logic [MACROS-1:0] bist_result,
  input  logic [15:0]       bist_cycles,
  input  logic [15:0]       bist_cycles_2p,
  input  logic [15:0]       bist_cycles_1p,

  input  logic              bist_active,
  input  logic              bist_write,
  input  logic              bist_read,
  input  logic [6:0]        bist_address,
  input  logic              bist_data,
  output logic [2:0]        bist_fail
);

  localparam int ENTRIES_PER_LANE = (36 + LANES - 1) / LANES;
  localparam logic [3:0] VECTOR_GAP = 4'(ENTRIES_PER_LANE - 1);
  localparam logic [3:0] COLUMN_GAP = 4'd8;

  // a column may follow a UE start in its third cycle, once the expected
  // column and the first band's end have been set and the order check has
  // registered them. a UE start may follow a UE end at once.
  localparam logic [3:0] START_GAP = 4'd2;
  localparam logic [3:0] END_GAP = 4'd0;
  localparam logic [8:0] PRB_LAST = 9'd272;

  // a word is admitted only while the count leaves room for the input
  // register, the word accepted meanwhile and the read in flight, so the
  // write address never meets a word that is still unread
  localparam logic [7:0] FIFO_LIMIT = 8'd124;

  // lane_idle and the idle outputs of the other units lag a pulse by up
  // to two registers, so they are trusted only after this many quiet cycles
  localparam logic [2:0] SETTLE_CYCLES = 3'd4;

  typedef enum logic [1:0] {
    INIT,
    RUN,
    HOLD
  } mode_t;

  typedef enum logic [1:0] {
    READY,
    CLOSE_WAIT,
    COPY
  } phase_t;

  mode_t        mode;
  mode_t        mode_next;
  phase_t       phase;

  // input register
  logic         input_valid;
  logic [191:0] input_data;
  logic [15:0]  input_stamp;
  logic         input_start;
  logic         input_close;
  logic         input_push;
  logic         start_seen;
  logic         hold_begin;
  logic         request_seen;
  logic         sweep_seen;
  logic [15:0]  cycle_count;

  assign input_start = input_data[191:190] == 2'd3 && input_data[189:187] == 3'd3;
  assign input_close = input_data[191:190] == 2'd3 && input_data[189:187] == 3'd0;
  // a start packet held over a run waits in the input register until the
  // run is over, so that it starts a run of its own
  assign start_seen = input_valid && input_start && mode != HOLD;
  assign input_push = input_valid && !input_start && mode == RUN;
  assign hold_begin = start_seen || bist_begin;

  always_ff @(posedge clk) begin
    if (rst) begin
      cycle_count <= 16'd0;
    end else begin
      cycle_count <= cycle_count + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
    end else if (in_ready) begin
      input_valid <= in_valid;
    end else if (input_push || start_seen) begin
      input_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (in_ready && in_valid) begin
      input_data <= in_data;
      input_stamp <= cycle_count;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bist_start_packet <= 1'b0;
    end else begin
      bist_start_packet <= start_seen;
    end
  end

  // admission
  always_comb begin
    mode_next = mode;
    case (mode)
      INIT: begin
        if (hold_begin) begin
          mode_next = HOLD;
        end else if (sweep_seen && lane_idle) begin
          mode_next = RUN;
        end
      end
      RUN: begin
        if (hold_begin) begin
          mode_next = HOLD;
        end
      end
      HOLD: begin
        // the BIST controller becomes idle on the edge at which this unit
        // leaves its hold, one edge after request falls, so the two take a
        // start (bist_begin) in the same cycles
        if (request_seen && !bist_request) begin
          mode_next = INIT;
        end
      end
      default: mode_next = INIT;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mode <= INIT;
    end else begin
      mode <= mode_next;
    end
  end

  // the live-bank sweep after a reset or a run must be seen to start and end
  always_ff @(posedge clk) begin
    if (rst || mode == HOLD) begin
      sweep_seen <= 1'b0;
    end else if (!lane_idle) begin
      sweep_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || mode != HOLD) begin
      request_seen <= 1'b0;
    end else if (bist_request) begin
      request_seen <= 1'b1;
    end
  end

  // ingress fifo
  logic [6:0]   write_pointer;
  logic [6:0]   read_pointer;
  logic [7:0]   fifo_count;
  logic [7:0]   fifo_count_next;
  logic         fifo_rd_en;
  logic         read_next;
  logic         read_valid_1;
  logic         read_valid_2;
  logic [191:0] fifo_wr_data;
  logic [191:0] fifo_rd_data;
  logic [2:0]   fifo_pending;
  logic         fifo_empty;
  logic [7:0]   admitted;
  logic [7:0]   admitted_less;

  // the held word is written to the free location at the write pointer on
  // every cycle, and counted only when pushed
  assign fifo_wr_data = {input_data[191:16], input_close ? input_stamp : input_data[15:0]};

  for (genvar part = 0; part < 3; part++) begin : g_fifo
    tps_sram_2p_128x64 u_fifo (
      .clk          (clk),
      .rd_en        (fifo_rd_en),
      .rd_addr      (read_pointer),
      .rd_data      (fifo_rd_data[64*part +: 64]),
      .wr_en        (input_valid),
      .wr_addr      (write_pointer),
      .wr_data      (fifo_wr_data[64*part +: 64]),
      .bist_active  (bist_active),
      .bist_write   (bist_write),
      .bist_read    (bist_read),
      .bist_address (bist_address),
      .bist_data    (bist_data),
      .bist_fail    (bist_fail[part])
    );
  end

  // packet queue
  // the range checks are done as a word enters the queue, to keep the
  // dispatch decision short
  typedef struct packed {
    logic         dropped;
    logic         rejected;
    logic [191:0] word;
  } packet_t;

  logic         queue_pop;
  logic         head_load;
  logic         head_loaded;
  logic [1:0]   queue_count;
  packet_t      incoming;
  packet_t      queue_head;
  packet_t      queue_next;
  logic [8:0]   incoming_first;
  logic [8:0]   incoming_count;
  logic [9:0]   incoming_end;

  assign incoming_first = fifo_rd_data[24:16];
  assign incoming_count = fifo_rd_data[33:25];
  assign incoming_end = 10'(incoming_first) + 10'(incoming_count);
  assign incoming.word = fifo_rd_data;
  assign incoming.dropped = fifo_rd_data[184:176] > PRB_LAST;
  assign incoming.rejected = incoming_count < 9'd4 || incoming_count > 9'd272 || incoming_end > 10'd273;

  assign fifo_pending = 3'(queue_count) + 3'(fifo_rd_en) + 3'(read_valid_1) + 3'(read_valid_2);
  assign fifo_empty = fifo_pending == 3'd0 && fifo_count == 8'd0;
  assign admitted = fifo_count + 8'(input_push);

  // the pop is known late in the cycle, so both counts are formed ahead of
  // it and the read decision only selects one
  assign admitted_less = fifo_count + 8'(input_push) - 8'd1;
  assign read_next = fifo_count != 8'd0 && (fifo_pending < 3'd2 || (fifo_pending == 3'd2 && queue_pop));
  assign fifo_count_next = read_next ? admitted_less : admitted;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 7'd0;
      read_pointer <= 7'd0;
      fifo_count <= 8'd0;
      fifo_rd_en <= 1'b0;
      read_valid_1 <= 1'b0;
      read_valid_2 <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (input_push) begin
        write_pointer <= write_pointer + 7'd1;
      end
      if (fifo_rd_en) begin
        read_pointer <= read_pointer + 7'd1;
      end
      fifo_count <= fifo_count_next;
      fifo_rd_en <= read_next;
      read_valid_1 <= fifo_rd_en;
      read_valid_2 <= read_valid_1;
      in_ready <= mode_next == RUN && admitted <= FIFO_LIMIT;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= 2'd0;
    end else begin
      queue_count <= queue_count + 2'(read_valid_2) - 2'(queue_pop);
    end
  end

  assign head_load = queue_pop || (read_valid_2 && queue_count == 2'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      head_loaded <= 1'b1;
    end else begin
      head_loaded <= head_load;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      queue_head <= queue_count == 2'd2 ? queue_next : incoming;
    end else if (read_valid_2 && queue_count == 2'd0) begin
      queue_head <= incoming;
    end
    // the second entry is written without looking at the pop, which keeps
    // the pop off its enables. a copy left there after a pop from one entry
    // is never read, because the count is one.
    if (read_valid_2 && queue_count != 2'd0) begin
      queue_next <= incoming;
    end
  end

  // head decode
  logic [1:0]   head_kind;
  logic [8:0]   head_prb;
  logic [1:0]   head_port;
  logic         head_read;
  logic [7:0]   head_address;
  logic [2:0]   head_opcode;
  logic [15:0]  head_id;
  logic [8:0]   head_first;
  logic [8:0]   head_count;

  assign head_kind = queue_head.word[191:190];
  assign head_prb = queue_head.word[184:176];
  assign head_port = queue_head.word[186:185];
  assign head_read = queue_head.word[189];
  assign head_address = queue_head.word[183:176];
  assign head_opcode = queue_head.word[189:187];
  assign head_id = queue_head.word[15:0];
  assign head_first = queue_head.word[24:16];
  assign head_count = queue_head.word[33:25];

  // open UE and its column order
  logic         ue_open;
  logic         ue_good;
  logic         ue_complete;
  logic [8:0]   ue_last;
  logic [8:0]   band_low;
  logic [8:0]   band_high;
  logic [8:0]   expected_prb;
  logic [1:0]   expected_port;
  logic [8:0]   next_low;
  logic [8:0]   next_high;
  logic         column_expected;
  logic         column_match;
  logic         band_start;
  logic [8:0]   first_band_top;
  logic [8:0]   first_band_high;

  // the first band's end is set in the cycle after the start, which the
  // whitening command spacing leaves free of columns
  assign first_band_top = {ue_first_prb[8:5], 5'h1F};
  assign first_band_high = first_band_top < ue_last ? first_band_top : ue_last;
  assign next_low = band_high + 9'd1;
  assign next_high = {next_low[8:5], 5'h1F} < ue_last ? {next_low[8:5], 5'h1F} : ue_last;
  assign column_expected = !ue_complete && head_prb == expected_prb && head_port == expected_port;

  // the order check is registered and is used only once the head has been
  // in place for a cycle. the expected column changes only with a column or
  // a UE start, and the whitening spacing holds the next column back longer.
  always_ff @(posedge clk) begin
    column_match <= column_expected;
  end

  // dispatch
  logic [3:0]   vector_wait;
  logic [3:0]   whiten_wait;
  logic [2:0]   lane_settle;
  logic [2:0]   quiet;
  logic [LANES-1:0] copy_seen;
  logic         all_copied;
  logic         token_free;
  logic         dispatch_enable;
  logic         do_vector;
  logic         do_column;
  logic         do_ue_start;
  logic         do_ue_end;
  logic         do_ue_abort;
  logic         do_ue_close;
  logic         do_close;
  logic         do_copy_start;
  logic         do_refresh_start;
  logic         do_write;
  logic         do_token;
  logic [1:0]   next_kind;
  logic         next_malformed;
  logic         next_aborted;
  logic         event_overrun;
  logic         event_prb_drop;
  logic         event_orphan;
  logic         event_reject;
  logic         whiten_free;
  logic [31:0]  read_data;
  logic [3:0]   forget_shift;
  logic [29:0]  diag_load;
  logic [15:0]  refresh_elapsed;
  logic [15:0]  running_stamp;
  logic [175:0] dispatch_data;
  logic         token_malformed;
  logic         token_aborted;
  logic [8:0]   token_first;
  logic [8:0]   token_count;
  logic [15:0]  token_id;
  logic [7:0]   token_address;
  logic [31:0]  token_data;

  assign token_free = !token_valid || token_ready;
  assign whiten_free = whiten_wait == 4'd0;
  assign all_copied = &(copy_seen | copy_done);
  assign dispatch_enable = mode != INIT;

  always_comb begin
    queue_pop = 1'b0;
    do_vector = 1'b0;
    do_column = 1'b0;
    do_ue_start = 1'b0;
    do_ue_end = 1'b0;
    do_ue_abort = 1'b0;
    do_ue_close = 1'b0;
    do_close = 1'b0;
    do_copy_start = 1'b0;
    do_refresh_start = 1'b0;
    do_write = 1'b0;
    do_token = 1'b0;
    next_kind = 2'd1;
    next_malformed = 1'b0;
    next_aborted = 1'b0;
    event_overrun = 1'b0;
    event_prb_drop = 1'b0;
    event_orphan = 1'b0;
    event_reject = 1'b0;

    if (dispatch_enable) begin
      case (phase)
        READY: begin
          if (queue_count != 2'd0) begin
            case (head_kind)

              // neighbor vector
              2'd0: begin
                if (queue_head.dropped) begin
                  event_prb_drop = 1'b1;
                  queue_pop = 1'b1;
                end else if (vector_wait == 4'd0) begin
                  do_vector = 1'b1;
                  queue_pop = 1'b1;
                end
              end

              // own-UE column
              2'd1: begin
                if (queue_head.dropped) begin
                  event_prb_drop = 1'b1;
                  queue_pop = 1'b1;
                end else if (!ue_open) begin
                  event_orphan = 1'b1;
                  queue_pop = 1'b1;
                end else if (!ue_good) begin
                  queue_pop = 1'b1;
                end else if (!head_loaded) begin
                  if (column_match) begin
                    if (whiten_free && column_ready) begin
                      do_column = 1'b1;
                      queue_pop = 1'b1;
                    end
                  end else if (whiten_free) begin
                    do_ue_abort = 1'b1;
                    queue_pop = 1'b1;
                  end
                end
              end

              // configuration
              2'd2: begin
                if (!head_read) begin
                  do_write = 1'b1;
                  queue_pop = 1'b1;
                end else if (token_free) begin
                  do_token = 1'b1;
                  next_kind = 2'd2;
                  queue_pop = 1'b1;
                end
              end

              // control
              default: begin
                case (head_opcode)
                  3'd0: begin
                    if (refresh_running) begin
                      event_overrun = 1'b1;
                      queue_pop = 1'b1;
                    end else begin
                      do_close = 1'b1;
                    end
                  end
                  3'd1: begin
                    // an open UE is closed as malformed in the cycle that
                    // executes the start, and the whitening takes its abort
                    // and the new start as one command
                    if (queue_head.rejected) begin
                      if (!ue_open) begin
                        event_reject = 1'b1;
                        queue_pop = 1'b1;
                      end else if (token_free && (whiten_free || !ue_good)) begin
                        do_ue_close = 1'b1;
                        do_ue_abort = ue_good;
                        do_token = 1'b1;
                        next_malformed = 1'b1;
                        event_reject = 1'b1;
                        queue_pop = 1'b1;
                      end
                    end else if (whiten_free && (token_free || !ue_open)) begin
                      do_ue_start = 1'b1;
                      queue_pop = 1'b1;
                      if (ue_open) begin
                        do_ue_close = 1'b1;
                        do_ue_abort = ue_good;
                        do_token = 1'b1;
                        next_malformed = 1'b1;
                      end
                    end
                  end
                  3'd2: begin
                    if (!ue_open) begin
                      event_orphan = 1'b1;
                      queue_pop = 1'b1;
                    end else if (token_free && (whiten_free || !ue_good) && !end_waiting) begin
                      do_ue_close = 1'b1;
                      do_token = 1'b1;
                      queue_pop = 1'b1;
                      if (ue_good && ue_complete) begin
                        do_ue_end = 1'b1;
                        next_kind = 2'd0;
                      end else begin
                        do_ue_abort = ue_good;
                        next_malformed = 1'b1;
                      end
                    end
                  end
                  default: begin
                    queue_pop = 1'b1;
                  end
                endcase
              end
            endcase
          end else if (mode == HOLD && fifo_empty && ue_open) begin
            // the UE left open by a BIST start is closed as aborted
            if (token_free && (whiten_free || !ue_good)) begin
              do_ue_close = 1'b1;
              do_ue_abort = ue_good;
              do_token = 1'b1;
              next_malformed = !ue_good;
              next_aborted = 1'b1;
            end
          end
        end

        CLOSE_WAIT: begin
          if (lane_idle && lane_settle == 3'd0) begin
            do_copy_start = 1'b1;
          end
        end

        COPY: begin
          if (all_copied) begin
            do_refresh_start = 1'b1;
            queue_pop = 1'b1;
          end
        end
      endcase
    end
  end

  // phase and refresh tracking
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= READY;
      refresh_running <= 1'b0;
    end else begin
      if (do_close) begin
        phase <= CLOSE_WAIT;
      end else if (do_copy_start) begin
        phase <= COPY;
      end else if (do_refresh_start) begin
        phase <= READY;
      end
      if (do_close) begin
        refresh_running <= 1'b1;
      end else if (refresh_done) begin
        refresh_running <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (do_copy_start) begin
      copy_seen <= '0;
    end else begin
      copy_seen <= copy_seen | copy_done;
    end
  end

  assign copy_active = phase == COPY;

  // pacing and settling counters
  always_ff @(posedge clk) begin
    if (rst) begin
      vector_wait <= 4'd0;
      whiten_wait <= 4'd0;
      lane_settle <= SETTLE_CYCLES;
      quiet <= SETTLE_CYCLES;
    end else begin
      if (do_vector) begin
        vector_wait <= VECTOR_GAP;
      end else if (vector_wait != 4'd0) begin
        vector_wait <= vector_wait - 4'd1;
      end
      if (do_ue_start) begin
        whiten_wait <= START_GAP;
      end else if (do_ue_end) begin
        whiten_wait <= END_GAP;
      end else if (do_column || do_ue_abort) begin
        whiten_wait <= COLUMN_GAP;
      end else if (whiten_wait != 4'd0) begin
        whiten_wait <= whiten_wait - 4'd1;
      end
      if (do_vector || do_copy_start) begin
        lane_settle <= SETTLE_CYCLES;
      end else if (lane_settle != 3'd0) begin
        lane_settle <= lane_settle - 3'd1;
      end
      if (lane_wake || refresh_wake || whiten_wake || do_token) begin
        quiet <= SETTLE_CYCLES;
      end else if (quiet != 3'd0) begin
        quiet <= quiet - 3'd1;
      end
    end
  end

  // UE state
  always_ff @(posedge clk) begin
    if (rst) begin
      ue_open <= 1'b0;
      ue_good <= 1'b0;
    end else if (do_ue_start) begin
      ue_open <= 1'b1;
      ue_good <= 1'b1;
    end else if (do_ue_close) begin
      ue_open <= 1'b0;
    end else if (do_ue_abort) begin
      ue_good <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (do_ue_start) begin
      ue_id <= head_id;
      ue_first_prb <= head_first;
      ue_prb_count <= head_count;
      ue_last <= head_first + head_count - 9'd1;
      ue_complete <= 1'b0;
      band_low <= head_first;
      expected_prb <= head_first;
      expected_port <= 2'd0;
    end else if (band_start) begin
      band_high <= first_band_high;
    end else if (do_column) begin
      if (expected_prb != band_high) begin
        expected_prb <= expected_prb + 9'd1;
      end else if (expected_port != 2'd3) begin
        expected_port <= expected_port + 2'd1;
        expected_prb <= band_low;
      end else if (band_high != ue_last) begin
        band_low <= next_low;
        band_high <= next_high;
        expected_prb <= next_low;
        expected_port <= 2'd0;
      end else begin
        ue_complete <= 1'b1;
      end
    end
  end

  // unit commands
  assign lane_wake = do_vector || do_copy_start;
  assign refresh_wake = do_refresh_start;
  assign whiten_wake = do_column || do_ue_start || do_ue_end || do_ue_abort;

  always_ff @(posedge clk) begin
    if (rst) begin
      vector_valid <= 1'b0;
      copy_start <= 1'b0;
      refresh_start <= 1'b0;
      ue_start <= 1'b0;
      band_start <= 1'b0;
      column_valid <= 1'b0;
      ue_end <= 1'b0;
      ue_abort <= 1'b0;
    end else begin
      vector_valid <= do_vector;
      copy_start <= do_copy_start;
      refresh_start <= do_refresh_start;
      ue_start <= do_ue_start;
      band_start <= do_ue_start;
      column_valid <= do_column;
      ue_end <= do_ue_end;
      ue_abort <= do_ue_abort;
    end
  end

  // the command fields follow the queue head on every cycle, so they hold
  // the dispatched packet in the cycle of its pulse. the lanes and the
  // whitening take them in that cycle.
  always_ff @(posedge clk) begin
    dispatch_data <= queue_head.word[175:0];
    vector_subband <= head_prb[8:5];
    vector_shift <= forget_shift;
    column_prb <= head_prb;
    column_port <= head_port;
  end

  always_ff @(posedge clk) begin
    if (do_refresh_start) begin
      refresh_diag_load <= diag_load;
      running_stamp <= queue_head.word[15:0];
    end
  end

  // report tokens
  always_ff @(posedge clk) begin
    if (rst) begin
      token_valid <= 1'b0;
    end else if (do_token) begin
      token_valid <= 1'b1;
    end else if (token_ready) begin
      token_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (do_token) begin
      token_kind <= next_kind;
      token_expects_results <= next_kind != 2'd2;
      token_malformed <= next_malformed;
      token_aborted <= next_aborted;
      token_first <= ue_first_prb;
      token_count <= ue_prb_count;
      token_id <= ue_id;
      token_address <= head_address;
      token_data <= read_data;
    end
  end

  assign token_header = {2'b00, token_malformed, token_aborted, 3'b000, token_first, token_count, 23'd0, token_id};
  assign token_readback = {2'b10, 6'd0, token_address, 16'd0, token_data};
  assign vector_data = dispatch_data;
  assign column_data = dispatch_data;

  // REFRESH_CYCLES counts from the close's acceptance, whose stamp is kept
  // until the refresh ends
  assign refresh_elapsed = cycle_count - running_stamp;

  // drain for a BIST run
  assign drain_done = mode == HOLD && phase == READY && fifo_empty && !ue_open && !token_valid && quiet == 3'd0;

  // registers
  tps_registers #(
    .LANES  (LANES),
    .MACROS (MACROS)
  ) u_registers (
    .clk             (clk),
    .rst             (rst),
    .write_valid     (do_write),
    .address         (head_address),
    .write_data      (queue_head.word[31:0]),
    .read_data       (read_data),
    .overrun         (event_overrun),
    .egress_drop     (egress_drop),
    .prb_drop        (event_prb_drop),
    .orphan          (event_orphan),
    .reject          (event_reject),
    .refresh_done    (refresh_done),
    .refresh_elapsed (refresh_elapsed),
    .bist_done       (bist_done),
    .bist_result     (bist_result),
    .bist_cycles     (bist_cycles),
    .bist_cycles_2p  (bist_cycles_2p),
    .bist_cycles_1p  (bist_cycles_1p),
    .refresh_busy    (refresh_running),
    .factors_valid   (|bank_complete),
    .forget_shift    (forget_shift),
    .diag_load       (diag_load)
  );

  // checks
  always @(posedge clk) begin
    if (!rst && do_column) begin
      column_in_order: assert (column_expected)
        else $error("ingress: column PRB %0d port %0d dispatched out of order", head_prb, head_port);
    end
    if (!rst && do_ue_abort && queue_count != 2'd0 && head_kind == 2'd1) begin
      column_out_of_order: assert (!column_expected)
        else $error("ingress: UE aborted on column PRB %0d port %0d, which is in order", head_prb, head_port);
    end
  end

endmodule
