// ============================================================================
// sre_packer.sv        Bit packing, byte stuffing, padding and framing
// ============================================================================

module sre_packer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Symbols
  input  logic        symbol_valid,
  output logic        symbol_ready,
  input  logic [31:0] symbol_bits,
  input  logic [5:0]  symbol_length,
  input  logic        symbol_header,
  input  logic        symbol_end,

  // Header fields of the tile being coded
  input  logic [1:0]  tile_plane,
  input  logic [7:0]  tile_width,
  input  logic [7:0]  tile_height,

  // Words toward the output band
  output logic        word_valid,
  input  logic        word_ready,
  output logic [31:0] word_data,
  output logic        word_last,
  output logic [3:0]  word_keep
);

  // Bytes that may wait before the packer holds a symbol back. A symbol
  // adds at most 13 bytes to the queue, alignment at a packet end included.
  localparam int QUEUE_BYTES = 32;
  localparam int HOLD_LEVEL  = 16;

  // ==========================================================================
  // Pipeline hold
  // ==========================================================================

  // The whole pipeline stops while more than 16 stuffed bytes wait, or while
  // a second packet end would meet one that has not left yet
  logic       hold;
  logic [5:0] byte_count;
  logic       end_valid;
  logic       stuffed_valid;
  logic       stuffed_end;
  logic       advance;
  logic       stage_clk;

  assign hold         = (byte_count > 6'(HOLD_LEVEL)) | (stuffed_valid & stuffed_end & end_valid);
  assign advance      = ~hold;
  assign symbol_ready = advance;

  sre_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  // ==========================================================================
  // Symbol register
  // ==========================================================================

  logic        symbol_taken;
  logic [31:0] taken_bits;
  logic [5:0]  taken_length;
  logic        taken_header;
  logic        taken_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_taken <= 1'b0;
    end else if (advance) begin
      symbol_taken <= symbol_valid;
    end
  end

  always_ff @(posedge stage_clk) begin
    taken_bits   <= symbol_bits;
    taken_length <= symbol_length;
    taken_header <= symbol_header;
    taken_end    <= symbol_end;
  end

  // Header fields, read two stages later
  logic [17:0] header_fields;

  always_ff @(posedge stage_clk) begin
    if (symbol_valid && symbol_header) begin
      header_fields <= {tile_plane, tile_width, tile_height};
    end
  end

  // ==========================================================================
  // Bit accumulation
  // ==========================================================================

  logic [6:0]  carry_bits;
  logic [2:0]  carry_length;
  logic [2:0]  pad_length;
  logic [5:0]  append_length;
  logic [39:0] append_bits;
  logic [39:0] window;
  logic [5:0]  window_length;
  logic [6:0]  remainder_mask;

  // The last symbol of a tile is followed by 1 bits up to the byte boundary
  assign pad_length    = taken_end ? 3'd0 - (carry_length + taken_length[2:0]) : 3'd0;
  assign append_length = taken_length + 6'(pad_length);
  assign append_bits   = (40'(taken_bits) << pad_length) | 40'(7'h7F >> (3'd7 - pad_length));
  assign window        = (40'(carry_bits) << append_length) | append_bits;
  assign window_length = 6'(carry_length) + append_length;

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      remainder_mask[i] = (3'(i) < window_length[2:0]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carry_bits   <= '0;
      carry_length <= '0;
    end else if (advance && symbol_taken) begin
      carry_bits   <= window[6:0] & remainder_mask;
      carry_length <= window_length[2:0];
    end
  end

  // Window register
  logic        window_valid;
  logic [39:0] window_bits;
  logic [5:0]  window_total;
  logic        window_header;
  logic        window_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
    end else if (advance) begin
      window_valid <= symbol_taken;
    end
  end

  always_ff @(posedge stage_clk) begin
    window_bits   <= window;
    window_total  <= window_length;
    window_header <= taken_header;
    window_end    <= taken_end;
  end

  // ==========================================================================
  // Whole bytes, first byte in bits 39:32
  // ==========================================================================

  logic [39:0] whole_right;
  logic [39:0] whole_left;
  logic [2:0]  whole_count;

  assign whole_count = window_total[5:3];
  assign whole_right = window_bits >> window_total[2:0];
  assign whole_left  = whole_right << {3'd5 - whole_count, 3'd0};

  // Byte register
  logic        bytes_valid;
  logic [7:0]  bytes_data [5];
  logic [2:0]  bytes_count;
  logic        bytes_header;
  logic        bytes_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bytes_valid <= 1'b0;
    end else if (advance) begin
      bytes_valid <= window_valid;
    end
  end

  always_ff @(posedge stage_clk) begin
    bytes_data[0] <= whole_left[39:32];
    bytes_data[1] <= whole_left[31:24];
    bytes_data[2] <= whole_left[23:16];
    bytes_data[3] <= whole_left[15:8];
    bytes_data[4] <= whole_left[7:0];
    bytes_count   <= whole_count;
    bytes_header  <= window_header;
    bytes_end     <= window_end;
  end

  // ==========================================================================
  // Byte stuffing
  // ==========================================================================

  // A header takes slots 0 to 3 ahead of the bytes of its DC symbol. Byte i
  // lands at its slot plus the 0xFF bytes before it, and every slot left
  // unfilled holds a stuffed 0x00. The carry is empty at a header, so a DC
  // symbol gives at most three bytes and a header symbol at most ten slots.
  logic [4:0]  stuff;
  logic [3:0]  base;
  logic [3:0]  slot [5];
  logic [79:0] spread;
  logic [3:0]  spread_count;
  logic [31:0] header_bits;

  assign header_bits = {8'hFF, 6'b110100, header_fields};

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      stuff[i] = (bytes_data[i] == 8'hFF) & (3'(i) < bytes_count);
    end
    base    = bytes_header ? 4'd4 : 4'd0;
    slot[0] = base;
    slot[1] = base + 4'd1 + 4'(stuff[0]);
    slot[2] = base + 4'd2 + 4'(stuff[0]) + 4'(stuff[1]);
    slot[3] = base + 4'd3 + 4'(stuff[0]) + 4'(stuff[1]) + 4'(stuff[2]);
    slot[4] = base + 4'd4 + 4'(stuff[0]) + 4'(stuff[1]) + 4'(stuff[2]) + 4'(stuff[3]);
    spread_count = base + 4'(bytes_count) + 4'(stuff[0]) + 4'(stuff[1]) + 4'(stuff[2]) + 4'(stuff[3])
                 + 4'(stuff[4]);
    spread = '0;
    if (bytes_header) begin
      spread[31:0] = {header_bits[7:0], header_bits[15:8], header_bits[23:16], header_bits[31:24]};
    end
    for (int j = 0; j < 10; j++) begin
      for (int i = 0; i < 5; i++) begin
        if (slot[i] == 4'(j)) begin
          spread[8 * j +: 8] = spread[8 * j +: 8] | bytes_data[i];
        end
      end
    end
  end

  // Stuffed byte register
  logic [79:0] stuffed_data;
  logic [3:0]  stuffed_count;
  logic        stuffed_coded;
  logic        stuffed_header;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stuffed_valid <= 1'b0;
    end else if (advance) begin
      stuffed_valid <= bytes_valid;
    end
  end

  always_ff @(posedge stage_clk) begin
    stuffed_data   <= spread;
    stuffed_count  <= spread_count;
    stuffed_coded  <= (bytes_count != 3'd0);
    stuffed_header <= bytes_header;
    stuffed_end    <= bytes_end;
  end

  // ==========================================================================
  // Byte queue (32 bytes, read a word at a time)
  // ==========================================================================

  logic [7:0]   queue [QUEUE_BYTES];
  logic [4:0]   write_pointer;
  logic [2:0]   read_word;
  logic [2:0]   end_word;
  logic [3:0]   end_keep;
  logic [7:0]   header_word;
  logic         packet_empty;
  logic         append;
  logic         append_end;
  logic         append_null;
  logic [3:0]   append_count;
  logic [255:0] rotated;
  logic [31:0]  rotated_enable;
  logic [5:0]   end_position;
  logic [5:0]   aligned_end;
  logic [5:0]   appended;
  logic         emit;
  logic         pop;
  logic         pop_last;

  // A packet without entropy-coded bytes ends on a null word (tkeep 0)
  assign append       = advance & stuffed_valid;
  assign append_end   = append & stuffed_end;
  assign append_null  = append_end & ~stuffed_coded & (stuffed_header | packet_empty);
  assign append_count = append ? (append_null ? 4'd4 : stuffed_count) : 4'd0;

  // Rotate the new bytes onto the write pointer
  always_comb begin
    logic [511:0] doubled;
    logic [63:0]  enable_doubled;
    logic [31:0]  enable_base;
    enable_base    = 32'((33'd1 << append_count) - 33'd1);
    doubled        = {256'd0, 176'd0, stuffed_data} << {write_pointer, 3'd0};
    enable_doubled = {32'd0, enable_base} << write_pointer;
    rotated        = doubled[255:0] | doubled[511:256];
    rotated_enable = enable_doubled[31:0] | enable_doubled[63:32];
  end

  // Byte store
  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_BYTES; i++) begin
      if (rotated_enable[i]) begin
        queue[i] <= rotated[8 * i +: 8];
      end
    end
  end

  // A packet end pads the queue to the next word, which starts the header
  assign end_position = 6'(write_pointer) + 6'(append_count);
  assign aligned_end  = (end_position + 6'd3) & 6'b111100;
  assign appended     = append_end ? (aligned_end - 6'(write_pointer)) : 6'(append_count);

  // A full word leaves once a later byte shows it is not the last. A header
  // leaves at once, so the packet start keeps a fixed latency.
  assign emit     = end_valid | (byte_count > 6'd4) | header_word[read_word];
  assign pop      = emit & (~word_valid | word_ready);
  assign pop_last = end_valid & (read_word == end_word);

  // Pointers, header words and packet end
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_word     <= '0;
      byte_count    <= '0;
      end_valid     <= 1'b0;
      end_word      <= '0;
      end_keep      <= '0;
      header_word   <= '0;
      packet_empty  <= 1'b0;
    end else begin
      write_pointer <= append_end ? aligned_end[4:0] : end_position[4:0];
      read_word     <= read_word + 3'(pop);
      byte_count    <= byte_count + appended - (pop ? 6'd4 : 6'd0);

      for (int w = 0; w < QUEUE_BYTES / 4; w++) begin
        if (append && stuffed_header && write_pointer[4:2] == 3'(w)) begin
          header_word[w] <= 1'b1;
        end else if (pop && read_word == 3'(w)) begin
          header_word[w] <= 1'b0;
        end
      end

      if (append && stuffed_header) begin
        packet_empty <= ~stuffed_coded;
      end else if (append && stuffed_coded) begin
        packet_empty <= 1'b0;
      end

      if (append_end) begin
        end_valid <= 1'b1;
        end_word  <= 3'((end_position - 6'd1) >> 2);
        if (append_null) begin
          end_keep <= 4'b0000;
        end else begin
          case (end_position[1:0])
            2'd1:    end_keep <= 4'b0001;
            2'd2:    end_keep <= 4'b0011;
            2'd3:    end_keep <= 4'b0111;
            default: end_keep <= 4'b1111;
          endcase
        end
      end else if (pop && pop_last) begin
        end_valid <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Word register
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else if (pop) begin
      word_valid <= 1'b1;
    end else if (word_ready) begin
      word_valid <= 1'b0;
    end
  end

  logic word_clk;

  sre_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_data <= {queue[4 * read_word + 3], queue[4 * read_word + 2], queue[4 * read_word + 1], queue[4 * read_word]};
    word_last <= pop_last;
    word_keep <= pop_last ? end_keep : 4'b1111;
  end

endmodule
