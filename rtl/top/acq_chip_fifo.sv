// Chip input and crossing FIFO
module acq_chip_fifo
  import acq_pkg::*;
(
  // front-end side
  input  logic                    write_clk,
  input  logic                    write_reset_n,
  input  logic                    chip_valid,
  input  logic [CHIP_BITS-1:0]    chip_i,
  input  logic [CHIP_BITS-1:0]    chip_q,

  // core side
  input  logic                    read_clk,
  input  logic                    read_reset_n,
  input  logic                    scan_en,
  output logic                    out_valid,
  output logic [2*CHIP_BITS-1:0]  out_chip
);

  localparam int DEPTH = 8;
  localparam int POINTER_BITS = 4;

  logic                     input_valid;
  logic [2*CHIP_BITS-1:0]   input_chip;
  logic [2*CHIP_BITS-1:0]   memory [DEPTH];
  logic [POINTER_BITS-1:0]  write_binary;
  logic [POINTER_BITS-1:0]  write_binary_next;
  logic [POINTER_BITS-1:0]  write_gray;
  logic [POINTER_BITS-1:0]  write_gray_synced;
  logic [POINTER_BITS-1:0]  read_binary;
  logic [POINTER_BITS-1:0]  read_binary_next;
  logic [POINTER_BITS-1:0]  read_gray;
  logic [POINTER_BITS-1:0]  read_gray_synced;
  logic                     full;
  logic                     empty;
  logic                     push;

  // Register the chip pins
  always_ff @(posedge write_clk or negedge write_reset_n) begin
    if (!write_reset_n) begin
      input_valid <= 1'b0;
      input_chip <= '0;
    end else begin
      input_valid <= chip_valid;
      input_chip <= {chip_i, chip_q};
    end
  end

  // Bring the read pointer over
  acq_sync #(
    .WIDTH (POINTER_BITS)
  ) u_read_pointer_sync (
    .clk      (write_clk),
    .reset_n  (write_reset_n),
    .data_in  (read_gray),
    .data_out (read_gray_synced)
  );

  // Push while not full
  // A chip that finds the FIFO full is dropped. At the specified chip rate the FIFO never fills.
  assign full = write_gray == {~read_gray_synced[POINTER_BITS-1:POINTER_BITS-2], read_gray_synced[POINTER_BITS-3:0]};
  assign push = input_valid && !full;
  assign write_binary_next = write_binary + 1'b1;

  always_ff @(posedge write_clk or negedge write_reset_n) begin
    if (!write_reset_n) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (push) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  always_ff @(posedge write_clk or negedge write_reset_n) begin
    if (!write_reset_n) begin
      for (int j = 0; j < DEPTH; j++) begin
        memory[j] <= '0;
      end
    end else if (push) begin
      memory[write_binary[POINTER_BITS-2:0]] <= input_chip;
    end
  end

  // Bring the write pointer over
  acq_sync #(
    .WIDTH (POINTER_BITS)
  ) u_write_pointer_sync (
    .clk      (read_clk),
    .reset_n  (read_reset_n),
    .data_in  (write_gray),
    .data_out (write_gray_synced)
  );

  // Pop whenever a chip is present
  // The word is read in the core domain only after the synchronized pointer shows it written.
  assign empty = read_gray == write_gray_synced;
  assign read_binary_next = read_binary + 1'b1;

  always_ff @(posedge read_clk or negedge read_reset_n) begin
    if (!read_reset_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= !empty;
    end
  end

  // Clock the read pointer and output word only on a read
  logic read_load;
  logic pop_clk;

  assign read_load = !empty;

  // Open the gate in reset as well

  // The bank's asynchronous reset then also sees clock edges, so it holds in a simulation that starts

  // with the reset already low, where no reset edge arrives.

  acq_clock_gate u_read_gate (
    .clk       (read_clk),
    .enable    (read_load || !read_reset_n),
    .scan_en   (scan_en),
    .gated_clk (pop_clk)
  );

  always_ff @(posedge pop_clk or negedge read_reset_n) begin
    if (!read_reset_n) begin
      read_binary <= '0;
      read_gray <= '0;
      out_chip <= '0;
    end else begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
      out_chip <= memory[read_binary[POINTER_BITS-2:0]];
    end
  end

  // Check that the read side is clocked only on a read
  assert property (@(posedge pop_clk) disable iff (scan_en !== 1'b0 || read_reset_n !== 1'b1) !read_reset_n || (read_gray != write_gray_synced));

  // Count three reset edges, then the checks' past depth
  // A synchronized reset is unknown for two edges after power-up. Only checks read these, so they have no cells.
  logic [2:0] write_reset_age = '0;
  logic [2:0] read_reset_age = '0;

  always_ff @(posedge write_clk) begin
    if (write_reset_age < 3'd4 && (!write_reset_n || write_reset_age >= 3'd3)) begin
      write_reset_age <= write_reset_age + 1'b1;
    end
  end

  always_ff @(posedge read_clk) begin
    if (read_reset_age < 3'd4 && (!read_reset_n || read_reset_age >= 3'd3)) begin
      read_reset_age <= read_reset_age + 1'b1;
    end
  end

  // Check that each Gray pointer moves one bit at a time
  property write_gray_one_bit;
    @(posedge write_clk) disable iff (write_reset_n !== 1'b1 || write_reset_age < 3'd4)
      $countones(write_gray ^ $past(write_gray)) <= 1;
  endproperty

  property read_gray_one_bit;
    @(posedge read_clk) disable iff (read_reset_n !== 1'b1 || read_reset_age < 3'd4)
      $countones(read_gray ^ $past(read_gray)) <= 1;
  endproperty

  assert property (write_gray_one_bit);
  assert property (read_gray_one_bit);

endmodule
