--- a/tb/ed_tests_pkg.sv
+++ b/tb/ed_tests_pkg.sv
@@ -1838,6 +1838,539 @@
     losses_reset();
   endtask
 
+  // history flags of L_STATUS
+  localparam logic [31:0] ERROR_HISTORY = 32'h200;
+  localparam logic [31:0] LOSS_HISTORY = 32'h400;
+  localparam logic [31:0] HISTORY = 32'h600;
+
+  // one-word loss windows: a word of 12 bit errors loses lock, a word of 3 does not
+  localparam logic [31:0] LOSS_ON_ONE_WORD = 32'h1 | (32'd10 << 16);
+  localparam logic [31:0] LOSS_TRIGGER = 32'h40;
+
+  task expect_history(input int lane, input logic [31:0] flags, input string what);
+    logic [31:0] data;
+    read_lane(lane, L_STATUS, data);
+    check((data & HISTORY) == flags, $sformatf("%s: lane %0d L_STATUS 0x%08h, history bits 10:9 %b, expected %b", what, lane,
+                                               data, data[10:9], flags[10:9]));
+  endtask
+
+  // both flags set and the lane out of lock after a loss
+  task expect_lost(input int lane, input string what);
+    logic [31:0] data;
+    read_lane(lane, L_STATUS, data);
+    check(data[10:9] == 2'b11 && data[2:0] != STATE_LOCK, $sformatf("%s: lane %0d L_STATUS 0x%08h after a loss of lock", what, lane,
+                                                                    data));
+  endtask
+
+  // one word with bit errors on each lane's paused stream, two clean words after it
+  task send_errored_word(input logic [3:0] lanes, input int bits);
+    longint last [4];
+    for (int n = 0; n < 4; n++) begin
+      if (!lanes[n]) continue;
+      last[n] = frontends[n].words_sent + 3;
+      inject_at(n, frontends[n].words_sent, bits);
+      frontends[n].start_pattern(frontends[n].pattern, frontends[n].offset);
+    end
+    for (int n = 0; n < 4; n++) if (lanes[n]) while (frontends[n].words_sent < last[n]) wait_core(1);
+    stop_streams(lanes);
+  endtask
+
+  // timed transfers
+  // A word of 12 bit errors reaches the lane lag cycles after a clk_reg edge and loses lock,
+  // while a transfer is raised a fixed number of clk_reg edges after that edge. The event's
+  // cycle, from its trigger pulse, is taken relative to the clk_core count at that edge and
+  // at each clk_reg edge after it, up to a few past the request. The request crosses into
+  // clk_core through a synchronizer, so one of those edges fixes the cycle in which the lane
+  // takes the transfer whatever the phase of the two clocks, and against that edge every
+  // kind of transfer sees the event early up to one offset and late from the next. Each kind
+  // is tried around that change in every phase that the clocks take, and an edge counts only
+  // where the change lies at one offset in every phase. With a lead of 12 the request is
+  // raised at edge 13, and edge 15, two after it, lies 300 ns after the first, a whole number
+  // of clk_core cycles at both grades; where the crossing takes the request from that edge,
+  // the offset against it moves with the lag alone.
+  localparam int TIMED_READ = 0;
+  localparam int TIMED_CLEAR = 1;
+  localparam int TIMED_COUNT_CLEAR = 2;
+  localparam int TIMED_KINDS = 3;
+  localparam int TIMED_LEAD = 12;
+  localparam int TIMED_EDGES = TIMED_LEAD + 6;
+  localparam int TIMED_LAGS = 40;
+  localparam int TIMED_PHASES = 16;
+  localparam int NO_OFFSET = 1000;
+
+  real phase_origin = -1.0;
+  int phase_period = 0;
+  real core_edge_time = 0.0;
+  int early_last [TIMED_KINDS][TIMED_EDGES][TIMED_PHASES];
+  int late_first [TIMED_KINDS][TIMED_EDGES][TIMED_PHASES];
+  int flip [TIMED_KINDS];
+  bit first_fixed [TIMED_EDGES];
+
+  // clk_reg cycles after which both clocks are in phase again within 1% of a clk_core cycle
+  function int phase_cycles();
+    for (int cycles = 1; cycles <= 64; cycles++) begin
+      real ratio = real'(cycles) * reg_period / core_period;
+      real error = ratio - real'(longint'(ratio));
+      if (error < 0.01 && error > -0.01) return cycles;
+    end
+    return 0;
+  endfunction
+
+  // a clk_reg edge in the given one of the phases that the clocks take
+  task phase_align(input int phase);
+    if (phase_origin < 0.0) begin
+      phase_period = phase_cycles();
+      if (phase_period == 0 || phase_period > TIMED_PHASES) begin
+        fail($sformatf("history timing: no count of clk_reg cycles up to %0d brings %.3f ns back in phase with %.3f ns", TIMED_PHASES,
+                       core_period, reg_period));
+        phase_period = 1;
+      end
+      wait_reg(1);
+      phase_origin = $realtime;
+      fork
+        forever begin
+          @(core_tick);
+          core_edge_time = $realtime;
+        end
+      join_none
+    end
+    wait_reg(8);
+    while (longint'(($realtime - phase_origin) / reg_period) % phase_period != phase % phase_period) wait_reg(1);
+  endtask
+
+  // The lane is locked on a paused stream with both flags clear. late is 1 where the
+  // transfer found the lane still locked: a read returning state lock, a clear that left
+  // both flags set, or a counter clear after which L_LOSSES counts the loss.
+  task timed_loss(input int lane, input int kind, input int lag, input int phase, output bit late);
+    frontend_control frontend = frontends[lane];
+    int triggers = trigger_cycles[lane].size();
+    longint edges [TIMED_EDGES];
+    bit usable [TIMED_EDGES];
+    longint event_cycle;
+    logic [31:0] data;
+    logic [31:0] status;
+    longint raised = 0;
+    bit done = 1'b0;
+    phase_align(phase);
+    frontend.inject(chance.error_mask(12));
+    fork
+      begin
+        wait_core(lag);
+        #(core_period * 0.25);
+        frontend.start_pattern(frontend.pattern, frontend.offset);
+        @(core_tick);
+        #(core_period * 0.25);
+        frontend.stop();
+      end
+      begin
+        wait_reg(TIMED_LEAD);
+        case (kind)
+          TIMED_READ: access_raw(1'b0, lane_address(lane, L_STATUS), 0, data, done);
+          TIMED_CLEAR: access_raw(1'b1, lane_address(lane, L_STATUS), HISTORY, data, done);
+          default: access_raw(1'b1, lane_address(lane, L_CONTROL), CONTROL_RUN | CONTROL_CLEAR | LOSS_TRIGGER, data, done);
+        endcase
+        raised = last_raised;
+      end
+
+      // A clk_reg edge within 20 ps of a clk_core edge may fall on either side of it, and
+      // at 8.333 ns the clocks' phase moves by 8 ps every five clk_reg cycles.
+      begin
+        for (int edge_index = 0; edge_index < TIMED_EDGES; edge_index++) begin
+          real tick;
+          if (edge_index > 0) @(reg_tick);
+          edges[edge_index] = core_cycle;
+          tick = $realtime;
+          #(0.01);
+          usable[edge_index] = tick - core_edge_time > 0.02 && core_edge_time + core_period - tick > 0.02;
+        end
+      end
+    join
+    check(done, $sformatf("history timing: lane %0d: timed transfer %0d did not complete", lane, kind));
+    check(raised == edges[TIMED_LEAD + 1] || !usable[TIMED_LEAD + 1], $sformatf("history timing: lane %0d: request raised in cycle %0d, expected at clk_reg edge %0d in cycle %0d",
+                                                                              lane, raised, TIMED_LEAD + 1, edges[TIMED_LEAD + 1]));
+    wait_core(24);
+    read_lane(lane, L_STATUS, status);
+    check(status[2:0] != STATE_LOCK, $sformatf("history timing: lane %0d: still locked after a word of 12 bit errors", lane));
+    case (kind)
+      TIMED_READ: begin
+        late = data[2:0] == STATE_LOCK;
+        check(data[10:9] == (late ? 2'b00 : 2'b11), $sformatf("history timing: lane %0d: a read at lag %0d returned state %0d with history bits %b; one taken in lock shows neither flag and one taken after the loss both",
+                                                             lane, lag, data[2:0], data[10:9]));
+      end
+      TIMED_CLEAR: begin
+        late = status[10:9] != 2'b00;
+        check(status[10:9] == 2'b00 || status[10:9] == 2'b11, $sformatf("history timing: lane %0d: a clear at lag %0d left history bits %b",
+                                                                        lane, lag, status[10:9]));
+      end
+      default: begin
+        read_lane(lane, L_LOSSES, data);
+        late = data != 0;
+        check(data <= 1, $sformatf("history timing: lane %0d: L_LOSSES %0d after a clear and one loss", lane, data));
+      end
+    endcase
+
+    // a set stands after a read or a counter clear that met it
+    if (kind != TIMED_CLEAR)
+      check(status[10:9] == 2'b11, $sformatf("history timing: lane %0d: L_STATUS 0x%08h after a loss and transfer %0d at lag %0d", lane,
+                                             status, kind, lag));
+
+    // the lane presents its event a cycle before the top's trigger pulse
+    if (trigger_cycles[lane].size() == triggers + 1) begin
+      event_cycle = trigger_cycles[lane][triggers] - 1;
+      for (int edge_index = 0; edge_index < TIMED_EDGES; edge_index++) begin
+        int offset = int'(event_cycle - edges[edge_index]);
+        int class_index = phase % phase_period;
+        if (!usable[edge_index]) continue;
+        if (late && offset < late_first[kind][edge_index][class_index]) late_first[kind][edge_index][class_index] = offset;
+        if (!late && offset > early_last[kind][edge_index][class_index]) early_last[kind][edge_index][class_index] = offset;
+      end
+    end else begin
+      fail($sformatf("history timing: lane %0d: %0d loss triggers for one loss", lane, trigger_cycles[lane].size() - triggers));
+    end
+
+    // relock and clear
+    frontend.start_pattern(frontend.pattern, frontend.offset);
+    wait_sync(4'(1 << lane), full_sweep_cycles(frontend.pattern.length, MATCH_UNITS) * 2 + 400, "history timing: relock");
+    wait_core(8);
+    frontend.stop();
+    wait_core(16);
+    write_lane(lane, L_STATUS, HISTORY);
+    expect_reg(lane_address(lane, L_STATUS), STATE_LOCK, 32'h607, "history timing: flags cleared in lock");
+  endtask
+
+  // the first late offset of a kind against an edge, over every phase
+  function int late_offset(int kind, int edge_index);
+    int offset = NO_OFFSET;
+    for (int class_index = 0; class_index < phase_period; class_index++)
+      if (late_first[kind][edge_index][class_index] < offset) offset = late_first[kind][edge_index][class_index];
+    return offset;
+  endfunction
+
+  function int early_offset(int kind, int edge_index);
+    int offset = -NO_OFFSET;
+    for (int class_index = 0; class_index < phase_period; class_index++)
+      if (early_last[kind][edge_index][class_index] > offset) offset = early_last[kind][edge_index][class_index];
+    return offset;
+  endfunction
+
+  // a clk_reg edge against which every kind changes from early to late between two adjacent
+  // offsets, in every phase alone where every_phase is set
+  function bit fixed(int edge_index, bit every_phase);
+    for (int kind = 0; kind < TIMED_KINDS; kind++) begin
+      int late = late_offset(kind, edge_index);
+      if (early_offset(kind, edge_index) != late - 1) return 1'b0;
+      if (every_phase)
+        for (int class_index = 0; class_index < phase_period; class_index++)
+          if (late_first[kind][edge_index][class_index] != late || early_last[kind][edge_index][class_index] != late - 1) return 1'b0;
+    end
+    return 1'b1;
+  endfunction
+
+  // A read taken in the event's cycle returns state hunt, from before its edge, with both
+  // flags, from after it. A W1C clear at the edge that ends the event's cycle leaves both
+  // flags set, and L_CONTROL[2] counts only a loss that leaves lock after its edge, so a
+  // loss whose event falls in the clear's cycle or the one after is not counted. With a
+  // set winning, the counter clear therefore turns late two offsets after the W1C clear.
+  // The first lane finds the edges that fix the transfers' cycle in every phase; the edges
+  // belong to the register port, so the other lanes are judged against them.
+  task history_timing(input int lane, input int first_lag, input bit first);
+    int late_run [TIMED_KINDS];
+    int trial = 0;
+    int fixed_edges = 0;
+    int last_fixed = -1;
+    bit late;
+    if (first) first_fixed = '{default: 1'b0};
+    for (int kind = 0; kind < TIMED_KINDS; kind++) begin
+      late_run[kind] = 0;
+      flip[kind] = -1;
+      for (int edge_index = 0; edge_index < TIMED_EDGES; edge_index++) begin
+        for (int class_index = 0; class_index < TIMED_PHASES; class_index++) begin
+          early_last[kind][edge_index][class_index] = -NO_OFFSET;
+          late_first[kind][edge_index][class_index] = NO_OFFSET;
+        end
+      end
+    end
+
+    // each kind from early until it has been late at three lags in a row
+    for (int lag = first_lag; lag < first_lag + TIMED_LAGS && (late_run[0] < 3 || late_run[1] < 3 || late_run[2] < 3); lag++) begin
+      for (int kind = 0; kind < TIMED_KINDS; kind++) begin
+        if (late_run[kind] >= 3) continue;
+        timed_loss(lane, kind, lag, trial, late);
+        trial++;
+        if (lag == first_lag) check(!late, $sformatf("history timing: lane %0d: transfer %0d was late at the first lag", lane, kind));
+        if (late && flip[kind] < 0) flip[kind] = lag;
+        late_run[kind] = late ? late_run[kind] + 1 : 0;
+      end
+    end
+
+    for (int kind = 0; kind < TIMED_KINDS; kind++) begin
+      check(flip[kind] >= 0, $sformatf("history timing: lane %0d: transfer %0d not late within %0d lags", lane, kind, TIMED_LAGS));
+      if (flip[kind] < 0) return;
+    end
+
+    // around each kind's change, in every phase, the lags of one phase together since the
+    // phase moves slowly at 8.333 ns; again where a trial near an edge of both clocks left a
+    // phase without its change
+    for (int pass = 0; first && pass < 3 && fixed_edges == 0; pass++) begin
+      for (int kind = 0; kind < TIMED_KINDS; kind++)
+        for (int phase = 0; phase < phase_period; phase++)
+          for (int lag = flip[kind] - 2; lag <= flip[kind] + 1; lag++) timed_loss(lane, kind, lag, phase, late);
+      for (int edge_index = 0; edge_index < TIMED_EDGES; edge_index++) begin
+        first_fixed[edge_index] = fixed(edge_index, 1'b1);
+        fixed_edges += first_fixed[edge_index];
+      end
+    end
+    fixed_edges = 0;
+    for (int edge_index = 0; edge_index < TIMED_EDGES; edge_index++) begin
+      if (!first_fixed[edge_index]) continue;
+      check(fixed(edge_index, first), $sformatf("history timing: lane %0d: against clk_reg edge %0d a kind is early and late at one offset, or its change was not seen between adjacent offsets",
+                                                lane, edge_index));
+      if (!fixed(edge_index, first)) continue;
+      fixed_edges++;
+      last_fixed = edge_index;
+      check(late_offset(TIMED_COUNT_CLEAR, edge_index) - late_offset(TIMED_CLEAR, edge_index) == 2,
+            $sformatf("history timing: lane %0d: against clk_reg edge %0d a clear keeps the flags from offset %0d and a counter clear counts the loss from offset %0d; with a set winning over a clear at its edge they differ by 2",
+                      lane, edge_index, late_offset(TIMED_CLEAR, edge_index), late_offset(TIMED_COUNT_CLEAR, edge_index)));
+    end
+    check(fixed_edges > 0, $sformatf("history timing: lane %0d: no clk_reg edge fixes the cycle of the transfers in every phase", lane));
+    if (last_fixed >= 0)
+      $display("history timing: lane %0d: %0d clk_reg edges fix the transfers' cycle; from edge %0d, the request being raised at edge %0d, a read is taken %0d cycles on, a clear %0d and a counter clear %0d",
+               lane, fixed_edges, last_fixed, TIMED_LEAD + 1, late_offset(TIMED_READ, last_fixed) - 1,
+               late_offset(TIMED_CLEAR, last_fixed), late_offset(TIMED_COUNT_CLEAR, last_fixed) - 2);
+  endtask
+
+  task test_history();
+    pattern_model pattern = random_pattern(601);
+    longint first_verify [4];
+    longint logged [4];
+    longint losses [4];
+    logic [31:0] lost [4];
+    logic [31:0] kept [4];
+    logic [31:0] data;
+    int sweep = full_sweep_cycles(pattern.length, MATCH_UNITS);
+    set_enables(4'hF);
+    for (int n = 0; n < 4; n++) expect_reg(lane_address(n, L_STATUS), STATE_IDLE, 32'hFFFF_FFFF, "history: reset value");
+    load_pattern(4'hF, pattern);
+
+    // a slip, a lock and a held word of 12 bit errors set neither flag
+    for (int n = 0; n < 4; n++) begin
+      frontends[n].inject(chance.error_mask(12));
+      start_hunt(n, pattern, chance.below(pattern.length), CONTROL_SLIP_ENABLE | CONTROL_TRIGGER_ALL, DEFAULT_LOSS_WINDOW,
+                 DEFAULT_LOSS_THRESHOLD);
+    end
+    wait_sync(4'hF, 2 * sweep + 400, "history: lanes slip and lock");
+    wait_core(40);
+    stop_streams(4'hF);
+    drain_log();
+    for (int n = 0; n < 4; n++) begin
+      check(board.tracks[n].slips_logged > 0 && board.tracks[n].state == LOCKED, $sformatf("history: lane %0d did not slip and lock", n));
+      expect_reg(lane_address(n, L_STATUS), 32'h14, 32'h617, "history: no flag after a slip and a lock");
+    end
+
+    // bit errors in hunt, and in a verify that passes with all 8 errors allowed
+    for (int n = 0; n < 4; n++) begin
+      frontends[n].inject(chance.error_mask(DEFAULT_TOLERANCE - 1));
+      frontends[n].inject(chance.error_mask(20));
+      frontends[n].inject(chance.error_mask(30));
+    end
+    lanes_to_verify(pattern, CONTROL_TRIGGER_ALL, first_verify);
+    for (int n = 0; n < 4; n++) begin
+      board.tracks[n].expected_first_locked = first_verify[n] + DEFAULT_VERIFY_WORDS;
+      inject_at(n, first_verify[n], 2);
+      inject_at(n, first_verify[n] + 5, 3);
+      inject_at(n, first_verify[n] + 10, 3);
+      frontends[n].start_pattern(pattern, frontends[n].offset);
+    end
+    wait_sync(4'hF, 200, "history: lock after a verify with errors");
+    wait_core(40);
+    stop_streams(4'hF);
+    drain_log();
+    for (int n = 0; n < 4; n++) begin
+      check(board.tracks[n].state == LOCKED, $sformatf("history: lane %0d: no lock logged after a verify with errors", n));
+      expect_reg(lane_address(n, L_STATUS), 32'h14, 32'h617, "history: no flag after bit errors in hunt and verify");
+    end
+
+    // a verify that fails on a word of 12 bit errors, then a lock on a new held word
+    lanes_to_verify(pattern, CONTROL_TRIGGER_ALL, first_verify);
+    for (int n = 0; n < 4; n++) begin
+      inject_at(n, first_verify[n], 12);
+      frontends[n].start_pattern(pattern, frontends[n].offset);
+    end
+    wait_sync(4'hF, 2 * sweep + 400, "history: lock after a failed verify");
+    wait_core(40);
+    stop_streams(4'hF);
+    drain_log();
+    for (int n = 0; n < 4; n++) begin
+      check(board.tracks[n].state == LOCKED, $sformatf("history: lane %0d: no lock logged after a failed verify", n));
+      expect_reg(lane_address(n, L_STATUS), 32'h14, 32'h617, "history: no flag after a failed verify");
+    end
+
+    // an errored word in lock sets bit 9 alone, with the trigger mask at 0
+    for (int n = 0; n < 4; n++) begin
+      write_lane(n, L_CONTROL, CONTROL_RUN);
+      board.tracks[n].trigger_mask = 4'h0;
+      trigger_forbidden[n] = 1'b1;
+      logged[n] = board.tracks[n].errored_logged;
+    end
+    send_errored_word(4'hF, 3);
+    for (int n = 0; n < 4; n++) expect_reg(lane_address(n, L_STATUS), 32'h214, 32'h617, "history: an errored word in lock");
+    drain_log();
+    for (int n = 0; n < 4; n++)
+      check(board.tracks[n].errored_logged == logged[n] + 1, $sformatf("history: lane %0d logged %0d errored words, expected 1", n,
+                                                                      board.tracks[n].errored_logged - logged[n]));
+
+    // a loss of lock sets both
+    for (int n = 0; n < 4; n++) begin
+      write_lane(n, L_LOSS, LOSS_ON_ONE_WORD);
+      board.loss_written(n, frontends[n].words_sent, 1, 10);
+      losses[n] = board.tracks[n].losses;
+    end
+    send_errored_word(4'hF, 12);
+    for (int n = 0; n < 4; n++) expect_lost(n, "history: loss of lock");
+    for (int n = 0; n < 4; n++) frontends[n].start_pattern(pattern, frontends[n].offset);
+    wait_sync(4'hF, 2 * sweep + 400, "history: relock after the loss");
+    wait_core(40);
+    stop_streams(4'hF);
+    drain_log();
+    for (int n = 0; n < 4; n++) begin
+      check(board.tracks[n].losses == losses[n] + 1, $sformatf("history: lane %0d logged %0d losses, expected 1", n,
+                                                               board.tracks[n].losses - losses[n]));
+      expect_losses(n, 1, "history: one loss since run rose");
+      expect_reg(lane_address(n, L_STATUS), 32'h614, 32'h617, "history: both flags after the relock");
+    end
+    check_log_totals(4'hF, "history");
+
+    // each flag clears by a 1 written to its bit alone, and a 0 leaves it
+    for (int n = 0; n < 4; n++) begin
+      write_lane(n, L_STATUS, 32'h0);
+      expect_history(n, HISTORY, "history: 0 written");
+      write_lane(n, L_STATUS, ~HISTORY);
+      expect_history(n, HISTORY, "history: every other bit written");
+      write_reg(lane_address(n, L_STATUS) | 32'h2, ERROR_HISTORY);
+      expect_history(n, LOSS_HISTORY, "history: bit 9 written, with address bits 1:0 set");
+    end
+    send_errored_word(4'hF, 3);
+    for (int n = 0; n < 4; n++) begin
+      expect_history(n, HISTORY, "history: an errored word after bit 9 was cleared");
+      write_lane(n, L_STATUS, LOSS_HISTORY);
+      expect_reg(lane_address(n, L_STATUS) | 32'h3, 32'h214, 32'hFFFF_FFFF, "history: bit 10 written");
+      expect_reg(lane_address(n, L_CONTROL), CONTROL_RUN, 32'hFFFF_FFFF, "history: L_CONTROL beside the flags");
+      expect_reg(lane_address(n, L_LOSS), LOSS_ON_ONE_WORD, 32'hFFFF_FFFF, "history: L_LOSS beside the flags");
+      write_lane(n, L_STATUS, HISTORY);
+      expect_reg(lane_address(n, L_STATUS), 32'h14, 32'hFFFF_FFFF, "history: both written");
+    end
+    drain_log();
+
+    // a read sees a set at its own edge, and a set wins over a clear at the same edge
+    for (int n = 0; n < 4; n++) begin
+      write_lane(n, L_CONTROL, CONTROL_RUN | LOSS_TRIGGER);
+      trigger_forbidden[n] = 1'b0;
+    end
+    // the first lag puts the event about a cycle before the request is raised, where no
+    // transfer can have taken effect
+    history_timing(0, int'(real'(TIMED_LEAD + 1) * reg_period / core_period) - 10, 1'b1);
+    for (int n = 1; n < 4; n++) history_timing(n, flip[0] - 4, 1'b0);
+
+    // every word errored in lock, so that each clear meets a set, until both log banks are full
+    for (int n = 0; n < 4; n++) begin
+      write_lane(n, L_CONTROL, CONTROL_RUN);
+      trigger_forbidden[n] = 1'b1;
+      write_lane(n, L_LOSS, 32'hFFFF_FFFF);
+      hold_sync[n] = 1'b1;
+      frontends[n].error_every = 1;
+      frontends[n].start_pattern(pattern, frontends[n].offset);
+    end
+    wait_core(100);
+    for (int n = 0; n < 4; n++) begin
+      write_lane(n, L_STATUS, HISTORY);
+      expect_history(n, ERROR_HISTORY, "history: both written while every word is errored");
+      write_lane(n, L_STATUS, ERROR_HISTORY);
+      expect_history(n, ERROR_HISTORY, "history: bit 9 written while every word is errored");
+    end
+    wait_core(1300);
+    for (int n = 0; n < 4; n++) frontends[n].error_every = 0;
+    wait_core(64);
+    stop_streams(4'hF);
+    hold_sync = 4'h0;
+    read_reg(R_LOG_STATUS, data);
+    check(data[10] && data[9:0] >= LOG_ENTRIES - 1 && data[25:16] >= LOG_ENTRIES - 1, $sformatf("history: log not full: LOG_STATUS 0x%08h", data));
+
+    // events dropped at a full queue, with the trigger mask at 0
+    for (int n = 0; n < 4; n++) begin
+      write_lane(n, L_STATUS, HISTORY);
+      expect_reg(lane_address(n, L_STATUS), 32'h14, 32'hFFFF_FFFF, "history: both written with no event");
+      read_reg(R_LOG_LOST + 4 * n, lost[n]);
+      read_lane(n, L_LOSSES, data);
+      losses[n] = data;
+    end
+    send_errored_word(4'hF, 3);
+    for (int n = 0; n < 4; n++) begin
+      expect_reg(lane_address(n, L_STATUS), 32'h214, 32'hFFFF_FFFF, "history: an errored word dropped at a full queue");
+      expect_reg(R_LOG_LOST + 4 * n, lost[n] + 1, 32'hFFFF_FFFF, "history: the errored word was dropped");
+      write_lane(n, L_LOSS, LOSS_ON_ONE_WORD);
+    end
+    send_errored_word(4'hF, 12);
+    for (int n = 0; n < 4; n++) begin
+      expect_lost(n, "history: a loss of lock dropped at a full queue");
+      expect_reg(R_LOG_LOST + 4 * n, lost[n] + 2, 32'hFFFF_FFFF, "history: the loss of lock was dropped");
+      expect_losses(n, losses[n] + 1, "history: a loss at a full queue");
+    end
+
+    // the flags stay through a counter clear, a snapshot, run falling and rising, and a disable
+    kept = '{HISTORY, ERROR_HISTORY, LOSS_HISTORY, HISTORY};
+    write_lane(1, L_STATUS, LOSS_HISTORY);
+    write_lane(2, L_STATUS, ERROR_HISTORY);
+    for (int n = 0; n < 4; n++) frontends[n].start_pattern(pattern, frontends[n].offset);
+    wait_sync(4'hF, 2 * sweep + 400, "history: relock with the flags set");
+    for (int n = 0; n < 4; n++) begin
+      expect_reg(lane_address(n, L_STATUS), 32'h14 | kept[n], 32'hFFFF_FFFF, "history: a lock leaves the flags");
+      write_lane(n, L_CONTROL, CONTROL_RUN | CONTROL_CLEAR);
+      expect_losses(n, 0, "history: L_CONTROL[2] in lock");
+      expect_history(n, kept[n], "history: L_CONTROL[2] in lock");
+    end
+    write_reg(R_COMMAND, 32'h1);
+    for (int n = 0; n < 4; n++) begin
+      expect_history(n, kept[n], "history: snapshot");
+      write_lane(n, L_CONTROL, 0);
+      expect_reg(lane_address(n, L_STATUS), 32'h11 | kept[n], 32'hFFFF_FFFF, "history: run fell in lock");
+      write_lane(n, L_CONTROL, CONTROL_RUN);
+      expect_history(n, kept[n], "history: run rose");
+    end
+    wait_sync(4'hF, 2 * sweep + 400, "history: lock before the disable");
+    set_enables(4'h0);
+    stop_streams(4'hF);
+    for (int n = 0; n < 4; n++) begin
+      expect_reg(lane_address(n, L_STATUS), 0, 32'hFFFF_FFFF, "history: a disabled lane reads 0");
+      write_lane(n, L_STATUS, HISTORY);
+    end
+    expect_reg(R_STICKY, 32'hF, 32'hF, "history: writes to disabled lanes");
+    write_reg(R_STICKY, 32'hF);
+    set_enables(4'hF);
+    for (int n = 0; n < 4; n++)
+      expect_reg(lane_address(n, L_STATUS), 32'h11 | kept[n], 32'hFFFF_FFFF, "history: flags kept through a disable");
+
+    // a memory test disables every lane and leaves its pattern invalid, but not its flags
+    begin
+      longint started = core_cycle;
+      longint cycles;
+      bit done;
+      bit failed;
+      mbist_request = 1'b1;
+      finish_mbist(started, MARCH_ACCESSES * 3, done, failed, cycles);
+      check(done && !failed, $sformatf("history: memory test done %0b fail %0b after %0d cycles", done, failed, cycles));
+      end_mbist();
+      set_enables(4'hF);
+      for (int n = 0; n < 4; n++)
+        expect_reg(lane_address(n, L_STATUS), STATE_IDLE | kept[n], 32'hFFFF_FFFF, "history: flags kept through a memory test");
+    end
+
+    // and clear at reset
+    core_reset(6.0);
+    after_core_reset();
+    set_enables(4'hF);
+    for (int n = 0; n < 4; n++) expect_reg(lane_address(n, L_STATUS), STATE_IDLE, 32'hFFFF_FFFF, "history: core reset");
+  endtask
+
     // memory test pins
     task finish_mbist(input longint started, input longint limit, output bit done, output bit failed, output longint cycles);
       done = 1'b0;
@@ -1902,6 +2435,7 @@
         "reset_reg": test_reset(1'b0, 1'b1);
         "reset_both": test_reset(1'b1, 1'b1);
         "losses": test_losses();
+        "history": test_history();
         default: fail($sformatf("unknown test %s in run %s", name, test_name));
       endcase
     endtask
