// Self-checking top-level testbench of diaspore_nlc
`timescale 1ns / 1ps

module diaspore_nlc_tb;

  import nlc_cases::*;

  localparam logic [31:0] ID_VALUE = 32'h4E4C_4301;
  localparam int LATENCY_LIMIT = 1400;
  localparam int SPACING_LIMIT = 1024;
  localparam int TEMPLATE_WORDS = 512;
  localparam int GAIN_ENTRIES = 32;
  localparam int MAX_ERRORS = 40;

  // Register map
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0001;
  localparam logic [15:0] ADDR_STATUS = 16'h0002;
  localparam logic [15:0] ADDR_CONFIG = 16'h0003;
  localparam logic [15:0] ADDR_THRESH = 16'h0010;
  localparam logic [15:0] ADDR_GAIN = 16'h0040;
  localparam logic [15:0] ADDR_TEMPLATE = 16'h0200;

  localparam logic [31:0] STATUS_EARLY = 32'h0000_0001;
  localparam logic [31:0] STATUS_MISSING = 32'h0000_0002;
  localparam logic [31:0] STATUS_DROPPED = 32'h0000_0004;
  localparam logic [31:0] STATUS_STICKY = 32'h0000_0007;
  localparam logic [31:0] STATUS_BUSY = 32'h0000_0100;

  // Ports
  logic clk = 1'b0;
  logic rclk = 1'b0;
  logic rst_n = 1'b0;
  logic rrst_n = 1'b0;
  logic in_valid = 1'b0;
  logic in_ready;
  logic [31:0] in_data = '0;
  logic in_last = 1'b0;
  logic [1:0] in_chan = '0;
  logic out_valid;
  logic out_ready = 1'b0;
  logic [31:0] out_data;
  logic out_first;
  logic out_last;
  logic [1:0] out_chan;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  diaspore_nlc dut (
    .clk(clk),
    .rclk(rclk),
    .rst_n(rst_n),
    .rrst_n(rrst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_last(in_last),
    .in_chan(in_chan),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_first(out_first),
    .out_last(out_last),
    .out_chan(out_chan),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  string test_list = "workload";
  string tests [$];
  int test_number = 0;
  string test_name = "";
  int seed = 1;
  real period_ns = 13.333;
  real rclk_period_ns = 40.0;
  real rclk_phase_ns = 0.0;
  longint cycle_limit = 400000;
  longint test_start_cycle = 0;
  int lanes = 0;
  bit verbose = 1'b0;

  // Case data
  logic [31:0] profile_mem [PROFILES * BINS];
  logic [31:0] template_mem [2 * TEMPLATE_WORDS];
  logic [31:0] expect_mem [JOBS * BINS];

  // Bench random numbers
  localparam int unsigned RANDOM_START = 32'h2545_F491;
  int unsigned random_state = RANDOM_START;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic void seed_random();
    random_state = RANDOM_START ^ (32'(seed) * 32'h9E37_79B9);
    if (random_state == 0)
      random_state = 1;
  endfunction

  // Error reporting
  int errors = 0;
  longint cycle = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("ERROR %0.3f ns cycle %0d: %s", $realtime, cycle, message);
  endfunction

  function automatic string iq(logic [31:0] word);
    return $sformatf("(%0d, %0d)", $signed(word[31:16]), $signed(word[15:0]));
  endfunction

  // After $finish, Verilator carries on with the calling process up to its next wait, so no
  // verdict may follow a call of stop_run
  bit run_passed = 1'b0;

  function automatic void stop_run();
    $display("BENCH FAIL");
    $finish;
  endfunction

  final
    if (!run_passed && test_name != "")
      $display("  test %s: %0d register accesses, %0d profiles in, %0d out, %0d expected, driver busy %b, holding %b",
               test_name, reg_accesses, profiles_in, rx_count, expect_queue.size(), drive_busy, drive_holding);

  // Wait limits
  // Every wait loop gives up after its limit, in cycles of the clock it waits on, and ends the run
  // with what it waited for, because the steps after it rely on that event. The cycle watchdog
  // stays behind them for a test that moves on but too slowly.
  localparam int WAIT_LIMIT = 10000;
  localparam int RCLK_WAIT_LIMIT = 8000;

  function automatic bit keep_waiting(bit condition, inout int waited, input string what,
                                      input int limit = WAIT_LIMIT);
    if (!condition)
      return 1'b0;
    waited++;
    if (waited > limit) begin
      fail($sformatf("gave up after %0d cycles waiting for %s", limit, what));
      stop_run();
    end
    return 1'b1;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle - test_start_cycle > cycle_limit) begin
      fail($sformatf("watchdog: test %s passed %0d cycles", test_name, cycle_limit));
      stop_run();
    end else if (errors > MAX_ERRORS) begin
      $display("stopping after %0d errors", errors);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // ---------------------------------------------------------------------------
  // Register shadows

  bit ctrl_enable = 1'b0;
  bit ctrl_known = 1'b0;
  logic [31:0] thresh_value [4];
  bit thresh_known [4];
  logic [15:0] gain_shadow [GAIN_ENTRIES];
  bit gain_known [GAIN_ENTRIES];
  logic [31:0] template_shadow [TEMPLATE_WORDS];
  bit template_known [TEMPLATE_WORDS];
  logic [31:0] status_model = '0;
  bit status_known = 1'b0;
  int busy_count = 0;

  function automatic logic [15:0] gain_entry(int set, int index);
    return set == 0 ? GAIN_SET_0[index] : GAIN_SET_1[index];
  endfunction

  function automatic int register_set();
    for (int set = 0; set < 2; set++) begin
      bit match = 1'b1;
      for (int n = 0; n < GAIN_ENTRIES; n++)
        if (!gain_known[n] || gain_shadow[n] != gain_entry(set, n))
          match = 1'b0;
      for (int w = 0; w < TEMPLATE_WORDS; w++)
        if (!template_known[w] || template_shadow[w] != template_mem[set * TEMPLATE_WORDS + w])
          match = 1'b0;
      if (match)
        return set;
    end
    return -1;
  endfunction

  function automatic int find_job(int profile, logic [31:0] threshold, int set);
    for (int job = 0; job < JOBS; job++)
      if (JOB_PROFILE[job] == profile && JOB_THRESHOLD[job] == threshold && JOB_SET[job] == set)
        return job;
    return -1;
  endfunction

  function automatic int job_targets(int job);
    return lanes == 6 ? JOB_TARGETS_6[job] : JOB_TARGETS_8[job];
  endfunction

  function automatic void reset_register_shadows();
    ctrl_enable = 1'b0;
    ctrl_known = 1'b1;
    for (int n = 0; n < 4; n++) begin
      thresh_value[n] = '0;
      thresh_known[n] = 1'b1;
    end
    for (int n = 0; n < GAIN_ENTRIES; n++) begin
      gain_shadow[n] = '0;
      gain_known[n] = 1'b1;
    end
    status_model = '0;
    status_known = 1'b1;
  endfunction

  // A write of GAIN or TEMPLATE is dropped while ENABLE is set or a compensated profile is in flight
  function automatic bit write_would_drop();
    return ctrl_enable || busy_count > 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Scoreboard

  typedef struct {
    int profile;
    int job;
    logic [1:0] chan;
    bit enabled;
    longint bin0_cycle;
    bit gapless;
    bit timed;
    bit follows;
  } expect_t;

  expect_t expect_queue [$];
  bit monitor_on = 1'b0;
  bit checks_on = 1'b0;
  bit timing_mode = 1'b0;

  // Input framing, as the input stage applies it
  expect_t frame_entry;
  int frame_bin = 0;
  bit frame_discard = 1'b0;
  longint frame_prev_cycle = -10;
  longint last_close_cycle = -10;
  int bin0_count = 0;
  int profiles_in = 0;
  int early_events = 0;
  int missing_events = 0;
  longint bins_in = 0;
  bit tag_error_reported = 1'b0;

  // Driver tags on the bin it presents
  int tag_profile = -1;
  int tag_bin = -1;

  // Register writes in flight
  bit pending_write = 1'b0;
  logic [15:0] pending_address = '0;
  logic [31:0] pending_data = '0;

  function automatic bit pending_changes(logic [15:0] address, logic [31:0] current);
    return pending_write && pending_address == address && pending_data != current;
  endfunction

  function automatic void start_entry();
    frame_entry.profile = tag_profile;
    frame_entry.chan = in_chan;
    frame_entry.bin0_cycle = cycle;
    frame_entry.gapless = 1'b1;
    frame_entry.timed = 1'b0;
    frame_entry.follows = cycle == last_close_cycle + 1;
    frame_entry.enabled = 1'b0;
    frame_entry.job = -1;
    bin0_count++;
    tag_error_reported = 1'b0;

    if (!ctrl_known || pending_changes(ADDR_CTRL, {31'd0, ctrl_enable})) begin
      fail("bench setup: ENABLE is not known when bin 0 is taken");
      frame_entry.job = -2;
      return;
    end
    if (!ctrl_enable)
      return;

    frame_entry.enabled = 1'b1;
    busy_count++;
    if (!thresh_known[in_chan] || pending_changes(ADDR_THRESH + 16'(in_chan), thresh_value[in_chan])) begin
      fail($sformatf("bench setup: threshold of channel %0d is not known at bin 0", in_chan));
      frame_entry.job = -2;
      return;
    end
    begin
      int set = register_set();
      int job = set < 0 ? -1 : find_job(tag_profile, thresh_value[in_chan], set);
      if (job < 0) begin
        fail($sformatf("bench setup: no expected output for profile %0d, threshold %h, register set %0d",
                       tag_profile, thresh_value[in_chan], set));
        frame_entry.job = -2;
      end else begin
        frame_entry.job = job;
      end
    end
  endfunction

  function automatic void input_bin_taken();
    bins_in++;
    if (frame_discard) begin
      if (in_last)
        frame_discard = 1'b0;
      return;
    end

    if (frame_bin == 0)
      start_entry();
    else if (cycle != frame_prev_cycle + 1)
      frame_entry.gapless = 1'b0;
    frame_prev_cycle = cycle;

    if ((tag_profile != frame_entry.profile || tag_bin != frame_bin) && !tag_error_reported) begin
      fail($sformatf("bench framing lost: frame bin %0d of profile %0d, driver sends profile %0d bin %0d",
                     frame_bin, frame_entry.profile, tag_profile, tag_bin));
      tag_error_reported = 1'b1;
    end

    if (frame_bin == BINS - 1) begin
      frame_entry.timed = timing_mode && frame_entry.gapless;
      expect_queue.push_back(frame_entry);
      profiles_in++;
      if (verbose)
        $display("%0d: profile %0d in on channel %0d, job %0d", cycle, frame_entry.profile, frame_entry.chan,
                 frame_entry.job);
      last_close_cycle = cycle;
      frame_bin = 0;
      if (!in_last) begin
        frame_discard = 1'b1;
        status_model |= STATUS_MISSING;
        missing_events++;
      end
    end else if (in_last) begin
      if (frame_entry.enabled)
        busy_count--;
      status_model |= STATUS_EARLY;
      early_events++;
      frame_bin = 0;
    end else begin
      frame_bin++;
    end
  endfunction

  always @(posedge clk)
    if (monitor_on && in_valid && in_ready)
      input_bin_taken();

  // Output side
  expect_t rx_entry;
  bit rx_active = 1'b0;
  int rx_bin = 0;
  int rx_count = 0;
  int rx_mismatches = 0;
  int rx_mismatch_bins [$];
  bit head_seen = 1'b0;
  longint head_first_cycle = 0;
  longint previous_first_cycle = 0;
  bit previous_timed = 1'b0;
  longint out_transfers = 0;
  int profiles_checked = 0;
  int profiles_cut = 0;
  int ready_take = 0;
  bit stray_reported = 1'b0;

  // Figures
  int latency_max = -1;
  int latency_min = 1 << 30;
  int latency_count = 0;
  int spacing_max = -1;
  int spacing_count = 0;

  function automatic logic [31:0] expected_word(expect_t entry, int bin);
    if (entry.job >= 0)
      return expect_mem[entry.job * BINS + bin];
    return profile_mem[entry.profile * BINS + bin];
  endfunction

  function automatic void finish_profile();
    rx_active = 1'b0;
    if (verbose)
      $display("%0d: profile %0d out, %0d bins differ", cycle, rx_entry.profile, rx_mismatches);
    if (rx_entry.enabled && busy_count > 0)
      busy_count--;
    if (rx_mismatches > 0)
      fail($sformatf("profile %0d (job %0d, channel %0d, %0d targets): %0d bins differ",
                     rx_entry.profile, rx_entry.job, rx_entry.chan,
                     rx_entry.job >= 0 ? job_targets(rx_entry.job) : 0, rx_mismatches));
    else if (rx_entry.job != -2)
      profiles_checked++;
  endfunction

  function automatic void start_output_profile();
    int latency;
    rx_entry = expect_queue.pop_front();
    rx_active = 1'b1;
    rx_bin = 0;
    rx_mismatches = 0;
    rx_mismatch_bins.delete();
    rx_count++;
    stray_reported = 1'b0;
    latency = int'(head_first_cycle - rx_entry.bin0_cycle);
    if (rx_entry.timed) begin
      latency_count++;
      if (latency > latency_max)
        latency_max = latency;
      if (latency < latency_min)
        latency_min = latency;
      if (rx_entry.follows && previous_timed) begin
        int spacing = int'(head_first_cycle - previous_first_cycle);
        spacing_count++;
        if (spacing > spacing_max)
          spacing_max = spacing;
      end
    end
    previous_first_cycle = head_first_cycle;
    previous_timed = rx_entry.timed;
    head_seen = 1'b0;
  endfunction

  function automatic void output_bin_taken();
    logic [31:0] expected;
    out_transfers++;
    if (ready_take > 0)
      ready_take--;

    if (out_first) begin
      if (rx_active)
        fail($sformatf("out_first at bin %0d of profile %0d without a reset", rx_bin, rx_entry.profile));
      if (expect_queue.size() == 0) begin
        fail("output profile without a matching input profile");
        rx_active = 1'b0;
        return;
      end
      if (!head_seen)
        head_first_cycle = cycle;
      start_output_profile();
    end else if (!rx_active) begin
      if (!stray_reported)
        fail("output bin outside a profile (no out_first)");
      stray_reported = 1'b1;
      return;
    end

    if (out_chan !== rx_entry.chan)
      fail($sformatf("out_chan %0d on bin %0d of a channel %0d profile", out_chan, rx_bin, rx_entry.chan));
    if (out_last !== (rx_bin == BINS - 1))
      fail($sformatf("out_last is %b on bin %0d", out_last, rx_bin));
    expected = expected_word(rx_entry, rx_bin);
    if (rx_entry.job != -2 && out_data !== expected) begin
      rx_mismatches++;
      rx_mismatch_bins.push_back(rx_bin);
      if (rx_mismatches <= 4)
        $display("  profile %0d job %0d bin %0d: expected %s, got %s", rx_entry.profile, rx_entry.job,
                 rx_bin, iq(expected), iq(out_data));
    end

    rx_bin++;
    if (rx_bin == BINS)
      finish_profile();
  endfunction

  always @(posedge clk)
    if (monitor_on) begin
      if (out_valid && out_first && !head_seen && expect_queue.size() > 0) begin
        head_seen = 1'b1;
        head_first_cycle = cycle;
      end
      if (out_valid && out_ready)
        output_bin_taken();
    end

  // A clk reset drops every profile in flight and cuts the one leaving
  int clk_reset_count = 0;
  int rclk_reset_count = 0;
  bit drive_abort = 1'b0;

  function automatic void flush_for_clk_reset();
    if (verbose)
      $display("%0d: clk reset ends, %0d profiles expected, output at bin %0d", cycle, expect_queue.size(),
               rx_active ? rx_bin : -1);
    if (rx_active)
      profiles_cut++;
    rx_active = 1'b0;
    expect_queue.delete();
    head_seen = 1'b0;
    previous_timed = 1'b0;
    frame_bin = 0;
    frame_discard = 1'b0;
    busy_count = 0;
    drive_abort = 1'b1;
    reset_register_shadows();
  endfunction

  // ---------------------------------------------------------------------------
  // Input driver

  typedef struct {
    int profile;
    int idle_cycles;
    logic [1:0] chan;
    int last_bin;
    int extra_bins;
    int gap_percent;
    int hold_bin;
    int chan_switch_bin;
  } drive_t;

  drive_t drive_queue [$];
  bit drive_busy = 1'b0;
  bit drive_holding = 1'b0;
  bit drive_release = 1'b0;
  int in_stall_cycles = 0;

  task automatic present_bin(logic [31:0] word, bit last, logic [1:0] chan, int profile, int bin,
                             output bit aborted);
    int waited = 0;
    string what;
    in_valid = 1'b1;
    in_data = word;
    in_last = last;
    in_chan = chan;
    tag_profile = profile;
    tag_bin = bin;
    aborted = 1'b0;
    forever begin
      @(posedge clk);
      if (in_ready)
        break;
      in_stall_cycles++;
      if (drive_abort) begin
        aborted = 1'b1;
        break;
      end
      if (waited == 0)
        what = $sformatf("in_ready with bin %0d of profile %0d", bin, profile);
      void'(keep_waiting(1'b1, waited, what));
    end
    @(negedge clk);
  endtask

  task automatic run_command(drive_t command);
    bit aborted = 1'b0;
    int total;
    if (command.profile < 0) begin
      in_valid = 1'b0;
      repeat (command.idle_cycles) @(negedge clk);
      return;
    end

    total = BINS + command.extra_bins;
    for (int bin = 0; bin < total; bin++) begin
      bit last;
      logic [1:0] chan;
      logic [31:0] word;

      if (bin == command.hold_bin) begin
        int waited = 0;
        in_valid = 1'b0;
        drive_holding = 1'b1;
        while (keep_waiting(!drive_release && !drive_abort, waited, "the release of a held input profile"))
          @(negedge clk);
        drive_holding = 1'b0;
        drive_release = 1'b0;
      end
      while (command.gap_percent > 0 && random_below(100) < command.gap_percent && !drive_abort) begin
        in_valid = 1'b0;
        @(negedge clk);
      end
      if (drive_abort)
        break;

      if (bin < BINS) begin
        last = bin == command.last_bin;
        word = profile_mem[command.profile * BINS + bin];
      end else begin
        last = bin == total - 1;
        word = profile_mem[bin - BINS] ^ 32'h5A5A_0F0F;
      end
      chan = command.chan;
      if (command.chan_switch_bin >= 0 && bin >= command.chan_switch_bin)
        chan = command.chan + 2'd1;
      present_bin(word, last, chan, command.profile, bin < BINS ? bin : -1, aborted);
      if (aborted || (last && bin < BINS - 1))
        break;
    end
    in_valid = 1'b0;
    in_last = 1'b0;
  endtask

  initial begin : input_driver
    drive_t command;
    @(negedge clk);
    forever begin
      if (drive_queue.size() == 0) begin
        in_valid = 1'b0;
        drive_busy = 1'b0;
        drive_abort = 1'b0;
        tag_profile = -1;
        @(negedge clk);
      end else begin
        command = drive_queue.pop_front();
        drive_busy = 1'b1;
        drive_abort = 1'b0;
        run_command(command);
      end
    end
  end

  function automatic drive_t profile_command(int profile, logic [1:0] chan);
    drive_t command;
    command.profile = profile;
    command.idle_cycles = 0;
    command.chan = chan;
    command.last_bin = BINS - 1;
    command.extra_bins = 0;
    command.gap_percent = 0;
    command.hold_bin = -1;
    command.chan_switch_bin = -1;
    return command;
  endfunction

  function automatic void send(int profile, logic [1:0] chan);
    drive_queue.push_back(profile_command(profile, chan));
  endfunction

  function automatic void send_command(drive_t command);
    drive_queue.push_back(command);
  endfunction

  function automatic void send_idle(int cycles);
    drive_t command = profile_command(-1, 2'd0);
    command.idle_cycles = cycles;
    drive_queue.push_back(command);
  endfunction

  // ---------------------------------------------------------------------------
  // Output ready

  int ready_percent = 100;
  int ready_period = 0;
  bit ready_hold = 1'b0;
  bit stop_armed = 1'b0;
  int stop_profile = 0;
  int stop_bin = 0;
  int ready_phase = 0;

  always @(negedge clk) begin
    if (stop_armed && rx_active && rx_count == stop_profile && rx_bin == stop_bin) begin
      ready_hold = 1'b1;
      stop_armed = 1'b0;
    end
    ready_phase = ready_period > 0 ? (ready_phase + 1) % ready_period : 0;
    if (ready_take > 0)
      out_ready = 1'b1;
    else if (ready_hold)
      out_ready = 1'b0;
    else if (ready_period > 0)
      out_ready = ready_phase != 0;
    else
      out_ready = random_below(100) < ready_percent;
  end

  // ---------------------------------------------------------------------------
  // Port checks

  logic previous_out_valid = 1'b0;
  logic previous_out_ready = 1'b0;
  logic [31:0] previous_out_data = '0;
  logic previous_out_first = 1'b0;
  logic previous_out_last = 1'b0;
  logic [1:0] previous_out_chan = '0;
  int clk_low_edges = 0;
  int clk_high_edges = 100;
  realtime clk_edge_time = 0.0;
  realtime rclk_edge_time = 0.0;

  always @(posedge clk) begin
    clk_edge_time = $realtime;

    // reset levels
    if (!rst_n) begin
      clk_low_edges++;
      clk_high_edges = 0;
    end else begin
      if (clk_high_edges == 0)
        clk_low_edges = 0;
      clk_high_edges++;
    end
    if (checks_on && !test_mode && ((!rst_n && clk_low_edges >= 4) || (rst_n && clk_high_edges <= 2 && clk_low_edges == 0)))
      if (in_ready || out_valid)
        fail("in_ready or out_valid is high during a clk reset");

    // test mode bypasses the synchronizer, so the reset acts at the first edge
    if (checks_on && test_mode && !rst_n && clk_low_edges >= 2 && (in_ready || out_valid))
      fail("in_ready or out_valid is high after the first edge of a clk reset in test mode");
    if (checks_on && test_mode && rst_n && clk_high_edges == 2 && !in_ready)
      fail("in_ready is low after the first edge that follows a clk reset in test mode");

    // stalled output holds
    if (checks_on && previous_out_valid && !previous_out_ready && rst_n && clk_high_edges > 8) begin
      if (!out_valid)
        fail("out_valid fell before its bin was taken");
      else if (out_data !== previous_out_data || out_first !== previous_out_first
               || out_last !== previous_out_last || out_chan !== previous_out_chan)
        fail("out_data, out_first, out_last or out_chan changed while out_ready was low");
    end
    previous_out_valid = out_valid;
    previous_out_ready = out_ready;
    previous_out_data = out_data;
    previous_out_first = out_first;
    previous_out_last = out_last;
    previous_out_chan = out_chan;
  end

  // Outputs change only at their own clock edges
  always @(in_ready or out_valid or out_data or out_first or out_last or out_chan)
    if (checks_on && $realtime != clk_edge_time)
      fail($sformatf("a Doppler or correlator link output changed %0.3f ns after a clk edge",
                     $realtime - clk_edge_time));

  always @(reg_ack or reg_rdata)
    if (checks_on && $realtime != rclk_edge_time)
      fail($sformatf("reg_ack or reg_rdata changed %0.3f ns after an rclk edge", $realtime - rclk_edge_time));

  // Four-phase register handshake
  logic previous_req = 1'b0;
  logic previous_ack = 1'b0;
  logic [31:0] previous_rdata = '0;
  int rclk_low_edges = 0;
  int rclk_high_edges = 100;
  int acks_seen = 0;
  bit reset_found_request = 1'b0;
  int reset_acks = 0;

  always @(posedge rclk) begin
    rclk_edge_time = $realtime;
    if (!rrst_n) begin
      rclk_low_edges++;
      rclk_high_edges = 0;
    end else begin
      if (rclk_high_edges == 0)
        rclk_low_edges = 0;
      rclk_high_edges++;
    end
    if (!rrst_n && rclk_low_edges == 1) begin
      reset_found_request = reg_req;
      reset_acks = 0;
    end
    if (checks_on) begin
      if (!rrst_n && rclk_low_edges >= (test_mode ? 2 : 4) && reg_ack)
        fail("reg_ack is high during an rclk reset");
      if (rrst_n && rclk_high_edges > 4) begin
        if (reg_ack && !previous_ack && !previous_req)
          fail("reg_ack rose without a request");
        if (!reg_ack && previous_ack && previous_req)
          fail("reg_ack fell while the request was held");
        if (reg_ack && previous_ack && reg_rdata !== previous_rdata)
          fail("reg_rdata changed while reg_ack was high");
      end
      // The requester takes no acknowledge at an edge where it is itself in reset
      if (reg_ack && !previous_ack && rrst_n)
        acks_seen++;

      // Until the port reset acts, the access in flight may still be acknowledged, once
      if (reg_ack && !previous_ack && !rrst_n) begin
        if (rclk_low_edges > (test_mode ? 1 : 3) || !reset_found_request || reset_acks > 0)
          fail("reg_ack rose in an rclk reset without an access in flight");
        reset_acks++;
      end
    end
    previous_req = reg_req;
    previous_ack = reg_ack;
    previous_rdata = reg_rdata;
  end

  // Handshake and reset times
  realtime request_rise_ns = 0.0;
  realtime ack_rise_ns = 0.0;
  realtime clk_reset_fall_ns = 0.0;

  always @(posedge reg_req)
    request_rise_ns = $realtime;

  always @(posedge reg_ack)
    ack_rise_ns = $realtime;

  always @(negedge rst_n)
    clk_reset_fall_ns = $realtime;

  // ---------------------------------------------------------------------------
  // Register port

  bit reg_busy = 1'b0;
  bit reg_hold_in_reset = 1'b0;
  bit reg_fast_release = 1'b0;
  int reg_accesses = 0;
  int reg_completed = 0;

  function automatic void note_write(logic [15:0] address_bits, logic [31:0] data, bit certain, bit drop_before);
    int address = int'(address_bits);
    bit drop = write_would_drop();
    bit drop_known = ctrl_known && drop == drop_before;
    if (address == int'(ADDR_CTRL)) begin
      if (certain) begin
        ctrl_enable = data[0];
        ctrl_known = 1'b1;
      end else if (ctrl_enable != data[0]) begin
        ctrl_known = 1'b0;
      end
    end else if (address == int'(ADDR_STATUS)) begin
      if (certain)
        status_model &= ~(data & STATUS_STICKY);
      else
        status_known = 1'b0;
    end else if (address >= int'(ADDR_THRESH) && address < int'(ADDR_THRESH) + 4) begin
      int n = address - int'(ADDR_THRESH);
      if (certain) begin
        thresh_value[n] = data;
        thresh_known[n] = 1'b1;
      end else if (thresh_value[n] != data) begin
        thresh_known[n] = 1'b0;
      end
    end else if (address >= int'(ADDR_GAIN) && address < int'(ADDR_GAIN) + GAIN_ENTRIES) begin
      int n = address - int'(ADDR_GAIN);
      if (!certain || !drop_known) begin
        status_known = 1'b0;
        if (gain_shadow[n] != data[15:0])
          gain_known[n] = 1'b0;
      end else if (drop) begin
        status_model |= STATUS_DROPPED;
      end else begin
        gain_shadow[n] = data[15:0];
        gain_known[n] = 1'b1;
      end
    end else if (address >= int'(ADDR_TEMPLATE) && address < int'(ADDR_TEMPLATE) + TEMPLATE_WORDS) begin
      int w = address - int'(ADDR_TEMPLATE);
      if (!certain || !drop_known) begin
        status_known = 1'b0;
        if (template_shadow[w] != data)
          template_known[w] = 1'b0;
      end else if (drop) begin
        status_model |= STATUS_DROPPED;
      end else begin
        template_shadow[w] = data;
        template_known[w] = 1'b1;
      end
    end
  endfunction

  // One requester process carries out every access, so its code exists once
  bit call_write = 1'b0;
  logic [15:0] call_address = '0;
  logic [31:0] call_data = '0;
  logic [31:0] call_result = '0;
  bit call_done = 1'b0;
  int call_serial = 0;
  int done_serial = 0;

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit done);
    int ticket;
    int waited = 0;
    string what = $sformatf("the access to %h to end", address);
    while (keep_waiting(reg_busy, waited, "the register port to be free", RCLK_WAIT_LIMIT))
      @(posedge rclk);
    reg_busy = 1'b1;
    call_write = write;
    call_address = address;
    call_data = data;
    call_serial++;
    ticket = call_serial;
    waited = 0;
    while (keep_waiting(done_serial != ticket, waited, what, RCLK_WAIT_LIMIT))
      @(posedge rclk);
    read_data = call_result;
    done = call_done;
    reg_busy = 1'b0;
  endtask

  initial begin : register_requester
    int waited;
    int clk_resets_before;
    bit clk_out_of_reset;
    bit drop_before;
    forever begin
      while (call_serial == done_serial || !rrst_n)
        @(negedge rclk);
      call_result = '0;
      call_done = 1'b0;
      clk_resets_before = clk_reset_count;
      clk_out_of_reset = rst_n;
      drop_before = write_would_drop();
      reg_req = 1'b1;
      reg_we = call_write;
      reg_addr = call_address;
      reg_wdata = call_data;
      pending_write = call_write;
      pending_address = call_address;
      pending_data = call_data;

      // A fast requester looks at reg_ack half a cycle after each edge and lowers the request there
      waited = 0;
      forever begin
        if (reg_fast_release)
          @(negedge rclk);
        else
          @(posedge rclk);
        if (!rrst_n && !reg_hold_in_reset)
          break;
        if (reg_ack && rrst_n) begin
          call_result = reg_rdata;
          call_done = 1'b1;
          break;
        end
        waited++;
        if (waited > 3000) begin
          fail($sformatf("no reg_ack for the access to %h", call_address));
          break;
        end
      end

      // Only the request is held after reg_ack, so the rest is scrambled
      if (!reg_fast_release)
        @(negedge rclk);
      reg_req = 1'b0;
      reg_we = random_word() % 2 == 1;
      reg_addr = 16'(random_word());
      reg_wdata = random_word();
      if (call_done) begin
        waited = 0;
        forever begin
          @(posedge rclk);
          if (!rrst_n || !reg_ack)
            break;
          waited++;
          if (waited > 3000) begin
            fail($sformatf("reg_ack stays high after the access to %h", call_address));
            break;
          end
        end
      end

      if (call_write)
        note_write(call_address, call_data, call_done && clk_out_of_reset && clk_reset_count == clk_resets_before,
                   drop_before);
      pending_write = 1'b0;
      reg_accesses++;
      if (call_done)
        reg_completed++;
      done_serial = call_serial;
      @(negedge rclk);
    end
  end

  task automatic reg_write(logic [15:0] address, logic [31:0] data);
    logic [31:0] ignored;
    bit done;
    reg_access(1'b1, address, data, ignored, done);
  endtask

  task automatic reg_read(logic [15:0] address, output logic [31:0] data);
    bit done;
    reg_access(1'b0, address, '0, data, done);
  endtask

  task automatic reg_check(logic [15:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] data;
    bit done;
    reg_access(1'b0, address, '0, data, done);
    if (!done)
      fail($sformatf("%s: the read of %h did not complete", what, address));
    else if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, address, data, expected, mask));
  endtask

  task automatic check_status(logic [31:0] expected, string what);
    if (!status_known)
      fail($sformatf("bench setup: STATUS is not known for the check %s", what));
    reg_check(ADDR_STATUS, expected, STATUS_STICKY | STATUS_BUSY, what);
  endtask

  task automatic set_enable(bit value);
    reg_write(ADDR_CTRL, {31'd0, value});
  endtask

  task automatic load_thresholds(logic [31:0] values [4]);
    for (int n = 0; n < 4; n++)
      reg_write(ADDR_THRESH + 16'(n), values[n]);
  endtask

  task automatic load_gains(int set);
    for (int n = 0; n < GAIN_ENTRIES; n++)
      reg_write(ADDR_GAIN + 16'(n), {16'h0000, gain_entry(set, n)});
  endtask

  task automatic load_template(int set);
    for (int w = 0; w < TEMPLATE_WORDS; w++)
      if (!template_known[w] || template_shadow[w] != template_mem[set * TEMPLATE_WORDS + w])
        reg_write(ADDR_TEMPLATE + 16'(w), template_mem[set * TEMPLATE_WORDS + w]);
  endtask

  // Registers for compensated traffic with register set 'set', ENABLE last
  task automatic configure(int set);
    if (!ctrl_known || ctrl_enable)
      set_enable(1'b0);
    wait_not_busy();
    load_thresholds(CHANNEL_THRESHOLD);
    load_gains(set);
    load_template(set);
    set_enable(1'b1);
    if (register_set() != set)
      fail($sformatf("register set %0d did not load", set));
  endtask

  // ---------------------------------------------------------------------------
  // Resets

  task automatic clk_reset(real offset_ns, int cycles);
    @(posedge clk);
    #(offset_ns);
    rst_n = 1'b0;
    clk_reset_count++;
    #(cycles * period_ns);
    rst_n = 1'b1;
    flush_for_clk_reset();
  endtask

  task automatic rclk_reset(real offset_ns, int cycles);
    @(posedge rclk);
    #(offset_ns);
    rrst_n = 1'b0;
    rclk_reset_count++;
    #(cycles * rclk_period_ns);
    rrst_n = 1'b1;
  endtask

  // Both resets from the same instant, each for its own number of cycles
  task automatic both_resets(real offset_ns, int clk_cycles, int rclk_cycles);
    @(posedge clk);
    #(offset_ns);
    fork
      begin
        rst_n = 1'b0;
        clk_reset_count++;
        #(clk_cycles * period_ns);
        rst_n = 1'b1;
        flush_for_clk_reset();
      end
      begin
        rrst_n = 1'b0;
        rclk_reset_count++;
        #(rclk_cycles * rclk_period_ns);
        rrst_n = 1'b1;
      end
    join
  endtask

  // An offset within the clk cycle, as a fraction of the period
  function automatic real clk_offset(int n);
    real fractions [6] = '{0.03, 0.22, 0.43, 0.64, 0.84, 0.98};
    return fractions[n % 6] * period_ns;
  endfunction

  // ---------------------------------------------------------------------------
  // Waiting
  // A wait on the links counts only cycles in which neither link moves a bin, so its limit does not
  // depend on how much traffic is queued ahead of the event

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic link_cycle(inout int waited, inout longint moved);
    @(posedge clk);
    if (bins_in + out_transfers != moved) begin
      moved = bins_in + out_transfers;
      waited = 0;
    end
  endtask

  task automatic wait_input_idle();
    int waited = 0;
    longint moved = 0;
    while (keep_waiting(drive_queue.size() != 0 || drive_busy, waited, "the input driver to finish"))
      link_cycle(waited, moved);
  endtask

  task automatic wait_all_out();
    int waited = 0;
    longint moved = 0;
    wait_input_idle();
    while (keep_waiting(expect_queue.size() != 0 || rx_active, waited, "every expected profile to leave"))
      link_cycle(waited, moved);
  endtask

  task automatic wait_not_busy();
    int waited = 0;
    longint moved = 0;
    while (keep_waiting(busy_count > 0, waited, "the compensated profiles in flight to leave"))
      link_cycle(waited, moved);
  endtask

  task automatic wait_bin0(int count);
    int waited = 0;
    longint moved = 0;
    string what = $sformatf("bin 0 number %0d, %0d taken so far", count, bin0_count);
    while (keep_waiting(bin0_count < count, waited, what))
      link_cycle(waited, moved);
  endtask

  task automatic wait_output_bin(int profile_number, int bin);
    int waited = 0;
    longint moved = 0;
    string what = $sformatf("output bin %0d of profile %0d out", bin, profile_number);
    while (keep_waiting(rx_count < profile_number || (rx_count == profile_number && rx_active && rx_bin < bin),
                        waited, what))
      link_cycle(waited, moved);
  endtask

  task automatic wait_output_start(int profile_number);
    int waited = 0;
    longint moved = 0;
    string what = $sformatf("out_first of output profile %0d", profile_number);
    while (keep_waiting(!head_seen && rx_count < profile_number, waited, what))
      link_cycle(waited, moved);
  endtask

  task automatic wait_frame_bin(int bin);
    int waited = 0;
    longint moved = 0;
    string what = $sformatf("input bin %0d of the profile in frame", bin);
    while (keep_waiting(frame_bin < bin, waited, what))
      link_cycle(waited, moved);
  endtask

  task automatic wait_profiles_in(int count);
    int waited = 0;
    longint moved = 0;
    string what = $sformatf("input profile %0d to close", count);
    while (keep_waiting(profiles_in < count, waited, what))
      link_cycle(waited, moved);
  endtask

  // A fork branch that acts on a register access waits for its request
  task automatic wait_request(bit on_rclk);
    int waited = 0;
    while (keep_waiting(!reg_req, waited, "reg_req to rise", on_rclk ? RCLK_WAIT_LIMIT : WAIT_LIMIT))
      if (on_rclk)
        @(posedge rclk);
      else
        @(posedge clk);
  endtask

  // ---------------------------------------------------------------------------
  // Start-up

  task automatic load_case_data();
    $readmemh("tests/cases/profiles.hex", profile_mem);
    $readmemh("tests/cases/templates.hex", template_mem);
    for (int w = 0; w < TEMPLATE_WORDS; w++) begin
      template_shadow[w] = '0;
      template_known[w] = 1'b0;
    end
  endtask

  task automatic read_lanes();
    logic [31:0] data;
    reg_check(ADDR_ID, ID_VALUE, '1, "ID");
    reg_read(ADDR_CONFIG, data);
    lanes = int'(data[7:0]);
    $display("CONFIG reads %0d lanes", lanes);
    if (lanes == 6)
      $readmemh("tests/cases/expect_6.hex", expect_mem);
    else if (lanes == 8)
      $readmemh("tests/cases/expect_8.hex", expect_mem);
    else
      fail($sformatf("CONFIG gives %0d lanes, the cases cover 6 and 8", lanes));
  endtask

  task automatic start_up();
    rst_n = 1'b0;
    rrst_n = 1'b0;
    repeat (6) @(posedge rclk);
    rst_n = 1'b1;
    rrst_n = 1'b1;
    flush_for_clk_reset();
    monitor_on = 1'b1;
    repeat (10) @(posedge clk);
    checks_on = 1'b1;
    read_lanes();
  endtask

  task automatic finish_run(int minimum_profiles);
    int waited = 0;
    drive_queue.delete();
    ready_hold = 1'b0;
    ready_percent = 100;
    ready_period = 0;
    while ((drive_busy || expect_queue.size() != 0 || rx_active) && waited < 40000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 40000)
      fail($sformatf("%0d profiles still expected at the end", expect_queue.size() + int'(rx_active)));
    repeat (20) @(posedge clk);
    if (acks_seen != reg_completed)
      fail($sformatf("reg_ack rose %0d times for %0d completed accesses", acks_seen, reg_completed));
    if (profiles_checked < minimum_profiles)
      fail($sformatf("only %0d profiles were checked, the test needs %0d", profiles_checked, minimum_profiles));
    $display("run %s: %0d profiles in, %0d checked, %0d cut by resets, %0d early and %0d missing in_last",
             test_name, profiles_in, profiles_checked, profiles_cut, early_events, missing_events);
    $display("run %s: %0d register accesses, %0d clk resets, %0d rclk resets, %0d cycles",
             test_name, reg_accesses, clk_reset_count, rclk_reset_count, cycle - test_start_cycle);
    if (errors == 0 && test_number + 1 < tests.size()) begin
      start_next_test();
    end else begin
      run_passed = errors == 0;
      if (run_passed)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL");
      $finish;
    end
  endtask

  // The next test of a list starts from its own power-on reset, with the settings, counters and
  // random numbers of a run of its own
  function automatic void start_next_test();
    test_number++;
    test_start_cycle = cycle;
    cycle_limit = 400000;
    monitor_on = 1'b0;
    checks_on = 1'b0;
    timing_mode = 1'b0;
    test_mode = 1'b0;
    reg_fast_release = 1'b0;
    reg_hold_in_reset = 1'b0;
    stop_armed = 1'b0;
    ready_take = 0;
    drive_release = 1'b0;

    profiles_in = 0;
    profiles_checked = 0;
    profiles_cut = 0;
    early_events = 0;
    missing_events = 0;
    reg_accesses = 0;
    clk_reset_count = 0;
    rclk_reset_count = 0;
    latency_max = -1;
    latency_min = 1 << 30;
    latency_count = 0;
    spacing_max = -1;
    spacing_count = 0;
    previous_timed = 1'b0;

    // the first draw set the rclk phase in a run of its own
    seed_random();
    void'(random_word());
    test_name = tests[test_number];
    running = test_index(test_name);
    $display("run %s, seed %0d, test %0d of %0d", test_name, seed, test_number + 1, tests.size());
  endfunction

  // ---------------------------------------------------------------------------
  // Figures

  task automatic report_figures(bit figures);
    if (figures) begin
      $display("FIGURE latency_cycles %0d", latency_max);
      $display("FIGURE profile_cycles %0d", spacing_max);
    end else begin
      $display("latency %0d to %0d cycles over %0d profiles, spacing at most %0d cycles over %0d pairs",
               latency_min, latency_max, latency_count, spacing_max, spacing_count);
    end
    check_timing();
  endtask

  task automatic check_timing();
    if (latency_count == 0 || spacing_count == 0)
      fail("no timed profiles for the figures");
    if (latency_max > LATENCY_LIMIT)
      fail($sformatf("latency %0d cycles is above %0d", latency_max, LATENCY_LIMIT));
    if (spacing_max > SPACING_LIMIT)
      fail($sformatf("profile spacing %0d cycles is above %0d", spacing_max, SPACING_LIMIT));
    if (latency_min != latency_max)
      fail($sformatf("latency varies from %0d to %0d cycles", latency_min, latency_max));
  endtask

  // ---------------------------------------------------------------------------
  // Runs

  function automatic int w_profile(int n);
    int general [8] = '{P_W0, P_W1, P_W2, P_W3, P_W4, P_W5, P_W6, P_W7};
    return general[n % 8];
  endfunction

  task automatic check_registers_reset(string what);
    reg_check(ADDR_CTRL, '0, '1, what);
    reg_check(ADDR_STATUS, '0, '1, what);
    for (int n = 0; n < 4; n++)
      reg_check(ADDR_THRESH + 16'(n), '0, '1, what);
    for (int n = 0; n < GAIN_ENTRIES; n++)
      reg_check(ADDR_GAIN + 16'(n), '0, '1, what);
  endtask

  task automatic wait_limited(ref bit flag, input int limit, input string what);
    int waited = 0;
    while (!flag && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!flag)
      fail($sformatf("%s did not happen within %0d cycles", what, limit));
  endtask

  // Workload: back-to-back profiles, then four channels at one profile each per 4,800 cycles
  task automatic test_workload();
    cycle_limit = 120000;
    start_up();
    configure(0);
    timing_mode = 1'b1;

    for (int n = 0; n < 8; n++)
      send(w_profile(n), 2'(n));
    wait_all_out();

    $display("FIGURE traffic_start_ns %0d", longint'($realtime));
    for (int round = 0; round < 3; round++)
      for (int chan = 0; chan < 4; chan++) begin
        send(w_profile(3 * round + chan + 1), 2'(chan));
        send_idle(1200 - BINS);
      end
    wait_all_out();
    $display("FIGURE traffic_end_ns %0d", longint'($realtime));

    report_figures(1'b1);
    finish_run(20);
  endtask

  // Lanes at odd, even and mixed first offsets, falling target counts, circular and flat peaks
  task automatic test_lanes();
    int start;
    cycle_limit = 80000;
    start_up();
    configure(0);
    timing_mode = 1'b1;
    start = bin0_count;

    send(P_ODD, 2'd0);
    send(P_ODD_SHIFTED, 2'd0);
    send(P_ODD, 2'd0);
    send(P_EVEN, 2'd0);
    send(P_MIXED, 2'd0);
    send(P_EDGE, 2'd0);
    send(P_ODD_SHIFTED, 2'd0);
    send(P_EVEN, 2'd0);
    send(P_ODD, 2'd0);

    send(P_T8, 2'd0);
    send(P_T7, 2'd0);
    send(P_T6, 2'd0);
    send(P_T5, 2'd0);
    send(P_T0, 2'd0);
    send(P_T8, 2'd0);
    send(P_T8, 2'd0);

    send(P_T8, 2'd0);
    send(P_T2, 2'd0);
    send(P_T0, 2'd0);
    send(P_T8, 2'd0);

    send(P_WRAP_HIGH, 2'd0);
    send(P_WRAP_LOW, 2'd0);
    send(P_FLAT, 2'd0);
    send(P_FLAT_WRAP, 2'd0);
    send(P_FLAT, 2'd3);
    send(P_FLAT_WRAP, 2'd3);
    send(P_CONSTANT, 2'd3);
    send(P_CONSTANT, 2'd0);

    // the fifteenth profile passes disabled between two compensated ones
    wait_bin0(start + 14);
    set_enable(1'b0);
    wait_bin0(start + 15);
    set_enable(1'b1);

    wait_all_out();
    report_figures(1'b0);
    finish_run(28);
  endtask

  // Framing by in_last, thresholds per channel, and what is taken with bin 0
  task automatic test_framing();
    drive_t command;
    int start;
    int early_bins [4] = '{0, 1, 500, 1022};
    int extra_bins [3] = '{1, 3, 40};
    cycle_limit = 150000;
    start_up();
    configure(0);

    // targets in the last three bins, thresholds far apart
    send(P_TAIL, 2'd0);
    send(P_W0, 2'd1);
    send(P_TAIL, 2'd1);
    send(P_TAIL, 2'd0);
    send(P_TAIL, 2'd2);
    send(P_TAIL, 2'd3);
    send(P_TAIL, 2'd1);
    send(P_TAIL, 2'd0);
    wait_all_out();
    check_status('0, "STATUS before any framing error");

    // early in_last
    for (int n = 0; n < 4; n++) begin
      command = profile_command(P_W1, 2'(n));
      command.last_bin = early_bins[n];
      send_command(command);
      send(w_profile(n + 2), 2'(n));
    end

    // in_last two bins after a target, whose candidate is still on its way into the list
    command = profile_command(P_T8, 2'd0);
    command.last_bin = 172;
    send_command(command);
    send(P_T2, 2'd0);
    wait_all_out();
    check_status(STATUS_EARLY, "EARLY_LAST after early in_last");
    reg_write(ADDR_STATUS, '0);
    check_status(STATUS_EARLY, "EARLY_LAST after writing 0");
    reg_write(ADDR_STATUS, STATUS_MISSING | STATUS_DROPPED);
    check_status(STATUS_EARLY, "EARLY_LAST after clearing other bits");
    reg_write(ADDR_STATUS, STATUS_EARLY);
    check_status('0, "EARLY_LAST after clearing it");

    // late in_last
    for (int n = 0; n < 3; n++) begin
      command = profile_command(P_W3, 2'd1);
      command.last_bin = -1;
      command.extra_bins = extra_bins[n];
      send_command(command);
      send(P_W4, 2'd2);
    end
    wait_all_out();
    check_status(STATUS_MISSING, "MISSING_LAST after late in_last");
    reg_write(ADDR_STATUS, STATUS_MISSING);
    check_status('0, "MISSING_LAST after clearing it");

    // missing in_last: the following profile is discarded through its in_last
    command = profile_command(P_W5, 2'd0);
    command.last_bin = -1;
    send_command(command);
    send(P_W6, 2'd1);
    send(P_W7, 2'd2);
    send(P_W0, 2'd3);
    wait_all_out();
    check_status(STATUS_MISSING, "MISSING_LAST after a missing in_last");

    // missing in_last, then a short profile that ends the discard
    command = profile_command(P_W1, 2'd0);
    command.last_bin = -1;
    send_command(command);
    command = profile_command(P_W2, 2'd0);
    command.last_bin = 10;
    send_command(command);
    send(P_W3, 2'd0);
    wait_all_out();
    reg_check(ADDR_STATUS, STATUS_MISSING, STATUS_MISSING, "MISSING_LAST after a discard ended early");
    reg_write(ADDR_STATUS, STATUS_STICKY);
    check_status('0, "STATUS after clearing every bit");

    // clk reset in mid-profile, then good profiles
    start = bin0_count;
    send(P_W4, 2'd0);
    wait_bin0(start + 1);
    wait_frame_bin(500);
    clk_reset(clk_offset(2), 6);
    configure(0);
    send(P_W5, 2'd0);
    send(P_W6, 2'd1);
    wait_all_out();

    // channel, ENABLE and threshold are taken with bin 0
    start = bin0_count;
    command = profile_command(P_W0, 2'd2);
    command.chan_switch_bin = 300;
    send_command(command);
    send(P_W1, 2'd0);
    send(P_W2, 2'd0);
    send(P_W3, 2'd0);
    send(P_W4, 2'd0);
    send(P_W5, 2'd0);
    send(P_W6, 2'd0);
    wait_bin0(start + 2);
    set_enable(1'b0);
    wait_bin0(start + 3);
    set_enable(1'b1);
    wait_bin0(start + 5);
    reg_write(ADDR_THRESH, SWAPPED_THRESHOLD[0]);
    wait_bin0(start + 6);
    reg_write(ADDR_THRESH, CHANNEL_THRESHOLD[0]);
    wait_all_out();
    finish_run(30);
  endtask

  // Output stall between profiles: the waiting target list must survive
  task automatic stall_overwrite_case(int release_offset);
    drive_t held;
    int first;
    wait_all_out();
    first = rx_count + 1;
    held = profile_command(P_W2, 2'd2);
    held.hold_bin = BINS - 1;
    send(P_W0, 2'd0);
    send(P_W1, 2'd1);
    send_command(held);
    stop_profile = first;
    stop_bin = BINS - 1;
    stop_armed = 1'b1;
    wait_limited(ready_hold, 6000, "the stop before bin 1023 of the first profile");
    wait_limited(drive_holding, 6000, "input of the third profile up to bin 1022");
    if (release_offset <= 0) begin
      drive_release = 1'b1;
      wait_cycles(-release_offset);
    end
    ready_take = 1;
    if (release_offset > 0) begin
      wait_cycles(release_offset);
      drive_release = 1'b1;
    end
    wait_cycles(400 - (release_offset > 0 ? release_offset : 0));
    ready_hold = 1'b0;
    wait_all_out();
  endtask

  // Input gap, then an output stall before the first profile's last step
  task automatic gap_stall_case(int gap, int stop);
    int first;
    wait_all_out();
    first = rx_count + 1;
    send(P_W3, 2'd0);
    send_idle(gap);
    send(P_W4, 2'd1);
    stop_profile = first;
    stop_bin = stop;
    stop_armed = 1'b1;
    wait_limited(ready_hold, 6000, "the stop near the end of the first profile");
    wait_cycles(400);
    ready_hold = 1'b0;
    wait_all_out();
  endtask

  // Output stall once the first profile has issued its last step. The FIFO and the read pipeline
  // then hold its last eleven bins, so the second profile cannot start until the stall ends, and
  // the third one completes behind it and waits for its list copy for 'hold' cycles more. The
  // three differ in channel and the third in ENABLE.
  task automatic backlog_case(int hold);
    int first;
    int start;
    int closed;
    int waited = 0;
    wait_all_out();
    first = rx_count + 1;
    start = bin0_count;
    closed = profiles_in;
    send(P_W5, 2'd0);
    send_idle(300);
    send(P_W6, 2'd3);
    send(P_W7, 2'd2);
    stop_profile = first;
    stop_bin = BINS - 11;
    stop_armed = 1'b1;
    wait_bin0(start + 2);
    set_enable(1'b0);
    wait_limited(ready_hold, 6000, "the stop eleven bins before the end of the first profile");
    while (profiles_in < closed + 3 && waited < 3000) begin
      @(posedge clk);
      waited++;
    end
    if (profiles_in < closed + 3)
      fail("the third profile did not complete behind the output stall");
    wait_cycles(hold);
    ready_hold = 1'b0;
    wait_all_out();
    set_enable(1'b1);
  endtask

  task automatic test_stall();
    drive_t command;
    int stalls_before;
    int release_offsets [4] = '{-20, 0, 5, 200};
    int gaps [4] = '{300, 300, 280, 330};
    int stops [4] = '{1023, 1020, 1016, 1022};
    cycle_limit = 150000;
    start_up();
    configure(0);

    // single-cycle stalls
    ready_period = 5;
    send(P_W0, 2'd0);
    send(P_W1, 2'd1);
    send(P_W2, 2'd2);
    wait_all_out();
    ready_period = 0;

    // many stalls and input gaps
    ready_percent = 45;
    for (int n = 0; n < 3; n++) begin
      command = profile_command(w_profile(n + 3), 2'(n + 1));
      command.gap_percent = 25;
      send_command(command);
    end
    wait_all_out();
    ready_percent = 100;

    // a stall longer than a profile
    stalls_before = in_stall_cycles;
    ready_hold = 1'b1;
    for (int n = 0; n < 4; n++)
      send(w_profile(n + 5), 2'(n));
    wait_cycles(3000);
    if (in_stall_cycles == stalls_before)
      fail("in_ready never fell during a 3,000-cycle output stall");
    ready_hold = 1'b0;
    wait_all_out();

    for (int n = 0; n < 4; n++)
      stall_overwrite_case(release_offsets[n]);
    for (int n = 0; n < 4; n++)
      gap_stall_case(gaps[n], stops[n]);
    backlog_case(20);
    backlog_case(21);
    check_status('0, "STATUS after the output stalls");
    finish_run(36);
  endtask

  // Template writes paced against the coefficients of disabled profiles, which the CORDIC still
  // works through. Back-to-back profiles close 1,024 cycles apart, so each close moves one clk
  // cycle against rclk. A write every 11 rclk cycles steps across the 36-cycle coefficient
  // spacing, and the runs start 0, 3, 6 or 9 rclk cycles after a close, so that some write lands
  // on a coefficient at every phase between the clocks.
  task automatic template_behind_coefficients(int set);
    localparam int RUNS = 12;
    localparam int RUN_WRITES = 12;
    localparam int WRITE_SPACING = 11;
    int delays [RUNS] = '{0, 0, 0, 3, 3, 3, 6, 6, 6, 9, 9, 9};
    int closed = profiles_in;
    int word = 0;

    for (int n = 0; n < RUNS; n++)
      send(w_profile(n), 2'(n));

    for (int n = 0; n < RUNS; n++) begin
      wait_profiles_in(closed + n + 1);
      repeat (delays[n] + 1) @(posedge rclk);
      for (int k = 0; k < RUN_WRITES; k++) begin
        fork
          reg_write(ADDR_TEMPLATE + 16'(word), template_mem[set * TEMPLATE_WORDS + word]);
          repeat (WRITE_SPACING) @(posedge rclk);
        join
        word++;
      end
    end
    wait_all_out();
  endtask

  // Every register, sticky bits, dropped writes, BUSY and both register sets
  task automatic test_registers();
    int start;
    logic [31:0] unlisted [11] = '{32'h0004, 32'h000F, 32'h0014, 32'h0020, 32'h003F, 32'h0060,
                                   32'h0100, 32'h01FF, 32'h0400, 32'h8003, 32'hFFFF};
    logic [31:0] patterns [4] = '{32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'hFFFF_FFFF, 32'h0000_0001};
    logic [15:0] gain;
    cycle_limit = 150000;
    start_up();

    // read-only registers
    reg_write(ADDR_ID, 32'h1234_5678);
    reg_check(ADDR_ID, ID_VALUE, '1, "ID after a write");
    reg_write(ADDR_CONFIG, 32'h0000_00FF);
    reg_check(ADDR_CONFIG, 32'(lanes), '1, "CONFIG after a write");
    check_registers_reset("reset value");

    // read-write registers
    set_enable(1'b1);
    reg_check(ADDR_CTRL, 32'h1, 32'h1, "CTRL.ENABLE set");
    set_enable(1'b0);
    reg_check(ADDR_CTRL, 32'h0, 32'h1, "CTRL.ENABLE clear");
    for (int n = 0; n < 4; n++) begin
      reg_write(ADDR_THRESH + 16'(n), patterns[n]);
      reg_check(ADDR_THRESH + 16'(n), patterns[n], '1, "THRESH");
    end
    for (int n = 0; n < GAIN_ENTRIES; n++) begin
      gain = 16'(n * 16'h0811 + 16'h8001);
      reg_write(ADDR_GAIN + 16'(n), {16'hABCD, gain});
      reg_check(ADDR_GAIN + 16'(n), {16'h0000, gain}, '1, "GAIN with its upper bits");
    end

    // unlisted addresses and the template read as 0
    foreach (unlisted[n]) begin
      reg_write(16'(unlisted[n]), 32'hFFFF_FFFF);
      reg_check(16'(unlisted[n]), '0, '1, "an unlisted address");
    end
    reg_check(ADDR_TEMPLATE, '0, '1, "TEMPLATE0");
    reg_check(ADDR_TEMPLATE + 16'h1FF, '0, '1, "TEMPLATE511");
    for (int n = 0; n < 4; n++)
      reg_check(ADDR_THRESH + 16'(n), patterns[n], '1, "THRESH after unlisted writes");
    reg_check(ADDR_GAIN, {16'h0000, 16'h8001}, '1, "GAIN0 after unlisted writes");
    reg_check(ADDR_CONFIG, 32'(lanes), '1, "CONFIG after unlisted writes");
    reg_check(ADDR_CTRL, '0, 32'h1, "CTRL after unlisted writes");

    // second register set
    configure(1);
    for (int n = 0; n < 4; n++) begin
      send(P_W6, 2'(n));
      send(P_W7, 2'(3 - n));
    end
    wait_all_out();

    // first register set again, partly written while coefficients go out
    set_enable(1'b0);
    wait_not_busy();
    load_thresholds(CHANNEL_THRESHOLD);
    load_gains(0);
    template_behind_coefficients(0);
    load_template(0);
    set_enable(1'b1);
    if (register_set() != 0)
      fail("register set 0 did not load");

    // BUSY follows a compensated profile from bin 0 to its last output bin
    check_status('0, "STATUS while idle");
    start = bin0_count;
    send(P_W0, 2'd0);
    wait_bin0(start + 1);
    wait_cycles(100);
    check_status(STATUS_BUSY, "BUSY during input");
    wait_output_bin(rx_count + 1, 500);
    check_status(STATUS_BUSY, "BUSY during output");
    wait_all_out();
    wait_cycles(20);
    check_status('0, "BUSY after the last output bin");

    // writes dropped while ENABLE is set
    reg_write(ADDR_GAIN + 16'd3, {16'h0000, ~GAIN_SET_0[3]});
    reg_check(ADDR_GAIN + 16'd3, {16'h0000, GAIN_SET_0[3]}, '1, "GAIN3 after a dropped write");
    check_status(STATUS_DROPPED, "WRITE_DROPPED after a gain write with ENABLE set");
    reg_write(ADDR_STATUS, '0);
    check_status(STATUS_DROPPED, "WRITE_DROPPED after writing 0");
    reg_write(ADDR_STATUS, STATUS_DROPPED);
    check_status('0, "WRITE_DROPPED after clearing it");
    reg_write(ADDR_TEMPLATE + 16'd7, ~template_mem[7]);
    check_status(STATUS_DROPPED, "WRITE_DROPPED after a template write with ENABLE set");
    reg_write(ADDR_STATUS, STATUS_DROPPED);

    // writes dropped while BUSY with ENABLE clear
    start = bin0_count;
    send(P_W1, 2'd1);
    wait_bin0(start + 1);
    set_enable(1'b0);
    reg_write(ADDR_GAIN + 16'd4, {16'h0000, ~GAIN_SET_0[4]});
    reg_write(ADDR_TEMPLATE + 16'd9, ~template_mem[9]);
    check_status(STATUS_DROPPED | STATUS_BUSY, "WRITE_DROPPED while BUSY");
    wait_all_out();
    wait_cycles(20);
    check_status(STATUS_DROPPED, "BUSY after the output");
    reg_check(ADDR_GAIN + 16'd4, {16'h0000, GAIN_SET_0[4]}, '1, "GAIN4 after a write dropped while BUSY");
    reg_write(ADDR_STATUS, STATUS_DROPPED);

    // disabled traffic does not hold writes back
    start = bin0_count;
    send(P_W2, 2'd2);
    wait_bin0(start + 1);
    wait_cycles(50);
    check_status('0, "BUSY during a disabled profile");
    reg_write(ADDR_GAIN + 16'd5, 32'h0000_1357);
    reg_check(ADDR_GAIN + 16'd5, 32'h0000_1357, '1, "GAIN5 written during a disabled profile");
    reg_write(ADDR_GAIN + 16'd5, {16'h0000, GAIN_SET_0[5]});
    check_status('0, "STATUS after writes during a disabled profile");
    wait_all_out();

    // template and gains intact after the dropped writes
    set_enable(1'b1);
    send(P_W6, 2'd0);
    send(P_W7, 2'd3);
    wait_all_out();

    // sticky framing bits together
    begin
      drive_t command = profile_command(P_W0, 2'd0);
      command.last_bin = 100;
      send_command(command);
      send(P_W1, 2'd1);
      command = profile_command(P_W2, 2'd2);
      command.last_bin = -1;
      command.extra_bins = 2;
      send_command(command);
      send(P_W3, 2'd3);
    end
    wait_all_out();
    check_status(STATUS_EARLY | STATUS_MISSING, "both framing bits");
    reg_write(ADDR_STATUS, STATUS_EARLY);
    check_status(STATUS_MISSING, "MISSING_LAST after clearing EARLY_LAST");
    reg_write(ADDR_STATUS, STATUS_MISSING);
    check_status('0, "STATUS after clearing both");
    finish_run(16);
  endtask

  // clk reset alone at offsets within the cycle, in input, CORDIC and output traffic
  task automatic reset_scenario(int scenario);
    int first;
    int start;
    int lengths [8] = '{4, 6, 4, 9, 4, 5, 150, 4};
    wait_all_out();
    first = rx_count + 1;
    start = bin0_count;
    case (scenario)
      0: begin
        send(P_W0, 2'd0);
        wait_bin0(start + 1);
        wait_frame_bin(500);
      end
      1: begin
        send(P_W1, 2'd1);
        send(P_W2, 2'd2);
        wait_output_bin(first, 300);
      end
      2: begin
        start = profiles_in;
        send(P_W3, 2'd3);
        wait_profiles_in(start + 1);
        wait_cycles(60);
      end
      3: begin
        send(P_W4, 2'd0);
        wait_output_bin(first, 700);
      end
      4: begin
        send_idle(10);
        send(P_W5, 2'd1);
        wait_bin0(start + 1);
      end
      5: begin
        send(P_W6, 2'd2);
        wait_output_bin(first, 1020);
      end
      6: begin
        send(P_W7, 2'd3);
        send(P_W0, 2'd0);
        wait_output_bin(first, 100);
      end
      default: begin
        send(P_W1, 2'd1);
        wait_output_start(first);
      end
    endcase

    // the next profile is presented in the first cycle after the reset
    drive_queue.delete();
    send(w_profile(scenario + 3), 2'(scenario));
    clk_reset(clk_offset(scenario), lengths[scenario]);
    reg_check(ADDR_CTRL, '0, '1, "CTRL in the first rclk cycle after a clk reset");
    if (scenario == 0)
      check_registers_reset("registers after a clk reset");
    configure(0);
    send(w_profile(scenario + 4), 2'd2);
    send(w_profile(scenario + 5), 2'd1);
  endtask

  task automatic test_reset_clk();
    cycle_limit = 150000;
    start_up();
    configure(0);
    send(P_W0, 2'd0);
    send(P_W1, 2'd1);
    for (int scenario = 0; scenario < 8; scenario++)
      reset_scenario(scenario);
    wait_all_out();

    // clk reset in each part of a template write
    set_enable(1'b0);
    for (int n = 0; n < 12; n++) begin
      int word = (n * 43 + 5) % TEMPLATE_WORDS;
      fork
        reg_write(ADDR_TEMPLATE + 16'(word), ~template_mem[word]);
        begin
          wait_request(1'b0);
          wait_cycles(3 * n);
          clk_reset(clk_offset(n), 4);
        end
      join
      reg_write(ADDR_TEMPLATE + 16'(word), template_mem[word]);
    end
    configure(0);
    send(P_W2, 2'd0);
    send(P_W3, 2'd3);
    send(P_W4, 2'd2);
    wait_all_out();
    finish_run(25);
  endtask

  // rclk reset alone: traffic carries on and the port recovers
  task automatic test_reset_reg();
    drive_t command;
    cycle_limit = 100000;
    start_up();
    configure(0);
    for (int n = 0; n < 7; n++) begin
      command = profile_command(w_profile(n), 2'(n));
      command.gap_percent = 3;
      send_command(command);
    end
    wait_cycles(500);

    rclk_reset(13.0, 6);
    reg_check(ADDR_ID, ID_VALUE, '1, "ID in the first rclk cycle after an rclk reset");
    reg_check(ADDR_THRESH + 16'd1, CHANNEL_THRESHOLD[1], '1, "THRESH1 over an rclk reset");

    for (int d = 0; d < 14; d++) begin
      fork
        begin
          logic [31:0] data;
          bit done;
          if (d % 2 == 0) begin
            reg_access(1'b0, ADDR_THRESH + 16'd1, '0, data, done);
            if (done && data !== CHANNEL_THRESHOLD[1])
              fail($sformatf("THRESH1 reads %h across an rclk reset", data));
          end else begin
            reg_access(1'b1, ADDR_CTRL, 32'h1, data, done);
          end
        end
        begin
          wait_request(1'b1);
          repeat (d) @(posedge rclk);
          rclk_reset(real'(random_below(3900)) / 100.0, 4 + d % 3);
        end
      join
      reg_check(ADDR_ID, ID_VALUE, '1, "ID in the first rclk cycle after an rclk reset");
      reg_check(ADDR_CTRL, 32'h1, '1, "CTRL over an rclk reset");
    end

    // a request held through the reset is taken again after it and completes
    reg_hold_in_reset = 1'b1;
    for (int d = 0; d < 8; d++) begin
      fork
        begin
          logic [31:0] data;
          bit done;
          if (d % 2 == 0) begin
            reg_access(1'b0, ADDR_THRESH + 16'd1, '0, data, done);
            if (!done || data !== CHANNEL_THRESHOLD[1])
              fail($sformatf("a read of THRESH1 held through an rclk reset returned %h, done %b", data, done));
          end else begin
            reg_access(1'b1, ADDR_CTRL, 32'h1, data, done);
            if (!done)
              fail("a write of CTRL held through an rclk reset did not complete");
          end
        end
        begin
          wait_request(1'b1);
          repeat (d) @(posedge rclk);
          rclk_reset(real'(random_below(3900)) / 100.0, 4 + d % 3);
        end
      join
    end
    reg_hold_in_reset = 1'b0;
    reg_check(ADDR_CTRL, 32'h1, '1, "CTRL after writes held through rclk resets");
    wait_all_out();
    reg_check(ADDR_THRESH + 16'd3, CHANNEL_THRESHOLD[3], '1, "THRESH3 at the end");
    finish_run(7);
  endtask

  // Resets in each cycle of a register transfer between the clocks
  // Register write with a four-cycle clk reset starting delay cycles after the request
  task automatic write_under_clk_reset(input logic [15:0] address, input logic [31:0] value,
                                       input int delay, input int phase);
    logic [31:0] data;
    bit done;
    fork
      begin
        reg_access(1'b1, address, value, data, done);
        if (!done)
          fail($sformatf("a write with a clk reset %0d cycles in did not complete", delay));
      end
      begin
        wait_request(1'b0);
        wait_cycles(delay);
        clk_reset(clk_offset(phase), 4);
      end
    join
  endtask

  task automatic test_reset_cross();
    logic [31:0] data;
    bit done;
    cycle_limit = 100000;
    start_up();

    for (int d = 0; d < 36; d++) begin
      reg_write(ADDR_GAIN + 16'd5, 32'h0000_5A3C);
      fork
        begin
          reg_access(1'b0, ADDR_GAIN + 16'd5, '0, data, done);
          if (!done)
            fail($sformatf("a read with a clk reset %0d cycles in did not complete", d));
          else if (data !== 32'h0000_5A3C && data !== '0)
            fail($sformatf("a read with a clk reset %0d cycles in returned %h", d, data));
        end
        begin
          wait_request(1'b0);
          wait_cycles(d);
          clk_reset(clk_offset(d), 4 + d % 3);
        end
      join
      reg_check(ADDR_ID, ID_VALUE, '1, "ID after a clk reset in a read");
      reg_check(ADDR_GAIN + 16'd5, '0, '1, "GAIN5 after a clk reset");

      write_under_clk_reset(ADDR_THRESH + 16'd2, 32'h1357_2468, d, d + 3);
      reg_read(ADDR_THRESH + 16'd2, data);
      if (data !== 32'h1357_2468 && data !== '0)
        fail($sformatf("THRESH2 holds %h after a clk reset %0d cycles into its write", data, d));
      reg_check(ADDR_CTRL, '0, '1, "CTRL after a clk reset in a write");
    end

    for (int d = 0; d < 12; d++) begin
      reg_write(ADDR_GAIN + 16'd6, 32'h0000_A5C3);
      fork
        begin
          reg_access(1'b0, ADDR_GAIN + 16'd6, '0, data, done);
          if (done && data !== 32'h0000_A5C3)
            fail($sformatf("a read with an rclk reset %0d cycles in returned %h", d, data));
        end
        begin
          wait_request(1'b1);
          repeat (d) @(posedge rclk);
          rclk_reset(real'(random_below(3900)) / 100.0, 4);
        end
      join
      reg_check(ADDR_GAIN + 16'd6, 32'h0000_A5C3, '1, "GAIN6 in the first rclk cycle after an rclk reset");

      fork
        reg_access(1'b1, ADDR_THRESH + 16'd2, 32'h2468_1357 ^ 32'(d), data, done);
        begin
          wait_request(1'b1);
          repeat (d) @(posedge rclk);
          rclk_reset(real'(random_below(3900)) / 100.0, 4);
        end
      join
      reg_read(ADDR_THRESH + 16'd2, data);
      if (data !== (32'h2468_1357 ^ 32'(d)) && data !== thresh_value[2])
        fail($sformatf("THRESH2 holds %h after an rclk reset %0d cycles into its write", data, d));
      reg_write(ADDR_THRESH + 16'd2, '0);
    end

    // clk reset in each cycle of a write, fast requester
    // The reset can drop the acknowledge and raise it again after the port has finished. With
    // reg_req already low by then, reg_ack must not rise a second time.
    reg_fast_release = 1'b1;
    for (int d = 0; d < 12; d++)
      write_under_clk_reset(ADDR_THRESH + 16'd1, 32'h0F1E_2D3C ^ 32'(d), d, d);
    reg_fast_release = 1'b0;

    // both resets together in a transfer
    for (int d = 0; d < 12; d += 2) begin
      fork
        reg_access(1'b1, ADDR_GAIN + 16'd7, 32'h0000_0F0F, data, done);
        begin
          wait_request(1'b0);
          wait_cycles(3 * d);
          both_resets(clk_offset(d), 4, 4);
        end
      join
      reg_check(ADDR_ID, ID_VALUE, '1, "ID after both resets");
      reg_read(ADDR_GAIN + 16'd7, data);
      if (data !== 32'h0000_0F0F && data !== '0)
        fail($sformatf("GAIN7 holds %h after both resets", data));
    end

    send(P_W0, 2'd0);
    send(P_W1, 2'd3);
    wait_all_out();
    finish_run(2);
  endtask

  // A time against an event
  function automatic string against(real ns);
    return ns < 0.0 ? $sformatf("%0.1f ns before", -ns) : $sformatf("%0.1f ns after", ns);
  endfunction

  // TEMPLATE writes with a clk reset that falls in each clk cycle of the access, three times a
  // cycle, from before reg_req rises until after reg_ack. ENABLE is 0 on both sides of a clk
  // reset and the templates have no reset, so every acknowledged write must end in the macros.
  // Each step writes its own word over the complement of its value, and one profile with a
  // single target at bin 0 reads every word back (output bins 2w and 2w+1 carry word w).
  task automatic test_reset_template();
    localparam int CYCLES = 36;
    localparam int STEPS = 3 * CYCLES;
    int words [STEPS];
    real from_request [STEPS];
    real from_ack [STEPS];
    cycle_limit = 60000;
    start_up();
    configure(0);
    set_enable(1'b0);
    wait_not_busy();

    // complemented words
    for (int step = 0; step < STEPS; step++) begin
      words[step] = (step * 149 + 7) % TEMPLATE_WORDS;
      reg_write(ADDR_TEMPLATE + 16'(words[step]), ~template_mem[words[step]]);
    end

    // The request rises 60 ns after the fork, at a falling rclk edge. Step 0 lowers rst_n in the
    // first clk cycle of the fork.
    for (int step = 0; step < STEPS; step++) begin
      int word = words[step];
      logic [31:0] data;
      bit done;
      repeat (6) @(posedge rclk);
      fork
        begin
          @(posedge rclk);
          reg_access(1'b1, ADDR_TEMPLATE + 16'(word), template_mem[word], data, done);
        end
        begin
          wait_cycles(step / 3);
          clk_reset(clk_offset(2 * (step % 3)), 4);
        end
      join
      from_request[step] = clk_reset_fall_ns - request_rise_ns;
      from_ack[step] = clk_reset_fall_ns - ack_rise_ns;
      if (!done)
        fail($sformatf("the write of TEMPLATE%0d did not complete, rst_n fell %s reg_req rose",
                       word, against(from_request[step])));

      // carried out in every phase
      template_shadow[word] = template_mem[word];
      template_known[word] = 1'b1;
    end
    if (from_request[0] >= 0.0)
      fail("bench setup: the first reset of the sweep falls after reg_req rises");
    if (from_ack[STEPS - 1] <= 0.0)
      fail("bench setup: the last reset of the sweep falls before reg_ack rises");

    // read back
    configure(0);
    send(P_PROBE, 2'd0);
    wait_all_out();
    for (int step = 0; step < STEPS; step++)
      foreach (rx_mismatch_bins[n])
        if (rx_mismatch_bins[n] / 2 == words[step]) begin
          fail($sformatf("TEMPLATE%0d lost an acknowledged write, rst_n fell %s reg_req rose and %s reg_ack rose",
                         words[step], against(from_request[step]), against(from_ack[step])));
          break;
        end
    $display("run %s: rst_n fell from %s reg_req rose to %s reg_ack rose", test_name,
             against(from_request[0]), against(from_ack[STEPS - 1]));
    finish_run(1);
  endtask

  // Resets at their minimum length, from a random state, alone and together
  task automatic random_inputs(int cycles);
    fork
      repeat (cycles) begin
        @(negedge clk);
        in_valid = random_word() % 2 == 1;
        in_data = random_word();
        in_last = random_below(50) == 0;
        in_chan = 2'(random_word());
        out_ready = random_word() % 2 == 1;
      end
      repeat (cycles / 3) begin
        @(negedge rclk);
        reg_req = random_below(4) == 0;
        reg_we = random_word() % 2 == 1;
        reg_addr = 16'(random_word());
        reg_wdata = random_word();
      end
    join
    in_valid = 1'b0;
    in_last = 1'b0;
    reg_req = 1'b0;
  endtask

  task automatic test_reset_min();
    int first;
    cycle_limit = 120000;
    if (test_number > 0)
      fail("bench setup: reset_min starts from the power-up state, so it must be the first test of a run");
    rst_n = 1'b1;
    rrst_n = 1'b1;
    random_inputs(300);
    both_resets(clk_offset(1), 4, 4);
    monitor_on = 1'b1;
    repeat (10) @(posedge clk);
    checks_on = 1'b1;
    read_lanes();
    check_registers_reset("registers after both resets from a random state");
    configure(0);
    send(P_W0, 2'd0);
    send(P_W1, 2'd1);
    send(P_W2, 2'd2);

    // clk reset alone in mid-traffic
    first = rx_count + 2;
    wait_output_bin(first, 200);
    clk_reset(clk_offset(3), 4);
    configure(0);
    send(P_W3, 2'd3);
    send(P_W4, 2'd0);
    send(P_W5, 2'd1);

    // rclk reset alone in a register access
    fork
      begin
        logic [31:0] data;
        bit done;
        reg_access(1'b0, ADDR_THRESH + 16'd1, '0, data, done);
        if (done && data !== CHANNEL_THRESHOLD[1])
          fail($sformatf("THRESH1 reads %h across a short rclk reset", data));
      end
      begin
        wait_request(1'b1);
        repeat (2) @(posedge rclk);
        rclk_reset(7.0, 4);
      end
    join
    reg_check(ADDR_ID, ID_VALUE, '1, "ID in the first rclk cycle after a short rclk reset");

    // both together in mid-traffic
    first = rx_count + 2;
    wait_output_bin(first, 400);
    both_resets(clk_offset(4), 4, 4);
    reg_check(ADDR_ID, ID_VALUE, '1, "ID in the first rclk cycle after both short resets");
    configure(0);
    send(P_W6, 2'd2);
    send(P_W7, 2'd3);
    send(P_W0, 2'd1);

    // overlapping, rclk reset first
    first = rx_count + 2;
    wait_output_bin(first, 600);
    fork
      rclk_reset(3.0, 4);
      begin
        wait_cycles(2);
        clk_reset(clk_offset(5), 4);
      end
    join
    configure(0);
    send(P_W1, 2'd2);
    send(P_W2, 2'd3);
    wait_all_out();

    // test mode: both resets bypass their synchronizers and act at the next edge
    test_mode = 1'b1;
    send(P_W3, 2'd0);
    wait_output_bin(rx_count + 1, 300);
    clk_reset(clk_offset(2), 4);
    rclk_reset(11.0, 4);
    reg_check(ADDR_ID, ID_VALUE, '1, "ID after an rclk reset in test mode");
    check_registers_reset("registers after a clk reset in test mode");
    configure(0);
    send(P_W4, 2'd1);
    send(P_W5, 2'd3);
    wait_all_out();
    test_mode = 1'b0;
    finish_run(7);
  endtask

  // Full scale, saturation, equal magnitudes, many candidates and every gain entry
  task automatic test_arith();
    int sweeps [6] = '{P_SWEEP0, P_SWEEP1, P_SWEEP2, P_SWEEP3, P_SWEEP4, P_SWEEP5};
    cycle_limit = 80000;
    start_up();
    configure(0);
    timing_mode = 1'b1;
    send(P_FULL_SCALE, 2'd1);
    send(P_SATURATE, 2'd1);
    send(P_SATURATE, 2'd0);
    send(P_TIES, 2'd0);
    send(P_NOISE, 2'd3);
    foreach (sweeps[n])
      send(sweeps[n], 2'd3);
    send(P_TAIL, 2'd3);
    wait_all_out();
    report_figures(1'b0);
    finish_run(12);
  endtask

  // Random traffic: channels, gaps, stalls, ENABLE changes, then framing errors
  task automatic test_random();
    localparam int PROFILES_SENT = 10;
    drive_t command;
    int last;
    cycle_limit = 120000;
    start_up();
    configure(0);

    last = bin0_count + PROFILES_SENT;
    for (int n = 0; n < PROFILES_SENT; n++) begin
      command = profile_command(w_profile(random_below(8)), 2'(random_below(4)));
      command.gap_percent = random_below(3) == 0 ? random_below(20) : 0;
      send_command(command);
    end

    // Each ENABLE change waits for one or two more bins 0, but for none past the last profile's,
    // because no later one comes and the fork would never join.
    fork
      repeat (8) begin
        ready_percent = 40 + random_below(61);
        wait_cycles(1000 + random_below(1000));
      end
      repeat (5) begin
        int next = bin0_count + 1 + random_below(2);
        wait_bin0(next < last ? next : last);
        set_enable(!ctrl_enable);
      end
    join
    ready_percent = 100;
    wait_all_out();
    set_enable(1'b1);

    for (int n = 0; n < 6; n++) begin
      command = profile_command(w_profile(random_below(8)), 2'(random_below(4)));
      case (random_below(3))
        0: command.last_bin = random_below(1023);
        1: begin
          command.last_bin = -1;
          command.extra_bins = 1 + random_below(30);
        end
        default: command.gap_percent = random_below(10);
      endcase
      send_command(command);
      send(w_profile(n), 2'(n));
    end
    ready_percent = 70;
    wait_all_out();
    finish_run(10);
  endtask

  // Each test in its own process, which starts when the list reaches it. Only listed tests wait for
  // their turn, because Verilator evaluates every pending wait again at each step. The call stays
  // inside the if, since Verilator splits a long process body between its top-level statements and
  // can then lose the join state of a fork there (a C++ build error).
  string test_names [12] = '{
    "workload",
    "lanes",
    "arith",
    "framing",
    "stall",
    "registers",
    "reset_clk",
    "reset_reg",
    "reset_cross",
    "reset_min",
    "random",
    "reset_template"
  };
  bit list_read = 1'b0;
  int running = -1;

  function automatic int test_index(string name);
    foreach (test_names[n])
      if (test_names[n] == name)
        return n;
    return -1;
  endfunction

  function automatic bit listed(int index);
    foreach (tests[n])
      if (test_index(tests[n]) == index)
        return 1'b1;
    return 1'b0;
  endfunction

  // +test takes one test or a comma-separated list, run in order
  function automatic void read_test_list();
    int from = 0;
    for (int n = 0; n <= test_list.len(); n++)
      if (n == test_list.len() || test_list[n] == ",") begin
        tests.push_back(test_list.substr(from, n - 1));
        from = n + 1;
      end
  endfunction

  initial begin
    wait (list_read);
    if (listed(0)) begin
      wait (running == 0);
      test_workload();
    end
  end

  initial begin
    wait (list_read);
    if (listed(1)) begin
      wait (running == 1);
      test_lanes();
    end
  end

  initial begin
    wait (list_read);
    if (listed(2)) begin
      wait (running == 2);
      test_arith();
    end
  end

  initial begin
    wait (list_read);
    if (listed(3)) begin
      wait (running == 3);
      test_framing();
    end
  end

  initial begin
    wait (list_read);
    if (listed(4)) begin
      wait (running == 4);
      test_stall();
    end
  end

  initial begin
    wait (list_read);
    if (listed(5)) begin
      wait (running == 5);
      test_registers();
    end
  end

  initial begin
    wait (list_read);
    if (listed(6)) begin
      wait (running == 6);
      test_reset_clk();
    end
  end

  initial begin
    wait (list_read);
    if (listed(7)) begin
      wait (running == 7);
      test_reset_reg();
    end
  end

  initial begin
    wait (list_read);
    if (listed(8)) begin
      wait (running == 8);
      test_reset_cross();
    end
  end

  initial begin
    wait (list_read);
    if (listed(9)) begin
      wait (running == 9);
      test_reset_min();
    end
  end

  initial begin
    wait (list_read);
    if (listed(10)) begin
      wait (running == 10);
      test_random();
    end
  end

  initial begin
    wait (list_read);
    if (listed(11)) begin
      wait (running == 11);
      test_reset_template();
    end
  end

  initial begin : main
    bit list_ok = 1'b1;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_list));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    seed_random();
    rclk_phase_ns = real'(random_below(4000)) / 100.0;
    $display("run %s, seed %0d, clk %0.3f ns, rclk %0.1f ns at %0.2f ns", test_list, seed, period_ns,
             rclk_period_ns, rclk_phase_ns);
    for (int n = 0; n < 4; n++) begin
      thresh_value[n] = '0;
      thresh_known[n] = 1'b0;
    end
    for (int n = 0; n < GAIN_ENTRIES; n++) begin
      gain_shadow[n] = '0;
      gain_known[n] = 1'b0;
    end
    load_case_data();

    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(rclk_phase_ns);
        forever #(rclk_period_ns / 2.0) rclk = ~rclk;
      end
    join_none

    // a test runs once in a process of its own, so a name may not repeat
    read_test_list();
    foreach (tests[n]) begin
      if (test_index(tests[n]) < 0) begin
        fail($sformatf("unknown test '%s'", tests[n]));
        list_ok = 1'b0;
      end
      for (int m = 0; m < n; m++)
        if (tests[m] == tests[n]) begin
          fail($sformatf("test %s is listed twice", tests[n]));
          list_ok = 1'b0;
        end
    end
    if (!list_ok) begin
      stop_run();
    end else begin
      test_name = tests[0];
      running = test_index(test_name);
      list_read = 1'b1;
    end
  end

endmodule
