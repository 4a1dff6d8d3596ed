// Radix-4 Hadamard butterfly
module acq_butterfly
  import acq_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [3:0][WORK_BITS-1:0]  operand_i,
  input  logic [3:0][WORK_BITS-1:0]  operand_q,
  output logic [3:0][FINAL_BITS-1:0] result_i,
  output logic [3:0][FINAL_BITS-1:0] result_q
);

  localparam int SUM_BITS = WORK_BITS + 2;

  // Form a+b+c+d, a-b+c-d, a+b-c-d and a-b-c+d
  function automatic logic [3:0][FINAL_BITS-1:0] transform(input logic [3:0][WORK_BITS-1:0] operand);
    logic signed [SUM_BITS-1:0] a;
    logic signed [SUM_BITS-1:0] b;
    logic signed [SUM_BITS-1:0] c;
    logic signed [SUM_BITS-1:0] d;
    logic signed [SUM_BITS-1:0] sum_ab;
    logic signed [SUM_BITS-1:0] difference_ab;
    logic signed [SUM_BITS-1:0] sum_cd;
    logic signed [SUM_BITS-1:0] difference_cd;
    a = SUM_BITS'(signed'(operand[0]));
    b = SUM_BITS'(signed'(operand[1]));
    c = SUM_BITS'(signed'(operand[2]));
    d = SUM_BITS'(signed'(operand[3]));
    sum_ab = a + b;
    difference_ab = a - b;
    sum_cd = c + d;
    difference_cd = c - d;
    transform[0] = FINAL_BITS'(sum_ab + sum_cd);
    transform[1] = FINAL_BITS'(difference_ab + difference_cd);
    transform[2] = FINAL_BITS'(sum_ab - sum_cd);
    transform[3] = FINAL_BITS'(difference_ab - difference_cd);
  endfunction

  // Register the outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_i <= '0;
      result_q <= '0;
    end else begin
      result_i <= transform(operand_i);
      result_q <= transform(operand_q);
    end
  end

endmodule
