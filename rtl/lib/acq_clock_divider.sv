// Clock divider by two
module acq_clock_divider (
  input  logic clk,
  input  logic run,
  output logic clock_out,
  output logic rise_next
);

  logic divided;

  // Toggle while running
  // The stop enters through D, not the reset, so the output never gives a short pulse. The next value
  // also tells the logic on clk which edges raise the output.
  assign rise_next = !divided && run;

  always_ff @(posedge clk) begin
    divided <= rise_next;
  end

  // Drive through a kit buffer, where the generated clock is defined
  sg13g2_buf_4 u_buffer (
    .A (divided),
    .X (clock_out)
  );

endmodule
