// Four-way candidate merge
module acq_candidate_merge
  import acq_pkg::*;
(
  input  logic                               clk,
  input  logic                               reset_n,
  input  logic                               scan_en,
  input  logic                               start,

  // slice lists
  output logic [SLICES-1:0]                  list_read,
  input  logic [SLICES-1:0]                  list_valid,
  input  logic [SLICES*LIST_BITS-1:0]        list_data,

  // ranks, strongest first
  output logic                               done,
  output logic                               busy,
  output logic [LIST_DEPTH-1:0]              rank_valid,
  output logic [LIST_DEPTH*ENERGY_BITS-1:0]  rank_energy,
  output logic [LIST_DEPTH*BIN_BITS-1:0]     rank_bin,
  output logic [LIST_DEPTH*INDEX_BITS-1:0]   rank_index
);

  // key: energy, then bin inverted, then index inverted, so the larger key ranks higher
  localparam int KEY_BITS = ENERGY_BITS + BIN_BITS + INDEX_BITS;

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    PAIRS,
    FINAL
  } state_type;

  state_type                   state;
  logic [SLICES-1:0]           returned_valid;
  logic [LIST_BITS-1:0]        returned_data [SLICES];
  logic [SLICES-1:0]           read_in_flight;
  logic [SLICES-1:0]           read_returning;
  logic [SLICES-1:0]           head_valid;
  logic [KEY_BITS-1:0]         head_key [SLICES];
  logic                        pair_valid [2];
  logic [KEY_BITS-1:0]         pair_key [2];
  logic [1:0]                  pair_slice [2];
  logic                        best_valid;
  logic [KEY_BITS-1:0]         best_key;
  logic [1:0]                  best_slice;
  logic [RANK_BITS-1:0]        rank;
  logic [SLICES-1:0]           read_request;
  logic [LIST_DEPTH-1:0]       next_rank_valid;

  // Register the slice outputs
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      returned_valid <= '0;
      for (int k = 0; k < SLICES; k++) begin
        returned_data[k] <= '0;
      end
    end else begin
      returned_valid <= list_valid;
      for (int k = 0; k < SLICES; k++) begin
        returned_data[k] <= list_data[LIST_BITS*k +: LIST_BITS];
      end
    end
  end

  // Track reads on their way
  // A read leaves on list_read, the slice answers one cycle later, and the answer is registered here.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      list_read <= '0;
      read_in_flight <= '0;
      read_returning <= '0;
    end else begin
      list_read <= read_request;
      read_in_flight <= list_read;
      read_returning <= read_in_flight;
    end
  end

  // Load each head as its read returns
  // The bin is the slice number over the list's slot.
  for (genvar k = 0; k < SLICES; k++) begin : gen_head
    logic head_clk;

    // Open the gate in reset as well

    // The bank's asynchronous reset then also sees clock edges, so it holds in a simulation that starts

    // with the reset already low, where no reset edge arrives.

    acq_clock_gate u_head_gate (
      .clk       (clk),
      .enable    (read_returning[k] || !reset_n),
      .scan_en   (scan_en),
      .gated_clk (head_clk)
    );

    always_ff @(posedge head_clk or negedge reset_n) begin
      if (!reset_n) begin
        head_valid[k] <= 1'b0;
        head_key[k] <= '0;
      end else begin
        head_valid[k] <= returned_valid[k];
        head_key[k] <= {returned_data[k][LIST_BITS-1 -: ENERGY_BITS], ~2'(k), ~returned_data[k][INDEX_BITS +: 2], ~returned_data[k][INDEX_BITS-1:0]};
      end
    end

    // Check that the head is clocked only as its read returns
    assert property (@(posedge head_clk) disable iff (scan_en !== 1'b0 || reset_n !== 1'b1) !reset_n || (read_returning[k]));
  end

  // Compare the heads in pairs
  logic pair_load;
  logic pair_clk;

  assign pair_load = state == PAIRS;

  acq_clock_gate u_pair_gate (
    .clk       (clk),
    .enable    (pair_load || !reset_n),
    .scan_en   (scan_en),
    .gated_clk (pair_clk)
  );

  always_ff @(posedge pair_clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int p = 0; p < 2; p++) begin
        pair_valid[p] <= 1'b0;
        pair_key[p] <= '0;
        pair_slice[p] <= '0;
      end
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (head_valid[2*p] && (!head_valid[2*p+1] || head_key[2*p] > head_key[2*p+1])) begin
          pair_valid[p] <= 1'b1;
          pair_key[p] <= head_key[2*p];
          pair_slice[p] <= 2'(2 * p);
        end else begin
          pair_valid[p] <= head_valid[2*p+1];
          pair_key[p] <= head_key[2*p+1];
          pair_slice[p] <= 2'(2 * p + 1);
        end
      end
    end
  end

  // Pick the strongest head
  always_comb begin
    if (pair_valid[0] && (!pair_valid[1] || pair_key[0] > pair_key[1])) begin
      best_valid = 1'b1;
      best_key = pair_key[0];
      best_slice = pair_slice[0];
    end else begin
      best_valid = pair_valid[1];
      best_key = pair_key[1];
      best_slice = pair_slice[1];
    end
  end

  // Step the merge
  // Each rank reads the winning slice's next entry and waits for it before the next comparison.
  // The last rank reads nothing more, so no slice is read over eight times.
  always_comb begin
    read_request = '0;
    if (state == IDLE && start) begin
      read_request = '1;
    end else if (state == FINAL && best_valid && rank != RANK_BITS'(LIST_DEPTH - 1)) begin
      read_request[best_slice] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      state <= IDLE;
      rank <= '0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= WAIT;
            rank <= '0;
          end
        end
        WAIT: begin
          if (list_read == '0 && read_in_flight == '0 && read_returning == '0) begin
            state <= PAIRS;
          end
        end
        PAIRS: begin
          state <= FINAL;
        end
        FINAL: begin
          rank <= rank + 1'b1;
          if (rank == RANK_BITS'(LIST_DEPTH - 1) || !best_valid) begin
            state <= IDLE;
            done <= 1'b1;
          end else begin
            state <= WAIT;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign busy = state != IDLE;

  // Record each rank
  // The next flags start from the registers' own, so no selection leaves a value open.
  always_comb begin
    next_rank_valid = rank_valid;
    if (state == IDLE && start) begin
      next_rank_valid = '0;
    end else if (state == FINAL) begin
      next_rank_valid[rank] = best_valid;
    end
  end

  // Clock the flags only at a start or a rank
  // Elsewhere the next flags are the registers' own.
  logic valid_load;
  logic valid_clk;

  assign valid_load = (state == IDLE && start) || state == FINAL;

  acq_clock_gate u_valid_gate (
    .clk       (clk),
    .enable    (valid_load || !reset_n),
    .scan_en   (scan_en),
    .gated_clk (valid_clk)
  );

  always_ff @(posedge valid_clk or negedge reset_n) begin
    if (!reset_n) begin
      rank_valid <= '0;
    end else begin
      rank_valid <= next_rank_valid;
    end
  end

  // Keep the candidate of each rank
  // Each rank has its own gate, opened in state FINAL when its number matches.
  for (genvar r = 0; r < LIST_DEPTH; r++) begin : gen_rank
    logic rank_load;
    logic rank_clk;

    assign rank_load = state == FINAL && rank == RANK_BITS'(r);

    acq_clock_gate u_rank_gate (
      .clk       (clk),
      .enable    (rank_load || !reset_n),
      .scan_en   (scan_en),
      .gated_clk (rank_clk)
    );

    always_ff @(posedge rank_clk or negedge reset_n) begin
      if (!reset_n) begin
        rank_energy[ENERGY_BITS*r +: ENERGY_BITS] <= '0;
        rank_bin[BIN_BITS*r +: BIN_BITS] <= '0;
        rank_index[INDEX_BITS*r +: INDEX_BITS] <= '0;
      end else begin
        rank_energy[ENERGY_BITS*r +: ENERGY_BITS] <= best_key[KEY_BITS-1 -: ENERGY_BITS];
        rank_bin[BIN_BITS*r +: BIN_BITS] <= ~best_key[INDEX_BITS +: BIN_BITS];
        rank_index[INDEX_BITS*r +: INDEX_BITS] <= ~best_key[INDEX_BITS-1:0];
      end
    end

    // Check that the rank is clocked only when it is written
    assert property (@(posedge rank_clk) disable iff (scan_en !== 1'b0 || reset_n !== 1'b1)
      !reset_n || (state == FINAL && rank == RANK_BITS'(r)));
  end

  // Check that the pair and flag banks are clocked only when they load
  assert property (@(posedge pair_clk) disable iff (scan_en !== 1'b0 || reset_n !== 1'b1) !reset_n || (state == PAIRS));
  assert property (@(posedge valid_clk) disable iff (scan_en !== 1'b0 || reset_n !== 1'b1)
    !reset_n || ((state == IDLE && start) || state == FINAL));

endmodule
