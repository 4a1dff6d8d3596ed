// Probe interface for synthesis
(* blackbox *)
module bank_probe (clk, reset, enable, d, q);
  parameter NAME = "";
  parameter WIDTH = 1;
  parameter CLK_POLARITY = 1'b1;
  parameter HAS_ENABLE = 1'b0;
  parameter HAS_RESET = 1'b0;
  parameter RESET_VALUE = 0;
  input clk;
  input reset;
  input enable;
  input [WIDTH-1:0] d;
  output [WIDTH-1:0] q;
endmodule
