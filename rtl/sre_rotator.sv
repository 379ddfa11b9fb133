// ============================================================================
// sre_rotator.sv        Block slots, transpose, sign flip and zigzag emission
// ============================================================================

module sre_rotator (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Store writes
  input  logic              write_valid0,
  input  logic [1:0]        write_store0,
  input  logic [2:0]        write_row0,
  input  logic [95:0]       write_data0,
  input  logic              write_valid1,
  input  logic [1:0]        write_store1,
  input  logic [2:0]        write_row1,
  input  logic [95:0]       write_data1,

  // Row read of a slot that holds an intermediate block
  input  logic              store_read_valid,
  input  logic [1:0]        store_read_id,
  input  logic [2:0]        store_read_row,
  output logic [95:0]       slot_row,

  // Blocks to emit, in output order
  input  logic              queue_push,
  input  logic              queue_pair,
  input  logic [1:0]        queue_slot,
  input  logic [1:0]        queue_pair_slot,
  input  logic              queue_first,
  input  logic              queue_last,
  input  logic [1:0]        queue_rotate,
  input  logic [1:0]        queue_plane,
  input  logic [1:0]        queue_qout,
  input  logic [7:0]        queue_width,
  input  logic [7:0]        queue_height,
  input  logic [2:0]        slot_complete,

  output logic              emit_start,
  output logic [1:0]        emit_start_slot,
  output logic              emit_active,
  output logic [1:0]        emit_slot,
  output logic [5:0]        emit_index,
  output logic              emit_transposed,

  // Coefficient stream
  output logic              coef_valid,
  input  logic              coef_ready,
  output logic signed [11:0] coef_value,
  output logic [5:0]        coef_index,
  output logic              coef_tile_first,
  output logic              coef_tile_last,
  output logic [1:0]        coef_plane,
  output logic [1:0]        coef_qout,
  output logic [7:0]        coef_width,
  output logic [7:0]        coef_height
);

  // Zigzag order as v * 8 + u, listed from index 63 down to 0
  localparam logic [383:0] ZIGZAG = {
    6'd63, 6'd62, 6'd55, 6'd47, 6'd54, 6'd61, 6'd60, 6'd53, 6'd46, 6'd39, 6'd31, 6'd38, 6'd45, 6'd52, 6'd59, 6'd58,
    6'd51, 6'd44, 6'd37, 6'd30, 6'd23, 6'd15, 6'd22, 6'd29, 6'd36, 6'd43, 6'd50, 6'd57, 6'd56, 6'd49, 6'd42, 6'd35,
    6'd28, 6'd21, 6'd14, 6'd7, 6'd6, 6'd13, 6'd20, 6'd27, 6'd34, 6'd41, 6'd48, 6'd40, 6'd33, 6'd26, 6'd19, 6'd12,
    6'd5, 6'd4, 6'd11, 6'd18, 6'd25, 6'd32, 6'd24, 6'd17, 6'd10, 6'd3, 6'd2, 6'd9, 6'd16, 6'd8, 6'd1, 6'd0
  };

  // ==========================================================================
  // Slots
  // ==========================================================================

  logic [767:0] slot_rows [3];
  logic [2:0]   read_row  [3];
  logic [95:0]  slot_read [3];
  logic [2:0]   emit_row;

  for (genvar s = 0; s < 3; s++) begin : g_slot
    logic [7:0]  row_write;
    logic [95:0] even_data;
    logic [95:0] odd_data;

    for (genvar r = 0; r < 8; r++) begin : g_row_write
      assign row_write[r] = (write_valid0 && write_store0 == 2'(s + 1) && write_row0 == r)
                          || (write_valid1 && write_store1 == 2'(s + 1) && write_row1 == r);
    end

    // Two rows of one slot are written together only as an even and odd pair
    assign even_data = (write_valid1 && write_store1 == 2'(s + 1)) ? write_data1 : write_data0;
    assign odd_data  = (write_valid0 && write_store0 == 2'(s + 1)) ? write_data0 : write_data1;

    sre_block_store u_store (
      .clk       (clk),
      .scan_en   (scan_en),
      .row_write (row_write),
      .even_data (even_data),
      .odd_data  (odd_data),
      .rows      (slot_rows[s])
    );

    // An intermediate slot is never emitted, so its row port is free
    assign read_row[s]  = (store_read_valid && store_read_id == 2'(s + 1)) ? store_read_row : emit_row;
    assign slot_read[s] = slot_rows[s][96*read_row[s] +: 96];
  end

  assign slot_row = slot_read[store_read_id - 2'd1];

  // ==========================================================================
  // Emission queue
  // ==========================================================================

  logic [25:0] queue_entry [4];
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [2:0]  queue_count;

  logic [1:0]  head_slot;
  logic        head_first;
  logic        head_last;
  logic [1:0]  head_rotate;
  logic [1:0]  head_plane;
  logic [1:0]  head_qout;
  logic [7:0]  head_width;
  logic [7:0]  head_height;

  assign {head_slot, head_first, head_last, head_rotate, head_plane, head_qout, head_width, head_height}
    = queue_entry[queue_head];

  // A pair of blocks is queued in one cycle, the tile's last flag on the second
  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_entry[queue_tail] <= {queue_slot, queue_first, queue_last & ~queue_pair, queue_rotate,
                                  queue_plane, queue_qout, queue_width, queue_height};
    end
    if (queue_push && queue_pair) begin
      queue_entry[queue_tail + 2'd1] <= {queue_pair_slot, 1'b0, queue_last, queue_rotate,
                                         queue_plane, queue_qout, queue_width, queue_height};
    end
  end

  // ==========================================================================
  // Read-out
  // ==========================================================================

  logic        block_first;
  logic        block_last;
  logic [1:0]  block_rotate;
  logic [1:0]  block_plane;
  logic [1:0]  block_qout;
  logic [7:0]  block_width;
  logic [7:0]  block_height;

  logic        read_valid;
  logic        read_advance;
  logic        output_advance;
  logic        load;

  assign output_advance = !coef_valid || coef_ready;
  assign read_advance   = emit_active && (!read_valid || output_advance);
  assign load           = (!emit_active || (emit_index == 6'd63 && read_advance))
                       && (queue_count != 3'd0) && slot_complete[head_slot];
  assign emit_start      = load;
  assign emit_start_slot = head_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
      emit_active <= 1'b0;
      emit_index  <= '0;
      emit_slot   <= '0;
    end else begin
      if (queue_push) begin
        queue_tail <= queue_tail + (queue_pair ? 2'd2 : 2'd1);
      end
      if (load) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + {1'b0, queue_push & queue_pair, queue_push & ~queue_pair} - {2'd0, load};

      if (load) begin
        emit_active <= 1'b1;
        emit_index  <= '0;
        emit_slot   <= head_slot;
      end else if (read_advance) begin
        emit_index <= emit_index + 6'd1;
        if (emit_index == 6'd63) begin
          emit_active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      block_first  <= head_first;
      block_last   <= head_last;
      block_rotate <= head_rotate;
      block_plane  <= head_plane;
      block_qout   <= head_qout;
      block_width  <= head_width;
      block_height <= head_height;
    end
  end

  assign emit_transposed = block_rotate[0];

  // Output position and its stored position
  logic [2:0] out_v;
  logic [2:0] out_u;
  logic [2:0] emit_column;
  logic       negate;

  // The zigzag position is looked up one coefficient ahead, off the read path
  logic [5:0] emit_position;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      emit_position <= '0;
    end else if (load) begin
      emit_position <= '0;
    end else if (read_advance) begin
      emit_position <= ZIGZAG[6*(emit_index + 6'd1) +: 6];
    end
  end

  assign out_v       = emit_position[5:3];
  assign out_u       = emit_position[2:0];
  assign emit_row    = emit_transposed ? out_u : out_v;
  assign emit_column = emit_transposed ? out_v : out_u;

  always_comb begin
    case (block_rotate)
      2'd1:    negate = out_u[0];
      2'd2:    negate = out_u[0] ^ out_v[0];
      2'd3:    negate = out_v[0];
      default: negate = 1'b0;
    endcase
  end

  // Read stage
  logic [11:0] read_value;
  logic        read_negate;
  logic [5:0]  read_index;
  logic        read_tile_first;
  logic        read_tile_last;
  logic [19:0] read_tile;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else if (!read_valid || output_advance) begin
      read_valid <= emit_active;
    end
  end

  sre_gated_register #(.WIDTH(41)) u_read (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (read_advance),
    .data    ({slot_read[emit_slot][12*emit_column +: 12], negate, emit_index,
               block_first && (emit_index == 6'd0), block_last && (emit_index == 6'd63),
               block_plane, block_qout, block_width, block_height}),
    .value   ({read_value, read_negate, read_index, read_tile_first, read_tile_last, read_tile})
  );

  // Output stage. A sign flip of -2048 gives 2047, since 2048 does not fit.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_valid <= 1'b0;
    end else if (output_advance) begin
      coef_valid <= read_valid;
    end
  end

  logic signed [11:0] signed_value;

  always_comb begin
    if (!read_negate) begin
      signed_value = read_value;
    end else if (read_value == 12'h800) begin
      signed_value = 12'sh7ff;
    end else begin
      signed_value = -read_value;
    end
  end

  sre_gated_register #(.WIDTH(40)) u_output (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (output_advance && read_valid),
    .data    ({signed_value, read_index, read_tile_first, read_tile_last, read_tile}),
    .value   ({coef_value, coef_index, coef_tile_first, coef_tile_last, coef_plane, coef_qout,
               coef_width, coef_height})
  );

endmodule
