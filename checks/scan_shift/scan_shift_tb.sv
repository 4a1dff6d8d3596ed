// Scan shift bench

module scan_shift_tb;

  localparam int CHAINS = `CHAINS;
  localparam time HALF_PERIOD = 20ns;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  int                length [CHAINS];
  bit                inverted [CHAINS];
  bit                shifted [CHAINS][$];
  int                mismatches [CHAINS];
  int                compared [CHAINS];
  int                longest;
  int                cycles;
  int                file;
  string             chains_file;

  // Hold shift mode with every reset released
  `DUT dut (
    .clk       (clk),
    .rst_n     (1'b1),
`ifdef TOP_LEVEL
    .fe_clk    (1'b0),
    .fe_rst_n  (1'b1),
    .axi_rst_n (1'b1),
`endif
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #(HALF_PERIOD) clk = !clk;

  initial begin
    // Read the chain lengths traced from the netlist
    if (!$value$plusargs("chains=%s", chains_file)) begin
      $display("FAIL: no +chains file");
      $finish;
    end
    file = $fopen(chains_file, "r");
    if (file == 0) begin
      $display("FAIL: cannot read %s", chains_file);
      $finish;
    end
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if ($fscanf(file, "%d %d", length[c], inverted[c]) != 2) begin
        $display("FAIL: %s has no line for chain %0d", chains_file, c);
        $finish;
      end
      if (length[c] > longest)
        longest = length[c];
    end
    $fclose(file);

    // Shift random bits until a whole chain length has come out of each chain
    // The first bits out are the unknown start state and are not compared.
    cycles = 2 * longest + 64;
    $display("shifting %0d cycles through %0d chains", cycles, CHAINS);
    @(negedge clk);
    for (int t = 0; t < cycles; t++) begin
      for (int c = 0; c < CHAINS; c++) begin
        if (t >= length[c]) begin
          compared[c]++;
          if (scan_out[c] !== (shifted[c][t - length[c]] ^ inverted[c])) begin
            if (mismatches[c] < 5)
              $display("chain %0d: cycle %0d out %b, expected %b", c, t, scan_out[c],
                       shifted[c][t - length[c]] ^ inverted[c]);
            mismatches[c]++;
          end
        end
        scan_in[c] = 1'($urandom);
        shifted[c].push_back(scan_in[c]);
      end
      @(negedge clk);
    end

    // Report each chain
    for (int c = 0; c < CHAINS; c++)
      $display("chain %0d: length %0d, %0d bits compared, %0d mismatches", c, length[c], compared[c], mismatches[c]);
    if (mismatches.sum() == 0)
      $display("bench: PASS");
    else
      $display("bench: FAIL");
    $finish;
  end

endmodule
