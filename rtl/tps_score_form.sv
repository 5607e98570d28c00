module tps_score_form (
  input  logic               clk,
  input  logic [383:0]       gram,
  input  logic [7:0]         diagonal_code,
  input  logic [23:0]        pair_code,
  output logic signed [27:0] value
);

  // Each term is zero or one gram part, negated and doubled as coded. A
  // negated term is added as its complement, and the count of negated terms
  // restores the missing ones. Terms are registered before the sums.

  logic signed [27:0] term [10];
  logic        [9:0]  negated;
  logic signed [27:0] term_held [10];
  logic        [2:0]  low_count;
  logic        [2:0]  high_count;
  logic signed [27:0] partial [4];
  logic signed [27:0] low_sum;
  logic signed [27:0] high_sum;
  logic signed [27:0] part;

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      part = 28'($signed(gram[24*a +: 24]));
      negated[a] = diagonal_code[2*a + 1] && diagonal_code[2*a];
      if (!diagonal_code[2*a + 1]) begin
        term[a] = '0;
      end else if (diagonal_code[2*a]) begin
        term[a] = ~part;
      end else begin
        term[a] = part;
      end
    end
    for (int p = 0; p < 6; p++) begin
      if (pair_code[4*p + 2]) begin
        part = 28'($signed(gram[24*(5 + 2*p) +: 24]));
      end else begin
        part = 28'($signed(gram[24*(4 + 2*p) +: 24]));
      end
      if (pair_code[4*p]) begin
        part = part <<< 1;
      end
      negated[4 + p] = pair_code[4*p + 3] && pair_code[4*p + 1];
      if (!pair_code[4*p + 3]) begin
        term[4 + p] = '0;
      end else if (pair_code[4*p + 1]) begin
        term[4 + p] = ~part;
      end else begin
        term[4 + p] = part;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < 10; n++) begin
      term_held[n] <= term[n];
    end
    low_count <= 3'(negated[0]) + 3'(negated[1]) + 3'(negated[2]) + 3'(negated[3]) + 3'(negated[4]);
    high_count <= 3'(negated[5]) + 3'(negated[6]) + 3'(negated[7]) + 3'(negated[8]) + 3'(negated[9]);
  end

  always_ff @(posedge clk) begin
    partial[0] <= term_held[0] + term_held[1] + term_held[2] + 28'(low_count);
    partial[1] <= term_held[3] + term_held[4];
    partial[2] <= term_held[5] + term_held[6] + term_held[7] + 28'(high_count);
    partial[3] <= term_held[8] + term_held[9];
  end

  always_ff @(posedge clk) begin
    low_sum <= partial[0] + partial[1];
    high_sum <= partial[2] + partial[3];
  end

  always_ff @(posedge clk) begin
    value <= low_sum + high_sum;
  end

endmodule
