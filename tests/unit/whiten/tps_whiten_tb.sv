module tps_whiten_tb;

  localparam int START = 1;
  localparam int COLUMN = 2;
  localparam int END = 3;
  localparam int ABORT = 4;
  localparam int BANKS = 5;
  localparam int GAP = 6;
  localparam int IDLE = 7;
  localparam int RESET = 8;
  localparam int ABORT_START = 9;
  localparam int HOLD = 10;

  localparam int FLOORED = 1;
  localparam int IDENTITY = 2;
  localparam int LAST = 4;
  localparam int ABORTED = 8;
  localparam int MAYBE = 16;
  localparam int RESET_MARK = 32;

  localparam int EXPECTED_MAX = 1024;
  localparam int UE_MAX = 64;

  logic         clk = 1'b0;
  logic         rst;

  logic         ue_start;
  logic [15:0]  ue_id;
  logic [8:0]   ue_first_prb;
  logic [8:0]   ue_prb_count;
  logic         column_valid;
  logic [175:0] column_data;
  logic [8:0]   column_prb;
  logic [1:0]   column_port;
  logic         ue_end;
  logic         ue_abort;
  logic         column_ready;
  logic         end_waiting;
  logic         gram_room;
  logic         gram_room_both;
  logic         whiten_idle;
  logic [1:0]   bank_complete;
  logic         bank_newest;
  logic         ue_bank_valid;
  logic         ue_bank;
  logic         fb_rd_en;
  logic         fb_rd_bank;
  logic [7:0]   fb_rd_addr;
  logic [63:0]  fb_rd_data;

  logic         job_valid;
  logic         job_ready;
  logic [1:0]   job_kind;
  logic [3:0]   job_subband;
  logic [8:0]   job_count;
  logic [24:0]  job_recip;
  logic         job_floored;
  logic         job_identity;
  logic [639:0] job_gram;
  logic         score_idle;

  logic         result_valid;
  logic         result_ready;
  logic [63:0]  result_word;
  logic         result_last;
  logic         result_abort;
  logic         result_identity;
  logic         result_floored;
  logic [1:0]   bist_fail;

  always #5 clk = !clk;

  tps_whiten u_whiten (
    .clk          (clk),
    .rst          (rst),
    .ue_start     (ue_start),
    .ue_id        (ue_id),
    .ue_first_prb (ue_first_prb),
    .ue_prb_count (ue_prb_count),
    .column_valid (column_valid),
    .column_data  (column_data),
    .column_prb   (column_prb),
    .column_port  (column_port),
    .ue_end       (ue_end),
    .ue_abort     (ue_abort),
    .column_ready (column_ready),
    .end_waiting  (end_waiting),
    .whiten_idle  (whiten_idle),
    .bank_complete(bank_complete),
    .bank_newest  (bank_newest),
    .ue_bank_valid(ue_bank_valid),
    .ue_bank      (ue_bank),
    .fb_rd_en     (fb_rd_en),
    .fb_rd_bank   (fb_rd_bank),
    .fb_rd_addr   (fb_rd_addr),
    .fb_rd_data   (fb_rd_data),
    .job_valid    (job_valid),
    .job_ready    (job_ready),
    .gram_room    (gram_room),
    .gram_room_both(gram_room_both),
    .job_kind     (job_kind),
    .job_subband  (job_subband),
    .job_count    (job_count),
    .job_recip    (job_recip),
    .job_floored  (job_floored),
    .job_identity (job_identity),
    .job_gram     (job_gram),
    .score_idle   (score_idle),
    .bist_active  (1'b0),
    .bist_write   (1'b0),
    .bist_read    (1'b0),
    .bist_address (8'd0),
    .bist_data    (1'b0),
    .bist_fail    (bist_fail)
  );

  tps_score u_score (
    .clk            (clk),
    .rst            (rst),
    .job_valid      (job_valid),
    .job_ready      (job_ready),
    .gram_room      (gram_room),
    .gram_room_both (gram_room_both),
    .job_kind       (job_kind),
    .job_subband    (job_subband),
    .job_count      (job_count),
    .job_recip      (job_recip),
    .job_floored    (job_floored),
    .job_identity   (job_identity),
    .job_gram       (job_gram),
    .score_idle     (score_idle),
    .result_valid   (result_valid),
    .result_ready   (result_ready),
    .result_word    (result_word),
    .result_last    (result_last),
    .result_abort   (result_abort),
    .result_identity(result_identity),
    .result_floored (result_floored)
  );

  // factor banks, read latency 2
  logic [63:0] bank_memory [512];
  logic [63:0] bank_stage;

  always @(posedge clk) begin
    if (fb_rd_en) begin
      bank_stage <= bank_memory[{fb_rd_bank, fb_rd_addr}];
    end
    fb_rd_data <= bank_stage;
  end

  // cases
  logic [7:0]  expected_flags [EXPECTED_MAX];
  logic [63:0] expected_word [EXPECTED_MAX];
  int          expected_count;
  int          expected_next;
  int          errors;
  int          cycle;
  int          stall_percent;
  int          corrupt;
  int          idle_fault;
  int          bank_fault;
  int          x_fault;
  int          timeout;
  int          hold_cycles;

  // UE bookkeeping for the checks and the measurements
  int          ue_opened;
  int          ue_closed;
  int          ue_results;
  logic        ue_identity_expected;
  logic        ue_bank_expected;
  logic        ue_is_open;
  logic        ue_open_q;
  int          column_cycle_first [UE_MAX];
  int          column_cycle_last [UE_MAX];
  int          column_total [UE_MAX];
  int          last_result_cycle [UE_MAX];
  int          last_column_cycle;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("BENCH ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  initial begin
    int    file;
    int    status;
    string line;
    logic [63:0] word;
    logic [7:0]  flags;

    if (!$value$plusargs("stall=%d", stall_percent)) begin
      stall_percent = 0;
    end
    if (!$value$plusargs("corrupt=%d", corrupt)) begin
      corrupt = -1;
    end
    if (!$value$plusargs("idle_fault=%d", idle_fault)) begin
      idle_fault = 0;
    end
    if (!$value$plusargs("bank_fault=%d", bank_fault)) begin
      bank_fault = 0;
    end
    if (!$value$plusargs("x_fault=%d", x_fault)) begin
      x_fault = 0;
    end

    $readmemh("tests/cases/unit_whiten/banks.hex", bank_memory);

    file = $fopen("tests/cases/unit_whiten/expected.txt", "r");
    if (file == 0) begin
      $display("BENCH ERROR: no expected.txt");
      $finish;
    end
    status = $fgets(line, file);
    expected_count = 0;
    while (!$feof(file) && expected_count < EXPECTED_MAX) begin
      status = $fscanf(file, "%h %h\n", flags, word);
      if (status == 2) begin
        expected_flags[expected_count] = flags;
        expected_word[expected_count] = word;
        if (expected_count == corrupt) begin
          expected_word[expected_count] = word ^ 64'd1;
        end
        expected_count++;
      end
    end
    $fclose(file);
  end

  // report side: ready with optional random stalls
  always @(negedge clk) begin
    result_ready <= $urandom_range(99) >= stall_percent && hold_cycles == 0;
    if (hold_cycles > 0) begin
      hold_cycles <= hold_cycles - 1;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == 100000) begin
      $display("BENCH ERROR cycle %0d: watchdog, the stream stalled", cycle);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // result check, with the prefix rule for aborted UEs
  always @(posedge clk) begin
    if (!rst && result_valid && result_ready) begin
      if (expected_next >= expected_count) begin
        fail($sformatf("unexpected result %016x abort %0d", result_word, result_abort));
      end else if (result_abort) begin
        while (expected_next < expected_count && expected_flags[expected_next][4]) begin
          expected_next++;
        end
        if (expected_next >= expected_count || expected_flags[expected_next] != 8'(ABORTED)) begin
          fail("abort where a word was expected");
        end
        expected_next++;
        ue_results <= ue_results + 1;
      end else begin
        if (result_word !== expected_word[expected_next]) begin
          fail($sformatf("word %0d is %016x, expected %016x", expected_next, result_word, expected_word[expected_next]));
        end
        if (result_last !== ((expected_flags[expected_next] & 8'(LAST)) != 0)) begin
          fail($sformatf("word %0d last flag %0d", expected_next, result_last));
        end
        if (result_last && (result_identity !== ((expected_flags[expected_next] & 8'(IDENTITY)) != 0) || result_floored !== ((expected_flags[expected_next] & 8'(FLOORED)) != 0))) begin
          fail($sformatf("word %0d header flags identity %0d floored %0d", expected_next, result_identity, result_floored));
        end
        if (!result_last && (result_identity || result_floored)) begin
          fail("header flags on a body word before the last");
        end
        if (result_last) begin
          last_result_cycle[ue_results] = cycle;
          ue_results <= ue_results + 1;
        end
        expected_next++;
      end
    end
  end

  // a closed UE that is still being whitened or scored keeps whiten_idle low
  always @(posedge clk) begin
    if (!rst && (ue_end || ue_abort)) begin
      ue_closed <= ue_closed + 1;
    end
    if (!rst && whiten_idle && ue_closed - ue_results + idle_fault > 0) begin
      fail($sformatf("whiten_idle high with %0d UE results outstanding", ue_closed - ue_results));
    end
  end

  // the latched bank, and factor reads only from it
  always @(posedge clk) begin
    ue_open_q <= ue_is_open;
    if (!rst && ue_is_open && ue_open_q && (ue_bank_valid !== !ue_identity_expected || (!ue_identity_expected && ue_bank !== (ue_bank_expected ^ bank_fault[0])))) begin
      fail($sformatf("latched bank valid %0d bank %0d", ue_bank_valid, ue_bank));
    end
    if (!rst && fb_rd_en && (ue_identity_expected || fb_rd_bank !== ue_bank_expected || fb_rd_addr > 8'd161)) begin
      fail($sformatf("factor read bank %0d address %0d", fb_rd_bank, fb_rd_addr));
    end
  end

  // control outputs are known from the first cycle after reset, sampled
  // away from the clock edge
  always @(negedge clk) begin
    if (!rst && ((^{column_ready, whiten_idle, ue_bank_valid, fb_rd_en, job_valid, job_ready, score_idle, result_valid, result_last, result_abort, result_identity, result_floored, bist_fail}) === 1'bx || (x_fault != 0 && ue_bank === 1'bx))) begin
      fail($sformatf("unknown control output %b", {column_ready, whiten_idle, ue_bank_valid, fb_rd_en, job_valid, job_ready, score_idle, result_valid, result_last, result_abort, result_identity, result_floored, bist_fail}));
    end
  end

  task automatic pulse_clear();
    ue_start <= 1'b0;
    ue_end <= 1'b0;
    ue_abort <= 1'b0;
    column_valid <= 1'b0;
  endtask

  task automatic open_ue(input logic [8:0] first, input logic [8:0] count);
    ue_start <= 1'b1;
    ue_id <= 16'(ue_opened);
    ue_first_prb <= first;
    ue_prb_count <= count;
    ue_identity_expected = bank_complete == 2'b00;
    ue_bank_expected = bank_complete[bank_newest] ? bank_newest : !bank_newest;
    column_cycle_first[ue_opened] = -1;
    last_result_cycle[ue_opened] = -1;
    column_total[ue_opened] = 0;
    ue_opened++;
  endtask

  // stream: one command a cycle, columns paced at nine cycles
  initial begin
    int          file;
    int          status;
    string       line;
    logic [3:0]  kind;
    logic [15:0] first;
    logic [15:0] second;
    logic [175:0] data;
    int          wait_cycles;

    rst = 1'b1;
    cycle = 0;
    errors = 0;
    expected_next = 0;
    ue_opened = 0;
    ue_closed = 0;
    ue_results = 0;
    ue_is_open = 1'b0;
    last_column_cycle = -100;
    bank_complete = 2'b00;
    bank_newest = 1'b0;
    ue_first_prb = '0;
    ue_prb_count = '0;
    ue_id = '0;
    column_data = '0;
    column_prb = '0;
    column_port = '0;
    ue_start = 1'b0;
    ue_end = 1'b0;
    ue_abort = 1'b0;
    column_valid = 1'b0;
    ue_identity_expected = 1'b1;
    ue_bank_expected = 1'b0;
    timeout = 2000;
    hold_cycles = 0;

    repeat (8) @(negedge clk);
    rst = 1'b0;
    repeat (3) @(negedge clk);

    file = $fopen("tests/cases/unit_whiten/commands.txt", "r");
    if (file == 0) begin
      $display("BENCH ERROR: no commands.txt");
      $finish;
    end
    status = $fgets(line, file);
    while (!$feof(file)) begin
      status = $fscanf(file, "%h %h %h %h\n", kind, first, second, data);
      if (status != 4) begin
        continue;
      end
      case (int'(kind))
        START: begin
          open_ue(first[8:0], second[8:0]);
          ue_is_open = 1'b1;
          @(negedge clk);
        end
        ABORT_START: begin
          ue_abort <= 1'b1;
          open_ue(first[8:0], second[8:0]);
          ue_is_open = 1'b1;
          @(negedge clk);
        end
        COLUMN: begin
          while (!(column_ready && cycle - last_column_cycle >= 9)) begin
            @(negedge clk);
          end
          column_valid <= 1'b1;
          column_prb <= first[8:0];
          column_port <= second[1:0];
          column_data <= data;
          last_column_cycle = cycle;
          if (column_cycle_first[ue_opened - 1] < 0) begin
            column_cycle_first[ue_opened - 1] = cycle;
          end
          column_cycle_last[ue_opened - 1] = cycle;
          column_total[ue_opened - 1]++;
          @(negedge clk);
        end
        END, ABORT: begin
          // the ingress holds a UE end while the last end job still waits
          while (int'(kind) == END && end_waiting) begin
            @(negedge clk);
          end
          if (int'(kind) == END) begin
            ue_end <= 1'b1;
          end else begin
            ue_abort <= 1'b1;
          end
          ue_is_open = 1'b0;
          @(negedge clk);
        end
        BANKS: begin
          bank_complete <= first[1:0];
          bank_newest <= second[0];
          @(negedge clk);
        end
        GAP: begin
          repeat (int'(first)) @(negedge clk);
        end
        HOLD: begin
          hold_cycles <= int'(first);
        end
        RESET: begin
          rst = 1'b1;
          ue_is_open = 1'b0;
          repeat (int'(first)) @(negedge clk);
          while (expected_next < expected_count && expected_flags[expected_next] != 8'(RESET_MARK)) begin
            expected_next++;
          end
          expected_next++;
          ue_closed = ue_opened;
          ue_results = ue_opened;
          rst = 1'b0;
        end
        IDLE: begin
          wait_cycles = 0;
          while (!whiten_idle && wait_cycles < timeout) begin
            @(negedge clk);
            wait_cycles++;
          end
          if (!whiten_idle) begin
            fail("whiten_idle never rose");
          end
          @(negedge clk);
        end
        default: begin
          fail($sformatf("unknown command %0d", kind));
        end
      endcase
      pulse_clear();
    end
    $fclose(file);

    wait_cycles = 0;
    while ((!whiten_idle || expected_next < expected_count) && wait_cycles < timeout) begin
      @(negedge clk);
      wait_cycles++;
    end
    repeat (200) @(negedge clk);

    if (expected_next != expected_count) begin
      fail($sformatf("%0d of %0d results seen", expected_next, expected_count));
    end
    for (int ue = 0; ue < ue_opened; ue++) begin
      if (column_total[ue] > 1 && last_result_cycle[ue] >= 0) begin
        $display("MEASURE ue %0d columns %0d first_column %0d cycles_per_column %0.2f last_column_to_last_word %0d", ue, column_total[ue], column_cycle_first[ue], real'(column_cycle_last[ue] - column_cycle_first[ue]) / real'(column_total[ue] - 1), last_result_cycle[ue] - column_cycle_last[ue]);
      end
    end
    $display("run clean: %0d results, %0d UEs, %0d cycles", expected_next, ue_opened, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
