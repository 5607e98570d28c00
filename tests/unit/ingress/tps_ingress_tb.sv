`timescale 1ns/1ps

module tps_ingress_tb;

  localparam int LANES = 4;
  localparam int MACROS = 2 * LANES + 7;
  localparam int ENTRIES_PER_LANE = (36 + LANES - 1) / LANES;
  localparam int SWEEP_CYCLES = ENTRIES_PER_LANE * 9;
  localparam int REFRESH_TIME = 2000;
  localparam int OVERRUN_WINDOW = 600;
  localparam int EXECUTE_GAP = 4000;
  localparam int RUN_CYCLES = 300;

  logic              clk = 1'b0;
  logic              rst;
  int                cycle = 0;
  int                dut_cycle = 0;
  int                errors = 0;

  always #0.5 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst) begin
      dut_cycle <= 0;
    end else begin
      dut_cycle <= dut_cycle + 1;
    end
  end

  // checks start once a reset edge has cleared the random start state
  logic              armed = 1'b0;
  logic              rst_seen = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      rst_seen <= 1'b1;
    end
    armed <= rst_seen;
  end

  task automatic report_error(input string message);
    errors = errors + 1;
    if (errors < 40) begin
      $display("BENCH ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // dut
  logic              in_valid;
  logic [191:0]      in_data;
  logic              in_ready;
  logic              vector_valid;
  logic [3:0]        vector_subband;
  logic [175:0]      vector_data;
  logic [3:0]        vector_shift;
  logic              lane_wake;
  logic              lane_idle;
  logic              copy_start;
  logic              copy_active;
  logic [LANES-1:0]  copy_done;
  logic              refresh_start;
  logic [29:0]       refresh_diag_load;
  logic              refresh_wake;
  logic              refresh_running;
  logic              refresh_done;
  logic [1:0]        bank_complete;
  logic              ue_start;
  logic [15:0]       ue_id;
  logic [8:0]        ue_first_prb;
  logic [8:0]        ue_prb_count;
  logic              column_valid;
  logic [175:0]      column_data;
  logic [8:0]        column_prb;
  logic [1:0]        column_port;
  logic              ue_end;
  logic              ue_abort;
  logic              whiten_wake;
  logic              column_ready;
  logic              end_waiting;
  logic              token_valid;
  logic [1:0]        token_kind;
  logic              token_expects_results;
  logic [63:0]       token_header;
  logic [63:0]       token_readback;
  logic              token_ready;
  logic              egress_drop;
  logic              bist_start_packet;
  logic              bist_begin;
  logic              bist_request;
  logic              drain_done;
  logic              bist_done;
  logic [MACROS-1:0] bist_result;
  logic [15:0]       bist_cycles;
  logic [15:0]       bist_cycles_2p;
  logic [15:0]       bist_cycles_1p;
  logic              bist_active;
  logic [2:0]        bist_fail;

  tps_ingress #(
    .LANES  (LANES),
    .MACROS (MACROS)
  ) dut (
    .clk                   (clk),
    .rst                   (rst),
    .in_valid              (in_valid),
    .in_data               (in_data),
    .in_ready              (in_ready),
    .vector_valid          (vector_valid),
    .vector_subband        (vector_subband),
    .vector_data           (vector_data),
    .vector_shift          (vector_shift),
    .lane_wake             (lane_wake),
    .lane_idle             (lane_idle),
    .copy_start            (copy_start),
    .copy_active           (copy_active),
    .copy_done             (copy_done),
    .refresh_start         (refresh_start),
    .refresh_diag_load     (refresh_diag_load),
    .refresh_wake          (refresh_wake),
    .refresh_running       (refresh_running),
    .refresh_done          (refresh_done),
    .bank_complete         (bank_complete),
    .ue_start              (ue_start),
    .ue_id                 (ue_id),
    .ue_first_prb          (ue_first_prb),
    .ue_prb_count          (ue_prb_count),
    .column_valid          (column_valid),
    .column_data           (column_data),
    .column_prb            (column_prb),
    .column_port           (column_port),
    .ue_end                (ue_end),
    .ue_abort              (ue_abort),
    .whiten_wake           (whiten_wake),
    .column_ready          (column_ready),
    .end_waiting           (end_waiting),
    .token_valid           (token_valid),
    .token_kind            (token_kind),
    .token_expects_results (token_expects_results),
    .token_header          (token_header),
    .token_readback        (token_readback),
    .token_ready           (token_ready),
    .egress_drop           (egress_drop),
    .bist_start_packet     (bist_start_packet),
    .bist_begin            (bist_begin),
    .bist_request          (bist_request),
    .drain_done            (drain_done),
    .bist_done             (bist_done),
    .bist_result           (bist_result),
    .bist_cycles           (bist_cycles),
    .bist_cycles_2p        (bist_cycles_2p),
    .bist_cycles_1p        (bist_cycles_1p),
    .bist_active           (bist_active),
    .bist_write            (1'b0),
    .bist_read             (1'b0),
    .bist_address          (7'd0),
    .bist_data             (1'b0),
    .bist_fail             (bist_fail)
  );

  // datapath reset as the top applies it
  logic              datapath_reset;

  assign datapath_reset = rst || bist_active;

  // lane stand-in
  int                lane_busy = 0;
  logic              lane_sweeping = 1'b0;
  logic              lane_copying = 1'b0;
  int                copy_timer [LANES];
  int                last_vector = -1000;
  logic              vector_while_busy;

  assign lane_idle = lane_busy == 0 && !lane_sweeping && !lane_copying && !datapath_reset;

  always @(posedge clk) begin
    copy_done <= '0;
    if (datapath_reset) begin
      lane_busy <= 0;
      lane_copying <= 1'b0;
      lane_sweeping <= 1'b1;
      lane_busy <= SWEEP_CYCLES;
    end else begin
      if (lane_busy > 0) begin
        lane_busy <= lane_busy - 1;
      end
      if (lane_busy == 1) begin
        lane_sweeping <= 1'b0;
      end
      if (vector_valid) begin
        if (lane_sweeping || lane_copying) begin
          report_error("vector during a sweep or copy");
        end
        if (cycle - last_vector < ENTRIES_PER_LANE) begin
          report_error($sformatf("vector %0d cycles after the last", cycle - last_vector));
        end
        last_vector <= cycle;
        lane_busy <= ENTRIES_PER_LANE + 4;
      end
      if (copy_start) begin
        if (lane_busy != 0 || lane_sweeping || lane_copying) begin
          report_error("copy start while a lane is busy");
        end
        lane_copying <= 1'b1;
        for (int l = 0; l < LANES; l++) begin
          copy_timer[l] = SWEEP_CYCLES + 5 + $urandom_range(0, 3);
        end
      end else if (lane_copying) begin
        for (int l = 0; l < LANES; l++) begin
          if (copy_timer[l] == 1) begin
            copy_done[l] <= 1'b1;
          end
          if (copy_timer[l] > 0) begin
            copy_timer[l] = copy_timer[l] - 1;
          end
        end
        if (copy_timer[0] == 0 && copy_timer[1] == 0 && copy_timer[2] == 0 && copy_timer[3] == 0) begin
          lane_copying <= 1'b0;
        end
      end
    end
  end

  // factorizer stand-in
  int                factor_timer = 0;
  logic              factor_busy;
  int                refresh_completed = 0;
  int                last_refresh_cycles = 0;
  int                refresh_accept [$];
  int                running_accept;

  assign factor_busy = factor_timer != 0;

  always @(posedge clk) begin
    refresh_done <= 1'b0;
    if (datapath_reset) begin
      factor_timer <= 0;
    end else begin
      if (refresh_start) begin
        if (factor_busy) begin
          report_error("refresh start while the factorizer is busy");
        end
        if (lane_copying) begin
          report_error("refresh start before every lane finished its copy");
        end
        factor_timer <= REFRESH_TIME;
      end else if (factor_timer == 1) begin
        factor_timer <= 0;
        refresh_done <= 1'b1;
      end else if (factor_timer > 0) begin
        factor_timer <= factor_timer - 1;
      end
    end
    if (rst) begin
      refresh_completed <= 0;
    end else if (refresh_done) begin
      refresh_completed <= refresh_completed + 1;
      last_refresh_cycles <= (dut_cycle - running_accept) & 16'hFFFF;
    end
    if (!rst && factor_busy && !refresh_running) begin
      report_error("REFRESH_BUSY low while the factorizer runs");
    end
  end

  // whitening stand-in
  // a command keeps the next one 9 cycles away after a column or an abort,
  // 3 after a UE start and 1 after a UE end
  int                whiten_timer = 0;
  int                last_whiten = -1000;
  int                whiten_spacing = 1;
  int                end_timer = 0;
  logic              column_ready_q;
  logic              column_hold = 1'b0;
  logic              whiten_idle;

  assign whiten_idle = whiten_timer == 0 && end_timer == 0;
  assign end_waiting = end_timer != 0;

  always @(posedge clk) begin
    column_ready <= !column_hold && $urandom_range(0, 3) != 0;
    column_ready_q <= column_ready;
    if (whiten_timer > 0) begin
      whiten_timer <= whiten_timer - 1;
    end
    if (end_timer > 0) begin
      end_timer <= end_timer - 1;
    end
    if (ue_start || column_valid || ue_end || ue_abort) begin
      if (cycle - last_whiten < whiten_spacing) begin
        report_error($sformatf("whitening command %0d cycles after the last", cycle - last_whiten));
      end
      last_whiten <= cycle;
      whiten_timer <= 20;
      if (ue_start) begin
        whiten_spacing <= 3;
      end else if (column_valid || ue_abort) begin
        whiten_spacing <= 9;
      end else begin
        whiten_spacing <= 1;
      end
    end

    // the end job waits in the whitening for a random time, and no second
    // UE end may come while it does
    if (ue_end) begin
      if (end_timer != 0) begin
        report_error("UE end while the last end still waits");
      end
      end_timer <= $urandom_range(1, 60);
    end
    if (column_valid && !column_ready_q) begin
      report_error("column taken without column_ready");
    end
    if (armed && (ue_start || column_valid || ue_end || ue_abort) && datapath_reset) begin
      report_error("whitening command in reset");
    end
  end

  // report stand-in
  int                report_timer = 0;
  logic              token_hold = 1'b0;
  logic              report_idle;

  assign report_idle = report_timer == 0 && !token_valid;

  always @(posedge clk) begin
    token_ready <= !token_hold && $urandom_range(0, 4) != 0;
    if (report_timer > 0) begin
      report_timer <= report_timer - 1;
    end
    if (token_valid && token_ready) begin
      report_timer <= 5;
    end
  end

  // BIST stand-in
  logic              pin_pulse = 1'b0;
  logic              start_any;
  logic              drained;
  int                start_delay = 0;
  int                run_timer = 0;
  int                runs = 0;

  assign drained = drain_done && lane_idle && whiten_idle && report_idle && !refresh_running;

  always @(posedge clk) begin
    if (rst) begin
      bist_begin <= 1'b0;
      bist_request <= 1'b0;
      bist_active <= 1'b0;
      start_delay <= 0;
    end else begin
      bist_begin <= bist_start_packet || pin_pulse;
      if (bist_begin && !bist_request && start_delay == 0) begin
        start_delay <= 2;
      end
      if (start_delay == 1) begin
        bist_request <= 1'b1;
      end
      if (start_delay > 0) begin
        start_delay <= start_delay - 1;
      end
      if (bist_request && !bist_active && drained) begin
        bist_active <= 1'b1;
        run_timer <= RUN_CYCLES;
      end
      if (bist_active) begin
        run_timer <= run_timer - 1;
        if (run_timer == 1) begin
          bist_active <= 1'b0;
          bist_request <= 1'b0;
          runs <= runs + 1;
        end
      end
    end
  end

  // reference model
  typedef struct packed {
    logic [3:0]   subband;
    logic [3:0]   shift;
    logic [175:0] data;
  } vector_item_t;

  typedef struct packed {
    logic [1:0]   kind;
    logic [15:0]  id;
    logic [8:0]   first;
    logic [8:0]   count;
    logic [8:0]   prb;
    logic [1:0]   port;
    logic [175:0] data;
  } whiten_item_t;

  typedef struct packed {
    logic [1:0]   kind;
    logic [63:0]  header;
    logic [63:0]  readback;
    logic [1:0]   late;
  } token_item_t;

  typedef struct packed {
    logic [29:0]  diag;
    logic [15:0]  stamp;
  } refresh_item_t;

  localparam logic [1:0] WHITEN_START = 2'd0;
  localparam logic [1:0] WHITEN_COLUMN = 2'd1;
  localparam logic [1:0] WHITEN_END = 2'd2;
  localparam logic [1:0] WHITEN_ABORT = 2'd3;

  vector_item_t      expected_vectors [$];
  whiten_item_t      expected_whiten [$];
  token_item_t       expected_tokens [$];
  refresh_item_t     expected_refresh [$];

  logic [3:0]        ref_shift;
  logic [29:0]       ref_diag;
  logic [4:0]        ref_sticky;
  int                ref_overrun;
  int                ref_egress_drop;
  int                ref_prb_drop;
  int                ref_orphan;
  int                ref_reject;
  logic              ref_open;
  logic              ref_good;
  logic              ref_complete;
  logic [15:0]       ref_id;
  logic [8:0]        ref_first;
  logic [8:0]        ref_count;
  logic [8:0]        ref_last;
  logic [8:0]        ref_low;
  logic [8:0]        ref_high;
  logic [8:0]        ref_prb;
  logic [1:0]        ref_port;
  int                ref_last_close;
  int                marker_vectors;
  int                marker_whiten;
  int                marker_tokens;
  int                marker_refresh;
  int                delivered_vectors;
  int                delivered_whiten;
  int                delivered_tokens;
  int                delivered_refresh;

  task automatic reference_reset();
    expected_vectors.delete();
    expected_whiten.delete();
    expected_tokens.delete();
    expected_refresh.delete();
    ref_shift = 4'd4;
    ref_diag = 30'd512;
    ref_sticky = 5'd0;
    ref_overrun = 0;
    ref_egress_drop = 0;
    ref_prb_drop = 0;
    ref_orphan = 0;
    ref_reject = 0;
    ref_open = 1'b0;
    ref_good = 1'b0;
    ref_complete = 1'b0;
    ref_last_close = -100000;
    delivered_vectors = 0;
    delivered_whiten = 0;
    delivered_tokens = 0;
    delivered_refresh = 0;
    marker_vectors = 0;
    marker_whiten = 0;
    marker_tokens = 0;
    marker_refresh = 0;
  endtask

  function automatic logic [15:0] saturate(input int value);
    return value > 16'hFFFF ? 16'hFFFF : 16'(value);
  endfunction

  function automatic logic [8:0] band_end(input logic [8:0] low, input logic [8:0] last);
    logic [8:0] top;
    top = {low[8:5], 5'h1F};
    return top < last ? top : last;
  endfunction

  function automatic logic [63:0] header_word(input logic malformed, input logic aborted);
    return {2'b00, malformed, aborted, 3'b000, ref_first, ref_count, 23'd0, ref_id};
  endfunction

  task automatic push_token(input logic [1:0] kind, input logic [63:0] header, input logic [63:0] readback,
                            input logic [1:0] late);
    token_item_t item;
    item.kind = kind;
    item.header = header;
    item.readback = readback;
    item.late = late;
    expected_tokens.push_back(item);
  endtask

  task automatic push_whiten(input logic [1:0] kind, input logic [8:0] prb, input logic [1:0] port,
                             input logic [175:0] data);
    whiten_item_t item;
    item.kind = kind;
    item.id = ref_id;
    item.first = ref_first;
    item.count = ref_count;
    item.prb = prb;
    item.port = port;
    item.data = data;
    expected_whiten.push_back(item);
  endtask

  function automatic logic [31:0] reference_read(input logic [7:0] address, output logic [1:0] late);
    late = 2'd0;
    case (address)
      8'h00: return 32'h5450_5301;
      8'h01: return LANES;
      8'h02: return {28'd0, ref_shift};
      8'h03: return {2'd0, ref_diag};
      8'h04: begin
        late = 2'd1;
        return {27'd0, ref_sticky};
      end
      8'h05: return {16'd0, saturate(ref_overrun)};
      8'h06: return {16'd0, saturate(ref_egress_drop)};
      8'h07: return {16'd0, saturate(ref_prb_drop)};
      8'h08: return {16'd0, saturate(ref_orphan)};
      8'h09: return {16'd0, saturate(ref_reject)};
      8'h0A: return 32'(bist_result);
      8'h0B: return {16'd0, bist_cycles};
      8'h0C: return {16'd0, bist_cycles_2p};
      8'h0D: return {16'd0, bist_cycles_1p};
      8'h0E: begin
        late = 2'd2;
        return 32'd0;
      end
      8'h0F: begin
        late = 2'd3;
        return 32'd0;
      end
      default: return 32'd0;
    endcase
  endfunction

  task automatic reference_abort();
    if (ref_open) begin
      push_token(2'd1, header_word(!ref_good, 1'b1), 64'd0, 2'd0);
      if (ref_good) begin
        push_whiten(WHITEN_ABORT, 9'd0, 2'd0, 176'd0);
      end
      ref_open = 1'b0;
    end
    marker_vectors = expected_vectors.size() + delivered_vectors;
    marker_whiten = expected_whiten.size() + delivered_whiten;
    marker_tokens = expected_tokens.size() + delivered_tokens;
    marker_refresh = expected_refresh.size() + delivered_refresh;
  endtask

  task automatic reference_word(input logic [191:0] word, input int stamp);
    logic [1:0]  kind;
    logic [8:0]  prb;
    logic [1:0]  port;
    logic [7:0]  address;
    logic [2:0]  opcode;
    logic [31:0] value;
    logic [1:0]  late;
    logic [8:0]  first;
    logic [8:0]  count;
    vector_item_t vector;
    refresh_item_t refresh;

    kind = word[191:190];
    prb = word[184:176];
    port = word[186:185];
    address = word[183:176];
    opcode = word[189:187];
    case (kind)
      2'd0: begin
        if (prb > 9'd272) begin
          ref_prb_drop++;
          ref_sticky[2] = 1'b1;
        end else begin
          vector.subband = prb[8:5];
          vector.shift = ref_shift;
          vector.data = word[175:0];
          expected_vectors.push_back(vector);
        end
      end
      2'd1: begin
        if (prb > 9'd272) begin
          ref_prb_drop++;
          ref_sticky[2] = 1'b1;
        end else if (!ref_open) begin
          ref_orphan++;
          ref_sticky[3] = 1'b1;
        end else if (!ref_good) begin
        end else if (!ref_complete && prb == ref_prb && port == ref_port) begin
          push_whiten(WHITEN_COLUMN, prb, port, word[175:0]);
          if (ref_prb != ref_high) begin
            ref_prb = ref_prb + 9'd1;
          end else if (ref_port != 2'd3) begin
            ref_port = ref_port + 2'd1;
            ref_prb = ref_low;
          end else if (ref_high != ref_last) begin
            ref_low = ref_high + 9'd1;
            ref_high = band_end(ref_low, ref_last);
            ref_prb = ref_low;
            ref_port = 2'd0;
          end else begin
            ref_complete = 1'b1;
          end
        end else begin
          push_whiten(WHITEN_ABORT, 9'd0, 2'd0, 176'd0);
          ref_good = 1'b0;
        end
      end
      2'd2: begin
        if (word[189]) begin
          value = reference_read(address, late);
          push_token(2'd2, 64'd0, {2'b10, 6'd0, address, 16'd0, value}, late);
        end else begin
          if (address == 8'h02) begin
            ref_shift = word[3:0];
          end
          if (address == 8'h03) begin
            ref_diag = word[29:0];
          end
          if (address == 8'h04) begin
            ref_sticky = ref_sticky & ~word[4:0];
          end
        end
      end
      default: begin
        case (opcode)
          3'd0: begin
            if (stamp - ref_last_close < OVERRUN_WINDOW) begin
              ref_overrun++;
              ref_sticky[0] = 1'b1;
            end else begin
              if (stamp - ref_last_close < EXECUTE_GAP) begin
                report_error("ambiguous close in the stimulus");
              end
              ref_last_close = stamp;
              refresh.diag = ref_diag;
              refresh.stamp = 16'(stamp);
              expected_refresh.push_back(refresh);
            end
          end
          3'd1: begin
            if (ref_open) begin
              push_token(2'd1, header_word(1'b1, 1'b0), 64'd0, 2'd0);
              if (ref_good) begin
                push_whiten(WHITEN_ABORT, 9'd0, 2'd0, 176'd0);
              end
              ref_open = 1'b0;
            end
            first = word[24:16];
            count = word[33:25];
            if (count < 9'd4 || count > 9'd272 || 10'(first) + 10'(count) > 10'd273) begin
              ref_reject++;
              ref_sticky[4] = 1'b1;
            end else begin
              ref_open = 1'b1;
              ref_good = 1'b1;
              ref_complete = 1'b0;
              ref_id = word[15:0];
              ref_first = first;
              ref_count = count;
              ref_last = first + count - 9'd1;
              ref_low = first;
              ref_high = band_end(first, ref_last);
              ref_prb = first;
              ref_port = 2'd0;
              push_whiten(WHITEN_START, 9'd0, 2'd0, 176'd0);
            end
          end
          3'd2: begin
            if (!ref_open) begin
              ref_orphan++;
              ref_sticky[3] = 1'b1;
            end else begin
              if (ref_good && ref_complete) begin
                push_whiten(WHITEN_END, 9'd0, 2'd0, 176'd0);
                push_token(2'd0, header_word(1'b0, 1'b0), 64'd0, 2'd0);
              end else begin
                if (ref_good) begin
                  push_whiten(WHITEN_ABORT, 9'd0, 2'd0, 176'd0);
                end
                push_token(2'd1, header_word(1'b1, 1'b0), 64'd0, 2'd0);
              end
              ref_open = 1'b0;
            end
          end
          3'd3: begin
            reference_abort();
          end
          default: begin
          end
        endcase
      end
    endcase
  endtask

  // port monitor
  int                start_accept = -1;
  int                accepted = 0;
  logic              pin_pending = 1'b0;

  always @(posedge clk) begin
    if (!rst) begin
      if (bist_begin && !bist_request && pin_pending) begin
        reference_abort();
        pin_pending = 1'b0;
      end
      if (in_valid && in_ready) begin
        accepted++;
        if (in_data[191:190] == 2'd3 && in_data[189:187] == 3'd0) begin
          refresh_accept.push_back(dut_cycle);
        end
        if (in_data[191:190] == 2'd3 && in_data[189:187] == 3'd3) begin
          start_accept = cycle;
        end
        reference_word(in_data, dut_cycle);
      end
    end
  end

  logic              rst_q;
  logic              sweeping_q;
  logic              bist_request_q;

  always @(posedge clk) begin
    rst_q <= rst;
    sweeping_q <= lane_sweeping;
    bist_request_q <= bist_request;
  end

  // in_ready falls two cycles after a start word and stays low through the run
  always @(negedge clk) begin
    if (start_accept >= 0 && cycle == start_accept + 2) begin
      if (in_ready) begin
        report_error("in_ready high two cycles after a start word");
      end
    end
    if (armed && in_ready && (bist_request_q || rst_q || sweeping_q)) begin
      report_error("in_ready high in reset, sweep or BIST");
    end
  end

  // output monitors
  int                total_vectors = 0;
  int                total_whiten = 0;
  int                total_tokens = 0;
  int                total_refresh = 0;

  always @(posedge clk) begin
    if (!rst) begin
      if (vector_valid) begin
        if (expected_vectors.size() == 0) begin
          report_error("unexpected vector");
        end else begin
          if ({vector_subband, vector_shift, vector_data} !== expected_vectors[0]) begin
            report_error($sformatf("vector subband %0d shift %0d, expected %0d %0d", vector_subband, vector_shift,
                                   expected_vectors[0].subband, expected_vectors[0].shift));
          end
          void'(expected_vectors.pop_front());
          delivered_vectors++;
          total_vectors++;
        end
      end
      if (ue_start || column_valid || ue_end || ue_abort) begin
        // a UE start that closes a good UE carries that UE's abort
        if (32'(ue_start) + 32'(column_valid) + 32'(ue_end) + 32'(ue_abort) != 1
            && !(ue_start && ue_abort && !column_valid && !ue_end)) begin
          report_error("two whitening commands at once");
        end
        if (ue_start && ue_abort) begin
          if (expected_whiten.size() < 2 || expected_whiten[0].kind != WHITEN_ABORT
              || expected_whiten[1].kind != WHITEN_START) begin
            report_error("UE start with an abort where none was expected");
          end else begin
            void'(expected_whiten.pop_front());
            delivered_whiten++;
            total_whiten++;
          end
        end
        if (expected_whiten.size() == 0) begin
          report_error("unexpected whitening command");
        end else begin
          check_whiten(expected_whiten[0]);
          void'(expected_whiten.pop_front());
          delivered_whiten++;
          total_whiten++;
        end
      end
      if (token_valid && token_ready) begin
        if (expected_tokens.size() == 0) begin
          report_error("unexpected token");
        end else begin
          check_token(expected_tokens[0]);
          void'(expected_tokens.pop_front());
          delivered_tokens++;
          total_tokens++;
        end
      end
      if (refresh_start) begin
        if (expected_refresh.size() == 0) begin
          report_error("unexpected refresh start");
        end else begin
          if (refresh_diag_load !== expected_refresh[0].diag || dut.running_stamp !== expected_refresh[0].stamp) begin
            report_error($sformatf("refresh load %0d stamp %0d, expected %0d %0d", refresh_diag_load,
                                   dut.running_stamp, expected_refresh[0].diag, expected_refresh[0].stamp));
          end
          running_accept = expected_refresh[0].stamp;
          void'(expected_refresh.pop_front());
          delivered_refresh++;
          total_refresh++;
        end
      end
    end
  end

  task automatic check_whiten(input whiten_item_t item);
    case (item.kind)
      WHITEN_START: begin
        if (!ue_start || ue_id !== item.id || ue_first_prb !== item.first || ue_prb_count !== item.count) begin
          report_error($sformatf("expected UE start %0d first %0d count %0d", item.id, item.first, item.count));
        end
      end
      WHITEN_COLUMN: begin
        if (!column_valid || column_prb !== item.prb || column_port !== item.port || column_data !== item.data) begin
          report_error($sformatf("expected column prb %0d port %0d, got valid %0b prb %0d port %0d", item.prb,
                                 item.port, column_valid, column_prb, column_port));
        end
      end
      WHITEN_END: begin
        if (!ue_end) begin
          report_error("expected UE end");
        end
      end
      default: begin
        if (!ue_abort) begin
          report_error("expected UE abort");
        end
      end
    endcase
  endtask

  task automatic check_token(input token_item_t item);
    logic [63:0] expected;
    expected = item.readback;
    case (item.late)
      2'd1: begin
        expected[8:5] = {|bank_complete, refresh_running, |bist_result, bist_done};
        expected[7] = token_readback[7];
      end
      2'd2: begin
        expected[15:0] = 16'(last_refresh_cycles);
      end
      2'd3: begin
        expected[15:0] = saturate(refresh_completed);
      end
      default: begin
      end
    endcase
    if (token_kind !== item.kind) begin
      report_error($sformatf("token kind %0d, expected %0d", token_kind, item.kind));
    end else if (token_expects_results !== (item.kind != 2'd2)) begin
      report_error("token expects_results wrong");
    end else if (item.kind == 2'd2 && token_readback !== expected) begin
      report_error($sformatf("readback %h, expected %h", token_readback, expected));
    end else if (item.kind != 2'd2 && token_header !== item.header) begin
      report_error($sformatf("header %h, expected %h", token_header, item.header));
    end
  endtask

  // fifo never overwrites an unread word
  always @(negedge clk) begin
    if (!rst) begin
      if (32'(dut.fifo_count) + 32'(dut.fifo_rd_en) + 32'(dut.input_valid) > 128) begin
        report_error($sformatf("fifo overflow: %0d unread, %0d in the input register", dut.fifo_count,
                               dut.input_valid));
      end
    end
  end

  // bist run boundaries
  logic              active_q = 1'b0;

  always @(posedge clk) begin
    active_q <= bist_active;
    if (bist_active && !active_q) begin
      if (delivered_vectors != marker_vectors || delivered_whiten != marker_whiten ||
          delivered_tokens != marker_tokens || delivered_refresh != marker_refresh) begin
        report_error($sformatf("run started with %0d/%0d vectors, %0d/%0d whitening, %0d/%0d tokens delivered",
                               delivered_vectors, marker_vectors, delivered_whiten, marker_whiten,
                               delivered_tokens, marker_tokens));
      end
    end
    if (armed && bist_active && (vector_valid || column_valid || ue_start || ue_end || ue_abort || copy_start ||
        refresh_start || (token_valid && token_ready))) begin
      report_error("dispatch during a BIST run");
    end
  end

  // stimulus
  int                gap_max = 0;

  function automatic logic [191:0] word_neighbor(input logic [8:0] prb);
    logic [191:0] word;
    word = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    word[191:190] = 2'd0;
    word[184:176] = prb;
    return word;
  endfunction

  function automatic logic [191:0] word_column(input logic [8:0] prb, input logic [1:0] port);
    logic [191:0] word;
    word = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    word[191:190] = 2'd1;
    word[186:185] = port;
    word[184:176] = prb;
    return word;
  endfunction

  function automatic logic [191:0] word_write(input logic [7:0] address, input logic [31:0] value);
    logic [191:0] word;
    word = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    word[191:189] = 3'b100;
    word[183:176] = address;
    word[31:0] = value;
    return word;
  endfunction

  function automatic logic [191:0] word_read(input logic [7:0] address);
    logic [191:0] word;
    word = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    word[191:189] = 3'b101;
    word[183:176] = address;
    return word;
  endfunction

  function automatic logic [191:0] word_control(input logic [2:0] opcode);
    logic [191:0] word;
    word = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    word[191:190] = 2'd3;
    word[189:187] = opcode;
    return word;
  endfunction

  function automatic logic [191:0] word_ue_start(input logic [15:0] id, input logic [8:0] first,
                                                 input logic [8:0] count);
    logic [191:0] word;
    word = word_control(3'd1);
    word[15:0] = id;
    word[24:16] = first;
    word[33:25] = count;
    return word;
  endfunction

  task automatic send(input logic [191:0] word);
    int gap;
    gap = gap_max == 0 ? 0 : $urandom_range(0, gap_max);
    repeat (gap) @(negedge clk);
    in_valid = 1'b1;
    in_data = word;
    @(posedge clk);
    while (!in_ready) begin
      @(posedge clk);
    end
    @(negedge clk);
    in_valid = 1'b0;
    in_data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_quiet(input int limit);
    int waited;
    waited = 0;
    while ((expected_vectors.size() != 0 || expected_whiten.size() != 0 || expected_tokens.size() != 0 ||
           expected_refresh.size() != 0) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit) begin
      report_error($sformatf("outputs still expected: %0d vectors, %0d whitening, %0d tokens, %0d refresh",
                             expected_vectors.size(), expected_whiten.size(), expected_tokens.size(),
                             expected_refresh.size()));
    end
  endtask

  task automatic read_all_registers();
    for (int address = 0; address < 18; address++) begin
      send(word_read(8'(address)));
    end
    send(word_read(8'h40));
    send(word_read(8'hFF));
  endtask

  // every column of a UE in order
  task automatic send_ue(input logic [15:0] id, input logic [8:0] first, input logic [8:0] count,
                         input int stop_after, input int corrupt_at);
    logic [8:0] last;
    logic [8:0] low;
    logic [8:0] high;
    int         sent;
    send(word_ue_start(id, first, count));
    last = first + count - 9'd1;
    low = first;
    sent = 0;
    while (low <= last && sent != stop_after) begin
      high = band_end(low, last);
      for (int port = 0; port < 4; port++) begin
        for (int prb = low; prb <= high; prb++) begin
          if (sent != stop_after) begin
            if (sent == corrupt_at) begin
              send(word_column(9'(prb), 2'(port + 1)));
            end else begin
              send(word_column(9'(prb), 2'(port)));
            end
            sent++;
          end
        end
      end
      low = high + 9'd1;
    end
    send(word_control(3'd2));
  endtask

  task automatic apply_reset(input int cycles);
    @(negedge clk);
    rst = 1'b1;
    in_valid = 1'b1;
    in_data = word_read(8'h00);
    repeat (cycles) @(negedge clk);
    rst = 1'b0;
    reference_reset();
    start_accept = -1;
    in_valid = 1'b0;
    // an access in the first cycle after reset waits for in_ready
    send(word_read(8'h01));
  endtask

  // sustained vector interval
  int                interval_first = -1;
  int                interval_last = -1;
  int                interval_count = 0;
  logic              interval_on = 1'b0;

  always @(posedge clk) begin
    if (interval_on && vector_valid) begin
      if (interval_first < 0) begin
        interval_first <= cycle;
      end
      interval_last <= cycle;
      interval_count <= interval_count + 1;
    end
  end

  int                seed;
  int                rounds;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    rst = 1'b1;
    in_valid = 1'b0;
    in_data = '0;
    bank_complete = 2'b00;
    egress_drop = 1'b0;
    bist_done = 1'b0;
    bist_result = '0;
    bist_cycles = 16'd0;
    bist_cycles_2p = 16'd0;
    bist_cycles_1p = 16'd0;
    reference_reset();

    // reset and the sweep, with an access waiting from the first cycle
    apply_reset(8);
    read_all_registers();
    wait_quiet(2000);

    // configuration writes, read-only writes and clears
    send(word_write(8'h00, 32'h0));
    send(word_write(8'h05, 32'h1234));
    send(word_write(8'h02, 32'hFFFF_FFF7));
    send(word_write(8'h03, 32'hFFFF_FFFF));
    send(word_write(8'h04, 32'hFFFF_FFFF));
    send(word_write(8'h20, 32'h1));
    read_all_registers();
    send(word_write(8'h03, 32'd77777));
    wait_quiet(2000);

    // vectors at the full rate, with drops and a shift change among them
    interval_on = 1'b1;
    for (int index = 0; index < 80; index++) begin
      send(word_neighbor(9'($urandom_range(0, 272))));
      if (index == 40) begin
        send(word_write(8'h02, 32'd11));
      end
    end
    wait_quiet(2000);
    interval_on = 1'b0;
    $display("vector interval %0d cycles over %0d vectors",
             (interval_last - interval_first) / (interval_count - 1), interval_count);
    if (interval_last - interval_first != (interval_count - 1) * ENTRIES_PER_LANE) begin
      report_error("sustained vector interval is not E");
    end
    for (int index = 0; index < 20; index++) begin
      send(word_neighbor(9'($urandom_range(273, 511))));
    end
    send(word_read(8'h07));
    send(word_read(8'h04));
    wait_quiet(2000);

    // UEs: full band, partial band, minimum size across a subband edge
    send_ue(16'h0101, 9'd0, 9'd272, -1, -1);
    send(word_read(8'h08));
    send_ue(16'h0202, 9'd100, 9'd48, -1, -1);
    send_ue(16'h0303, 9'd30, 9'd4, -1, -1);
    send_ue(16'h0304, 9'd269, 9'd4, -1, -1);
    wait_quiet(20000);

    // malformed order, early end, orphans, rejects, start while open
    send_ue(16'h0401, 9'd60, 9'd40, -1, 17);
    send_ue(16'h0402, 9'd60, 9'd40, 25, -1);
    send(word_column(9'd5, 2'd0));
    send(word_control(3'd2));
    send(word_ue_start(16'h0403, 9'd10, 9'd3));
    send(word_ue_start(16'h0404, 9'd0, 9'd273));
    send(word_ue_start(16'h0405, 9'd270, 9'd4));
    send(word_ue_start(16'h0406, 9'd200, 9'd8));
    send(word_column(9'd200, 2'd0));
    send(word_column(9'd300, 2'd0));
    send(word_column(9'd201, 2'd0));
    send(word_ue_start(16'h0407, 9'd10, 9'd5));
    send(word_column(9'd10, 2'd0));
    send(word_ue_start(16'h0408, 9'd10, 9'd2));
    send(word_column(9'd10, 2'd0));
    send(word_control(3'd5));
    send(word_control(3'd7));
    send_ue(16'h0409, 9'd0, 9'd4, -1, -1);
    send(word_control(3'd2));
    read_all_registers();
    send(word_write(8'h04, 32'h0000_0014));
    send(word_read(8'h04));
    wait_quiet(20000);

    // closes: executed, overrun right behind, a diagonal load written behind the close
    for (int index = 0; index < 20; index++) begin
      send(word_neighbor(9'($urandom_range(0, 272))));
    end
    send(word_control(3'd0));
    send(word_write(8'h03, 32'd4242));
    send(word_neighbor(9'd3));
    send(word_control(3'd0));
    send(word_read(8'h04));
    send(word_read(8'h05));
    wait_quiet(5000);
    idle(EXECUTE_GAP);
    send(word_read(8'h0E));
    send(word_read(8'h0F));
    send(word_control(3'd0));
    send_ue(16'h0501, 9'd40, 9'd10, -1, -1);
    wait_quiet(5000);
    idle(EXECUTE_GAP);
    send(word_read(8'h0E));
    send(word_read(8'h0F));
    send(word_read(8'h04));
    wait_quiet(5000);

    // egress drops counted from the report side
    repeat (3) begin
      @(negedge clk);
      egress_drop = 1'b1;
      ref_egress_drop++;
      ref_sticky[1] = 1'b1;
      @(negedge clk);
      egress_drop = 1'b0;
    end
    send(word_read(8'h06));
    send(word_read(8'h04));
    wait_quiet(2000);

    // fifo full: columns stalled at the whitening
    column_hold = 1'b1;
    fork
      send_ue(16'h0601, 9'd0, 9'd64, -1, -1);
      begin
        idle(3000);
        if (in_ready) begin
          report_error("in_ready high with the fifo full");
        end
        column_hold = 1'b0;
      end
    join
    wait_quiet(20000);

    // tokens held back by the report unit
    token_hold = 1'b1;
    fork
      begin
        for (int index = 0; index < 30; index++) begin
          send(word_read(8'(index % 16)));
        end
      end
      begin
        idle(400);
        token_hold = 1'b0;
      end
    join
    wait_quiet(2000);

    // BIST by packet during an open UE, a UE start back to back behind it
    bist_done = 1'b1;
    bist_result = MACROS'(5);
    bist_cycles = 16'd2700;
    bist_cycles_2p = 16'd1280;
    bist_cycles_1p = 16'd2560;
    send(word_ue_start(16'h0701, 9'd0, 9'd32));
    for (int prb = 0; prb < 10; prb++) begin
      send(word_column(9'(prb), 2'd0));
    end
    send(word_control(3'd3));
    send(word_ue_start(16'h0702, 9'd100, 9'd4));
    send_ue(16'h0703, 9'd0, 9'd4, -1, -1);
    read_all_registers();
    wait_quiet(20000);
    if (runs != 1) begin
      report_error($sformatf("%0d BIST runs, expected 1", runs));
    end

    // BIST by pin in mid-traffic, a close running
    send(word_control(3'd0));
    fork
      begin
        for (int index = 0; index < 30; index++) begin
          send(word_neighbor(9'($urandom_range(0, 272))));
        end
        send(word_read(8'h0F));
      end
      begin
        idle(100);
        @(negedge clk);
        pin_pulse = 1'b1;
        pin_pending = 1'b1;
        @(negedge clk);
        pin_pulse = 1'b0;
      end
    join
    wait_quiet(20000);
    for (int waited = 0; waited < 5000 && runs != 2; waited++) begin
      @(negedge clk);
    end
    if (runs != 2) begin
      report_error($sformatf("%0d BIST runs, expected 2", runs));
    end
    idle(EXECUTE_GAP);

    // BIST by pin as a lone word enters the fifo
    for (int offset = 0; offset < 6; offset++) begin
      fork
        send(word_read(8'h02));
        begin
          idle(offset);
          pin_pulse = 1'b1;
          pin_pending = 1'b1;
          @(negedge clk);
          pin_pulse = 1'b0;
        end
      join
      for (int waited = 0; waited < 5000 && runs != 3 + offset; waited++) begin
        @(negedge clk);
      end
      wait_quiet(2000);
    end
    if (runs != 8) begin
      report_error($sformatf("%0d BIST runs, expected 8", runs));
    end

    // random traffic with gaps and a ready that drops
    gap_max = 3;
    rounds = 0;
    repeat (300) begin
      case ($urandom_range(0, 9))
        0, 1, 2: send(word_neighbor(9'($urandom_range(0, 300))));
        3: send(word_read(8'($urandom_range(0, 20))));
        4: send(word_write(8'h02, $urandom));
        5: send(word_column(9'($urandom_range(0, 280)), 2'($urandom)));
        6: send(word_control(3'd2));
        7: send(word_ue_start(16'($urandom), 9'($urandom_range(0, 272)), 9'($urandom_range(0, 12))));
        default: send_ue(16'($urandom), 9'($urandom_range(0, 200)), 9'($urandom_range(4, 12)), -1, -1);
      endcase
    end
    gap_max = 0;
    wait_quiet(20000);

    // reset in mid-traffic, then an access in the first cycle after it
    fork
      begin
        for (int index = 0; index < 40; index++) begin
          send(word_neighbor(9'($urandom_range(0, 272))));
        end
      end
      begin
        idle(60);
      end
    join_any
    disable fork;
    apply_reset(8);
    send(word_read(8'h02));
    send_ue(16'h0801, 9'd250, 9'd23, -1, -1);
    wait_quiet(20000);

    $display("run clean: %0d words accepted, %0d vectors, %0d whitening commands, %0d tokens, %0d refreshes, %0d runs",
             accepted, total_vectors, total_whiten, total_tokens, total_refresh, runs);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
