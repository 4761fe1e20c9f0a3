`timescale 1ns / 1ps
// Register ring agent: packet driver, forwarding monitor and register accesses
module gdec_tb_ring (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  output logic [7:0] ring_in_data,
  output logic       ring_in_valid,
  input  logic [7:0] ring_out_data,
  input  logic       ring_out_valid
);

  import gdec_tb_pkg::*;

  int errors;
  bit checks_on;
  longint edge_count;
  logic [31:0] random_state;

  // Byte taken by the block at the previous edge
  bit in_valid_last;
  logic [7:0] in_data_last;
  bit in_reset_last;
  bit in_optional_last;
  longint in_edge_last;

  int release_edges;

  // Ring reset pulses that held no edge
  bit reset_fell;
  bit after_pulse;
  int pulses;

  // Packet position as the block sees it
  bit run_active;
  int run_position;
  bit run_optional;
  logic [7:0] packet_head;
  logic [7:0] packet_value;
  longint packet_edge;

  // Completed packets, found by the edge at which their first byte was taken
  longint log_edge [256];
  logic [7:0] log_response [256];
  logic [7:0] log_value [256];

  longint last_write_edge;
  longint packet_first_edge;
  int packets_sent;

  // Writes answered 0x01 since the last ring reset
  int writes_done;

  // Burst of packets
  int burst_count;
  logic [7:0] burst_head [64];
  logic [7:0] burst_register [64];
  logic [7:0] burst_data [64];
  logic [7:0] burst_response [64];
  logic [7:0] burst_value [64];

  initial begin
    int seed;
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    errors = 0;
    checks_on = 1'b0;
    edge_count = 0;
    in_valid_last = 1'b0;
    in_data_last = 8'h00;
    in_reset_last = 1'b1;
    in_optional_last = 1'b1;
    in_edge_last = 0;
    release_edges = 0;
    reset_fell = 1'b0;
    after_pulse = 1'b0;
    pulses = 0;
    run_active = 1'b0;
    run_position = 0;
    run_optional = 1'b0;
    last_write_edge = -1000;
    writes_done = 0;
    packet_first_edge = -1;
    request_edge = 0;
    packets_sent = 0;
    burst_count = 0;
    for (int i = 0; i < 256; i++) begin
      log_edge[i] = -1;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 32'h5EED_0000 ^ seed;
    if (random_state == 0) begin
      random_state = 1;
    end
  end

  function automatic void enable_checks();
    checks_on = 1'b1;
  endfunction

  function automatic void fail(input string message);
    errors++;
    $display("ERROR %t ring: %s", $realtime, message);
  endfunction

  function automatic logic [31:0] random_word();
    random_state = shuffle(random_state);
    return random_state;
  endfunction

  function automatic string register_name(input logic [7:0] address);
    case (address)
      REG_CTRL: return "CTRL";
      REG_PROFILE: return "PROFILE";
      REG_STATUS: return "STATUS";
      REG_SLICES_DONE, REG_SLICES_DONE + 8'd1: return "SLICES_DONE";
      REG_SLICES_DROPPED, REG_SLICES_DROPPED + 8'd1: return "SLICES_DROPPED";
      REG_CAL_CHECKSUM, REG_CAL_CHECKSUM + 8'd1: return "CAL_CHECKSUM";
      REG_CAL_INDEX: return "CAL_INDEX";
      REG_CAL_ELEV: return "CAL_ELEV";
      REG_CAL_MIX: return "CAL_MIX";
      REG_CAL_OFFSET: return "CAL_OFFSET";
      default: begin
        if (address >= REG_BINS && address < REG_BUSY_CYCLES) return "BINS";
        if (address >= REG_BUSY_CYCLES && address < REG_NODES) return "BUSY_CYCLES";
        if (address >= REG_NODES && address < REG_CAL_CHECKSUM) return "NODES";
        return $sformatf("register 0x%02x", address);
      end
    endcase
  endfunction

  always @(negedge ring_rst_n) begin
    reset_fell = 1'b1;
  end

  // Monitor
  always @(posedge ring_clk) begin
    bit reset_now;
    edge_count++;
    reset_now = (ring_rst_n !== 1'b1);
    if (reset_now) begin
      release_edges = 0;
      writes_done = 0;
      reset_fell = 1'b0;
      after_pulse = 1'b0;
    end else begin
      if (reset_fell) begin
        reset_fell = 1'b0;
        after_pulse = 1'b1;
        pulses++;
        release_edges = 0;
        writes_done = 0;
      end
      release_edges++;
    end

    if (!checks_on) begin
      run_active = 1'b0;
    end else if (after_pulse) begin
      check_after_pulse(reset_now);
    end else begin
      check_output(reset_now);
    end

    in_valid_last = (ring_in_valid === 1'b1);
    in_data_last = ring_in_data;
    in_reset_last = reset_now;
    in_optional_last = reset_now || (release_edges <= 3);
    in_edge_last = edge_count;
  end

  // What leaves now is what the block took at the previous edge, except that a reset asserted since may
  // already have cleared it
  function automatic void check_output(input bit reset_now);
    if (reset_now && !in_reset_last && ring_out_valid === 1'b0) begin
      run_active = 1'b0;
    end else if (in_reset_last) begin
      if (ring_out_valid !== 1'b0) begin
        fail("ring_out_valid is not 0 in ring reset");
      end
      run_active = 1'b0;
    end else if (!in_valid_last) begin
      if (ring_out_valid !== 1'b0) begin
        fail($sformatf("ring_out_valid is %b one cycle after an idle ring cycle", ring_out_valid));
      end
      run_active = 1'b0;
    end else if (ring_out_valid === 1'b1) begin
      forward_byte();
    end else if (ring_out_valid === 1'b0 && in_optional_last) begin
      run_active = 1'b0;
    end else begin
      fail($sformatf("byte 0x%02x not forwarded (ring_out_valid %b)", in_data_last, ring_out_valid));
      run_active = 1'b0;
    end
  endfunction

  // After a reset pulse between two edges nothing leaves at edges 1 to 3, and the byte taken at edge 3
  // leaves at edge 4 and starts a new run
  function automatic void check_after_pulse(input bit reset_now);
    if (release_edges <= 3) begin
      if (ring_out_valid !== 1'b0) begin
        fail($sformatf("ring_out_valid is %b with byte 0x%02x at edge %0d after a ring reset that held no edge",
                       ring_out_valid, ring_out_data, release_edges));
      end
      run_active = 1'b0;
      return;
    end
    after_pulse = 1'b0;
    if (in_valid_last && ring_out_valid !== 1'b1) begin
      fail($sformatf("byte 0x%02x taken at edge 3 after a ring reset that held no edge was not forwarded (ring_out_valid %b)",
                     in_data_last, ring_out_valid));
      run_active = 1'b0;
      return;
    end
    check_output(reset_now);
  endfunction

  function automatic void forward_byte();
    bit ours;
    int slot;
    if (!run_active) begin
      run_active = 1'b1;
      run_position = 0;
      run_optional = in_optional_last;
    end else begin
      run_position = (run_position + 1) % 4;
    end
    if ($isunknown(ring_out_data)) begin
      fail("ring_out_data unknown while valid");
    end

    ours = (run_position >= 2) && packet_head[7] && (packet_head[5:0] == RING_ID);
    case (run_position)
      0: begin
        packet_head = in_data_last;
        packet_edge = in_edge_last;
        if (ring_out_data !== in_data_last) begin
          fail($sformatf("packet byte 0 changed from 0x%02x to 0x%02x", in_data_last, ring_out_data));
        end
      end
      1: begin
        if (ring_out_data !== in_data_last) begin
          fail($sformatf("packet byte 1 changed from 0x%02x to 0x%02x", in_data_last, ring_out_data));
        end
      end
      2: begin
        packet_value = ring_out_data;
        if (!(ours && packet_head[6]) && ring_out_data !== in_data_last) begin
          fail($sformatf("packet byte 2 changed from 0x%02x to 0x%02x (head 0x%02x)", in_data_last, ring_out_data, packet_head));
        end
      end
      default: begin
        slot = int'(packet_edge % 256);
        log_edge[slot] = packet_edge;
        log_value[slot] = packet_value;
        log_response[slot] = RESP_NONE;
        if (ours) begin
          if (ring_out_data inside {[8'h01 : 8'h04]}) begin
            log_response[slot] = ring_out_data;
            if (packet_head[7:6] == OP_WRITE && ring_out_data == RESP_DONE) begin
              writes_done++;
            end
          end else if (!(run_optional && ring_out_data === 8'h00)) begin
            fail($sformatf("response 0x%02x is no response code", ring_out_data));
          end
        end else if (ring_out_data !== in_data_last) begin
          fail($sformatf("byte 3 of a packet for another node changed from 0x%02x to 0x%02x (head 0x%02x)", in_data_last, ring_out_data, packet_head));
        end
      end
    endcase
  endfunction

  // Requests from the sequencer, carried out one at a time by the agent process below. The packet work
  // lives in that one process because Verilator inlines a task at every call site, and a hundred call
  // sites of the full packet code made the build several times slower.
  localparam int KIND_PACKET = 0;
  localparam int KIND_WIDE = 1;
  localparam int KIND_IDLE = 2;
  localparam int KIND_SPACING = 3;
  localparam int KIND_BURST = 4;
  localparam int KIND_RAW = 5;

  localparam int CHECK_NONE = 0;
  localparam int CHECK_RESPONSE = 1;
  localparam int CHECK_VALUE = 2;

  event request_event;
  bit request_pending;
  int request_kind;
  int request_check;
  bit request_spacing;
  longint request_edge;
  logic [7:0] request_head;
  logic [7:0] request_register;
  logic [7:0] request_data;
  logic [7:0] request_expected;
  logic [7:0] request_mask;
  int request_count;
  logic [7:0] request_bytes [8];
  logic [7:0] result_response;
  logic [7:0] result_value;
  logic [31:0] result_wide;

  // The sequencer posts at a falling edge, and the agent drives its first byte at once
  task automatic run();
    @(negedge ring_clk);
    request_pending = 1'b1;
    -> request_event;
    while (request_pending) begin
      @(negedge ring_clk);
    end
  endtask

  task automatic write_register(input logic [7:0] address, input logic [7:0] data, output logic [7:0] response);
    request_kind = KIND_PACKET;
    request_check = CHECK_NONE;
    request_spacing = 1'b1;
    request_head = {OP_WRITE, RING_ID};
    request_register = address;
    request_data = data;
    run();
    response = result_response;
  endtask

  task automatic write_expect(input logic [7:0] address, input logic [7:0] data, input logic [7:0] expected = RESP_DONE);
    request_kind = KIND_PACKET;
    request_check = CHECK_RESPONSE;
    request_spacing = 1'b1;
    request_head = {OP_WRITE, RING_ID};
    request_register = address;
    request_data = data;
    request_expected = expected;
    run();
  endtask

  task automatic read_register(input logic [7:0] address, output logic [7:0] value, output logic [7:0] response);
    request_kind = KIND_PACKET;
    request_check = CHECK_NONE;
    request_spacing = 1'b0;
    request_head = {OP_READ, RING_ID};
    request_register = address;
    request_data = 8'h00;
    run();
    value = result_value;
    response = result_response;
  endtask

  task automatic read_expect(input logic [7:0] address, input logic [7:0] expected, input logic [7:0] mask = 8'hFF);
    request_kind = KIND_PACKET;
    request_check = CHECK_VALUE;
    request_spacing = 1'b0;
    request_head = {OP_READ, RING_ID};
    request_register = address;
    request_data = 8'h00;
    request_expected = expected;
    request_mask = mask;
    run();
  endtask

  // One packet in the first cycle, without the write spacing
  task automatic packet_now(input logic [1:0] op, input logic [7:0] address, input logic [7:0] data,
                            output logic [7:0] response, output logic [7:0] value);
    packet_at(op, address, data, 0, response, value);
  endtask

  // One packet whose first byte the block takes at the given edge, or at the first one free
  task automatic packet_at(input logic [1:0] op, input logic [7:0] address, input logic [7:0] data, input longint first_edge,
                           output logic [7:0] response, output logic [7:0] value);
    request_kind = KIND_PACKET;
    request_check = CHECK_NONE;
    request_spacing = 1'b0;
    request_edge = first_edge;
    request_head = {op, RING_ID};
    request_register = address;
    request_data = data;
    run();
    response = result_response;
    value = result_value;
  endtask

  // Low byte first, which latches the others
  task automatic read_wide(input logic [7:0] address, input int bytes, output logic [31:0] value);
    request_kind = KIND_WIDE;
    request_register = address;
    request_count = bytes;
    run();
    value = result_wide;
  endtask

  task automatic idle(input int cycles);
    request_kind = KIND_IDLE;
    request_count = cycles;
    run();
  endtask

  task automatic wait_write_spacing();
    request_kind = KIND_SPACING;
    run();
  endtask

  function automatic void burst_clear();
    burst_count = 0;
  endfunction

  function automatic void burst_add(input logic [7:0] head, input logic [7:0] address, input logic [7:0] data);
    burst_head[burst_count] = head;
    burst_register[burst_count] = address;
    burst_data[burst_count] = data;
    burst_count++;
  endfunction

  // Packets start every 4 + gap cycles, and a gap of 0 makes one run of bytes
  task automatic burst_send(input int gap);
    request_kind = KIND_BURST;
    request_count = gap;
    run();
  endtask

  // Any run of bytes, checked by the monitor alone
  task automatic send_raw(input int count, input logic [7:0] bytes [8]);
    request_kind = KIND_RAW;
    request_count = count;
    request_bytes = bytes;
    run();
  endtask

  // Agent
  bit fresh;

  initial begin
    request_pending = 1'b0;
    forever begin
      @(request_event);
      fresh = 1'b1;
      case (request_kind)
        KIND_PACKET: do_packet();
        KIND_WIDE: do_wide();
        KIND_IDLE: repeat (request_count) put(1'b0, 8'h00);
        KIND_SPACING: do_spacing();
        KIND_BURST: do_burst();
        default: do_raw();
      endcase
      request_pending = 1'b0;
    end
  end

  // One byte a cycle, the first one at the request's own falling edge
  task automatic put(input bit valid, input logic [7:0] data);
    if (!fresh) begin
      @(negedge ring_clk);
    end
    fresh = 1'b0;
    ring_in_valid = valid;
    ring_in_data = valid ? data : 8'(random_word());
  endtask

  // Edge at which the block takes the next byte put
  function automatic longint next_edge();
    return fresh ? edge_count + 1 : edge_count + 2;
  endfunction

  task automatic do_spacing();
    while (next_edge() - last_write_edge < longint'(WRITE_SPACING)) begin
      put(1'b0, 8'h00);
    end
  endtask

  task automatic send_packet(input logic [7:0] head, input logic [7:0] address, input logic [7:0] data, output longint first_edge);
    first_edge = next_edge();
    packet_first_edge = first_edge;
    packets_sent++;
    if (head[7:6] == OP_WRITE) begin
      last_write_edge = first_edge;
    end
    put(1'b1, head);
    put(1'b1, address);
    put(1'b1, data);
    put(1'b1, 8'h00);
  endtask

  // Idle until the monitor has seen the response byte
  task automatic finish_packets(input longint first_edge);
    do begin
      put(1'b0, 8'h00);
    end while (edge_count < first_edge + 4);
  endtask

  function automatic void lookup(input longint first_edge, output logic [7:0] response, output logic [7:0] value);
    int slot;
    slot = int'(first_edge % 256);
    if (log_edge[slot] == first_edge) begin
      response = log_response[slot];
      value = log_value[slot];
    end else begin
      response = RESP_NONE;
      value = 8'h00;
    end
  endfunction

  task automatic do_packet();
    longint first_edge;
    if (request_spacing) begin
      do_spacing();
    end
    while (next_edge() < request_edge) begin
      put(1'b0, 8'h00);
    end
    request_edge = 0;
    send_packet(request_head, request_register, request_data, first_edge);
    finish_packets(first_edge);
    lookup(first_edge, result_response, result_value);
    if (request_check == CHECK_RESPONSE && result_response !== request_expected) begin
      fail($sformatf("write of 0x%02x to %s answered 0x%02x, expected 0x%02x", request_data, register_name(request_register),
                     result_response, request_expected));
    end
    if (request_check == CHECK_VALUE) begin
      if (result_response !== RESP_DONE) begin
        fail($sformatf("read of %s answered 0x%02x", register_name(request_register), result_response));
      end else if ((result_value & request_mask) !== (request_expected & request_mask)) begin
        fail($sformatf("%s reads 0x%02x, expected 0x%02x (mask 0x%02x)", register_name(request_register), result_value,
                       request_expected, request_mask));
      end
    end
  endtask

  task automatic do_wide();
    longint first_edge;
    result_wide = 0;
    for (int b = 0; b < request_count; b++) begin
      send_packet({OP_READ, RING_ID}, request_register + 8'(b), 8'h00, first_edge);
      finish_packets(first_edge);
      lookup(first_edge, result_response, result_value);
      if (result_response !== RESP_DONE) begin
        fail($sformatf("read of %s byte %0d answered 0x%02x", register_name(request_register), b, result_response));
      end
      result_wide[8 * b +: 8] = result_value;
    end
  endtask

  task automatic do_burst();
    longint first_edges [64];
    for (int p = 0; p < burst_count; p++) begin
      if (p > 0) begin
        repeat (request_count) put(1'b0, 8'h00);
      end
      send_packet(burst_head[p], burst_register[p], burst_data[p], first_edges[p]);
    end
    finish_packets(first_edges[burst_count - 1]);
    for (int p = 0; p < burst_count; p++) begin
      lookup(first_edges[p], burst_response[p], burst_value[p]);
    end
  endtask

  task automatic do_raw();
    for (int b = 0; b < request_count; b++) begin
      put(1'b1, request_bytes[b]);
    end
    put(1'b0, 8'h00);
    put(1'b0, 8'h00);
  endtask

endmodule
