// Laser search over the angular store: seven binary-search steps on the
// elevation tangents, each a row read and a compare of the tangent with the
// node's quotient q, then the nearest of lasers k0 and k0+1, and zpred. Rows 0,
// 16, .. 112 are copied into registers at every slice start, so the first three
// levels take one cycle together. The beams of the current bounds lo and hi are
// kept as the search goes, and the bounds end as k0 and k0+1, so no row is read
// twice. The measures are copied in the cached-level cycle, so the next node
// can be measured while this one is searched.
module gdec_laser_search (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        abort,
  input  logic        start,
  output logic        ready,
  output logic        measures_in_use,

  // Measures, read in the cached-level cycle
  input  logic [7:0]  measure_mantissa,
  input  logic [11:0] measure_shift_select,
  input  logic [19:0] measure_elevation,
  input  logic [12:0] measure_quotient,

  // Angular store reads
  output logic        read_request,
  output logic [6:0]  read_address,
  input  logic        read_grant,
  input  logic [23:0] read_data,
  output logic        read_take,

  // Result, held until taken
  output logic        result_valid,
  output logic [6:0]  result_laser,
  output logic        result_zpred,
  input  logic        result_take
);

  typedef enum logic [2:0] {
    IDLE,
    PRELOAD,
    CACHED,
    CAPTURE,
    COMPARE,
    FINISH,
    HELD
  } state_t;

  state_t      state;
  logic [6:0]  k0;
  logic [1:0]  step_level;
  logic [23:0] row;
  logic [23:0] cache [8];
  logic [3:0]  preload_issue;
  logic [2:0]  preload_capture;
  logic        preload_take;

  // Measures of this node
  logic [7:0]  mantissa;
  logic [11:0] shift_select;
  logic [19:0] elevation;
  logic [12:0] quotient;

  assign ready = state == IDLE;
  assign measures_in_use = state == CACHED;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mantissa <= '0;
      shift_select <= '0;
      elevation <= '0;
      quotient <= '0;
    end else if (state == CACHED) begin
      mantissa <= measure_mantissa;
      shift_select <= measure_shift_select;
      elevation <= measure_elevation;
      quotient <= measure_quotient;
    end
  end

  // Tangent compare: T * m <= zs
  function automatic logic above(input logic [23:0] cal, input logic [12:0] q);
    above = $signed({cal[11], cal[11:0]}) <= $signed(q);
  endfunction

  // Cached levels: rows 64, then 32 or 96, then one of 16, 48, 80, 112
  logic       above_64;
  logic       above_32;
  logic       above_96;
  logic [3:0] above_low;
  logic [2:0] cached_k0;

  assign above_64 = above(cache[4], measure_quotient);
  assign above_32 = above(cache[2], measure_quotient);
  assign above_96 = above(cache[6], measure_quotient);

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      above_low[i] = above(cache[2 * i + 1], measure_quotient);
    end
  end

  assign cached_k0[2] = above_64;
  assign cached_k0[1] = above_64 ? above_96 : above_32;
  assign cached_k0[0] = above_low[cached_k0[2:1]];

  // Row tests
  logic       row_above;
  logic [6:0] trial;
  logic [6:0] k0_next;
  logic [6:0] next_trial;

  assign trial = k0 | (7'd1 << step_level);
  assign row_above = above(row, quotient);
  assign k0_next = row_above ? trial : k0;
  assign next_trial = k0_next | (7'd1 << (step_level - 2'd1));

  // Read requests
  // An abort blocks the request at the port only, because the sequence
  // restarts anyway and start then stays off the register enables.
  logic wanted;
  logic granted;

  always_comb begin
    wanted = 1'b0;
    read_address = '0;
    if (state == PRELOAD && !preload_issue[3]) begin
      wanted = 1'b1;
      read_address = {preload_issue[2:0], 4'b0000};
    end else if (state == CACHED) begin
      wanted = 1'b1;
      read_address = {cached_k0, 4'b1000};
    end else if (state == COMPARE && step_level != 2'd0) begin
      wanted = 1'b1;
      read_address = next_trial;
    end
  end

  assign read_request = wanted && !abort;
  assign granted = wanted && read_grant;

  // The take follows every read, also one cut off by an abort.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_take <= 1'b0;
    end else begin
      read_take <= read_request && read_grant;
    end
  end

  // Sequence
  logic beams_busy;
  logic decide;

  assign decide = state == FINISH && !beams_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else if (abort) begin
      state <= PRELOAD;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= CACHED;
          end
        end
        PRELOAD: begin
          if (preload_issue[3] && !preload_take) begin
            state <= IDLE;
          end
        end
        CACHED: begin
          if (granted) begin
            state <= CAPTURE;
          end
        end
        CAPTURE: begin
          state <= COMPARE;
        end
        COMPARE: begin
          if (step_level == 2'd0) begin
            state <= FINISH;
          end else if (granted) begin
            state <= CAPTURE;
          end
        end
        FINISH: begin
          if (decide && result_take) begin
            state <= IDLE;
          end else if (decide) begin
            state <= HELD;
          end
        end
        default: begin
          if (result_take) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      k0 <= '0;
      step_level <= '0;
    end else if (state == CACHED && granted) begin
      k0 <= {cached_k0, 4'b0000};
      step_level <= 2'd3;
    end else if (state == COMPARE && (step_level == 2'd0 || granted)) begin
      k0 <= k0_next;
      step_level <= step_level - 2'd1;
    end
  end

  // Row register: the SRAM row in the capture cycle, the cached lo after the
  // cached levels, and the cached hi after level 3 while hi is still cached,
  // so the beam unit has a single source. A cached hi replaced at level 3 is
  // not needed, and skipping it keeps a late beam from overwriting the newer
  // one.
  logic cached_pending;
  logic cached_to_lo;
  logic load_cached_lo;
  logic load_cached_hi;

  assign load_cached_lo = state == CACHED && granted;
  assign load_cached_hi = state == COMPARE && step_level == 2'd3 && granted && row_above && k0[6:4] != 3'd7;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row <= '0;
    end else if (load_cached_lo) begin
      row <= cache[cached_k0];
    end else if (load_cached_hi) begin
      row <= cache[k0[6:4] + 3'd1];
    end else if (state == CAPTURE) begin
      row <= read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cached_pending <= 1'b0;
      cached_to_lo <= 1'b0;
    end else begin
      cached_pending <= load_cached_lo || load_cached_hi;
      cached_to_lo <= load_cached_lo;
    end
  end

  // Cache preload at the slice start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      preload_issue <= '0;
      preload_capture <= '0;
      preload_take <= 1'b0;
    end else begin
      preload_take <= read_request && read_grant && state == PRELOAD;
      if (abort) begin
        preload_issue <= '0;
      end else if (granted && state == PRELOAD) begin
        preload_issue <= preload_issue + 4'd1;
        preload_capture <= preload_issue[2:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 8; i++) begin
        cache[i] <= '0;
      end
    end else if (preload_take) begin
      cache[preload_capture] <= read_data;
    end
  end

  // Beams: T * m + ((O * 1686) >> sh), two cycles
  // A cached row goes in during the capture cycle that follows its load, while
  // the SRAM row is still on its way, and a tested row in its compare cycle.
  // A stalled compare sends its row again, which writes the same beam.
  logic        hi_valid;
  logic        beam_issue;
  logic        beam_to_lo;
  logic        product_valid;
  logic        product_to_lo;
  logic signed [19:0] product;
  logic signed [22:0] offset_gain;
  logic signed [22:0] offset_scaled;
  logic signed [23:0] beam_value;
  logic signed [23:0] beam_lo;
  logic signed [23:0] beam_hi;

  assign beam_issue = cached_pending || state == COMPARE;
  assign beam_to_lo = cached_pending ? cached_to_lo : row_above;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hi_valid <= 1'b0;
    end else if (load_cached_lo) begin
      hi_valid <= cached_k0 != 3'd7;
    end else if (beam_issue && !beam_to_lo) begin
      hi_valid <= 1'b1;
    end
  end

  function automatic logic signed [22:0] shifted_offset(input logic signed [22:0] value, input logic [11:0] select);
    shifted_offset = '0;
    for (int j = 0; j < 12; j++) begin
      if (select[j]) begin
        shifted_offset = shifted_offset | (value >>> j);
      end
    end
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_to_lo <= 1'b0;
      product <= '0;
      offset_gain <= '0;
    end else begin
      product_valid <= beam_issue && !abort;
      product_to_lo <= beam_to_lo;
      product <= 20'($signed(row[11:0])) * $signed({12'b0, mantissa});
      offset_gain <= 23'($signed(row[23:12])) * 23'sd1686;
    end
  end

  assign offset_scaled = shifted_offset(offset_gain, shift_select);
  assign beam_value = 24'(product) + 24'(offset_scaled);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beam_lo <= '0;
      beam_hi <= '0;
    end else if (product_valid && product_to_lo) begin
      beam_lo <= beam_value;
    end else if (product_valid) begin
      beam_hi <= beam_value;
    end
  end

  assign beams_busy = beam_issue || product_valid;

  // Nearest beam: beam(k0+1) - zs < zs - beam(k0), then zpred = beam(k) > zs
  logic signed [25:0] twice_elevation;
  logic signed [25:0] balance;
  logic signed [24:0] gap_lo;
  logic signed [24:0] gap_hi;
  logic               choose_high;
  logic [6:0]         decided_laser;
  logic               decided_zpred;
  logic [6:0]         held_laser;
  logic               held_zpred;

  assign twice_elevation = 26'($signed(elevation)) <<< 1;
  assign balance = 26'(beam_lo) + 26'(beam_hi) - twice_elevation;
  assign gap_lo = 25'($signed(elevation)) - 25'(beam_lo);
  assign gap_hi = 25'($signed(elevation)) - 25'(beam_hi);
  assign choose_high = hi_valid && balance[25];
  assign decided_laser = choose_high ? k0 + 7'd1 : k0;
  assign decided_zpred = choose_high ? gap_hi[24] : gap_lo[24];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_laser <= '0;
      held_zpred <= 1'b0;
    end else if (decide) begin
      held_laser <= decided_laser;
      held_zpred <= decided_zpred;
    end
  end

  assign result_valid = decide || state == HELD;
  assign result_laser = state == HELD ? held_laser : decided_laser;
  assign result_zpred = state == HELD ? held_zpred : decided_zpred;

  start_when_idle: assert property (@(posedge clk) disable iff (!rst_n) start |-> state == IDLE)
    else $error("%m: search started before the cache preload ended");

endmodule
