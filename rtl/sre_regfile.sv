// ============================================================================
// sre_regfile.sv        AXI4-Lite register file with clk-domain grants
// ============================================================================

module sre_regfile (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        cross_clear,
  input  logic        core_in_reset,
  input  logic        regfile_in_reset,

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

  output logic [5:0]  scale_rotate,
  output logic [23:0] plane_settings,
  output logic        request_toggle,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_data,
  input  logic        answer_toggle,
  input  logic        answer_granted,
  input  logic [31:0] answer_data,
  input  logic        engine_busy,
  input  logic        decode_error_toggle,
  input  logic        encode_error_toggle
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [15:0] ADDR_ID         = 16'h0000;
  localparam logic [15:0] ADDR_STATUS     = 16'h0004;
  localparam logic [15:0] ADDR_ERROR      = 16'h0008;
  localparam logic [15:0] ADDR_IRQ_MASK   = 16'h000C;
  localparam logic [15:0] ADDR_SCALE_ROT  = 16'h0010;
  localparam logic [15:0] ADDR_PLANE      = 16'h0020;
  localparam logic [15:0] ADDR_DC_LIMIT16 = 16'h0080;

  localparam logic [31:0] ID_VALUE        = 32'h5352_4530;

  localparam logic [1:0]  RESP_OKAY       = 2'b00;
  localparam logic [1:0]  RESP_SLVERR     = 2'b10;

  // ==========================================================================
  // Address, data and read buffers
  // ==========================================================================

  logic        aw_full;
  logic [15:2] aw_address;
  logic        w_full;
  logic [31:0] w_data;
  logic        w_strobe_full;
  logic        ar_full;
  logic [15:2] ar_address;

  logic        aw_taken;
  logic        w_taken;
  logic        ar_taken;
  logic        write_done;
  logic        read_done;

  assign aw_taken = s_axil_awvalid & s_axil_awready;
  assign w_taken  = s_axil_wvalid & s_axil_wready;
  assign ar_taken = s_axil_arvalid & s_axil_arready;

  // Buffers stay full until the response is issued, which keeps the request
  // to the clk domain stable while it waits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aw_full        <= 1'b0;
      w_full         <= 1'b0;
      ar_full        <= 1'b0;
      s_axil_awready <= 1'b0;
      s_axil_wready  <= 1'b0;
      s_axil_arready <= 1'b0;
    end else begin
      aw_full        <= (aw_full & !write_done) | aw_taken;
      w_full         <= (w_full & !write_done) | w_taken;
      ar_full        <= (ar_full & !read_done) | ar_taken;
      s_axil_awready <= !((aw_full & !write_done) | aw_taken);
      s_axil_wready  <= !((w_full & !write_done) | w_taken);
      s_axil_arready <= !((ar_full & !read_done) | ar_taken);
    end
  end

  always_ff @(posedge clk) begin
    if (aw_taken) begin
      aw_address <= s_axil_awaddr[15:2];
    end
    if (w_taken) begin
      w_data        <= s_axil_wdata;
      w_strobe_full <= &s_axil_wstrb;
    end
    if (ar_taken) begin
      ar_address <= s_axil_araddr[15:2];
    end
  end

  // ==========================================================================
  // Address decode
  // ==========================================================================

  logic       write_is_error;
  logic       write_is_mask;
  logic       write_is_scale;
  logic [3:0] write_is_plane;
  logic       write_is_table;
  logic       write_needs_grant;

  logic       read_is_id;
  logic       read_is_status;
  logic       read_is_error;
  logic       read_is_mask;
  logic       read_is_scale;
  logic [3:0] read_is_plane;
  logic       read_is_table;

  // Limit registers and the DT0, DT1, EC and QT windows
  function automatic logic is_table(input logic [15:2] address);
    logic limit_window;
    logic memory_window;
    limit_window  = (address[15:8] == 8'h00) & ((address[7:6] == 2'b01) | (address[7:2] == ADDR_DC_LIMIT16[7:2]));
    memory_window = (address[15:12] == 4'h1) | ((address[15:12] == 4'h2) & !(address[11] & address[10]));
    return limit_window | memory_window;
  endfunction

  assign write_is_error    = aw_address == ADDR_ERROR[15:2];
  assign write_is_mask     = aw_address == ADDR_IRQ_MASK[15:2];
  assign write_is_scale    = aw_address == ADDR_SCALE_ROT[15:2];
  assign write_is_table    = is_table(aw_address);
  assign write_needs_grant = write_is_scale | (|write_is_plane) | write_is_table;

  assign read_is_id        = ar_address == ADDR_ID[15:2];
  assign read_is_status    = ar_address == ADDR_STATUS[15:2];
  assign read_is_error     = ar_address == ADDR_ERROR[15:2];
  assign read_is_mask      = ar_address == ADDR_IRQ_MASK[15:2];
  assign read_is_scale     = ar_address == ADDR_SCALE_ROT[15:2];
  assign read_is_table     = is_table(ar_address);

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      write_is_plane[p] = aw_address == (ADDR_PLANE[15:2] + 14'(p));
      read_is_plane[p]  = ar_address == (ADDR_PLANE[15:2] + 14'(p));
    end
  end

  // ==========================================================================
  // Transactions
  // ==========================================================================

  logic        waiting;
  logic        answer_seen;
  logic        answer_event;
  logic        start_write;
  logic        start_read;
  logic        send_request;
  logic        launch;
  logic        launch_write;
  logic        write_error;
  logic        read_error;
  logic [31:0] read_value;
  logic        refused;
  logic        settings_write;
  logic [31:0] local_read_value;

  assign answer_event = (answer_toggle ^ answer_seen) & !cross_clear;

  // One transaction at a time, the write first when both are complete
  assign start_write = !waiting & !s_axil_bvalid & !s_axil_rvalid & aw_full & w_full;
  assign start_read  = !waiting & !s_axil_bvalid & !s_axil_rvalid & ar_full & !(aw_full & w_full);

  always_comb begin
    send_request   = 1'b0;
    write_done     = 1'b0;
    write_error    = 1'b0;
    read_done      = 1'b0;
    read_error     = 1'b0;
    read_value     = local_read_value;
    refused        = 1'b0;
    settings_write = 1'b0;

    if (waiting) begin
      if (core_in_reset) begin
        write_done  = launch_write;
        read_done   = !launch_write;
        write_error = 1'b1;
        read_error  = 1'b1;
        read_value  = '0;
        refused     = 1'b1;
      end else if (answer_event) begin
        write_done     = launch_write;
        read_done      = !launch_write;
        write_error    = !answer_granted;
        read_error     = !answer_granted;
        read_value     = answer_granted ? answer_data : '0;
        refused        = !answer_granted;
        settings_write = answer_granted & launch_write;
      end
    end else if (start_write) begin
      write_done = 1'b1;
      if (!w_strobe_full) begin
        write_error = 1'b1;
      end else if (write_needs_grant) begin
        write_done   = core_in_reset;
        write_error  = core_in_reset;
        refused      = core_in_reset;
        send_request = !core_in_reset;
      end
    end else if (start_read) begin
      read_done = 1'b1;
      if (read_is_table) begin
        read_done    = core_in_reset;
        read_error   = core_in_reset;
        read_value   = '0;
        refused      = core_in_reset;
        send_request = !core_in_reset;
      end
    end
  end

  // Waiting for the clk domain
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= 1'b0;
    end else begin
      waiting <= (waiting & !write_done & !read_done) | send_request;
    end
  end

  // Request to the clk domain and answer flag. They clear at clock edges,
  // together with the clk end of the crossing.

  // A request is taken into launch at one edge and sent at the next, where
  // the payload loads from flops alone and the toggle flips only while the
  // axil_rst_n port is high. A clear that reaches send_request between edges
  // then cannot split the toggle from its payload, and nothing leaves once
  // the reset has begun. launch_write keeps the kind of the open access.
  always_ff @(posedge clk) begin
    if (cross_clear) begin
      launch          <= 1'b0;
      launch_write    <= 1'b0;
      request_toggle  <= 1'b0;
      request_write   <= 1'b0;
      request_address <= '0;
      answer_seen     <= 1'b0;
    end else begin
      launch         <= send_request;
      launch_write   <= send_request ? start_write : launch_write;
      request_toggle <= request_toggle ^ (launch & port_rst_n);
      answer_seen    <= answer_toggle;
      if (launch) begin
        request_write   <= launch_write;
        request_address <= launch_write ? {aw_address, 2'b00} : {ar_address, 2'b00};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      request_data <= w_data;
    end
  end

  // Responses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axil_bvalid <= 1'b0;
      s_axil_bresp  <= RESP_OKAY;
      s_axil_rvalid <= 1'b0;
      s_axil_rresp  <= RESP_OKAY;
    end else begin
      if (write_done) begin
        s_axil_bvalid <= 1'b1;
        s_axil_bresp  <= write_error ? RESP_SLVERR : RESP_OKAY;
      end else if (s_axil_bready) begin
        s_axil_bvalid <= 1'b0;
      end
      if (read_done) begin
        s_axil_rvalid <= 1'b1;
        s_axil_rresp  <= read_error ? RESP_SLVERR : RESP_OKAY;
      end else if (s_axil_rready) begin
        s_axil_rvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_done) begin
      s_axil_rdata <= read_value;
    end
  end

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic [2:0] error_flags;
  logic [2:0] irq_mask;
  logic [2:0] error_set;
  logic [2:0] error_clear;
  logic [2:0] error_next;
  logic [2:0] irq_mask_next;
  logic       decode_seen;
  logic       encode_seen;
  (* keep *) logic decode_event;
  (* keep *) logic encode_event;
  logic       mask_write;
  logic       saturate_flag;
  logic       saturate_enable;

  // Revision B1 moves these nets to the saturation flag and its mask bit
  sre_tie_low u_saturate_flag (
    .value (saturate_flag)
  );

  sre_tie_low u_saturate_enable (
    .value (saturate_enable)
  );

  always_ff @(posedge clk) begin
    if (cross_clear) begin
      decode_seen <= 1'b0;
      encode_seen <= 1'b0;
    end else begin
      decode_seen <= decode_error_toggle;
      encode_seen <= encode_error_toggle;
    end
  end

  // Events are masked while the crossing clears, since its two ends clear
  // at different edges. They are kept as nets, so that synthesis leaves the
  // write-clear NAND of each error bit one gate ahead of its flop, where
  // revision B1's ECO finds it.
  assign decode_event  = (decode_error_toggle ^ decode_seen) & !cross_clear;
  assign encode_event  = (encode_error_toggle ^ encode_seen) & !cross_clear;

  // Error flags, a set wins over a clear at the same edge
  assign error_set     = {encode_event, refused, decode_event};
  assign error_clear   = (write_done & !write_error & write_is_error) ? w_data[2:0] : 3'b000;
  assign error_next    = (error_flags & ~error_clear) | error_set;
  assign mask_write    = write_done & !write_error & write_is_mask;
  assign irq_mask_next = mask_write ? w_data[2:0] : irq_mask;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_flags <= 3'b000;
      irq_mask    <= 3'b000;
      irq         <= 1'b0;
    end else begin
      error_flags <= error_next;
      irq_mask    <= irq_mask_next;
      irq         <= (|(error_next & irq_mask_next)) | (saturate_flag & saturate_enable);
    end
  end

  // Settings, written when the clk domain grants. The clk domain samples
  // them, so they clear at clock edges on the level of axil_rst_n. The write
  // is taken into settings_due first, since waiting clears between edges.
  logic settings_due;

  always_ff @(posedge clk) begin
    if (regfile_in_reset) begin
      settings_due   <= 1'b0;
      scale_rotate   <= 6'd0;
      plane_settings <= 24'd0;
    end else begin
      settings_due <= settings_write;
      if (settings_due) begin
        if (write_is_scale) begin
          scale_rotate <= w_data[5:0];
        end
        for (int p = 0; p < 4; p++) begin
          if (write_is_plane[p]) begin
            plane_settings[6*p +: 6] <= {w_data[5:4], 2'b00, w_data[1:0]};
          end
        end
      end
    end
  end

  // ==========================================================================
  // Read multiplexer
  // ==========================================================================

  always_comb begin
    local_read_value = '0;
    if (read_is_id) begin
      local_read_value = ID_VALUE;
    end
    if (read_is_status) begin
      local_read_value[1:0] = {core_in_reset, engine_busy};
    end
    if (read_is_error) begin
      local_read_value[2:0] = error_flags;
      local_read_value[8]   = saturate_flag;
    end
    if (read_is_mask) begin
      local_read_value[2:0] = irq_mask;
      local_read_value[8]   = saturate_enable;
    end
    if (read_is_scale) begin
      local_read_value[5:0] = scale_rotate;
    end
    for (int p = 0; p < 4; p++) begin
      if (read_is_plane[p]) begin
        local_read_value[5:0] = plane_settings[6*p +: 6];
      end
    end
  end

endmodule
