// Record queue
module acq_record_queue
  import acq_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset_n,

  // records in
  input  logic                              push,
  input  logic                              push_empty,
  input  logic                              push_last,
  input  logic [RANK_BITS-1:0]              push_rank,
  input  logic [BIN_BITS-1:0]               push_bin,
  input  logic [INDEX_BITS-1:0]             push_phase,
  input  logic [ENERGY_BITS-1:0]            push_energy,
  input  logic [COUNT_BITS-1:0]             push_dwell,
  output logic [$clog2(QUEUE_DEPTH+1)-1:0]  count,

  // candidate stream
  output logic                              cand_valid,
  output logic [RECORD_BITS-1:0]            cand_data,
  input  logic                              cand_ready
);

  localparam int ENTRY_BITS = COUNT_BITS + 2 + RANK_BITS + BIN_BITS + INDEX_BITS + ENERGY_BITS;

  logic [ENTRY_BITS-1:0]   push_entry;
  logic [ENTRY_BITS-1:0]   entry [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0]  entry_valid;
  logic [QUEUE_DEPTH-1:0]  shifted_valid;
  logic [QUEUE_DEPTH-1:0]  load;
  logic                    pop;

  assign push_entry = {push_dwell, push_empty, push_last, push_rank, push_bin, push_phase, push_energy};

  // Shift toward the head
  // The head is entry 0, so the stream's valid and data come straight from registers.
  assign pop = entry_valid[0] && cand_ready;
  assign shifted_valid = pop ? {1'b0, entry_valid[QUEUE_DEPTH-1:1]} : entry_valid;

  // Load the first free entry after the shift
  always_comb begin
    for (int j = 0; j < QUEUE_DEPTH; j++) begin
      if (j == 0) begin
        load[j] = push && !shifted_valid[j];
      end else begin
        load[j] = push && !shifted_valid[j] && shifted_valid[j-1];
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      entry_valid <= '0;
      for (int j = 0; j < QUEUE_DEPTH; j++) begin
        entry[j] <= '0;
      end
    end else begin
      entry_valid <= shifted_valid | load;
      for (int j = 0; j < QUEUE_DEPTH; j++) begin
        if (load[j]) begin
          entry[j] <= push_entry;
        end else if (pop && j < QUEUE_DEPTH - 1) begin
          entry[j] <= entry[(j + 1) % QUEUE_DEPTH];
        end
      end
    end
  end

  // Count the records held
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      count <= '0;
    end else if (push && !pop) begin
      count <= count + 1'b1;
    end else if (pop && !push) begin
      count <= count - 1'b1;
    end
  end

  // Format the head record
  assign cand_valid = entry_valid[0];
  assign cand_data = {entry[0][ENTRY_BITS-1 -: COUNT_BITS], 6'b0, entry[0][ENTRY_BITS-COUNT_BITS-1 -: 2], 1'b0,
                      entry[0][ENTRY_BITS-COUNT_BITS-3 -: RANK_BITS + BIN_BITS], 6'b0, entry[0][INDEX_BITS+ENERGY_BITS-1:0]};

  // Check that the queue never overflows and takes each dwell whole
  // With the overflow check, a dwell whose records arrive back to back up to its last record is never split.
  property no_overflow;
    @(posedge clk) disable iff (!reset_n)
      push |-> !entry_valid[QUEUE_DEPTH-1] || pop;
  endproperty

  property dwell_whole;
    @(posedge clk) disable iff (!reset_n)
      push && !push_last |=> push && push_dwell == $past(push_dwell) && push_rank == $past(push_rank) + 1'b1;
  endproperty

  property count_matches;
    @(posedge clk) disable iff (!reset_n)
      count == $countones(entry_valid);
  endproperty

  assert property (no_overflow);
  assert property (dwell_whole);
  assert property (count_matches);

endmodule
