`timescale 1ns/1ps

module loader_tb;

  parameter int CORR_LANES = 2;
  parameter int RUNS = 2000;
  parameter longint SEED = 1;

  localparam int REFERENCE_CYCLES = 26;
  localparam int WORDS = 8 * 64;
  localparam int ERRORS_SHOWN = 20;
  localparam longint LANE_MAX = (64'sd1 <<< 23) - 1;
  localparam longint LANE_MIN = -(64'sd1 <<< 23);
  localparam longint TOTAL_MAX = CORR_LANES * LANE_MAX;
  localparam longint TOTAL_MIN = CORR_LANES * LANE_MIN;
  localparam int LEAD_MAX = (CORR_LANES == 1) ? 22 : (CORR_LANES == 2) ? 23 : 24;

  // DESIGNS
  logic clk = 1'b0;
  logic reset = 1'b1;
  logic start = 1'b0;
  logic [CORR_LANES*32*24-1:0] lags = '0;
  logic [3:0] cfg_load = 4'd0;

  logic        done [0:1];
  logic [5:0]  exponent [0:1];
  logic        saturated [0:1];
  logic [7:0]  write_request [0:1];
  logic [47:0] write_address [0:1];
  logic [167:0] write_data [0:1];

  wire        reference_done;
  wire [5:0]  reference_exponent;
  wire        reference_saturated;
  wire [7:0]  reference_request;
  wire [47:0] reference_address;
  wire [167:0] reference_data;
  wire        serial_done;
  wire [5:0]  serial_exponent;
  wire        serial_saturated;
  wire [7:0]  serial_request;
  wire [47:0] serial_address;
  wire [167:0] serial_data;

  always #1 clk = ~clk;

  acq_matrix_loader_ref #(.CORR_LANES(CORR_LANES)) reference_loader (
    .clk           (clk),
    .reset         (reset),
    .start         (start),
    .lags          (lags),
    .cfg_load      (cfg_load),
    .done          (reference_done),
    .exponent      (reference_exponent),
    .saturated     (reference_saturated),
    .write_request (reference_request),
    .write_address (reference_address),
    .write_data    (reference_data)
  );

  acq_matrix_loader #(.CORR_LANES(CORR_LANES)) serial_loader (
    .clk           (clk),
    .reset         (reset),
    .start         (start),
    .lags          (lags),
    .cfg_load      (cfg_load),
    .done          (serial_done),
    .exponent      (serial_exponent),
    .saturated     (serial_saturated),
    .write_request (serial_request),
    .write_address (serial_address),
    .write_data    (serial_data)
  );

  // The serial loader states its own latency.
  int serial_cycles = serial_loader.LOAD_CYCLES;

  always @(*) begin
    done[0] = reference_done;
    exponent[0] = reference_exponent;
    saturated[0] = reference_saturated;
    write_request[0] = reference_request;
    write_address[0] = reference_address;
    write_data[0] = reference_data;
    done[1] = serial_done;
    exponent[1] = serial_exponent;
    saturated[1] = serial_saturated;
    write_request[1] = serial_request;
    write_address[1] = serial_address;
    write_data[1] = serial_data;
  end

  // ERRORS
  int errors = 0;
  int cycle = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= ERRORS_SHOWN)
      $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  // BANK IMAGES
  // Unit 0 is the release 1.0 loader and unit 1 the serial loader. Bit 21 of a word marks it
  // written since the last start.
  logic [21:0] image [0:2*WORDS-1];
  int          start_cycle [0:1];
  bit          active [0:1];
  bit          finished [0:1];
  logic [5:0]  final_exponent [0:1];
  logic        final_saturated [0:1];
  string       name [0:1] = '{"reference", "serial"};

  task automatic clear_image(input int unit);
    for (int word = 0; word < WORDS; word++)
      image[unit*WORDS + word] = 22'd0;
  endtask

  // Outputs are sampled at the edge that the banks would capture them on.
  task automatic observe(input int unit);
    int latency;
    int index;
    logic [5:0] address;
    logic [20:0] data;

    if (reset) begin
      active[unit] = 0;
      return;
    end

    if ($isunknown(write_request[unit]) || $isunknown(done[unit]) || $isunknown(exponent[unit])
        || $isunknown(saturated[unit]))
      fail($sformatf("%s: unknown control output", name[unit]));

    if (start) begin
      clear_image(unit);
      active[unit] = 1;
      finished[unit] = 0;
      start_cycle[unit] = cycle;
      return;
    end

    if (done[unit] === 1'b1) begin
      latency = cycle - start_cycle[unit];
      if (!active[unit])
        fail($sformatf("%s: done without a start", name[unit]));
      else if (latency != (unit == 0 ? REFERENCE_CYCLES : serial_cycles))
        fail($sformatf("%s: done %0d cycles after start", name[unit], latency));
      active[unit] = 0;
      finished[unit] = 1;
      final_exponent[unit] = exponent[unit];
      final_saturated[unit] = saturated[unit];
    end

    for (int bank = 0; bank < 8; bank++) begin
      if (write_request[unit][bank] !== 1'b1)
        continue;
      address = write_address[unit][bank*6 +: 6];
      data = write_data[unit][bank*21 +: 21];
      index = unit*WORDS + bank*64 + address;
      if (!active[unit])
        fail($sformatf("%s: bank %0d written outside a load", name[unit], bank));
      else if ($isunknown(address) || $isunknown(data))
        fail($sformatf("%s: bank %0d unknown address or data", name[unit], bank));
      else if (image[index][21])
        fail($sformatf("%s: bank %0d word %0d written twice", name[unit], bank, address));
      else
        image[index] = {1'b1, data};
    end
  endtask

  always @(posedge clk) begin
    observe(0);
    observe(1);
    cycle++;
  end

  // COMPARISON
  task automatic compare(input int run);
    bit expected;

    for (int unit = 0; unit < 2; unit++)
      if (!finished[unit])
        fail($sformatf("run %0d: %s loader did not finish", run, name[unit]));

    for (int bank = 0; bank < 8; bank++) begin
      for (int address = 0; address < 64; address++) begin
        if (image[bank*64 + address] !== image[WORDS + bank*64 + address])
          fail($sformatf("run %0d: bank %0d word %0d is %h, release 1.0 has %h", run, bank, address,
                         image[WORDS + bank*64 + address], image[bank*64 + address]));
        expected = address <= 16 || address == 51 || address == 52;
        if (image[WORDS + bank*64 + address][21] != expected)
          fail($sformatf("run %0d: bank %0d word %0d %s", run, bank, address,
                         expected ? "not written" : "written"));
      end
    end

    if (final_exponent[1] !== final_exponent[0])
      fail($sformatf("run %0d: exponent %0d, release 1.0 gives %0d", run,
                     $signed(final_exponent[1]), $signed(final_exponent[0])));
    if (final_saturated[1] !== final_saturated[0])
      fail($sformatf("run %0d: saturated %b, release 1.0 gives %b", run, final_saturated[1],
                     final_saturated[0]));
  endtask

  // RANDOM NUMBERS
  // xorshift64*, so that every simulator gives the same lag sets for a seed
  logic [63:0] random_state = 64'h9E3779B97F4A7C15 ^ SEED;

  function automatic logic [63:0] random64();
    logic [63:0] x;
    x = random_state;
    x = x ^ (x >> 12);
    x = x ^ (x << 25);
    x = x ^ (x >> 27);
    random_state = x;
    return x * 64'h2545F4914F6CDD1D;
  endfunction

  function automatic longint random_range(input longint low, input longint high);
    logic [63:0] span;
    span = high - low + 1;
    return low + longint'((random64() >> 1) % span);
  endfunction

  function automatic longint clamp(input longint value);
    if (value > TOTAL_MAX)
      return TOTAL_MAX;
    if (value < TOTAL_MIN)
      return TOTAL_MIN;
    return value;
  endfunction

  // LAG SETS
  // A lag is written as its lane sum. The lanes take random shares of it within 24 bits.
  task automatic set_lag(input int index, input longint total);
    longint remaining;
    longint low;
    longint high;
    longint share;
    int left;

    remaining = clamp(total);
    for (int lane = 0; lane < CORR_LANES; lane++) begin
      left = CORR_LANES - 1 - lane;
      low = remaining - left * LANE_MAX;
      high = remaining - left * LANE_MIN;
      if (low < LANE_MIN)
        low = LANE_MIN;
      if (high > LANE_MAX)
        high = LANE_MAX;
      share = random_range(low, high);
      lags[(lane*32 + index)*24 +: 24] = share[23:0];
      remaining -= share;
    end
  endtask

  // Leading one of the 26-bit lane sum, as the loader takes it for the exponent
  function automatic int lead_of(input longint total);
    logic [25:0] bits;
    bits = total[25:0];
    for (int b = 25; b >= 1; b--)
      if (bits[b])
        return b;
    return 0;
  endfunction

  // Sums near the clip limits and rounding ties for the shift sh = 18 - lead.
  function automatic longint edge_value(input int sh);
    longint unit_step;
    longint half;
    int pick;

    pick = int'(random64() % 8);
    if (sh >= 0) begin
      case (pick)
        0: return ((64'sd1 <<< 20) - 1) >>> sh;
        1: return (((64'sd1 <<< 20) - 1) >>> sh) + 1;
        2: return (sh <= 20) ? -(64'sd1 <<< (20 - sh)) : 0;
        3: return (sh <= 20) ? -(64'sd1 <<< (20 - sh)) - 1 : -1;
        default: return random_range(TOTAL_MIN, TOTAL_MAX);
      endcase
    end
    unit_step = 64'sd1 <<< -sh;
    half = unit_step >>> 1;
    case (pick)
      0: return clamp(((64'sd1 <<< 20) - 1) * unit_step + half - 1);
      1: return clamp(((64'sd1 <<< 20) - 1) * unit_step + half);
      2: return clamp(-(64'sd1 <<< 20) * unit_step - half);
      3: return clamp(-(64'sd1 <<< 20) * unit_step - half + 1);
      4: return clamp(random_range(-(64'sd1 <<< 20), (64'sd1 <<< 20)) * unit_step + half);
      5: return clamp(random_range(-(64'sd1 <<< 20), (64'sd1 <<< 20)) * unit_step - half);
      6: return clamp(random_range(-(64'sd1 <<< 20), (64'sd1 <<< 20)) * unit_step + half
                      + random_range(-1, 1));
      default: return random_range(TOTAL_MIN, TOTAL_MAX);
    endcase
  endfunction

  // Lag 0 walks through every reachable leading one, then a negative sum, then zero.
  function automatic longint lag0_total(input int run);
    int lead;
    longint high;

    lead = run % (LEAD_MAX + 3);
    if (lead == LEAD_MAX + 1)
      return random_range(TOTAL_MIN, -1);
    if (lead == LEAD_MAX + 2)
      return 0;
    if (lead == 0)
      return 1;
    high = (64'sd1 <<< (lead + 1)) - 1;
    if (high > TOTAL_MAX)
      high = TOTAL_MAX;
    return random_range(64'sd1 <<< lead, high);
  endfunction

  // Lags within the lag 0 sum never clip. Mode 4 puts one lag at a clip limit among them, so
  // that the saturated flag depends on that lag alone.
  task automatic make_lags(input int run);
    longint lag0;
    longint spread;
    int sh;
    int mode;
    int kind;
    int lone;

    lag0 = lag0_total(run);
    set_lag(0, lag0);
    sh = 18 - lead_of(lag0);
    spread = (lag0 < 0) ? -lag0 : lag0;
    mode = int'(random64() % 5);
    lone = 1 + int'(random64() % 31);
    for (int index = 1; index < 32; index++) begin
      kind = (mode == 3) ? int'(random64() % 4) : mode;
      if (mode == 4)
        kind = (index == lone) ? 2 : 1;
      case (kind)
        0: set_lag(index, random_range(TOTAL_MIN, TOTAL_MAX));
        1: set_lag(index, random_range(-spread, spread));
        2: set_lag(index, edge_value(sh));
        default: set_lag(index, 0);
      endcase
    end
    cfg_load = random64() % 16;
  endtask

  // STIMULUS
  int exponent_runs [0:63];
  int load_runs [0:15];
  int saturated_runs = 0;
  int restarts = 0;
  int resets = 0;
  int delay;

  task automatic pulse_start();
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
  endtask

  task automatic wait_finish(input int run);
    for (int wait_cycles = 0; wait_cycles < 2 * serial_cycles; wait_cycles++) begin
      @(negedge clk);
      if (!active[0] && !active[1])
        return;
    end
    fail($sformatf("run %0d: no done", run));
  endtask

  initial begin
    for (int value = 0; value < 64; value++)
      exponent_runs[value] = 0;
    for (int value = 0; value < 16; value++)
      load_runs[value] = 0;
    clear_image(0);
    clear_image(1);

    repeat (3) @(negedge clk);
    reset = 1'b0;

    for (int run = 0; run < RUNS; run++) begin
      make_lags(run);
      pulse_start();

      // A start while busy, sampled in step 0..38 of the serial loader or with its done
      if (run % 5 == 4) begin
        delay = int'(random64() % serial_cycles);
        repeat (delay) @(negedge clk);
        make_lags(run + int'(random64() % 64));
        start = 1'b1;
        @(negedge clk);
        start = 1'b0;
        restarts++;
      end

      // A reset in mid-load leaves both loaders idle, with no write and no done
      if (run % 97 == 50) begin
        delay = int'(random64() % serial_cycles);
        repeat (delay) @(negedge clk);
        reset = 1'b1;
        @(negedge clk);
        reset = 1'b0;
        repeat (serial_cycles + 4) @(negedge clk);
        if (exponent[0] !== exponent[1] || saturated[0] !== saturated[1])
          fail($sformatf("run %0d: exponent or saturated differ after reset", run));
        resets++;
        continue;
      end

      wait_finish(run);
      compare(run);
      exponent_runs[final_exponent[0]]++;
      load_runs[cfg_load]++;
      if (final_saturated[0])
        saturated_runs++;
      repeat (int'(random64() % 3)) @(negedge clk);
    end

    // COVERAGE
    for (int lead = 0; lead <= 25; lead++)
      if ((lead <= LEAD_MAX || lead == 25) && exponent_runs[(18 - lead) & 63] == 0)
        fail($sformatf("exponent %0d never loaded", 18 - lead));
    for (int value = 0; value < 16; value++)
      if (load_runs[value] == 0)
        fail($sformatf("cfg_load %0d never used", value));
    if (saturated_runs == 0 || saturated_runs == RUNS)
      fail($sformatf("saturated in %0d of %0d runs", saturated_runs, RUNS));

    $display("runs %0d, restarts %0d, resets %0d, saturated %0d, done after %0d cycles (release 1.0: %0d)",
             RUNS, restarts, resets, saturated_runs, serial_cycles, REFERENCE_CYCLES);
    if (errors == 0) begin
      $display("LOADER COMPARE PASS lanes=%0d runs=%0d", CORR_LANES, RUNS);
      $finish;
    end
    $display("LOADER COMPARE FAIL lanes=%0d errors=%0d", CORR_LANES, errors);
    $fatal(1, "loader comparison failed");
  end

endmodule
