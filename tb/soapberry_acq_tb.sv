// Soapberry-ACQ top-level testbench
`timescale 1ns / 1ps

module soapberry_acq_tb;
  import acq_tb_pkg::*;

  // Resets change this long after a clock edge. Other inputs change, and outputs are read, in the middle of a cycle.
  localparam realtime DRIVE = 0.5;

  // front-end clock, alternating half periods of 6.109 and 6.110 ns
  localparam realtime FE_PERIOD = 12.219;
  localparam realtime FE_HIGH = 6.109;
  localparam realtime FE_LOW = 6.110;

  // Front-end clock of the fifo_full run, 3 ns against the 7.692 ns clk, out of its specified rate
  // Its rising edges lie 6 ps or more away from those of clk, so that the bench's FIFO model orders them.
  localparam realtime FAST_FE_PERIOD = 3.0;
  localparam realtime FAST_FE_HIGH = 1.5;
  localparam realtime FAST_FE_LOW = 1.5;

  // clk cycles from the last chip of a dwell to a core reset just after its first slot's last beat
  localparam int RESET_OFFSET = 272;

  // clk cycles from the fe_clk edge that samples the last chip of a period to slot 0's first beat at the slices
  localparam int SLOT_START = 14;

  // minimum reset lengths
  localparam int CORE_RESET_CYCLES = 16;
  localparam int FE_RESET_CYCLES = 6;
  localparam int AXI_RESET_CYCLES = 4;

  // register addresses
  localparam logic [7:0] ADDRESS_CTRL = 8'h00;
  localparam logic [7:0] ADDRESS_STATUS = 8'h04;
  localparam logic [7:0] ADDRESS_DWELL = 8'h08;
  localparam logic [7:0] ADDRESS_CODE = 8'h0C;
  localparam logic [7:0] ADDRESS_THRESHOLD = 8'h10;
  localparam logic [7:0] ADDRESS_SCALE = 8'h14;
  localparam logic [7:0] ADDRESS_DWELLS = 8'h18;
  localparam logic [7:0] ADDRESS_DROPPED = 8'h1C;
  localparam logic [7:0] ADDRESS_BIN_CYCLES = 8'h20;
  localparam logic [7:0] ADDRESS_PERIOD_CYCLES = 8'h24;
  localparam logic [7:0] ADDRESS_STEP = 8'h40;

  // cand_ready patterns
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_HOLD = 2;

  // power-up resets
  localparam int POWER_ALL = 0;
  localparam int POWER_CORE = 1;
  localparam int POWER_CORE_AXI = 2;

  // clocks and resets
  logic        clk;
  logic        fe_clk;
  logic        rst_n;
  logic        fe_rst_n;
  logic        axi_rst_n;
  wire         axi_aclk;

  // chip input
  logic        chip_valid;
  logic [3:0]  chip_i;
  logic [3:0]  chip_q;

  // candidate stream
  wire         cand_valid;
  wire  [63:0] cand_data;
  logic        cand_ready;

  // AXI4-Lite
  logic        s_axi_awvalid;
  wire         s_axi_awready;
  logic [7:0]  s_axi_awaddr;
  logic [2:0]  s_axi_awprot;
  logic        s_axi_wvalid;
  wire         s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  wire         s_axi_bvalid;
  logic        s_axi_bready;
  wire  [1:0]  s_axi_bresp;
  logic        s_axi_arvalid;
  wire         s_axi_arready;
  logic [7:0]  s_axi_araddr;
  logic [2:0]  s_axi_arprot;
  wire         s_axi_rvalid;
  logic        s_axi_rready;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;

  // test
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  wire  [7:0]  scan_out;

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
    .s_axi_awprot  (s_axi_awprot),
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
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // run settings
  string         test_name;
  realtime       fe_period;
  realtime       fe_high;
  realtime       fe_low;
  int unsigned   seed;
  realtime       clk_period;
  Random         random;
  Reference      reference;
  int            errors;
  int            records_checked;
  int            dwells_checked;

  // Report a fault and stop after many
  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0.3f ns in test %s: %s", $realtime, test_name, message);
    if (errors >= 20) begin
      $display("BENCH FAIL after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic string pick(bit condition, string when_true, string when_false);
    return condition ? when_true : when_false;
  endfunction

  function automatic void note(string message);
    $display("[%9.3f us] %s", $realtime / 1000.0, message);
  endfunction

  // Clocks

  task automatic run_clocks(realtime fe_start);
    fork
      forever begin
        #(clk_period / 2.0);
        clk = ~clk;
      end
      begin
        #(fe_start);
        forever begin
          fe_clk = 1'b1;
          #(fe_high);
          fe_clk = 1'b0;
          #(fe_low);
        end
      end
    join_none
  endtask

  // Snapshots of the ports after each clk edge

  typedef struct packed {
    logic        awvalid;
    logic        awready;
    logic        wvalid;
    logic        wready;
    logic        bvalid;
    logic        bready;
    logic [1:0]  bresp;
    logic        arvalid;
    logic        arready;
    logic        rvalid;
    logic        rready;
    logic [31:0] rdata;
    logic [1:0]  rresp;
  } bus_t;

  // bus values held since the last clk edge, and the ones after the last axi_aclk edge
  bus_t    bus;
  bus_t    bus_at_aclk;
  int      axi_cycle;
  bit      aclk_rose;
  bit      aclk_ever_rose;

  // candidate stream values held since the last clk edge
  logic        seen_cand_valid;
  logic [63:0] seen_cand_data;
  logic        seen_cand_ready;

  // set from the second edge of a core reset until the first record after it
  bit          cand_data_cleared;

  // clk edges in the present low or high phase of each reset pin
  int      core_low_edges;
  int      core_high_edges;
  int      core_last_low;
  int      axi_low_edges;
  int      axi_high_edges;
  int      axi_last_low;
  int      aclk_rises_since_release;

  function automatic bus_t bus_now();
    bus_t value;
    value.awvalid = s_axi_awvalid;
    value.awready = s_axi_awready;
    value.wvalid = s_axi_wvalid;
    value.wready = s_axi_wready;
    value.bvalid = s_axi_bvalid;
    value.bready = s_axi_bready;
    value.bresp = s_axi_bresp;
    value.arvalid = s_axi_arvalid;
    value.arready = s_axi_arready;
    value.rvalid = s_axi_rvalid;
    value.rready = s_axi_rready;
    value.rdata = s_axi_rdata;
    value.rresp = s_axi_rresp;
    return value;
  endfunction

  // Outputs launched at the last clk edge must be low from the second edge of a reset up to the first edge after its pin rises
  function automatic bit core_quiet();
    return (core_low_edges >= 2) || (rst_n && core_last_low >= 2 && core_high_edges <= 1);
  endfunction

  function automatic bit axi_quiet();
    return (axi_low_edges >= 2) || (axi_rst_n && axi_last_low >= 2 && axi_high_edges <= 1);
  endfunction

  realtime core_rise_time;
  realtime axi_rise_time;

  always @(posedge rst_n) core_rise_time = $realtime;
  always @(posedge axi_rst_n) axi_rise_time = $realtime;

  // Outputs may change at will while a reset takes effect
  function automatic bit core_settling();
    return !rst_n || core_low_edges > 0 || core_high_edges <= 3;
  endfunction

  function automatic bit axi_settling();
    return core_settling() || !axi_rst_n || axi_low_edges > 0 || axi_high_edges <= 3;
  endfunction

  // count reset edges exactly at the edge
  always @(posedge clk) begin
    if (!rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      if (core_low_edges > 0) core_last_low = core_low_edges;
      core_low_edges = 0;
      core_high_edges++;
    end
    if (!axi_rst_n) begin
      axi_low_edges++;
      axi_high_edges = 0;
    end else begin
      if (axi_low_edges > 0) axi_last_low = axi_low_edges;
      axi_low_edges = 0;
      axi_high_edges++;
    end
  end

  always @(posedge axi_aclk) aclk_rose = 1'b1;

  // Take the snapshot in the middle of each clk cycle, check what must hold between edges, and drive cand_ready
  always @(negedge clk) begin
    bus_t previous;
    logic previous_valid;
    logic previous_ready;
    logic [63:0] previous_data;
    previous = bus;
    previous_valid = seen_cand_valid;
    previous_ready = seen_cand_ready;
    previous_data = seen_cand_data;
    bus = bus_now();
    seen_cand_valid = cand_valid;
    seen_cand_data = cand_data;

    // the divider rises at no edge after the second of a core reset, is low by the third and restarts after it
    if (aclk_rose) begin
      axi_cycle++;
      aclk_ever_rose = 1'b1;
      if (!rst_n && core_low_edges >= 3 && aclk_checking)
        fail($sformatf("axi_aclk rose at clk edge %0d after rst_n fell; it may rise at the second edge at the latest",
                       core_low_edges));
      if (rst_n) aclk_rises_since_release++;
    end
    if (!rst_n) aclk_rises_since_release = 0;
    if (!rst_n && core_low_edges >= 3 && aclk_checking && axi_aclk !== 1'b0)
      fail($sformatf("axi_aclk is high after clk edge %0d of a core reset", core_low_edges));
    if (rst_n && core_high_edges == 12 && core_last_low >= 2 && aclk_rises_since_release == 0)
      fail("axi_aclk has not restarted 12 clk cycles after the core reset ended");

    // slave handshakes stay low in a reset and two cycles after
    if ((core_quiet() || axi_quiet()) &&
        (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0 || s_axi_bvalid !== 1'b0 ||
         s_axi_rvalid !== 1'b0))
      fail({rst_n && axi_rst_n ?
            $sformatf("AXI4-Lite ready or valid high %0.3f ns after %s rose, before its second clk edge: ",
                      $realtime - clk_period / 2.0 - (axi_quiet() ? axi_rise_time : core_rise_time),
                      pick(axi_quiet(), "axi_rst_n", "rst_n")) :
            $sformatf("AXI4-Lite ready or valid high in a reset, %0d clk edges after its pin fell: ",
                      rst_n ? axi_low_edges : core_low_edges),
            $sformatf("awready %b wready %b arready %b bvalid %b rvalid %b", s_axi_awready, s_axi_wready, s_axi_arready,
                      s_axi_bvalid, s_axi_rvalid)});
    if (core_quiet() && cand_valid !== 1'b0) fail("cand_valid not low in a core reset");

    // cand_data is 0 from the second edge of a core reset until the first record after it
    if (core_quiet()) cand_data_cleared = 1;
    if (cand_valid === 1'b1) cand_data_cleared = 0;
    if (cand_data_cleared && cand_data !== 64'h0)
      fail($sformatf("cand_data is %016h after a core reset, before the first record; expected 0", cand_data));

    // slave outputs change only at rising edges of axi_aclk
    if (!aclk_rose && !axi_settling() && aclk_ever_rose &&
        ({previous.awready, previous.wready, previous.bvalid, previous.bresp, previous.arready, previous.rvalid, previous.rdata,
          previous.rresp} !== {bus.awready, bus.wready, bus.bvalid, bus.bresp, bus.arready, bus.rvalid, bus.rdata,
          bus.rresp}))
      fail("an AXI4-Lite output changed between rising edges of axi_aclk");
    if (aclk_rose) bus_at_aclk = bus;
    aclk_rose = 1'b0;

    // a record stays until it is taken
    if (!core_settling() && previous_valid === 1'b1 && previous_ready !== 1'b1) begin
      if (cand_valid !== 1'b1) fail("cand_valid fell before its record was taken");
      else if (cand_data !== previous_data)
        fail($sformatf("cand_data changed from %016h to %016h before it was taken", previous_data, cand_data));
    end
    if (!core_settling() && $isunknown({cand_valid, s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid,
                                        s_axi_rvalid}))
      fail("a control output is unknown after reset");

    // ready for the next record
    case (ready_mode)
      READY_ALWAYS: cand_ready = 1'b1;
      READY_RANDOM: cand_ready = random.chance(ready_percent);
      default: cand_ready = 1'b0;
    endcase
    seen_cand_ready = cand_ready;
  end

  // axi_aclk pulse widths

  realtime aclk_rise_time;
  realtime aclk_fall_time;
  bit      aclk_checking;

  always @(posedge axi_aclk) begin
    if (aclk_checking && $realtime - aclk_fall_time < clk_period - 0.002)
      fail($sformatf("axi_aclk was low for %0.3f ns, less than a clk period", $realtime - aclk_fall_time));
    aclk_rise_time = $realtime;
  end

  always @(negedge axi_aclk) begin
    if (aclk_checking && ($realtime - aclk_rise_time < clk_period - 0.002 ||
                          $realtime - aclk_rise_time > clk_period + 0.002))
      fail($sformatf("axi_aclk was high for %0.3f ns, not one clk period", $realtime - aclk_rise_time));
    aclk_fall_time = $realtime;
  end

  // AXI4-Lite rules, checked at each rising edge of axi_aclk

  bit write_open;
  bit read_open;
  bit response_waiting;
  bit data_waiting;
  bus_t last_response;

  always @(posedge axi_aclk) begin
    if (axi_settling()) begin
      write_open = 0;
      read_open = 0;
      response_waiting = 0;
      data_waiting = 0;
    end else begin
      // a waiting response stays unchanged
      if (response_waiting && (bus.bvalid !== 1'b1 || bus.bresp !== last_response.bresp))
        fail("bvalid fell or bresp changed before the response was taken");
      if (data_waiting && (bus.rvalid !== 1'b1 || bus.rdata !== last_response.rdata || bus.rresp !== last_response.rresp))
        fail("rvalid fell or rdata changed before the data was taken");

      // write channels
      if (bus.awready !== bus.wready) fail("awready and wready differ; the slave raises them together");
      if (bus.awready && !(bus.awvalid && bus.wvalid)) fail("awready and wready high while a valid is low");
      if (bus.bvalid && !write_open) fail("bvalid without a write");
      if (bus.bvalid && bus.bresp !== 2'b00) fail($sformatf("bresp is %b, not OKAY", bus.bresp));
      if (bus.bvalid && bus.bready) write_open = 0;
      if (bus.awvalid && bus.awready && bus.wvalid && bus.wready) begin
        if (write_open) fail("a new write was accepted before bvalid had been taken");
        write_open = 1;
      end

      // read channels
      if (bus.arready && !bus.arvalid) fail("arready high while arvalid is low");
      if (bus.rvalid && !read_open) fail("rvalid without a read");
      if (bus.rvalid && bus.rresp !== 2'b00) fail($sformatf("rresp is %b, not OKAY", bus.rresp));
      if (bus.rvalid && bus.rready) read_open = 0;
      if (bus.arvalid && bus.arready) begin
        if (read_open) fail("a new read was accepted before rvalid had been taken");
        read_open = 1;
      end

      response_waiting = bus.bvalid && !bus.bready;
      data_waiting = bus.rvalid && !bus.rready;
      last_response = bus;
    end
  end

  // AXI4-Lite master on axi_aclk

  int axi_aborts;
  int hang_limit;
  realtime write_accept_time;

  // A reset drops every valid at once and abandons the transfers under way
  always @(negedge rst_n or negedge axi_rst_n) begin
    axi_aborts++;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
  end

  function automatic int pick_wait();
    return random.chance(50) ? 0 : random.range(1, 3);
  endfunction

  // Write one register. accept_cycle is the axi_aclk edge of the address and data handshake.
  task automatic axi_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output bit completed, output int accept_cycle, output int response_cycle,
                           input bit at_once = 0, input int response_delay = -1);
    int address_wait;
    int data_wait;
    int ready_wait;
    bit address_done;
    bit data_done;
    int aborts;
    int cycles;
    completed = 0;
    accept_cycle = -1;
    response_cycle = -1;
    aborts = axi_aborts;
    address_wait = at_once ? 0 : pick_wait();
    data_wait = at_once ? 0 : pick_wait();
    ready_wait = response_delay >= 0 ? response_delay : (random.chance(40) ? -1 : random.range(0, 2));
    address_done = 0;
    data_done = 0;
    cycles = 0;
    if (!at_once) @(posedge axi_aclk);
    forever begin
      if (!at_once || cycles > 0) @(negedge clk);
      if (axi_aborts != aborts) return;

      // address and data after their waits
      s_axi_awvalid = !address_done && address_wait == 0;
      if (!address_done && address_wait == 0) begin
        s_axi_awaddr = address;
        s_axi_awprot = 3'(random.next());
      end else if (!address_done) begin
        address_wait--;
        s_axi_awaddr = 8'(random.next());
      end
      s_axi_wvalid = !data_done && data_wait == 0;
      if (!data_done && data_wait == 0) begin
        s_axi_wdata = data;
        s_axi_wstrb = strobe;
      end else if (!data_done) begin
        data_wait--;
        s_axi_wdata = random.next();
        s_axi_wstrb = 4'(random.next());
      end

      // ready for the response, early or late
      if (ready_wait < 0) s_axi_bready = 1'b1;
      else if (address_done && data_done && bus_at_aclk.bvalid) begin
        s_axi_bready = ready_wait == 0;
        if (ready_wait > 0) ready_wait--;
      end else s_axi_bready = 1'b0;

      @(posedge axi_aclk);
      cycles++;
      if (axi_aborts != aborts) return;
      if (bus.awvalid && bus.awready) address_done = 1;
      if (bus.wvalid && bus.wready) data_done = 1;
      if (address_done && data_done && accept_cycle < 0) begin
        accept_cycle = axi_cycle;
        write_accept_time = $realtime;
      end
      if (bus.bvalid && bus.bready && address_done && data_done) begin
        completed = 1;
        response_cycle = axi_cycle;
        @(negedge clk);
        if (axi_aborts == aborts) s_axi_bready = 1'b0;
        return;
      end
      if (cycles > hang_limit) begin
        fail($sformatf("write of %08h to %02h not completed after %0d axi_aclk cycles", data, address, cycles));
        return;
      end
    end
  endtask

  // Read one register. accept_cycle is the axi_aclk edge of the address handshake.
  task automatic axi_read(input logic [7:0] address, output logic [31:0] data, output bit completed,
                          output int accept_cycle, input bit at_once = 0, input int data_delay = -1);
    int address_wait;
    int ready_wait;
    bit address_done;
    int aborts;
    int cycles;
    completed = 0;
    accept_cycle = -1;
    data = '0;
    aborts = axi_aborts;
    address_wait = at_once ? 0 : pick_wait();
    ready_wait = data_delay >= 0 ? data_delay : (random.chance(40) ? -1 : random.range(0, 2));
    address_done = 0;
    cycles = 0;
    if (!at_once) @(posedge axi_aclk);
    forever begin
      if (!at_once || cycles > 0) @(negedge clk);
      if (axi_aborts != aborts) return;

      // address after its wait
      s_axi_arvalid = !address_done && address_wait == 0;
      if (!address_done && address_wait == 0) begin
        s_axi_araddr = address;
        s_axi_arprot = 3'(random.next());
      end else if (!address_done) begin
        address_wait--;
        s_axi_araddr = 8'(random.next());
      end

      // ready for the data, early or late
      if (ready_wait < 0) s_axi_rready = 1'b1;
      else if (address_done && bus_at_aclk.rvalid) begin
        s_axi_rready = ready_wait == 0;
        if (ready_wait > 0) ready_wait--;
      end else s_axi_rready = 1'b0;

      @(posedge axi_aclk);
      cycles++;
      if (axi_aborts != aborts) return;
      if (bus.arvalid && bus.arready) begin
        address_done = 1;
        accept_cycle = axi_cycle;
      end
      if (bus.rvalid && bus.rready && address_done) begin
        completed = 1;
        data = bus.rdata;
        @(negedge clk);
        if (axi_aborts == aborts) s_axi_rready = 1'b0;
        return;
      end
      if (cycles > hang_limit) begin
        fail($sformatf("read of %02h not completed after %0d axi_aclk cycles", address, cycles));
        return;
      end
    end
  endtask

  // Register model

  setting_t staged;
  bit       ctrl_enable;

  function automatic setting_t reset_setting();
    setting_t value;
    value = '0;
    value.taps = 10'h204;
    value.seed = 10'h3FF;
    return value;
  endfunction

  function automatic bit listed(logic [7:0] address);
    return address <= ADDRESS_PERIOD_CYCLES && address[1:0] == 0 ||
           address >= ADDRESS_STEP && address <= ADDRESS_STEP + 8'h1C && address[1:0] == 0;
  endfunction

  // The value a staged register reads as
  function automatic logic [31:0] staged_value(logic [7:0] address);
    case (address)
      ADDRESS_DWELL: return {26'b0, staged.length};
      ADDRESS_CODE: return {6'b0, staged.seed, 6'b0, staged.taps};
      ADDRESS_THRESHOLD: return {16'b0, staged.threshold};
      ADDRESS_SCALE: return {27'b0, staged.scale};
      default:
        if (address >= ADDRESS_STEP && address <= ADDRESS_STEP + 8'h1C)
          return {staged.step[2 * int'(address[4:2]) + 1], staged.step[2 * int'(address[4:2])]};
        else return '0;
    endcase
  endfunction

  function automatic void stage(logic [7:0] address, logic [31:0] value);
    case (address)
      ADDRESS_DWELL: staged.length = value[5:0];
      ADDRESS_CODE: begin
        staged.taps = value[9:0];
        staged.seed = value[25:16];
      end
      ADDRESS_THRESHOLD: staged.threshold = value[15:0];
      ADDRESS_SCALE: staged.scale = value[4:0];
      default:
        if (address >= ADDRESS_STEP && address <= ADDRESS_STEP + 8'h1C) begin
          staged.step[2 * int'(address[4:2])] = value[15:0];
          staged.step[2 * int'(address[4:2]) + 1] = value[31:16];
        end
    endcase
  endfunction

  // Apply an accepted write to the model, byte by byte
  function automatic void model_write(logic [7:0] byte_address, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] bytes;
    logic [7:0] address;
    address = {byte_address[7:2], 2'b00};
    bytes = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
    if (address == ADDRESS_CTRL) begin
      if (strobe[0]) begin
        if (data[0] && !ctrl_enable) view_commit = 1;
        if (data[1]) view_commit = 1;
        if (!data[0] && view_in_dwell) begin
          note($sformatf("dwell %0d abandoned by a disable at chip %0d of period %0d", view_number, view_chip,
                         view_periods.size()));
          view_in_dwell = 0;
        end
        ctrl_enable = data[0];
        view_enabled = data[0];
      end
    end else if (listed(address)) stage(address, (staged_value(address) & ~bytes) | (data & bytes));
  endfunction

  // Expected read value and the bits that are known
  function automatic void model_read(logic [7:0] byte_address, output logic [31:0] value, output logic [31:0] known);
    logic [7:0] address;
    address = {byte_address[7:2], 2'b00};
    value = staged_value(address);
    known = 32'hFFFF_FFFF;
    case (address)
      ADDRESS_CTRL: begin
        value = {31'b0, ctrl_enable};
        known = 32'hFFFF_FFFD;
      end
      ADDRESS_STATUS: known = 32'hFFFF_FFF8;
      ADDRESS_DWELLS, ADDRESS_DROPPED, ADDRESS_BIN_CYCLES, ADDRESS_PERIOD_CYCLES: known = 32'hFFFF_0000;
      default: ;
    endcase
  endfunction

  task automatic write_register(logic [7:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    bit completed;
    int accept_cycle;
    int response_cycle;
    axi_write(address, data, strobe, completed, accept_cycle, response_cycle);
    if (completed) model_write(address, data, strobe);
  endtask

  task automatic read_register(logic [7:0] address, output logic [31:0] data);
    bit completed;
    int accept_cycle;
    axi_read(address, data, completed, accept_cycle);
  endtask

  // Read a register and compare the bits that the model knows
  task automatic check_register(logic [7:0] address, string why = "");
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] known;
    bit completed;
    int accept_cycle;
    axi_read(address, data, completed, accept_cycle);
    model_read(address, value, known);
    if (completed && (data & known) !== (value & known))
      fail($sformatf("register %02h read %08h, expected %08h in bits %08h %s", address, data, value, known, why));
  endtask

  task automatic expect_register(logic [7:0] address, logic [31:0] value, logic [31:0] known, string why);
    logic [31:0] data;
    read_register(address, data);
    if ((data & known) !== (value & known))
      fail($sformatf("%s: register %02h read %08h, expected %08h in bits %08h", why, address, data, value, known));
  endtask

  // Write the staged registers in a random order
  task automatic configure(setting_t setting, bit commit = 0);
    logic [7:0] order[$];
    logic [7:0] address;
    staged = setting;
    order = '{ADDRESS_DWELL, ADDRESS_CODE, ADDRESS_THRESHOLD, ADDRESS_SCALE};
    for (int j = 0; j < 8; j++) order.push_back(ADDRESS_STEP + 8'(4 * j));
    order.shuffle();
    foreach (order[j]) begin
      address = order[j];
      write_register(address, staged_value(address));
    end
    if (staged != setting) fail("the staged model differs after configuring");
    if (commit) write_register(ADDRESS_CTRL, {29'b0, 1'b0, 1'b1, ctrl_enable});
  endtask

  // Chip input and the bench's view of the engine

  typedef struct packed {
    logic [3:0]  i;
    logic [3:0]  q;
    logic [7:0]  content;
    logic [10:0] index;
  } chip_t;

  chip_t   chip_queue[$];
  int      queued_chips;
  chip_t   chip_driven;
  bit      chip_driven_valid;
  int      chip_wait;
  int      chip_owed;
  int      burst_left;
  int      burst_percent;
  int      chip_gap;
  realtime last_chip_time;

  // engine view: what the engine has taken, dwell by dwell
  bit       view_enabled;
  bit       view_commit;
  setting_t view_active;
  setting_t view_setting;
  bit       view_in_dwell;
  int       view_chip;
  int       view_periods[$];
  int       view_period_count;
  int       view_number;
  int       view_period_i[CHIPS];
  int       view_period_q[CHIPS];
  int       view_period_content;
  bit       view_period_pure;
  int       chips_taken;
  int       dwells_started;
  int       dwells_taken;
  int       fate_plan[int];

  // records still to come
  Expected  expected[$];
  Expected  receiving;
  int       receiving_position;
  int       dropped_seen;

  function automatic void start_dwell();
    if (view_commit) begin
      view_active = staged;
      view_commit = 0;
    end
    view_setting = view_active;
    view_in_dwell = 1;
    view_chip = 0;
    view_periods.delete();
    view_period_count = 0;
    dwells_started++;
  endfunction

  function automatic void end_dwell();
    Expected entry;
    Code code;
    entry = new();
    entry.number = view_number;
    entry.fate = fate_plan.exists(view_number) ? fate_plan[view_number] : FATE_SENT;
    entry.setting = view_setting;
    code = reference.code(view_setting.taps, view_setting.seed);
    entry.code_error = !code.valid;
    entry.last_chip_time = $realtime;
    entry.first_record_time = 0;
    entry.periods = view_periods;
    reference.records(view_number, view_setting, view_periods, entry.records);
    expected.push_back(entry);
    note($sformatf("dwell %0d received: %0d periods, taps %03h seed %03h scale %0d threshold %0d, %0d records expected%s",
                   view_number, view_periods.size(), view_setting.taps, view_setting.seed, view_setting.scale,
                   view_setting.threshold, entry.records.size(), pick(entry.code_error, " (code error)", "")));
    view_number = (view_number + 1) % 65536;
    view_in_dwell = 0;
    dwells_taken++;
  endfunction

  // The engine takes a chip that arrives while it is enabled, from the third fe_clk edge after the resets
  // The interface specification discards chips before the second edge. The synchronized reset ends at that edge, so
  // the bench takes the chip sampled there as discarded too.
  function automatic void take_chip(chip_t chip);
    int id;
    if (!rst_n || !fe_rst_n || front_edges < 3 || !view_enabled) return;
    if (!view_in_dwell) start_dwell();
    if (view_chip == 0) begin
      view_period_content = int'(chip.content);
      view_period_pure = chip.index == 0 && chip.content != 8'hFF;
    end else if (chip.content != 8'(view_period_content) || int'(chip.index) != view_chip) view_period_pure = 0;
    view_period_i[view_chip] = int'($signed(chip.i));
    view_period_q[view_chip] = int'($signed(chip.q));
    view_chip++;
    chips_taken++;
    if (view_chip == CHIPS) begin
      id = view_period_pure ? view_period_content : reference.add_chips(view_period_i, view_period_q);
      view_periods.push_back(id);
      view_period_count = view_periods.size();
      view_chip = 0;
      if (view_periods.size() == int'(view_setting.length) + 1) end_dwell();
    end
  endfunction

  function automatic int next_gap();
    if (chip_gap > 0) return chip_gap;
    if (burst_left > 0) begin
      burst_left--;
      chip_owed += 6;
      return 2;
    end
    if (chip_owed > 0) begin
      next_gap = 8 + chip_owed;
      chip_owed = 0;
      return next_gap;
    end
    if (burst_percent > 0 && random.chance(burst_percent)) begin
      burst_left = random.range(1, 7);
      chip_owed = 6;
      return 2;
    end
    return 8;
  endfunction

  // fe_clk edges since rst_n and fe_rst_n were last both high, this one included
  int front_edges;

  // The chip input runs on fe_clk, and on clk in test mode
  wire chip_clk;

  assign chip_clk = test_mode ? clk : fe_clk;

  // the chip driven in the last cycle is sampled at this edge
  always @(posedge chip_clk) begin
    if (!rst_n || !fe_rst_n) front_edges = 0;
    else if (front_edges < 1000) front_edges++;
    if (fifo_model) fifo_front_edge();
    else if (chip_driven_valid) begin
      take_chip(chip_driven);
      last_chip_time = $realtime;
    end
    chip_driven_valid = 0;
  end

  // Chip FIFO model, for a front end faster than the core
  // Each side sees the other's count two edges of its own clock late, so the model counts both at every edge.
  bit      fifo_model;
  bit      fifo_input_valid;
  chip_t   fifo_input_chip;
  int      fifo_stored;
  int      fifo_taken;
  int      fifo_taken_seen[2];
  int      fifo_stored_seen[2];
  int      fifo_dropped;
  int      fifo_offered;
  realtime fifo_front_time;
  realtime fifo_core_time;

  function automatic void fifo_clear();
    fifo_input_valid = 0;
    fifo_stored = 0;
    fifo_taken = 0;
    fifo_taken_seen = '{0, 0};
    fifo_stored_seen = '{0, 0};
  endfunction

  function automatic void fifo_front_edge();
    fifo_front_time = $realtime;
    if (fifo_front_time == fifo_core_time) fail("fe_clk and clk rose together, so the FIFO model cannot order them");

    // store or drop the chip in the input register
    if (fifo_input_valid) begin
      fifo_offered++;
      if (fifo_stored - fifo_taken_seen[1] >= 8) fifo_dropped++;
      else begin
        fifo_stored++;
        take_chip(fifo_input_chip);
        last_chip_time = $realtime;
      end
    end

    // see the core side's count, and sample the pins
    fifo_taken_seen[1] = fifo_taken_seen[0];
    fifo_taken_seen[0] = fifo_taken;
    fifo_input_valid = chip_driven_valid;
    fifo_input_chip = chip_driven;
  endfunction

  always @(posedge clk) begin
    if (fifo_model) begin
      fifo_core_time = $realtime;
      if (fifo_front_time == fifo_core_time) fail("fe_clk and clk rose together, so the FIFO model cannot order them");
      if (fifo_taken != fifo_stored_seen[1]) fifo_taken++;
      fifo_stored_seen[1] = fifo_stored_seen[0];
      fifo_stored_seen[0] = fifo_stored;
    end
  end

  // Both sides of the FIFO start empty after a core or front-end reset
  // The model clears at the pins, not at the synchronized resets, so it follows the chips that cross a reset only
  // roughly. A test that depends on which chips are dropped keeps them away from the resets.
  always @(negedge rst_n or negedge fe_rst_n) fifo_clear();

  // drive one chip every eighth cycle of the chip clock, or in short bursts
  always @(negedge chip_clk) begin
    chip_valid = 1'b0;
    chip_i = 4'(random.next());
    chip_q = 4'(random.next());
    if (chip_wait > 0) chip_wait--;
    if (chip_wait == 0 && chip_queue.size() > 0) begin
      chip_driven = chip_queue.pop_front();
      queued_chips = chip_queue.size();
      chip_driven_valid = 1;
      chip_valid = 1'b1;
      chip_i = chip_driven.i;
      chip_q = chip_driven.q;
      chip_wait = next_gap();
    end
  end

  function automatic void flush_chips();
    chip_queue.delete();
    queued_chips = 0;
  endfunction

  function automatic void push_chips(int content, int first, int count);
    chip_t chip;
    for (int n = first; n < first + count; n++) begin
      chip.i = 4'(reference.chip_i[content][n]);
      chip.q = 4'(reference.chip_q[content][n]);
      chip.content = 8'(content);
      chip.index = 11'(n);
      chip_queue.push_back(chip);
    end
    queued_chips = chip_queue.size();
  endfunction

  function automatic void push_period(int content, int count = 1);
    for (int k = 0; k < count; k++) push_chips(content, 0, CHIPS);
  endfunction

  // Stop the chips, and wait until the last one has crossed
  task automatic pause_chips();
    flush_chips();
    while (chip_driven_valid) @(posedge clk);
    repeat (40) @(posedge clk);
  endtask

  // keep the chip queue filled from a list of periods
  bit feeding;
  int feed_list[$];
  int feed_count;
  int feed_next;

  initial begin
    forever begin
      while (!(feeding && queued_chips < 400 && feed_count > 0)) @(posedge clk);
      push_period(feed_list[feed_next % feed_list.size()]);
      feed_next++;
    end
  end

  // Wait until a chip is driven, and give the time of the fe_clk edge that samples it
  task automatic next_chip_edge(output realtime sample_time);
    forever begin
      @(negedge fe_clk);
      #0.1;
      if (chip_valid) begin
        sample_time = $realtime - 0.1 + fe_low;
        return;
      end
    end
  endtask

  // Wait until the engine view is at a chip of the dwell in progress
  task automatic wait_dwell_chip(int chip);
    while (!(view_in_dwell && view_chip >= chip && view_chip < chip + 20)) @(posedge clk);
  endtask

  task automatic wait_dwells(int count);
    while (dwells_taken < count) @(posedge clk);
  endtask

  // Record stream

  int ready_mode;
  int ready_percent;

  function automatic bit pending_records();
    foreach (expected[j])
      if (expected[j].fate == FATE_SENT && !expected[j].code_error) return 1;
    return receiving != null;
  endfunction

  // Match one record against the dwell that must come next
  function automatic void take_record(logic [63:0] record);
    Expected entry;
    int number;
    records_checked++;
    if (receiving == null) begin
      number = int'(record[63:48]);

      // A dwell whose results are not valid may send a second set under its number
      if (unchecked_started.exists(number) && (expected.size() == 0 || expected[0].number != number)) begin
        note($sformatf("dwell %0d, whose results are not valid, sends another set of records", number));
        entry = new();
        entry.number = number;
        entry.fate = FATE_UNCHECKED;
        expected.push_front(entry);
      end
      while (expected.size() > 0 && expected[0].number != number) begin
        entry = expected.pop_front();
        if (entry.code_error) continue;
        if (entry.fate == FATE_SENT && !entry.code_error) fail($sformatf("the records of dwell %0d never came; dwell %0d came next", entry.number, number));
        else if (entry.fate != FATE_UNCHECKED) dropped_seen++;
      end
      if (expected.size() == 0) begin
        fail($sformatf("unexpected record %s", show_record(record)));
        return;
      end
      entry = expected.pop_front();
      if (entry.code_error) fail($sformatf("dwell %0d has a code error but sent %s", entry.number, show_record(record)));
      if (entry.fate == FATE_DROPPED) fail($sformatf("dwell %0d must have been dropped but sent %s", entry.number, show_record(record)));
      if (entry.fate == FATE_UNCHECKED) begin
        entry.records.delete();
        unchecked_started[entry.number] = 1;
      end
      if (entry.alternative.size() > 0 && record == entry.alternative[0] && record != entry.records[0]) begin
        note($sformatf("dwell %0d matches its alternative outcome", entry.number));
        entry.records = entry.alternative;
      end
      entry.first_record_time = $realtime;
      receiving = entry;
      receiving_position = 0;
    end
    if (receiving.fate == FATE_UNCHECKED) begin
      if (record[63:48] != 16'(receiving.number))
        fail($sformatf("a record of dwell %0d, whose results are not valid, carries another number: %s", receiving.number,
                       show_record(record)));
      receiving.records.push_back(record);
    end else if (record !== receiving.records[receiving_position])
      fail($sformatf("record %0d of dwell %0d: expected %s, seen %s", receiving_position, receiving.number,
                     show_record(receiving.records[receiving_position]), show_record(record)));
    receiving_position++;
    if (receiving.fate == FATE_UNCHECKED ? record[40] : receiving_position == receiving.records.size() || record[40]) begin
      if (receiving_position != receiving.records.size())
        fail($sformatf("dwell %0d ended after %0d of %0d records", receiving.number, receiving_position, receiving.records.size()));
      dwells_checked++;
      last_received = receiving;
      receiving = null;
    end
  endfunction

  Expected last_received;
  bit      unchecked_started[int];

  // take records at the edge where both are high
  always @(posedge clk) begin
    if (seen_cand_valid === 1'b1 && seen_cand_ready === 1'b1 && !core_settling()) take_record(seen_cand_data);
  end

  // Wait until every record due has come
  task automatic wait_records(int cycles, string why);
    int count;
    count = 0;
    while (pending_records() && count < cycles) begin
      @(posedge clk);
      count++;
    end
    if (pending_records()) begin
      fail($sformatf("records still missing %0d clk cycles after %s", cycles, why));
      foreach (expected[j])
        if (expected[j].fate == FATE_SENT && !expected[j].code_error) fail($sformatf("dwell %0d sent no records", expected[j].number));
    end
  endtask

  // Resets

  // A core reset returns the block and the bench's view of it to the reset state
  always @(negedge rst_n) begin
    view_enabled = 0;
    view_in_dwell = 0;
    view_commit = 0;
    view_number = 0;
    view_active = reset_setting();
    staged = reset_setting();
    ctrl_enable = 0;
  end

  // Records that were due are lost by the third edge of a core reset
  always @(posedge clk) begin
    if (core_low_edges == 3) begin
      expected.delete();
      receiving = null;
    end
  end

  // A front-end reset abandons the dwell being received
  always @(negedge fe_rst_n) begin
    if (view_in_dwell) note($sformatf("dwell %0d abandoned at chip %0d of period %0d", view_number, view_chip, view_periods.size()));
    view_in_dwell = 0;
  end

  task automatic core_reset(int cycles);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #(DRIVE);
    rst_n = 1'b1;
  endtask

  task automatic fe_reset(int cycles);
    fe_rst_n = 1'b0;
    repeat (cycles) @(posedge fe_clk);
    #(DRIVE);
    fe_rst_n = 1'b1;
  endtask

  task automatic axi_reset(int cycles);
    axi_rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #(DRIVE);
    axi_rst_n = 1'b1;
  endtask

  // Move to a phase of axi_aclk: 0 just after its rising edge, 1 just after its falling edge
  task automatic to_aclk_phase(int phase, realtime offset);
    if (phase == 0) @(posedge clk iff axi_aclk);
    else @(posedge clk iff !axi_aclk);
    #(offset);
  endtask

  // Release the resets asserted from time zero, and access the registers in the first cycle after
  task automatic power_up(int kind, bit shortest);
    int core_cycles;
    string which;
    core_cycles = shortest ? CORE_RESET_CYCLES : CORE_RESET_CYCLES + random.range(0, 20);
    fork
      begin
        repeat (core_cycles) @(posedge clk);
        #(DRIVE);
        rst_n = 1'b1;
        if (kind != POWER_CORE) axi_rst_n = 1'b1;
        first_access("power-up");
      end
      begin
        if (kind == POWER_ALL) begin
          repeat (shortest ? FE_RESET_CYCLES : FE_RESET_CYCLES + 4) @(posedge fe_clk);
          #(DRIVE);
          fe_rst_n = 1'b1;
        end
      end
    join
    which = pick(kind == POWER_ALL, "all three resets", "core reset alone");
    if (kind == POWER_CORE_AXI) which = "core and AXI4-Lite resets together";
    note($sformatf("power-up: %s released after %0d clk cycles", which, core_cycles));
    aclk_checking = 1;
  endtask

  // A write and a read that start in the first cycle after a reset ends
  task automatic first_access(string why);
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] known;
    logic [31:0] step_value;
    bit write_done;
    bit read_done;
    int accept_cycle;
    int response_cycle;
    int read_cycle;
    step_value = random.next();
    fork
      axi_write(ADDRESS_STEP + 8'h1C, step_value, 4'hF, write_done, accept_cycle, response_cycle, 1);
      axi_read(ADDRESS_CODE, data, read_done, read_cycle, 1);
    join
    if (!write_done || !read_done) fail($sformatf("an access that started in the first cycle after the %s did not complete", why));
    if (write_done) model_write(ADDRESS_STEP + 8'h1C, step_value, 4'hF);
    model_read(ADDRESS_CODE, value, known);
    if (read_done && data !== value) fail($sformatf("CODE read %08h in the first cycle after the %s, expected %08h", data, why, value));
    check_register(ADDRESS_STEP + 8'h1C, $sformatf("after a write in the first cycle after the %s", why));
  endtask

  // Settings and stimulus

  // Bins centred on a step, spread by a spacing
  function automatic setting_t make_setting(bit [9:0] taps, bit [9:0] seed, int centre, int spacing, int scale,
                                            int threshold, int length);
    setting_t value;
    value.taps = taps;
    value.seed = seed;
    value.scale = 5'(scale);
    value.threshold = 16'(threshold);
    value.length = 6'(length);
    for (int b = 0; b < BINS; b++) value.step[b] = 16'(centre + (b - 7) * spacing);
    return value;
  endfunction

  // Turn the engine on with the chips stopped, so that the next chip starts the first dwell
  task automatic enable_engine();
    pause_chips();
    write_register(ADDRESS_CTRL, 32'h1);
    repeat (8) @(posedge clk);
  endtask

  // Threshold that passes exactly count records of a dwell, if the energies allow it
  function automatic int threshold_for(setting_t setting, int periods[$], int count);
    logic [63:0] records[$];
    setting_t open;
    open = setting;
    open.threshold = 0;
    reference.records(0, open, periods, records);
    if (count == 0) return records[0][15:0] == 16'hFFFF ? -1 : int'(records[0][15:0]) + 1;
    if (count >= records.size()) return 0;
    if (records[count - 1][15:0] == records[count][15:0]) return -1;
    return int'(records[count - 1][15:0]);
  endfunction

  // Tests

  // Sustained workload at the chip rate, and the throughput figures
  task automatic test_workload();
    setting_t setting;
    int content[8];
    logic [31:0] period_cycles;
    logic [31:0] bin_cycles;
    int latency;
    int most_latency;
    int dwells;
    dwells = 3;
    power_up(POWER_ALL, 0);
    setting = make_setting(10'h204, 10'h3FF, 600, 150, 10, 6000, 1);
    for (int k = 0; k < 2 * dwells; k++)
      content[k] = reference.add_content(random, 10'h204, 10'h3FF, random.range(0, 1022), 600 + random.range(-900, 900),
                                          random.range(15, 30) / 10.0, 1.6, random.range(0, 1022), 0.8);
    configure(setting);
    enable_engine();
    ready_mode = READY_ALWAYS;
    burst_percent = 5;
    for (int k = 0; k < 2 * dwells; k++) push_period(content[k]);
    push_period(content[0]);
    most_latency = 0;

    // check each dwell's latency against the busy time of its last period
    for (int d = 0; d < dwells; d++) begin
      while (!(dwells_checked > d || errors > 0)) @(posedge clk);
      if (errors > 0) break;
      read_register(ADDRESS_PERIOD_CYCLES, period_cycles);
      latency = $rtoi((last_received.first_record_time - last_received.last_chip_time) / clk_period);
      note($sformatf("dwell %0d: first record %0d clk cycles after its last chip, PERIOD_CYCLES %0d", d, latency,
                     period_cycles));
      if (latency < int'(period_cycles[15:0]))
        fail($sformatf("dwell %0d: records came %0d cycles after the last chip, before PERIOD_CYCLES %0d had passed", d,
                       latency, period_cycles[15:0]));
      if (latency > int'(period_cycles[15:0]) + 1100)
        fail($sformatf("dwell %0d: records came %0d cycles after the last chip, over PERIOD_CYCLES %0d plus 1,100", d,
                       latency, period_cycles[15:0]));
      if (latency > most_latency) most_latency = latency;
    end

    // compare the figures with what was seen
    read_register(ADDRESS_BIN_CYCLES, bin_cycles);
    read_register(ADDRESS_PERIOD_CYCLES, period_cycles);
    note($sformatf("BIN_CYCLES %0d, PERIOD_CYCLES %0d, longest record latency %0d", bin_cycles, period_cycles, most_latency));
    if (bin_cycles[15:0] == 0 || period_cycles[15:0] == 0) fail("BIN_CYCLES or PERIOD_CYCLES is zero after processing");
    if (int'(bin_cycles[15:0]) > int'(period_cycles[15:0])) fail("BIN_CYCLES exceeds PERIOD_CYCLES");
    if (4 * int'(bin_cycles[15:0]) > int'(period_cycles[15:0]) + 64)
      fail("four times BIN_CYCLES exceeds PERIOD_CYCLES by over 64 cycles");
    if (int'(period_cycles[15:0]) > 4 * int'(bin_cycles[15:0]) + 256)
      fail("PERIOD_CYCLES exceeds four times BIN_CYCLES by over 256 cycles");
    if (bin_cycles[15:0] > 1600) fail($sformatf("BIN_CYCLES %0d is over 1,600", bin_cycles[15:0]));
    if (period_cycles[15:0] > 13000) fail($sformatf("PERIOD_CYCLES %0d is over 13,000", period_cycles[15:0]));
    $display("FIGURE bin_cycles %0d", bin_cycles[15:0]);
    $display("FIGURE period_cycles %0d", period_cycles[15:0]);

    // status after a sustained run
    expect_register(ADDRESS_STATUS, 32'h1, 32'hFFFF_FFFF, "running, without overrun or code error");
    expect_register(ADDRESS_DWELLS, dwells, 32'hFFFF_FFFF, "dwells received");
    expect_register(ADDRESS_DROPPED, 0, 32'hFFFF_FFFF, "no dwell dropped");
  endtask

  // Make periods of chips of one code, at random phases and Doppler steps around a centre
  function automatic void make_contents(ref int content[$], input int count, input bit [9:0] taps, bit [9:0] seed, int centre,
                                        real amplitude, real noise);
    for (int k = 0; k < count; k++)
      content.push_back(reference.add_content(random, taps, seed, random.range(0, 1022), centre + random.range(-700, 700),
                                              amplitude * random.range(8, 12) / 10.0, noise, random.range(0, 1022),
                                              amplitude / 2.0));
  endfunction

  // Restart the engine after a core reset, with the chips stopped around the enable
  task automatic restart_engine(setting_t setting);
    feeding = 0;
    pause_chips();
    configure(setting);
    enable_engine();
    feeding = 1;
  endtask

  // AXI4-Lite reset alone while a write or a read is under way
  task automatic axi_reset_trial(int trial, int cycles);
    logic [7:0] address;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    bit write_done;
    bit read_done;
    int accept_cycle;
    int response_cycle;
    int read_cycle;
    int phase;
    address = ADDRESS_STEP + 8'(4 * (trial % 8));
    old_value = staged_value(address);
    new_value = old_value ^ {8'(random.range(1, 255)), 8'(random.range(1, 255)), 8'(random.range(1, 255)),
                             8'(random.range(1, 255))};
    phase = trial % 2;
    fork
      begin
        if (trial % 4 < 2) axi_write(address, new_value, 4'hF, write_done, accept_cycle, response_cycle);
        else axi_read(ADDRESS_CODE, data, read_done, read_cycle);
      end
      begin
        repeat (random.range(0, 2)) @(posedge axi_aclk);
        to_aclk_phase(phase, real'(random.range(100, 7000)) / 1000.0);
        note($sformatf("AXI4-Lite reset for %0d clk cycles, asserted while axi_aclk is %s, %s under way", cycles,
                       pick(phase == 0, "high", "low"), pick(trial % 4 < 2, "a write", "a read")));
        axi_reset(cycles);
        first_access("AXI4-Lite reset");
      end
    join

    // the register holds the old value, or the new one whole if its handshake had passed
    read_register(address, data);
    if (trial % 4 < 2) begin
      if (write_done) begin
        model_write(address, new_value, 4'hF);
        if (data !== new_value) fail($sformatf("register %02h read %08h after a completed write of %08h", address, data, new_value));
      end else if (accept_cycle >= 0) begin
        if (data !== old_value && data !== new_value)
          fail($sformatf("register %02h read %08h after a reset, neither the old %08h nor the new %08h: a torn write",
                         address, data, old_value, new_value));
        model_write(address, data, 4'hF);
      end else if (data !== old_value)
        fail($sformatf("register %02h read %08h after a write abandoned by a reset, expected the old %08h", address, data,
                       old_value));
    end

    // the engine and the other registers carry on
    for (int j = 0; j < 8; j++) check_register(ADDRESS_STEP + 8'(4 * j), "after an AXI4-Lite reset");
    check_register(ADDRESS_CODE, "after an AXI4-Lite reset");
    check_register(ADDRESS_CTRL, "after an AXI4-Lite reset");
    expect_register(ADDRESS_STATUS, 32'h1, 32'h1, "running after an AXI4-Lite reset");
  endtask

  // AXI4-Lite reset two clk cycles after a write's handshakes, with its response not yet taken: the write lands
  task automatic axi_reset_after_write(int trial);
    logic [7:0] address;
    logic [31:0] new_value;
    logic [31:0] data;
    bit write_done;
    int accept_cycle;
    int response_cycle;
    address = trial % 2 ? ADDRESS_THRESHOLD : ADDRESS_STEP + 8'(4 * random.range(0, 7));
    new_value = random.next();
    write_accept_time = 0;
    fork
      axi_write(address, new_value, 4'hF, write_done, accept_cycle, response_cycle, 0, 40);
      begin
        wait (write_accept_time > 0);
        #(write_accept_time + 2.0 * clk_period + DRIVE - $realtime);
        note($sformatf("AXI4-Lite reset two clk cycles after the handshakes of a write to %02h", address));
        axi_reset(AXI_RESET_CYCLES);
      end
    join
    if (write_done) fail("a write's response was taken although it was held back");
    model_write(address, new_value, 4'hF);
    check_register(address, "after a reset two clk cycles after the write's handshakes");
    first_access("AXI4-Lite reset");
  endtask

  // Front-end reset alone while the previous dwell is processed, and a chip at the first or second edge after it
  // A chip at the first edge is followed by one at the third, the last discarded edge by the first that takes a chip.
  task automatic fe_reset_probe(int cycles, int probe, int next, int first_edge);
    int abandoned;
    logic [31:0] dwells;
    bit read_done;
    int read_cycle;
    abandoned = view_number;
    note($sformatf("front-end reset for %0d fe_clk cycles at chip %0d of dwell %0d, next chip at fe_clk edge %0d after it",
                   cycles, view_chip, abandoned, first_edge));
    fe_rst_n = 1'b0;
    repeat (cycles - 1) @(posedge fe_clk);
    feeding = 0;
    @(posedge fe_clk);
    flush_chips();
    push_period(probe);
    push_chips(next, 0, 1);
    chip_wait = first_edge;
    chip_owed = 0;
    burst_left = first_edge == 1 ? 1 : 0;
    #(DRIVE);
    fe_rst_n = 1'b1;
    fork
      axi_read(ADDRESS_DWELLS, dwells, read_done, read_cycle, 1);
    join
    if (dwells !== abandoned) fail($sformatf("DWELLS read %0d after a front-end reset, expected %0d", dwells, abandoned));

    // the first chip is discarded, so the dwell holds the probe shifted by one chip
    while (view_number != abandoned + 1) @(posedge clk);

    // end the dwell that the extra chip may have started
    while (!(queued_chips == 0 && !chip_driven_valid)) @(posedge clk);
    repeat (40) @(posedge clk);
    fe_rst_n = 1'b0;
    repeat (cycles) @(posedge fe_clk);
    #(DRIVE);
    fe_rst_n = 1'b1;
    repeat (5) @(posedge fe_clk);
    feeding = 1;
  endtask

  // Front-end reset alone while chips keep coming, with the chips resumed after it
  task automatic fe_reset_quiet(int cycles);
    fe_rst_n = 1'b0;
    repeat (cycles - 1) @(posedge fe_clk);
    feeding = 0;
    @(posedge fe_clk);
    flush_chips();
    #(DRIVE);
    fe_rst_n = 1'b1;
    repeat (5) @(posedge fe_clk);
    feeding = 1;
  endtask

  // Core reset alone in mid-traffic with a write under way, then the block in its reset state
  task automatic core_reset_trial(int phase, realtime offset, int cycles, setting_t setting);
    bit write_done;
    int accept_cycle;
    int response_cycle;
    fork
      axi_write(ADDRESS_THRESHOLD, random.next(), 4'hF, write_done, accept_cycle, response_cycle);
      begin
        repeat (random.range(0, 2)) @(posedge axi_aclk);
        to_aclk_phase(phase, offset);
        note($sformatf("core reset for %0d clk cycles at chip %0d of dwell %0d, asserted while axi_aclk is %s", cycles,
                       view_chip, view_number, pick(axi_aclk, "high", "low")));
        core_reset(cycles);
        first_access("core reset");
      end
    join
    check_reset_state("after a core reset");
    restart_engine(setting);
  endtask

  // Every register at its reset value
  task automatic check_reset_state(string why);
    for (int j = 0; j < 8; j++) if (j != 7) check_register(ADDRESS_STEP + 8'(4 * j), why);
    check_register(ADDRESS_DWELL, why);
    check_register(ADDRESS_CODE, why);
    check_register(ADDRESS_THRESHOLD, why);
    check_register(ADDRESS_SCALE, why);
    expect_register(ADDRESS_CTRL, 32'h0, 32'hFFFF_FFFF, why);
    expect_register(ADDRESS_STATUS, 32'h0, 32'hFFFF_FFFF, why);
    expect_register(ADDRESS_DWELLS, 32'h0, 32'hFFFF_FFFF, why);
    expect_register(ADDRESS_DROPPED, 32'h0, 32'hFFFF_FFFF, why);
    expect_register(ADDRESS_BIN_CYCLES, 32'h0, 32'hFFFF_FFFF, why);
    expect_register(ADDRESS_PERIOD_CYCLES, 32'h0, 32'hFFFF_FFFF, why);
  endtask

  // Each reset alone in mid-traffic
  task automatic test_resets();
    setting_t setting;
    int content[$];
    power_up(POWER_ALL, 0);
    setting = make_setting(10'h204, 10'h3FF, 400, 160, 10, 0, 0);
    make_contents(content, 3, 10'h204, 10'h3FF, 400, 2.2, 1.6);
    configure(setting);
    enable_engine();
    ready_mode = READY_RANDOM;
    feed_list = content;
    feed_count = feed_list.size();
    feeding = 1;

    // AXI4-Lite reset at each phase of axi_aclk, with a write or a read under way
    for (int trial = 0; trial < 4; trial++) begin
      wait_dwell_chip(100 + 220 * trial);
      axi_reset_trial(trial, AXI_RESET_CYCLES + random.range(0, 4));
    end
    for (int trial = 0; trial < 2; trial++) axi_reset_after_write(trial);

    // front-end reset while the last dwell is processed
    wait_dwell_chip(300);
    fe_reset_probe(FE_RESET_CYCLES + random.range(0, 3), content[0], content[1], 2);
    wait_dwells(dwells_taken + 1);
    wait_dwell_chip(300);
    fe_reset_probe(FE_RESET_CYCLES, content[1], content[2], 1);
    wait_dwells(dwells_taken + 1);

    // core reset with records of the last dwell due
    wait_dwell_chip(350);
    core_reset_trial(random.range(0, 1), real'(random.range(100, 7000)) / 1000.0, CORE_RESET_CYCLES + random.range(0, 8),
                     setting);
    wait_dwells(dwells_taken + 1);
  endtask

  // The resets at their minimum length, alone and together, at each cycle of a chip's crossing
  task automatic test_reset_min();
    setting_t setting;
    int content[$];
    realtime sample_time;
    power_up(POWER_ALL, 1);
    setting = make_setting(10'h240, 10'h0F1, -300, 150, 10, 0, 0);
    make_contents(content, 2, 10'h240, 10'h0F1, -300, 2.4, 1.6);
    configure(setting);
    enable_engine();
    ready_mode = READY_RANDOM;
    feed_list = content;
    feed_count = feed_list.size();
    feeding = 1;

    // core reset alone, asserted k clk cycles after the edge that samples a chip
    for (int k = 0; k < 7; k++) begin
      wait_dwell_chip(k == 0 ? 300 : 600 + 40 * k);
      next_chip_edge(sample_time);
      #(sample_time + (real'(k) + real'(random.range(5, 95)) / 100.0) * clk_period - $realtime);
      note($sformatf("core reset of %0d cycles, %0d clk cycles into the crossing of chip %0d", CORE_RESET_CYCLES, k, view_chip));
      core_reset(CORE_RESET_CYCLES);
      first_access("core reset");
      restart_engine(setting);
      wait_dwells(dwells_taken + 1);
      wait_records(16000, "a dwell after a core reset");
    end

    // front-end reset alone, asserted k fe_clk cycles after the edge that samples a chip
    for (int k = 0; k < 2; k++) begin
      wait_dwell_chip(400 + 200 * k);
      next_chip_edge(sample_time);
      #(sample_time + (real'(k) + real'(random.range(5, 95)) / 100.0) * fe_period - $realtime);
      note($sformatf("front-end reset of %0d cycles, %0d fe_clk cycles into the crossing of chip %0d", FE_RESET_CYCLES, k,
                     view_chip));
      fe_reset_quiet(FE_RESET_CYCLES);
      wait_dwells(dwells_taken + 1);
    end

    // AXI4-Lite reset alone with a write under way
    axi_reset_trial(random.range(0, 1), AXI_RESET_CYCLES);

    // all three together, each at its minimum length
    wait_dwell_chip(500);
    next_chip_edge(sample_time);
    #(sample_time + real'(random.range(5, 95)) / 100.0 * fe_period - $realtime);
    note("all three resets together at their minimum lengths");
    fork
      core_reset(CORE_RESET_CYCLES);
      fe_reset(FE_RESET_CYCLES);
      axi_reset(AXI_RESET_CYCLES);
    join
    first_access("three resets");
    check_reset_state("after all three resets");
    restart_engine(setting);
    wait_dwells(dwells_taken + 1);
  endtask

  // Core reset alone at its minimum length early in each slot of a period being processed, with chips arriving
  // The slots' timing comes from BIN_CYCLES and PERIOD_CYCLES of a period processed whole, so the resets follow the
  // design's slot length. Each reset ends while its slot still has beats to broadcast.
  task automatic test_reset_slots();
    setting_t setting;
    int content[$];
    logic [31:0] bin_cycles;
    logic [31:0] period_cycles;
    int spacing;
    int offset;
    realtime stored_time;
    power_up(POWER_ALL, 1);
    setting = make_setting(10'h204, 10'h3FF, 700, 140, 10, 0, 0);
    make_contents(content, 2, 10'h204, 10'h3FF, 700, 2.2, 1.6);
    configure(setting);
    enable_engine();
    ready_mode = READY_RANDOM;
    feed_list = content;
    feed_count = feed_list.size();
    feeding = 1;

    // time the slots from the first dwell, which is processed whole
    wait_dwells(1);
    wait_records(16000, "the first dwell");
    read_register(ADDRESS_BIN_CYCLES, bin_cycles);
    read_register(ADDRESS_PERIOD_CYCLES, period_cycles);
    spacing = (int'(period_cycles[15:0]) - int'(bin_cycles[15:0])) / 3;
    note($sformatf("BIN_CYCLES %0d, PERIOD_CYCLES %0d, so a slot starts every %0d clk cycles", bin_cycles[15:0],
                   period_cycles[15:0], spacing));
    if (bin_cycles[15:0] == 0 || spacing < int'(bin_cycles[15:0]) || spacing > int'(bin_cycles[15:0]) + 16)
      fail($sformatf("BIN_CYCLES %0d and PERIOD_CYCLES %0d do not place the slots closely enough for the resets",
                     bin_cycles[15:0], period_cycles[15:0]));

    // Reset 40 k + 40 clk cycles into slot k of a period, then check the reset state and the next dwell's records.
    // The trial adds up to seven cycles to pick the phase of axi_aclk and start a write.
    for (int k = 0; k < 4; k++) begin
      wait_dwells(dwells_taken + 1);
      stored_time = last_chip_time;
      offset = SLOT_START + k * spacing;
      note($sformatf("slot %0d of dwell %0d starts about %0d clk cycles after its last chip, reset %0d cycles into it",
                     k, view_number - 1, offset, 40 * k + 40));
      while ($realtime < stored_time + real'(offset + 40 * k + 40) * clk_period) @(posedge clk);
      core_reset_trial(k % 2, real'(random.range(100, 7000)) / 1000.0, CORE_RESET_CYCLES, setting);
      wait_dwells(dwells_taken + 1);
      wait_records(16000, $sformatf("the first dwell after a core reset in slot %0d", k));
    end
  endtask

  // Long back-pressure drops whole dwells
  task automatic test_backpressure();
    setting_t setting;
    int content[$];
    int wanted[6];
    int threshold[6];
    int periods[$];
    logic [31:0] period_cycles;
    logic [31:0] bin_cycles;
    wanted = '{8, 5, 4, 3, 6, 0};
    power_up(POWER_CORE, 0);
    setting = make_setting(10'h204, 10'h3FF, 200, 130, 10, 0, 0);

    // thresholds that pass the wanted number of records in each dwell
    for (int d = 0; d < 6; d++) begin
      threshold[d] = -1;
      while (threshold[d] < 0) begin
        int one[$];
        make_contents(one, 1, 10'h204, 10'h3FF, 200, 2.0, 1.7);
        periods.delete();
        periods.push_back(one[0]);
        threshold[d] = threshold_for(setting, periods, wanted[d]);
        if (threshold[d] >= 0) content.push_back(one[0]);
      end
    end

    // The queue takes dwells 0, 1 and 3 whole (16 records) and drops 2 and 4. Dwell 5 sends one empty record.
    fate_plan[2] = FATE_DROPPED;
    fate_plan[4] = FATE_DROPPED;
    setting.threshold = 16'(threshold[0]);
    configure(setting);
    enable_engine();
    ready_mode = READY_HOLD;
    foreach (content[d]) push_period(content[d]);
    for (int d = 1; d < 6; d++) begin
      while (dwells_started != d) @(posedge clk);
      wait_dwell_chip(300);
      setting.threshold = 16'(threshold[d]);
      configure(setting, 1);
    end

    // take the records well after dwell 4 has been decided
    wait_dwells(5);
    repeat (12000) @(posedge clk);
    note("cand_ready released");
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    wait_dwells(6);
    wait_records(16000, "the last dwell");
    if (dropped_seen != 2) fail($sformatf("%0d dwells were missing, expected 2", dropped_seen));
    expect_register(ADDRESS_DROPPED, 32'd2, 32'hFFFF_FFFF, "two dwells dropped");

    // periods faster than the chip rate set the sticky overrun
    overrun_periods(setting, content);

    // CTRL.clear clears DROPPED, BIN_CYCLES and the overrun, and keeps PERIOD_CYCLES
    read_register(ADDRESS_PERIOD_CYCLES, period_cycles);
    read_register(ADDRESS_BIN_CYCLES, bin_cycles);
    if (bin_cycles == 0 || period_cycles == 0) fail("BIN_CYCLES or PERIOD_CYCLES is zero after processing");
    write_register(ADDRESS_CTRL, 32'h5);
    expect_register(ADDRESS_DROPPED, 32'd0, 32'hFFFF_FFFF, "DROPPED after CTRL.clear");
    expect_register(ADDRESS_BIN_CYCLES, 32'd0, 32'hFFFF_FFFF, "BIN_CYCLES after CTRL.clear");
    expect_register(ADDRESS_PERIOD_CYCLES, period_cycles, 32'hFFFF_FFFF, "PERIOD_CYCLES after CTRL.clear");
    expect_register(ADDRESS_STATUS, 32'h0, 32'hFFFF_FFFE, "the overrun after CTRL.clear");
    expect_register(ADDRESS_CTRL, 32'h1, 32'hFFFF_FFFF, "CTRL.clear reads as 0");

    // a dwell at the chip rate after the overrun is valid again
    push_period(content[1]);
    wait_dwells(dwells_taken + 1);
    wait_records(16000, "the dwell after the overrun");
    expect_register(ADDRESS_STATUS, 32'h0, 32'hFFFF_FFFE, "no overrun at the chip rate");
    expect_register(ADDRESS_DWELLS, 32'(dwells_taken), 32'hFFFF_FFFF, "dwells with an overrun are counted");
  endtask

  // Three one-period dwells with a chip every second fe_clk cycle, whose records are not valid
  task automatic overrun_periods(setting_t setting, int content[$]);
    int first;
    logic [31:0] status;
    pause_chips();
    ready_mode = READY_ALWAYS;
    first = view_number;
    for (int d = first; d < first + 3; d++) fate_plan[d] = FATE_UNCHECKED;
    note($sformatf("dwells %0d to %0d at a chip every second fe_clk cycle", first, first + 2));
    chip_gap = 2;
    for (int d = 0; d < 3; d++) push_period(content[d]);
    while (queued_chips > 0 || chip_driven_valid) @(posedge clk);
    chip_gap = 0;
    repeat (12000) @(posedge clk);
    wait_records(16000, "the dwells of the overrun");
    for (int j = 0; j < 2; j++) begin
      read_register(ADDRESS_STATUS, status);
      if (status[2] !== 1'b1) fail($sformatf("STATUS.overrun is %b after periods faster than the chip rate", status[2]));
    end
  endtask

  // Two writes to one address, the second presented while the first's response waits
  task automatic two_writes(logic [7:0] address, logic [31:0] first, logic [31:0] second);
    int state;
    int cycles;
    int held;
    @(posedge axi_aclk);
    @(negedge clk);
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = first;
    s_axi_wstrb = 4'hF;
    s_axi_bready = 1'b0;
    state = 0;
    held = 0;
    cycles = 0;
    while (state < 4 && cycles < hang_limit) begin
      @(posedge axi_aclk);
      cycles++;
      @(negedge clk);
      case (state)
        0: if (bus.awvalid && bus.awready) begin
          model_write(address, first, 4'hF);
          s_axi_wdata = second;
          state = 1;
        end
        1: begin
          if (bus.awvalid && bus.awready) fail("a second write was accepted while the first response waited");
          if (bus_at_aclk.bvalid) held++;
          if (held >= 4) s_axi_bready = 1'b1;
          if (bus.bvalid && bus.bready) begin
            s_axi_bready = 1'b0;
            state = 2;
          end
        end
        2: if (bus.awvalid && bus.awready) begin
          model_write(address, second, 4'hF);
          s_axi_awvalid = 1'b0;
          s_axi_wvalid = 1'b0;
          s_axi_bready = 1'b1;
          state = 3;
        end
        3: if (bus.bvalid && bus.bready) begin
          s_axi_bready = 1'b0;
          state = 4;
        end
        default: ;
      endcase
    end
    if (state < 4) fail($sformatf("two writes to %02h stopped in step %0d", address, state));
    check_register(address, "after two writes in a row");
  endtask

  // Two reads, the second presented while the first's data waits
  task automatic two_reads(logic [7:0] first, logic [7:0] second);
    int state;
    int cycles;
    int held;
    logic [31:0] value;
    logic [31:0] known;
    @(posedge axi_aclk);
    @(negedge clk);
    s_axi_arvalid = 1'b1;
    s_axi_araddr = first;
    s_axi_rready = 1'b0;
    state = 0;
    held = 0;
    cycles = 0;
    while (state < 4 && cycles < hang_limit) begin
      @(posedge axi_aclk);
      cycles++;
      @(negedge clk);
      case (state)
        0: if (bus.arvalid && bus.arready) begin
          s_axi_araddr = second;
          state = 1;
        end
        1: begin
          if (bus.arvalid && bus.arready) fail("a second read was accepted while the first data waited");
          if (bus_at_aclk.rvalid) held++;
          if (held >= 4) s_axi_rready = 1'b1;
          if (bus.rvalid && bus.rready) begin
            model_read(first, value, known);
            if ((bus.rdata & known) !== (value & known)) fail($sformatf("first of two reads returned %08h", bus.rdata));
            s_axi_rready = 1'b0;
            state = 2;
          end
        end
        2: if (bus.arvalid && bus.arready) begin
          s_axi_arvalid = 1'b0;
          s_axi_rready = 1'b1;
          state = 3;
        end
        3: if (bus.rvalid && bus.rready) begin
          model_read(second, value, known);
          if ((bus.rdata & known) !== (value & known)) fail($sformatf("second of two reads returned %08h", bus.rdata));
          s_axi_rready = 1'b0;
          state = 4;
        end
        default: ;
      endcase
    end
    if (state < 4) fail($sformatf("two reads stopped in step %0d", state));
  endtask

  int same_cycle_reads;

  // A read and a write of one register together
  task automatic read_with_write(logic [7:0] address, bit at_once);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] known;
    bit write_done;
    bit read_done;
    int write_cycle;
    int response_cycle;
    int read_cycle;
    model_read(address, old_value, known);
    new_value = random.next();

    // Start both channels in the middle of the clk cycle after an axi_aclk edge. Valids raised at the edge itself
    // race the slave's sampling of them, and the simulator can then put the two channels in different cycles.
    @(posedge axi_aclk);
    @(negedge clk);
    fork
      axi_write(address, new_value, 4'hF, write_done, write_cycle, response_cycle, at_once);
      axi_read(address, data, read_done, read_cycle, at_once);
    join
    model_write(address, new_value, 4'hF);
    model_read(address, value, known);
    if (read_cycle <= write_cycle && (data & known) !== (old_value & known))
      fail($sformatf("read of %02h accepted %0s the write returned %08h, expected the value before the write %08h", address,
                     pick(read_cycle == write_cycle, "in the cycle of", "before"), data, old_value));
    if (read_cycle > response_cycle && (data & known) !== (value & known))
      fail($sformatf("read of %02h accepted after the write's response returned %08h, expected %08h", address, data, value));
    if (read_cycle == write_cycle) same_cycle_reads++;
  endtask

  // Commit the staged fields near the first chip of a dwell, and check the outcome against CTRL.commit
  task automatic commit_at_first_chip(int delay, setting_t old_setting);
    logic [31:0] ctrl;
    bit copied;
    int number;
    while (!(view_in_dwell && view_chip >= 1015)) @(posedge clk);
    while (view_in_dwell) @(posedge clk);
    number = view_number;
    repeat (delay) @(posedge axi_aclk);
    write_register(ADDRESS_CTRL, 32'h3);
    while (!view_in_dwell) @(posedge clk);
    repeat (200) @(posedge clk);
    read_register(ADDRESS_CTRL, ctrl);
    copied = !ctrl[1];
    note($sformatf("commit %0d axi_aclk cycles after the last chip of dwell %0d: %s", delay, number - 1,
                   pick(copied, "taken by the next dwell", "pending for the dwell after")));

    // follow the engine's outcome, which depends on where the first chip crossed
    if (copied && view_commit) begin
      view_active = staged;
      view_setting = staged;
      view_commit = 0;
    end else if (!copied && !view_commit) begin
      view_active = old_setting;
      view_setting = old_setting;
      view_commit = 1;
    end
  endtask

  // Write a staged field near the first chip of a dwell with a commit pending
  task automatic write_at_first_chip(int delay);
    setting_t before_write;
    setting_t after_write;
    setting_t other;
    logic [63:0] with_new[$];
    int number;
    Expected entry;
    bit took_new;
    wait_dwell_chip(300);
    write_register(ADDRESS_CTRL, 32'h3);
    while (!(view_in_dwell && view_chip >= 1015)) @(posedge clk);
    while (view_in_dwell) @(posedge clk);
    number = view_number;
    before_write = staged;
    repeat (delay) @(posedge axi_aclk);
    write_register(ADDRESS_SCALE, {27'b0, staged.scale ^ 5'b00011});
    after_write = staged;

    // either copy may have been taken, so the dwell may match either
    while (view_number != number + 1) @(posedge clk);
    entry = expected[$];
    other = entry.setting == before_write ? after_write : before_write;
    reference.records(number, other, entry.periods, entry.alternative);
    reference.records(number, after_write, entry.periods, with_new);
    if (entry.records[0] == entry.alternative[0]) fail("both outcomes of a write at a first chip give the same records");
    while (!(last_received == entry || errors > 0)) @(posedge clk);
    took_new = entry.records[0] == with_new[0];
    note($sformatf("SCALE written %0d axi_aclk cycles after the last chip of dwell %0d: dwell %0d took the %s value", delay,
                   number - 1, number, pick(took_new, "new", "old")));

    // the next dwell keeps that copy, and a commit brings in the new value
    view_active = took_new ? after_write : before_write;
    view_setting = view_active;
    write_register(ADDRESS_CTRL, 32'h3);
  endtask

  // Register accesses, one address at a time and together
  task automatic test_axi();
    setting_t setting;
    int content[$];
    logic [7:0] address;
    logic [7:0] unlisted[$];
    logic [31:0] data;
    power_up(POWER_CORE_AXI, 0);
    check_reset_state("after power-up");

    // every byte lane of every staged register, with the two low address bits ignored
    for (int round = 0; round < 3; round++) begin
      for (int j = 0; j < 12; j++) begin
        address = j < 4 ? ADDRESS_DWELL + 8'(4 * j) : ADDRESS_STEP + 8'(4 * (j - 4));
        write_register(address | 8'(round), random.next(), 4'(random.next()));
        check_register(address | 8'(random.range(0, 3)), "after a write with byte strobes");
      end
    end

    // read-only and unlisted addresses ignore writes
    unlisted = '{8'h28, 8'h2D, 8'h30, 8'h36, 8'h38, 8'h3F, 8'h60, 8'h64, 8'h7C, 8'h81, 8'hC0, 8'hFC};
    foreach (unlisted[j]) begin
      write_register(unlisted[j], random.next());
      expect_register(unlisted[j], 32'h0, 32'hFFFF_FFFF, "an unlisted address");
    end
    for (address = ADDRESS_STATUS; address <= ADDRESS_PERIOD_CYCLES; address += 4) begin
      if (address == ADDRESS_DWELL) address = ADDRESS_DWELLS;
      write_register(address, random.next());
      expect_register(address, 32'h0, 32'hFFFF_FFFF, "a read-only register after a write");
    end
    for (int j = 0; j < 8; j++) check_register(ADDRESS_STEP + 8'(4 * j), "after writes elsewhere");
    check_register(ADDRESS_CODE, "after writes elsewhere");

    // commit reads 1 while pending, clear reads 0
    write_register(ADDRESS_CTRL, 32'h2);
    expect_register(ADDRESS_CTRL, 32'h2, 32'hFFFF_FFFF, "a commit pending with the engine disabled");
    write_register(ADDRESS_CTRL, 32'h4);
    expect_register(ADDRESS_CTRL, 32'h2, 32'hFFFF_FFFF, "CTRL.clear reads as 0");

    // a read and a write of one register together
    same_cycle_reads = 0;
    for (int j = 0; j < 6; j++) read_with_write(j % 2 ? ADDRESS_THRESHOLD : ADDRESS_STEP + 8'(4 * j), 1);
    for (int j = 0; j < 6; j++) read_with_write(j % 2 ? ADDRESS_CODE : ADDRESS_STEP + 8'(4 * j), 0);
    note($sformatf("%0d reads were accepted in the cycle of a write to the same register", same_cycle_reads));
    if (same_cycle_reads == 0) fail("no read was accepted in the cycle of a write to the same register");

    // outstanding writes and reads
    two_writes(ADDRESS_STEP + 8'h08, random.next(), random.next());
    two_writes(ADDRESS_THRESHOLD, random.next(), random.next());
    two_reads(ADDRESS_CODE, ADDRESS_STEP + 8'h08);

    // random traffic on both channels
    for (int j = 0; j < 60; j++) begin
      logic [7:0] write_address;
      logic [7:0] read_address;
      write_address = random.chance(80) ? ADDRESS_DWELL + 8'(4 * random.range(0, 3)) : 8'(4 * random.range(0, 63));
      if (write_address == ADDRESS_CTRL) write_address = ADDRESS_STEP;
      read_address = ADDRESS_STEP + 8'(4 * random.range(0, 7));
      if (read_address == write_address) read_address = ADDRESS_CODE;
      fork
        write_register(write_address, random.next(), 4'(random.next()));
        check_register(read_address, "in random traffic");
      join
    end

    // commits and staged writes at a dwell's first chip
    setting = make_setting(10'h204, 10'h3FF, 0, 140, 15, 0, 0);
    make_contents(content, 2, 10'h204, 10'h3FF, 0, 2.2, 1.5);
    configure(setting);
    enable_engine();
    ready_mode = READY_RANDOM;
    feed_list = content;
    feed_count = feed_list.size();
    feeding = 1;
    for (int trial = 0; trial < 2; trial++) begin
      setting_t old_setting;
      old_setting = view_active;
      wait_dwell_chip(300);
      write_register(ADDRESS_SCALE, {27'b0, 5'(14 + trial % 2 * 2)});
      commit_at_first_chip(3 + 4 * trial, old_setting);
    end
    write_at_first_chip(5);
    wait_dwells(dwells_taken + 1);

    // candidates of each slice, in every lane of two words
    slice_paths(0, 4, 2);
    for (int slice = 1; slice < 4; slice++) slice_paths(slice, 2, 2);

    // play the model's case of three sums passing the first slice's head at once
    play_case("head_passed_by_three");
  endtask

  // Dwells whose strongest candidates lie in one slice's bins: eight code phases in the four lanes of an odd and an
  // even word, the odd one the last of the slot in the first dwell. The last dwell has the odd word alone, so that
  // weak sums of the slice's first bin follow its four strong ones in the list. Each period has its own amplitudes and
  // each of the four bins its own step, so the sums differ by slot, word and lane, and the strongest saturate in the
  // second period, where equal sums meet in one word. The slice's list then holds all eight ranks.
  task automatic slice_paths(int slice, int dwells, int periods);
    setting_t setting;
    Code code;
    Power power;
    int phase_of[int];
    int phases[$];
    real amplitude[$];
    int content[$];
    int step;
    int word;
    int words[2];
    longint most;
    int scale;
    int bin;
    bin = 4 * slice;
    code = reference.code(10'h204, 10'h3FF);
    for (int p = 0; p < CHIPS; p++) phase_of[code.index[p]] = p;
    feeding = 0;
    pause_chips();
    for (int d = 0; d < dwells; d++) begin
      phases.delete();
      content.delete();
      for (int w = 0; w < 2; w++) begin
        word = 2 * random.range(1, 127) + w;
        if (d == 0 && w == 1) word = 255;
        if (w == 1 || d < dwells - 1)
          for (int k = 0; k < 4; k++) phases.push_back(phase_of[4 * word + k]);
        words[w] = word;
      end

      // the slice's first bin matched, its other three a little off, the other slices' bins far off
      step = random.range(-3000, 3000);
      setting = make_setting(10'h204, 10'h3FF, step + 9000, 600, 0, 0, periods - 1);
      setting.step[bin] = 16'(step);
      setting.step[bin + 1] = 16'(step + 40);
      setting.step[bin + 2] = 16'(step - 60);
      setting.step[bin + 3] = 16'(step + 90);
      for (int n = 0; n < periods; n++) begin
        amplitude.delete();
        foreach (phases[j]) amplitude.push_back(real'(random.range(60, 110)) / 100.0);
        content.push_back(reference.add_paths(random, 10'h204, 10'h3FF, phases, amplitude, step, 0.4));
      end

      // Scale the strongest point of the first period to about 45,000. The first period is drawn again until the sum
      // that it leaves in lane 1 of the odd word has bit 7 clear, so that a bit stuck at 1 there changes a record.
      for (int attempt = 0; attempt < 8; attempt++) begin
        power = reference.power(content[0], code, setting.step);
        most = 0;
        for (int b = bin; b < bin + 4; b++)
          for (int p = 0; p < CHIPS; p++)
            if (power.value[b][p] > most) most = power.value[b][p];
        scale = 0;
        while ((most >> scale) > 45000) scale++;
        if (((power.value[bin][phase_of[4 * word + 1]] >> scale) & 128) == 0) break;
        content[0] = reference.add_paths(random, 10'h204, 10'h3FF, phases, amplitude, step, 0.4);
      end
      setting.scale = 5'(scale);
      note($sformatf("dwell in the bins of slice %0d: code phases in odd word %0d%s, scale %0d", slice, words[1],
                     phases.size() > 4 ? $sformatf(" and even word %0d", words[0]) : "", scale));
      configure(setting, 1);
      foreach (content[n]) push_period(content[n]);
      wait_dwells(dwells_taken + 1);
    end
  endtask

  // Play a case of the reference model from tests/cases: its register writes, its chips and its records
  // The case numbers its dwells from 0, so its records are shifted to the dwell number that the engine has reached.
  // An entry that keeps its top bit set was not in the file.
  logic [40:0] case_writes[16];
  logic [8:0]  case_chips[4 * CHIPS];
  logic [64:0] case_records[64];

  task automatic play_case(string name);
    setting_t setting;
    int periods[$];
    int dwell_periods[$];
    int i_values[CHIPS];
    int q_values[CHIPS];
    int chips;
    int length;
    int dwells;
    logic [63:0] records[$];
    logic [63:0] dwell_records[$];
    logic [63:0] case_record;
    int count;

    // read the files
    foreach (case_writes[j]) case_writes[j] = {1'b1, 40'b0};
    foreach (case_chips[j]) case_chips[j] = {1'b1, 8'b0};
    foreach (case_records[j]) case_records[j] = {1'b1, 64'b0};
    $readmemh({"tests/cases/", name, ".regs.hex"}, case_writes);
    $readmemh({"tests/cases/", name, ".chips.hex"}, case_chips);
    $readmemh({"tests/cases/", name, ".records.hex"}, case_records);

    // write the registers with the chips stopped, and commit them for the next dwell
    feeding = 0;
    pause_chips();
    foreach (case_writes[j])
      if (!case_writes[j][40]) write_register(case_writes[j][39:32], case_writes[j][31:0]);
    write_register(ADDRESS_CTRL, 32'h3);
    setting = staged;
    length = int'(setting.length) + 1;

    // split the chips into periods
    chips = 0;
    while (chips < 4 * CHIPS && !case_chips[chips][8]) chips++;
    if (chips == 0 || chips % (CHIPS * length) != 0)
      fail($sformatf("case %s has %0d chips, not whole dwells of %0d periods", name, chips, length));
    for (int start = 0; start + CHIPS <= chips; start += CHIPS) begin
      for (int n = 0; n < CHIPS; n++) begin
        i_values[n] = int'($signed(case_chips[start + n][7:4]));
        q_values[n] = int'($signed(case_chips[start + n][3:0]));
      end
      periods.push_back(reference.add_chips(i_values, q_values));
    end
    dwells = periods.size() / length;

    // check the bench's reference against the case's records
    for (int d = 0; d < dwells; d++) begin
      dwell_periods.delete();
      for (int n = 0; n < length; n++) dwell_periods.push_back(periods[d * length + n]);
      reference.records((view_number + d) % 65536, setting, dwell_periods, dwell_records);
      foreach (dwell_records[j]) records.push_back(dwell_records[j]);
    end
    count = 0;
    while (count < 64 && !case_records[count][64]) count++;
    if (count != records.size())
      fail($sformatf("case %s has %0d records, the bench's reference %0d", name, count, records.size()));
    for (int j = 0; j < count && j < records.size(); j++) begin
      case_record = case_records[j][63:0];
      case_record[63:48] = case_record[63:48] + 16'(view_number);
      if (case_record !== records[j])
        fail($sformatf("case %s record %0d is %s, the bench's reference gives %s", name, j, show_record(case_record),
                       show_record(records[j])));
    end

    // send the chips
    note($sformatf("case %s: %0d dwells of %0d periods from dwell %0d, %0d records", name, dwells, length, view_number,
                   count));
    foreach (periods[n]) push_period(periods[n]);
    wait_dwells(dwells_taken + dwells);
  endtask

  function automatic logic [15:0] threshold_or_zero(setting_t setting, int first, int second, int count, int wanted);
    int periods[$];
    int value;
    periods.push_back(first);
    if (count > 1) periods.push_back(second);
    value = threshold_for(setting, periods, wanted);
    return value < 0 ? 16'd0 : 16'(value);
  endfunction

  // Configuration changes in the middle of dwells 1 and 4
  task automatic test_config();
    setting_t first;
    setting_t second;
    setting_t third;
    int code_a[$];
    int code_b[$];
    int code_c[$];
    power_up(POWER_CORE, 0);
    first = make_setting(10'h204, 10'h3FF, 300, 140, 11, 0, 0);
    second = make_setting(10'h240, 10'h155, -500, 170, 10, 0, 1);
    third = make_setting(10'h3F9, 10'h2A5, 900, 120, 12, 0, 0);
    make_contents(code_a, 2, 10'h204, 10'h3FF, 300, 2.2, 1.5);
    make_contents(code_b, 2, 10'h240, 10'h155, -500, 2.2, 1.5);
    make_contents(code_c, 2, 10'h3F9, 10'h2A5, 900, 2.2, 1.5);
    first.threshold = threshold_or_zero(first, code_a[0], code_a[0], 1, 5);
    second.threshold = threshold_or_zero(second, code_b[0], code_b[1], 2, 6);
    third.threshold = threshold_or_zero(third, code_c[0], code_c[0], 1, 3);
    configure(first);
    enable_engine();
    ready_mode = READY_RANDOM;
    push_period(code_a[0]);
    push_period(code_a[1]);
    push_period(code_b[0]);
    push_period(code_b[1]);
    push_period(code_b[1]);
    push_period(code_b[0]);
    push_period(code_b[0]);
    push_period(code_b[1]);
    push_period(code_c[0]);

    // new code, steps, scale, threshold and length in the middle of dwell 1
    while (dwells_started != 2) @(posedge clk);
    wait_dwell_chip(400);
    note("configuration changed and committed in the middle of dwell 1");
    configure(second, 1);

    // staged changes without a commit in dwell 3 change nothing
    while (dwells_started != 4) @(posedge clk);
    wait_dwell_chip(200);
    for (int j = 0; j < 3; j++) write_register(ADDRESS_STEP + 8'(4 * random.range(0, 7)), random.next());
    write_register(ADDRESS_THRESHOLD, random.next());

    // another change in the second period of dwell 4
    while (dwells_started != 5) @(posedge clk);
    while (view_period_count != 1) @(posedge clk);
    wait_dwell_chip(300);
    note("configuration changed and committed in the middle of dwell 4");
    configure(third, 1);
    wait_dwells(6);
  endtask

  // A dwell of 64 periods whose strongest candidates saturate
  task automatic test_long_dwell();
    setting_t long_dwell;
    int loud[$];
    int phase;
    int step;
    Power power;
    longint most;
    int scale;
    power_up(POWER_ALL, 0);
    phase = random.range(0, 1022);
    step = random.range(-300, 300);
    for (int k = 0; k < 2; k++) loud.push_back(reference.add_content(random, 10'h204, 10'h3FF, phase, step, 2.5, 1.5));

    // Choose the scale so that the strongest candidates saturate after about 50 periods and the others do not
    long_dwell = make_setting(10'h204, 10'h3FF, step, 60, 0, 40000, 63);
    power = reference.power(loud[1], reference.code(10'h204, 10'h3FF), long_dwell.step);
    most = 0;
    for (int b = 0; b < BINS; b++)
      for (int p = 0; p < CHIPS; p++)
        if (power.value[b][p] > most) most = power.value[b][p];
    scale = 0;
    while ((most >> scale) > 1400) scale++;
    long_dwell.scale = 5'(scale);
    note($sformatf("64-period dwell at scale %0d, strongest period energy %0d", scale, most >> scale));
    configure(long_dwell);
    enable_engine();
    ready_mode = READY_RANDOM;
    for (int k = 0; k < 64; k++) push_period(loud[k % 2]);
    wait_dwells(1);
  endtask

  // Commit a setting in the middle of the dwell before the one that must take it
  task automatic commit_settings(setting_t setting, int dwell);
    while (dwells_started != dwell) @(posedge clk);
    if (view_setting.length > 0) while (view_period_count != int'(view_setting.length)) @(posedge clk);
    wait_dwell_chip(300);
    configure(setting, 1);
  endtask

  // Code errors send no records, and a later valid dwell clears the status
  task automatic test_code_error();
    setting_t setting[6];
    int content[$];
    bit error[6];
    logic [31:0] status;

    // Dwells 3 and 5 fill the same chip buffer, so dwell 5 finds position 0 written by dwell 3. Dwell 2 has all
    // energies zero at scale 31, and dwell 0 saturates at scale 0, so their ranks follow bin and index.
    setting[0] = make_setting(10'h204, 10'h3FF, 100, 150, 0, 0, 0);
    setting[1] = make_setting(10'h204, 10'h000, 100, 150, 10, 0, 0);
    setting[2] = make_setting(10'h240, 10'h001, 100, 150, 31, 0, 0);
    setting[3] = make_setting(10'h000, 10'h3FF, 100, 150, 10, 0, 0);
    setting[4] = make_setting(10'h201, 10'h155, 100, 150, 10, 0, 0);
    setting[5] = make_setting(10'h3F9, 10'h0F0, 100, 150, 10, 0, 0);
    power_up(POWER_CORE, 0);
    check_reset_state("after power-up from an all-ones start");
    for (int d = 0; d < 6; d++) begin
      Code code;
      code = reference.code(setting[d].taps, setting[d].seed);
      error[d] = !code.valid;
      make_contents(content, 1, code.valid ? setting[d].taps : 10'h204, code.valid ? setting[d].seed : 10'h3FF, 100, 2.2, 1.5);
    end
    configure(setting[0]);
    enable_engine();
    ready_mode = READY_RANDOM;
    foreach (content[d]) push_period(content[d]);
    push_period(content[0]);

    // each dwell's status in the next, with the next setting committed
    for (int d = 1; d < 6; d++) begin
      while (dwells_started != d) @(posedge clk);
      wait_dwell_chip(300);
      read_register(ADDRESS_STATUS, status);
      if (d >= 2 && status[1] !== error[d - 2])
        fail($sformatf("STATUS.code_error is %b in dwell %0d, expected %b from dwell %0d", status[1], d - 1, error[d - 2], d - 2));
      configure(setting[d], 1);
    end

    // the last dwell's status, and every dwell counted
    while (dwells_started != 7) @(posedge clk);
    wait_dwell_chip(300);
    expect_register(ADDRESS_STATUS, {30'b0, error[5], 1'b1}, 32'h3, "code error of the last dwell");
    expect_register(ADDRESS_DWELLS, 32'd6, 32'hFFFF_FFFF, "dwells with code errors are counted");
  endtask

  // Test mode: axi_aclk is clk, the chips are sampled on clk, and every reset follows its pin
  task automatic test_test_mode();
    setting_t setting;
    int content[$];
    int cycles;
    power_up(POWER_ALL, 0);
    setting = make_setting(10'h204, 10'h3FF, 500, 150, 10, 0, 0);
    make_contents(content, 2, 10'h204, 10'h3FF, 500, 2.2, 1.5);
    setting.threshold = threshold_or_zero(setting, content[0], content[0], 1, 4);
    configure(setting);
    enable_engine();

    // Switch in the low phase of clk with the chips stopped and no transfer under way. The divided clock no longer
    // reaches axi_aclk, so its pulse widths are not checked in test mode.
    @(negedge clk);
    aclk_checking = 0;
    test_mode = 1'b1;
    note("test mode on");

    // axi_aclk follows clk in both phases
    repeat (2) @(posedge clk);
    for (int j = 0; j < 16; j++) begin
      @(posedge clk);
      #(clk_period / 4.0);
      if (axi_aclk !== 1'b1) fail("axi_aclk is not high in the high phase of clk in test mode");
      @(negedge clk);
      #(clk_period / 4.0);
      if (axi_aclk !== 1'b0) fail("axi_aclk is not low in the low phase of clk in test mode");
    end

    // two one-period dwells of chips sampled on clk, every eighth cycle or in bursts
    ready_mode = READY_ALWAYS;
    burst_percent = 10;
    push_period(content[0]);
    push_period(content[1]);
    wait_dwells(dwells_taken + 1);
    cycles = 0;
    while (dwells_checked < 1 && errors == 0 && cycles < 20000) begin
      @(posedge clk);
      cycles++;
    end
    if (dwells_checked < 1) fail("no records of the first dwell in test mode");

    // hold the second dwell's first record on the stream
    ready_mode = READY_HOLD;
    wait_dwells(dwells_taken + 1);
    cycles = 0;
    while (seen_cand_valid !== 1'b1 && cycles < 20000) begin
      @(posedge clk);
      cycles++;
    end
    if (seen_cand_valid !== 1'b1 || expected.size() == 0) fail("no record of the second dwell in test mode");
    else if (seen_cand_data !== expected[0].records[0])
      fail($sformatf("record 0 of dwell %0d in test mode: expected %s, seen %s", expected[0].number,
                     show_record(expected[0].records[0]), show_record(seen_cand_data)));

    // The core reset acts at once in test mode, between clk edges
    @(negedge clk);
    #(clk_period / 4.0);
    note("core reset in test mode, between clk edges");
    rst_n = 1'b0;
    #(DRIVE);
    if (cand_valid !== 1'b0 || cand_data !== 64'h0)
      fail($sformatf("cand_valid %b, cand_data %016h before a clk edge after rst_n fell in test mode", cand_valid,
                     cand_data));

    // Leave test mode once the reset synchronizers hold the reset, and find the reset state after it
    repeat (3) @(posedge clk);
    @(negedge clk);
    test_mode = 1'b0;
    note("test mode off");
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #(DRIVE);
    rst_n = 1'b1;
    aclk_checking = 1;
    first_access("core reset after test mode");
    check_reset_state("after test mode");
  endtask

  // Take chips through the FIFO model from an empty FIFO
  task automatic start_fifo_model();
    pause_chips();
    fifo_clear();
    fifo_dropped = 0;
    fifo_offered = 0;
    fifo_front_time = -1.0;
    fifo_core_time = -2.0;
    fifo_model = 1;
  endtask

  // Stop the chips, and wait until the last one has been stored or dropped and the core side has taken the rest
  task automatic drain_fifo();
    flush_chips();
    while (chip_driven_valid || fifo_input_valid || fifo_taken != fifo_stored) @(posedge clk);
    repeat (4) @(posedge clk);
  endtask

  // A front end faster than the core fills the chip FIFO, which drops chips. Then a core reset ends just after the
  // last beat of a slot has reached the slices, and a dwell of chips in every fe_clk cycle starts at once. Its first
  // slot starts a few cycles before the interrupted slot would have ended, so a slice that kept running that slot
  // through the reset would differ. The window is a few cycles wide, so six trials step the reset across it.
  task automatic test_fifo_full();
    setting_t setting;
    int noise[$];
    int constant;
    int offset[6];
    int dwells;
    int dropped;
    int offered;
    realtime stored_time;
    bit write_done;
    int accept_cycle;
    int response_cycle;
    offset = '{RESET_OFFSET - 2, RESET_OFFSET - 1, RESET_OFFSET, RESET_OFFSET + 1, RESET_OFFSET + 2, RESET_OFFSET + 3};
    power_up(POWER_ALL, 0);
    setting = make_setting(10'h204, 10'h3FF, 300, 150, 8, 0, 0);
    for (int k = 0; k < 2; k++) noise.push_back(reference.add_content(random, 10'h204, 10'h3FF, 0, 0, 0.0, 3.0));
    constant = reference.add_pattern(1, 0);
    configure(setting);
    enable_engine();
    ready_mode = READY_RANDOM;

    // Send a period of chips in every fe_clk cycle through the full FIFO
    start_fifo_model();
    chip_gap = 1;
    push_period(noise[0], 3);
    wait_dwells(1);
    drain_fifo();
    note($sformatf("dwell 0 received through the FIFO: %0d of %0d chips dropped", fifo_dropped, fifo_offered));
    if (fifo_dropped == 0) fail("no chip was dropped, so the FIFO never filled");
    dropped = fifo_dropped;
    offered = fifo_offered;
    wait_records(16000, "the dwell received through a full FIFO");
    expect_register(ADDRESS_STATUS, 32'h0, 32'hFFFF_FFFE, "no status shows the dropped chips");
    expect_register(ADDRESS_DWELLS, 32'd1, 32'hFFFF_FFFF, "one dwell received through the FIFO");
    expect_register(ADDRESS_DROPPED, 32'd0, 32'hFFFF_FFFF, "dropped chips are not dropped dwells");

    // Reset the core in the first slot of a dwell, enable in the first cycle after, and keep the FIFO full
    // throughout. Equal chips make the dwell the same whichever chips the FIFO drops and whichever one enters first.
    foreach (offset[trial]) begin
      start_fifo_model();
      push_period(noise[1], 3);
      dwells = dwells_taken;
      wait_dwells(dwells + 1);
      stored_time = last_chip_time;
      dropped += fifo_dropped;
      offered += fifo_offered;
      flush_chips();
      push_period(constant, 8);
      while ($realtime < stored_time + real'(offset[trial]) * clk_period) @(posedge clk);
      #(DRIVE);
      note($sformatf("core reset %0d clk cycles after the last chip of a dwell, chips in every fe_clk cycle",
                     offset[trial]));
      core_reset(CORE_RESET_CYCLES);
      axi_write(ADDRESS_CTRL, 32'h1, 4'hF, write_done, accept_cycle, response_cycle, 1);
      if (!write_done) fail("the enable written in the first cycle after the core reset did not complete");
      else model_write(ADDRESS_CTRL, 32'h1, 4'hF);
      dwells = dwells_taken;
      wait_dwells(dwells + 1);
      drain_fifo();
      wait_records(16000, "a dwell started at once after a core reset");

      // Start the next dwell with the chips stopped. The engine took the enable a few chips before the bench saw
      // its response, so their dwells are not aligned until a disable abandons both.
      pause_chips();
      write_register(ADDRESS_CTRL, 32'h0);
      write_register(ADDRESS_CTRL, 32'h1);
    end
    note($sformatf("%0d of %0d chips dropped, where the chips were known", dropped, offered));
  endtask

  // Main

  // How each test powers up, and how long it may run
  function automatic int power_kind(string name);
    case (name)
      "axi": return POWER_CORE_AXI;
      "backpressure", "config", "code_error": return POWER_CORE;
      default: return POWER_ALL;
    endcase
  endfunction

  initial begin
    realtime fe_start;
    realtime limit;
    int kind;

    // run settings
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 7.692;
    kind = power_kind(test_name);

    // inputs from time zero, with the resets of the power-up asserted
    rst_n = 1'b0;
    fe_rst_n = kind == POWER_ALL ? 1'b0 : 1'b1;
    axi_rst_n = kind == POWER_CORE ? 1'b1 : 1'b0;
    clk = 1'b0;
    fe_clk = 1'b0;
    chip_valid = 1'b0;
    chip_i = 4'h0;
    chip_q = 4'h0;
    cand_ready = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = 8'h00;
    s_axi_awprot = 3'b000;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = 32'h0;
    s_axi_wstrb = 4'h0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 8'h00;
    s_axi_arprot = 3'b000;
    s_axi_rready = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h00;

    // bench state
    errors = 0;
    records_checked = 0;
    dwells_checked = 0;
    axi_cycle = 0;
    aclk_rose = 0;
    aclk_ever_rose = 0;
    aclk_checking = 0;
    aclk_rise_time = 0;
    aclk_fall_time = 0;
    aclk_rises_since_release = 0;
    core_low_edges = 0;
    core_high_edges = 0;
    core_last_low = 0;
    core_rise_time = 0;
    axi_low_edges = 0;
    axi_high_edges = 0;
    axi_last_low = 0;
    axi_rise_time = 0;
    bus = '0;
    bus_at_aclk = '0;
    seen_cand_valid = 0;
    seen_cand_ready = 0;
    seen_cand_data = '0;
    cand_data_cleared = 0;
    write_open = 0;
    read_open = 0;
    response_waiting = 0;
    data_waiting = 0;
    axi_aborts = 0;
    write_accept_time = 0;
    hang_limit = 200;
    staged = reset_setting();
    ctrl_enable = 0;
    flush_chips();
    chip_driven_valid = 0;
    chip_wait = 0;
    chip_owed = 0;
    burst_left = 0;
    burst_percent = 0;
    chip_gap = 0;
    last_chip_time = 0;
    fifo_model = 0;
    fifo_clear();
    fifo_dropped = 0;
    fifo_offered = 0;
    fifo_front_time = -1.0;
    fifo_core_time = -2.0;
    view_enabled = 0;
    view_commit = 0;
    view_active = reset_setting();
    view_setting = reset_setting();
    view_in_dwell = 0;
    view_chip = 0;
    view_number = 0;
    front_edges = 0;
    chips_taken = 0;
    dwells_started = 0;
    dwells_taken = 0;
    expected.delete();
    receiving = null;
    last_received = null;
    dropped_seen = 0;
    ready_mode = READY_ALWAYS;
    ready_percent = 70;
    feeding = 0;
    feed_list.delete();
    feed_count = 0;
    queued_chips = 0;
    view_period_count = 0;
    feed_next = 0;
    fate_plan.delete();

    random = new(longint'(seed) * 7919 + longint'(test_name.len()));
    reference = new();
    fe_period = FE_PERIOD;
    fe_high = FE_HIGH;
    fe_low = FE_LOW;
    fe_start = real'(random.range(0, 12000)) / 1000.0;

    // Start the fast front-end clock on a 12 ps grid. The rising edges of clk fall 6 ps off that grid.
    if (test_name == "fifo_full") begin
      fe_period = FAST_FE_PERIOD;
      fe_high = FAST_FE_HIGH;
      fe_low = FAST_FE_LOW;
      fe_start = real'(12 * (int'(fe_start * 1000.0) / 12)) / 1000.0;
    end
    note($sformatf("test %s, seed %0d, clk %0.3f ns, fe_clk %0.3f ns from %0.3f ns", test_name, seed, clk_period,
                   fe_period, fe_start));
    run_clocks(fe_start);

    // watchdog, in simulated time
    limit = 1.0e6 * real'(test_limit_ms(test_name));
    fork
      begin
        #(limit);
        $display("ERROR watchdog: test %s still running after %0.0f us", test_name, limit / 1000.0);
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    case (test_name)
      "workload": test_workload();
      "resets": test_resets();
      "reset_min": test_reset_min();
      "reset_slots": test_reset_slots();
      "backpressure": test_backpressure();
      "axi": test_axi();
      "config": test_config();
      "long_dwell": test_long_dwell();
      "code_error": test_code_error();
      "test_mode": test_test_mode();
      "fifo_full": test_fifo_full();
      default: fail($sformatf("no test named %s", test_name));
    endcase

    // every record due has come
    wait_records(20000, "the end of the test");
    check_register(ADDRESS_STATUS, "at the end");
    expect_register(ADDRESS_STATUS, 32'h0, 32'hFFFF_FFFC, "no overrun at the end");
    repeat (10) @(posedge clk);
    note($sformatf("%0d dwells and %0d records checked, %0d periods correlated, %0d errors", dwells_checked,
                   records_checked, reference.correlations, errors));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  // Simulated time that each test may take, in milliseconds
  function automatic int test_limit_ms(string name);
    case (name)
      "long_dwell": return 9;
      "axi": return 4;
      "reset_min", "config", "resets", "workload", "backpressure", "code_error", "test_mode": return 3;
      default: return 2;
    endcase
  endfunction

endmodule
