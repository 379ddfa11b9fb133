// ============================================================================
// sre_ctrl.sv        Grants, header acceptance, snapshot and table access
// ============================================================================

module sre_ctrl
  import sre_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        scan_en,
  input  logic        cross_clear,
  input  logic        regfile_in_reset,

  input  logic [5:0]  scale_rotate,
  input  logic [23:0] plane_settings,
  input  logic        request_toggle,
  input  logic        request_write,
  input  logic [15:0] request_address,
  input  logic [31:0] request_data,
  output logic        answer_toggle,
  output logic        answer_granted,
  output logic [31:0] answer_data,
  output logic        engine_busy,
  input  logic        decode_error,
  input  logic        encode_error,
  output logic        decode_error_toggle,
  output logic        encode_error_toggle,

  input  logic        header_valid,
  input  logic [1:0]  header_plane,
  output logic        header_accept,
  output snapshot_t   next_snapshot,
  output logic        next_valid,
  input  logic        next_take,
  input  logic        tile_dropped,
  input  logic        packet_done,

  output logic        host_active,
  output logic        host_dt0_read,
  output logic        host_dt0_write,
  output logic        host_dt1_read,
  output logic        host_dt1_write,
  output logic        host_ec_read,
  output logic        host_ec_write,
  output logic        host_qt_read,
  output logic        host_qt_write,
  output logic [8:0]  host_table_address,
  output logic [63:0] host_table_data,
  output logic [63:0] host_table_mask,
  output logic        host_limit_write,
  output logic [4:0]  host_limit_index,
  output logic [23:0] host_limit_data,
  input  logic [23:0] limit_read_data,
  input  logic [15:0] dt0_read_data,
  input  logic [15:0] dt1_read_data,
  input  logic [63:0] ec_read_data,
  input  logic [31:0] qt_read_data
);

  // ==========================================================================
  // Request decode
  // ==========================================================================

  logic request_is_limit;
  logic request_is_dt0;
  logic request_is_dt1;
  logic request_is_ec;
  logic request_is_qt;
  logic request_is_table;

  assign request_is_limit = (request_address[15:8] == 8'h00) & (request_address[7:6] != 2'b00);
  assign request_is_dt0   = request_address[15:11] == 5'b00010;
  assign request_is_dt1   = request_address[15:11] == 5'b00011;
  assign request_is_ec    = request_address[15:11] == 5'b00100;
  assign request_is_qt    = request_address[15:11] == 5'b00101;
  assign request_is_table = request_is_limit | request_is_dt0 | request_is_dt1 | request_is_ec | request_is_qt;

  // ==========================================================================
  // Grant decision
  // ==========================================================================

  logic       request_seen;
  logic       request_new;
  logic       access_busy;
  logic       access_write;
  logic [1:0] access_step;
  logic       access_finish;
  logic [2:0] hold_count;
  logic       grant_pending;
  logic       engine_active;
  logic       grant;
  logic       refuse;

  // Both ends of the crossing clear at clock edges while cross_clear is
  // asserted, and a toggle is no event meanwhile
  assign request_new   = (request_toggle ^ request_seen) & !cross_clear;

  assign grant_pending = access_busy | (hold_count != 3'd0);
  assign header_accept = header_valid & !next_valid & !regfile_in_reset & !grant_pending;

  // A header and a grant at the same edge are resolved for the header
  assign grant         = request_new & !engine_active & !header_accept & !grant_pending;
  assign refuse        = request_new & !grant;
  assign access_finish = access_busy & (access_write ? (access_step == 2'd0) : (access_step == 2'd2));

  // Headers wait 6 cycles from every grant, so a tile sees a granted setting
  always_ff @(posedge clk) begin
    if (cross_clear) begin
      request_seen <= 1'b0;
      hold_count   <= 3'd0;
    end else begin
      request_seen <= request_toggle;
      if (grant) begin
        hold_count <= 3'd5;
      end else if (hold_count != 3'd0) begin
        hold_count <= hold_count - 3'd1;
      end
    end
  end

  // ==========================================================================
  // Table access
  // ==========================================================================

  logic select_dt0;
  logic select_dt1;
  logic select_ec;
  logic select_qt;
  logic select_upper;
  logic table_grant;

  assign table_grant = grant & request_is_table;

  always_ff @(posedge clk) begin
    if (cross_clear) begin
      access_busy      <= 1'b0;
      access_write     <= 1'b0;
      access_step      <= 2'd0;
      host_active      <= 1'b0;
      host_dt0_read    <= 1'b0;
      host_dt0_write   <= 1'b0;
      host_dt1_read    <= 1'b0;
      host_dt1_write   <= 1'b0;
      host_ec_read     <= 1'b0;
      host_ec_write    <= 1'b0;
      host_qt_read     <= 1'b0;
      host_qt_write    <= 1'b0;
      host_limit_write <= 1'b0;
    end else begin
      access_busy      <= (access_busy & !access_finish) | table_grant;
      access_write     <= access_busy ? access_write : request_write;
      access_step      <= table_grant ? 2'd0 : (access_step + {1'b0, access_busy});
      host_active      <= (host_active & !access_finish) | table_grant;
      host_dt0_read    <= table_grant & request_is_dt0 & !request_write;
      host_dt0_write   <= table_grant & request_is_dt0 & request_write;
      host_dt1_read    <= table_grant & request_is_dt1 & !request_write;
      host_dt1_write   <= table_grant & request_is_dt1 & request_write;
      host_ec_read     <= table_grant & request_is_ec & !request_write;
      host_ec_write    <= table_grant & request_is_ec & request_write;
      host_qt_read     <= table_grant & request_is_qt & !request_write;
      host_qt_write    <= table_grant & request_is_qt & request_write;
      host_limit_write <= table_grant & request_is_limit & request_write;
    end
  end

  // Entry and limit index, held to the end of the access. They follow the
  // request while no access runs rather than load on the grant, which rst_n
  // can make glitch between edges, so a write never meets a stale entry.
  always_ff @(posedge clk) begin
    if (cross_clear) begin
      select_dt0         <= 1'b0;
      select_dt1         <= 1'b0;
      select_ec          <= 1'b0;
      select_qt          <= 1'b0;
      select_upper       <= 1'b0;
      host_table_address <= 9'd0;
      host_limit_index   <= 5'd0;
    end else if (!access_busy) begin
      select_dt0         <= request_is_dt0;
      select_dt1         <= request_is_dt1;
      select_ec          <= request_is_ec;
      select_qt          <= request_is_qt;
      select_upper       <= request_is_ec & request_address[2];
      host_table_address <= request_is_ec ? {1'b0, request_address[10:3]} : request_address[10:2];
      host_limit_index   <= {request_address[7], request_address[5:2]};
    end
  end

  // The register file holds the write word until the answer
  assign host_table_data = {request_data, request_data};
  assign host_table_mask = {{32{select_upper}}, {32{!select_upper}}};
  assign host_limit_data = request_data[23:0];

  // Read data, captured two cycles after the read. The limit registers
  // change only through a granted write, so their word is taken a cycle
  // early, off the limit multiplexer.
  logic [23:0] limit_read_q;
  logic [31:0] table_read_value;

  sre_gated_register #(.WIDTH(24)) u_limit_read (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (access_busy & !access_write & (access_step == 2'd1)),
    .data    (limit_read_data),
    .value   (limit_read_q)
  );

  always_comb begin
    table_read_value = {8'd0, limit_read_q};
    if (select_dt0) begin
      table_read_value = {16'd0, dt0_read_data};
    end
    if (select_dt1) begin
      table_read_value = {16'd0, dt1_read_data};
    end
    if (select_ec) begin
      table_read_value = select_upper ? ec_read_data[63:32] : ec_read_data[31:0];
    end
    if (select_qt) begin
      table_read_value = qt_read_data;
    end
  end

  sre_gated_register #(.WIDTH(32)) u_answer (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (access_finish & !access_write),
    .data    (table_read_value),
    .value   (answer_data)
  );

  // ==========================================================================
  // Answer to the register file
  // ==========================================================================

  logic answer_now;

  assign answer_now = refuse | (grant & !request_is_table) | access_finish;

  // The answer is taken into answer_due and sent at the next edge, where
  // the grant flag loads from a flop and the toggle flips only while the
  // rst_n port is high. No answer leaves once rst_n is asserted. The
  // register file sees that reset only as its level, some edges later, and
  // then answers every open access SLVERR.
  logic answer_due;
  logic answer_refused;

  always_ff @(posedge clk) begin
    if (cross_clear) begin
      answer_due     <= 1'b0;
      answer_refused <= 1'b0;
      answer_toggle  <= 1'b0;
      answer_granted <= 1'b0;
    end else begin
      answer_due     <= answer_now;
      answer_refused <= refuse;
      answer_toggle  <= answer_toggle ^ (answer_due & port_rst_n);
      if (answer_due) begin
        answer_granted <= !answer_refused;
      end
    end
  end

  // ==========================================================================
  // Error events
  // ==========================================================================

  sre_pulse_toggle u_decode_error (
    .clk        (clk),
    .port_rst_n (port_rst_n),
    .clear      (cross_clear),
    .pulse      (decode_error),
    .toggle     (decode_error_toggle)
  );

  sre_pulse_toggle u_encode_error (
    .clk        (clk),
    .port_rst_n (port_rst_n),
    .clear      (cross_clear),
    .pulse      (encode_error),
    .toggle     (encode_error_toggle)
  );

  // ==========================================================================
  // Header acceptance and snapshot
  // ==========================================================================

  snapshot_t header_snapshot;
  logic [5:0] plane_setting;

  // Scale code 3 is taken as 1
  always_comb begin
    plane_setting          = plane_settings[6*header_plane +: 6];
    header_snapshot.plane  = header_plane;
    header_snapshot.qin    = plane_setting[1:0];
    header_snapshot.qout   = plane_setting[5:4];
    header_snapshot.hscale = (scale_rotate[1:0] == 2'd3) ? SCALE_ONE : scale_rotate[1:0];
    header_snapshot.vscale = (scale_rotate[3:2] == 2'd3) ? SCALE_ONE : scale_rotate[3:2];
    header_snapshot.rotate = scale_rotate[5:4];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
    end else if (header_accept) begin
      next_valid <= 1'b1;
    end else if (next_take) begin
      next_valid <= 1'b0;
    end
  end

  // The snapshot clocks only when a header is accepted
  logic snapshot_clk;

  sre_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (header_accept),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_snapshot <= '0;
    end else begin
      next_snapshot <= header_snapshot;
    end
  end

  // ==========================================================================
  // Tiles in flight
  // ==========================================================================

  logic [3:0] tiles_in_flight;
  logic [3:0] tiles_next;

  assign tiles_next = tiles_in_flight + {3'd0, header_accept} - {3'd0, tile_dropped} - {3'd0, packet_done};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tiles_in_flight <= 4'd0;
    end else begin
      tiles_in_flight <= tiles_next;
    end
  end

  // During rst_n every term of tiles_next is cleared, and the flag falls at
  // the first clk edge
  always_ff @(posedge clk) begin
    engine_active <= tiles_next != 4'd0;
  end

  // The register file reads the busy flag, so it has no clear pin and
  // follows engine_active one edge later, falling at the first clk edge of
  // the rst_n port
  always_ff @(posedge clk) begin
    engine_busy <= engine_active & port_rst_n;
  end

endmodule
