module ed_loader_gate_proof (
  input  logic rst_n,
  input  logic test_mode,
  input  logic start,
  input  logic access_write,
  input  logic [7:2] access_offset,
  input  logic [31:0] access_wdata,
  input  logic [3:0] lane_active,
  input  logic bist_entry,
  input  logic [3:0] bus_done,
  input  logic [127:0] bus_rdata
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] FORWARD = 3'd4;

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
  logic [2:0] state;
  logic [3:0] pending;
  logic issue;
  logic [3:0] skipped;
  logic read_answer;
  logic active;
  logic [`PROOF_LOAD_WORD_WIDTH-1:0] received;
  logic seen_forward;

  // Each solver step is half a clock period, so that the gate latches of the
  // unit are seen as the cell has them. The clock starts low.
  always @($global_clock) begin
    clk <= !clk;
    clk_before <= clk;
    past_valid <= 1'b1;
  end

  // The unit runs on the ungated clock. The proof script makes every flop of
  // the unit drive the port registers, and the state named below a port.
  ed_loader u_loader (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .start(start),
    .access_write(access_write),
    .access_offset(access_offset),
    .access_wdata(access_wdata),
    .done(done),
    .rdata(),
    .busy(busy),
    .lane_active(lane_active),
    .bist_entry(bist_entry),
    .skipped(skipped),
    .bus_start(),
    .bus_write(),
    .bus_addr(),
    .bus_wdata(),
    .bus_done(bus_done),
    .bus_rdata(bus_rdata),
    .registers(registers),
    .state(state),
    .pending(pending),
    .issue(issue),
    .read_answer(read_answer),
    .active(active),
    .received(received)
  );

  // enable of u_loader_gate in the top
  assign enable = start || bist_entry || busy || !rst_n;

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
      assume ({test_mode, start, access_write, access_offset, access_wdata, lane_active, bist_entry, bus_done,
               bus_rdata}
              == $past({test_mode, start, access_write, access_offset, access_wdata, lane_active, bist_entry,
                        bus_done, bus_rdata}));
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

  // idle state
  always @($global_clock) begin
    if (low) begin
      idle_pending: assert (state != IDLE || pending == 4'b0);
      idle_issue: assert (state != IDLE || !issue);
      idle_skipped: assert (state != IDLE || done || skipped == 4'b0);
      read_answered: assert (!read_answer || done);
    end
  end

  // history since the reset, for the witnesses
  always @($global_clock) begin
    if (!rst_n) begin
      seen_forward <= 1'b0;
    end else if (low) begin
      seen_forward <= seen_forward | (state == FORWARD);
    end
  end

  // witnesses
  always @($global_clock) begin
    if (low) begin
      closed_loading: cover (closed & active);
      closed_after_word: cover (closed & seen_forward);
    end
  end

endmodule
