module tps_score_product (
  input  logic               clk,
  input  logic signed [28:0] first,
  input  logic signed [28:0] second,
  input  logic               upper,
  output logic signed [57:0] product
);

  // A 29 by 29 product over two cycles, the lower 15 bits of the second
  // operand first and its upper 14 bits next, each as two 16 by 16 products.
  // The half is selected into a register ahead of the multipliers, and each
  // 16 by 16 product is taken as two 16 by 8 products.

  logic signed [28:0] first_held;
  logic signed [15:0] half;
  logic               upper_half;
  logic               upper_slice;
  logic               upper_part;
  logic signed [21:0] slice_high_high;
  logic signed [22:0] slice_high_low;
  logic signed [23:0] slice_low_high;
  logic signed [24:0] slice_low_low;
  logic signed [31:0] part_high;
  logic signed [31:0] part_low;
  logic signed [45:0] combined;
  logic signed [45:0] combined_low;
  logic signed [45:0] combined_high;

  always_ff @(posedge clk) begin
    first_held <= first;
    half <= upper ? 16'($signed(second[28:15])) : {1'b0, second[14:0]};
    upper_half <= upper;
  end

  always_ff @(posedge clk) begin
    slice_high_high <= $signed(first_held[28:15]) * $signed(half[15:8]);
    slice_high_low <= $signed(first_held[28:15]) * $signed({1'b0, half[7:0]});
    slice_low_high <= $signed({1'b0, first_held[14:0]}) * $signed(half[15:8]);
    slice_low_low <= $signed({1'b0, first_held[14:0]}) * $signed({1'b0, half[7:0]});
    upper_slice <= upper_half;
  end

  always_ff @(posedge clk) begin
    part_high <= (32'(slice_high_high) <<< 8) + 32'(slice_high_low);
    part_low <= (32'(slice_low_high) <<< 8) + 32'(slice_low_low);
    upper_part <= upper_slice;
  end

  assign combined = (46'(part_high) <<< 15) + 46'(part_low);

  always_ff @(posedge clk) begin
    if (upper_part) begin
      combined_high <= combined;
    end else begin
      combined_low <= combined;
    end
  end

  always_ff @(posedge clk) begin
    product <= (58'(combined_high) <<< 15) + 58'(combined_low);
  end

endmodule
