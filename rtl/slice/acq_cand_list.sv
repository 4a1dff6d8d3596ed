// Candidate list
module acq_cand_list
  import acq_pkg::*;
(
  input  logic                                clk,
  input  logic                                gated_clk,
  input  logic                                rst_n,

  // new sums
  input  logic                                clear,
  input  logic                                take,
  input  logic [1:0]                          slot,
  input  logic [LANES-1:0][ENERGY_BITS-1:0]   sum,
  input  logic [WORK_ADDRESS_BITS-1:0]        sum_word,

  // read-out
  input  logic                                list_read,
  output logic                                list_valid,
  output logic [LIST_BITS-1:0]                list_data,

  // clock gate enable
  output logic                                active
);

  // Register the sums
  logic input_valid;
  logic [LANES-1:0][ENERGY_BITS-1:0] input_energy;
  logic [WORK_ADDRESS_BITS-1:0] input_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= take;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      input_energy <= '0;
      input_word <= '0;
    end else begin
      input_energy <= sum;
      input_word <= sum_word;
    end
  end

  // Rank the four sums among themselves
  // Higher energy ranks first, and the lower index on a tie. Index 0 never enters.
  logic [LANES-1:0] input_usable;
  logic [LANES-1:0][LANES-1:0] ahead;
  logic [LANES-1:0][1:0] input_rank;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      input_usable[k] = input_valid && ({input_word, 2'(k)} != '0);
    end
    for (int k = 0; k < LANES; k++) begin
      for (int l = 0; l < LANES; l++) begin
        if (l < k) begin
          ahead[k][l] = input_usable[l] && (!input_usable[k] || input_energy[l] >= input_energy[k]);
        end else if (l > k) begin
          ahead[k][l] = !(input_usable[k] && (!input_usable[l] || input_energy[k] >= input_energy[l]));
        end else begin
          ahead[k][l] = 1'b0;
        end
      end
    end
    for (int k = 0; k < LANES; k++) begin
      input_rank[k] = 2'(ahead[k][0]) + 2'(ahead[k][1]) + 2'(ahead[k][2]) + 2'(ahead[k][3]);
    end
  end

  // Sort the sums by rank
  logic [LANES-1:0] sorted_valid;
  logic [LANES-1:0][ENERGY_BITS-1:0] sorted_energy;
  logic [LANES-1:0][INDEX_BITS-1:0] sorted_index;
  logic [LANES-1:0] next_sorted_valid;
  logic [LANES-1:0][ENERGY_BITS-1:0] next_sorted_energy;
  logic [LANES-1:0][INDEX_BITS-1:0] next_sorted_index;

  always_comb begin
    next_sorted_valid = '0;
    next_sorted_energy = '0;
    next_sorted_index = '0;
    for (int r = 0; r < LANES; r++) begin
      for (int k = 0; k < LANES; k++) begin
        if (input_rank[k] == 2'(r)) begin
          next_sorted_valid[r] = next_sorted_valid[r] | input_usable[k];
          next_sorted_energy[r] = next_sorted_energy[r] | input_energy[k];
          next_sorted_index[r] = next_sorted_index[r] | {input_word, 2'(k)};
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sorted_valid <= '0;
    end else begin
      sorted_valid <= next_sorted_valid;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      sorted_energy <= '0;
      sorted_index <= '0;
    end else begin
      sorted_energy <= next_sorted_energy;
      sorted_index <= next_sorted_index;
    end
  end

  // Compare every new sum with every entry
  // A new sum passes an entry only when strictly higher, so an equal entry keeps its place.
  logic [LIST_DEPTH-1:0] entry_valid;
  logic [LIST_DEPTH-1:0][LIST_BITS-1:0] entry;
  logic [LIST_DEPTH-1:0][LANES-1:0] passes;

  always_comb begin
    for (int j = 0; j < LIST_DEPTH; j++) begin
      for (int k = 0; k < LANES; k++) begin
        passes[j][k] = sorted_valid[k]
                     && (!entry_valid[j] || sorted_energy[k] > entry[j][LIST_BITS-1 -: ENERGY_BITS]);
      end
    end
  end

  // Merge into the list
  // Entry j moves down by the number of sums that pass it, and sum k lands below the entries that it
  // does not pass. Each place takes exactly one of them.
  logic [LIST_DEPTH-1:0][LANES:0] move;
  logic [LANES-1:0][LIST_DEPTH-1:0] land;
  logic [LANES-1:0][LIST_BITS-1:0] candidate;
  logic [LIST_DEPTH-1:0] merged_valid;
  logic [LIST_DEPTH-1:0][LIST_BITS-1:0] merged;

  always_comb begin
    for (int j = 0; j < LIST_DEPTH; j++) begin
      move[j][0] = !passes[j][0];
      for (int c = 1; c < LANES; c++) begin
        move[j][c] = passes[j][c-1] && !passes[j][c];
      end
      move[j][LANES] = passes[j][LANES-1];
    end
    for (int k = 0; k < LANES; k++) begin
      land[k][0] = passes[0][k];
      for (int c = 1; c < LIST_DEPTH; c++) begin
        land[k][c] = !passes[c-1][k] && passes[c][k];
      end
      candidate[k] = {sorted_energy[k], slot, sorted_index[k]};
    end
  end

  always_comb begin
    merged_valid = '0;
    merged = '0;
    for (int p = 0; p < LIST_DEPTH; p++) begin
      for (int j = 0; j <= p; j++) begin
        if (p - j <= LANES) begin
          if (move[j][p-j]) begin
            merged_valid[p] = merged_valid[p] | entry_valid[j];
            merged[p] = merged[p] | entry[j];
          end
        end
      end
      for (int k = 0; k < LANES; k++) begin
        if (k <= p) begin
          if (land[k][p-k]) begin
            merged_valid[p] = 1'b1;
            merged[p] = merged[p] | candidate[k];
          end
        end
      end
    end
  end

  // Update the list: clear, merge, or advance after a read
  logic read_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= 1'b0;
    end else begin
      read_q <= list_read;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry <= '0;
    end else if (clear) begin
      entry_valid <= '0;
    end else if (|sorted_valid) begin
      entry_valid <= merged_valid;
      entry <= merged;
    end else if (read_q) begin
      entry_valid <= {1'b0, entry_valid[LIST_DEPTH-1:1]};
      entry <= {{LIST_BITS{1'b0}}, entry[LIST_DEPTH-1:1]};
    end
  end

  assign active = clear || take || input_valid || (|sorted_valid) || read_q;

  // Show the head a cycle after each read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_valid <= 1'b0;
    end else begin
      list_valid <= list_read && (read_q ? entry_valid[1] : entry_valid[0]);
    end
  end

  assign list_data = entry[0];

  // Count three reset edges for the checks
  // The synchronized reset is unknown for two edges after power-up. Only checks read this, so it has no cells.
  logic [1:0] reset_age = '0;

  always_ff @(posedge clk) begin
    if (!rst_n && reset_age < 2'd3) begin
      reset_age <= reset_age + 1'b1;
    end
  end

  // Check that the list stays sorted with its entries first
  for (genvar j = 1; j < LIST_DEPTH; j++) begin : g_order
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_age < 2'd3)
      entry_valid[j] |-> entry_valid[j-1] && entry[j-1][LIST_BITS-1 -: ENERGY_BITS] >= entry[j][LIST_BITS-1 -: ENERGY_BITS]);
  end

endmodule
