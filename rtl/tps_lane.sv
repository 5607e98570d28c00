module tps_lane #(
  parameter int LANES = 4,
  parameter int LANE_INDEX = 0
) (
  input  logic         clk,
  input  logic         rst,

  input  logic         vector_valid,
  input  logic [3:0]   vector_subband,
  input  logic [175:0] vector_data,
  input  logic [3:0]   vector_shift,

  input  logic         copy_start,
  output logic         copy_done,
  output logic         copy_wr_en,
  output logic [6:0]   copy_wr_addr,
  output logic [63:0]  copy_wr_data,

  output logic         lane_idle,
  output logic         lane_busy,

  input  logic         bist_active,
  input  logic         bist_write,
  input  logic         bist_read,
  input  logic [6:0]   bist_address,
  input  logic         bist_data,
  output logic         bist_fail
);

  localparam int SLOTS = (36 + LANES - 1) / LANES;
  localparam int WORDS = SLOTS * 9;
  localparam logic [3:0] LAST_SLOT = 4'(SLOTS - 1);
  localparam logic [6:0] LAST_WORD = 7'(WORDS - 1);
  localparam logic signed [33:0] BOUND = 34'sd1 <<< 30;

  // the top bit marks a live-bank read, the low bit a live-bank write
  typedef enum logic [1:0] {
    NONE = 2'b00,
    SWEEP = 2'b01,
    COPY = 2'b10,
    UPDATE = 2'b11
  } operation_t;

  function automatic int entry_row(int entry);
    int index;
    index = 0;
    for (int column = 0; column < 8; column++) begin
      for (int row = column; row < 8; row++) begin
        if (index == entry) begin
          return row;
        end
        index++;
      end
    end
    return 0;
  endfunction

  function automatic int entry_column(int entry);
    int index;
    index = 0;
    for (int column = 0; column < 8; column++) begin
      for (int row = column; row < 8; row++) begin
        if (index == entry) begin
          return column;
        end
        index++;
      end
    end
    return 0;
  endfunction

  function automatic logic in_bound(logic signed [31:0] base, logic signed [32:0] step);
    logic signed [33:0] sum;
    sum = base + step;
    return sum >= -BOUND && sum <= BOUND;
  endfunction

  operation_t         issue_operation;
  logic [3:0]         slot;
  logic [6:0]         issue_address;
  logic               issue_last;
  logic [SLOTS-1:0]   slot_exists;
  logic [175:0]       vector_q;
  logic [3:0]         shift_q;
  logic [21:0]        first_options [SLOTS];
  logic [21:0]        second_options [SLOTS];

  operation_t         operation_1;
  operation_t         operation_2;
  operation_t         operation_3;
  operation_t         operation_4;
  operation_t         operation_5;
  operation_t         operation_6;
  operation_t         operation_7;
  logic [6:0]         address_1;
  logic [6:0]         address_2;
  logic [6:0]         read_address;
  logic [6:0]         address_4;
  logic [6:0]         address_5;
  logic [6:0]         address_6;
  logic [6:0]         address_7;
  logic [3:0]         shift_1;
  logic [3:0]         shift_2;
  logic [3:0]         shift_3;
  logic [3:0]         shift_4;
  logic [3:0]         shift_5;
  logic [3:0]         shift_6;
  logic [3:0]         shift_6_inverse;
  logic [21:0]        first;
  logic [21:0]        second;
  logic [21:0]        first_inverse;
  logic [21:0]        second_inverse;
  logic signed [6:0]  first_real_low;
  logic signed [6:0]  first_imag_low;
  logic signed [6:0]  second_real_low;
  logic signed [6:0]  second_imag_low;
  logic signed [4:0]  first_real_high;
  logic signed [4:0]  first_imag_high;
  logic signed [4:0]  second_real_high;
  logic signed [4:0]  second_imag_high;
  logic signed [6:0]  cross_first_real_low;
  logic signed [6:0]  cross_first_imag_low;
  logic signed [6:0]  cross_second_real_low;
  logic signed [6:0]  cross_second_imag_low;
  logic signed [4:0]  cross_first_real_high;
  logic signed [4:0]  cross_first_imag_high;
  logic signed [4:0]  cross_second_real_high;
  logic signed [4:0]  cross_second_imag_high;
  logic signed [12:0] real_real_low_low;
  logic signed [10:0] real_real_low_high;
  logic signed [10:0] real_real_high_low;
  logic signed [9:0]  real_real_high_high;
  logic signed [12:0] imag_imag_low_low;
  logic signed [10:0] imag_imag_low_high;
  logic signed [10:0] imag_imag_high_low;
  logic signed [9:0]  imag_imag_high_high;
  logic signed [12:0] imag_real_low_low;
  logic signed [10:0] imag_real_low_high;
  logic signed [10:0] imag_real_high_low;
  logic signed [9:0]  imag_real_high_high;
  logic signed [12:0] real_imag_low_low;
  logic signed [10:0] real_imag_low_high;
  logic signed [10:0] real_imag_high_low;
  logic signed [9:0]  real_imag_high_high;
  logic signed [13:0] real_weight_0;
  logic signed [11:0] real_weight_6_real;
  logic signed [11:0] real_weight_6_imag;
  logic signed [10:0] real_weight_12;
  logic signed [13:0] imag_weight_0;
  logic signed [11:0] imag_weight_6_plus;
  logic signed [11:0] imag_weight_6_minus;
  logic signed [10:0] imag_weight_12;
  logic signed [19:0] real_partial;
  logic signed [19:0] imag_partial;
  logic signed [10:0] real_top;
  logic signed [10:0] imag_top;
  logic signed [22:0] product_real;
  logic signed [22:0] product_imag;
  logic [63:0]        read_data;
  logic signed [31:0] old_real;
  logic signed [31:0] old_imag;
  logic [31:0]        target_real;
  logic [31:0]        target_imag;
  logic [11:0]        low_real;
  logic [11:0]        low_imag;
  logic [11:0]        middle_real;
  logic [11:0]        middle_imag;
  logic [11:0]        middle_reverse_real;
  logic [11:0]        middle_reverse_imag;
  logic [10:0]        difference_low_real;
  logic [10:0]        difference_low_imag;
  logic               borrow_real;
  logic               borrow_imag;
  logic [10:0]        difference_middle_real;
  logic [10:0]        difference_middle_imag;
  logic [10:0]        difference_middle_less_real;
  logic [10:0]        difference_middle_less_imag;
  logic               borrow_middle_real;
  logic               borrow_middle_imag;
  logic               borrow_middle_less_real;
  logic               borrow_middle_less_imag;
  logic [10:0]        difference_high_real;
  logic [10:0]        difference_high_imag;
  logic [10:0]        difference_high_less_real;
  logic [10:0]        difference_high_less_imag;
  logic               borrow_select_real;
  logic               borrow_select_imag;
  logic signed [31:0] held_real;
  logic signed [31:0] held_imag;
  logic signed [32:0] difference_real;
  logic signed [32:0] difference_imag;
  logic signed [31:0] base_real;
  logic signed [31:0] base_imag;
  logic signed [32:0] step_real;
  logic signed [32:0] step_imag;
  logic signed [31:0] base_next_real;
  logic signed [31:0] base_next_imag;
  logic signed [32:0] step_next_real;
  logic signed [32:0] step_next_imag;
  logic [11:0]        sum_low_real;
  logic [11:0]        sum_low_imag;
  logic [11:0]        sum_middle_real;
  logic [11:0]        sum_middle_imag;
  logic [11:0]        sum_middle_carry_real;
  logic [11:0]        sum_middle_carry_imag;
  logic [11:0]        sum_middle_select_real;
  logic [11:0]        sum_middle_select_imag;
  logic [9:0]         sum_high_real;
  logic [9:0]         sum_high_imag;
  logic [9:0]         sum_high_carry_real;
  logic [9:0]         sum_high_carry_imag;
  logic               live_write;
  logic               copy_write;
  logic [6:0]         write_address;
  logic [63:0]        write_data;

  // entry table
  for (genvar k = 0; k < SLOTS; k++) begin : g_slot
    localparam int ENTRY = LANE_INDEX * SLOTS + k;
    localparam int ROW = entry_row(ENTRY);
    localparam int COLUMN = entry_column(ENTRY);

    assign slot_exists[k] = ENTRY < 36;
    assign first_options[k] = vector_q[22*ROW +: 22];
    assign second_options[k] = vector_q[22*COLUMN +: 22];
  end

  // issue
  // a vector walks the lane's slots in order, one a cycle. copy and sweep
  // walk every word of the bank through the same pipeline.
  assign issue_last = issue_operation == UPDATE ? slot == LAST_SLOT : issue_address == LAST_WORD;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_operation <= SWEEP;
    end else if (vector_valid) begin
      issue_operation <= UPDATE;
    end else if (copy_start) begin
      issue_operation <= COPY;
    end else if (issue_last) begin
      issue_operation <= NONE;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || copy_start) begin
      issue_address <= 7'd0;
    end else if (vector_valid) begin
      issue_address <= 7'(vector_subband * SLOTS);
    end else begin
      issue_address <= issue_address + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (vector_valid) begin
      slot <= 4'd0;
    end else begin
      slot <= slot + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (vector_valid) begin
      vector_q <= vector_data;
      shift_q <= vector_shift;
    end
  end

  // operand select
  always_ff @(posedge clk) begin
    if (rst) begin
      operation_1 <= NONE;
    end else if (issue_operation == UPDATE && !slot_exists[slot]) begin
      operation_1 <= NONE;
    end else begin
      operation_1 <= issue_operation;
    end
    address_1 <= issue_address;
    shift_1 <= shift_q;
    first <= first_options[slot];
    second <= second_options[slot];
    first_inverse <= ~first_options[slot];
    second_inverse <= ~second_options[slot];
  end

  // each 11-bit operand is split into a signed high part and an unsigned
  // low part of 6 bits, so that no stage holds more than a 6 by 6 product
  // or a carry chain of about 14 bits
  assign first_real_low = {1'b0, first[5:0]};
  assign first_imag_low = {1'b0, first[16:11]};
  assign second_real_low = {1'b0, second[5:0]};
  assign second_imag_low = {1'b0, second[16:11]};
  assign first_real_high = first[10:6];
  assign first_imag_high = first[21:17];
  assign second_real_high = second[10:6];
  assign second_imag_high = second[21:17];

  // cross products
  // the real by imaginary products take their operands from a second copy
  // of the operand registers, which halves the load on each register bit.
  // the copy is held inverted, so that synthesis cannot merge it back.
  assign cross_first_real_low = {1'b0, ~first_inverse[5:0]};
  assign cross_first_imag_low = {1'b0, ~first_inverse[16:11]};
  assign cross_second_real_low = {1'b0, ~second_inverse[5:0]};
  assign cross_second_imag_low = {1'b0, ~second_inverse[16:11]};
  assign cross_first_real_high = ~first_inverse[10:6];
  assign cross_first_imag_high = ~first_inverse[21:17];
  assign cross_second_real_high = ~second_inverse[10:6];
  assign cross_second_imag_high = ~second_inverse[21:17];

  // partial products
  always_ff @(posedge clk) begin
    if (rst) begin
      operation_2 <= NONE;
    end else begin
      operation_2 <= operation_1;
    end
    address_2 <= address_1;
    shift_2 <= shift_1;
    real_real_low_low <= first_real_low * second_real_low;
    real_real_low_high <= first_real_low * second_real_high;
    real_real_high_low <= first_real_high * second_real_low;
    real_real_high_high <= first_real_high * second_real_high;
    imag_imag_low_low <= first_imag_low * second_imag_low;
    imag_imag_low_high <= first_imag_low * second_imag_high;
    imag_imag_high_low <= first_imag_high * second_imag_low;
    imag_imag_high_high <= first_imag_high * second_imag_high;
    imag_real_low_low <= cross_first_imag_low * cross_second_real_low;
    imag_real_low_high <= cross_first_imag_low * cross_second_real_high;
    imag_real_high_low <= cross_first_imag_high * cross_second_real_low;
    imag_real_high_high <= cross_first_imag_high * cross_second_real_high;
    real_imag_low_low <= cross_first_real_low * cross_second_imag_low;
    real_imag_low_high <= cross_first_real_low * cross_second_imag_high;
    real_imag_high_low <= cross_first_real_high * cross_second_imag_low;
    real_imag_high_high <= cross_first_real_high * cross_second_imag_high;
  end

  // sums by weight, read address to the bank
  always_ff @(posedge clk) begin
    if (rst) begin
      operation_3 <= NONE;
    end else begin
      operation_3 <= operation_2;
    end
    read_address <= address_2;
    shift_3 <= shift_2;
    real_weight_0 <= real_real_low_low + imag_imag_low_low;
    real_weight_6_real <= real_real_low_high + real_real_high_low;
    real_weight_6_imag <= imag_imag_low_high + imag_imag_high_low;
    real_weight_12 <= real_real_high_high + imag_imag_high_high;
    imag_weight_0 <= imag_real_low_low - real_imag_low_low;
    imag_weight_6_plus <= imag_real_low_high + imag_real_high_low;
    imag_weight_6_minus <= real_imag_low_high + real_imag_high_low;
    imag_weight_12 <= imag_real_high_high - real_imag_high_high;
  end

  // weights 0 and 6, while the bank reads
  always_ff @(posedge clk) begin
    if (rst) begin
      operation_4 <= NONE;
    end else begin
      operation_4 <= operation_3;
    end
    address_4 <= read_address;
    shift_4 <= shift_3;
    real_partial <= real_weight_0 + ((real_weight_6_real + real_weight_6_imag) <<< 6);
    imag_partial <= imag_weight_0 + ((imag_weight_6_plus - imag_weight_6_minus) <<< 6);
    real_top <= real_weight_12;
    imag_top <= imag_weight_12;
  end

  // h_row times conj(h_column), while the wrapper registers the read
  always_ff @(posedge clk) begin
    if (rst) begin
      operation_5 <= NONE;
    end else begin
      operation_5 <= operation_4;
    end
    address_5 <= address_4;
    shift_5 <= shift_4;
    product_real <= real_partial + (real_top <<< 12);
    product_imag <= imag_partial + (imag_top <<< 12);
  end

  // subtract in thirds
  // the upper two thirds are formed both with and without a borrow in, and
  // the borrows select between them in the next stage. t - o - 1 is taken
  // as ~(o - t), whose borrow out is the inverse of the carry of o - t.
  assign old_real = read_data[31:0];
  assign old_imag = read_data[63:32];
  assign target_real = {product_real, 9'd0};
  assign target_imag = {product_imag, 9'd0};
  assign low_real = {1'b0, target_real[10:0]} - {1'b0, old_real[10:0]};
  assign low_imag = {1'b0, target_imag[10:0]} - {1'b0, old_imag[10:0]};
  assign middle_real = {1'b0, target_real[21:11]} - {1'b0, old_real[21:11]};
  assign middle_imag = {1'b0, target_imag[21:11]} - {1'b0, old_imag[21:11]};
  assign middle_reverse_real = {1'b0, old_real[21:11]} - {1'b0, target_real[21:11]};
  assign middle_reverse_imag = {1'b0, old_imag[21:11]} - {1'b0, target_imag[21:11]};

  always_ff @(posedge clk) begin
    if (rst) begin
      operation_6 <= NONE;
    end else begin
      operation_6 <= operation_5;
    end
    address_6 <= address_5;
    shift_6 <= shift_5;
    shift_6_inverse <= ~shift_5;
    held_real <= old_real;
    held_imag <= old_imag;
    difference_low_real <= low_real[10:0];
    difference_low_imag <= low_imag[10:0];
    borrow_real <= low_real[11];
    borrow_imag <= low_imag[11];
    difference_middle_real <= middle_real[10:0];
    difference_middle_imag <= middle_imag[10:0];
    borrow_middle_real <= middle_real[11];
    borrow_middle_imag <= middle_imag[11];
    difference_middle_less_real <= ~middle_reverse_real[10:0];
    difference_middle_less_imag <= ~middle_reverse_imag[10:0];
    borrow_middle_less_real <= !middle_reverse_real[11];
    borrow_middle_less_imag <= !middle_reverse_imag[11];
    difference_high_real <= $signed(target_real[31:22]) - $signed(old_real[31:22]);
    difference_high_imag <= $signed(target_imag[31:22]) - $signed(old_imag[31:22]);
    difference_high_less_real <= ~($signed(old_real[31:22]) - $signed(target_real[31:22]));
    difference_high_less_imag <= ~($signed(old_imag[31:22]) - $signed(target_imag[31:22]));
  end

  // borrow select and shift
  assign borrow_select_real = borrow_real ? borrow_middle_less_real : borrow_middle_real;
  assign borrow_select_imag = borrow_imag ? borrow_middle_less_imag : borrow_middle_imag;
  assign difference_real = {
    borrow_select_real ? difference_high_less_real : difference_high_real,
    borrow_real ? difference_middle_less_real : difference_middle_real,
    difference_low_real
  };
  assign difference_imag = {
    borrow_select_imag ? difference_high_less_imag : difference_high_imag,
    borrow_imag ? difference_middle_less_imag : difference_middle_imag,
    difference_low_imag
  };

  // the imaginary shifter takes an inverted copy of the shift amount, for
  // the same reason as the operand copies
  assign base_next_real = operation_6 == SWEEP ? 32'sd0 : held_real;
  assign base_next_imag = operation_6 == SWEEP ? 32'sd0 : held_imag;
  assign step_next_real = operation_6 == UPDATE ? difference_real >>> shift_6 : 33'sd0;
  assign step_next_imag = operation_6 == UPDATE ? difference_imag >>> ~shift_6_inverse : 33'sd0;

  // the low third of the sum is added here, so that its carry comes
  // straight from a register in the next stage
  always_ff @(posedge clk) begin
    if (rst) begin
      operation_7 <= NONE;
    end else begin
      operation_7 <= operation_6;
    end
    address_7 <= address_6;
    base_real <= base_next_real;
    base_imag <= base_next_imag;
    step_real <= step_next_real;
    step_imag <= step_next_imag;
    sum_low_real <= {1'b0, base_next_real[10:0]} + {1'b0, step_next_real[10:0]};
    sum_low_imag <= {1'b0, base_next_imag[10:0]} + {1'b0, step_next_imag[10:0]};
  end

  // add into the write register in thirds, the upper two selected by the carries
  assign sum_middle_real = {1'b0, base_real[21:11]} + {1'b0, step_real[21:11]};
  assign sum_middle_imag = {1'b0, base_imag[21:11]} + {1'b0, step_imag[21:11]};
  assign sum_middle_carry_real = {1'b0, base_real[21:11]} + {1'b0, step_real[21:11]} + 12'd1;
  assign sum_middle_carry_imag = {1'b0, base_imag[21:11]} + {1'b0, step_imag[21:11]} + 12'd1;
  assign sum_middle_select_real = sum_low_real[11] ? sum_middle_carry_real : sum_middle_real;
  assign sum_middle_select_imag = sum_low_imag[11] ? sum_middle_carry_imag : sum_middle_imag;
  assign sum_high_real = base_real[31:22] + step_real[31:22];
  assign sum_high_imag = base_imag[31:22] + step_imag[31:22];
  assign sum_high_carry_real = base_real[31:22] + step_real[31:22] + 10'd1;
  assign sum_high_carry_imag = base_imag[31:22] + step_imag[31:22] + 10'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      live_write <= 1'b0;
      copy_write <= 1'b0;
    end else begin
      live_write <= operation_7 == UPDATE || operation_7 == SWEEP;
      copy_write <= operation_7 == COPY;
    end
    write_address <= address_7;
    write_data[10:0] <= sum_low_real[10:0];
    write_data[21:11] <= sum_middle_select_real[10:0];
    write_data[31:22] <= sum_middle_select_real[11] ? sum_high_carry_real : sum_high_real;
    write_data[42:32] <= sum_low_imag[10:0];
    write_data[53:43] <= sum_middle_select_imag[10:0];
    write_data[63:54] <= sum_middle_select_imag[11] ? sum_high_carry_imag : sum_high_imag;
  end

  // loop depth
  // a word's read address is sampled at the edge ending cycle t and its
  // update is written at the edge ending t+5, so a read of the same word
  // sees the update from cycle t+6. the same word is read again only after
  // SLOTS cycles (9 at 4 lanes, 6 at 6), so no forwarding is built.
  tps_sram_2p_128x64 u_live (
    .clk          (clk),
    .rd_en        (operation_3[1]),
    .rd_addr      (read_address),
    .rd_data      (read_data),
    .wr_en        (live_write),
    .wr_addr      (write_address),
    .wr_data      (write_data),
    .bist_active  (bist_active),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .bist_fail    (bist_fail)
  );

  // closed bank port
  assign copy_wr_en = copy_write;
  assign copy_wr_addr = write_address;
  assign copy_wr_data = write_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      copy_done <= 1'b0;
    end else begin
      copy_done <= copy_write && write_address == LAST_WORD;
    end
  end

  // status
  // lane_busy also covers this cycle's inputs, because the clock gate
  // registers its enable and the pipeline needs the next edge
  assign lane_idle = issue_operation == NONE
    && operation_1 == NONE
    && operation_2 == NONE
    && operation_3 == NONE
    && operation_4 == NONE
    && operation_5 == NONE
    && operation_6 == NONE
    && operation_7 == NONE
    && !live_write
    && !copy_write;
  assign lane_busy = !lane_idle || vector_valid || copy_start;

  // checks
  always @(posedge clk) begin
    if (!rst && vector_valid) begin
      vector_spacing: assert (issue_operation == NONE || (issue_operation == UPDATE && issue_last))
        else $error("lane %0d: vector while another vector, a copy or a sweep is being issued", LANE_INDEX);
    end
    if (!rst && copy_start) begin
      copy_when_idle: assert (lane_idle && !vector_valid)
        else $error("lane %0d: copy started while the lane is busy", LANE_INDEX);
    end
    if (!rst && operation_3[1]) begin
      read_hazard: assert (!(operation_4[0] && address_4 == read_address)
        && !(operation_5[0] && address_5 == read_address)
        && !(operation_6[0] && address_6 == read_address)
        && !(operation_7[0] && address_7 == read_address)
        && !(live_write && write_address == read_address))
        else $error("lane %0d: read of word %0d meets an update in flight", LANE_INDEX, read_address);
    end
    if (!rst && operation_7 == UPDATE) begin
      update_bound: assert (in_bound(base_real, step_real) && in_bound(base_imag, step_imag))
        else $error("lane %0d: word %0d leaves +-2^30 (%0d %0d %0d %0d)", LANE_INDEX, address_7, base_real, step_real, base_imag, step_imag);
    end
  end

endmodule
