// Context unit: planar buffer, angular state and the laser search. A node is
// measured and searched as soon as it is accepted, because the search reads
// only calibration, which does not change while a slice decodes. The front
// stage takes the result once the node before it is taken, reads the laser's
// row and the planar entry, and holds the context on ctx_* until the take.
// Only the update of the node taken last can be missing from those reads, so
// it is held in registers and forwarded into the outputs every cycle.
module gdec_ctxunit (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  output logic        clear_done,

  input  logic        cal_valid,
  input  logic [6:0]  cal_addr,
  input  logic [23:0] cal_data,

  input  logic        prep_valid,
  output logic        prep_ready,
  input  logic [53:0] prep_corner,
  input  logic [4:0]  prep_level,
  input  logic [4:0]  prep_depth,

  output logic        ctx_valid,
  input  logic        ctx_take,
  output logic [6:0]  ctx_laser,
  output logic        ctx_zpred,
  output logic        ctx_last_valid,
  output logic        ctx_last_x_high,
  output logic        ctx_last_y_high,
  output logic        ctx_plane_hit,
  output logic [2:0]  ctx_planar,
  output logic [2:0]  ctx_plane,
  output logic [2:0]  ctx_near,

  input  logic        update_valid,
  input  logic        update_planar,
  input  logic [2:0]  update_flags,
  input  logic [2:0]  update_plane,
  input  logic [17:0] update_last_x,
  input  logic [17:0] update_last_y
);

  // Node input
  logic        accept;
  logic        input_busy;
  logic [53:0] input_corner;
  logic [4:0]  input_level;
  logic [4:0]  input_size_log;
  logic [17:0] input_half;
  logic [4:0]  prep_size_log;
  logic        take;
  logic        move;
  logic        search_start;

  assign prep_ready = clear_done && !input_busy;
  assign prep_size_log = prep_depth - prep_level;
  assign accept = prep_valid && prep_ready;
  assign take = ctx_take && ctx_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_corner <= '0;
      input_level <= '0;
      input_size_log <= '0;
      input_half <= '0;
    end else if (accept) begin
      input_corner <= prep_corner;
      input_level <= prep_level;
      input_size_log <= prep_size_log;
      for (int i = 0; i < 18; i++) begin
        input_half[i] <= prep_size_log == 5'(i + 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_busy <= 1'b0;
    end else if (start) begin
      input_busy <= 1'b0;
    end else if (accept) begin
      input_busy <= 1'b1;
    end else if (search_start) begin
      input_busy <= 1'b0;
    end
  end

  // Measures and search
  // A node leaves the input registers when its search starts. Its measures
  // may wait in the measure unit for the search of the node before, and the
  // search copies them in its cached-level cycle, which the next node's scale
  // cycle waits for.
  logic        measure_done;
  logic        measure_waiting;
  logic        measure_hold;
  logic [7:0]  mantissa;
  logic [11:0] shift_select;
  logic [19:0] elevation;
  logic [12:0] quotient;
  logic        search_ready;
  logic        search_measures;
  logic        search_request;
  logic [6:0]  search_address;
  logic        search_grant;
  logic        search_take;
  logic        result_valid;
  logic [6:0]  result_laser;
  logic        result_zpred;
  logic [63:0] angular_rdata;

  assign search_start = search_ready && (measure_done || measure_waiting) && !start;
  assign measure_hold = search_measures;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      measure_waiting <= 1'b0;
    end else if (start || search_start) begin
      measure_waiting <= 1'b0;
    end else if (measure_done) begin
      measure_waiting <= 1'b1;
    end
  end

  gdec_ctxunit_scale u_scale (
    .clk          (clk),
    .rst_n        (rst_n),
    .abort        (start),
    .load         (accept),
    .hold         (measure_hold),
    .corner       (input_corner),
    .half         (input_half),
    .done         (measure_done),
    .mantissa     (mantissa),
    .shift_select (shift_select),
    .elevation    (elevation),
    .quotient     (quotient)
  );

  gdec_laser_search u_search (
    .clk                  (clk),
    .rst_n                (rst_n),
    .abort                (start),
    .start                (search_start),
    .ready                (search_ready),
    .measures_in_use      (search_measures),
    .measure_mantissa     (mantissa),
    .measure_shift_select (shift_select),
    .measure_elevation    (elevation),
    .measure_quotient     (quotient),
    .read_request         (search_request),
    .read_address         (search_address),
    .read_grant           (search_grant),
    .read_data            (angular_rdata[23:0]),
    .read_take            (search_take),
    .result_valid         (result_valid),
    .result_laser         (result_laser),
    .result_zpred         (result_zpred),
    .result_take          (move)
  );

  // Node in the search, until its result moves to the front
  logic [53:0] search_corner;
  logic [4:0]  search_level;
  logic [4:0]  search_size_log;
  logic [17:0] search_half;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      search_corner <= '0;
      search_level <= '0;
      search_size_log <= '0;
    end else if (search_start) begin
      search_corner <= input_corner;
      search_level <= input_level;
      search_size_log <= input_size_log;
    end
  end

  assign search_half = 18'd1 << (search_size_log - 5'd1);

  // Front stage: the node shown on ctx_*
  logic        front_valid;
  logic [6:0]  front_laser;
  logic        front_zpred;
  logic [17:0] front_center_x;
  logic [17:0] front_center_y;
  logic [47:0] front_position;
  logic [4:0]  front_level;
  logic [7:0]  front_index;

  assign move = result_valid && (!front_valid || take) && !start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      front_valid <= 1'b0;
    end else if (start) begin
      front_valid <= 1'b0;
    end else if (move) begin
      front_valid <= 1'b1;
    end else if (take) begin
      front_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      front_laser <= '0;
      front_zpred <= 1'b0;
      front_center_x <= '0;
      front_center_y <= '0;
      front_position <= '0;
      front_level <= '0;
    end else if (move) begin
      front_laser <= result_laser;
      front_zpred <= result_zpred;
      front_center_x <= search_corner[17:0] | search_half;
      front_center_y <= search_corner[35:18] | search_half;
      front_position <= {16'(search_corner[53:36] >> search_size_log),
                         16'(search_corner[35:18] >> search_size_log),
                         16'(search_corner[17:0] >> search_size_log)};
      front_level <= search_level;
    end
  end

  assign front_index = {front_position[3:0], front_position[19:16]};
  assign ctx_laser = front_laser;
  assign ctx_zpred = front_zpred;

  // Node taken last
  logic        taken_valid;
  logic [6:0]  taken_laser;
  logic [4:0]  taken_level;
  logic [47:0] taken_position;
  logic [23:0] taken_cal;
  logic [7:0]  taken_index;
  logic [59:0] front_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_valid <= 1'b0;
      taken_laser <= '0;
      taken_level <= '0;
      taken_position <= '0;
      taken_cal <= '0;
    end else if (start) begin
      taken_valid <= 1'b0;
    end else if (take) begin
      taken_valid <= 1'b1;
      taken_laser <= front_laser;
      taken_level <= front_level;
      taken_position <= front_position;
      taken_cal <= front_row[23:0];
    end
  end

  assign taken_index = {taken_position[3:0], taken_position[19:16]};

  // Update of the node taken last
  logic        update_seen;
  logic        update_planar_held;
  logic [2:0]  update_flags_held;
  logic [2:0]  update_plane_held;
  logic [17:0] update_x_held;
  logic [17:0] update_y_held;
  logic        angular_write;
  logic        planar_write;
  logic        update_accept;

  assign update_accept = update_valid && taken_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_seen <= 1'b0;
    end else if (start || take) begin
      update_seen <= 1'b0;
    end else if (update_accept) begin
      update_seen <= 1'b1;
    end
  end

  // The update fields follow the port until an update is seen, which keeps
  // their enables off update_valid.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_planar_held <= 1'b0;
      update_flags_held <= '0;
      update_plane_held <= '0;
      update_x_held <= '0;
      update_y_held <= '0;
    end else if (!update_seen) begin
      update_planar_held <= update_planar;
      update_flags_held <= update_flags;
      update_plane_held <= update_plane;
      update_x_held <= update_last_x;
      update_y_held <= update_last_y;
    end
  end

  // The SRAM writes follow the update by one cycle and take the port from any
  // read, which keeps the taken node's fields in place for them (a take comes
  // at least one cycle after its update).
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      angular_write <= 1'b0;
      planar_write <= 1'b0;
    end else if (start) begin
      angular_write <= 1'b0;
      planar_write <= 1'b0;
    end else begin
      angular_write <= update_accept;
      planar_write <= update_accept && update_planar;
    end
  end

  // Slice start: planar invalidation
  logic       clearing;
  logic [7:0] clear_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b0;
      clear_index <= '0;
      clear_done <= 1'b0;
    end else if (start) begin
      clearing <= 1'b1;
      clear_index <= '0;
      clear_done <= 1'b0;
    end else if (clearing) begin
      clear_index <= clear_index + 8'd1;
      if (clear_index == 8'hFF) begin
        clearing <= 1'b0;
        clear_done <= 1'b1;
      end
    end
  end

  // Last-azimuth valid bits, set with the row write. Until then the held
  // update stands in for the bit.
  logic [127:0] azimuth_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      azimuth_valid <= '0;
    end else if (start) begin
      azimuth_valid <= '0;
    end else if (angular_write) begin
      azimuth_valid[taken_laser] <= 1'b1;
    end
  end

  // Front reads, one per SRAM, as soon as the port is free
  // A result that moves into an empty front reads in the same cycle. A move
  // at a take waits a cycle, to keep ctx_take off the SRAM pins.
  logic       angular_pending;
  logic       planar_pending;
  logic       angular_free;
  logic       planar_free;
  logic       angular_read;
  logic       planar_read;
  logic       early_read;
  logic [7:0] search_index;
  logic       angular_capture;
  logic       planar_capture;
  logic       angular_ready;
  logic       planar_ready;

  assign angular_free = !cal_valid && !angular_write && !start;
  assign planar_free = !clearing && !planar_write && !start;
  assign early_read = result_valid && !front_valid;
  assign angular_read = (angular_pending || early_read) && angular_free;
  assign planar_read = (planar_pending || early_read) && planar_free;
  assign search_index = {4'(search_corner[17:0] >> search_size_log), 4'(search_corner[35:18] >> search_size_log)};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      angular_pending <= 1'b0;
      planar_pending <= 1'b0;
      angular_capture <= 1'b0;
      planar_capture <= 1'b0;
      angular_ready <= 1'b0;
      planar_ready <= 1'b0;
    end else begin
      angular_capture <= angular_read;
      planar_capture <= planar_read;
      if (start) begin
        angular_pending <= 1'b0;
        planar_pending <= 1'b0;
        angular_ready <= 1'b0;
        planar_ready <= 1'b0;
      end else if (move) begin
        angular_pending <= !(early_read && angular_free);
        planar_pending <= !(early_read && planar_free);
        angular_ready <= 1'b0;
        planar_ready <= 1'b0;
      end else if (take) begin
        angular_ready <= 1'b0;
        planar_ready <= 1'b0;
      end else begin
        if (angular_read) begin
          angular_pending <= 1'b0;
        end
        if (planar_read) begin
          planar_pending <= 1'b0;
        end
        if (angular_capture) begin
          angular_ready <= 1'b1;
        end
        if (planar_capture) begin
          planar_ready <= 1'b1;
        end
      end
    end
  end

  // Angular store: calibration, then the update write, then the front read,
  // then the search
  logic        angular_ce;
  logic        angular_we;
  logic [6:0]  angular_addr;
  logic [63:0] angular_wdata;

  assign search_grant = !cal_valid && !angular_write && !angular_pending;

  always_comb begin
    angular_ce = 1'b0;
    angular_we = 1'b0;
    angular_addr = search_address;
    angular_wdata = {4'b0, update_y_held, update_x_held, taken_cal};
    if (cal_valid) begin
      angular_ce = 1'b1;
      angular_we = 1'b1;
      angular_addr = cal_addr;
      angular_wdata = {40'b0, cal_data};
    end else if (angular_write) begin
      angular_ce = 1'b1;
      angular_we = 1'b1;
      angular_addr = taken_laser;
    end else if (angular_read) begin
      angular_ce = 1'b1;
      angular_addr = front_valid ? front_laser : result_laser;
    end else if (search_request) begin
      angular_ce = 1'b1;
    end

    // No access in a reset cycle, whose read data nobody would take
    if (!rst_n) begin
      angular_ce = 1'b0;
    end
  end

  gdec_sram_128x64 u_angular_ram (
    .clk     (clk),
    .ce      (angular_ce),
    .we      (angular_we),
    .addr    (angular_addr),
    .wdata   (angular_wdata),
    .rdata   (angular_rdata),
    .rd_take (angular_capture || search_take)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      front_row <= '0;
    end else if (angular_capture) begin
      front_row <= angular_rdata[59:0];
    end
  end

  // Planar store
  // Entry: 15:0 px, 31:16 py, 47:32 pz, 50:48 flags, 53:51 planes,
  // 58:54 level, 59 valid
  logic        planar_ce;
  logic        planar_we;
  logic [7:0]  planar_addr;
  logic [63:0] planar_wdata;
  logic [63:0] planar_rdata;
  logic [59:0] entry;

  always_comb begin
    planar_ce = 1'b0;
    planar_we = 1'b0;
    planar_addr = front_valid ? front_index : search_index;
    planar_wdata = {4'b0, 1'b1, taken_level, update_plane_held, update_flags_held, taken_position};
    if (clearing) begin
      planar_ce = 1'b1;
      planar_we = 1'b1;
      planar_addr = clear_index;
      planar_wdata = '0;
    end else if (planar_write) begin
      planar_ce = 1'b1;
      planar_we = 1'b1;
      planar_addr = taken_index;
    end else if (planar_read) begin
      planar_ce = 1'b1;
    end

    if (!rst_n) begin
      planar_ce = 1'b0;
    end
  end

  gdec_sram_256x64 u_planar_ram (
    .clk     (clk),
    .ce      (planar_ce),
    .we      (planar_we),
    .addr    (planar_addr),
    .wdata   (planar_wdata),
    .rdata   (planar_rdata),
    .rd_take (planar_capture)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry <= '0;
    end else if (planar_capture) begin
      entry <= planar_rdata[59:0];
    end
  end

  // Context of the front node
  // Both forms are worked out from registers and update fields, one with the
  // update of this cycle and one with the held update, so that update_valid
  // meets only the final select.
  function automatic logic within_one(input logic [15:0] position, input logic [15:0] last);
    logic [15:0] step;
    step = position - last;
    within_one = step[15:1] == '0 || step == 16'hFFFF;
  endfunction

  typedef struct packed {
    logic       last_valid;
    logic       last_x_high;
    logic       last_y_high;
    logic       plane_hit;
    logic [2:0] planar;
    logic [2:0] plane;
    logic [2:0] nearby;
  } context_t;

  logic       laser_match;
  logic       index_match;
  logic       stored_valid;
  logic       stored_x_high;
  logic       stored_y_high;
  logic       stored_hit;
  logic       taken_hit;
  logic [2:0] stored_near;
  logic [2:0] taken_near;
  context_t   context_now;
  context_t   context_held;

  // The front and taken nodes change only at a move or a take, at least two
  // cycles before the rows are in, so their compares are registered.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      laser_match <= 1'b0;
      index_match <= 1'b0;
      taken_hit <= 1'b0;
      taken_near <= '0;
    end else begin
      laser_match <= taken_valid && taken_laser == front_laser;
      index_match <= taken_valid && taken_index == front_index;
      taken_hit <= taken_level == front_level;
      for (int a = 0; a < 3; a++) begin
        taken_near[a] <= within_one(front_position[16 * a +: 16], taken_position[16 * a +: 16]);
      end
    end
  end

  // The held update is compared with the center a cycle ahead, and the port
  // compare is kept for one cycle to cover an update in the previous cycle.
  logic port_x_high;
  logic port_y_high;
  logic port_x_high_last;
  logic port_y_high_last;
  logic held_x_high_early;
  logic held_y_high_early;
  logic held_x_high;
  logic held_y_high;

  assign port_x_high = update_last_x >= front_center_x;
  assign port_y_high = update_last_y >= front_center_y;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_x_high_last <= 1'b0;
      port_y_high_last <= 1'b0;
      held_x_high_early <= 1'b0;
      held_y_high_early <= 1'b0;
    end else begin
      port_x_high_last <= port_x_high;
      port_y_high_last <= port_y_high;
      held_x_high_early <= update_x_held >= front_center_x;
      held_y_high_early <= update_y_held >= front_center_y;
    end
  end

  assign held_x_high = angular_write ? port_x_high_last : held_x_high_early;
  assign held_y_high = angular_write ? port_y_high_last : held_y_high_early;

  assign stored_valid = azimuth_valid[front_laser];
  assign stored_x_high = front_row[41:24] >= front_center_x;
  assign stored_y_high = front_row[59:42] >= front_center_y;
  assign stored_hit = entry[59] && entry[58:54] == front_level;

  // The entry is the late input here, so near is taken as an equality with
  // p, p - 1 or p + 1, all ready from the front registers.
  logic [15:0] position_below [3];
  logic [15:0] position_above [3];

  always_comb begin
    for (int a = 0; a < 3; a++) begin
      position_below[a] = front_position[16 * a +: 16] - 16'd1;
      position_above[a] = front_position[16 * a +: 16] + 16'd1;
      stored_near[a] = entry[16 * a +: 16] == front_position[16 * a +: 16] ||
                       entry[16 * a +: 16] == position_below[a] ||
                       entry[16 * a +: 16] == position_above[a];
    end
  end

  function automatic context_t merge(input logic laser_forward, input logic x_high, input logic y_high,
                                     input logic planar_forward, input logic [2:0] flags, input logic [2:0] planes,
                                     input logic valid, input logic row_x_high, input logic row_y_high,
                                     input logic entry_hit, input logic entry_hit_taken,
                                     input logic [59:0] stored, input logic [2:0] near_stored,
                                     input logic [2:0] near_taken);
    context_t result;
    result.last_valid = laser_forward || valid;
    result.last_x_high = laser_forward ? x_high : row_x_high;
    result.last_y_high = laser_forward ? y_high : row_y_high;
    if (planar_forward) begin
      result.plane_hit = entry_hit_taken;
      result.planar = flags;
      result.plane = planes;
      result.nearby = near_taken;
    end else begin
      result.plane_hit = entry_hit;
      result.planar = stored[50:48];
      result.plane = stored[53:51];
      result.nearby = near_stored;
    end
    if (!result.plane_hit) begin
      result.planar = '0;
      result.plane = '0;
      result.nearby = '0;
    end
    merge = result;
  endfunction

  assign context_now = merge(laser_match, port_x_high, port_y_high,
                             index_match && update_planar, update_flags, update_plane,
                             stored_valid, stored_x_high, stored_y_high, stored_hit, taken_hit,
                             entry, stored_near, taken_near);
  assign context_held = merge(laser_match && update_seen, held_x_high, held_y_high,
                              index_match && update_seen && update_planar_held, update_flags_held,
                              update_plane_held, stored_valid, stored_x_high, stored_y_high, stored_hit,
                              taken_hit, entry, stored_near, taken_near);

  // Context outputs, refreshed every cycle once both rows are in
  context_t context_next;
  logic     both_ready;

  assign context_next = update_accept ? context_now : context_held;
  assign both_ready = angular_ready && planar_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctx_last_valid <= 1'b0;
      ctx_last_x_high <= 1'b0;
      ctx_last_y_high <= 1'b0;
      ctx_plane_hit <= 1'b0;
      ctx_planar <= '0;
      ctx_plane <= '0;
      ctx_near <= '0;
    end else if (both_ready) begin
      ctx_last_valid <= context_next.last_valid;
      ctx_last_x_high <= context_next.last_x_high;
      ctx_last_y_high <= context_next.last_y_high;
      ctx_plane_hit <= context_next.plane_hit;
      ctx_planar <= context_next.planar;
      ctx_plane <= context_next.plane;
      ctx_near <= context_next.nearby;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctx_valid <= 1'b0;
    end else if (start || take) begin
      ctx_valid <= 1'b0;
    end else if (front_valid && both_ready) begin
      ctx_valid <= 1'b1;
    end
  end

  // Protocol checks
  take_when_valid: assert property (@(posedge clk) disable iff (!rst_n) ctx_take |-> ctx_valid)
    else $error("%m: ctx_take without a prepared node");
  one_angular_write: assert property (@(posedge clk) disable iff (!rst_n) !(cal_valid && angular_write))
    else $error("%m: calibration write during decoding");
  no_take_with_update: assert property (@(posedge clk) disable iff (!rst_n) !(update_valid && take))
    else $error("%m: take in the cycle of an update");

endmodule
