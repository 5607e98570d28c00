`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int DEPTH = 65536;
  localparam int MARGIN = 64;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  tps dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .in_valid(1'b0),
    .in_data(192'b0),
    .in_ready(),
    .out_ready(1'b0),
    .out_valid(),
    .out_data(),
    .bist_start(1'b0),
    .bist_done(),
    .bist_fail()
  );

  always #5 clk = ~clk;

  logic [CHAINS-1:0] applied [DEPTH];
  logic [CHAINS-1:0] observed [DEPTH];
  int expected_length [CHAINS];
  int expected_inversion [CHAINS];
  logic [31:0] state [CHAINS];
  logic [CHAINS-1:0] level;
  int countdown [CHAINS];

  function automatic logic [31:0] xorshift(logic [31:0] value);
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // Finds the number of cycles after which every later output bit equals the input bit that many cycles
  // before it, and the polarity of the first such bit, or -1 for both.
  task automatic measure(input int chain, input int cycles, output int length, output int inversion);
    logic flip;
    bit match;
    length = -1;
    inversion = -1;
    for (int delay = 1; delay + MARGIN <= cycles && length < 0; delay++) begin
      flip = observed[delay][chain] ^ applied[0][chain];
      match = flip !== 1'bx;
      for (int cycle = delay; cycle < cycles && match; cycle++) begin
        if (observed[cycle][chain] !== (applied[cycle - delay][chain] ^ flip)) begin
          match = 1'b0;
        end
      end
      if (match) begin
        length = delay;
        inversion = flip;
      end
    end
  endtask

  initial begin
    string path;
    int file;
    int chain;
    int length;
    int inversion;
    int longest;
    int cycles;
    int errors;
    string lengths;

    // database counts
    if (!$value$plusargs("chains=%s", path)) begin
      $display("scan_shift: no +chains file");
      $display("scan_shift: FAIL");
      $finish;
    end
    for (int index = 0; index < CHAINS; index++) begin
      expected_length[index] = -1;
    end
    file = $fopen(path, "r");
    longest = 0;
    while (file != 0 && $fscanf(file, "%d %d %d", chain, length, inversion) == 3) begin
      if (chain >= 0 && chain < CHAINS) begin
        expected_length[chain] = length;
        expected_inversion[chain] = inversion;
      end
      if (length > longest) begin
        longest = length;
      end
    end
    cycles = 2 * longest + MARGIN;
    if (file == 0 || cycles > DEPTH) begin
      $display("scan_shift: cannot use %s (longest chain %0d)", path, longest);
      $display("scan_shift: FAIL");
      $finish;
    end

    // shift
    // Each chain input toggles after 16 to 143 cycles at random, so every edge still passes every flop but few
    // flops change in any one cycle, which keeps the event-driven simulation of the whole netlist short.
    // Inputs change on the falling edge, and scan_out is sampled there before the new bit is applied, so a
    // chain of n flops shows each bit n samples later.
    for (int index = 0; index < CHAINS; index++) begin
      state[index] = 32'h9e3779b9 * (index + 1);
      level[index] = 1'b0;
      countdown[index] = index;
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      observed[cycle] = scan_out;
      for (int index = 0; index < CHAINS; index++) begin
        if (countdown[index] == 0) begin
          state[index] = xorshift(state[index]);
          countdown[index] = 16 + state[index][6:0];
          level[index] = ~level[index];
        end else begin
          countdown[index]--;
        end
      end
      applied[cycle] = level;
      scan_in = level;
    end

    // compare
    errors = 0;
    lengths = "";
    for (int index = 0; index < CHAINS; index++) begin
      measure(index, cycles, length, inversion);
      if (length == expected_length[index] && inversion == expected_inversion[index]) begin
        $display("chain %2d: length %0d, inversion %0d", index, length, inversion);
      end else begin
        $display("chain %2d: length %0d, inversion %0d, database %0d and %0d: MISMATCH", index, length, inversion,
                 expected_length[index], expected_inversion[index]);
        errors++;
      end
      lengths = {lengths, $sformatf(" %0d", length)};
    end
    $display("shifted %0d cycles", cycles);
    if (errors == 0) begin
      $display("scan_shift: PASS, %0d chains, lengths%s", CHAINS, lengths);
    end else begin
      $display("scan_shift: FAIL");
    end
    $finish;
  end

endmodule
