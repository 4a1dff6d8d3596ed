// Record queue
module acq_record_queue
  import acq_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset_n,
  input  logic                              scan_en,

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
  localparam int STORE_DEPTH = QUEUE_DEPTH - 1;
  localparam int POINTER_BITS = $clog2(STORE_DEPTH);
  localparam int FILL_BITS = $clog2(QUEUE_DEPTH + 1);

  logic [ENTRY_BITS-1:0]    push_entry;
  logic [ENTRY_BITS-1:0]    entry [STORE_DEPTH];
  logic [POINTER_BITS-1:0]  write_pointer;
  logic [POINTER_BITS-1:0]  read_pointer;
  logic [FILL_BITS-1:0]     stored;
  logic [ENTRY_BITS-1:0]    oldest;
  logic [ENTRY_BITS-1:0]    head;
  logic                     move;

  assign push_entry = {push_dwell, push_empty, push_last, push_rank, push_bin, push_phase, push_energy};

  // Store every record first
  // The output register is the sixteenth place, and cand_ready reaches only that register and the read side.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_pointer <= '0;
    end else if (push) begin
      write_pointer <= write_pointer == POINTER_BITS'(STORE_DEPTH - 1) ? '0 : write_pointer + 1'b1;
    end
  end

  // Clock each entry only when it is written
  for (genvar j = 0; j < STORE_DEPTH; j++) begin : gen_entry
    logic entry_load;
    logic entry_clk;

    assign entry_load = push && write_pointer == POINTER_BITS'(j);

    // Open the gate in reset as well

    // The bank's asynchronous reset then also sees clock edges, so it holds in a simulation that starts

    // with the reset already low, where no reset edge arrives.

    acq_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (entry_load || !reset_n),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge reset_n) begin
      if (!reset_n) begin
        entry[j] <= '0;
      end else begin
        entry[j] <= push_entry;
      end
    end

    // Check that the entry is clocked only when written
    assert property (@(posedge entry_clk) disable iff (scan_en !== 1'b0 || reset_n !== 1'b1)
      !reset_n || (push && write_pointer == POINTER_BITS'(j)));
  end

  // Read the oldest record
  // The pointer wraps after entry 14, so it never holds 15; that code reads entry 14, and no read passes the end.
  always_comb begin
    oldest = entry[STORE_DEPTH-1];
    for (int j = 0; j < STORE_DEPTH - 1; j++) begin
      if (read_pointer == POINTER_BITS'(j)) begin
        oldest = entry[j];
      end
    end
  end

  // Move the oldest record to the stream
  assign move = stored != '0 && (!cand_valid || cand_ready);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_pointer <= '0;
      cand_valid <= 1'b0;
      head <= '0;
    end else begin
      if (move) begin
        read_pointer <= read_pointer == POINTER_BITS'(STORE_DEPTH - 1) ? '0 : read_pointer + 1'b1;
        head <= oldest;
        cand_valid <= 1'b1;
      end else if (cand_ready) begin
        cand_valid <= 1'b0;
      end
    end
  end

  // Count the records held
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stored <= '0;
    end else if (push != move) begin
      stored <= push ? stored + 1'b1 : stored - 1'b1;
    end
  end

  assign count = stored + FILL_BITS'(cand_valid);

  // Format the head record
  assign cand_data = {head[ENTRY_BITS-1 -: COUNT_BITS], 6'b0, head[ENTRY_BITS-COUNT_BITS-1 -: 2], 1'b0,
                      head[ENTRY_BITS-COUNT_BITS-3 -: RANK_BITS + BIN_BITS], 6'b0, head[INDEX_BITS+ENERGY_BITS-1:0]};

  // Count three reset edges, then the checks' past depth
  // The synchronized reset is unknown for two edges after power-up. Only checks read this, so it has no cells.
  logic [2:0] reset_age = '0;

  always_ff @(posedge clk) begin
    if (reset_age < 3'd4 && (!reset_n || reset_age >= 3'd3)) begin
      reset_age <= reset_age + 1'b1;
    end
  end

  // Check that the queue never overflows and takes each dwell whole
  // With the overflow check, a dwell whose records arrive back to back up to its last record is never split.
  property no_overflow;
    @(posedge clk) disable iff (reset_n !== 1'b1 || reset_age < 3'd3)
      push |-> stored < FILL_BITS'(STORE_DEPTH) || move;
  endproperty

  property dwell_whole;
    @(posedge clk) disable iff (reset_n !== 1'b1 || reset_age < 3'd4)
      push && !push_last |=> push && push_dwell == $past(push_dwell) && push_rank == $past(push_rank) + 1'b1;
  endproperty

  assert property (no_overflow);
  assert property (dwell_whole);

endmodule
