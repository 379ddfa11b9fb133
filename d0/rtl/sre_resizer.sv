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
  input  logic         pass_hold,
  output logic         pass_done,

  // Row returns into the unit queue
  input  logic         return_valid,
  input  logic [1:0]   return_entry,
  input  logic         return_second,
  input  logic         return_last,
  input  logic         return_from_tb,
  input  logic [127:0] tb_row,
  input  logic         store_read,
  input  logic [7:0]   store_read_rows,
  input  logic [95:0]  slot_row,
  output logic         unit_pop,

  // Slot rows still to be emitted
  input  logic [23:0]  slot_pending,

  // Store writes
  output logic         write_valid0,
  output logic [1:0]   write_store0,
  output logic [2:0]   write_row0,
  output logic [95:0]  write_data0,
  output logic         write_valid1,
  output logic [1:0]   write_store1,
  output logic [2:0]   write_row1,
  output logic [95:0]  write_data1,
  output logic         write_hold,

  output logic         resize_saturated
);

  localparam logic [1:0] OP_COPY   = 2'd0;
  localparam logic [1:0] OP_DOUBLE = 2'd1;
  localparam logic [1:0] OP_PAIR   = 2'd2;
  localparam logic [1:0] OP_HALVE  = 2'd3;

  localparam int UNIT_ENTRIES = 4;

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

  // Store row capture, one cycle after the one-hot read selects, which are
  // clear for every store but the one read
  logic [95:0] intermediate_row;
  logic [95:0] store_row_q;

  always_comb begin
    intermediate_row = '0;
    for (int r = 0; r < 8; r++) begin
      intermediate_row = intermediate_row | (intermediate_rows[96*r +: 96] & {96{store_read_rows[r]}});
    end
  end

  // The row is clocked only on a store read, since only the return that
  // follows a store read takes it
  sre_gated_register #(.WIDTH(96)) u_store_row (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (store_read),
    .data    (intermediate_row | slot_row),
    .value   (store_row_q)
  );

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
  logic [UNIT_ENTRIES-1:0]       head_select;
  logic [UNIT_ENTRIES-1:0]       head_copy [4];
  logic [UNIT_ENTRIES-1:0]       after_select;
  logic [95:0]                   return_row;

  for (genvar u = 0; u < 8; u++) begin : g_return_lane
    assign return_row[12*u +: 12] = return_from_tb ? tb_row[16*u +: 12] : store_row_q[12*u +: 12];
  end

  logic [UNIT_ENTRIES-1:0] first_write;
  logic [UNIT_ENTRIES-1:0] second_write;
  logic [UNIT_ENTRIES-1:0] return_select;

  always_comb begin
    for (int x = 0; x < UNIT_ENTRIES; x++) begin
      return_select[x] = (return_entry == 2'(x));
      first_write[x]   = return_valid && !return_second && return_select[x];
      second_write[x]  = return_valid && return_second && return_select[x];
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

  // The head entry and the one after it are kept one-hot, since their
  // selects fan out over four 96-bit row multiplexers. The head select has
  // four copies, one for each half row of each row multiplexer, so that the
  // issue control keeps its own.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unit_valid   <= '0;
      head_select  <= UNIT_ENTRIES'(1);
      after_select <= UNIT_ENTRIES'(2);
      for (int c = 0; c < 4; c++) begin
        head_copy[c] <= UNIT_ENTRIES'(1);
      end
    end else begin
      unit_valid <= (unit_valid & ~(head_select & {UNIT_ENTRIES{unit_pop}}))
                  | (return_select & {UNIT_ENTRIES{return_valid && return_last}});
      if (unit_pop) begin
        head_select  <= {head_select[UNIT_ENTRIES-2:0], head_select[UNIT_ENTRIES-1]};
        after_select <= {after_select[UNIT_ENTRIES-2:0], after_select[UNIT_ENTRIES-1]};
        for (int c = 0; c < 4; c++) begin
          head_copy[c] <= {head_copy[c][UNIT_ENTRIES-2:0], head_copy[c][UNIT_ENTRIES-1]};
        end
      end
    end
  end

  // ==========================================================================
  // Pass descriptors
  // ==========================================================================

  // The current pass sits in its own register, so that its fields come
  // straight from flops. A second descriptor waits behind it.
  localparam int ROW_CYCLES    = (32 + LANES - 1) / LANES;
  localparam int COLUMN_CYCLES = (64 + LANES - 1) / LANES;

  logic [17:0] descriptor_head;
  logic [17:0] descriptor_spare;
  logic [17:0] descriptor_in;
  logic        head_valid;
  logic        spare_valid;
  logic        in_copy;
  logic        in_halve;
  logic        in_column_halve;
  logic [4:0]  in_last_cycle;

  logic [1:0] op;
  logic       vertical;
  logic       half;
  logic [1:0] dest0;
  logic [1:0] dest1;
  logic       hold;
  logic       is_copy;
  logic       is_halve;
  logic       is_pair;
  logic       column_halve;
  logic [4:0] last_cycle;

  // Decoded fields are stored with the descriptor
  assign in_copy         = (pass_op == OP_COPY);
  assign in_halve        = (pass_op == OP_HALVE);
  assign in_column_halve = in_halve && pass_vertical;
  assign in_last_cycle   = in_copy ? 5'd3 : in_column_halve ? 5'(COLUMN_CYCLES - 1) : 5'(ROW_CYCLES - 1);

  assign descriptor_in = {pass_hold, pass_op, pass_vertical, pass_half, pass_dest0, pass_dest1, in_copy, in_halve,
                          (pass_op == OP_PAIR), in_column_halve, in_last_cycle};
  assign {hold, op, vertical, half, dest0, dest1, is_copy, is_halve, is_pair, column_halve, last_cycle}
    = descriptor_head;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      head_valid  <= spare_valid || pass_push || (head_valid && !pass_done);
      spare_valid <= spare_valid ? (pass_push || !pass_done) : (head_valid && pass_push && !pass_done);
    end
  end

  always_ff @(posedge clk) begin
    if (pass_done || !head_valid) begin
      descriptor_head <= spare_valid ? descriptor_spare : descriptor_in;
    end
    if (pass_push) begin
      descriptor_spare <= descriptor_in;
    end
  end

  // ==========================================================================
  // Line issue
  // ==========================================================================

  logic [6:0] line_products;
  logic [2:0] last_line;

  assign line_products = is_copy ? 7'd0 : column_halve ? 7'd64 : 7'd32;
  assign last_line     = column_halve ? 3'd3 : 3'd7;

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
  assign line_end     = (line_cycle == last_cycle);

  // Rows written by this line
  logic [2:0] row0;
  logic [2:0] row1;
  logic [1:0] store1;

  // A row pass into the intermediate store makes the odd rows first, which a
  // following column pass needs first. A pass into the tile buffer names
  // store 0 but keeps row order.
  logic       odd_rows_first;
  logic [2:0] line_row;

  assign odd_rows_first = !vertical && (dest0 == 2'd0) && !hold;
  assign line_row       = odd_rows_first ? {line[1:0], ~line[2]} : line;

  assign row0   = column_halve ? {line[1:0], 1'b1} : line_row;
  assign row1   = column_halve ? {line[1:0], 1'b0} : line_row;
  assign store1 = is_pair ? dest1 : dest0;

  logic [7:0] pending0;
  logic [7:0] pending1;
  logic       hazard_free;

  assign pending0    = {slot_pending[23:16] & {8{dest0 == 2'd3}}}
                     | {slot_pending[15:8] & {8{dest0 == 2'd2}}}
                     | {slot_pending[7:0] & {8{dest0 == 2'd1}}};
  assign pending1    = {slot_pending[23:16] & {8{store1 == 2'd3}}}
                     | {slot_pending[15:8] & {8{store1 == 2'd2}}}
                     | {slot_pending[7:0] & {8{store1 == 2'd1}}};
  assign hazard_free = !pending0[row0] && !pending1[row1];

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

  logic [95:0] head_first;
  logic [95:0] head_second;
  logic [95:0] next_first;
  logic [95:0] next_second;

  always_comb begin
    head_first  = '0;
    head_second = '0;
    next_first  = '0;
    next_second = '0;
    for (int q = 0; q < UNIT_ENTRIES; q++) begin
      head_first[47:0]   = head_first[47:0] | (unit_first[96*q +: 48] & {48{head_copy[0][q]}});
      head_first[95:48]  = head_first[95:48] | (unit_first[96*q+48 +: 48] & {48{head_copy[1][q]}});
      head_second[47:0]  = head_second[47:0] | (unit_second[96*q +: 48] & {48{head_copy[2][q]}});
      head_second[95:48] = head_second[95:48] | (unit_second[96*q+48 +: 48] & {48{head_copy[3][q]}});
      next_first  = next_first | (unit_first[96*q +: 96] & {96{after_select[q]}});
      next_second = next_second | (unit_second[96*q +: 96] & {96{after_select[q]}});
    end
  end

  // A line starts only when the slot rows it writes have been read out
  assign issue = head_valid
              && |(unit_valid & head_select)
              && (!need_next || |(unit_valid & after_select))
              && (!line_start || hazard_free);

  // A vertical line moves to its next unit every 8 products
  logic unit_done;

  assign unit_done = line_end || (vertical && ((product_base + 7'(LANES)) >> 3) > {4'd0, unit_index});
  assign unit_pop  = issue && unit_done;
  assign pass_done = issue && line_end && (line == last_line);

  // The operand selects take the product base from their own register, which
  // follows line_cycle * LANES, to keep them off the issue control fanout
  logic [6:0] operand_base;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line         <= '0;
      line_cycle   <= '0;
      operand_base <= '0;
      unit_index   <= '0;
    end else if (issue) begin
      if (line_end) begin
        line         <= (line == last_line) ? 3'd0 : line + 3'd1;
        line_cycle   <= '0;
        operand_base <= '0;
        unit_index   <= '0;
      end else begin
        line_cycle   <= line_cycle + 5'd1;
        operand_base <= operand_base + 7'(LANES);
        if (unit_done) begin
          unit_index <= unit_index + 3'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Operands
  // ==========================================================================

  // Each lane's column and input form are registered with the product base,
  // so that the row multiplexers are driven straight from flops. The next
  // pass's fields take effect where the base returns to 0 for a new pass.
  function automatic logic [4:0] operand_select(input logic [6:0] base, input int lane,
                                                input logic select_vertical, input logic select_halve);
    logic [6:0] product_index;
    logic [2:0] index;
    logic       odd_input;

    product_index = base + 7'(lane);
    if (select_vertical) begin
      index = product_index[2:0];
    end else if (select_halve) begin
      index = product_index[4:2];
    end else begin
      index = {product_index[4:3], 1'b1};
    end
    odd_input = select_vertical ? product_index[3] : index[0];
    return {select_halve, odd_input, index};
  endfunction

  logic [17:0] descriptor_next;
  logic        next_vertical;
  logic        next_halve;
  logic [4:0]  mode_next      [LANES];
  logic [4:0]  operand_mode   [LANES];
  logic        operand_use_b  [LANES];
  logic        operand_negate [LANES];
  logic [7:0]  column_first   [LANES];
  logic [7:0]  column_second  [LANES];

  assign descriptor_next = spare_valid ? descriptor_spare : descriptor_in;
  assign next_vertical   = descriptor_next[14];
  assign next_halve      = descriptor_next[7];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      if (!head_valid || (issue && line_end && line == last_line)) begin
        mode_next[l] = operand_select(7'd0, l, next_vertical, next_halve);
      end else if (issue && line_end) begin
        mode_next[l] = operand_select(7'd0, l, vertical, is_halve);
      end else if (issue) begin
        mode_next[l] = operand_select(operand_base + 7'(LANES), l, vertical, is_halve);
      end else begin
        mode_next[l] = operand_mode[l];
      end
    end
  end

  // The column is held one-hot, a copy for each row, and the halving sign
  // as adder controls, so that no select fans out over both rows
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      operand_mode[l]   <= mode_next[l];
      operand_use_b[l]  <= mode_next[l][4];
      operand_negate[l] <= mode_next[l][4] && !mode_next[l][3];
      column_first[l]   <= 8'd1 << mode_next[l][2:0];
      column_second[l]  <= 8'd1 << mode_next[l][2:0];
    end
  end

  // Product p of a row line that doubles pairs output k = p mod 8 with input
  // 2 (p / 8) + 1, and of one that halves, output 2 (p mod 4) + 1 with input
  // p / 4. A column line takes column p mod 8 of unit p / 8.
  logic signed [12:0] lane_operand     [LANES];
  logic signed [12:0] lane_coefficient [LANES];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [6:0]         product_index;
      logic [11:0]        pick_a;
      logic [11:0]        pick_b;
      logic [11:0]        pick_next_a;
      logic [11:0]        pick_next_b;
      logic signed [12:0] value_a;
      logic signed [12:0] value_b;
      logic [2:0]         k;
      logic [1:0]         i;
      logic [1:0]         m;
      logic [2:0]         j;

      product_index = operand_base + 7'(l);

      // Column selects
      pick_a      = '0;
      pick_b      = '0;
      pick_next_a = '0;
      pick_next_b = '0;
      for (int c = 0; c < 8; c++) begin
        pick_a      = pick_a | (head_first[12*c +: 12] & {12{column_first[l][c]}});
        pick_b      = pick_b | (head_second[12*c +: 12] & {12{column_second[l][c]}});
        pick_next_a = pick_next_a | (next_first[12*c +: 12] & {12{column_first[l][c]}});
        pick_next_b = pick_next_b | (next_second[12*c +: 12] & {12{column_second[l][c]}});
      end

      value_a = 13'(signed'(lane_next[l] ? pick_next_a : pick_a));
      value_b = 13'(signed'(lane_next[l] ? pick_next_b : pick_b));

      // Halving multiplies d = x1 - (-1)^j x2, on one adder
      value_b         = (value_b & {13{operand_use_b[l]}}) ^ {13{operand_negate[l]}};
      lane_operand[l] = value_a + value_b + 13'(operand_negate[l]);

      k = vertical ? line : product_index[2:0];
      i = product_index[4:3];
      m = vertical ? line[1:0] : product_index[1:0];
      j = vertical ? product_index[5:3] : product_index[4:2];
      lane_coefficient[l] = is_halve ? coefficient({1'b1, m, j}) : coefficient({1'b0, k, i});
    end
  end

  // ==========================================================================
  // Lanes
  // ==========================================================================

  // The lanes carry no valid flags, since the accumulator selects below follow
  // each lane's issues. A lane's half products are summed only after the
  // accumulator selects.
  logic signed [18:0] partial_low  [LANES];
  logic signed [19:0] partial_high [LANES];

  // Line tags aligned with the lanes
  logic [2:0]      first_q;
  logic [3:0]      last_q;
  logic [2:0]      cycle_q;
  logic            row_halve_q;
  logic            lane_issue_q [LANES];

  // The lanes clock their operands only when they issue, and their partial
  // products in the cycle after. Lane 0 issues whenever any lane does, and
  // the selects mask what an idle lane holds.
  logic operand_clk;
  logic partial_clk;

  sre_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (issue && lane_active[0]),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  sre_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (lane_issue_q[0]),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    sre_mac_lane u_lane (
      .operand_clk  (operand_clk),
      .partial_clk  (partial_clk),
      .operand      (lane_operand[l]),
      .coefficient  (lane_coefficient[l]),
      .partial_low  (partial_low[l]),
      .partial_high (partial_high[l])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 0; n < 3; n++) begin
        first_q[n] <= 1'b0;
      end
      for (int n = 0; n < 4; n++) begin
        last_q[n] <= 1'b0;
      end
      for (int l = 0; l < LANES; l++) begin
        lane_issue_q[l] <= 1'b0;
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
      for (int l = 0; l < LANES; l++) begin
        lane_issue_q[l] <= issue && lane_active[l];
      end
    end
  end

  always_ff @(posedge clk) begin
    cycle_q     <= line_cycle[2:0];
    row_halve_q <= is_halve && !vertical;
  end

  // ==========================================================================
  // Line start values
  // ==========================================================================

  // Doubling adds input 2k to output k at weight 4096 without a product, so
  // that term and the rounding constant are the accumulators' start values.
  // Lines without the term clear it after the register, so that the pass
  // fields do not gate all 96 bits.
  logic [95:0] direct_now;
  logic        direct_clear;
  logic [95:0] direct_q;
  logic        direct_clear_q;
  logic [95:0] direct_value;

  always_comb begin
    for (int x = 0; x < 8; x++) begin
      if (vertical) begin
        direct_now[12*x +: 12] = head_second[12*x +: 12];
      end else begin
        direct_now[12*x +: 12] = (x < 4) ? head_first[24*(x%4) +: 12] : '0;
      end
    end
  end

  assign direct_clear = is_copy || is_halve || (vertical && line >= 3'd4);

  sre_gated_register #(.WIDTH(97)) u_direct (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (issue && line_start),
    .data    ({direct_clear, direct_now}),
    .value   ({direct_clear_q, direct_q})
  );

  assign direct_value = direct_q & {96{!direct_clear_q}};

  // ==========================================================================
  // Accumulators
  // ==========================================================================

  // Product p of a line goes to position p mod 8, so a cycle gives each
  // position at most one product. An odd halving output 2m + 1 collects
  // positions m and m + 4.
  // The lane of each accumulator is decoded while the lanes hold their
  // partial products, and each accumulator registers its selected product.
  // An odd halving output takes lane select a for position m and select b
  // for position m + 4. With at most four lanes, the two positions never
  // take products in the same cycle, so select a serves both.
  logic [223:0]     accumulator;
  logic [LANES-1:0] select_a [8];
  logic [LANES-1:0] select_b [8];
  logic [25:0]      addend_a [8];
  logic [25:0]      addend_b [8];

  always_ff @(posedge clk) begin
    for (int x = 0; x < 8; x++) begin
      for (int l = 0; l < LANES; l++) begin
        logic [2:0] position;
        position = 3'(cycle_q * LANES + l);
        if (row_halve_q) begin
          select_a[x][l] <= lane_issue_q[l] && (x % 2 == 1)
                            && (position == 3'(x / 2) || (LANES <= 4 && position == 3'(x / 2 + 4)));
          select_b[x][l] <= lane_issue_q[l] && (x % 2 == 1) && LANES > 4 && (position == 3'(x / 2 + 4));
        end else begin
          select_a[x][l] <= lane_issue_q[l] && (position == 3'(x));
          select_b[x][l] <= 1'b0;
        end
      end
    end
  end

  // Addends and accumulators clock only at a line start, while a position
  // takes a product, and in the cycle after, when its addend returns to 0.
  // In every other cycle they would load the values they hold. The flag
  // starts set, so that reset clears the addends before the first line.
  logic addend_live;
  logic products_due;
  logic products_next;
  logic accumulator_enable;
  logic accumulator_clk;

  always_comb begin
    products_due = 1'b0;
    for (int x = 0; x < 8; x++) begin
      products_due = products_due | (|select_a[x]) | (LANES > 4 && |select_b[x]);
    end
  end

  // Every lane that issues has a position, so the selects load a product
  // exactly when a lane issued
  always_comb begin
    products_next = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      products_next = products_next | lane_issue_q[l];
    end
  end

  // The gate enable is registered a cycle ahead from the terms that make it,
  // since first_q[2] also drives every accumulator select. It starts set,
  // with addend_live.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      addend_live        <= 1'b1;
      accumulator_enable <= 1'b1;
    end else begin
      addend_live        <= products_due;
      accumulator_enable <= first_q[1] || products_next || products_due;
    end
  end

  sre_clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (accumulator_enable),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clk)
  );

  // Each position selects the half products of its lane and sums them with
  // its own adder, so that no lane's sum fans out over the positions
  always_ff @(posedge accumulator_clk) begin
    for (int x = 0; x < 8; x++) begin
      logic [18:0] low_a;
      logic [19:0] high_a;
      logic [18:0] low_b;
      logic [19:0] high_b;

      low_a  = '0;
      high_a = '0;
      low_b  = '0;
      high_b = '0;
      for (int l = 0; l < LANES; l++) begin
        low_a  = low_a | (partial_low[l] & {19{select_a[x][l]}});
        high_a = high_a | (partial_high[l] & {20{select_a[x][l]}});
        low_b  = low_b | (partial_low[l] & {19{select_b[x][l]}});
        high_b = high_b | (partial_high[l] & {20{select_b[x][l]}});
      end
      addend_a[x] <= 26'(signed'(low_a)) + (26'(signed'(high_a)) <<< 6);
      addend_b[x] <= 26'(signed'(low_b)) + (26'(signed'(high_b)) <<< 6);
    end
  end

  // The line's first sum has its own adder, so that the wide first-cycle
  // select comes after the adders rather than before them.
  always_ff @(posedge accumulator_clk) begin
    for (int x = 0; x < 8; x++) begin
      logic signed [27:0] start;
      logic signed [27:0] addend;

      start = 28'(signed'({direct_value[12*x +: 12], 12'h800}));

      if (LANES > 4) begin
        addend = 28'(signed'(addend_a[x])) + 28'(signed'(addend_b[x]));
      end else begin
        addend = 28'(signed'(addend_a[x]));
      end

      accumulator[28*x +: 28] <= first_q[2] ? start + addend : signed'(accumulator[28*x +: 28]) + addend;
    end
  end

  // ==========================================================================
  // Line side values and line information
  // ==========================================================================

  // Copies take the row itself, and halving takes x1 + (-1)^m x2 for its even
  // outputs, from the unit of a row line or from unit m of a column line. The
  // unit's rows are captured first and summed in the following stage.
  logic         side_here;
  logic [95:0]  side_first;
  logic [95:0]  side_second;
  logic [7:0]   keep_a;
  logic [7:0]   use_b;
  logic [7:0]   negate_b;
  logic [7:0]   side_keep_a;
  logic [7:0]   side_use_b;
  logic [7:0]   side_negate_b;
  logic [103:0] side_sum;
  logic [103:0] side_final;

  assign side_here = column_halve ? (unit_index == line) : (unit_index == 3'd0);

  // The form of each output is decoded before the capture, so that no single
  // flop steers all 104 bits of the sum
  always_comb begin
    for (int o = 0; o < 8; o++) begin
      if (column_halve) begin
        keep_a[o]   = 1'b1;
        use_b[o]    = 1'b1;
        negate_b[o] = line[0];
      end else if (is_halve) begin
        keep_a[o]   = (o < 4);
        use_b[o]    = (o < 4);
        negate_b[o] = (o < 4) && (o % 2 == 1);
      end else begin
        keep_a[o]   = 1'b1;
        use_b[o]    = 1'b0;
        negate_b[o] = 1'b0;
      end
    end
  end

  sre_gated_register #(.WIDTH(216)) u_side (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (issue && side_here),
    .data    ({head_first, head_second, keep_a, use_b, negate_b}),
    .value   ({side_first, side_second, side_keep_a, side_use_b, side_negate_b})
  );

  always_comb begin
    for (int o = 0; o < 8; o++) begin
      logic signed [12:0] value_a;
      logic signed [12:0] value_b;
      value_a              = 13'(signed'(side_first[12*o +: 12])) & {13{side_keep_a[o]}};
      value_b              = (13'(signed'(side_second[12*o +: 12])) & {13{side_use_b[o]}}) ^ {13{side_negate_b[o]}};
      side_sum[13*o +: 13] = value_a + value_b + 13'(side_negate_b[o]);
    end
  end

  // The side sum is taken a cycle after the line's last issue, when the side
  // rows of the line are in place. The next line's rows replace them no
  // earlier than the cycle after.
  sre_gated_register #(.WIDTH(104)) u_side_sum (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (last_q[0]),
    .data    (side_sum),
    .value   (side_final)
  );

  // Result selects of each output position, decoded at the line's last issue
  localparam logic [1:0] SELECT_FIRST  = 2'd0;
  localparam logic [1:0] SELECT_SECOND = 2'd1;
  localparam logic [1:0] SELECT_COPY   = 2'd2;
  localparam logic [1:0] SELECT_HALVE  = 2'd3;

  logic [15:0] line_select0;
  logic [7:0]  line_halve1;
  logic [7:0]  line_clip1;
  logic [7:0]  line_odd_k;
  logic        line_two_rows;

  always_comb begin
    for (int x = 0; x < 8; x++) begin
      if (op == OP_COPY) begin
        line_select0[2*x +: 2] = SELECT_COPY;
      end else if (op == OP_HALVE && !vertical && x % 2 == 0) begin
        line_select0[2*x +: 2] = SELECT_HALVE;
      end else if (op == OP_DOUBLE && half) begin
        line_select0[2*x +: 2] = SELECT_SECOND;
      end else begin
        line_select0[2*x +: 2] = SELECT_FIRST;
      end
      line_halve1[x] = (op == OP_HALVE);
      line_clip1[x]  = (op == OP_HALVE) ? vertical : (op == OP_PAIR);
      line_odd_k[x]  = vertical ? line[0] : (x % 2 == 1);
    end
  end

  assign line_two_rows = (op == OP_PAIR) || (op == OP_HALVE && vertical);

  logic [95:0] direct_final;
  logic [15:0] final_select0;
  logic [7:0]  final_halve1;
  logic [7:0]  final_clip1;
  logic [7:0]  final_odd_k;
  logic        two_rows;
  logic [1:0]  final_store0;
  logic [1:0]  final_store1;
  logic [2:0]  final_row0;
  logic [2:0]  final_row1;
  logic        final_hold;

  // Line results are taken four cycles after the line's last issue, and
  // a line lasts at least four cycles, so one copy of its information serves.
  sre_gated_register #(.WIDTH(148)) u_final (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (issue && line_end),
    .data    ({direct_value, line_select0, line_halve1, line_clip1, line_odd_k, line_two_rows,
               dest0, store1, row0, row1, hold}),
    .value   ({direct_final, final_select0, final_halve1, final_clip1, final_odd_k, two_rows,
               final_store0, final_store1, final_row0, final_row1, final_hold})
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

  // With t = 2 u + a12 and r the remainder flag, 1 - t - r is
  // {-u - (a12 & r), a12 == r}, so both forms take one adder each.
  always_comb begin
    for (int x = 0; x < 8; x++) begin
      logic signed [16:0] upper_accumulator;
      logic signed [16:0] upper_direct;
      logic signed [16:0] upper;
      logic signed [16:0] upper_negated;
      logic               low;
      logic               remainder;

      first_shifted[x]  = 18'(signed'(accumulator[28*x+12 +: 16]));
      low               = accumulator[28*x+12];
      remainder         = |accumulator[28*x +: 12];
      upper_accumulator = 17'(signed'(accumulator[28*x+13 +: 15]));
      upper_direct      = 17'(signed'(direct_final[12*x +: 12]));
      upper             = upper_accumulator - upper_direct;
      upper_negated     = upper_direct + ~upper_accumulator + 17'(!(low && remainder));
      second_shifted[x] = final_odd_k[x] ? {upper, low} : {upper_negated, low == remainder};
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

  // Clip flags, one for each output position, each taken in a flop of its
  // own. A single flop for the line gathered the compares of all eight
  // positions across the resizer and missed setup by 1.251 ns at 125 MHz
  // (run d18's placement). The eight flags are ORed into clipped_taken,
  // which takes the flag at the same edge as before.
  logic [7:0]  clipped;
  logic [95:0] result0;
  logic [95:0] result1;

  always_comb begin
    clipped = '0;
    for (int x = 0; x < 8; x++) begin
      case (final_select0[2*x +: 2])
        SELECT_COPY: begin
          result0[12*x +: 12] = side_final[13*x +: 12];
        end
        SELECT_HALVE: begin
          result0[12*x +: 12] = halve_direct(signed'(side_final[13*(x/2) +: 13]));
          clipped[x] = halve_clips(signed'(side_final[13*(x/2) +: 13]));
        end
        SELECT_SECOND: begin
          result0[12*x +: 12] = saturate(second_shifted[x]);
          clipped[x] = clips(second_shifted[x]);
        end
        default: begin
          result0[12*x +: 12] = saturate(first_shifted[x]);
          clipped[x] = clips(first_shifted[x]);
        end
      endcase

      if (final_halve1[x]) begin
        result1[12*x +: 12] = halve_direct(signed'(side_final[13*x +: 13]));
        clipped[x] = clipped[x] | (final_clip1[x] && halve_clips(signed'(side_final[13*x +: 13])));
      end else begin
        result1[12*x +: 12] = saturate(second_shifted[x]);
        clipped[x] = clipped[x] | (final_clip1[x] && clips(second_shifted[x]));
      end
    end
  end

  // Results are registered before they fan out to the four stores. Both rows
  // of a held pair go to the tile buffer instead, and stay in the register
  // for at least four cycles while they wait for its port.
  logic [7:0] write_clipped;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid0  <= 1'b0;
      write_valid1  <= 1'b0;
      write_hold    <= 1'b0;
      write_clipped <= '0;
    end else begin
      write_valid0  <= last_q[3] && !final_hold;
      write_valid1  <= last_q[3] && two_rows && !final_hold;
      write_hold    <= last_q[3] && final_hold;
      write_clipped <= {8{last_q[3]}} & clipped;
    end
  end

  sre_gated_register #(.WIDTH(202)) u_write (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (last_q[3]),
    .data    ({result0, result1, final_store0, final_row0, final_store1, final_row1}),
    .value   ({write_data0, write_data1, write_store0, write_row0, write_store1, write_row1})
  );

  // Saturation flag, held two cycles for the axil_clk side. The register
  // file samples it, so it has no clear pin, and it empties within three clk
  // edges of rst_n since write_clipped is cleared. clipped_taken keeps a
  // clear that reaches write_clipped near an edge out of the flops that the
  // other domain reads.
  logic       clipped_taken;
  logic [1:0] saturated_q;

  always_ff @(posedge clk) begin
    clipped_taken <= |write_clipped;
    saturated_q   <= {saturated_q[0], clipped_taken};
  end

  (* keep *) logic saturated_net;

  assign saturated_net    = saturated_q[0] | saturated_q[1];
  assign resize_saturated = saturated_net;

endmodule
