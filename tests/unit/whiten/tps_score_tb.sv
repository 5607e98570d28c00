module tps_score_tb;

  localparam int JOBS_MAX = 2048;
  localparam int EXPECTED_MAX = 8192;
  localparam int ABORTED = 8;
  localparam int LAST = 4;
  localparam int IDENTITY = 2;
  localparam int FLOORED = 1;

  logic         clk = 1'b0;
  logic         rst;
  logic         job_valid;
  logic         job_ready;
  logic         gram_room;
  logic         gram_room_both;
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

  always #5 clk = !clk;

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

  logic [7:0]   expected_flags [EXPECTED_MAX];
  logic [63:0]  expected_word [EXPECTED_MAX];
  int           expected_count;
  int           expected_next;
  int           errors;
  int           cycle;
  int           stall_percent;
  int           corrupt;
  int           accept_cycle;
  int           latency_min;
  int           latency_max;
  logic         timing_job;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("BENCH ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == 200000) begin
      $display("BENCH ERROR cycle %0d: watchdog, the stream stalled", cycle);
      $display("BENCH FAIL");
      $finish;
    end
  end

  always @(negedge clk) begin
    result_ready <= $urandom_range(99) >= stall_percent;
  end

  // results in order; the latency of a subband job is measured when scoring was idle
  always @(posedge clk) begin
    if (!rst && job_valid && job_ready && job_kind == 2'd0) begin
      timing_job <= score_idle;
      accept_cycle <= cycle;
    end
    if (!rst && result_valid && result_ready) begin
      if (expected_next >= expected_count) begin
        fail("unexpected result");
      end else if (result_abort !== (expected_flags[expected_next] == 8'(ABORTED))) begin
        fail($sformatf("result %0d abort %0d", expected_next, result_abort));
      end else if (!result_abort && result_word !== expected_word[expected_next]) begin
        fail($sformatf("word %0d is %016x, expected %016x", expected_next, result_word, expected_word[expected_next]));
      end else if (result_last !== ((expected_flags[expected_next] & 8'(LAST)) != 0)) begin
        fail($sformatf("word %0d last %0d", expected_next, result_last));
      end else if (result_identity !== ((expected_flags[expected_next] & 8'(IDENTITY)) != 0) || result_floored !== ((expected_flags[expected_next] & 8'(FLOORED)) != 0)) begin
        fail($sformatf("word %0d header flags", expected_next));
      end
      if (!result_abort && !result_word[57] && result_word[61:58] != 4'd9 && timing_job) begin
        if (cycle - accept_cycle < latency_min) begin
          latency_min <= cycle - accept_cycle;
        end
        if (cycle - accept_cycle > latency_max) begin
          latency_max <= cycle - accept_cycle;
        end
      end
      expected_next <= expected_next + 1;
    end
  end

  initial begin
    int           file;
    int           status;
    string        line;
    logic [7:0]   flags;
    logic [63:0]  word;
    logic [3:0]   kind;
    logic [3:0]   subband;
    logic [8:0]   count;
    logic [24:0]  recip;
    logic [3:0]   floored;
    logic [3:0]   identity;
    logic [639:0] gram;
    int           wait_cycles;
    int           sent;

    if (!$value$plusargs("stall=%d", stall_percent)) begin
      stall_percent = 0;
    end
    if (!$value$plusargs("corrupt=%d", corrupt)) begin
      corrupt = -1;
    end
    rst = 1'b1;
    cycle = 0;
    errors = 0;
    expected_next = 0;
    latency_min = 1000;
    latency_max = 0;
    timing_job = 1'b0;
    sent = 0;
    job_valid = 1'b0;

    file = $fopen("tests/cases/unit_whiten/score_expected.txt", "r");
    status = $fgets(line, file);
    expected_count = 0;
    while (!$feof(file) && expected_count < EXPECTED_MAX) begin
      status = $fscanf(file, "%h %h\n", flags, word);
      if (status == 2) begin
        expected_flags[expected_count] = flags;
        expected_word[expected_count] = word;
        if (expected_count == corrupt) begin
          expected_word[expected_count] = word ^ (64'd1 << 49);
        end
        expected_count++;
      end
    end
    $fclose(file);

    repeat (8) @(negedge clk);
    rst = 1'b0;
    repeat (3) @(negedge clk);

    file = $fopen("tests/cases/unit_whiten/score_jobs.txt", "r");
    status = $fgets(line, file);
    while (!$feof(file)) begin
      status = $fscanf(file, "%h %h %h %h %h %h %h\n", kind, subband, count, recip, floored, identity, gram);
      if (status != 7) begin
        continue;
      end
      // now and then from an empty scoring unit, for the latency
      if (sent % 40 == 0) begin
        while (!score_idle) begin
          @(negedge clk);
        end
      end
      sent++;
      job_valid <= 1'b1;
      job_kind <= kind[1:0];
      job_subband <= subband;
      job_count <= count;
      job_recip <= recip;
      job_floored <= floored[0];
      job_identity <= identity[0];
      job_gram <= gram;

      // job_ready depends on the job offered, so it is read once the new
      // job is on the inputs
      #1;
      while (!job_ready) begin
        @(negedge clk);
        #1;
      end
      @(negedge clk);
      job_valid <= 1'b0;
      repeat ($urandom_range(3)) @(negedge clk);
    end
    $fclose(file);

    wait_cycles = 0;
    while ((!score_idle || expected_next < expected_count) && wait_cycles < 5000) begin
      @(negedge clk);
      wait_cycles++;
    end
    repeat (100) @(negedge clk);
    if (expected_next != expected_count) begin
      fail($sformatf("%0d of %0d results seen", expected_next, expected_count));
    end
    $display("MEASURE subband_job_to_word min %0d max %0d", latency_min, latency_max);
    $display("run clean: %0d results, %0d cycles", expected_next, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
