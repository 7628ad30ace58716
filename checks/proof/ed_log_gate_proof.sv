module ed_log_gate_proof (
  input  logic rst_n,
  input  logic test_mode,
  input  logic [3:0] lane_mask,
  input  logic [3:0] event_valid,
  input  logic [7:0] event_code,
  input  logic [4*`PROOF_POSITION_WIDTH-1:0] event_position,
  input  logic [27:0] event_errors,
  input  logic [47:0] timestamp,
  input  logic start,
  input  logic access_write,
  input  logic [7:2] access_offset,
  input  logic [31:0] access_wdata,
  input  logic bist_mode,
  input  logic bist_entry,
  input  logic log_read,
  input  logic [127:0] read_data
);

  logic clk = 1'b0;
  logic clk_before;
  logic past_valid = 1'b0;
  logic rising;
  logic low;
  logic enable;
  logic closed;
  logic closed_before = 1'b0;
  logic [`REGISTER_BITS-1:0] registers;
  logic [`REGISTER_BITS-1:0] registers_before;

  logic done;
  logic busy;
  logic [3:0] fifo_valid;
  logic [3:0] fifo_full;
  logic [11:0] fifo_count;
  logic [3:0] flags_match;
  logic write_valid;
  logic time_pending;
  logic simple_answer;
  logic data_answer;
  logic read_wait;
  logic clear_apply;
  logic [3:0] dropped;
  logic seen_write;
  logic seen_read;
  logic seen_clear;
  logic seen_drop;

  // Each solver step is half a clock period, so that the gate latches of the
  // unit are seen as the cell has them. The clock starts low.
  always @($global_clock) begin
    clk <= !clk;
    clk_before <= clk;
    past_valid <= 1'b1;
  end

  // The unit runs on the ungated clock. The proof script makes every flop of
  // the unit and its queues drive the port registers, and the state named
  // below a port.
  ed_event_log u_event_log (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .lane_mask(lane_mask),
    .event_valid(event_valid),
    .event_code(event_code),
    .event_position(event_position),
    .event_errors(event_errors),
    .timestamp(timestamp),
    .start(start),
    .access_write(access_write),
    .access_offset(access_offset),
    .access_wdata(access_wdata),
    .done(done),
    .rdata(),
    .bist_mode(bist_mode),
    .bist_clear(bist_entry),
    .bist_read(log_read),
    .log_idle(),
    .busy(busy),
    .captured(),
    .mem_enable(),
    .write_enable(),
    .read_enable(),
    .address(),
    .write_data(),
    .read_data(read_data),
    .registers(registers),
    .fifo_valid(fifo_valid),
    .fifo_full(fifo_full),
    .fifo_count(fifo_count),
    .write_valid(write_valid),
    .time_pending(time_pending),
    .simple_answer(simple_answer),
    .data_answer(data_answer),
    .read_wait(read_wait),
    .clear_apply(clear_apply),
    .dropped(dropped)
  );

  // enable of u_log_gate in the top
  assign enable = |lane_mask || start || bist_entry || log_read || busy || !rst_n;

  // A cycle is judged in its low half, where its inputs are settled and the
  // gate's latch takes the enable, and the edge that ends it follows.
  assign rising = past_valid & clk & !clk_before;
  assign low = past_valid & !clk & rst_n;
  assign closed = low & !enable & !test_mode;

  always @($global_clock) begin
    closed_before <= closed;
    registers_before <= registers;
  end

  // environment
  always @($global_clock) begin
    if (!past_valid) begin
      assume (!rst_n);
    end

    // Inputs come from flops on the core clock, so they change only at its
    // rising edge. The reset is released only in the low half of the clock.
    if (past_valid & !rising) begin
      assume ({test_mode, lane_mask, event_valid, event_code, event_position, event_errors, timestamp, start,
               access_write, access_offset, access_wdata, bist_mode, bist_entry, log_read, read_data}
              == $past({test_mode, lane_mask, event_valid, event_code, event_position, event_errors, timestamp,
                        start, access_write, access_offset, access_wdata, bist_mode, bist_entry, log_read,
                        read_data}));
    end
    if (past_valid & rst_n & !$past(rst_n)) begin
      assume (!clk);
    end
  end

  // gate rule
  always @($global_clock) begin
    if (rising & rst_n & closed_before) begin
      held: assert (registers == registers_before);
    end
  end

  // queue flags, and pipelines that end in an answer or a write
  for (genvar n = 0; n < 4; n++) begin : gen_queue
    assign flags_match[n] = (fifo_valid[n] == (fifo_count[3 * n +: 3] != 3'd0))
      && (fifo_full[n] == (fifo_count[3 * n +: 3] == 3'd4));
  end

  always @($global_clock) begin
    if (low) begin
      queue_flags: assert (flags_match == 4'b1111);
      time_written: assert (!time_pending || write_valid);
      answered: assert (!(simple_answer || data_answer) || done);
    end
  end

  // history since the reset, for the witnesses
  always @($global_clock) begin
    if (!rst_n) begin
      seen_write <= 1'b0;
      seen_read <= 1'b0;
      seen_clear <= 1'b0;
      seen_drop <= 1'b0;
    end else if (low) begin
      seen_write <= seen_write | write_valid;
      seen_read <= seen_read | read_wait;
      seen_clear <= seen_clear | clear_apply;
      seen_drop <= seen_drop | (dropped != 4'b0);
    end
  end

  // witnesses
  always @($global_clock) begin
    if (low) begin
      closed_after_write: cover (closed & seen_write);
      closed_after_read: cover (closed & seen_read);
      closed_after_clear: cover (closed & seen_clear);
      closed_after_drop: cover (closed & seen_drop);
    end
  end

endmodule
