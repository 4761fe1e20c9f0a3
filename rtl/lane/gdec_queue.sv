// Node queue: the current and the next level queue in two SRAMs whose roles
// swap at every level. Entries go two to a row, the earlier one in the upper
// half. The writer packs the next queue's entries in pairs, and three
// streams read the current queue in order: prep finds the nodes to decode,
// fill re-reads a group of nodes for the atlas, and copy forwards terminals
// and children in queue order or drains the points after the last level.
module gdec_queue (
  input  logic        clk,
  input  logic        rst_n,

  // Level control
  input  logic        init,
  input  logic        swap,
  output logic [9:0]  current_count,

  // Next queue writer
  input  logic        write_valid,
  input  logic [63:0] write_entry,
  input  logic        write_flush,
  output logic        write_overflow,

  // Prep stream
  output logic        prep_valid,
  output logic [63:0] prep_entry,
  output logic [8:0]  prep_index,
  input  logic        prep_take,
  output logic        prep_done,

  // Fill stream
  input  logic        fill_restart,
  input  logic [8:0]  fill_restart_index,
  output logic        fill_valid,
  output logic [63:0] fill_entry,
  input  logic        fill_take,
  output logic        fill_done,

  // Copy stream
  output logic        copy_valid,
  output logic [63:0] copy_entry,
  output logic [8:0]  copy_index,
  input  logic        copy_take,
  output logic        copy_done
);

  // Roles
  // select is the SRAM that holds the current level.
  logic       select;
  logic [9:0] write_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select <= 1'b0;
      current_count <= 10'd0;
    end else if (init) begin
      select <= 1'b0;
      current_count <= 10'd0;
    end else if (swap) begin
      select <= ~select;
      current_count <= write_count;
    end
  end

  // Writer
  logic         pending_valid;
  logic [63:0]  pending_entry;
  logic         write_row_now;
  logic [127:0] write_data;
  logic         write_accept;

  assign write_accept = write_valid & (write_count != 10'd512);
  assign write_row_now = (write_accept & pending_valid) | (write_flush & pending_valid);
  assign write_data = write_flush ? {pending_entry, 64'd0} : {pending_entry, write_entry};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending_entry <= 64'd0;
      write_count <= 10'd0;
      write_overflow <= 1'b0;
    end else if (init || swap) begin
      pending_valid <= 1'b0;
      write_count <= 10'd0;
      write_overflow <= 1'b0;
    end else if (write_flush) begin
      pending_valid <= 1'b0;
    end else if (write_accept) begin
      write_count <= write_count + 10'd1;
      pending_valid <= ~pending_valid;
      if (!pending_valid) begin
        pending_entry <= write_entry;
      end
    end else if (write_valid) begin
      write_overflow <= 1'b1;
    end
  end

  // Streams
  logic         fill_active;
  logic         prep_request;
  logic         fill_request;
  logic         copy_request;
  logic [7:0]   prep_row;
  logic [7:0]   fill_row;
  logic [7:0]   copy_row;
  logic         prep_grant;
  logic         fill_grant;
  logic         copy_grant;
  logic         prep_return;
  logic         fill_return;
  logic         copy_return;
  logic [127:0] read_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_active <= 1'b0;
    end else if (init || swap) begin
      fill_active <= 1'b0;
    end else if (fill_restart) begin
      fill_active <= 1'b1;
    end
  end

  gdec_queue_stream #(
    .ENTRIES    (2),
    .KEEP_LASER (1'b0)
  ) u_prep_stream (
    .clk           (clk),
    .rst_n         (rst_n),
    .restart       (init | swap),
    .restart_index (9'd0),
    .limit         (current_count),
    .enable        (1'b1),
    .read_request  (prep_request),
    .read_row      (prep_row),
    .read_grant    (prep_grant),
    .read_return   (prep_return),
    .read_data     (read_data),
    .valid         (prep_valid),
    .entry         (prep_entry),
    .index         (prep_index),
    .take          (prep_take),
    .done          (prep_done)
  );

  gdec_queue_stream #(
    .ENTRIES    (4),
    .KEEP_LASER (1'b0)
  ) u_fill_stream (
    .clk           (clk),
    .rst_n         (rst_n),
    .restart       (init | swap | fill_restart),
    .restart_index (fill_restart ? fill_restart_index : 9'd0),
    .limit         (current_count),
    .enable        (fill_active),
    .read_request  (fill_request),
    .read_row      (fill_row),
    .read_grant    (fill_grant),
    .read_return   (fill_return),
    .read_data     (read_data),
    .valid         (fill_valid),
    .entry         (fill_entry),
    .index         (),
    .take          (fill_take),
    .done          (fill_done)
  );

  gdec_queue_stream #(
    .ENTRIES    (4),
    .KEEP_LASER (1'b1)
  ) u_copy_stream (
    .clk           (clk),
    .rst_n         (rst_n),
    .restart       (init | swap),
    .restart_index (9'd0),
    .limit         (current_count),
    .enable        (1'b1),
    .read_request  (copy_request),
    .read_row      (copy_row),
    .read_grant    (copy_grant),
    .read_return   (copy_return),
    .read_data     (read_data),
    .valid         (copy_valid),
    .entry         (copy_entry),
    .index         (copy_index),
    .take          (copy_take),
    .done          (copy_done)
  );

  // Read arbitration
  // The fill stream goes first because a group fill holds up the next node,
  // and the copy stream last because child records queue up in front of it.
  logic       read_any;
  logic [7:0] read_row;

  assign fill_grant = fill_request;
  assign prep_grant = prep_request & ~fill_request;
  assign copy_grant = copy_request & ~fill_request & ~prep_request;
  assign read_any = fill_request | prep_request | copy_request;

  always_comb begin
    if (fill_request) begin
      read_row = fill_row;
    end else if (prep_request) begin
      read_row = prep_row;
    end else begin
      read_row = copy_row;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prep_return <= 1'b0;
      fill_return <= 1'b0;
      copy_return <= 1'b0;
    end else begin
      prep_return <= prep_grant;
      fill_return <= fill_grant;
      copy_return <= copy_grant;
    end
  end

  // SRAMs
  logic         ram0_ce;
  logic         ram0_we;
  logic [7:0]   ram0_addr;
  logic [127:0] ram0_rdata;
  logic         ram0_take;
  logic         ram1_ce;
  logic         ram1_we;
  logic [7:0]   ram1_addr;
  logic [127:0] ram1_rdata;
  logic         ram1_take;
  logic [7:0]   write_row;

  assign write_row = write_count[8:1];

  // No access in the first cycle of a reset, whose take would be cleared.
  assign ram0_ce = rst_n & (select ? write_row_now : read_any);
  assign ram0_we = select;
  assign ram0_addr = select ? write_row : read_row;
  assign ram1_ce = rst_n & (select ? read_any : write_row_now);
  assign ram1_we = ~select;
  assign ram1_addr = select ? read_row : write_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram0_take <= 1'b0;
      ram1_take <= 1'b0;
    end else begin
      ram0_take <= ram0_ce & ~ram0_we;
      ram1_take <= ram1_ce & ~ram1_we;
    end
  end

  assign read_data = select ? ram1_rdata : ram0_rdata;

  gdec_sram_256x128 u_queue0_ram (
    .clk     (clk),
    .ce      (ram0_ce),
    .we      (ram0_we),
    .addr    (ram0_addr),
    .wdata   (write_data),
    .rdata   (ram0_rdata),
    .rd_take (ram0_take)
  );

  gdec_sram_256x128 u_queue1_ram (
    .clk     (clk),
    .ce      (ram1_ce),
    .we      (ram1_we),
    .addr    (ram1_addr),
    .wdata   (write_data),
    .rdata   (ram1_rdata),
    .rd_take (ram1_take)
  );

  // Checks
  write_or_flush: assert property (@(posedge clk) disable iff (!rst_n) !(write_valid && write_flush))
    else $error("%m: write and flush in one cycle");

  quiet_swap: assert property (@(posedge clk) disable iff (!rst_n)
    swap |-> !pending_valid)
    else $error("%m: swap with a half row still pending");

endmodule
