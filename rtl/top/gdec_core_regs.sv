// Core registers: control, profile, calibration upload, checksum and counters.
// Ring writes arrive one at a time from the write crossing. Profile and
// calibration writes take effect only while the block is stopped, and a
// committed calibration row is sent to every lane while their gates are held
// open. The configuration registers and each counter segment are clocked only
// when they can change.
module gdec_core_regs #(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  // Writes from the ring
  input  logic             apply_valid,
  input  logic [2:0]       apply_register,
  input  logic [7:0]       apply_data,

  // Block state
  input  logic [LANES-1:0] busy,
  input  logic             slice_taken,
  input  logic             merger_empty,

  // Events
  input  logic             header_drop,
  input  logic             lane_drop,
  input  logic             slice_sent,
  input  logic [2:0]       busy_sum,
  input  logic [2:0]       bin_sum,
  input  logic [2:0]       node_sum,

  // Configuration
  output logic             run,
  output logic [2:0]       profile,
  output logic             cal_valid,
  output logic [6:0]       cal_addr,
  output logic [23:0]      cal_data,
  output logic             cal_window,

  // Status for the ring
  output logic [29:0]      fields,
  output logic [31:0]      count16,
  output logic [95:0]      count32,
  output logic             changing
);

  localparam logic [2:0] REG_CTRL = 3'd0;
  localparam logic [2:0] REG_PROFILE = 3'd1;
  localparam logic [2:0] REG_CAL_INDEX = 3'd4;
  localparam logic [2:0] REG_CAL_ELEV = 3'd5;
  localparam logic [2:0] REG_CAL_MIX = 3'd6;
  localparam logic [2:0] REG_CAL_OFFSET = 3'd7;

  // Status bits
  logic stopped;
  logic idle;
  logic stopped_now;
  logic idle_now;

  assign stopped_now = !run & !(|busy) & !slice_taken;
  assign idle_now    = !(|busy) & !slice_taken & merger_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stopped <= 1'b1;
      idle    <= 1'b1;
    end else begin
      stopped <= stopped_now;
      idle    <= idle_now;
    end
  end

  // Write decode
  logic write_ctrl;
  logic write_stopped;
  logic write_profile;
  logic write_index;
  logic write_elev;
  logic write_mix;
  logic write_commit;
  logic write_refused;

  assign write_ctrl    = apply_valid & (apply_register == REG_CTRL);
  assign write_stopped = apply_valid & (apply_register != REG_CTRL);
  assign write_profile = write_stopped & stopped & (apply_register == REG_PROFILE);
  assign write_index   = write_stopped & stopped & (apply_register == REG_CAL_INDEX);
  assign write_elev    = write_stopped & stopped & (apply_register == REG_CAL_ELEV);
  assign write_mix     = write_stopped & stopped & (apply_register == REG_CAL_MIX);
  assign write_commit  = write_stopped & stopped & (apply_register == REG_CAL_OFFSET);
  assign write_refused = write_stopped & !stopped;

  // Configuration clock
  logic config_clk;

  gdec_clock_gate u_gate_config (
    .clk         (clk),
    .enable      (apply_valid | cal_window | !rst_n),
    .test_enable (test_mode),
    .gated_clk   (config_clk)
  );

  // Control and profile
  logic write_dropped;

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      run <= 1'b0;
    end else if (write_ctrl) begin
      run <= apply_data[0];
    end
  end

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      write_dropped <= 1'b0;
    end else if (write_refused) begin
      write_dropped <= 1'b1;
    end else if (write_ctrl && apply_data[1]) begin
      write_dropped <= 1'b0;
    end
  end

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      profile <= 3'b111;
    end else if (write_profile) begin
      profile <= apply_data[2:0];
    end
  end

  // Calibration staging
  logic [6:0]  cal_index;
  logic [11:0] elevation;
  logic [3:0]  offset_low;

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      elevation  <= '0;
      offset_low <= '0;
    end else if (write_elev) begin
      elevation[7:0] <= apply_data;
    end else if (write_mix) begin
      elevation[11:8] <= apply_data[3:0];
      offset_low      <= apply_data[7:4];
    end
  end

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      cal_index <= '0;
    end else if (write_index) begin
      cal_index <= apply_data[6:0];
    end else if (write_commit) begin
      cal_index <= cal_index + 7'd1;
    end
  end

  // Row commit
  // The lane gates open on cal_step, and cal_valid follows a cycle later so
  // that every lane sees one clock edge before the write. The gates stay open
  // for five edges after it.
  logic [2:0] cal_step;

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      cal_step <= 3'd0;
    end else if (write_commit) begin
      cal_step <= 3'd1;
    end else if (cal_step != 3'd0) begin
      cal_step <= cal_step + 3'd1;
    end
  end

  assign cal_window = cal_step != 3'd0;

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      cal_valid <= 1'b0;
    end else begin
      cal_valid <= cal_step == 3'd2;
    end
  end

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      cal_addr <= '0;
      cal_data <= '0;
    end else if (write_commit) begin
      cal_addr <= cal_index;
      cal_data <= {apply_data, offset_low, elevation};
    end
  end

  // Checksum
  // The row sum is built from the held row over the commit steps, one adder
  // a step.
  logic [15:0] checksum;
  logic [12:0] pair_sum;
  logic [13:0] row_sum;

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      pair_sum <= '0;
    end else if (cal_step == 3'd1) begin
      pair_sum <= {1'b0, cal_data[11:0]} + {1'b0, cal_data[23:12]};
    end
  end

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      row_sum <= '0;
    end else if (cal_step == 3'd2) begin
      row_sum <= {1'b0, pair_sum} + {7'd0, cal_addr};
    end
  end

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      checksum <= '0;
    end else if (write_index) begin
      checksum <= '0;
    end else if (cal_step == 3'd3) begin
      checksum <= checksum + {2'd0, row_sum};
    end
  end

  // Counters
  logic [15:0] slices_done;
  logic [15:0] slices_dropped;
  logic [31:0] bins_decoded;
  logic [31:0] busy_cycles;
  logic [31:0] nodes;
  logic [1:0]  drop_step;

  assign drop_step = {1'b0, header_drop} + {1'b0, lane_drop};

  gdec_counter #(
    .WIDTH     (16),
    .STEP_BITS (1)
  ) u_slices_done (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .step      (slice_sent),
    .value     (slices_done)
  );

  gdec_counter #(
    .WIDTH     (16),
    .STEP_BITS (2)
  ) u_slices_dropped (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .step      (drop_step),
    .value     (slices_dropped)
  );

  gdec_counter #(
    .WIDTH     (32),
    .STEP_BITS (3)
  ) u_bins (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .step      (bin_sum),
    .value     (bins_decoded)
  );

  gdec_counter #(
    .WIDTH     (32),
    .STEP_BITS (3)
  ) u_busy_cycles (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .step      (busy_sum),
    .value     (busy_cycles)
  );

  gdec_counter #(
    .WIDTH     (32),
    .STEP_BITS (3)
  ) u_nodes (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .step      (node_sum),
    .value     (nodes)
  );

  // Status word
  assign fields  = {checksum, cal_index, write_dropped, idle, stopped, profile, run};
  assign count16 = {slices_dropped, slices_done};
  assign count32 = {nodes, busy_cycles, bins_decoded};

  // A value may change at the next edge
  assign changing = apply_valid | (cal_step != 3'd0) | (stopped_now != stopped) | (idle_now != idle)
                  | header_drop | lane_drop | slice_sent | (|busy_sum) | (|bin_sum) | (|node_sum);

endmodule
