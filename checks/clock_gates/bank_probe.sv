// Register probe and kit cell models

// Count the edges and loads of one register
// Each probe prints one line when the run ends: its name, width, whether it has a load enable, the clock
// edges it saw, and the edges at which it loaded outside reset.
module bank_probe #(
  parameter string NAME = "",
  parameter int WIDTH = 1,
  parameter bit CLK_POLARITY = 1'b1,
  parameter bit HAS_ENABLE = 1'b0,
  parameter bit HAS_RESET = 1'b0,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             enable,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  longint edges = 0;
  longint loads = 0;
  wire active_clk = clk == CLK_POLARITY;

  always_ff @(posedge active_clk or posedge reset) begin
    if (reset) begin
      q <= RESET_VALUE;
    end else if (enable) begin
      q <= d;
    end
  end

  always @(posedge active_clk) begin
    edges <= edges + 1;
    if (enable && !reset) begin
      loads <= loads + 1;
    end
  end

  // Fold each bit into a signature at each core clock edge
  // Folding starts once the power-up reset is first released, so that two designs that hold the same
  // values from there on give equal signatures, bit by bit.
  int unsigned signature [WIDTH];
  logic folding = 1'b0;

  initial begin
    for (int i = 0; i < WIDTH; i++) begin
      signature[i] = 32'h811C_9DC5;
    end
  end

  always @(posedge gate_activity_tb.tb.dut.clk) begin
    if (gate_activity_tb.tb.dut.rst_n === 1'b1) begin
      folding <= 1'b1;
    end
    if (folding) begin
      for (int i = 0; i < WIDTH; i++) begin
        signature[i] = (signature[i] ^ {31'b0, q[i]}) * 32'd16777619;
      end
    end
  end

  final begin
    $display("bank %s %0d %0d %0d %0d", NAME, WIDTH, HAS_ENABLE, edges, loads);
    for (int i = 0; i < WIDTH; i++) begin
      $display("signature %s %0d %08h", NAME, i, signature[i]);
    end
  end

endmodule

// Latch clock gate with test enable, open while the clock is low
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic open_q;
  longint enabled = 0;
  longint disabled = 0;

  always_latch begin
    if (!CLK) begin
      open_q = GATE || SCE;
    end
  end

  assign GCLK = CLK && open_q;

  // Count the edges with the enable high and low, outside scan shift and reset
  // A gate also opens while its unit's reset is asserted, so edges count only from the third edge after
  // all three reset pins are high, when every synchronized reset has ended.
  int settled = 0;

  always @(posedge CLK) begin
    if (gate_activity_tb.tb.dut.rst_n === 1'b1 && gate_activity_tb.tb.dut.fe_rst_n === 1'b1 &&
        gate_activity_tb.tb.dut.axi_rst_n === 1'b1) begin
      settled <= settled + 1;
    end else begin
      settled <= 0;
    end
    if (!SCE && settled >= 3 && GATE === 1'b1) begin
      enabled <= enabled + 1;
    end else if (!SCE && settled >= 3 && GATE === 1'b0) begin
      disabled <= disabled + 1;
    end
  end

  final begin
    $display("gate %m %0d %0d", enabled, disabled);
  end

endmodule

// Clock multiplexer
module sg13g2_mux2_2 (
  input  logic A0,
  input  logic A1,
  input  logic S,
  output logic X
);

  assign X = S ? A1 : A0;

endmodule

// Clock buffer
module sg13g2_buf_4 (
  input  logic A,
  output logic X
);

  assign X = A;

endmodule
