// Register probes for the bank activity run

(* techmap_celltype = "$dff" *)
module probe_map_dff (CLK, D, Q);
  parameter WIDTH = 1;
  parameter CLK_POLARITY = 1'b1;
  parameter _TECHMAP_CELLNAME_ = "";
  input CLK;
  input [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;

  bank_probe #(.NAME(_TECHMAP_CELLNAME_), .WIDTH(WIDTH), .CLK_POLARITY(CLK_POLARITY), .HAS_ENABLE(0),
               .HAS_RESET(0)) _TECHMAP_REPLACE_ (.clk(CLK), .reset(1'b0), .enable(1'b1), .d(D), .q(Q));
endmodule

(* techmap_celltype = "$dffe" *)
module probe_map_dffe (CLK, EN, D, Q);
  parameter WIDTH = 1;
  parameter CLK_POLARITY = 1'b1;
  parameter EN_POLARITY = 1'b1;
  parameter _TECHMAP_CELLNAME_ = "";
  input CLK;
  input EN;
  input [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;

  bank_probe #(.NAME(_TECHMAP_CELLNAME_), .WIDTH(WIDTH), .CLK_POLARITY(CLK_POLARITY), .HAS_ENABLE(1),
               .HAS_RESET(0)) _TECHMAP_REPLACE_ (.clk(CLK), .reset(1'b0), .enable(EN == EN_POLARITY), .d(D), .q(Q));
endmodule

(* techmap_celltype = "$adff" *)
module probe_map_adff (CLK, ARST, D, Q);
  parameter WIDTH = 1;
  parameter CLK_POLARITY = 1'b1;
  parameter ARST_POLARITY = 1'b1;
  parameter ARST_VALUE = 0;
  parameter _TECHMAP_CELLNAME_ = "";
  input CLK;
  input ARST;
  input [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;

  bank_probe #(.NAME(_TECHMAP_CELLNAME_), .WIDTH(WIDTH), .CLK_POLARITY(CLK_POLARITY), .HAS_ENABLE(0),
               .HAS_RESET(1), .RESET_VALUE(ARST_VALUE)) _TECHMAP_REPLACE_ (.clk(CLK), .reset(ARST == ARST_POLARITY),
               .enable(1'b1), .d(D), .q(Q));
endmodule

(* techmap_celltype = "$adffe" *)
module probe_map_adffe (CLK, ARST, EN, D, Q);
  parameter WIDTH = 1;
  parameter CLK_POLARITY = 1'b1;
  parameter EN_POLARITY = 1'b1;
  parameter ARST_POLARITY = 1'b1;
  parameter ARST_VALUE = 0;
  parameter _TECHMAP_CELLNAME_ = "";
  input CLK;
  input ARST;
  input EN;
  input [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;

  bank_probe #(.NAME(_TECHMAP_CELLNAME_), .WIDTH(WIDTH), .CLK_POLARITY(CLK_POLARITY), .HAS_ENABLE(1),
               .HAS_RESET(1), .RESET_VALUE(ARST_VALUE)) _TECHMAP_REPLACE_ (.clk(CLK), .reset(ARST == ARST_POLARITY),
               .enable(EN == EN_POLARITY), .d(D), .q(Q));
endmodule
