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

  // sums in the order G00 G11 G22 G33, then re and im of G01 G02 G03 G12 G13 G23
  logic signed [39:0] diagonal [4];
  logic signed [39:0] cross_re [6];
  logic signed [39:0] cross_im [6];

  logic [9:0]         element_q;
  logic [3:0]         pair_hit_o;
  logic [1:0]         single_hit_o;
  logic [3:0]         self_hit_o;
  logic [7:0][1:0][15:0] pair_m;
  logic [3:0][1:0][15:0] single_m;
  logic [1:0][1:0][15:0] self_m;
  logic [7:0][15:0]   pair_n;
  logic [3:0][15:0]   single_n;
  logic [1:0][15:0]   self_n;

  logic [3:0]         pair_hit_h;
  logic [1:0]         single_hit_h;
  logic [3:0]         self_hit_h;
  logic signed [23:0] pair_high [8];
  logic signed [23:0] pair_low [8];
  logic signed [23:0] single_high [4];
  logic signed [23:0] single_low [4];
  logic signed [23:0] self_high [2];
  logic signed [23:0] self_low [2];
  logic signed [17:0] pair_re_bias;
  logic signed [17:0] pair_im_bias;
  logic signed [16:0] single_re_bias;
  logic signed [16:0] single_im_bias;
  logic signed [16:0] self_bias;

  logic signed [33:0] pair_re_s;
  logic signed [33:0] pair_im_s;
  logic signed [32:0] single_re_s;
  logic signed [32:0] single_im_s;
  logic signed [32:0] self_sum_s;
  logic [5:0]         cross_add_re;
  logic [5:0]         cross_add_im;
  logic [3:0]         diagonal_add;
  logic [5:0]         cross_zero_re;
  logic [5:0]         cross_zero_im;
  logic [3:0]         diagonal_zero;

  logic signed [33:0] cross_term_re [6];
  logic signed [33:0] cross_term_im [6];

  assign busy = pair_hit_o != 4'd0 || single_hit_o != 2'd0 || self_hit_o != 4'd0 || pair_hit_h != 4'd0 || single_hit_h != 2'd0 || self_hit_h != 4'd0 || cross_add_re != 6'd0 || diagonal_add != 4'd0;

  // The element select arrives one cycle ahead of the words and is held in
  // one copy per group of 32 operand bits. Every copy below has its
  // own kept process, because synthesis merges equal registers otherwise
  // and the wide fanout comes back.
  for (genvar copy = 0; copy < 10; copy++) begin : g_element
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
      pair_hit_o[0] <= issue && !element_q[9] && port == 2'd1;
      pair_hit_o[1] <= issue && !element_q[9] && port == 2'd2;
      pair_hit_o[2] <= issue && !element_q[9] && port == 2'd3;
      pair_hit_o[3] <= issue && element_q[9] && port == 2'd3;
      single_hit_o[0] <= issue && port == 2'd2;
      single_hit_o[1] <= issue && port == 2'd3;
      for (int q = 0; q < 4; q++) begin
        self_hit_o[q] <= issue && port == 2'(q);
      end
    end
  end

  // Operands, with a multiplicand register for each half product and a
  // multiplier register for each product. The multiplier is stored with its
  // sign bit inverted, so that both halves multiply by an unsigned byte, and
  // the offset of 32768 times the multiplicand is taken off in the sums.
  for (genvar k = 0; k < 8; k++) begin : g_pair
    for (genvar half = 0; half < 2; half++) begin : g_half
      (* keep *) always_ff @(posedge clk) begin
        pair_m[k][half] <= first_word[32*(k/4) + 16*(k%2) +: 16];
      end
    end
    (* keep *) always_ff @(posedge clk) begin
      pair_n[k] <= z_word[32*(k/4) + 16*(k%4 == 1 || k%4 == 2) +: 16] ^ 16'h8000;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_single
    for (genvar half = 0; half < 2; half++) begin : g_half
      (* keep *) always_ff @(posedge clk) begin
        single_m[k][half] <= element_q[k] ? second_word[32 + 16*(k%2) +: 16] : second_word[16*(k%2) +: 16];
      end
    end
    (* keep *) always_ff @(posedge clk) begin
      single_n[k] <= (element_q[4 + k/2] ? z_word[32 + 16*(k == 1 || k == 2) +: 16] : z_word[16*(k == 1 || k == 2) +: 16]) ^ 16'h8000;
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_self
    for (genvar half = 0; half < 2; half++) begin : g_half
      (* keep *) always_ff @(posedge clk) begin
        self_m[k][half] <= element_q[6 + k] ? z_word[32 + 16*k +: 16] : z_word[16*k +: 16];
      end
    end
    (* keep *) always_ff @(posedge clk) begin
      self_n[k] <= (element_q[8] ? z_word[32 + 16*k +: 16] : z_word[16*k +: 16]) ^ 16'h8000;
    end
  end

  // products of conj(stored) and z, in halves
  for (genvar k = 0; k < 8; k++) begin : g_pair_product
    always_ff @(posedge clk) begin
      pair_high[k] <= $signed(pair_m[k][1]) * $signed({1'b0, pair_n[k][15:8]});
      pair_low[k] <= $signed(pair_m[k][0]) * $signed({1'b0, pair_n[k][7:0]});
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_single_product
    always_ff @(posedge clk) begin
      single_high[k] <= $signed(single_m[k][1]) * $signed({1'b0, single_n[k][15:8]});
      single_low[k] <= $signed(single_m[k][0]) * $signed({1'b0, single_n[k][7:0]});
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_self_product
    always_ff @(posedge clk) begin
      self_high[k] <= $signed(self_m[k][1]) * $signed({1'b0, self_n[k][15:8]});
      self_low[k] <= $signed(self_m[k][0]) * $signed({1'b0, self_n[k][7:0]});
    end
  end

  always_ff @(posedge clk) begin
    pair_re_bias <= 18'($signed(pair_m[0][0])) + 18'($signed(pair_m[1][0])) + 18'($signed(pair_m[4][0])) + 18'($signed(pair_m[5][0]));
    pair_im_bias <= 18'($signed(pair_m[2][0])) - 18'($signed(pair_m[3][0])) + 18'($signed(pair_m[6][0])) - 18'($signed(pair_m[7][0]));
    single_re_bias <= 17'($signed(single_m[0][0])) + 17'($signed(single_m[1][0]));
    single_im_bias <= 17'($signed(single_m[2][0])) - 17'($signed(single_m[3][0]));
    self_bias <= 17'($signed(self_m[0][0])) + 17'($signed(self_m[1][0]));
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

  // sums of the halves, each written as one flat sum so that it maps to a
  // single carry-save tree
  always_ff @(posedge clk) begin
    pair_re_s <= 34'($signed({pair_high[0], 8'd0})) + 34'(pair_low[0]) + 34'($signed({pair_high[1], 8'd0})) + 34'(pair_low[1])
      + 34'($signed({pair_high[4], 8'd0})) + 34'(pair_low[4]) + 34'($signed({pair_high[5], 8'd0})) + 34'(pair_low[5])
      - 34'($signed({pair_re_bias, 15'd0}));
    pair_im_s <= 34'($signed({pair_high[2], 8'd0})) + 34'(pair_low[2]) - 34'($signed({pair_high[3], 8'd0})) - 34'(pair_low[3])
      + 34'($signed({pair_high[6], 8'd0})) + 34'(pair_low[6]) - 34'($signed({pair_high[7], 8'd0})) - 34'(pair_low[7])
      - 34'($signed({pair_im_bias, 15'd0}));
    single_re_s <= 33'($signed({single_high[0], 8'd0})) + 33'(single_low[0])
      + 33'($signed({single_high[1], 8'd0})) + 33'(single_low[1])
      - 33'($signed({single_re_bias, 15'd0}));
    single_im_s <= 33'($signed({single_high[2], 8'd0})) + 33'(single_low[2])
      - 33'($signed({single_high[3], 8'd0})) - 33'(single_low[3])
      - 33'($signed({single_im_bias, 15'd0}));
    self_sum_s <= 33'($signed({self_high[0], 8'd0})) + 33'(self_low[0])
      + 33'($signed({self_high[1], 8'd0})) + 33'(self_low[1])
      - 33'($signed({self_bias, 15'd0}));
  end

  // Accumulator controls are registered with the sums, one pair for each
  // accumulator. A clear takes effect one cycle late and then loads a term
  // that lands with it.
  for (genvar p = 0; p < 6; p++) begin : g_cross
    (* keep *) always_ff @(posedge clk) begin
      cross_zero_re[p] <= clear;
      cross_add_re[p] <= !flush && (p == 3 || p == 4 ? single_hit_h[p - 3] : pair_hit_h[p == 5 ? 3 : p]);
    end
    (* keep *) always_ff @(posedge clk) begin
      cross_zero_im[p] <= clear;
      cross_add_im[p] <= !flush && (p == 3 || p == 4 ? single_hit_h[p - 3] : pair_hit_h[p == 5 ? 3 : p]);
    end
  end

  for (genvar q = 0; q < 4; q++) begin : g_diagonal
    (* keep *) always_ff @(posedge clk) begin
      diagonal_zero[q] <= clear;
      diagonal_add[q] <= !flush && self_hit_h[q];
    end
  end

  // accumulate
  always_comb begin
    for (int p = 0; p < 6; p++) begin
      cross_term_re[p] = p == 3 || p == 4 ? 34'(single_re_s) : pair_re_s;
      cross_term_im[p] = p == 3 || p == 4 ? 34'(single_im_s) : pair_im_s;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 6; p++) begin
      if (cross_zero_re[p] || cross_add_re[p]) begin
        cross_re[p] <= (cross_zero_re[p] ? 40'd0 : cross_re[p]) + (cross_add_re[p] ? 40'(cross_term_re[p]) : 40'd0);
      end
      if (cross_zero_im[p] || cross_add_im[p]) begin
        cross_im[p] <= (cross_zero_im[p] ? 40'd0 : cross_im[p]) + (cross_add_im[p] ? 40'(cross_term_im[p]) : 40'd0);
      end
    end
    for (int q = 0; q < 4; q++) begin
      if (diagonal_zero[q] || diagonal_add[q]) begin
        diagonal[q] <= (diagonal_zero[q] ? 40'd0 : diagonal[q]) + (diagonal_add[q] ? 40'(self_sum_s) : 40'd0);
      end
    end
  end

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      gram[40*q +: 40] = diagonal[q];
    end
    for (int p = 0; p < 6; p++) begin
      gram[160 + 80*p +: 40] = cross_re[p];
      gram[200 + 80*p +: 40] = cross_im[p];
    end
  end

endmodule
