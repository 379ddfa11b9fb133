// ============================================================================
// sre_stream_in.sv        Input port, header parse and byte unstuffing
// ============================================================================

module sre_stream_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [31:0] s_axis_tdata,
  input  logic [3:0]  s_axis_tkeep,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  output logic        header_valid,
  output logic [1:0]  header_plane,
  input  logic        header_accept,
  output logic        decode_error,

  output logic        current_word_valid,
  output logic [31:0] current_word_data,
  output logic [2:0]  current_word_bytes,
  output logic        current_word_end,
  input  logic        current_word_take,

  output logic        next_claimed,
  output logic        next_word_valid,
  output logic [31:0] next_word_data,
  output logic [2:0]  next_word_bytes,
  output logic        next_word_end,
  input  logic        next_word_take,

  input  logic        tile_switch,
  input  logic        tile_release,
  input  logic        release_error
);

  localparam int SKID_DEPTH  = 3;
  localparam int QUEUE_DEPTH = 3;

  typedef enum logic [1:0] {
    DISCARD = 2'd0,
    EXPECT  = 2'd1,
    DATA    = 2'd2,
    REST    = 2'd3
  } receive_t;

  // ==========================================================================
  // Decoder events
  // ==========================================================================

  // The decoder's switch and release act one cycle late, which keeps its
  // symbol path out of this unit. The decoder takes no word in that cycle.
  logic switch_seen;
  logic release_seen;
  logic release_error_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      switch_seen        <= 1'b0;
      release_seen       <= 1'b0;
      release_error_seen <= 1'b0;
    end else begin
      switch_seen        <= tile_switch;
      release_seen       <= tile_release;
      release_error_seen <= release_error;
    end
  end

  // ==========================================================================
  // Port register and skid buffer
  // ==========================================================================

  logic [31:0] port_data;
  logic [3:0]  port_keep;
  logic        port_last;
  logic        port_valid;

  logic [3:0]                  port_ff;
  logic [3:0]                  port_zero;
  logic                        port_header;
  logic [45:0]                 port_entry;

  logic [SKID_DEPTH-1:0][45:0] skid_entry;
  logic [1:0]                  skid_count;
  logic [1:0]                  skid_count_next;
  logic                        skid_pop;
  logic [31:0]                 head_data;
  logic [3:0]                  head_keep;
  logic                        head_last;
  logic                        head_valid;
  logic [3:0]                  head_ff;
  logic [3:0]                  head_zero;
  logic                        is_header;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= s_axis_tvalid & s_axis_tready;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= s_axis_tdata;
    port_keep <= s_axis_tkeep;
    port_last <= s_axis_tlast;
  end

  // Byte classes enter the skid buffer with their word
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      port_ff[i]   = port_data[8*i +: 8] == 8'hFF;
      port_zero[i] = port_data[8*i +: 8] == 8'h00;
    end
  end

  assign port_header = port_ff[0] && port_data[15:10] == 6'b110100;
  assign port_entry  = {port_header, port_zero, port_ff, port_last, port_keep, port_data};

  assign skid_count_next = skid_count + 2'(port_valid) - 2'(skid_pop);

  // Ready assumes a transfer at every edge while it is high
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_count    <= '0;
      s_axis_tready <= 1'b0;
    end else begin
      skid_count    <= skid_count_next;
      s_axis_tready <= (3'(skid_count_next) + 3'(s_axis_tready)) <= 3'(SKID_DEPTH - 1);
    end
  end

  // The skid clocks only when a word enters or leaves
  logic skid_clk;

  sre_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_pop || port_valid),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    for (int i = 0; i < SKID_DEPTH; i++) begin
      if (skid_pop) begin
        if (port_valid && 2'(i) == skid_count - 2'd1) begin
          skid_entry[i] <= port_entry;
        end else if (i < SKID_DEPTH - 1) begin
          skid_entry[i] <= skid_entry[i+1];
        end
      end else if (port_valid && 2'(i) == skid_count) begin
        skid_entry[i] <= port_entry;
      end
    end
  end

  assign head_valid = skid_count != 2'd0;
  assign head_data  = skid_entry[0][31:0];
  assign head_keep  = skid_entry[0][35:32];
  assign head_last  = skid_entry[0][36];
  assign head_ff    = skid_entry[0][40:37];
  assign head_zero  = skid_entry[0][44:41];
  assign is_header  = skid_entry[0][45];

  // ==========================================================================
  // Unstuffing
  // ==========================================================================

  logic [3:0][7:0] head_byte;
  logic [3:0]      byte_valid;
  logic [3:0]      after_ff;
  logic [3:0]      stuffed;
  logic [4:0]      marker;
  logic [3:0]      byte_kept;
  logic            emit_held;
  logic            held_ff;
  logic            word_marker;
  logic            hold_last_byte;
  logic [31:0]     packed_data;
  logic [2:0]      packed_bytes;

  assign head_byte = head_data;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      byte_valid[i] = !head_last || head_keep[i];
      after_ff[i]   = (i == 0) ? held_ff : head_ff[i-1];
      stuffed[i]    = byte_valid[i] && after_ff[i] && head_zero[i];
      marker[i]     = byte_valid[i] && after_ff[i] && !head_zero[i];
    end
    marker[4] = 1'b0;
  end

  assign word_marker    = |marker[3:0];
  assign hold_last_byte = !head_last && head_ff[3];
  assign emit_held      = held_ff && stuffed[0];

  // A marker also removes the 0xFF in front of it
  always_comb begin
    logic marker_seen;
    marker_seen = marker[0];
    for (int i = 0; i < 4; i++) begin
      marker_seen  = marker_seen || marker[i+1];
      byte_kept[i] = byte_valid[i] && !stuffed[i] && !marker_seen;
    end
    if (hold_last_byte) begin
      byte_kept[3] = 1'b0;
    end
  end

  // Pack first byte into the top lane
  always_comb begin
    logic [2:0] position;
    packed_data = '0;
    position    = 3'(emit_held);
    if (emit_held) begin
      packed_data[31:24] = 8'hFF;
    end
    for (int i = 0; i < 4; i++) begin
      if (byte_kept[i]) begin
        case (position[1:0])
          2'd0:    packed_data[31:24] = head_byte[i];
          2'd1:    packed_data[23:16] = head_byte[i];
          2'd2:    packed_data[15:8]  = head_byte[i];
          default: packed_data[7:0]   = head_byte[i];
        endcase
        position = position + 3'd1;
      end
    end
    packed_bytes = position;
  end

  // ==========================================================================
  // Receive state
  // ==========================================================================

  receive_t    receive_state;
  receive_t    receive_state_next;
  logic        input_slot;
  logic        current_slot;
  logic        current_live;
  logic        parse_free;
  logic        header_take;
  logic        load_word;
  logic        load_end;
  logic        load_slot;
  logic        error_pulse;
  logic        release_discard;

  logic        parse_valid;
  logic [31:0] parse_data;
  logic [2:0]  parse_bytes;
  logic        parse_end;
  logic        parse_slot;
  logic        parse_to_current;
  logic        parse_to_next;
  logic        parse_drop;
  logic        parse_done;

  logic [QUEUE_DEPTH-1:0][35:0] queue_entry;
  logic [1:0]                   queue_count;
  logic                         queue_push;

  assign parse_free = !parse_valid || parse_done;

  // After a packet is dropped for an error, the words that follow it are
  // discarded without a further error, although the release comes a cycle late
  assign release_discard = release_seen && release_error_seen && input_slot == current_slot;

  always_comb begin
    receive_state_next = receive_state;
    skid_pop           = 1'b0;
    header_take        = 1'b0;
    load_word          = 1'b0;
    load_end           = 1'b0;
    load_slot          = input_slot;
    error_pulse        = 1'b0;

    if (head_valid) begin
      if (is_header) begin
        // A header inside data ends the cut packet first
        if (receive_state == DATA) begin
          if (parse_free) begin
            load_word          = 1'b1;
            load_end           = 1'b1;
            receive_state_next = EXPECT;
          end
        end else if (!next_claimed && !header_valid && (parse_free || !head_last)) begin
          skid_pop           = 1'b1;
          header_take        = 1'b1;
          load_slot          = !current_slot;
          receive_state_next = DATA;
          if (head_last) begin
            load_word          = 1'b1;
            load_end           = 1'b1;
            receive_state_next = EXPECT;
          end
        end
      end else begin
        case (receive_state)
          DISCARD: begin
            skid_pop = 1'b1;
          end
          EXPECT: begin
            skid_pop           = 1'b1;
            error_pulse        = !release_discard;
            receive_state_next = DISCARD;
          end
          REST: begin
            skid_pop = 1'b1;
            if (head_last) begin
              receive_state_next = EXPECT;
            end
          end
          default: begin
            if (parse_free) begin
              skid_pop  = 1'b1;
              load_word = packed_bytes != 3'd0 || head_last || word_marker;
              load_end  = head_last || word_marker;
              if (head_last) begin
                receive_state_next = EXPECT;
              end else if (word_marker) begin
                receive_state_next = REST;
              end
            end
          end
        endcase
      end
    end

    // Release of the packet still arriving
    if (release_seen && !header_take && input_slot == current_slot) begin
      if (release_error_seen) begin
        receive_state_next = DISCARD;
      end else if (receive_state_next == DATA) begin
        receive_state_next = REST;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      receive_state <= DISCARD;
      input_slot    <= 1'b0;
      held_ff       <= 1'b0;
      header_valid  <= 1'b0;
      header_plane  <= '0;
      decode_error  <= 1'b0;
    end else begin
      receive_state <= receive_state_next;
      decode_error  <= error_pulse;
      if (header_take) begin
        input_slot   <= load_slot;
        header_valid <= 1'b1;
        header_plane <= head_data[9:8];
      end else if (header_accept) begin
        header_valid <= 1'b0;
      end
      if (skid_pop) begin
        held_ff <= receive_state == DATA && !is_header && hold_last_byte && !word_marker;
      end
    end
  end

  // ==========================================================================
  // Slots
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_slot <= 1'b1;
      current_live <= 1'b0;
      next_claimed <= 1'b0;
    end else begin
      if (switch_seen) begin
        current_slot <= !current_slot;
        current_live <= 1'b1;
        next_claimed <= 1'b0;
      end else begin
        if (release_seen) begin
          current_live <= 1'b0;
        end
        if (header_take) begin
          next_claimed <= 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Parse register
  // ==========================================================================

  assign parse_to_current = parse_slot == current_slot && current_live;
  assign parse_to_next    = parse_slot != current_slot && next_claimed;
  assign parse_drop       = !parse_to_current && !parse_to_next;

  // Words of the finished packet are dropped at the release edge. The
  // decoder can take a word of the next packet at that edge as well, so the
  // word must leave then, or it is taken twice. At the switch edge the next
  // packet's word goes into the emptied queue, so that the decoder can take
  // it in the new tile's first symbol.
  always_comb begin
    queue_push = 1'b0;
    parse_done = 1'b0;
    if (parse_valid) begin
      if (switch_seen && parse_to_next) begin
        queue_push = 1'b1;
        parse_done = 1'b1;
      end else if (release_seen || switch_seen) begin
        parse_done = parse_slot == current_slot || next_word_take;
      end else if (parse_to_current) begin
        queue_push = queue_count != 2'(QUEUE_DEPTH);
        parse_done = queue_push;
      end else if (parse_to_next) begin
        parse_done = next_word_take;
      end else begin
        parse_done = parse_drop;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parse_valid <= 1'b0;
    end else if (load_word) begin
      parse_valid <= 1'b1;
    end else if (parse_done) begin
      parse_valid <= 1'b0;
    end
  end

  logic parse_clk;

  sre_clock_gate u_parse_gate (
    .clk         (clk),
    .enable      (load_word),
    .test_enable (scan_en),
    .gated_clk   (parse_clk)
  );

  always_ff @(posedge parse_clk) begin
    parse_data  <= load_end && (is_header || receive_state != DATA) ? '0 : packed_data;
    parse_bytes <= load_end && (is_header || receive_state != DATA) ? '0 : packed_bytes;
    parse_end   <= load_end;
    parse_slot  <= load_slot;
  end

  assign next_word_valid = parse_valid && parse_to_next;
  assign next_word_data  = parse_data;
  assign next_word_bytes = parse_bytes;
  assign next_word_end   = parse_end;

  // ==========================================================================
  // Current packet queue
  // ==========================================================================

  logic       queue_pop;
  logic       queue_flush;
  logic [1:0] queue_tail;

  assign queue_flush = release_seen || switch_seen;
  assign queue_pop   = current_word_take;
  assign queue_tail  = queue_flush ? 2'd0 : queue_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else if (queue_flush) begin
      queue_count <= 2'(queue_push);
    end else begin
      queue_count <= queue_count + 2'(queue_push) - 2'(queue_pop);
    end
  end

  // The queue clocks only when a word enters or leaves
  logic queue_clk;

  sre_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (queue_pop || queue_push),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (queue_pop) begin
        if (queue_push && 2'(i) == queue_count - 2'd1) begin
          queue_entry[i] <= {parse_end, parse_bytes, parse_data};
        end else if (i < QUEUE_DEPTH - 1) begin
          queue_entry[i] <= queue_entry[i+1];
        end
      end else if (queue_push && 2'(i) == queue_tail) begin
        queue_entry[i] <= {parse_end, parse_bytes, parse_data};
      end
    end
  end

  assign current_word_valid = queue_count != 2'd0;
  assign current_word_data  = queue_entry[0][31:0];
  assign current_word_bytes = queue_entry[0][34:32];
  assign current_word_end   = queue_entry[0][35];

endmodule
