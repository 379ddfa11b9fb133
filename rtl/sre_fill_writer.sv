// ============================================================================
// sre_fill_writer.sv        Tile-buffer fill with row clearing
// ============================================================================

module sre_fill_writer (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          write_valid,
  input  logic          write_coef,
  input  logic          write_first,
  input  logic          write_last,
  input  logic          write_abort,
  input  logic [11:0]   write_value,
  input  logic [8:0]    write_row,
  input  logic [2:0]    write_lane,
  output logic [3:0]    queue_count,
  output logic          tile_open,

  input  logic          fill_bank_free,
  input  logic          fill_hold,
  input  logic          fill_clear_hold,
  input  logic          fill_upper_hold,
  output logic          fill_start,
  output logic          fill_write,
  output logic [8:0]    fill_address,
  output logic [127:0]  fill_data,
  output logic [127:0]  fill_mask,
  output logic          fill_done,
  output logic          fill_abort
);

  localparam int DEPTH = 8;

  // ==========================================================================
  // Item queue
  // ==========================================================================

  logic [DEPTH-1:0][27:0] queue_entry;
  logic [27:0]            write_entry;
  logic [2:0]             write_pointer;
  logic [2:0]             read_pointer;
  logic [2:0]             read_after_pop;
  logic                   pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      queue_count   <= '0;
    end else begin
      write_pointer <= write_pointer + 3'(write_valid);
      read_pointer  <= read_pointer + 3'(pop);
      queue_count   <= queue_count + 4'(write_valid) - 4'(pop);
    end
  end

  assign write_entry    = {write_coef, write_first, write_last, write_abort,
                           write_value, write_row, write_lane};
  assign read_after_pop = read_pointer + 3'd1;

  always_ff @(posedge clk) begin
    if (write_valid) begin
      queue_entry[write_pointer] <= write_entry;
    end
  end

  // The head entry is kept in its own register, with both of its next values
  // prepared from the pointers, so that the late pop only picks one
  logic [27:0] head_entry;
  logic [27:0] head_stay;
  logic [27:0] head_advance;

  assign head_stay    = write_valid && write_pointer == read_pointer ? write_entry
                                                                     : queue_entry[read_pointer];
  assign head_advance = write_valid && write_pointer == read_after_pop ? write_entry
                                                                       : queue_entry[read_after_pop];

  always_ff @(posedge clk) begin
    head_entry <= pop ? head_advance : head_stay;
  end

  logic        head_valid;
  logic        head_coef;
  logic        head_first;
  logic        head_last;
  logic        head_abort;
  logic [11:0] head_value;
  logic [8:0]  head_row;
  logic [2:0]  head_lane;

  assign head_valid = queue_count != 4'd0;
  assign {head_coef, head_first, head_last, head_abort, head_value, head_row, head_lane}
         = head_entry;

  // ==========================================================================
  // Sequencing
  // ==========================================================================

  logic        opened;
  logic        settle;
  logic        head_written;
  logic [9:0]  clear_row;
  logic [7:0]  rows_ahead;
  logic        clears_done;
  logic        row_cleared;
  logic        row_in_reach;
  logic        row_ahead;
  logic        clear_skip;
  logic        clear_wanted;
  logic [5:0]  written_group;
  logic        first_readback;
  logic        readback_started;
  logic        do_start;
  logic        do_coef;
  logic        do_row;
  logic        do_clear;
  logic        do_done;
  logic        do_abort;

  // Rows of the group being cleared that a coefficient has already written
  // in full are marked, and the clear passes them without a write
  assign clears_done  = clear_row[9];
  assign row_cleared  = clear_row > {1'b0, head_row};
  assign row_in_reach = head_row[8:3] == clear_row[8:3] && !(fill_upper_hold && head_row[8]);
  assign row_ahead    = rows_ahead[head_row[2:0]];
  assign clear_skip   = opened && !clears_done && rows_ahead[clear_row[2:0]];

  // A clear is wanted while the group being cleared is not past the group
  // of the last coefficient written, while the head coefficient lies in that
  // group or beyond it, and while the tile's last item waits for the clears
  // to end. Clears further ahead leave the port to a held block's read-back.
  assign clear_wanted = opened
                     && (clear_row[8:3] <= written_group
                      || (head_valid && !head_abort
                          && (head_coef && !head_written ? head_row[8:3] >= clear_row[8:3] : head_last)));

  // A coefficient in the group being cleared does not wait for its row. If
  // the row is not cleared yet, the coefficient is written with zeros in the
  // other lanes, which clears the row as well. Further ahead it waits. The
  // drain side pauses the writer for its held row writes, pauses the clears
  // that are not wanted while it reads a held block back, and keeps the
  // upper half uncleared while blocks of the last tile are held there.
  // While the bank still holds blocks of the last tile, no row is cleared
  // until the first of them has been read back. That block is due soonest,
  // and with the coefficient writes alone on the port its read-back takes
  // the same cycles at every tile switch.
  always_comb begin
    do_start = 1'b0;
    do_coef  = 1'b0;
    do_done  = 1'b0;
    do_abort = 1'b0;
    pop      = 1'b0;
    if (head_valid) begin
      if (head_first && !opened) begin
        do_start = fill_bank_free && !settle;
      end else if (head_abort) begin
        do_abort = 1'b1;
        pop      = 1'b1;
      end else if (head_coef && !head_written) begin
        do_coef = (row_cleared || row_in_reach) && !fill_hold;
        pop     = do_coef && !head_last;
      end else if (head_last) begin
        do_done = clears_done;
        pop     = clears_done;
      end else begin
        pop = 1'b1;
      end
    end
    do_row   = do_coef && !row_cleared && !row_ahead;
    do_clear = opened && !clears_done && !clear_skip && !do_coef && !do_done && !do_abort && !fill_hold
            && !(fill_clear_hold && !clear_wanted) && !(first_readback && fill_upper_hold)
            && !(fill_upper_hold && clear_row[8]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      opened           <= 1'b0;
      settle           <= 1'b0;
      head_written     <= 1'b0;
      clear_row        <= '0;
      rows_ahead       <= '0;
      written_group    <= '0;
      first_readback   <= 1'b0;
      readback_started <= 1'b0;
    end else begin
      if (do_start) begin
        opened    <= 1'b1;
        clear_row <= '0;
      end else if (do_done || do_abort) begin
        opened <= 1'b0;
      end else if (do_clear || clear_skip) begin
        clear_row <= clear_row + 10'd1;
      end
      if (do_start) begin
        written_group <= '0;
      end else if (do_coef) begin
        written_group <= head_row[8:3];
      end
      if (do_start) begin
        rows_ahead <= '0;
      end else begin
        if (clear_skip) begin
          rows_ahead[clear_row[2:0]] <= 1'b0;
        end
        if (do_row) begin
          rows_ahead[head_row[2:0]] <= 1'b1;
        end
      end
      settle <= do_done || do_abort;

      // First read-back from the bank
      if (do_start) begin
        first_readback   <= 1'b1;
        readback_started <= 1'b0;
      end else begin
        if (fill_clear_hold) begin
          readback_started <= 1'b1;
        end
        if (readback_started && !fill_clear_hold) begin
          first_readback <= 1'b0;
        end
      end

      if (pop) begin
        head_written <= 1'b0;
      end else if (do_coef) begin
        head_written <= 1'b1;
      end
    end
  end

  assign tile_open = opened;

  // ==========================================================================
  // Fill port
  // ==========================================================================

  logic [15:0] fill_value;
  logic [2:0]  fill_lane;
  logic        fill_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_start <= 1'b0;
      fill_write <= 1'b0;
      fill_done  <= 1'b0;
      fill_abort <= 1'b0;
    end else begin
      fill_start <= do_start;
      fill_write <= do_coef || do_clear;
      fill_done  <= do_done;
      fill_abort <= do_abort;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_address <= '0;
      fill_value   <= '0;
      fill_lane    <= '0;
      fill_clear   <= 1'b1;
    end else begin
      fill_address <= do_coef ? head_row : clear_row[8:0];
      fill_value   <= do_coef ? {{4{head_value[11]}}, head_value} : 16'd0;
      fill_lane    <= do_coef ? head_lane : 3'd0;
      fill_clear   <= !do_coef || do_row;
    end
  end

  // Only the coefficient's lane carries its value, so that a full-row
  // write clears the other lanes
  always_comb begin
    for (int u = 0; u < 8; u++) begin
      fill_data[16*u +: 16] = fill_lane == 3'(u) ? fill_value : 16'd0;
      fill_mask[16*u +: 16] = {16{fill_clear || fill_lane == 3'(u)}};
    end
  end

endmodule
