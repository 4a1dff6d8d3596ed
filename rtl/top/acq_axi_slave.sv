// AXI4-Lite slave
module acq_axi_slave (
  input  logic        axi_clk,
  input  logic        reset_n,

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
  logic write_response;
  logic read_accept;
  logic read_response;

  // Step the write channel
  // Each state is its own flop, so that the ready and valid outputs come straight from registers.
  always_ff @(posedge axi_clk or negedge reset_n) begin
    if (!reset_n) begin
      write_accept <= 1'b0;
      write_request <= 1'b0;
      write_response <= 1'b0;
    end else begin
      write_accept <= !write_accept && !write_request && !write_response && s_axi_awvalid && s_axi_wvalid;
      write_request <= write_accept;
      write_response <= write_request || (write_response && !s_axi_bready);
    end
  end

  // Hold the accepted write
  always_ff @(posedge axi_clk or negedge reset_n) begin
    if (!reset_n) begin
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
  always_ff @(posedge axi_clk or negedge reset_n) begin
    if (!reset_n) begin
      read_accept <= 1'b0;
      read_request <= 1'b0;
      read_response <= 1'b0;
    end else begin
      read_accept <= !read_accept && !read_request && !read_response && s_axi_arvalid;
      read_request <= read_accept;
      read_response <= read_request || (read_response && !s_axi_rready);
    end
  end

  // Hold the accepted read address
  always_ff @(posedge axi_clk or negedge reset_n) begin
    if (!reset_n) begin
      read_address <= '0;
    end else if (read_accept) begin
      read_address <= s_axi_araddr[7:2];
    end
  end

  // Take the read data one clk cycle after the register file loaded it
  always_ff @(posedge axi_clk or negedge reset_n) begin
    if (!reset_n) begin
      s_axi_rdata <= '0;
    end else if (read_request) begin
      s_axi_rdata <= read_data;
    end
  end

  // Drive the outputs
  assign s_axi_awready = write_accept;
  assign s_axi_wready = write_accept;
  assign s_axi_bvalid = write_response;
  assign s_axi_bresp = 2'b00;
  assign s_axi_arready = read_accept;
  assign s_axi_rvalid = read_response;
  assign s_axi_rresp = 2'b00;

endmodule
