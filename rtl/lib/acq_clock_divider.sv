// Clock divider by two
module acq_clock_divider (
  input  logic clk,
  input  logic run,
  output logic clock_out
);

  logic divided;

  // Toggle while running
  // The stop enters through D, not the reset, so the output never gives a short pulse.
  always_ff @(posedge clk) begin
    divided <= !divided && run;
  end

  // Drive through a kit buffer, where the generated clock is defined
  sg13g2_buf_4 u_buffer (
    .A (divided),
    .X (clock_out)
  );

endmodule
