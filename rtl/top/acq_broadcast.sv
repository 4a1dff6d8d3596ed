// Broadcast to the slices
module acq_broadcast
  import acq_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset_n,
  input  logic                              scan_en,

  // beats as issued to the chip buffer
  input  logic                              issue_valid,
  input  logic                              issue_first,
  input  logic [1:0]                        issue_slot,
  input  logic                              issue_period_first,
  input  logic                              issue_period_last,
  input  logic                              read_pair,
  input  logic [4*2*LANE_BITS-1:0]          pin_data,

  // configuration of the dwell being processed
  input  logic                              config_load,
  input  logic [BINS*STEP_BITS-1:0]         steps,
  input  logic [SCALE_BITS-1:0]             scale,

  // slice ports
  output logic [SLICES-1:0]                 bc_valid,
  output logic [SLICES-1:0]                 bc_first,
  output logic [SLICES*LANES*LANE_BITS-1:0] bc_chip,
  output logic [SLICES-1:0]                 ctl_start,
  output logic [2*SLICES-1:0]               ctl_slot,
  output logic [SLICES-1:0]                 ctl_first,
  output logic [SLICES-1:0]                 ctl_last,
  output logic [SLICES*64-1:0]              cfg_step,
  output logic [SLICES*SCALE_BITS-1:0]      cfg_scale
);

  localparam int CONTROL_BITS = 6;
  localparam int BEAT_BITS = LANES * LANE_BITS;

  logic [CONTROL_BITS-1:0] issue_control;
  logic [CONTROL_BITS-1:0] request_control;
  logic [CONTROL_BITS-1:0] access_control;
  logic [CONTROL_BITS-1:0] pin_control;
  logic [CONTROL_BITS-1:0] fanout_control;
  logic [BEAT_BITS-1:0]    pair_beat;
  logic [BEAT_BITS-1:0]    fanout_beat;

  // Carry the control beside the data
  // The stages match the SRAM input register, the SRAM access and the pin register.
  assign issue_control = {issue_valid, issue_first, issue_slot, issue_period_first, issue_period_last};

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      request_control <= '0;
      access_control <= '0;
      pin_control <= '0;
    end else begin
      request_control <= issue_control;
      access_control <= request_control;
      pin_control <= access_control;
    end
  end

  // Select the pair being read
  // Lane j of beat i is Walsh address i + 256 j, which lies in SRAM j/2 of the pair, half j%2.
  assign pair_beat = read_pair ? pin_data[4*LANE_BITS +: BEAT_BITS] : pin_data[0 +: BEAT_BITS];

  // Register the fan-out stage
  // Position 0 is never written, so lane 0 of beat 0 is forced to zero here.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      fanout_control <= '0;
      fanout_beat <= '0;
    end else begin
      fanout_control <= pin_control;
      fanout_beat[BEAT_BITS-1:LANE_BITS] <= pair_beat[BEAT_BITS-1:LANE_BITS];
      fanout_beat[LANE_BITS-1:0] <= pin_control[4] ? '0 : pair_beat[LANE_BITS-1:0];
    end
  end

  // Repeat above each slice
  for (genvar k = 0; k < SLICES; k++) begin : gen_repeater
    logic                    start;
    logic [CONTROL_BITS-1:0] control;

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        control <= '0;
        bc_chip[BEAT_BITS*k +: BEAT_BITS] <= '0;
      end else begin
        control <= fanout_control;
        bc_chip[BEAT_BITS*k +: BEAT_BITS] <= fanout_beat;
      end
    end

    assign start = control[4];
    assign bc_valid[k] = control[5];
    assign bc_first[k] = start;
    assign ctl_start[k] = start;
    assign ctl_slot[2*k +: 2] = control[3:2];
    assign ctl_first[k] = control[1];
    assign ctl_last[k] = control[0];

    // Hold the slice's bin steps and scale for the dwell
    // Each slice's copy has its own gate, placed above that slice.
    logic config_clk;

    // Open the gate in reset as well

    // The bank's asynchronous reset then also sees clock edges, so it holds in a simulation that starts

    // with the reset already low, where no reset edge arrives.

    acq_clock_gate u_config_gate (
      .clk       (clk),
      .enable    (config_load || !reset_n),
      .scan_en   (scan_en),
      .gated_clk (config_clk)
    );

    always_ff @(posedge config_clk or negedge reset_n) begin
      if (!reset_n) begin
        cfg_step[64*k +: 64] <= '0;
        cfg_scale[SCALE_BITS*k +: SCALE_BITS] <= '0;
      end else begin
        cfg_step[64*k +: 64] <= steps[64*k +: 64];
        cfg_scale[SCALE_BITS*k +: SCALE_BITS] <= scale;
      end
    end

    // Check that the copy is clocked only with a load
    assert property (@(posedge config_clk) disable iff (scan_en !== 1'b0 || reset_n !== 1'b1) !reset_n || (config_load));
  end

endmodule
