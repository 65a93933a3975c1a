// The unchanged bench under a top that dumps the block's nets and cell pins
module power_trace;

  sibuyan_scb_tb bench ();

  string path;

  // Two levels reach the pins of every cell, which is where the power
  // tool looks for activity in a flat netlist.
  initial begin
    if ($value$plusargs("vcd=%s", path)) begin
      $dumpfile(path);
      $dumpvars(2, bench.dut);
    end
  end

endmodule
