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

  // newton steps, fifteen cycles a pivot. a multiply takes three stages:
  // partial products of the three 6-bit parts of the second operand, their
  // sum, and the next operands from that sum. one multiplier serves up to
  // three pivots in turn, each pivot's record travelling round the three
  // stages with its data, so a pivot may start only in a cycle when the
  // record leaving the sum stage is free or finishing. starts stay at
  // least six cycles apart, so that results stay as far apart as the pivot
  // store expects
  localparam int MULTIPLIES = 5;
  localparam int SPACING = 5;

  typedef struct packed {
    logic                valid;
    logic [2:0]          multiply;
    logic [15:0]         normal;
    logic [16:0]         estimate;
    logic [2:0]          half_shift;
    logic                floored;
    logic [TAG_BITS-1:0] tag;
  } record_t;

  record_t            operand_record;
  record_t            partial_record;
  record_t            sum_record;
  logic [SPACING-1:0] recent;
  logic               slot_free;
  logic               start;
  logic               sum_last;
  logic [35:0]        product;
  logic [17:0]        multiplier_b;
  logic [16:0]        multiplicands [3];
  logic [23:0]        partials [3];

  assign sum_last = sum_record.valid && sum_record.multiply == 3'(MULTIPLIES - 1);
  assign slot_free = !sum_record.valid || sum_last;
  assign table_advance = table_valid && recent == '0 && slot_free;
  assign start = table_advance;

  // records and second operand
  always_ff @(posedge clk) begin
    partial_record <= operand_record;
    sum_record <= partial_record;
    if (start) begin
      operand_record.valid <= 1'b1;
      operand_record.multiply <= 3'd0;
      operand_record.normal <= table_normal;
      operand_record.estimate <= table_seed;
      operand_record.half_shift <= table_half_shift;
      operand_record.floored <= table_floored;
      operand_record.tag <= table_tag;
      multiplier_b <= table_square;
    end else begin
      operand_record <= sum_record;
      operand_record.valid <= sum_record.valid && !sum_last;
      operand_record.multiply <= sum_record.multiply + 3'd1;
      case (sum_record.multiply)
        3'd0: multiplier_b <= THREE - product[33:16];
        3'd1: begin
          operand_record.estimate <= product[33:17];
          multiplier_b <= 18'(product[33:17]);
        end
        3'd2: multiplier_b <= product[33:16];
        default: multiplier_b <= THREE - product[33:16];
      endcase
    end
    if (rst) begin
      operand_record.valid <= 1'b0;
      partial_record.valid <= 1'b0;
      sum_record.valid <= 1'b0;
    end
  end

  // the first operand is loaded into one register for each part, kept
  // apart in synthesis so that each copy feeds a single multiplier
  for (genvar part = 0; part < 3; part++) begin : g_part
    logic [16:0] copy;

    (* keep *) always_ff @(posedge clk) begin
      if (start) begin
        copy <= 17'(table_normal);
      end else begin
        case (sum_record.multiply)
          3'd0: copy <= sum_record.estimate;
          3'd1: copy <= product[33:17];
          3'd2: copy <= 17'(sum_record.normal);
          default: copy <= sum_record.estimate;
        endcase
      end
    end

    assign multiplicands[part] = copy;
  end

  // multiply and sum
  always_ff @(posedge clk) begin
    for (int part = 0; part < 3; part++) begin
      partials[part] <= multiplicands[part] * multiplier_b[part*6 +: 6];
    end
    product <= (36'(partials[2]) << 12) + (36'(partials[1]) << 6) + 36'(partials[0]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      recent <= '0;
    end else begin
      recent <= {recent[SPACING-2:0], start};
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
      result_valid <= sum_last;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_last) begin
      mantissa <= product[33:17];
      half_shift <= sum_record.half_shift;
      floored <= sum_record.floored;
      result_tag <= sum_record.tag;
    end
  end

  assign idle = !front_valid && !table_valid && !operand_record.valid && !partial_record.valid && !sum_record.valid;

endmodule
