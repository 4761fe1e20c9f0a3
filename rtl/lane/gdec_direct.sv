// Direct decoder: the offset of an isolated point as three bypass runs of
// D - l bins (x, y, z), each most significant bit first. The corner is aligned
// to the node side, so the point is the corner with the offset ORed in.
module gdec_direct (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic [53:0] start_corner,
  input  logic [4:0]  start_count,

  // Bypass runs
  output logic        req_valid,
  output logic [4:0]  req_count,
  input  logic        req_ready,
  input  logic        bypass_valid,
  input  logic [17:0] bypass_value,

  output logic        done,
  output logic [53:0] point
);

  logic [1:0]  runs_issued;
  logic [1:0]  runs_back;
  logic        running;
  logic [4:0]  count;
  logic [53:0] corner;

  assign req_valid = running & (runs_issued != 2'd3);
  assign req_count = count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      runs_issued <= 2'd0;
      runs_back <= 2'd0;
      count <= 5'd0;
      corner <= 54'd0;
    end else begin
      if (start) begin
        running <= 1'b1;
        runs_issued <= 2'd0;
        runs_back <= 2'd0;
        count <= start_count;
        corner <= start_corner;
      end else begin
        if (req_valid && req_ready) begin
          runs_issued <= runs_issued + 2'd1;
        end
        if (bypass_valid && running) begin
          runs_back <= runs_back + 2'd1;
          case (runs_back)
            2'd0: corner[17:0] <= corner[17:0] | bypass_value;
            2'd1: corner[35:18] <= corner[35:18] | bypass_value;
            default: corner[53:36] <= corner[53:36] | bypass_value;
          endcase
          if (runs_back == 2'd2) begin
            running <= 1'b0;
          end
        end
      end
    end
  end

  // The point leaves with the z run's result. After an abort a run may be
  // left unfinished, and the next start simply takes over.
  assign done = running & bypass_valid & (runs_back == 2'd2);
  assign point = {corner[53:36] | (done ? bypass_value : 18'd0), corner[35:0]};

endmodule
