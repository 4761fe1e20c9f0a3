// Arithmetic decoder of a lane, with the context probabilities and the payload
// ring in one single-port SRAM (rows 0 to 127 contexts, 128 to 255 payload).
// A context bin takes three stages: row read with write-back bypass and the
// carry-save LPS product, then the split and the bin, then renormalization,
// which overlaps the row read of the next bin. The SRAM cycles that no bin
// read takes go to the write-back, the payload ring and initialization.
// Payload bits come through a row buffer and a 32-bit window refilled a byte
// a cycle, so a renormalization always finds its bits in the window.
module gdec_arith (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [9:0]  length,
  output logic        init_done,
  input  logic        word_valid,
  output logic        word_ready,
  input  logic [63:0] word_data,
  input  logic        req_valid,
  output logic        req_ready,
  input  logic [9:0]  req_ctx,
  input  logic        req_bypass,
  input  logic [4:0]  req_count,
  output logic        bin_valid,
  output logic        bin_value,
  output logic        bypass_valid,
  output logic [17:0] bypass_value,
  output logic        overread,
  output logic        busy,
  output logic        bin_pulse
);

  localparam logic [127:0] ROW_INIT = {8{16'h8000}};
  localparam logic [15:0]  PROB_MIN = 16'h0100;
  localparam logic [15:0]  PROB_MAX = 16'hFF00;

  // Slice and initialization state
  logic        active;
  logic        init_busy;
  logic [6:0]  init_row;
  logic        init_done_q;

  // Payload input
  logic [9:0]  words_left;
  logic        pair_high_valid;
  logic        pair_full;
  logic [63:0] pair_high;
  logic [63:0] pair_low;

  // Payload ring and bit reader
  logic [7:0]   ring_rows;
  logic [6:0]   ring_write_row;
  logic [6:0]   ring_read_row;
  logic [9:0]   rows_unread;
  logic         ring_read_q;
  logic [127:0] row_buffer;
  logic [4:0]   row_bytes;
  logic [31:0]  window;
  logic [5:0]   window_bits;
  logic [15:0]  bits_left;
  logic [1:0]   fill_steps;

  // Decoder state
  logic [15:0] range_q;
  logic [15:0] value_q;
  logic        overread_q;

  // Context pipeline
  logic        stage1;
  logic        stage2;
  logic        stage3;
  logic [6:0]  ctx_row;
  logic [2:0]  ctx_slot;
  logic [15:0] product_sum;
  logic [15:0] product_carry;
  logic [15:0] prob_q;
  logic [15:0] split_range;
  logic [15:0] split_value;
  logic        bin_q;

  // Write-back register
  logic [127:0] wb_data;
  logic [6:0]   wb_row;
  logic         wb_pending;
  logic         wb_hit;

  // Bypass run
  logic [4:0]  bypass_left;
  logic [17:0] bypass_bits;
  logic        bypass_done;

  // SRAM
  logic         ram_ce;
  logic         ram_we;
  logic [7:0]   ram_addr;
  logic [127:0] ram_wdata;
  logic [127:0] ram_rdata;
  logic         read_q;

  gdec_sram_256x128 u_ctx_ram (
    .clk     (clk),
    .ce      (ram_ce),
    .we      (ram_we),
    .addr    (ram_addr),
    .wdata   (ram_wdata),
    .rdata   (ram_rdata),
    .rd_take (read_q)
  );

  // Request handshake
  // The port belongs to the requester in every cycle with req_ready, so the
  // request only steers the address mux and the read enable. The other
  // accesses run while req_ready is low, which is two cycles of every
  // context bin. A ring access that waits through three idle cycles takes
  // the fourth, so that the payload input cannot stall behind an idle lane.
  logic       ring_space;
  logic       ring_read_due;
  logic       ring_write_due;
  logic       filled;
  logic       bits_for_request;
  logic       steal;
  logic [1:0] idle_cycles;
  logic       accept;
  logic       context_read;
  logic       bypass_accept;

  assign filled = fill_steps == 2'd2;
  assign bits_for_request = stage3 ? window_bits >= 6'd16 : window_bits >= 6'd8;
  assign steal = (idle_cycles == 2'd3) & (ring_read_due | ring_write_due);
  assign req_ready = active & init_done_q & filled & ~overread_q & ~stage1 & ~stage2
                   & (bypass_left == 5'd0) & bits_for_request & ~steal;
  assign accept = req_valid & req_ready;
  assign context_read = accept & ~req_bypass;
  assign bypass_accept = accept & req_bypass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_cycles <= 2'd0;
    end else if (req_ready && !req_valid) begin
      idle_cycles <= idle_cycles + {1'b0, idle_cycles != 2'd3};
    end else begin
      idle_cycles <= 2'd0;
    end
  end

  // SRAM port arbitration
  // Write-back first, because it must be done before stage 1 of the next
  // bin reloads the register, then ring reads ahead of ring writes, and
  // initialization last.
  logic op_wb;
  logic op_read;
  logic op_write;
  logic op_init;
  logic op_any;
  logic grant_wb;
  logic grant_read;
  logic grant_write;
  logic grant_init;
  logic write_sure;
  logic insert;
  logic [7:0] op_addr;

  assign ring_space = ~ring_rows[7];
  assign ring_read_due = active & (ring_rows != 8'd0) & ~ring_read_q
                       & ((row_bytes == 5'd0) | ((row_bytes == 5'd1) & insert));
  assign ring_write_due = pair_full & ring_space;

  assign op_wb = wb_pending;
  assign op_read = ~wb_pending & ring_read_due;
  assign op_write = ~wb_pending & ~ring_read_due & ring_write_due;
  assign op_init = ~wb_pending & ~ring_read_due & ~ring_write_due & init_busy;
  assign op_any = wb_pending | ring_read_due | ring_write_due | init_busy;

  assign grant_wb = op_wb & ~req_ready;
  assign grant_read = op_read & ~req_ready;
  assign grant_write = op_write & ~req_ready;
  assign grant_init = op_init & ~req_ready;
  assign write_sure = ~req_ready & ~wb_pending & ~ring_read_due & ring_space;

  always_comb begin
    if (op_wb) begin
      op_addr = {1'b0, wb_row};
    end else if (op_read) begin
      op_addr = {1'b1, ring_read_row};
    end else if (op_write) begin
      op_addr = {1'b1, ring_write_row};
    end else begin
      op_addr = {1'b0, init_row};
    end
  end

  always_comb begin
    if (op_wb) begin
      ram_wdata = wb_data;
    end else if (op_write) begin
      ram_wdata = {pair_high, pair_low};
    end else begin
      ram_wdata = ROW_INIT;
    end
  end

  // No access in a reset cycle, whose read data nobody would take
  assign ram_ce = rst_n && (req_ready ? context_read : op_any);
  assign ram_we = ~req_ready & (op_wb | op_write | op_init);
  assign ram_addr = req_ready ? {1'b0, req_ctx[9:3]} : op_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= 1'b0;
    end else begin
      read_q <= ram_ce & ~ram_we;
    end
  end

  // Slice start and probability initialization
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      init_busy <= 1'b0;
      init_row <= 7'd0;
      init_done_q <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
      init_busy <= 1'b1;
      init_row <= 7'd0;
      init_done_q <= 1'b0;
    end else if (grant_init) begin
      init_row <= init_row + 7'd1;
      if (init_row == 7'd127) begin
        init_busy <= 1'b0;
        init_done_q <= 1'b1;
      end
    end
  end

  assign init_done = init_done_q;

  // Payload input pairing
  // Words pair up into a ring row, the earlier word on top. An odd last word
  // is written with zeros below it, which the bit reader takes as the bits
  // past the payload. Words beyond the length are taken and dropped.
  logic word_take;
  logic word_store;
  logic last_word;

  assign word_ready = active & ((words_left == 10'd0) | ~pair_full | write_sure);
  assign word_take = word_valid & word_ready;
  assign word_store = word_take & (words_left != 10'd0);
  assign last_word = words_left == 10'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      words_left <= 10'd0;
      pair_high_valid <= 1'b0;
      pair_full <= 1'b0;
      pair_high <= 64'd0;
      pair_low <= 64'd0;
    end else if (start) begin
      words_left <= length;
      pair_high_valid <= 1'b0;
      pair_full <= 1'b0;
    end else begin
      if (word_store) begin
        words_left <= words_left - 10'd1;
      end

      // A word taken while the pair is full always meets its write
      if (word_store && (!pair_high_valid || pair_full)) begin
        pair_high <= word_data;
        pair_high_valid <= 1'b1;
        pair_full <= last_word;
        if (last_word) begin
          pair_low <= 64'd0;
        end
      end else if (word_store) begin
        pair_low <= word_data;
        pair_full <= 1'b1;
      end else if (grant_write) begin
        pair_high_valid <= 1'b0;
        pair_full <= 1'b0;
      end
    end
  end

  // Payload ring
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_rows <= 8'd0;
      ring_write_row <= 7'd0;
      ring_read_row <= 7'd0;
      rows_unread <= 10'd0;
      ring_read_q <= 1'b0;
    end else if (start) begin
      ring_rows <= 8'd0;
      ring_write_row <= 7'd0;
      ring_read_row <= 7'd0;
      rows_unread <= 10'(({1'b0, length} + 11'd1) >> 1);
      ring_read_q <= 1'b0;
    end else begin
      if (grant_write && !grant_read) begin
        ring_rows <= ring_rows + 8'd1;
      end else if (grant_read && !grant_write) begin
        ring_rows <= ring_rows - 8'd1;
      end

      if (grant_write) begin
        ring_write_row <= ring_write_row + 7'd1;
      end

      if (grant_read) begin
        ring_read_row <= ring_read_row + 7'd1;
        rows_unread <= rows_unread - 10'd1;
      end

      ring_read_q <= grant_read;
    end
  end

  // Row buffer and bit window
  // The window holds the next payload bits from bit 31 down, zeros below
  // them. A byte goes in below the valid bits while eight places are free,
  // and then the bits that the cycle consumes are shifted out at the top.
  // Once every row is read, zero bytes stand for the bits past the payload.
  logic       byte_ready;
  logic [7:0] next_byte;
  logic [31:0] window_merged;

  assign byte_ready = (row_bytes != 5'd0) | ((rows_unread == 10'd0) & ~ring_read_q);
  assign insert = active & byte_ready & (window_bits <= 6'd24);

  always_comb begin
    next_byte = 8'd0;
    for (int b = 1; b <= 16; b++) begin
      if (row_bytes == 5'(b)) begin
        next_byte = row_buffer[8*b-1 -: 8];
      end
    end
  end

  assign window_merged = window | (insert ? ({next_byte, 24'd0} >> window_bits) : 32'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_buffer <= 128'd0;
      row_bytes <= 5'd0;
    end else if (start) begin
      row_bytes <= 5'd0;
    end else if (ring_read_q) begin
      row_buffer <= ram_rdata;
      row_bytes <= 5'd16;
    end else if (insert && row_bytes != 5'd0) begin
      row_bytes <= row_bytes - 5'd1;
    end
  end

  // Stage 1: row select with write-back bypass, LPS product in carry-save form
  logic [127:0] row_data;
  logic [15:0]  prob;
  logic [15:0]  partial [8];
  logic [15:0]  level1_sum [2];
  logic [15:0]  level1_carry [2];
  logic [15:0]  level2_sum [2];
  logic [15:0]  level2_carry [2];
  logic [15:0]  level3_sum;
  logic [15:0]  level3_carry;
  logic [15:0]  level4_sum;
  logic [15:0]  level4_carry;

  assign row_data = wb_hit ? wb_data : ram_rdata;
  assign prob = row_data[16*ctx_slot +: 16];

  // Every row of the tree is below 2^16 because all rows add up to the
  // product, so the 16-bit rows lose nothing.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      partial[i] = prob[8+i] ? ({8'd0, range_q[15:8]} << i) : 16'd0;
    end

    level1_sum[0] = partial[0] ^ partial[1] ^ partial[2];
    level1_carry[0] = ((partial[0] & partial[1]) | (partial[0] & partial[2]) | (partial[1] & partial[2])) << 1;
    level1_sum[1] = partial[3] ^ partial[4] ^ partial[5];
    level1_carry[1] = ((partial[3] & partial[4]) | (partial[3] & partial[5]) | (partial[4] & partial[5])) << 1;

    level2_sum[0] = level1_sum[0] ^ level1_carry[0] ^ level1_sum[1];
    level2_carry[0] = ((level1_sum[0] & level1_carry[0]) | (level1_sum[0] & level1_sum[1])
                    | (level1_carry[0] & level1_sum[1])) << 1;
    level2_sum[1] = level1_carry[1] ^ partial[6] ^ partial[7];
    level2_carry[1] = ((level1_carry[1] & partial[6]) | (level1_carry[1] & partial[7])
                    | (partial[6] & partial[7])) << 1;

    level3_sum = level2_sum[0] ^ level2_carry[0] ^ level2_sum[1];
    level3_carry = ((level2_sum[0] & level2_carry[0]) | (level2_sum[0] & level2_sum[1])
                 | (level2_carry[0] & level2_sum[1])) << 1;

    level4_sum = level3_sum ^ level3_carry ^ level2_carry[1];
    level4_carry = ((level3_sum & level3_carry) | (level3_sum & level2_carry[1])
                 | (level3_carry & level2_carry[1])) << 1;
  end

  // Stage 2: split and bin
  logic [15:0] lps_range;
  logic [16:0] value_difference;
  logic [15:0] range_difference;
  logic        split_bin;

  assign lps_range = product_sum + product_carry;
  assign value_difference = {1'b0, value_q} - {1'b0, product_sum} - {1'b0, product_carry};
  assign range_difference = range_q - product_sum - product_carry;
  assign split_bin = value_difference[16];

  // Stage 3: adapted probability
  // (0x10000 - p) >> 5 is ~p >> 5 plus a carry when p[4:0] is zero. The
  // clamps are decided on p itself: the update passes 0xFF00 exactly from
  // p = 0xFEF9 up and falls below 0x0100 exactly below p = 0x0108.
  logic [15:0] prob_up;
  logic [15:0] prob_down;
  logic [15:0] prob_next;

  assign prob_up = prob_q + {5'd0, ~prob_q[15:5]} + {15'd0, prob_q[4:0] == 5'd0};
  assign prob_down = prob_q - {5'd0, prob_q[15:5]};

  always_comb begin
    if (bin_q) begin
      prob_next = (prob_q >= 16'hFEF9) ? PROB_MAX : prob_up;
    end else begin
      prob_next = (prob_q < 16'h0108) ? PROB_MIN : prob_down;
    end
  end

  // Stage 3: renormalization of the split
  logic [3:0]  context_shift;
  logic [3:0]  context_keep;
  logic [15:0] context_range;
  logic [15:0] context_value;

  always_comb begin
    context_shift = 4'd8;
    context_keep = 4'd0;
    for (int b = 8; b <= 15; b++) begin
      if (split_range[b]) begin
        context_shift = 4'(15 - b);
        context_keep = 4'(b - 7);
      end
    end
  end

  // The value takes the top context_shift bits of the window below it
  assign context_range = split_range << context_shift;
  assign context_value = 16'({split_value, window[31:24]} >> context_keep);

  // Bypass bin, one a cycle on the registered range and value
  logic        bypass_go;
  logic [15:0] bypass_lps;
  logic [16:0] bypass_value_difference;
  logic [15:0] bypass_range_difference;
  logic        bypass_bin;
  logic        bypass_shift;
  logic [15:0] bypass_split_range;
  logic [15:0] bypass_split_value;
  logic [15:0] bypass_range;
  logic [15:0] bypass_value_next;

  assign bypass_go = (bypass_left != 5'd0) & (window_bits != 6'd0) & ~overread_q;
  assign bypass_lps = {1'b0, range_q[15:8], 7'd0};
  assign bypass_value_difference = {1'b0, value_q} - {1'b0, bypass_lps};
  assign bypass_range_difference = range_q - bypass_lps;
  assign bypass_bin = bypass_value_difference[16];
  assign bypass_split_range = bypass_bin ? bypass_lps : bypass_range_difference;
  assign bypass_split_value = bypass_bin ? value_q : bypass_value_difference[15:0];
  assign bypass_shift = ~bypass_split_range[15];
  assign bypass_range = bypass_shift ? {bypass_split_range[14:0], 1'b0} : bypass_split_range;
  assign bypass_value_next = bypass_shift ? {bypass_split_value[14:0], window[31]} : bypass_split_value;

  // Bits consumed this cycle
  // Nothing after an overread moves the decoder, so the count of bins and
  // bits stops at the bin that read past the payload.
  logic       renorm;
  logic       fill_go;
  logic [3:0] consume;
  logic       counted;
  logic       overread_now;
  logic [4:0] left_low;
  logic [11:0] left_high_less;
  logic [15:0] left_next;

  assign renorm = stage3 & ~overread_q;
  assign fill_go = active & ~filled & (window_bits >= 6'd8);

  always_comb begin
    if (renorm) begin
      consume = context_shift;
    end else if (bypass_go) begin
      consume = {3'd0, bypass_shift};
    end else if (fill_go) begin
      consume = 4'd8;
    end else begin
      consume = 4'd0;
    end
  end

  assign counted = renorm | bypass_go;
  assign overread_now = counted & (bits_left[15:4] == 12'd0) & (consume > bits_left[3:0]);

  // Split decrement, the late shift count only reaches the low four bits
  assign left_low = {1'b0, bits_left[3:0]} - {1'b0, consume};
  assign left_high_less = bits_left[15:4] - 12'd1;
  assign left_next = {left_low[4] ? left_high_less : bits_left[15:4], left_low[3:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window <= 32'd0;
      window_bits <= 6'd0;
      fill_steps <= 2'd0;
      bits_left <= 16'd0;
      overread_q <= 1'b0;
    end else if (start) begin
      window <= 32'd0;
      window_bits <= 6'd0;
      fill_steps <= 2'd0;
      bits_left <= {length, 6'd0} - 16'd16;
      overread_q <= 1'b0;
    end else begin
      window <= window_merged << consume;
      window_bits <= window_bits + (insert ? 6'd8 : 6'd0) - {2'd0, consume};
      if (fill_go) begin
        fill_steps <= fill_steps + 2'd1;
      end
      if (counted) begin
        bits_left <= left_next;
      end
      if (overread_now) begin
        overread_q <= 1'b1;
      end
    end
  end

  // Range and value
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      range_q <= 16'hFFFF;
      value_q <= 16'd0;
    end else if (start) begin
      range_q <= 16'hFFFF;
      value_q <= 16'd0;
    end else if (renorm) begin
      range_q <= context_range;
      value_q <= context_value;
    end else if (bypass_go) begin
      range_q <= bypass_range;
      value_q <= bypass_value_next;
    end else if (fill_go) begin
      value_q <= {value_q[7:0], window[31:24]};
    end
  end

  // Context pipeline registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
      stage3 <= 1'b0;
      ctx_row <= 7'd0;
      ctx_slot <= 3'd0;
      product_sum <= 16'd0;
      product_carry <= 16'd0;
      prob_q <= 16'd0;
      split_range <= 16'd0;
      split_value <= 16'd0;
      bin_q <= 1'b0;
    end else begin
      stage1 <= context_read & ~start;
      stage2 <= stage1 & ~start;
      stage3 <= stage2 & ~start;

      if (context_read) begin
        ctx_row <= req_ctx[9:3];
        ctx_slot <= req_ctx[2:0];
      end

      if (stage1) begin
        product_sum <= level4_sum;
        product_carry <= level4_carry;
        prob_q <= prob;
      end

      if (stage2) begin
        bin_q <= split_bin;
        split_range <= split_bin ? lps_range : range_difference;
        split_value <= split_bin ? value_q : value_difference[15:0];
      end
    end
  end

  // Write-back register
  // Stage 1 loads the row as read (or as still held here), and stage 3 puts
  // the adapted probability into its slot. The row is written in the next
  // free port cycle, at the latest in stage 1 of the following bin. The hit
  // is found in the read cycle, so that stage 1 starts with a registered
  // select for the 128-bit row mux. A pending row, or one being updated in
  // that cycle, cannot be written in it because the read has the port.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_data <= 128'd0;
      wb_row <= 7'd0;
      wb_pending <= 1'b0;
      wb_hit <= 1'b0;
    end else if (start) begin
      wb_pending <= 1'b0;
      wb_hit <= 1'b0;
    end else begin
      wb_hit <= (wb_pending | stage3) & (wb_row == req_ctx[9:3]);

      if (stage1) begin
        wb_data <= row_data;
        wb_row <= ctx_row;
      end else if (stage3) begin
        // One compare per slot instead of a part-select at a variable offset.
        // Yosys writes that select out with a negative base, which Verilator
        // simulates wrongly.
        for (int s = 0; s < 8; s++) begin
          if (ctx_slot == 3'(s)) begin
            wb_data[16*s +: 16] <= prob_next;
          end
        end
      end

      if (stage3) begin
        wb_pending <= 1'b1;
      end else if (grant_wb) begin
        wb_pending <= 1'b0;
      end
    end
  end

  // Bypass runs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bypass_left <= 5'd0;
      bypass_bits <= 18'd0;
      bypass_done <= 1'b0;
    end else if (start) begin
      bypass_left <= 5'd0;
      bypass_done <= 1'b0;
    end else begin
      bypass_done <= bypass_go & (bypass_left == 5'd1);
      if (bypass_accept) begin
        bypass_left <= req_count;
        bypass_bits <= 18'd0;
      end else if (bypass_go) begin
        bypass_left <= bypass_left - 5'd1;
        bypass_bits <= {bypass_bits[16:0], bypass_bin};
      end
    end
  end

  // Results and status
  assign bin_valid = renorm;
  assign bin_value = bin_q;
  assign bypass_valid = bypass_done;
  assign bypass_value = bypass_bits;
  assign overread = overread_q;
  assign busy = (stage1 | stage2 | stage3 | (bypass_left != 5'd0)) & ~overread_q;
  assign bin_pulse = renorm | bypass_go;

  // Checks
  one_consumer: assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0({renorm, bypass_go, fill_go}))
    else $error("%m: two consumers of payload bits in one cycle");

  context_bits: assert property (@(posedge clk) disable iff (!rst_n)
    stage3 |-> window_bits >= 6'd8)
    else $error("%m: renormalization without eight bits in the window");

  early_hit: assert property (@(posedge clk) disable iff (!rst_n)
    stage1 |-> wb_hit == (wb_pending && wb_row == ctx_row))
    else $error("%m: write-back hit found in the read cycle disagrees");

  write_back_in_time: assert property (@(posedge clk) disable iff (!rst_n)
    stage1 && wb_pending |-> grant_wb)
    else $error("%m: write-back still pending when the next row is loaded");

endmodule
