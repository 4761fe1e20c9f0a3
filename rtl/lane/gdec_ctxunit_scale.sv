// Node measures for the laser search: the horizontal range from six vectoring
// steps, then m, sh and zs, and the quotient q = floor(zs / m). T * m <= zs
// holds exactly when T <= q, because m is at least 1, so the search compares
// tangents with q and needs no product in its loop. A node takes the nine
// cycles after its load: three of two vectoring steps, the scale cycle, and
// four of three division steps. The scale cycle waits while hold is set, which
// keeps the measures of the node before in place until the search has them.
module gdec_ctxunit_scale (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        abort,
  input  logic        load,
  input  logic        hold,
  input  logic [53:0] corner,
  input  logic [17:0] half,

  output logic        done,
  output logic [7:0]  mantissa,
  output logic [11:0] shift_select,
  output logic [19:0] elevation,
  output logic [12:0] quotient
);

  typedef enum logic [2:0] {
    IDLE,
    VECTOR,
    WAIT,
    SCALE,
    DIVIDE
  } state_t;

  state_t     state;
  logic [1:0] count;

  // Distances from the sensor at 131072
  // The center is the corner with its half-side bit set, and the bits below
  // it are zero, so negating a center below the sensor only flips the bits
  // above the half-side bit.
  logic [16:0] above_half;
  logic [17:0] center_x;
  logic [17:0] center_y;
  logic [17:0] center_z;
  logic [16:0] magnitude_x;
  logic [16:0] magnitude_y;
  logic signed [17:0] height;

  always_comb begin
    for (int i = 0; i < 17; i++) begin
      above_half[i] = (half & ((18'd1 << i) - 18'd1)) != '0;
    end
  end

  assign center_x = corner[17:0] | half;
  assign center_y = corner[35:18] | half;
  assign center_z = corner[53:36] | half;
  assign magnitude_x = center_x[17] ? center_x[16:0] : center_x[16:0] ^ above_half;
  assign magnitude_y = center_y[17] ? center_y[16:0] : center_y[16:0] ^ above_half;
  assign height = {~center_z[17], center_z[16:0]};

  // Sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      count <= '0;
    end else if (abort) begin
      state <= IDLE;
      count <= '0;
    end else begin
      case (state)
        IDLE: begin
          count <= '0;
          if (load) begin
            state <= VECTOR;
          end
        end
        VECTOR: begin
          count <= count + 2'd1;
          if (count == 2'd2) begin
            state <= hold ? WAIT : SCALE;
            count <= '0;
          end
        end
        WAIT: begin
          if (!hold) begin
            state <= SCALE;
          end
        end
        SCALE: begin
          state <= DIVIDE;
        end
        default: begin
          count <= count + 2'd1;
          if (count == 2'd3) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign done = state == DIVIDE && count == 2'd3;

  // Vectoring, two steps a cycle
  // Steps 0 and 1 from (max, min) leave x = (3 max + min) / 2 and
  // y = (3 min - max) >> 1, except that equal magnitudes take the other branch
  // in step 1 and leave y = -max. The division is exact, because both centers
  // carry the same half-side bit, so dx and dy have equal parity. The first
  // cycle takes that form straight from the magnitudes. The other steps share
  // two adder pairs, with shifts 2 and 3, then 4 and 5.
  logic [18:0]        range_x;
  logic signed [18:0] range_y;
  logic               magnitude_order;
  logic [18:0]        major_x;
  logic [18:0]        minor_x;
  logic signed [18:0] major_y;
  logic signed [18:0] minor_y;
  logic [18:0]        opening_x;
  logic signed [18:0] opening_y;
  logic [18:0]        first_x;
  logic signed [18:0] first_y;
  logic [18:0]        second_x;
  logic signed [18:0] second_y;
  logic [18:0]        first_x_shifted;
  logic signed [18:0] first_y_shifted;
  logic [18:0]        second_x_shifted;
  logic signed [18:0] second_y_shifted;

  // x + (y >> i) and y - (x >> i) for y >= 0, the opposite signs otherwise,
  // with one adder each
  function automatic logic [37:0] rotate(input logic [18:0] x, input logic signed [18:0] y,
                                         input logic [18:0] x_shifted, input logic signed [18:0] y_shifted);
    logic        negative_y;
    logic [18:0] x_next;
    logic [18:0] y_next;
    negative_y = y[18];
    x_next = x + (y_shifted ^ {19{negative_y}}) + 19'(negative_y);
    y_next = y + (x_shifted ^ {19{!negative_y}}) + 19'(!negative_y);
    rotate = {x_next, y_next};
  endfunction

  assign magnitude_order = magnitude_x >= magnitude_y;
  assign major_x = 19'(magnitude_x) + 19'(magnitude_x) + 19'(magnitude_x) + 19'(magnitude_y);
  assign minor_x = 19'(magnitude_y) + 19'(magnitude_y) + 19'(magnitude_y) + 19'(magnitude_x);
  assign major_y = 19'(magnitude_y) + 19'(magnitude_y) + 19'(magnitude_y) - 19'(magnitude_x);
  assign minor_y = 19'(magnitude_x) + 19'(magnitude_x) + 19'(magnitude_x) - 19'(magnitude_y);

  always_comb begin
    if (magnitude_order) begin
      opening_x = major_x >> 1;
      opening_y = major_y >>> 1;
    end else begin
      opening_x = minor_x >> 1;
      opening_y = minor_y >>> 1;
    end
    if (magnitude_x == magnitude_y) begin
      opening_y = -$signed({2'b0, magnitude_x});
    end
  end

  always_comb begin
    if (count == 2'd1) begin
      first_x_shifted = range_x >> 2;
      first_y_shifted = range_y >>> 2;
      second_x_shifted = first_x >> 3;
      second_y_shifted = first_y >>> 3;
    end else begin
      first_x_shifted = range_x >> 4;
      first_y_shifted = range_y >>> 4;
      second_x_shifted = first_x >> 5;
      second_y_shifted = first_y >>> 5;
    end
  end

  assign {first_x, first_y} = rotate(range_x, range_y, first_x_shifted, first_y_shifted);
  assign {second_x, second_y} = rotate(first_x, first_y, second_x_shifted, second_y_shifted);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      range_x <= '0;
      range_y <= '0;
    end else if (state == VECTOR && count == 2'd0) begin
      range_x <= opening_x;
      range_y <= opening_y;
    end else if (state == VECTOR) begin
      range_x <= second_x;
      range_y <= second_y;
    end
  end

  // Height times the gain, 1686 / 1024
  // The register holds dz after the first vectoring cycle and the product
  // after the second, which keeps the center logic off the multiplier.
  logic signed [28:0] height_gain;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      height_gain <= '0;
    end else if (state == VECTOR && count == 2'd0) begin
      height_gain <= 29'(height);
    end else if (state == VECTOR && count == 2'd1) begin
      height_gain <= height_gain * 29'sd1686;
    end
  end

  // Scale: sh = max(bit length of r - 8, 0) as a one-hot select
  logic [18:0] radius;
  logic [11:0] select_next;
  logic [7:0]  mantissa_next;
  logic [19:0] elevation_next;

  assign radius = range_x == '0 ? 19'd1 : range_x;

  always_comb begin
    select_next[0] = radius[18:8] == '0;
    for (int j = 1; j < 12; j++) begin
      select_next[j] = radius[j + 7] && (radius >> (j + 8)) == '0;
    end
  end

  // (dz * 1686) >> sh, saturated to 20 bits. The shift j saturates when
  // bits 28 to 19 + j are not all equal to the sign, which never happens from
  // j = 9 on.
  logic [30:0] gain_wide;
  logic [30:0] sign_differs;
  logic [30:0] sign_run;
  logic [19:0] saturated;

  assign gain_wide = 31'(height_gain);
  assign sign_differs = gain_wide ^ {31{gain_wide[30]}};

  always_comb begin
    for (int k = 0; k < 31; k++) begin
      sign_run[k] = (sign_differs >> k) == '0;
    end
  end

  assign saturated = height_gain[28] ? 20'h80000 : 20'h7FFFF;

  always_comb begin
    mantissa_next = '0;
    elevation_next = '0;
    for (int j = 0; j < 12; j++) begin
      if (select_next[j]) begin
        mantissa_next = mantissa_next | radius[j +: 8];
        elevation_next = elevation_next | (sign_run[19 + j] ? gain_wide[j +: 20] : saturated);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mantissa <= '0;
      elevation <= '0;
      shift_select <= '0;
    end else if (state == SCALE) begin
      mantissa <= mantissa_next;
      elevation <= elevation_next;
      shift_select <= select_next;
    end
  end

  // Division, three quotient bits a cycle
  // A negative zs divides its complement, since floor(zs / m) equals
  // ~floor(~zs / m) there. Quotient bit 11 set means q is 2048 or more, and
  // q is then held at 2048, which no 12-bit tangent reaches. Its remainder is
  // not needed, so the later steps may overflow. The scale cycle loads the
  // top dividend bits as the first remainder.
  logic        negative;
  logic [18:0] dividend;
  logic [18:0] dividend_next;
  logic [7:0]  remainder;
  logic [11:0] quotient_bits;
  logic [2:0]  dividend_bits;
  logic [7:0]  remainder_out;
  logic [2:0]  quotient_out;
  logic [11:0] quotient_held;

  assign negative = elevation[19];
  assign dividend = elevation[18:0] ^ {19{negative}};
  assign dividend_next = elevation_next[18:0] ^ {19{elevation_next[19]}};

  always_comb begin
    case (count)
      2'd0: dividend_bits = dividend[11:9];
      2'd1: dividend_bits = dividend[8:6];
      2'd2: dividend_bits = dividend[5:3];
      default: dividend_bits = dividend[2:0];
    endcase
  end

  always_comb begin
    logic [8:0] partial;
    logic [9:0] trial;
    remainder_out = remainder;
    for (int i = 2; i >= 0; i--) begin
      partial = {remainder_out, dividend_bits[i]};
      trial = {1'b0, partial} - {2'b0, mantissa};
      quotient_out[i] = !trial[9];
      remainder_out = trial[9] ? partial[7:0] : trial[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remainder <= '0;
      quotient_bits <= '0;
    end else if (state == SCALE) begin
      remainder <= {1'b0, dividend_next[18:12]};
    end else if (state == DIVIDE) begin
      remainder <= remainder_out;
      quotient_bits <= {quotient_bits[8:0], quotient_out};
    end
  end

  assign quotient_held = quotient_bits[11] ? 12'h800 : {1'b0, quotient_bits[10:0]};
  assign quotient = {negative, quotient_held ^ {12{negative}}};

endmodule
