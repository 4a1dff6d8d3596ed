// Ping-pong chip buffers
module acq_chip_buffer
  import acq_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset_n,
  input  logic                        scan_en,

  // chip writes
  input  logic                        write_valid,
  input  logic [INDEX_BITS-1:0]       write_address,
  input  logic [LANE_BITS-1:0]        write_chip,
  input  logic                        write_pair,

  // beat reads
  input  logic                        read_valid,
  input  logic [7:0]                  read_beat,
  input  logic                        read_pair,

  // read data at the SRAM pins, two chips for each SRAM
  output logic [4*2*LANE_BITS-1:0]    pin_data
);

  localparam int HALF_BITS = 24;

  logic [3:0]              chip_enable;
  logic [3:0]              write_enable;
  logic [3:0]              read_enable;
  logic [7:0]              address [4];
  logic [LANE_BITS-1:0]    data_chip;
  logic [2*HALF_BITS-1:0]  write_data;

  // Share the write word
  logic data_clk;

  // Open the gate in reset as well

  // The bank's asynchronous reset then also sees clock edges, so it holds in a simulation that starts

  // with the reset already low, where no reset edge arrives.

  acq_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (write_valid || !reset_n),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk or negedge reset_n) begin
    if (!reset_n) begin
      data_chip <= '0;
    end else begin
      data_chip <= write_chip;
    end
  end

  // Check that the write word is clocked only with a write
  assert property (@(posedge data_clk) disable iff (scan_en !== 1'b0 || reset_n !== 1'b1) !reset_n || (write_valid));

  assign write_data = {6'b0, data_chip, 6'b0, data_chip};

  for (genvar k = 0; k < 4; k++) begin : gen_memory
    logic                    write_hit;
    logic                    read_hit;
    logic                    upper_half;
    logic                    lower_half;
    logic [2*HALF_BITS-1:0]  write_mask;
    logic [2*HALF_BITS-1:0]  read_data;

    // Register the SRAM inputs
    // SRAM k belongs to pair k/2 and holds Walsh addresses with bit 9 equal to k%2.
    assign write_hit = write_valid && write_pair == 1'(k / 2) && write_address[9] == 1'(k % 2);
    assign read_hit = read_valid && read_pair == 1'(k / 2);

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        chip_enable[k] <= 1'b0;
        write_enable[k] <= 1'b0;
        read_enable[k] <= 1'b0;
        address[k] <= '0;
      end else begin
        chip_enable[k] <= write_hit || read_hit;
        write_enable[k] <= write_hit;
        read_enable[k] <= read_hit && !write_hit;
        address[k] <= write_hit ? write_address[7:0] : read_beat;
      end
    end

    // Select the half to write
    // A chip fills one half of a word, so the mask writes it alone and keeps its neighbour. Each
    // SRAM has its own pair of mask registers to keep the fan-out small.
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        upper_half <= 1'b0;
        lower_half <= 1'b0;
      end else if (write_hit) begin
        upper_half <= write_address[8];
        lower_half <= !write_address[8];
      end
    end

    assign write_mask = {{HALF_BITS{upper_half}}, {HALF_BITS{lower_half}}};

    acq_sram_256x48 u_memory (
      .clk          (clk),
      .chip_enable  (chip_enable[k]),
      .write_enable (write_enable[k]),
      .read_enable  (read_enable[k]),
      .address      (address[k]),
      .write_data   (write_data),
      .write_mask   (write_mask),
      .read_data    (read_data)
    );

    // Register the read data at the pins
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        pin_data[2*LANE_BITS*k +: 2*LANE_BITS] <= '0;
      end else begin
        pin_data[2*LANE_BITS*k +: 2*LANE_BITS] <= {read_data[HALF_BITS +: LANE_BITS], read_data[0 +: LANE_BITS]};
      end
    end
  end

endmodule
