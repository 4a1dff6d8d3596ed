// Period and dwell sequencer
module acq_sequencer
  import acq_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset_n,
  input  logic                        scan_en,

  // completed periods
  input  logic                        period_done,
  input  logic                        period_first,
  input  logic                        period_last,
  input  logic                        period_code_error,
  input  logic                        period_pair,
  input  logic [COUNT_BITS-1:0]       period_dwell,
  input  logic [INDEX_BITS-1:0]       dwell_taps,
  input  logic [ENERGY_BITS-1:0]      dwell_threshold,
  input  logic [SCALE_BITS-1:0]       dwell_scale,
  input  logic [BINS*STEP_BITS-1:0]   dwell_steps,

  // slices
  input  logic [SLICES-1:0]           slice_done,

  // beat issue
  output logic                        issue_valid,
  output logic                        issue_first,
  output logic [7:0]                  issue_beat,
  output logic [1:0]                  slot,
  output logic                        current_first,
  output logic                        current_last,
  output logic                        read_pair,

  // configuration for the slices
  output logic                        config_load,
  output logic [BINS*STEP_BITS-1:0]   pending_steps,
  output logic [SCALE_BITS-1:0]       pending_scale,

  // record build
  output logic                        records_start,
  output logic [INDEX_BITS-1:0]       taps,
  output logic [ENERGY_BITS-1:0]      threshold,
  output logic [COUNT_BITS-1:0]       dwell,
  input  logic                        records_busy,

  // status
  input  logic                        clear,
  output logic                        busy,
  output logic                        overrun_event,
  output logic [COUNT_BITS-1:0]       bin_cycles,
  output logic [COUNT_BITS-1:0]       period_cycles
);

  typedef enum logic [1:0] {
    IDLE,
    ISSUE,
    WAIT
  } state_type;

  state_type                 state;
  state_type                 next_state;
  logic [1:0]                next_slot;
  logic                      next_issue_valid;
  logic                      next_issue_first;
  logic [7:0]                next_issue_beat;
  logic                      next_records_start;
  logic                      pending_valid;
  logic                      pending_first;
  logic                      pending_last;
  logic                      pending_code_error;
  logic                      pending_pair;
  logic [COUNT_BITS-1:0]     pending_dwell;
  logic [INDEX_BITS-1:0]     pending_taps;
  logic [ENERGY_BITS-1:0]    pending_threshold;
  logic                      current_code_error;
  logic                      take;
  logic                      slot_end;
  logic [SLICES-1:0]         done_returned;
  logic [SLICES-1:0]         done_seen;
  logic [COUNT_BITS-1:0]     slot_timer;
  logic [COUNT_BITS-1:0]     period_timer;

  // Hold the next period to process
  // A period that completes while the previous one is still waiting or running is an overrun.
  assign overrun_event = period_done && (pending_valid || state != IDLE);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      pending_valid <= 1'b0;
    end else if (period_done) begin
      pending_valid <= 1'b1;
    end else if (take) begin
      pending_valid <= 1'b0;
    end
  end

  logic pending_clk;

  // Open the gate in reset as well

  // The bank's asynchronous reset then also sees clock edges, so it holds in a simulation that starts

  // with the reset already low, where no reset edge arrives.

  acq_clock_gate u_pending_gate (
    .clk       (clk),
    .enable    (period_done || !reset_n),
    .scan_en   (scan_en),
    .gated_clk (pending_clk)
  );

  always_ff @(posedge pending_clk or negedge reset_n) begin
    if (!reset_n) begin
      pending_first <= 1'b0;
      pending_last <= 1'b0;
      pending_code_error <= 1'b0;
      pending_pair <= 1'b0;
      pending_dwell <= '0;
      pending_taps <= '0;
      pending_threshold <= '0;
      pending_scale <= '0;
      pending_steps <= '0;
    end else begin
      pending_first <= period_first;
      pending_last <= period_last;
      pending_code_error <= period_code_error;
      pending_pair <= period_pair;
      pending_dwell <= period_dwell;
      pending_taps <= dwell_taps;
      pending_threshold <= dwell_threshold;
      pending_scale <= dwell_scale;
      pending_steps <= dwell_steps;
    end
  end

  // Start a period once the previous dwell's records are built
  assign take = state == IDLE && pending_valid && !records_busy && !records_start;
  assign config_load = take && pending_first;

  // Keep the dwell's configuration until its records are out
  logic current_clk;
  logic config_clk;

  acq_clock_gate u_current_gate (
    .clk       (clk),
    .enable    (take || !reset_n),
    .scan_en   (scan_en),
    .gated_clk (current_clk)
  );

  acq_clock_gate u_config_gate (
    .clk       (clk),
    .enable    (config_load || !reset_n),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  always_ff @(posedge current_clk or negedge reset_n) begin
    if (!reset_n) begin
      current_first <= 1'b0;
      current_last <= 1'b0;
      current_code_error <= 1'b0;
      read_pair <= 1'b0;
      dwell <= '0;
    end else begin
      current_first <= pending_first;
      current_last <= pending_last;
      current_code_error <= pending_code_error;
      read_pair <= pending_pair;
      dwell <= pending_dwell;
    end
  end

  always_ff @(posedge config_clk or negedge reset_n) begin
    if (!reset_n) begin
      taps <= '0;
      threshold <= '0;
    end else begin
      taps <= pending_taps;
      threshold <= pending_threshold;
    end
  end

  // Collect the slices' done pulses
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      done_returned <= '0;
    end else begin
      done_returned <= slice_done;
    end
  end

  assign slot_end = state == WAIT && &(done_seen | done_returned);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      done_seen <= '0;
    end else if (take || slot_end) begin
      done_seen <= '0;
    end else begin
      done_seen <= done_seen | done_returned;
    end
  end

  // Step through the slots and beats
  // Every next value starts from a defined default, so no selection leaves a value open.
  always_comb begin
    next_state = state;
    next_slot = slot;
    next_issue_valid = issue_valid;
    next_issue_first = 1'b0;
    next_issue_beat = issue_beat;
    next_records_start = 1'b0;
    case (state)
      IDLE: begin
        if (take) begin
          next_state = ISSUE;
          next_slot = '0;
          next_issue_valid = 1'b1;
          next_issue_first = 1'b1;
          next_issue_beat = '0;
        end
      end
      ISSUE: begin
        next_issue_beat = issue_beat + 1'b1;
        if (issue_beat == 8'hFF) begin
          next_state = WAIT;
          next_issue_valid = 1'b0;
        end
      end
      WAIT: begin
        if (slot_end && slot == 2'd3) begin
          next_state = IDLE;
          next_records_start = current_last && !current_code_error;
        end else if (slot_end) begin
          next_state = ISSUE;
          next_slot = slot + 1'b1;
          next_issue_valid = 1'b1;
          next_issue_first = 1'b1;
        end
      end
      default: begin
        next_state = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      state <= IDLE;
      slot <= '0;
      issue_valid <= 1'b0;
      issue_first <= 1'b0;
      records_start <= 1'b0;
    end else begin
      state <= next_state;
      slot <= next_slot;
      issue_valid <= next_issue_valid;
      issue_first <= next_issue_first;
      records_start <= next_records_start;
    end
  end

  // Clock the beat count only where it can change
  // Outside a take and the ISSUE state the next beat is the current one.
  logic beat_load;
  logic beat_clk;

  assign beat_load = take || state == ISSUE;

  acq_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (beat_load || !reset_n),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk or negedge reset_n) begin
    if (!reset_n) begin
      issue_beat <= '0;
    end else begin
      issue_beat <= next_issue_beat;
    end
  end

  assign busy = state != IDLE || pending_valid;

  // Time each slot and period
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      slot_timer <= '0;
      period_timer <= '0;
    end else begin
      if (take || slot_end) begin
        slot_timer <= '0;
      end else if (slot_timer != {COUNT_BITS{1'b1}}) begin
        slot_timer <= slot_timer + 1'b1;
      end
      if (take) begin
        period_timer <= '0;
      end else if (period_timer != {COUNT_BITS{1'b1}}) begin
        period_timer <= period_timer + 1'b1;
      end
    end
  end

  // Keep the longest slot and the last period
  logic bin_load;
  logic period_load;
  logic bin_clk;
  logic period_clk;

  assign bin_load = clear || (slot_end && slot_timer > bin_cycles);
  assign period_load = slot_end && slot == 2'd3;

  acq_clock_gate u_bin_gate (
    .clk       (clk),
    .enable    (bin_load || !reset_n),
    .scan_en   (scan_en),
    .gated_clk (bin_clk)
  );

  acq_clock_gate u_period_gate (
    .clk       (clk),
    .enable    (period_load || !reset_n),
    .scan_en   (scan_en),
    .gated_clk (period_clk)
  );

  always_ff @(posedge bin_clk or negedge reset_n) begin
    if (!reset_n) begin
      bin_cycles <= '0;
    end else if (clear) begin
      bin_cycles <= slot_end ? slot_timer : '0;
    end else begin
      bin_cycles <= slot_timer;
    end
  end

  always_ff @(posedge period_clk or negedge reset_n) begin
    if (!reset_n) begin
      period_cycles <= '0;
    end else begin
      period_cycles <= period_timer;
    end
  end

  // Check that each gated bank is clocked only when it loads
  assert property (@(posedge pending_clk) disable iff (scan_en !== 1'b0 || reset_n !== 1'b1) !reset_n || (period_done));
  assert property (@(posedge current_clk) disable iff (scan_en !== 1'b0 || reset_n !== 1'b1)
    !reset_n || (state == IDLE && pending_valid && !records_busy && !records_start));
  assert property (@(posedge config_clk) disable iff (scan_en !== 1'b0 || reset_n !== 1'b1)
    !reset_n || (state == IDLE && pending_valid && !records_busy && !records_start && pending_first));
  assert property (@(posedge beat_clk) disable iff (scan_en !== 1'b0 || reset_n !== 1'b1)
    !reset_n || (state == ISSUE || (state == IDLE && pending_valid && !records_busy && !records_start)));
  assert property (@(posedge bin_clk) disable iff (scan_en !== 1'b0 || reset_n !== 1'b1)
    !reset_n || (clear || (state == WAIT && &(done_seen | done_returned) && slot_timer > bin_cycles)));
  assert property (@(posedge period_clk) disable iff (scan_en !== 1'b0 || reset_n !== 1'b1)
    !reset_n || (state == WAIT && &(done_seen | done_returned) && slot == 2'd3));

endmodule
