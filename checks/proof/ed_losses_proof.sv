module ed_losses_proof #(
  parameter bit START_IN_RESET = 1'b1
) (
  input  logic rst_n,
  input  logic test_mode,
  input  logic lreg_req,
  input  logic lreg_write,
  input  logic [11:0] lreg_addr,
  input  logic [31:0] lreg_wdata,
  input  logic [2:0] state,
  input  logic mbist_enable,
  input  logic [63:0] head,
  input  logic [63:0] wrap,
  input  logic [47:0] bits_captured,
  input  logic [47:0] errors_captured,
  input  logic [47:0] words_captured,
  input  logic [31:0] read_count,
  input  logic [31:0] cycle_count,
  input  logic event_valid,
  input  logic [1:0] event_code
);

  logic clk;
  logic clk_before;
  logic rst_n_before;
  logic past_valid = 1'b0;
  logic rising;
  logic settled;
  logic lreg_ack;
  logic [31:0] lreg_rdata;
  logic clear_counters;
  logic [15:0] losses;
  logic clear_delayed;
  logic cleared;
  logic counted;
  logic read_losses;

  // Each solver step is half a clock period. The loss counter's gate latch is
  // transparent in the low half, so the proof sees the gate as the cell has it.
  always @($global_clock) begin
    clk <= !clk;
    clk_before <= clk;
    rst_n_before <= rst_n;
    past_valid <= 1'b1;
  end

  // The proof script makes the counter's register a port of the module, so no
  // hierarchical reference is needed.
  ed_lane_registers u_registers (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .lreg_req(lreg_req),
    .lreg_write(lreg_write),
    .lreg_addr(lreg_addr),
    .lreg_wdata(lreg_wdata),
    .lreg_ack(lreg_ack),
    .lreg_rdata(lreg_rdata),
    .state(state),
    .mbist_enable(mbist_enable),
    .run(),
    .slip_enable(),
    .trigger_mask(),
    .clear_counters(clear_counters),
    .pattern_valid(),
    .pattern_words(),
    .length_step(),
    .length_group(),
    .length_negative(),
    .tolerance(),
    .verify_words(),
    .verify_errors(),
    .loss_window(),
    .loss_threshold(),
    .loss_written(),
    .slip_wait(),
    .pattern_write(),
    .pattern_write_odd(),
    .pattern_write_address(),
    .pattern_write_high(),
    .head_write_low(),
    .head_write_high(),
    .wrap_write_low(),
    .wrap_write_high(),
    .head(head),
    .wrap(wrap),
    .bits_captured(bits_captured),
    .errors_captured(errors_captured),
    .words_captured(words_captured),
    .read_count(read_count),
    .cycle_count(cycle_count),
    .event_valid(event_valid),
    .event_code(event_code),
    .losses(losses),
    .clear_delayed(clear_delayed)
  );

  assign counted = event_valid & (event_code == ed_pkg::EVENT_LOSS_OF_LOCK);

  // A clear acts at its own edge and at the next one, since a loss is counted
  // an edge after it leaves lock. cleared holds the previous step's value.
  always @($global_clock) begin
    cleared <= clear_counters | clear_delayed;
  end
  assign read_losses = lreg_req & ~lreg_ack & ~lreg_write & ((lreg_addr & 12'hFFC) == 12'h060);

  // an edge of clk with the reset released on both sides of it
  assign rising = past_valid & clk & !clk_before;
  assign settled = rising & rst_n & rst_n_before;

  // environment
  always @($global_clock) begin
    if (START_IN_RESET & !past_valid) begin
      assume (!rst_n);
    end

    assume (!rst_n | !test_mode);

    // Inputs come from flops on clk, so they change only at its rising edge.
    // The reset may be asserted at any time but is released only in the low
    // half of the clock, as its synchronizer releases it just after an edge.
    // A release on the edge itself would be a removal violation.
    if (past_valid & !rising) begin
      assume ({test_mode, lreg_req, lreg_write, lreg_addr, lreg_wdata, state, mbist_enable, head, wrap, bits_captured,
               errors_captured, words_captured, read_count, cycle_count, event_valid, event_code}
              == $past({test_mode, lreg_req, lreg_write, lreg_addr, lreg_wdata, state, mbist_enable, head, wrap,
                        bits_captured, errors_captured, words_captured, read_count, cycle_count, event_valid, event_code}));
    end
    if (past_valid & rst_n & !$past(rst_n)) begin
      assume (!clk);
    end
  end

  // counter
  always @($global_clock) begin
    if (!rst_n) begin
      in_reset: assert (losses == 16'd0);
    end

    if (past_valid & rst_n & $past(rst_n) & !rising) begin
      between_edges: assert (losses == $past(losses));
    end

    if (settled) begin
      delayed: assert (clear_delayed == $past(clear_counters));
    end

    if (settled & cleared) begin
      clear: assert (losses == 16'd0);
    end

    if (settled & !cleared & ($past(losses) == 16'hFFFF)) begin
      saturated: assert (losses == 16'hFFFF);
    end

    if (settled & !cleared & $past(counted) & ($past(losses) != 16'hFFFF)) begin
      count: assert (losses == $past(losses) + 16'd1);
    end

    if (settled & !cleared & !$past(counted)) begin
      hold: assert (losses == $past(losses));
    end
  end

  // read of L_LOSSES
  always @($global_clock) begin
    if (settled & $past(read_losses)) begin
      read: assert (lreg_ack & (lreg_rdata == {16'd0, $past(losses)}));
    end
  end

  // witnesses
  generate
    if (START_IN_RESET) begin : from_reset
      always @($global_clock) begin
        read_two: cover (settled & $past(read_losses) & (lreg_rdata == 32'd2));
      end
    end else begin : from_any_state
      always @($global_clock) begin
        reach_saturation: cover (settled & ($past(losses) == 16'hFFFE) & $past(counted) & !cleared
                                 & (losses == 16'hFFFF));
        saturated_event: cover (settled & ($past(losses) == 16'hFFFF) & $past(counted) & !cleared
                                & (losses == 16'hFFFF));
        clear_with_event: cover (settled & ($past(losses) != 16'd0) & $past(counted) & $past(clear_counters)
                                 & (losses == 16'd0));
        late_clear_with_event: cover (settled & ($past(losses) != 16'd0) & $past(counted) & $past(clear_delayed)
                                      & !$past(clear_counters) & (losses == 16'd0));
        read_saturated: cover (settled & $past(read_losses) & (lreg_rdata == 32'h0000FFFF));
      end
    end
  endgenerate

endmodule
