module tps_whiten_scale (
  input  logic               clk,
  input  logic signed [39:0] value_re,
  input  logic signed [39:0] value_im,
  input  logic        [3:0]  half_shift,
  input  logic        [17:0] mantissa,
  output logic signed [15:0] result_re,
  output logic signed [15:0] result_im
);

  localparam logic signed [39:0] SCALED_LIMIT = 40'sd8388607;
  localparam logic [42:0] ABOVE_OFFSET = 43'd0 - (43'd1 << 31);
  localparam logic [42:0] BELOW_OFFSET = 43'd32767 << 16;

  // Rows of the sign extension trick carry an inverted sign bit, and this
  // constant takes back 2^24 for each of the ten rows. It also holds the
  // rounding half of the 16-bit shift.
  localparam logic [42:0] ROW_OFFSET = 43'h8000 - (43'h5_5555 << 24);

  logic signed [39:0] shifted_re;
  logic signed [39:0] shifted_im;
  logic signed [23:0] scaled_re;
  logic signed [23:0] scaled_im;
  logic [20:0]        mantissa_ext;
  logic [9:0]         digit_one;
  logic [9:0]         digit_two;
  logic [9:0]         digit_negative;
  logic [9:0]         digit_one_n;
  logic [9:0]         digit_two_n;
  logic [9:0]         digit_negative_n;
  logic [42:0]        rows [2][11];
  logic [42:0]        level1 [2][8];
  logic [42:0]        level2 [2][6];
  logic [42:0]        level3 [2][4];
  logic [42:0]        level4 [2][3];
  logic [42:0]        partial_sum_re;
  logic [42:0]        partial_carry_re;
  logic [42:0]        partial_sum_im;
  logic [42:0]        partial_carry_im;
  logic [15:0]        rounded_re;
  logic [15:0]        rounded_im;
  logic               above_re;
  logic               above_im;
  logic               below_re;
  logic               below_im;

  // one radix-4 row: pick the value or twice it, invert for a negative digit
  function automatic logic [42:0] booth_row(input logic [23:0] value, input logic one, input logic two, input logic invert, input int digit);
    logic [24:0] pick;
    pick = ({25{one}} & {value[23], value}) | ({25{two}} & {value, 1'b0});
    pick = pick ^ {25{invert}};
    booth_row = 43'({~pick[24], pick[23:0]}) << (2 * digit);
  endfunction

  // full adder over three rows
  function automatic logic [85:0] compress(input logic [42:0] a, input logic [42:0] b, input logic [42:0] c);
    compress = {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
  endfunction

  // Kogge-Stone sum, as the stock Brent-Kung tree is twice as deep
  function automatic logic [42:0] prefix_add(input logic [42:0] a, input logic [42:0] b);
    logic [42:0] generate_bits;
    logic [42:0] propagate_bits;
    logic [42:0] generate_next;
    logic [42:0] propagate_next;
    generate_bits = a & b;
    propagate_bits = a ^ b;
    for (int span = 1; span < 43; span = span * 2) begin
      generate_next = generate_bits;
      propagate_next = propagate_bits;
      for (int i = span; i < 43; i++) begin
        generate_next[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[i - span]);
        propagate_next[i] = propagate_bits[i] & propagate_bits[i - span];
      end
      generate_bits = generate_next;
      propagate_bits = propagate_next;
    end
    prefix_add = a ^ b ^ {generate_bits[41:0], 1'b0};
  endfunction

  // sign of a carry-save pair plus a constant
  function automatic logic sum_negative(input logic [42:0] a, input logic [42:0] b, input logic [42:0] offset);
    logic [85:0] merged;
    logic [42:0] total;
    merged = compress(a, b, offset);
    total = prefix_add(merged[42:0], merged[85:43]);
    sum_negative = total[42];
  endfunction

  // bits 31 to 16 of a carry-save pair, the rounded value
  function automatic logic [15:0] rounded_value(input logic [42:0] a, input logic [42:0] b);
    logic [42:0] total;
    total = prefix_add(a, b);
    rounded_value = total[31:16];
  endfunction

  // shift and saturate to 24 bits
  assign shifted_re = value_re >>> (5'd8 + {1'b0, half_shift});
  assign shifted_im = value_im >>> (5'd8 + {1'b0, half_shift});

  always_ff @(posedge clk) begin
    if (shifted_re > SCALED_LIMIT) begin
      scaled_re <= 24'sd8388607;
    end else if (shifted_re < -SCALED_LIMIT) begin
      scaled_re <= -24'sd8388607;
    end else begin
      scaled_re <= shifted_re[23:0];
    end
    if (shifted_im > SCALED_LIMIT) begin
      scaled_im <= 24'sd8388607;
    end else if (shifted_im < -SCALED_LIMIT) begin
      scaled_im <= -24'sd8388607;
    end else begin
      scaled_im <= shifted_im[23:0];
    end
  end

  // The mantissa is known a cycle early and is registered as radix-4
  // digits. The top digit is never negative, because the mantissa is
  // unsigned. The imaginary rows take a second copy of the digits, held
  // inverted so that synthesis does not merge the two.
  assign mantissa_ext = {2'b00, mantissa, 1'b0};

  always_ff @(posedge clk) begin
    for (int i = 0; i < 10; i++) begin
      digit_one[i] <= mantissa_ext[2*i + 1] ^ mantissa_ext[2*i];
      digit_two[i] <= mantissa_ext[2*i + 2] ? !mantissa_ext[2*i + 1] && !mantissa_ext[2*i] : mantissa_ext[2*i + 1] && mantissa_ext[2*i];
      digit_negative[i] <= mantissa_ext[2*i + 2] && !(mantissa_ext[2*i + 1] && mantissa_ext[2*i]);
      digit_one_n[i] <= mantissa_ext[2*i + 1] ~^ mantissa_ext[2*i];
      digit_two_n[i] <= mantissa_ext[2*i + 2] ? mantissa_ext[2*i + 1] || mantissa_ext[2*i] : !(mantissa_ext[2*i + 1] && mantissa_ext[2*i]);
      digit_negative_n[i] <= !mantissa_ext[2*i + 2] || (mantissa_ext[2*i + 1] && mantissa_ext[2*i]);
    end
  end

  // Mantissa multiply as ten rows reduced to carry-save form. The +1 of an
  // inverted row goes into the free low bits of the next row.
  always_comb begin
    for (int i = 0; i < 10; i++) begin
      rows[0][i] = booth_row(scaled_re, digit_one[i], digit_two[i], digit_negative[i], i);
      rows[1][i] = booth_row(scaled_im, !digit_one_n[i], !digit_two_n[i], !digit_negative_n[i], i);
    end
    for (int i = 1; i < 10; i++) begin
      rows[0][i][2*i - 2] = digit_negative[i - 1];
      rows[1][i][2*i - 2] = !digit_negative_n[i - 1];
    end
    rows[0][10] = ROW_OFFSET;
    rows[1][10] = ROW_OFFSET;

    for (int part = 0; part < 2; part++) begin
      for (int g = 0; g < 3; g++) begin
        {level1[part][2*g + 1], level1[part][2*g]} = compress(rows[part][3*g], rows[part][3*g + 1], rows[part][3*g + 2]);
      end
      level1[part][6] = rows[part][9];
      level1[part][7] = rows[part][10];
      for (int g = 0; g < 2; g++) begin
        {level2[part][2*g + 1], level2[part][2*g]} = compress(level1[part][3*g], level1[part][3*g + 1], level1[part][3*g + 2]);
      end
      level2[part][4] = level1[part][6];
      level2[part][5] = level1[part][7];
      for (int g = 0; g < 2; g++) begin
        {level3[part][2*g + 1], level3[part][2*g]} = compress(level2[part][3*g], level2[part][3*g + 1], level2[part][3*g + 2]);
      end
      {level4[part][1], level4[part][0]} = compress(level3[part][0], level3[part][1], level3[part][2]);
      level4[part][2] = level3[part][3];
    end
  end

  always_ff @(posedge clk) begin
    {partial_carry_re, partial_sum_re} <= compress(level4[0][0], level4[0][1], level4[0][2]);
    {partial_carry_im, partial_sum_im} <= compress(level4[1][0], level4[1][1], level4[1][2]);
  end

  // Round and saturate to 16 bits. The two limits are tested on the
  // carry-save pair in parallel with the sum, rather than on the sum.
  assign rounded_re = rounded_value(partial_sum_re, partial_carry_re);
  assign rounded_im = rounded_value(partial_sum_im, partial_carry_im);
  assign above_re = !sum_negative(partial_sum_re, partial_carry_re, ABOVE_OFFSET);
  assign above_im = !sum_negative(partial_sum_im, partial_carry_im, ABOVE_OFFSET);
  assign below_re = sum_negative(partial_sum_re, partial_carry_re, BELOW_OFFSET);
  assign below_im = sum_negative(partial_sum_im, partial_carry_im, BELOW_OFFSET);

  always_comb begin
    if (above_re) begin
      result_re = 16'sd32767;
    end else if (below_re) begin
      result_re = -16'sd32767;
    end else begin
      result_re = rounded_re;
    end
    if (above_im) begin
      result_im = 16'sd32767;
    end else if (below_im) begin
      result_im = -16'sd32767;
    end else begin
      result_im = rounded_im;
    end
  end

endmodule
