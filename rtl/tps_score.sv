module tps_score (
  input  logic         clk,
  input  logic         rst,

  input  logic         job_valid,
  output logic         job_ready,
  output logic         gram_room,
  output logic         gram_room_both,
  input  logic [1:0]   job_kind,
  input  logic [3:0]   job_subband,
  input  logic [8:0]   job_count,
  input  logic [24:0]  job_recip,
  input  logic         job_floored,
  input  logic         job_identity,
  input  logic [639:0] job_gram,
  output logic         score_idle,

  output logic         result_valid,
  input  logic         result_ready,
  output logic [63:0]  result_word,
  output logic         result_last,
  output logic         result_abort,
  output logic         result_identity,
  output logic         result_floored
);

  localparam logic [1:0] JOB_SUBBAND = 2'd0;
  localparam logic [1:0] JOB_END = 2'd1;
  localparam logic [1:0] JOB_ABORT = 2'd2;
  localparam logic [5:0] STEP_FIRST = 6'd10;
  localparam logic [5:0] STEP_LAST = 6'd53;
  localparam logic [5:0] FRONT_DONE = 6'd59;
  localparam logic [3:0] TAIL_DONE = 4'd9;

  // codebook, entries {nonzero, phase} with phase k meaning j^k, port 0 lowest
  function automatic logic [11:0] rank1_vector(input logic [4:0] index);
    case (index)
      5'd0: rank1_vector = {3'b000, 3'b000, 3'b000, 3'b100};
      5'd1: rank1_vector = {3'b000, 3'b000, 3'b100, 3'b000};
      5'd2: rank1_vector = {3'b000, 3'b100, 3'b000, 3'b000};
      5'd3: rank1_vector = {3'b100, 3'b000, 3'b000, 3'b000};
      5'd4: rank1_vector = {3'b000, 3'b100, 3'b000, 3'b100};
      5'd5: rank1_vector = {3'b000, 3'b110, 3'b000, 3'b100};
      5'd6: rank1_vector = {3'b000, 3'b101, 3'b000, 3'b100};
      5'd7: rank1_vector = {3'b000, 3'b111, 3'b000, 3'b100};
      5'd8: rank1_vector = {3'b100, 3'b000, 3'b100, 3'b000};
      5'd9: rank1_vector = {3'b110, 3'b000, 3'b100, 3'b000};
      5'd10: rank1_vector = {3'b101, 3'b000, 3'b100, 3'b000};
      5'd11: rank1_vector = {3'b111, 3'b000, 3'b100, 3'b000};
      5'd12: rank1_vector = {3'b100, 3'b100, 3'b100, 3'b100};
      5'd13: rank1_vector = {3'b101, 3'b101, 3'b100, 3'b100};
      5'd14: rank1_vector = {3'b110, 3'b110, 3'b100, 3'b100};
      5'd15: rank1_vector = {3'b111, 3'b111, 3'b100, 3'b100};
      5'd16: rank1_vector = {3'b101, 3'b100, 3'b101, 3'b100};
      5'd17: rank1_vector = {3'b110, 3'b101, 3'b101, 3'b100};
      5'd18: rank1_vector = {3'b111, 3'b110, 3'b101, 3'b100};
      5'd19: rank1_vector = {3'b100, 3'b111, 3'b101, 3'b100};
      5'd20: rank1_vector = {3'b110, 3'b100, 3'b110, 3'b100};
      5'd21: rank1_vector = {3'b111, 3'b101, 3'b110, 3'b100};
      5'd22: rank1_vector = {3'b100, 3'b110, 3'b110, 3'b100};
      5'd23: rank1_vector = {3'b101, 3'b111, 3'b110, 3'b100};
      5'd24: rank1_vector = {3'b111, 3'b100, 3'b111, 3'b100};
      5'd25: rank1_vector = {3'b100, 3'b101, 3'b111, 3'b100};
      5'd26: rank1_vector = {3'b101, 3'b110, 3'b111, 3'b100};
      default: rank1_vector = {3'b110, 3'b111, 3'b111, 3'b100};
    endcase
  endfunction

  // rank 2 precoders as pairs of rank 1 vectors {first, second}
  function automatic logic [9:0] rank2_columns(input logic [4:0] index);
    case (index)
      5'd0: rank2_columns = {5'd0, 5'd1};
      5'd1: rank2_columns = {5'd0, 5'd2};
      5'd2: rank2_columns = {5'd0, 5'd3};
      5'd3: rank2_columns = {5'd1, 5'd2};
      5'd4: rank2_columns = {5'd1, 5'd3};
      5'd5: rank2_columns = {5'd2, 5'd3};
      5'd6: rank2_columns = {5'd4, 5'd11};
      5'd7: rank2_columns = {5'd4, 5'd10};
      5'd8: rank2_columns = {5'd7, 5'd8};
      5'd9: rank2_columns = {5'd7, 5'd9};
      5'd10: rank2_columns = {5'd5, 5'd11};
      5'd11: rank2_columns = {5'd5, 5'd10};
      5'd12: rank2_columns = {5'd6, 5'd8};
      5'd13: rank2_columns = {5'd6, 5'd9};
      5'd14: rank2_columns = {5'd12, 5'd14};
      5'd15: rank2_columns = {5'd13, 5'd15};
      5'd16: rank2_columns = {5'd16, 5'd18};
      5'd17: rank2_columns = {5'd17, 5'd19};
      5'd18: rank2_columns = {5'd20, 5'd22};
      5'd19: rank2_columns = {5'd21, 5'd23};
      5'd20: rank2_columns = {5'd24, 5'd26};
      default: rank2_columns = {5'd25, 5'd27};
    endcase
  endfunction

  // pair p of (0,1) (0,2) (0,3) (1,2) (1,3) (2,3)
  function automatic logic [1:0] pair_row(input int p);
    pair_row = p < 3 ? 2'd0 : (p < 5 ? 2'd1 : 2'd2);
  endfunction

  function automatic logic [1:0] pair_column(input int p);
    pair_column = p < 3 ? 2'(p + 1) : (p < 5 ? 2'(p - 1) : 2'd3);
  endfunction

  // Re(j^k G) is +re, -im, -re, +im for k = 0 to 3; a pair code is
  // {active, imaginary, negative, double}, a diagonal code {active, negative}
  function automatic logic [31:0] quadratic_codes(input logic [11:0] vector);
    logic [1:0] k;
    logic [2:0] row;
    logic [2:0] column;
    quadratic_codes = '0;
    for (int a = 0; a < 4; a++) begin
      quadratic_codes[2*a + 1] = vector[3*a + 2];
    end
    for (int p = 0; p < 6; p++) begin
      row = vector[3*pair_row(p) +: 3];
      column = vector[3*pair_column(p) +: 3];
      k = column[1:0] - row[1:0];
      quadratic_codes[8 + 4*p +: 4] = {row[2] && column[2], k[0], k[0] ^ k[1], 1'b1};
    end
  endfunction

  // Re (even step) or Im (odd step) of first^H G second
  function automatic logic [31:0] cross_codes(input logic [11:0] first, input logic [11:0] second, input logic odd);
    logic [2:0] first_row;
    logic [2:0] first_column;
    logic [2:0] second_row;
    logic [2:0] second_column;
    logic       direct;
    logic       mirrored;
    logic [1:0] k_direct;
    logic [1:0] k_mirrored;
    logic [1:0] k;
    logic       active;
    logic       double;
    cross_codes = '0;
    for (int a = 0; a < 4; a++) begin
      k = second[3*a +: 2] - first[3*a +: 2];
      cross_codes[2*a + 1] = first[3*a + 2] && second[3*a + 2] && !odd;
      cross_codes[2*a] = k[1];
    end
    for (int p = 0; p < 6; p++) begin
      first_row = first[3*pair_row(p) +: 3];
      first_column = first[3*pair_column(p) +: 3];
      second_row = second[3*pair_row(p) +: 3];
      second_column = second[3*pair_column(p) +: 3];
      direct = first_row[2] && second_column[2];
      mirrored = first_column[2] && second_row[2];
      k_direct = second_column[1:0] - first_row[1:0];
      k_mirrored = second_row[1:0] - first_column[1:0];
      double = direct && mirrored;
      if (double) begin
        active = (k_direct + k_mirrored) == (odd ? 2'd2 : 2'd0);
        k = k_direct - 2'(odd);
      end else if (direct) begin
        active = 1'b1;
        k = k_direct - 2'(odd);
      end else begin
        active = mirrored;
        k = 2'(odd) - k_mirrored;
      end
      cross_codes[8 + 4*p +: 4] = {active, k[0], k[0] ^ k[1], double};
    end
  endfunction

  logic         next_valid;
  logic [1:0]   next_kind;
  logic [3:0]   next_subband;
  logic [8:0]   next_count;
  logic [24:0]  next_recip;
  logic         next_floored;
  logic         next_identity;
  logic         after_valid;
  logic [1:0]   after_kind;
  logic [3:0]   after_subband;
  logic [8:0]   after_count;
  logic [24:0]  after_recip;
  logic         after_floored;
  logic         after_identity;
  logic         accept_job;
  logic         raw_busy;
  logic signed [39:0] raw [16];

  logic         current_valid;
  logic [1:0]   current_kind;
  logic [3:0]   current_subband;
  logic [8:0]   current_count;
  logic [24:0]  current_recip;
  logic         current_floored;
  logic         current_identity;
  logic [5:0]   t;
  logic         handover;
  logic         begin_job;
  logic         scoring;

  logic [3:0]   next_index;
  logic signed [43:0] wide [16];
  logic         wide_empty;
  logic [383:0] normalized;

  logic               reading;
  logic               reading_next;
  logic               read_raw_next;
  logic [14:0]        shift_raw;
  logic [15:0]        shift_wide;
  logic [3:0]         read_index;
  logic               read_raw;
  logic               read_wide;
  logic               add_wide;
  logic signed [43:0] source;
  logic signed [36:0] source_shifted;
  logic signed [31:0] scaled;
  logic signed [43:0] wide_sum;
  logic [1:0]         written_valid;
  logic [3:0]         written_entry [2];
  logic [15:0]        normalize_enable;
  logic signed [33:0] normalize_shifted;
  logic [23:0]        clamped;

  logic [5:0]   step;
  logic [9:0]   columns;
  logic [11:0]  first_vector;
  logic [11:0]  second_vector;
  logic [31:0]  code_quadratic;
  logic [31:0]  code_cross;
  logic         meta_valid [5];
  logic         meta_odd [5];
  logic [4:0]   meta_vector [5];
  logic [4:0]   meta_tpmi [5];
  logic signed [27:0] quadratic_value;
  logic signed [27:0] cross_value;

  logic signed [27:0] best1_value;
  logic [4:0]         best1_tpmi;
  logic signed [27:0] hold_quadratic;
  logic signed [27:0] hold_cross;
  logic signed [28:0] operand_a;
  logic signed [28:0] operand_b;
  logic signed [28:0] operand_re;
  logic signed [28:0] operand_im;
  logic [7:0]         rank2_valid;
  logic [4:0]         rank2_tpmi [8];
  logic signed [31:0] pair_first;
  logic signed [28:0] pair_second;
  logic signed [57:0] product_pair;
  logic signed [57:0] product_im;
  logic signed [57:0] product_delayed;
  logic signed [57:0] difference;
  logic signed [57:0] determinant;
  logic signed [57:0] candidate_value;
  logic               candidate_wins;
  logic signed [57:0] best2_value;
  logic [4:0]         best2_tpmi;

  logic               tail_valid;
  logic [3:0]         tail_time;
  logic [1:0]         tail_kind;
  logic [3:0]         tail_subband;
  logic [8:0]         tail_count;
  logic               tail_floored;
  logic               tail_identity;
  logic signed [27:0] tail_best1_value;
  logic [4:0]         tail_best1_tpmi;

  logic signed [57:0] best1_score;
  logic               rank2_wins;
  logic signed [57:0] best_score;
  logic signed [43:0] reported;
  logic [31:0]        score_field;
  logic [4:0]         best_tpmi;
  logic [63:0]        scored_word;
  logic [3:0]         empty_limit;
  logic [3:0]         tail_limit;
  logic               output_free;
  logic               abort_sent;

  // job slots: two waiting behind the one being scored, in stream order.
  // The gram sums of a subband job are held in raw until that job reads
  // them, so only one subband job can wait.
  assign raw_busy = (next_valid && next_kind == JOB_SUBBAND) || (after_valid && after_kind == JOB_SUBBAND)
                    || (reading && current_kind == JOB_SUBBAND);
  assign job_ready = !after_valid && !(job_kind == JOB_SUBBAND && raw_busy);
  assign accept_job = job_valid && job_ready;
  assign begin_job = !current_valid && next_valid;
  assign scoring = current_valid && current_kind != JOB_ABORT;

  // room for a subband hand-off that stays until the hand-off, with or
  // without an end job pushed ahead of it
  assign gram_room = !raw_busy && !after_valid;
  assign gram_room_both = !raw_busy && !next_valid && !after_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      next_valid <= 1'b0;
      after_valid <= 1'b0;
    end else if (begin_job) begin
      next_valid <= after_valid || accept_job;
      after_valid <= after_valid && accept_job;
    end else if (accept_job) begin
      next_valid <= 1'b1;
      after_valid <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (accept_job && (begin_job ? !after_valid : !next_valid)) begin
      next_kind <= job_kind;
      next_subband <= job_subband;
      next_count <= job_count;
      next_recip <= job_recip;
      next_floored <= job_floored;
      next_identity <= job_identity;
    end else if (begin_job) begin
      next_kind <= after_kind;
      next_subband <= after_subband;
      next_count <= after_count;
      next_recip <= after_recip;
      next_floored <= after_floored;
      next_identity <= after_identity;
    end
    if (accept_job) begin
      after_kind <= job_kind;
      after_subband <= job_subband;
      after_count <= job_count;
      after_recip <= job_recip;
      after_floored <= job_floored;
      after_identity <= job_identity;
    end
    if (begin_job) begin
      current_kind <= next_kind;
      current_subband <= next_subband;
      current_count <= next_count;
      current_recip <= next_recip;
      current_floored <= next_floored;
      current_identity <= next_identity;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || begin_job) begin
      t <= 6'd0;
    end else if (scoring && t != FRONT_DONE) begin
      t <= t + 6'd1;
    end
  end

  // entry reads, 16 cycles from the start of a job
  always_comb begin
    if (rst) begin
      reading_next = 1'b0;
    end else if (begin_job) begin
      reading_next = next_kind != JOB_ABORT;
    end else if (read_index == 4'd15) begin
      reading_next = 1'b0;
    end else begin
      reading_next = reading;
    end
    read_raw_next = begin_job ? next_kind == JOB_SUBBAND : read_raw;
  end

  always_ff @(posedge clk) begin
    reading <= reading_next;
    if (rst || begin_job) begin
      read_index <= 4'd0;
    end else if (reading) begin
      read_index <= read_index + 4'd1;
    end
    if (begin_job) begin
      read_raw <= next_kind == JOB_SUBBAND;
      read_wide <= next_kind == JOB_END && !wide_empty;
      add_wide <= !wide_empty;
    end
  end

  // Each entry of the two banks has its own copy of the shift enable, to
  // keep the enables off one net of over a thousand loads.
  for (genvar n = 0; n < 15; n++) begin : g_shift_raw
    (* keep *) always_ff @(posedge clk) begin
      shift_raw[n] <= reading_next && read_raw_next;
    end
  end

  for (genvar n = 0; n < 16; n++) begin : g_shift_wide
    (* keep *) always_ff @(posedge clk) begin
      shift_wide[n] <= reading_next;
    end
  end

  // The gram sums shift down one entry a read, so that entry 0 is always
  // the one read. Sums of a subband job are loaded only when they are free.
  always_ff @(posedge clk) begin
    if (accept_job && job_kind == JOB_SUBBAND) begin
      for (int n = 0; n < 16; n++) begin
        raw[n] <= job_gram[40*n +: 40];
      end
    end else begin
      for (int n = 0; n < 15; n++) begin
        if (shift_raw[n]) begin
          raw[n] <= raw[n + 1];
        end
      end
    end
  end

  // wideband sums, rotated once a job
  assign wide_sum = (add_wide ? wide[0] : 44'sd0) + 44'(raw[0]);

  always_ff @(posedge clk) begin
    for (int n = 0; n < 15; n++) begin
      if (shift_wide[n]) begin
        wide[n] <= wide[n + 1];
      end
    end
    if (shift_wide[15]) begin
      wide[15] <= wide_sum;
    end
  end

  // The sums count as cleared after the wideband job has read them or an
  // abort is sent, and the next subband job writes its own sums over them.
  assign abort_sent = output_free && !tail_valid && current_valid && current_kind == JOB_ABORT;

  always_ff @(posedge clk) begin
    if (rst || abort_sent) begin
      wide_empty <= 1'b1;
    end else if (reading && read_index == 4'd15) begin
      wide_empty <= current_kind == JOB_END;
    end
  end

  // normalization source
  always_comb begin
    if (read_raw) begin
      source = 44'(raw[0]);
    end else if (read_wide) begin
      source = wide[0];
    end else begin
      source = '0;
    end
  end

  assign source_shifted = 37'(source >>> 7);

  always_comb begin
    if (source_shifted > 37'sd2147483647) begin
      scaled = 32'sd2147483647;
    end else if (source_shifted < -37'sd2147483647) begin
      scaled = -32'sd2147483647;
    end else begin
      scaled = source_shifted[31:0];
    end
  end

  // normalized entries written three cycles after their read
  always_ff @(posedge clk) begin
    if (rst) begin
      written_valid <= 2'd0;
    end else begin
      written_valid <= {written_valid[0], reading};
    end
    written_entry[0] <= read_index;
    written_entry[1] <= written_entry[0];
    for (int n = 0; n < 16; n++) begin
      normalize_enable[n] <= written_valid[1] && written_entry[1] == 4'(n);
    end
  end

  assign normalize_shifted = 34'(product_pair >>> 24);

  always_comb begin
    if (normalize_shifted > 34'sd8388607) begin
      clamped = 24'sd8388607;
    end else if (normalize_shifted < -34'sd8388607) begin
      clamped = -24'sd8388607;
    end else begin
      clamped = normalize_shifted[23:0];
    end
  end

  // Write through constant slices, because Yosys turns a variable-base
  // write into a negative shift that Verilator reads as zero.
  always_ff @(posedge clk) begin
    for (int n = 0; n < 16; n++) begin
      if (normalize_enable[n]) begin
        normalized[24*n +: 24] <= clamped;
      end
    end
  end

  // Candidate steps: step 2i evaluates the first column of rank 2 precoder
  // i, step 2i + 1 its second column. Each column is a rank 1 vector, so
  // every rank 1 score is seen on the way. Step s reads gram entries up to
  // 4 + s, which are normalized by cycle 8 + s.
  assign step = t - STEP_FIRST;
  assign columns = rank2_columns(step[5:1]);
  assign first_vector = rank1_vector(columns[9:5]);
  assign second_vector = rank1_vector(columns[4:0]);

  always_ff @(posedge clk) begin
    if (rst) begin
      meta_valid[0] <= 1'b0;
      meta_valid[1] <= 1'b0;
      meta_valid[2] <= 1'b0;
      meta_valid[3] <= 1'b0;
      meta_valid[4] <= 1'b0;
    end else begin
      meta_valid[0] <= scoring && t >= STEP_FIRST && t <= STEP_LAST;
      meta_valid[1] <= meta_valid[0];
      meta_valid[2] <= meta_valid[1];
      meta_valid[3] <= meta_valid[2];
      meta_valid[4] <= meta_valid[3];
    end
    code_quadratic <= quadratic_codes(step[0] ? second_vector : first_vector);
    code_cross <= cross_codes(first_vector, second_vector, step[0]);
    meta_odd[0] <= step[0];
    meta_vector[0] <= step[0] ? columns[4:0] : columns[9:5];
    meta_tpmi[0] <= step[5:1];
    for (int s = 1; s < 5; s++) begin
      meta_odd[s] <= meta_odd[s - 1];
      meta_vector[s] <= meta_vector[s - 1];
      meta_tpmi[s] <= meta_tpmi[s - 1];
    end
  end

  tps_score_form u_form_quadratic (
    .clk          (clk),
    .gram         (normalized),
    .diagonal_code(code_quadratic[7:0]),
    .pair_code    (code_quadratic[31:8]),
    .value        (quadratic_value)
  );

  tps_score_form u_form_cross (
    .clk          (clk),
    .gram         (normalized),
    .diagonal_code(code_cross[7:0]),
    .pair_code    (code_cross[31:8]),
    .value        (cross_value)
  );

  // rank 1: a vector can be seen twice, so ties go to the lower index here
  always_ff @(posedge clk) begin
    if (meta_valid[4]) begin
      if (meta_tpmi[4] == 5'd0 && !meta_odd[4]) begin
        best1_value <= quadratic_value;
        best1_tpmi <= meta_vector[4];
      end else if (quadratic_value > best1_value || (quadratic_value == best1_value && meta_vector[4] < best1_tpmi)) begin
        best1_value <= quadratic_value;
        best1_tpmi <= meta_vector[4];
      end
    end
    if (meta_valid[4] && !meta_odd[4]) begin
      hold_quadratic <= quadratic_value;
      hold_cross <= cross_value;
    end
  end

  // rank 2: (1 + a11)(1 + a22) - |a12|^2 with the 1/2 scale doubling
  // precoders 0 to 13
  always_comb begin
    if (meta_tpmi[4] < 5'd14) begin
      operand_a = 29'sd2048 + (29'(hold_quadratic) <<< 1);
      operand_b = 29'sd2048 + (29'(quadratic_value) <<< 1);
    end else begin
      operand_a = 29'sd2048 + 29'(hold_quadratic);
      operand_b = 29'sd2048 + 29'(quadratic_value);
    end
  end

  always_ff @(posedge clk) begin
    if (meta_valid[4] && meta_odd[4]) begin
      if (meta_tpmi[4] < 5'd14) begin
        operand_re <= 29'(hold_cross) <<< 1;
        operand_im <= 29'(cross_value) <<< 1;
      end else begin
        operand_re <= 29'(hold_cross);
        operand_im <= 29'(cross_value);
      end
    end
  end

  // The pair unit takes a whole product a cycle: the entries while they
  // are read, then a11 a22 and the real part squared for each precoder. The
  // imaginary part is squared over two cycles on its own unit.
  always_ff @(posedge clk) begin
    if (reading) begin
      pair_first <= scaled;
      pair_second <= 29'(current_recip);
    end else if (meta_valid[4] && meta_odd[4]) begin
      pair_first <= 32'(operand_a);
      pair_second <= operand_b;
    end else begin
      pair_first <= 32'(operand_re);
      pair_second <= operand_re;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rank2_valid <= 8'd0;
    end else begin
      rank2_valid <= {rank2_valid[6:0], meta_valid[4] && meta_odd[4]};
    end
    rank2_tpmi[0] <= meta_tpmi[4];
    for (int s = 1; s < 8; s++) begin
      rank2_tpmi[s] <= rank2_tpmi[s - 1];
    end
  end

  tps_score_product #(
    .HALVES(1)
  ) u_product_pair (
    .clk    (clk),
    .first  (pair_first),
    .second (pair_second),
    .upper  (1'b0),
    .product(product_pair)
  );

  tps_score_product #(
    .HALVES(2)
  ) u_product_im (
    .clk    (clk),
    .first  (32'(operand_im)),
    .second (operand_im),
    .upper  (rank2_valid[1]),
    .product(product_im)
  );

  // a11 a22 comes out two cycles after its operands, the real square one
  // cycle later and the imaginary square two cycles after that
  always_ff @(posedge clk) begin
    product_delayed <= product_pair;
    if (rank2_valid[3]) begin
      difference <= product_delayed - product_pair;
    end
    determinant <= difference - product_im;
  end

  // Compare and update take a cycle each. Candidates arrive every other
  // cycle, so the compare always sees the previous update.
  always_ff @(posedge clk) begin
    candidate_value <= determinant;
    candidate_wins <= rank2_tpmi[6] == 5'd0 || determinant > best2_value;
    if (rank2_valid[7] && candidate_wins) begin
      best2_value <= candidate_value;
      best2_tpmi <= rank2_tpmi[7];
    end
  end

  // The front of a job ends once its last candidate is in the rank 2
  // pipeline. The tail keeps what the result word needs, so that the next
  // job starts while the determinants and the final compare finish.
  assign handover = scoring && t == FRONT_DONE && !tail_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      tail_valid <= 1'b0;
    end else if (handover) begin
      tail_valid <= 1'b1;
    end else if (output_free && tail_valid && next_index >= tail_limit && tail_time == TAIL_DONE) begin
      tail_valid <= 1'b0;
    end
    if (handover) begin
      tail_time <= 4'd0;
    end else if (tail_time != TAIL_DONE) begin
      tail_time <= tail_time + 4'd1;
    end
    if (handover) begin
      tail_kind <= current_kind;
      tail_subband <= current_subband;
      tail_count <= current_count;
      tail_floored <= current_floored;
      tail_identity <= current_identity;
      tail_best1_value <= best1_value;
      tail_best1_tpmi <= best1_tpmi;
    end
  end

  // best of both ranks, ties to rank 1, taken once the last determinant is in
  assign best1_score = 58'(29'(tail_best1_value) + 29'sd1024) <<< 12;
  assign best_score = rank2_wins ? best2_value : best1_score;
  assign reported = 44'(best_score >>> 14);

  always_ff @(posedge clk) begin
    if (tail_valid && tail_time == TAIL_DONE - 4'd2) begin
      rank2_wins <= best2_value > best1_score;
    end
    if (tail_valid && tail_time == TAIL_DONE - 4'd1) begin
      best_tpmi <= rank2_wins ? best2_tpmi : tail_best1_tpmi;
      if (reported < 0) begin
        score_field <= 32'd0;
      end else if (reported > 44'sd4294967295) begin
        score_field <= 32'hFFFF_FFFF;
      end else begin
        score_field <= reported[31:0];
      end
    end
  end

  assign scored_word = {2'b01, tail_kind == JOB_END ? 4'd9 : tail_subband, 1'b0, tail_floored, tail_identity, rank2_wins, best_tpmi, 8'd0, tail_count, score_field};

  // body words in index order: empty subbands, the scored word, and after
  // the last subband the wideband word; a tail goes out before the next job
  assign output_free = !result_valid || result_ready;
  assign empty_limit = current_kind == JOB_END ? 4'd9 : current_subband;
  assign tail_limit = tail_kind == JOB_END ? 4'd9 : tail_subband;

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
      result_last <= 1'b0;
      result_abort <= 1'b0;
      result_identity <= 1'b0;
      result_floored <= 1'b0;
      current_valid <= 1'b0;
      next_index <= 4'd0;
    end else begin
      if (begin_job) begin
        current_valid <= 1'b1;
      end
      if (handover) begin
        current_valid <= 1'b0;
      end
      if (output_free) begin
        result_valid <= 1'b0;
        result_last <= 1'b0;
        result_abort <= 1'b0;
        result_identity <= 1'b0;
        result_floored <= 1'b0;
        if (tail_valid && next_index < tail_limit) begin
          result_valid <= 1'b1;
          result_word <= {2'b01, next_index, 1'b1, 57'd0};
          next_index <= next_index + 4'd1;
        end else if (tail_valid && tail_time == TAIL_DONE) begin
          result_valid <= 1'b1;
          result_word <= scored_word;
          if (tail_kind == JOB_END) begin
            result_last <= 1'b1;
            result_identity <= tail_identity;
            result_floored <= tail_floored;
            next_index <= 4'd0;
          end else begin
            next_index <= tail_subband + 4'd1;
          end
        end else if (!tail_valid && scoring && next_index < empty_limit) begin
          result_valid <= 1'b1;
          result_word <= {2'b01, next_index, 1'b1, 57'd0};
          next_index <= next_index + 4'd1;
        end else if (abort_sent) begin
          result_valid <= 1'b1;
          result_abort <= 1'b1;
          result_word <= 64'd0;
          current_valid <= 1'b0;
          next_index <= 4'd0;
        end
      end
    end
  end

  assign score_idle = !current_valid && !next_valid && !after_valid && !result_valid && !tail_valid;

  // checks
  always @(posedge clk) begin
    if (!rst && rank2_valid[6]) begin
      candidate_spacing: assert (!rank2_valid[7])
        else $error("score: rank 2 candidates one cycle apart, the compare misses an update");
    end
    if (!rst && reading) begin
      pair_shared: assert (!(meta_valid[4] && meta_odd[4]) && !rank2_valid[0])
        else $error("score: an entry normalization meets a rank 2 product in the pair unit");
    end
    if (!rst && handover) begin
      rank1_settled: assert (!meta_valid[0] && !meta_valid[1] && !meta_valid[2] && !meta_valid[3] && !meta_valid[4])
        else $error("score: job handed to the tail with a rank 1 score in flight");
    end
    if (!rst && tail_valid && tail_time == TAIL_DONE - 4'd2) begin
      rank2_settled: assert (rank2_valid == 8'd0)
        else $error("score: final compare taken with a determinant in flight");
    end
  end

endmodule
