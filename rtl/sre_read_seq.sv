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

  // Pass descriptors
  output logic        pass_push,
  output logic [1:0]  pass_op,
  output logic        pass_vertical,
  output logic        pass_half,
  output logic [1:0]  pass_dest0,
  output logic [1:0]  pass_dest1,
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

  function automatic logic [4:0] blocks(input logic [1:0] scale);
    case (scale)
      SCALE_HALF:   return 5'd4;
      SCALE_DOUBLE: return 5'd16;
      default:      return 5'd8;
    endcase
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
    end else if (step_final && final_pair) begin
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

  assign job_pair = final_pair;
  assign last_job = (5'(out_row) == out_height - 5'd1)
                 && (5'(out_column) + (job_pair ? 5'd2 : 5'd1) == out_width);

  always_comb begin
    if (quad && step == 2'd1) begin
      slots_ok = |slot_idle;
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

  assign queue_push      = start && step_final;
  assign queue_pair      = job_pair;
  assign queue_slot      = first_slot;
  assign queue_pair_slot = second_slot;
  assign queue_first     = (out_row == 4'd0) && (out_column == 4'd0);
  assign queue_last      = last_job;
  assign queue_rotate    = rotate;
  assign queue_plane     = plane;
  assign queue_qout      = qout;
  assign queue_width     = {3'd0, out_width};
  assign queue_height    = {3'd0, out_height};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      descriptors <= '0;
    end else begin
      descriptors <= descriptors + {1'b0, pass_push} - {1'b0, pass_done};
    end
  end

  // Job stepping
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_active <= 1'b0;
      hscale      <= '0;
      vscale      <= '0;
      rotate      <= '0;
      plane       <= '0;
      qout        <= '0;
      out_row     <= '0;
      out_column  <= '0;
      step        <= '0;
    end else if (!tile_active) begin
      if (drain_ready && !read_busy) begin
        tile_active <= 1'b1;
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
          out_row    <= out_row + 4'd1;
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
      if (start && step_final) begin
        pending[first_slot] <= 1'b1;
        if (job_pair) begin
          pending[second_slot] <= 1'b1;
        end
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
      if (start) begin
        written[first_dest] <= '0;
        if (step_final && job_pair) begin
          written[second_dest] <= '0;
        end
      end
      if (write_valid0) begin
        written[write_store0][write_row0] <= 1'b1;
      end
      if (write_valid1) begin
        written[write_store1][write_row1] <= 1'b1;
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

  assign read_ok  = read_busy
                 && (read_second || units_open != 3'(UNIT_ENTRIES))
                 && (read_from_tb || written[source_store][row]);
  assign read_now = read_ok;

  assign read_finish   = read_now && unit_last_read && (read_unit == last_unit) && (read_line == last_line);
  assign drain_read    = read_now && read_from_tb;
  assign drain_address = {source_second ? read_block1 : read_block0, row};
  assign drain_release = read_finish && read_tile_last;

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
      read_odd_rows_first <= !step_vertical && (first_dest == STORE_INTERMEDIATE);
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

endmodule
