// Energy squarer, one lane
module acq_squarer
  import acq_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [FINAL_BITS-1:0]   point_i,
  input  logic [FINAL_BITS-1:0]   point_q,
  input  logic [SCALE_BITS-1:0]   scale,
  output logic [ENERGY_BITS-1:0]  energy
);

  localparam int LOW_BITS = 8;
  localparam int HIGH_BITS = FINAL_BITS - LOW_BITS;
  localparam int SQUARE_BITS = POWER_BITS - 1;
  localparam int CROSS_BITS = HIGH_BITS + LOW_BITS;

  // Form partial products of the signed high and unsigned low halves
  // Each value lies within +-65,535, so its square fits in 32 bits and the sums below may wrap at 2^32.
  logic [2*LOW_BITS-1:0] high_square_i;
  logic signed [CROSS_BITS-1:0] cross_i;
  logic [2*LOW_BITS-1:0] low_square_i;
  logic [2*LOW_BITS-1:0] high_square_q;
  logic signed [CROSS_BITS-1:0] cross_q;
  logic [2*LOW_BITS-1:0] low_square_q;

  logic signed [HIGH_BITS-1:0] high_i;
  logic signed [LOW_BITS:0] low_i;
  logic signed [HIGH_BITS-1:0] high_q;
  logic signed [LOW_BITS:0] low_q;

  assign high_i = signed'(point_i[FINAL_BITS-1:LOW_BITS]);
  assign low_i = signed'({1'b0, point_i[LOW_BITS-1:0]});
  assign high_q = signed'(point_q[FINAL_BITS-1:LOW_BITS]);
  assign low_q = signed'({1'b0, point_q[LOW_BITS-1:0]});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      high_square_i <= '0;
      cross_i <= '0;
      low_square_i <= '0;
      high_square_q <= '0;
      cross_q <= '0;
      low_square_q <= '0;
    end else begin
      high_square_i <= (2*LOW_BITS)'(high_i * high_i);
      cross_i <= high_i * low_i;
      low_square_i <= point_i[LOW_BITS-1:0] * point_i[LOW_BITS-1:0];
      high_square_q <= (2*LOW_BITS)'(high_q * high_q);
      cross_q <= high_q * low_q;
      low_square_q <= point_q[LOW_BITS-1:0] * point_q[LOW_BITS-1:0];
    end
  end

  // Add the partial products of each square
  logic [SQUARE_BITS-1:0] square_i;
  logic [SQUARE_BITS-1:0] square_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_i <= '0;
      square_q <= '0;
    end else begin
      square_i <= {high_square_i, low_square_i} + SQUARE_BITS'(signed'({cross_i, {LOW_BITS+1{1'b0}}}));
      square_q <= {high_square_q, low_square_q} + SQUARE_BITS'(signed'({cross_q, {LOW_BITS+1{1'b0}}}));
    end
  end

  // Sum both squares
  logic [POWER_BITS-1:0] power;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power <= '0;
    end else begin
      power <= POWER_BITS'(square_i) + POWER_BITS'(square_q);
    end
  end

  // Scale and saturate
  logic [POWER_BITS-1:0] scaled;

  assign scaled = power >> scale;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      energy <= '0;
    end else if (|scaled[POWER_BITS-1:ENERGY_BITS]) begin
      energy <= '1;
    end else begin
      energy <= scaled[ENERGY_BITS-1:0];
    end
  end

endmodule
