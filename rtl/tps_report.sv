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

  // queue entries leave out word bits 48:41, which only headers and
  // readbacks use, and keep those in bits that are zero in their own format
  function automatic logic [55:0] compact(logic [63:0] word);
    logic [55:0] entry;
    entry = {word[63:49], word[40:0]};
    if (word[63:62] == 2'b00) begin
      entry[23:16] = word[48:41];
    end
    if (word[63:62] == 2'b10) begin
      entry[32] = word[48];
    end
    return entry;
  endfunction

  function automatic logic [63:0] expand(logic [55:0] entry);
    logic [63:0] word;
    word = {entry[55:41], 8'd0, entry[40:0]};
    if (entry[55:54] == 2'b00) begin
      word[48:41] = entry[23:16];
      word[23:16] = 8'd0;
    end
    if (entry[55:54] == 2'b10) begin
      word[48] = entry[32];
      word[32] = 1'b0;
    end
    return word;
  endfunction

  // only the fields that the formats can set are stored
  typedef struct packed {
    logic [1:0]  kind;
    logic        expects_results;
    logic [1:0]  flags;
    logic [17:0] middle;
    logic [31:0] low;
  } token_t;

  typedef struct packed {
    logic [12:0] high;
    logic [40:0] low;
  } body_t;

  token_t      token_store [TOKENS];
  logic [2:0]  token_write;
  logic [2:0]  token_read;
  logic [3:0]  token_count;
  token_t      token_in;
  token_t      head;
  logic        token_take;
  logic        token_pop;

  body_t       body_store [BODY_WORDS];
  body_t       body_in;
  logic [BODY_WORDS-1:0] body_write;
  logic [3:0]  body_count;
  logic        sequence_complete;
  logic        sequence_last;
  logic        sequence_identity;
  logic        sequence_floored;
  logic        result_take;
  logic        sequence_clear;

  logic        copying;
  logic [3:0]  copy_index;
  logic        copy_end;
  logic        waiting;
  logic        offer;
  logic        full_report;
  logic [5:0]  occupancy;
  logic        fits;
  logic [63:0] first_word;
  body_t       body_next;
  logic [63:0] body_word;

  logic [55:0] queue [ENTRIES];
  logic [4:0]  queue_write;
  logic [4:0]  queue_read;
  logic [4:0]  queue_count;
  logic        queue_push;
  logic        staged;
  logic [55:0] staged_word;
  logic [ENTRIES-1:0] entry_write;
  logic        queue_pop;
  logic        load;
  logic [4:0]  count_pushed;
  logic [4:0]  count_popped;

  // token queue
  assign token_ready = token_count != 4'(TOKENS);
  assign token_take = token_valid && token_ready;

  assign token_in.kind = token_kind;
  assign token_in.expects_results = token_expects_results;
  assign token_in.flags = token_kind == READBACK ? 2'b00 : token_header[61:60];
  assign token_in.middle = token_kind == READBACK ? {1'b0, token_readback[55:48], 9'd0} : token_header[56:39];
  assign token_in.low = token_kind == READBACK ? token_readback[31:0] : {16'd0, token_header[15:0]};

  always_ff @(posedge clk) begin
    if (token_take) begin
      token_store[token_write] <= token_in;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      token_write <= 3'd0;
      token_read <= 3'd0;
      token_count <= 4'd0;
    end else begin
      if (token_take) begin
        token_write <= token_write + 3'd1;
      end
      if (token_pop) begin
        token_read <= token_read + 3'd1;
      end
      token_count <= token_count + 4'(token_take) - 4'(token_pop);
    end
  end

  assign head = token_store[token_read];

  // result sequence
  // an abort beat carries no word and may come with or without
  // result_valid. the scorer stalls while a finished sequence waits for
  // its token.
  assign result_ready = !sequence_complete;
  assign result_take = result_ready && (result_valid || result_abort);

  // a result word is written one cycle after it is taken, through a
  // registered enable per word, so the scorer's handshake never reaches the
  // enables of the whole store. the copy starts two cycles after the last
  // word at the earliest.
  always_ff @(posedge clk) begin
    body_in <= {result_word[61:49], result_word[40:0]};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      body_write <= '0;
    end else begin
      for (int word = 0; word < BODY_WORDS; word++) begin
        body_write[word] <= result_take && !result_abort && body_count == 4'(word);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int word = 0; word < BODY_WORDS; word++) begin
      if (body_write[word]) begin
        body_store[word] <= body_in;
      end
    end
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
  assign sequence_clear = (offer && head.expects_results && !(full_report && fits)) || copy_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      copying <= 1'b0;
      egress_drop <= 1'b0;
    end else begin
      if (offer && full_report && fits) begin
        copying <= 1'b1;
      end else if (copy_end) begin
        copying <= 1'b0;
      end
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

  assign first_word[63] = head.kind == READBACK;
  assign first_word[62] = 1'b0;
  assign first_word[61:60] = head.flags;
  assign first_word[59] = full_report && sequence_identity;
  assign first_word[58] = full_report && sequence_floored;
  assign first_word[57] = 1'b0;
  assign first_word[56:39] = head.middle;
  assign first_word[38:32] = 7'd0;
  assign first_word[31:0] = head.low;

  assign body_next = body_store[copy_index];
  assign body_word = {2'b01, body_next.high, 8'd0, body_next.low};

  // egress queue
  // a pushed word waits one cycle in a staging register, and each entry has
  // its own enable register decoded a cycle ahead. the offer decision then
  // drives only those 31 registers, never the enables of the whole queue.
  assign queue_push = (offer && fits) || copying;

  always_ff @(posedge clk) begin
    staged_word <= compact(copying ? body_word : first_word);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      staged <= 1'b0;
      entry_write <= '0;
    end else begin
      staged <= queue_push;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        entry_write[entry] <= queue_push && queue_write == 5'(entry);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (entry_write[entry]) begin
        queue[entry] <= staged_word;
      end
    end
  end

  // out_ready is the one input used before a register. it only selects
  // between values prepared from registers.
  assign load = !out_valid || out_ready;
  assign queue_pop = load && queue_count != 5'd0;
  assign count_pushed = queue_count + 5'(staged);
  assign count_popped = count_pushed - 5'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write <= 5'd0;
      queue_read <= 5'd0;
      queue_count <= 5'd0;
      out_valid <= 1'b0;
    end else begin
      if (queue_push) begin
        queue_write <= queue_write == 5'(ENTRIES - 1) ? 5'd0 : queue_write + 5'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read == 5'(ENTRIES - 1) ? 5'd0 : queue_read + 5'd1;
      end
      queue_count <= queue_pop ? count_popped : count_pushed;
      if (load) begin
        out_valid <= queue_count != 5'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      out_data <= expand(queue[queue_read]);
    end
  end

  assign report_idle = token_count == 4'd0 && body_count == 4'd0 && !sequence_complete;

  // checks
  always @(posedge clk) begin
    if (!rst && result_take && !result_abort) begin
      sequence_length: assert (result_last == (body_count == 4'(BODY_WORDS - 1)))
        else $error("report: result word %0d, last %0d: a finished sequence has exactly ten words", body_count, result_last);
    end
    if (!rst && token_take) begin
      normal_expects: assert (token_kind != NORMAL || token_expects_results)
        else $error("report: a normal report token without a result sequence");
    end
  end

endmodule
