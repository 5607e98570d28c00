module tps_factor_scale #(
  parameter int TAG_BITS = 12
) (
  input  logic                clk,
  input  logic                rst,

  input  logic                entry_valid,
  input  logic signed [35:0]  work_real,
  input  logic signed [35:0]  work_imag,
  input  logic [2:0]          half_shift,
  input  logic [16:0]         mantissa,
  input  logic [29:0]         diagonal,
  input  logic [TAG_BITS-1:0] entry_tag,

  output logic                factor_valid,
  output logic [31:0]         factor,
  output logic [TAG_BITS-1:0] factor_tag,

  output logic                update_valid,
  output logic [29:0]         update_diagonal,
  output logic [TAG_BITS-1:0] update_tag
);

  // entries arrive at least two cycles apart, so one multiplier takes the
  // real part and then the imaginary part of each

  localparam logic signed [35:0] SCALED_LIMIT = 36'sd8388607;
  localparam logic signed [16:0] FACTOR_LIMIT = 17'sd32767;

  logic signed [35:0] shifted_real;
  logic signed [35:0] shifted_imag;

  assign shifted_real = work_real >>> half_shift;
  assign shifted_imag = work_imag >>> half_shift;

  // scaled value limited to 24 bits, which changes no result because every
  // mantissa is at least 2^16 and any larger value saturates the factor
  function automatic logic signed [23:0] limit_scaled(input logic signed [35:0] value);
    if (value > SCALED_LIMIT) begin
      return 24'sd8388607;
    end
    if (value < -SCALED_LIMIT) begin
      return -24'sd8388607;
    end
    return value[23:0];
  endfunction

  logic                scaled_valid;
  logic signed [23:0]  scaled_real;
  logic signed [23:0]  scaled_imag;
  logic [16:0]         scaled_mantissa;
  logic [29:0]         scaled_diagonal;
  logic [TAG_BITS-1:0] scaled_tag;

  always_ff @(posedge clk) begin
    if (entry_valid) begin
      scaled_real <= limit_scaled(shifted_real);
      scaled_imag <= limit_scaled(shifted_imag);
      scaled_mantissa <= mantissa;
      scaled_diagonal <= diagonal;
      scaled_tag <= entry_tag;
    end
  end

  // operand select, real part then imaginary part
  logic               operand_valid;
  logic               operand_imag;
  logic               next_imag;
  logic               select_imag;
  logic signed [23:0] operands [2];
  logic [16:0]        mantissas [2];

  // select_imag is next_imag held in a register of its own, so the operand
  // register has a single mux in front of it
  assign next_imag = operand_valid && !operand_imag;

  // one operand and one mantissa copy for each half product, kept apart in
  // synthesis
  for (genvar half = 0; half < 2; half++) begin : g_operand
    logic signed [23:0] operand;
    logic [16:0]        mantissa;

    (* keep *) always_ff @(posedge clk) begin
      operand <= select_imag ? scaled_imag : scaled_real;
      mantissa <= scaled_mantissa;
    end

    assign operands[half] = operand;
    assign mantissas[half] = mantissa;
  end

  // products with the low nine and the high eight bits of the mantissa
  logic               piece_valid;
  logic               piece_imag;
  logic signed [32:0] piece_low;
  logic signed [31:0] piece_high;

  always_ff @(posedge clk) begin
    piece_low <= operands[0] * signed'({1'b0, mantissas[0][8:0]});
    piece_high <= operands[1] * signed'({1'b0, mantissas[1][16:9]});
  end

  // sum, rounded to Q1.15
  logic               sum_valid;
  logic               sum_imag;
  logic signed [40:0] sum;
  logic signed [16:0] rounded;
  logic signed [15:0] saturated;

  always_ff @(posedge clk) begin
    sum <= (41'(piece_high) <<< 9) + 41'(piece_low) + 41'sd8388608;
  end

  assign rounded = sum[40:24];

  always_comb begin
    if (rounded > FACTOR_LIMIT) begin
      saturated = 16'sd32767;
    end else if (rounded < -FACTOR_LIMIT) begin
      saturated = -16'sd32767;
    end else begin
      saturated = rounded[15:0];
    end
  end

  logic               part_valid;
  logic               part_imag;
  logic signed [15:0] part;
  logic signed [15:0] factor_real;

  always_ff @(posedge clk) begin
    part <= saturated;
  end

  always_ff @(posedge clk) begin
    if (part_valid && !part_imag) begin
      factor_real <= part;
    end
    if (part_valid && part_imag) begin
      factor <= {part, factor_real};
    end
  end

  // tags follow the entry
  logic [TAG_BITS-1:0] operand_tag;
  logic [TAG_BITS-1:0] piece_tag;
  logic [TAG_BITS-1:0] sum_tag;
  logic [TAG_BITS-1:0] part_tag;
  logic [TAG_BITS-1:0] halves_tag;
  logic [TAG_BITS-1:0] square_tag;
  logic [29:0]         operand_diagonal;
  logic [29:0]         piece_diagonal;
  logic [29:0]         sum_diagonal;
  logic [29:0]         part_diagonal;
  logic [29:0]         halves_diagonal;
  logic [29:0]         diagonal_at_square;

  always_ff @(posedge clk) begin
    operand_tag <= scaled_tag;
    piece_tag <= operand_tag;
    sum_tag <= piece_tag;
    part_tag <= sum_tag;
    halves_tag <= part_tag;
    square_tag <= halves_tag;
    operand_diagonal <= scaled_diagonal;
    piece_diagonal <= operand_diagonal;
    sum_diagonal <= piece_diagonal;
    part_diagonal <= sum_diagonal;
    halves_diagonal <= part_diagonal;
    diagonal_at_square <= halves_diagonal;
  end

  // squares for the running diagonal, from the products of the signed high
  // byte and the unsigned low byte, summed in the following stage
  logic               halves_valid;
  logic               halves_imag;
  logic [15:0]        square_high;
  logic signed [16:0] square_cross;
  logic [15:0]        square_low;

  always_ff @(posedge clk) begin
    square_high <= signed'(part[15:8]) * signed'(part[15:8]);
    square_cross <= signed'(part[15:8]) * signed'({1'b0, part[7:0]});
    square_low <= part[7:0] * part[7:0];
  end

  logic        square_valid;
  logic        square_imag;
  logic [29:0] square;

  always_ff @(posedge clk) begin
    square <= (30'(square_high) << 16) + (30'(square_cross) << 9) + 30'(square_low);
  end

  // diagonal less both squares, in 16-bit halves. the low half and its
  // borrow lead, and the high half follows a cycle behind
  logic [16:0]        less_real_low;
  logic [13:0]        less_diagonal_high;
  logic [13:0]        less_square_high;
  logic               both_valid;
  logic [16:0]        less_both_low;
  logic signed [16:0] less_real_high;
  logic [13:0]        less_imag_high;
  logic [TAG_BITS-1:0] both_tag;
  logic signed [32:0] less_both;

  always_ff @(posedge clk) begin
    if (square_valid && !square_imag) begin
      less_real_low <= {1'b0, diagonal_at_square[15:0]} - {1'b0, square[15:0]};
      less_diagonal_high <= diagonal_at_square[29:16];
      less_square_high <= square[29:16];
    end
    if (square_valid && square_imag) begin
      less_both_low <= {1'b0, less_real_low[15:0]} - {1'b0, square[15:0]};
      less_real_high <= 17'(less_diagonal_high) - 17'(less_square_high) - 17'(less_real_low[16]);
      less_imag_high <= square[29:16];
      both_tag <= square_tag;
    end
    if (both_valid) begin
      less_both <= {less_real_high - 17'(less_imag_high) - 17'(less_both_low[16]), less_both_low[15:0]};
    end
  end

  // the diagonal only falls, and every value below the pivot floor factors
  // alike, so a negative diagonal is kept as zero to fit the stored field
  assign update_diagonal = less_both < 0 ? 30'd0 : less_both[29:0];

  // valid and phase
  always_ff @(posedge clk) begin
    if (rst) begin
      scaled_valid <= 1'b0;
      operand_valid <= 1'b0;
      operand_imag <= 1'b0;
      select_imag <= 1'b0;
      piece_valid <= 1'b0;
      piece_imag <= 1'b0;
      sum_valid <= 1'b0;
      sum_imag <= 1'b0;
      part_valid <= 1'b0;
      part_imag <= 1'b0;
      halves_valid <= 1'b0;
      halves_imag <= 1'b0;
      square_valid <= 1'b0;
      square_imag <= 1'b0;
      factor_valid <= 1'b0;
      both_valid <= 1'b0;
      update_valid <= 1'b0;
    end else begin
      scaled_valid <= entry_valid;
      operand_valid <= scaled_valid || next_imag;
      operand_imag <= next_imag;
      select_imag <= (scaled_valid || next_imag) && !next_imag;
      piece_valid <= operand_valid;
      piece_imag <= operand_imag;
      sum_valid <= piece_valid;
      sum_imag <= piece_imag;
      part_valid <= sum_valid;
      part_imag <= sum_imag;
      halves_valid <= part_valid;
      halves_imag <= part_imag;
      square_valid <= halves_valid;
      square_imag <= halves_imag;
      factor_valid <= part_valid && part_imag;
      both_valid <= square_valid && square_imag;
      update_valid <= both_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (part_valid && part_imag) begin
      factor_tag <= part_tag;
    end
    if (both_valid) begin
      update_tag <= both_tag;
    end
  end

endmodule
