// Acquisition slice
module acq_slice
  import acq_pkg::*;
(
  // clock and reset
  input  logic                     clk,
  input  logic                     rst_n,

  // broadcast
  input  logic                     bc_valid,
  input  logic                     bc_first,
  input  logic [LANES*LANE_BITS-1:0] bc_chip,

  // control
  input  logic                     ctl_start,
  input  logic [1:0]               ctl_slot,
  input  logic                     ctl_first,
  input  logic                     ctl_last,
  output logic                     ctl_done,

  // configuration
  input  logic [63:0]              cfg_step,
  input  logic [4:0]               cfg_scale,

  // candidate list
  input  logic                     list_read,
  output logic                     list_valid,
  output logic [LIST_BITS-1:0]     list_data,

  // test
  input  logic                     scan_en,
  input  logic                     test_mode,
  input  logic [1:0]               scan_in,
  output logic [1:0]               scan_out
);

  // Register the broadcast
  logic broadcast_valid;
  logic broadcast_first;
  logic [LANES-1:0][LANE_BITS-1:0] broadcast_chip;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      broadcast_valid <= 1'b0;
      broadcast_first <= 1'b0;
      broadcast_chip <= '0;
    end else begin
      broadcast_valid <= bc_valid;
      broadcast_first <= bc_first;
      broadcast_chip <= bc_chip;
    end
  end

  // Start the passes at beat 0
  logic first_beat;

  assign first_beat = broadcast_valid && broadcast_first;

  // Register the slot and its configuration at the start
  logic slot_start;
  logic [1:0] slot;
  logic first;
  logic last;
  logic [SLOTS-1:0][STEP_BITS-1:0] step;
  logic [SCALE_BITS-1:0] scale;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_start <= 1'b0;
      slot <= '0;
      first <= 1'b0;
      last <= 1'b0;
      step <= '0;
      scale <= '0;
    end else begin
      slot_start <= ctl_start;
      if (ctl_start) begin
        slot <= ctl_slot;
        first <= ctl_first;
        last <= ctl_last;
        step <= cfg_step;
        scale <= cfg_scale;
      end
    end
  end

  // Sequence the slot
  logic rotated_valid;
  logic rotator_active;
  logic list_clear;
  logic slot_complete;

  acq_slice_control u_control (
    .clk             (clk),
    .rst_n           (rst_n),
    .slot_start      (slot_start),
    .slot            (slot),
    .last            (last),
    .broadcast_valid (broadcast_valid),
    .broadcast_first (broadcast_first),
    .slot_complete   (slot_complete),
    .rotated_valid   (rotated_valid),
    .rotator_active  (rotator_active),
    .list_clear      (list_clear),
    .done            (ctl_done)
  );

  // Gate the clocks of the rotators, the butterfly, the squarers and the list
  logic work_active;
  logic accumulator_active;
  logic list_active;
  logic rotator_clk;
  logic work_clk;
  logic squarer_clk;
  logic list_clk;

  acq_clock_gate u_rotator_gate (
    .clk       (clk),
    .enable    (rotator_active),
    .scan_en   (scan_en),
    .gated_clk (rotator_clk)
  );

  acq_clock_gate u_work_gate (
    .clk       (clk),
    .enable    (work_active),
    .scan_en   (scan_en),
    .gated_clk (work_clk)
  );

  acq_clock_gate u_squarer_gate (
    .clk       (clk),
    .enable    (accumulator_active),
    .scan_en   (scan_en),
    .gated_clk (squarer_clk)
  );

  acq_clock_gate u_list_gate (
    .clk       (clk),
    .enable    (list_active),
    .scan_en   (scan_en),
    .gated_clk (list_clk)
  );

  // Rotate each lane by the slot's Doppler phase
  logic [LANES-1:0][ROT_BITS-1:0] rotated_i;
  logic [LANES-1:0][ROT_BITS-1:0] rotated_q;

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    acq_rotator u_rotator (
      .clk       (rotator_clk),
      .rst_n     (rst_n),
      .chip      (broadcast_chip[j]),
      .step      (step[slot]),
      .rotated_i (rotated_i[j]),
      .rotated_q (rotated_q[j])
    );
  end

  // Run the transform passes
  logic final_valid;
  logic [LANES-1:0][FINAL_BITS-1:0] final_i;
  logic [LANES-1:0][FINAL_BITS-1:0] final_q;

  acq_work_buffer u_work_buffer (
    .clk           (clk),
    .gated_clk     (work_clk),
    .rst_n         (rst_n),
    .first_beat    (first_beat),
    .rotated_valid (rotated_valid),
    .rotated_i     (rotated_i),
    .rotated_q     (rotated_q),
    .final_valid   (final_valid),
    .final_i       (final_i),
    .final_q       (final_q),
    .active        (work_active)
  );

  // Square each point
  logic [LANES-1:0][ENERGY_BITS-1:0] energy;

  for (genvar j = 0; j < LANES; j++) begin : g_squarer
    acq_squarer u_squarer (
      .clk     (squarer_clk),
      .rst_n   (rst_n),
      .point_i (final_i[j]),
      .point_q (final_q[j]),
      .scale   (scale),
      .energy  (energy[j])
    );
  end

  // Accumulate over the dwell
  logic sum_valid;
  logic [LANES-1:0][ENERGY_BITS-1:0] sum;
  logic [WORK_ADDRESS_BITS-1:0] sum_word;

  acq_accumulator u_accumulator (
    .clk           (clk),
    .gated_clk     (squarer_clk),
    .rst_n         (rst_n),
    .slot_start    (slot_start),
    .slot          (slot),
    .first         (first),
    .final_valid   (final_valid),
    .energy        (energy),
    .sum_valid     (sum_valid),
    .sum           (sum),
    .sum_word      (sum_word),
    .slot_complete (slot_complete),
    .active        (accumulator_active)
  );

  // Keep the strongest candidates of the dwell's last period
  acq_cand_list u_cand_list (
    .clk        (clk),
    .gated_clk  (list_clk),
    .rst_n      (rst_n),
    .clear      (list_clear),
    .take       (sum_valid && last),
    .slot       (slot),
    .sum        (sum),
    .sum_word   (sum_word),
    .list_read  (list_read),
    .list_valid (list_valid),
    .list_data  (list_data),
    .active     (list_active)
  );

  // Tie the scan outputs until the chains are stitched in the layout
  assign scan_out = '0;

endmodule
