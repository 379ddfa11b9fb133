// ============================================================================
// sre_front.sv        Stream input, Huffman decoder and dequantizer
// ============================================================================

module sre_front
  import sre_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic [31:0]   s_axis_tdata,
  input  logic [3:0]    s_axis_tkeep,
  input  logic          s_axis_tlast,
  input  logic          s_axis_tvalid,
  output logic          s_axis_tready,

  output logic          header_valid,
  output logic [1:0]    header_plane,
  input  logic          header_accept,
  input  snapshot_t     next_snapshot,
  input  logic          next_valid,
  output logic          next_take,
  output logic          tile_dropped,
  output logic          decode_error,

  output logic          dt0_read,
  output logic [8:0]    dt0_address,
  input  logic [15:0]   dt0_read_data,
  output logic          dt1_read,
  output logic [8:0]    dt1_address,
  input  logic [15:0]   dt1_read_data,

  input  logic          limit_write,
  input  logic [4:0]    limit_index,
  input  logic [23:0]   limit_write_data,
  output logic [23:0]   limit_read_data,

  input  logic          qt_phase,
  output logic          qt_read,
  output logic [7:0]    qt_address,
  input  logic [31:0]   qt_read_data,

  input  logic          fill_bank_free,
  input  logic          fill_hold,
  input  logic          fill_clear_hold,
  input  logic          fill_upper_hold,
  output logic          fill_start,
  output snapshot_t     fill_snapshot,
  output logic          fill_write,
  output logic [8:0]    fill_address,
  output logic [127:0]  fill_data,
  output logic [127:0]  fill_mask,
  output logic          fill_done,
  output logic          fill_abort
);

  // Items in flight from the decoder to the fill queue, which must all fit it
  localparam int ITEM_LIMIT = 8;

  // ==========================================================================
  // Stream input
  // ==========================================================================

  logic        stream_error;
  logic        current_word_valid;
  logic [31:0] current_word_data;
  logic [2:0]  current_word_bytes;
  logic        current_word_end;
  logic        current_word_take;
  logic        next_claimed;
  logic        next_word_valid;
  logic [31:0] next_word_data;
  logic [2:0]  next_word_bytes;
  logic        next_word_end;
  logic        next_word_take;
  logic        tile_switch;
  logic        tile_release;
  logic        release_error;

  sre_stream_in u_stream_in (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .s_axis_tdata       (s_axis_tdata),
    .s_axis_tkeep       (s_axis_tkeep),
    .s_axis_tlast       (s_axis_tlast),
    .s_axis_tvalid      (s_axis_tvalid),
    .s_axis_tready      (s_axis_tready),
    .header_valid       (header_valid),
    .header_plane       (header_plane),
    .header_accept      (header_accept),
    .decode_error       (stream_error),
    .current_word_valid (current_word_valid),
    .current_word_data  (current_word_data),
    .current_word_bytes (current_word_bytes),
    .current_word_end   (current_word_end),
    .current_word_take  (current_word_take),
    .next_claimed       (next_claimed),
    .next_word_valid    (next_word_valid),
    .next_word_data     (next_word_data),
    .next_word_bytes    (next_word_bytes),
    .next_word_end      (next_word_end),
    .next_word_take     (next_word_take),
    .tile_switch        (tile_switch),
    .tile_release       (tile_release),
    .release_error      (release_error)
  );

  // ==========================================================================
  // Huffman decoder
  // ==========================================================================

  logic        decoder_error;
  logic        fill_open;
  logic        item_credit;
  logic        item_valid;
  logic        item_coef;
  logic        item_first;
  logic        item_last;
  logic        item_abort;
  logic [15:0] item_value;
  logic [5:0]  item_index;
  logic [5:0]  item_block;
  logic [1:0]  item_qin;
  logic [1:0]  decoder_count;

  sre_huff_dec u_huff_dec (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .current_word_valid (current_word_valid),
    .current_word_data  (current_word_data),
    .current_word_bytes (current_word_bytes),
    .current_word_end   (current_word_end),
    .current_word_take  (current_word_take),
    .next_claimed       (next_claimed),
    .next_word_valid    (next_word_valid),
    .next_word_data     (next_word_data),
    .next_word_bytes    (next_word_bytes),
    .next_word_end      (next_word_end),
    .next_word_take     (next_word_take),
    .tile_switch        (tile_switch),
    .tile_release       (tile_release),
    .release_error      (release_error),
    .next_snapshot      (next_snapshot),
    .next_valid         (next_valid),
    .next_take          (next_take),
    .tile_dropped       (tile_dropped),
    .decode_error       (decoder_error),
    .tile_snapshot      (fill_snapshot),
    .dt0_read           (dt0_read),
    .dt0_address        (dt0_address),
    .dt0_read_data      (dt0_read_data),
    .dt1_read           (dt1_read),
    .dt1_address        (dt1_address),
    .dt1_read_data      (dt1_read_data),
    .limit_write        (limit_write),
    .limit_index        (limit_index),
    .limit_write_data   (limit_write_data),
    .limit_read_data    (limit_read_data),
    .fill_bank_free     (fill_bank_free),
    .fill_open          (fill_open),
    .fill_started       (fill_start),
    .item_credit        (item_credit),
    .item_valid         (item_valid),
    .item_coef          (item_coef),
    .item_first         (item_first),
    .item_last          (item_last),
    .item_abort         (item_abort),
    .item_value         (item_value),
    .item_index         (item_index),
    .item_block         (item_block),
    .item_qin           (item_qin),
    .stage_count        (decoder_count)
  );

  // Both sources pulse at most once per error, and merged pulses set one flag
  assign decode_error = stream_error || decoder_error;

  // ==========================================================================
  // Dequantizer
  // ==========================================================================

  logic        write_valid;
  logic        write_coef;
  logic        write_first;
  logic        write_last;
  logic        write_abort;
  logic [11:0] write_value;
  logic [8:0]  write_row;
  logic [2:0]  write_lane;
  logic [2:0]  dequant_count;

  sre_dequant u_dequant (
    .clk          (clk),
    .rst_n        (rst_n),
    .item_valid   (item_valid),
    .item_coef    (item_coef),
    .item_first   (item_first),
    .item_last    (item_last),
    .item_abort   (item_abort),
    .item_value   (item_value),
    .item_index   (item_index),
    .item_block   (item_block),
    .item_qin     (item_qin),
    .qt_phase     (qt_phase),
    .qt_read      (qt_read),
    .qt_address   (qt_address),
    .qt_read_data (qt_read_data),
    .write_valid  (write_valid),
    .write_coef   (write_coef),
    .write_first  (write_first),
    .write_last   (write_last),
    .write_abort  (write_abort),
    .write_value  (write_value),
    .write_row    (write_row),
    .write_lane   (write_lane),
    .stage_count  (dequant_count)
  );

  // ==========================================================================
  // Tile-buffer fill
  // ==========================================================================

  logic [3:0] queue_count;
  logic [4:0] items_in_flight;

  sre_fill_writer u_fill_writer (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .write_valid     (write_valid),
    .write_coef      (write_coef),
    .write_first     (write_first),
    .write_last      (write_last),
    .write_abort     (write_abort),
    .write_value     (write_value),
    .write_row       (write_row),
    .write_lane      (write_lane),
    .queue_count     (queue_count),
    .tile_open       (fill_open),
    .fill_bank_free  (fill_bank_free),
    .fill_hold       (fill_hold),
    .fill_clear_hold (fill_clear_hold),
    .fill_upper_hold (fill_upper_hold),
    .fill_start      (fill_start),
    .fill_write      (fill_write),
    .fill_address    (fill_address),
    .fill_data       (fill_data),
    .fill_mask       (fill_mask),
    .fill_done       (fill_done),
    .fill_abort      (fill_abort)
  );

  // The decoder registers this with its ready flag, so the count must already
  // hold the symbol decoded in the cycle before
  assign items_in_flight = 5'(decoder_count) + 5'(dequant_count) + 5'(queue_count);
  assign item_credit     = items_in_flight < 5'(ITEM_LIMIT);

endmodule
