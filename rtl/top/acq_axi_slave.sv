// AXI4-Lite slave
module acq_axi_slave (
  input  logic        clk,
  input  logic        axi_clk,
  input  logic        reset_n,
  input  logic        test_mode,
  input  logic        axi_run,

  // AXI4-Lite
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [7:0]  s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [7:0]  s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  // requests to the register file
  output logic        write_request,
  output logic [7:2]  write_address,
  output logic [31:0] write_data,
  output logic [3:0]  write_strobe,
  output logic        read_request,
  output logic [7:2]  read_address,
  input  logic [31:0] read_data
);

  logic write_accept;
  logic write_request_held;
  logic write_response;
  logic read_accept;
  logic read_request_held;
  logic read_response;
  logic axi_phase;
  logic release_n;
  logic axi_reset_n;
  logic handshake_enable;

  // Follow the phase of axi_clk
  // This copy of the divider's register runs on the slave's own clock branch, so that the release below
  // takes no data from the divider, whose clock leads the tree. It is high while axi_clk is high.
  always_ff @(posedge clk) begin
    axi_phase <= !axi_phase && axi_run;
  end

  // Release the handshake registers while axi_clk is high, and open one edge later
  // Released at the clk edge that ends the slave's reset, which may raise axi_clk, the axi_clk registers
  // would step at that edge in a zero-delay simulation but not in the layout, whose removal time holds
  // them. So the release waits until axi_clk runs and is high, and the next axi_clk edge, at which the
  // handshakes open, is the first to step them. They see at least one axi_clk edge in reset before that.
  // The opening also masks the state that the registers may hold from power-up in a simulation, because
  // these clk registers clear on every clk edge of a reset while axi_clk may be stopped.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      release_n <= 1'b0;
      handshake_enable <= 1'b0;
    end else begin
      release_n <= release_n || axi_phase;
      handshake_enable <= release_n || test_mode;
    end
  end

  // Follow the reset pin in test mode
  assign axi_reset_n = test_mode ? reset_n : release_n;

  // Step the write channel
  // Each state is its own flop, so that each ready and valid output is a register and one gate. A request
  // is taken only where the valids are still high at the handshake edge, because a master in reset drops
  // them up to one axi_clk cycle before the slave's synchronized reset arrives.
  always_ff @(posedge axi_clk or negedge axi_reset_n) begin
    if (!axi_reset_n) begin
      write_accept <= 1'b0;
      write_request_held <= 1'b0;
      write_response <= 1'b0;
    end else begin
      write_accept <= !write_accept && !write_request_held && !write_response && s_axi_awvalid && s_axi_wvalid;
      write_request_held <= write_accept && s_axi_awvalid && s_axi_wvalid;
      write_response <= write_request_held || (write_response && !s_axi_bready);
    end
  end

  // Hold the accepted write
  always_ff @(posedge axi_clk or negedge axi_reset_n) begin
    if (!axi_reset_n) begin
      write_address <= '0;
      write_data <= '0;
      write_strobe <= '0;
    end else if (write_accept) begin
      write_address <= s_axi_awaddr[7:2];
      write_data <= s_axi_wdata;
      write_strobe <= s_axi_wstrb;
    end
  end

  // Step the read channel
  always_ff @(posedge axi_clk or negedge axi_reset_n) begin
    if (!axi_reset_n) begin
      read_accept <= 1'b0;
      read_request_held <= 1'b0;
      read_response <= 1'b0;
    end else begin
      read_accept <= !read_accept && !read_request_held && !read_response && s_axi_arvalid;
      read_request_held <= read_accept && s_axi_arvalid;
      read_response <= read_request_held || (read_response && !s_axi_rready);
    end
  end

  // Hold the accepted read address
  always_ff @(posedge axi_clk or negedge axi_reset_n) begin
    if (!axi_reset_n) begin
      read_address <= '0;
    end else if (read_accept) begin
      read_address <= s_axi_araddr[7:2];
    end
  end

  // Take the read data one clk cycle after the register file loaded it
  always_ff @(posedge axi_clk or negedge axi_reset_n) begin
    if (!axi_reset_n) begin
      s_axi_rdata <= '0;
    end else if (read_request_held) begin
      s_axi_rdata <= read_data;
    end
  end

  // Drive the outputs
  // The opening reaches a port only on an axi_clk edge.
  assign s_axi_awready = write_accept && handshake_enable;
  assign s_axi_wready = write_accept && handshake_enable;
  assign s_axi_bvalid = write_response && handshake_enable;
  assign s_axi_bresp = 2'b00;
  assign s_axi_arready = read_accept && handshake_enable;
  assign s_axi_rvalid = read_response && handshake_enable;
  assign s_axi_rresp = 2'b00;

  // Request the register file
  assign write_request = write_request_held && handshake_enable;
  assign read_request = read_request_held && handshake_enable;

endmodule
