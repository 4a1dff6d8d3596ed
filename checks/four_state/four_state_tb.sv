// Four-state reset bench
`timescale 1ns / 1ps

module four_state_tb;

  localparam realtime CLK_PERIOD = 7.692;
  localparam realtime FE_PERIOD = 12.219;
  localparam realtime DRIVE = 0.5;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int FE_RESET_CYCLES = 6;
  localparam int AXI_RESET_CYCLES = 4;
  localparam int CHIPS = 300;

  logic        clk = 1'b0;
  logic        fe_clk = 1'b0;
  logic        rst_n = 1'bx;
  logic        fe_rst_n = 1'bx;
  logic        axi_rst_n = 1'bx;
  wire         axi_aclk;
  logic        chip_valid = 1'b0;
  logic [3:0]  chip_i = '0;
  logic [3:0]  chip_q = '0;
  wire         cand_valid;
  wire  [63:0] cand_data;
  logic        cand_ready = 1'b1;
  logic        s_axi_awvalid = 1'b0;
  wire         s_axi_awready;
  logic [7:0]  s_axi_awaddr = '0;
  logic        s_axi_wvalid = 1'b0;
  wire         s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  wire         s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  wire  [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  wire         s_axi_arready;
  logic [7:0]  s_axi_araddr = '0;
  wire         s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  wire  [7:0]  scan_out;
  logic        checking = 1'b0;
  int          unknowns = 0;
  int          errors = 0;
  logic [31:0] read_value;

  soapberry_acq dut (
    .clk           (clk),
    .fe_clk        (fe_clk),
    .rst_n         (rst_n),
    .fe_rst_n      (fe_rst_n),
    .axi_rst_n     (axi_rst_n),
    .axi_aclk      (axi_aclk),
    .chip_valid    (chip_valid),
    .chip_i        (chip_i),
    .chip_q        (chip_q),
    .cand_valid    (cand_valid),
    .cand_data     (cand_data),
    .cand_ready    (cand_ready),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (3'b000),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (3'b000),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  // Run both clocks
  always #(CLK_PERIOD / 2) clk = !clk;
  always #(FE_PERIOD / 2) fe_clk = !fe_clk;

  // Watch the control outputs on every clk edge once the core reset has ended
  // Both edges are watched, so that a forwarded clock stuck at X between core edges shows too.
  always @(clk) begin
    if (checking) begin
      #(DRIVE);
      if ($isunknown({axi_aclk, cand_valid, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready,
                      s_axi_rvalid})) begin
        unknowns++;
        if (unknowns <= 5)
          $error("unknown control output at %0.1f ns: axi_aclk %b cand_valid %b awready %b wready %b bvalid %b arready %b rvalid %b",
                 $realtime, axi_aclk, cand_valid, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid);
      end
      if (cand_valid === 1'b1 && $isunknown(cand_data)) begin
        unknowns++;
        $error("unknown record at %0.1f ns: %h", $realtime, cand_data);
      end
    end
  end

  // Write one register over AXI4-Lite
  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    @(posedge axi_aclk);
    #(DRIVE);
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_bready = 1'b1;
    do @(posedge axi_aclk); while (s_axi_awready !== 1'b1);
    #(DRIVE);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    do @(posedge axi_aclk); while (s_axi_bvalid !== 1'b1);
    #(DRIVE);
    s_axi_bready = 1'b0;
  endtask

  // Read one register over AXI4-Lite
  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    @(posedge axi_aclk);
    #(DRIVE);
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    s_axi_rready = 1'b1;
    do @(posedge axi_aclk); while (s_axi_arready !== 1'b1);
    #(DRIVE);
    s_axi_arvalid = 1'b0;
    do @(posedge axi_aclk); while (s_axi_rvalid !== 1'b1);
    data = s_axi_rdata;
    #(DRIVE);
    s_axi_rready = 1'b0;
  endtask

  // Assert the resets from unknown pins, then release each after its minimum length
  // The design's assertions are held off until then, because a synchronized reset is unknown for its first
  // two clock edges and does not disable them.
  initial begin
    $assertoff(0, dut);
    #(DRIVE);
    rst_n = 1'b0;
    fe_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    fork
      begin
        repeat (AXI_RESET_CYCLES) @(posedge clk);
        #(DRIVE) axi_rst_n = 1'b1;
      end
      begin
        repeat (FE_RESET_CYCLES) @(posedge fe_clk);
        #(DRIVE) fe_rst_n = 1'b1;
      end
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        #(DRIVE) rst_n = 1'b1;
      end
    join
    $display("resets released at %0.1f ns", $realtime);
    $asserton(0, dut);
    checking = 1'b1;

    // Read the code register for its reset value
    read_register(8'h0C, read_value);
    $display("CODE reads %h", read_value);
    if (read_value !== 32'h03FF_0204) begin
      errors++;
      $error("CODE reads %h, expected 03ff0204", read_value);
    end

    // Commit a configuration and enable the engine
    write_register(8'h08, 32'h0000_0000);
    write_register(8'h10, 32'h0000_0100);
    write_register(8'h00, 32'h0000_0003);
    $display("configuration committed at %0.1f ns", $realtime);
  end

  // Send chips once the engine is enabled
  initial begin
    wait (checking);
    repeat (200) @(posedge fe_clk);
    for (int chip = 0; chip < CHIPS; chip++) begin
      @(posedge fe_clk);
      #(DRIVE);
      chip_valid = 1'b1;
      chip_i = 4'($urandom);
      chip_q = 4'($urandom);
      @(posedge fe_clk);
      #(DRIVE);
      chip_valid = 1'b0;
      repeat (6) @(posedge fe_clk);
    end
    $display("%0d chips sent at %0.1f ns", CHIPS, $realtime);

    // Read the status while the engine runs
    read_register(8'h04, read_value);
    $display("STATUS reads %h", read_value);
    if ($isunknown(read_value)) begin
      errors++;
      $error("STATUS reads %h", read_value);
    end

    // Give the verdict
    if (unknowns == 0 && errors == 0)
      $display("four-state: PASS");
    else
      $display("four-state: FAIL, %0d unknown samples, %0d other errors", unknowns, errors);
    $finish;
  end

endmodule
