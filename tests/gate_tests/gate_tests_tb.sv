`timescale 1ns/1ps

module gate_tests_tb;

  import ed_model_pkg::*;
  import ed_bench_pkg::*;

  // clocks and resets
  real core_period = 8.333;
  real reg_period = 20.0;
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n;
  logic rst_reg_n;

  // front end
  logic [63:0] rx_data [4];
  logic [3:0] rx_valid;
  logic [3:0] lane_sync;
  logic [3:0] lane_slip;
  logic [3:0] trigger;

  // register port
  logic reg_req;
  logic reg_write;
  logic [31:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;

  // test pins
  logic test_mode;
  logic scan_en;
  logic [19:0] scan_in;
  logic [19:0] scan_out;
  logic mbist_en;
  logic mbist_done;
  logic mbist_fail;

  bungay_ed dut (
    .clk_core(clk_core),
    .clk_reg(clk_reg),
    .rst_core_n(rst_core_n),
    .rst_reg_n(rst_reg_n),
    .lane0_rx_data(rx_data[0]),
    .lane0_rx_valid(rx_valid[0]),
    .lane0_sync(lane_sync[0]),
    .lane0_slip(lane_slip[0]),
    .lane1_rx_data(rx_data[1]),
    .lane1_rx_valid(rx_valid[1]),
    .lane1_sync(lane_sync[1]),
    .lane1_slip(lane_slip[1]),
    .lane2_rx_data(rx_data[2]),
    .lane2_rx_valid(rx_valid[2]),
    .lane2_sync(lane_sync[2]),
    .lane2_slip(lane_slip[2]),
    .lane3_rx_data(rx_data[3]),
    .lane3_rx_valid(rx_valid[3]),
    .lane3_sync(lane_sync[3]),
    .lane3_slip(lane_slip[3]),
    .trigger(trigger),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .mbist_en(mbist_en),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail)
  );

  ed_frontend_bfm #(.LANE(0)) u_frontend0 (
    .clk(clk_core),
    .rx_data(rx_data[0]),
    .rx_valid(rx_valid[0]),
    .sync(lane_sync[0]),
    .slip(lane_slip[0])
  );

  ed_frontend_bfm #(.LANE(1)) u_frontend1 (
    .clk(clk_core),
    .rx_data(rx_data[1]),
    .rx_valid(rx_valid[1]),
    .sync(lane_sync[1]),
    .slip(lane_slip[1])
  );

  ed_frontend_bfm #(.LANE(2)) u_frontend2 (
    .clk(clk_core),
    .rx_data(rx_data[2]),
    .rx_valid(rx_valid[2]),
    .sync(lane_sync[2]),
    .slip(lane_slip[2])
  );

  ed_frontend_bfm #(.LANE(3)) u_frontend3 (
    .clk(clk_core),
    .rx_data(rx_data[3]),
    .rx_valid(rx_valid[3]),
    .sync(lane_sync[3]),
    .slip(lane_slip[3])
  );

  ed_register_bfm u_register (
    .clk_reg(clk_reg),
    .rst_reg_n(rst_reg_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata)
  );

  ed_test_pin_bfm u_test (
    .clk_core(clk_core),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .mbist_en(mbist_en),
    .scan_out(scan_out),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail)
  );

  assign rst_core_n = core_reset_n;
  assign rst_reg_n = reg_reset_n;

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  // +reg_phase_ns moves clk_reg against clk_core
  initial begin
    static real reg_phase = 3.1;
    void'($value$plusargs("reg_phase_ns=%f", reg_phase));
    #(reg_phase);
    forever #(reg_period / 2.0) clk_reg = ~clk_reg;
  end

  always @(posedge clk_core) begin
    core_cycle++;
    -> core_tick;
  end

  // scenario state
  string scenario = "start";
  int scenario_failures;
  bit aborted;
  int scenarios_run;
  string failed_scenarios [$];

  // trigger pulses: the cycle of each, sampled at the falling edge. A word on
  // rx_data in cycle c gives its event in c + 8 and its pulse in c + 9. The
  // front-end model records a word in the cycle of the edge that drives it.
  // That nonblocking assignment sits in an initial block, which the sign-off
  // simulator runs as a blocking one, so there the design takes each word an
  // edge earlier.
`ifdef VERILATOR
  localparam int TRIGGER_LATENCY = 8;
