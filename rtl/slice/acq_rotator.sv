// Doppler rotator, one lane
module acq_rotator
  import acq_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [LANE_BITS-1:0]       chip,
  input  logic [STEP_BITS-1:0]       step,
  output logic signed [ROT_BITS-1:0] rotated_i,
  output logic signed [ROT_BITS-1:0] rotated_q
);

  localparam int TABLE_BITS = 7;
  localparam int SUM_BITS = 11;
  localparam int SPLIT = INDEX_BITS / 2;
  localparam int HIGH_BITS = STEP_BITS - SPLIT;

  // Return round(32 cos(2 pi m / 64)) from a quarter table
  function automatic logic signed [TABLE_BITS-1:0] cosine(input logic [5:0] m);
    logic [4:0] folded;
    logic [5:0] magnitude;
    folded = m[4] ? 5'(5'd16 - {1'b0, m[3:0]}) : {1'b0, m[3:0]};
    case (folded)
      5'd0:    magnitude = 6'd32;
      5'd1:    magnitude = 6'd32;
      5'd2:    magnitude = 6'd31;
      5'd3:    magnitude = 6'd31;
      5'd4:    magnitude = 6'd30;
      5'd5:    magnitude = 6'd28;
      5'd6:    magnitude = 6'd27;
      5'd7:    magnitude = 6'd25;
      5'd8:    magnitude = 6'd23;
      5'd9:    magnitude = 6'd20;
      5'd10:   magnitude = 6'd18;
      5'd11:   magnitude = 6'd15;
      5'd12:   magnitude = 6'd12;
      5'd13:   magnitude = 6'd9;
      5'd14:   magnitude = 6'd6;
      5'd15:   magnitude = 6'd3;
      default: magnitude = 6'd0;
    endcase
    if (m[5] ^ m[4]) begin
      cosine = -signed'({1'b0, magnitude});
    end else begin
      cosine = signed'({1'b0, magnitude});
    end
  endfunction

  // Split the chip
  logic [INDEX_BITS-1:0] chip_index;
  logic signed [CHIP_BITS-1:0] chip_i;
  logic signed [CHIP_BITS-1:0] chip_q;

  assign chip_index = chip[LANE_BITS-1 -: INDEX_BITS];
  assign chip_i = chip[2*CHIP_BITS-1 -: CHIP_BITS];
  assign chip_q = chip[CHIP_BITS-1:0];

  // Multiply index halves by the step, modulo 2^16
  logic [STEP_BITS-1:0] product_low;
  logic [HIGH_BITS-1:0] product_high;
  logic signed [CHIP_BITS-1:0] delayed_i_1;
  logic signed [CHIP_BITS-1:0] delayed_q_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_low <= '0;
      product_high <= '0;
      delayed_i_1 <= '0;
      delayed_q_1 <= '0;
    end else begin
      product_low <= STEP_BITS'(chip_index[SPLIT-1:0] * step);
      product_high <= HIGH_BITS'(chip_index[INDEX_BITS-1:SPLIT] * step[HIGH_BITS-1:0]);
      delayed_i_1 <= chip_i;
      delayed_q_1 <= chip_q;
    end
  end

  // Add the halves and look up cosine and sine
  logic [STEP_BITS-1:0] phase;
  logic [5:0] table_index;
  logic signed [TABLE_BITS-1:0] cosine_value;
  logic signed [TABLE_BITS-1:0] sine_value;
  logic signed [CHIP_BITS-1:0] delayed_i_2;
  logic signed [CHIP_BITS-1:0] delayed_q_2;

  assign phase = product_low + {product_high, {SPLIT{1'b0}}};
  assign table_index = 6'(phase >> (STEP_BITS - 6));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cosine_value <= '0;
      sine_value <= '0;
      delayed_i_2 <= '0;
      delayed_q_2 <= '0;
    end else begin
      cosine_value <= cosine(table_index);
      sine_value <= cosine(6'(table_index - 6'd16));
      delayed_i_2 <= delayed_i_1;
      delayed_q_2 <= delayed_q_1;
    end
  end

  // Rotate and round to seven bits
  logic signed [SUM_BITS-1:0] sum_i;
  logic signed [SUM_BITS-1:0] sum_q;

  assign sum_i = delayed_i_2 * cosine_value + delayed_q_2 * sine_value + signed'(SUM_BITS'(4));
  assign sum_q = delayed_q_2 * cosine_value - delayed_i_2 * sine_value + signed'(SUM_BITS'(4));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotated_i <= '0;
      rotated_q <= '0;
    end else begin
      rotated_i <= ROT_BITS'(sum_i >>> 3);
      rotated_q <= ROT_BITS'(sum_q >>> 3);
    end
  end

endmodule
