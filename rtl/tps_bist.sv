module tps_bist #(
  parameter int MACROS = 15
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              start,
  input  logic              drained,
  output logic              request,
  output logic              active,

  output logic              write_2p,
  output logic              read_2p,
  output logic [6:0]        address_2p,
  output logic              data_2p,
  output logic              write_1p,
  output logic              read_1p,
  output logic [7:0]        address_1p,
  output logic              data_1p,

  input  logic [MACROS-1:0] fail,
  output logic              done,
  output logic              finished,
  output logic [MACROS-1:0] fail_result,
  output logic [15:0]       cycles_2p,
  output logic [15:0]       cycles_1p,
  output logic [15:0]       cycles_total
);

  typedef enum logic [2:0] {
    IDLE,
    REQUEST,
    SETTLE,
    MARCH,
    FINISH,
    REST,
    RELEASE
  } state_t;

  // the first operation waits two cycles after active rises, because the
  // users' clock gates open one cycle after active and each wrapper
  // registers active once more before its mux switches
  localparam logic [2:0] SETTLE_LAST = 3'd1;

  // the last read reaches a wrapper's fail register four cycles after it
  // leaves the bus, through the wrapper's register, the macro, the read-data
  // register and the compare
  localparam logic [2:0] FINISH_LAST = 3'd3;

  // request stays high for four cycles after done rises, so that a start
  // held over the run is accepted no sooner than eight cycles after the end.
  // request then falls, and the controller becomes idle one edge later, on
  // the edge at which the ingress sees request low and leaves its hold, so
  // that the controller and the ingress take a start in the same cycles.
  localparam logic [2:0] REST_LAST = 3'd3;

  state_t      state;
  logic [2:0]  wait_count;
  logic        accept;
  logic        launch;
  logic        finish;
  logic        rest_end;
  logic [1:0]  running;
  logic [15:0] run_count;

  // the gate enable of this unit must also cover the cycle after start,
  // because request only rises on the edge that ends start
  assign accept = start && state == IDLE;
  assign launch = state == SETTLE && wait_count == SETTLE_LAST;
  assign finish = state == FINISH && wait_count == FINISH_LAST;
  assign rest_end = state == REST && wait_count == REST_LAST;

  // run control
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      request <= 1'b0;
      active <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= REQUEST;
            request <= 1'b1;
          end
        end
        REQUEST: begin
          if (drained) begin
            state <= SETTLE;
            active <= 1'b1;
          end
        end
        SETTLE: begin
          if (launch) begin
            state <= MARCH;
          end
        end
        MARCH: begin
          if (running == 2'b00) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          if (finish) begin
            state <= REST;
            active <= 1'b0;
          end
        end
        REST: begin
          if (rest_end) begin
            state <= RELEASE;
            request <= 1'b0;
          end
        end
        RELEASE: begin
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if ((state == SETTLE || state == FINISH || state == REST) && !finish) begin
      wait_count <= wait_count + 3'd1;
    end else begin
      wait_count <= 3'd0;
    end
  end

  // march sequencers, 2p group then 1p group
  for (genvar group = 0; group < 2; group++) begin : g_group
    localparam logic [7:0] LAST = group == 0 ? 8'd127 : 8'd255;

    logic        sequencing;
    logic [2:0]  element;
    logic        second;
    logic [7:0]  address;
    logic        descending;
    logic        paired;
    logic        word_end;
    logic        element_end;
    logic        step_read;
    logic        bus_write;
    logic        bus_read;
    logic        bus_data;
    logic [7:0]  bus_address;
    logic [15:0] count;
    logic [15:0] cycles;

    assign descending = element == 3'd3 || element == 3'd4;
    assign paired = element != 3'd0 && element != 3'd5;
    assign word_end = !paired || second;
    assign element_end = descending ? address == 8'd0 : address == LAST;
    assign step_read = paired ? !second : element == 3'd5;

    always_ff @(posedge clk) begin
      if (rst) begin
        sequencing <= 1'b0;
      end else if (launch) begin
        sequencing <= 1'b1;
      end else if (word_end && element_end && element == 3'd5) begin
        sequencing <= 1'b0;
      end
    end

    assign running[group] = sequencing;

    always_ff @(posedge clk) begin
      if (launch) begin
        element <= 3'd0;
        second <= 1'b0;
        address <= 8'd0;
      end else if (sequencing) begin
        second <= paired && !second;
        if (word_end && element_end) begin
          element <= element + 3'd1;
          address <= element == 3'd2 || element == 3'd3 ? LAST : 8'd0;
        end else if (word_end) begin
          address <= descending ? address - 8'd1 : address + 8'd1;
        end
      end
    end

    // elements 1 to 4 read the inverse of what they write, so the
    // background bit is the element's low bit, inverted on reads
    always_ff @(posedge clk) begin
      if (rst) begin
        bus_write <= 1'b0;
        bus_read <= 1'b0;
      end else begin
        bus_write <= sequencing && !step_read;
        bus_read <= sequencing && step_read;
      end
      bus_data <= element[0] ^ step_read;
      bus_address <= address;
    end

    always_ff @(posedge clk) begin
      if (rst || accept) begin
        count <= 16'd0;
      end else if (sequencing) begin
        count <= count + 16'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        cycles <= 16'd0;
      end else if (finish) begin
        cycles <= count;
      end
    end
  end

  assign write_2p = g_group[0].bus_write;
  assign read_2p = g_group[0].bus_read;
  assign address_2p = g_group[0].bus_address[6:0];
  assign data_2p = g_group[0].bus_data;
  assign write_1p = g_group[1].bus_write;
  assign read_1p = g_group[1].bus_read;
  assign address_1p = g_group[1].bus_address;
  assign data_1p = g_group[1].bus_data;
  assign cycles_2p = g_group[0].cycles;
  assign cycles_1p = g_group[1].cycles;

  // results
  // The results of a run are kept until the next run ends, so that reads
  // queued ahead of a start still find them. done falls on the edge that
  // accepts a start and rises with the results on the edge that ends the
  // run. a run lasts at least 2,569 cycles, and the rest keeps the next
  // start at least eight cycles after the end. the bist_done and bist_fail
  // pins rely on this for their five-cycle multicycle path.
  always_ff @(posedge clk) begin
    if (rst || accept) begin
      done <= 1'b0;
    end else if (finish) begin
      done <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      finished <= 1'b0;
      fail_result <= '0;
    end else if (finish) begin
      finished <= 1'b1;
      fail_result <= fail;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      run_count <= 16'd0;
    end else if (accept) begin
      run_count <= 16'd1;
    end else if (state != IDLE && state != REST && state != RELEASE) begin
      run_count <= run_count + 16'd1;
    end
  end

  // the count reaches start to done on the edge that ends the run
  always_ff @(posedge clk) begin
    if (rst) begin
      cycles_total <= 16'd0;
    end else if (finish) begin
      cycles_total <= run_count + 16'd1;
    end
  end

endmodule
