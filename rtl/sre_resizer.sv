// ============================================================================
// sre_resizer.sv        Line issue, multiply-accumulate lanes, saturation
// ============================================================================

module sre_resizer
  import sre_pkg::*;
  import sre_resize_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Pass descriptors, in read order
  input  logic         pass_push,
  input  logic [1:0]   pass_op,
  input  logic         pass_vertical,
  input  logic         pass_half,
  input  logic [1:0]   pass_dest0,
  input  logic [1:0]   pass_dest1,
  output logic         pass_done,

  // Row returns into the unit queue
  input  logic         return_valid,
  input  logic [1:0]   return_entry,
  input  logic         return_second,
  input  logic         return_last,
  input  logic         return_from_tb,
  input  logic [127:0] tb_row,
  input  logic [1:0]   store_read_id,
  input  logic [2:0]   store_read_row,
  input  logic [95:0]  slot_row,
  output logic         unit_pop,

  // Emission position, for rows still to be read out of a slot
  input  logic         emit_active,
  input  logic [1:0]   emit_slot,
  input  logic [5:0]   emit_index,
  input  logic         emit_transposed,

  // Store writes
  output logic         write_valid0,
  output logic [1:0]   write_store0,
  output logic [2:0]   write_row0,
  output logic [95:0]  write_data0,
  output logic         write_valid1,
  output logic [1:0]   write_store1,
  output logic [2:0]   write_row1,
  output logic [95:0]  write_data1,

  output logic         resize_saturated
);

  localparam logic [1:0] OP_COPY   = 2'd0;
  localparam logic [1:0] OP_DOUBLE = 2'd1;
  localparam logic [1:0] OP_PAIR   = 2'd2;
  localparam logic [1:0] OP_HALVE  = 2'd3;

  localparam int UNIT_ENTRIES = 4;

  // Last zigzag index that reads each output row and each output column,
  // listed from row or column 7 down to 0
  localparam logic [47:0] ROW_LAST    = {6'd63, 6'd61, 6'd60, 6'd54, 6'd53, 6'd43, 6'd42, 6'd28};
  localparam logic [47:0] COLUMN_LAST = {6'd63, 6'd62, 6'd58, 6'd57, 6'd49, 6'd48, 6'd36, 6'd35};

  // ==========================================================================
  // Intermediate store
  // ==========================================================================

  logic [767:0] intermediate_rows;
  logic [7:0]   intermediate_write;
  logic [95:0]  intermediate_even;
  logic [95:0]  intermediate_odd;

  sre_block_store u_intermediate (
    .clk       (clk),
    .scan_en   (scan_en),
    .row_write (intermediate_write),
    .even_data (intermediate_even),
    .odd_data  (intermediate_odd),
    .rows      (intermediate_rows)
  );

  for (genvar r = 0; r < 8; r++) begin : g_intermediate_write
    assign intermediate_write[r] = (write_valid0 && write_store0 == 2'd0 && write_row0 == r)
                                 || (write_valid1 && write_store1 == 2'd0 && write_row1 == r);
  end

  assign intermediate_even = (write_valid1 && write_store1 == 2'd0) ? write_data1 : write_data0;
  assign intermediate_odd  = (write_valid0 && write_store0 == 2'd0) ? write_data0 : write_data1;

  // Store row capture, one cycle after the read address
  logic [95:0] store_row_q;

  always_ff @(posedge clk) begin
    store_row_q <= (store_read_id == 2'd0) ? intermediate_rows[96*store_read_row +: 96] : slot_row;
  end

  // ==========================================================================
  // Unit queue
  // ==========================================================================

  // A unit is the row, or pair of rows, that a run of products takes its
  // operands from: one per row line, one per odd row or row pair of a column
  // line. The second row is x2 when halving, or row 2k of a doubling column
  // line.
  logic [96*UNIT_ENTRIES-1:0]    unit_first;
  logic [96*UNIT_ENTRIES-1:0]    unit_second;
  logic [UNIT_ENTRIES-1:0]       unit_valid;
  logic [1:0]                    unit_head;
  logic [95:0]                   return_row;

  for (genvar u = 0; u < 8; u++) begin : g_return_lane
    assign return_row[12*u +: 12] = return_from_tb ? tb_row[16*u +: 12] : store_row_q[12*u +: 12];
  end

  logic [UNIT_ENTRIES-1:0] first_write;
  logic [UNIT_ENTRIES-1:0] second_write;

  always_comb begin
    for (int x = 0; x < UNIT_ENTRIES; x++) begin
      first_write[x]  = return_valid && !return_second && (return_entry == 2'(x));
      second_write[x] = return_valid && return_second && (return_entry == 2'(x));
    end
  end

  for (genvar q = 0; q < UNIT_ENTRIES; q++) begin : g_unit
    sre_gated_register #(.WIDTH(96)) u_first (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (first_write[q]),
      .data    (return_row),
      .value   (unit_first[96*q +: 96])
    );

    sre_gated_register #(.WIDTH(96)) u_second (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (second_write[q]),
      .data    (return_row),
      .value   (unit_second[96*q +: 96])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unit_valid <= '0;
      unit_head  <= '0;
    end else begin
      if (unit_pop) begin
        unit_valid[unit_head] <= 1'b0;
        unit_head             <= unit_head + 2'd1;
      end
      if (return_valid && return_last) begin
        unit_valid[return_entry] <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Pass descriptors
  // ==========================================================================

  logic [7:0] descriptor_q [2];
  logic [1:0] descriptor_count;
  logic       descriptor_read;
  logic       descriptor_write;

  logic [1:0] op;
  logic       vertical;
  logic       half;
  logic [1:0] dest0;
  logic [1:0] dest1;

  assign {op, vertical, half, dest0, dest1} = descriptor_q[descriptor_read];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      descriptor_count <= '0;
      descriptor_read  <= 1'b0;
      descriptor_write <= 1'b0;
    end else begin
      if (pass_push) begin
        descriptor_write <= ~descriptor_write;
      end
      if (pass_done) begin
        descriptor_read <= ~descriptor_read;
      end
      descriptor_count <= descriptor_count + {1'b0, pass_push} - {1'b0, pass_done};
    end
  end

  always_ff @(posedge clk) begin
    if (pass_push) begin
      descriptor_q[descriptor_write] <= {pass_op, pass_vertical, pass_half, pass_dest0, pass_dest1};
    end
  end

  // ==========================================================================
  // Line issue
  // ==========================================================================

  logic       is_copy;
  logic       is_halve;
  logic       is_pair;
  logic [6:0] line_products;
  logic [2:0] last_line;

  assign is_copy       = (op == OP_COPY);
  assign is_halve      = (op == OP_HALVE);
  assign is_pair       = (op == OP_PAIR);
  assign line_products = is_copy ? 7'd0 : (vertical && is_halve) ? 7'd64 : 7'd32;
  assign last_line     = (vertical && is_halve) ? 3'd3 : 3'd7;

  logic [2:0] line;
  logic [4:0] line_cycle;
  logic [6:0] product_base;
  logic [2:0] unit_index;
  logic       line_start;
  logic       line_end;
  logic       issue;

  // The product base is a constant multiple of the cycle, so that its low
  // bits fold away when LANES is a power of two
  assign product_base = 7'(line_cycle * LANES);
  assign line_start   = (line_cycle == 5'd0);
  assign line_end     = is_copy ? (line_cycle == 5'd3) : (product_base + 7'(LANES) >= line_products);

  // Rows written by this line
  logic [2:0] row0;
  logic [2:0] row1;
  logic [1:0] store1;

  // A row pass into the intermediate store makes the odd rows first, which a
  // following column pass needs first
  logic       odd_rows_first;
  logic [2:0] line_row;

  assign odd_rows_first = !vertical && (dest0 == 2'd0);
  assign line_row       = odd_rows_first ? {line[1:0], ~line[2]} : line;

  assign row0   = (vertical && is_halve) ? {line[1:0], 1'b1} : line_row;
  assign row1   = (vertical && is_halve) ? {line[1:0], 1'b0} : line_row;
  assign store1 = is_pair ? dest1 : dest0;

  logic [5:0] row0_last;
  logic [5:0] row1_last;
  logic       row0_free;
  logic       row1_free;
  logic       hazard_free;

  assign row0_last   = emit_transposed ? COLUMN_LAST[6*row0 +: 6] : ROW_LAST[6*row0 +: 6];
  assign row1_last   = emit_transposed ? COLUMN_LAST[6*row1 +: 6] : ROW_LAST[6*row1 +: 6];
  assign row0_free   = (dest0 == 2'd0) || !emit_active || (emit_slot != dest0 - 2'd1) || (emit_index > row0_last);
  assign row1_free   = (store1 == 2'd0) || !emit_active || (emit_slot != store1 - 2'd1) || (emit_index > row1_last);
  assign hazard_free = row0_free && row1_free;

  // Lane positions; a column line's lane reaches the next unit when its
  // product index passes a multiple of 8
  logic [6:0] lane_product [LANES];
  logic       lane_active  [LANES];
  logic       lane_next    [LANES];
  logic       need_next;

  always_comb begin
    need_next = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      lane_product[l] = product_base + 7'(l);
      lane_active[l]  = !is_copy && (lane_product[l] < line_products);
      lane_next[l]    = vertical && (4'(product_base[2:0]) + 4'(l) >= 4'd8);
      need_next       = need_next | (lane_active[l] && lane_next[l]);
    end
  end

  logic [1:0]  unit_after;
  logic [95:0] head_first;
  logic [95:0] head_second;
  logic [95:0] next_first;
  logic [95:0] next_second;

  assign unit_after  = unit_head + 2'd1;
  assign head_first  = unit_first[96*unit_head +: 96];
  assign head_second = unit_second[96*unit_head +: 96];
  assign next_first  = unit_first[96*unit_after +: 96];
  assign next_second = unit_second[96*unit_after +: 96];

  // A line starts only when the slot rows it writes have been read out
  assign issue = (descriptor_count != 2'd0)
              && unit_valid[unit_head]
              && (!need_next || unit_valid[unit_after])
              && (!line_start || hazard_free);

  // A vertical line moves to its next unit every 8 products
  logic unit_done;

  assign unit_done = line_end || (vertical && ((product_base + 7'(LANES)) >> 3) > {4'd0, unit_index});
  assign unit_pop  = issue && unit_done;
  assign pass_done = issue && line_end && (line == last_line);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line       <= '0;
      line_cycle <= '0;
      unit_index <= '0;
    end else if (issue) begin
      if (line_end) begin
        line       <= (line == last_line) ? 3'd0 : line + 3'd1;
        line_cycle <= '0;
        unit_index <= '0;
      end else begin
        line_cycle <= line_cycle + 5'd1;
        if (unit_done) begin
          unit_index <= unit_index + 3'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Operands
  // ==========================================================================

  // Product p of a row line that doubles pairs output k = p mod 8 with input
  // 2 (p / 8) + 1, and of one that halves, output 2 (p mod 4) + 1 with input
  // p / 4. A column line takes column p mod 8 of unit p / 8.
  logic signed [12:0] lane_operand     [LANES];
  logic signed [12:0] lane_coefficient [LANES];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [95:0]        row_a;
      logic [95:0]        row_b;
      logic [2:0]         index;
      logic               odd_input;
      logic signed [12:0] value_a;
      logic signed [12:0] value_b;
      logic [2:0]         k;
      logic [1:0]         i;
      logic [1:0]         m;
      logic [2:0]         j;

      row_a = lane_next[l] ? next_first : head_first;
      row_b = lane_next[l] ? next_second : head_second;

      if (vertical) begin
        index = lane_product[l][2:0];
      end else if (is_halve) begin
        index = lane_product[l][4:2];
      end else begin
        index = {lane_product[l][4:3], 1'b1};
      end

      value_a   = 13'(signed'(row_a[12*index +: 12]));
      value_b   = 13'(signed'(row_b[12*index +: 12]));
      odd_input = vertical ? lane_product[l][3] : index[0];

      // Halving multiplies d = x1 - (-1)^j x2
      if (!is_halve) begin
        lane_operand[l] = value_a;
      end else if (odd_input) begin
        lane_operand[l] = value_a + value_b;
      end else begin
        lane_operand[l] = value_a - value_b;
      end

      k = vertical ? line : lane_product[l][2:0];
      i = lane_product[l][4:3];
      m = vertical ? line[1:0] : lane_product[l][1:0];
      j = vertical ? lane_product[l][5:3] : lane_product[l][4:2];
      lane_coefficient[l] = is_halve ? coefficient({1'b1, m, j}) : coefficient({1'b0, k, i});
    end
  end

  // ==========================================================================
  // Lanes
  // ==========================================================================

  logic               product_valid [LANES];
  logic signed [25:0] product       [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    sre_mac_lane u_lane (
      .clk           (clk),
      .rst_n         (rst_n),
      .issue_valid   (issue && lane_active[l]),
      .operand       (lane_operand[l]),
      .coefficient   (lane_coefficient[l]),
      .product_valid (product_valid[l]),
      .product       (product[l])
    );
  end

  // Line tags aligned with the lanes
  logic [2:0]      first_q;
  logic [3:0]      last_q;
  logic [2:0][2:0] cycle_q;
  logic [2:0][1:0] op_q;
  logic [2:0]      vertical_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 0; n < 3; n++) begin
        first_q[n] <= 1'b0;
      end
      for (int n = 0; n < 4; n++) begin
        last_q[n] <= 1'b0;
      end
    end else begin
      first_q[0] <= issue && line_start;
      last_q[0]  <= issue && line_end;
      for (int n = 1; n < 3; n++) begin
        first_q[n] <= first_q[n-1];
      end
      for (int n = 1; n < 4; n++) begin
        last_q[n] <= last_q[n-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    cycle_q[0]    <= line_cycle[2:0];
    op_q[0]       <= op;
    vertical_q[0] <= vertical;
    for (int n = 1; n < 3; n++) begin
      cycle_q[n]    <= cycle_q[n-1];
      op_q[n]       <= op_q[n-1];
      vertical_q[n] <= vertical_q[n-1];
    end
  end

  // ==========================================================================
  // Line start values
  // ==========================================================================

  // Doubling adds input 2k to output k at weight 4096 without a product, so
  // that term and the rounding constant are the accumulators' start values.
  logic [95:0] direct_now;
  logic [95:0] direct_q;

  always_comb begin
    for (int x = 0; x < 8; x++) begin
      if (is_copy || is_halve) begin
        direct_now[12*x +: 12] = '0;
      end else if (vertical) begin
        direct_now[12*x +: 12] = (line < 3'd4) ? head_second[12*x +: 12] : '0;
      end else begin
        direct_now[12*x +: 12] = (x < 4) ? head_first[24*(x%4) +: 12] : '0;
      end
    end
  end

  sre_gated_register #(.WIDTH(96)) u_direct (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (issue && line_start),
    .data    (direct_now),
    .value   (direct_q)
  );

  // ==========================================================================
  // Accumulators
  // ==========================================================================

  // Product p of a line goes to position p mod 8, so a cycle gives each
  // position at most one product. An odd halving output 2m + 1 collects
  // positions m and m + 4.
  logic [223:0] accumulator;
  logic [207:0] position_product;
  logic [2:0]   accumulate_base;

  assign accumulate_base = 3'(cycle_q[2] * LANES);

  always_comb begin
    for (int x = 0; x < 8; x++) begin
      logic [2:0] lane;
      lane = 3'(x) - accumulate_base;
      position_product[26*x +: 26] = '0;
      for (int l = 0; l < LANES; l++) begin
        if (lane == l && product_valid[l]) begin
          position_product[26*x +: 26] = product[l];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int x = 0; x < 8; x++) begin
      logic               row_halve;
      logic signed [27:0] start;
      logic signed [27:0] addend;

      row_halve = (op_q[2] == OP_HALVE) && !vertical_q[2];
      start     = first_q[2] ? 28'(signed'({direct_q[12*x +: 12], 12'h800})) : signed'(accumulator[28*x +: 28]);

      if (!row_halve) begin
        addend = 28'(signed'(position_product[26*x +: 26]));
      end else if (x % 2 == 1) begin
        addend = 28'(signed'(position_product[26*(x/2) +: 26])) + 28'(signed'(position_product[26*(x/2+4) +: 26]));
      end else begin
        addend = 28'sd0;
      end

      accumulator[28*x +: 28] <= start + addend;
    end
  end

  // ==========================================================================
  // Line side values and line information
  // ==========================================================================

  // Copies take the row itself, and halving takes x1 + (-1)^m x2 for its even
  // outputs, from the unit of a row line or from unit m of a column line
  logic         side_here;
  logic [103:0] side_now;
  logic [103:0] side_issue;
  logic [103:0] side_final;

  assign side_here = (vertical && is_halve) ? (unit_index == line) : (unit_index == 3'd0);

  always_comb begin
    for (int o = 0; o < 8; o++) begin
      logic signed [12:0] value_a;
      logic signed [12:0] value_b;
      value_a = 13'(signed'(head_first[12*o +: 12]));
      value_b = 13'(signed'(head_second[12*o +: 12]));
      if (vertical && is_halve) begin
        side_now[13*o +: 13] = line[0] ? value_a - value_b : value_a + value_b;
      end else if (is_halve) begin
        side_now[13*o +: 13] = (o >= 4) ? '0 : (o % 2 == 1) ? value_a - value_b : value_a + value_b;
      end else begin
        side_now[13*o +: 13] = value_a;
      end
    end
  end

  logic [95:0] direct_final;
  logic [1:0]  final_op;
  logic        final_vertical;
  logic        final_half;
  logic [2:0]  final_line;
  logic [1:0]  final_store0;
  logic [1:0]  final_store1;
  logic [2:0]  final_row0;
  logic [2:0]  final_row1;

  sre_gated_register #(.WIDTH(104)) u_side (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (issue && side_here),
    .data    (side_now),
    .value   (side_issue)
  );

  // Line results are written four cycles after the line's last issue, and
  // a line lasts at least four cycles, so one copy of its information serves.
  sre_gated_register #(.WIDTH(217)) u_final (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (issue && line_end),
    .data    ({side_here ? side_now : side_issue, direct_q, op, vertical, half, line,
               dest0, store1, row0, row1}),
    .value   ({side_final, direct_final, final_op, final_vertical, final_half, final_line,
               final_store0, final_store1, final_row0, final_row1})
  );

  // ==========================================================================
  // Saturation and store writes
  // ==========================================================================

  function automatic logic [11:0] saturate(input logic signed [17:0] value);
    if (value > 18'sd2047) begin
      return 12'h7ff;
    end else if (value < -18'sd2048) begin
      return 12'h800;
    end
    return value[11:0];
  endfunction

  function automatic logic clips(input logic signed [17:0] value);
    return (value > 18'sd2047) || (value < -18'sd2048);
  endfunction

  // The second half is B[k][j] = (-1)^(k+j) A[k][j], so with the first half
  // a = S + 4096 d + 2048 and t = a - 8192 d it is t for odd k and
  // 4096 - t for even k. Only t >> 12 and whether t[11:0] is zero are needed.
  logic signed [17:0] first_shifted  [8];
  logic signed [17:0] second_shifted [8];

  always_comb begin
    for (int x = 0; x < 8; x++) begin
      logic [2:0]         k;
      logic signed [16:0] upper;
      logic signed [17:0] t_shifted;
      logic               remainder;

      k                 = final_vertical ? final_line : 3'(x);
      first_shifted[x]  = 18'(signed'(accumulator[28*x+12 +: 16]));
      upper             = 17'(signed'(accumulator[28*x+13 +: 15])) - 17'(signed'(direct_final[12*x +: 12]));
      t_shifted         = {upper, accumulator[28*x+12]};
      remainder         = |accumulator[28*x +: 12];
      second_shifted[x] = k[0] ? t_shifted : 18'sd1 - t_shifted - 18'(remainder);
    end
  end

  // Even halving outputs are (2048 s + 2048) >> 12. Only s = x1 - x2 = 4095
  // clips, since 2047 - (-2048) rounds to 2048.
  function automatic logic halve_clips(input logic signed [12:0] value);
    return value == 13'sd4095;
  endfunction

  function automatic logic [11:0] halve_direct(input logic signed [12:0] value);
    logic signed [13:0] sum;
    sum = 14'(value) + 14'sd1;
    if (halve_clips(value)) begin
      return 12'h7ff;
    end
    return sum[12:1];
  endfunction

  logic clipped;
  logic two_rows;

  assign two_rows = (final_op == OP_PAIR) || (final_op == OP_HALVE && final_vertical);

  always_comb begin
    clipped = 1'b0;
    for (int x = 0; x < 8; x++) begin
      logic second_half;
      second_half = (final_op == OP_DOUBLE) && final_half;

      case (final_op)
        OP_COPY: begin
          write_data0[12*x +: 12] = side_final[13*x +: 12];
        end
        OP_HALVE: begin
          if (!final_vertical && x % 2 == 0) begin
            write_data0[12*x +: 12] = halve_direct(signed'(side_final[13*(x/2) +: 13]));
            clipped = clipped | halve_clips(signed'(side_final[13*(x/2) +: 13]));
          end else begin
            write_data0[12*x +: 12] = saturate(first_shifted[x]);
            clipped = clipped | clips(first_shifted[x]);
          end
        end
        default: begin
          write_data0[12*x +: 12] = second_half ? saturate(second_shifted[x]) : saturate(first_shifted[x]);
          clipped = clipped | (second_half ? clips(second_shifted[x]) : clips(first_shifted[x]));
        end
      endcase

      if (final_op == OP_HALVE) begin
        write_data1[12*x +: 12] = halve_direct(signed'(side_final[13*x +: 13]));
        clipped = clipped | (final_vertical && halve_clips(signed'(side_final[13*x +: 13])));
      end else begin
        write_data1[12*x +: 12] = saturate(second_shifted[x]);
        clipped = clipped | ((final_op == OP_PAIR) && clips(second_shifted[x]));
      end
    end
  end

  assign write_valid0 = last_q[3];
  assign write_store0 = final_store0;
  assign write_row0   = final_row0;
  assign write_valid1 = last_q[3] && two_rows;
  assign write_store1 = final_store1;
  assign write_row1   = final_row1;

  // Saturation flag, held two cycles for the axil_clk side
  logic [1:0] saturated_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      saturated_q <= '0;
    end else begin
      saturated_q <= {saturated_q[0], write_valid0 & clipped};
    end
  end

  (* keep *) logic saturated_net;

  assign saturated_net    = saturated_q[0] | saturated_q[1];
  assign resize_saturated = saturated_net;

endmodule
