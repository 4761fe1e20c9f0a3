`timescale 1ns / 1ps
// Self-checking top-level testbench of gdec, one test per run (+test=NAME)
`ifdef GDEC_X4
`define GDEC_TOP gdec_x4
`else
`define GDEC_TOP gdec
`endif

module gdec_tb;

  import gdec_tb_pkg::*;

  localparam int SCAN_CHAINS = 8 * LANES + 5;
  localparam int ERROR_LIMIT = 20;

  // Held-back last words outlast the decoding of a tails slice
  localparam int TAIL_WAIT = 6000;

  // A word every 250 cycles brings fewer bits than the decoder takes
  localparam int TRICKLE_GAP = 250;

  // Packets at each of the first edges after a reset
  localparam int RELEASE_EDGES = 7;

  // Reset pulses of each kind that hold no clock edge
  localparam int RESET_PULSES = 6;

  // The first slices of case lanes, lone and scattered points that are coded directly
  localparam int DIRECT_SLICES = 5;

  // NODES carries into its third byte here
  localparam int NODES_PAST = 65_536;

  // Busy share of the sustained window, in percent
  localparam real BUSY_SHARE_FLOOR = 75.0;

  // Longest wait for a word in or a point out while a case streams
  localparam longint PROGRESS_LIMIT = 200_000;
  localparam realtime RING_PERIOD = 10.0;

  // The ring clock starts off the core grid so that the two clocks slide past each other
  localparam realtime RING_PHASE = 3.217;

  logic                   core_clk;
  logic                   ring_clk;
  logic                   core_rst_n;
  logic                   ring_rst_n;
  logic [63:0]            s_axis_tdata;
  logic                   s_axis_tvalid;
  logic                   s_axis_tlast;
  logic                   s_axis_tready;
  logic [63:0]            m_axis_tdata;
  logic                   m_axis_tvalid;
  logic                   m_axis_tlast;
  logic                   m_axis_tready;
  logic [7:0]             ring_in_data;
  logic                   ring_in_valid;
  logic [7:0]             ring_out_data;
  logic                   ring_out_valid;
  logic                   scan_en;
  logic                   test_mode;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  `GDEC_TOP dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .ring_in_data  (ring_in_data),
    .ring_in_valid (ring_in_valid),
    .ring_out_data (ring_out_data),
    .ring_out_valid(ring_out_valid),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  gdec_tb_stream stream (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready)
  );

  gdec_tb_ring ring (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_data  (ring_in_data),
    .ring_in_valid (ring_in_valid),
    .ring_out_data (ring_out_data),
    .ring_out_valid(ring_out_valid)
  );

  real period_ns;
  string test_name;
  int seed;
  int errors;
  bit checks_on;
  bit finishing;
  bit scan_reported;
  realtime deadline;
  string phase;
  bit watch_progress;
  logic [31:0] random_state;

  // Register state the block must show
  int expect_done;
  int expect_dropped;
  logic [31:0] expect_bins;
  logic [31:0] expect_nodes;
  logic [31:0] expect_busy_min;
  bit counts_known;
  string counts_note;
  logic [31:0] final_bins;
  logic [31:0] final_busy;
  logic [31:0] final_nodes;

  // Calibration table in the block
  bit cal_loaded;
  logic [31:0] loaded_cal [128];

  // Clocks
  initial begin
    int period_ps;
    int high_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.8333;
    end
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    core_clk = 1'b0;
    forever begin
      #((period_ps - high_ps) * 1ps);
      core_clk = 1'b1;
      #(high_ps * 1ps);
      core_clk = 1'b0;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #(RING_PHASE);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2);
    end
  end

  // Error limit and watchdog
  initial begin
    forever begin
      #200;
      if (!finishing && total_errors() > ERROR_LIMIT) begin
        $display("ERROR %t more than %0d errors, run stopped", $realtime, ERROR_LIMIT);
        finish_bench();
      end
      if (!finishing && $realtime > deadline) begin
        fail($sformatf("watchdog expired in phase: %s (%s)", phase, stream.progress()));
        finish_bench();
      end
      if (!finishing && watch_progress && stream.cycle - stream.last_activity_cycle > PROGRESS_LIMIT) begin
        fail($sformatf("no word taken and no point out for %0d cycles in phase: %s (%s)", PROGRESS_LIMIT, phase,
                       stream.progress()));
        finish_bench();
      end
    end
  end

  // Scan outputs are quiet in functional mode
  always @(posedge core_clk) begin
    if (checks_on && !scan_reported && scan_out !== '0) begin
      fail($sformatf("scan_out is %b with scan_en low", scan_out));
      scan_reported = 1'b1;
    end
  end

  function automatic void fail(input string message);
    errors++;
    $display("ERROR %t %s", $realtime, message);
  endfunction

  function automatic int total_errors();
    return errors + stream.errors + ring.errors;
  endfunction

  function automatic int random_below(input int limit);
    random_state = shuffle(random_state);
    return int'(random_state % 32'(limit));
  endfunction

  function automatic void arm_watchdog(input string name, input realtime budget);
    phase = name;
    deadline = $realtime + budget;
  endfunction

  task automatic finish_bench();
    finishing = 1'b1;
    $display("FIGURE cycles %0d", stream.cycle);
    $display("run %s: %0d core cycles, %0t simulated, %0d errors", test_name, stream.cycle, $realtime, total_errors());
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Main sequence
  initial begin
    $timeformat(-9, 3, " ns", 12);
    errors = 0;
    checks_on = 1'b0;
    finishing = 1'b0;
    scan_reported = 1'b0;
    cal_loaded = 1'b0;
    expect_done = 0;
    expect_dropped = 0;
    expect_bins = 0;
    expect_nodes = 0;
    expect_busy_min = 0;
    counts_known = 1'b1;
    counts_note = "";
    deadline = 2_000.0;
    phase = "start";
    watch_progress = 1'b0;
    // The design's own assertions wait until the resets have reached every
    // register, since a random start leaves them meaningless before that
    $assertoff;

    // A definite falling edge a picosecond in clears the reset
    // synchronizers whatever value a random start gave the pins
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #1ps;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "sustained";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 32'h7E57_0000 ^ seed;
    if (random_state == 0) begin
      random_state = 1;
    end
    $display("test %s, seed %0d, core_clk period %0.4f ns", test_name, seed, period_ns);

    power_on();
    case (test_name)
      "sustained": test_sustained();
      "one_lane": test_one_lane();
      "idle": test_idle();
      "reset_core": test_reset_core();
      "reset_ring": test_reset_ring();
      "malformed": test_malformed();
      "ring": test_ring();
      "profiles": test_profiles();
      "shapes": test_cases_in_turn('{"depths", "dense", "aborts", "", ""}, 3);
      "lanes": test_lanes();
      "unbalanced": test_unbalanced();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

  // Both resets from time zero, checks once they have acted
  task automatic power_on();
    arm_watchdog("power-on reset", 2_000.0);
    repeat (4) @(posedge ring_clk);
    $asserton;
    checks_on = 1'b1;
    stream.enable_checks();
    ring.enable_checks();
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring.idle(12);
  endtask

  // Write crossing plus the shadow refresh
  task automatic settle();
    ring.idle(WRITE_SPACING + REFRESH_WAIT);
  endtask

  task automatic wait_core_cycles(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_points(input int count);
    stream.mark_activity();
    watch_progress = 1'b1;
    while (stream.expect_index < count) begin
      @(posedge core_clk);
    end
    watch_progress = 1'b0;
  endtask

  task automatic wait_finished();
    stream.mark_activity();
    watch_progress = 1'b1;
    while (!stream.finished()) begin
      @(posedge core_clk);
    end
    watch_progress = 1'b0;
  endtask

  // A run's own case, or the one that +case=NAME names in its place
  function automatic string run_case(input string name);
    string given;
    if ($value$plusargs("case=%s", given)) begin
      return given;
    end
    return name;
  endfunction

  // Case set-up: calibration, PROFILE and run
  task automatic load_case(input string name);
    bit ok;
    stream.load(name, ok);
    if (!ok) begin
      finish_bench();
    end
    if (stream.meta[6] != 32'hFFFF_FFFF && stream.meta[6] != stream.meta[8] + stream.meta[9]) begin
      fail($sformatf("case %s: meta gives %0d bins but %0d context and %0d bypass", name, stream.meta[6], stream.meta[8], stream.meta[9]));
    end
  endtask

  function automatic void add_case_counts(input int times = 1);
    expect_done += times * int'(stream.meta[4]);
    expect_dropped += times * int'(stream.meta[5]);
    if (stream.meta[6] == 32'hFFFF_FFFF || stream.meta[7] == 32'hFFFF_FFFF) begin
      counts_known = 1'b0;
      counts_note = $sformatf("case %s holds a slice of wrong length", stream.case_name);
    end else begin
      expect_bins += times * stream.meta[6];
      expect_nodes += times * stream.meta[7];
      expect_busy_min += times * (3 * stream.meta[8] + stream.meta[9]);
    end
  endfunction

  task automatic upload_calibration();
    logic [23:0] row;
    arm_watchdog("calibration upload", 80_000.0);
    ring.write_expect(REG_CAL_INDEX, 8'h00);
    for (int k = 0; k < 128; k++) begin
      row = stream.cal_rows[k][23:0];
      ring.write_expect(REG_CAL_ELEV, row[7:0]);
      ring.write_expect(REG_CAL_MIX, {row[15:12], row[11:8]});
      ring.write_expect(REG_CAL_OFFSET, row[23:16]);
      loaded_cal[k] = stream.cal_rows[k];
    end
    cal_loaded = 1'b1;
    settle();
    ring.read_expect(REG_CAL_INDEX, 8'h00);
  endtask

  task automatic check_checksum(input logic [15:0] expected);
    logic [31:0] value;
    ring.read_wide(REG_CAL_CHECKSUM, 2, value);
    if (value[15:0] !== expected) begin
      fail($sformatf("CAL_CHECKSUM reads 0x%04x, expected 0x%04x", value[15:0], expected));
    end
  endtask

  task automatic setup_case(input string name);
    bit same;
    load_case(name);
    add_case_counts();
    same = cal_loaded;
    for (int k = 0; k < 128; k++) begin
      if (loaded_cal[k] != stream.cal_rows[k]) begin
        same = 1'b0;
      end
    end
    if (!same) begin
      upload_calibration();
    end
    arm_watchdog("case set-up", 20_000.0);
    check_checksum(stream.meta[10][15:0]);
    ring.write_expect(REG_PROFILE, stream.meta[2][7:0]);
    settle();
    ring.read_expect(REG_PROFILE, stream.meta[2][7:0] & 8'h07);
    ring.write_expect(REG_CTRL, CTRL_RUN);
  endtask

  // Serial bound on the decoding time, from the case's own counts
  function automatic realtime case_budget(input int factor);
    longint cycles;
    if (stream.meta[7] == 32'hFFFF_FFFF || stream.meta[8] == 32'hFFFF_FFFF || stream.meta[9] == 32'hFFFF_FFFF) begin
      cycles = 600 * longint'(stream.input_count);
    end else begin
      cycles = 3 * longint'(stream.meta[8]) + longint'(stream.meta[9]) + 40 * longint'(stream.meta[7]);
    end
    cycles = factor * cycles + 50_000 + 8 * stream.expect_count + 2 * stream.input_count;
    return real'(cycles) * period_ns;
  endfunction

  task automatic stream_case(input int valid_percent, input int ready_percent, input int stall_permille, input int stall_max,
                             input bit serial);
    stream.configure(valid_percent, ready_percent, stall_permille, stall_max, serial);
    stream.start(stream.input_slices);
    arm_watchdog({"decoding case ", stream.case_name}, case_budget(1));
    wait_finished();
  endtask

  // Stop decoding and wait until the block reports stopped
  task automatic stop_block();
    logic [7:0] value;
    logic [7:0] response;
    int polls;
    arm_watchdog("stopping", 40_000.0);
    ring.write_expect(REG_CTRL, 8'h00);
    settle();
    polls = 0;
    do begin
      ring.read_register(REG_STATUS, value, response);
      polls++;
    end while ((response !== RESP_DONE || !value[1]) && polls < 100);
    if (!value[1]) begin
      fail($sformatf("STATUS 0x%02x does not show stopped after CTRL.run was cleared", value));
    end
  endtask

  // Status right after the last point, then every counter
  task automatic end_checks(input bit strict_idle);
    logic [7:0] expected_status;
    logic [7:0] value;
    logic [7:0] response;
    logic [31:0] wide;
    int polls;
    arm_watchdog("final register checks", 60_000.0);
    ring.idle(REFRESH_WAIT);
    expected_status = STATUS_RUN | STATUS_IDLE;
    if (strict_idle) begin
      ring.read_expect(REG_STATUS, expected_status);
    end else begin
      polls = 0;
      do begin
        ring.read_register(REG_STATUS, value, response);
        polls++;
      end while ((response !== RESP_DONE || value !== expected_status) && polls < 300);
      if (value !== expected_status) begin
        fail($sformatf("STATUS reads 0x%02x after the last point, expected 0x%02x", value, expected_status));
      end
    end

    ring.read_wide(REG_SLICES_DONE, 2, wide);
    if (wide[15:0] !== 16'(expect_done)) begin
      fail($sformatf("SLICES_DONE reads %0d, expected %0d", wide[15:0], expect_done));
    end
    ring.read_wide(REG_SLICES_DROPPED, 2, wide);
    if (wide[15:0] !== 16'(expect_dropped)) begin
      fail($sformatf("SLICES_DROPPED reads %0d, expected %0d", wide[15:0], expect_dropped));
    end
    ring.read_wide(REG_BINS, 4, final_bins);
    ring.read_wide(REG_BUSY_CYCLES, 4, final_busy);
    ring.read_wide(REG_NODES, 4, final_nodes);
    $display("counters: SLICES_DONE %0d, SLICES_DROPPED %0d, BINS %0d, BUSY_CYCLES %0d, NODES %0d",
             expect_done, expect_dropped, final_bins, final_busy, final_nodes);
    if (counts_known) begin
      if (final_bins !== expect_bins) begin
        fail($sformatf("BINS reads %0d, expected %0d", final_bins, expect_bins));
      end
      if (final_nodes !== expect_nodes) begin
        fail($sformatf("NODES reads %0d, expected %0d", final_nodes, expect_nodes));
      end
      if (final_busy < expect_busy_min) begin
        fail($sformatf("BUSY_CYCLES reads %0d, below the %0d that the bins take", final_busy, expect_busy_min));
      end
    end else begin
      $display("BINS, BUSY_CYCLES and NODES not compared: %s", counts_note);
    end
  endtask

  function automatic void print_window();
    $display("FIGURE window_start_ns %0.3f", stream.first_header_time);
    $display("FIGURE window_end_ns %0.3f", stream.last_point_time);
  endfunction

  // Register values after a core reset
  task automatic check_reset_values(input logic [7:0] cal_index);
    logic [31:0] wide;
    ring.read_expect(REG_CTRL, 8'h00);
    ring.read_expect(REG_PROFILE, 8'h07);
    ring.read_expect(REG_STATUS, STATUS_STOPPED | STATUS_IDLE);
    ring.read_expect(REG_CAL_INDEX, cal_index);
    for (int r = 0; r < 6; r++) begin
      logic [7:0] address;
      int bytes;
      address = (r == 0) ? REG_SLICES_DONE : (r == 1) ? REG_SLICES_DROPPED : (r == 2) ? REG_BINS
              : (r == 3) ? REG_BUSY_CYCLES : (r == 4) ? REG_NODES : REG_CAL_CHECKSUM;
      bytes = (r >= 2 && r <= 4) ? 4 : 2;
      ring.read_wide(address, bytes, wide);
      if (wide !== 0) begin
        fail($sformatf("%s reads 0x%0x after reset, expected 0", ring.register_name(address), wide));
      end
    end
  endtask

  // Tests

  task automatic test_sustained();
    real cycles_per_bin;
    real cycles_per_node;
    real busy_share;
    longint window;
    setup_case(run_case($sformatf("sustained_%0d", LANES)));
    stream_case(100, 95, 0, 0, 1'b0);
    print_window();
    end_checks(1'b1);
    window = stream.last_point_cycle - stream.first_header_cycle;
    if (final_bins == 0 || final_nodes == 0) begin
      fail("no bins or nodes counted, so no throughput figures");
    end else begin
      cycles_per_bin = real'(final_busy) / real'(final_bins);
      cycles_per_node = real'(LANES) * real'(window) / real'(final_nodes);
      busy_share = 100.0 * real'(final_busy) / (real'(LANES) * real'(window));
      $display("FIGURE cycles_per_bin %0.2f", cycles_per_bin);
      $display("FIGURE cycles_per_node %0.2f", cycles_per_node);
      $display("FIGURE busy_share %0.1f", busy_share);
      $display("window of %0d cycles from the first header to the last point", window);
      if (busy_share < BUSY_SHARE_FLOOR) begin
        fail($sformatf("the lanes decode in %0.1f%% of the window, below %0.0f%%, so the window is not full load", busy_share,
                       BUSY_SHARE_FLOOR));
      end
      if (cycles_per_bin > 3.0) begin
        fail($sformatf("%0.2f busy cycles a bin, the lanes must decode a bin every 3 cycles", cycles_per_bin));
      end
      if (cycles_per_node > 30.0) begin
        fail($sformatf("%0.2f cycles a node in each lane, a lane must retire a node every 30 cycles", cycles_per_node));
      end
    end
  endtask

  // Each slice goes in after the last point of the one before, so lane 0 takes them all
  task automatic test_one_lane();
    setup_case("one_lane");
    stream_case(100, 90, 0, 0, 1'b1);
    print_window();
    end_checks(1'b1);
  endtask

  // Ring reads only, then a slice offered in the first cycle after the idle window
  task automatic test_idle();
    setup_case("small");
    arm_watchdog("idle window", 40_000.0);
    settle();
    $display("FIGURE window_start_ns %0.3f", $realtime);
    repeat (250) begin
      ring.read_expect(REG_STATUS, STATUS_RUN | STATUS_IDLE);
    end
    $display("FIGURE window_end_ns %0.3f", $realtime);
    stream.configure(100, 90, 0, 0, 1'b0);
    stream.start(2);
    arm_watchdog("decoding after idle", case_budget(1));
    wait_finished();
    expect_done = 2;
    counts_known = 1'b0;
    counts_note = "only part of the case was sent";
    end_checks(1'b1);
  endtask

  // Header drops first, while the bin and node counts are still exact
  task automatic test_malformed();
    setup_case("headers");
    stream_case(85, 70, 5, 300, 1'b0);
    end_checks(1'b0);
    stop_block();
    setup_case("malformed");
    stream_case(85, 70, 5, 300, 1'b0);
    end_checks(1'b0);

    // The lanes finish decoding before the end transfer arrives
    stop_block();
    setup_case("tails");
    stream.configure(90, 80, 0, 0, 1'b0);
    stream.hold_tails(TAIL_WAIT);
    stream.start(stream.input_slices);
    arm_watchdog("decoding case tails", case_budget(1) + real'(stream.input_slices * TAIL_WAIT) * period_ns);
    wait_finished();
    end_checks(1'b0);
  endtask

  task automatic test_cases_in_turn(input string names [5], input int count);
    for (int i = 0; i < count; i++) begin
      if (i > 0) begin
        stop_block();
      end
      setup_case(names[i]);
      stream_case(90, 70, 2, 2000, 1'b0);
      end_checks(stream.meta[3] == stream.meta[4]);
    end
  endtask

  // Every profile case present, stopping to change PROFILE between them
  task automatic test_profiles();
    string names [5];
    int found;
    found = 0;
    for (int p = 0; p < 8 && found < 5; p++) begin
      if (stream.file_exists($sformatf("tests/cases/profile_%0d/meta.hex", p))) begin
        names[found] = $sformatf("profile_%0d", p);
        found++;
      end
    end
    if (found < 5) begin
      fail($sformatf("%0d profile cases in tests/cases, expected 5", found));
    end
    test_cases_in_turn(names, found);
  endtask

  // Every slice on every lane, payload that trickles in, and the slice-start clears on lane 0
  task automatic test_lanes();
    setup_case("lanes");
    add_case_counts(LANES - 1);
    stream.configure(100, 90, 0, 0, 1'b0);
    stream.repeat_slices(LANES, 1'b1);
    stream.start(stream.input_slices);
    arm_watchdog("decoding case lanes on every lane", case_budget(LANES));
    wait_finished();
    end_checks(1'b1);

    // An aborted slice, then the same slice intact, on the same lane
    stop_block();
    setup_case("adjoin");
    stream_one_at_a_time();
    end_checks(1'b1);

    // Words far apart, so that the decoder waits for payload bits, on all but the long last slice
    stop_block();
    setup_case("lanes");
    stream.configure(100, 90, 0, 0, 1'b0);
    stream.space_words(TRICKLE_GAP);
    stream.start(stream.input_slices - 1);
    arm_watchdog("case lanes trickling in", case_budget(1) + real'(stream.input_count * TRICKLE_GAP) * period_ns);
    wait_finished();
    expect_done -= 1;
    counts_known = 1'b0;
    counts_note = "the last slice of case lanes was left out";
    end_checks(1'b1);

    // The directly coded slices on every lane again, the copy on the highest lane trickling in, so
    // that its bypass runs stall on payload bits at any point of a node
    stop_block();
    setup_case("lanes");
    stream.configure(100, 90, 0, 0, 1'b0);
    stream.repeat_slices(LANES, 1'b1);
    stream.space_words(TRICKLE_GAP, LANES - 1);
    stream.start(DIRECT_SLICES);
    $display("directly coded slices on lanes 0 to %0d, the copy on lane %0d trickling in", LANES - 1, LANES - 1);
    arm_watchdog($sformatf("direct slices trickling into lane %0d", LANES - 1),
                 case_budget(LANES) + real'(stream.input_count * TRICKLE_GAP) * period_ns);
    wait_finished();
    expect_done += LANES * DIRECT_SLICES - int'(stream.meta[4]);
    counts_note = "only the directly coded slices of case lanes were sent";
    end_checks(1'b1);

    // A core reset in the middle of a slice, then the same slice again on lane 0
    stop_block();
    setup_case("lanes");
    reset_mid_slice(7);
  endtask

  // One long slice ahead of short ones. The first short slice to finish fills the merger buffer and
  // frees its lane, the others finish and wait with their points until the long one is out.
  task automatic test_unbalanced();
    longint first_cycle;
    longint long_end;
    longint freed_in;
    longint blocked_in;
    longint window;
    logic [31:0] nodes_before;
    real cycles_per_node;
    string name;

    // The long slice, one short slice a lane, and two more
    name = run_case("unbalanced");
    setup_case(name);
    if (stream.input_slices < LANES + 2) begin
      fail($sformatf("case %s holds %0d slices, %0d lanes need %0d", name, stream.input_slices, LANES, LANES + 2));
      finish_bench();
    end
    stream_case(90, 80, 0, 0, 1'b0);
    end_checks(1'b1);
    nodes_before = final_nodes;

    // A slice's last word goes in only once it has a lane. Slice LANES takes the lane that the buffer
    // freed, and the next one finds every lane and the buffer taken until the long slice is out.
    first_cycle = stream.first_header_cycle;
    long_end = stream.slice_end_cycle[0];
    freed_in = stream.slice_in_cycle[LANES];
    blocked_in = stream.slice_in_cycle[LANES + 1];
    $display("long slice out at cycle %0d, slice %0d in at %0d, slice %0d in at %0d, the last point at %0d",
             long_end - first_cycle, LANES, freed_in - first_cycle, LANES + 1, blocked_in - first_cycle, stream.last_point_cycle - first_cycle);
    if (freed_in < 0 || freed_in >= long_end) begin
      fail($sformatf("slice %0d went in only after the long slice's last point: no lane was freed through the merger buffer",
                     LANES));
    end
    if (blocked_in <= long_end) begin
      fail($sformatf("slice %0d went in before the long slice's last point, while %0d lanes and the merger buffer held slices",
                     LANES + 1, LANES));
    end

    // The long slice and one short slice for every other lane, without backpressure, for the node rate
    stop_block();
    setup_case(name);
    stream.configure(100, 100, 0, 0, 1'b0);
    stream.start(LANES);
    arm_watchdog({"decoding case ", name, ", one slice a lane"}, case_budget(1));
    wait_finished();
    expect_done += LANES - int'(stream.meta[4]);
    expect_dropped -= int'(stream.meta[5]);
    counts_known = 1'b0;
    counts_note = $sformatf("only the first %0d slices of case %s were sent", LANES, name);
    end_checks(1'b1);
    first_cycle = stream.first_header_cycle;
    window = stream.last_point_cycle - first_cycle;
    for (int k = 0; k < LANES; k++) begin
      $display("slice %0d in at cycle %0d, its last point out at %0d", k, stream.slice_in_cycle[k] - first_cycle,
               stream.slice_end_cycle[k] - first_cycle);
    end
    if (final_nodes == nodes_before) begin
      fail("no nodes counted in the unbalanced window, so no node rate");
    end else begin
      cycles_per_node = real'(LANES) * real'(window) / real'(final_nodes - nodes_before);
      $display("unbalanced slices: %0.2f cycles a node in each lane, %0d nodes over %0d cycles, one long slice ahead of %0d short ones",
               cycles_per_node, final_nodes - nodes_before, window, LANES - 1);
    end
  endtask

  // Each slice goes in once the block reports idle, so that lane 0 takes it
  task automatic stream_one_at_a_time();
    logic [7:0] value;
    logic [7:0] response;
    int polls;
    stream.configure(100, 90, 0, 0, 1'b0);
    stream.start(1);
    for (int k = 0; k < stream.input_slices; k++) begin
      arm_watchdog($sformatf("case %s slice %0d alone", stream.case_name, k), case_budget(1));
      stream.allow_slices(k + 1);
      while (stream.send_index < stream.send_limit || stream.offered) begin
        @(posedge core_clk);
      end

      // The shadows first show the slice, then idle once its lane is free
      ring.idle(REFRESH_WAIT);
      polls = 0;
      do begin
        ring.read_register(REG_STATUS, value, response);
        polls++;
      end while ((response !== RESP_DONE || !value[2]) && polls < 2000);
      if (!value[2]) begin
        fail($sformatf("STATUS 0x%02x is not idle after slice %0d", value, k));
      end
    end
    wait_finished();
  endtask

  task automatic reset_mid_slice(input int target_slice);
    logic [7:0] value;
    logic [7:0] response;
    stream.configure(100, 90, 0, 0, 1'b1);
    stream.start(stream.input_slices);
    arm_watchdog($sformatf("core reset in slice %0d", target_slice), case_budget(1));
    while (stream.sent_slices <= target_slice) begin
      @(posedge core_clk);
    end
    wait_core_cycles(1500);
    if (stream.completed_slices != target_slice) begin
      fail($sformatf("slice %0d finished before the core reset", target_slice));
    end
    @(negedge core_clk);
    core_rst_n = 1'b0;
    $display("core reset at %0t, 1500 cycles into slice %0d", $realtime, target_slice);
    ring.idle(12);
    ring.read_register(REG_STATUS, value, response);
    if (response !== RESP_RESET) begin
      fail($sformatf("read in core reset answered 0x%02x, expected 0x03", response));
    end
    @(negedge core_clk);
    core_rst_n = 1'b1;

    // The source sends the slice again, and the lanes kept the calibration table
    ring.idle(REFRESH_WAIT);
    ring.write_expect(REG_CTRL, CTRL_RUN);
    arm_watchdog("decoding after the core reset", case_budget(1));
    wait_finished();
    if (stream.resets != 1) begin
      fail($sformatf("the source saw %0d core resets, expected 1", stream.resets));
    end
    expect_done = stream.completed_slices - stream.completed_at_reset;
    expect_dropped = 0;
    counts_known = 1'b0;
    counts_note = "the counters restart at the core reset";
    end_checks(1'b1);
  endtask

  // Core reset in mid-traffic with a ring write in flight
  task automatic core_reset_episode(input int target_slice, input int offset);
    logic [7:0] response;
    logic [7:0] flight_response;
    logic [7:0] first_response;
    logic [7:0] value;
    longint reset_edge;
    longint release_edge;
    int sent_before;
    arm_watchdog($sformatf("core reset at slice %0d", target_slice), case_budget(1));
    wait_points(stream.output_slice_start[target_slice] + 1);
    arm_watchdog($sformatf("core reset at slice %0d", target_slice), 20_000.0);

    // PROFILE is dropped while running, but would land if it were replayed after the reset
    ring.wait_write_spacing();
    sent_before = ring.packets_sent;
    fork
      ring.write_register(REG_PROFILE, 8'h05, flight_response);
      begin
        while (ring.packets_sent == sent_before) begin
          @(negedge ring_clk);
        end
        while (ring.edge_count < ring.packet_first_edge + 3) begin
          @(negedge ring_clk);
        end
        repeat (offset) @(negedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b0;
        reset_edge = ring.edge_count;
        $display("core reset at %0t, %0d core cycles after the write's last byte, with %0d slices out", $realtime, offset,
                 stream.completed_slices);
      end
    join
    if (flight_response !== RESP_DONE && flight_response !== RESP_RESET) begin
      fail($sformatf("write in flight answered 0x%02x", flight_response));
    end

    // Ring accesses are refused while the core is in reset
    ring.idle(6);
    ring.read_register(REG_STATUS, value, response);
    if (response !== RESP_RESET) begin
      fail($sformatf("read in core reset answered 0x%02x, expected 0x03", response));
    end
    ring.packet_now(OP_WRITE, REG_CAL_INDEX, 8'h11, response, value);
    if (response !== RESP_RESET) begin
      fail($sformatf("write in core reset answered 0x%02x, expected 0x03", response));
    end
    while (ring.edge_count < reset_edge + 30) begin
      ring.idle(1);
    end

    // A slice is offered throughout, and a ring write goes in the first ring cycle after the release
    @(negedge core_clk);
    core_rst_n = 1'b1;
    release_edge = ring.edge_count;
    ring.packet_now(OP_WRITE, REG_CAL_INDEX, 8'h2A, first_response, value);
    $display("write in flight answered 0x%02x, write in the first ring cycle after the release 0x%02x", flight_response, first_response);
    if (!(first_response inside {RESP_DONE, RESP_BUSY, RESP_RESET})) begin
      fail($sformatf("write in the first ring cycle after the core reset answered 0x%02x", first_response));
    end

    // Served again within 10 ring cycles
    while (ring.edge_count + 2 < release_edge + 11) begin
      ring.idle(1);
    end
    ring.read_register(REG_PROFILE, value, response);
    if (response !== RESP_DONE) begin
      fail($sformatf("read 10 ring cycles after the core reset answered 0x%02x", response));
    end
    ring.idle(REFRESH_WAIT);
    check_reset_values(first_response == RESP_DONE ? 8'h2A : 8'h00);

    // Resume, and make sure the write in flight never lands
    ring.write_expect(REG_CTRL, CTRL_RUN);
    settle();
    ring.read_expect(REG_PROFILE, 8'h07);
    ring.read_expect(REG_STATUS, STATUS_RUN, STATUS_RUN | STATUS_STOPPED | STATUS_WRITE_DROPPED);
  endtask

  task automatic test_reset_core();
    setup_case("small");
    stream.configure(90, 80, 0, 0, 1'b0);
    stream.start(stream.input_slices);
    core_reset_episode(3, seed == 1 ? 2 : seed == 2 ? 0 : random_below(60));
    core_reset_episode(9, seed == 1 ? 12 : seed == 2 ? 6 : random_below(60));
    core_reset_episode(15, seed == 1 ? 40 : seed == 2 ? 25 : random_below(60));
    arm_watchdog("decoding after the core resets", case_budget(1));
    wait_finished();
    if (stream.resets != 3) begin
      fail($sformatf("the source saw %0d core resets, expected 3", stream.resets));
    end
    expect_done = stream.completed_slices - stream.completed_at_reset;
    expect_dropped = 0;
    counts_known = 1'b0;
    counts_note = "the counters restart at every core reset";
    end_checks(1'b1);
    core_release_timing();
    core_reset_pulses();
  endtask

  // Responses by the ring edge at which a packet starts, edge 1 being the first after core_rst_n rises.
  // The ring takes the release one edge late when edge 1 comes before the second core edge after it.
  function automatic logic [7:0] core_release_response(input bit write, input int edge_number, input bit late);
    if (write) begin
      return (edge_number <= 1 + int'(late)) ? RESP_RESET : (edge_number <= 4 + int'(late)) ? RESP_BUSY : RESP_DONE;
    end
    return (edge_number <= 2 + int'(late)) ? RESP_RESET : RESP_DONE;
  endfunction

  // Core edges between a reset release and the next ring edge
  int release_core_edges;
  bit release_counting;

  always @(posedge core_clk) begin
    if (release_counting) begin
      release_core_edges++;
    end
  end

  always @(posedge ring_clk) begin
    release_counting = 1'b0;
  end

  // One short core reset for each packet, released about 6 ns and then about 1 ns before a ring edge
  task automatic core_release_timing();
    logic [7:0] response;
    logic [7:0] value;
    logic [7:0] expected;
    longint release_edge;
    int edge_number;
    bit write;
    bit late;
    string mark;
    string responses;
    arm_watchdog("ring timing after core resets", 80_000.0);
    for (int step = 0; step < 4 * RELEASE_EDGES; step++) begin
      write = (step / RELEASE_EDGES) % 2 == 1;
      ring.idle(20);
      @(negedge ring_clk);
      core_rst_n = 1'b0;
      repeat (3) @(posedge ring_clk);
      #(RING_PERIOD - ((step < 2 * RELEASE_EDGES) ? 6.0 : 1.2));
      @(negedge core_clk);
      core_rst_n = 1'b1;
      release_core_edges = 0;
      release_counting = 1'b1;
      release_edge = ring.edge_count;
      ring.packet_at(write ? OP_WRITE : OP_READ, write ? REG_CTRL : REG_STATUS, 8'h00,
                     release_edge + 1 + longint'(step % RELEASE_EDGES), response, value);
      edge_number = int'(ring.packet_first_edge - release_edge);
      late = release_core_edges < 2;
      expected = core_release_response(write, edge_number, late);
      mark = late ? "+" : "";
      responses = {responses, $sformatf(" %s%0d%s:%02x", write ? "w" : "r", edge_number, mark, response)};
      if (response !== expected) begin
        fail($sformatf("%s starting at ring edge %0d after the core reset answered 0x%02x, expected 0x%02x (%0d core edges before ring edge 1)",
                       write ? "write" : "read", edge_number, response, expected, release_core_edges));
      end
    end
    $display("responses by ring edge after the core release, + where the ring takes it an edge late:%s", responses);
    ring.idle(REFRESH_WAIT);
    check_reset_values(8'h00);
  endtask

  // Core resets shorter than a core cycle, alternately while a payload streams in and while a point
  // waits with m_axis_tready low. The first four give each case the shortest and the longest pulse.
  task automatic core_reset_pulses();
    int period_ps;
    int offset_ps;
    int width_ps;
    period_ps = int'(period_ns * 1000.0);
    ring.write_expect(REG_PROFILE, stream.meta[2][7:0]);
    ring.write_expect(REG_CTRL, CTRL_RUN);
    stream.configure(100, 100, 0, 0, 1'b0);
    stream.start(2);
    for (int pulse = 0; pulse < 2 * RESET_PULSES; pulse++) begin
      offset_ps = (pulse < 4) ? 60 : 20 + random_below(81);
      width_ps = (pulse == 0 || pulse == 3) ? 100 : (pulse < 4) ? 630 : 100 + random_below(531);
      if (offset_ps + width_ps > period_ps - 40) begin
        width_ps = period_ps - 40 - offset_ps;
      end
      core_reset_pulse(pulse % 2 == 1, offset_ps, width_ps);
    end

    stream.force_ready(1'b0);
    arm_watchdog("decoding after the core reset pulses", case_budget(1));
    wait_finished();
    if (stream.pulses != 2 * RESET_PULSES) begin
      fail($sformatf("the source saw %0d core reset pulses, expected %0d", stream.pulses, 2 * RESET_PULSES));
    end
    expect_done = stream.completed_slices - stream.completed_at_reset;
    expect_dropped = 0;
    counts_known = 1'b0;
    counts_note = "the counters restart at every core reset";
    end_checks(1'b1);
  endtask

  task automatic core_reset_pulse(input bit point_waiting, input int offset_ps, input int width_ps);
    longint pulse_cycle;
    string situation;
    situation = point_waiting ? "a point waiting" : "a payload streaming in";
    arm_watchdog($sformatf("core reset pulse with %s", situation), case_budget(1));

    // Wait for the situation, sampled just after a core edge
    if (point_waiting) begin
      stream.force_ready(1'b1, 1'b0);
    end
    forever begin
      @(posedge core_clk);
      #(offset_ps * 1ps);
      if (point_waiting && m_axis_tvalid === 1'b1) begin
        break;
      end
      if (!point_waiting && s_axis_tready === 1'b1 && stream.send_index < stream.send_limit
          && !stream.at_header(stream.send_index)) begin
        break;
      end
    end

    // The pulse, with both ports low throughout and at the rise
    pulse_cycle = stream.cycle;
    core_rst_n = 1'b0;
    #1ps;
    if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0) begin
      fail($sformatf("s_axis_tready %b, m_axis_tvalid %b as core_rst_n falls", s_axis_tready, m_axis_tvalid));
    end
    #((width_ps - 1) * 1ps);
    core_rst_n = 1'b1;
    stream.force_ready(1'b1, 1'b1);
    $display("core reset pulse of %0d ps, %0d ps after a core edge, with %s", width_ps, offset_ps, situation);
    if (stream.cycle != pulse_cycle) begin
      fail("the core reset pulse held a core edge");
    end
    #1ps;
    if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0) begin
      fail($sformatf("s_axis_tready %b, m_axis_tvalid %b as core_rst_n rises from a pulse that held no core edge",
                     s_axis_tready, m_axis_tvalid));
    end

    // run was cleared, and the source sends the lost slices again once it is set
    ring.idle(REFRESH_WAIT);
    ring.read_expect(REG_CTRL, 8'h00);
    ring.write_expect(REG_CTRL, CTRL_RUN);
  endtask

  // Ring reset in mid-traffic with a ring write in flight; the core goes on decoding
  task automatic ring_reset_episode(input int target_slice, input int offset);
    logic [7:0] response;
    logic [7:0] flight_response;
    logic [7:0] first_response;
    logic [7:0] value;
    int sent_before;
    arm_watchdog($sformatf("ring reset at slice %0d", target_slice), case_budget(1));
    wait_points(stream.output_slice_start[target_slice] + 1);

    // The next slice waits for the first cycle after the reset
    stream.hold(1'b1);
    while (!stream.source_idle()) begin
      @(posedge core_clk);
    end
    arm_watchdog($sformatf("ring reset at slice %0d", target_slice), 20_000.0);

    // PROFILE is dropped while running and flags WRITE_DROPPED if the core takes it
    ring.wait_write_spacing();
    sent_before = ring.packets_sent;
    fork
      ring.write_register(REG_PROFILE, 8'h05, flight_response);
      begin
        while (ring.packets_sent == sent_before) begin
          @(negedge ring_clk);
        end
        while (ring.edge_count < ring.packet_first_edge + 3 + longint'(offset)) begin
          @(negedge ring_clk);
        end
        ring_rst_n = 1'b0;
        $display("ring reset at %0t, %0d ring cycles from the write's last byte, with %0d slices out", $realtime, offset,
                 stream.completed_slices);
      end
    join

    // Nothing is forwarded or served in reset: this write would stop decoding
    ring.idle(2);
    ring.packet_now(OP_WRITE, REG_CTRL, 8'h00, response, value);
    if (response !== RESP_NONE) begin
      fail($sformatf("write in ring reset answered 0x%02x", response));
    end
    ring.idle(2);

    // A ring write and a new slice in the first cycle after the release
    fork
      begin
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        stream.hold(1'b0);
      end
      ring.packet_now(OP_WRITE, REG_CTRL, CTRL_RUN | CTRL_CLEAR_DROPPED, first_response, value);
    join
    $display("write in flight answered 0x%02x, write in the first ring cycle after the release 0x%02x", flight_response, first_response);
    if (first_response inside {RESP_RESET, RESP_ADDRESS}) begin
      fail($sformatf("write in the first ring cycle after the ring reset answered 0x%02x", first_response));
    end
    settle();
    if (first_response == RESP_DONE) begin
      ring.read_expect(REG_STATUS, STATUS_RUN, STATUS_RUN | STATUS_STOPPED | STATUS_WRITE_DROPPED);
    end else begin
      ring.read_expect(REG_STATUS, STATUS_RUN, STATUS_RUN | STATUS_STOPPED);
    end
    ring.read_expect(REG_PROFILE, stream.meta[2][7:0]);

    // Clear the flag, so that a replay of the write in flight would show at the end
    ring.write_expect(REG_CTRL, CTRL_RUN | CTRL_CLEAR_DROPPED);
    settle();
    ring.read_expect(REG_STATUS, STATUS_RUN, STATUS_RUN | STATUS_STOPPED | STATUS_WRITE_DROPPED);
  endtask

  task automatic test_reset_ring();
    setup_case("small");
    stream.configure(90, 80, 0, 0, 1'b0);
    stream.start(stream.input_slices);
    ring_reset_episode(3, seed == 1 ? -2 : seed == 2 ? -1 : random_below(8) - 3);
    ring_reset_episode(8, seed == 1 ? 0 : seed == 2 ? 1 : random_below(8) - 3);
    ring_reset_episode(13, seed == 1 ? 2 : seed == 2 ? 4 : random_below(8) - 3);
    arm_watchdog("decoding after the ring resets", case_budget(1));
    wait_finished();
    end_checks(1'b1);
    idle_ring_reset(seed == 2 ? 77 : 16);
    ring_release_timing();
    ring_reset_pulses();
  endtask

  // Ring resets shorter than a ring cycle, each amid a run of packets with a byte in every cycle, while
  // the lanes decode. The first two are the shortest and longest pulses.
  task automatic ring_reset_pulses();
    int period_ps;
    int offset_ps;
    int width_ps;
    period_ps = int'(RING_PERIOD * 1000.0);
    stream.configure(100, 90, 0, 0, 1'b0);
    stream.start(3);
    for (int pulse = 0; pulse < RESET_PULSES; pulse++) begin
      width_ps = (pulse == 0) ? 200 : (pulse == 1) ? 9000 : 200 + random_below(8801);
      offset_ps = (pulse < 2) ? 500 : 100 + random_below(period_ps - 200 - width_ps + 1);
      ring_reset_pulse(offset_ps, width_ps);
    end
    if (ring.pulses != RESET_PULSES) begin
      fail($sformatf("the ring monitor saw %0d ring reset pulses, expected %0d", ring.pulses, RESET_PULSES));
    end
    arm_watchdog("decoding after the ring reset pulses", case_budget(1));
    wait_finished();
  endtask

  // Two packets for another node, then three reads of the block. The pulse falls after the edge that
  // takes byte 1 of the second packet, so edge 3 after the rise takes byte 0 of the first read.
  task automatic ring_reset_pulse(input int offset_ps, input int width_ps);
    longint first_edge;
    longint pulse_edge;
    int sent_before;
    arm_watchdog("ring reset pulse", 10_000.0);
    ring.idle(20);
    ring.burst_clear();
    ring.burst_add({OP_WRITE, RING_ID + 6'd1}, REG_CTRL, 8'h00);
    ring.burst_add({OP_WRITE, RING_ID + 6'd1}, REG_PROFILE, 8'h05);
    ring.burst_add({OP_READ, RING_ID}, REG_CTRL, 8'h00);
    ring.burst_add({OP_READ, RING_ID}, REG_CTRL, 8'h00);
    ring.burst_add({OP_READ, RING_ID}, REG_PROFILE, 8'h00);
    sent_before = ring.packets_sent;
    fork
      ring.burst_send(0);
      begin
        while (ring.packets_sent == sent_before) begin
          @(negedge ring_clk);
        end
        first_edge = ring.packet_first_edge;
        while (ring.edge_count < first_edge + 4) begin
          @(negedge ring_clk);
        end
        @(posedge ring_clk);
        #(offset_ps * 1ps);
        pulse_edge = ring.edge_count;
        ring_rst_n = 1'b0;
        #1ps;
        if (ring_out_valid !== 1'b0) begin
          fail($sformatf("ring_out_valid is %b as ring_rst_n falls", ring_out_valid));
        end
        #((width_ps - 1) * 1ps);
        ring_rst_n = 1'b1;
        if (ring.edge_count != pulse_edge) begin
          fail("the ring reset pulse held a ring edge");
        end
        #1ps;
        if (ring_out_valid !== 1'b0) begin
          fail($sformatf("ring_out_valid is %b with byte 0x%02x as ring_rst_n rises from a pulse that held no ring edge",
                         ring_out_valid, ring_out_data));
        end
      end
    join
    $display("ring reset pulse of %0d ps, %0d ps after a ring edge, reads from edge 3 answered 0x%02x 0x%02x 0x%02x",
             width_ps, offset_ps, ring.burst_response[2], ring.burst_response[3], ring.burst_response[4]);
    if (pulse_edge != first_edge + 5) begin
      fail($sformatf("the ring reset pulse fell after edge %0d of the run, not edge 5", pulse_edge - first_edge));
    end

    // Packets from edge 3 on are framed from it, as after a longer ring reset
    if (ring.burst_response[0] !== RESP_NONE) begin
      fail($sformatf("packet for another node answered 0x%02x", ring.burst_response[0]));
    end
    if (ring.burst_response[2] !== RESP_RESET) begin
      fail($sformatf("read starting at ring edge 3 after a ring reset pulse answered 0x%02x, expected 0x03", ring.burst_response[2]));
    end
    if (ring.burst_response[3] !== RESP_DONE || ring.burst_value[3] !== CTRL_RUN) begin
      fail($sformatf("read of CTRL starting at ring edge 7 after a ring reset pulse answered 0x%02x with 0x%02x",
                     ring.burst_response[3], ring.burst_value[3]));
    end
    if (ring.burst_response[4] !== RESP_DONE || ring.burst_value[4] !== stream.meta[2][7:0]) begin
      fail($sformatf("read of PROFILE starting at ring edge 11 after a ring reset pulse answered 0x%02x with 0x%02x",
                     ring.burst_response[4], ring.burst_value[4]));
    end
  endtask

  // Responses by the ring edge at which a packet starts, edge 1 being the first after ring_rst_n rises:
  // nothing before edge 3, then writes are taken at once and reads wait for the shadows.
  function automatic bit ring_release_response(input bit write, input int edge_number, input logic [7:0] response);
    if (edge_number <= 2) begin
      return response === RESP_NONE;
    end
    if (write) begin
      return response === RESP_DONE;
    end
    return (edge_number <= 6) ? response === RESP_RESET : response === RESP_DONE;
  endfunction

  // One short ring reset for each packet, with the lanes decoding
  task automatic ring_release_timing();
    logic [7:0] response;
    logic [7:0] value;
    longint release_edge;
    int edge_number;
    bit write;
    string responses;
    stream.configure(100, 90, 0, 0, 1'b0);
    stream.start(stream.input_slices);
    arm_watchdog("ring timing after ring resets", 40_000.0);
    for (int step = 0; step < 2 * (RELEASE_EDGES + 1); step++) begin
      write = step > RELEASE_EDGES;
      ring.idle(20);
      @(negedge ring_clk);
      ring_rst_n = 1'b0;
      repeat (2) @(negedge ring_clk);

      // Edge 1 takes a byte put at the release itself
      fork
        begin
          @(negedge ring_clk);
          ring_rst_n = 1'b1;
          release_edge = ring.edge_count;
        end
        ring.packet_at(write ? OP_WRITE : OP_READ, write ? REG_CTRL : REG_STATUS, CTRL_RUN,
                       ring.edge_count + 2 + longint'(step % (RELEASE_EDGES + 1)), response, value);
      join
      edge_number = int'(ring.packet_first_edge - release_edge);
      responses = {responses, $sformatf(" %s%0d:%02x", write ? "w" : "r", edge_number, response)};
      if (!ring_release_response(write, edge_number, response)) begin
        fail($sformatf("%s starting at ring edge %0d after the ring reset answered 0x%02x", write ? "write" : "read",
                       edge_number, response));
      end
    end
    $display("responses by ring edge after the ring release:%s", responses);
    arm_watchdog("decoding after the ring timing", case_budget(1));
    wait_finished();
  endtask

  // Ring reset while the core is idle with its gate closed, after an odd number of writes taken
  task automatic idle_ring_reset(input int index);
    logic [23:0] row;
    logic [15:0] checksum;
    logic [7:0] value;
    logic [7:0] response;
    int polls;
    stop_block();
    arm_watchdog("ring reset with the core idle", 40_000.0);

    // Five writes follow, and the row goes in unchanged, so the table still fits the case
    if (ring.writes_done % 2 == 1) begin
      ring.write_expect(REG_CTRL, 8'h00);
    end
    row = loaded_cal[index][23:0];
    checksum = cal_term(row, index);
    ring.write_expect(REG_PROFILE, 8'h05);
    ring.write_expect(REG_CAL_INDEX, 8'(index));
    ring.write_expect(REG_CAL_ELEV, row[7:0]);
    ring.write_expect(REG_CAL_MIX, {row[15:12], row[11:8]});
    ring.write_expect(REG_CAL_OFFSET, row[23:16]);
    if (ring.writes_done % 2 != 1) begin
      fail($sformatf("%0d writes taken since the ring reset, the sequence needs an odd number", ring.writes_done));
    end
    settle();
    ring.read_expect(REG_STATUS, STATUS_STOPPED | STATUS_IDLE);
    check_checksum(checksum);

    // Nothing is in flight and the shadows are current, so the block gate has closed
    ring.idle(2 * REFRESH_WAIT);
    $display("ring reset with the core idle, after %0d writes", ring.writes_done);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (5) @(negedge ring_clk);
    ring_rst_n = 1'b1;

    // Served again once the shadows are refreshed
    polls = 0;
    do begin
      ring.read_register(REG_CTRL, value, response);
      polls++;
    end while (response !== RESP_DONE && polls < 10);
    for (int pass = 0; pass < 2; pass++) begin
      ring.read_expect(REG_CTRL, 8'h00);
      ring.read_expect(REG_PROFILE, 8'h05);
      ring.read_expect(REG_STATUS, STATUS_STOPPED | STATUS_IDLE);
      ring.read_expect(REG_CAL_INDEX, 8'(index + 1));
      check_checksum(checksum);
      ring.idle(4 * REFRESH_WAIT);
    end

    // Decoding resumes with the same table
    ring.write_expect(REG_PROFILE, stream.meta[2][7:0]);
    ring.write_expect(REG_CTRL, CTRL_RUN);
    settle();
    stream.configure(90, 80, 0, 0, 1'b0);
    stream.start(3);
    arm_watchdog("decoding after the idle ring reset", case_budget(1));
    wait_finished();
  endtask

  // Back-to-back writes, each applied or refused, checked against a model of the registers
  task automatic write_burst(input int gap);
    logic [6:0] index;
    logic [15:0] checksum;
    logic [7:0] elevation_low;
    logic [7:0] mix;
    logic [2:0] profile;
    logic [7:0] address;
    logic [7:0] data;
    logic [7:0] response;
    logic [7:0] expected;
    int choice;
    int accepted;
    int refused;
    int last_taken;

    index = 7'(random_below(128));
    elevation_low = 8'(random_below(256));
    mix = 8'(random_below(256));
    profile = 3'(random_below(8));
    checksum = 0;
    ring.write_expect(REG_CAL_INDEX, {1'b0, index});
    ring.write_expect(REG_CAL_ELEV, elevation_low);
    ring.write_expect(REG_CAL_MIX, mix);
    ring.write_expect(REG_PROFILE, {5'b0, profile});
    ring.wait_write_spacing();

    ring.burst_clear();
    for (int p = 0; p < 24; p++) begin
      choice = random_below(10);
      address = (choice == 0) ? REG_CAL_INDEX : (choice < 3) ? REG_CAL_ELEV : (choice < 5) ? REG_CAL_MIX
              : (choice < 8) ? REG_CAL_OFFSET : (choice < 9) ? REG_PROFILE : REG_CTRL;
      data = 8'(random_below(256));
      if (address == REG_CTRL) begin
        data = CTRL_CLEAR_DROPPED;
      end
      ring.burst_add({OP_WRITE, RING_ID}, address, data);
    end
    ring.burst_send(gap);

    accepted = 0;
    refused = 0;
    last_taken = 0;
    for (int p = 0; p < ring.burst_count; p++) begin
      response = ring.burst_response[p];
      address = ring.burst_register[p];
      data = ring.burst_data[p];
      expected = (p == 0 || (p - last_taken) * (4 + gap) >= WRITE_FREE) ? RESP_DONE : RESP_BUSY;
      if (response !== expected) begin
        fail($sformatf("write %0d of a burst with gap %0d answered 0x%02x, expected 0x%02x %0d cycles after the last write taken",
                       p, gap, response, expected, (p - last_taken) * (4 + gap)));
      end
      if (response == RESP_BUSY && p > 0) begin
        refused++;
      end else if (response == RESP_DONE) begin
        accepted++;
        last_taken = p;
        case (address)
          REG_CAL_INDEX: begin
            index = data[6:0];
            checksum = 0;
          end
          REG_CAL_ELEV: elevation_low = data;
          REG_CAL_MIX: mix = data;
          REG_CAL_OFFSET: begin
            checksum = checksum + cal_term({data, mix[7:4], mix[3:0], elevation_low}, int'(index));
            index = index + 7'd1;
          end
          REG_PROFILE: profile = data[2:0];
          default: ;
        endcase
      end else begin
        fail($sformatf("write %0d of a burst with gap %0d answered 0x%02x", p, gap, response));
      end
    end
    settle();
    ring.read_expect(REG_CAL_INDEX, {1'b0, index});
    ring.read_expect(REG_PROFILE, {5'b0, profile});
    check_checksum(checksum);
    $display("burst of 24 writes %0d cycles apart: %0d applied, %0d refused", 4 + gap, accepted, refused);
  endtask

  // Back-to-back reads of the BINS low byte while the lanes decode. A refresh of the shadows takes at
  // least six ring cycles, so of reads four cycles apart no three in a row can each show a new value.
  task automatic refresh_spacing();
    int changes;
    int run;
    int longest;
    ring.burst_clear();
    for (int p = 0; p < REFRESH_READS; p++) begin
      ring.burst_add({OP_READ, RING_ID}, REG_BINS, 8'h00);
    end
    ring.burst_send(0);
    changes = 0;
    run = 0;
    longest = 0;
    for (int p = 0; p < ring.burst_count; p++) begin
      if (ring.burst_response[p] !== RESP_DONE) begin
        fail($sformatf("read %0d of BINS in a run of reads answered 0x%02x", p, ring.burst_response[p]));
      end
      if (p > 0 && ring.burst_value[p] != ring.burst_value[p - 1]) begin
        changes++;
        run++;
      end else begin
        run = 0;
      end
      if (run > longest) begin
        longest = run;
      end
    end
    $display("%0d reads of BINS four ring cycles apart: %0d changes, at most %0d in a row", ring.burst_count, changes,
             longest);
    if (longest > REFRESH_RUN) begin
      fail($sformatf("BINS changed in %0d reads in a row four ring cycles apart, the shadows refresh at most once in %0d cycles",
                     longest, REFRESH_SPACING));
    end
    if (changes < REFRESH_READS / 4) begin
      fail($sformatf("BINS changed only %0d times in %0d reads while the lanes decode", changes, ring.burst_count));
    end
  endtask

  task automatic test_ring();
    logic [7:0] response;
    logic [7:0] value;
    logic [7:0] raw [8];
    logic [7:0] latched_byte;
    logic [31:0] first_read;
    logic [31:0] second_read;
    logic [7:0] unmapped [6];
    logic [7:0] read_only [7];
    longint write_cycle;
    int slices_before;
    bit lanes_busy;
    int repeats;
    int passes;

    load_case("small");
    arm_watchdog("register checks", 60_000.0);

    // Reset values, and write-only registers read as 0
    check_reset_values(8'h00);
    ring.read_expect(REG_CAL_ELEV, 8'h00);
    ring.read_expect(REG_CAL_MIX, 8'h00);
    ring.read_expect(REG_CAL_OFFSET, 8'h00);

    // Addresses without a register, and read-only registers
    unmapped = '{8'h03, 8'h16, 8'h1F, 8'h24, 8'h80, 8'hFF};
    foreach (unmapped[i]) begin
      ring.read_register(unmapped[i], value, response);
      if (response !== RESP_ADDRESS) begin
        fail($sformatf("read of address 0x%02x answered 0x%02x", unmapped[i], response));
      end
      ring.write_expect(unmapped[i], 8'h5A, RESP_ADDRESS);
    end
    read_only = '{REG_STATUS, REG_SLICES_DONE, REG_SLICES_DROPPED + 8'd1, REG_BINS, REG_BUSY_CYCLES + 8'd3, REG_NODES,
                  REG_CAL_CHECKSUM};
    foreach (read_only[i]) begin
      ring.write_expect(read_only[i], 8'h5A, RESP_ADDRESS);
    end
    settle();
    check_reset_values(8'h00);

    // Other nodes' packets and other operations pass unchanged
    ring.burst_clear();
    ring.burst_add({OP_WRITE, RING_ID + 6'd1}, REG_CTRL, CTRL_RUN);
    ring.burst_add({OP_READ, RING_ID - 6'd1}, REG_STATUS, 8'h00);
    ring.burst_add({2'b00, RING_ID}, REG_CTRL, CTRL_RUN);
    ring.burst_add({2'b01, RING_ID}, REG_PROFILE, 8'h03);
    ring.burst_send(0);
    for (int p = 0; p < 4; p++) begin
      if (ring.burst_response[p] !== RESP_NONE) begin
        fail($sformatf("packet with head 0x%02x was answered 0x%02x", ring.burst_head[p], ring.burst_response[p]));
      end
    end

    // Runs shorter than a packet are ignored, and a longer run is cut into packets from its first byte
    raw = '{{OP_WRITE, RING_ID}, REG_CAL_INDEX, 8'h55, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
    ring.send_raw(1, raw);
    ring.send_raw(2, raw);
    ring.send_raw(3, raw);
    raw = '{{OP_READ, RING_ID}, REG_STATUS, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
    ring.send_raw(3, raw);
    ring.idle(WRITE_SPACING);
    raw = '{{OP_WRITE, RING_ID}, REG_CAL_INDEX, 8'h33, 8'h00, {OP_WRITE, RING_ID}, REG_CAL_INDEX, 8'h44, 8'h00};
    ring.send_raw(6, raw);
    settle();
    ring.read_expect(REG_CTRL, 8'h00);
    ring.read_expect(REG_PROFILE, 8'h07);
    ring.read_expect(REG_CAL_INDEX, 8'h33);

    // Writes 12 cycles apart are all accepted
    ring.wait_write_spacing();
    ring.burst_clear();
    for (int p = 0; p < 8; p++) begin
      ring.burst_add({OP_WRITE, RING_ID}, REG_CAL_INDEX, 8'(5 * p + 1));
    end
    ring.burst_send(WRITE_SPACING - 4);
    for (int p = 0; p < 8; p++) begin
      if (ring.burst_response[p] !== RESP_DONE) begin
        fail($sformatf("write %0d at 12-cycle spacing answered 0x%02x", p, ring.burst_response[p]));
      end
    end
    settle();
    ring.read_expect(REG_CAL_INDEX, 8'(5 * 7 + 1));

    // Back-to-back and closely spaced writes
    arm_watchdog("write bursts", 60_000.0);
    write_burst(0);
    write_burst(0);
    write_burst(1);
    write_burst(2);
    write_burst(3);
    write_burst(6);

    // Calibration upload with every lane idle, then slices that need it
    cal_loaded = 1'b0;
    setup_case("small");
    stream.configure(90, 75, 3, 200, 1'b0);
    stream.start(16);
    arm_watchdog("reads while decoding", 60_000.0);
    while (stream.sent_slices < 2) begin
      @(posedge core_clk);
    end
    refresh_spacing();

    // The low byte latches the others
    ring.read_wide(REG_BINS, 4, first_read);
    ring.idle(150);
    ring.read_register(REG_BINS + 8'd1, latched_byte, response);
    ring.idle(150);
    ring.read_register(REG_BINS + 8'd1, value, response);
    if (latched_byte !== first_read[15:8] || value !== first_read[15:8]) begin
      fail($sformatf("BINS byte 1 reads 0x%02x then 0x%02x after its low byte latched 0x%08x", latched_byte, value, first_read));
    end
    ring.read_wide(REG_BINS, 4, second_read);
    if (second_read[31:8] == first_read[31:8]) begin
      fail($sformatf("BINS stayed at 0x%08x across 300 ring cycles of decoding", first_read));
    end

    // Writes while running are answered 0x01, dropped and flagged
    ring.write_expect(REG_PROFILE, 8'h03);
    ring.write_expect(REG_CAL_INDEX, 8'h40);
    ring.write_expect(REG_CAL_ELEV, 8'hAA);
    ring.write_expect(REG_CAL_MIX, 8'h55);
    ring.write_expect(REG_CAL_OFFSET, 8'h11);
    settle();
    ring.read_expect(REG_STATUS, STATUS_RUN | STATUS_WRITE_DROPPED, STATUS_RUN | STATUS_STOPPED | STATUS_WRITE_DROPPED);
    ring.read_expect(REG_PROFILE, stream.meta[2][7:0]);
    ring.read_expect(REG_CAL_INDEX, 8'h00);
    check_checksum(stream.meta[10][15:0]);
    ring.write_expect(REG_CTRL, CTRL_RUN | CTRL_CLEAR_DROPPED);
    settle();
    ring.read_expect(REG_STATUS, STATUS_RUN, STATUS_RUN | STATUS_STOPPED | STATUS_WRITE_DROPPED);
    ring.read_expect(REG_CTRL, CTRL_RUN);

    // Clearing run lets the slices in the lanes finish, and PROFILE stays locked until they have
    arm_watchdog("stop with slices in flight", case_budget(1));
    stream.allow_slices(20);
    while (stream.sent_slices < 18) begin
      @(posedge core_clk);
    end
    stream.hold(1'b1);
    while (!stream.source_idle()) begin
      @(posedge core_clk);
    end
    ring.write_expect(REG_CTRL, 8'h00);
    ring.write_expect(REG_PROFILE, stream.meta[2][7:0]);
    write_cycle = stream.cycle;
    while (!stream.drained()) begin
      @(posedge core_clk);
    end
    lanes_busy = stream.last_point_cycle > write_cycle + 100;
    settle();
    if (lanes_busy) begin
      ring.read_expect(REG_STATUS, STATUS_STOPPED | STATUS_IDLE | STATUS_WRITE_DROPPED);
    end else begin
      $display("the lanes were idle before the PROFILE write, so WRITE_DROPPED is not checked");
      ring.read_expect(REG_STATUS, STATUS_STOPPED | STATUS_IDLE, 8'hFF & ~STATUS_WRITE_DROPPED);
    end
    ring.read_expect(REG_PROFILE, stream.meta[2][7:0]);

    // With run clear, an offered slice is not taken
    slices_before = stream.completed_slices;
    stream.hold(1'b0);
    wait_core_cycles(3000);
    if (stream.completed_slices != slices_before) begin
      fail("a slice decoded while CTRL.run was clear");
    end
    ring.read_expect(REG_STATUS, STATUS_STOPPED | STATUS_IDLE, STATUS_RUN | STATUS_STOPPED | STATUS_IDLE);
    ring.write_expect(REG_CTRL, CTRL_RUN | CTRL_CLEAR_DROPPED);

    // The rest, then STATUS right after the last point
    stream.allow_slices(stream.input_slices);
    arm_watchdog("decoding the rest", case_budget(1));
    wait_finished();
    end_checks(1'b1);

    // Past 256 slices done and dropped, with the ring quiet after a NODES low byte
    stop_block();
    setup_case("many");
    park_latch(REG_NODES);
    stream.configure(100, 90, 0, 0, 1'b0);
    stream.start(stream.input_slices);
    arm_watchdog("decoding case many", case_budget(1));
    wait_finished();
    check_parked_latch(REG_NODES);
    end_checks(1'b1);

    // Past 65,536 nodes, the sustained slices sent as often as that takes
    stop_block();
    setup_case($sformatf("sustained_%0d", LANES));
    repeats = (NODES_PAST - int'(expect_nodes)) / int'(stream.meta[7]) + 1;
    add_case_counts(repeats);
    passes = repeats + 1;
    stream.configure(100, 90, 0, 0, 1'b0);
    stream.repeat_slices(passes, 1'b0);
    stream.start(stream.input_slices);
    arm_watchdog($sformatf("decoding case %s %0d times", stream.case_name, passes), case_budget(passes));
    wait_finished();
    end_checks(1'b1);
    if (final_nodes < 32'(NODES_PAST)) begin
      fail($sformatf("NODES reads %0d, short of the %0d that the run must pass", final_nodes, NODES_PAST));
    end
  endtask

  // Wide registers at rest, read whole, and the ring left at the low byte of one of them
  logic [31:0] parked_value [5];

  function automatic logic [7:0] wide_address(input int r);
    return (r == 0) ? REG_SLICES_DONE : (r == 1) ? REG_SLICES_DROPPED : (r == 2) ? REG_BINS
         : (r == 3) ? REG_BUSY_CYCLES : REG_NODES;
  endfunction

  function automatic int wide_bytes(input int r);
    return (r >= 2) ? 4 : 2;
  endfunction

  task automatic park_latch(input logic [7:0] address);
    logic [7:0] value;
    logic [7:0] response;
    for (int r = 0; r < 5; r++) begin
      ring.read_wide(wide_address(r), wide_bytes(r), parked_value[r]);
    end
    ring.read_register(address, value, response);
  endtask

  // The upper bytes keep the value latched at rest, through the parked address and a low-byte read of
  // another register
  task automatic check_parked_latch(input logic [7:0] address);
    logic [7:0] value;
    logic [7:0] response;
    logic [31:0] now;
    for (int r = 0; r < 5; r++) begin
      if (wide_address(r) == address) begin
        for (int b = 1; b < wide_bytes(r); b++) begin
          ring.read_register(address + 8'(b), value, response);
          if (response !== RESP_DONE || value !== parked_value[r][8*b +: 8]) begin
            fail($sformatf("%s byte %0d reads 0x%02x (0x%02x) after its low byte latched 0x%0x", ring.register_name(address),
                           b, value, response, parked_value[r]));
          end
        end
      end
    end
    ring.read_register(REG_CAL_CHECKSUM, value, response);
    for (int r = 0; r < 5; r++) begin
      for (int b = 1; b < wide_bytes(r); b++) begin
        ring.read_register(wide_address(r) + 8'(b), value, response);
        if (response !== RESP_DONE || value !== parked_value[r][8*b +: 8]) begin
          fail($sformatf("%s byte %0d reads 0x%02x (0x%02x) after a CAL_CHECKSUM low byte, latched 0x%0x",
                         ring.register_name(wide_address(r)), b, value, response, parked_value[r]));
        end
      end
    end

    // Only a change of the upper bytes makes this a check
    for (int r = 0; r < 5; r++) begin
      ring.read_wide(wide_address(r), wide_bytes(r), now);
      $display("%s latched 0x%0x at rest, now 0x%0x", ring.register_name(wide_address(r)), parked_value[r], now);
      if (wide_address(r) == address && (now >> 8) == (parked_value[r] >> 8)) begin
        fail($sformatf("%s did not change above its low byte while parked", ring.register_name(address)));
      end
    end
  endtask

endmodule
