// ============================================================================
// sre_huff_enc.sv        Run length, symbol choice and code lookup
// ============================================================================

module sre_huff_enc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Coefficient credit toward the upstream
  input  logic        coef_accepted,
  output logic        coef_ready,

  // Requantized values
  input  logic        value_valid,
  input  logic [3:0]  value_size,
  input  logic [10:0] value_bits,
  input  logic        value_dc,
  input  logic        value_block_last,
  input  logic        value_tile_first,
  input  logic        value_tile_last,

  // EC table
  output logic        ec_read,
  output logic [7:0]  ec_address,
  input  logic [63:0] ec_read_data,
  output logic        encode_error,

  // Symbols toward the packer
  output logic        symbol_valid,
  input  logic        symbol_ready,
  output logic [31:0] symbol_bits,
  output logic [5:0]  symbol_length,
  output logic        symbol_header,
  output logic        symbol_end
);

  // Coefficients between the port and the symbol choice, the requantizer
  // pipeline included. The queue holds all of them, so the requantizer
  // pipeline never stops.
  localparam int QUEUE_DEPTH = 16;

  // Symbols issued and not yet taken by the packer
  localparam int SYMBOL_CREDIT = 4;

  typedef enum logic {
    KIND_DC = 1'b0,
    KIND_AC = 1'b1
  } kind_t;

  typedef struct packed {
    logic [3:0]  size;
    logic [10:0] bits;
    logic        dc;
    logic        block_last;
    logic        tile_first;
    logic        tile_last;
  } entry_t;

  // The header travels with the tile's DC and the tile end with its last
  // symbol, so neither takes an issue cycle of its own
  typedef struct packed {
    kind_t       kind;
    logic        header;
    logic        tile_end;
    logic [7:0]  address;
    logic [10:0] extra;
    logic [3:0]  extra_length;
  } request_t;

  // ==========================================================================
  // Coefficient queue: two head registers in front of a circular store
  // ==========================================================================

  // Only the head registers depend on the late take signal. The store is
  // written at its pointer on every value and read two entries ahead.
  entry_t     store [QUEUE_DEPTH];
  logic [3:0] store_read;
  logic [3:0] store_write;
  logic [4:0] queue_count;
  logic [4:0] queue_count_next;
  logic [1:0] take;
  entry_t     incoming;
  entry_t     head;
  entry_t     second;
  logic       head_valid;
  logic       second_valid;
  entry_t     candidate [4];
  logic [4:0] remaining;
  logic [1:0] store_taken;
  logic       store_push;

  assign incoming.size       = value_size;
  assign incoming.bits       = value_bits;
  assign incoming.dc         = value_dc;
  assign incoming.block_last = value_block_last;
  assign incoming.tile_first = value_tile_first;
  assign incoming.tile_last  = value_tile_last;

  assign queue_count_next = queue_count + 5'(value_valid) - 5'(take);

  // Queue positions 0 to 3, with the new value placed at the count
  always_comb begin
    candidate[0] = (queue_count == 5'd0) ? incoming : head;
    candidate[1] = (queue_count == 5'd1) ? incoming : second;
    candidate[2] = (queue_count == 5'd2) ? incoming : store[store_read];
    candidate[3] = (queue_count == 5'd3) ? incoming : store[store_read + 4'd1];
  end

  // Entries beyond the head registers move from the store as the head drains
  assign remaining   = queue_count - 5'(take);
  assign store_push  = value_valid & (remaining > 5'd1);
  assign store_taken = (queue_count > 5'd3) ? take : ((queue_count == 5'd3 && take != 2'd0) ? 2'd1 : 2'd0);

  // Head registers
  always_ff @(posedge clk) begin
    case (take)
      2'd1: begin
        head   <= candidate[1];
        second <= candidate[2];
      end
      2'd2: begin
        head   <= candidate[2];
        second <= candidate[3];
      end
      default: begin
        head   <= candidate[0];
        second <= candidate[1];
      end
    endcase
  end

  // Store, one clock gate for each four entries
  for (genvar g = 0; g < QUEUE_DEPTH / 4; g++) begin : g_store
    logic   group_clk;
    entry_t group_entry [4];

    sre_clock_gate u_gate (
      .clk         (clk),
      .enable      (value_valid && store_write[3:2] == 2'(g)),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk) begin
      group_entry[store_write[1:0]] <= incoming;
    end

    for (genvar e = 0; e < 4; e++) begin : g_entry
      assign store[4 * g + e] = group_entry[e];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_read   <= '0;
      store_write  <= '0;
      queue_count  <= '0;
      head_valid   <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      store_read   <= store_read + 4'(store_taken);
      store_write  <= store_write + 4'(store_push);
      queue_count  <= queue_count_next;
      head_valid   <= (queue_count_next != 5'd0);
      second_valid <= (queue_count_next > 5'd1);
    end
  end

  // Ready is registered, so it drops while one slot is still free
  logic [4:0] coef_occupancy;
  logic [4:0] coef_occupancy_next;

  assign coef_occupancy_next = coef_occupancy + 5'(coef_accepted) - 5'(take);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_occupancy <= '0;
      coef_ready     <= 1'b0;
    end else begin
      coef_occupancy <= coef_occupancy_next;
      coef_ready     <= (coef_occupancy_next < 5'(QUEUE_DEPTH));
    end
  end

  // ==========================================================================
  // Symbol choice
  // ==========================================================================

  logic [2:0] symbol_occupancy;
  logic       credit;
  logic [5:0] run;
  logic [5:0] run_next;
  request_t   choice;
  logic       choice_valid;
  logic       head_zero;
  logic       second_zero;
  logic       second_joins;
  logic       issue;

  assign head_zero   = (head.size == 4'd0);
  assign second_zero = (second.size == 4'd0);

  // A zero may take its successor in the same cycle, which wins back the
  // cycles spent on ZRL symbols
  assign second_joins = second_valid & ~head.block_last & (second_zero | (run < 6'd15));

  always_comb begin
    choice             = '0;
    choice.kind        = KIND_AC;
    choice_valid       = 1'b0;
    take               = 2'd0;
    run_next           = run;

    if (!credit || !head_valid) begin
      choice_valid = 1'b0;
    end else if (head.dc) begin
      choice_valid        = 1'b1;
      choice.kind         = KIND_DC;
      choice.header       = head.tile_first;
      choice.address      = {4'd0, head.size};
      choice.extra        = head.bits;
      choice.extra_length = head.size;
      take                = 2'd1;
      run_next            = '0;
    end else if (!head_zero) begin
      if (run >= 6'd16) begin
        choice_valid   = 1'b1;
        choice.address = 8'hF0;
        run_next       = run - 6'd16;
      end else begin
        choice_valid        = 1'b1;
        choice.address      = {run[3:0], head.size};
        choice.extra        = head.bits;
        choice.extra_length = head.size;
        take                = 2'd1;
        run_next            = '0;
        choice.tile_end     = head.tile_last;
      end
    end else if (head.block_last) begin
      choice_valid    = 1'b1;
      choice.address  = 8'h00;
      choice.tile_end = head.tile_last;
      take            = 2'd1;
      run_next        = '0;
    end else if (second_joins && second_zero) begin
      take = 2'd2;
      if (second.block_last) begin
        choice_valid    = 1'b1;
        choice.address  = 8'h00;
        choice.tile_end = second.tile_last;
        run_next        = '0;
      end else begin
        run_next = run + 6'd2;
      end
    end else if (second_joins) begin
      choice_valid        = 1'b1;
      choice.address      = {run[3:0] + 4'd1, second.size};
      choice.extra        = second.bits;
      choice.extra_length = second.size;
      choice.tile_end     = second.tile_last;
      take                = 2'd2;
      run_next            = '0;
    end else begin
      take     = 2'd1;
      run_next = run + 6'd1;
    end
  end

  assign issue = choice_valid;

  // Zero run
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= '0;
    end else begin
      run <= run_next;
    end
  end

  // ==========================================================================
  // EC lookup (read in stage 1, data in stage 3)
  // ==========================================================================

  logic     lookup_valid [1:3];
  request_t lookup1;
  request_t lookup2;
  request_t lookup3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_valid[1] <= 1'b0;
      lookup_valid[2] <= 1'b0;
      lookup_valid[3] <= 1'b0;
    end else begin
      lookup_valid[1] <= issue;
      lookup_valid[2] <= lookup_valid[1];
      lookup_valid[3] <= lookup_valid[2];
    end
  end

  always_ff @(posedge clk) begin
    lookup1 <= choice;
    lookup2 <= lookup1;
    lookup3 <= lookup2;
  end

  assign ec_read    = lookup_valid[1];
  assign ec_address = lookup1.address;

  // ==========================================================================
  // Code and extra bits
  // ==========================================================================

  logic [15:0] code;
  logic [4:0]  code_length;
  logic [15:0] code_mask;
  logic        no_code;
  logic [31:0] made_bits;
  logic [5:0]  made_length;

  assign code        = (lookup3.kind == KIND_DC) ? ec_read_data[47:32] : ec_read_data[15:0];
  assign code_length = (lookup3.kind == KIND_DC) ? ec_read_data[52:48] : ec_read_data[20:16];

  // A length above 16 is treated like 0, so a symbol never exceeds 27 bits
  assign no_code = (code_length == 5'd0) | (code_length > 5'd16);

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      code_mask[i] = (5'(i) < code_length);
    end
  end

  always_comb begin
    if (no_code) begin
      made_bits   = '0;
      made_length = '0;
    end else begin
      made_bits   = (32'(code & code_mask) << lookup3.extra_length) | 32'(lookup3.extra);
      made_length = 6'(code_length) + 6'(lookup3.extra_length);
    end
  end

  // Missing code
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      encode_error <= 1'b0;
    end else begin
      encode_error <= lookup_valid[3] & no_code;
    end
  end

  // ==========================================================================
  // Symbol queue with bypass
  // ==========================================================================

  logic [39:0] symbol_entry [SYMBOL_CREDIT];
  logic [39:0] made_symbol;
  logic [1:0]  symbol_read;
  logic [1:0]  symbol_write;
  logic [2:0]  symbol_count;
  logic        symbol_push;
  logic        symbol_pop;
  logic        bypass;
  logic [2:0]  symbol_occupancy_next;

  assign symbol_occupancy_next = symbol_occupancy + 3'(issue) - 3'(symbol_valid & symbol_ready);

  assign made_symbol = {made_bits, made_length, lookup3.header, lookup3.tile_end};
  assign bypass      = (symbol_count == 3'd0);
  assign symbol_pop  = symbol_valid & symbol_ready & ~bypass;
  assign symbol_push = lookup_valid[3] & ~(bypass & symbol_ready);

  assign symbol_valid = bypass ? lookup_valid[3] : 1'b1;
  assign {symbol_bits, symbol_length, symbol_header, symbol_end} = bypass ? made_symbol : symbol_entry[symbol_read];

  for (genvar e = 0; e < SYMBOL_CREDIT; e++) begin : g_symbol
    logic        entry_clk;
    logic [39:0] entry_symbol;

    sre_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (symbol_push && symbol_write == 2'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_symbol <= made_symbol;
    end

    assign symbol_entry[e] = entry_symbol;
  end

  // Queue pointers and credit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_read      <= '0;
      symbol_write     <= '0;
      symbol_count     <= '0;
      symbol_occupancy <= '0;
      credit           <= 1'b0;
    end else begin
      symbol_read      <= symbol_read + 2'(symbol_pop);
      symbol_write     <= symbol_write + 2'(symbol_push);
      symbol_count     <= symbol_count + 3'(symbol_push) - 3'(symbol_pop);
      symbol_occupancy <= symbol_occupancy_next;
      credit           <= (symbol_occupancy_next < 3'(SYMBOL_CREDIT));
    end
  end

endmodule
