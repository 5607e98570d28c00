module tps_whiten (
  input  logic         clk,
  input  logic         rst,

  input  logic         ue_start,
  input  logic [15:0]  ue_id,
  input  logic [8:0]   ue_first_prb,
  input  logic [8:0]   ue_prb_count,
  input  logic         column_valid,
  input  logic [175:0] column_data,
  input  logic [8:0]   column_prb,
  input  logic [1:0]   column_port,
  input  logic         ue_end,
  input  logic         ue_abort,
  output logic         column_ready,
  output logic         end_waiting,
  output logic         whiten_idle,

  input  logic [1:0]   bank_complete,
  input  logic         bank_newest,
  output logic         ue_bank_valid,
  output logic         ue_bank,

  output logic         fb_rd_en,
  output logic         fb_rd_bank,
  output logic [7:0]   fb_rd_addr,
  input  logic [63:0]  fb_rd_data,

  output logic         job_valid,
  input  logic         job_ready,
  input  logic         gram_room,
  input  logic         gram_room_both,
  output logic [1:0]   job_kind,
  output logic [3:0]   job_subband,
  output logic [8:0]   job_count,
  output logic [24:0]  job_recip,
  output logic         job_floored,
  output logic         job_identity,
  output logic [639:0] job_gram,
  input  logic         score_idle,

  input  logic         bist_active,
  input  logic         bist_write,
  input  logic         bist_read,
  input  logic [7:0]   bist_address,
  input  logic         bist_data,
  output logic [1:0]   bist_fail
);

  localparam logic [1:0] JOB_SUBBAND = 2'd0;
  localparam logic [1:0] JOB_END = 2'd1;
  localparam logic [1:0] JOB_ABORT = 2'd2;
  localparam logic [31:0] IDENTITY_PIVOT = 32'h0C1D_0000;

  logic [3:0]   phase;
  logic         frame_end;

  logic         ue_open;
  logic         ue_identity;
  logic [8:0]   ue_first;
  logic [8:0]   ue_last;
  logic [8:0]   ue_count;
  logic [24:0]  ue_recip;
  logic         floored_any;

  logic         buffer_valid;
  logic         buffer_current;
  logic [175:0] buffer_data;
  logic [1:0]   buffer_port;
  logic [3:0]   buffer_subband;
  logic [4:0]   buffer_offset;
  logic         buffer_last;
  logic [8:0]   column_subband_last;
  logic         accept;

  logic         loading;
  logic         loaded_valid;
  logic         loaded_current;
  logic [3:0]   loaded_subband;
  logic         load_identity;
  logic         load_final;
  logic [8:0]   load_count;
  logic [24:0]  load_recip;
  logic [4:0]   issue_index;
  logic         issue;
  logic [4:0]   issue_count;
  logic [4:0]   issue_word;
  logic [3:0]   issue_subband;
  logic [2:0]   return_valid;
  logic [4:0]   return_index [3];
  logic [4:0]   return_word;
  logic         need_load;
  logic         load_start;
  logic [8:0]   band_first;
  logic [8:0]   band_last;
  logic [63:0]  factor_word;
  logic [1:0]   pivot_word;

  logic [895:0] lower;
  logic [143:0] mantissa;
  logic [31:0]  half_shift;
  logic [7:0]   pivot_floored;
  logic [5:0]   exponent;
  logic [4:0]   input_shift;

  logic         ue_recip_pending;
  logic         load_recip_pending;
  logic         load_recip_valid;
  logic         divider_start;
  logic [8:0]   divider_divisor;
  logic         divider_busy;
  logic         divider_busy_q;
  logic         divider_for_ue;
  logic [24:0]  divider_quotient;

  logic         column_start;
  logic         first_column;
  logic         first_ue_column;
  logic         pipe_current;
  logic         kill_request;
  logic         kill_deferred;
  logic         tail_pending;
  logic         kill;
  logic         load_kill;
  logic         accumulator_ready;
  logic [5:0]   slot_valid;
  logic [1:0]   slot_port [6];
  logic [4:0]   slot_offset [6];
  logic         slot_last [6];

  logic [63:0]  word_age1;
  logic [63:0]  word_age2;
  logic [63:0]  word_age3;
  logic [63:0]  word_age4;
  logic [63:0]  request_word;
  logic [63:0]  gram_word;
  logic [2:0]   request_slot;
  logic [1:0]   request_index;

  logic         chan0_en;
  logic         chan0_we;
  logic [7:0]   chan0_addr;
  logic [63:0]  chan0_wr_data;
  logic [63:0]  chan0_rd_data;
  logic         chan1_en;
  logic         chan1_we;
  logic [7:0]   chan1_addr;
  logic [63:0]  chan1_wr_data;
  logic [63:0]  chan1_rd_data;

  logic         gram_issue;
  logic         gram_element;
  logic [1:0]   gram_port;
  logic         gram_flush;
  logic         gram_clear;
  logic         gram_busy;
  logic [639:0] gram;

  logic         sub_ready;
  logic [3:0]   acc_subband;
  logic [8:0]   acc_count;
  logic [24:0]  acc_recip;
  logic         acc_floored;
  logic         acc_identity;
  logic         acc_final;

  logic         end_pending;
  logic [8:0]   end_count;
  logic [24:0]  end_recip;
  logic         end_identity;
  logic         end_floored;
  logic         final_pushed;
  logic [15:0]  abort_count;
  logic         push_subband;
  logic         push_end;
  logic         push_abort;

  // frame phase
  assign frame_end = phase == 4'd8;

  always_ff @(posedge clk) begin
    if (rst || frame_end) begin
      phase <= 4'd0;
    end else begin
      phase <= phase + 4'd1;
    end
  end

  // open UE and its latched factor bank
  always_ff @(posedge clk) begin
    if (rst) begin
      ue_open <= 1'b0;
    end else if (ue_start) begin
      ue_open <= 1'b1;
    end else if (ue_end || ue_abort) begin
      ue_open <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (ue_start) begin
      ue_identity <= bank_complete == 2'b00;
      ue_bank <= bank_complete[bank_newest] ? bank_newest : !bank_newest;
      ue_first <= ue_first_prb;
      ue_last <= ue_first_prb + ue_prb_count - 9'd1;
      ue_count <= ue_prb_count;
    end
  end

  assign ue_bank_valid = ue_open && !ue_identity;
  assign fb_rd_bank = ue_bank;

  // reciprocal of the UE count after its start, then of the subband count
  // after each load start
  assign divider_start = !divider_busy && (ue_recip_pending || load_recip_pending);
  assign divider_divisor = ue_recip_pending ? ue_count : load_count;

  tps_whiten_recip u_recip (
    .clk     (clk),
    .rst     (rst),
    .start   (divider_start),
    .divisor (divider_divisor),
    .busy    (divider_busy),
    .quotient(divider_quotient)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      ue_recip_pending <= 1'b0;
      load_recip_pending <= 1'b0;
      load_recip_valid <= 1'b0;
      divider_busy_q <= 1'b0;
    end else begin
      if (ue_start) begin
        ue_recip_pending <= 1'b1;
      end else if (divider_start && ue_recip_pending) begin
        ue_recip_pending <= 1'b0;
      end
      if (load_start) begin
        load_recip_pending <= 1'b1;
      end else if (divider_start && !ue_recip_pending) begin
        load_recip_pending <= 1'b0;
      end
      if (load_start) begin
        load_recip_valid <= 1'b0;
      end else if (divider_busy_q && !divider_busy && !divider_for_ue && !load_recip_pending) begin
        load_recip_valid <= 1'b1;
      end
      divider_busy_q <= divider_busy;
    end
    if (divider_start) begin
      divider_for_ue <= ue_recip_pending;
    end
    if (divider_busy_q && !divider_busy && divider_for_ue) begin
      ue_recip <= divider_quotient;
    end
    if (divider_busy_q && !divider_busy && !divider_for_ue) begin
      load_recip <= divider_quotient;
    end
  end

  // column buffer
  assign column_ready = !buffer_valid;
  assign accept = column_valid && !buffer_valid;
  assign column_subband_last = ue_last < {column_prb[8:5], 5'd31} ? ue_last : {column_prb[8:5], 5'd31};

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_valid <= 1'b0;
    end else if (accept) begin
      buffer_valid <= 1'b1;
    end else if (column_start || (ue_abort && buffer_current)) begin
      buffer_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      buffer_data <= column_data;
      buffer_port <= column_port;
      buffer_subband <= column_prb[8:5];
      buffer_offset <= column_prb[4:0];
      buffer_last <= column_port == 2'd3 && column_prb == column_subband_last;
    end
  end

  // ownership by the open UE, so that an abort spares an ended UE's work
  always_ff @(posedge clk) begin
    if (rst || ue_start) begin
      buffer_current <= 1'b0;
      loaded_current <= 1'b0;
      pipe_current <= 1'b0;
    end else begin
      if (accept) begin
        buffer_current <= 1'b1;
      end
      if (load_start) begin
        loaded_current <= 1'b1;
      end
      if (column_start && buffer_current) begin
        pipe_current <= 1'b1;
      end
    end
  end

  // An abort of the open UE clears its load at once. Its columns are
  // cleared once the previous UE's last subband has left the accumulators,
  // because they can share the pipeline for a few frames.
  assign load_kill = ue_abort && loaded_current;
  assign kill_request = ue_abort && pipe_current;
  assign tail_pending = end_pending && !final_pushed;
  assign kill = (kill_request || kill_deferred) && !tail_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      kill_deferred <= 1'b0;
    end else begin
      kill_deferred <= (kill_request || kill_deferred) && tail_pending;
    end
  end

  // Factor load, 18 words a subband from the latched bank. Words go in the
  // order their last read by a column falls, so a load can start 15 cycles
  // after the previous subband's last column and the next subband can start
  // 36 cycles after it. Only the last word (pivots 6 and 7) lands after that
  // start, 30 cycles ahead of its first read.
  function automatic logic [4:0] load_order(input logic [4:0] index);
    case (index)
      5'd0: load_order = 5'd14;
      5'd1: load_order = 5'd0;
      5'd2: load_order = 5'd1;
      5'd3: load_order = 5'd15;
      5'd4: load_order = 5'd4;
      5'd5: load_order = 5'd7;
      5'd6: load_order = 5'd9;
      5'd7: load_order = 5'd2;
      5'd8: load_order = 5'd5;
      5'd9: load_order = 5'd3;
      5'd10: load_order = 5'd16;
      5'd11: load_order = 5'd6;
      5'd12: load_order = 5'd8;
      5'd13: load_order = 5'd11;
      5'd14: load_order = 5'd10;
      5'd15: load_order = 5'd12;
      5'd16: load_order = 5'd13;
      default: load_order = 5'd17;
    endcase
  endfunction

  assign need_load = buffer_valid && !(loaded_valid && loaded_subband == buffer_subband && loaded_current == buffer_current);
  assign load_start = need_load && !loading && !slot_valid[0] && !(slot_valid[1] && phase < 4'd6) && !ue_start && !ue_abort;
  assign band_first = ue_first > {buffer_subband, 5'd0} ? ue_first : {buffer_subband, 5'd0};
  assign band_last = ue_last < {buffer_subband, 5'd31} ? ue_last : {buffer_subband, 5'd31};

  assign issue = load_start || (loading && issue_count < 5'd18);
  assign issue_index = load_start ? 5'd0 : issue_count;
  assign issue_word = load_order(issue_index);
  assign issue_subband = load_start ? buffer_subband : loaded_subband;

  always_ff @(posedge clk) begin
    if (rst || load_kill) begin
      loading <= 1'b0;
      loaded_valid <= 1'b0;
      return_valid <= 3'b000;
      fb_rd_en <= 1'b0;
    end else begin
      if (load_start) begin
        loading <= 1'b1;
        loaded_valid <= 1'b0;
      end else if (return_valid[2] && return_index[2] == 5'd17) begin
        loading <= 1'b0;
      end
      if (return_valid[2] && return_index[2] == 5'd16) begin
        loaded_valid <= 1'b1;
      end
      return_valid <= {return_valid[1:0], issue};
      fb_rd_en <= issue && !(load_start ? ue_identity : load_identity);
    end
  end

  always_ff @(posedge clk) begin
    if (load_start) begin
      loaded_subband <= buffer_subband;
      load_identity <= ue_identity;
      load_final <= buffer_subband == ue_last[8:5];
      load_count <= band_last - band_first + 9'd1;
    end
    if (issue) begin
      issue_count <= issue_index + 5'd1;
    end
    fb_rd_addr <= {4'd0, issue_subband} * 8'd18 + {3'd0, issue_word};
    return_index[0] <= issue_index;
    return_index[1] <= return_index[0];
    return_index[2] <= return_index[1];
  end

  assign return_word = load_order(return_index[2]);
  assign pivot_word = 2'(return_word - 5'd14);
  assign factor_word = load_identity ? (return_word < 5'd14 ? 64'd0 : {IDENTITY_PIVOT, IDENTITY_PIVOT}) : fb_rd_data;

  // Words land through a decoder on constant slices. A part-select written
  // at a variable base comes out of Yosys as a shift by a negative amount,
  // which Verilator evaluates to zero when it re-reads the netlist.
  always_ff @(posedge clk) begin
    if (return_valid[2]) begin
      for (int word = 0; word < 14; word++) begin
        if (return_word == 5'(word)) begin
          lower[64*word +: 64] <= factor_word;
        end
      end
      for (int pivot = 0; pivot < 8; pivot++) begin
        if (return_word >= 5'd14 && pivot_word == 2'(pivot / 2)) begin
          mantissa[18*pivot +: 18] <= factor_word[32*(pivot % 2) +: 18];
          half_shift[4*pivot +: 4] <= factor_word[32*(pivot % 2) + 18 +: 4];
          pivot_floored[pivot] <= factor_word[32*(pivot % 2) + 22];
        end
      end
      if (return_word == 5'd17) begin
        exponent <= factor_word[55 +: 6];
      end
    end
  end

  assign input_shift = exponent > 6'd54 ? 5'd0 : 5'd27 - 5'((exponent + 6'd1) >> 1);

  always_ff @(posedge clk) begin
    if (ue_start) begin
      floored_any <= 1'b0;
    end else if (return_valid[2] && return_word == 5'd17) begin
      floored_any <= floored_any || pivot_floored[5:0] != 6'd0 || factor_word[22] || factor_word[54];
    end
  end

  // Column start at the frame edge. The first column of a subband may start
  // 36 cycles after the previous subband's last column, as that column
  // enters its fifth frame. Its first gram term (cycle 51 of the old column)
  // then lands after the old subband's last term (cycle 49) and after the
  // hand-off in cycle 50, for which scoring must have room now, behind the
  // end job that may still be waiting. The first column of a UE also waits
  // for the aborts ahead. At most one end waits, because the ingress holds
  // a UE end while end_waiting is high.
  assign accumulator_ready = slot_valid[2:0] == 3'd0
                             && ((end_pending ? gram_room_both : gram_room) || (!sub_ready && slot_valid[4:3] == 2'd0));
  assign column_start = frame_end && buffer_valid && loaded_valid && loaded_subband == buffer_subband && loaded_current == buffer_current && !(buffer_last && !load_recip_valid) && !(first_column && !accumulator_ready) && !(first_ue_column && abort_count != 16'd0) && !(ue_abort && buffer_current);

  always_ff @(posedge clk) begin
    if (rst || column_start) begin
      first_column <= 1'b0;
      first_ue_column <= 1'b0;
    end else if (load_start) begin
      first_column <= 1'b1;
      first_ue_column <= !loaded_current;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || kill) begin
      slot_valid <= 6'd0;
    end else if (frame_end) begin
      slot_valid <= {slot_valid[4:0], column_start};
    end
  end

  always_ff @(posedge clk) begin
    if (frame_end) begin
      slot_port[0] <= buffer_port;
      slot_offset[0] <= buffer_offset;
      slot_last[0] <= buffer_last;
      for (int age = 1; age < 6; age++) begin
        slot_port[age] <= slot_port[age - 1];
        slot_offset[age] <= slot_offset[age - 1];
        slot_last[age] <= slot_last[age - 1];
      end
    end
    // the last column of a subband starts after the previous subband's
    // hand-off, so its start tags the sums
    if (column_start && buffer_last) begin
      acc_subband <= loaded_subband;
      acc_count <= load_count;
      acc_recip <= load_recip;
      acc_floored <= pivot_floored != 8'd0;
      acc_identity <= load_identity;
      acc_final <= load_final;
    end
  end

  tps_whiten_solve u_solve (
    .clk        (clk),
    .phase      (phase),
    .column_data(buffer_data),
    .lower      (lower),
    .mantissa   (mantissa),
    .half_shift (half_shift),
    .input_shift(input_shift),
    .word_age1  (word_age1),
    .word_age2  (word_age2),
    .word_age3  (word_age3),
    .word_age4  (word_age4)
  );

  // channel banks: word w of a column is written or read at phase 2w + 1
  // (port 0 words and the port 1 bank) and 2w + 2 (port 2 words) of age w + 1
  assign request_index = phase[2:1];
  assign request_slot = {1'b0, phase[2:1]} + 3'd1;

  always_comb begin
    case (phase[2:1])
      2'd0: request_word = word_age1;
      2'd1: request_word = word_age2;
      2'd2: request_word = word_age3;
      default: request_word = word_age4;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      chan0_en <= 1'b0;
      chan0_we <= 1'b0;
      chan1_en <= 1'b0;
      chan1_we <= 1'b0;
    end else if (phase == 4'd8 || !slot_valid[request_slot]) begin
      chan0_en <= 1'b0;
      chan0_we <= 1'b0;
      chan1_en <= 1'b0;
      chan1_we <= 1'b0;
    end else if (!phase[0]) begin
      chan0_en <= 1'b1;
      chan0_we <= slot_port[request_slot] == 2'd0;
      chan1_en <= slot_port[request_slot] != 2'd0;
      chan1_we <= slot_port[request_slot] == 2'd1;
    end else begin
      chan0_en <= slot_port[request_slot][1];
      chan0_we <= slot_port[request_slot] == 2'd2;
      chan1_en <= 1'b0;
      chan1_we <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    chan0_addr <= {phase[0], slot_offset[request_slot], request_index};
    chan0_wr_data <= request_word;
    chan1_addr <= {1'b0, slot_offset[request_slot], request_index};
    chan1_wr_data <= request_word;
  end

  tps_sram_1p_256x64 u_chan_0 (
    .clk         (clk),
    .en          (chan0_en),
    .we          (chan0_we),
    .addr        (chan0_addr),
    .wr_data     (chan0_wr_data),
    .rd_data     (chan0_rd_data),
    .bist_active (bist_active),
    .bist_write  (bist_write),
    .bist_read   (bist_read),
    .bist_address(bist_address),
    .bist_data   (bist_data),
    .bist_fail   (bist_fail[0])
  );

  tps_sram_1p_256x64 u_chan_1 (
    .clk         (clk),
    .en          (chan1_en),
    .we          (chan1_we),
    .addr        (chan1_addr),
    .wr_data     (chan1_wr_data),
    .rd_data     (chan1_rd_data),
    .bist_active (bist_active),
    .bist_write  (bist_write),
    .bist_read   (bist_read),
    .bist_address(bist_address),
    .bist_data   (bist_data),
    .bist_fail   (bist_fail[1])
  );

  // gram terms of word w at phases 2w + 3 and 2w + 4, as the read data lands
  always_ff @(posedge clk) begin
    case (phase)
      4'd2: gram_word <= word_age1;
      4'd4: gram_word <= word_age2;
      4'd6: gram_word <= word_age3;
      4'd8: gram_word <= word_age4;
      default: begin
      end
    endcase
  end

  // issue controls are registered one phase ahead. The element select goes
  // one phase earlier still, because the gram registers it next to its
  // operand registers.
  always_ff @(posedge clk) begin
    if (rst || kill) begin
      gram_issue <= 1'b0;
    end else begin
      case (phase)
        4'd2, 4'd3: gram_issue <= slot_valid[1];
        4'd4, 4'd5: gram_issue <= slot_valid[2];
        4'd6, 4'd7: gram_issue <= slot_valid[3];
        4'd8: gram_issue <= slot_valid[4];
        4'd0: gram_issue <= slot_valid[5];
        default: gram_issue <= 1'b0;
      endcase
    end
    case (phase)
      4'd2, 4'd3: gram_port <= slot_port[1];
      4'd4, 4'd5: gram_port <= slot_port[2];
      4'd6, 4'd7: gram_port <= slot_port[3];
      4'd8: gram_port <= slot_port[4];
      default: gram_port <= slot_port[5];
    endcase
    gram_element <= !phase[0];
  end

  // a hand-off clears the sums but not the terms of the next subband's
  // first column already in flight, the first of which lands with the clear
  assign gram_flush = rst || kill;
  assign gram_clear = gram_flush || (push_subband && job_ready);

  tps_whiten_gram u_gram (
    .clk        (clk),
    .flush      (gram_flush),
    .clear      (gram_clear),
    .issue      (gram_issue),
    .element    (gram_element),
    .port       (gram_port),
    .z_word     (gram_word),
    .first_word (chan0_rd_data),
    .second_word(chan1_rd_data),
    .busy       (gram_busy),
    .gram       (gram)
  );

  // a subband is complete once its last column's final terms are added,
  // four cycles into its sixth frame
  always_ff @(posedge clk) begin
    if (rst || kill || (push_subband && job_ready)) begin
      sub_ready <= 1'b0;
    end else if (phase == 4'd4 && slot_valid[5] && slot_last[5]) begin
      sub_ready <= 1'b1;
    end
  end

  // jobs to scoring in stream order: a UE's subbands, then its end, then
  // the aborts and subbands behind it
  assign push_end = end_pending && final_pushed;
  assign push_subband = sub_ready && !push_end;
  assign push_abort = !sub_ready && !end_pending && abort_count != 16'd0;
  assign job_valid = push_subband || push_end || push_abort;
  assign job_gram = gram;

  always_comb begin
    job_kind = JOB_ABORT;
    job_subband = 4'd0;
    job_count = 9'd0;
    job_recip = 25'd0;
    job_floored = 1'b0;
    job_identity = 1'b0;
    if (push_subband) begin
      job_kind = JOB_SUBBAND;
      job_subband = acc_subband;
      job_count = acc_count;
      job_recip = acc_recip;
      job_floored = acc_floored;
      job_identity = acc_identity;
    end else if (push_end) begin
      job_kind = JOB_END;
      job_subband = 4'd9;
      job_count = end_count;
      job_recip = end_recip;
      job_floored = end_floored;
      job_identity = end_identity;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      end_pending <= 1'b0;
      final_pushed <= 1'b0;
      abort_count <= 16'd0;
    end else begin
      if (ue_end) begin
        end_pending <= 1'b1;
      end else if (push_end && job_ready) begin
        end_pending <= 1'b0;
      end
      if ((kill && !end_pending) || (push_end && job_ready)) begin
        final_pushed <= 1'b0;
      end else if (push_subband && job_ready && acc_final) begin
        final_pushed <= 1'b1;
      end
      abort_count <= abort_count + {15'd0, ue_abort} - {15'd0, push_abort && job_ready};
    end
  end

  always_ff @(posedge clk) begin
    if (ue_end) begin
      end_count <= ue_count;
      end_recip <= ue_recip;
      end_identity <= ue_identity;
      end_floored <= floored_any;
    end
  end

  assign end_waiting = end_pending;

  // nothing in flight here or in scoring
  assign whiten_idle = score_idle && !kill_deferred && !buffer_valid && slot_valid == 6'd0 && !gram_busy && !loading && !sub_ready && !end_pending && abort_count == 16'd0;

endmodule
