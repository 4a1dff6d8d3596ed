// Code address generator
module acq_address_generator
  import acq_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset_n,
  input  logic                        chip_reset_n,
  input  logic                        scan_en,

  // chips from the FIFO
  input  logic                        chip_valid,
  input  logic [2*CHIP_BITS-1:0]      chip,

  // control
  input  logic                        enable,
  input  logic                        commit_pending,
  output logic                        commit_taken,

  // staged configuration
  input  logic [LENGTH_BITS-1:0]      staged_length,
  input  logic [INDEX_BITS-1:0]       staged_taps,
  input  logic [INDEX_BITS-1:0]       staged_seed,
  input  logic [ENERGY_BITS-1:0]      staged_threshold,
  input  logic [SCALE_BITS-1:0]       staged_scale,
  input  logic [BINS*STEP_BITS-1:0]   staged_steps,

  // chip buffer writes
  output logic                        write_valid,
  output logic [INDEX_BITS-1:0]       write_address,
  output logic [LANE_BITS-1:0]        write_chip,
  output logic                        write_pair,

  // completed periods
  output logic                        period_done,
  output logic                        period_first,
  output logic                        period_last,
  output logic                        period_code_error,
  output logic                        period_pair,
  output logic [COUNT_BITS-1:0]       period_dwell,

  // configuration of the dwell being received
  output logic [INDEX_BITS-1:0]       dwell_taps,
  output logic [ENERGY_BITS-1:0]      dwell_threshold,
  output logic [SCALE_BITS-1:0]       dwell_scale,
  output logic [BINS*STEP_BITS-1:0]   dwell_steps,

  // status
  output logic                        receiving,
  output logic                        code_error,
  output logic [COUNT_BITS-1:0]       dwells
);

  logic                     accept;
  logic                     staged_next;
  logic                     take_staged;
  logic [INDEX_BITS-1:0]    taps_now;
  logic [INDEX_BITS-1:0]    seed_now;
  logic [INDEX_BITS-1:0]    dwell_seed;
  logic [LENGTH_BITS-1:0]   dwell_length;
  logic [INDEX_BITS-1:0]    chip_index;
  logic [INDEX_BITS-1:0]    state;
  logic [INDEX_BITS-1:0]    next_state;
  logic [LENGTH_BITS-1:0]   period_count;
  logic                     repeat_seen;
  logic                     period_end;
  logic                     dwell_end;
  logic                     period_error;

  // Take chips only while enabled
  // A chip that arrives while the engine is disabled is dropped here.
  assign accept = chip_valid && enable;

  // Copy the staged fields at a dwell's first chip
  // The selects come from registers alone, so the chip's arrival only enables the copy.
  assign staged_next = !receiving && commit_pending;
  assign take_staged = accept && staged_next;
  assign commit_taken = take_staged;
  assign taps_now = staged_next ? staged_taps : dwell_taps;
  assign seed_now = staged_next ? staged_seed : dwell_seed;

  logic copy_clk;

  // Open the gate in reset as well

  // The bank's asynchronous reset then also sees clock edges, so it holds in a simulation that starts

  // with the reset already low, where no reset edge arrives.

  acq_clock_gate u_copy_gate (
    .clk       (clk),
    .enable    (take_staged || !reset_n),
    .scan_en   (scan_en),
    .gated_clk (copy_clk)
  );

  always_ff @(posedge copy_clk or negedge reset_n) begin
    if (!reset_n) begin
      dwell_taps <= RESET_TAPS;
      dwell_seed <= RESET_SEED;
      dwell_length <= '0;
      dwell_threshold <= '0;
      dwell_scale <= '0;
      dwell_steps <= '0;
    end else begin
      dwell_taps <= staged_taps;
      dwell_seed <= staged_seed;
      dwell_length <= staged_length;
      dwell_threshold <= staged_threshold;
      dwell_scale <= staged_scale;
      dwell_steps <= staged_steps;
    end
  end

  // Step the code LFSR
  // Chip n is written at Walsh address s[n], and every period starts again from the seed.
  assign write_address = (chip_index == '0) ? seed_now : state;
  assign next_state = {write_address[INDEX_BITS-2:0], ^(write_address & taps_now)};
  assign write_valid = accept;
  assign write_chip = {chip_index, chip};
  assign period_end = accept && chip_index == INDEX_BITS'(CODE_LENGTH - 1);
  assign dwell_end = period_end && period_count == dwell_length;

  // Check the code
  // The seed must come back first at step 1,023, so any earlier return is an error. Past chip 0 the
  // copy is already taken, so the checks compare against it directly.
  assign period_error = dwell_seed == '0 || repeat_seen || write_address == dwell_seed || next_state != dwell_seed;

  // Count chips and periods
  // A front-end reset or a disable abandons the dwell being received and keeps the dwell number.
  logic counter_load;
  logic counter_clk;
  logic state_load;
  logic state_clk;

  assign counter_load = !chip_reset_n || !enable || accept;
  assign state_load = chip_reset_n && accept;

  acq_clock_gate u_counter_gate (
    .clk       (clk),
    .enable    (counter_load || !reset_n),
    .scan_en   (scan_en),
    .gated_clk (counter_clk)
  );

  acq_clock_gate u_state_gate (
    .clk       (clk),
    .enable    (state_load || !reset_n),
    .scan_en   (scan_en),
    .gated_clk (state_clk)
  );

  always_ff @(posedge state_clk or negedge reset_n) begin
    if (!reset_n) begin
      state <= '0;
    end else begin
      state <= next_state;
    end
  end

  always_ff @(posedge counter_clk or negedge reset_n) begin
    if (!reset_n) begin
      receiving <= 1'b0;
      chip_index <= '0;
      period_count <= '0;
      repeat_seen <= 1'b0;
    end else if (!chip_reset_n || !enable) begin
      receiving <= 1'b0;
      chip_index <= '0;
      period_count <= '0;
      repeat_seen <= 1'b0;
    end else begin
      receiving <= !dwell_end;
      repeat_seen <= chip_index != '0 && (repeat_seen || write_address == dwell_seed);
      if (period_end) begin
        chip_index <= '0;
        period_count <= dwell_end ? '0 : period_count + 1'b1;
      end else begin
        chip_index <= chip_index + 1'b1;
      end
    end
  end

  // Swap the chip buffer pairs at each period's end
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_pair <= 1'b0;
    end else if (period_end) begin
      write_pair <= !write_pair;
    end
  end

  // Describe each completed period
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      period_done <= 1'b0;
    end else begin
      period_done <= period_end;
    end
  end

  logic period_clk;

  acq_clock_gate u_period_gate (
    .clk       (clk),
    .enable    (period_end || !reset_n),
    .scan_en   (scan_en),
    .gated_clk (period_clk)
  );

  always_ff @(posedge period_clk or negedge reset_n) begin
    if (!reset_n) begin
      period_first <= 1'b0;
      period_last <= 1'b0;
      period_code_error <= 1'b0;
      period_pair <= 1'b0;
      period_dwell <= '0;
    end else begin
      period_first <= period_count == '0;
      period_last <= dwell_end;
      period_code_error <= period_error;
      period_pair <= write_pair;
      period_dwell <= dwells;
    end
  end

  // Report the code check of each dwell's first period
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      code_error <= 1'b0;
    end else if (period_end && period_count == '0) begin
      code_error <= period_error;
    end
  end

  // Count dwells fully received
  logic dwell_clk;

  acq_clock_gate u_dwell_gate (
    .clk       (clk),
    .enable    (dwell_end || !reset_n),
    .scan_en   (scan_en),
    .gated_clk (dwell_clk)
  );

  always_ff @(posedge dwell_clk or negedge reset_n) begin
    if (!reset_n) begin
      dwells <= '0;
    end else begin
      dwells <= dwells + 1'b1;
    end
  end

  // Check that each gated bank is clocked only when it loads
  assert property (@(posedge copy_clk) disable iff (scan_en !== 1'b0 || reset_n !== 1'b1)
    !reset_n || (chip_valid && enable && !receiving && commit_pending));
  assert property (@(posedge counter_clk) disable iff (scan_en !== 1'b0 || reset_n !== 1'b1)
    !reset_n || (!chip_reset_n || !enable || chip_valid));
  assert property (@(posedge state_clk) disable iff (scan_en !== 1'b0 || reset_n !== 1'b1)
    !reset_n || (chip_reset_n && chip_valid && enable));
  assert property (@(posedge period_clk) disable iff (scan_en !== 1'b0 || reset_n !== 1'b1)
    !reset_n || (chip_valid && enable && chip_index == INDEX_BITS'(CODE_LENGTH - 1)));
  assert property (@(posedge dwell_clk) disable iff (scan_en !== 1'b0 || reset_n !== 1'b1)
    !reset_n || (chip_valid && enable && chip_index == INDEX_BITS'(CODE_LENGTH - 1) && period_count == dwell_length));

endmodule
