// Transform index to code phase
module acq_phase_map
  import acq_pkg::*;
(
  input  logic                               clk,
  input  logic                               reset_n,
  input  logic                               scan_en,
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
    end else begin
      done <= 1'b0;
      if (start) begin
        busy <= 1'b1;
      end else if (busy && phase == INDEX_BITS'(CODE_LENGTH - 1)) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  // Clock the LFSR and phase count only while mapping
  logic step_load;
  logic step_clk;

  assign step_load = start || busy;

  // Open the gate in reset as well

  // The bank's asynchronous reset then also sees clock edges, so it holds in a simulation that starts

  // with the reset already low, where no reset edge arrives.

  acq_clock_gate u_step_gate (
    .clk       (clk),
    .enable    (step_load || !reset_n),
    .scan_en   (scan_en),
    .gated_clk (step_clk)
  );

  always_ff @(posedge step_clk or negedge reset_n) begin
    if (!reset_n) begin
      state <= MAP_START;
      phase <= '0;
    end else if (start) begin
      state <= MAP_START;
      phase <= '0;
    end else begin
      state <= (state >> 1) ^ (state[0] ? taps : '0);
      phase <= phase + 1'b1;
    end
  end

  // Compare every rank at once
  // Each rank has its own gate, opened at a start or when its index comes up.
  for (genvar r = 0; r < LIST_DEPTH; r++) begin : gen_rank
    logic rank_load;
    logic rank_clk;

    assign rank_load = start || (busy && state == rank_index[INDEX_BITS*r +: INDEX_BITS]);

    acq_clock_gate u_rank_gate (
      .clk       (clk),
      .enable    (rank_load || !reset_n),
      .scan_en   (scan_en),
      .gated_clk (rank_clk)
    );

    always_ff @(posedge rank_clk or negedge reset_n) begin
      if (!reset_n) begin
        rank_phase[INDEX_BITS*r +: INDEX_BITS] <= '0;
      end else if (start) begin
        rank_phase[INDEX_BITS*r +: INDEX_BITS] <= '0;
      end else begin
        rank_phase[INDEX_BITS*r +: INDEX_BITS] <= phase;
      end
    end

    // Check that the rank is clocked only at a start or a match
    assert property (@(posedge rank_clk) disable iff (scan_en !== 1'b0 || reset_n !== 1'b1)
      !reset_n || (start || (busy && state == rank_index[INDEX_BITS*r +: INDEX_BITS])));
  end

  // Check that the LFSR is clocked only while mapping
  assert property (@(posedge step_clk) disable iff (scan_en !== 1'b0 || reset_n !== 1'b1) !reset_n || (start || busy));

endmodule
