`timescale 1ns/1ps

module tps_tb_protocol (
  input  logic        clk,
  input  int unsigned cycle,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [191:0] in_data,
  input  logic        in_ready,
  input  logic        out_valid,
  input  logic [63:0] out_data,
  input  logic        out_ready,
  input  logic        bist_start,
  input  logic        bist_done,
  input  logic [14:0] bist_fail,
  input  logic [15:0] scan_out,
  output int          errors,
  output int          bist_runs,
  output int          bist_cycles_last,
  output int          bist_cycles_max,
  output logic        bist_pending
);

  localparam int LANES = 4;
  localparam int SWEEP_CYCLES = 9 * ((36 + LANES - 1) / LANES);
  localparam int RESET_MINIMUM = 8;
  localparam int RESET_AFTERMATH = 16;
  localparam int PACKET_READY_DELAY = 2;
  localparam int PIN_READY_DELAY = 8;
  localparam int BIST_HOLD_CYCLES = 5;
  localparam int MESSAGE_LIMIT = 12;

  // the port register and one tree register a unit sit ahead of the ready
  // register, so in_ready and out_valid are judged from the fourth cycle of a
  // reset, not the first
  localparam int RESET_SETTLE = 4;

  int          low_cycles = 0;
  int          reset_length = 0;
  int          since_release = 1 << 20;
  logic        armed = 1'b0;
  logic        sweep_pending = 1'b0;
  logic        reset_low = 1'b0;
  logic        reset_window = 1'b1;
  logic        ingress_waiting = 1'b0;
  logic [191:0] ingress_word = '0;
  logic        egress_waiting = 1'b0;
  logic [63:0] egress_word = '0;
  logic        previous_start = 1'b0;
  logic        previous_done = 1'b0;
  logic [14:0] previous_fail = '0;
  logic        done_known = 1'b0;
  int unsigned done_change_cycle = 0;
  int unsigned start_cycle = 0;
  int unsigned ready_low_from = 0;
  logic        done_rose = 1'b0;
  logic        start_offered = 1'b0;
  logic        held_start = 1'b0;

  initial begin
    errors = 0;
    bist_runs = 0;
    bist_cycles_last = 0;
    bist_cycles_max = 0;
    bist_pending = 1'b0;
  end

  task automatic protocol_error(input string text);
    errors = errors + 1;
    if (errors <= MESSAGE_LIMIT) begin
      $display("ERROR protocol at %0t ps, cycle %0d: %s", $realtime, cycle, text);
    end
  endtask

  always @(negedge clk) begin

    // reset state
    reset_low = (rst_n !== 1'b1);
    if (reset_low) begin
      low_cycles = low_cycles + 1;
      reset_length = low_cycles;
      since_release = 0;
      bist_pending = 1'b0;
      held_start = 1'b0;
      start_offered = 1'b0;
      if (low_cycles >= RESET_SETTLE) begin
        armed = 1'b1;
      end
    end else begin
      if (low_cycles > 0) begin
        sweep_pending = (reset_length >= RESET_MINIMUM);
      end
      low_cycles = 0;
      since_release = since_release + 1;
    end
    reset_window = reset_low || (since_release <= RESET_AFTERMATH);

    // transfers while reset is applied
    if (reset_low && in_valid === 1'b1 && in_ready === 1'b1) begin
      protocol_error("ingress word accepted while rst_n is low");
    end

    if (armed) begin

      // ports held low through reset and the sweep after it
      if (reset_low && low_cycles >= RESET_SETTLE) begin
        if (in_ready !== 1'b0) begin
          protocol_error($sformatf("in_ready is %b in cycle %0d of reset", in_ready, low_cycles));
        end
        if (out_valid !== 1'b0) begin
          protocol_error($sformatf("out_valid is %b in cycle %0d of reset", out_valid, low_cycles));
        end
      end
      if (!reset_low && reset_length >= RESET_MINIMUM && since_release <= SWEEP_CYCLES) begin
        if (in_ready !== 1'b0) begin
          protocol_error($sformatf("in_ready is %b %0d cycles after reset, before the %0d-cycle sweep can end",
                                   in_ready, since_release, SWEEP_CYCLES));
        end
      end
      if (!reset_low && sweep_pending) begin
        if (in_ready === 1'b1) begin
          sweep_pending = 1'b0;
        end else if (out_valid !== 1'b0) begin
          protocol_error($sformatf("out_valid is %b after reset, before in_ready has risen", out_valid));
        end
      end

      // ingress word held while it waits
      if (ingress_waiting && !reset_low) begin
        if (in_valid !== 1'b1 || in_data !== ingress_word) begin
          protocol_error("ingress word changed or withdrawn while in_ready was low");
        end
      end

      // egress word held while the scheduler stalls
      if (egress_waiting && !reset_window) begin
        if (out_valid !== 1'b1) begin
          protocol_error("out_valid withdrawn while out_ready was low");
        end else if (out_data !== egress_word) begin
          protocol_error($sformatf("out_data changed from %h to %h while out_ready was low", egress_word, out_data));
        end
      end

      // unknown outputs
      if (!reset_low) begin
        if ($isunknown(in_ready) || $isunknown(out_valid) || $isunknown(bist_done) || $isunknown(bist_fail)) begin
          protocol_error("control output unknown after reset");
        end
        if (out_valid === 1'b1 && $isunknown(out_data)) begin
          protocol_error($sformatf("out_data unknown while valid: %h", out_data));
        end
      end

      // scan chains are not in the rtl
      if (scan_out !== 16'h0000) begin
        protocol_error($sformatf("scan_out is %h with scan_en and test_mode low", scan_out));
      end

      // a start packet taken in the last cycle before in_ready falls for a
      // run is the word held over that run, and starts the next run
      if (start_offered && in_ready === 1'b0) begin
        held_start = 1'b1;
      end
      start_offered = 1'b0;
      if (!reset_low && bist_pending && in_valid === 1'b1 && in_ready === 1'b1 && in_data[191:190] == 2'd3
          && in_data[189:187] == 3'd3) begin
        start_offered = 1'b1;
      end

      // bist start events
      if (!reset_low && !bist_pending) begin
        if (in_valid === 1'b1 && in_ready === 1'b1 && in_data[191:190] == 2'd3 && in_data[189:187] == 3'd3) begin
          bist_pending = 1'b1;
          start_cycle = cycle;
          ready_low_from = cycle + PACKET_READY_DELAY;
        end else if (bist_start === 1'b1 && previous_start === 1'b0) begin
          bist_pending = 1'b1;
          start_cycle = cycle;
          ready_low_from = cycle + PIN_READY_DELAY;
        end
      end

      // bist_done edges
      done_rose = 1'b0;
      if (done_known && bist_done !== previous_done && !reset_window) begin
        if (cycle - done_change_cycle < BIST_HOLD_CYCLES) begin
          protocol_error($sformatf("bist_done changed %0d cycles after its last change", cycle - done_change_cycle));
        end
        if (bist_done === 1'b1) begin
          done_rose = 1'b1;
          if (!bist_pending) begin
            protocol_error("bist_done rose with no BIST run started");
          end else begin
            bist_runs = bist_runs + 1;
            bist_cycles_last = cycle - start_cycle;
            if (bist_cycles_last > bist_cycles_max) begin
              bist_cycles_max = bist_cycles_last;
            end
            bist_pending = held_start;
            if (held_start) begin
              start_cycle = cycle;
              ready_low_from = cycle;
            end
            held_start = 1'b0;
          end
        end else if (!bist_pending) begin
          protocol_error("bist_done fell with no BIST run started");
        end
      end
      if (bist_done !== previous_done) begin
        done_change_cycle = cycle;
      end

      // bist_fail moves only with the rise of bist_done
      if (done_known && bist_fail !== previous_fail && !reset_window && !done_rose) begin
        protocol_error($sformatf("bist_fail changed from %h to %h outside the rise of bist_done", previous_fail, bist_fail));
      end

      // ingress closed during a run
      if (bist_pending && cycle >= ready_low_from && in_ready !== 1'b0) begin
        protocol_error($sformatf("in_ready is %b during a BIST run started in cycle %0d", in_ready, start_cycle));
      end

      done_known = 1'b1;
    end

    ingress_waiting = (in_valid === 1'b1 && in_ready !== 1'b1);
    ingress_word = in_data;
    egress_waiting = (out_valid === 1'b1 && out_ready !== 1'b1);
    egress_word = out_data;
    previous_start = (bist_start === 1'b1);
    previous_done = bist_done;
    previous_fail = bist_fail;
  end

endmodule
