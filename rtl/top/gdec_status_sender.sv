// Core half of the status crossing: snapshots the status word for the ring.
// A change marks the status dirty. When the handshake is at rest, the word is
// captured over four edges on its own clock gate, segment k of each counter
// k edges after segment 0, which gives the exact counts while carries are
// pending. The request then rises and the word is held until the ring half
// acknowledges.
module gdec_status_sender (
  input  logic        core_clk,
  input  logic        clk,
  input  logic        snap_clk,
  input  logic        rst_n,
  input  logic        cross_rst_n,
  input  logic        ring_aligned,

  input  logic [29:0] fields,
  input  logic [31:0] count16,
  input  logic [95:0] count32,
  input  logic        changing,

  input  logic        ack,
  output logic        req,
  output logic [29:0] snap_fields,
  output logic [31:0] snap_count16,
  output logic [95:0] snap_count32,

  output logic        snap_want,
  output logic        busy,
  output logic        differs
);

  // Reset values of the core registers, as the ring shadows hold them
  localparam logic [29:0] FIELDS_RESET = {16'd0, 7'd0, 1'b0, 1'b1, 1'b1, 3'b111, 1'b0};

  typedef enum logic [2:0] {
    REST,
    LEAD,
    SEGMENT0,
    SEGMENT1,
    SEGMENT2,
    SEGMENT3,
    REQUEST,
    RELEASE
  } state_t;

  state_t state;
  logic   dirty;
  logic   ack_seen;
  logic   start;

  gdec_sync #(
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk   (core_clk),
    .rst_n (rst_n),
    .d     (ack),
    .q     (ack_seen)
  );

  assign start = (state == REST) & dirty & !ack_seen & ring_aligned;

  // Handshake
  always_ff @(posedge clk) begin
    if (!rst_n || !cross_rst_n) begin
      state <= REST;
      req   <= 1'b0;
    end else begin
      case (state)
        REST: begin
          if (start) begin
            state <= LEAD;
          end
        end
        LEAD: begin
          state <= SEGMENT0;
        end
        SEGMENT0: begin
          state <= SEGMENT1;
        end
        SEGMENT1: begin
          state <= SEGMENT2;
        end
        SEGMENT2: begin
          state <= SEGMENT3;
        end
        SEGMENT3: begin
          state <= REQUEST;
          req   <= 1'b1;
        end
        REQUEST: begin
          if (ack_seen) begin
            state <= RELEASE;
            req   <= 1'b0;
          end
        end
        RELEASE: begin
          if (!ack_seen) begin
            state <= REST;
          end
        end
        default: begin
          state <= REST;
          req   <= 1'b0;
        end
      endcase
    end
  end

  // A ring reset leaves the shadows at reset values, so the word is sent again
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dirty <= 1'b0;
    end else if (!cross_rst_n) begin
      dirty <= 1'b1;
    end else begin
      dirty <= changing | (dirty & !start);
    end
  end

  // Snapshot
  logic [3:0] capture;

  assign capture = {state == SEGMENT3, state == SEGMENT2, state == SEGMENT1, state == SEGMENT0};

  always_ff @(posedge snap_clk) begin
    if (!rst_n) begin
      snap_fields <= FIELDS_RESET;
    end else if (capture[0]) begin
      snap_fields <= fields;
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_segment
    always_ff @(posedge snap_clk) begin
      if (!rst_n) begin
        snap_count32[8*s+7:8*s]       <= 8'd0;
        snap_count32[32+8*s+7:32+8*s] <= 8'd0;
        snap_count32[64+8*s+7:64+8*s] <= 8'd0;
      end else if (capture[s]) begin
        snap_count32[8*s+7:8*s]       <= count32[8*s+7:8*s];
        snap_count32[32+8*s+7:32+8*s] <= count32[32+8*s+7:32+8*s];
        snap_count32[64+8*s+7:64+8*s] <= count32[64+8*s+7:64+8*s];
      end
    end

    if (s < 2) begin : g_short
      always_ff @(posedge snap_clk) begin
        if (!rst_n) begin
          snap_count16[8*s+7:8*s]       <= 8'd0;
          snap_count16[16+8*s+7:16+8*s] <= 8'd0;
        end else if (capture[s]) begin
          snap_count16[8*s+7:8*s]       <= count16[8*s+7:8*s];
          snap_count16[16+8*s+7:16+8*s] <= count16[16+8*s+7:16+8*s];
        end
      end
    end
  end

  // The snapshot clock must pass the edge at the end of each segment state
  assign snap_want = (state == LEAD) | (state == SEGMENT0) | (state == SEGMENT1) | (state == SEGMENT2);
  assign busy      = state != REST;
  assign differs   = dirty | changing;

  // Checks
  held_while_requested: assert property (@(posedge clk) disable iff (!rst_n || !cross_rst_n)
    req |-> ($stable(snap_fields) && $stable(snap_count16) && $stable(snap_count32)))
    else $error("%m: status word changed while the request is up");

endmodule
