`timescale 1ns/1ps

module tps_bist_tb;

  localparam int MACROS = 4;
  localparam int CYCLES_2P = 1280;
  localparam int CYCLES_1P = 2560;
  localparam int CYCLES_TOTAL = 2569;

  logic              clk = 1'b0;
  logic              rst;
  logic [31:0]       cycle = 0;
  int                errors = 0;

  always #0.5 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // clocks and enables as the top builds them
  logic              free_clk;
  logic              bist_clk;
  logic              memory_clk;
  logic              bist_enable;
  logic              memory_enable;
  logic              functional_busy;
  logic              start_pin;
  logic              start_packet;
  logic              start_level;
  logic              start_level_q;
  logic              start_early;
  logic              start;
  logic              drained;

  tps_clock_gate u_gate_free (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (1'b0),
    .gated_clk   (free_clk)
  );

  tps_clock_gate u_gate_bist (
    .clk         (clk),
    .enable      (bist_enable),
    .test_enable (1'b0),
    .gated_clk   (bist_clk)
  );

  tps_clock_gate u_gate_memory (
    .clk         (clk),
    .enable      (memory_enable),
    .test_enable (1'b0),
    .gated_clk   (memory_clk)
  );

  tps_sync u_sync (
    .clk (free_clk),
    .d   (start_pin),
    .q   (start_level)
  );

  logic              request;
  logic              active;
  logic              write_2p;
  logic              read_2p;
  logic [6:0]        address_2p;
  logic              data_2p;
  logic              write_1p;
  logic              read_1p;
  logic [7:0]        address_1p;
  logic              data_1p;
  logic [MACROS-1:0] fail;
  logic              done;
  logic [MACROS-1:0] fail_result;
  logic [15:0]       cycles_2p;
  logic [15:0]       cycles_1p;
  logic [15:0]       cycles_total;

  assign start_early = (start_level && !start_level_q) || start_packet;

  always @(posedge free_clk) begin
    start_level_q <= start_level;
    start <= start_early && !rst;
    bist_enable <= rst || start_early || start || request;
    memory_enable <= rst || active || functional_busy;
  end

  tps_bist #(
    .MACROS (MACROS)
  ) u_bist (
    .clk          (bist_clk),
    .rst          (rst),
    .start        (start),
    .drained      (drained),
    .request      (request),
    .active       (active),
    .write_2p     (write_2p),
    .read_2p      (read_2p),
    .address_2p   (address_2p),
    .data_2p      (data_2p),
    .write_1p     (write_1p),
    .read_1p      (read_1p),
    .address_1p   (address_1p),
    .data_1p      (data_1p),
    .fail         (fail),
    .done         (done),
    .fail_result  (fail_result),
    .cycles_2p    (cycles_2p),
    .cycles_1p    (cycles_1p),
    .cycles_total (cycles_total)
  );

  // memories under test
  logic              rd_en_2p;
  logic [6:0]        rd_addr_2p;
  logic              wr_en_2p;
  logic [6:0]        wr_addr_2p;
  logic [63:0]       wr_data_2p;
  logic [63:0]       rd_data_2p_0;
  logic [63:0]       rd_data_2p_1;
  logic              en_1p;
  logic              we_1p;
  logic [7:0]        addr_1p;
  logic [63:0]       wr_data_1p;
  logic [63:0]       rd_data_1p_0;
  logic [63:0]       rd_data_1p_1;

  tps_sram_2p_128x64 u_sram_2p_0 (
    .clk          (memory_clk),
    .rd_en        (rd_en_2p),
    .rd_addr      (rd_addr_2p),
    .rd_data      (rd_data_2p_0),
    .wr_en        (wr_en_2p),
    .wr_addr      (wr_addr_2p),
    .wr_data      (wr_data_2p),
    .bist_active  (active),
    .bist_write   (write_2p),
    .bist_read    (read_2p),
    .bist_address (address_2p),
    .bist_data    (data_2p),
    .bist_fail    (fail[0])
  );

  tps_sram_2p_128x64 u_sram_2p_1 (
    .clk          (memory_clk),
    .rd_en        (rd_en_2p),
    .rd_addr      (rd_addr_2p),
    .rd_data      (rd_data_2p_1),
    .wr_en        (wr_en_2p),
    .wr_addr      (wr_addr_2p),
    .wr_data      (wr_data_2p),
    .bist_active  (active),
    .bist_write   (write_2p),
    .bist_read    (read_2p),
    .bist_address (address_2p),
    .bist_data    (data_2p),
    .bist_fail    (fail[1])
  );

  tps_sram_1p_256x64 u_sram_1p_0 (
    .clk          (memory_clk),
    .en           (en_1p),
    .we           (we_1p),
    .addr         (addr_1p),
    .wr_data      (wr_data_1p),
    .rd_data      (rd_data_1p_0),
    .bist_active  (active),
    .bist_write   (write_1p),
    .bist_read    (read_1p),
    .bist_address (address_1p),
    .bist_data    (data_1p),
    .bist_fail    (fail[2])
  );

  tps_sram_1p_256x64 u_sram_1p_1 (
    .clk          (memory_clk),
    .en           (en_1p),
    .we           (we_1p),
    .addr         (addr_1p),
    .wr_data      (wr_data_1p),
    .rd_data      (rd_data_1p_1),
    .bist_active  (active),
    .bist_write   (write_1p),
    .bist_read    (read_1p),
    .bist_address (address_1p),
    .bist_data    (data_1p),
    .bist_fail    (fail[3])
  );

  task automatic report_error(input string message);
    errors = errors + 1;
    $display("BENCH ERROR cycle %0d: %s", cycle, message);
  endtask

  // clock gate edge check
  // a gate passes the edge that ends cycle t exactly when its enable was
  // high during t, which the model must keep at the latch's closing edge
  logic              probe_enable;
  logic              probe_test;
  logic              probe_clk;
  logic [31:0]       probe_edges = 0;
  logic [31:0]       probe_expected = 0;

  tps_clock_gate u_gate_probe (
    .clk         (clk),
    .enable      (probe_enable),
    .test_enable (probe_test),
    .gated_clk   (probe_clk)
  );

  initial begin
    probe_enable = 1'b0;
    probe_test = 1'b0;
  end

  always @(posedge probe_clk) begin
    probe_edges <= probe_edges + 1;
  end

  always @(posedge clk) begin
    if (probe_enable || probe_test) begin
      probe_expected <= probe_expected + 1;
    end
    probe_enable <= $urandom_range(0, 1);
    probe_test <= $urandom_range(0, 7) == 0;
  end

  always @(negedge clk) begin
    if (probe_edges !== probe_expected) begin
      report_error($sformatf("gated edges %0d, expected %0d", probe_edges, probe_expected));
      probe_edges = probe_expected;
    end
  end

  // synchronizer latency
  logic [1:0]        pin_history;

  always @(posedge free_clk) begin
    pin_history <= {pin_history[0], start_pin};
  end

  always @(negedge clk) begin
    if (!rst && start_level !== pin_history[1]) begin
      report_error("synchronizer output is not the pin two edges late");
    end
  end

  // functional access and its own reference
  logic [63:0]       shadow_2p [128];
  logic [127:0]      known_2p;
  logic [63:0]       shadow_1p [256];
  logic [255:0]      known_1p;
  logic              checking;
  logic [1:0]        read_valid_2p;
  logic [63:0]       read_expected_2p [2];
  logic [1:0]        read_valid_1p;
  logic [63:0]       read_expected_1p [2];
  int                functional_reads;

  always @(posedge clk) begin
    read_valid_2p[0] <= checking && rd_en_2p && known_2p[rd_addr_2p];
    read_expected_2p[0] <= shadow_2p[rd_addr_2p];
    read_valid_2p[1] <= read_valid_2p[0];
    read_expected_2p[1] <= read_expected_2p[0];
    if (checking && wr_en_2p) begin
      shadow_2p[wr_addr_2p] <= wr_data_2p;
      known_2p[wr_addr_2p] <= 1'b1;
    end
    read_valid_1p[0] <= checking && en_1p && !we_1p && known_1p[addr_1p];
    read_expected_1p[0] <= shadow_1p[addr_1p];
    read_valid_1p[1] <= read_valid_1p[0];
    read_expected_1p[1] <= read_expected_1p[0];
    if (checking && en_1p && we_1p) begin
      shadow_1p[addr_1p] <= wr_data_1p;
      known_1p[addr_1p] <= 1'b1;
    end
  end

  always @(negedge clk) begin
    if (read_valid_2p[1]) begin
      functional_reads = functional_reads + 1;
      if (rd_data_2p_0 !== read_expected_2p[1] || rd_data_2p_1 !== read_expected_2p[1]) begin
        report_error($sformatf("2p read %h %h, expected %h", rd_data_2p_0, rd_data_2p_1, read_expected_2p[1]));
      end
    end
    if (read_valid_1p[1]) begin
      functional_reads = functional_reads + 1;
      if (rd_data_1p_0 !== read_expected_1p[1] || rd_data_1p_1 !== read_expected_1p[1]) begin
        report_error($sformatf("1p read %h %h, expected %h", rd_data_1p_0, rd_data_1p_1, read_expected_1p[1]));
      end
    end
  end

  task automatic random_access(input int count);
    repeat (count) begin
      @(posedge clk);
      rd_en_2p <= $urandom_range(0, 1);
      rd_addr_2p <= $urandom_range(0, 127);
      wr_en_2p <= $urandom_range(0, 1);
      wr_addr_2p <= $urandom_range(0, 127);
      wr_data_2p <= {$urandom, $urandom};
      en_1p <= $urandom_range(0, 3) != 0;
      we_1p <= $urandom_range(0, 1);
      addr_1p <= $urandom_range(0, 255);
      wr_data_1p <= {$urandom, $urandom};
    end
    @(posedge clk);
    rd_en_2p <= 1'b0;
    wr_en_2p <= 1'b0;
    en_1p <= 1'b0;
    we_1p <= 1'b0;
  endtask

  // a read and a write of one 2p word in one cycle is never relied on
  always @(negedge clk) begin
    if (rd_en_2p && wr_en_2p && rd_addr_2p == wr_addr_2p) begin
      wr_addr_2p = rd_addr_2p + 7'd1;
    end
  end

  task automatic read_all();
    for (int word = 0; word < 256; word++) begin
      @(posedge clk);
      rd_en_2p <= word < 128;
      rd_addr_2p <= word[6:0];
      en_1p <= 1'b1;
      we_1p <= 1'b0;
      addr_1p <= word[7:0];
    end
    @(posedge clk);
    rd_en_2p <= 1'b0;
    en_1p <= 1'b0;
  endtask

  // checked access: read all, fill every word, mixed traffic, read all
  task automatic functional_test(input string label);
    int reads_before;
    reads_before = functional_reads;
    functional_busy <= 1'b1;
    @(posedge clk);
    checking <= 1'b1;
    read_all();
    for (int word = 0; word < 256; word++) begin
      @(posedge clk);
      wr_en_2p <= word < 128;
      wr_addr_2p <= word[6:0];
      wr_data_2p <= {$urandom, $urandom};
      rd_en_2p <= word > 0 && word <= 128;
      rd_addr_2p <= word[6:0] - 7'd1;
      en_1p <= 1'b1;
      we_1p <= 1'b1;
      addr_1p <= word[7:0];
      wr_data_1p <= {$urandom, $urandom};
    end
    random_access(2000);
    read_all();
    repeat (4) @(posedge clk);
    checking <= 1'b0;
    functional_busy <= 1'b0;
    if (functional_reads - reads_before < 2000) begin
      report_error($sformatf("%s: only %0d functional reads checked", label, functional_reads - reads_before));
    end
    $display("functional %s: %0d reads checked", label, functional_reads - reads_before);
  endtask

  // stuck-at cell, held by rewriting it on every falling edge
  logic              stuck_on;
  int                stuck_macro;
  int                stuck_word;
  int                stuck_bit;
  logic              stuck_value;

  always @(negedge clk) begin
    if (stuck_on) begin
      case (stuck_macro)
        0: u_sram_2p_0.u_mem.mem[stuck_word][stuck_bit] = stuck_value;
        1: u_sram_2p_1.u_mem.mem[stuck_word][stuck_bit] = stuck_value;
        2: u_sram_1p_0.u_mem.mem[stuck_word][stuck_bit] = stuck_value;
        default: u_sram_1p_1.u_mem.mem[stuck_word][stuck_bit] = stuck_value;
      endcase
    end
  end

  // run observation
  logic              done_q;
  logic [MACROS-1:0] fail_result_q;
  int                start_cycle;
  int                done_cycle;
  int                drained_cycle;
  int                accepted;
  int                finished = 0;

  always @(posedge clk) begin
    done_q <= done;
    fail_result_q <= fail_result;
    if (!rst && start && !request) begin
      start_cycle = cycle;
      drained_cycle = -1;
      accepted = accepted + 1;
    end
    if (!rst && request && drained && !active && drained_cycle < 0) begin
      drained_cycle = cycle;
    end
    if (!rst && done && !done_q) begin
      done_cycle = cycle;
      finished = finished + 1;
    end
  end

  // result pins follow the multicycle rule
  always @(negedge clk) begin
    if (!rst && fail_result !== fail_result_q && done === done_q) begin
      report_error("fail_result changed while done held");
    end
    if (!rst && !active && (write_2p || read_2p || write_1p || read_1p)) begin
      report_error("test bus busy while not active");
    end
    if (!rst && active && !request) begin
      report_error("active without request");
    end
  end

  // no unknown control output once reset has acted
  logic              reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  always @(negedge clk) begin
    if (reset_seen && !rst && $isunknown({request, active, done, fail_result, fail, cycles_2p, cycles_1p,
        cycles_total, write_2p, read_2p, write_1p, read_1p})) begin
      report_error("unknown control output after reset");
    end
  end

  task automatic pulse_packet();
    @(posedge clk);
    start_packet <= 1'b1;
    @(posedge clk);
    start_packet <= 1'b0;
  endtask

  task automatic wait_done(input int target);
    int limit;
    limit = 0;
    @(posedge clk);
    while (finished < target && limit < 30000) begin
      @(posedge clk);
      limit = limit + 1;
    end
    if (limit >= 30000) begin
      report_error("no done");
    end

    // request stays high through the four cycles of rest after done
    repeat (2) @(posedge clk);
    if (!request) begin
      report_error("request fell before the rest after done ended");
    end
    repeat (4) @(posedge clk);
  endtask

  task automatic check_run(input string label, input logic [MACROS-1:0] fail_expected, input int wait_cycles);
    if (!done) begin
      report_error($sformatf("%s: done low", label));
    end
    if (request || active) begin
      report_error($sformatf("%s: request or active high after the run", label));
    end
    if (fail_result !== fail_expected) begin
      report_error($sformatf("%s: fail_result %b, expected %b", label, fail_result, fail_expected));
    end
    if (cycles_2p != CYCLES_2P || cycles_1p != CYCLES_1P) begin
      report_error($sformatf("%s: group cycles %0d and %0d", label, cycles_2p, cycles_1p));
    end
    if (cycles_total != done_cycle - start_cycle) begin
      report_error($sformatf("%s: cycles_total %0d, measured %0d", label, cycles_total, done_cycle - start_cycle));
    end
    if (cycles_total != CYCLES_TOTAL + wait_cycles) begin
      report_error($sformatf("%s: cycles_total %0d, expected %0d", label, cycles_total, CYCLES_TOTAL + wait_cycles));
    end
    $display("run %s: fail %b, cycles 2p %0d, 1p %0d, total %0d", label, fail_result, cycles_2p, cycles_1p,
             cycles_total);
  endtask

  task automatic check_zero(input string label);
    int dirty;
    dirty = 0;
    for (int word = 0; word < 128; word++) begin
      if (u_sram_2p_0.u_mem.mem[word] !== 64'd0 || u_sram_2p_1.u_mem.mem[word] !== 64'd0) begin
        dirty = dirty + 1;
      end
    end
    for (int word = 0; word < 256; word++) begin
      if (u_sram_1p_0.u_mem.mem[word] !== 64'd0 || u_sram_1p_1.u_mem.mem[word] !== 64'd0) begin
        dirty = dirty + 1;
      end
    end
    if (dirty != 0) begin
      report_error($sformatf("%s: %0d words not zero", label, dirty));
    end
  endtask

  // after a run every word reads zero through the functional ports too
  task automatic expect_zero_contents();
    for (int word = 0; word < 128; word++) begin
      shadow_2p[word] = 64'd0;
    end
    for (int word = 0; word < 256; word++) begin
      shadow_1p[word] = 64'd0;
    end
    known_2p = '1;
    known_1p = '1;
  endtask

  task automatic stuck_run(input int macro, input int word, input int position, input logic value);
    int target;
    stuck_macro = macro;
    stuck_word = word;
    stuck_bit = position;
    stuck_value = value;
    stuck_on = 1'b1;
    target = finished + 1;
    pulse_packet();
    wait_done(target);
    stuck_on = 1'b0;
    check_run($sformatf("stuck-at-%0d macro %0d word %0d bit %0d", value, macro, word, position),
              MACROS'(1) << macro, 0);
  endtask

  int target;

  initial begin
    rst = 1'b1;
    read_valid_2p = '0;
    read_valid_1p = '0;
    start_pin = 1'b0;
    start_packet = 1'b0;
    drained = 1'b1;
    functional_busy = 1'b0;
    checking = 1'b0;
    stuck_on = 1'b0;
    accepted = 0;
    functional_reads = 0;
    known_2p = '0;
    known_1p = '0;
    rd_en_2p = 1'b0;
    rd_addr_2p = 7'd0;
    wr_en_2p = 1'b0;
    wr_addr_2p = 7'd0;
    wr_data_2p = 64'd0;
    en_1p = 1'b0;
    we_1p = 1'b0;
    addr_1p = 8'd0;
    wr_data_1p = 64'd0;
    repeat (8) @(posedge clk);
    rst <= 1'b0;
    repeat (4) @(posedge clk);
    if (request || active || done || fail_result != '0) begin
      report_error("not idle after reset");
    end

    functional_test("before");

    // clean run from the pin, functional traffic ignored meanwhile
    target = finished + 1;
    start_pin <= 1'b1;
    functional_busy <= 1'b1;
    random_access(2000);
    functional_busy <= 1'b0;
    wait_done(target);
    start_pin <= 1'b0;
    check_run("clean", '0, 0);
    check_zero("clean");
    expect_zero_contents();
    functional_test("after clean");

    stuck_run(1, 77, 13, 1'b1);
    stuck_run(2, 255, 63, 1'b0);
    stuck_run(0, 0, 0, 1'b0);
    stuck_run(3, 128, 31, 1'b1);

    // start while the datapath drains, with a second start meanwhile
    drained <= 1'b0;
    target = finished + 1;
    pulse_packet();
    repeat (40) @(posedge clk);
    if (!request || active || done) begin
      report_error("drain wait: request, active, done not 1, 0, 0");
    end
    pulse_packet();
    repeat (20) @(posedge clk);
    drained <= 1'b1;
    wait_done(target);
    check_run("drain wait", '0, drained_cycle - start_cycle - 1);
    if (drained_cycle - start_cycle - 1 < 60) begin
      report_error("drain wait too short");
    end

    // start during a run is ignored
    accepted = 0;
    target = finished + 1;
    pulse_packet();
    repeat (1000) @(posedge clk);
    pulse_packet();
    start_pin <= 1'b1;
    wait_done(target);
    start_pin <= 1'b0;
    check_run("start ignored", '0, 0);
    if (accepted != 1) begin
      report_error($sformatf("%0d starts accepted in one run", accepted));
    end
    check_zero("start ignored");

    // reset in mid-run, then a clean run
    target = finished + 1;
    pulse_packet();
    repeat (1500) @(posedge clk);
    rst <= 1'b1;
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (4) @(posedge clk);
    if (request || active || done || fail_result != '0 || fail != '0) begin
      report_error("not idle after reset in mid-run");
    end
    target = finished + 1;
    pulse_packet();
    wait_done(target);
    check_run("after reset", '0, 0);
    check_zero("after reset");
    expect_zero_contents();
    functional_test("after reset");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
