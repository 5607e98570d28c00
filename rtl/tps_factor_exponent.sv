module tps_factor_exponent (
  input  logic               clk,
  input  logic               rst,

  input  logic               start,
  input  logic [29:0]        diagonal_load,

  output logic               read_request,
  output logic [3:0]         read_subband,
  output logic [2:0]         read_diagonal,
  input  logic               read_grant,
  input  logic               return_valid,
  input  logic [31:0]        return_value,

  output logic               exponent_valid,
  output logic [3:0]         exponent_subband,
  output logic [5:0]         exponent,

  output logic               pivot_valid,
  output logic signed [31:0] pivot,
  output logic [3:0]         pivot_subband,
  input  logic               pivot_ready,

  output logic               finished
);

  typedef enum logic [1:0] {
    IDLE,
    READ,
    SETTLE
  } state_t;

  state_t             state;
  logic               value_valid;
  logic               value_first;
  logic               value_last;
  logic [31:0]        value;
  logic [3:0]         subband;
  logic [3:0]         issued;
  logic [3:0]         returned;
  logic               sum_valid;
  logic               sum_last;
  logic               sum_first;
  logic signed [32:0] sum;
  logic signed [32:0] largest;
  logic signed [32:0] first_diagonal;
  logic               length_valid;
  logic               magnitude_valid;
  logic signed [32:0] magnitude;
  logic [5:0]         length;
  logic               normal_valid;
  logic signed [15:0] normal;

  assign read_request = state == READ && issued != 4'd8;
  assign read_subband = subband;
  assign read_diagonal = issued[2:0];

  // diagonal with load, added in two 16-bit halves after the lane select.
  // the load register is written only at the start, so it is read directly
  logic        low_valid;
  logic        low_first;
  logic        low_last;
  logic [16:0] low_sum;
  logic [15:0] value_high;

  always_ff @(posedge clk) begin
    value <= return_value;
    value_first <= returned == 4'd0;
    value_last <= returned == 4'd7;
    low_sum <= 17'(value[15:0]) + 17'(diagonal_load[15:0]);
    value_high <= value[31:16];
    low_first <= value_first;
    low_last <= value_last;
    sum <= {17'(signed'(value_high)) + 17'(diagonal_load[29:16]) + 17'(low_sum[16]), low_sum[15:0]};
    sum_first <= low_first;
    sum_last <= low_last;
  end

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      if (sum_first || sum > largest) begin
        largest <= sum;
      end
      if (sum_first) begin
        first_diagonal <= sum;
      end
    end
  end

  // bit length of the largest, rounded up to even
  always_ff @(posedge clk) begin
    magnitude <= largest < 0 ? -largest : largest;
  end

  always_comb begin
    length = 6'd0;
    for (int bit_index = 0; bit_index < 33; bit_index++) begin
      if (magnitude[bit_index]) begin
        length = 6'(bit_index + 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (magnitude_valid) begin
      exponent <= length + 6'(length[0]);
    end
  end

  // pivot 0. a negative first diagonal is floored at the square root
  // whatever its value, so it is passed on as zero. any other is below
  // 2^exponent, so its shift needs neither clamp nor saturation
  logic [15:0] positive;

  assign positive = {16{!first_diagonal[32]}};

  always_ff @(posedge clk) begin
    if (exponent >= 6'd15) begin
      normal <= 16'(first_diagonal >>> (exponent - 6'd15)) & positive;
    end else begin
      normal <= 16'(first_diagonal <<< (6'd15 - exponent)) & positive;
    end
  end

  always_ff @(posedge clk) begin
    if (normal_valid) begin
      pivot <= 32'(normal) <<< 15;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      subband <= 4'd0;
      issued <= 4'd0;
      returned <= 4'd0;
      value_valid <= 1'b0;
      low_valid <= 1'b0;
      sum_valid <= 1'b0;
      length_valid <= 1'b0;
      magnitude_valid <= 1'b0;
      exponent_valid <= 1'b0;
      normal_valid <= 1'b0;
      pivot_valid <= 1'b0;
      finished <= 1'b0;
    end else begin
      value_valid <= return_valid;
      low_valid <= value_valid;
      sum_valid <= low_valid;
      length_valid <= sum_valid && sum_last;
      magnitude_valid <= length_valid;
      exponent_valid <= magnitude_valid;
      normal_valid <= exponent_valid;
      if (return_valid) begin
        returned <= returned + 4'd1;
      end
      if (read_request && read_grant) begin
        issued <= issued + 4'd1;
      end
      if (normal_valid) begin
        pivot_valid <= 1'b1;
      end else if (pivot_ready) begin
        pivot_valid <= 1'b0;
      end
      case (state)
        IDLE: begin
          if (start) begin
            state <= READ;
            subband <= 4'd0;
            issued <= 4'd0;
            returned <= 4'd0;
            finished <= 1'b0;
          end
        end
        READ: begin
          if (pivot_valid && pivot_ready) begin
            state <= SETTLE;
          end
        end
        SETTLE: begin
          if (subband == 4'd8) begin
            state <= IDLE;
            finished <= 1'b1;
          end else begin
            state <= READ;
            subband <= subband + 4'd1;
            issued <= 4'd0;
            returned <= 4'd0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign exponent_subband = subband;
  assign pivot_subband = subband;

endmodule
