// Noncoherent accumulators
module acq_accumulator
  import acq_pkg::*;
(
  input  logic                                clk,
  input  logic                                gated_clk,
  input  logic                                rst_n,

  // slot
  input  logic                                slot_start,
  input  logic [1:0]                          slot,
  input  logic                                first,

  // energies from the squarers
  input  logic                                final_valid,
  input  logic [LANES-1:0][ENERGY_BITS-1:0]   energy,

  // new sums
  output logic                                sum_valid,
  output logic [LANES-1:0][ENERGY_BITS-1:0]   sum,
  output logic [WORK_ADDRESS_BITS-1:0]        sum_word,
  output logic                                slot_complete,

  // clock gate enable
  output logic                                active
);

  localparam int BANKS = 2;

  // Follow points through the squarers
  // Stage 1 issues the read of the word that stage 4 adds to, so each word is written three cycles after
  // it is read. The odd latency puts every write into the bank that is not being read.
  logic [3:0] squarer_valid;
  logic [WORK_ADDRESS_BITS-1:0] read_word;
  logic [WORK_ADDRESS_BITS-1:0] write_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      squarer_valid <= '0;
    end else begin
      squarer_valid <= {squarer_valid[2:0], final_valid};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_word <= '0;
      write_word <= '0;
    end else if (slot_start) begin
      read_word <= '0;
      write_word <= '0;
    end else begin
      if (squarer_valid[0]) begin
        read_word <= read_word + 1'b1;
      end
      if (squarer_valid[3]) begin
        write_word <= write_word + 1'b1;
      end
    end
  end

  assign active = final_valid || (|squarer_valid);

  // Select banks for reads and writes
  // The first period of a dwell writes the new energy, so it reads nothing.
  logic [BANKS-1:0] read_select;
  logic [BANKS-1:0] write_select;

  always_comb begin
    for (int s = 0; s < BANKS; s++) begin
      read_select[s] = squarer_valid[0] && !first && (read_word[0] == s[0]);
      write_select[s] = squarer_valid[3] && (write_word[0] == s[0]);
    end
  end

  // Register every SRAM input at its pins
  logic [BANKS-1:0] sram_enable_q;
  logic [BANKS-1:0] sram_write_q;
  logic [BANKS-1:0] sram_read_q;
  logic [BANKS-1:0][ACCUMULATOR_ADDRESS_BITS-1:0] sram_address_q;
  logic [BANKS-1:0][MEMORY_BITS-1:0] sram_write_data_q;
  logic [BANKS-1:0][MEMORY_BITS-1:0] sram_read_data;
  logic [BANKS-1:0][MEMORY_BITS-1:0] sram_read_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_enable_q <= '0;
      sram_write_q <= '0;
      sram_read_q <= '0;
    end else begin
      sram_enable_q <= read_select | write_select;
      sram_write_q <= write_select;
      sram_read_q <= read_select;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_address_q <= '0;
      sram_write_data_q <= '0;
    end else begin
      for (int s = 0; s < BANKS; s++) begin
        if (write_select[s]) begin
          sram_address_q[s] <= {slot, write_word[WORK_ADDRESS_BITS-1:1]};
        end else begin
          sram_address_q[s] <= {slot, read_word[WORK_ADDRESS_BITS-1:1]};
        end
        sram_write_data_q[s] <= sum;
      end
    end
  end

  // Instantiate the two accumulators
  for (genvar s = 0; s < BANKS; s++) begin : g_bank
    acq_sram_512x64 u_accumulator (
      .clk          (clk),
      .chip_enable  (sram_enable_q[s]),
      .write_enable (sram_write_q[s]),
      .read_enable  (sram_read_q[s]),
      .address      (sram_address_q[s]),
      .write_data   (sram_write_data_q[s]),
      .read_data    (sram_read_data[s])
    );
  end

  // Capture read data at the SRAM pins
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_read_data_q <= '0;
    end else begin
      sram_read_data_q <= sram_read_data;
    end
  end

  // Add with saturation, or take the energy in a dwell's first period
  logic [MEMORY_BITS-1:0] previous;
  logic [LANES-1:0][ENERGY_BITS:0] total;

  assign previous = sram_read_data_q[write_word[0]];

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      total[k] = {1'b0, previous[ENERGY_BITS*k +: ENERGY_BITS]} + {1'b0, energy[k]};
      if (first) begin
        sum[k] = energy[k];
      end else if (total[k][ENERGY_BITS]) begin
        sum[k] = '1;
      end else begin
        sum[k] = total[k][ENERGY_BITS-1:0];
      end
    end
  end

  assign sum_valid = squarer_valid[3];
  assign sum_word = write_word;
  assign slot_complete = squarer_valid[3] && (write_word == '1);

  // Count three reset edges for the checks
  // The synchronized reset is unknown for two edges after power-up. Only checks read this, so it has no cells.
  logic [1:0] reset_age = '0;

  always_ff @(posedge clk) begin
    if (!rst_n && reset_age < 2'd3) begin
      reset_age <= reset_age + 1'b1;
    end
  end

  // Check one access per accumulator per cycle
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_age < 2'd3)
    !(|(read_select & write_select)));

endmodule
