module tps_whiten_mac (
  input  logic               clk,
  input  logic signed [15:0] stored_re,
  input  logic signed [15:0] stored_im,
  input  logic signed [15:0] lower_re,
  input  logic signed [15:0] lower_im,
  input  logic               critical,
  input  logic signed [15:0] fresh_re,
  input  logic signed [15:0] fresh_im,
  input  logic               init_load,
  input  logic signed [10:0] init_x_re,
  input  logic signed [10:0] init_x_im,
  input  logic        [4:0]  input_shift,
  input  logic               accumulate,
  input  logic               first,
  input  logic               target,
  output logic signed [39:0] sum_a_re,
  output logic signed [39:0] sum_a_im,
  output logic signed [39:0] sum_b_re,
  output logic signed [39:0] sum_b_im
);

  // Rows of the sign extension trick carry an inverted sign bit, and this
  // constant takes back 2^16 for each of the sixteen rows of a component.
  localparam logic [39:0] ROW_OFFSET = 40'd0 - 40'hAAAA_0000;

  logic               critical_q;
  logic               select_fresh;
  logic               init_load_q;
  logic               write_a;
  logic               write_b;
  logic               base_from_init;
  logic               base_from_b;
  logic               base_from_a;
  logic               base_from_init_n;
  logic               base_from_b_n;
  logic               base_from_a_n;

  logic signed [15:0] operand_fresh_re;
  logic signed [15:0] operand_fresh_im;
  logic signed [15:0] operand_stored_re;
  logic signed [15:0] operand_stored_im;
  logic [16:0]        lower_re_ext;
  logic [16:0]        lower_im_ext;
  logic [7:0]         lower_re_one;
  logic [7:0]         lower_re_two;
  logic [7:0]         lower_re_positive;
  logic [7:0]         lower_im_one;
  logic [7:0]         lower_im_two;
  logic [7:0]         lower_im_positive;
  logic [7:0]         lower_im_negative;
  logic signed [15:0] operand_z_re;
  logic signed [15:0] operand_z_im;

  logic [39:0]        rows_re [17];
  logic [39:0]        rows_im [17];
  logic [39:0]        level1 [2][12];
  logic [39:0]        level2 [2][8];
  logic [39:0]        level3 [2][6];
  logic [39:0]        level4 [2][4];
  logic [39:0]        level5 [2][3];
  logic [39:0]        partial_sum_re;
  logic [39:0]        partial_carry_re;
  logic [39:0]        partial_sum_im;
  logic [39:0]        partial_carry_im;

  logic signed [39:0] init_re;
  logic signed [39:0] init_im;
  logic [39:0]        base_re;
  logic [39:0]        base_im;
  logic [39:0]        merged_sum_re;
  logic [39:0]        merged_carry_re;
  logic [39:0]        merged_sum_im;
  logic [39:0]        merged_carry_im;
  logic signed [39:0] next_re;
  logic signed [39:0] next_im;

  // one radix-4 row: pick z or 2z, invert for a negative term
  function automatic logic [39:0] booth_row(input logic [15:0] z, input logic one, input logic two, input logic invert, input int digit);
    logic [16:0] pick;
    pick = ({17{one}} & {z[15], z}) | ({17{two}} & {z, 1'b0});
    pick = pick ^ {17{invert}};
    booth_row = 40'({~pick[16], pick[15:0]}) << (2 * digit);
  endfunction

  // full adder over three rows
  function automatic logic [79:0] compress(input logic [39:0] a, input logic [39:0] b, input logic [39:0] c);
    compress = {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
  endfunction

  // Kogge-Stone sum. The stock adder mapping is a Brent-Kung tree, about
  // twice as deep, and this add closes the accumulate loop.
  function automatic logic [39:0] prefix_add(input logic [39:0] a, input logic [39:0] b);
    logic [39:0] generate_bits;
    logic [39:0] propagate_bits;
    logic [39:0] generate_next;
    logic [39:0] propagate_next;
    generate_bits = a & b;
    propagate_bits = a ^ b;
    for (int span = 1; span < 40; span = span * 2) begin
      generate_next = generate_bits;
      propagate_next = propagate_bits;
      for (int i = span; i < 40; i++) begin
        generate_next[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[i - span]);
        propagate_next[i] = propagate_bits[i] & propagate_bits[i - span];
      end
      generate_bits = generate_next;
      propagate_bits = propagate_next;
    end
    prefix_add = a ^ b ^ {generate_bits[38:0], 1'b0};
  endfunction

  // Controls arrive one cycle ahead of their use and are registered here,
  // so that no decode sits in front of the operand, product or sum banks.
  always_ff @(posedge clk) begin
    critical_q <= critical;
    select_fresh <= critical_q;
    init_load_q <= init_load;
    write_a <= accumulate && !target;
    write_b <= accumulate && target;
    base_from_init <= first;
    base_from_b <= !first && target;
    base_from_a <= !first && !target;
    base_from_init_n <= !first;
    base_from_b_n <= first || !target;
    base_from_a_n <= first || target;
  end

  // Operand registers, loaded one cycle ahead of the multiply. The newest
  // z is registered straight from the scaler's rounding stage and picked
  // in the multiply cycle, so the rounding stage ends in a plain register.
  // The lower factor is known early and is loaded as radix-4 digits.
  assign lower_re_ext = {lower_re, 1'b0};
  assign lower_im_ext = {lower_im, 1'b0};

  always_ff @(posedge clk) begin
    operand_fresh_re <= fresh_re;
    operand_fresh_im <= fresh_im;
    operand_stored_re <= stored_re;
    operand_stored_im <= stored_im;
    for (int i = 0; i < 8; i++) begin
      lower_re_one[i] <= lower_re_ext[2*i + 1] ^ lower_re_ext[2*i];
      lower_re_two[i] <= lower_re_ext[2*i + 2] ? !lower_re_ext[2*i + 1] && !lower_re_ext[2*i] : lower_re_ext[2*i + 1] && lower_re_ext[2*i];
      lower_re_positive[i] <= !lower_re_ext[2*i + 2] && (lower_re_ext[2*i + 1] || lower_re_ext[2*i]);
      lower_im_one[i] <= lower_im_ext[2*i + 1] ^ lower_im_ext[2*i];
      lower_im_two[i] <= lower_im_ext[2*i + 2] ? !lower_im_ext[2*i + 1] && !lower_im_ext[2*i] : lower_im_ext[2*i + 1] && lower_im_ext[2*i];
      lower_im_positive[i] <= !lower_im_ext[2*i + 2] && (lower_im_ext[2*i + 1] || lower_im_ext[2*i]);
      lower_im_negative[i] <= lower_im_ext[2*i + 2] && !(lower_im_ext[2*i + 1] && lower_im_ext[2*i]);
    end
  end

  assign operand_z_re = select_fresh ? operand_fresh_re : operand_stored_re;
  assign operand_z_im = select_fresh ? operand_fresh_im : operand_stored_im;

  // Partial product rows of -lower_re * z_re + lower_im * z_im and of
  // -lower_re * z_im - lower_im * z_re. The +1 of an inverted row goes
  // into the free low bits of the next row of its product.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      rows_re[i] = booth_row(operand_z_re, lower_re_one[i], lower_re_two[i], lower_re_positive[i], i);
      rows_re[8 + i] = booth_row(operand_z_im, lower_im_one[i], lower_im_two[i], lower_im_negative[i], i);
      rows_im[i] = booth_row(operand_z_im, lower_re_one[i], lower_re_two[i], lower_re_positive[i], i);
      rows_im[8 + i] = booth_row(operand_z_re, lower_im_one[i], lower_im_two[i], lower_im_positive[i], i);
    end
    for (int i = 1; i < 8; i++) begin
      rows_re[i][2*i - 2] = lower_re_positive[i - 1];
      rows_re[8 + i][2*i - 2] = lower_im_negative[i - 1];
      rows_im[i][2*i - 2] = lower_re_positive[i - 1];
      rows_im[8 + i][2*i - 2] = lower_im_positive[i - 1];
    end
    rows_re[16] = ROW_OFFSET;
    rows_re[16][15] = lower_re_positive[7] && lower_im_negative[7];
    rows_re[16][14] = lower_re_positive[7] ^ lower_im_negative[7];
    rows_im[16] = ROW_OFFSET;
    rows_im[16][15] = lower_re_positive[7] && lower_im_positive[7];
    rows_im[16][14] = lower_re_positive[7] ^ lower_im_positive[7];
  end

  // carry-save tree, 17 rows to 2 in six levels
  always_comb begin
    for (int g = 0; g < 5; g++) begin
      {level1[0][2*g + 1], level1[0][2*g]} = compress(rows_re[3*g], rows_re[3*g + 1], rows_re[3*g + 2]);
      {level1[1][2*g + 1], level1[1][2*g]} = compress(rows_im[3*g], rows_im[3*g + 1], rows_im[3*g + 2]);
    end
    level1[0][10] = rows_re[15];
    level1[0][11] = rows_re[16];
    level1[1][10] = rows_im[15];
    level1[1][11] = rows_im[16];

    for (int part = 0; part < 2; part++) begin
      for (int g = 0; g < 4; g++) begin
        {level2[part][2*g + 1], level2[part][2*g]} = compress(level1[part][3*g], level1[part][3*g + 1], level1[part][3*g + 2]);
      end
      for (int g = 0; g < 2; g++) begin
        {level3[part][2*g + 1], level3[part][2*g]} = compress(level2[part][3*g], level2[part][3*g + 1], level2[part][3*g + 2]);
      end
      level3[part][4] = level2[part][6];
      level3[part][5] = level2[part][7];
      for (int g = 0; g < 2; g++) begin
        {level4[part][2*g + 1], level4[part][2*g]} = compress(level3[part][3*g], level3[part][3*g + 1], level3[part][3*g + 2]);
      end
      {level5[part][1], level5[part][0]} = compress(level4[part][0], level4[part][1], level4[part][2]);
      level5[part][2] = level4[part][3];
    end
  end

  always_ff @(posedge clk) begin
    {partial_carry_re, partial_sum_re} <= compress(level5[0][0], level5[0][1], level5[0][2]);
    {partial_carry_im, partial_sum_im} <= compress(level5[1][0], level5[1][1], level5[1][2]);
  end

  // shifted input of a row's first term
  always_ff @(posedge clk) begin
    if (init_load_q) begin
      init_re <= 40'(init_x_re) <<< input_shift;
      init_im <= 40'(init_x_im) <<< input_shift;
    end
  end

  // Accumulate, base picked from one-hot registered selects. The
  // imaginary half has its own selects, held inverted so that synthesis
  // does not merge them with the real half's.
  assign base_re = (init_re & {40{base_from_init}}) | (sum_b_re & {40{base_from_b}}) | (sum_a_re & {40{base_from_a}});
  assign base_im = (init_im & ~{40{base_from_init_n}}) | (sum_b_im & ~{40{base_from_b_n}}) | (sum_a_im & ~{40{base_from_a_n}});

  assign {merged_carry_re, merged_sum_re} = compress(base_re, partial_sum_re, partial_carry_re);
  assign {merged_carry_im, merged_sum_im} = compress(base_im, partial_sum_im, partial_carry_im);
  assign next_re = prefix_add(merged_sum_re, merged_carry_re);
  assign next_im = prefix_add(merged_sum_im, merged_carry_im);

  always_ff @(posedge clk) begin
    if (write_a) begin
      sum_a_re <= next_re;
      sum_a_im <= next_im;
    end
    if (write_b) begin
      sum_b_re <= next_re;
      sum_b_im <= next_im;
    end
  end

endmodule
