// Register file
module acq_register_file
  import acq_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset_n,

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
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      dwell_word <= '0;
      code_word <= {6'b0, RESET_SEED, 6'b0, RESET_TAPS};
      threshold_word <= '0;
      scale_word <= '0;
      for (int j = 0; j < 8; j++) begin
        step_word[j] <= '0;
      end
    end else if (write_pulse) begin
      if (write_word == ADDRESS_DWELL) begin
        dwell_word <= (dwell_word & ~byte_mask) | (write_data & byte_mask & 32'h0000_003F);
      end
      if (write_word == ADDRESS_CODE) begin
        code_word <= (code_word & ~byte_mask) | (write_data & byte_mask & 32'h03FF_03FF);
      end
      if (write_word == ADDRESS_THRESHOLD) begin
        threshold_word <= (threshold_word & ~byte_mask) | (write_data & byte_mask & 32'h0000_FFFF);
      end
      if (write_word == ADDRESS_SCALE) begin
        scale_word <= (scale_word & ~byte_mask) | (write_data & byte_mask & 32'h0000_001F);
      end
      for (int j = 0; j < 8; j++) begin
        if (write_word == ADDRESS_STEP + 6'(j)) begin
          step_word[j] <= (step_word[j] & ~byte_mask) | (write_data & byte_mask);
        end
      end
    end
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
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      dropped <= '0;
    end else if (clear) begin
      dropped <= {{(COUNT_BITS-1){1'b0}}, drop_event};
    end else if (drop_event && dropped != {COUNT_BITS{1'b1}}) begin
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
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_data <= '0;
    end else if (read_pulse) begin
      read_data <= read_value;
    end
  end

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
