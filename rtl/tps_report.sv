module tps_report (
  input  logic        clk,
  input  logic        rst,

  input  logic        token_valid,
  output logic        token_ready,
  input  logic [1:0]  token_kind,
  input  logic        token_expects_results,
  input  logic [63:0] token_header,
  input  logic [63:0] token_readback,

  input  logic        result_valid,
  output logic        result_ready,
  input  logic [63:0] result_word,
  input  logic        result_last,
  input  logic        result_abort,
  input  logic        result_identity,
  input  logic        result_floored,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,

  output logic        report_idle,
  output logic        egress_drop
);

  localparam int TOKENS = 8;
  localparam int BODY_WORDS = 10;
  localparam int QUEUE_WORDS = 32;

  // the output register holds one of the queue's words
  localparam int ENTRIES = QUEUE_WORDS - 1;

  localparam logic [1:0] NORMAL = 2'd0;
  localparam logic [1:0] READBACK = 2'd2;

  // token and queue fields
  // a header keeps its flags in bits 37:34, its PRB fields in 33:16 and the
  // UE in 15:0. a readback keeps its address in 39:32 and its value in 31:0.
  typedef struct packed {
    logic [1:0]  kind;
    logic        expects_results;
    logic [39:0] fields;
  } token_t;

  // a queue entry holds a body word without its index and constant bits, or
  // a header or readback word. the egress side tells them apart by counting
  // the ten body words behind the header of each full report.
  typedef struct packed {
    logic [7:0]  spare;
    logic        full;
    logic        readback;
    logic [39:0] fields;
  } entry_t;

  token_t      token_store [TOKENS];
  logic [2:0]  token_write;
  logic [TOKENS-1:0] head_select;
  logic [3:0]  token_count;
  token_t      token_in;
  token_t      head;
  logic        token_take;
  logic        token_pop;

  logic [49:0] body_store [BODY_WORDS];
  logic [49:0] body_in;
  logic [BODY_WORDS*2-1:0] body_shift;
  logic [3:0]  body_count;
  logic        sequence_complete;
  logic        sequence_last;
  logic        sequence_identity;
  logic        sequence_floored;
  logic        result_take;
  logic        sequence_clear;

  logic        copying;
  logic        copy_next;
  logic [3:0]  copy_index;
  logic        copy_end;
  logic        waiting;
  logic        offer;
  logic        full_report;
  logic [5:0]  occupancy;
  logic        fits;
  entry_t      first_entry;

  logic [24:0] queue_low [ENTRIES];
  logic [24:0] queue_high [ENTRIES];
  logic [4:0]  queue_write;
  logic [4:0]  queue_count;
  logic        queue_push;
  logic        staged;
  logic [49:0] staged_entry;
  logic [ENTRIES-1:0] entry_write [2];
  logic [ENTRIES-1:0] read_select [2];
  logic [24:0] read_low;
  logic [24:0] read_high;
  entry_t      read_entry;
  logic        read_body;
  logic [3:0]  read_index;
  logic        queue_pop;
  logic        load;
  logic [4:0]  count_pushed;
  logic [4:0]  count_popped;

  // token queue
  assign token_ready = token_count != 4'(TOKENS);
  assign token_take = token_valid && token_ready;

  assign token_in.kind = token_kind;
  assign token_in.expects_results = token_expects_results;
  assign token_in.fields = token_kind == READBACK ? {token_readback[55:48], token_readback[31:0]} : {2'b00, token_header[61:60], 2'b00, token_header[56:39], token_header[15:0]};

  always_ff @(posedge clk) begin
    if (token_take) begin
      token_store[token_write] <= token_in;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      token_write <= 3'd0;
      head_select <= TOKENS'(1);
      token_count <= 4'd0;
    end else begin
      if (token_take) begin
        token_write <= token_write + 3'd1;
      end
      if (token_pop) begin
        head_select <= {head_select[TOKENS-2:0], head_select[TOKENS-1]};
      end
      token_count <= token_count + 4'(token_take) - 4'(token_pop);
    end
  end

  always_comb begin
    head = '0;
    for (int token = 0; token < TOKENS; token++) begin
      head = head | ({$bits(token_t){head_select[token]}} & token_store[token]);
    end
  end

  // result sequence
  // an abort beat carries no word and may come with or without
  // result_valid. the scorer stalls while a finished sequence waits for
  // its token.
  assign result_ready = !sequence_complete;
  assign result_take = result_ready && (result_valid || result_abort);

  always_ff @(posedge clk) begin
    body_in <= {result_word[57:49], result_word[40:0]};
  end

  always_ff @(posedge clk) begin
    if (rst || sequence_clear) begin
      body_count <= 4'd0;
      sequence_complete <= 1'b0;
    end else if (result_take) begin
      if (!result_abort) begin
        body_count <= body_count + 4'd1;
      end
      if (result_last || result_abort) begin
        sequence_complete <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (result_take) begin
      sequence_last <= result_last && !result_abort;
      sequence_identity <= result_identity;
      sequence_floored <= result_floored;
    end
  end

  // body shift register
  // a result word enters at the top one cycle after it is taken and the copy
  // takes words from the bottom, so a finished sequence of ten lies in order
  // and no select is needed. the copy starts two cycles after the last word
  // at the earliest, so its shifts never meet those of a write. the shift
  // enable is kept in a copy for each half word.
  for (genvar copy = 0; copy < BODY_WORDS * 2; copy++) begin : g_body_shift
    logic shift;

    (* keep *) always_ff @(posedge clk) begin
      if (rst) begin
        shift <= 1'b0;
      end else begin
        shift <= (result_take && !result_abort) || copy_next;
      end
    end

    assign body_shift[copy] = shift;
  end

  always_ff @(posedge clk) begin
    for (int word = 0; word < BODY_WORDS - 1; word++) begin
      if (body_shift[2*word]) begin
        body_store[word][20:0] <= body_store[word+1][20:0];
      end
      if (body_shift[2*word+1]) begin
        body_store[word][49:21] <= body_store[word+1][49:21];
      end
    end
    if (body_shift[2*BODY_WORDS-2]) begin
      body_store[BODY_WORDS-1][20:0] <= body_in[20:0];
    end
    if (body_shift[2*BODY_WORDS-1]) begin
      body_store[BODY_WORDS-1][49:21] <= body_in[49:21];
    end
  end

  // offer
  // a report is offered once its sequence has ended, and is dropped whole
  // when the queue lacks room for it at the start of that cycle
  assign waiting = head.expects_results && !sequence_complete;
  assign offer = token_count != 4'd0 && !copying && !waiting;
  assign full_report = head.kind == NORMAL && sequence_last;
  assign occupancy = 6'(queue_count) + 6'(staged) + 6'(out_valid);
  assign fits = full_report ? occupancy <= 6'(QUEUE_WORDS - 1 - BODY_WORDS) : occupancy <= 6'(QUEUE_WORDS - 1);
  assign token_pop = offer;
  assign copy_end = copying && copy_index == 4'(BODY_WORDS - 1);
  assign copy_next = (offer && full_report && fits) || (copying && !copy_end);
  assign sequence_clear = (offer && head.expects_results && !(full_report && fits)) || copy_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      copying <= 1'b0;
      egress_drop <= 1'b0;
    end else begin
      copying <= copy_next;
      egress_drop <= offer && !fits;
    end
  end

  always_ff @(posedge clk) begin
    if (offer) begin
      copy_index <= 4'd0;
    end else if (copying) begin
      copy_index <= copy_index + 4'd1;
    end
  end

  assign first_entry.spare = 8'd0;
  assign first_entry.full = full_report;
  assign first_entry.readback = head.kind == READBACK;
  assign first_entry.fields = head.fields | {4'd0, full_report && sequence_identity, full_report && sequence_floored, 34'd0};

  // egress queue
  // a pushed word waits one cycle in a staging register, and each entry has
  // its own enable registers decoded a cycle ahead. the offer decision then
  // drives only those registers, never the enables of the whole queue. the
  // read pointer is one-hot, so the read is an and-or of the entries.
  assign queue_push = (offer && fits) || copying;

  always_ff @(posedge clk) begin
    staged_entry <= copying ? body_store[0] : first_entry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      staged <= 1'b0;
    end else begin
      staged <= queue_push;
    end
  end

  // the enables and the read pointer are kept in one copy for each half of
  // the entry, to hold their loads near 25
  for (genvar half = 0; half < 2; half++) begin : g_half
    logic [ENTRIES-1:0] write;
    logic [ENTRIES-1:0] select;

    (* keep *) always_ff @(posedge clk) begin
      if (rst) begin
        write <= '0;
        select <= ENTRIES'(1);
      end else begin
        for (int entry = 0; entry < ENTRIES; entry++) begin
          write[entry] <= queue_push && queue_write == 5'(entry);
        end
        if (queue_pop) begin
          select <= {select[ENTRIES-2:0], select[ENTRIES-1]};
        end
      end
    end

    assign entry_write[half] = write;
    assign read_select[half] = select;
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (entry_write[0][entry]) begin
        queue_low[entry] <= staged_entry[24:0];
      end
      if (entry_write[1][entry]) begin
        queue_high[entry] <= staged_entry[49:25];
      end
    end
  end

  always_comb begin
    read_low = '0;
    read_high = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      read_low = read_low | ({25{read_select[0][entry]}} & queue_low[entry]);
      read_high = read_high | ({25{read_select[1][entry]}} & queue_high[entry]);
    end
  end

  assign read_entry = {read_high, read_low};

  // out_ready is the one input used before a register. it only selects
  // between values prepared from registers.
  assign load = !out_valid || out_ready;
  assign queue_pop = load && queue_count != 5'd0;
  assign count_pushed = queue_count + 5'(staged);
  assign count_popped = count_pushed - 5'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write <= 5'd0;
      queue_count <= 5'd0;
      read_body <= 1'b0;
      read_index <= 4'd0;
      out_valid <= 1'b0;
    end else begin
      if (queue_push) begin
        queue_write <= queue_write == 5'(ENTRIES - 1) ? 5'd0 : queue_write + 5'd1;
      end
      if (queue_pop) begin
        if (read_body) begin
          read_body <= read_index != 4'(BODY_WORDS - 1);
          read_index <= read_index + 4'd1;
        end else begin
          read_body <= read_entry.full;
          read_index <= 4'd0;
        end
      end
      queue_count <= queue_pop ? count_popped : count_pushed;
      if (load) begin
        out_valid <= queue_count != 5'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      if (read_body) begin
        out_data <= {2'b01, read_index, read_entry[49:41], 8'd0, read_entry[40:0]};
      end else if (read_entry.readback) begin
        out_data <= {2'b10, 6'd0, read_entry.fields[39:32], 16'd0, read_entry.fields[31:0]};
      end else begin
        out_data <= {2'b00, read_entry.fields[37:34], 1'b0, read_entry.fields[33:16], 23'd0, read_entry.fields[15:0]};
      end
    end
  end

  assign report_idle = token_count == 4'd0 && body_count == 4'd0 && !sequence_complete;

  // checks
  always @(posedge clk) begin
    if (!rst && result_take && !result_abort) begin
      sequence_length: assert (result_last == (body_count == 4'(BODY_WORDS - 1)))
        else $error("report: result word %0d, last %0d: a finished sequence has exactly ten words", body_count, result_last);
      body_index: assert (result_word[61:58] == body_count)
        else $error("report: result word %0d carries index %0d, and the queue keeps no index", body_count, result_word[61:58]);
    end
    if (!rst && token_take) begin
      normal_expects: assert (token_kind != NORMAL || token_expects_results)
        else $error("report: a normal report token without a result sequence");
    end
  end

endmodule
