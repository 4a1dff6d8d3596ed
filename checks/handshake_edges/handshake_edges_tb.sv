// Handshake edge bench
`timescale 1ns / 1ps

module handshake_edges_tb;

  localparam realtime CLK_PERIOD = 7.692;
  localparam realtime HALF_PERIOD = CLK_PERIOD / 2;
  localparam realtime FE_PERIOD = 12.219;
  localparam realtime EDGE_MARGIN = 0.1;
  localparam realtime TIME_LIMIT = 2_000_000.0;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int FE_RESET_CYCLES = 6;
  localparam int AXI_RESET_CYCLES = 4;
  localparam int RANDOM_TRIALS = 400;
  localparam int REPORTED_FAULTS = 3;
  localparam int REQUEST_PERCENT = 85;
  localparam int READY_PERCENT = 50;

  // reset kinds
  localparam int AXI_ALONE = 0;
  localparam int CORE_ALONE = 1;
  localparam int BOTH = 2;
  localparam int AXI_LAST = 3;
  localparam int CORE_LAST = 4;
  localparam int KINDS = 5;

  // handshake outputs, in the order of the sampled vector
  localparam int OUTPUTS = 5;

  logic        clk = 1'b0;
  logic        fe_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        fe_rst_n = 1'b0;
  logic        axi_rst_n = 1'b0;
  wire         axi_aclk;
  wire         cand_valid;
  wire  [63:0] cand_data;
  logic        s_axi_awvalid = 1'b0;
  wire         s_axi_awready;
  logic [7:0]  s_axi_awaddr = 8'h10;
  logic        s_axi_wvalid = 1'b0;
  wire         s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = 4'hF;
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

  string       kind_names [KINDS] = '{"axi_rst_n alone", "rst_n alone", "both together",
                                      "both, axi_rst_n released later", "both, rst_n released later"};
  string       output_names [OUTPUTS] = '{"s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_arready",
                                          "s_axi_rvalid"};
  realtime     release_offsets [6] = '{0.3, 1.5, 2.9, 4.2, 5.6, 7.3};

  // Read the outputs this long after each rising clk edge, half a cycle unless +read_delay=NS says otherwise
  // A routed netlist needs a later instant, after every change that the edge launches has reached the
  // ports and before any change of the next edge can reach them.
  realtime     read_delay = HALF_PERIOD;
  int          random_trials = RANDOM_TRIALS;

  // List the spans in which a reset takes hold, with +assertion_file=PATH
  // Each span runs from a pin's fall for the minimum length of its reset, by which the reset has reached
  // every flop. Timing checks of a timed netlist fire there on flops whose data is cleared
  // asynchronously, so their judge leaves these spans out.
  int          assertion_file = 0;
  string       assertion_path;

  initial begin
    if ($value$plusargs("read_delay=%f", read_delay)) $display("outputs read %0.3f ns after each rising clk edge", read_delay);
    if ($value$plusargs("random_trials=%d", random_trials)) $display("%0d random resets", random_trials);
    if ($value$plusargs("assertion_file=%s", assertion_path)) begin
      assertion_file = $fopen(assertion_path, "w");
      if (assertion_file == 0) $fatal(1, "handshake-edges: FAIL, cannot write %s", assertion_path);
    end
  end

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
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  // Run both clocks
  // clk rises at HALF_PERIOD plus whole periods, so a pin that changes at least EDGE_MARGIN away from those
  // instants is never read in the same time step as it changes.
  always #(HALF_PERIOD) clk = !clk;
  always #(FE_PERIOD / 2) fe_clk = !fe_clk;

  // Delay the clock and the reset pins to the read instant
  // Transport delays keep every edge, so the reset pins are seen as they were at the clk edge that is read.
  logic        read_clk = 1'b0;
  logic [1:0]  delayed_pins = 2'b00;

  always @(clk) read_clk <= #(read_delay) clk;
  always @(rst_n or axi_rst_n) delayed_pins <= #(read_delay) {rst_n, axi_rst_n};

  // Probe the opening register, in the RTL or in the routed netlist
  wire         handshake_enable;
`ifdef HANDSHAKE_NETLIST
  assign handshake_enable = dut.\u_axi_slave.handshake_enable$_DFF_PP0_ .Q;
