module tps_score_product #(
  parameter int HALVES = 2
) (
  input  logic               clk,
  input  logic signed [31:0] first,
  input  logic signed [28:0] second,
  input  logic               upper,
  output logic signed [57:0] product
);

  // A 32 by 29 product formed as Baugh-Wooley partial products, with the
  // sign corrections in one constant row, and reduced by rows of full adders
  // to a sum and a carry word that are registered before the final add.
  // With two halves the lower 15 bits of the second operand are taken in
  // one cycle and its upper 14 bits in the next, the first operand being
  // held from the lower cycle. Every product that reaches here fits 58 bits.

  // rows left after l levels of full adders, each taking three rows to two
  function automatic int rows_after(input int rows, input int l);
    rows_after = rows;
    for (int n = 0; n < l; n++) begin
      rows_after = rows_after / 3 * 2 + rows_after % 3;
    end
  endfunction

  if (HALVES == 2) begin : g_halves
    logic signed [31:0] first_held;
    logic signed [15:0] half;
    logic               upper_half;
    logic        [47:0] level [7][17];
    logic        [47:0] sum;
    logic        [47:0] carry;
    logic               upper_sum;
    logic signed [47:0] combined_low;
    logic signed [45:0] combined_high;

    always_ff @(posedge clk) begin
      if (!upper) begin
        first_held <= first;
      end
      half <= upper ? 16'($signed(second[28:15])) : {1'b0, second[14:0]};
      upper_half <= upper;
    end

    always_comb begin
      for (int i = 0; i < 15; i++) begin
        level[0][i] = 48'({~(first_held[31] & half[i]), first_held[30:0] & {31{half[i]}}}) << i;
      end
      level[0][15] = 48'({first_held[31] & half[15], ~(first_held[30:0] & {31{half[15]}})}) << 15;
      level[0][16] = (48'd1 << 47) | (48'd1 << 31) | (48'd1 << 15);

      for (int l = 0; l < 6; l++) begin
        for (int g = 0; g < rows_after(17, l) / 3; g++) begin
          level[l + 1][2*g] = level[l][3*g] ^ level[l][3*g + 1] ^ level[l][3*g + 2];
          level[l + 1][2*g + 1] = ((level[l][3*g] & level[l][3*g + 1]) | (level[l][3*g] & level[l][3*g + 2]) | (level[l][3*g + 1] & level[l][3*g + 2])) << 1;
        end
        for (int r = 0; r < rows_after(17, l) % 3; r++) begin
          level[l + 1][2*(rows_after(17, l) / 3) + r] = level[l][3*(rows_after(17, l) / 3) + r];
        end
      end
    end

    always_ff @(posedge clk) begin
      sum <= level[6][0];
      carry <= level[6][1];
      upper_sum <= upper_half;
    end

    always_ff @(posedge clk) begin
      if (upper_sum) begin
        combined_high <= 46'(sum + carry);
      end else begin
        combined_low <= $signed(sum + carry);
      end
    end

    always_ff @(posedge clk) begin
      product <= (58'(combined_high) <<< 15) + 58'(combined_low);
    end
  end else begin : g_whole
    logic [57:0] level [9][30];
    logic [57:0] sum;
    logic [57:0] carry;

    always_comb begin
      for (int i = 0; i < 28; i++) begin
        level[0][i] = 58'({~(first[31] & second[i]), first[30:0] & {31{second[i]}}}) << i;
      end
      level[0][28] = 58'({first[31] & second[28], ~(first[30:0] & {31{second[28]}})}) << 28;
      level[0][29] = (58'd1 << 31) | (58'd1 << 28);

      for (int l = 0; l < 8; l++) begin
        for (int g = 0; g < rows_after(30, l) / 3; g++) begin
          level[l + 1][2*g] = level[l][3*g] ^ level[l][3*g + 1] ^ level[l][3*g + 2];
          level[l + 1][2*g + 1] = ((level[l][3*g] & level[l][3*g + 1]) | (level[l][3*g] & level[l][3*g + 2]) | (level[l][3*g + 1] & level[l][3*g + 2])) << 1;
        end
        for (int r = 0; r < rows_after(30, l) % 3; r++) begin
          level[l + 1][2*(rows_after(30, l) / 3) + r] = level[l][3*(rows_after(30, l) / 3) + r];
        end
      end
    end

    always_ff @(posedge clk) begin
      sum <= level[8][0];
      carry <= level[8][1];
    end

    always_ff @(posedge clk) begin
      product <= $signed(sum + carry);
    end
  end

endmodule
