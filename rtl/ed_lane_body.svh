  localparam int LENGTH_WIDTH = POSITION_WIDTH + 1;
  localparam int PATTERN_MAX_BITS = 128 * BANK_WORDS;

  // N divides 64, so every group of offsets lies in one word pair
  function automatic int index_width(int units);
    int width;
    width = 0;
    while ((1 << width) < units) begin
      width++;
    end
    return width;
  endfunction

  localparam int INDEX_WIDTH = index_width(MATCH_UNITS);

  // scan chains are stitched after placement
  assign scan_out = '0;

  logic [2:0] state;
  logic running;
  logic [63:0] word;
  logic word_valid;
  logic sync_next;
  logic slip_next;

  // configuration
  logic run;
  logic slip_enable;
  logic [3:0] trigger_mask;
  logic clear_counters;
  logic pattern_valid;
  logic [ADDRESS_WIDTH+1:0] pattern_words;
  logic [LENGTH_WIDTH:0] length_step;
  logic [LENGTH_WIDTH:0] length_group;
  logic [LENGTH_WIDTH:0] length_negative;
  logic [6:0] tolerance;
  logic [7:0] verify_words;
  logic [7:0] verify_errors;
  logic [15:0] loss_window;
  logic [15:0] loss_threshold;
  logic loss_written;
  logic [7:0] slip_wait;
  logic pattern_write;
  logic pattern_write_odd;
  logic [ADDRESS_WIDTH-1:0] pattern_write_address;
  logic pattern_write_high;
  logic head_write_low;
  logic head_write_high;
  logic wrap_write_low;
  logic wrap_write_high;

  // commands
  logic issue_search;
  logic issue_compare;
  logic grab;
  logic track;
  logic restart;
  logic resume;
  logic candidate_load;
  logic flush_search;
  logic flush_compare;
  logic count_word;
  logic count_cycle;

  // pointer stage
  logic search_last;
  logic request;
  logic load_even;
  logic load_odd;
  logic read_even;
  logic read_odd;
  logic [1:0] source_even;
  logic source_odd;
  logic [ADDRESS_WIDTH-1:0] address_even;
  logic [ADDRESS_WIDTH-1:0] address_odd;
  logic compare_s1;
  logic compare_s2;
  logic compare_s3;
  logic search_s3;
  logic [POSITION_WIDTH-1:0] offset_s3;
  logic [INDEX_WIDTH:0] start_s3;
  logic [INDEX_WIDTH:0] limit_s3;
  logic last_s3;

  // pattern and rotator
  logic [127:0] pair;
  logic [63:0] head;
  logic [63:0] wrap;
  logic [63:0] captured_even;
  logic [63:0] captured_odd;
  logic [1:0] reads;
  logic [63:0] expected;
  logic [MATCH_UNITS+62:0] window;
  logic bist_capture;

  // results
  logic search_valid;
  logic search_hit;
  logic search_done;
  logic [POSITION_WIDTH-1:0] candidate;
  logic [POSITION_WIDTH-1:0] resume_offset;
  logic [INDEX_WIDTH:0] resume_start;
  logic compare_valid;
  logic [6:0] compare_errors;
  logic [POSITION_WIDTH-1:0] compare_position;
  logic [POSITION_WIDTH-1:0] compare_position_next;
  logic [47:0] bits_captured;
  logic [47:0] errors_captured;
  logic [47:0] words_captured;
  logic [31:0] read_count;
  logic [31:0] cycle_count;

  // pattern banks
  logic bank_even_enable;
  logic bank_even_write;
  logic bank_even_read;
  logic [ADDRESS_WIDTH-1:0] bank_even_address;
  logic [63:0] bank_even_data;
  logic bank_odd_enable;
  logic bank_odd_write;
  logic bank_odd_read;
  logic [ADDRESS_WIDTH-1:0] bank_odd_address;
  logic [63:0] bank_odd_data;
  logic [63:0] bank_write_data;
  logic [63:0] bank_write_mask;
  logic bist_enable;
  logic bist_mem_enable;
  logic bist_write;
  logic bist_read;
  logic [ADDRESS_WIDTH-1:0] bist_address;
  logic [63:0] bist_data;
  logic [63:0] bist_mask;

  ed_lane_port u_port (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rx_data(rx_data),
    .rx_valid(rx_valid),
    .running(running),
    .sync_next(sync_next),
    .slip_next(slip_next),
    .word(word),
    .word_valid(word_valid),
    .sync(sync),
    .slip(slip)
  );

  ed_lane_registers #(
    .MATCH_UNITS(MATCH_UNITS),
    .PATTERN_MAX_BITS(PATTERN_MAX_BITS),
    .LENGTH_WIDTH(LENGTH_WIDTH)
  ) u_registers (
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
    .run(run),
    .slip_enable(slip_enable),
    .trigger_mask(trigger_mask),
    .clear_counters(clear_counters),
    .pattern_valid(pattern_valid),
    .pattern_words(pattern_words),
    .length_step(length_step),
    .length_group(length_group),
    .length_negative(length_negative),
    .tolerance(tolerance),
    .verify_words(verify_words),
    .verify_errors(verify_errors),
    .loss_window(loss_window),
    .loss_threshold(loss_threshold),
    .loss_written(loss_written),
    .slip_wait(slip_wait),
    .pattern_write(pattern_write),
    .pattern_write_odd(pattern_write_odd),
    .pattern_write_address(pattern_write_address),
    .pattern_write_high(pattern_write_high),
    .head_write_low(head_write_low),
    .head_write_high(head_write_high),
    .wrap_write_low(wrap_write_low),
    .wrap_write_high(wrap_write_high),
    .head(head),
    .wrap(wrap),
    .bits_captured(bits_captured),
    .errors_captured(errors_captured),
    .words_captured(words_captured),
    .read_count(read_count),
    .cycle_count(cycle_count),
    .event_valid(event_valid),
    .event_code(event_code)
  );

  ed_lane_control #(
    .POSITION_WIDTH(POSITION_WIDTH)
  ) u_control (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .enable(enable),
    .run(run),
    .pattern_valid(pattern_valid),
    .slip_enable(slip_enable),
    .slip_wait(slip_wait),
    .verify_words(verify_words),
    .verify_errors(verify_errors),
    .loss_window(loss_window),
    .loss_threshold(loss_threshold),
    .loss_written(loss_written),
    .trigger_mask(trigger_mask),
    .word_valid(word_valid),
    .search_last(search_last),
    .search_valid(search_valid),
    .search_hit(search_hit),
    .search_done(search_done),
    .compare_valid(compare_valid),
    .compare_errors(compare_errors),
    .compare_position(compare_position),
    .compare_position_next(compare_position_next),
    .state(state),
    .running(running),
    .disabled(disabled),
    .issue_search(issue_search),
    .issue_compare(issue_compare),
    .grab(grab),
    .track(track),
    .restart(restart),
    .resume(resume),
    .candidate_load(candidate_load),
    .flush_search(flush_search),
    .flush_compare(flush_compare),
    .count_word(count_word),
    .count_cycle(count_cycle),
    .sync_next(sync_next),
    .slip_next(slip_next),
    .event_valid(event_valid),
    .event_code(event_code),
    .event_position(event_position),
    .event_errors(event_errors),
    .trigger(trigger)
  );

  ed_lane_pointer #(
    .MATCH_UNITS(MATCH_UNITS),
    .INDEX_WIDTH(INDEX_WIDTH),
    .POSITION_WIDTH(POSITION_WIDTH)
  ) u_pointer (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .running(running),
    .pattern_words(pattern_words),
    .length_step(length_step),
    .length_group(length_group),
    .issue_search(issue_search),
    .issue_compare(issue_compare),
    .restart(restart),
    .resume(resume),
    .candidate_load(candidate_load),
    .resume_offset(resume_offset),
    .resume_start(resume_start),
    .candidate(candidate),
    .flush_search(flush_search),
    .flush_compare(flush_compare),
    .search_last(search_last),
    .request(request),
    .load_even(load_even),
    .load_odd(load_odd),
    .read_even(read_even),
    .read_odd(read_odd),
    .source_even(source_even),
    .source_odd(source_odd),
    .address_even(address_even),
    .address_odd(address_odd),
    .compare_s1(compare_s1),
    .compare_s2(compare_s2),
    .compare_s3(compare_s3),
    .search_s3(search_s3),
    .offset_s3(offset_s3),
    .start_s3(start_s3),
    .limit_s3(limit_s3),
    .last_s3(last_s3)
  );

  ed_lane_pattern #(
    .ADDRESS_WIDTH(ADDRESS_WIDTH)
  ) u_pattern (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .enable(enable),
    .mbist_enable(mbist_enable),
    .request(request),
    .load_even(load_even),
    .load_odd(load_odd),
    .read_even(read_even),
    .read_odd(read_odd),
    .source_even(source_even),
    .source_odd(source_odd),
    .address_even(address_even),
    .address_odd(address_odd),
    .pattern_write(pattern_write),
    .pattern_write_odd(pattern_write_odd),
    .pattern_write_address(pattern_write_address),
    .pattern_write_high(pattern_write_high),
    .write_data(lreg_wdata),
    .head_write_low(head_write_low),
    .head_write_high(head_write_high),
    .wrap_write_low(wrap_write_low),
    .wrap_write_high(wrap_write_high),
    .bist_capture(bist_capture),
    .bank_even_enable(bank_even_enable),
    .bank_even_write(bank_even_write),
    .bank_even_read(bank_even_read),
    .bank_even_address(bank_even_address),
    .bank_even_data(bank_even_data),
    .bank_odd_enable(bank_odd_enable),
    .bank_odd_write(bank_odd_write),
    .bank_odd_read(bank_odd_read),
    .bank_odd_address(bank_odd_address),
    .bank_odd_data(bank_odd_data),
    .bank_write_data(bank_write_data),
    .bank_write_mask(bank_write_mask),
    .pair(pair),
    .head(head),
    .wrap(wrap),
    .captured_even(captured_even),
    .captured_odd(captured_odd),
    .reads(reads)
  );

  ed_lane_rotator #(
    .MATCH_UNITS(MATCH_UNITS)
  ) u_rotator (
    .clk(clk),
    .test_mode(test_mode),
    .pair(pair),
    .amount(offset_s3[6:0]),
    .compare_load(compare_s3),
    .search_load(search_s3),
    .expected(expected),
    .window(window)
  );

  ed_lane_compare #(
    .POSITION_WIDTH(POSITION_WIDTH)
  ) u_compare (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .word(word),
    .issue(issue_compare),
    .compare_s1(compare_s1),
    .compare_s2(compare_s2),
    .compare_s3(compare_s3),
    .offset_s3(offset_s3),
    .flush(flush_compare),
    .expected(expected),
    .length_step(length_step),
    .count_word(count_word),
    .count_cycle(count_cycle),
    .clear(clear_counters),
    .snapshot(snapshot),
    .reads(reads),
    .valid_s6(compare_valid),
    .errors_s6(compare_errors),
    .position_s6(compare_position),
    .position_next_s6(compare_position_next),
    .bits_captured(bits_captured),
    .errors_captured(errors_captured),
    .words_captured(words_captured),
    .read_count(read_count),
    .cycle_count(cycle_count)
  );

  ed_lane_search #(
    .MATCH_UNITS(MATCH_UNITS),
    .INDEX_WIDTH(INDEX_WIDTH),
    .POSITION_WIDTH(POSITION_WIDTH)
  ) u_search (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .word(word),
    .word_valid(word_valid),
    .grab(grab),
    .track(track),
    .length_step(length_step),
    .length_negative(length_negative),
    .window(window),
    .search_s3(search_s3),
    .offset_s3(offset_s3),
    .start_s3(start_s3),
    .limit_s3(limit_s3),
    .last_s3(last_s3),
    .flush(flush_search),
    .tolerance(tolerance),
    .hit_accept(candidate_load),
    .valid_s6(search_valid),
    .hit_s6(search_hit),
    .last_s6(search_done),
    .candidate(candidate),
    .resume_offset(resume_offset),
    .resume_start(resume_start)
  );

  ed_lane_bist #(
    .ADDRESS_WIDTH(ADDRESS_WIDTH)
  ) u_bist (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .mbist_enable(mbist_enable),
    .mbist_req(mbist_req),
    .mbist_write(mbist_write),
    .mbist_addr(mbist_addr),
    .mbist_data(mbist_data),
    .mbist_clear(mbist_clear),
    .captured_even(captured_even),
    .captured_odd(captured_odd),
    .bist_enable(bist_enable),
    .bist_mem_enable(bist_mem_enable),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .bist_mask(bist_mask),
    .bist_capture(bist_capture),
    .mbist_fail(mbist_fail)
  );

  `ED_LANE_BANK u_bank_even (
    .clk(clk),
    .rst_n(rst_n),
    .mem_enable(bank_even_enable),
    .write_enable(bank_even_write),
    .read_enable(bank_even_read),
    .address(bank_even_address),
    .write_data(bank_write_data),
    .bit_mask(bank_write_mask),
    .read_data(bank_even_data),
    .bist_enable(bist_enable),
    .bist_mem_enable(bist_mem_enable),
    .bist_write_enable(bist_write),
    .bist_read_enable(bist_read),
    .bist_address(bist_address),
    .bist_write_data(bist_data),
    .bist_bit_mask(bist_mask)
  );

  `ED_LANE_BANK u_bank_odd (
    .clk(clk),
    .rst_n(rst_n),
    .mem_enable(bank_odd_enable),
    .write_enable(bank_odd_write),
    .read_enable(bank_odd_read),
    .address(bank_odd_address),
    .write_data(bank_write_data),
    .bit_mask(bank_write_mask),
    .read_data(bank_odd_data),
    .bist_enable(bist_enable),
    .bist_mem_enable(bist_mem_enable),
    .bist_write_enable(bist_write),
    .bist_read_enable(bist_read),
    .bist_address(bist_address),
    .bist_write_data(bist_data),
    .bist_bit_mask(bist_mask)
  );

  // Assertions judge only once the reset has acted, since the state before it
  // is the simulator's start state. The flag's start value holds only in
  // simulation, and synthesis removes the flag, which only assertions read.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else begin
      reset_seen <= reset_seen;
    end
  end

  // checks the bench relies on
  match_units_divide_word : assert final (MATCH_UNITS == 8 || MATCH_UNITS == 16);

  // Combinational, so that it still judges once the top has stopped the
  // clock: an enable left high at the edge that raises disabled fails here.
  always_comb begin
    disabled_banks_off : assert final (reset_seen !== 1'b1 || rst_n !== 1'b1 || disabled !== 1'b1
                                       || (bank_even_enable === 1'b0 && bank_odd_enable === 1'b0));
  end
