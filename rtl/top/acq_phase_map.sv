// Transform index to code phase
module acq_phase_map
  import acq_pkg::*;
(
  input  logic                               clk,
  input  logic                               reset_n,
  input  logic                               start,
  input  logic [INDEX_BITS-1:0]              taps,
  input  logic [LIST_DEPTH*INDEX_BITS-1:0]   rank_index,
  output logic                               done,
  output logic                               busy,
  output logic [LIST_DEPTH*INDEX_BITS-1:0]   rank_phase
);

  logic [INDEX_BITS-1:0] state;
  logic [INDEX_BITS-1:0] phase;

  // Run the transposed LFSR through every code phase
  // State t[p] is the transform index of code phase p, so each match gives a rank its phase.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      state <= MAP_START;
      phase <= '0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy <= 1'b1;
        state <= MAP_START;
        phase <= '0;
      end else if (busy) begin
        state <= (state >> 1) ^ (state[0] ? taps : '0);
        phase <= phase + 1'b1;
        if (phase == INDEX_BITS'(CODE_LENGTH - 1)) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  // Compare every rank at once
  for (genvar r = 0; r < LIST_DEPTH; r++) begin : gen_rank
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        rank_phase[INDEX_BITS*r +: INDEX_BITS] <= '0;
      end else if (start) begin
        rank_phase[INDEX_BITS*r +: INDEX_BITS] <= '0;
      end else if (busy && state == rank_index[INDEX_BITS*r +: INDEX_BITS]) begin
        rank_phase[INDEX_BITS*r +: INDEX_BITS] <= phase;
      end
    end
  end

endmodule
