`timescale 1ns/1ps

// Solver-level regression: acq_solver against the reference model, bit exact.
//
// The cases come from model/solver_cases.py (+cases=DIR, files count.hex, lags.hex, cfg.hex,
// expect.hex). For every case the bench drives the lags and the configuration, pulses start,
// checks that done comes exactly +solve_cycles=N cycles later (start high in cycle 0, done high
// in cycle N) and only once, then pulses tap_load and compares dsp_tap, saturated, pivot_floor
// and exponent with the model. The block is reset once at the beginning; the cases follow each
// other without reset. It prints one line per mismatch (the first ERRORS_SHOWN) and ends with
// SOLVER PASS n cases, or SOLVER FAIL and the reason.
module solver_tb;

  localparam int CORR_LANES = 2;
  localparam int LAG_BITS = CORR_LANES * 32 * 24;
  localparam int MAX_CASES = 16384;
  localparam int ERRORS_SHOWN = 20;

  // DESIGN
  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  logic                reset = 1'b1;
  logic                start = 1'b0;
  logic [LAG_BITS-1:0] lags = '0;
  logic [3:0]          cfg_load = '0;
  logic [2:0]          cfg_tap_shift = '0;
  logic                tap_load = 1'b0;
  wire                 done;
  wire [159:0]         dsp_tap;
  wire                 saturated;
  wire                 pivot_floor;
  wire [5:0]           exponent;

  acq_solver #(.CORR_LANES(CORR_LANES)) dut (.*);

  // CASES
  logic [31:0]         count_mem [0:0];
  logic [LAG_BITS-1:0] lag_mem [MAX_CASES];
  logic [7:0]          cfg_mem [MAX_CASES];       // {load, 1'b0, tap_shift}
  logic [175:0]        expect_mem [MAX_CASES];    // {saturated, pivot_floor, exponent, taps}

  string dir = "build/solver/cases";
  int    solve_cycles = -1;
  int    count = 0;

  // RESULTS
  int errors = 0;         // mismatch lines
  int failed_cases = 0;
  int first_failed = -1;
  int dones = 0;          // cycles with done high since reset
  logic [159:0] loaded;   // dsp_tap after the last tap_load

  // The bench drives and samples on the falling edge, half a cycle away from the design's edge,
  // and counts the done pulses on the way.
  task automatic tick();
    @(negedge clk);
    if (!reset && done) dones++;
  endtask

  function automatic void mismatch(int n, string text);
    errors++;
    if (errors <= ERRORS_SHOWN) $display("MISMATCH case %0d: %s", n, text);
  endfunction

  function automatic string tap_list(logic [159:0] word);
    string s = "";
    for (int i = 0; i < 16; i++)
      s = {s, $sformatf("%s%0d", i > 0 ? " " : "", $signed(word[10*i +: 10]))};
    return s;
  endfunction

  // Compares the flags and the exponent, or dsp_tap, with case n's expected values.
  function automatic bit compare_status(int n);
    logic [175:0] e = expect_mem[n];
    bit ok = 1'b1;
    if (saturated !== e[172]) begin
      mismatch(n, $sformatf("saturated %0d, expected %0d", saturated, e[172]));
      ok = 1'b0;
    end
    if (pivot_floor !== e[168]) begin
      mismatch(n, $sformatf("pivot_floor %0d, expected %0d", pivot_floor, e[168]));
      ok = 1'b0;
    end
    if (exponent !== e[165:160]) begin
      mismatch(n, $sformatf("exponent %0d, expected %0d", $signed(exponent),
                            $signed(e[165:160])));
      ok = 1'b0;
    end
    return ok;
  endfunction

  function automatic bit compare_taps(int n);
    if (dsp_tap === expect_mem[n][159:0]) return 1'b1;
    mismatch(n, $sformatf("dsp_tap [%s], expected [%s]", tap_list(dsp_tap),
                          tap_list(expect_mem[n][159:0])));
    return 1'b0;
  endfunction

  task automatic finish_fail(string reason);
    $display("SOLVER FAIL %s", reason);
    $finish;
    wait (1'b0);
  endtask

  initial begin
    if (!$value$plusargs("solve_cycles=%d", solve_cycles) || solve_cycles < 1)
      finish_fail("no +solve_cycles=N");
    void'($value$plusargs("cases=%s", dir));
    count_mem[0] = '0;
    $readmemh({dir, "/count.hex"}, count_mem);
    count = int'(count_mem[0]);
    if (count < 1 || count > MAX_CASES)
      finish_fail($sformatf("case count %0d from %s/count.hex", count, dir));
    $readmemh({dir, "/lags.hex"}, lag_mem, 0, count - 1);
    $readmemh({dir, "/cfg.hex"}, cfg_mem, 0, count - 1);
    $readmemh({dir, "/expect.hex"}, expect_mem, 0, count - 1);

    // one reset at the beginning
    repeat (4) tick();
    reset = 1'b0;
    repeat (2) tick();

    for (int n = 0; n < count; n++) begin
      automatic int cycles = 0;
      automatic int dones_before = dones;
      automatic bit ok = 1'b1;
      automatic logic [7:0] status;

      // start, with the lags and the configuration of the case (held until the next start)
      lags = lag_mem[n];
      cfg_load = cfg_mem[n][7:4];
      cfg_tap_shift = cfg_mem[n][2:0];
      start = 1'b1;
      tick();
      start = 1'b0;
      cycles = 1;
      while (!done && cycles < 4 * solve_cycles + 1000) begin
        tick();
        cycles++;
      end
      if (!done) begin
        mismatch(n, $sformatf("no done within %0d cycles of start", cycles));
        finish_fail($sformatf("%0d mismatches, case %0d hangs", errors, n));
      end
      if (cycles != solve_cycles) begin
        mismatch(n, $sformatf("done %0d cycles after start, expected %0d", cycles, solve_cycles));
        ok = 1'b0;
      end

      // the flags and the exponent are valid from done; the previous taps stay until tap_load
      ok &= compare_status(n);
      status = {saturated, pivot_floor, exponent};
      if (n > 0 && dsp_tap !== loaded) begin
        mismatch(n, $sformatf("dsp_tap changed before tap_load: [%s], loaded [%s]",
                              tap_list(dsp_tap), tap_list(loaded)));
        ok = 1'b0;
      end

      // tap_load 1 to 3 cycles after done, the next start 1 to 3 cycles after tap_load
      repeat (1 + n % 3) tick();
      tap_load = 1'b1;
      tick();
      tap_load = 1'b0;
      ok &= compare_taps(n);
      loaded = dsp_tap;
      repeat ((n / 3) % 3) tick();
      if ({saturated, pivot_floor, exponent} !== status) begin
        mismatch(n, "saturated, pivot_floor or exponent changed between done and the next start");
        ok = 1'b0;
      end
      if (dones != dones_before + 1) begin
        mismatch(n, $sformatf("done high in %0d cycles from start to the next start, expected 1",
                              dones - dones_before));
        ok = 1'b0;
      end

      if (!ok) begin
        failed_cases++;
        if (first_failed < 0) first_failed = n;
      end
    end

    if (errors == 0)
      $display("SOLVER PASS %0d cases", count);
    else
      $display("SOLVER FAIL %0d mismatches in %0d of %0d cases, first at case %0d (%s/cases.txt)",
               errors, failed_cases, count, first_failed, dir);
    $finish;
  end

endmodule
