// Slice control
module acq_slice_control
  import acq_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  // slot
  input  logic       slot_start,
  input  logic [1:0] slot,
  input  logic       last,
  input  logic       broadcast_valid,
  input  logic       broadcast_first,
  input  logic       slot_complete,

  // sequencing
  output logic       rotated_valid,
  output logic       rotator_active,
  output logic       list_clear,
  output logic       done
);

  localparam int ROTATOR_STAGES = 3;
  localparam int LIST_STAGES = 2;

  // Follow chips through the rotators
  logic [ROTATOR_STAGES-1:0] rotator_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotator_valid <= '0;
    end else begin
      rotator_valid <= {rotator_valid[ROTATOR_STAGES-2:0], broadcast_valid};
    end
  end

  assign rotated_valid = rotator_valid[ROTATOR_STAGES-1];
  assign rotator_active = broadcast_valid || (|rotator_valid[ROTATOR_STAGES-2:0]);

  // Clear the list at slot 0 of a dwell's last period
  assign list_clear = slot_start && last && (slot == 2'd0);

  // Report done once the last sums have passed through the list
  logic [LIST_STAGES-1:0] complete_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      complete_delay <= '0;
      done <= 1'b0;
    end else begin
      complete_delay <= {complete_delay[LIST_STAGES-2:0], slot_complete};
      done <= complete_delay[LIST_STAGES-1];
    end
  end

  // Count three reset edges, then the checks' past depth
  // The synchronized reset is unknown for two edges after power-up. Only checks read this, so it has no cells.
  logic [2:0] reset_age = '0;

  always_ff @(posedge clk) begin
    if (reset_age < 3'd4 && (!rst_n || reset_age >= 3'd3)) begin
      reset_age <= reset_age + 1'b1;
    end
  end

  // Keep the slot starts since the last reset
  // Only checks read this, so it has no cells. A shift of one wide word keeps the simulator fast. Clear it
  // in every reset, because a start from before a reset would expect beats that the reset has removed.
  logic [BEATS-1:0] start_history = '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_history <= '0;
    end else begin
      start_history <= {start_history[BEATS-2:0], slot_start};
    end
  end

  // Check the broadcast: beat 0 with the start, then 256 beats without a gap
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_age < 3'd3)
    slot_start == (broadcast_valid && broadcast_first));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_age < 3'd4)
    broadcast_valid && !broadcast_first |-> $past(broadcast_valid));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_age < 3'd3)
    start_history[BEATS-2] |-> broadcast_valid);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_age < 3'd3)
    start_history[BEATS-1] |-> !broadcast_valid);

endmodule
