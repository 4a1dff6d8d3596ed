// Reset order bench
`timescale 1ns / 1ps

module reset_order_tb;

  localparam realtime CLK_PERIOD = 7.692;
  localparam realtime HALF_PERIOD = CLK_PERIOD / 2;
  localparam realtime READ_DELAY = CLK_PERIOD / 4;
  localparam realtime RELEASE_DELAY = 3.1;
  localparam realtime FE_PERIOD = 12.219;
  localparam realtime TIME_LIMIT = 20_000.0;
  localparam int FIRST_CHECKED_EDGE = 2;
  localparam int POWER_UP_EDGES = 20;
  localparam int FE_RESET_CYCLES = 6;
  localparam int QUIET_EDGES = 32;
  localparam int TRANSFER_EDGES = 48;
  localparam int TRAILING_EDGES = 16;
  localparam int REPORTED_ERRORS = 4;
  localparam int AXI_RESET_CYCLES = 4;
  localparam logic [7:0] STEP_ADDRESS = 8'h40;
  localparam logic [7:0] NEXT_STEP_ADDRESS = 8'h44;
  localparam string UNSEEN = "a handshake that the master never saw";

  // release orders of the two synchronizers
  localparam int SAME_EDGE = 0;
  localparam int SLAVE_FIRST = 1;
  localparam int CORE_FIRST = 2;
  localparam int TEST_MODE = 3;

  // watched signals, in the order of the sampled vector
  localparam int WATCHED = 7;

  logic        clk = 1'b0;
  logic        fe_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        fe_rst_n = 1'b0;
  logic        axi_rst_n = 1'b0;
  logic        test_mode = $test$plusargs("order=test");
  wire         axi_aclk;
  wire         cand_valid;
  wire  [63:0] cand_data;
  logic        s_axi_awvalid = 1'b0;
  wire         s_axi_awready;
  logic [7:0]  s_axi_awaddr = STEP_ADDRESS;
  logic        s_axi_wvalid = 1'b0;
  wire         s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = 4'hF;
  wire         s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  wire  [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  wire         s_axi_arready;
  logic [7:0]  s_axi_araddr = STEP_ADDRESS;
  wire         s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  wire  [7:0]  scan_out;

  string       order_names [4] = '{"same edge", "slave first", "core first", "test mode"};
  string       watched_names [WATCHED] = '{"s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_arready",
                                           "s_axi_rvalid", "write_request", "read_request"};
  int          order = SAME_EDGE;
  string       order_name;
  realtime     release_time = 0.0;

  soapberry_acq dut (
    .clk           (clk),
    .fe_clk        (fe_clk),
    .rst_n         (rst_n),
    .fe_rst_n      (fe_rst_n),
    .axi_rst_n     (axi_rst_n),
    .axi_aclk      (axi_aclk),
    .chip_valid    (1'b0),
    .chip_i        (4'h0),
    .chip_q        (4'h0),
    .cand_valid    (cand_valid),
    .cand_data     (cand_data),
    .cand_ready    (1'b1),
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
    .test_mode     (test_mode),
    .scan_en       (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  // Run both clocks
  always #(HALF_PERIOD) clk = !clk;
  always #(FE_PERIOD / 2) fe_clk = !fe_clk;

  // Gather the watched signals
  // The two requests to the register file are read through the hierarchy.
  wire  [WATCHED-1:0] watched = {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid,
                                 dut.write_request, dut.read_request};

  // State of the monitor
  int          edge_count = 0;
  int          release_edge = 0;
  int          axi_release_edge = 0;
  int          core_edge = 0;
  int          slave_edge = 0;
  int          aclk_rises = 0;
  bit          aclk_rose = 1'b0;
  bit          quiet = 1'b0;
  bit          axi_reset_held = 1'b0;
  logic [WATCHED-1:0] last_watched = '0;
  logic [31:0] last_rdata = '0;
  logic [1:0]  last_bresp = '0;
  logic [1:0]  last_rresp = '0;
  event        sampled;

  // Results
  int          errors = 0;
  int          quiet_edges = 0;
  int          quiet_faults = 0;
  int          aw_handshakes = 0;
  int          w_handshakes = 0;
  int          b_handshakes = 0;
  int          ar_handshakes = 0;
  int          r_handshakes = 0;
  int          write_requests = 0;
  int          read_requests = 0;
  logic [31:0] read_value = '0;
  logic [1:0]  write_response = '0;
  logic [1:0]  read_response = '0;
  string       first_error = "";

  always @(posedge axi_aclk) aclk_rises++;
  always @(posedge clk) edge_count++;

  // Count an error, and keep the first for the verdict
  function automatic void fail(string message);
    errors++;
    if (first_error == "") first_error = message;
    if (errors <= REPORTED_ERRORS) $error("%s", message);
  endfunction

  // Place a clk edge against the last release
  function automatic string edge_note();
    if (axi_release_edge > 0)
      return $sformatf("clk edge %0d (%0d after the AXI4-Lite release, %s)", edge_count, edge_count - axi_release_edge,
                       order_name);
    return $sformatf("clk edge %0d (%0d after the release, %s)", edge_count, edge_count - release_edge, order_name);
  endfunction

  // Name the watched signals that are not low
  function automatic string high_names(logic [WATCHED-1:0] values);
    string names;
    names = "";
    for (int index = 0; index < WATCHED; index++) begin
      if (values[WATCHED - 1 - index] !== 1'b0)
        names = {names, names == "" ? "" : ", ", watched_names[index]};
    end
    return names;
  endfunction

  // Catch a watched signal that leaves zero between two reads while no valid has been driven
  always @(watched) begin
    if (quiet && watched !== '0)
      fail($sformatf("%s went high at %0.3f ns, clk edge %0d of the power-up reset (%0d after the release, %s), before any valid was driven",
                     high_names(watched), $realtime, edge_count, edge_count - release_edge, order_name));
  end

  // Catch a watched signal that leaves zero between two reads while axi_rst_n is low
  always @(watched) begin
    if (axi_reset_held && watched !== '0)
      fail($sformatf("%s went high at %0.3f ns, after %s, while axi_rst_n was low", high_names(watched), $realtime,
                     edge_note()));
  end

  // Read the design a quarter cycle after every rising clk edge
  // The master's inputs change only here, so they are stable at every edge. A handshake is judged with
  // the outputs of the previous read, which held up to the axi_aclk edge.
  always @(posedge clk) begin
    logic [WATCHED-1:0] values;
    int writes_seen;

    #(READ_DELAY);
    values = watched;
    if (aclk_rises > 1) fail($sformatf("axi_aclk rose %0d times in the clk cycle before %0.3f ns", aclk_rises, $realtime));
    aclk_rose = aclk_rises == 1;
    aclk_rises = 0;
    if (release_edge > 0 && core_edge == 0 && dut.core_reset_n === 1'b1) core_edge = edge_count;
    if (release_edge > 0 && slave_edge == 0 && dut.slave_reset_n === 1'b1) slave_edge = edge_count;

    // Hold the seven signals low until a valid is driven
    if (edge_count == FIRST_CHECKED_EDGE) quiet = 1'b1;
    if (quiet) begin
      quiet_edges++;
      if (values !== '0) begin
        quiet_faults++;
        if (quiet_faults == 1 || values !== last_watched)
          fail($sformatf("%s high at clk edge %0d of the power-up reset (%0d after the release, %s), before any valid was driven",
                         high_names(values), edge_count, edge_count - release_edge, order_name));
      end
    end

    // Hold the seven signals low while axi_rst_n is low
    if (axi_reset_held && values !== '0)
      fail($sformatf("%s high at %s while axi_rst_n was low", high_names(values), edge_note()));

    // Count the handshakes of the axi_aclk edge in this cycle
    if (aclk_rose) begin
      if (s_axi_awvalid && last_watched[6]) aw_handshakes++;
      if (s_axi_wvalid && last_watched[5]) w_handshakes++;
      if (s_axi_bready && last_watched[4]) begin
        b_handshakes++;
        write_response = last_bresp;
      end
      if (s_axi_arvalid && last_watched[3]) ar_handshakes++;
      if (s_axi_rready && last_watched[2]) begin
        r_handshakes++;
        read_value = last_rdata;
        read_response = last_rresp;
      end
    end
    if (edge_count >= FIRST_CHECKED_EDGE) begin
      if (values[1] === 1'b1 && (last_watched[1] !== 1'b1 || edge_count == FIRST_CHECKED_EDGE)) write_requests++;
      if (values[0] === 1'b1 && (last_watched[0] !== 1'b1 || edge_count == FIRST_CHECKED_EDGE)) read_requests++;
    end

    // Hold every accept, request and response to a handshake that the master saw
    // An accept is read through the hierarchy, so that one taken while its ready is masked fails at once.
    if (!quiet && edge_count > FIRST_CHECKED_EDGE) begin
      writes_seen = aw_handshakes < w_handshakes ? aw_handshakes : w_handshakes;
      if (dut.u_axi_slave.write_accept === 1'b1 && (values[6] !== 1'b1 || values[5] !== 1'b1))
        fail($sformatf("the slave accepted a write at %s with s_axi_awready %b and s_axi_wready %b, %s", edge_note(),
                       values[6], values[5], UNSEEN));
      if (dut.u_axi_slave.read_accept === 1'b1 && values[3] !== 1'b1)
        fail($sformatf("the slave accepted a read at %s with s_axi_arready %b, %s", edge_note(), values[3], UNSEEN));
      if (values[1] === 1'b1 && last_watched[1] !== 1'b1 && write_requests > writes_seen)
        fail($sformatf("write_request rose at %s, request %0d for %0d writes handed over, %s", edge_note(),
                       write_requests, writes_seen, UNSEEN));
      if (values[0] === 1'b1 && last_watched[0] !== 1'b1 && read_requests > ar_handshakes)
        fail($sformatf("read_request rose at %s, request %0d for %0d reads handed over, %s", edge_note(),
                       read_requests, ar_handshakes, UNSEEN));
      if (values[4] === 1'b1 && last_watched[4] !== 1'b1 && b_handshakes >= writes_seen)
        fail($sformatf("s_axi_bvalid rose at %s with %0d writes handed over and %0d answered, a response to %s",
                       edge_note(), writes_seen, b_handshakes, UNSEEN));
      if (values[2] === 1'b1 && last_watched[2] !== 1'b1 && r_handshakes >= ar_handshakes)
        fail($sformatf("s_axi_rvalid rose at %s with %0d reads handed over and %0d answered, a response to %s",
                       edge_note(), ar_handshakes, r_handshakes, UNSEEN));
      if (b_handshakes > writes_seen)
        fail($sformatf("write response %0d taken at %s for %0d writes handed over, a response to %s", b_handshakes,
                       edge_note(), writes_seen, UNSEEN));
      if (r_handshakes > ar_handshakes)
        fail($sformatf("read response %0d taken at %s for %0d reads handed over, a response to %s", r_handshakes,
                       edge_note(), ar_handshakes, UNSEEN));
    end

    last_watched = values;
    last_rdata = s_axi_rdata;
    last_bresp = s_axi_bresp;
    last_rresp = s_axi_rresp;
    -> sampled;
  end

  // Print the slave's start state
  initial begin
    #(1.0);
    $display("start state: release_n %b, handshake_enable %b, write %b%b%b, read %b%b%b, slave reset %b%b, core reset %b%b, divider %b",
             dut.u_axi_slave.release_n, dut.u_axi_slave.handshake_enable,
             dut.u_axi_slave.write_accept, dut.u_axi_slave.write_request_held, dut.u_axi_slave.write_response,
             dut.u_axi_slave.read_accept, dut.u_axi_slave.read_request_held, dut.u_axi_slave.read_response,
             dut.u_axi_reset_sync.first_stage, dut.u_axi_reset_sync.second_stage,
             dut.u_core_reset_sync.first_stage, dut.u_core_reset_sync.second_stage,
             dut.u_clock_divider.divided);
  end

  // Wait for a handshake counter to pass its previous value, or fail after a fixed number of clk edges
  task automatic await_handshake(ref int count, input int previous, input string name);
    for (int edge_index = 0; edge_index < TRANSFER_EDGES && count == previous; edge_index++) @(sampled);
    if (count == previous) fail($sformatf("no %s handshake within %0d clk edges (%s)", name, TRANSFER_EDGES, order_name));
  endtask

  // Reset the slave alone while a write and a read wait, and release it with their valids held
  // The reset length is drawn from the seed, so that the release meets both phases of the slave's
  // copy of the divider. The read data is not judged in test mode.
  task automatic reset_across_transfer();
    int reset_cycles;
    int aw_before;
    int w_before;
    int b_before;
    int ar_before;
    int r_before;
    int write_requests_before;
    int read_requests_before;
    logic [31:0] word;

    aw_before = aw_handshakes;
    w_before = w_handshakes;
    b_before = b_handshakes;
    ar_before = ar_handshakes;
    r_before = r_handshakes;
    write_requests_before = write_requests;
    read_requests_before = read_requests;
    reset_cycles = $urandom_range(AXI_RESET_CYCLES + 3, AXI_RESET_CYCLES);
    word = $urandom;

    // Assert axi_rst_n alone with the master idle
    @(posedge clk);
    #(RELEASE_DELAY);
    axi_rst_n = 1'b0;
    axi_reset_held = 1'b1;
    $display("axi_rst_n asserted at %0.3f ns after clk edge %0d for %0d clk cycles", $realtime, edge_count,
             reset_cycles);

    // Drive a write and a read while the slave is in reset
    @(sampled);
    s_axi_awaddr = NEXT_STEP_ADDRESS;
    s_axi_wdata = word;
    s_axi_araddr = STEP_ADDRESS;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    $display("write of %08h to %02h and read of %02h driven at %0.3f ns, held across the release", word,
             NEXT_STEP_ADDRESS, STEP_ADDRESS, $realtime);
    repeat (reset_cycles - 2) @(sampled);

    // Release it, then let each channel hand shake once
    @(posedge clk);
    #(RELEASE_DELAY);
    axi_rst_n = 1'b1;
    axi_reset_held = 1'b0;
    axi_release_edge = edge_count;
    $display("axi_rst_n released at %0.3f ns after clk edge %0d, slave's axi_phase %b", $realtime, edge_count,
             dut.u_axi_slave.axi_phase);
    fork
      begin
        await_handshake(aw_handshakes, aw_before, "write address after the AXI4-Lite reset");
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        $display("write handed over at clk edge %0d, %0d after the AXI4-Lite release", edge_count,
                 edge_count - axi_release_edge);
        await_handshake(b_handshakes, b_before, "write response after the AXI4-Lite reset");
      end
      begin
        await_handshake(ar_handshakes, ar_before, "read address after the AXI4-Lite reset");
        s_axi_arvalid = 1'b0;
        $display("read handed over at clk edge %0d, %0d after the AXI4-Lite release", edge_count,
                 edge_count - axi_release_edge);
        await_handshake(r_handshakes, r_before, "read data after the AXI4-Lite reset");
      end
    join

    // Keep both readies high, so that a repeated response is counted
    repeat (TRAILING_EDGES) @(sampled);
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    if (watched !== '0)
      fail($sformatf("%s still high %0d clk edges after the AXI4-Lite reset's transfers", high_names(watched),
                     TRAILING_EDGES));
    $display("after the AXI4-Lite reset, handshakes: write address %0d, write data %0d, write response %0d, read address %0d, read data %0d; register file requests: write %0d, read %0d; read %08h",
             aw_handshakes - aw_before, w_handshakes - w_before, b_handshakes - b_before, ar_handshakes - ar_before,
             r_handshakes - r_before, write_requests - write_requests_before, read_requests - read_requests_before,
             read_value);
    if (aw_handshakes - aw_before != 1 || w_handshakes - w_before != 1 || b_handshakes - b_before != 1 ||
        ar_handshakes - ar_before != 1 || r_handshakes - r_before != 1)
      fail("the write and the read across the AXI4-Lite reset did not each complete exactly once");
    if (write_requests - write_requests_before != 1 || read_requests - read_requests_before != 1)
      fail($sformatf("the register file saw %0d write and %0d read requests across the AXI4-Lite reset, not one of each",
                     write_requests - write_requests_before, read_requests - read_requests_before));
    if (write_response != 2'b00 || read_response != 2'b00)
      fail($sformatf("responses %b and %b across the AXI4-Lite reset, not OKAY", write_response, read_response));
  endtask

  // Power up, release in the chosen order, then write and read one register
  initial begin
    string order_arg;
    logic [31:0] written;

    order_name = order_names[SAME_EDGE];
    if ($value$plusargs("order=%s", order_arg)) begin
      case (order_arg)
        "same": order = SAME_EDGE;
        "slave": order = SLAVE_FIRST;
        "core": order = CORE_FIRST;
        "test": order = TEST_MODE;
        default: $fatal(1, "reset-order: FAIL, unknown order %s (same, slave, core or test)", order_arg);
      endcase
      order_name = order_names[order];
    end
    $display("reset order %s, power-up reset of %0d clk edges, seven signals watched from clk edge %0d",
             order_name, POWER_UP_EDGES, FIRST_CHECKED_EDGE);
    $assertoff(0, dut);

    fork
      begin
        repeat (FE_RESET_CYCLES) @(posedge fe_clk);
        #(1.0) fe_rst_n = 1'b1;
      end
      begin
        repeat (POWER_UP_EDGES) @(sampled);
        @(posedge clk);
        #(RELEASE_DELAY);

        // Hold one first stage low through the next clk edge, so its synchronizer resolves one edge later
        if (order == SLAVE_FIRST) force dut.u_core_reset_sync.first_stage = 1'b0;
        if (order == CORE_FIRST) force dut.u_axi_reset_sync.first_stage = 1'b0;
        rst_n = 1'b1;
        axi_rst_n = 1'b1;
        release_time = $realtime;
        @(sampled);
        release_edge = edge_count;
        release dut.u_core_reset_sync.first_stage;
        release dut.u_axi_reset_sync.first_stage;
      end
    join
    $asserton(0, dut);
    $display("reset pins released at %0.3f ns, first seen high at clk edge %0d", release_time, release_edge);

    // Keep the master idle, then check the order that the synchronizers took
    repeat (QUIET_EDGES) @(sampled);
    $display("core reset ended at clk edge %0d, slave reset at clk edge %0d", core_edge, slave_edge);
    if (core_edge == 0 || slave_edge == 0 ||
        slave_edge - core_edge != (order == SLAVE_FIRST ? -1 : order == CORE_FIRST ? 1 : 0))
      fail($sformatf("the synchronizers did not resolve in the order %s (core at clk edge %0d, slave at %0d)",
                     order_name, core_edge, slave_edge));
    $display("clk edges %0d to %0d checked, %0d with a watched signal high", FIRST_CHECKED_EDGE, edge_count,
             quiet_faults);
    quiet = 1'b0;

    // Write one register
    written = $urandom;
    s_axi_wdata = written;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    $display("write of %08h to %02h driven at %0.3f ns", written, STEP_ADDRESS, $realtime);
    await_handshake(aw_handshakes, 0, "write address");
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    await_handshake(b_handshakes, 0, "write response");
    s_axi_bready = 1'b0;

    // Read it back
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    $display("read of %02h driven at %0.3f ns", STEP_ADDRESS, $realtime);
    await_handshake(ar_handshakes, 0, "read address");
    s_axi_arvalid = 1'b0;
    await_handshake(r_handshakes, 0, "read data");
    s_axi_rready = 1'b0;

    // Let any repeated transfer show, then judge
    repeat (TRAILING_EDGES) @(sampled);
    if (watched !== '0) fail($sformatf("%s still high %0d clk edges after the read", high_names(watched), TRAILING_EDGES));
    $display("handshakes: write address %0d, write data %0d, write response %0d, read address %0d, read data %0d; register file requests: write %0d, read %0d",
             aw_handshakes, w_handshakes, b_handshakes, ar_handshakes, r_handshakes, write_requests, read_requests);
    if (aw_handshakes != 1 || w_handshakes != 1 || b_handshakes != 1 || ar_handshakes != 1 || r_handshakes != 1)
      fail("the write and the read did not each complete exactly once");
    if (write_requests != 1 || read_requests != 1)
      fail($sformatf("the register file saw %0d write and %0d read requests, not one of each", write_requests,
                     read_requests));
    if (write_response != 2'b00 || read_response != 2'b00)
      fail($sformatf("responses %b and %b, not OKAY", write_response, read_response));
    if (order == TEST_MODE) $display("read %08h back, not judged in test mode", read_value);
    else if (read_value !== written) fail($sformatf("read %08h back, not %08h", read_value, written));
    if (order == TEST_MODE) reset_across_transfer();

    if (errors == 0 && order == TEST_MODE)
      $display("reset-order: PASS, %s, %0d clk edges quiet, one write and one read of %08h, then one of each across an AXI4-Lite reset",
               order_name, quiet_edges, written);
    else if (errors == 0)
      $display("reset-order: PASS, %s, %0d clk edges quiet, one write and one read of %08h", order_name, quiet_edges,
               written);
    else
      $display("reset-order: FAIL, %s, %0d errors, the first: %s", order_name, errors, first_error);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(TIME_LIMIT);
    $fatal(1, "reset-order: FAIL, %s, no verdict after %0.0f ns", order_name, TIME_LIMIT);
  end

endmodule
