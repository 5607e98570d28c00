module tps_whiten_gram (
  input  logic         clk,
  input  logic         flush,
  input  logic         clear,
  input  logic         issue,
  input  logic         element,
  input  logic [1:0]   port,
  input  logic [63:0]  z_word,
  input  logic [63:0]  first_word,
  input  logic [63:0]  second_word,
  output logic         busy,
  output logic [639:0] gram
);

  // Rows of the sign extension trick carry an inverted sign bit, and these
  // constants take back 2^16 for each of the eight rows of every product.
  localparam logic [33:0] FOUR_OFFSET = 34'd0 - 34'd4 * 34'h5555_0000;
  localparam logic [33:0] TWO_OFFSET = 34'd0 - 34'd2 * 34'h5555_0000;

  logic [8:0]         element_q;
  logic [3:0]         pair_hit_o;
  logic [1:0]         single_hit_o;
  logic [3:0]         self_hit_o;
  logic [15:0]        pair_first [4];
  logic [31:0]        pair_digits [4];
  logic [15:0]        single_first [2];
  logic [31:0]        single_digits [2];
  logic [15:0]        self_z [2];
  logic [31:0]        self_digits [2];

  logic [3:0]         pair_hit_h;
  logic [1:0]         single_hit_h;
  logic [3:0]         self_hit_h;
  logic [67:0]        pair_re_c;
  logic [67:0]        pair_im_c;
  logic [67:0]        single_re_c;
  logic [67:0]        single_im_c;
  logic [67:0]        self_c;

  logic signed [33:0] pair_re_s;
  logic signed [33:0] pair_im_s;
  logic signed [32:0] single_re_s;
  logic signed [32:0] single_im_s;
  logic signed [32:0] self_sum_s;
  logic [33:0]        term [5];
  logic [4:0][3:0]    hit;
  logic [4:0]         adding;

  // radix-4 digits of a multiplier as {positive, negative, two, one}
  function automatic logic [31:0] booth_digits(input logic [15:0] value);
    logic [16:0] extended;
    extended = {value, 1'b0};
    for (int i = 0; i < 8; i++) begin
      booth_digits[i] = extended[2*i + 1] ^ extended[2*i];
      booth_digits[8 + i] = extended[2*i + 2] ? !extended[2*i + 1] && !extended[2*i] : extended[2*i + 1] && extended[2*i];
      booth_digits[16 + i] = extended[2*i + 2] && !(extended[2*i + 1] && extended[2*i]);
      booth_digits[24 + i] = !extended[2*i + 2] && (extended[2*i + 1] || extended[2*i]);
    end
  endfunction

  // Eight rows of one product, added or taken off. The +1 of an inverted
  // row goes into the free low bits of the next row, and that of the last
  // row into the offset row.
  function automatic logic [271:0] product_rows(input logic [15:0] x, input logic [31:0] digits, input logic subtract);
    logic [16:0] pick;
    logic [7:0]  invert;
    invert = subtract ? digits[31:24] : digits[23:16];
    for (int i = 0; i < 8; i++) begin
      pick = ({17{digits[i]}} & {x[15], x}) | ({17{digits[8 + i]}} & {x, 1'b0});
      pick = pick ^ {17{invert[i]}};
      product_rows[34*i +: 34] = 34'({~pick[16], pick[15:0]}) << (2 * i);
      if (i > 0) begin
        product_rows[36*i - 2] = invert[i - 1];
      end
    end
  endfunction

  function automatic logic last_invert(input logic [31:0] digits, input logic subtract);
    last_invert = subtract ? digits[31] : digits[23];
  endfunction

  // rows of two products and their offset
  function automatic logic [1121:0] two_rows(input logic [15:0] x0, input logic [31:0] digits0, input logic subtract0,
                                             input logic [15:0] x1, input logic [31:0] digits1, input logic subtract1);
    logic [33:0] count;
    two_rows = '0;
    two_rows[0 +: 272] = product_rows(x0, digits0, subtract0);
    two_rows[272 +: 272] = product_rows(x1, digits1, subtract1);
    count = 34'(last_invert(digits0, subtract0)) + 34'(last_invert(digits1, subtract1));
    two_rows[544 +: 34] = TWO_OFFSET | (count << 14);
  endfunction

  // rows of four products and their offset
  function automatic logic [1121:0] four_rows(input logic [15:0] x0, input logic [31:0] digits0, input logic subtract0,
                                              input logic [15:0] x1, input logic [31:0] digits1, input logic subtract1,
                                              input logic [15:0] x2, input logic [31:0] digits2, input logic subtract2,
                                              input logic [15:0] x3, input logic [31:0] digits3, input logic subtract3);
    logic [33:0] count;
    four_rows[0 +: 272] = product_rows(x0, digits0, subtract0);
    four_rows[272 +: 272] = product_rows(x1, digits1, subtract1);
    four_rows[544 +: 272] = product_rows(x2, digits2, subtract2);
    four_rows[816 +: 272] = product_rows(x3, digits3, subtract3);
    count = 34'(last_invert(digits0, subtract0)) + 34'(last_invert(digits1, subtract1))
      + 34'(last_invert(digits2, subtract2)) + 34'(last_invert(digits3, subtract3));
    four_rows[1088 +: 34] = FOUR_OFFSET | (count << 14);
  endfunction

  // rows entering each level of the carry-save tree
  function automatic int level_rows(input int level);
    case (level)
      0: level_rows = 33;
      1: level_rows = 22;
      2: level_rows = 15;
      3: level_rows = 10;
      4: level_rows = 7;
      5: level_rows = 5;
      6: level_rows = 4;
      default: level_rows = 3;
    endcase
  endfunction

  // carry-save tree, 33 rows to 2 in eight levels
  function automatic logic [67:0] reduce(input logic [1121:0] rows);
    logic [1121:0] work;
    logic [1121:0] next;
    logic [33:0]   a;
    logic [33:0]   b;
    logic [33:0]   c;
    work = rows;
    for (int level = 0; level < 8; level++) begin
      next = '0;
      for (int g = 0; g < 11; g++) begin
        if (3*g + 2 < level_rows(level)) begin
          a = work[102*g +: 34];
          b = work[102*g + 34 +: 34];
          c = work[102*g + 68 +: 34];
          next[68*g +: 34] = a ^ b ^ c;
          next[68*g + 34 +: 34] = ((a & b) | (a & c) | (b & c)) << 1;
        end
      end
      for (int r = 0; r < 2; r++) begin
        if (3*(level_rows(level) / 3) + r < level_rows(level)) begin
          next[34*(2*(level_rows(level) / 3) + r) +: 34] = work[34*(3*(level_rows(level) / 3) + r) +: 34];
        end
      end
      work = next;
    end
    reduce = work[67:0];
  endfunction

  // Kogge-Stone sum, as the stock Brent-Kung tree is twice as deep and this
  // add closes the accumulate loop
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

  assign busy = pair_hit_o != 4'd0 || single_hit_o != 2'd0 || self_hit_o != 4'd0 || pair_hit_h != 4'd0 || single_hit_h != 2'd0 || self_hit_h != 4'd0 || adding != 5'd0;

  // The element select arrives one cycle ahead of the words, in one copy
  // per 16 operand bits. Each copy has its own kept process, because synthesis
  // merges equal registers otherwise.
  for (genvar copy = 0; copy < 9; copy++) begin : g_element
    (* keep *) always_ff @(posedge clk) begin
      element_q[copy] <= element;
    end
  end

  // targets: G01 G02 G03 G23 from the ports 0 and 2 bank, G12 G13 from the
  // port 1 bank
  always_ff @(posedge clk) begin
    if (flush) begin
      pair_hit_o <= 4'd0;
      single_hit_o <= 2'd0;
      self_hit_o <= 4'd0;
    end else begin
      pair_hit_o[0] <= issue && !element_q[8] && port == 2'd1;
      pair_hit_o[1] <= issue && !element_q[8] && port == 2'd2;
      pair_hit_o[2] <= issue && !element_q[8] && port == 2'd3;
      pair_hit_o[3] <= issue && element_q[8] && port == 2'd3;
      single_hit_o[0] <= issue && port == 2'd2;
      single_hit_o[1] <= issue && port == 2'd3;
      for (int q = 0; q < 4; q++) begin
        self_hit_o[q] <= issue && port == 2'(q);
      end
    end
  end

  // Operands, re then im of each element. The stored words are the
  // multiplicands, so the macro data go straight to a register, and z is
  // registered as radix-4 digits.
  always_ff @(posedge clk) begin
    for (int part = 0; part < 4; part++) begin
      pair_first[part] <= first_word[16*part +: 16];
      pair_digits[part] <= booth_digits(z_word[16*part +: 16]);
    end
    for (int part = 0; part < 2; part++) begin
      single_first[part] <= element_q[part] ? second_word[32 + 16*part +: 16] : second_word[16*part +: 16];
      single_digits[part] <= booth_digits(element_q[2 + part] ? z_word[32 + 16*part +: 16] : z_word[16*part +: 16]);
      self_z[part] <= element_q[4 + part] ? z_word[32 + 16*part +: 16] : z_word[16*part +: 16];
      self_digits[part] <= booth_digits(element_q[6 + part] ? z_word[32 + 16*part +: 16] : z_word[16*part +: 16]);
    end
  end

  // Products of conj(stored) and z, and |z|^2, in carry-save form. Real
  // parts take re * re + im * im, imaginary parts re(stored) * im(z) less
  // im(stored) * re(z).
  always_ff @(posedge clk) begin
    pair_re_c <= reduce(four_rows(pair_first[0], pair_digits[0], 1'b0, pair_first[1], pair_digits[1], 1'b0,
      pair_first[2], pair_digits[2], 1'b0, pair_first[3], pair_digits[3], 1'b0));
    pair_im_c <= reduce(four_rows(pair_first[0], pair_digits[1], 1'b0, pair_first[1], pair_digits[0], 1'b1,
      pair_first[2], pair_digits[3], 1'b0, pair_first[3], pair_digits[2], 1'b1));
    single_re_c <= reduce(two_rows(single_first[0], single_digits[0], 1'b0, single_first[1], single_digits[1], 1'b0));
    single_im_c <= reduce(two_rows(single_first[0], single_digits[1], 1'b0, single_first[1], single_digits[0], 1'b1));
    self_c <= reduce(two_rows(self_z[0], self_digits[0], 1'b0, self_z[1], self_digits[1], 1'b0));
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      pair_hit_h <= 4'd0;
      single_hit_h <= 2'd0;
      self_hit_h <= 4'd0;
    end else begin
      pair_hit_h <= pair_hit_o;
      single_hit_h <= single_hit_o;
      self_hit_h <= self_hit_o;
    end
  end

  // sums, taken modulo the width of each
  always_ff @(posedge clk) begin
    pair_re_s <= pair_re_c[33:0] + pair_re_c[67:34];
    pair_im_s <= pair_im_c[33:0] + pair_im_c[67:34];
    single_re_s <= 33'(single_re_c[33:0] + single_re_c[67:34]);
    single_im_s <= 33'(single_im_c[33:0] + single_im_c[67:34]);
    self_sum_s <= 33'(self_c[33:0] + self_c[67:34]);
  end

  // Accumulator controls are registered with the sums, in one copy per
  // group of ten accumulator bits. A clear takes effect one cycle late and
  // then loads a term that lands with it. Adders 0 to 4 take the real and
  // imaginary pair sums, the real and imaginary single sums and the squares,
  // and each is shared by its targets, as a cycle adds to at most one.
  assign term[0] = pair_re_s;
  assign term[1] = pair_im_s;
  assign term[2] = 34'(single_re_s);
  assign term[3] = 34'(single_im_s);
  assign term[4] = 34'(self_sum_s);

  always_comb begin
    hit = '0;
    hit[0] = pair_hit_h;
    hit[1] = pair_hit_h;
    hit[2][1:0] = single_hit_h;
    hit[3][1:0] = single_hit_h;
    hit[4] = self_hit_h;
  end

  for (genvar l = 0; l < 5; l++) begin : g_adder
    localparam int TARGETS = l == 2 || l == 3 ? 2 : 4;

    logic [3:0]  add_q;
    logic [4*TARGETS - 1:0] base_select;
    logic [4*TARGETS - 1:0] take;
    logic [TARGETS - 1:0] write_q;
    logic [39:0] base;
    logic [39:0] addend;
    logic [39:0] total;
    logic [40*TARGETS - 1:0] bank;
    logic [40*TARGETS - 1:0] load;

    // one-hot selects: the base is the target's sum unless a clear lands
    for (genvar g = 0; g < 4; g++) begin : g_group
      (* keep *) always_ff @(posedge clk) begin
        add_q[g] <= !flush && hit[l] != 4'd0;
        for (int t = 0; t < TARGETS; t++) begin
          base_select[TARGETS*g + t] <= !clear && hit[l][t];
          take[TARGETS*g + t] <= !flush && hit[l][t];
        end
      end
    end

    for (genvar t = 0; t < TARGETS; t++) begin : g_write
      (* keep *) always_ff @(posedge clk) begin
        write_q[t] <= clear || (!flush && hit[l][t]);
      end
    end

    always_comb begin
      for (int bit_index = 0; bit_index < 40; bit_index++) begin
        base[bit_index] = 1'b0;
        for (int t = 0; t < TARGETS; t++) begin
          base[bit_index] = base[bit_index] | (base_select[TARGETS*(bit_index / 10) + t] & bank[40*t + bit_index]);
        end
        addend[bit_index] = add_q[bit_index / 10] && term[l][bit_index < 34 ? bit_index : 33];
      end
    end

    assign total = prefix_add(base, addend);

    always_comb begin
      for (int t = 0; t < TARGETS; t++) begin
        for (int bit_index = 0; bit_index < 40; bit_index++) begin
          load[40*t + bit_index] = take[TARGETS*(bit_index / 10) + t] && total[bit_index];
        end
      end
    end

    always_ff @(posedge clk) begin
      for (int t = 0; t < TARGETS; t++) begin
        if (write_q[t]) begin
          bank[40*t +: 40] <= load[40*t +: 40];
        end
      end
    end

    assign adding[l] = add_q != 4'd0;
  end

  // gram order from the adder banks
  assign gram[0 +: 40] = g_adder[4].bank[0 +: 40];
  assign gram[40 +: 40] = g_adder[4].bank[40 +: 40];
  assign gram[80 +: 40] = g_adder[4].bank[80 +: 40];
  assign gram[120 +: 40] = g_adder[4].bank[120 +: 40];
  assign gram[160 +: 40] = g_adder[0].bank[0 +: 40];
  assign gram[200 +: 40] = g_adder[1].bank[0 +: 40];
  assign gram[240 +: 40] = g_adder[0].bank[40 +: 40];
  assign gram[280 +: 40] = g_adder[1].bank[40 +: 40];
  assign gram[320 +: 40] = g_adder[0].bank[80 +: 40];
  assign gram[360 +: 40] = g_adder[1].bank[80 +: 40];
  assign gram[400 +: 40] = g_adder[2].bank[0 +: 40];
  assign gram[440 +: 40] = g_adder[3].bank[0 +: 40];
  assign gram[480 +: 40] = g_adder[2].bank[40 +: 40];
  assign gram[520 +: 40] = g_adder[3].bank[40 +: 40];
  assign gram[560 +: 40] = g_adder[0].bank[120 +: 40];
  assign gram[600 +: 40] = g_adder[1].bank[120 +: 40];

endmodule
