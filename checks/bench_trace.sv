`timescale 1ns/1ps

module bench_trace;

  wadmal_acq_tb bench ();

  string path;

  initial begin
    if ($value$plusargs("saif=%s", path)) begin
      $dumpfile(path);
      $dumpvars(0, bench.dut);
    end
  end

endmodule
