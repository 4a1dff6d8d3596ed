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

  localparam int MAGNITUDE_BITS = FINAL_BITS - 1;
  localparam int HALF_BITS = MAGNITUDE_BITS / 2;

  // Take magnitudes
  // The transform keeps every value within +-65,535, so a magnitude fits in 16 bits.
  logic [MAGNITUDE_BITS-1:0] magnitude_i;
  logic [MAGNITUDE_BITS-1:0] magnitude_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_i <= '0;
      magnitude_q <= '0;
    end else begin
      magnitude_i <= MAGNITUDE_BITS'(point_i[FINAL_BITS-1] ? -point_i : point_i);
      magnitude_q <= MAGNITUDE_BITS'(point_q[FINAL_BITS-1] ? -point_q : point_q);
    end
  end

  // Form the partial products of each square
  logic [MAGNITUDE_BITS-1:0] high_square_i;
  logic [MAGNITUDE_BITS-1:0] cross_i;
  logic [MAGNITUDE_BITS-1:0] low_square_i;
  logic [MAGNITUDE_BITS-1:0] high_square_q;
  logic [MAGNITUDE_BITS-1:0] cross_q;
  logic [MAGNITUDE_BITS-1:0] low_square_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      high_square_i <= '0;
      cross_i <= '0;
      low_square_i <= '0;
      high_square_q <= '0;
      cross_q <= '0;
      low_square_q <= '0;
    end else begin
      high_square_i <= magnitude_i[MAGNITUDE_BITS-1:HALF_BITS] * magnitude_i[MAGNITUDE_BITS-1:HALF_BITS];
      cross_i <= magnitude_i[MAGNITUDE_BITS-1:HALF_BITS] * magnitude_i[HALF_BITS-1:0];
      low_square_i <= magnitude_i[HALF_BITS-1:0] * magnitude_i[HALF_BITS-1:0];
      high_square_q <= magnitude_q[MAGNITUDE_BITS-1:HALF_BITS] * magnitude_q[MAGNITUDE_BITS-1:HALF_BITS];
      cross_q <= magnitude_q[MAGNITUDE_BITS-1:HALF_BITS] * magnitude_q[HALF_BITS-1:0];
      low_square_q <= magnitude_q[HALF_BITS-1:0] * magnitude_q[HALF_BITS-1:0];
    end
  end

  // Sum both squares
  logic [POWER_BITS-1:0] power;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power <= '0;
    end else begin
      power <= POWER_BITS'({high_square_i, low_square_i})
             + POWER_BITS'({cross_i, {HALF_BITS+1{1'b0}}})
             + POWER_BITS'({high_square_q, low_square_q})
             + POWER_BITS'({cross_q, {HALF_BITS+1{1'b0}}});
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
