`timescale 1ns/1ps

module wadmal_acq_tb;

  localparam int DSP_MAX = 65536;
  localparam int PHASE_MAX = 65536;
  localparam int MAC_MAX = 8192;
  localparam int EVENT_MAX = 1024;
  localparam int STATUS_MAX = 1024;
  localparam int TAP_MAX = 1024;
  localparam int CYCLE_MAX = 262144;
  localparam int PHASE_LATENCY = 7;
  localparam int SOLVE_LIMIT = 640;  // cycles from the last window beat to dsp_tap_load
  localparam int SOLVE_CYCLES = 530; // the solver's fixed schedule, inside that limit
  localparam int PHASE_SEARCH = 16;  // cycles after a beat in which its phase change is looked for
  localparam int READY_RISE = 4;     // clk_mac cycles from the later domain leaving reset to tready
  localparam int ERRORS_SHOWN = 20;

  // CLOCKS
  // The core period is rounded to whole picoseconds and clk_mac starts at 1.230 ns. At the stated
  // periods every clk_core edge then falls on a multiple of 12 ps and every clk_mac edge 6 ps off
  // that grid, so no two edges of the two clocks ever coincide.
  real period_ns = 0.88889;
  real core_half = 0.444;
  real mac_half = 1.608;
  real core_next_edge = 0.444;
  logic clk_core = 1'b0;
  logic clk_mac = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    core_half = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    core_next_edge = core_half;
    forever #(core_half) clk_core = ~clk_core;
  end

  initial begin
    #1.230;
    forever begin
      clk_mac = ~clk_mac;
      #(mac_half);
    end
  end

  // DESIGN
  logic rst_core_n = 1'b0;
  logic rst_mac_n = 1'b0;
  logic [287:0] dsp_sample = '0;
  logic dsp_valid = 1'b0;
  logic dsp_start = 1'b0;
  logic [5:0] dsp_start_position = '0;
  logic [63:0] mac_in_tdata = '0;
  logic mac_in_tvalid = 1'b0;
  logic mac_in_tlast = 1'b0;
  logic mac_out_tready = 1'b1;
  wire [15:0] dsp_phase;
  wire [159:0] dsp_tap;
  wire dsp_tap_load;
  wire mac_in_tready;
  wire [63:0] mac_out_tdata;
  wire mac_out_tvalid;
  wire mac_out_tlast;
  wire [15:0] scan_out;
  wire [15:0] scan_in = 16'd0;
  wire scan_en = 1'b0;
  wire test_mode = 1'b0;

  wadmal_acq dut (.*);

  // cycle is the number of the clk_core edge that comes next. Edge 0 is the second edge after
  // rst_core_n rises, where the core leaves reset.
  int cycle = -33;

  // RESULTS
  int errors = 0;
  int burst_worst = -1;
  int solve_worst = -1;
  int phase_worst = -1;

  function automatic void fail(string label, string detail);
    errors++;
    if (errors <= ERRORS_SHOWN)
      $display("ERROR %s at core cycle %0d (%.3f ns): %s", label, cycle, $realtime, detail);
    if (errors == ERRORS_SHOWN)
      $display("further errors are counted but not shown");
  endfunction

  // CASE FILES
  // Each file starts with its line count. A missing file is an empty list.
  string test = "workload";
  logic [319:0] dsp_line [0:DSP_MAX];
  logic [47:0] idle_line [0:1];
  logic [95:0] mac_line [0:MAC_MAX];
  logic [63:0] event_line [0:EVENT_MAX];
  logic [127:0] status_line [0:STATUS_MAX];
  logic [159:0] tap_line [0:TAP_MAX];
  logic [39:0] phase_line [0:PHASE_MAX];
  logic [47:0] burst_line [0:TAP_MAX];
  int dsp_count = 0;
  int idle_count = 0;
  int mac_count = 0;
  int event_count = 0;
  int status_count = 0;
  int tap_count = 0;
  int phase_count = 0;
  int burst_count = 0;
  int idle_from = -1;
  int idle_to = -2;
  int end_cycle = -1;
  bit loop_beat [0:CYCLE_MAX-1];

  function automatic string path(string name);
    return {"tests/cases/", test, "/", name};
  endfunction

  function automatic bit present(string name);
    int handle;
    handle = $fopen(path(name), "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic int counted(string name, logic [63:0] first, int most);
    if (first > 64'(most)) begin
      fail("case", $sformatf("%s holds %0d lines, over the bench's %0d", name, first, most));
      return 0;
    end
    return int'(first);
  endfunction

  task automatic load_cases();
    if (present("dsp.hex")) begin
      $readmemh(path("dsp.hex"), dsp_line);
      dsp_count = counted("dsp.hex", 64'(dsp_line[0]), DSP_MAX);
    end
    if (present("idle.hex")) begin
      $readmemh(path("idle.hex"), idle_line);
      idle_count = counted("idle.hex", 64'(idle_line[0]), 1);
    end
    if (present("mac.hex")) begin
      $readmemh(path("mac.hex"), mac_line);
      mac_count = counted("mac.hex", 64'(mac_line[0]), MAC_MAX);
    end
    if (present("events.hex")) begin
      $readmemh(path("events.hex"), event_line);
      event_count = counted("events.hex", 64'(event_line[0]), EVENT_MAX);
    end
    if (present("status.hex")) begin
      $readmemh(path("status.hex"), status_line);
      status_count = counted("status.hex", 64'(status_line[0]), STATUS_MAX);
    end
    if (present("taps.hex")) begin
      $readmemh(path("taps.hex"), tap_line);
      tap_count = counted("taps.hex", 64'(tap_line[0]), TAP_MAX);
    end
    if (present("phase.hex")) begin
      $readmemh(path("phase.hex"), phase_line);
      phase_count = counted("phase.hex", 64'(phase_line[0]), PHASE_MAX);
    end
    if (present("bursts.hex")) begin
      $readmemh(path("bursts.hex"), burst_line);
      burst_count = counted("bursts.hex", 64'(burst_line[0]), TAP_MAX);
    end
  endtask

  function automatic int dsp_at(int index);
    return int'(dsp_line[index][319:296]);
  endfunction

  function automatic int mac_at(int index);
    return int'(mac_line[index][95:72]);
  endfunction

  function automatic int event_at(int index);
    return int'(event_line[index][63:40]);
  endfunction

  function automatic int event_kind(int index);
    return int'(event_line[index][39:32]);
  endfunction

  function automatic int event_argument(int index);
    return int'(event_line[index][31:0]);
  endfunction

  function automatic int phase_at(int index);
    return int'(phase_line[index][39:16]);
  endfunction

  // Stimulus that the specification does not allow, or that the player cannot follow, fails the run
  // at once, so that a bad case is never mistaken for a design fault.
  task automatic check_cases();
    for (int c = 0; c < CYCLE_MAX; c++)
      loop_beat[c] = 1'b0;
    for (int i = 2; i <= dsp_count; i++)
      if (dsp_at(i) <= dsp_at(i - 1))
        fail("case", $sformatf("dsp.hex line %0d is not after the line before", i));
    if (idle_count == 1) begin
      idle_from = int'(idle_line[1][47:24]);
      idle_to = int'(idle_line[1][23:0]);
    end
    for (int i = 2; i <= mac_count; i++)
      if (mac_at(i) < mac_at(i - 1))
        fail("case", $sformatf("mac.hex line %0d is earlier than the line before", i));
    for (int i = 1; i <= event_count; i++) begin
      if (i > 1 && event_at(i) < event_at(i - 1))
        fail("case", $sformatf("events.hex line %0d is earlier than the line before", i));
      case (event_kind(i))
        1: if (event_argument(i) * period_ns < 8 * 2 * mac_half)
             fail("case", $sformatf("events.hex line %0d: core reset of %0d cycles is under 8 clk_mac cycles", i, event_argument(i)));
        2: if (event_argument(i) < 8)
             fail("case", $sformatf("events.hex line %0d: MAC reset of %0d cycles is under 8", i, event_argument(i)));
        3: ;
        4: if (end_cycle < 0) end_cycle = event_at(i);
        default: fail("case", $sformatf("events.hex line %0d has kind %0d", i, event_kind(i)));
      endcase
    end
    for (int i = 1; i <= phase_count; i++) begin
      if (i > 1 && phase_at(i) <= phase_at(i - 1))
        fail("case", $sformatf("phase.hex line %0d is not after the line before", i));
      if (phase_at(i) < CYCLE_MAX)
        loop_beat[phase_at(i)] = 1'b1;
    end
    if (burst_count != tap_count)
      fail("case", $sformatf("bursts.hex has %0d lines and taps.hex %0d", burst_count, tap_count));
    if (end_cycle < 0)
      fail("case", "events.hex is missing or has no end of run");
    if (end_cycle > CYCLE_MAX - 64)
      fail("case", $sformatf("end of run at cycle %0d is beyond the bench's %0d", end_cycle, CYCLE_MAX - 64));
    if (test == "idle" && (status_count != 0 || tap_count != 0 || burst_count != 0))
      fail("case", "the idle run lists status words or tap loads");
  endtask

  initial begin
    void'($value$plusargs("test=%s", test));
    load_cases();
    check_cases();
    if (errors != 0) begin
      $display("BENCH FAIL (%0d errors in the case files of %s)", errors, test);
      $finish;
    end
  end

  // WATCHDOG
  initial begin
    #1;
    #((end_cycle + 4000) * period_ns);
    fail("watchdog", "the end of run was never reached");
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

  // CYCLE COUNT
  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    core_next_edge <= $realtime + 2 * core_half;
  end

  function automatic real core_edge_time(int edge_number);
    return core_next_edge + (edge_number - cycle) * 2 * core_half;
  endfunction

  // The first clk_mac edge at or after core edge edge_number comes next.
  function automatic bit reached(int edge_number);
    return $realtime + mac_half >= core_edge_time(edge_number);
  endfunction

  // RESET TRACKING
  // Pin levels at the last few edges of each clock, oldest first. A synchronous reset that went
  // through a two-flop synchronizer acts for certain at an edge if the pin was low two edges before,
  // and may act if it was low at any of the last three.
  logic [2:0] core_pins = 3'b111;
  logic [2:0] mac_pins = 3'b111;
  int ready_wait = 0;

  always @(posedge clk_core)
    core_pins <= {core_pins[1:0], rst_core_n};

  always @(posedge clk_mac) begin
    mac_pins <= {mac_pins[1:0], rst_mac_n};
    if (rst_mac_n && (&mac_pins[1:0]) && rst_core_n && (&core_pins[1:0]))
      ready_wait <= ready_wait < 1000 ? ready_wait + 1 : ready_wait;
    else
      ready_wait <= 0;
  end

  // CORE STIMULUS
  int core_event = 1;
  int core_reset_end = -1;
  int dsp_next = 1;
  logic [63:0] noise = 64'h9e37_79b9_7f4a_7c15;
  logic [319:0] filler = '0;

  task automatic make_filler();
    for (int word = 0; word < 5; word++) begin
      noise ^= noise << 13;
      noise ^= noise >> 7;
      noise ^= noise << 17;
      filler[64 * word +: 64] = noise;
    end
  endtask

  task automatic apply_core_events();
    rst_core_n = cycle >= -1 && cycle >= core_reset_end;
    while (core_event <= event_count && event_at(core_event) <= cycle) begin
      if (event_kind(core_event) == 1 && event_at(core_event) == cycle) begin
        rst_core_n = 1'b0;
        core_reset_end = cycle + event_argument(core_event);
      end
      core_event++;
    end
  endtask

  task automatic drive_dsp();
    make_filler();
    dsp_sample = filler[287:0];
    dsp_start_position = filler[293:288];
    dsp_start = 1'b0;
    dsp_valid = cycle >= idle_from && cycle <= idle_to;
    if (dsp_next <= dsp_count && dsp_at(dsp_next) == cycle) begin
      dsp_sample = dsp_line[dsp_next][287:0];
      dsp_valid = dsp_line[dsp_next][288];
      dsp_start_position = dsp_line[dsp_next][294:289];
      dsp_start = dsp_line[dsp_next][295];
      dsp_next++;
    end
  endtask

  always @(negedge clk_core) begin
    apply_core_events();
    drive_dsp();
    if (cycle == end_cycle + 1)
      finish_run();
  end

  // MAC STIMULUS
  int mac_event = 1;
  int mac_reset_left = 0;
  int mac_next = 1;
  bit mac_taken = 1'b0;

  task automatic apply_mac_events();
    if (mac_reset_left > 0)
      mac_reset_left--;
    rst_mac_n = cycle >= -1 && mac_reset_left == 0;
    while (mac_event <= event_count && reached(event_at(mac_event))) begin
      if (event_kind(mac_event) == 2) begin
        rst_mac_n = 1'b0;
        mac_reset_left = event_argument(mac_event);
      end
      if (event_kind(mac_event) == 3)
        mac_out_tready = event_line[mac_event][0];
      mac_event++;
    end
  endtask

  // A beat is held from the first clk_mac edge at or after its time stamp until tvalid and tready
  // meet. tready comes from a flop, so its level now is the one that the next edge samples.
  task automatic drive_mac_in();
    if (mac_taken)
      mac_next++;
    mac_in_tvalid = 1'b0;
    mac_in_tlast = 1'b0;
    mac_in_tdata = '0;
    if (mac_next <= mac_count && reached(mac_at(mac_next))) begin
      mac_in_tvalid = 1'b1;
      mac_in_tlast = mac_line[mac_next][64];
      mac_in_tdata = mac_line[mac_next][63:0];
    end
    mac_taken = mac_in_tvalid && mac_in_tready;
  endtask

  always @(negedge clk_mac) begin
    apply_mac_events();
    drive_mac_in();
  end

  // Checkers sample at the rising edge, before the design updates. At core edge `cycle` they see
  // the pins of that cycle, as dsp.hex and phase.hex number them.

  // TAP PORT
  int tap_next = 1;
  logic [159:0] tap_before = '0;
  logic load_before = 1'b0;

  always @(posedge clk_core) begin
    if (cycle >= 1) begin
      if (dsp_tap_load && load_before)
        fail("tap load", "dsp_tap_load high two cycles in a row");
      if (dsp_tap != tap_before && !dsp_tap_load && (&core_pins))
        fail("tap hold", $sformatf("dsp_tap changed without dsp_tap_load, %h to %h", tap_before, dsp_tap));
      if (dsp_tap_load)
        check_taps();
    end
    tap_before <= dsp_tap;
    load_before <= dsp_tap_load;
  end

  task automatic check_taps();
    int start;
    int last;
    if (tap_next > tap_count) begin
      fail("tap load", "dsp_tap_load with no load expected");
      return;
    end
    if (dsp_tap !== tap_line[tap_next])
      fail("taps", $sformatf("load %0d: dsp_tap %h, expected %h", tap_next, dsp_tap, tap_line[tap_next]));
    if (tap_next <= burst_count) begin
      start = int'(burst_line[tap_next][47:24]);
      last = int'(burst_line[tap_next][23:0]);
      if (cycle - start > burst_worst)
        burst_worst = cycle - start;
      if (cycle - last > solve_worst)
        solve_worst = cycle - last;
      if (cycle - last > SOLVE_LIMIT)
        fail("solve latency", $sformatf("load %0d: taps %0d cycles after the last window beat, over %0d",
                                        tap_next, cycle - last, SOLVE_LIMIT));
      else if (cycle - last != SOLVE_CYCLES)
        fail("solve latency", $sformatf("load %0d: taps %0d cycles after the last window beat, not %0d",
                                        tap_next, cycle - last, SOLVE_CYCLES));
    end
    tap_next++;
  endtask

  // PHASE PORT
  int phase_next = 1;
  int measure_next = 1;
  int change_seen = -1;
  logic [15:0] phase_ring [0:31];
  logic [15:0] phase_before = '0;

  always @(posedge clk_core) begin
    if (cycle >= 0) begin
      phase_ring[cycle % 32] = dsp_phase;
      if (cycle >= 1 && dsp_phase != phase_before && (&core_pins) && !loop_beat_at(cycle - PHASE_LATENCY))
        fail("phase hold", $sformatf("dsp_phase changed from %h to %h with no loop beat %0d cycles before",
                                     phase_before, dsp_phase, PHASE_LATENCY));
      while (phase_next <= phase_count && phase_at(phase_next) + PHASE_LATENCY <= cycle) begin
        if (phase_at(phase_next) + PHASE_LATENCY < cycle)
          fail("case", $sformatf("phase.hex beat of cycle %0d comes before the run", phase_at(phase_next)));
        else if (dsp_phase !== phase_line[phase_next][15:0])
          fail("phase", $sformatf("beat of cycle %0d: dsp_phase %h, expected %h", phase_at(phase_next),
                                  dsp_phase, phase_line[phase_next][15:0]));
        phase_next++;
      end
      while (measure_next <= phase_count && phase_at(measure_next) + PHASE_SEARCH <= cycle) begin
        measure_phase(measure_next, cycle);
        measure_next++;
      end
    end
    phase_before <= dsp_phase;
  end

  function automatic bit loop_beat_at(int beat);
    return beat >= 0 && beat < CYCLE_MAX && loop_beat[beat];
  endfunction

  // The latency of a beat is taken from the first change of dsp_phase to its expected value, after
  // its capture and after the change of the beat before. A beat that leaves the phase as it was is
  // not measured.
  task automatic measure_phase(int index, int upto);
    int beat;
    logic [15:0] expected;
    logic [15:0] previous;
    beat = phase_at(index);
    expected = phase_line[index][15:0];
    previous = index > 1 ? phase_line[index - 1][15:0] : 16'd0;
    if (expected == previous)
      return;
    for (int t = (beat > change_seen ? beat : change_seen) + 1; t <= upto; t++) begin
      if (t >= 1 && phase_ring[t % 32] == expected && phase_ring[(t - 1) % 32] != expected) begin
        change_seen = t;
        if (t - beat > phase_worst)
          phase_worst = t - beat;
        return;
      end
    end
  endtask

  // CORE RESET
  always @(posedge clk_core) begin
    if (!core_pins[2] && (dsp_phase != 0 || dsp_tap != 0 || dsp_tap_load))
      fail("core reset", $sformatf("outputs not 0 in reset: dsp_phase %h, dsp_tap_load %b, dsp_tap %h",
                                   dsp_phase, dsp_tap_load, dsp_tap));
    if (cycle >= 0 && $isunknown({dsp_phase, dsp_tap, dsp_tap_load}))
      fail("unknown", "X or Z on dsp_phase, dsp_tap or dsp_tap_load");
  end

  // STATUS PORT
  int status_next = 1;
  logic [63:0] word_before = '0;
  bit waiting = 1'b0;

  // The MAC domain has surely been reset by core cycle 0, and nothing is judged before.
  always @(posedge clk_mac) begin
    if (cycle >= 0) begin
      if ($isunknown({mac_out_tvalid, mac_out_tlast, mac_in_tready}))
        fail("unknown", "X or Z on mac_out_tvalid, mac_out_tlast or mac_in_tready");
      if (mac_out_tvalid && $isunknown(mac_out_tdata))
        fail("unknown", "X or Z on mac_out_tdata with mac_out_tvalid");
      if (mac_out_tvalid && !mac_out_tlast)
        fail("status tlast", "mac_out_tlast low with mac_out_tvalid");
      if (waiting && (&mac_pins[2:0]) && (!mac_out_tvalid || mac_out_tdata !== word_before))
        fail("status hold", $sformatf("word %h withdrawn before the handshake (tvalid %b, tdata %h)",
                                      word_before, mac_out_tvalid, mac_out_tdata));
      if (mac_out_tvalid && mac_out_tready)
        check_status();
    end
    if (!mac_pins[2] && mac_out_tvalid)
      fail("MAC reset", "mac_out_tvalid high in MAC reset");
    waiting <= cycle >= 0 && mac_out_tvalid && !mac_out_tready;
    word_before <= mac_out_tdata;
  end

  task automatic check_status();
    logic [63:0] mask;
    logic [63:0] value;
    if (status_next > status_count) begin
      fail("status", $sformatf("word %h with none expected", mac_out_tdata));
      return;
    end
    mask = status_line[status_next][127:64];
    value = status_line[status_next][63:0];
    if ((mac_out_tdata & mask) !== value)
      fail("status", $sformatf("word %0d: %h, expected %h under mask %h", status_next, mac_out_tdata, value, mask));
    status_next++;
  endtask

  // INPUT READY
  // tready must be low at every clk_mac edge after one at which rst_mac_n was low, and must rise by
  // the fourth clk_mac edge after the later domain leaves reset, when the FIFO is empty. From the
  // fall of rst_core_n until the core leaves reset on the second clk_core edge after the pin rises,
  // tready must be low at every rising edge of clk_mac but the first after the fall. The port must
  // not change within the MAC's 1.6 ns budget before a rising edge, and a reset falls at any time, so
  // a fall may close the port only after the next rising edge; a beat taken there is flushed.
  logic core_in_reset;
  bit core_fall_open = 1'b0;

  assign core_in_reset = !rst_core_n || !(&core_pins[1:0]);

  always @(negedge rst_core_n)
    core_fall_open = 1'b1;

  always @(posedge clk_mac) begin
    if (mac_in_tready && !mac_pins[0])
      fail("input ready", $sformatf("mac_in_tready high in MAC reset (rst_mac_n %b)", rst_mac_n));
    if (cycle >= 0 && mac_in_tready && core_in_reset && !core_fall_open)
      fail("input ready", $sformatf("mac_in_tready high in core reset (rst_core_n %b)%s", rst_core_n,
                                    mac_in_tvalid ? ", beat taken" : ""));
    core_fall_open = 1'b0;
    if (ready_wait == READY_RISE && !mac_in_tready)
      fail("input ready", $sformatf("mac_in_tready still low %0d clk_mac cycles after reset", READY_RISE));
  end

  // END OF RUN
  task automatic finish_run();
    while (measure_next <= phase_count) begin
      measure_phase(measure_next, end_cycle);
      measure_next++;
    end
    if (status_next <= status_count)
      fail("end", $sformatf("%0d of %0d status words not seen", status_count - status_next + 1, status_count));
    if (tap_next <= tap_count)
      fail("end", $sformatf("%0d of %0d tap loads not seen", tap_count - tap_next + 1, tap_count));
    if (phase_next <= phase_count)
      fail("end", $sformatf("%0d of %0d phase words not checked", phase_count - phase_next + 1, phase_count));
    if (dsp_next <= dsp_count)
      fail("case", $sformatf("%0d dsp.hex lines after the end of run", dsp_count - dsp_next + 1));
    if (mac_next <= mac_count)
      $display("note: %0d of %0d MAC beats were not taken", mac_count - mac_next + 1, mac_count);
    $display("%s: %0d status words, %0d tap loads, %0d phase words checked, %0d MAC beats taken",
             test, status_next - 1, tap_next - 1, phase_next - 1, mac_next - 1);
    if (burst_count > 0 && burst_worst >= 0) begin
      $display("FIGURE burst_cycles %0d", burst_worst);
      $display("FIGURE solve_cycles %0d", solve_worst);
    end
    if (burst_count > 0 && phase_worst >= 0)
      $display("FIGURE phase_cycles %0d", phase_worst);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

endmodule
