module tps_whiten_solve (
  input  logic         clk,
  input  logic [3:0]   phase,
  input  logic [175:0] column_data,
  input  logic [895:0] lower,
  input  logic [143:0] mantissa,
  input  logic [31:0]  half_shift,
  input  logic [4:0]   input_shift,
  output logic [63:0]  word_age1,
  output logic [63:0]  word_age2,
  output logic [63:0]  word_age3,
  output logic [63:0]  word_age4
);

  // Each column enters at phase 0 of a nine-cycle frame and moves one age
  // slot a frame. Every operation below runs at a fixed phase for a fixed
  // age, so columns started nine cycles apart never meet on a resource.
  // z_k leaves the scaler at cycle 4 + 5k of its column.

  localparam int Z0_AGE0 = 0;
  localparam int Z0_AGE1 = 1;
  localparam int Z0_AGE2 = 2;
  localparam int Z1_AGE1 = 3;
  localparam int Z1_AGE2 = 4;
  localparam int Z2_AGE1 = 5;
  localparam int Z2_AGE2 = 6;
  localparam int Z2_AGE3 = 7;
  localparam int Z3_AGE2 = 8;
  localparam int Z3_AGE3 = 9;
  localparam int Z4_AGE3 = 10;
  localparam int Z5_AGE3 = 11;

  localparam int X_AGE0_1 = 0;
  localparam int X_AGE0_2 = 1;
  localparam int X_AGE1_3 = 2;
  localparam int X_AGE1_4 = 3;
  localparam int X_AGE1_5 = 4;
  localparam int X_AGE2_6 = 5;
  localparam int X_AGE2_7 = 6;

  logic [3:0]  phase_next;
  logic        frame_last;
  logic        frame_last_n;
  logic        frame_first;

  logic [21:0] x_age0 [8];
  logic [21:0] x_age1 [3:7];
  logic [21:0] x_age2 [6:7];

  logic [31:0] z0_age0;
  logic [31:0] z0_age1;
  logic [31:0] z0_age2;
  logic [31:0] z1_age1;
  logic [31:0] z1_age2;
  logic [31:0] z2_age1;
  logic [31:0] z2_age2;
  logic [31:0] z2_age3;
  logic [31:0] z3_age2;
  logic [31:0] z3_age3;
  logic [31:0] z4_age2;
  logic [31:0] z4_age3;
  logic [31:0] z5_age3;
  logic [31:0] z6_age3;
  logic [31:0] z6_age4;
  logic [31:0] z7_age4;
  logic [31:0] z_source [12];
  logic [21:0] x_source [7];
  logic [7:0]  z_write;

  logic signed [39:0] row0_re;
  logic signed [39:0] row0_im;

  logic [11:0] stored_pick [4];
  logic [27:0] lower_pick [4];
  logic [6:0]  init_pick [4];
  logic [11:0] stored_select [4];
  logic [27:0] lower_select [4];
  logic [6:0]  init_select [4];
  logic [31:0] stored [4];
  logic [31:0] lower_word [4];
  logic [21:0] init_x [4];
  logic [3:0]  critical;
  logic [3:0]  init_load;
  logic [3:0]  accumulate;
  logic [3:0]  first;
  logic [3:0]  target;

  logic signed [39:0] sum_a_re [4];
  logic signed [39:0] sum_a_im [4];
  logic signed [39:0] sum_b_re [4];
  logic signed [39:0] sum_b_im [4];

  logic [7:0]         scale_pick;
  logic [7:0]         scale_select;
  logic [7:0]         scale_select_n;
  logic signed [39:0] scale_source_re [8];
  logic signed [39:0] scale_source_im [8];
  logic signed [39:0] scale_in_re;
  logic signed [39:0] scale_in_im;
  logic [7:0]         pivot_pick;
  logic [7:0]         pivot_select;
  logic [3:0]         scale_half_shift;
  logic [17:0]        scale_mantissa;
  logic signed [15:0] result_re;
  logic signed [15:0] result_im;
  logic [31:0]        result;

  assign result = {result_im, result_re};

  // Local copy of the frame phase, one cycle ahead. Every decode below is
  // registered from it, so phase itself drives only these four flops. The
  // copy runs free and takes two cycles to line up after a reset, before
  // any column can start.
  always_ff @(posedge clk) begin
    case (phase)
      4'd7: phase_next <= 4'd0;
      4'd8: phase_next <= 4'd1;
      default: phase_next <= phase + 4'd2;
    endcase
  end

  // Frame edges and z store writes. The z store takes its own copy of the
  // frame end, held inverted so that synthesis keeps the two copies apart.
  always_ff @(posedge clk) begin
    frame_last <= phase_next == 4'd8;
    frame_last_n <= phase_next != 4'd8;
    frame_first <= phase_next == 4'd0;
    z_write[0] <= phase_next == 4'd3;
    z_write[1] <= phase_next == 4'd8;
    z_write[2] <= phase_next == 4'd4;
    z_write[3] <= phase_next == 4'd0;
    z_write[4] <= phase_next == 4'd5;
    z_write[5] <= phase_next == 4'd1;
    z_write[6] <= phase_next == 4'd6;
    z_write[7] <= phase_next == 4'd2;
  end

  // column inputs by age
  always_ff @(posedge clk) begin
    if (frame_last) begin
      for (int n = 0; n < 8; n++) begin
        x_age0[n] <= column_data[22*n +: 22];
      end
      for (int n = 3; n < 8; n++) begin
        x_age1[n] <= x_age0[n];
      end
      for (int n = 6; n < 8; n++) begin
        x_age2[n] <= x_age1[n];
      end
    end
  end

  // row 0 has no terms, only its shifted input
  always_ff @(posedge clk) begin
    if (frame_first) begin
      row0_re <= 40'($signed(x_age0[0][10:0])) <<< input_shift;
      row0_im <= 40'($signed(x_age0[0][21:11])) <<< input_shift;
    end
  end

  // Multiply-accumulate programs: units 0 to 3 hold rows 1 and 7, 2 and 6,
  // 3 and 5, and 4, and operands load one phase ahead of the multiply. The
  // programs are decoded from the next phase. Operand picks are registered
  // here, the unit controls are registered inside each unit.
  always_comb begin
    for (int u = 0; u < 4; u++) begin
      stored_pick[u] = '0;
      lower_pick[u] = '0;
      init_pick[u] = '0;
    end
    critical = '0;
    init_load = '0;
    accumulate = '0;
    first = '0;
    target = '0;

    case (phase_next)
      4'd0: begin
        stored_pick[0][Z2_AGE3] = 1'b1;
        lower_pick[0][17] = 1'b1;
        stored_pick[1][Z4_AGE3] = 1'b1;
        lower_pick[1][23] = 1'b1;
        critical[3] = 1'b1;
        lower_pick[3][18] = 1'b1;
      end
      4'd1: begin
        stored_pick[0][Z3_AGE3] = 1'b1;
        lower_pick[0][21] = 1'b1;
        critical[1] = 1'b1;
        lower_pick[1][25] = 1'b1;
        stored_pick[2][Z3_AGE2] = 1'b1;
        lower_pick[2][19] = 1'b1;
      end
      4'd2: begin
        stored_pick[0][Z5_AGE3] = 1'b1;
        lower_pick[0][26] = 1'b1;
        stored_pick[1][Z0_AGE2] = 1'b1;
        lower_pick[1][5] = 1'b1;
        stored_pick[2][Z0_AGE1] = 1'b1;
        lower_pick[2][2] = 1'b1;
      end
      4'd3: begin
        critical[0] = 1'b1;
        lower_pick[0][0] = 1'b1;
        stored_pick[1][Z1_AGE2] = 1'b1;
        lower_pick[1][11] = 1'b1;
        stored_pick[2][Z1_AGE1] = 1'b1;
        lower_pick[2][8] = 1'b1;
      end
      4'd4: begin
        stored_pick[0][Z4_AGE3] = 1'b1;
        lower_pick[0][24] = 1'b1;
        stored_pick[1][Z2_AGE2] = 1'b1;
        lower_pick[1][16] = 1'b1;
        critical[2] = 1'b1;
        lower_pick[2][13] = 1'b1;
      end
      4'd5: begin
        stored_pick[1][Z3_AGE2] = 1'b1;
        lower_pick[1][20] = 1'b1;
        critical[2] = 1'b1;
        lower_pick[2][22] = 1'b1;
      end
      4'd6: begin
        critical[0] = 1'b1;
        lower_pick[0][27] = 1'b1;
        stored_pick[2][Z0_AGE1] = 1'b1;
        lower_pick[2][4] = 1'b1;
        stored_pick[3][Z0_AGE1] = 1'b1;
        lower_pick[3][3] = 1'b1;
      end
      4'd7: begin
        stored_pick[0][Z0_AGE2] = 1'b1;
        lower_pick[0][6] = 1'b1;
        stored_pick[1][Z0_AGE0] = 1'b1;
        lower_pick[1][1] = 1'b1;
        stored_pick[2][Z1_AGE1] = 1'b1;
        lower_pick[2][10] = 1'b1;
        stored_pick[3][Z1_AGE1] = 1'b1;
        lower_pick[3][9] = 1'b1;
      end
      default: begin
        stored_pick[0][Z1_AGE2] = 1'b1;
        lower_pick[0][12] = 1'b1;
        critical[1] = 1'b1;
        lower_pick[1][7] = 1'b1;
        stored_pick[2][Z2_AGE1] = 1'b1;
        lower_pick[2][15] = 1'b1;
        stored_pick[3][Z2_AGE1] = 1'b1;
        lower_pick[3][14] = 1'b1;
      end
    endcase

    // first term of a row: load its shifted input with the multiply
    case (phase_next)
      4'd3: begin
        init_load[1] = 1'b1;
        init_pick[1][X_AGE2_6] = 1'b1;
        init_load[2] = 1'b1;
        init_pick[2][X_AGE1_3] = 1'b1;
      end
      4'd4: begin
        init_load[0] = 1'b1;
        init_pick[0][X_AGE0_1] = 1'b1;
      end
      4'd7: begin
        init_load[2] = 1'b1;
        init_pick[2][X_AGE1_5] = 1'b1;
        init_load[3] = 1'b1;
        init_pick[3][X_AGE1_4] = 1'b1;
      end
      4'd8: begin
        init_load[0] = 1'b1;
        init_pick[0][X_AGE2_7] = 1'b1;
        init_load[1] = 1'b1;
        init_pick[1][X_AGE0_2] = 1'b1;
      end
      default: begin
      end
    endcase

    // accumulate one phase after the multiply, target 1 is the later row
    case (phase_next)
      4'd0: begin
        accumulate = 4'b1111;
        first = 4'b0011;
        target = 4'b0101;
      end
      4'd1: begin
        accumulate = 4'b1111;
        target = 4'b0101;
      end
      4'd2: begin
        accumulate = 4'b1011;
        target = 4'b0011;
      end
      4'd3: begin
        accumulate = 4'b0111;
        target = 4'b0111;
      end
      4'd4: begin
        accumulate = 4'b0111;
        first = 4'b0110;
        target = 4'b0011;
      end
      4'd5: begin
        accumulate = 4'b0111;
        first = 4'b0001;
        target = 4'b0010;
      end
      4'd6: begin
        accumulate = 4'b0111;
        target = 4'b0011;
      end
      4'd7: begin
        accumulate = 4'b0110;
        target = 4'b0110;
      end
      default: begin
        accumulate = 4'b1101;
        first = 4'b1100;
        target = 4'b0101;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    for (int u = 0; u < 4; u++) begin
      stored_select[u] <= stored_pick[u];
      lower_select[u] <= lower_pick[u];
      init_select[u] <= init_pick[u];
    end
  end

  // operand sources
  assign z_source[Z0_AGE0] = z0_age0;
  assign z_source[Z0_AGE1] = z0_age1;
  assign z_source[Z0_AGE2] = z0_age2;
  assign z_source[Z1_AGE1] = z1_age1;
  assign z_source[Z1_AGE2] = z1_age2;
  assign z_source[Z2_AGE1] = z2_age1;
  assign z_source[Z2_AGE2] = z2_age2;
  assign z_source[Z2_AGE3] = z2_age3;
  assign z_source[Z3_AGE2] = z3_age2;
  assign z_source[Z3_AGE3] = z3_age3;
  assign z_source[Z4_AGE3] = z4_age3;
  assign z_source[Z5_AGE3] = z5_age3;

  assign x_source[X_AGE0_1] = x_age0[1];
  assign x_source[X_AGE0_2] = x_age0[2];
  assign x_source[X_AGE1_3] = x_age1[3];
  assign x_source[X_AGE1_4] = x_age1[4];
  assign x_source[X_AGE1_5] = x_age1[5];
  assign x_source[X_AGE2_6] = x_age2[6];
  assign x_source[X_AGE2_7] = x_age2[7];

  // operand selects as and-or over one-hot picks
  always_comb begin
    for (int u = 0; u < 4; u++) begin
      stored[u] = '0;
      lower_word[u] = '0;
      init_x[u] = '0;
      for (int s = 0; s < 12; s++) begin
        stored[u] = stored[u] | (z_source[s] & {32{stored_select[u][s]}});
      end
      for (int w = 0; w < 28; w++) begin
        lower_word[u] = lower_word[u] | (lower[32*w +: 32] & {32{lower_select[u][w]}});
      end
      for (int s = 0; s < 7; s++) begin
        init_x[u] = init_x[u] | (x_source[s] & {22{init_select[u][s]}});
      end
    end
  end

  for (genvar u = 0; u < 4; u++) begin : g_unit
    tps_whiten_mac u_mac (
      .clk        (clk),
      .stored_re  (stored[u][15:0]),
      .stored_im  (stored[u][31:16]),
      .lower_re   (lower_word[u][15:0]),
      .lower_im   (lower_word[u][31:16]),
      .critical   (critical[u]),
      .fresh_re   (result_re),
      .fresh_im   (result_im),
      .init_load  (init_load[u]),
      .init_x_re  (init_x[u][10:0]),
      .init_x_im  (init_x[u][21:11]),
      .input_shift(input_shift),
      .accumulate (accumulate[u]),
      .first      (first[u]),
      .target     (target[u]),
      .sum_a_re   (sum_a_re[u]),
      .sum_a_im   (sum_a_im[u]),
      .sum_b_re   (sum_b_re[u]),
      .sum_b_im   (sum_b_im[u])
    );
  end

  // scaler input, row j enters at cycle 1 + 5j of its column
  always_comb begin
    case (phase_next)
      4'd0: scale_pick = 8'b0000_0001;
      4'd1: scale_pick = 8'b0000_0010;
      4'd2: scale_pick = 8'b0000_0100;
      4'd3: scale_pick = 8'b0000_1000;
      4'd4: scale_pick = 8'b0001_0000;
      4'd6: scale_pick = 8'b0100_0000;
      4'd7: scale_pick = 8'b1000_0000;
      default: scale_pick = 8'b0010_0000;
    endcase
  end

  // the imaginary half has an inverted copy of the select, kept apart
  always_ff @(posedge clk) begin
    scale_select <= scale_pick;
    scale_select_n <= ~scale_pick;
  end

  assign scale_source_re[0] = sum_b_re[0];
  assign scale_source_im[0] = sum_b_im[0];
  assign scale_source_re[1] = row0_re;
  assign scale_source_im[1] = row0_im;
  assign scale_source_re[2] = sum_a_re[1];
  assign scale_source_im[2] = sum_a_im[1];
  assign scale_source_re[3] = sum_a_re[3];
  assign scale_source_im[3] = sum_a_im[3];
  assign scale_source_re[4] = sum_b_re[1];
  assign scale_source_im[4] = sum_b_im[1];
  assign scale_source_re[5] = sum_b_re[2];
  assign scale_source_im[5] = sum_b_im[2];
  assign scale_source_re[6] = sum_a_re[0];
  assign scale_source_im[6] = sum_a_im[0];
  assign scale_source_re[7] = sum_a_re[2];
  assign scale_source_im[7] = sum_a_im[2];

  always_comb begin
    scale_in_re = '0;
    scale_in_im = '0;
    for (int s = 0; s < 8; s++) begin
      scale_in_re = scale_in_re | (scale_source_re[s] & {40{scale_select[s]}});
      scale_in_im = scale_in_im | (scale_source_im[s] & ~{40{scale_select_n[s]}});
    end
  end

  // pivot of the row that enters the scaler next
  always_comb begin
    case (phase_next)
      4'd0: pivot_pick = 8'b0000_0001;
      4'd1: pivot_pick = 8'b0000_0100;
      4'd2: pivot_pick = 8'b0001_0000;
      4'd3: pivot_pick = 8'b0100_0000;
      4'd5: pivot_pick = 8'b0000_0010;
      4'd6: pivot_pick = 8'b0000_1000;
      4'd7: pivot_pick = 8'b0010_0000;
      default: pivot_pick = 8'b1000_0000;
    endcase
  end

  always_ff @(posedge clk) begin
    pivot_select <= pivot_pick;
  end

  always_ff @(posedge clk) begin
    scale_half_shift <= '0;
    scale_mantissa <= '0;
    for (int k = 0; k < 8; k++) begin
      if (pivot_select[k]) begin
        scale_half_shift <= half_shift[4*k +: 4];
        scale_mantissa <= mantissa[18*k +: 18];
      end
    end
  end

  tps_whiten_scale u_scale (
    .clk       (clk),
    .value_re  (scale_in_re),
    .value_im  (scale_in_im),
    .half_shift(scale_half_shift),
    .mantissa  (scale_mantissa),
    .result_re (result_re),
    .result_im (result_im)
  );

  // z store, written as each z is rounded and shifted each frame
  always_ff @(posedge clk) begin
    if (z_write[0]) begin
      z0_age0 <= result;
    end
    if (z_write[1]) begin
      z1_age1 <= result;
    end
    if (z_write[2]) begin
      z2_age1 <= result;
    end
    if (z_write[3]) begin
      z3_age2 <= result;
    end
    if (z_write[4]) begin
      z4_age2 <= result;
    end
    if (z_write[5]) begin
      z5_age3 <= result;
    end
    if (z_write[6]) begin
      z6_age3 <= result;
    end
    if (z_write[7]) begin
      z7_age4 <= result;
    end
    if (!frame_last_n) begin
      z0_age1 <= z0_age0;
      z0_age2 <= z0_age1;
      z1_age2 <= z1_age1;
      z2_age2 <= z2_age1;
      z2_age3 <= z2_age2;
      z3_age3 <= z3_age2;
      z4_age3 <= z4_age2;
      z6_age4 <= z6_age3;
    end
  end

  assign word_age1 = {z1_age1, z0_age1};
  assign word_age2 = {z3_age2, z2_age2};
  assign word_age3 = {z5_age3, z4_age3};
  assign word_age4 = {z7_age4, z6_age4};

endmodule
