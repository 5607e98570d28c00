module tps_factor_mac (
  input  logic               clk,
  input  logic               rst,

  input  logic               term_valid,
  input  logic               term_first,
  input  logic               term_last,
  input  logic [31:0]        row_value,
  input  logic [31:0]        pivot_row_value,

  input  logic signed [15:0] init_real,
  input  logic signed [15:0] init_imag,

  output logic               result_valid,
  output logic signed [35:0] result_real,
  output logic signed [35:0] result_imag
);

  // the term is row_value * conj(pivot_row_value), formed with three
  // multipliers: for (x + jy)(u + jv), k1 = u(x + y), k2 = x(v - u),
  // k3 = y(u + v), real = k1 - k3, imag = k1 + k2

  logic signed [15:0] x;
  logic signed [15:0] y;
  logic signed [15:0] u;
  logic signed [16:0] v;

  assign x = row_value[15:0];
  assign y = row_value[31:16];
  assign u = pivot_row_value[15:0];
  assign v = -17'(signed'(pivot_row_value[31:16]));

  // pre-add, in two copies of each sum. each copy feeds one pair of
  // pieces, and the copies are kept apart because synthesis would merge
  // equal registers back into one wide fanout
  logic               sum_valid;
  logic               sum_first;
  logic               sum_last;
  logic signed [15:0] sum_x [2];
  logic signed [15:0] sum_y [2];
  logic signed [15:0] sum_u [2];
  logic signed [16:0] sum_xy [2];
  logic signed [16:0] sum_vu [2];
  logic signed [16:0] sum_uv [2];

  for (genvar copy = 0; copy < 2; copy++) begin : g_sum
    logic signed [15:0] held_x;
    logic signed [15:0] held_y;
    logic signed [15:0] held_u;
    logic signed [16:0] held_xy;
    logic signed [16:0] held_vu;
    logic signed [16:0] held_uv;

    (* keep *) always_ff @(posedge clk) begin
      held_x <= x;
      held_y <= y;
      held_u <= u;
      held_xy <= 17'(x) + 17'(y);
      held_vu <= v - 17'(u);
      held_uv <= 17'(u) + v;
    end

    assign sum_x[copy] = held_x;
    assign sum_y[copy] = held_y;
    assign sum_u[copy] = held_u;
    assign sum_xy[copy] = held_xy;
    assign sum_vu[copy] = held_vu;
    assign sum_uv[copy] = held_uv;
  end

  // multiply, as products of bytes of the 16-bit operand and the low nine
  // and high eight bits of the 17-bit operand, summed in two stages
  logic               piece_valid;
  logic               piece_first;
  logic               piece_last;
  logic signed [17:0] k1_pieces [4];
  logic signed [17:0] k2_pieces [4];
  logic signed [17:0] k3_pieces [4];

  function automatic logic signed [17:0] piece(input logic signed [15:0] a, input logic signed [16:0] b, input int index);
    logic signed [8:0] a_part;
    logic signed [9:0] b_part;
    a_part = index[0] ? 9'(signed'(a[15:8])) : signed'({1'b0, a[7:0]});
    b_part = index[1] ? 10'(signed'(b[16:9])) : signed'({1'b0, b[8:0]});
    return 18'(a_part * b_part);
  endfunction

  always_ff @(posedge clk) begin
    for (int index = 0; index < 4; index++) begin
      k1_pieces[index] <= piece(sum_u[index/2], sum_xy[index%2], index);
      k2_pieces[index] <= piece(sum_x[index/2], sum_vu[index%2], index);
      k3_pieces[index] <= piece(sum_y[index/2], sum_uv[index%2], index);
    end
  end

  logic               partial_valid;
  logic               partial_first;
  logic               partial_last;
  logic signed [25:0] k1_low;
  logic signed [25:0] k2_low;
  logic signed [25:0] k3_low;
  logic signed [23:0] k1_high;
  logic signed [23:0] k2_high;
  logic signed [23:0] k3_high;

  always_ff @(posedge clk) begin
    k1_low <= (26'(k1_pieces[1]) <<< 8) + 26'(k1_pieces[0]);
    k2_low <= (26'(k2_pieces[1]) <<< 8) + 26'(k2_pieces[0]);
    k3_low <= (26'(k3_pieces[1]) <<< 8) + 26'(k3_pieces[0]);
    k1_high <= (24'(k1_pieces[3]) <<< 8) + 24'(k1_pieces[2]);
    k2_high <= (24'(k2_pieces[3]) <<< 8) + 24'(k2_pieces[2]);
    k3_high <= (24'(k3_pieces[3]) <<< 8) + 24'(k3_pieces[2]);
  end

  logic               product_valid;
  logic               product_first;
  logic               product_last;
  logic signed [32:0] k1;
  logic signed [32:0] k2;
  logic signed [32:0] k3;

  always_ff @(posedge clk) begin
    k1 <= (33'(k1_high) <<< 9) + 33'(k1_low);
    k2 <= (33'(k2_high) <<< 9) + 33'(k2_low);
    k3 <= (33'(k3_high) <<< 9) + 33'(k3_low);
  end

  // combine, low 18 bits first. the high part of each term is formed a
  // cycle later with the carry of the low part, in step with the high half
  // of the accumulator
  logic               term_ready;
  logic               combine_first_real;
  logic               combine_first_imag;
  logic               combine_last;
  logic [18:0]        term_real_low;
  logic [18:0]        term_imag_low;
  logic signed [14:0] k1_top;
  logic signed [14:0] k2_top;
  logic signed [14:0] k3_top;

  always_ff @(posedge clk) begin
    term_real_low <= {1'b0, k1[17:0]} - {1'b0, k3[17:0]};
    term_imag_low <= {1'b0, k1[17:0]} + {1'b0, k2[17:0]};
    k1_top <= k1[32:18];
    k2_top <= k2[32:18];
    k3_top <= k3[32:18];
  end

  // the start value is held for the entry's first term; it follows the
  // stage added in the multiplier
  logic signed [15:0] delayed_init_real;
  logic signed [15:0] delayed_init_imag;

  always_ff @(posedge clk) begin
    delayed_init_real <= init_real;
    delayed_init_imag <= init_imag;
  end

  // accumulate in two 18-bit halves, the high half one cycle behind with
  // the borrow of the low half. the low half is held one more cycle so that
  // both halves of a result are read together. both sources of each half
  // are subtracted and the first flag picks a difference, so the flag's
  // fanout stays off the carry path
  logic [18:0]        first_real_low;
  logic [18:0]        first_imag_low;
  logic [18:0]        next_real_low;
  logic [18:0]        next_imag_low;
  logic [18:0]        difference_real_low;
  logic [18:0]        difference_imag_low;
  logic [17:0]        accumulator_real_low;
  logic [17:0]        accumulator_imag_low;
  logic [17:0]        result_real_low;
  logic [17:0]        result_imag_low;

  assign first_real_low = {1'b0, delayed_init_real[2:0], 15'd0} - {1'b0, term_real_low[17:0]};
  assign first_imag_low = {1'b0, delayed_init_imag[2:0], 15'd0} - {1'b0, term_imag_low[17:0]};
  assign next_real_low = {1'b0, accumulator_real_low} - {1'b0, term_real_low[17:0]};
  assign next_imag_low = {1'b0, accumulator_imag_low} - {1'b0, term_imag_low[17:0]};
  assign difference_real_low = combine_first_real ? first_real_low : next_real_low;
  assign difference_imag_low = combine_first_imag ? first_imag_low : next_imag_low;

  logic               high_ready;
  logic               high_first_real;
  logic               high_first_imag;
  logic               high_last;
  logic signed [15:0] high_term_real;
  logic signed [15:0] high_term_imag;
  logic               borrow_real;
  logic               borrow_imag;
  logic signed [17:0] high_init_real;
  logic signed [17:0] high_init_imag;

  always_ff @(posedge clk) begin
    if (term_ready) begin
      accumulator_real_low <= difference_real_low[17:0];
      accumulator_imag_low <= difference_imag_low[17:0];
    end
    high_last <= combine_last;
    high_term_real <= 16'(k1_top) - 16'(k3_top) - 16'(term_real_low[18]);
    high_term_imag <= 16'(k1_top) + 16'(k2_top) + 16'(term_imag_low[18]);
    borrow_real <= difference_real_low[18];
    borrow_imag <= difference_imag_low[18];
    high_init_real <= 18'(delayed_init_real >>> 3);
    high_init_imag <= 18'(delayed_init_imag >>> 3);
    result_real_low <= accumulator_real_low;
    result_imag_low <= accumulator_imag_low;
  end

  logic signed [17:0] first_real_high;
  logic signed [17:0] first_imag_high;
  logic signed [17:0] next_real_high;
  logic signed [17:0] next_imag_high;
  logic signed [17:0] accumulator_real_high;
  logic signed [17:0] accumulator_imag_high;

  assign first_real_high = high_init_real - 18'(high_term_real) - 18'(borrow_real);
  assign first_imag_high = high_init_imag - 18'(high_term_imag) - 18'(borrow_imag);
  assign next_real_high = accumulator_real_high - 18'(high_term_real) - 18'(borrow_real);
  assign next_imag_high = accumulator_imag_high - 18'(high_term_imag) - 18'(borrow_imag);

  always_ff @(posedge clk) begin
    if (high_ready) begin
      accumulator_real_high <= high_first_real ? first_real_high : next_real_high;
      accumulator_imag_high <= high_first_imag ? first_imag_high : next_imag_high;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
      piece_valid <= 1'b0;
      partial_valid <= 1'b0;
      product_valid <= 1'b0;
      term_ready <= 1'b0;
      high_ready <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      sum_valid <= term_valid;
      piece_valid <= sum_valid;
      partial_valid <= piece_valid;
      product_valid <= partial_valid;
      term_ready <= product_valid;
      high_ready <= term_ready;
      result_valid <= high_ready && high_last;
    end
  end

  // first flags, one copy for each accumulator, kept apart in synthesis
  (* keep *) always_ff @(posedge clk) begin
    combine_first_real <= product_first;
    combine_first_imag <= product_first;
    high_first_real <= combine_first_real;
    high_first_imag <= combine_first_imag;
  end

  always_ff @(posedge clk) begin
    sum_first <= term_first;
    sum_last <= term_last;
    piece_first <= sum_first;
    piece_last <= sum_last;
    partial_first <= piece_first;
    partial_last <= piece_last;
    product_first <= partial_first;
    product_last <= partial_last;
    combine_last <= product_last;
  end

  assign result_real = {accumulator_real_high, result_real_low};
  assign result_imag = {accumulator_imag_high, result_imag_low};

endmodule
