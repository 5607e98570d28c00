module tps_factor #(
  parameter int LANES = 4
) (
  input  logic                     clk,
  input  logic                     rst,

  input  logic                     refresh_start,
  input  logic [29:0]              refresh_diag_load,
  output logic                     busy,
  output logic                     refresh_busy,
  output logic                     refresh_done,

  output logic [LANES-1:0]         closed_rd_en,
  output logic [LANES-1:0][6:0]    closed_rd_addr,
  input  logic [LANES-1:0][63:0]   closed_rd_data,
  output logic [LANES-1:0]         closed_wr_en,
  output logic [LANES-1:0][6:0]    closed_wr_addr,
  output logic [LANES-1:0][63:0]   closed_wr_data,

  output logic                     bank_we,
  output logic                     bank_select,
  output logic [7:0]               bank_addr,
  output logic [63:0]              bank_wdata,

  input  logic                     ue_bank_valid,
  input  logic                     ue_bank,
  output logic [1:0]               bank_complete,
  output logic                     bank_newest
);

  localparam int PER_LANE = (36 + LANES - 1) / LANES;
  localparam int LANE_BITS = $clog2(LANES);

  if (LANES < 4 || LANES > 6) begin : g_lanes_check
    $error("tps_factor supports 4 to 6 lanes");
  end

  function automatic logic [5:0] entry_index(input logic [2:0] row, input logic [2:0] column);
    logic [5:0] column_base;
    case (column)
      3'd0: column_base = 6'd0;
      3'd1: column_base = 6'd7;
      3'd2: column_base = 6'd13;
      3'd3: column_base = 6'd18;
      3'd4: column_base = 6'd22;
      3'd5: column_base = 6'd25;
      3'd6: column_base = 6'd27;
      default: column_base = 6'd28;
    endcase
    return column_base + 6'(row);
  endfunction

  // lane and offset by comparison with constants rather than a divider
  function automatic logic [LANE_BITS-1:0] lane_of(input logic [5:0] entry);
    logic [LANE_BITS-1:0] lane;
    lane = '0;
    for (int index = 1; index < LANES; index++) begin
      if (entry >= 6'(index * PER_LANE)) begin
        lane = LANE_BITS'(index);
      end
    end
    return lane;
  endfunction

  function automatic logic [6:0] address_of(input logic [3:0] subband, input logic [5:0] entry);
    logic [5:0] offset;
    offset = entry;
    for (int index = 1; index < LANES; index++) begin
      if (entry >= 6'(index * PER_LANE)) begin
        offset = entry - 6'(index * PER_LANE);
      end
    end
    return 7'(subband) * 7'(PER_LANE) + 7'(offset);
  endfunction

  // refresh control and bank manager. bank_newest names the newest complete
  // bank and counts only while that bank's complete flag is set. it starts
  // at 1 so that the first refresh writes bank 0
  logic        start;
  logic        finish;
  logic        target;
  logic        chosen;
  logic [29:0] diagonal_load;

  assign start = refresh_start && !busy;
  assign chosen = ue_bank_valid ? !ue_bank : !bank_newest;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      target <= 1'b0;
      bank_complete <= 2'b00;
      bank_newest <= 1'b1;
      refresh_done <= 1'b0;
    end else begin
      refresh_done <= 1'b0;
      if (start) begin
        busy <= 1'b1;
        target <= chosen;
        bank_complete[chosen] <= 1'b0;
        if (chosen == bank_newest) begin
          bank_newest <= !chosen;
        end
      end else if (finish) begin
        busy <= 1'b0;
        bank_complete[target] <= 1'b1;
        bank_newest <= target;
        refresh_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      diagonal_load <= refresh_diag_load;
    end
  end

  assign refresh_busy = busy;
  assign bank_select = target;

  // sequencer
  logic       pivot_ready;
  logic       rows_ready;
  logic       credit;
  logic [3:0] subband;
  logic [2:0] column;
  logic       parity;
  logic       task_start;
  logic       running;
  logic       issue;
  logic [2:0] row;
  logic [2:0] term;
  logic       row_read;
  logic [5:0] row_entry;
  logic       source_read;
  logic       source_diagonal;
  logic [5:0] source_entry;
  logic       term_valid;
  logic       term_first;
  logic       term_last;
  logic       term_dummy;
  logic       straddle_capture;
  logic       pivot_entry;
  logic       next_valid;
  logic [3:0] next_subband;
  logic [2:0] next_column;

  tps_factor_sequencer u_sequencer (
    .clk              (clk),
    .rst              (rst),
    .start            (start),
    .pivot_ready      (pivot_ready),
    .rows_ready       (rows_ready),
    .credit           (credit),
    .subband          (subband),
    .column           (column),
    .parity           (parity),
    .task_start       (task_start),
    .running          (running),
    .issue            (issue),
    .row              (row),
    .term             (term),
    .row_read         (row_read),
    .row_entry        (row_entry),
    .source_read      (source_read),
    .source_diagonal  (source_diagonal),
    .source_entry     (source_entry),
    .term_valid       (term_valid),
    .term_first       (term_first),
    .term_last        (term_last),
    .term_dummy       (term_dummy),
    .straddle_capture (straddle_capture),
    .pivot_entry      (pivot_entry),
    .next_valid       (next_valid),
    .next_subband     (next_subband),
    .next_column      (next_column)
  );

  // exponents and pivot 0
  logic               exponent_request;
  logic [3:0]         exponent_read_subband;
  logic [2:0]         exponent_read_diagonal;
  logic               exponent_grant;
  logic               exponent_return;
  logic               exponent_valid;
  logic [3:0]         exponent_subband;
  logic [5:0]         exponent;
  logic               first_pivot_valid;
  logic signed [31:0] first_pivot;
  logic [3:0]         first_pivot_subband;
  logic               first_pivot_accept;
  logic               exponents_finished;
  logic [31:0]        background_word;

  tps_factor_exponent u_exponent (
    .clk              (clk),
    .rst              (rst),
    .start            (start),
    .diagonal_load    (diagonal_load),
    .read_request     (exponent_request),
    .read_subband     (exponent_read_subband),
    .read_diagonal    (exponent_read_diagonal),
    .read_grant       (exponent_grant),
    .return_valid     (exponent_return),
    .return_value     (background_word),
    .exponent_valid   (exponent_valid),
    .exponent_subband (exponent_subband),
    .exponent         (exponent),
    .pivot_valid      (first_pivot_valid),
    .pivot            (first_pivot),
    .pivot_subband    (first_pivot_subband),
    .pivot_ready      (first_pivot_accept),
    .finished         (exponents_finished)
  );

  logic [5:0] exponents [9];

  always_ff @(posedge clk) begin
    if (exponent_valid) begin
      exponents[exponent_subband] <= exponent;
    end
  end

  // pivot row prefetch into the buffer of the following task
  logic       prefetch_active;
  logic [3:0] prefetch_subband;
  logic [2:0] prefetch_row;
  logic [2:0] prefetch_term;
  logic       prefetch_buffer;
  logic       prefetch_request;
  logic       prefetch_grant;

  assign prefetch_request = prefetch_active && !exponent_request;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      prefetch_active <= 1'b0;
    end else if (task_start && next_valid && next_column != 3'd0) begin
      prefetch_active <= 1'b1;
      prefetch_subband <= next_subband;
      prefetch_row <= next_column;
      prefetch_term <= 3'd0;
      prefetch_buffer <= !parity;
    end else if (prefetch_grant) begin
      prefetch_term <= prefetch_term + 3'd1;
      if (prefetch_term == prefetch_row - 3'd1) begin
        prefetch_active <= 1'b0;
      end
    end
  end

  // read ports: the main stream first, then the background reads
  logic [LANE_BITS-1:0] row_lane;
  logic [LANE_BITS-1:0] source_lane;
  logic [LANE_BITS-1:0] background_lane;
  logic [5:0]           background_entry;
  logic [3:0]           background_subband;
  logic                 background_request;
  logic                 background_grant;

  assign row_lane = lane_of(row_entry);
  assign source_lane = lane_of(source_entry);
  assign background_request = exponent_request || prefetch_request;
  assign background_entry = exponent_request ? entry_index(exponent_read_diagonal, exponent_read_diagonal) : entry_index(prefetch_row, prefetch_term);
  assign background_subband = exponent_request ? exponent_read_subband : prefetch_subband;
  assign background_lane = lane_of(background_entry);
  assign background_grant = background_request && !(row_read && row_lane == background_lane) && !(source_read && source_lane == background_lane);
  assign exponent_grant = background_grant && exponent_request;
  assign prefetch_grant = background_grant && !exponent_request;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (rst) begin
        closed_rd_en[lane] <= 1'b0;
      end else begin
        closed_rd_en[lane] <= (row_read && row_lane == LANE_BITS'(lane)) || (source_read && source_lane == LANE_BITS'(lane)) || (background_grant && background_lane == LANE_BITS'(lane));
      end
      if (row_read && row_lane == LANE_BITS'(lane)) begin
        closed_rd_addr[lane] <= address_of(subband, row_entry);
      end else if (source_read && source_lane == LANE_BITS'(lane)) begin
        closed_rd_addr[lane] <= address_of(subband, source_entry);
      end else begin
        closed_rd_addr[lane] <= address_of(background_subband, background_entry);
      end
    end
  end

  // request tags, matched to the read data three cycles on
  localparam int MAIN_TAG_BITS = 19;
  localparam int BACKGROUND_TAG_BITS = 7;

  logic [MAIN_TAG_BITS-1:0]       main_tag;
  logic [MAIN_TAG_BITS-1:0]       main_stage [3];
  logic [BACKGROUND_TAG_BITS-1:0] background_tag;
  logic [BACKGROUND_TAG_BITS-1:0] background_stage [3];

  assign main_tag = {term_valid, term_first, term_last, term_dummy, straddle_capture, parity, subband, column, row, pivot_entry, source_read, source_diagonal};
  assign background_tag = {background_grant, prefetch_grant, prefetch_term == prefetch_row - 3'd1, prefetch_buffer, prefetch_term};

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int stage = 0; stage < 3; stage++) begin
        main_stage[stage] <= '0;
        background_stage[stage] <= '0;
      end
    end else begin
      main_stage[0] <= main_tag;
      main_stage[1] <= main_stage[0];
      main_stage[2] <= main_stage[1];
      background_stage[0] <= background_tag;
      background_stage[1] <= background_stage[0];
      background_stage[2] <= background_stage[1];
    end
  end

  logic                 data_term_valid;
  logic                 data_term_first;
  logic                 data_term_last;
  logic                 data_term_dummy;
  logic                 data_straddle;
  logic                 data_parity;
  logic [3:0]           data_subband;
  logic [2:0]           data_column;
  logic [2:0]           data_row;
  logic                 data_pivot_entry;
  logic                 data_source_read;
  logic                 data_source_diagonal;
  logic                 data_background;
  logic                 data_prefetch;
  logic                 data_prefetch_last;
  logic                 data_prefetch_buffer;
  logic [2:0]           data_prefetch_term;
  logic [63:0]          row_word;
  logic [63:0]          source_word;

  assign {data_term_valid, data_term_first, data_term_last, data_term_dummy, data_straddle, data_parity, data_subband, data_column, data_row, data_pivot_entry, data_source_read, data_source_diagonal} = main_stage[2];
  assign {data_background, data_prefetch, data_prefetch_last, data_prefetch_buffer, data_prefetch_term} = background_stage[2];

  // the lane and pivot row selects of the read words come from copies of
  // their tag fields, one copy for each quarter of a word, kept apart in
  // synthesis so that no select drives a whole word
  localparam int SELECT_BITS = 4 + 2 * LANE_BITS;

  logic [SELECT_BITS-1:0] select_tag;
  logic [SELECT_BITS-1:0] select_stage [2];
  logic [LANE_BITS-1:0]   background_lane_stage [2];
  logic                   select_parities [4];
  logic [2:0]             select_terms [4];
  logic [LANE_BITS-1:0]   select_row_lanes [4];
  logic [LANE_BITS-1:0]   select_source_lanes [4];
  logic [LANE_BITS-1:0]   select_background_lanes [2];
  logic [63:0]            lane_words [LANES];
  logic [31:0]            pivot_row_word;
  logic [5:0][31:0]       even_pivot_rows;
  logic [5:0][31:0]       odd_pivot_rows;

  assign select_tag = {parity, term, row_lane, source_lane};

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int stage = 0; stage < 2; stage++) begin
        select_stage[stage] <= '0;
        background_lane_stage[stage] <= '0;
      end
    end else begin
      select_stage[0] <= select_tag;
      select_stage[1] <= select_stage[0];
      background_lane_stage[0] <= background_lane;
      background_lane_stage[1] <= background_lane_stage[0];
    end
  end

  for (genvar copy = 0; copy < 4; copy++) begin : g_select
    logic [SELECT_BITS-1:0] held;

    (* keep *) always_ff @(posedge clk) begin
      if (rst) begin
        held <= '0;
      end else begin
        held <= select_stage[1];
      end
    end

    assign {select_parities[copy], select_terms[copy], select_row_lanes[copy], select_source_lanes[copy]} = held;
  end

  for (genvar copy = 0; copy < 2; copy++) begin : g_background_select
    logic [LANE_BITS-1:0] held;

    (* keep *) always_ff @(posedge clk) begin
      if (rst) begin
        held <= '0;
      end else begin
        held <= background_lane_stage[1];
      end
    end

    assign select_background_lanes[copy] = held;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_word
    assign lane_words[lane] = closed_rd_data[lane];
  end

  always_comb begin
    logic [31:0] even_row;
    logic [31:0] odd_row;
    for (int copy = 0; copy < 4; copy++) begin
      row_word[copy*16 +: 16] = lane_words[select_row_lanes[copy]][copy*16 +: 16];
      source_word[copy*16 +: 16] = lane_words[select_source_lanes[copy]][copy*16 +: 16];
      even_row = even_pivot_rows[select_terms[copy]];
      odd_row = odd_pivot_rows[select_terms[copy]];
      pivot_row_word[copy*8 +: 8] = select_parities[copy] ? odd_row[copy*8 +: 8] : even_row[copy*8 +: 8];
    end
    for (int copy = 0; copy < 2; copy++) begin
      background_word[copy*16 +: 16] = lane_words[select_background_lanes[copy]][copy*16 +: 16];
    end
  end

  assign exponent_return = data_background && !data_prefetch;

  // pivot rows, two buffers by task parity. the buffers are packed and
  // each row is written through its own decoded enable, so they stay plain
  // registers and each read select copy keeps its own mux
  always_ff @(posedge clk) begin
    for (int index = 0; index < 6; index++) begin
      if (data_background && data_prefetch && !data_prefetch_buffer && data_prefetch_term == 3'(index)) begin
        even_pivot_rows[index] <= background_word;
      end
      if (data_background && data_prefetch && data_prefetch_buffer && data_prefetch_term == 3'(index)) begin
        odd_pivot_rows[index] <= background_word;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start || task_start) begin
      rows_ready <= 1'b0;
    end else if (data_background && data_prefetch && data_prefetch_last) begin
      rows_ready <= 1'b1;
    end
  end

  // operands
  logic        operand_valid;
  logic        operand_first;
  logic        operand_last;
  logic [31:0] operand_row;
  logic [31:0] operand_pivot_row;
  logic [11:0] operand_tag;
  logic        operand_dummy;
  logic [29:0] operand_diagonal;

  always_ff @(posedge clk) begin
    if (rst) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= data_term_valid;
    end
  end

  always_ff @(posedge clk) begin
    operand_first <= data_term_first;
    operand_last <= data_term_last;
    operand_row <= data_term_dummy ? 32'd0 : row_word[31:0];
    operand_pivot_row <= data_term_dummy ? 32'd0 : pivot_row_word;
    operand_tag <= {data_subband, data_column, data_row, data_pivot_entry, data_parity};
    operand_dummy <= data_term_dummy;
    operand_diagonal <= row_word[61:32];
  end

  // covariance words: normalized off-diagonal starts, and diagonal starts
  // with the load added. the load is added in two 16-bit halves, the carry
  // of the low half registered. the load register is written only at the
  // start, so it is read directly
  logic               source_valid;
  logic               source_is_diagonal;
  logic [63:0]        source_value;
  logic [3:0]         source_subband;
  logic               low_valid;
  logic               low_is_diagonal;
  logic [16:0]        low_real;
  logic [15:0]        low_real_high;
  logic [31:0]        low_imag;
  logic [3:0]         low_subband;
  logic               value_valid;
  logic               value_is_diagonal;
  logic signed [32:0] value_real;
  logic signed [32:0] value_imag;
  logic [5:0]         value_exponents [2];
  logic               normal_valid;
  logic               normal_is_diagonal;
  logic signed [15:0] normal_real;
  logic signed [15:0] normal_imag;
  logic signed [15:0] start_real;
  logic signed [15:0] start_imag;
  logic [29:0]        diagonal_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      source_valid <= 1'b0;
      low_valid <= 1'b0;
      value_valid <= 1'b0;
      normal_valid <= 1'b0;
    end else begin
      source_valid <= data_source_read;
      low_valid <= source_valid;
      value_valid <= low_valid;
      normal_valid <= value_valid;
    end
  end

  always_ff @(posedge clk) begin
    source_is_diagonal <= data_source_diagonal;
    source_value <= source_word;
    source_subband <= data_subband;
    low_is_diagonal <= source_is_diagonal;
    low_real <= 17'(source_value[15:0]) + 17'(source_is_diagonal ? diagonal_load[15:0] : 16'd0);
    low_real_high <= source_value[31:16];
    low_imag <= source_value[63:32];
    low_subband <= source_subband;
    value_is_diagonal <= low_is_diagonal;
    value_real <= {17'(signed'(low_real_high)) + 17'(low_is_diagonal ? diagonal_load[29:16] : 14'd0) + 17'(low_real[16]), low_real[15:0]};
    value_imag <= 33'(signed'(low_imag));
    normal_is_diagonal <= value_is_diagonal;
  end

  // one exponent copy for each shifter, kept apart in synthesis
  for (genvar copy = 0; copy < 2; copy++) begin : g_exponent
    logic [5:0] held;

    (* keep *) always_ff @(posedge clk) begin
      held <= exponents[low_subband];
    end

    assign value_exponents[copy] = held;
  end

  tps_factor_normalize u_normalize_real (
    .clk      (clk),
    .value    (value_real),
    .exponent (value_exponents[0]),
    .normal   (normal_real)
  );

  tps_factor_normalize u_normalize_imag (
    .clk      (clk),
    .value    (value_imag),
    .exponent (value_exponents[1]),
    .normal   (normal_imag)
  );

  // the starts are taken every cycle, because each is read exactly in the
  // cycle after its source word leaves the normalizers
  always_ff @(posedge clk) begin
    start_real <= normal_real;
    start_imag <= normal_imag;
    diagonal_start <= normal_real < 0 ? 30'd0 : 30'(normal_real) << 15;
  end

  // multiply and accumulate
  logic               work_valid;
  logic signed [35:0] work_real;
  logic signed [35:0] work_imag;

  tps_factor_mac u_mac (
    .clk             (clk),
    .rst             (rst),
    .term_valid      (operand_valid),
    .term_first      (operand_first),
    .term_last       (operand_last),
    .row_value       (operand_row),
    .pivot_row_value (operand_pivot_row),
    .init_real       (start_real),
    .init_imag       (start_imag),
    .result_valid    (work_valid),
    .result_real     (work_real),
    .result_imag     (work_imag)
  );

  // entry tags wait out the multiplier, and the diagonal start of a column 0
  // entry follows the two stages added there
  logic [29:0] delayed_diagonal_starts [2];

  always_ff @(posedge clk) begin
    delayed_diagonal_starts[0] <= diagonal_start;
    delayed_diagonal_starts[1] <= delayed_diagonal_starts[0];
  end

  logic [11:0] entry_tags [7];
  logic        entry_dummies [7];
  logic [29:0] entry_diagonals [7];

  always_ff @(posedge clk) begin
    entry_tags[0] <= operand_tag;
    entry_dummies[0] <= operand_dummy;
    entry_diagonals[0] <= operand_diagonal;
    for (int stage = 1; stage < 7; stage++) begin
      entry_tags[stage] <= entry_tags[stage-1];
      entry_dummies[stage] <= entry_dummies[stage-1];
      entry_diagonals[stage] <= entry_diagonals[stage-1];
    end
  end

  // pivots of the current column of each subband
  logic [16:0] pivot_mantissas [9];
  logic [2:0]  pivot_half_shifts [9];
  logic        pivot_floors [9];
  logic [2:0]  pivot_columns [9];
  logic [8:0]  pivot_known;
  logic [3:0]  work_subband;

  assign work_subband = entry_tags[5][11:8];
  assign pivot_ready = pivot_known[subband] && pivot_columns[subband] == column;

  // the pivot of an entry is selected a stage ahead of the scaler, so the
  // subband decode stays out of the scaler's shift
  logic [16:0] entry_mantissa;
  logic [2:0]  entry_half_shift;

  always_ff @(posedge clk) begin
    entry_mantissa <= pivot_mantissas[work_subband];
    entry_half_shift <= pivot_half_shifts[work_subband];
  end

  // scale, square and diagonal update
  logic        factor_valid;
  logic [31:0] factor;
  logic [11:0] factor_tag;
  logic        update_valid;
  logic [29:0] update_diagonal;
  logic [11:0] update_tag;

  tps_factor_scale #(
    .TAG_BITS (12)
  ) u_scale (
    .clk             (clk),
    .rst             (rst),
    .entry_valid     (work_valid),
    .work_real       (work_real),
    .work_imag       (work_imag),
    .half_shift      (entry_half_shift),
    .mantissa        (entry_mantissa),
    .diagonal        (entry_dummies[6] ? delayed_diagonal_starts[1] : entry_diagonals[6]),
    .entry_tag       (entry_tags[6]),
    .factor_valid    (factor_valid),
    .factor          (factor),
    .factor_tag      (factor_tag),
    .update_valid    (update_valid),
    .update_diagonal (update_diagonal),
    .update_tag      (update_tag)
  );

  // write back in place. a closed word then holds the factor in bits 31:0
  // and, in bits 61:32, the diagonal of its row less the squares of the
  // row's factors so far, so the last entry of a row yields the next pivot
  logic [3:0]           update_subband;
  logic [2:0]           update_column;
  logic [2:0]           update_row;
  logic                 update_pivot;
  logic [5:0]           update_entry;
  logic [LANE_BITS-1:0] update_lane;
  logic [6:0]           write_address;
  logic [63:0]          write_data;

  // the update comes two cycles after the factor can be replaced by the
  // next one, so the write-back takes a copy two cycles behind
  logic [31:0] held_factor;
  logic [31:0] update_factor;

  always_ff @(posedge clk) begin
    held_factor <= factor;
    update_factor <= held_factor;
  end

  assign {update_subband, update_column, update_row, update_pivot} = update_tag[11:1];
  assign update_entry = entry_index(update_row, update_column);
  assign update_lane = lane_of(update_entry);

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (rst) begin
        closed_wr_en[lane] <= 1'b0;
      end else begin
        closed_wr_en[lane] <= update_valid && update_lane == LANE_BITS'(lane);
      end
    end
    write_address <= address_of(update_subband, update_entry);
    write_data <= {2'b00, update_diagonal, update_factor};
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      closed_wr_addr[lane] = write_address;
      closed_wr_data[lane] = write_data;
    end
  end

  // pivot queue ahead of the square root, with credits reserved at issue
  // by the entries that make a pivot. a pivot 0 needs two free credits, so
  // that it never waits on the issue decision of the same cycle
  localparam int QUEUE_DEPTH = 4;

  logic                      reserve;
  logic                      main_push;
  logic                      pop;
  logic [2:0]                credits;
  logic [38:0]               queue [QUEUE_DEPTH];
  logic [1:0]                queue_head;
  logic [1:0]                queue_tail;
  logic [2:0]                queue_count;
  logic                      rsqrt_ready;
  logic                      rsqrt_idle;
  logic                      result_valid;
  logic [16:0]               result_mantissa;
  logic [2:0]                result_half_shift;
  logic                      result_floored;
  logic [6:0]                result_tag;
  logic [38:0]               push_entry;

  assign reserve = issue && pivot_entry && term == 3'd0;
  assign credit = credits != 3'd0;
  assign main_push = update_valid && update_pivot;
  assign first_pivot_accept = first_pivot_valid && !main_push && credits > 3'd1;
  assign pop = queue_count != 3'd0 && rsqrt_ready;
  assign push_entry = main_push ? {32'(update_diagonal), update_subband, update_column + 3'd1} : {first_pivot, first_pivot_subband, 3'd0};

  always_ff @(posedge clk) begin
    if (rst || start) begin
      credits <= 3'(QUEUE_DEPTH);
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      credits <= credits - 3'(reserve) - 3'(first_pivot_accept) + 3'(pop);
      if (main_push || first_pivot_accept) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + 3'(main_push || first_pivot_accept) - 3'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (main_push || first_pivot_accept) begin
      queue[queue_tail] <= push_entry;
    end
  end

  tps_factor_rsqrt #(
    .TAG_BITS (7)
  ) u_rsqrt (
    .clk          (clk),
    .rst          (rst),
    .pivot_valid  (queue_count != 3'd0),
    .pivot        (queue[queue_head][38:7]),
    .pivot_tag    (queue[queue_head][6:0]),
    .pivot_ready  (rsqrt_ready),
    .result_valid (result_valid),
    .mantissa     (result_mantissa),
    .half_shift   (result_half_shift),
    .floored      (result_floored),
    .result_tag   (result_tag),
    .idle         (rsqrt_idle)
  );

  // pivot store and pivot words, two pivots a word
  logic [3:0]  result_subband;
  logic [2:0]  result_column;
  logic [31:0] new_half;
  logic [31:0] old_half;
  logic        pending_valid;
  logic [7:0]  pending_address;
  logic [22:0] pending_old;

  assign result_subband = result_tag[6:3];
  assign result_column = result_tag[2:0];
  assign new_half = {3'b000, exponents[result_subband], result_floored, 1'b0, result_half_shift, 1'b0, result_mantissa};
  assign old_half = {3'b000, exponents[result_subband], pivot_floors[result_subband], 1'b0, pivot_half_shifts[result_subband], 1'b0, pivot_mantissas[result_subband]};

  // the store is written a cycle after the result, through one-hot enables
  // decoded into registers, so the subband decode stays out of the store
  logic [8:0]  store_write;
  logic [16:0] store_mantissa;
  logic [2:0]  store_half_shift;
  logic        store_floored;
  logic [2:0]  store_column;

  always_ff @(posedge clk) begin
    for (int index = 0; index < 9; index++) begin
      if (rst || start) begin
        store_write[index] <= 1'b0;
      end else begin
        store_write[index] <= result_valid && result_subband == 4'(index);
      end
    end
    store_mantissa <= result_mantissa;
    store_half_shift <= result_half_shift;
    store_floored <= result_floored;
    store_column <= result_column;
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 9; index++) begin
      if (rst || start) begin
        pivot_known[index] <= 1'b0;
      end else if (store_write[index]) begin
        pivot_known[index] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 9; index++) begin
      if (store_write[index]) begin
        pivot_mantissas[index] <= store_mantissa;
        pivot_half_shifts[index] <= store_half_shift;
        pivot_floors[index] <= store_floored;
        pivot_columns[index] <= store_column;
      end
    end
  end

  // row 7 of the column before, kept for the straddling factor word. every
  // task past column 0 reads one and its pivot entry's factor takes it at
  // the packer, in task order. the pipeline to the packer holds at most
  // three tasks, so four places are enough
  localparam int STRADDLE_DEPTH = 4;

  logic [31:0] straddles [STRADDLE_DEPTH];
  logic [1:0]  straddle_head;
  logic [1:0]  straddle_tail;
  logic [2:0]  straddle_count;
  logic        straddle_take;

  assign straddle_take = factor_valid && factor_tag[4:2] == factor_tag[7:5] + 3'd1 && factor_tag[7:5] != 3'd0;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      straddle_head <= 2'd0;
      straddle_tail <= 2'd0;
      straddle_count <= 3'd0;
    end else begin
      if (data_straddle) begin
        straddle_tail <= straddle_tail + 2'd1;
      end
      if (straddle_take) begin
        straddle_head <= straddle_head + 2'd1;
      end
      straddle_count <= straddle_count + 3'(data_straddle) - 3'(straddle_take);
    end
  end

  always_ff @(posedge clk) begin
    if (data_straddle) begin
      straddles[straddle_tail] <= row_word[31:0];
    end
  end

  // checks
  always @(posedge clk) begin
    if (!rst && data_straddle) begin
      straddle_room: assert (straddle_count < 3'(STRADDLE_DEPTH) || straddle_take)
        else $error("factor: straddle queue overflow");
    end
    if (!rst && straddle_take) begin
      straddle_held: assert (straddle_count != 3'd0)
        else $error("factor: straddle taken from an empty queue");
    end
  end

  // factor words
  logic        word_valid;
  logic [7:0]  word_address;
  logic [63:0] word_data;

  tps_factor_pack u_pack (
    .clk          (clk),
    .rst          (rst),
    .factor_valid (factor_valid),
    .factor       (factor),
    .subband      (factor_tag[11:8]),
    .column       (factor_tag[7:5]),
    .row          (factor_tag[4:2]),
    .straddle     (straddles[straddle_head]),
    .word_valid   (word_valid),
    .word_address (word_address),
    .word_data    (word_data)
  );

  always_ff @(posedge clk) begin
    if (rst || start) begin
      pending_valid <= 1'b0;
    end else if (result_valid && result_column[0]) begin
      pending_valid <= 1'b1;
    end else if (!word_valid) begin
      pending_valid <= 1'b0;
    end
  end

  // only the old pivot is kept for the pending word. the new one stays in
  // the result registers until the next result, at least six cycles on
  always_ff @(posedge clk) begin
    if (result_valid && result_column[0]) begin
      pending_address <= 8'(result_subband) * 8'd18 + 8'd14 + 8'(result_column[2:1]);
      pending_old <= old_half[22:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_we <= 1'b0;
    end else begin
      bank_we <= word_valid || pending_valid;
    end
    if (word_valid) begin
      bank_addr <= word_address;
      bank_wdata <= word_data;
    end else begin
      bank_addr <= pending_address;
      bank_wdata <= {new_half, old_half[31:23], pending_old};
    end
  end

  // the last entry reaches the queue 24 cycles after its issue
  localparam logic [4:0] DRAIN_CYCLES = 5'd28;

  logic [4:0] drain;

  always_ff @(posedge clk) begin
    if (rst || start || running) begin
      drain <= 5'd0;
    end else if (busy && drain != DRAIN_CYCLES) begin
      drain <= drain + 5'd1;
    end
  end

  assign finish = busy && !running && drain == DRAIN_CYCLES && exponents_finished && queue_count == 3'd0 && rsqrt_idle && !result_valid && store_write == 9'd0 && !pending_valid && !bank_we;

endmodule
