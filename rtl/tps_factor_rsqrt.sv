module tps_factor_rsqrt #(
  parameter int TAG_BITS = 7
) (
  input  logic                clk,
  input  logic                rst,

  input  logic                pivot_valid,
  input  logic signed [31:0]  pivot,
  input  logic [TAG_BITS-1:0] pivot_tag,
  output logic                pivot_ready,

  output logic                result_valid,
  output logic [16:0]         mantissa,
  output logic [2:0]          half_shift,
  output logic                floored,
  output logic [TAG_BITS-1:0] result_tag,
  output logic                idle
);

  localparam logic signed [31:0] PIVOT_FLOOR = 32'sd16384;
  localparam logic [17:0] THREE = 18'd196608;

  // seed of index n is round(2^16 / sqrt((n + 0.5) / 64)), the largest s
  // with (2s - 1)^2 (2n + 1) <= 2^41, found exactly in integers
  function automatic logic [64*17-1:0] seed_table();
    logic [64*17-1:0] table_bits;
    longint unsigned  low;
    longint unsigned  high;
    longint unsigned  middle;
    table_bits = '0;
    for (int index = 16; index < 64; index++) begin
      low = 0;
      high = 1 << 18;
      while (low < high) begin
        middle = (low + high + 1) / 2;
        if ((2 * middle - 1) * (2 * middle - 1) * longint'(2 * index + 1) <= (longint'(1) << 41)) begin
          low = middle;
        end else begin
          high = middle - 1;
        end
      end
      table_bits[index*17 +: 17] = 17'(low);
    end
    return table_bits;
  endfunction

  // the first square of each seed is a table too, which saves a multiply
  function automatic logic [64*18-1:0] square_table(input logic [64*17-1:0] seeds);
    logic [64*18-1:0] table_bits;
    longint unsigned  seed;
    table_bits = '0;
    for (int index = 16; index < 64; index++) begin
      seed = longint'(seeds[index*17 +: 17]);
      table_bits[index*18 +: 18] = 18'((seed * seed) >> 16);
    end
    return table_bits;
  endfunction

  localparam logic [64*17-1:0] SEEDS = seed_table();
  localparam logic [64*18-1:0] SQUARES = square_table(SEEDS);

  // floor and even shift
  logic                front_valid;
  logic                front_floored;
  logic [29:0]         front_pivot;
  logic [3:0]          front_shift;
  logic [TAG_BITS-1:0] front_tag;
  logic                front_advance;
  logic                floor_now;
  logic [29:0]         floored_pivot;
  logic [4:0]          length;
  logic [3:0]          shift;

  assign floor_now = pivot < PIVOT_FLOOR;
  assign floored_pivot = floor_now ? 30'd16384 : pivot[29:0];

  always_comb begin
    length = 5'd15;
    for (int bit_index = 15; bit_index < 30; bit_index++) begin
      if (floored_pivot[bit_index]) begin
        length = 5'(bit_index + 1);
      end
    end
  end

  assign shift = 4'((length - 5'd15) & 5'b11110);

  assign pivot_ready = !front_valid || front_advance;

  always_ff @(posedge clk) begin
    if (pivot_valid && pivot_ready) begin
      front_floored <= floor_now;
      front_pivot <= floored_pivot;
      front_shift <= shift;
      front_tag <= pivot_tag;
    end
  end

  // normal and table lookup
  logic                table_valid;
  logic                table_advance;
  logic [15:0]         table_normal;
  logic [16:0]         table_seed;
  logic [17:0]         table_square;
  logic [2:0]          table_half_shift;
  logic                table_floored;
  logic [TAG_BITS-1:0] table_tag;
  logic [15:0]         normal;

  assign normal = 16'(front_pivot >> front_shift);
  assign front_advance = front_valid && (!table_valid || table_advance);

  always_ff @(posedge clk) begin
    if (front_advance) begin
      table_normal <= normal;
      table_seed <= SEEDS[normal[15:10]*17 +: 17];
      table_square <= SQUARES[normal[15:10]*18 +: 18];
      table_half_shift <= front_shift[3:1];
      table_floored <= front_floored;
      table_tag <= front_tag;
    end
  end

  // newton steps, fifteen cycles a pivot. a multiply takes three steps:
  // partial products of the three 6-bit parts of the second operand, their
  // sum, and the next operands from that sum. operands are
  // loaded into registers a step ahead, so each multiplier is fed straight
  // from flops. a pivot goes to the first free of three cores, at least six
  // cycles after the last start, so that results stay as far apart as the
  // pivot store expects
  localparam int CORES = 3;
  localparam int STEPS = 15;

  logic [CORES-1:0] core_busy;
  logic [CORES-1:0] core_free;
  logic [CORES-1:0] core_start;
  logic [CORES-1:0] core_early;
  logic [CORES-1:0] core_last;
  logic             spaced;

  assign spaced = core_early == '0;
  assign table_advance = table_valid && spaced && core_free != '0;

  always_comb begin
    core_start = '0;
    for (int core = CORES - 1; core >= 0; core--) begin
      if (core_free[core]) begin
        core_start = '0;
        core_start[core] = table_advance;
      end
    end
  end

  logic [16:0]         core_mantissa [CORES];
  logic [2:0]          core_half_shift [CORES];
  logic                core_floored [CORES];
  logic [TAG_BITS-1:0] core_tag [CORES];

  for (genvar core = 0; core < CORES; core++) begin : g_core
    logic [STEPS-1:0] step;
    logic [15:0]      normal;
    logic [16:0]      seed;
    logic [16:0]      estimate;
    logic [35:0]      product;
    logic [16:0]      multiplicands [3];
    logic [17:0]      multiplier_b;
    logic [23:0]      partials [3];

    assign core_free[core] = !core_busy[core] || step[STEPS-1];
    assign core_early[core] = |step[4:0];
    assign core_last[core] = step[STEPS-1];
    assign core_mantissa[core] = product[33:17];

    // operand load steps
    always_ff @(posedge clk) begin
      if (core_start[core]) begin
        normal <= table_normal;
        seed <= table_seed;
        core_half_shift[core] <= table_half_shift;
        core_floored[core] <= table_floored;
        core_tag[core] <= table_tag;
        multiplier_b <= table_square;
      end
      if (step[2]) begin
        multiplier_b <= THREE - product[33:16];
      end
      if (step[5]) begin
        estimate <= product[33:17];
        multiplier_b <= 18'(product[33:17]);
      end
      if (step[8]) begin
        multiplier_b <= product[33:16];
      end
      if (step[11]) begin
        multiplier_b <= THREE - product[33:16];
      end
    end

    // the first operand is loaded into one register for each part, kept
    // apart in synthesis so that each copy feeds a single multiplier
    for (genvar part = 0; part < 3; part++) begin : g_part
      logic [16:0] copy;

      (* keep *) always_ff @(posedge clk) begin
        if (core_start[core]) begin
          copy <= 17'(table_normal);
        end
        if (step[2]) begin
          copy <= seed;
        end
        if (step[5]) begin
          copy <= product[33:17];
        end
        if (step[8]) begin
          copy <= 17'(normal);
        end
        if (step[11]) begin
          copy <= estimate;
        end
      end

      assign multiplicands[part] = copy;
    end

    // multiply and sum
    always_ff @(posedge clk) begin
      for (int part = 0; part < 3; part++) begin
        partials[part] <= multiplicands[part] * multiplier_b[part*6 +: 6];
      end
      if (step[1] || step[4] || step[7] || step[10] || step[13]) begin
        product <= (36'(partials[2]) << 12) + (36'(partials[1]) << 6) + 36'(partials[0]);
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        core_busy[core] <= 1'b0;
        step <= '0;
      end else if (core_start[core]) begin
        core_busy[core] <= 1'b1;
        step <= STEPS'(1);
      end else if (step[STEPS-1]) begin
        core_busy[core] <= 1'b0;
        step <= '0;
      end else begin
        step <= step << 1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      front_valid <= 1'b0;
      table_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      if (pivot_valid && pivot_ready) begin
        front_valid <= 1'b1;
      end else if (front_advance) begin
        front_valid <= 1'b0;
      end
      if (front_advance) begin
        table_valid <= 1'b1;
      end else if (table_advance) begin
        table_valid <= 1'b0;
      end
      result_valid <= core_last != '0;
    end
  end

  // results are at least six cycles apart, so one core at most is in its
  // last step
  always_ff @(posedge clk) begin
    for (int core = 0; core < CORES; core++) begin
      if (core_last[core]) begin
        mantissa <= core_mantissa[core];
        half_shift <= core_half_shift[core];
        floored <= core_floored[core];
        result_tag <= core_tag[core];
      end
    end
  end

  assign idle = !front_valid && !table_valid && core_busy == '0;

endmodule
