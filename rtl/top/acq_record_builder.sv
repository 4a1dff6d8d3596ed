// Threshold and record formatting
module acq_record_builder
  import acq_pkg::*;
(
  input  logic                               clk,
  input  logic                               reset_n,
  input  logic                               scan_en,
  input  logic                               start,

  // ranks of the dwell
  input  logic [LIST_DEPTH-1:0]              rank_valid,
  input  logic [LIST_DEPTH*ENERGY_BITS-1:0]  rank_energy,
  input  logic [LIST_DEPTH*BIN_BITS-1:0]     rank_bin,
  input  logic [LIST_DEPTH*INDEX_BITS-1:0]   rank_phase,
  input  logic [ENERGY_BITS-1:0]             threshold,
  input  logic [COUNT_BITS-1:0]              dwell,

  // record queue
  input  logic [$clog2(QUEUE_DEPTH+1)-1:0]   queue_count,
  output logic                               push,
  output logic                               push_empty,
  output logic                               push_last,
  output logic [RANK_BITS-1:0]               push_rank,
  output logic [BIN_BITS-1:0]                push_bin,
  output logic [INDEX_BITS-1:0]              push_phase,
  output logic [ENERGY_BITS-1:0]             push_energy,
  output logic [COUNT_BITS-1:0]              push_dwell,

  // status
  output logic                               busy,
  output logic                               drop_event
);

  localparam int NEED_BITS = $clog2(LIST_DEPTH + 1);
  localparam int FILL_BITS = $clog2(QUEUE_DEPTH + 1);

  typedef enum logic [1:0] {
    IDLE,
    QUALIFY,
    DECIDE,
    PUSH
  } state_type;

  state_type              state;
  logic [LIST_DEPTH-1:0]  qualified;
  logic [NEED_BITS-1:0]   qualified_count;
  logic                   none;
  logic [NEED_BITS-1:0]   needed;
  logic [RANK_BITS-1:0]   rank;

  // Count the records
  // Ranks are sorted, so the ranks at or above the threshold are always ranks 0 to R - 1.
  always_comb begin
    qualified_count = '0;
    for (int r = 0; r < LIST_DEPTH; r++) begin
      qualified_count = qualified_count + NEED_BITS'(qualified[r]);
    end
  end

  assign none = qualified_count == '0;
  assign needed = none ? NEED_BITS'(1) : qualified_count;

  // Take a dwell whole or drop it
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      state <= IDLE;
      rank <= '0;
      drop_event <= 1'b0;
    end else begin
      drop_event <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= QUALIFY;
          end
        end
        QUALIFY: begin
          state <= DECIDE;
        end
        DECIDE: begin
          rank <= '0;
          if (FILL_BITS'(needed) <= FILL_BITS'(QUEUE_DEPTH) - queue_count) begin
            state <= PUSH;
          end else begin
            state <= IDLE;
            drop_event <= 1'b1;
          end
        end
        PUSH: begin
          rank <= rank + 1'b1;
          if (push_last) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign busy = state != IDLE;

  // Qualify the ranks against the threshold
  logic qualify_load;
  logic qualify_clk;

  assign qualify_load = state == QUALIFY;

  // Open the gate in reset as well

  // The bank's asynchronous reset then also sees clock edges, so it holds in a simulation that starts

  // with the reset already low, where no reset edge arrives.

  acq_clock_gate u_qualify_gate (
    .clk       (clk),
    .enable    (qualify_load || !reset_n),
    .scan_en   (scan_en),
    .gated_clk (qualify_clk)
  );

  always_ff @(posedge qualify_clk or negedge reset_n) begin
    if (!reset_n) begin
      qualified <= '0;
    end else begin
      for (int r = 0; r < LIST_DEPTH; r++) begin
        qualified[r] <= rank_valid[r] && rank_energy[ENERGY_BITS*r +: ENERGY_BITS] >= threshold;
      end
    end
  end

  // Check that the flags are clocked only in state QUALIFY
  assert property (@(posedge qualify_clk) disable iff (scan_en !== 1'b0 || reset_n !== 1'b1) !reset_n || (state == QUALIFY));

  // Format one record a cycle
  assign push = state == PUSH;
  assign push_empty = none;
  assign push_last = NEED_BITS'(rank) == needed - 1'b1;
  assign push_rank = rank;
  assign push_bin = none ? '0 : rank_bin[BIN_BITS*rank +: BIN_BITS];
  assign push_phase = none ? '0 : rank_phase[INDEX_BITS*rank +: INDEX_BITS];
  assign push_energy = none ? '0 : rank_energy[ENERGY_BITS*rank +: ENERGY_BITS];
  assign push_dwell = dwell;

endmodule
