// ============================================================================
// sre_read_seq.sv        Output block order, pass list and row reads
// ============================================================================

module sre_read_seq
  import sre_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Tile buffer drain port
  input  logic        drain_ready,
  input  snapshot_t   drain_snapshot,
  output logic        drain_read,
  output logic [8:0]  drain_address,
  output logic        drain_release,
  input  logic        drain_bank,

  // Held-block port and fill writer pauses
  input  logic        fill_bank,
  input  logic        fill_write,
  output logic        hold_access,
  output logic        hold_write,
  output logic        hold_bank,
  output logic [8:0]  hold_address,
  output logic        hold_second,
  output logic        fill_hold,
  output logic        fill_clear_hold,
  output logic        fill_upper_hold,

  // Pass descriptors
  output logic        pass_push,
  output logic [1:0]  pass_op,
  output logic        pass_vertical,
  output logic        pass_half,
  output logic [1:0]  pass_dest0,
  output logic [1:0]  pass_dest1,
  output logic        pass_hold,
  input  logic        pass_done,

  // Row returns
  output logic        return_valid,
  output logic [1:0]  return_entry,
  output logic        return_second,
  output logic        return_last,
  output logic        return_from_tb,
  output logic [2:0]  store_read_slots,
  output logic [31:0] store_read_rows,
  input  logic        unit_pop,

  // Store writes
  input  logic        write_valid0,
  input  logic [1:0]  write_store0,
  input  logic [2:0]  write_row0,
  input  logic        write_valid1,
  input  logic [1:0]  write_store1,
  input  logic [2:0]  write_row1,
  input  logic        write_hold,

  // Read-back rows into slots
  output logic        copy_valid,
  output logic [1:0]  copy_slot,
  output logic [2:0]  copy_row,

  // Emission
  output logic        queue_push,
  output logic        queue_pair,
  output logic [1:0]  queue_slot,
  output logic [1:0]  queue_pair_slot,
  output logic        queue_first,
  output logic        queue_last,
  output logic [1:0]  queue_rotate,
  output logic [1:0]  queue_plane,
  output logic [1:0]  queue_qout,
  output logic [7:0]  queue_width,
  output logic [7:0]  queue_height,
  output logic [2:0]  slot_complete,
  input  logic        emit_start,
  input  logic [1:0]  emit_start_slot,
  input  logic        emit_active,
  input  logic [1:0]  emit_slot
);

  localparam logic [1:0] OP_COPY   = 2'd0;
  localparam logic [1:0] OP_DOUBLE = 2'd1;
  localparam logic [1:0] OP_PAIR   = 2'd2;
  localparam logic [1:0] OP_HALVE  = 2'd3;

  localparam logic [1:0] STORE_INTERMEDIATE = 2'd0;

  localparam int UNIT_ENTRIES = 4;

  // ==========================================================================
  // Tile settings
  // ==========================================================================

  logic       tile_active;
  logic [1:0] hscale;
  logic [1:0] vscale;
  logic [1:0] rotate;
  logic [1:0] plane;
  logic [1:0] qout;

  logic [4:0] resized_width;
  logic [4:0] resized_height;
  logic [4:0] out_width;
  logic [4:0] out_height;
  logic       tile_bank;
  logic       release_wait;

  // Read-back of held blocks
  logic       rb_active;
  logic       rb_same_tile;
  logic [3:0] rb_out_row;
  logic [1:0] rb_out_column;
  logic       rb_push;
  logic       rb_tile_end;
  logic       rb_first;
  logic       rb_last;
  logic [1:0] rb_rotate;
  logic [1:0] rb_plane;
  logic [1:0] rb_qout;
  logic [4:0] rb_width;
  logic [4:0] rb_height;
  logic       held_write;
  logic       held_bank;

  function automatic logic [4:0] blocks(input logic [1:0] scale);
    case (scale)
      SCALE_HALF:   return 5'd4;
      SCALE_DOUBLE: return 5'd16;
      default:      return 5'd8;
    endcase
  endfunction

  // Scale pairs whose last pass doubles an axis that is vertical in the output
  // tile: each job makes the two halves, one output row apart, into held
  // blocks of the tile buffer
  function automatic logic held_pairs(input logic [1:0] h, input logic [1:0] v, input logic [1:0] r);
    logic both;
    logic first_v;
    logic final_v;
    both    = (h != SCALE_ONE) && (v != SCALE_ONE);
    first_v = ((v == SCALE_HALF) != (h == SCALE_HALF)) ? (v == SCALE_HALF) : !r[0];
    final_v = !first_v;
    return both && (final_v ? (v == SCALE_DOUBLE) : (h == SCALE_DOUBLE)) && (final_v != r[0]);
  endfunction

  // Input blocks of a job, {row0, column0, row1, column1}, from the output
  // position of its block
  function automatic logic [11:0] job_inputs(input logic [1:0] h, input logic [1:0] v, input logic [1:0] r,
                                             input logic [3:0] row, input logic [3:0] column);
    logic [4:0] width;
    logic [4:0] height;
    logic [3:0] resized_r;
    logic [3:0] resized_c;
    logic [2:0] row0;
    logic [2:0] row1;
    logic [2:0] column0;
    logic [2:0] column1;
    width  = blocks(h);
    height = blocks(v);
    case (r)
      2'd1: begin
        resized_r = 4'(height - 5'd1 - 5'(column));
        resized_c = row;
      end
      2'd2: begin
        resized_r = 4'(height - 5'd1 - 5'(row));
        resized_c = 4'(width - 5'd1 - 5'(column));
      end
      2'd3: begin
        resized_r = column;
        resized_c = 4'(width - 5'd1 - 5'(row));
      end
      default: begin
        resized_r = row;
        resized_c = column;
      end
    endcase
    case (v)
      SCALE_HALF: begin
        row0 = {resized_r[1:0], 1'b0};
        row1 = {resized_r[1:0], 1'b1};
      end
      SCALE_DOUBLE: begin
        row0 = resized_r[3:1];
        row1 = resized_r[3:1];
      end
      default: begin
        row0 = resized_r[2:0];
        row1 = resized_r[2:0];
      end
    endcase
    case (h)
      SCALE_HALF: begin
        column0 = {resized_c[1:0], 1'b0};
        column1 = {resized_c[1:0], 1'b1};
      end
      SCALE_DOUBLE: begin
        column0 = resized_c[3:1];
        column1 = resized_c[3:1];
      end
      default: begin
        column0 = resized_c[2:0];
        column1 = resized_c[2:0];
      end
    endcase
    return {row0, column0, row1, column1};
  endfunction

  // A held block takes the place of one of its job's inputs. In the last row
  // pair an input in the lower half of the bank is mirrored to the block at
  // 63 - b, an input of the first row pair, so that every block still held
  // when the bank is released lies in rows 256 to 511, which the next fill
  // clears last.
  function automatic logic [5:0] held_block(input logic [5:0] block, input logic last_pair);
    return (last_pair && !block[5]) ? ~block : block;
  endfunction

  assign resized_width  = blocks(hscale);
  assign resized_height = blocks(vscale);
  assign out_width      = rotate[0] ? resized_height : resized_width;
  assign out_height     = rotate[0] ? resized_width : resized_height;

  // ==========================================================================
  // Current job
  // ==========================================================================

  // A job makes one output block, or two neighbours where its last pass makes
  // both halves. Its earlier passes write the intermediate store, and at
  // scale 1/2 on both axes also a free slot.

  logic [3:0] out_row;
  logic [3:0] out_column;
  logic [1:0] step;

  logic [3:0] resized_row;
  logic [3:0] resized_column;

  always_comb begin
    case (rotate)
      2'd1: begin
        resized_row    = 4'(resized_height - 5'd1 - 5'(out_column));
        resized_column = out_row;
      end
      2'd2: begin
        resized_row    = 4'(resized_height - 5'd1 - 5'(out_row));
        resized_column = 4'(resized_width - 5'd1 - 5'(out_column));
      end
      2'd3: begin
        resized_row    = out_column;
        resized_column = 4'(resized_width - 5'd1 - 5'(out_row));
      end
      default: begin
        resized_row    = out_row;
        resized_column = out_column;
      end
    endcase
  end

  // Input block rows and columns
  logic [2:0] block_row0;
  logic [2:0] block_row1;
  logic [2:0] block_column0;
  logic [2:0] block_column1;

  always_comb begin
    case (vscale)
      SCALE_HALF: begin
        block_row0 = {resized_row[1:0], 1'b0};
        block_row1 = {resized_row[1:0], 1'b1};
      end
      SCALE_DOUBLE: begin
        block_row0 = resized_row[3:1];
        block_row1 = resized_row[3:1];
      end
      default: begin
        block_row0 = resized_row[2:0];
        block_row1 = resized_row[2:0];
      end
    endcase
    case (hscale)
      SCALE_HALF: begin
        block_column0 = {resized_column[1:0], 1'b0};
        block_column1 = {resized_column[1:0], 1'b1};
      end
      SCALE_DOUBLE: begin
        block_column0 = resized_column[3:1];
        block_column1 = resized_column[3:1];
      end
      default: begin
        block_column0 = resized_column[2:0];
        block_column1 = resized_column[2:0];
      end
    endcase
  end

  // Pass axes: the first pass runs along the halved axis, else along the
  // axis that is vertical in the output
  logic vertical_resized;
  logic horizontal_resized;
  logic two_passes;
  logic quad;
  logic first_vertical;
  logic second_vertical;
  logic second_scale_double;
  logic final_pair;
  logic [1:0] final_step;

  assign vertical_resized   = (vscale != SCALE_ONE);
  assign horizontal_resized = (hscale != SCALE_ONE);
  assign two_passes         = vertical_resized && horizontal_resized;
  assign quad               = (vscale == SCALE_HALF) && (hscale == SCALE_HALF);

  always_comb begin
    if (!two_passes) begin
      first_vertical = vertical_resized;
    end else if ((vscale == SCALE_HALF) != (hscale == SCALE_HALF)) begin
      first_vertical = (vscale == SCALE_HALF);
    end else begin
      first_vertical = !rotate[0];
    end
  end

  assign second_vertical     = !first_vertical;
  assign second_scale_double = second_vertical ? (vscale == SCALE_DOUBLE) : (hscale == SCALE_DOUBLE);
  assign final_step          = quad ? 2'd2 : two_passes ? 2'd1 : 2'd0;

  // The pass that makes the output doubles an axis horizontal in the output
  // tile: both halves come from it
  logic final_vertical;
  logic final_double;

  assign final_vertical = two_passes ? second_vertical : vertical_resized;
  assign final_double   = final_vertical ? (vscale == SCALE_DOUBLE) : (hscale == SCALE_DOUBLE);
  assign final_pair     = final_double && (final_vertical == rotate[0]);

  // Held pairs step two output rows a job
  logic hold_mode;
  logic last_pair;

  assign hold_mode = held_pairs(hscale, vscale, rotate);
  assign last_pair = 5'(out_row) + 5'd2 == out_height;

  // Pass of this step
  logic       step_vertical;
  logic [1:0] step_op;
  logic       step_half;
  logic       step_final;
  logic       step_from_tb;
  logic [5:0] step_block0;
  logic [5:0] step_block1;
  logic       other_second;

  assign step_final    = (step == final_step);
  assign step_from_tb  = !(two_passes && step_final);
  assign step_vertical = (two_passes && !step_final) ? first_vertical : final_vertical;
  assign other_second  = quad && (step == 2'd1);

  always_comb begin
    logic axis_half_scale;
    logic axis_double;
    axis_half_scale = step_vertical ? (vscale == SCALE_HALF) : (hscale == SCALE_HALF);
    axis_double     = step_vertical ? (vscale == SCALE_DOUBLE) : (hscale == SCALE_DOUBLE);
    if (!vertical_resized && !horizontal_resized) begin
      step_op = OP_COPY;
    end else if (axis_half_scale) begin
      step_op = OP_HALVE;
    end else if (step_final && (final_pair || hold_mode)) begin
      step_op = OP_PAIR;
    end else begin
      step_op = OP_DOUBLE;
    end
    step_half = step_vertical ? resized_row[0] : resized_column[0];
    if (!axis_double) begin
      step_half = 1'b0;
    end
  end

  always_comb begin
    logic [2:0] other_column;
    logic [2:0] other_row;
    other_column = other_second ? block_column1 : block_column0;
    other_row    = other_second ? block_row1 : block_row0;
    if (step_vertical) begin
      step_block0 = {block_row0, other_column};
      step_block1 = {block_row1, other_column};
    end else begin
      step_block0 = {other_row, block_column0};
      step_block1 = {other_row, block_column1};
    end
  end

  // ==========================================================================
  // Slots
  // ==========================================================================

  logic [2:0] pending;
  logic [2:0] temporary;
  logic [2:0] slot_free;
  logic [2:0] slot_idle;
  logic [1:0] temp_slot;

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      slot_free[s] = !pending[s] && !temporary[s];
      slot_idle[s] = slot_free[s] && !(emit_active && emit_slot == 2'(s));
    end
  end

  // Both slots prefer idle ones. A slot whose block is still being emitted may
  // be taken, since the resizer starts each row of it only after that row has
  // been read out.
  logic       first_found;
  logic [1:0] first_slot;
  logic       second_found;
  logic [1:0] second_slot;

  always_comb begin
    first_found  = 1'b0;
    first_slot   = 2'd0;
    second_found = 1'b0;
    second_slot  = 2'd0;
    for (int s = 2; s >= 0; s--) begin
      if (slot_free[s]) begin
        first_found = 1'b1;
        first_slot  = 2'(s);
      end
    end
    for (int s = 2; s >= 0; s--) begin
      if (slot_idle[s]) begin
        first_slot = 2'(s);
      end
    end
    for (int s = 2; s >= 0; s--) begin
      if (slot_free[s] && 2'(s) != first_slot) begin
        second_found = 1'b1;
        second_slot  = 2'(s);
      end
    end
    for (int s = 2; s >= 0; s--) begin
      if (slot_idle[s] && 2'(s) != first_slot) begin
        second_slot = 2'(s);
      end
    end
  end

  // ==========================================================================
  // Pass start
  // ==========================================================================

  logic       read_busy;
  logic       read_finish;
  logic [1:0] read_op;
  logic       read_vertical;
  logic       read_odd_rows_first;
  logic       read_from_tb;
  logic [5:0] read_block0;
  logic [5:0] read_block1;
  logic [1:0] read_store0;
  logic [1:0] read_store1;
  logic       read_tile_last;
  logic       read_temp_release;
  logic [1:0] read_temp_slot;
  logic [2:0] read_line;
  logic [2:0] read_unit;
  logic       read_second;
  logic [1:0] descriptors;
  logic       slots_ok;
  logic       start;
  logic       last_job;
  logic       job_pair;
  logic       hold_room;
  logic       mirror_free;

  assign job_pair = final_pair;
  assign last_job = (5'(out_row) + (hold_mode ? 5'd2 : 5'd1) == out_height)
                 && (5'(out_column) + (job_pair ? 5'd2 : 5'd1) == out_width);

  // The last row pair writes over inputs of the first, which must have been
  // read back
  assign mirror_free = rb_active && rb_same_tile && (rb_out_row >= 4'd2);

  always_comb begin
    if (quad && step == 2'd1) begin
      slots_ok = |slot_idle;
    end else if (step_final && hold_mode) begin
      slots_ok = hold_room && (!last_pair || mirror_free);
    end else if (step_final && job_pair) begin
      slots_ok = first_found && second_found;
    end else if (step_final) begin
      slots_ok = first_found;
    end else begin
      slots_ok = 1'b1;
    end
  end

  // A pass starts only while the resizer holds at most one descriptor. Its
  // last issue comes too late in the cycle to free a place at once, and the
  // reader never finishes a pass while two are still waiting.
  assign start = tile_active && (!read_busy || read_finish) && (descriptors != 2'd2) && slots_ok;

  // Destinations
  logic [1:0] first_dest;
  logic [1:0] second_dest;
  logic [1:0] idle_slot;

  always_comb begin
    idle_slot = 2'd0;
    for (int s = 2; s >= 0; s--) begin
      if (slot_idle[s]) begin
        idle_slot = 2'(s);
      end
    end
  end

  // The pair's first half goes to the block whose resized index is even
  logic pair_swap;

  assign pair_swap = final_vertical ? resized_row[0] : resized_column[0];

  always_comb begin
    if (!step_final) begin
      first_dest  = (step == 2'd1) ? 2'(idle_slot + 2'd1) : STORE_INTERMEDIATE;
      second_dest = first_dest;
    end else if (hold_mode) begin
      first_dest  = STORE_INTERMEDIATE;
      second_dest = STORE_INTERMEDIATE;
    end else if (job_pair && pair_swap) begin
      first_dest  = 2'(second_slot + 2'd1);
      second_dest = 2'(first_slot + 2'd1);
    end else begin
      first_dest  = 2'(first_slot + 2'd1);
      second_dest = 2'(second_slot + 2'd1);
    end
  end

  assign pass_push     = start;
  assign pass_op       = step_op;
  assign pass_vertical = step_vertical;
  assign pass_half     = step_half;
  assign pass_dest0    = first_dest;
  assign pass_dest1    = second_dest;
  assign pass_hold     = step_final && hold_mode;

  // Blocks of held pairs are queued by the read-back, the others here
  logic job_push;

  assign job_push = start && step_final && !hold_mode;

  assign queue_push      = job_push || rb_push;
  assign queue_pair      = !rb_push && job_pair;
  assign queue_slot      = rb_push ? idle_slot : first_slot;
  assign queue_pair_slot = second_slot;
  assign queue_first     = rb_push ? rb_first : (out_row == 4'd0) && (out_column == 4'd0);
  assign queue_last      = rb_push ? rb_last : last_job;
  assign queue_rotate    = rb_push ? rb_rotate : rotate;
  assign queue_plane     = rb_push ? rb_plane : plane;
  assign queue_qout      = rb_push ? rb_qout : qout;
  assign queue_width     = rb_push ? {3'd0, rb_width} : {3'd0, out_width};
  assign queue_height    = rb_push ? {3'd0, rb_height} : {3'd0, out_height};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      descriptors <= '0;
    end else begin
      descriptors <= descriptors + {1'b0, pass_push} - {1'b0, pass_done};
    end
  end

  // A tile of held pairs may follow one still being read back, and any other
  // tile waits until the read-back has queued its last block
  logic tile_start;
  logic snapshot_held;

  assign snapshot_held = held_pairs(drain_snapshot.hscale, drain_snapshot.vscale, drain_snapshot.rotate);
  assign tile_start    = !tile_active && drain_ready && !read_busy && !release_wait
                      && (snapshot_held || !rb_active);

  // Job stepping
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_active <= 1'b0;
      tile_bank   <= 1'b0;
      hscale      <= '0;
      vscale      <= '0;
      rotate      <= '0;
      plane       <= '0;
      qout        <= '0;
      out_row     <= '0;
      out_column  <= '0;
      step        <= '0;
    end else if (!tile_active) begin
      if (tile_start) begin
        tile_active <= 1'b1;
        tile_bank   <= drain_bank;
        hscale      <= drain_snapshot.hscale;
        vscale      <= drain_snapshot.vscale;
        rotate      <= drain_snapshot.rotate;
        plane       <= drain_snapshot.plane;
        qout        <= drain_snapshot.qout;
        out_row     <= '0;
        out_column  <= '0;
        step        <= '0;
      end
    end else if (start) begin
      if (!step_final) begin
        step <= step + 2'd1;
      end else begin
        step <= '0;
        if (last_job) begin
          tile_active <= 1'b0;
        end else if (5'(out_column) + (job_pair ? 5'd2 : 5'd1) == out_width) begin
          out_column <= '0;
          out_row    <= out_row + (hold_mode ? 4'd2 : 4'd1);
        end else begin
          out_column <= out_column + (job_pair ? 4'd2 : 4'd1);
        end
      end
    end
  end

  // Slot ownership
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending   <= '0;
      temporary <= '0;
      temp_slot <= '0;
    end else begin
      if (emit_start) begin
        pending[emit_start_slot] <= 1'b0;
      end
      if (job_push) begin
        pending[first_slot] <= 1'b1;
        if (job_pair) begin
          pending[second_slot] <= 1'b1;
        end
      end
      if (rb_push) begin
        pending[idle_slot] <= 1'b1;
      end
      if (read_finish && read_temp_release) begin
        temporary[read_temp_slot] <= 1'b0;
      end
      if (start && quad && step == 2'd1) begin
        temporary[idle_slot] <= 1'b1;
        temp_slot            <= idle_slot;
      end
    end
  end

  // ==========================================================================
  // Row-written flags
  // ==========================================================================

  // A reader of a store waits for its rows. The flags clear when a pass that
  // writes the store is started, which is after the last read of the old rows.
  logic [7:0] written [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 4; s++) begin
        written[s] <= '0;
      end
    end else begin
      if (start && !pass_hold) begin
        written[first_dest] <= '0;
        if (step_final && job_pair) begin
          written[second_dest] <= '0;
        end
      end
      if (rb_push) begin
        written[2'(idle_slot + 2'd1)] <= '0;
      end
      if (write_valid0) begin
        written[write_store0][write_row0] <= 1'b1;
      end
      if (write_valid1) begin
        written[write_store1][write_row1] <= 1'b1;
      end
      if (copy_valid) begin
        written[2'(copy_slot + 2'd1)][copy_row] <= 1'b1;
      end
    end
  end

  for (genvar s = 0; s < 3; s++) begin : g_complete
    assign slot_complete[s] = &written[s + 1];
  end

  // ==========================================================================
  // Row reads
  // ==========================================================================


  logic       unit_has_second;
  logic       unit_last_read;
  logic [2:0] row;
  logic       source_second;
  logic [2:0] last_line;
  logic [2:0] last_unit;
  logic [2:0] units_open;
  logic [1:0] unit_entry;
  logic       read_ok;
  logic       read_now;

  assign last_line = (read_vertical && read_op == OP_HALVE) ? 3'd3 : 3'd7;
  assign last_unit = !read_vertical ? 3'd0 : (read_op == OP_HALVE) ? 3'd7 : 3'd3;

  assign unit_has_second = (read_op == OP_HALVE)
                        || (read_vertical && read_unit == 3'd0 && read_line < 3'd4);
  assign unit_last_read  = !unit_has_second || read_second;

  always_comb begin
    if (read_vertical && read_op == OP_HALVE) begin
      row = read_unit;
    end else if (read_vertical) begin
      row = read_second ? {read_line[1:0], 1'b0} : {read_unit[1:0], 1'b1};
    end else if (read_odd_rows_first) begin
      row = {read_line[1:0], ~read_line[2]};
    end else begin
      row = read_line;
    end
  end

  assign source_second = read_second && (read_op == OP_HALVE);

  logic [1:0] source_store;

  assign source_store = source_second ? read_store1 : read_store0;

  // A held row write takes the drain bank's port before a pass read. A read
  // of the bank that is due is known from flops alone, so that the read-back
  // can take the port without waiting for the late row-written flags.
  logic bank_read_due;

  assign bank_read_due = read_busy && read_from_tb && (read_second || units_open != 3'(UNIT_ENTRIES));

  assign read_ok  = read_busy
                 && (read_second || units_open != 3'(UNIT_ENTRIES))
                 && (read_from_tb ? !(held_write && held_bank == drain_bank) : written[source_store][row]);
  assign read_now = read_ok;

  assign read_finish   = read_now && unit_last_read && (read_unit == last_unit) && (read_line == last_line);
  assign drain_read    = read_now && read_from_tb;
  assign drain_address = {source_second ? read_block1 : read_block0, row};

  // The bank of a tile of held pairs is released once the read-back has
  // reached its last row pair, whose blocks stay in the upper half of the bank
  logic tile_done;
  logic release_ok;

  assign tile_done     = (read_finish && read_tile_last) || release_wait;
  assign release_ok    = !hold_mode || (rb_active && rb_same_tile && rb_out_row[3:1] == 3'd7);
  assign drain_release = tile_done && release_ok;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_wait <= 1'b0;
    end else begin
      release_wait <= tile_done && !release_ok;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_busy   <= 1'b0;
      read_line   <= '0;
      read_unit   <= '0;
      read_second <= 1'b0;
      units_open  <= '0;
      unit_entry  <= '0;
    end else begin
      units_open <= units_open + {2'd0, read_now && !read_second} - {2'd0, unit_pop};

      if (read_now && unit_last_read) begin
        unit_entry <= unit_entry + 2'd1;
      end

      if (start) begin
        read_busy   <= 1'b1;
        read_line   <= '0;
        read_unit   <= '0;
        read_second <= 1'b0;
      end else if (read_now) begin
        if (!unit_last_read) begin
          read_second <= 1'b1;
        end else begin
          read_second <= 1'b0;
          if (read_unit != last_unit) begin
            read_unit <= read_unit + 3'd1;
          end else begin
            read_unit <= '0;
            read_line <= read_line + 3'd1;
            if (read_line == last_line) begin
              read_busy <= 1'b0;
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      read_op             <= step_op;
      read_vertical       <= step_vertical;
      read_odd_rows_first <= !step_vertical && (first_dest == STORE_INTERMEDIATE) && !pass_hold;
      read_from_tb        <= step_from_tb;
      read_block0         <= step_block0;
      read_block1         <= step_block1;
      read_store0         <= STORE_INTERMEDIATE;
      read_store1         <= 2'(temp_slot + 2'd1);
      read_tile_last      <= step_final && last_job;
      read_temp_release   <= quad && step_final;
      read_temp_slot      <= temp_slot;
    end
  end

  // Return tags follow the macro and store read latency
  logic       tag_valid  [2];
  logic [1:0] tag_entry  [2];
  logic       tag_second [2];
  logic       tag_last   [2];
  logic       tag_tb     [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid[0]     <= 1'b0;
      tag_valid[1]     <= 1'b0;
      store_read_slots <= '0;
      store_read_rows  <= '0;
    end else begin
      tag_valid[0] <= read_now;
      tag_valid[1] <= tag_valid[0];
      for (int s = 0; s < 3; s++) begin
        store_read_slots[s] <= read_now && !read_from_tb && (source_store == 2'(s + 1));
      end
      for (int s = 0; s < 4; s++) begin
        for (int r = 0; r < 8; r++) begin
          store_read_rows[8*s + r] <= read_now && !read_from_tb && (source_store == 2'(s)) && (row == 3'(r));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    tag_entry[0]   <= unit_entry;
    tag_second[0]  <= read_second;
    tag_last[0]    <= unit_last_read;
    tag_tb[0]      <= read_from_tb;
    tag_entry[1]   <= tag_entry[0];
    tag_second[1]  <= tag_second[0];
    tag_last[1]    <= tag_last[0];
    tag_tb[1]      <= tag_tb[0];
  end

  assign return_valid   = tag_valid[1];
  assign return_entry   = tag_entry[1];
  assign return_second  = tag_second[1];
  assign return_last    = tag_last[1];
  assign return_from_tb = tag_tb[1];

  // ==========================================================================
  // Held rows into the tile buffer
  // ==========================================================================

  // Each pass of a held pair writes both halves, row by row, to two blocks of
  // its tile's bank. The places are queued at the pass start, since the
  // next pass may start before the last rows are written.
  logic [12:0] held_entry [2];
  logic        held_start_pointer;
  logic        held_write_pointer;
  logic [1:0]  held_count;
  logic        held_pending0;
  logic        held_pending1;
  logic        held_request0;
  logic        held_request1;
  logic        held_port_free;
  logic        held_grant0;
  logic        held_grant1;
  logic [5:0]  held_first;
  logic [5:0]  held_second;
  logic        held_last;
  logic [6:0]  jobs_written;

  logic [11:0] job_blocks;
  logic [5:0]  upper_block;
  logic [5:0]  lower_block;

  assign job_blocks  = job_inputs(hscale, vscale, rotate, out_row, out_column);
  assign upper_block = held_block(job_blocks[11:6], last_pair);
  assign lower_block = held_block(job_blocks[5:0], last_pair);
  assign hold_room   = held_count != 2'd2;

  always_ff @(posedge clk) begin
    if (start && pass_hold) begin
      held_entry[held_start_pointer] <= pair_swap ? {tile_bank, lower_block, upper_block}
                                                  : {tile_bank, upper_block, lower_block};
    end
  end

  assign {held_bank, held_first, held_second} = held_entry[held_write_pointer];

  // The first half is written first. On the fill writer's bank a row waits
  // for the pause it asked for, at most three cycles, which the resizer's
  // write register covers.
  assign held_request0  = write_hold || held_pending0;
  assign held_request1  = write_hold || held_pending1;
  assign held_port_free = !(fill_write && fill_bank == held_bank);
  assign held_grant0    = held_request0 && held_port_free;
  assign held_grant1    = held_request1 && !held_request0 && held_port_free;
  assign held_write     = held_grant0 || held_grant1;
  assign held_last      = held_grant1 && (write_row1 == 3'd7);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_start_pointer <= 1'b0;
      held_write_pointer <= 1'b0;
      held_count         <= '0;
      held_pending0      <= 1'b0;
      held_pending1      <= 1'b0;
      jobs_written       <= '0;
    end else begin
      held_pending0 <= held_request0 && !held_grant0;
      held_pending1 <= held_request1 && !held_grant1;
      if (start && pass_hold) begin
        held_start_pointer <= !held_start_pointer;
      end
      if (held_last) begin
        held_write_pointer <= !held_write_pointer;
      end
      held_count   <= held_count + {1'b0, start && pass_hold} - {1'b0, held_last};
      jobs_written <= jobs_written + {6'd0, held_last} - (rb_tile_end ? 7'd32 : 7'd0);
    end
  end

  // ==========================================================================
  // Read-back
  // ==========================================================================

  // Blocks of held pairs leave the bank in output order, each into an idle
  // slot, at the lowest priority on the bank's port. A tile of held pairs is
  // always 4 blocks wide and 16 high. The read-back takes a tile when the
  // job stepping starts it, or after its previous tile if that is later.
  logic       rb_waiting;
  logic       rb_busy;
  logic       rb_bank;
  logic [1:0] rb_hscale;
  logic [1:0] rb_vscale;
  logic [2:0] rb_row;
  logic [1:0] rb_slot;
  logic [5:0] rb_location;
  logic [4:0] rb_job;
  logic       rb_ready;
  logic       rb_read;

  logic [11:0] rb_blocks;
  logic [5:0]  rb_block;

  assign rb_job    = {rb_out_row[3:1], rb_out_column};
  assign rb_ready  = jobs_written > {2'd0, rb_job};
  assign rb_push   = rb_active && !rb_busy && rb_ready && (|slot_idle);
  assign rb_first  = (rb_out_row == 4'd0) && (rb_out_column == 2'd0);
  assign rb_last   = (rb_out_row == 4'd15) && (rb_out_column == 2'd3);
  assign rb_width  = rb_rotate[0] ? blocks(rb_vscale) : blocks(rb_hscale);
  assign rb_height = rb_rotate[0] ? blocks(rb_hscale) : blocks(rb_vscale);

  assign rb_blocks = job_inputs(rb_hscale, rb_vscale, rb_rotate, {rb_out_row[3:1], 1'b0}, {2'd0, rb_out_column});
  assign rb_block  = rb_out_row[0] ? held_block(rb_blocks[5:0], rb_out_row[3:1] == 3'd7)
                                   : held_block(rb_blocks[11:6], rb_out_row[3:1] == 3'd7);

  assign rb_read     = rb_busy && !held_write
                    && !(fill_write && fill_bank == rb_bank)
                    && !(bank_read_due && drain_bank == rb_bank);
  assign rb_tile_end = rb_read && (rb_row == 3'd7) && rb_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rb_waiting    <= 1'b0;
      rb_active     <= 1'b0;
      rb_same_tile  <= 1'b0;
      rb_busy       <= 1'b0;
      rb_bank       <= 1'b0;
      rb_hscale     <= '0;
      rb_vscale     <= '0;
      rb_rotate     <= '0;
      rb_plane      <= '0;
      rb_qout       <= '0;
      rb_out_row    <= '0;
      rb_out_column <= '0;
      rb_row        <= '0;
      rb_slot       <= '0;
      rb_location   <= '0;
    end else begin
      if (tile_start) begin
        rb_waiting   <= snapshot_held;
        rb_same_tile <= 1'b0;
      end else if (rb_waiting && !rb_active) begin
        rb_waiting   <= 1'b0;
        rb_same_tile <= 1'b1;
      end

      if (rb_waiting && !rb_active) begin
        rb_active     <= 1'b1;
        rb_bank       <= tile_bank;
        rb_hscale     <= hscale;
        rb_vscale     <= vscale;
        rb_rotate     <= rotate;
        rb_plane      <= plane;
        rb_qout       <= qout;
        rb_out_row    <= '0;
        rb_out_column <= '0;
      end else if (rb_push) begin
        rb_busy     <= 1'b1;
        rb_row      <= '0;
        rb_slot     <= idle_slot;
        rb_location <= rb_block;
      end else if (rb_read) begin
        rb_row <= rb_row + 3'd1;
        if (rb_row == 3'd7) begin
          rb_busy       <= 1'b0;
          rb_out_column <= rb_out_column + 2'd1;
          if (rb_out_column == 2'd3) begin
            rb_out_row <= rb_out_row + 4'd1;
          end
          if (rb_last) begin
            rb_active <= 1'b0;
          end
        end
      end
    end
  end

  // Held port: a row write, else a read-back read
  assign hold_access  = held_write || rb_read;
  assign hold_write   = held_write;
  assign hold_bank    = held_write ? held_bank : rb_bank;
  assign hold_address = held_write ? {held_grant0 ? held_first : held_second, held_grant0 ? write_row0 : write_row1}
                                   : {rb_location, rb_row};
  assign hold_second  = !held_grant0;

  // Read-back rows reach the slot with the macro latency
  logic [1:0] copy_pipe;
  logic [1:0] copy_slot_pipe [2];
  logic [2:0] copy_row_pipe  [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_pipe <= '0;
    end else begin
      copy_pipe <= {copy_pipe[0], rb_read};
    end
  end

  always_ff @(posedge clk) begin
    copy_slot_pipe[0] <= rb_slot;
    copy_row_pipe[0]  <= rb_row;
    copy_slot_pipe[1] <= copy_slot_pipe[0];
    copy_row_pipe[1]  <= copy_row_pipe[0];
  end

  assign copy_valid = copy_pipe[1];
  assign copy_slot  = copy_slot_pipe[1];
  assign copy_row   = copy_row_pipe[1];

  // Fill writer pauses, registered. A held row write pauses the whole
  // writer. A block being read back pauses only its row clears, since the
  // read-back reads in the cycles that the writer's coefficients leave free.
  // The upper half of the bank stays uncleared while the read-back still
  // works on it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_hold       <= 1'b0;
      fill_clear_hold <= 1'b0;
      fill_upper_hold <= 1'b0;
    end else begin
      fill_hold       <= (held_request0 || held_request1) && held_bank == fill_bank;
      fill_clear_hold <= rb_busy && rb_bank == fill_bank;
      fill_upper_hold <= rb_active && rb_bank == fill_bank;
    end
  end

endmodule
