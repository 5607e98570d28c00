`timescale 1ns/1ps

module tps_tb;

  localparam int LANES = 4;
  localparam int MACROS = 2 * LANES + 7;
  localparam int MACROS_TWO_PORT = 3 + 2 * LANES;
  localparam int RESET_CYCLES = 8;
  localparam int STALL_LIMIT = 30000;
  localparam int DRAIN_LIMIT = 40000;
  localparam int QUIET_CYCLES = 3000;
  localparam int READ_LIMIT = 5000;
  localparam int BURST_SKIP = 128;
  localparam int BURST_MINIMUM = 64;
  localparam int BIST_CYCLES_SLACK = 16;
  localparam int BIST_LIMIT = 20000;
  localparam int REFRESH_LIMIT = 2400;
  localparam int REPORT_LIMIT = 2000;
  localparam int HELD_CLOSE_GAP = 9000;
  localparam int HELD_START_GAP = 8000;
  localparam int BIST_ORDER_GAP = 4000;
  localparam int BIST_ORDER_RUNS = 6;
  localparam int BIST_EDGE_FIRST = -8;
  localparam int BIST_EDGE_LAST = 16;
  localparam int BIST_EDGE_PULSE = 4;
  localparam int BIST_EDGE_SETTLE = 64;
  localparam int BIST_EDGE_MEASURE = 1 << 20;
  // the first packet's run, a packet's run each trial, and a pin run from
  // each offset after the first two past the rise of bist_done
  localparam int BIST_EDGE_RUNS = 1 + (BIST_EDGE_LAST - BIST_EDGE_FIRST + 1) + (BIST_EDGE_LAST - 1);
  localparam int BIST_RUN_MINIMUM = 2569;
  localparam logic [31:0] MARCH_CYCLES_2P = 32'd1280;
  localparam logic [31:0] MARCH_CYCLES_1P = 32'd2560;
  localparam int MESSAGE_LIMIT = 12;
  localparam logic [31:0] ID_VALUE = 32'h5450_5301;
  localparam logic [8:0] PRB_LAST = 9'd272;

  // ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic [191:0] in_data = '0;
  logic         in_ready;
  logic         out_valid;
  logic [63:0]  out_data;
  logic         out_ready = 1'b1;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic         bist_start = 1'b0;
  logic         bist_done;
  logic [MACROS-1:0] bist_fail;

  tps dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (in_valid),
    .in_data    (in_data),
    .in_ready   (in_ready),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_ready  (out_ready),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .bist_start (bist_start),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail)
  );

  // clock
  real period_ns = 0.0;
  real low_ns = 0.0;
  real high_ns = 0.0;
  real drive_ns = 0.0;
  int  period_ps = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0) begin
      stop_run("no clock period: give +period_ns");
    end
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    low_ns = (period_ps / 2) / 1000.0;
    high_ns = (period_ps - period_ps / 2) / 1000.0;
    drive_ns = low_ns / 4.0;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  int unsigned cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // inputs change a little after the rising edge and outputs are sampled
  // at the falling edge, so that no input races the design's registers
  task automatic next_cycle();
    @(posedge clk);
    #(drive_ns);
  endtask

  // protocol monitors
  int protocol_errors;
  int bist_runs;
  int bist_cycles_last;
  int bist_cycles_max;
  logic bist_pending;

  tps_tb_protocol u_protocol (
    .clk              (clk),
    .cycle            (cycle),
    .rst_n            (rst_n),
    .in_valid         (in_valid),
    .in_data          (in_data),
    .in_ready         (in_ready),
    .out_valid        (out_valid),
    .out_data         (out_data),
    .out_ready        (out_ready),
    .bist_start       (bist_start),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail),
    .scan_out         (scan_out),
    .errors           (protocol_errors),
    .bist_runs        (bist_runs),
    .bist_cycles_last (bist_cycles_last),
    .bist_cycles_max  (bist_cycles_max),
    .bist_pending     (bist_pending)
  );

  // case
  string        test_name = "";
  string        case_folder = "tests/cases";
  byte          command_letter [$];
  logic [191:0] command_word [$];
  int           command_count [$];
  string        command_name [$];
  logic [63:0]  expected_word [$];
  logic         expected_range [$];
  logic [31:0]  expected_low [$];
  logic [31:0]  expected_high [$];
  int           last_reset_command = -1;
  int           burst_first = -1;
  int           burst_last = -2;
  int unsigned  watchdog_limit = 32'd50_000_000;

  // results
  int           errors = 0;
  int           words_sent = 0;
  int           words_discarded = 0;
  int           words_compared = 0;
  int           mismatches = 0;
  logic         compare_enabled = 1'b0;
  logic         compare_resume = 1'b0;
  int           out_ready_mode = 1;
  int unsigned  last_ready_low_cycle = 0;

  // bench register reads
  logic         read_phase = 1'b0;
  logic [7:0]   read_address [$];
  int           reads_taken = 0;
  logic [31:0]  register_value [0:255];

  // figures
  int           refresh_readbacks = 0;
  int           refresh_max = 0;
  int           latency_measured = 0;
  int           latency_skipped = 0;
  int           latency_max = 0;
  logic         report_open = 1'b0;
  logic [15:0]  report_id = '0;
  logic         pending_valid [0:65535];
  int unsigned  pending_cycle [0:65535];
  logic [15:0]  open_id = '0;
  logic         column_seen = 1'b0;
  int unsigned  column_cycle = 0;
  logic         burst_throttled = 1'b0;
  int           burst_after = 0;
  int unsigned  burst_previous = 0;
  int unsigned  window_first = 0;
  int unsigned  window_last = 0;
  int           window_intervals = 0;
  int           interval_min = 0;
  int           interval_max = 0;
  logic         start_accepted = 1'b0;
  logic         close_held = 1'b0;
  logic         held_waiting = 1'b0;
  int unsigned  held_close_cycle = 0;
  int           held_wait = 0;
  int           held_readbacks = 0;
  logic         previous_done = 1'b0;
  logic         idle_window = 1'b0;
  int unsigned  accept_cycle = 0;
  int unsigned  done_rise_cycle = 0;
  int unsigned  done_fall_cycle = 0;
  int           edge_length = 0;
  int           edge_trials = 0;
  int           edge_runs = 0;

  task automatic bench_error(input string text);
    errors = errors + 1;
    if (errors <= MESSAGE_LIMIT) begin
      $display("ERROR at %0t ps, cycle %0d: %s", $realtime, cycle, text);
    end
  endtask

  // the process must not go on after $finish, which takes effect only at
  // the end of the time step
  task automatic stop_run(input string text);
    bench_error(text);
    $display("BENCH FAIL");
    $finish;
    forever begin
      #1;
    end
  endtask

  function automatic logic [191:0] read_word(input logic [7:0] address);
    logic [191:0] word;
    word = '0;
    word[191:190] = 2'd2;
    word[189] = 1'b1;
    word[183:176] = address;
    return word;
  endfunction

  function automatic logic [191:0] write_word(input logic [7:0] address, input logic [31:0] value);
    logic [191:0] word;
    word = '0;
    word[191:190] = 2'd2;
    word[183:176] = address;
    word[31:0] = value;
    return word;
  endfunction

  function automatic logic [191:0] control_word(input logic [2:0] opcode);
    logic [191:0] word;
    word = '0;
    word[191:190] = 2'd3;
    word[189:187] = opcode;
    return word;
  endfunction

  function automatic logic [63:0] readback(input logic [7:0] address, input logic [31:0] value);
    return {2'd2, 6'd0, address, 16'd0, value};
  endfunction

  function automatic logic [31:0] reset_value(input logic [7:0] address);
    case (address)
      8'h00: return ID_VALUE;
      8'h01: return LANES;
      8'h02: return 32'd4;
      8'h03: return 32'd512;
      default: return 32'd0;
    endcase
  endfunction

  task automatic add_expected(input logic [63:0] word, input logic range, input logic [31:0] low, input logic [31:0] high);
    expected_word.push_back(word);
    expected_range.push_back(range);
    expected_low.push_back(low);
    expected_high.push_back(high);
  endtask

  task automatic add_command(input byte letter, input logic [191:0] word, input int count, input string name);
    command_letter.push_back(letter);
    command_word.push_back(word);
    command_count.push_back(count);
    command_name.push_back(name);
  endtask

  // case files
  task automatic read_stimulus(input string path);
    int    handle;
    int    status;
    int    count;
    string line;
    string name;
    byte   letter;
    logic [191:0] word;
    logic  ended;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      stop_run({"cannot open ", path});
    end
    ended = 1'b0;
    while (!ended && !$feof(handle)) begin
      line = "";
      status = $fgets(line, handle);
      if (status == 0) begin
        break;
      end
      if (line.len() == 0) begin
        continue;
      end
      letter = line[0];
      word = '0;
      count = 0;
      name = "";
      case (letter)
        "#", "\n", "\r", " ": begin
        end
        "W": begin
          if ($sscanf(line, "W %h", word) != 1) begin
            stop_run({"bad line in ", path, ": ", line});
          end
          add_command("W", word, 0, "");
        end
        "G", "P", "R", "O": begin
          if ($sscanf(line.substr(1, line.len() - 1), "%d", count) != 1 || count < 0) begin
            stop_run({"bad line in ", path, ": ", line});
          end
          add_command(letter, '0, count, "");
        end
        "M": begin
          if ($sscanf(line, "M %s", name) != 1) begin
            stop_run({"bad line in ", path, ": ", line});
          end
          add_command("M", '0, 0, name);
        end
        "E": begin
          ended = 1'b1;
        end
        default: begin
          stop_run({"unknown command in ", path, ": ", line});
        end
      endcase
    end
    $fclose(handle);
    if (!ended) begin
      stop_run({path, " has no end command"});
    end
  endtask

  task automatic read_expected(input string path);
    int    handle;
    int    status;
    string line;
    logic [63:0] word;
    logic [31:0] address;
    logic [31:0] value;
    logic [31:0] high;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      stop_run({"cannot open ", path});
    end
    while (!$feof(handle)) begin
      line = "";
      status = $fgets(line, handle);
      if (status == 0) begin
        break;
      end
      if (line.len() == 0) begin
        continue;
      end
      case (line[0])
        "#", "\n", "\r", " ": begin
        end
        "X": begin
          if ($sscanf(line, "X %h", word) != 1) begin
            stop_run({"bad line in ", path, ": ", line});
          end
          add_expected(word, 1'b0, '0, '0);
        end
        "C": begin
          if ($sscanf(line, "C %h %h", address, value) != 2 || address > 255) begin
            stop_run({"bad line in ", path, ": ", line});
          end
          add_expected(readback(address[7:0], value), 1'b0, '0, '0);
        end
        "B": begin
          if ($sscanf(line, "B %h %h %h", address, value, high) != 3 || address > 255 || value > high) begin
            stop_run({"bad line in ", path, ": ", line});
          end
          add_expected(readback(address[7:0], 32'd0), 1'b1, value, high);
        end
        default: begin
          stop_run({"unknown line in ", path, ": ", line});
        end
      endcase
    end
    $fclose(handle);
  endtask

  // reset from an arbitrary state, register reset values, writes, a reset
  // at a random point of traffic, the reset values again, and a pin start
  // during the live-bank sweep after one more reset
  task automatic build_reset_random();
    logic [7:0] address;
    for (int index = 0; index < 16; index++) begin
      address = index;
      add_command("W", read_word(address), 0, "");
      add_expected(readback(address, reset_value(address)), 1'b0, '0, '0);
    end
    add_command("W", read_word(8'h10), 0, "");
    add_expected(readback(8'h10, 32'd0), 1'b0, '0, '0);
    add_command("W", read_word(8'hFF), 0, "");
    add_expected(readback(8'hFF, 32'd0), 1'b0, '0, '0);

    add_command("W", write_word(8'h02, 32'hFFFF_FFFF), 0, "");
    add_command("W", write_word(8'h03, 32'hFFFF_FFFF), 0, "");
    add_command("W", write_word(8'h00, 32'h0), 0, "");
    add_command("W", write_word(8'h05, 32'hFFFF), 0, "");
    add_command("W", write_word(8'h04, 32'h1FF), 0, "");
    add_command("W", write_word(8'h40, 32'h1234_5678), 0, "");
    add_command("W", read_word(8'h02), 0, "");
    add_expected(readback(8'h02, 32'hF), 1'b0, '0, '0);
    add_command("W", read_word(8'h03), 0, "");
    add_expected(readback(8'h03, 32'h3FFF_FFFF), 1'b0, '0, '0);
    add_command("W", read_word(8'h00), 0, "");
    add_expected(readback(8'h00, ID_VALUE), 1'b0, '0, '0);
    add_command("W", read_word(8'h05), 0, "");
    add_expected(readback(8'h05, 32'd0), 1'b0, '0, '0);
    add_command("W", read_word(8'h04), 0, "");
    add_expected(readback(8'h04, 32'd0), 1'b0, '0, '0);
    add_command("W", read_word(8'h40), 0, "");
    add_expected(readback(8'h40, 32'd0), 1'b0, '0, '0);
    add_command("S", '0, expected_word.size(), "");

    for (int index = 0; index < 12; index++) begin
      address = $urandom_range(15, 0);
      add_command("W", read_word(address), 0, "");
    end
    add_command("G", '0, $urandom_range(24, 0), "");
    add_command("R", '0, RESET_CYCLES, "");

    for (int index = 0; index < 16; index++) begin
      address = index;
      add_command("W", read_word(address), 0, "");
      add_expected(readback(address, reset_value(address)), 1'b0, '0, '0);
    end

    // pin start in the sweep
    add_command("S", '0, expected_word.size(), "");
    add_command("R", '0, RESET_CYCLES, "");
    add_command("G", '0, 2, "");
    add_command("P", '0, 4, "");
    for (int index = 0; index < 16; index++) begin
      address = index;
      add_command("W", read_word(address), 0, "");
      case (address)
        8'h04: add_expected(readback(address, 32'h20), 1'b0, '0, '0);
        8'h0B, 8'h0C, 8'h0D: add_expected(readback(address, 32'd0), 1'b1, 32'd1, BIST_LIMIT);
        default: add_expected(readback(address, reset_value(address)), 1'b0, '0, '0);
      endcase
    end
  endtask

  // a close accepted right behind a BIST start packet waits in the input
  // register for the whole run, and REFRESH_CYCLES must count that wait
  task automatic build_held_close();
    add_command("W", control_word(3'd3), 0, "");
    add_command("W", control_word(3'd0), 0, "");
    add_command("G", '0, HELD_CLOSE_GAP, "");
    add_command("W", read_word(8'h0E), 0, "");
    add_expected(readback(8'h0E, 32'd0), 1'b1, 32'd1, 32'hFFFF);
    add_command("W", read_word(8'h0F), 0, "");
    add_expected(readback(8'h0F, 32'd1), 1'b0, '0, '0);
    add_command("W", read_word(8'h04), 0, "");
    add_expected(readback(8'h04, 32'h120), 1'b0, '0, '0);
  endtask

  // reads queued ahead of a start packet find the last run's results, and
  // a start packet held over a run, behind another start packet or behind a
  // pin start, starts a run of its own once that run ends
  task automatic read_bist_results(input logic with_fail);
    add_command("W", read_word(8'h04), 0, "");
    add_expected(readback(8'h04, 32'h20), 1'b0, '0, '0);
    add_command("W", read_word(8'h0B), 0, "");
    add_expected(readback(8'h0B, 32'd0), 1'b1, BIST_RUN_MINIMUM, BIST_LIMIT);
    add_command("W", read_word(8'h0C), 0, "");
    add_expected(readback(8'h0C, MARCH_CYCLES_2P), 1'b0, '0, '0);
    add_command("W", read_word(8'h0D), 0, "");
    add_expected(readback(8'h0D, MARCH_CYCLES_1P), 1'b0, '0, '0);
    if (with_fail) begin
      add_command("W", read_word(8'h0A), 0, "");
      add_expected(readback(8'h0A, 32'd0), 1'b0, '0, '0);
    end
  endtask

  task automatic build_bist_order();
    logic [191:0] word;
    add_command("W", control_word(3'd3), 0, "");
    add_command("W", control_word(3'd3), 0, "");
    add_command("G", '0, HELD_START_GAP, "");

    read_bist_results(1'b0);
    add_command("W", control_word(3'd3), 0, "");
    add_command("G", '0, BIST_ORDER_GAP, "");

    for (int index = 0; index < 30; index++) begin
      word = '0;
      word[184:176] = 9'(index * 9);
      word[21:0] = 22'(index + 1);
      add_command("W", word, 0, "");
    end
    read_bist_results(1'b1);
    add_command("W", control_word(3'd3), 0, "");
    add_command("G", '0, BIST_ORDER_GAP, "");

    // the packet is taken in the last cycle before in_ready falls
    add_command("P", '0, 3, "");
    add_command("W", control_word(3'd3), 0, "");
    add_command("G", '0, HELD_START_GAP, "");
    add_command("W", read_word(8'h04), 0, "");
    add_expected(readback(8'h04, 32'h20), 1'b0, '0, '0);
    add_command("G", '0, HELD_START_GAP, "");
    build_bist_edge();
  endtask

  // a rise of bist_start at each edge from 8 before to 16 after the edge at
  // which bist_done rises, behind a run started by a packet on an idle block
  task automatic build_bist_edge();
    add_command("W", control_word(3'd3), 0, "");
    add_command("E", '0, BIST_EDGE_MEASURE, "");
    for (int offset = BIST_EDGE_FIRST; offset <= BIST_EDGE_LAST; offset++) begin
      add_command("W", control_word(3'd3), 0, "");
      add_command("E", '0, offset, "");
    end
  endtask

  // One trial: bist_start rises so that the block's first edge to see it high
  // is the edge at which bist_done rises plus the offset, and stays high for 4
  // edges. A rise first seen at that edge, at the next one or before belongs
  // to the run that ends and is ignored: bist_done stays high. A rise first
  // seen later starts one whole run, and bist_done rises again at its end.
  // The port monitor reads the same: it samples bist_start's rise at offset 1
  // with the rise of bist_done, while the run is still pending.
  task automatic bist_edge_trial(input int offset);
    int unsigned start;
    int unsigned target;
    int waited;
    logic taken;
    start = accept_cycle;
    if (offset == BIST_EDGE_MEASURE) begin
      waited = 0;
      while (done_rise_cycle <= start) begin
        next_cycle();
        waited = waited + 1;
        if (waited >= BIST_LIMIT) begin
          stop_run("edge trial: the run of the first start packet did not end");
        end
      end
      edge_length = done_rise_cycle - start;
      $display("edge trial: a start packet on an idle block gives bist_done %0d cycles after it is taken", edge_length);
      return;
    end
    target = start + edge_length - 1 + offset;
    if (cycle >= target) begin
      stop_run($sformatf("edge trial: offset %0d is due at cycle %0d, already passed", offset, target));
    end
    while (cycle < target) begin
      next_cycle();
    end
    bist_start = 1'b1;
    repeat (BIST_EDGE_PULSE) next_cycle();
    bist_start = 1'b0;
    waited = 0;
    while (done_rise_cycle <= start) begin
      next_cycle();
      waited = waited + 1;
      if (waited >= BIST_LIMIT) begin
        stop_run($sformatf("edge trial: offset %0d: the packet's run did not end", offset));
      end
    end
    if (done_rise_cycle != start + edge_length) begin
      bench_error($sformatf("edge trial: offset %0d: bist_done rose %0d cycles after the packet, not %0d, so the offset was not met",
                            offset, done_rise_cycle - start, edge_length));
    end
    repeat (BIST_EDGE_SETTLE) next_cycle();
    taken = (done_fall_cycle > done_rise_cycle);
    edge_trials = edge_trials + 1;
    if (taken) begin
      waited = 0;
      while (done_rise_cycle <= done_fall_cycle) begin
        next_cycle();
        waited = waited + 1;
        if (waited >= BIST_LIMIT) begin
          stop_run($sformatf("edge trial: offset %0d: bist_done fell %0d cycles after it rose and did not rise within %0d cycles",
                             offset, done_fall_cycle - (start + edge_length), BIST_LIMIT));
        end
      end
      edge_runs = edge_runs + 1;
    end
    $display("edge trial: offset %0d: %s", offset, taken ? "one whole run" : "ignored");
    if (taken && offset <= 1) begin
      bench_error($sformatf("edge trial: a rise of bist_start first seen %0d edges after bist_done rose started a run", offset));
    end else if (!taken && offset > 1) begin
      bench_error($sformatf("edge trial: a rise of bist_start first seen %0d edges after bist_done rose was ignored", offset));
    end
  endtask

  // longest run of neighbor vectors sent back to back
  task automatic find_burst();
    int first;
    int length;
    int best;
    logic [191:0] word;
    first = -1;
    length = 0;
    best = 0;
    for (int index = 0; index < command_letter.size(); index++) begin
      word = command_word[index];
      if (command_letter[index] == "W" && word[191:190] == 2'd0 && word[184:176] <= PRB_LAST) begin
        if (length == 0) begin
          first = index;
        end
        length = length + 1;
        if (length > best) begin
          best = length;
          burst_first = first;
          burst_last = index;
        end
      end else if (command_letter[index] != "M" && command_letter[index] != "O") begin
        length = 0;
      end
    end
  endtask

  // stimulus bookkeeping at acceptance
  task automatic note_acceptance(input int index, input logic [191:0] word, input int unsigned when, input int waited);
    int interval;
    case (word[191:190])
      2'd0: begin
        if (index > burst_first && index <= burst_last) begin
          if (waited > 0) begin
            burst_throttled = 1'b1;
          end
          if (burst_throttled) begin
            burst_after = burst_after + 1;
            if (burst_after == BURST_SKIP + 1) begin
              window_first = when;
            end else if (burst_after > BURST_SKIP + 1) begin
              interval = when - burst_previous;
              if (window_intervals == 0 || interval < interval_min) begin
                interval_min = interval;
              end
              if (interval > interval_max) begin
                interval_max = interval;
              end
              window_intervals = window_intervals + 1;
              window_last = when;
            end
            burst_previous = when;
          end
        end
      end
      2'd1: begin
        if (word[184:176] <= PRB_LAST) begin
          column_seen = 1'b1;
          column_cycle = when;
        end
      end
      2'd3: begin
        if (word[189:187] == 3'd0) begin
          close_held = start_accepted;
          if (start_accepted) begin
            held_waiting = 1'b1;
            held_close_cycle = when;
          end
        end else if (word[189:187] == 3'd1) begin
          open_id = word[15:0];
          column_seen = 1'b0;
        end else if (word[189:187] == 3'd2) begin
          if (column_seen) begin
            pending_valid[open_id] = 1'b1;
            pending_cycle[open_id] = column_cycle;
          end
          column_seen = 1'b0;
        end
      end
      default: begin
      end
    endcase
    start_accepted = (word[191:190] == 2'd3 && word[189:187] == 3'd3);
  endtask

  int unsigned release_cycle = 0;
  logic        after_reset = 1'b0;

  task automatic send_word(input int index, input logic [191:0] word);
    int waited;
    in_valid = 1'b1;
    in_data = word;
    waited = 0;
    forever begin
      @(negedge clk);
      if (in_ready === 1'b1) begin
        break;
      end
      waited = waited + 1;
      if (waited >= STALL_LIMIT) begin
        stop_run($sformatf("ingress word %0d not accepted in %0d cycles", index, STALL_LIMIT));
      end
    end
    note_acceptance(index, word, cycle, waited);
    accept_cycle = cycle;
    words_sent = words_sent + 1;
    if (after_reset) begin
      $display("first word after the reset at cycle %0d accepted %0d cycles after rst_n rose",
               release_cycle, cycle - release_cycle);
      after_reset = 1'b0;
    end
    next_cycle();
    in_valid = 1'b0;
  endtask

  task automatic clear_pending();
    for (int id = 0; id < 65536; id++) begin
      pending_valid[id] = 1'b0;
    end
    report_open = 1'b0;
    column_seen = 1'b0;
  endtask

  task automatic wait_for_words(input int count, input int limit, input string what);
    int waited;
    waited = 0;
    while (words_compared < count) begin
      next_cycle();
      waited = waited + 1;
      if (waited >= limit) begin
        stop_run($sformatf("%s: %0d of %0d expected egress words arrived in %0d cycles",
                           what, words_compared, count, limit));
      end
    end
  endtask

  task automatic run_commands();
    int count;
    for (int index = 0; index < command_letter.size(); index++) begin
      count = command_count[index];
      case (command_letter[index])
        "W": begin
          send_word(index, command_word[index]);
        end
        "G": begin
          repeat (count) next_cycle();
        end
        "E": begin
          bist_edge_trial(count);
        end
        "P": begin
          bist_start = 1'b1;
          repeat (count) next_cycle();
          bist_start = 1'b0;
        end
        "R": begin
          rst_n = 1'b0;
          clear_pending();
          repeat (count) next_cycle();
          rst_n = 1'b1;
          release_cycle = cycle;
          after_reset = 1'b1;
          if (index == last_reset_command || compare_resume) begin
            compare_enabled = 1'b1;
            compare_resume = 1'b0;
          end
        end
        "O": begin
          if (count > 2) begin
            stop_run($sformatf("out_ready mode %0d is not 0, 1 or 2", count));
          end
          out_ready_mode = count;
        end
        "M": begin
          $display("FIGURE %s_ns %0d", command_name[index], $rtoi($realtime));
          if (command_name[index] == "idle_start") begin
            idle_window = 1'b1;
          end else if (command_name[index] == "idle_end") begin
            idle_window = 1'b0;
          end
        end
        "S": begin
          wait_for_words(count, DRAIN_LIMIT, "before the reset");
          compare_enabled = 1'b0;
          compare_resume = 1'b1;
        end
        default: begin
        end
      endcase
    end
  endtask

  // out_ready
  always @(posedge clk) begin
    #(drive_ns);
    case (out_ready_mode)
      0: out_ready = 1'b0;
      2: out_ready = ($urandom_range(1, 0) == 1);
      default: out_ready = 1'b1;
    endcase
  end

  // egress words
  task automatic observe(input logic [63:0] word);
    int latency;
    case (word[63:62])
      2'd0: begin
        report_open = 1'b0;
        if (!word[61] && !word[60]) begin
          report_open = 1'b1;
          report_id = word[15:0];
        end else begin
          pending_valid[word[15:0]] = 1'b0;
        end
      end
      2'd1: begin
        if (report_open && word[61:58] == 4'd9) begin
          report_open = 1'b0;
          if (pending_valid[report_id]) begin
            pending_valid[report_id] = 1'b0;
            if (last_ready_low_cycle < pending_cycle[report_id]) begin
              latency = cycle - pending_cycle[report_id];
              latency_measured = latency_measured + 1;
              if (latency > latency_max) begin
                latency_max = latency;
              end
              if (latency > REPORT_LIMIT) begin
                bench_error($sformatf("report of UE %h left %0d cycles after its last column", report_id, latency));
              end
            end else begin
              latency_skipped = latency_skipped + 1;
            end
          end
        end
      end
      2'd2: begin
        if (word[55:48] == 8'h0E && close_held) begin
          held_readbacks = held_readbacks + 1;
          $display("REFRESH_CYCLES after a close held through a BIST run: %0d, of which %0d waited for the run",
                   word[15:0], held_wait);
          if (held_waiting || word[15:0] < held_wait || word[15:0] > held_wait + REFRESH_LIMIT) begin
            bench_error($sformatf("REFRESH_CYCLES reads %0d after a close that waited %0d cycles for a BIST run",
                                  word[15:0], held_wait));
          end
        end else if (word[55:48] == 8'h0E) begin
          refresh_readbacks = refresh_readbacks + 1;
          if (word[15:0] > refresh_max) begin
            refresh_max = word[15:0];
          end
          if (word[15:0] > REFRESH_LIMIT) begin
            bench_error($sformatf("REFRESH_CYCLES reads %0d", word[15:0]));
          end
        end
      end
      default: begin
      end
    endcase
  endtask

  task automatic take_bench_read(input logic [63:0] word);
    logic [7:0] address;
    if (reads_taken >= read_address.size()) begin
      bench_error($sformatf("extra egress word %h during the register reads", word));
      return;
    end
    address = read_address[reads_taken];
    reads_taken = reads_taken + 1;
    if (word[63:62] != 2'd2 || word[55:48] != address || word[47:32] != 16'd0 || word[61:56] != 6'd0) begin
      bench_error($sformatf("register read of %h answered with %h", address, word));
      return;
    end
    register_value[address] = word[31:0];
  endtask

  task automatic compare_word(input logic [63:0] word);
    logic [63:0] expected;
    logic        matched;
    if (words_compared >= expected_word.size()) begin
      bench_error($sformatf("extra egress word %0d: %h", words_compared, word));
      words_compared = words_compared + 1;
      return;
    end
    expected = expected_word[words_compared];
    if (expected_range[words_compared]) begin
      matched = (word[63:32] === expected[63:32]) && (word[31:0] >= expected_low[words_compared])
                && (word[31:0] <= expected_high[words_compared]);
    end else begin
      matched = (word === expected);
    end
    if (!matched) begin
      mismatches = mismatches + 1;
      if (expected_range[words_compared]) begin
        bench_error($sformatf("egress word %0d is %h, expected a readback of %h from %0d to %0d", words_compared,
                              word, expected[55:48], expected_low[words_compared], expected_high[words_compared]));
      end else begin
        bench_error($sformatf("egress word %0d is %h, expected %h", words_compared, word, expected));
      end
    end
    words_compared = words_compared + 1;
  endtask

  always @(negedge clk) begin
    if (bist_done === 1'b1 && previous_done === 1'b0) begin
      done_rise_cycle = cycle;
    end else if (bist_done === 1'b0 && previous_done === 1'b1) begin
      done_fall_cycle = cycle;
    end
    if (held_waiting && bist_done === 1'b1 && previous_done !== 1'b1) begin
      held_wait = cycle - held_close_cycle;
      held_waiting = 1'b0;
    end
    previous_done = bist_done;
  end

  always @(negedge clk) begin
    if (out_ready !== 1'b1) begin
      last_ready_low_cycle = cycle;
    end
    if (idle_window && out_valid !== 1'b0) begin
      bench_error($sformatf("egress word %h in the idle window, so the block had not drained", out_data));
    end
    if (out_valid === 1'b1 && out_ready === 1'b1 && rst_n === 1'b1) begin
      observe(out_data);
      if (read_phase) begin
        take_bench_read(out_data);
      end else if (!compare_enabled) begin
        words_discarded = words_discarded + 1;
      end else begin
        compare_word(out_data);
      end
    end
  end

  // watchdog
  always @(posedge clk) begin
    if (cycle >= watchdog_limit) begin
      stop_run($sformatf("watchdog: run passed %0d cycles", watchdog_limit));
    end
  end

  task automatic read_registers();
    int waited;
    logic [7:0] base [8] = '{8'h00, 8'h01, 8'h0A, 8'h0B, 8'h0C, 8'h0D, 8'h0E, 8'h0F};
    for (int index = 0; index < 8; index++) begin
      read_address.push_back(base[index]);
    end
    read_phase = 1'b1;
    foreach (read_address[index]) begin
      send_word(-1, read_word(read_address[index]));
    end
    waited = 0;
    while (reads_taken < read_address.size()) begin
      next_cycle();
      waited = waited + 1;
      if (waited >= READ_LIMIT) begin
        stop_run($sformatf("%0d of %0d register reads answered", reads_taken, read_address.size()));
      end
    end
  endtask

  task automatic finish_case();
    int    lanes;
    int    refresh_count;
    int    vector_interval;
    logic  needs_refresh;
    logic  needs_latency;
    logic  [31:0] fail_register;
    int    macro_cycles;

    out_ready_mode = 1;
    wait_for_words(expected_word.size(), DRAIN_LIMIT, "after the stimulus");
    repeat (QUIET_CYCLES) next_cycle();
    read_registers();
    repeat (4) next_cycle();

    // identity
    if (register_value[8'h00] !== ID_VALUE) begin
      bench_error($sformatf("ID reads %h", register_value[8'h00]));
    end
    lanes = register_value[8'h01];
    if (lanes != LANES) begin
      bench_error($sformatf("LANES reads %0d, the bench is built for %0d", lanes, LANES));
    end

    // throughput
    if (test_name == "workload") begin
      $display("FIGURE lanes %0d", lanes);
    end
    if (window_intervals >= BURST_MINIMUM) begin
      vector_interval = (window_last - window_first + window_intervals - 1) / window_intervals;
      $display("vector burst of %0d words, %0d intervals measured at full FIFO: mean %0d/%0d, min %0d, max %0d",
               burst_last - burst_first + 1, window_intervals, window_last - window_first, window_intervals,
               interval_min, interval_max);
      if (test_name == "workload" || test_name == "egress") begin
        $display("FIGURE vector_interval_cycles %0d", vector_interval);
      end
    end else if (test_name == "workload") begin
      bench_error($sformatf("no sustained vector burst to measure: %0d intervals at full FIFO", window_intervals));
    end

    // refresh
    refresh_count = register_value[8'h0F];
    needs_refresh = (test_name == "workload" || test_name == "shortue");
    if (refresh_count > 0) begin
      if (register_value[8'h0E] == 0) begin
        bench_error("REFRESH_CYCLES reads 0 after a refresh");
      end
      $display("refresh: %0d completed, %0d readbacks of REFRESH_CYCLES, longest %0d cycles",
               refresh_count, refresh_readbacks, refresh_max);
      if (refresh_readbacks > 0) begin
        $display("FIGURE refresh_cycles %0d", refresh_max);
      end
    end else if (needs_refresh) begin
      bench_error("no refresh completed to measure");
    end

    // report latency
    needs_latency = (test_name == "workload" || test_name == "shortue");
    if (latency_measured > 0) begin
      $display("report latency: %0d reports measured, %0d left out for out_ready low, longest %0d cycles",
               latency_measured, latency_skipped, latency_max);
      $display("FIGURE report_latency_cycles %0d", latency_max);
    end else if (needs_latency) begin
      bench_error("no full report to measure with out_ready high");
    end

    // bist
    if (bist_pending) begin
      bench_error("a BIST run started but never finished");
    end
    if (bist_runs > 0) begin
      fail_register = register_value[8'h0A];
      $display("FIGURE bist_cycles %0d", bist_cycles_max);
      if (fail_register[MACROS-1:0] !== bist_fail) begin
        bench_error($sformatf("BIST_FAIL reads %h, bist_fail is %h", fail_register, bist_fail));
      end
      if (register_value[8'h0B] + BIST_CYCLES_SLACK < bist_cycles_last
          || register_value[8'h0B] > bist_cycles_last + BIST_CYCLES_SLACK) begin
        bench_error($sformatf("BIST_CYCLES reads %0d, the last run took %0d cycles at the ports",
                              register_value[8'h0B], bist_cycles_last));
      end
      if (register_value[8'h0C] == 0 || register_value[8'h0D] == 0
          || register_value[8'h0C] > register_value[8'h0B] || register_value[8'h0D] > register_value[8'h0B]) begin
        bench_error($sformatf("March lengths %0d and %0d do not fit in the run of %0d cycles",
                              register_value[8'h0C], register_value[8'h0D], register_value[8'h0B]));
      end
      for (int macro = 0; macro < MACROS; macro++) begin
        macro_cycles = (macro < MACROS_TWO_PORT) ? register_value[8'h0C] : register_value[8'h0D];
        $display("bist macro %0d cycles %0d result %s", macro, macro_cycles, fail_register[macro] ? "fail" : "pass");
        if (fail_register[macro]) begin
          bench_error($sformatf("macro %0d failed its March test", macro));
        end
      end
    end else if (test_name == "bist") begin
      bench_error("no BIST run finished");
    end

    if (test_name == "reset" && last_reset_command < 0) begin
      bench_error("the reset case applies no reset");
    end
    if (test_name == "heldclose" && held_readbacks == 0) begin
      bench_error("no REFRESH_CYCLES readback after a held close");
    end
    if (test_name == "bistorder") begin
      if (edge_trials != BIST_EDGE_LAST - BIST_EDGE_FIRST + 1 || edge_runs != BIST_EDGE_LAST - 1) begin
        bench_error($sformatf("edge trial: %0d trials, %0d of them with a run; %0d and %0d expected", edge_trials, edge_runs,
                              BIST_EDGE_LAST - BIST_EDGE_FIRST + 1, BIST_EDGE_LAST - 1));
      end
      if (bist_runs != BIST_ORDER_RUNS + BIST_EDGE_RUNS) begin
        bench_error($sformatf("%0d BIST runs, %0d expected: %0d from four starts and two start packets held, then %0d of the edge trials",
                              bist_runs, BIST_ORDER_RUNS + BIST_EDGE_RUNS, BIST_ORDER_RUNS, BIST_EDGE_RUNS));
      end
    end

    $display("run %s: %0d words sent, %0d egress words compared, %0d discarded, %0d mismatches, %0d protocol errors",
             test_name, words_sent, words_compared, words_discarded, mismatches, protocol_errors);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0 && protocol_errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    int budget;
    wait (period_ps > 0);
    for (int address = 0; address < 256; address++) begin
      register_value[address] = '0;
    end
    for (int id = 0; id < 65536; id++) begin
      pending_valid[id] = 1'b0;
      pending_cycle[id] = 0;
    end

    if (!$value$plusargs("test=%s", test_name)) begin
      stop_run("no test given: use +test=NAME");
    end
    void'($value$plusargs("cases=%s", case_folder));
    if (test_name == "resetrandom") begin
      build_reset_random();
      compare_enabled = 1'b1;
    end else if (test_name == "heldclose") begin
      build_held_close();
    end else if (test_name == "bistorder") begin
      build_bist_order();
    end else begin
      read_stimulus({case_folder, "/", test_name, ".in"});
      read_expected({case_folder, "/", test_name, ".out"});
    end
    foreach (command_letter[index]) begin
      if (command_letter[index] == "R") begin
        last_reset_command = index;
      end
    end
    if (last_reset_command < 0) begin
      compare_enabled = 1'b1;
    end
    find_burst();

    budget = 200000;
    foreach (command_letter[index]) begin
      if (command_letter[index] == "E") begin
        budget = budget + 2 * BIST_LIMIT;
      end else begin
        budget = budget + command_count[index] + ((command_letter[index] == "W") ? 40 : 0);
      end
    end
    watchdog_limit = 3 * budget;
    $display("run %s: %0d commands, %0d expected egress words, period %0d ps, watchdog %0d cycles",
             test_name, command_letter.size(), expected_word.size(), period_ps, watchdog_limit);

    // reset from whatever state the simulator gives
    // The units' own reset registers are undefined for the first two edges, so the design's assertions,
    // which hold only out of reset, stay off until reset has reached every unit. Icarus starts from X and
    // has no $assertoff.
`ifdef VERILATOR
    $assertoff;
`endif
    repeat (RESET_CYCLES) next_cycle();
`ifdef VERILATOR
    $asserton;
`endif
    rst_n = 1'b1;

    run_commands();
    finish_case();
  end

endmodule