`else
  assign handshake_enable = dut.u_axi_slave.handshake_enable;
`endif

  // Count the clk edges and keep the reset pins as they were at the edge that is read
  int          edge_count = 0;
  logic [1:0]  pins_at_edge = 2'b00;
  logic [1:0]  pins_at_last_edge = 2'b00;

  // Count the rises of axi_aclk between two reads
  int          aclk_rises = 0;

  always @(posedge axi_aclk) aclk_rises++;

  // State of the monitor
  bit          started = 1'b0;
  int          current_kind = BOTH;
  int          release_edge = 0;
  bit          aclk_rose = 1'b0;
  logic [4:0]  last_outputs = 'x;
  logic        last_enable = 'x;
  event        sampled;

  // Results
  int          faults = 0;
  int          early_openings = 0;
  int          kind_faults [KINDS][2];
  int          other_errors = 0;
  int          armed_edges = 0;
  int          armed_between = 0;
  int          opening_rises [KINDS][2];
  int          release_phases [KINDS][2];
  int          opening_changes [KINDS][2];
  int          unarmed_rises = 0;
  int          trials [KINDS];
  int          exact_minimum [KINDS];
  int          mid_transfer [KINDS];
  int          shortest [KINDS];
  int          longest [KINDS];
  int          handshakes = 0;

  // Find how close a watched change comes to a read instant
  // A change that the read could race, or that lands on the wrong side of it, makes the check unsound, so
  // the bench fails where one comes within EDGE_MARGIN.
  realtime     closest_change = CLK_PERIOD;

  always @(s_axi_awready or s_axi_wready or s_axi_bvalid or s_axi_arready or s_axi_rvalid or axi_aclk or
           handshake_enable) begin
    realtime phase;
    phase = $realtime - HALF_PERIOD - read_delay;
    phase = phase - CLK_PERIOD * $floor(phase / CLK_PERIOD);
    if (phase > CLK_PERIOD - phase) phase = CLK_PERIOD - phase;
    if (started && phase < closest_change) closest_change = phase;
  end

  function automatic bit chance(int percent);
    return $urandom_range(99) < percent;
  endfunction

  // Tell whether an instant keeps EDGE_MARGIN away from every rising clk edge
  function automatic bit off_edge(realtime instant);
    realtime phase;
    phase = instant - HALF_PERIOD;
    phase = phase - CLK_PERIOD * $floor(phase / CLK_PERIOD);
    return phase > EDGE_MARGIN && phase < CLK_PERIOD - EDGE_MARGIN;
  endfunction

  // Report an output that changed between rising edges of axi_aclk
  // The first few after each kind of reset, at and away from a handshake_enable rise, are printed.
  task automatic report_fault(int index, logic old_value, logic new_value, logic enable_rose);
    faults++;
    kind_faults[current_kind][enable_rose]++;
    if (kind_faults[current_kind][enable_rose] <= REPORTED_FAULTS)
      $error("%s changed from %b to %b at the clk edge at %0.3f ns, which is not a rising edge of axi_aclk (%s, clk edge %0d after both reset pins were seen high%s)",
             output_names[index], old_value, new_value, $realtime - read_delay, kind_names[current_kind],
             edge_count - release_edge + 1, enable_rose ? ", the edge at which handshake_enable rose" : "");
  endtask

  // Check, count and drive at the read instant of every clk cycle
  always @(posedge read_clk) begin
    logic [4:0] outputs;
    logic       enable;
    bit         armed;
    bit         opening;

    edge_count++;
    pins_at_last_edge = pins_at_edge;
    pins_at_edge = delayed_pins;
    outputs = {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid};
    enable = handshake_enable;
    if (aclk_rises > 1) begin
      other_errors++;
      $error("axi_aclk rose %0d times in the clk cycle that ends at %0.3f ns", aclk_rises, $realtime);
    end
    aclk_rose = aclk_rises == 1;
    aclk_rises = 0;
    if (pins_at_edge == 2'b11 && pins_at_last_edge != 2'b11) release_edge = edge_count;
    if (started && pins_at_edge == 2'b11 && edge_count == release_edge + 1) release_phases[current_kind][aclk_rose]++;

    // Hold the five outputs at every clk edge that does not raise axi_aclk, outside the resets
    armed = started && pins_at_edge == 2'b11 && pins_at_last_edge == 2'b11;
    opening = last_enable === 1'b0 && enable === 1'b1;
    if (armed) begin
      armed_edges++;
      if (!aclk_rose) begin
        armed_between++;
        for (int index = 0; index < OUTPUTS; index++) begin
          if (outputs[OUTPUTS - 1 - index] !== last_outputs[OUTPUTS - 1 - index])
            report_fault(index, last_outputs[OUTPUTS - 1 - index], outputs[OUTPUTS - 1 - index], opening);
        end
      end
      if (opening) begin
        opening_rises[current_kind][aclk_rose]++;
        if (outputs !== last_outputs) opening_changes[current_kind][aclk_rose]++;

        // Fail an opening between axi_aclk edges even where no output moves, since the exception on its
        // path rests on every rise coming at an axi_aclk edge
        if (!aclk_rose) begin
          early_openings++;
          if (opening_rises[current_kind][0] <= REPORTED_FAULTS)
            $error("handshake_enable rose at the clk edge at %0.3f ns, which is not a rising edge of axi_aclk (%s, clk edge %0d after both reset pins were seen high)",
                   $realtime - read_delay, kind_names[current_kind], edge_count - release_edge + 1);
        end
      end
    end else if (started && opening) begin
      unarmed_rises++;
    end

    // Take the handshakes of this axi_aclk edge, with the outputs as they were before it
    if (aclk_rose) begin
      if (s_axi_awvalid && s_axi_wvalid && last_outputs[4] === 1'b1 && last_outputs[3] === 1'b1) begin
        handshakes++;
        s_axi_awvalid = chance(REQUEST_PERCENT);
        s_axi_wvalid = s_axi_awvalid;
        s_axi_awaddr = chance(50) ? 8'h10 : 8'h40 + 8'($urandom_range(7)) * 8'h04;
        s_axi_wdata = $urandom;
      end else if (!s_axi_awvalid) begin
        s_axi_awvalid = chance(REQUEST_PERCENT);
        s_axi_wvalid = s_axi_awvalid;
      end
      if (s_axi_arvalid && last_outputs[1] === 1'b1) begin
        handshakes++;
        s_axi_arvalid = chance(REQUEST_PERCENT);
        s_axi_araddr = 8'($urandom_range(9)) * 8'h04;
      end else if (!s_axi_arvalid) begin
        s_axi_arvalid = chance(REQUEST_PERCENT);
      end
      s_axi_bready = chance(READY_PERCENT);
      s_axi_rready = chance(READY_PERCENT);
    end

    last_outputs = outputs;
    last_enable = enable;
    -> sampled;
  end

  // Assert one reset, or both, and release it at a chosen instant
  // The last pin rises at offset after rising clk edge j, where j is picked so that the opening edge of an
  // AXI4-Lite reset alone (two edges after the first that sees the pin high) falls in the given axi_aclk
  // phase. The pin that rises first, where two are asserted, rises stagger cycles and a fraction earlier.
  task automatic run_trial(int kind, int length, realtime offset, realtime extra_in, int phase, int stagger);
    int         now_edge;
    bit         now_rose;
    int         release_index;
    realtime    last_release;
    realtime    first_release;
    realtime    assertion;
    realtime    fraction;
    bit         opening_rises_at_edge;
    realtime    extra;

    extra = extra_in;
    @(sampled);
    now_edge = edge_count;
    now_rose = aclk_rose;
    release_index = now_edge + length + 3;
    opening_rises_at_edge = ((release_index + 3 - now_edge) % 2 == 0) == now_rose;
    if (opening_rises_at_edge != (phase == 1)) release_index++;
    last_release = $realtime - read_delay + (release_index - now_edge) * CLK_PERIOD + offset;
    assertion = last_release - length * CLK_PERIOD - extra;
    while (!off_edge(assertion)) begin
      extra += 0.25;
      assertion = last_release - length * CLK_PERIOD - extra;
    end

    // Give rst_n exactly length - stagger cycles where axi_rst_n is released later
    if (kind == AXI_LAST) begin
      first_release = assertion + (length - stagger) * CLK_PERIOD;
    end else begin
      fraction = 2.9;
      first_release = last_release - stagger * CLK_PERIOD - fraction;
      while (!off_edge(first_release)) begin
        fraction += 0.5;
        first_release = last_release - stagger * CLK_PERIOD - fraction;
      end
    end
    if (!off_edge(assertion) || !off_edge(last_release) || assertion <= $realtime) begin
      other_errors++;
      $error("trial timing on a clk edge: assertion %0.3f ns, release %0.3f ns", assertion, last_release);
      return;
    end

    // Assert the pins
    #(assertion - $realtime);
    current_kind = kind;
    trials[kind]++;
    if (kind == AXI_LAST ? length - stagger == CORE_RESET_CYCLES :
        length == (kind == AXI_ALONE ? AXI_RESET_CYCLES : CORE_RESET_CYCLES) && extra == 0.0)
      exact_minimum[kind]++;
    if (last_outputs !== 5'b00000) mid_transfer[kind]++;
    if (shortest[kind] == 0 || length < shortest[kind]) shortest[kind] = length;
    if (length > longest[kind]) longest[kind] = length;
    case (kind)
      AXI_ALONE: axi_rst_n = 1'b0;
      CORE_ALONE: rst_n = 1'b0;
      default: begin
        rst_n = 1'b0;
        axi_rst_n = 1'b0;
      end
    endcase
    if (assertion_file != 0)
      $fdisplay(assertion_file, "%0.3f %0.3f", $realtime,
                $realtime + (kind == AXI_ALONE ? AXI_RESET_CYCLES : CORE_RESET_CYCLES) * CLK_PERIOD);

    // Release them
    case (kind)
      AXI_LAST: begin
        #(first_release - $realtime);
        rst_n = 1'b1;
        #(last_release - $realtime);
        axi_rst_n = 1'b1;
      end
      CORE_LAST: begin
        #(first_release - $realtime);
        axi_rst_n = 1'b1;
        #(last_release - $realtime);
        rst_n = 1'b1;
      end
      default: begin
        #(last_release - $realtime);
        rst_n = 1'b1;
        axi_rst_n = 1'b1;
      end
    endcase
  endtask

  // Pick a random offset within a clk cycle that keeps clear of its rising edge
  function automatic realtime random_offset();
    return 0.2 + $urandom_range(7292) / 1000.0;
  endfunction

  // Run the trials
  initial begin
    int length;
    int minimum;
    int stagger;

    $assertoff(0, dut);
    for (int kind = 0; kind < KINDS; kind++) begin
      trials[kind] = 0;
      exact_minimum[kind] = 0;
      mid_transfer[kind] = 0;
      shortest[kind] = 0;
      longest[kind] = 0;
      for (int phase = 0; phase < 2; phase++) begin
        opening_rises[kind][phase] = 0;
        opening_changes[kind][phase] = 0;
        release_phases[kind][phase] = 0;
        kind_faults[kind][phase] = 0;
      end
    end

    // Release the power-up resets
    fork
      begin
        repeat (FE_RESET_CYCLES) @(posedge fe_clk);
        #(1.0) fe_rst_n = 1'b1;
      end
      begin
        repeat (CORE_RESET_CYCLES + 4) @(posedge clk);
        #(1.3);
        rst_n = 1'b1;
        axi_rst_n = 1'b1;
      end
    join
    $asserton(0, dut);
    started = 1'b1;
    $display("power-up resets released at %0.3f ns", $realtime);
    if (assertion_file != 0) $fdisplay(assertion_file, "0.000 %0.3f", $realtime);
    repeat (20) @(sampled);

    // Cover each kind at its minimum length and longer, at each release offset, in both phases
    for (int kind = 0; kind < KINDS; kind++) begin
      minimum = kind == AXI_ALONE ? AXI_RESET_CYCLES : CORE_RESET_CYCLES;
      foreach (release_offsets[offset]) begin
        for (int phase = 0; phase < 2; phase++) begin
          for (int step = 0; step < 4; step++) begin
            length = minimum + (step == 3 ? 9 : step);
            stagger = 1 + (step + offset) % 4;
            if (kind == AXI_LAST) length += stagger;
            run_trial(kind, length, release_offsets[offset], 0.0, phase, stagger);
            repeat ($urandom_range(40, 2)) @(sampled);
          end
        end
      end
      $display("%s: %0d trials done at %0.3f ns, %0d faults so far", kind_names[kind], trials[kind], $realtime,
               faults);
    end

    // Add random kinds, lengths, offsets and gaps
    for (int trial = 0; trial < random_trials; trial++) begin
      int kind;
      realtime extra;
      kind = $urandom_range(KINDS - 1);
      minimum = kind == AXI_ALONE ? AXI_RESET_CYCLES : CORE_RESET_CYCLES;
      length = minimum + (chance(50) ? $urandom_range(2) : $urandom_range(24));
      stagger = $urandom_range(6, 1);
      if (kind == AXI_LAST) length += stagger;
      extra = chance(30) ? 0.0 : $urandom_range(7000, 100) / 1000.0;
      run_trial(kind, length, random_offset(), extra, $urandom_range(1), stagger);
      repeat ($urandom_range(40, 2)) @(sampled);
    end
    repeat (40) @(sampled);
    report();
    if (assertion_file != 0) $fclose(assertion_file);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(TIME_LIMIT);
    $fatal(1, "handshake-edges: FAIL, no verdict after %0.0f ns", TIME_LIMIT);
  end

  // Print what was seen and give the verdict
  task automatic report();
    int total_trials;
    int total_openings;
    int missing;
    string gaps;

    total_trials = 0;
    total_openings = 0;
    missing = 0;
    gaps = "";
    for (int kind = 0; kind < KINDS; kind++) begin
      total_trials += trials[kind];
      total_openings += opening_rises[kind][0] + opening_rises[kind][1];
      $display("%s: %0d trials, %0d at the minimum length, %0d with a ready or valid high when asserted, %0d to %0d clk cycles long",
               kind_names[kind], trials[kind], exact_minimum[kind], mid_transfer[kind], shortest[kind], longest[kind]);
      $display("  slave reset released at %0d clk edges that raised axi_aclk and %0d that did not",
               release_phases[kind][1], release_phases[kind][0]);
      $display("  handshake_enable rises checked: %0d at an axi_aclk edge (%0d moved an output), %0d between axi_aclk edges (%0d moved an output)",
               opening_rises[kind][1], opening_changes[kind][1], opening_rises[kind][0], opening_changes[kind][0]);
      $display("  outputs changed between axi_aclk edges: %0d at a handshake_enable rise, %0d at other clk edges",
               kind_faults[kind][1], kind_faults[kind][0]);

      // Require an opening after each kind, and both axi_aclk phases of the slave's release where axi_aclk runs
      // The opening may then fall in either phase, and one between axi_aclk edges is judged like any other edge.
      if (opening_rises[kind][0] + opening_rises[kind][1] == 0) begin
        missing++;
        gaps = {gaps, " no handshake_enable rise checked after ", kind_names[kind], ";"};
      end
      if ((kind == AXI_ALONE || kind == AXI_LAST) && (release_phases[kind][0] == 0 || release_phases[kind][1] == 0)) begin
        missing++;
        gaps = {gaps, " ", kind_names[kind], " not released in both axi_aclk phases;"};
      end
    end
    $display("closest change of an output, axi_aclk or handshake_enable to a read instant: %0.3f ns", closest_change);
    if (closest_change < EDGE_MARGIN) begin
      other_errors++;
      $error("a watched change came %0.3f ns from a read instant, so the reads can race it; move the read instant",
             closest_change);
    end
    $display("armed clk edges %0d, of them between axi_aclk rises %0d; handshake_enable rises checked %0d, outside the check %0d; AXI4-Lite handshakes %0d",
             armed_edges, armed_between, total_openings, unarmed_rises, handshakes);

    if (missing > 0 || faults > 0 || early_openings > 0 || other_errors > 0) begin
      $error("%0d outputs changed between rising edges of axi_aclk, %0d handshake_enable rises between them, %0d other errors%s",
             faults, early_openings, other_errors, missing > 0 ? {", stimulus incomplete:", gaps} : "");
      $display("handshake-edges: FAIL, %0d outputs changed between rising edges of axi_aclk, %0d handshake_enable rises between them, %0d other errors%s",
               faults, early_openings, other_errors, missing > 0 ? {", stimulus incomplete:", gaps} : "");
    end else begin
      $display("handshake-edges: PASS, %0d trials, %0d handshake_enable rises checked over %0d armed clk edges",
               total_trials, total_openings, armed_edges);
    end
  endtask

endmodule