`else
  localparam int TRIGGER_LATENCY = 9;
`endif
  longint pulses [4][$];

  always @(negedge clk_core) begin
    if (monitors_armed) begin
      for (int n = 0; n < 4; n++) begin
        if (trigger[n] === 1'b1) begin
          pulses[n].push_back(core_cycle);
        end else if (trigger[n] !== 1'b0) begin
          fail($sformatf("%s: trigger[%0d] unknown", scenario, n));
        end
      end
    end
  end

  // cycles in which one term alone holds a coarse gate open, printed at the
  // end; it shows which scenarios can tell a term's mutant from the design
  string hold_names [] = '{"log mask 0", "log mask 1", "log mask 2", "log mask 3", "log start", "log bist entry",
                           "log bist read", "log queue", "log drop", "log write", "log swap pending", "log bank end",
                           "log read issue", "log read wait", "log answer", "log clear sum", "log clear apply",
                           "log bist wait", "loader start", "loader bist entry", "loader busy"};
  longint sole_hold [21];

  // Terms whose mutants are listed as equivalent: another term of the
  // enable is high in every cycle in which theirs is, so this must hold in
  // every scenario.
  int equivalent_terms [] = '{8, 10, 11};

  always @(posedge clk_core) begin
    if (dut.core_rst_n === 1'b1) begin
      logic [17:0] log_terms;
      logic [2:0] loader_terms;
      log_terms = {dut.u_event_log.bist_wait, dut.u_event_log.clear_apply, dut.u_event_log.clear_sum, dut.u_event_log.done,
                   dut.u_event_log.read_wait, dut.u_event_log.read_issue,
                   dut.u_event_log.active_end && !dut.u_event_log.host_owns,
                   dut.u_event_log.swap_pending && !dut.u_event_log.host_owns, dut.u_event_log.write_valid,
                   |dut.u_event_log.dropped, |dut.u_event_log.fifo_valid, dut.log_read, dut.bist_entry, dut.log_start,
                   dut.lane_mask};
      loader_terms = {dut.loader_busy, dut.bist_entry, dut.loader_start};
      if ($countones(log_terms) == 1) begin
        for (int i = 0; i < 18; i++) if (log_terms[i] === 1'b1) sole_hold[i]++;
      end
      if ($countones(loader_terms) == 1) begin
        for (int i = 0; i < 3; i++) if (loader_terms[i] === 1'b1) sole_hold[18 + i]++;
      end
    end
  end

  // register transfers; after a transfer that never completes the rest of
  // the scenario is skipped, since the design is then stuck
  task automatic access(input bit write, input logic [31:0] address, input logic [31:0] data, output logic [31:0] rdata);
    bit done;
    rdata = '0;
    if (aborted) return;
    u_register.access(write, address, data, rdata, done);
    if (!done) begin
      fail($sformatf("%s: transfer (write %0b) to 0x%08h did not complete; rest of the scenario skipped", scenario, write,
                     address));
      aborted = 1'b1;
    end
  endtask

  task automatic write_reg(input logic [31:0] address, input logic [31:0] data);
    logic [31:0] unused;
    access(1'b1, address, data, unused);
  endtask

  task automatic read_reg(input logic [31:0] address, output logic [31:0] data);
    access(1'b0, address, 32'h0, data);
  endtask

  task automatic expect_reg(input logic [31:0] address, input logic [31:0] value, input logic [31:0] mask,
                            input string what);
    logic [31:0] data;
    read_reg(address, data);
    if (aborted) return;
    check((data & mask) === (value & mask), $sformatf("%s: %s: read 0x%08h at 0x%08h, expected 0x%08h under mask 0x%08h",
                                                     scenario, what, data, address, value, mask));
  endtask

  task automatic write_lane(input int lane, input logic [11:0] offset, input logic [31:0] data);
    write_reg(lane_address(lane, offset), data);
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic poll_reg(input logic [31:0] address, input logic [31:0] value, input logic [31:0] mask, input int tries,
                          input string what);
    logic [31:0] data;
    for (int attempt = 0; attempt < tries && !aborted; attempt++) begin
      read_reg(address, data);
      if ((data & mask) === (value & mask)) return;
    end
    if (!aborted) fail($sformatf("%s: %s: 0x%08h reads 0x%08h, waited for 0x%08h under mask 0x%08h", scenario, what,
                                 address, data, value, mask));
  endtask

  // scenarios: each starts from both resets at their minimum length
  longint reset_release;

  task automatic begin_scenario(input string name);
    scenario = name;
    scenario_failures = failures;
    aborted = 1'b0;
    monitors_armed = 1'b0;
    mbist_request = 1'b0;
    mbist_done_may_linger = 1'b1;
    for (int n = 0; n < 4; n++) begin
      frontends[n].stop();
      frontends[n].error_every = 0;
      frontends[n].error_bits = 1;
      frontends[n].armed = 1'b0;
    end
    wait_core(16);
    core_reset_n = 1'b0;
    reg_reset_n = 1'b0;
    #(reg_period * 4.0 + 1.0);
    reg_reset_n = 1'b1;
    #(core_period * 0.37);
    @(negedge clk_core);
    core_reset_n = 1'b1;
    reset_release = core_cycle;
    wait_core(8);
    monitors_armed = 1'b1;
    mbist_done_may_linger = 1'b0;
    for (int n = 0; n < 4; n++) begin
      frontends[n].armed = 1'b1;
      pulses[n].delete();
      sent[n].delete();
    end
    poll_reg(R_REG_STATUS, 32'h1, 32'h1, 50, "core ready after reset");
  endtask

  task automatic end_scenario();
    int errors = failures - scenario_failures;
    scenarios_run++;
    if (errors == 0) begin
      $display("scenario %s: PASS", scenario);
    end else begin
      $display("scenario %s: FAIL (%0d errors)", scenario, errors);
      failed_scenarios.push_back(scenario);
    end
  endtask

  // lanes
  task automatic set_enables(input logic [3:0] lanes);
    write_reg(R_CONTROL, {28'h0, lanes});
    expect_reg(R_LANE_STATUS, {28'h0, ~lanes}, 32'hF, "disabled flags follow CONTROL");
  endtask

  task automatic load_pattern(input logic [3:0] lanes, input pattern_model pattern);
    write_reg(R_LOAD_LANES, {28'h0, lanes});
    write_reg(R_LOAD_LENGTH, pattern.length);
    for (int j = 0; j < pattern.load_words(); j++) write_reg(R_LOAD_DATA, pattern.load_word(j, 32'h0));
    expect_reg(R_LOAD_STATUS, {16'(pattern.load_words()), 16'h0}, 32'hFFFF_0003, "load finished");
  endtask

  // the lane hunts on a clean stream and locks; its loss threshold is above
  // any window's errors, so it stays locked when every word is errored
  task automatic lock_lane(input int lane, input pattern_model pattern, input int offset);
    longint waited = 0;
    write_lane(lane, L_LOSS, 32'hFFFF_0400);
    frontends[lane].start_pattern(pattern, offset);
    write_lane(lane, L_CONTROL, CONTROL_RUN | CONTROL_TRIGGER_ALL);
    if (aborted) return;
    while (lane_sync[lane] !== 1'b1 && waited < 4000) begin
      @(negedge clk_core);
      waited++;
    end
    check(lane_sync[lane] === 1'b1, $sformatf("%s: lane %0d not locked after %0d cycles", scenario, lane, waited));
  endtask

  // every word errored by one bit from the next word on: one event a cycle
  task automatic errored_stream(input int lane, input int cycles);
    @(negedge clk_core);
    frontends[lane].error_every = 1;
    frontends[lane].error_bits = 1;
    wait_core(cycles);
  endtask

  // memory bist
  longint bist_cycles;

  task automatic run_bist(input string what);
    longint rise;
    longint fall;
    longint waited;
    @(negedge clk_core);
    mbist_request = 1'b1;
    while (mbist_en !== 1'b1) @(negedge clk_core);
    rise = core_cycle;
    waited = 0;
    while (mbist_done !== 1'b1 && waited < 8000) begin
      @(negedge clk_core);
      waited++;
    end
    bist_cycles = core_cycle - rise;
    check(mbist_done === 1'b1 && mbist_fail === 1'b0, $sformatf("%s: %s: mbist_done %b mbist_fail %b after %0d cycles",
                                                                scenario, what, mbist_done, mbist_fail, bist_cycles));
    $display("%s: %s: %0d cycles from the rise of mbist_en to mbist_done", scenario, what, bist_cycles);
    expect_reg(R_MBIST_STATUS, 32'h2, 32'h03FF_0007, {what, ": MBIST_STATUS at done"});
    mbist_done_may_linger = 1'b1;
    @(negedge clk_core);
    mbist_request = 1'b0;
    while (mbist_en !== 1'b0) @(negedge clk_core);
    fall = core_cycle;
    while (mbist_done !== 1'b0 && core_cycle - fall < 16) @(negedge clk_core);
    check(mbist_done === 1'b0 && core_cycle - fall <= 4, $sformatf("%s: %s: mbist_done fell %0d cycles after mbist_en",
                                                                   scenario, what, core_cycle - fall));
    wait_core(8);
    mbist_done_may_linger = 1'b0;
    expect_reg(R_MBIST_STATUS, 32'h0, 32'h0000_0007, {what, ": MBIST_STATUS after mbist_en fell"});
  endtask

  // log
  typedef logic [63:0] entry_queue_t [$];

  task automatic read_entries(input int first, input int count, output entry_queue_t entries);
    logic [31:0] low;
    logic [31:0] high;
    entries.delete();
    write_reg(R_LOG_INDEX, first);
    for (int i = 0; i < count && !aborted; i++) begin
      read_reg(R_LOG_DATA_LO, low);
      read_reg(R_LOG_DATA_HI, high);
      entries.push_back({high, low});
    end
  endtask

  task automatic expect_log_status(input int host_count, input bit owns, input bit host_bank, input int active_count,
                                   input bit pending, input bit bist_cleared, input string what);
    logic [31:0] value;
    value = {4'b0, bist_cleared, pending, 10'(active_count), 4'b0, host_bank, owns, 10'(host_count)};
    expect_reg(R_LOG_STATUS, value, owns ? 32'h0FFF_0FFF : 32'h0FFF_07FF, {what, ": LOG_STATUS"});
  endtask

  // The specification's power section: with every lane disabled and the
  // host idle the log is stopped, so neither log bank is enabled.
  task automatic expect_log_banks_idle(input string what);
    int enabled = 0;
    repeat (32) begin
      @(negedge clk_core);
      if (dut.u_log_bank0.u_macro.A_MEN !== 1'b0 || dut.u_log_bank1.u_macro.A_MEN !== 1'b0) enabled++;
    end
    check(enabled == 0, $sformatf("%s: %s: a log bank enabled in %0d of 32 idle cycles", scenario, what, enabled));
  endtask

  // The expected event of a pulse: the lane's lock event (its position the
  // word after the last verify word, no verify errors on the clean stream)
  // or an errored word.
  longint timestamp_base;
  bit timestamp_known;

  function automatic int sent_index(int lane, longint cycle);
    for (int i = sent[lane].size() - 1; i >= 0; i--) begin
      if (sent[lane][i].cycle == cycle) return i;
      if (sent[lane][i].cycle < cycle) break;
    end
    return -1;
  endfunction

  function automatic event_t pulse_event(int lane, pattern_model pattern, int pulse);
    event_t expected;
    longint cycle = pulses[lane][pulse] - TRIGGER_LATENCY;
    int index = sent_index(lane, cycle);
    expected.lane = lane;
    expected.timestamp = timestamp_base + pulses[lane][pulse] - 1;
    if (index < 0) begin
      fail($sformatf("%s: lane %0d: pulse at cycle %0d has no word in cycle %0d", scenario, lane, pulses[lane][pulse], cycle));
      expected.code = -1;
      return expected;
    end
    if (pulse == 0) begin
      expected.code = CODE_LOCK;
      expected.position = pattern.advance(sent[lane][index].offset, 1);
      expected.errors = 0;
    end else begin
      expected.code = CODE_ERRORED_WORD;
      expected.position = sent[lane][index].offset;
      expected.errors = sent[lane][index].errors;
    end
    return expected;
  endfunction

  // A bank read from entry 0: a time entry, then the events of pulses first
  // on. The first bank read sets the timestamp of cycle 0, which must agree
  // with the reset release (timestamp 0 in the cycle after the second or
  // third edge after the pin rises).
  task automatic check_bank(input entry_queue_t entries, input int lane, input pattern_model pattern, input int first,
                            input string what);
    log_entry_t head;
    if (entries.size() == 0) begin
      fail($sformatf("%s: %s: bank has no entries", scenario, what));
      return;
    end
    head = decode_entry(entries[0]);
    check(head.is_time && entries[0][62:48] == 0, $sformatf("%s: %s: entry 0 is 0x%016h, not a time entry", scenario, what,
                                                            entries[0]));
    if (!timestamp_known) begin
      timestamp_base = head.entry.timestamp - (pulses[lane][first] - 1);
      timestamp_known = 1'b1;
      check(timestamp_base == -(reset_release + 2) || timestamp_base == -(reset_release + 3),
            $sformatf("%s: %s: timestamp %0d in cycle %0d, the reset pin rose in cycle %0d", scenario, what,
                      head.entry.timestamp, pulses[lane][first] - 1, reset_release));
    end
    for (int i = 1; i < entries.size(); i++) begin
      int pulse = first + i - 1;
      log_entry_t seen = decode_entry(entries[i]);
      event_t expected;
      if (pulse >= pulses[lane].size()) begin
        fail($sformatf("%s: %s: entry %0d (0x%016h) beyond the %0d events presented", scenario, what, i, entries[i],
                       pulses[lane].size()));
        break;
      end
      expected = pulse_event(lane, pattern, pulse);
      if (i == 1) begin
        check(head.entry.timestamp == expected.timestamp, $sformatf("%s: %s: time entry %0d, event in cycle with timestamp %0d",
                                                                    scenario, what, head.entry.timestamp, expected.timestamp));
      end
      check(entries[i] === encode_event(expected), $sformatf("%s: %s: entry %0d is 0x%016h (%s), expected 0x%016h (%s)",
                                                             scenario, what, i, entries[i], event_text(seen.entry),
                                                             encode_event(expected), event_text(expected)));
    end
  endtask

  // one lane alone enabled, locked, every word errored, then disabled: its
  // last event comes in the cycle after its enable falls and the log takes
  // it; the log is then read with every lane disabled
  task automatic last_event(input int lane);
    pattern_model pattern = new(512);
    random_source source = new(64'(lane) + 11);
    entry_queue_t entries;
    int presented;

    begin_scenario($sformatf("last_event_lane%0d", lane));
    pattern.fill_random(source);
    timestamp_known = 1'b0;
    set_enables(4'b1 << lane);
    load_pattern(4'b1 << lane, pattern);
    lock_lane(lane, pattern, 37 + 64 * lane);
    errored_stream(lane, 40);
    set_enables(4'b0000);
    @(negedge clk_core);
    frontends[lane].stop();
    wait_core(32);
    presented = pulses[lane].size();
    check(presented > 40, $sformatf("%s: %0d events presented", scenario, presented));
    expect_log_banks_idle("every lane disabled");

    // every event presented is logged, none lost
    expect_log_status(0, 1'b0, 1'b1, presented + 1, 1'b0, 1'b0, "after the disable");
    expect_reg(R_LOG_LOST + 4 * lane, 0, 32'hFFFF_FFFF, "LOG_LOST");
    write_reg(R_LOG_CONTROL, 32'h2);
    expect_log_status(presented + 1, 1'b1, 1'b0, 0, 1'b0, 1'b0, "after a swap");
    read_entries(0, presented + 1, entries);
    if (!aborted) check_bank(entries, lane, pattern, 0, "bank 0");
    expect_reg(R_LOG_INDEX, presented + 1, 32'h1FF, "LOG_INDEX after the bank");
    expect_reg(R_LOG_DATA_HI, 0, 32'hFFFF_FFFF, "read past the entries");
    expect_reg(R_LOG_INDEX, presented + 2, 32'h1FF, "LOG_INDEX after a read past the entries");
    end_scenario();
  endtask

  // Both banks fill with the host owning the first, the queue holds four
  // events and the rest are dropped, the last of them in the lane's last
  // masked cycle. Released once every lane is disabled, the log swaps and
  // writes the queued events.
  task automatic queued_after_disable();
    localparam int lane = 2;
    localparam int BANK_EVENTS = LOG_ENTRIES - 1;
    pattern_model pattern = new(512);
    random_source source = new(64'd23);
    entry_queue_t entries;
    int presented;
    int queued_first;
    int dropped;

    begin_scenario("queued_after_disable");
    pattern.fill_random(source);
    timestamp_known = 1'b0;
    set_enables(4'b1 << lane);
    load_pattern(4'b1 << lane, pattern);
    lock_lane(lane, pattern, 301);
    errored_stream(lane, 1200);
    set_enables(4'b0000);
    @(negedge clk_core);
    frontends[lane].stop();
    wait_core(32);
    presented = pulses[lane].size();
    queued_first = 2 * BANK_EVENTS;
    dropped = presented - queued_first - EVENT_FIFO_DEPTH;
    check(dropped > 0, $sformatf("%s: %0d events presented, too few to drop any", scenario, presented));

    expect_log_status(LOG_ENTRIES, 1'b1, 1'b0, LOG_ENTRIES, 1'b0, 1'b0, "both banks full");
    expect_reg(R_LOG_LOST + 4 * lane, dropped, 32'hFFFF_FFFF, "LOG_LOST with both banks full");
    read_entries(0, 4, entries);
    if (!aborted) check_bank(entries, lane, pattern, 0, "bank 0, first entries");

    // release: the full bank goes to the host and the queue is written
    write_reg(R_LOG_CONTROL, 32'h1);
    wait_core(16);
    expect_log_banks_idle("queue written after the release");
    expect_log_status(LOG_ENTRIES, 1'b1, 1'b1, 1 + EVENT_FIFO_DEPTH, 1'b0, 1'b0, "after the release");
    expect_reg(R_LOG_LOST + 4 * lane, dropped, 32'hFFFF_FFFF, "LOG_LOST after the release");
    read_entries(0, 3, entries);
    if (!aborted) check_bank(entries, lane, pattern, BANK_EVENTS, "bank 1, first entries");
    write_reg(R_LOG_INDEX, LOG_ENTRIES - 2);
    for (int i = 0; i < 2 && !aborted; i++) begin
      logic [31:0] low;
      logic [31:0] high;
      event_t expected = pulse_event(lane, pattern, 2 * BANK_EVENTS - 2 + i);
      read_reg(R_LOG_DATA_LO, low);
      read_reg(R_LOG_DATA_HI, high);
      check({high, low} === encode_event(expected), $sformatf("%s: bank 1 entry %0d is 0x%08h%08h, expected %s", scenario,
                                                              LOG_ENTRIES - 2 + i, high, low, event_text(expected)));
    end
    write_reg(R_LOG_CONTROL, 32'h3);
    expect_log_status(1 + EVENT_FIFO_DEPTH, 1'b1, 1'b0, 0, 1'b0, 1'b0, "the queued events' bank");
    read_entries(0, 1 + EVENT_FIFO_DEPTH, entries);
    if (!aborted) check_bank(entries, lane, pattern, queued_first, "queued events");
    end_scenario();
  endtask

  // a lane's events in both banks, the host owning bank 0, every lane disabled
  task automatic fill_both_banks(input int lane, input pattern_model pattern, output int presented);
    set_enables(4'b1 << lane);
    load_pattern(4'b1 << lane, pattern);
    lock_lane(lane, pattern, 100);
    errored_stream(lane, 10);
    write_reg(R_LOG_CONTROL, 32'h2);
    wait_core(30);
    set_enables(4'b0000);
    @(negedge clk_core);
    frontends[lane].stop();
    wait_core(32);
    presented = pulses[lane].size();
  endtask

  // memory bist with every lane disabled and an idle log that holds entries:
  // the clear waits for its own steps
  task automatic bist_idle_log();
    localparam int lane = 1;
    pattern_model pattern = new(512);
    random_source source = new(64'd31);
    int presented;
    logic [31:0] data;

    begin_scenario("bist_idle_log");
    pattern.fill_random(source);
    fill_both_banks(lane, pattern, presented);
    read_reg(R_LOG_STATUS, data);
    check(data[10] && data[9:0] > 1 && data[25:16] > 1, $sformatf("%s: LOG_STATUS 0x%08h before the memory test", scenario,
                                                                  data));
    run_bist("memory test");
    check(bist_cycles == 5152, $sformatf("%s: %0d cycles from the rise of mbist_en to mbist_done, expected 5152", scenario,
                                         bist_cycles));
    expect_log_status(0, 1'b0, 1'b1, 0, 1'b0, 1'b1, "after the memory test");
    expect_reg(R_LOG_DATA_LO, 0, 32'hFFFF_FFFF, "log read after the memory test");
    expect_reg(R_LOG_LOST + 4 * lane, presented, 32'hFFFF_FFFF, "discarded entries in LOG_LOST");
    write_reg(R_LOG_CONTROL, 32'h4);
    expect_reg(R_LOG_STATUS, 0, 32'h0800_0000, "bist flag cleared");
    end_scenario();
  endtask

  // mbist_en high for two cycles: the entry clears the log, then mbist_en is
  // seen low in the entry's next cycle, which ends the memory test before
  // any lane's clock is kept; the first log access then reads the cleared log
  task automatic bist_entry_abandoned();
    localparam int lane = 3;
    pattern_model pattern = new(512);
    random_source source = new(64'd41);
    int presented;

    begin_scenario("bist_entry_abandoned");
    pattern.fill_random(source);
    fill_both_banks(lane, pattern, presented);
    wait_core(8);
    @(negedge clk_core);
    mbist_request = 1'b1;
    @(negedge clk_core);
    @(negedge clk_core);
    mbist_request = 1'b0;
    wait_core(64);
    expect_reg(R_LOG_DATA_HI, 0, 32'hFFFF_FFFF, "first log read after the entry");
    expect_log_status(0, 1'b0, 1'b1, 0, 1'b0, 1'b1, "after the entry");
    expect_reg(R_LOG_LOST + 4 * lane, presented, 32'hFFFF_FFFF, "discarded entries in LOG_LOST");
    expect_reg(R_MBIST_STATUS, 32'h0, 32'h03FF_0007, "MBIST_STATUS after the entry");
    end_scenario();
  endtask

  // memory bist entered between two LOAD_DATA writes ends the load
  task automatic bist_ends_load();
    pattern_model pattern = new(1024);
    random_source source = new(64'd53);

    begin_scenario("bist_ends_load");
    pattern.fill_random(source);
    set_enables(4'b0001);
    write_reg(R_LOAD_LANES, 32'h1);
    write_reg(R_LOAD_LENGTH, pattern.length);
    for (int j = 0; j < 4; j++) write_reg(R_LOAD_DATA, pattern.load_word(j, 32'h0));
    expect_reg(R_LOAD_STATUS, 32'h0004_0001, 32'hFFFF_0003, "load active before the memory test");
    run_bist("memory test");
    expect_reg(R_LOAD_STATUS, 32'h0004_0000, 32'hFFFF_0003, "load ended by the memory test");
    write_reg(R_LOAD_DATA, pattern.load_word(4, 32'h0));
    expect_reg(R_LOAD_STATUS, 32'h0004_0000, 32'hFFFF_0003, "LOAD_DATA after the memory test ignored");
    expect_reg(R_CONTROL, 0, 32'hF, "CONTROL after the memory test");
    set_enables(4'b0001);
    expect_reg(lane_address(0, L_STATUS), STATE_IDLE, 32'h17, "lane 0 idle without a pattern");
    end_scenario();
  endtask

  // swaps requested, pending and released with every lane disabled
  task automatic swaps_after_disable();
    localparam int lane = 0;
    pattern_model pattern = new(512);
    random_source source = new(64'd61);
    entry_queue_t entries;
    int presented;

    begin_scenario("swaps_after_disable");
    pattern.fill_random(source);
    timestamp_known = 1'b0;
    set_enables(4'b0001);
    load_pattern(4'b0001, pattern);
    lock_lane(lane, pattern, 5);
    errored_stream(lane, 12);
    set_enables(4'b0000);
    @(negedge clk_core);
    frontends[lane].stop();
    wait_core(32);
    presented = pulses[lane].size();

    write_reg(R_LOG_CONTROL, 32'h2);
    expect_log_status(presented + 1, 1'b1, 1'b0, 0, 1'b0, 1'b0, "swap with every lane disabled");
    write_reg(R_LOG_CONTROL, 32'h2);
    expect_log_status(presented + 1, 1'b1, 1'b0, 0, 1'b1, 1'b0, "swap pending while the host owns bank 0");
    read_entries(0, presented + 1, entries);
    if (!aborted) check_bank(entries, lane, pattern, 0, "bank 0");
    write_reg(R_LOG_CONTROL, 32'h1);
    expect_log_status(0, 1'b1, 1'b1, 0, 1'b0, 1'b0, "pending swap after the release");
    expect_reg(R_LOG_DATA_LO, 0, 32'hFFFF_FFFF, "read of an empty host bank");
    write_reg(R_LOG_CONTROL, 32'h3);
    expect_log_status(0, 1'b1, 1'b0, 0, 1'b0, 1'b0, "release and swap in one write");
    write_reg(R_LOG_CONTROL, 32'h1);
    expect_log_banks_idle("released");
    expect_log_status(0, 1'b0, 1'b1, 0, 1'b0, 1'b0, "released");
    end_scenario();
  endtask

  // run selection: +scenario=NAME runs one, else every scenario
  string only = "";

  task automatic finish_tests();
    for (int i = 0; i < 21; i++) $display("sole hold: %s %0d cycles", hold_names[i], sole_hold[i]);
    foreach (equivalent_terms[i]) begin
      check(sole_hold[equivalent_terms[i]] == 0, $sformatf("%s held the log's gate alone in %0d cycles: its mutant, listed as equivalent, may be caught",
                                                           hold_names[equivalent_terms[i]], sole_hold[equivalent_terms[i]]));
    end
    $display("FIGURE cycles %0d", core_cycle);
    if (scenarios_run == 0) fail($sformatf("no scenario named %s", only));
    if (failures == 0) begin
      $display("GATE TESTS PASS: %0d scenarios", scenarios_run);
    end else begin
      $display("GATE TESTS FAIL: %0d errors in %0d of %0d scenarios: %p", failures, failed_scenarios.size(), scenarios_run,
               failed_scenarios);
      $error("gate tests failed");
    end
    $finish;
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("scenario=%s", only));
    for (int n = 0; n < 4; n++) void'(frontend(n));
    register_timeout = 1000;
    if (only == "" || only == "last_event_lane0") last_event(0);
    if (only == "" || only == "last_event_lane1") last_event(1);
    if (only == "" || only == "last_event_lane2") last_event(2);
    if (only == "" || only == "last_event_lane3") last_event(3);
    if (only == "" || only == "queued_after_disable") queued_after_disable();
    if (only == "" || only == "bist_idle_log") bist_idle_log();
    if (only == "" || only == "bist_entry_abandoned") bist_entry_abandoned();
    if (only == "" || only == "bist_ends_load") bist_ends_load();
    if (only == "" || only == "swaps_after_disable") swaps_after_disable();
    finish_tests();
  end

  // watchdog
  initial begin
    #(20_000_000.0);
    fail($sformatf("%s: watchdog after 20 ms", scenario));
    failed_scenarios.push_back(scenario);
    finish_tests();
  end

endmodule
