// Reset synchronizer
module acq_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic reset_in_n,
  output logic reset_out_n
);

  logic first_stage;
  logic second_stage;

  // Sample both edges of the reset
  // The stages have no reset of their own, so assertion reaches the domain only at a clock edge.
  always_ff @(posedge clk) begin
    first_stage <= reset_in_n;
    second_stage <= first_stage;
  end

  // Follow the pin in test mode
  assign reset_out_n = test_mode ? reset_in_n : second_stage;

endmodule
