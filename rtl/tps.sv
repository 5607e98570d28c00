module tps #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 in_valid,
  input  logic [191:0]         in_data,
  output logic                 in_ready,

  output logic                 out_valid,
  output logic [63:0]          out_data,
  input  logic                 out_ready,

  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [15:0]          scan_in,
  output logic [15:0]          scan_out,

  input  logic                 bist_start,
  output logic                 bist_done,
  output logic [2*LANES+6:0]   bist_fail
);

  localparam int MACROS = 2 * LANES + 7;
  localparam int LIVE_FIRST = 3;
  localparam int CLOSED_FIRST = 3 + LANES;
  localparam int FACTOR_FIRST = 3 + 2 * LANES;
  localparam int CHANNEL_FIRST = 5 + 2 * LANES;

  // scan flops and chains are inserted after synthesis
  assign scan_out = 16'd0;

  // free-running branch
  // the port registers, the reset tree and the enable registers pass a
  // gate held on, so that every branch from the root has one gate cell
  logic free_clk;

  tps_clock_gate u_clock_gate_free (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (test_mode),
    .gated_clk   (free_clk)
  );

  // reset tree
  // depth 2: the port register on rst_n, then one reset register for each
  // unit. a unit is in reset from the third edge after rst_n is first
  // sampled low, so in_ready and out_valid can stay high for three edges
  // after rst_n falls, and what they pass then is discarded by the reset.
  // the clock-gate enable registers load from the same point as the unit
  // reset registers, so every unit gets a clock edge on each of the eight
  // reset cycles of the minimum reset.
  logic rst_n_q;
  logic reset_request;
  logic datapath_hold;
  logic reset_ingress;
  logic reset_report;
  logic reset_bist;
  logic reset_factor;
  logic reset_whiten;
  logic reset_score;
  logic run_active;

  always_ff @(posedge free_clk) begin
    rst_n_q <= rst_n;
  end

  assign reset_request = !rst_n_q;

  // the datapath stays in reset through a BIST run, to leave it as after reset
  assign datapath_hold = reset_request || run_active;

  always_ff @(posedge free_clk) begin
    reset_ingress <= reset_request;
    reset_report <= reset_request;
    reset_bist <= reset_request;
    reset_factor <= datapath_hold;
    reset_whiten <= datapath_hold;
    reset_score <= datapath_hold;
  end

  // ingress and its commands
  logic               vector_valid;
  logic [3:0]         vector_subband;
  logic [175:0]       vector_data;
  logic [3:0]         vector_shift;
  logic               lane_wake;
  logic               lanes_idle;
  logic               copy_start;
  logic               copy_active;
  logic [LANES-1:0]   copy_done;
  logic               refresh_start;
  logic [29:0]        refresh_diag_load;
  logic               refresh_wake;
  logic               refresh_running;
  logic               refresh_done;
  logic [1:0]         bank_complete;
  logic               ue_start;
  logic [15:0]        ue_id;
  logic [8:0]         ue_first_prb;
  logic [8:0]         ue_prb_count;
  logic               column_valid;
  logic [175:0]       column_data;
  logic [8:0]         column_prb;
  logic [1:0]         column_port;
  logic               ue_end;
  logic               ue_abort;
  logic               whiten_wake;
  logic               column_ready;
  logic               end_waiting;
  logic               token_valid;
  logic [1:0]         token_kind;
  logic               token_expects_results;
  logic [63:0]        token_header;
  logic [63:0]        token_readback;
  logic               token_ready;
  logic               egress_drop;
  logic               bist_start_packet;
  logic               bist_trigger;
  logic               run_request;
  logic               drain_done;
  logic               run_done;
  logic               run_finished;
  logic [MACROS-1:0]  run_result;
  logic [15:0]        run_cycles;
  logic [15:0]        run_cycles_2p;
  logic [15:0]        run_cycles_1p;

  // test bus
  logic               write_2p;
  logic               read_2p;
  logic [6:0]         address_2p;
  logic               data_2p;
  logic               write_1p;
  logic               read_1p;
  logic [7:0]         address_1p;
  logic               data_1p;
  logic [MACROS-1:0]  macro_fail;

  tps_ingress #(
    .LANES  (LANES),
    .MACROS (MACROS)
  ) u_ingress (
    .clk                   (free_clk),
    .rst                   (reset_ingress),
    .in_valid              (in_valid),
    .in_data               (in_data),
    .in_ready              (in_ready),
    .vector_valid          (vector_valid),
    .vector_subband        (vector_subband),
    .vector_data           (vector_data),
    .vector_shift          (vector_shift),
    .lane_wake             (lane_wake),
    .lane_idle             (lanes_idle),
    .copy_start            (copy_start),
    .copy_active           (copy_active),
    .copy_done             (copy_done),
    .refresh_start         (refresh_start),
    .refresh_diag_load     (refresh_diag_load),
    .refresh_wake          (refresh_wake),
    .refresh_running       (refresh_running),
    .refresh_done          (refresh_done),
    .bank_complete         (bank_complete),
    .ue_start              (ue_start),
    .ue_id                 (ue_id),
    .ue_first_prb          (ue_first_prb),
    .ue_prb_count          (ue_prb_count),
    .column_valid          (column_valid),
    .column_data           (column_data),
    .column_prb            (column_prb),
    .column_port           (column_port),
    .ue_end                (ue_end),
    .ue_abort              (ue_abort),
    .whiten_wake           (whiten_wake),
    .column_ready          (column_ready),
    .end_waiting           (end_waiting),
    .token_valid           (token_valid),
    .token_kind            (token_kind),
    .token_expects_results (token_expects_results),
    .token_header          (token_header),
    .token_readback        (token_readback),
    .token_ready           (token_ready),
    .egress_drop           (egress_drop),
    .bist_start_packet     (bist_start_packet),
    .bist_begin            (bist_trigger),
    .bist_request          (run_request),
    .drain_done            (drain_done),
    .bist_done             (run_finished),
    .bist_result           (run_result),
    .bist_cycles           (run_cycles),
    .bist_cycles_2p        (run_cycles_2p),
    .bist_cycles_1p        (run_cycles_1p),
    .bist_active           (run_active),
    .bist_write            (write_2p),
    .bist_read             (read_2p),
    .bist_address          (address_2p),
    .bist_data             (data_2p),
    .bist_fail             (macro_fail[2:0])
  );

  // lanes and their closed banks
  logic [LANES-1:0]        lane_idle;
  logic [LANES-1:0]        lane_busy;
  logic [LANES-1:0]        closed_rd_en;
  logic [LANES-1:0][6:0]   closed_rd_addr;
  logic [LANES-1:0][63:0]  closed_rd_data;
  logic [LANES-1:0]        closed_wr_en;
  logic [LANES-1:0][6:0]   closed_wr_addr;
  logic [LANES-1:0][63:0]  closed_wr_data;
  logic                    closed_clk;
  logic                    enable_closed;
  logic                    factor_busy;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic        lane_clk;
    logic        enable_lane;
    logic        reset_lane;
    logic        copy_wr_en;
    logic [6:0]  copy_wr_addr;
    logic [63:0] copy_wr_data;
    logic        bank_wr_en;
    logic [6:0]  bank_wr_addr;
    logic [63:0] bank_wr_data;

    always_ff @(posedge free_clk) begin
      reset_lane <= datapath_hold;
      enable_lane <= lane_wake || lane_busy[l] || datapath_hold;
    end

    tps_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (enable_lane),
      .test_enable (test_mode),
      .gated_clk   (lane_clk)
    );

    tps_lane #(
      .LANES      (LANES),
      .LANE_INDEX (l)
    ) u_lane (
      .clk            (lane_clk),
      .rst            (reset_lane),
      .vector_valid   (vector_valid),
      .vector_subband (vector_subband),
      .vector_data    (vector_data),
      .vector_shift   (vector_shift),
      .copy_start     (copy_start),
      .copy_done      (copy_done[l]),
      .copy_wr_en     (copy_wr_en),
      .copy_wr_addr   (copy_wr_addr),
      .copy_wr_data   (copy_wr_data),
      .lane_idle      (lane_idle[l]),
      .lane_busy      (lane_busy[l]),
      .bist_active    (run_active),
      .bist_write     (write_2p),
      .bist_read      (read_2p),
      .bist_address   (address_2p),
      .bist_data      (data_2p),
      .bist_fail      (macro_fail[LIVE_FIRST + l])
    );

    // write port: the lane's copy, or the factorizer while it refreshes
    assign bank_wr_en = closed_wr_en[l] || copy_wr_en;
    assign bank_wr_addr = closed_wr_en[l] ? closed_wr_addr[l] : copy_wr_addr;
    assign bank_wr_data = closed_wr_en[l] ? closed_wr_data[l] : copy_wr_data;

    tps_sram_2p_128x64 u_closed (
      .clk          (closed_clk),
      .rd_en        (closed_rd_en[l]),
      .rd_addr      (closed_rd_addr[l]),
      .rd_data      (closed_rd_data[l]),
      .wr_en        (bank_wr_en),
      .wr_addr      (bank_wr_addr),
      .wr_data      (bank_wr_data),
      .bist_active  (run_active),
      .bist_write   (write_2p),
      .bist_read    (read_2p),
      .bist_address (address_2p),
      .bist_data    (data_2p),
      .bist_fail    (macro_fail[CLOSED_FIRST + l])
    );
  end

  assign lanes_idle = &lane_idle;

  always_ff @(posedge free_clk) begin
    enable_closed <= copy_start || copy_active || refresh_wake || refresh_start || factor_busy || datapath_hold;
  end

  tps_clock_gate u_clock_gate_closed (
    .clk         (clk),
    .enable      (enable_closed),
    .test_enable (test_mode),
    .gated_clk   (closed_clk)
  );

  // factorizer
  logic        factor_clk;
  logic        enable_factor;
  logic        bank_we;
  logic        bank_select;
  logic [7:0]  bank_addr;
  logic [63:0] bank_wdata;
  logic        ue_bank_valid;
  logic        ue_bank;
  logic        bank_newest;

  always_ff @(posedge free_clk) begin
    enable_factor <= refresh_wake || refresh_start || factor_busy || datapath_hold;
  end

  tps_clock_gate u_clock_gate_factor (
    .clk         (clk),
    .enable      (enable_factor),
    .test_enable (test_mode),
    .gated_clk   (factor_clk)
  );

  tps_factor #(
    .LANES (LANES)
  ) u_factor (
    .clk               (factor_clk),
    .rst               (reset_factor),
    .refresh_start     (refresh_start),
    .refresh_diag_load (refresh_diag_load),
    .busy              (factor_busy),
    .refresh_busy      (),
    .refresh_done      (refresh_done),
    .closed_rd_en      (closed_rd_en),
    .closed_rd_addr    (closed_rd_addr),
    .closed_rd_data    (closed_rd_data),
    .closed_wr_en      (closed_wr_en),
    .closed_wr_addr    (closed_wr_addr),
    .closed_wr_data    (closed_wr_data),
    .bank_we           (bank_we),
    .bank_select       (bank_select),
    .bank_addr         (bank_addr),
    .bank_wdata        (bank_wdata),
    .ue_bank_valid     (ue_bank_valid),
    .ue_bank           (ue_bank),
    .bank_complete     (bank_complete),
    .bank_newest       (bank_newest)
  );

  // factor banks
  // the factorizer never writes the bank that the open UE reads, so the
  // two users of a bank do not meet
  logic              factor_bank_clk;
  logic              enable_factor_bank;
  logic              fb_rd_en;
  logic              fb_rd_bank;
  logic [7:0]        fb_rd_addr;
  logic [63:0]       fb_rd_data;
  logic [1:0][63:0]  factor_bank_data;
  logic              fb_select_1;
  logic              fb_select_2;
  logic              whiten_idle;

  always_ff @(posedge free_clk) begin
    enable_factor_bank <= refresh_wake || refresh_start || factor_busy || whiten_wake || ue_start || column_valid ||
                          ue_end || ue_abort || !whiten_idle || datapath_hold;
  end

  tps_clock_gate u_clock_gate_factor_bank (
    .clk         (clk),
    .enable      (enable_factor_bank),
    .test_enable (test_mode),
    .gated_clk   (factor_bank_clk)
  );

  logic [1:0]      factor_writes;
  logic [1:0]      whiten_reads;
  logic [1:0]      bank_enable;
  logic [1:0][7:0] bank_address;

  for (genvar b = 0; b < 2; b++) begin : g_factor_bank
    assign factor_writes[b] = bank_we && bank_select == 1'(b);
    assign whiten_reads[b] = fb_rd_en && fb_rd_bank == 1'(b);
    assign bank_enable[b] = factor_writes[b] || whiten_reads[b];
    assign bank_address[b] = factor_writes[b] ? bank_addr : fb_rd_addr;
  end

  tps_sram_1p_256x64 u_factor_bank_0 (
    .clk          (factor_bank_clk),
    .en           (bank_enable[0]),
    .we           (factor_writes[0]),
    .addr         (bank_address[0]),
    .wr_data      (bank_wdata),
    .rd_data      (factor_bank_data[0]),
    .bist_active  (run_active),
    .bist_write   (write_1p),
    .bist_read    (read_1p),
    .bist_address (address_1p),
    .bist_data    (data_1p),
    .bist_fail    (macro_fail[FACTOR_FIRST])
  );

  tps_sram_1p_256x64 u_factor_bank_1 (
    .clk          (factor_bank_clk),
    .en           (bank_enable[1]),
    .we           (factor_writes[1]),
    .addr         (bank_address[1]),
    .wr_data      (bank_wdata),
    .rd_data      (factor_bank_data[1]),
    .bist_active  (run_active),
    .bist_write   (write_1p),
    .bist_read    (read_1p),
    .bist_address (address_1p),
    .bist_data    (data_1p),
    .bist_fail    (macro_fail[FACTOR_FIRST + 1])
  );

  // read data select, delayed by the two cycles of the read
  always_ff @(posedge factor_bank_clk) begin
    fb_select_1 <= fb_rd_bank;
    fb_select_2 <= fb_select_1;
  end

  assign fb_rd_data = factor_bank_data[fb_select_2];

  // whitening and scoring
  logic        whiten_clk;
  logic        enable_whiten;

  always_ff @(posedge free_clk) begin
    enable_whiten <= whiten_wake || ue_start || column_valid || ue_end || ue_abort || !whiten_idle || datapath_hold;
  end

  tps_clock_gate u_clock_gate_whiten (
    .clk         (clk),
    .enable      (enable_whiten),
    .test_enable (test_mode),
    .gated_clk   (whiten_clk)
  );

  logic        result_valid;
  logic        result_ready;
  logic [63:0] result_word;
  logic        result_last;
  logic        result_abort;
  logic        result_identity;
  logic        result_floored;
  logic        report_idle;
  logic         job_valid;
  logic         job_ready;
  logic         gram_room;
  logic         gram_room_both;
  logic [1:0]   job_kind;
  logic [3:0]   job_subband;
  logic [8:0]   job_count;
  logic [24:0]  job_recip;
  logic         job_floored;
  logic         job_identity;
  logic [639:0] job_gram;
  logic         score_idle;

  tps_whiten u_whiten (
    .clk           (whiten_clk),
    .rst           (reset_whiten),
    .ue_start      (ue_start),
    .ue_id         (ue_id),
    .ue_first_prb  (ue_first_prb),
    .ue_prb_count  (ue_prb_count),
    .column_valid  (column_valid),
    .column_data   (column_data),
    .column_prb    (column_prb),
    .column_port   (column_port),
    .ue_end        (ue_end),
    .ue_abort      (ue_abort),
    .column_ready  (column_ready),
    .end_waiting   (end_waiting),
    .whiten_idle   (whiten_idle),
    .bank_complete (bank_complete),
    .bank_newest   (bank_newest),
    .ue_bank_valid (ue_bank_valid),
    .ue_bank       (ue_bank),
    .fb_rd_en      (fb_rd_en),
    .fb_rd_bank    (fb_rd_bank),
    .fb_rd_addr    (fb_rd_addr),
    .fb_rd_data    (fb_rd_data),
    .job_valid     (job_valid),
    .job_ready     (job_ready),
    .gram_room     (gram_room),
    .gram_room_both(gram_room_both),
    .job_kind      (job_kind),
    .job_subband   (job_subband),
    .job_count     (job_count),
    .job_recip     (job_recip),
    .job_floored   (job_floored),
    .job_identity  (job_identity),
    .job_gram      (job_gram),
    .score_idle    (score_idle),
    .bist_active   (run_active),
    .bist_write    (write_1p),
    .bist_read     (read_1p),
    .bist_address  (address_1p),
    .bist_data     (data_1p),
    .bist_fail     (macro_fail[CHANNEL_FIRST +: 2])
  );

  tps_score u_score (
    .clk             (whiten_clk),
    .rst             (reset_score),
    .job_valid       (job_valid),
    .job_ready       (job_ready),
    .gram_room       (gram_room),
    .gram_room_both  (gram_room_both),
    .job_kind        (job_kind),
    .job_subband     (job_subband),
    .job_count       (job_count),
    .job_recip       (job_recip),
    .job_floored     (job_floored),
    .job_identity    (job_identity),
    .job_gram        (job_gram),
    .score_idle      (score_idle),
    .result_valid    (result_valid),
    .result_ready    (result_ready),
    .result_word     (result_word),
    .result_last     (result_last),
    .result_abort    (result_abort),
    .result_identity (result_identity),
    .result_floored  (result_floored)
  );

  // report formatter and egress
  tps_report u_report (
    .clk                   (free_clk),
    .rst                   (reset_report),
    .token_valid           (token_valid),
    .token_ready           (token_ready),
    .token_kind            (token_kind),
    .token_expects_results (token_expects_results),
    .token_header          (token_header),
    .token_readback        (token_readback),
    .result_valid          (result_valid),
    .result_ready          (result_ready),
    .result_word           (result_word),
    .result_last           (result_last),
    .result_abort          (result_abort),
    .result_identity       (result_identity),
    .result_floored        (result_floored),
    .out_valid             (out_valid),
    .out_ready             (out_ready),
    .out_data              (out_data),
    .report_idle           (report_idle),
    .egress_drop           (egress_drop)
  );

  // memory BIST
  logic bist_clk;
  logic enable_bist;
  logic start_level;
  logic start_level_q;
  logic start_early;
  logic run_drained;

  tps_sync u_sync_bist (
    .clk (free_clk),
    .d   (bist_start),
    .q   (start_level)
  );

  assign start_early = (start_level && !start_level_q) || bist_start_packet;

  always_ff @(posedge free_clk) begin
    start_level_q <= start_level;
    bist_trigger <= start_early && !reset_request;
    enable_bist <= reset_request || start_early || bist_trigger || run_request;
  end

  // a run starts once nothing is left in the datapath and every closed UE's
  // report has reached the egress queue; the egress itself is not awaited
  always_ff @(posedge free_clk) begin
    run_drained <= drain_done && lanes_idle && !refresh_running && !factor_busy && whiten_idle && report_idle;
  end

  tps_clock_gate u_clock_gate_bist (
    .clk         (clk),
    .enable      (enable_bist),
    .test_enable (test_mode),
    .gated_clk   (bist_clk)
  );

  tps_bist #(
    .MACROS (MACROS)
  ) u_bist (
    .clk          (bist_clk),
    .rst          (reset_bist),
    .start        (bist_trigger),
    .drained      (run_drained),
    .request      (run_request),
    .active       (run_active),
    .write_2p     (write_2p),
    .read_2p      (read_2p),
    .address_2p   (address_2p),
    .data_2p      (data_2p),
    .write_1p     (write_1p),
    .read_1p      (read_1p),
    .address_1p   (address_1p),
    .data_1p      (data_1p),
    .fail         (macro_fail),
    .done         (run_done),
    .finished     (run_finished),
    .fail_result  (run_result),
    .cycles_2p    (run_cycles_2p),
    .cycles_1p    (run_cycles_1p),
    .cycles_total (run_cycles)
  );

  // result pins
  // they follow done and fail_result one cycle later, so bist_done changes
  // only at the start and the end of a run, and bist_fail only at the end
  always_ff @(posedge free_clk) begin
    bist_done <= run_done;
    bist_fail <= run_result;
  end

endmodule
