// ============================================================================
// sre_huff_dec.sv        Huffman decoder, one symbol every two cycles
// ============================================================================

module sre_huff_dec
  import sre_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         current_word_valid,
  input  logic [31:0]  current_word_data,
  input  logic [2:0]   current_word_bytes,
  input  logic         current_word_end,
  output logic         current_word_take,

  input  logic         next_claimed,
  input  logic         next_word_valid,
  input  logic [31:0]  next_word_data,
  input  logic [2:0]   next_word_bytes,
  input  logic         next_word_end,
  output logic         next_word_take,

  output logic         tile_switch,
  output logic         tile_release,
  output logic         release_error,

  input  snapshot_t    next_snapshot,
  input  logic         next_valid,
  output logic         next_take,
  output logic         tile_dropped,
  output logic         decode_error,
  output snapshot_t    tile_snapshot,

  output logic         dt0_read,
  output logic [8:0]   dt0_address,
  input  logic [15:0]  dt0_read_data,
  output logic         dt1_read,
  output logic [8:0]   dt1_address,
  input  logic [15:0]  dt1_read_data,

  input  logic         limit_write,
  input  logic [4:0]   limit_index,
  input  logic [23:0]  limit_write_data,
  output logic [23:0]  limit_read_data,

  input  logic         fill_bank_free,
  input  logic         fill_open,
  input  logic         fill_started,
  input  logic         item_credit,

  output logic         item_valid,
  output logic         item_coef,
  output logic         item_first,
  output logic         item_last,
  output logic         item_abort,
  output logic [15:0]  item_value,
  output logic [5:0]   item_index,
  output logic [5:0]   item_block,
  output logic [1:0]   item_qin,
  output logic [1:0]   stage_count
);

  // Holds a 27-bit symbol and the next 16-bit code without a refill
  localparam int WIDTH       = 76;
  localparam int READY_COUNT = 43;

  typedef enum logic [1:0] {
    IDLE   = 2'd0,
    READ   = 2'd1,
    DECODE = 2'd2
  } state_t;

  // ==========================================================================
  // Limit registers
  // ==========================================================================

  logic [16:0][23:0] limit;

  // The limits clock only on a host write
  logic limit_clk;

  sre_clock_gate u_limit_gate (
    .clk         (clk),
    .enable      (limit_write),
    .test_enable (scan_en),
    .gated_clk   (limit_clk)
  );

  always_ff @(posedge limit_clk) begin
    for (int i = 0; i < 17; i++) begin
      if (limit_index == 5'(i)) begin
        limit[i] <= limit_write_data;
      end
    end
  end

  assign limit_read_data = limit_index < 5'd17 ? limit[limit_index] : '0;

  // ==========================================================================
  // Decoder state
  // ==========================================================================

  state_t           state;
  logic             decode_ready;
  logic             next_ready;
  logic             start_pending;

  logic [WIDTH-1:0] bits;
  logic [6:0]       bit_count;
  logic             bits_ended;
  logic [WIDTH-1:0] next_bits;
  logic [6:0]       next_count;
  logic             next_ended;

  logic             symbol_dc;
  logic             symbol_long;
  logic [4:0]       long_length;
  logic             symbol_no_code;
  logic             entry_from_dt1;
  logic             short_from_dt0;
  logic             short_from_dt1;
  logic             first_symbol;
  logic [6:0]       position;
  logic [5:0]       block;
  logic [5:0]       end_run;

  logic             prefetch_long;
  logic [4:0]       prefetch_length;
  logic             prefetch_no_code;
  logic [8:0]       prefetch_address;

  logic             go;
  logic             start;
  logic             switch_pending;
  logic             shift_pending;
  logic [4:0]       pending_consume;

  assign go    = state == DECODE && decode_ready;
  assign start = state == IDLE && next_ready;

  // ==========================================================================
  // Symbol (cycle B)
  // ==========================================================================

  logic [15:0]      entry;
  logic [7:0]       symbol;
  logic [3:0]       run;
  logic [3:0]       size;
  logic [4:0]       consume;
  logic [15:0]      window;

  assign entry       = entry_from_dt1 ? dt1_read_data : dt0_read_data;
  assign symbol      = entry[7:0];
  assign run         = symbol[7:4];
  assign size        = symbol[3:0];

  // The consume is added for each kind of entry straight from its capture
  // register and picked after the add. Exactly one of short_from_dt0,
  // short_from_dt1 and symbol_long is set in every state.
  logic [4:0] dt0_consume;
  logic [4:0] dt1_consume;
  logic [4:0] long_consume;

  assign dt0_consume  = {1'b0, dt0_read_data[15:12]} + {1'b0, dt0_read_data[3:0]};
  assign dt1_consume  = {1'b0, dt1_read_data[15:12]} + {1'b0, dt1_read_data[3:0]};
  assign long_consume = long_length + {1'b0, dt1_read_data[3:0]};
  assign consume      = short_from_dt0 ? dt0_consume : (short_from_dt1 ? dt1_consume : long_consume);

  // Next window by a logarithmic shift, low consume bits first since the
  // carry settles last. It differs from a one-hot select only for an entry
  // with no code length or too large a size, which is a decode error.
  logic [42:0] window_source;
  logic [42:0] shift_1;
  logic [42:0] shift_2;
  logic [42:0] shift_4;
  logic [42:0] shift_8;
  logic [42:0] shift_16;

  assign window_source = bits[WIDTH-1 -: 43];
  assign shift_1       = consume[0] ? window_source << 1 : window_source;
  assign shift_2       = consume[1] ? shift_1 << 2 : shift_1;
  assign shift_4       = consume[2] ? shift_2 << 4 : shift_2;
  assign shift_8       = consume[3] ? shift_4 << 8 : shift_4;
  assign shift_16      = consume[4] ? shift_8 << 16 : shift_8;
  assign window        = shift_16[42 -: 16];

  // Decode errors
  logic length_error;
  logic size_error;
  logic run_error;
  logic end_error;
  logic symbol_error;

  assign length_error = symbol_no_code || (!symbol_long && entry[15:12] == 4'd0);
  assign size_error   = symbol_dc ? (run != 4'd0 || size > 4'd11)
                                  : (size > 4'd10 || (size == 4'd0 && run != 4'd0 && run != 4'd15));
  assign run_error    = !symbol_dc && {2'b00, run} > end_run;
  assign end_error    = bits_ended && {2'b00, consume} > bit_count;
  assign symbol_error = length_error || size_error || run_error || end_error;

  // Block and tile end
  logic block_end;
  logic tile_end;
  logic next_dc;

  assign block_end = !symbol_dc && (symbol == 8'h00 || {2'b00, run} == end_run);
  assign tile_end  = block_end && block == 6'd63;
  assign next_dc   = block_end;

  // Canonical compare of the next window, for the table address only. Each
  // table has its own compare on its static limits, and next_dc picks
  // between the two addresses at the end.
  logic [8:0] ac_address;
  logic [8:0] dc_address;

  sre_huff_match #(
    .FIRST_LENGTH (9)
  ) u_ac_next_match (
    .window        (window),
    .limits        (limit[7:0]),
    .first_level   (),
    .no_code       (),
    .long_length   (),
    .table_address (ac_address)
  );

  sre_huff_match #(
    .FIRST_LENGTH (8)
  ) u_dc_next_match (
    .window        (window),
    .limits        (limit[16:8]),
    .first_level   (),
    .no_code       (),
    .long_length   (),
    .table_address (dc_address)
  );

  // Long-code state of the next symbol, compared again in cycle A from a
  // registered window, so that cycle B ends at the table address
  logic [15:0] held_window;
  logic        ac_first;
  logic        ac_no_code;
  logic [4:0]  ac_length;
  logic        dc_first;
  logic        dc_no_code;
  logic [4:0]  dc_length;

  sre_huff_match #(
    .FIRST_LENGTH (9)
  ) u_ac_held_match (
    .window        (held_window),
    .limits        (limit[7:0]),
    .first_level   (ac_first),
    .no_code       (ac_no_code),
    .long_length   (ac_length),
    .table_address ()
  );

  sre_huff_match #(
    .FIRST_LENGTH (8)
  ) u_dc_held_match (
    .window        (held_window),
    .limits        (limit[16:8]),
    .first_level   (dc_first),
    .no_code       (dc_no_code),
    .long_length   (dc_length),
    .table_address ()
  );

  always_ff @(posedge clk) begin
    if (go) begin
      held_window <= window;
    end
  end

  // Next table address
  logic switch_now;

  assign switch_now = start || (go && tile_end && !symbol_error && next_ready);

  assign dt0_read    = go || start;
  assign dt1_read    = go || start;
  assign dt0_address = window[15:7];

  always_comb begin
    if (start || tile_end) begin
      dt1_address = prefetch_address;
    end else begin
      dt1_address = next_dc ? dc_address : {1'b1, ac_address[7:0]};
    end
  end

  assign tile_switch   = switch_now;
  assign tile_release  = go && (symbol_error || tile_end);
  assign release_error = symbol_error;

  // ==========================================================================
  // Bit buffers
  // ==========================================================================

  logic             refill_ready;
  logic             refill;
  logic [WIDTH-1:0] refill_bits;
  logic [6:0]       refill_count;
  logic [6:0]       count_after_refill;
  logic             ended_after_refill;

  // The buffer registers take a switch first, so they use the refill
  // condition without switch_pending, which keeps that flag's fan-out off
  // the refill path. A word is taken in either cycle of a symbol. In cycle
  // B it lands behind the unshifted bits and moves with them in the shift
  // that follows.
  assign refill_count       = {1'b0, current_word_bytes, 3'b000};
  assign refill_ready       = state != IDLE && current_word_valid
                              && !bits_ended && bit_count + refill_count <= 7'(WIDTH);
  assign refill             = refill_ready && !switch_pending;
  assign refill_bits        = {current_word_data, {(WIDTH-32){1'b0}}} >> bit_count;
  assign current_word_take  = refill;
  assign count_after_refill = refill_ready ? bit_count + refill_count : bit_count;
  assign ended_after_refill = bits_ended || (refill_ready && current_word_end);

  // The count drops in cycle B, but the buffer shifts in the cycle after,
  // together with any refill, to keep the wide shift out of cycle B. A new
  // tile's bits are loaded in the cycle after the switch as well.
  logic [WIDTH-1:0] aligned_bits;

  assign aligned_bits = shift_pending ? bits << pending_consume : bits;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      switch_pending  <= 1'b0;
      shift_pending   <= 1'b0;
      pending_consume <= '0;
    end else begin
      switch_pending  <= switch_now;
      shift_pending   <= go;
      pending_consume <= consume;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bits       <= '0;
      bit_count  <= '0;
      bits_ended <= 1'b0;
    end else if (switch_pending) begin
      bits       <= next_bits;
      bit_count  <= next_count;
      bits_ended <= next_ended;
    end else begin
      if (shift_pending || refill_ready) begin
        bits <= aligned_bits | (refill_ready ? refill_bits : '0);
      end
      if (go) begin
        bit_count <= count_after_refill - {2'b00, consume};
      end else begin
        bit_count <= count_after_refill;
      end
      bits_ended <= ended_after_refill;
    end
  end

  // Next packet, filled until a tile can start from it
  logic [6:0] next_word_count;
  logic       next_loaded;

  // The loaded flag is a register, since the stream input's word take
  // depends on it
  assign next_word_count = {1'b0, next_word_bytes, 3'b000};
  assign next_word_take  = next_claimed && next_word_valid && !next_loaded && !switch_pending;

  // The next packet's buffer clocks only when it is cleared or takes a word,
  // so a cycle that does not clear it takes a word
  logic next_clk;

  sre_clock_gate u_next_gate (
    .clk         (clk),
    .enable      (switch_pending || next_word_take),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge next_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_bits   <= '0;
      next_count  <= '0;
      next_ended  <= 1'b0;
      next_loaded <= 1'b0;
    end else if (switch_pending) begin
      next_bits   <= '0;
      next_count  <= '0;
      next_ended  <= 1'b0;
      next_loaded <= 1'b0;
    end else begin
      next_bits   <= next_bits | ({next_word_data, {(WIDTH-32){1'b0}}} >> {next_count[6:3], 3'b000});
      next_count  <= next_count + next_word_count;
      next_ended  <= next_word_end;
      next_loaded <= next_count + next_word_count >= 7'(READY_COUNT) || next_word_end;
    end
  end

  // First DC code of the next tile, from a registered copy of the window. A
  // tile starts only once the bits have been loaded for two cycles, so the
  // compare result is registered by then.
  logic [15:0] first_window;
  logic        next_settled;
  logic        first_level;
  logic        first_no_code;
  logic [4:0]  first_length;
  logic [8:0]  first_address;

  sre_huff_match #(
    .FIRST_LENGTH (8)
  ) u_prefetch_match (
    .window        (first_window),
    .limits        (limit[16:8]),
    .first_level   (first_level),
    .no_code       (first_no_code),
    .long_length   (first_length),
    .table_address (first_address)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_settled <= 1'b0;
    end else begin
      next_settled <= next_loaded && !switch_pending;
    end
  end

  always_ff @(posedge clk) begin
    first_window     <= next_bits[WIDTH-1 -: 16];
    prefetch_long    <= !first_level;
    prefetch_length  <= first_length;
    prefetch_no_code <= first_no_code;
    prefetch_address <= first_address;
  end

  // ==========================================================================
  // Control
  // ==========================================================================

  // A tile may start while the previous one still fills its bank. Its own
  // fill_start then waits for a free bank, and the item credit holds the
  // decoder meanwhile, so the boundary costs no cycle.

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= IDLE;
      decode_ready  <= 1'b0;
      next_ready    <= 1'b0;
      start_pending <= 1'b0;
      next_take     <= 1'b0;
    end else begin
      if (switch_now) begin
        state <= READ;
      end else if (go && (symbol_error || tile_end)) begin
        state <= IDLE;
      end else if (go) begin
        state <= READ;
      end else if (state == READ) begin
        state <= DECODE;
      end

      if (switch_pending) begin
        decode_ready <= next_loaded && item_credit;
      end else begin
        decode_ready <= (count_after_refill >= 7'(READY_COUNT) || ended_after_refill) && item_credit;
      end
      next_ready   <= next_claimed && next_loaded && next_settled && next_valid
                      && (fill_bank_free || fill_open)
                      && !start_pending && !next_take && !switch_now;

      if (switch_now) begin
        start_pending <= 1'b1;
      end else if (fill_started) begin
        start_pending <= 1'b0;
      end
      next_take <= switch_now;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_snapshot <= '0;
    end else if (switch_now) begin
      tile_snapshot <= next_snapshot;
    end
  end

  // Symbol state for the next cycle B
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_dc      <= 1'b1;
      symbol_long    <= 1'b0;
      long_length    <= '0;
      symbol_no_code <= 1'b0;
      entry_from_dt1 <= 1'b1;
      short_from_dt0 <= 1'b0;
      short_from_dt1 <= 1'b1;
      first_symbol   <= 1'b0;
      position       <= '0;
      block          <= '0;
      end_run        <= '0;
    end else begin
      if (switch_now) begin
        symbol_dc      <= 1'b1;
        symbol_long    <= prefetch_long;
        long_length    <= prefetch_length;
        symbol_no_code <= prefetch_no_code;
        entry_from_dt1 <= 1'b1;
        short_from_dt0 <= 1'b0;
        short_from_dt1 <= !prefetch_long;
        first_symbol   <= 1'b1;
        position       <= '0;
        block          <= '0;
      end else if (go) begin
        symbol_dc      <= next_dc;
        first_symbol   <= 1'b0;
        position       <= symbol_dc ? 7'd1 : position + {3'b000, run} + 7'd1;
        block          <= block + 6'(block_end);
      end else if (state == READ && !switch_pending) begin
        symbol_long    <= symbol_dc ? !dc_first : !ac_first;
        long_length    <= symbol_dc ? dc_length : ac_length;
        symbol_no_code <= symbol_dc ? dc_no_code : ac_no_code;
        entry_from_dt1 <= symbol_dc || !ac_first;
        short_from_dt0 <= !symbol_dc && ac_first;
        short_from_dt1 <= symbol_dc && dc_first;
      end
      if (state == READ) begin
        end_run <= 6'd63 - position[5:0];
      end
    end
  end

  // ==========================================================================
  // Extra bits and DC prediction
  // ==========================================================================

  logic        record_valid;
  logic [26:0] record_window;
  logic [4:0]  record_consume;
  logic [3:0]  record_size;
  logic        record_dc;
  logic [5:0]  record_index;
  logic [5:0]  record_block;
  logic        record_first;
  logic        record_last;
  logic        record_error;
  logic        record_coef;
  logic [1:0]  record_qin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
      decode_error <= 1'b0;
      tile_dropped <= 1'b0;
    end else begin
      record_valid <= go && (symbol_error || symbol_dc || size != 4'd0 || tile_end);
      decode_error <= record_valid && record_error;
      tile_dropped <= record_valid && record_error;
    end
  end

  always_ff @(posedge clk) begin
    if (go) begin
      record_window  <= bits[WIDTH-1 -: 27];
      record_consume <= consume;
      record_size    <= size;
      record_dc      <= symbol_dc;
      record_index   <= symbol_dc ? 6'd0 : position[5:0] + {2'b00, run};
      record_block   <= block;
      record_first   <= first_symbol;
      record_last    <= tile_end && !symbol_error;
      record_error   <= symbol_error;
      record_coef    <= !symbol_error && (symbol_dc || size != 4'd0);
      record_qin     <= tile_snapshot.qin;
    end
  end

  // Extra bits right-aligned
  logic        extract_valid;
  logic [10:0] extract_raw;
  logic [3:0]  extract_size;
  logic        extract_dc;
  logic [5:0]  extract_index;
  logic [5:0]  extract_block;
  logic        extract_first;
  logic        extract_last;
  logic        extract_error;
  logic        extract_coef;
  logic [1:0]  extract_qin;
  logic [26:0] aligned_extra;
  logic [10:0] size_mask;

  assign aligned_extra = record_window >> (5'd27 - record_consume);
  assign size_mask     = ~(11'h7FF << record_size);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      extract_valid <= 1'b0;
    end else begin
      extract_valid <= record_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (record_valid) begin
      extract_raw   <= aligned_extra[10:0] & size_mask;
      extract_size  <= record_size;
      extract_dc    <= record_dc;
      extract_index <= record_index;
      extract_block <= record_block;
      extract_first <= record_first;
      extract_last  <= record_last;
      extract_error <= record_error;
      extract_coef  <= record_coef;
      extract_qin   <= record_qin;
    end
  end

  // EXTEND and the predictor
  logic [15:0] predictor;
  logic [11:0] extended;
  logic        extra_negative;
  logic [15:0] dc_sum;

  assign extra_negative = extract_size != 4'd0 && !extract_raw[extract_size - 4'd1];
  assign extended       = extra_negative ? {1'b0, extract_raw} - {1'b0, ~(11'h7FF << extract_size)}
                                         : {1'b0, extract_raw};
  assign dc_sum         = (extract_first ? 16'd0 : predictor) + {{4{extended[11]}}, extended};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      predictor  <= '0;
      item_valid <= 1'b0;
    end else begin
      item_valid <= extract_valid;
      if (extract_valid && extract_dc && extract_coef) begin
        predictor <= dc_sum;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (extract_valid) begin
      item_value <= extract_dc ? dc_sum : {{4{extended[11]}}, extended};
      item_index <= extract_index;
      item_block <= extract_block;
      item_first <= extract_first;
      item_last  <= extract_last;
      item_abort <= extract_error;
      item_coef  <= extract_coef;
      item_qin   <= extract_qin;
    end
  end

  assign stage_count = 2'(record_valid) + 2'(extract_valid) + 2'(item_valid);

endmodule
