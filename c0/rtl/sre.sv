// ============================================================================
// sre.sv        Cloudberry-SRE scale-and-rotate engine, top level
// ============================================================================

module sre
  import sre_pkg::*;
(
  input  logic        clk,
  input  logic        axil_clk,
  input  logic        rst_n,
  input  logic        axil_rst_n,

  input  logic [31:0] s_axis_tdata,
  input  logic [3:0]  s_axis_tkeep,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  output logic [31:0] m_axis_tdata,
  output logic [3:0]  m_axis_tkeep,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  input  logic [15:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [15:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic        irq,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_rst_n;
  logic axil_own_rst_n;
  logic core_level_rst_n;
  logic axil_level_rst_n;
  logic core_in_reset;
  logic regfile_in_reset;
  logic cross_clear;

  sre_reset_sync u_core_reset (
    .clk         (clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (core_rst_n)
  );

  sre_reset_sync u_axil_reset (
    .clk         (axil_clk),
    .async_rst_n (axil_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (axil_own_rst_n)
  );

  // Levels seen by the other domain, asserted and released at axil_clk edges
  sre_reset_level u_core_level (
    .clk         (clk),
    .axil_clk    (axil_clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .level_rst_n (core_level_rst_n)
  );

  sre_reset_level u_axil_level (
    .clk         (clk),
    .axil_clk    (axil_clk),
    .async_rst_n (axil_rst_n),
    .test_mode   (test_mode),
    .level_rst_n (axil_level_rst_n)
  );

  assign core_in_reset    = !core_level_rst_n;
  assign regfile_in_reset = !axil_level_rst_n;

  // Both ends of every crossing clear while either level is asserted
  assign cross_clear = core_in_reset | regfile_in_reset;

  // ==========================================================================
  // Register file (axil_clk)
  // ==========================================================================

  logic [5:0]  scale_rotate;
  logic [23:0] plane_settings;
  logic        request_toggle;
  logic        request_write;
  logic [15:0] request_address;
  logic [31:0] request_data;
  logic        answer_toggle;
  logic        answer_granted;
  logic [31:0] answer_data;
  logic        engine_busy;
  logic        decode_error_toggle;
  logic        encode_error_toggle;
  logic        resize_saturated;

  sre_regfile u_regfile (
    .clk                 (axil_clk),
    .rst_n               (axil_own_rst_n),
    .port_rst_n          (axil_rst_n),
    .scan_en             (scan_en),
    .cross_clear         (cross_clear),
    .core_in_reset       (core_in_reset),
    .regfile_in_reset    (regfile_in_reset),
    .s_axil_awaddr       (s_axil_awaddr),
    .s_axil_awvalid      (s_axil_awvalid),
    .s_axil_awready      (s_axil_awready),
    .s_axil_wdata        (s_axil_wdata),
    .s_axil_wstrb        (s_axil_wstrb),
    .s_axil_wvalid       (s_axil_wvalid),
    .s_axil_wready       (s_axil_wready),
    .s_axil_bresp        (s_axil_bresp),
    .s_axil_bvalid       (s_axil_bvalid),
    .s_axil_bready       (s_axil_bready),
    .s_axil_araddr       (s_axil_araddr),
    .s_axil_arvalid      (s_axil_arvalid),
    .s_axil_arready      (s_axil_arready),
    .s_axil_rdata        (s_axil_rdata),
    .s_axil_rresp        (s_axil_rresp),
    .s_axil_rvalid       (s_axil_rvalid),
    .s_axil_rready       (s_axil_rready),
    .irq                 (irq),
    .scale_rotate        (scale_rotate),
    .plane_settings      (plane_settings),
    .request_toggle      (request_toggle),
    .request_write       (request_write),
    .request_address     (request_address),
    .request_data        (request_data),
    .answer_toggle       (answer_toggle),
    .answer_granted      (answer_granted),
    .answer_data         (answer_data),
    .engine_busy         (engine_busy),
    .decode_error_toggle (decode_error_toggle),
    .encode_error_toggle (encode_error_toggle),
    .resize_saturated    (resize_saturated)
  );

  // ==========================================================================
  // Control: grants, header acceptance, snapshot, table access (clk)
  // ==========================================================================

  logic        header_valid;
  logic [1:0]  header_plane;
  logic        header_accept;
  snapshot_t   next_snapshot;
  logic        next_valid;
  logic        next_take;
  logic        tile_dropped;
  logic        packet_done;
  logic        decode_error;
  logic        encode_error;

  logic        host_active;
  logic        host_dt0_read;
  logic        host_dt0_write;
  logic        host_dt1_read;
  logic        host_dt1_write;
  logic        host_ec_read;
  logic        host_ec_write;
  logic        host_qt_read;
  logic        host_qt_write;
  logic [8:0]  host_table_address;
  logic [63:0] host_table_data;
  logic [63:0] host_table_mask;
  logic        host_limit_write;
  logic [4:0]  host_limit_index;
  logic [23:0] host_limit_data;
  logic [23:0] limit_read_data;

  logic [15:0] dt0_read_data;
  logic [15:0] dt1_read_data;
  logic [63:0] ec_read_data;
  logic [31:0] qt_read_data;

  sre_ctrl u_ctrl (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .port_rst_n          (rst_n),
    .scan_en             (scan_en),
    .cross_clear         (cross_clear),
    .regfile_in_reset    (regfile_in_reset),
    .scale_rotate        (scale_rotate),
    .plane_settings      (plane_settings),
    .request_toggle      (request_toggle),
    .request_write       (request_write),
    .request_address     (request_address),
    .request_data        (request_data),
    .answer_toggle       (answer_toggle),
    .answer_granted      (answer_granted),
    .answer_data         (answer_data),
    .engine_busy         (engine_busy),
    .decode_error        (decode_error),
    .encode_error        (encode_error),
    .decode_error_toggle (decode_error_toggle),
    .encode_error_toggle (encode_error_toggle),
    .header_valid        (header_valid),
    .header_plane        (header_plane),
    .header_accept       (header_accept),
    .next_snapshot       (next_snapshot),
    .next_valid          (next_valid),
    .next_take           (next_take),
    .tile_dropped        (tile_dropped),
    .packet_done         (packet_done),
    .host_active         (host_active),
    .host_dt0_read       (host_dt0_read),
    .host_dt0_write      (host_dt0_write),
    .host_dt1_read       (host_dt1_read),
    .host_dt1_write      (host_dt1_write),
    .host_ec_read        (host_ec_read),
    .host_ec_write       (host_ec_write),
    .host_qt_read        (host_qt_read),
    .host_qt_write       (host_qt_write),
    .host_table_address  (host_table_address),
    .host_table_data     (host_table_data),
    .host_table_mask     (host_table_mask),
    .host_limit_write    (host_limit_write),
    .host_limit_index    (host_limit_index),
    .host_limit_data     (host_limit_data),
    .limit_read_data     (limit_read_data),
    .dt0_read_data       (dt0_read_data),
    .dt1_read_data       (dt1_read_data),
    .ec_read_data        (ec_read_data),
    .qt_read_data        (qt_read_data)
  );

  // ==========================================================================
  // Table macros with host access
  // ==========================================================================

  logic        qt_phase;
  logic        dec_dt0_read;
  logic [8:0]  dec_dt0_address;
  logic        dec_dt1_read;
  logic [8:0]  dec_dt1_address;
  logic        dq_qt_read;
  logic [7:0]  dq_qt_address;
  logic        rq_qt_read;
  logic [7:0]  rq_qt_address;
  logic        enc_ec_read;
  logic [7:0]  enc_ec_address;

  // Even cycles belong to the dequantizer and odd cycles to the requantizer
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      qt_phase <= 1'b0;
    end else begin
      qt_phase <= ~qt_phase;
    end
  end

  sre_sram_512x16 u_dt0 (
    .clk        (clk),
    .read       (host_active ? host_dt0_read : dec_dt0_read),
    .write      (host_active & host_dt0_write),
    .address    (host_active ? host_table_address : dec_dt0_address),
    .write_data (host_table_data[15:0]),
    .write_mask (host_table_mask[15:0]),
    .read_data  (dt0_read_data)
  );

  sre_sram_512x16 u_dt1 (
    .clk        (clk),
    .read       (host_active ? host_dt1_read : dec_dt1_read),
    .write      (host_active & host_dt1_write),
    .address    (host_active ? host_table_address : dec_dt1_address),
    .write_data (host_table_data[15:0]),
    .write_mask (host_table_mask[15:0]),
    .read_data  (dt1_read_data)
  );

  sre_sram_256x64 u_ec (
    .clk        (clk),
    .scan_en    (scan_en),
    .read       (host_active ? host_ec_read : enc_ec_read),
    .write      (host_active & host_ec_write),
    .address    (host_active ? host_table_address[7:0] : enc_ec_address),
    .write_data (host_table_data),
    .write_mask (host_table_mask),
    .read_data  (ec_read_data)
  );

  logic       qt_read;
  logic [7:0] qt_address;

  assign qt_read    = host_active ? host_qt_read : (qt_phase ? rq_qt_read : dq_qt_read);
  assign qt_address = host_active ? host_table_address[7:0] : (qt_phase ? rq_qt_address : dq_qt_address);

  sre_sram_256x32 u_qt (
    .clk        (clk),
    .read       (qt_read),
    .write      (host_active & host_qt_write),
    .address    (qt_address),
    .write_data (host_table_data[31:0]),
    .write_mask (host_table_mask[31:0]),
    .read_data  (qt_read_data)
  );

  // ==========================================================================
  // Front end: stream input, Huffman decoder, dequantizer
  // ==========================================================================

  logic         fill_bank_free;
  logic         fill_hold;
  logic         fill_clear_hold;
  logic         fill_upper_hold;
  logic         fill_start;
  snapshot_t    fill_snapshot;
  logic         fill_write;
  logic [8:0]   fill_address;
  logic [127:0] fill_data;
  logic [127:0] fill_mask;
  logic         fill_done;
  logic         fill_abort;

  sre_front u_front (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tkeep      (s_axis_tkeep),
    .s_axis_tlast      (s_axis_tlast),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tready     (s_axis_tready),
    .header_valid      (header_valid),
    .header_plane      (header_plane),
    .header_accept     (header_accept),
    .next_snapshot     (next_snapshot),
    .next_valid        (next_valid),
    .next_take         (next_take),
    .tile_dropped      (tile_dropped),
    .decode_error      (decode_error),
    .dt0_read          (dec_dt0_read),
    .dt0_address       (dec_dt0_address),
    .dt0_read_data     (dt0_read_data),
    .dt1_read          (dec_dt1_read),
    .dt1_address       (dec_dt1_address),
    .dt1_read_data     (dt1_read_data),
    .limit_write       (host_limit_write),
    .limit_index       (host_limit_index),
    .limit_write_data  (host_limit_data),
    .limit_read_data   (limit_read_data),
    .qt_phase          (qt_phase),
    .qt_read           (dq_qt_read),
    .qt_address        (dq_qt_address),
    .qt_read_data      (qt_read_data),
    .fill_bank_free    (fill_bank_free),
    .fill_hold         (fill_hold),
    .fill_clear_hold   (fill_clear_hold),
    .fill_upper_hold   (fill_upper_hold),
    .fill_start        (fill_start),
    .fill_snapshot     (fill_snapshot),
    .fill_write        (fill_write),
    .fill_address      (fill_address),
    .fill_data         (fill_data),
    .fill_mask         (fill_mask),
    .fill_done         (fill_done),
    .fill_abort        (fill_abort)
  );

  // ==========================================================================
  // Transform: tile buffer, read sequencer, resizer, rotator
  // ==========================================================================

  logic              coef_valid;
  logic              coef_ready;
  logic signed [11:0] coef_value;
  logic [5:0]        coef_index;
  logic              coef_tile_first;
  logic              coef_tile_last;
  logic [1:0]        coef_plane;
  logic [1:0]        coef_qout;
  logic [7:0]        coef_width;
  logic [7:0]        coef_height;

  sre_transform u_transform (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .fill_bank_free   (fill_bank_free),
    .fill_hold        (fill_hold),
    .fill_clear_hold  (fill_clear_hold),
    .fill_upper_hold  (fill_upper_hold),
    .fill_start       (fill_start),
    .fill_snapshot    (fill_snapshot),
    .fill_write       (fill_write),
    .fill_address     (fill_address),
    .fill_data        (fill_data),
    .fill_mask        (fill_mask),
    .fill_done        (fill_done),
    .fill_abort       (fill_abort),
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
    .resize_saturated (resize_saturated)
  );

  // ==========================================================================
  // Back end: requantizer, Huffman encoder, packer, output band
  // ==========================================================================

  sre_back u_back (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .coef_valid      (coef_valid),
    .coef_ready      (coef_ready),
    .coef_value      (coef_value),
    .coef_index      (coef_index),
    .coef_tile_first (coef_tile_first),
    .coef_tile_last  (coef_tile_last),
    .coef_plane      (coef_plane),
    .coef_qout       (coef_qout),
    .coef_width      (coef_width),
    .coef_height     (coef_height),
    .qt_phase        (qt_phase),
    .qt_read         (rq_qt_read),
    .qt_address      (rq_qt_address),
    .qt_read_data    (qt_read_data),
    .ec_read         (enc_ec_read),
    .ec_address      (enc_ec_address),
    .ec_read_data    (ec_read_data),
    .encode_error    (encode_error),
    .packet_done     (packet_done),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tkeep    (m_axis_tkeep),
    .m_axis_tlast    (m_axis_tlast),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tready   (m_axis_tready)
  );

  // Chains are stitched by the flow
  assign scan_out = '0;

endmodule
