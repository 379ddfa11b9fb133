// ============================================================================
// sre_back.sv        Requantizer, Huffman encoder, packer and output band
// ============================================================================

module sre_back (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               coef_valid,
  output logic               coef_ready,
  input  logic signed [11:0] coef_value,
  input  logic [5:0]         coef_index,
  input  logic               coef_tile_first,
  input  logic               coef_tile_last,
  input  logic [1:0]         coef_plane,
  input  logic [1:0]         coef_qout,
  input  logic [7:0]         coef_width,
  input  logic [7:0]         coef_height,

  input  logic               qt_phase,
  output logic               qt_read,
  output logic [7:0]         qt_address,
  input  logic [31:0]        qt_read_data,

  output logic               ec_read,
  output logic [7:0]         ec_address,
  input  logic [63:0]        ec_read_data,

  output logic               encode_error,
  output logic               packet_done,

  output logic [31:0]        m_axis_tdata,
  output logic [3:0]         m_axis_tkeep,
  output logic               m_axis_tlast,
  output logic               m_axis_tvalid,
  input  logic               m_axis_tready
);

  // ==========================================================================
  // Requantizer
  // ==========================================================================

  logic [1:0]  tile_plane;
  logic [7:0]  tile_width;
  logic [7:0]  tile_height;
  logic        value_valid;
  logic [3:0]  value_size;
  logic [10:0] value_bits;
  logic        value_dc;
  logic        value_block_last;
  logic        value_tile_first;
  logic        value_tile_last;

  sre_requant u_requant (
    .clk              (clk),
    .rst_n            (rst_n),
    .coef_valid       (coef_valid),
    .coef_ready       (coef_ready),
    .coef_value       (coef_value),
    .coef_index       (coef_index),
    .coef_tile_first  (coef_tile_first),
    .coef_tile_last   (coef_tile_last),
    .coef_plane       (coef_plane),
    .coef_qout        (coef_qout),
    .coef_width       (coef_width),
    .coef_height      (coef_height),
    .qt_phase         (qt_phase),
    .qt_read          (qt_read),
    .qt_address       (qt_address),
    .qt_read_data     (qt_read_data),
    .tile_plane       (tile_plane),
    .tile_width       (tile_width),
    .tile_height      (tile_height),
    .value_valid      (value_valid),
    .value_size       (value_size),
    .value_bits       (value_bits),
    .value_dc         (value_dc),
    .value_block_last (value_block_last),
    .value_tile_first (value_tile_first),
    .value_tile_last  (value_tile_last)
  );

  // ==========================================================================
  // Huffman encoder
  // ==========================================================================

  logic        symbol_valid;
  logic        symbol_ready;
  logic [31:0] symbol_bits;
  logic [5:0]  symbol_length;
  logic        symbol_header;
  logic        symbol_end;

  sre_huff_enc u_huff_enc (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .coef_accepted    (coef_valid & coef_ready),
    .coef_ready       (coef_ready),
    .value_valid      (value_valid),
    .value_size       (value_size),
    .value_bits       (value_bits),
    .value_dc         (value_dc),
    .value_block_last (value_block_last),
    .value_tile_first (value_tile_first),
    .value_tile_last  (value_tile_last),
    .ec_read          (ec_read),
    .ec_address       (ec_address),
    .ec_read_data     (ec_read_data),
    .encode_error     (encode_error),
    .symbol_valid     (symbol_valid),
    .symbol_ready     (symbol_ready),
    .symbol_bits      (symbol_bits),
    .symbol_length    (symbol_length),
    .symbol_header    (symbol_header),
    .symbol_end       (symbol_end)
  );

  // ==========================================================================
  // Packer
  // ==========================================================================

  logic        word_valid;
  logic        word_ready;
  logic [31:0] word_data;
  logic        word_last;
  logic [3:0]  word_keep;

  sre_packer u_packer (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .symbol_valid  (symbol_valid),
    .symbol_ready  (symbol_ready),
    .symbol_bits   (symbol_bits),
    .symbol_length (symbol_length),
    .symbol_header (symbol_header),
    .symbol_end    (symbol_end),
    .tile_plane    (tile_plane),
    .tile_width    (tile_width),
    .tile_height   (tile_height),
    .word_valid    (word_valid),
    .word_ready    (word_ready),
    .word_data     (word_data),
    .word_last     (word_last),
    .word_keep     (word_keep)
  );

  // ==========================================================================
  // Output band
  // ==========================================================================

  sre_out_band u_out_band (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .tile_started  (coef_valid & coef_ready & coef_tile_first),
    .word_valid    (word_valid),
    .word_ready    (word_ready),
    .word_data     (word_data),
    .word_last     (word_last),
    .word_keep     (word_keep),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .packet_done   (packet_done)
  );

endmodule
