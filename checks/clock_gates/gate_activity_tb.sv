// Bank activity bench

module gate_activity_tb;

  longint cycles = 0;

  soapberry_acq_tb tb ();

  // Count the core clock's cycles
  always @(posedge tb.dut.clk) begin
    cycles <= cycles + 1;
  end

  final begin
    $display("cycles %0d", cycles);
  end

endmodule
