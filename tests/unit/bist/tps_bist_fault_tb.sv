`timescale 1ns/1ps

module tps_bist_fault_tb;

  localparam int LANES = 4;
  localparam int MACROS = 2 * LANES + 7;
  localparam int MACROS_TWO_PORT = 2 * LANES + 3;
  localparam int BIST_LIMIT = 20000;
  localparam int READ_LIMIT = 2000;
  localparam int READ_SETTLE = 32;
  localparam real DRIVE_DELAY = 0.125;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              bist_start = 1'b0;
  logic              bist_done;
  logic [MACROS-1:0] bist_fail;
  logic              in_valid = 1'b0;
  logic [191:0]      in_data = '0;
  logic              in_ready;
  logic              out_valid;
  logic [63:0]       out_data;
  logic [15:0]       scan_out;
  int                cycle = 0;
  int                errors = 0;

  always #0.5 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  tps #(
    .LANES (LANES)
  ) u_dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (in_valid),
    .in_data    (in_data),
    .in_ready   (in_ready),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_ready  (1'b1),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (16'd0),
    .scan_out   (scan_out),
    .bist_start (bist_start),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail)
  );

  // macro index as bist_fail orders it
  function automatic string macro_path(input int macro);
    case (macro)
      0: return "u_ingress.g_fifo[0].u_fifo";
      1: return "u_ingress.g_fifo[1].u_fifo";
      2: return "u_ingress.g_fifo[2].u_fifo";
      3: return "g_lane[0].u_lane.u_live";
      4: return "g_lane[1].u_lane.u_live";
      5: return "g_lane[2].u_lane.u_live";
      6: return "g_lane[3].u_lane.u_live";
      7: return "g_lane[0].u_closed";
      8: return "g_lane[1].u_closed";
      9: return "g_lane[2].u_closed";
      10: return "g_lane[3].u_closed";
      11: return "u_factor_bank_0";
      12: return "u_factor_bank_1";
      13: return "u_whiten.u_chan_0";
      14: return "u_whiten.u_chan_1";
      default: return "none";
    endcase
  endfunction

  function automatic logic [63:0] peek(input int macro, input int word);
    case (macro)
      0: return u_dut.u_ingress.g_fifo[0].u_fifo.u_mem.mem[word];
      1: return u_dut.u_ingress.g_fifo[1].u_fifo.u_mem.mem[word];
      2: return u_dut.u_ingress.g_fifo[2].u_fifo.u_mem.mem[word];
      3: return u_dut.g_lane[0].u_lane.u_live.u_mem.mem[word];
      4: return u_dut.g_lane[1].u_lane.u_live.u_mem.mem[word];
      5: return u_dut.g_lane[2].u_lane.u_live.u_mem.mem[word];
      6: return u_dut.g_lane[3].u_lane.u_live.u_mem.mem[word];
      7: return u_dut.g_lane[0].u_closed.u_mem.mem[word];
      8: return u_dut.g_lane[1].u_closed.u_mem.mem[word];
      9: return u_dut.g_lane[2].u_closed.u_mem.mem[word];
      10: return u_dut.g_lane[3].u_closed.u_mem.mem[word];
      11: return u_dut.u_factor_bank_0.u_mem.mem[word];
      12: return u_dut.u_factor_bank_1.u_mem.mem[word];
      13: return u_dut.u_whiten.u_chan_0.u_mem.mem[word];
      14: return u_dut.u_whiten.u_chan_1.u_mem.mem[word];
      default: return 64'd0;
    endcase
  endfunction

  task automatic poke(input int macro, input int word, input int position, input logic value);
    case (macro)
      0: u_dut.u_ingress.g_fifo[0].u_fifo.u_mem.mem[word][position] = value;
      1: u_dut.u_ingress.g_fifo[1].u_fifo.u_mem.mem[word][position] = value;
      2: u_dut.u_ingress.g_fifo[2].u_fifo.u_mem.mem[word][position] = value;
      3: u_dut.g_lane[0].u_lane.u_live.u_mem.mem[word][position] = value;
      4: u_dut.g_lane[1].u_lane.u_live.u_mem.mem[word][position] = value;
      5: u_dut.g_lane[2].u_lane.u_live.u_mem.mem[word][position] = value;
      6: u_dut.g_lane[3].u_lane.u_live.u_mem.mem[word][position] = value;
      7: u_dut.g_lane[0].u_closed.u_mem.mem[word][position] = value;
      8: u_dut.g_lane[1].u_closed.u_mem.mem[word][position] = value;
      9: u_dut.g_lane[2].u_closed.u_mem.mem[word][position] = value;
      10: u_dut.g_lane[3].u_closed.u_mem.mem[word][position] = value;
      11: u_dut.u_factor_bank_0.u_mem.mem[word][position] = value;
      12: u_dut.u_factor_bank_1.u_mem.mem[word][position] = value;
      13: u_dut.u_whiten.u_chan_0.u_mem.mem[word][position] = value;
      14: u_dut.u_whiten.u_chan_1.u_mem.mem[word][position] = value;
      default: ;
    endcase
  endtask

  // configuration reads
  function automatic logic [191:0] read_word(input logic [7:0] address);
    logic [191:0] word;
    word = '0;
    word[191:190] = 2'd2;
    word[189] = 1'b1;
    word[183:176] = address;
    return word;
  endfunction

  logic [63:0]       egress_word [$];

  always @(negedge clk) begin
    if (rst_n === 1'b1 && out_valid === 1'b1) begin
      egress_word.push_back(out_data);
    end
  end

  // Ingress words change a little after the rising edge. Set on the edge
  // itself they race the block's input registers, and under Verilator a
  // read goes unanswered.
  task automatic send_read(input logic [7:0] address);
    int waited;
    in_data = read_word(address);
    in_valid = 1'b1;
    waited = 0;
    forever begin
      @(negedge clk);
      if (in_ready === 1'b1) begin
        break;
      end
      waited = waited + 1;
      if (waited >= READ_LIMIT) begin
        $display("BENCH ERROR: read of register %h not accepted in %0d cycles", address, READ_LIMIT);
        errors = errors + 1;
        break;
      end
    end
    @(posedge clk);
    #(DRIVE_DELAY);
    in_valid = 1'b0;
  endtask

  logic [7:0]        read_address [3] = '{8'h0A, 8'h04, 8'h0B};
  logic [31:0]       register_value [3];
  logic              register_known [3];

  task automatic read_registers();
    int waited;
    logic [63:0] word;
    @(posedge clk);
    #(DRIVE_DELAY);
    foreach (read_address[index]) begin
      register_known[index] = 1'b0;
      send_read(read_address[index]);
    end
    waited = 0;
    while (egress_word.size() < $size(read_address) && waited < READ_LIMIT) begin
      @(posedge clk);
      waited = waited + 1;
    end
    repeat (READ_SETTLE) @(posedge clk);

    if (egress_word.size() != $size(read_address)) begin
      $display("BENCH ERROR: %0d egress words for %0d register reads", egress_word.size(), $size(read_address));
      errors = errors + 1;
    end
    foreach (egress_word[index]) begin
      word = egress_word[index];
      if (index >= $size(read_address)) begin
        $display("BENCH ERROR: extra egress word %h", word);
        errors = errors + 1;
      end else if (word[63:62] !== 2'd2 || word[55:48] !== read_address[index] || word[47:32] !== 16'd0
                   || word[61:56] !== 6'd0) begin
        $display("BENCH ERROR: register read of %h answered with %h", read_address[index], word);
        errors = errors + 1;
      end else begin
        register_value[index] = word[31:0];
        register_known[index] = 1'b1;
      end
    end
  endtask

  // fault under test
  typedef enum int {NONE, STUCK, COUPLING, UPSET, UNKNOWN} kind_t;

  string             fault = "none";
  kind_t             kind = NONE;
  int                target = -1;
  int                expect_macro;
  int                victim_word;
  int                victim_bit;
  logic              victim_value;
  int                aggressor_word;
  int                aggressor_bit;
  logic              aggressor_last;
  logic              armed = 1'b0;
  logic              upset_done = 1'b0;
  int                effects = 0;

  // Cells are rewritten on the falling edge, between the macro's write and
  // its next read, because force on one bit of a memory array is not
  // supported alike by both simulators.
  logic [63:0]       victim_now;
  logic [63:0]       aggressor_now;

  always @(negedge clk) begin
    if (armed) begin
      victim_now = peek(target, victim_word);
      case (kind)
        STUCK: begin
          if (victim_now[victim_bit] !== victim_value) begin
            effects = effects + 1;
          end
          poke(target, victim_word, victim_bit, victim_value);
        end
        COUPLING: begin
          aggressor_now = peek(target, aggressor_word);
          if (aggressor_last === 1'b0 && aggressor_now[aggressor_bit] === 1'b1) begin
            if (victim_now[victim_bit] !== victim_value) begin
              effects = effects + 1;
            end
            poke(target, victim_word, victim_bit, victim_value);
          end
          aggressor_last = aggressor_now[aggressor_bit];
        end
        UPSET: begin
          // the 1p group's final element reads word 255 last, so a flip
          // there reaches only the run's last compare
          if (!upset_done && u_dut.u_bist.g_group[1].sequencing === 1'b1
              && u_dut.u_bist.g_group[1].element == 3'd5) begin
            poke(target, victim_word, victim_bit, victim_value);
            upset_done = 1'b1;
            effects = effects + 1;
          end
        end
        default: ;
      endcase
    end
  end

  // run
  int                start_cycle;
  int                done_cycle;
  logic [MACROS-1:0] expected;
  logic              wait_timeout;
  logic              held_result;
  logic              done_fell;
  string             result;
  logic [31:0]       fail_expected;
  logic [31:0]       fail_register;
  logic [31:0]       status;
  logic [31:0]       bist_cycles;

  initial begin
    void'($value$plusargs("fault=%s", fault));
    void'($value$plusargs("macro=%d", target));
    if (fault == "none") begin
      kind = NONE;
    end else if (fault == "stuck") begin
      kind = STUCK;
    end else if (fault == "coupling") begin
      kind = COUPLING;
    end else if (fault == "upset") begin
      kind = UPSET;
    end else begin
      kind = UNKNOWN;
    end
    expect_macro = kind == NONE ? -1 : target;
    void'($value$plusargs("expect=%d", expect_macro));
    expected = expect_macro < 0 ? '0 : MACROS'(1) << expect_macro;

    case (kind)
      NONE: ;
      STUCK: begin
        victim_word = 200;
        victim_bit = 50;
        victim_value = 1'b1;
      end
      COUPLING: begin
        aggressor_word = 20;
        aggressor_bit = 7;
        victim_word = 21;
        victim_bit = 40;
        victim_value = 1'b0;
      end
      UPSET: begin
        victim_word = 255;
        victim_bit = 9;
        victim_value = 1'b1;
      end
      default: begin
        $display("BENCH ERROR: unknown fault %s", fault);
        errors = errors + 1;
      end
    endcase
    if (kind != NONE && (target < 0 || target >= MACROS)) begin
      $display("BENCH ERROR: fault %s needs +macro=0..%0d", fault, MACROS - 1);
      errors = errors + 1;
    end
    if (kind == UPSET && target < MACROS_TWO_PORT) begin
      $display("BENCH ERROR: the upset case needs a 256x64 macro");
      errors = errors + 1;
    end

    // reset, then a start from the pin once the datapath is idle
    // Registers start at random under Verilator, so the design's assertions
    // are held off until reset has acted. Under Icarus they start unknown,
    // which the assertions' reset guards already skip.
`ifdef VERILATOR
    $assertoff(0, u_dut);
