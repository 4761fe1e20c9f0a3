`timescale 1ns / 1ps
// Slice source on s_axis and point checker on m_axis, fed from a case folder
module gdec_tb_stream (
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic [63:0] s_axis_tdata,
  output logic        s_axis_tvalid,
  output logic        s_axis_tlast,
  input  logic        s_axis_tready,
  input  logic [63:0] m_axis_tdata,
  input  logic        m_axis_tvalid,
  input  logic        m_axis_tlast,
  output logic        m_axis_tready
);

  import gdec_tb_pkg::*;

  int errors;
  bit checks_on;
  longint cycle;
  logic [31:0] random_state;

  // Case contents
  string case_name;
  logic [67:0] input_words [INPUT_MAX];
  logic [67:0] expect_words [EXPECT_MAX];
  logic [31:0] cal_rows [128];
  logic [31:0] meta [16];
  int input_count;
  int expect_count;
  int input_slices;
  int output_slices;
  int input_slice_start [SLICE_MAX + 1];
  int output_slice_start [SLICE_MAX + 1];
  logic [15:0] cal_checksum;

  // Source
  bit active;
  int send_index;
  int send_limit;
  int allowed_slices;
  int sent_slices;
  int valid_percent;
  bit source_hold;
  bit serial;
  bit grouped;
  int copies;
  int source_slice;
  int source_copy;
  int tail_wait;
  int tail_count;
  int word_gap;
  int gap_copy;
  int gap_count;
  bit offered;
  longint first_header_cycle;
  realtime first_header_time;
  longint slice_in_cycle [SLICE_MAX];

  // Sink
  int expect_index;
  int completed_slices;
  int sink_slice;
  int sink_copy;
  int ready_percent;
  int stall_permille;
  int stall_max;
  int stall_left;
  longint last_point_cycle;
  realtime last_point_time;
  longint slice_end_cycle [SLICE_MAX];
  bit point_held;
  logic [64:0] held_point;
  bit ready_forced;
  bit ready_level;

  longint last_activity_cycle;

  // Core reset
  int reset_edges;
  int release_edges;
  bit rewound;
  bit watch_rise;
  int resets;
  int completed_at_reset;
  bit reset_fell;
  int pulses;
  bit points_barred;
  int barred_slice;

  initial begin
    int seed;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b0;
    errors = 0;
    checks_on = 1'b0;
    cycle = 0;
    case_name = "";
    input_count = 0;
    expect_count = 0;
    input_slices = 0;
    output_slices = 0;
    active = 1'b0;
    send_index = 0;
    send_limit = 0;
    allowed_slices = 0;
    sent_slices = 0;
    valid_percent = 100;
    source_hold = 1'b0;
    serial = 1'b0;
    grouped = 1'b0;
    copies = 1;
    source_slice = 0;
    source_copy = 0;
    tail_wait = 0;
    tail_count = 0;
    word_gap = 0;
    gap_copy = 0;
    gap_count = 0;
    offered = 1'b0;
    first_header_cycle = -1;
    first_header_time = 0;
    expect_index = 0;
    completed_slices = 0;
    sink_slice = 0;
    sink_copy = 0;
    ready_percent = 100;
    stall_permille = 0;
    stall_max = 0;
    stall_left = 0;
    last_point_cycle = -1;
    last_point_time = 0;
    last_activity_cycle = 0;
    point_held = 1'b0;
    held_point = '0;
    ready_forced = 1'b0;
    ready_level = 1'b0;
    reset_edges = 0;
    release_edges = 0;
    rewound = 1'b0;
    watch_rise = 1'b0;
    resets = 0;
    completed_at_reset = 0;
    reset_fell = 1'b0;
    pulses = 0;
    points_barred = 1'b0;
    barred_slice = 0;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 32'hC0DE_0000 ^ (seed * 7919);
    if (random_state == 0) begin
      random_state = 1;
    end
  end

  function automatic void fail(input string message);
    errors++;
    $display("ERROR %t stream: %s", $realtime, message);
  endfunction

  function automatic int random_below(input int limit);
    random_state = shuffle(random_state);
    return int'(random_state % 32'(limit));
  endfunction

  // Case loading
  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      return 1'b0;
    end
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic load(input string name, output bit ok);
    string folder;
    folder = {"tests/cases/", name, "/"};
    ok = 1'b0;
    foreach (meta[i]) meta[i] = '0;
    if (!file_exists({folder, "meta.hex"}) || !file_exists({folder, "input.hex"})
        || !file_exists({folder, "expect.hex"}) || !file_exists({folder, "cal.hex"})) begin
      fail($sformatf("case %s is missing or incomplete in tests/cases", name));
      return;
    end
    $readmemh({folder, "meta.hex"}, meta);
    input_count = int'(meta[0]);
    expect_count = int'(meta[1]);
    if (input_count < 1 || input_count >= INPUT_MAX || expect_count >= EXPECT_MAX) begin
      fail($sformatf("case %s: %0d input words and %0d points do not fit the testbench", name, input_count, expect_count));
      return;
    end

    // Unused entries keep a marker that no case line can hold
    for (int i = 0; i < INPUT_MAX; i++) input_words[i] = {4'hF, 64'h0};
    for (int i = 0; i < EXPECT_MAX; i++) expect_words[i] = {4'hF, 64'h0};
    for (int i = 0; i < 128; i++) cal_rows[i] = 32'hFFFF_FFFF;
    $readmemh({folder, "input.hex"}, input_words);
    $readmemh({folder, "expect.hex"}, expect_words);
    $readmemh({folder, "cal.hex"}, cal_rows);
    if (input_words[input_count - 1][67:65] != 0 || input_words[input_count][67:64] != 4'hF) begin
      fail($sformatf("case %s: input.hex does not hold %0d words", name, input_count));
      return;
    end
    if ((expect_count > 0 && expect_words[expect_count - 1][67:65] != 0) || expect_words[expect_count][67:64] != 4'hF) begin
      fail($sformatf("case %s: expect.hex does not hold %0d points", name, expect_count));
      return;
    end
    if (cal_rows[127][31:24] != 0) begin
      fail($sformatf("case %s: cal.hex does not hold 128 rows", name));
      return;
    end

    // Slice boundaries from tlast
    input_slices = 0;
    input_slice_start[0] = 0;
    for (int i = 0; i < input_count; i++) begin
      if (input_words[i][64]) begin
        input_slices++;
        if (input_slices > SLICE_MAX) begin
          fail($sformatf("case %s: more than %0d slices", name, SLICE_MAX));
          return;
        end
        input_slice_start[input_slices] = i + 1;
      end
    end
    output_slices = 0;
    output_slice_start[0] = 0;
    for (int i = 0; i < expect_count; i++) begin
      if (expect_words[i][64]) begin
        output_slices++;
        if (output_slices > SLICE_MAX) begin
          fail($sformatf("case %s: more than %0d slices", name, SLICE_MAX));
          return;
        end
        output_slice_start[output_slices] = i + 1;
      end
    end
    if (!input_words[input_count - 1][64] || input_slices != int'(meta[3])) begin
      fail($sformatf("case %s: %0d slices in input.hex, meta says %0d", name, input_slices, meta[3]));
      return;
    end
    if ((expect_count > 0 && !expect_words[expect_count - 1][64]) || output_slices != int'(meta[4])) begin
      fail($sformatf("case %s: %0d slices in expect.hex, meta says %0d", name, output_slices, meta[4]));
      return;
    end

    cal_checksum = 0;
    for (int i = 0; i < 128; i++) begin
      cal_checksum = cal_checksum + cal_term(cal_rows[i][23:0], i);
    end
    if (cal_checksum != meta[10][15:0]) begin
      fail($sformatf("case %s: cal.hex sums to 0x%04x, meta says 0x%04x", name, cal_checksum, meta[10]));
      return;
    end

    case_name = name;
    ok = 1'b1;
    $display("case %s: %0d words, %0d slices, %0d points, PROFILE %0d", name, input_count, input_slices, expect_count, meta[2]);
  endtask

  // Control
  function automatic void configure(input int valid_chance, input int ready_chance, input int stall_chance, input int stall_length, input bit one_at_a_time);
    valid_percent = valid_chance;
    ready_percent = ready_chance;
    stall_permille = stall_chance;
    stall_max = stall_length;
    serial = one_at_a_time;
    grouped = 1'b0;
    copies = 1;
    tail_wait = 0;
    word_gap = 0;
    gap_copy = 0;
  endfunction

  // Each slice is sent count times in a row. Grouped, its first copy waits until every slice sent
  // before it is out, so that the copies land on lanes 0, 1, 2 and on.
  function automatic void repeat_slices(input int count, input bit wait_for_lanes);
    copies = count;
    grouped = wait_for_lanes;
  endfunction

  // The word with tlast of a slice with payload is held back this many cycles
  function automatic void hold_tails(input int cycles);
    tail_wait = cycles;
  endfunction

  // At least this many idle cycles before every word, of every copy from first_copy on
  function automatic void space_words(input int cycles, input int first_copy = 0);
    word_gap = cycles;
    gap_copy = first_copy;
  endfunction

  function automatic void start(input int slices);
    send_index = 0;
    allowed_slices = slices;
    send_limit = input_slice_start[slices];
    sent_slices = 0;
    source_slice = 0;
    source_copy = 0;
    tail_count = 0;
    expect_index = 0;
    completed_slices = 0;
    sink_slice = 0;
    sink_copy = 0;
    completed_at_reset = 0;
    first_header_cycle = -1;
    last_point_cycle = -1;
    foreach (slice_in_cycle[i]) slice_in_cycle[i] = -1;
    foreach (slice_end_cycle[i]) slice_end_cycle[i] = -1;
    points_barred = 1'b0;
    active = 1'b1;
  endfunction

  function automatic void allow_slices(input int slices);
    allowed_slices = slices;
    send_limit = input_slice_start[slices];
  endfunction

  function automatic void hold(input bit value);
    source_hold = value;
  endfunction

  // m_axis_tready held at one level from now on, whatever configure chose
  function automatic void force_ready(input bit on, input bit level = 1'b0);
    ready_forced = on;
    ready_level = level;
    if (on) begin
      m_axis_tready = level;
    end
  endfunction

  // Slices allowed so far are all in and their points out; a partial run needs a case where every slice decodes
  function automatic bit finished();
    int target;
    target = copies * ((allowed_slices >= input_slices) ? output_slices : allowed_slices);
    return (send_index >= send_limit) && !offered && (completed_slices >= target);
  endfunction

  // Every slice sent so far has all its points out, for cases where every slice decodes
  function automatic bit drained();
    return !offered && at_header(send_index) && (completed_slices >= sent_slices);
  endfunction

  function automatic bit source_idle();
    return !offered && at_header(send_index);
  endfunction

  function automatic bit at_header(input int index);
    return (index == 0) || input_words[index - 1][64];
  endfunction

  function automatic string progress();
    return $sformatf("%0d of %0d words in, %0d of %0d points out, %0d slices complete, s_axis_tready %b, m_axis_tvalid %b",
                     send_index, input_count, expect_index, expect_count, completed_slices, s_axis_tready, m_axis_tvalid);
  endfunction

  function automatic void mark_activity();
    last_activity_cycle = cycle;
  endfunction

  function automatic void enable_checks();
    checks_on = 1'b1;
  endfunction

  // A reset that holds no clock edge is seen only here
  always @(negedge core_rst_n) begin
    reset_fell = 1'b1;
  end

  // Sampling at the rising edge
  always @(posedge core_clk) begin
    bit in_reset;
    cycle++;
    in_reset = (core_rst_n !== 1'b1);
    if (in_reset) begin
      reset_edges++;
      release_edges = 0;
      reset_fell = 1'b0;
    end else begin
      // A pulse between two edges resets the core as a longer one does, so the first edge after it
      // counts as the first after a release, and the point it withdrew is no longer held
      if (reset_fell) begin
        reset_fell = 1'b0;
        pulses++;
        release_edges = 0;
        point_held = 1'b0;
        if (active) begin
          rewind();
        end
      end
      release_edges++;
      reset_edges = 0;
    end
    if (checks_on) begin
      sample_source(in_reset);
      sample_sink(in_reset);
    end
  end

  function automatic void sample_source(input bit in_reset);
    bit take;
    take = (s_axis_tvalid === 1'b1) && (s_axis_tready === 1'b1);
    if (in_reset) begin
      // A word at the first edge of the reset is lost with it
      if (reset_edges >= 2 && s_axis_tready !== 1'b0) begin
        fail($sformatf("s_axis_tready is %b in core reset", s_axis_tready));
      end
      return;
    end
    if ($isunknown(s_axis_tready)) begin
      fail("s_axis_tready unknown");
    end

    // Port rules after a core reset
    if (release_edges <= 2 && s_axis_tready !== 1'b0) begin
      fail($sformatf("s_axis_tready is 1 in cycle %0d after the core reset", release_edges));
      take = 1'b0;
    end
    if (release_edges == 1) begin
      watch_rise = (s_axis_tvalid === 1'b1);
    end
    if (s_axis_tready === 1'b1) begin
      watch_rise = 1'b0;
    end
    if (release_edges == 17 && watch_rise) begin
      fail("s_axis_tready did not rise within 16 cycles after the core reset, with a slice offered");
      watch_rise = 1'b0;
    end

    if (take) begin
      if (!offered || !active) begin
        fail("s_axis word taken that was not offered");
      end else begin
        if (at_header(send_index)) begin
          if (first_header_cycle < 0) begin
            first_header_cycle = cycle;
            first_header_time = $realtime;
          end
          sent_slices++;
        end
        send_index++;
        offered = 1'b0;
        last_activity_cycle = cycle;
        if (s_axis_tlast === 1'b1) begin
          slice_in_cycle[source_slice] = cycle;
          if (points_barred && source_slice >= barred_slice) begin
            points_barred = 1'b0;
          end
          if (source_copy + 1 < copies) begin
            source_copy++;
            send_index = input_slice_start[source_slice];
          end else begin
            source_copy = 0;
            source_slice++;
          end
        end
      end
    end
  endfunction

  function automatic void sample_sink(input bit in_reset);
    bit take;
    take = (m_axis_tvalid === 1'b1) && (m_axis_tready === 1'b1);
    if (in_reset) begin
      if (reset_edges >= 2 && m_axis_tvalid !== 1'b0) begin
        fail($sformatf("m_axis_tvalid is %b in core reset", m_axis_tvalid));
      end
      point_held = 1'b0;
      return;
    end
    if ($isunknown(m_axis_tvalid)) begin
      fail("m_axis_tvalid unknown");
    end
    if (m_axis_tvalid === 1'b1 && $isunknown({m_axis_tlast, m_axis_tdata})) begin
      fail("m_axis point unknown while valid");
    end

    // AXI4-Stream: valid holds with its data until the transfer
    if (point_held && (m_axis_tvalid !== 1'b1 || {m_axis_tlast, m_axis_tdata} !== held_point)) begin
      fail($sformatf("m_axis point %016x changed or withdrawn before its transfer", held_point[63:0]));
    end
    point_held = (m_axis_tvalid === 1'b1) && (m_axis_tready !== 1'b1);
    held_point = {m_axis_tlast, m_axis_tdata};

    // Until the first lost slice has gone in again, any point comes from a slice that the reset discarded
    if (take && points_barred) begin
      fail($sformatf("point %016x last %b taken %0d cycles after a core reset, before slice %0d was sent again",
                     m_axis_tdata, m_axis_tlast, release_edges, barred_slice));
      take = 1'b0;
    end

    if (take) begin
      check_point();
    end
  endfunction

  function automatic void check_point();
    logic [67:0] expected;
    int slice;
    if (!active || expect_index >= expect_count) begin
      fail($sformatf("unexpected point %016x last %b", m_axis_tdata, m_axis_tlast));
      return;
    end
    expected = expect_words[expect_index];
    slice = sink_slice;
    if (m_axis_tdata !== expected[63:0] || m_axis_tlast !== expected[64]) begin
      fail($sformatf("case %s point %0d (slice %0d point %0d): got %016x last %b, expected %016x last %b",
                     case_name, expect_index, slice, expect_index - output_slice_start[slice],
                     m_axis_tdata, m_axis_tlast, expected[63:0], expected[64]));
    end
    expect_index++;
    last_point_cycle = cycle;
    last_activity_cycle = cycle;
    last_point_time = $realtime;
    if (expected[64]) begin
      slice_end_cycle[sink_slice] = cycle;
      completed_slices++;
      if (sink_copy + 1 < copies) begin
        sink_copy++;
        expect_index = output_slice_start[sink_slice];
      end else begin
        sink_copy = 0;
        sink_slice++;
      end
    end
  endfunction

  // Driving at the falling edge
  always @(negedge core_clk) begin
    bit in_reset;
    in_reset = (core_rst_n !== 1'b1);
    if (!in_reset) begin
      rewound = 1'b0;
    end else if (reset_edges >= 1 && !rewound && active) begin
      rewind();
    end
    drive_source();
    drive_sink();
  end

  // Slices in flight are lost, so the source restarts at the first slice with points missing
  function automatic void rewind();
    rewound = 1'b1;
    resets++;
    if (input_slices != output_slices || copies != 1) begin
      fail($sformatf("case %s has dropped or repeated slices, so it cannot be re-sent after a core reset", case_name));
    end
    completed_at_reset = completed_slices;
    send_index = input_slice_start[completed_slices];
    sent_slices = completed_slices;
    source_slice = completed_slices;
    source_copy = 0;
    tail_count = 0;
    expect_index = output_slice_start[completed_slices];
    sink_slice = completed_slices;
    sink_copy = 0;
    offered = 1'b0;
    points_barred = 1'b1;
    barred_slice = completed_slices;
  endfunction

  function automatic void drive_source();
    bit start_allowed;
    if (offered) begin
      return;
    end
    start_allowed = active && (send_index < send_limit);
    if (start_allowed && at_header(send_index)) begin
      start_allowed = !source_hold && (!serial || completed_slices >= sent_slices)
                    && (!grouped || source_copy != 0 || completed_slices >= sent_slices);
    end
    if (start_allowed && input_words[send_index][64] && !at_header(send_index) && tail_count < tail_wait) begin
      tail_count++;
      start_allowed = 1'b0;
    end
    if (start_allowed && source_copy >= gap_copy && gap_count < word_gap) begin
      gap_count++;
      start_allowed = 1'b0;
    end
    if (start_allowed && random_below(100) < valid_percent) begin
      tail_count = 0;
      gap_count = 0;
      s_axis_tvalid = 1'b1;
      s_axis_tdata = input_words[send_index][63:0];
      s_axis_tlast = input_words[send_index][64];
      offered = 1'b1;
    end else begin
      s_axis_tvalid = 1'b0;
      s_axis_tdata = {random_below(32'h7FFF_FFFF), random_below(32'h7FFF_FFFF)};
      s_axis_tlast = random_below(2) != 0;
    end
  endfunction

  function automatic void drive_sink();
    if (ready_forced) begin
      m_axis_tready = ready_level;
    end else if (stall_left > 0) begin
      stall_left--;
      m_axis_tready = 1'b0;
    end else if (stall_permille > 0 && random_below(1000) < stall_permille) begin
      stall_left = 1 + random_below(stall_max);
      m_axis_tready = 1'b0;
    end else begin
      m_axis_tready = random_below(100) < ready_percent;
    end
  endfunction

endmodule
