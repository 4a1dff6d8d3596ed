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

endmodule
