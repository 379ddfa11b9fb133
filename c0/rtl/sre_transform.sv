// ============================================================================
// sre_transform.sv        Tile buffer, read sequencer, resizer and rotator
// ============================================================================

module sre_transform
  import sre_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // Tile buffer fill port
  output logic               fill_bank_free,
  output logic               fill_hold,
  output logic               fill_clear_hold,
  output logic               fill_upper_hold,
  input  logic               fill_start,
  input  snapshot_t          fill_snapshot,
  input  logic               fill_write,
  input  logic [8:0]         fill_address,
  input  logic [127:0]       fill_data,
  input  logic [127:0]       fill_mask,
  input  logic               fill_done,
  input  logic               fill_abort,

  // Coefficient stream
  output logic               coef_valid,
  input  logic               coef_ready,
  output logic signed [11:0] coef_value,
  output logic [5:0]         coef_index,
  output logic               coef_tile_first,
  output logic               coef_tile_last,
  output logic [1:0]         coef_plane,
  output logic [1:0]         coef_qout,
  output logic [7:0]         coef_width,
  output logic [7:0]         coef_height,

  output logic               resize_saturated
);

  // ==========================================================================
  // Tile buffer
  // ==========================================================================

  logic         drain_ready;
  snapshot_t    drain_snapshot;
  logic         drain_read;
  logic [8:0]   drain_address;
  logic         drain_release;
  logic [127:0] drain_row;
  logic         drain_bank;
  logic         fill_bank;
  logic         hold_access;
  logic         hold_write;
  logic         hold_bank;
  logic [8:0]   hold_address;
  logic         hold_second;
  logic [95:0]  hold_data;
  logic [95:0]  hold_row;

  sre_tile_buf u_tile_buf (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .fill_bank_free (fill_bank_free),
    .fill_start     (fill_start),
    .fill_snapshot  (fill_snapshot),
    .fill_write     (fill_write),
    .fill_address   (fill_address),
    .fill_data      (fill_data),
    .fill_mask      (fill_mask),
    .fill_done      (fill_done),
    .fill_abort     (fill_abort),
    .drain_ready    (drain_ready),
    .drain_snapshot (drain_snapshot),
    .drain_read     (drain_read),
    .drain_address  (drain_address),
    .drain_release  (drain_release),
    .drain_row      (drain_row),
    .drain_bank     (drain_bank),
    .fill_bank      (fill_bank),
    .hold_access    (hold_access),
    .hold_write     (hold_write),
    .hold_bank      (hold_bank),
    .hold_address   (hold_address),
    .hold_data      (hold_data),
    .hold_row       (hold_row)
  );

  // ==========================================================================
  // Read sequencer
  // ==========================================================================

  logic        pass_push;
  logic [1:0]  pass_op;
  logic        pass_vertical;
  logic        pass_half;
  logic [1:0]  pass_dest0;
  logic [1:0]  pass_dest1;
  logic        pass_hold;
  logic        pass_done;

  logic        return_valid;
  logic [1:0]  return_entry;
  logic        return_second;
  logic        return_last;
  logic        return_from_tb;
  logic [2:0]  store_read_slots;
  logic [31:0] store_read_rows;
  logic        unit_pop;

  logic        write_valid0;
  logic [1:0]  write_store0;
  logic [2:0]  write_row0;
  logic [95:0] write_data0;
  logic        write_valid1;
  logic [1:0]  write_store1;
  logic [2:0]  write_row1;
  logic [95:0] write_data1;
  logic        write_hold;

  logic        copy_valid;
  logic [1:0]  copy_slot;
  logic [2:0]  copy_row;

  logic        queue_push;
  logic        queue_pair;
  logic [1:0]  queue_slot;
  logic [1:0]  queue_pair_slot;
  logic        queue_first;
  logic        queue_last;
  logic [1:0]  queue_rotate;
  logic [1:0]  queue_plane;
  logic [1:0]  queue_qout;
  logic [7:0]  queue_width;
  logic [7:0]  queue_height;
  logic [2:0]  slot_complete;

  logic        emit_start;
  logic [1:0]  emit_start_slot;
  logic        emit_active;
  logic [1:0]  emit_slot;
  logic [23:0] slot_pending;

  sre_read_seq u_read_seq (
    .clk              (clk),
    .rst_n            (rst_n),
    .drain_ready      (drain_ready),
    .drain_snapshot   (drain_snapshot),
    .drain_read       (drain_read),
    .drain_address    (drain_address),
    .drain_release    (drain_release),
    .drain_bank       (drain_bank),
    .fill_bank        (fill_bank),
    .fill_write       (fill_write),
    .hold_access      (hold_access),
    .hold_write       (hold_write),
    .hold_bank        (hold_bank),
    .hold_address     (hold_address),
    .hold_second      (hold_second),
    .fill_hold        (fill_hold),
    .fill_clear_hold  (fill_clear_hold),
    .fill_upper_hold  (fill_upper_hold),
    .pass_push        (pass_push),
    .pass_op          (pass_op),
    .pass_vertical    (pass_vertical),
    .pass_half        (pass_half),
    .pass_dest0       (pass_dest0),
    .pass_dest1       (pass_dest1),
    .pass_hold        (pass_hold),
    .pass_done        (pass_done),
    .return_valid     (return_valid),
    .return_entry     (return_entry),
    .return_second    (return_second),
    .return_last      (return_last),
    .return_from_tb   (return_from_tb),
    .store_read_slots (store_read_slots),
    .store_read_rows  (store_read_rows),
    .unit_pop         (unit_pop),
    .write_valid0     (write_valid0),
    .write_store0     (write_store0),
    .write_row0       (write_row0),
    .write_valid1     (write_valid1),
    .write_store1     (write_store1),
    .write_row1       (write_row1),
    .write_hold       (write_hold),
    .copy_valid       (copy_valid),
    .copy_slot        (copy_slot),
    .copy_row         (copy_row),
    .queue_push       (queue_push),
    .queue_pair       (queue_pair),
    .queue_slot       (queue_slot),
    .queue_pair_slot  (queue_pair_slot),
    .queue_first      (queue_first),
    .queue_last       (queue_last),
    .queue_rotate     (queue_rotate),
    .queue_plane      (queue_plane),
    .queue_qout       (queue_qout),
    .queue_width      (queue_width),
    .queue_height     (queue_height),
    .slot_complete    (slot_complete),
    .emit_start       (emit_start),
    .emit_start_slot  (emit_start_slot),
    .emit_active      (emit_active),
    .emit_slot        (emit_slot)
  );

  // ==========================================================================
  // Resizer
  // ==========================================================================

  logic [95:0] slot_row;

  sre_resizer u_resizer (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .pass_push        (pass_push),
    .pass_op          (pass_op),
    .pass_vertical    (pass_vertical),
    .pass_half        (pass_half),
    .pass_dest0       (pass_dest0),
    .pass_dest1       (pass_dest1),
    .pass_hold        (pass_hold),
    .pass_done        (pass_done),
    .return_valid     (return_valid),
    .return_entry     (return_entry),
    .return_second    (return_second),
    .return_last      (return_last),
    .return_from_tb   (return_from_tb),
    .tb_row           (drain_row),
    .store_read       (|store_read_rows),
    .store_read_rows  (store_read_rows[7:0]),
    .slot_row         (slot_row),
    .unit_pop         (unit_pop),
    .slot_pending     (slot_pending),
    .write_valid0     (write_valid0),
    .write_store0     (write_store0),
    .write_row0       (write_row0),
    .write_data0      (write_data0),
    .write_valid1     (write_valid1),
    .write_store1     (write_store1),
    .write_row1       (write_row1),
    .write_data1      (write_data1),
    .write_hold       (write_hold),
    .resize_saturated (resize_saturated)
  );

  assign hold_data = hold_second ? write_data1 : write_data0;

  // ==========================================================================
  // Rotator
  // ==========================================================================

  sre_rotator u_rotator (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .write_valid0     (write_valid0),
    .write_store0     (write_store0),
    .write_row0       (write_row0),
    .write_data0      (write_data0),
    .write_valid1     (write_valid1),
    .write_store1     (write_store1),
    .write_row1       (write_row1),
    .write_data1      (write_data1),
    .copy_valid       (copy_valid),
    .copy_slot        (copy_slot),
    .copy_row         (copy_row),
    .copy_data        (hold_row),
    .store_read_slots (store_read_slots),
    .store_read_rows  (store_read_rows),
    .slot_row         (slot_row),
    .queue_push       (queue_push),
    .queue_pair       (queue_pair),
    .queue_slot       (queue_slot),
    .queue_pair_slot  (queue_pair_slot),
    .queue_first      (queue_first),
    .queue_last       (queue_last),
    .queue_rotate     (queue_rotate),
    .queue_plane      (queue_plane),
    .queue_qout       (queue_qout),
    .queue_width      (queue_width),
    .queue_height     (queue_height),
    .slot_complete    (slot_complete),
    .emit_start       (emit_start),
    .emit_start_slot  (emit_start_slot),
    .emit_active      (emit_active),
    .emit_slot        (emit_slot),
    .slot_pending     (slot_pending),
    .coef_valid       (coef_valid),
    .coef_ready       (coef_ready),
    .coef_value       (coef_value),
    .coef_index       (coef_index),
    .coef_tile_first  (coef_tile_first),
    .coef_tile_last   (coef_tile_last),
    .coef_plane       (coef_plane),
    .coef_qout        (coef_qout),
    .coef_width       (coef_width),
    .coef_height      (coef_height)
  );

endmodule
