// Node preparation: the next two nodes of the current queue wait here while
// their neighbor patterns are read from the atlas and their contexts are
// worked out by the context unit, ahead of decoding. Terminal entries between
// nodes are only counted. The first node of a new 32-cube clears the atlas
// and fills it with the cube's nodes (the group) before its neighbors are read.
module gdec_node_prep (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        clear,
  input  logic        level_start,
  input  logic        run,
  input  logic [4:0]  level,
  input  logic [4:0]  depth,
  input  logic [4:0]  size_log,

  // Prep stream
  input  logic        stream_valid,
  input  logic [63:0] stream_entry,
  input  logic [8:0]  stream_index,
  output logic        stream_take,
  input  logic        stream_done,

  // Fill stream
  output logic        fill_restart,
  output logic [8:0]  fill_restart_index,
  input  logic        fill_valid,
  input  logic [63:0] fill_entry,
  output logic        fill_take,
  input  logic        fill_done,

  // Atlas
  output logic        atlas_clear,
  output logic        atlas_fill_valid,
  input  logic        atlas_fill_ready,
  output logic [14:0] atlas_fill_position,
  output logic        atlas_fill_flush,
  input  logic        atlas_fill_busy,
  output logic        atlas_neighbor_start,
  output logic [14:0] atlas_neighbor_position,
  input  logic        atlas_neighbor_done,
  input  logic [5:0]  atlas_neighbor_bits,

  // Context unit
  output logic        prep_valid,
  input  logic        prep_ready,
  output logic [53:0] prep_corner,
  output logic [4:0]  prep_level,
  output logic [4:0]  prep_depth,
  input  logic        ctx_valid,

  // Next node
  output logic        next_ready,
  output logic [53:0] next_corner,
  output logic        next_only,
  output logic [5:0]  next_neighbors,
  output logic        next_dense,
  output logic [7:0]  next_planar_index,
  output logic [15:0] next_position_x,
  output logic [9:0]  next_terminals,
  input  logic        next_take,

  output logic        empty
);

  typedef struct packed {
    logic        valid;
    logic [53:0] corner;
    logic        only;
    logic [8:0]  index;
    logic [9:0]  terminals;
    logic [14:0] cube_position;
    logic [15:0] position_x;
    logic [7:0]  planar_index;
    logic [5:0]  neighbors;
    logic        dense;
    logic        neighbors_done;
    logic        prep_sent;
  } slot_t;

  // Slot 0 holds the next node to decode, slot 1 the one after it.
  slot_t slot0;
  slot_t slot1;

  // Level positions
  function automatic logic [17:0] level_coordinate(input logic [17:0] coordinate, input logic [4:0] shift);
    level_coordinate = coordinate >> shift;
  endfunction

  function automatic logic [14:0] cube_position(input logic [53:0] corner, input logic [4:0] shift);
    logic [17:0] px;
    logic [17:0] py;
    logic [17:0] pz;
    px = level_coordinate(corner[17:0], shift);
    py = level_coordinate(corner[35:18], shift);
    pz = level_coordinate(corner[53:36], shift);
    cube_position = {pz[4:0], py[4:0], px[4:0]};
  endfunction

  // Cube match
  // Two corners of the level lie in one 32-cube when they agree above bit
  // D - l + 5 on every axis.
  logic [17:0] cube_mask;

  always_comb begin
    for (int i = 0; i < 18; i++) begin
      cube_mask[i] = 5'(i) >= size_log + 5'd5;
    end
  end

  function automatic logic same_cube(input logic [53:0] a, input logic [53:0] b, input logic [17:0] mask);
    logic [53:0] differ;
    differ = (a ^ b) & {mask, mask, mask};
    same_cube = differ == 54'd0;
  endfunction

  // Loading from the prep stream
  logic        stream_terminal;
  logic        slot0_free;
  logic        load_ok;
  logic        load;
  logic [9:0]  terminals;
  slot_t       loaded;
  logic [17:0] load_px;
  logic [17:0] load_py;

  assign stream_terminal = stream_entry[61];
  assign slot0_free = ~slot0.valid | next_take;
  assign load_ok = ~slot1.valid | slot0_free;
  assign load = run & stream_valid & ~stream_terminal & load_ok;
  assign stream_take = run & stream_valid & (stream_terminal | load_ok);

  assign load_px = level_coordinate(stream_entry[17:0], size_log);
  assign load_py = level_coordinate(stream_entry[35:18], size_log);

  always_comb begin
    loaded = '0;
    loaded.valid = 1'b1;
    loaded.corner = stream_entry[53:0];
    loaded.only = stream_entry[62];
    loaded.index = stream_index;
    loaded.terminals = terminals;
    loaded.cube_position = cube_position(stream_entry[53:0], size_log);
    loaded.position_x = load_px[15:0];
    loaded.planar_index = {load_px[3:0], load_py[3:0]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      terminals <= 10'd0;
    end else if (clear || level_start) begin
      terminals <= 10'd0;
    end else if (load) begin
      terminals <= 10'd0;
    end else if (stream_take) begin
      terminals <= terminals + 10'd1;
    end
  end

  // Atlas engine
  typedef enum logic [1:0] {
    ENGINE_IDLE,
    ENGINE_FILL,
    ENGINE_DRAIN,
    ENGINE_NEIGHBORS
  } engine_t;

  engine_t     engine;
  logic        engine_slot;
  logic        group_valid;
  logic [53:0] group_corner;
  logic        target_found;
  logic        target_slot;
  slot_t       target;
  logic        neighbors_set0;
  logic        neighbors_set1;
  logic        fill_same;
  logic [2:0]  neighbor_count;

  assign target_found = (slot0.valid & ~slot0.neighbors_done) | (slot1.valid & ~slot1.neighbors_done);
  assign target_slot = ~(slot0.valid & ~slot0.neighbors_done);
  assign target = target_slot ? slot1 : slot0;
  assign fill_same = same_cube(fill_entry[53:0], group_corner, cube_mask);

  always_comb begin
    neighbor_count = 3'd0;
    for (int i = 0; i < 6; i++) begin
      neighbor_count = neighbor_count + {2'd0, atlas_neighbor_bits[i]};
    end
  end

  logic engine_begin;
  logic group_hit;

  assign engine_begin = run & (engine == ENGINE_IDLE) & target_found;
  assign group_hit = group_valid & same_cube(target.corner, group_corner, cube_mask);

  assign atlas_clear = engine_begin & ~group_hit;
  assign fill_restart = atlas_clear;
  assign fill_restart_index = target.index;
  assign atlas_neighbor_start = engine_begin & group_hit;
  assign atlas_neighbor_position = target.cube_position;

  assign atlas_fill_valid = run & (engine == ENGINE_FILL) & fill_valid & ~fill_entry[61] & fill_same;
  assign atlas_fill_position = cube_position(fill_entry[53:0], size_log);
  assign atlas_fill_flush = engine == ENGINE_DRAIN;
  assign fill_take = run & (engine == ENGINE_FILL) & fill_valid & (fill_entry[61] | (fill_same & atlas_fill_ready));

  assign neighbors_set0 = (engine == ENGINE_NEIGHBORS) & atlas_neighbor_done & ~engine_slot;
  assign neighbors_set1 = (engine == ENGINE_NEIGHBORS) & atlas_neighbor_done & engine_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine <= ENGINE_IDLE;
      engine_slot <= 1'b0;
      group_valid <= 1'b0;
      group_corner <= 54'd0;
    end else if (clear || level_start) begin
      engine <= ENGINE_IDLE;
      group_valid <= 1'b0;
    end else begin
      case (engine)
        ENGINE_IDLE: begin
          if (engine_begin && group_hit) begin
            engine <= ENGINE_NEIGHBORS;
            engine_slot <= target_slot & ~slot0_free;
          end else if (engine_begin) begin
            engine <= ENGINE_FILL;
            group_valid <= 1'b0;
            group_corner <= target.corner;
          end
        end
        ENGINE_FILL: begin
          if (run && fill_valid && !fill_entry[61] && !fill_same) begin
            engine <= ENGINE_DRAIN;
          end else if (run && fill_done) begin
            engine <= ENGINE_DRAIN;
          end
        end
        ENGINE_DRAIN: begin
          if (!atlas_fill_busy) begin
            engine <= ENGINE_IDLE;
            group_valid <= 1'b1;
          end
        end
        default: begin
          if (engine_slot && slot0_free) begin
            engine_slot <= 1'b0;
          end
          if (atlas_neighbor_done) begin
            engine <= ENGINE_IDLE;
          end
        end
      endcase
    end
  end

  // Context unit requests, oldest node first
  logic prep_slot;
  logic prep_set0;
  logic prep_set1;

  assign prep_slot = ~(slot0.valid & ~slot0.prep_sent);
  assign prep_valid = run & ((slot0.valid & ~slot0.prep_sent) | (slot1.valid & ~slot1.prep_sent));
  assign prep_corner = prep_slot ? slot1.corner : slot0.corner;
  assign prep_level = level;
  assign prep_depth = depth;
  assign prep_set0 = prep_valid & prep_ready & ~prep_slot;
  assign prep_set1 = prep_valid & prep_ready & prep_slot;

  // Slots
  slot_t slot0_marked;
  slot_t slot1_marked;

  always_comb begin
    slot0_marked = slot0;
    slot1_marked = slot1;
    if (neighbors_set0) begin
      slot0_marked.neighbors = atlas_neighbor_bits;
      slot0_marked.dense = neighbor_count >= 3'd3;
      slot0_marked.neighbors_done = 1'b1;
    end
    if (neighbors_set1) begin
      slot1_marked.neighbors = atlas_neighbor_bits;
      slot1_marked.dense = neighbor_count >= 3'd3;
      slot1_marked.neighbors_done = 1'b1;
    end
    if (prep_set0) begin
      slot0_marked.prep_sent = 1'b1;
    end
    if (prep_set1) begin
      slot1_marked.prep_sent = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot0 <= '0;
      slot1 <= '0;
    end else if (clear || level_start) begin
      slot0 <= '0;
      slot1 <= '0;
    end else if (slot0_free) begin
      if (slot1.valid) begin
        slot0 <= slot1_marked;
        slot1 <= load ? loaded : '0;
      end else begin
        slot0 <= load ? loaded : '0;
        slot1 <= '0;
      end
    end else begin
      slot0 <= slot0_marked;
      if (load) begin
        slot1 <= loaded;
      end else begin
        slot1 <= slot1_marked;
      end
    end
  end

  // Next node
  assign next_ready = slot0.valid & slot0.neighbors_done & slot0.prep_sent & ctx_valid;
  assign next_corner = slot0.corner;
  assign next_only = slot0.only;
  assign next_neighbors = slot0.neighbors;
  assign next_dense = slot0.dense;
  assign next_planar_index = slot0.planar_index;
  assign next_position_x = slot0.position_x;
  assign next_terminals = slot0.terminals;

  assign empty = stream_done & ~stream_valid & ~slot0.valid & ~slot1.valid;

  // Checks
  take_ready: assert property (@(posedge clk) disable iff (!rst_n) next_take |-> slot0.valid && slot0.neighbors_done)
    else $error("%m: next node taken before it was prepared");

endmodule
