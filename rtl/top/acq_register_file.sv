// Register file
module acq_register_file
  import acq_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset_n,
  input  logic                          scan_en,

  // requests from the slave
  input  logic                          write_request,
  input  logic [7:2]                    write_address,
  input  logic [31:0]                   write_data,
  input  logic [3:0]                    write_strobe,
  input  logic                          read_request,
  input  logic [7:2]                    read_address,
  output logic [31:0]                   read_data,

  // control
  output logic                          enable,
  output logic                          commit_pending,
  input  logic                          commit_taken,
  output logic                          clear,

  // staged configuration
  output logic [LENGTH_BITS-1:0]        staged_length,
  output logic [INDEX_BITS-1:0]         staged_taps,
  output logic [INDEX_BITS-1:0]         staged_seed,
  output logic [ENERGY_BITS-1:0]        staged_threshold,
  output logic [SCALE_BITS-1:0]         staged_scale,
  output logic [BINS*STEP_BITS-1:0]     staged_steps,

  // status and counters
  input  logic                          running,
  input  logic                          code_error,
  input  logic                          overrun_event,
  input  logic                          drop_event,
  input  logic [COUNT_BITS-1:0]         dwells,
  input  logic [COUNT_BITS-1:0]         bin_cycles,
  input  logic [COUNT_BITS-1:0]         period_cycles
);

  // word addresses
  localparam logic [5:0] ADDRESS_CTRL = 6'h00;
  localparam logic [5:0] ADDRESS_STATUS = 6'h01;
  localparam logic [5:0] ADDRESS_DWELL = 6'h02;
  localparam logic [5:0] ADDRESS_CODE = 6'h03;
  localparam logic [5:0] ADDRESS_THRESHOLD = 6'h04;
  localparam logic [5:0] ADDRESS_SCALE = 6'h05;
  localparam logic [5:0] ADDRESS_DWELLS = 6'h06;
  localparam logic [5:0] ADDRESS_DROPPED = 6'h07;
  localparam logic [5:0] ADDRESS_BIN_CYCLES = 6'h08;
  localparam logic [5:0] ADDRESS_PERIOD_CYCLES = 6'h09;
  localparam logic [5:0] ADDRESS_STEP = 6'h10;

  logic                  write_seen;
  logic                  read_seen;
  logic                  write_pulse;
  logic                  read_pulse;
  logic [5:0]            write_word;
  logic [5:0]            read_word;
  logic [31:0]           byte_mask;
  logic [31:0]           dwell_word;
  logic [31:0]           code_word;
  logic [31:0]           threshold_word;
  logic [31:0]           scale_word;
  logic [31:0]           step_word [8];
  logic                  overrun;
  logic [COUNT_BITS-1:0] dropped;
  logic                  control_write;
  logic [31:0]           read_value;

  // Detect each request once
  // The slave holds a request for one axi_clk cycle, which is two clk cycles in either phase.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_seen <= 1'b0;
      read_seen <= 1'b0;
    end else begin
      write_seen <= write_request;
      read_seen <= read_request;
    end
  end

  assign write_pulse = write_request && !write_seen;
  assign read_pulse = read_request && !read_seen;
  assign write_word = write_address;
  assign read_word = read_address;

  // Expand the byte strobes
  assign byte_mask = {{8{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};

  // Write the control bits
  assign control_write = write_pulse && write_word == ADDRESS_CTRL && write_strobe[0];
  assign clear = control_write && write_data[2];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      enable <= 1'b0;
      commit_pending <= 1'b0;
    end else begin
      if (control_write) begin
        enable <= write_data[0];
      end
      if (control_write && (write_data[1] || (write_data[0] && !enable))) begin
        commit_pending <= 1'b1;
      end else if (commit_taken) begin
        commit_pending <= 1'b0;
      end
    end
  end

  // Write the staged words
  // Each word has its own gate, opened by a write pulse to its address.
  logic dwell_load;
  logic code_load;
  logic threshold_load;
  logic scale_load;
  logic dwell_clk;
  logic code_clk;
  logic threshold_clk;
  logic scale_clk;

  assign dwell_load = write_pulse && write_word == ADDRESS_DWELL;
  assign code_load = write_pulse && write_word == ADDRESS_CODE;
  assign threshold_load = write_pulse && write_word == ADDRESS_THRESHOLD;
  assign scale_load = write_pulse && write_word == ADDRESS_SCALE;

  // Open the gate in reset as well

  // The bank's asynchronous reset then also sees clock edges, so it holds in a simulation that starts

  // with the reset already low, where no reset edge arrives.

  acq_clock_gate u_dwell_gate (
    .clk       (clk),
    .enable    (dwell_load || !reset_n),
    .scan_en   (scan_en),
    .gated_clk (dwell_clk)
  );

  acq_clock_gate u_code_gate (
    .clk       (clk),
    .enable    (code_load || !reset_n),
    .scan_en   (scan_en),
    .gated_clk (code_clk)
  );

  acq_clock_gate u_threshold_gate (
    .clk       (clk),
    .enable    (threshold_load || !reset_n),
    .scan_en   (scan_en),
    .gated_clk (threshold_clk)
  );

  acq_clock_gate u_scale_gate (
    .clk       (clk),
    .enable    (scale_load || !reset_n),
    .scan_en   (scan_en),
    .gated_clk (scale_clk)
  );

  always_ff @(posedge dwell_clk or negedge reset_n) begin
    if (!reset_n) begin
      dwell_word <= '0;
    end else begin
      dwell_word <= (dwell_word & ~byte_mask) | (write_data & byte_mask & 32'h0000_003F);
    end
  end

  always_ff @(posedge code_clk or negedge reset_n) begin
    if (!reset_n) begin
      code_word <= {6'b0, RESET_SEED, 6'b0, RESET_TAPS};
    end else begin
      code_word <= (code_word & ~byte_mask) | (write_data & byte_mask & 32'h03FF_03FF);
    end
  end

  always_ff @(posedge threshold_clk or negedge reset_n) begin
    if (!reset_n) begin
      threshold_word <= '0;
    end else begin
      threshold_word <= (threshold_word & ~byte_mask) | (write_data & byte_mask & 32'h0000_FFFF);
    end
  end

  always_ff @(posedge scale_clk or negedge reset_n) begin
    if (!reset_n) begin
      scale_word <= '0;
    end else begin
      scale_word <= (scale_word & ~byte_mask) | (write_data & byte_mask & 32'h0000_001F);
    end
  end

  for (genvar j = 0; j < 8; j++) begin : gen_step
    logic step_load;
    logic step_clk;

    assign step_load = write_pulse && write_word == ADDRESS_STEP + 6'(j);

    acq_clock_gate u_step_gate (
      .clk       (clk),
      .enable    (step_load || !reset_n),
      .scan_en   (scan_en),
      .gated_clk (step_clk)
    );

    always_ff @(posedge step_clk or negedge reset_n) begin
      if (!reset_n) begin
        step_word[j] <= '0;
      end else begin
        step_word[j] <= (step_word[j] & ~byte_mask) | (write_data & byte_mask);
      end
    end

    // Check that the step word is clocked only when written
    assert property (@(posedge step_clk) disable iff (scan_en !== 1'b0 || reset_n !== 1'b1)
      !reset_n || (write_request && !write_seen && write_address == ADDRESS_STEP + 6'(j)));
  end

  // Hand the staged fields to the engine
  assign staged_length = dwell_word[LENGTH_BITS-1:0];
  assign staged_taps = code_word[INDEX_BITS-1:0];
  assign staged_seed = code_word[16+INDEX_BITS-1:16];
  assign staged_threshold = threshold_word[ENERGY_BITS-1:0];
  assign staged_scale = scale_word[SCALE_BITS-1:0];

  for (genvar j = 0; j < 8; j++) begin : gen_steps
    assign staged_steps[32*j+31:32*j] = step_word[j];
  end

  // Keep the overrun flag
  // A set in the cycle of a clear wins, so the event is never lost.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      overrun <= 1'b0;
    end else if (overrun_event) begin
      overrun <= 1'b1;
    end else if (clear) begin
      overrun <= 1'b0;
    end
  end

  // Count dropped dwells
  logic dropped_load;
  logic dropped_clk;

  assign dropped_load = clear || (drop_event && dropped != {COUNT_BITS{1'b1}});

  acq_clock_gate u_dropped_gate (
    .clk       (clk),
    .enable    (dropped_load || !reset_n),
    .scan_en   (scan_en),
    .gated_clk (dropped_clk)
  );

  always_ff @(posedge dropped_clk or negedge reset_n) begin
    if (!reset_n) begin
      dropped <= '0;
    end else if (clear) begin
      dropped <= {{(COUNT_BITS-1){1'b0}}, drop_event};
    end else begin
      dropped <= dropped + 1'b1;
    end
  end

  // Select the read value
  always_comb begin
    read_value = '0;
    case (read_word)
      ADDRESS_CTRL: read_value = {30'b0, commit_pending, enable};
      ADDRESS_STATUS: read_value = {29'b0, overrun, code_error, running};
      ADDRESS_DWELL: read_value = dwell_word;
      ADDRESS_CODE: read_value = code_word;
      ADDRESS_THRESHOLD: read_value = threshold_word;
      ADDRESS_SCALE: read_value = scale_word;
      ADDRESS_DWELLS: read_value = {16'b0, dwells};
      ADDRESS_DROPPED: read_value = {16'b0, dropped};
      ADDRESS_BIN_CYCLES: read_value = {16'b0, bin_cycles};
      ADDRESS_PERIOD_CYCLES: read_value = {16'b0, period_cycles};
      ADDRESS_STEP + 6'd0: read_value = step_word[0];
      ADDRESS_STEP + 6'd1: read_value = step_word[1];
      ADDRESS_STEP + 6'd2: read_value = step_word[2];
      ADDRESS_STEP + 6'd3: read_value = step_word[3];
      ADDRESS_STEP + 6'd4: read_value = step_word[4];
      ADDRESS_STEP + 6'd5: read_value = step_word[5];
      ADDRESS_STEP + 6'd6: read_value = step_word[6];
      ADDRESS_STEP + 6'd7: read_value = step_word[7];
      default: read_value = '0;
    endcase
  end

  // Load the read data
  // The value is taken before any write of the same cycle lands.
  logic read_clk;

  acq_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_pulse || !reset_n),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk or negedge reset_n) begin
    if (!reset_n) begin
      read_data <= '0;
    end else begin
      read_data <= read_value;
    end
  end

  // Check that each gated word is clocked only when it loads
  assert property (@(posedge dwell_clk) disable iff (scan_en !== 1'b0 || reset_n !== 1'b1)
    !reset_n || (write_request && !write_seen && write_address == ADDRESS_DWELL));
  assert property (@(posedge code_clk) disable iff (scan_en !== 1'b0 || reset_n !== 1'b1)
    !reset_n || (write_request && !write_seen && write_address == ADDRESS_CODE));
  assert property (@(posedge threshold_clk) disable iff (scan_en !== 1'b0 || reset_n !== 1'b1)
    !reset_n || (write_request && !write_seen && write_address == ADDRESS_THRESHOLD));
  assert property (@(posedge scale_clk) disable iff (scan_en !== 1'b0 || reset_n !== 1'b1)
    !reset_n || (write_request && !write_seen && write_address == ADDRESS_SCALE));
  assert property (@(posedge dropped_clk) disable iff (scan_en !== 1'b0 || reset_n !== 1'b1)
    !reset_n || ((write_request && !write_seen && write_address == ADDRESS_CTRL && write_strobe[0] && write_data[2]) ||
    (drop_event && dropped != {COUNT_BITS{1'b1}})));
  assert property (@(posedge read_clk) disable iff (scan_en !== 1'b0 || reset_n !== 1'b1) !reset_n || (read_request && !read_seen));

  // Count three reset edges, then the checks' past depth
  // The synchronized reset is unknown for two edges after power-up. Only checks read this, so it has no cells.
  logic [2:0] reset_age = '0;

  always_ff @(posedge clk) begin
    if (reset_age < 3'd5 && (!reset_n || reset_age >= 3'd3)) begin
      reset_age <= reset_age + 1'b1;
    end
  end

  // Check one register write for each slave write
  property write_on_each_request;
    @(posedge clk) disable iff (reset_n !== 1'b1 || reset_age < 3'd4)
      $rose(write_request) |-> write_pulse;
  endproperty

  property write_once_per_request;
    @(posedge clk) disable iff (reset_n !== 1'b1 || reset_age < 3'd5)
      write_pulse |-> !$past(write_pulse) && !$past(write_pulse, 2);
  endproperty

  assert property (write_on_each_request);
  assert property (write_once_per_request);

endmodule
