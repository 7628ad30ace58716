module ed_snapshot_proof #(
  parameter int LANE = -1
) (
  input  logic rst_n,
  input  logic test_mode,
  input  logic command,
  input  logic read,
  input  logic access_write,
  input  logic [7:2] access_offset,
  input  logic [3:0] lane_active,
  input  logic [47:0] timestamp,
  input  logic [3:0] bus_done,
  input  logic [127:0] bus_rdata
);

  // byte addresses of the interface document
  localparam logic [11:0] SNAP_TIME_LO = 12'h100;
  localparam logic [11:0] SNAP_TIME_HI = 12'h104;
  localparam logic [11:0] SNAP_LANE = 12'h110;
  localparam logic [11:0] L_BITS_LO = 12'h040;

  // what the chosen snapshot word must hold
  localparam logic [1:0] BANK_RESET = 2'd0;
  localparam logic [1:0] BANK_LEFT_OUT = 2'd1;
  localparam logic [1:0] BANK_COPIED = 2'd2;

  logic clk = 1'b0;
  logic clk_before;
  logic rst_n_before;
  logic past_valid = 1'b0;
  logic rising;
  logic settled;
  logic low;

  logic done;
  logic [31:0] rdata;
  logic [3:0] lane_snapshot;
  logic [3:0] bus_start;
  logic [11:0] bus_addr;

  // Each solver step is half a clock period, so that the gate latches of the
  // bank are seen as the cell has them. The clock starts low, which gives its
  // register the fixed pattern that the prove tasks fold into one step.
  always @($global_clock) begin
    clk <= !clk;
    clk_before <= clk;
    rst_n_before <= rst_n;
    past_valid <= 1'b1;
  end

  ed_snapshot u_snapshot (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .command(command),
    .read(read),
    .access_write(access_write),
    .access_offset(access_offset),
    .done(done),
    .rdata(rdata),
    .lane_active(lane_active),
    .timestamp(timestamp),
    .lane_snapshot(lane_snapshot),
    .bus_start(bus_start),
    .bus_addr(bus_addr),
    .bus_done(bus_done),
    .bus_rdata(bus_rdata)
  );

  // A cycle is judged in its low half, where its inputs and the unit's
  // outputs are settled, and the model takes it at the edge that ends it.
  assign rising = past_valid & clk & !clk_before;
  assign settled = rising & rst_n & rst_n_before;
  assign low = past_valid & !clk & rst_n;

  // one lane and one of its six words, any of them, or a word of lane LANE
  (* anyconst *) logic [1:0] target_lane;
  (* anyconst *) logic [2:0] target_word;

  if (LANE >= 0) begin : one_lane
    always @($global_clock) begin
      assume (target_lane == 2'(LANE));
    end
  end

  // host access
  logic busy;
  logic busy_command;
  logic [7:2] held_offset;
  logic held_write;
  logic [1:0] stalls;

  // copy of one command, and the words of the chosen lane
  logic [3:0] copy_lanes;
  logic pulsed;
  logic [3:0] in_flight;
  logic [2:0] flight_word;
  logic [7:0] lane_started;
  logic [7:0] lane_answered;

  // contents expected in the bank
  logic [1:0] bank_state;
  logic [31:0] bank_value;
  logic clear_word;
  logic time_known;
  logic [47:0] time_value;

  logic start;
  logic in_command;
  logic [3:0] command_lanes;
  logic [9:0] counter_index;
  logic counter_address;
  logic [2:0] start_word;
  logic lane_start;
  logic lane_answer;
  logic target_answer;
  logic stall;
  logic [11:0] read_address;
  logic [11:0] lane_offset;
  logic [11:0] target_address;
  logic lane_word_address;
  logic time_address;
  logic read_answer;
  logic [31:0] target_data;
  logic [31:0] target_expected;

  assign start = command | read;
  assign in_command = busy_command | command;
  assign command_lanes = busy_command ? copy_lanes : lane_active;

  assign counter_index = bus_addr[11:2] - L_BITS_LO[11:2];
  assign counter_address = counter_index < 10'd6;
  assign start_word = counter_index[2:0];
  assign lane_start = bus_start[target_lane];
  assign lane_answer = busy_command & bus_done[target_lane] & in_flight[target_lane];
  assign target_answer = lane_answer & (flight_word == target_word);

  // no transfer in flight, none started and no answer
  assign stall = (busy | start) & !done & (bus_start == 4'b0) & (in_flight == 4'b0);

  assign read_address = {4'h1, access_offset, 2'b00};
  assign lane_offset = read_address - SNAP_LANE;
  assign target_address = SNAP_LANE + {5'b0, target_lane, 5'b0} + {7'b0, target_word, 2'b00};
  assign lane_word_address = read_address >= SNAP_LANE && lane_offset < 12'h080 && lane_offset[4:0] < 5'h18;
  assign time_address = read_address == SNAP_TIME_LO || read_address == SNAP_TIME_HI;
  assign read_answer = done & busy & !busy_command & !held_write;

  // a high word carries counter bits 47:32 in bits 15:0
  assign target_data = bus_rdata[32 * target_lane +: 32];
  assign target_expected = target_word[0] ? {16'b0, target_data[15:0]} : target_data;

  // the cycle that ends at this edge
  logic last_start;
  logic last_command;
  logic last_write;
  logic [7:2] last_offset;
  logic [3:0] last_active;
  logic [47:0] last_time;
  logic last_done;
  logic [3:0] last_pulse;
  logic [3:0] last_bus_start;
  logic [3:0] last_bus_done;
  logic [2:0] last_start_word;
  logic last_lane_start;
  logic last_lane_answer;
  logic last_target_answer;
  logic [31:0] last_target_expected;
  logic last_stall;

  always @($global_clock) begin
    last_start <= start;
    last_command <= command;
    last_write <= access_write;
    last_offset <= access_offset;
    last_active <= lane_active;
    last_time <= timestamp;
    last_done <= done;
    last_pulse <= lane_snapshot;
    last_bus_start <= bus_start;
    last_bus_done <= bus_done;
    last_start_word <= start_word;
    last_lane_start <= lane_start;
    last_lane_answer <= lane_answer;
    last_target_answer <= target_answer;
    last_target_expected <= target_expected;
    last_stall <= stall;
  end

  // environment
  always @($global_clock) begin
    if (!past_valid) begin
      assume (!rst_n);
    end

    assume (target_word < 3'd6);
    assume (!rst_n | !test_mode);

    // Inputs come from flops on clk, so they change only at its rising edge.
    // The reset is released only in the low half of the clock.
    if (past_valid & !rising) begin
      assume ({test_mode, command, read, access_write, access_offset, lane_active, timestamp, bus_done, bus_rdata}
              == $past({test_mode, command, read, access_write, access_offset, lane_active, timestamp, bus_done,
                        bus_rdata}));
    end
    if (past_valid & rst_n & !$past(rst_n)) begin
      assume (!clk);
    end

    // One host access at a time, with its offset and direction held until it
    // is answered. A command is a write. During a command a lane answers
    // only a transfer started in an earlier cycle. At other times its bus
    // serves other requesters, so its answers are free.
    if (low) begin
      assume (!(command & read));
      assume (!start | !busy);
      assume (!command | access_write);
      assume (!busy | ((access_offset == held_offset) & (access_write == held_write)));
      assume (!busy_command | ((bus_done & ~in_flight) == 4'b0));
    end
  end

  // model of the host access, the copy and the bank
  always @($global_clock) begin
    if (!rst_n) begin
      busy <= 1'b0;
      busy_command <= 1'b0;
      held_offset <= '0;
      held_write <= 1'b0;
      stalls <= 2'd0;
      copy_lanes <= 4'b0;
      pulsed <= 1'b0;
      in_flight <= 4'b0;
      flight_word <= 3'd0;
      lane_started <= 8'b0;
      lane_answered <= 8'b0;
      bank_state <= BANK_RESET;
      bank_value <= 32'd0;
      clear_word <= 1'b0;
      time_known <= 1'b1;
      time_value <= 48'd0;
    end else if (settled) begin
      stalls <= last_stall ? stalls + 2'd1 : 2'd0;

      // The model clears the word of a lane left out of the copy one edge
      // after the command, as the unit does, so that the two stay equal and
      // the solver needs no case for the gap. Reads come only after the
      // answer, so the choice of edge does not weaken the check.
      clear_word <= last_command & !last_active[target_lane];
      if (clear_word) begin
        bank_value <= 32'd0;
      end

      if (last_start) begin
        busy <= 1'b1;
        busy_command <= last_command;
        held_offset <= last_offset;
        held_write <= last_write;
      end
      if (last_done) begin
        busy <= 1'b0;
        busy_command <= 1'b0;
      end

      if (last_command) begin
        copy_lanes <= last_active;
        pulsed <= 1'b0;
        lane_started <= 8'b0;
        lane_answered <= 8'b0;
        bank_state <= last_active[target_lane] ? BANK_COPIED : BANK_LEFT_OUT;
        if (last_active == 4'b0) begin
          time_known <= 1'b0;
        end
      end

      if (last_pulse != 4'b0) begin
        pulsed <= 1'b1;
        time_known <= 1'b1;
        time_value <= last_time;
      end

      in_flight <= (in_flight & ~({4{busy_command}} & last_bus_done)) | last_bus_start;

      if (last_lane_answer) begin
        lane_answered[flight_word] <= 1'b1;
      end
      if (last_target_answer) begin
        bank_value <= last_target_expected;
      end
      if (last_lane_start) begin
        flight_word <= last_start_word;
        lane_started[last_start_word] <= 1'b1;
      end
    end
  end

  // copy
  always @($global_clock) begin
    if (low) begin
      answered_access: assert (!done | busy);

      lane_pulse: assert ((lane_snapshot == 4'b0)
                          | ((command | (busy_command & !pulsed)) & (lane_snapshot == command_lanes)));

      copy_lane: assert ((bus_start & ~({4{in_command}} & command_lanes)) == 4'b0);
      after_pulse: assert ((bus_start & ~({4{pulsed}} | lane_snapshot)) == 4'b0);
      one_transfer: assert ((bus_start & in_flight & ~bus_done) == 4'b0);
      counter_word: assert (((bus_start == 4'b0) | counter_address)
                            & !(busy_command & lane_start & lane_started[start_word]));

      if (done & busy_command) begin
        command_answer: assert (((copy_lanes == 4'b0) | pulsed)
                                & (!copy_lanes[target_lane] | (lane_answered[5:0] == 6'b111111)));
      end

      progress: assert (!stall | (stalls != 2'd2));
    end
  end

  // host reads
  always @($global_clock) begin
    if (low & read_answer) begin
      if (read_address == target_address && bank_state == BANK_RESET) begin
        reset_value: assert (rdata == 32'd0);
      end
      if (read_address == target_address && bank_state == BANK_LEFT_OUT) begin
        left_out: assert (rdata == 32'd0);
      end
      if (read_address == target_address && bank_state == BANK_COPIED) begin
        copied_word: assert (rdata == bank_value);
      end
      if (read_address == SNAP_TIME_LO && time_known) begin
        time_low: assert (rdata == time_value[31:0]);
      end
      if (read_address == SNAP_TIME_HI && time_known) begin
        time_high: assert (rdata == {16'b0, time_value[47:32]});
      end
      if (!time_address && !lane_word_address) begin
        unmapped: assert (rdata == 32'd0);
      end
    end
  end

  // witnesses
  always @($global_clock) begin
    if (low) begin
      full_copy: cover (done & busy_command & (copy_lanes == 4'b1111));
      partial_copy: cover (done & busy_command & (copy_lanes != 4'b0) & (copy_lanes != 4'b1111));
      empty_command: cover (done & busy_command & (copy_lanes == 4'b0));
      staggered_answers: cover (busy_command & (bus_done != 4'b0) & ((in_flight & ~bus_done) != 4'b0));
      read_copied: cover (read_answer & (read_address == target_address) & (bank_state == BANK_COPIED)
                          & target_word[0] & (rdata[15:0] != 16'd0));
      read_left_out: cover (read_answer & (read_address == target_address) & (bank_state == BANK_LEFT_OUT));
      read_time: cover (read_answer & (read_address == SNAP_TIME_HI) & time_known & (rdata != 32'd0));
    end
  end

endmodule