`endif
    repeat (16) @(posedge clk);
`ifdef VERILATOR
    $asserton(0, u_dut);
`endif
    rst_n <= 1'b1;
    repeat (32) @(posedge clk);
    if (bist_done !== 1'b0 || bist_fail !== '0) begin
      $display("BENCH ERROR: bist_done %b, bist_fail %b after reset", bist_done, bist_fail);
      errors = errors + 1;
    end
    if (kind == COUPLING) begin
      aggressor_now = peek(target, aggressor_word);
      aggressor_last = aggressor_now[aggressor_bit];
    end
    armed = 1'b1;

    start_cycle = cycle;
    bist_start <= 1'b1;
    repeat (4) @(posedge clk);
    bist_start <= 1'b0;
    wait_timeout = 1'b1;
    for (int count = 0; count < BIST_LIMIT; count++) begin
      @(posedge clk);
      if (bist_done === 1'b1) begin
        wait_timeout = 1'b0;
        break;
      end
    end
    done_cycle = cycle;
    armed = 1'b0;
    repeat (4) @(posedge clk);

    // per-macro result
    for (int macro = 0; macro < MACROS; macro++) begin
      if (bist_fail[macro] === 1'b1) begin
        result = "fail";
      end else if (bist_fail[macro] === 1'b0) begin
        result = "pass";
      end else begin
        result = "unknown";
      end
      $display("macro %2d %-28s %s cycles %0d result %s", macro, macro_path(macro),
               macro < MACROS_TWO_PORT ? "2p 128x64" : "1p 256x64",
               macro < MACROS_TWO_PORT ? u_dut.u_bist.cycles_2p : u_dut.u_bist.cycles_1p, result);
    end
    $display("run %s macro %0d: start to bist_done %0d cycles, cycles_total %0d, fault acted %0d times",
             fault, target, done_cycle - start_cycle, u_dut.u_bist.cycles_total, effects);

    if (wait_timeout) begin
      $display("BENCH ERROR: no bist_done within %0d cycles", BIST_LIMIT);
      errors = errors + 1;
    end
    if (kind != NONE && effects == 0) begin
      $display("BENCH ERROR: the injected fault never changed a cell");
      errors = errors + 1;
    end
    if (bist_fail !== expected) begin
      $display("BENCH ERROR: bist_fail %b, expected %b", bist_fail, expected);
      errors = errors + 1;
    end

    // registers read through the ingress
    read_registers();
    fail_expected = 32'(expected);
    if (register_known[0] && register_known[1] && register_known[2]) begin
      fail_register = register_value[0];
      status = register_value[1];
      bist_cycles = register_value[2];
      $display("registers %s macro %0d: BIST_FAIL %h, STATUS %h, BIST_CYCLES %0d",
               fault, target, fail_register, status, bist_cycles);
      if (fail_register !== fail_expected) begin
        $display("BENCH ERROR: BIST_FAIL reads %h, expected %h", fail_register, fail_expected);
        errors = errors + 1;
      end
      if (status[5] !== 1'b1) begin
        $display("BENCH ERROR: STATUS reads %h, BIST_DONE (bit 5) is not set", status);
        errors = errors + 1;
      end
      if (status[6] !== (fail_expected != '0)) begin
        $display("BENCH ERROR: STATUS reads %h, BIST_FAIL (bit 6) is %b, expected %b",
                 status, status[6], fail_expected != '0);
        errors = errors + 1;
      end
      if (^bist_cycles === 1'bx || bist_cycles == 0 || bist_cycles > BIST_LIMIT) begin
        $display("BENCH ERROR: BIST_CYCLES reads %0d, expected 1 to %0d", bist_cycles, BIST_LIMIT);
        errors = errors + 1;
      end
    end else begin
      $display("BENCH ERROR: the registers were not all read back");
      errors = errors + 1;
    end

    // a second run, with the fault taken out: the first run's result stays
    // on bist_fail until the second run ends, and then clears
    bist_start <= 1'b1;
    repeat (4) @(posedge clk);
    bist_start <= 1'b0;
    wait_timeout = 1'b1;
    held_result = 1'b1;
    done_fell = 1'b0;
    for (int count = 0; count < BIST_LIMIT; count++) begin
      @(posedge clk);
      if (bist_done === 1'b0) begin
        done_fell = 1'b1;
      end
      if (done_fell && bist_done === 1'b1) begin
        wait_timeout = 1'b0;
        break;
      end
      if (bist_fail !== expected) begin
        held_result = 1'b0;
      end
    end
    repeat (6) @(posedge clk);
    if (wait_timeout) begin
      $display("BENCH ERROR: the second run gave no bist_done within %0d cycles", BIST_LIMIT);
      errors = errors + 1;
    end
    if (!held_result) begin
      $display("BENCH ERROR: bist_fail left %b during the second run", expected);
      errors = errors + 1;
    end
    if (bist_fail !== '0) begin
      $display("BENCH ERROR: bist_fail %b after the second run, which had no fault", bist_fail);
      errors = errors + 1;
    end
    $display("second run %s macro %0d: bist_fail kept %b until its end, then %b", fault, target,
             held_result, bist_fail);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
