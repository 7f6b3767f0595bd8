`timescale 1ns/1ps

module reset_crossing_tb;

  localparam int RESET_CYCLES = 10;  // clk_mac cycles of every reset, over the minimum of 8
  localparam int WINDOW = 2000;      // clk_core cycles from the descriptor's offer to the check
  localparam int BEAT_WAIT = 100;    // clk_mac edges that a beat may wait for a transfer
  localparam int KINDS = 5;
  localparam int REGISTERS = 4;
  localparam int READY_RISE = 4;     // clk_mac cycles from the later domain leaving reset to tready
  localparam int READY_LOW = 4;      // clk_mac edges after the core leaves reset that find tready low
  localparam int OFFSETS = 21;
  localparam logic [15:0] CUT_TAG = 16'h6666;

  // The MAC's input registers take mac_in_tready this long before the clk_mac rising edge, from
  // the full 1.6 ns budget down to the edge itself.
  real leads [REGISTERS] = '{1.6, 1.0, 0.5, 0.0};

  // rst_core_n falls this long before the clk_mac rising edge M1, which comes 3.216 ns after M0.
  // The falling edge between them is 1.608 ns before M1, so 1.613 and 1.7 fall just ahead of a
  // falling edge and 0.021 and 0.1 just ahead of a rising edge. The port must stay high to M1 at
  // every one of them.
  real offsets [OFFSETS] = '{0.021, 0.1, 0.3, 0.496, 0.5, 0.521, 0.8, 0.996, 1.0, 1.004, 1.2,
                             1.5, 1.504, 1.596, 1.601, 1.604, 1.607, 1.613, 1.7, 2.5, 3.1};

  // STREAM WORDS
  localparam logic [63:0] CONFIG_HEAD = {4'h2, 60'd0};
  localparam logic [63:0] CONFIG_LOOP = 64'h0000_0258_0c01_2c14;    // kp 4, ki 1, threshold 300, count 12, time-out 600
  localparam logic [63:0] CONFIG_WINDOW = 64'h0000_0001_0206_0100;  // window 256, load 6, tap_shift 2, rate 1

  // Window 256, load 1, tap_shift 0 and rate 0, with reserved bits set so that the beat reads as a
  // one-beat descriptor tagged CUT_TAG with limit 1 if the parser takes it for a header.
  localparam logic [63:0] CONFIG_TAGGED = {4'h1, 12'd0, CUT_TAG, 5'd0, 3'd0, 4'd0, 4'd1, 6'd0, 10'd256};

  function automatic logic [63:0] descriptor(logic [15:0] tag, logic [15:0] limit);
    return {4'h1, 12'd0, tag, limit, 1'b0, 15'h2d5b};
  endfunction

  // A MISSED word after a core reset, with the unfilled fields 0
  function automatic logic [63:0] missed_word(logic [15:0] tag, logic rate, logic [3:0] bad_packets);
    return {4'h8, tag, rate, 7'd0, 1'b1, 3'd0, 6'd0, 10'd0, 4'd0, bad_packets, 8'd0};
  endfunction

  function automatic string describe(logic [63:0] word);
    return $sformatf("%h (type %h, tag %h, rate %b, flags %b, MISSED %b, dropped %0d, bad %0d, sequence %0d)",
                     word, word[63:60], word[59:44], word[43], word[42:36], word[35], word[15:12],
                     word[11:8], word[7:0]);
  endfunction

  function automatic string register_name(int r);
    if (leads[r] == 0.0)
      return "register at the edge";
    return $sformatf("register %.1f ns ahead", leads[r]);
  endfunction

  function automatic string level(logic value);
    string name;
    name = value ? "high" : "low";
    return name;
  endfunction

  // CLOCKS
  // As in the locked bench: clk_core edges fall on a 12 ps grid and clk_mac edges 6 ps off it.
  real period_ns = 0.88889;
  real core_half = 0.444;
  real mac_half = 1.608;
  logic clk_core = 1'b0;
  logic clk_mac = 1'b0;
  logic [REGISTERS-1:0] seen = '0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    core_half = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    forever #(core_half) clk_core = ~clk_core;
  end

  // The MAC's registers are loaded here in the low half, each at its own lead. The last one is
  // loaded just before clk_mac rises, so it never sees a change that the rising edge itself makes.
  real rise_time = -1.0;

  initial begin
    real ahead;
    #1.230;
    forever begin
      rise_time = $realtime;
      clk_mac = 1'b1;
      #(mac_half);
      clk_mac = 1'b0;
      ahead = mac_half;
      foreach (leads[r]) begin
        #(ahead - leads[r]);
        ahead = leads[r];
        seen[r] = mac_in_tready;
      end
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

  // RESULTS
  int errors = 0;
  int checks = 0;
  int runs = 0;
  string run_name = "start";

  function automatic void fail(string detail);
    errors++;
    $display("ERROR %s: %s", run_name, detail);
  endfunction

  // WATCHDOG
  initial begin
    #1;
    #(KINDS * REGISTERS * OFFSETS * (WINDOW * 2 * core_half + 4 * BEAT_WAIT * mac_half));
    fail("watchdog, the runs did not end");
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

  // MAC MODEL
  // The MAC counts a transfer from the register that the run picks.
  int mac = 0;

  function automatic string seen_levels();
    string levels;
    levels = {register_name(0), " ", level(seen[0])};
    for (int r = 1; r < REGISTERS; r++)
      levels = {levels, ", ", register_name(r), " ", level(seen[r])};
    return levels;
  endfunction

  task automatic offer(logic [63:0] data, bit last);
    mac_in_tvalid = 1'b1;
    mac_in_tdata = data;
    mac_in_tlast = last;
  endtask

  task automatic idle();
    mac_in_tvalid = 1'b0;
    mac_in_tdata = '0;
    mac_in_tlast = 1'b0;
  endtask

  // Called shortly after a clk_mac edge. Returns shortly after the edge at which the MAC counted the
  // transfer.
  task automatic send(logic [63:0] data, bit last);
    int edges = 0;
    offer(data, last);
    do begin
      @(posedge clk_mac);
      edges++;
    end while (!seen[mac] && edges < BEAT_WAIT);
    checks++;
    if (!seen[mac])
      fail($sformatf("beat %h not taken in %0d clk_mac cycles", data, BEAT_WAIT));
    #0.1;
    idle();
  endtask

  // STATUS PORT
  // Words are collected from the end of the start-up reset on, since the port is unknown until that
  // reset has acted.
  logic [63:0] words [$];
  bit collecting = 1'b0;

  always @(posedge rst_mac_n)
    collecting = 1'b1;

  always @(posedge clk_mac)
    if (collecting && mac_out_tvalid && mac_out_tready) begin
      $display("  %.3f ns: status %s", $realtime, describe(mac_out_tdata));
      checks++;
      if (!mac_out_tlast)
        fail("mac_out_tlast low with mac_out_tvalid");
      words.push_back(mac_out_tdata);
    end

  // PORT CHANGES
  // mac_in_tready may move only in the time step of a clk_mac rising edge, whatever moves it.
  // rise_time is set by the clock process ahead of the edge, so a change that the edge makes
  // matches it. Start-up values at time 0 are not changes.
  int changes = 0;

  always @(mac_in_tready)
    if ($realtime > 0.0) begin
      changes++;
      checks++;
      if ($realtime != rise_time)
        fail($sformatf("mac_in_tready went %s at %.3f ns, %.3f ns after the last clk_mac rising edge",
                       level(mac_in_tready), $realtime, $realtime - rise_time));
    end

  // RESET TRACKING
  // Pin levels at the last two edges of each clock, newest in bit 0. A domain leaves reset on the
  // second edge of its clock after its pin rises.
  logic [1:0] core_pins = 2'b11;
  logic [1:0] mac_pins = 2'b11;
  logic core_in_reset;

  assign core_in_reset = !rst_core_n || !(&core_pins);

  always @(posedge clk_core)
    core_pins <= {core_pins[0], rst_core_n};

  // INPUT READY IN RESET
  // Judged on the levels that the MAC registers took before each rising edge. The first rising
  // edge after a fall of rst_core_n is left out, because its beat is taken and then flushed.
  // Nothing is judged before the first fall, while the start-up reset settles.
  real core_fall = 0.0;
  bit started = 1'b0;
  bit first_rise = 1'b0;
  int reset_edges = 0;
  int ready_wait = 0;

  always @(negedge rst_core_n) begin
    core_fall = $realtime;
    started = 1'b1;
    first_rise = 1'b1;
  end

  always @(posedge clk_mac) begin
    if (started && core_in_reset && !first_rise) begin
      reset_edges++;
      checks++;
      if (seen != '0)
        fail($sformatf("mac_in_tready high in core reset, %.3f ns after rst_core_n fell (%s)",
                       $realtime - core_fall, seen_levels()));
    end
    first_rise = 1'b0;

    if (started && !mac_pins[0]) begin
      reset_edges++;
      checks++;
      if (seen != '0)
        fail($sformatf("mac_in_tready high after an edge with rst_mac_n low (%s)", seen_levels()));
    end

    if (ready_wait == READY_RISE) begin
      checks++;
      if (!seen[REGISTERS-1])
        fail($sformatf("mac_in_tready still low %0d clk_mac cycles after reset", READY_RISE));
    end
    if (rst_mac_n && (&mac_pins) && rst_core_n && (&core_pins))
      ready_wait = ready_wait > READY_RISE ? ready_wait : ready_wait + 1;
    else
      ready_wait = 0;
    mac_pins <= {mac_pins[0], rst_mac_n};
  end

  // INPUT READY AFTER A CORE RESET
  // The copy takes the release at the second clk_mac rising edge after the core leaves reset, the
  // room flop at the third and the open flop at the fourth, so the MAC must see the port low at all
  // four. This holds whether or not a clk_mac edge comes between the pin and the core leaving
  // reset. Only such a release tells a copy that waits for the core from one that follows the pin.
  real core_rise = 0.0;
  int release_edges = READY_LOW;
  int low_edges = 0;
  int releases_across_edge = 0;

  always @(posedge rst_core_n)
    core_rise = $realtime;

  always @(negedge rst_core_n)
    release_edges = READY_LOW;

  always @(negedge core_in_reset) begin
    release_edges = 0;
    if (rise_time > core_rise && rst_mac_n && (&mac_pins))
      releases_across_edge++;
  end

  always @(posedge clk_mac)
    if (release_edges < READY_LOW) begin
      release_edges++;
      low_edges++;
      checks++;
      if (seen != '0)
        fail($sformatf("mac_in_tready high at clk_mac edge %0d after the core left reset, %.3f ns after rst_core_n rose (%s)",
                       release_edges, $realtime - core_rise, seen_levels()));
    end

  // ONE LEVEL PER EDGE
  // Every MAC register within the 1.6 ns budget must see the same level at each rising edge.
  always @(posedge clk_mac)
    if (started) begin
      checks++;
      if (seen != '0 && seen != '1)
        fail($sformatf("MAC registers disagree at %.3f ns (%s)", $realtime, seen_levels()));
    end

  // RUNS
  // Both resets together, then a few idle cycles with the MAC seeing mac_in_tready high.
  task automatic reset_both();
    int edges = 0;
    @(posedge clk_mac);
    #0.3;
    rst_core_n = 1'b0;
    rst_mac_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk_mac);
    #0.3;
    rst_core_n = 1'b1;
    rst_mac_n = 1'b1;
    while (edges < BEAT_WAIT && !seen[mac]) begin
      @(posedge clk_mac);
      edges++;
    end
    checks++;
    if (!seen[mac])
      fail($sformatf("mac_in_tready still low %0d clk_mac cycles after reset", BEAT_WAIT));
    repeat (4) @(posedge clk_mac);
  endtask

  // kind 0: the last beat of a configuration packet is on offer when rst_core_n falls
  // kind 1: the first beat of a two-beat packet of type 5
  // kind 2: the first beat of a two-beat descriptor
  // kind 3: the first beat of a configuration packet with rate 1
  // kind 4: the last beat of a configuration packet that reads as a descriptor on its own
  task automatic run_case(int kind, real offset, logic [15:0] tag);
    logic [63:0] packet [$];
    int cut;
    bit legal;
    bit taken;
    bit whole;
    real offered;
    logic [63:0] expected;

    packet = '{descriptor(CUT_TAG, 1), descriptor(CUT_TAG, 1)};
    cut = 0;
    legal = 1'b0;
    case (kind)
      0: begin
        packet = '{CONFIG_HEAD, CONFIG_LOOP, CONFIG_WINDOW};
        cut = 2;
        run_name = "configuration tlast";
      end
      1: begin
        packet[0][63:60] = 4'h5;
        run_name = "type 5 head";
      end
      2: run_name = "two-beat descriptor head";
      3: begin
        packet = '{CONFIG_HEAD, CONFIG_LOOP, CONFIG_WINDOW};
        legal = 1'b1;
        run_name = "configuration head";
      end
      default: begin
        packet = '{CONFIG_HEAD, CONFIG_LOOP, CONFIG_TAGGED};
        cut = 2;
        run_name = "tagged configuration tlast";
      end
    endcase
    run_name = $sformatf("%s, %s, fall %.3f ns before M1", run_name, register_name(mac), offset);
    reset_both();

    // Beats ahead of the cut one are taken normally, the last of them at edge M0.
    @(posedge clk_mac);
    #0.1;
    for (int i = 0; i < cut; i++)
      send(packet[i], 1'b0);
    offer(packet[cut], cut == packet.size() - 1);
    checks++;
    if (!mac_in_tready)
      fail($sformatf("mac_in_tready low when beat %0d goes on the pins", cut));
    fork
      begin
        #(2 * mac_half - 0.1 - offset);
        rst_core_n = 1'b0;
        #(RESET_CYCLES * 2 * mac_half);
        rst_core_n = 1'b1;
      end
    join_none

    // Edge M1
    // The port may close only after M1, so the MAC takes the beat there and the block flushes it.
    @(posedge clk_mac);
    taken = seen[mac];
    if (taken)
      $display("%s: the MAC counts beat %0d at M1", run_name, cut);
    else
      $display("%s: the MAC holds beat %0d at M1", run_name, cut);
    checks++;
    if (!taken)
      fail("the MAC sees mac_in_tready low at M1, expected high");
    #0.1;
    if (taken) begin
      idle();
      wait (rst_core_n);
      @(posedge clk_mac);
      #0.1;
    end

    // Rest of the cut packet as the MAC counts it, then the descriptor
    for (int i = taken ? cut + 1 : cut; i < packet.size(); i++)
      send(packet[i], i == packet.size() - 1);
    offered = $realtime;
    send(descriptor(tag, 2), 1'b1);
    #(offered + WINDOW * 2 * core_half - $realtime);

    // A packet that the MAC sends whole after the reset is parsed. A configuration sets the rate of
    // the descriptor after it, and the other packets here are malformed and counted as bad. Otherwise
    // the descriptor has the reset rate of 0, because the core reset restores the staged
    // configuration and the rest of a cut packet is dropped unparsed.
    whole = cut == 0 && !taken;
    expected = missed_word(tag, whole && legal && packet[2][32], (whole && !legal) ? 4'd1 : 4'd0);
    checks += 3;
    if (words.size() == 0)
      fail($sformatf("no status word within %0d clk_core cycles, expected %s", WINDOW, describe(expected)));
    else if (words[0] !== expected)
      fail($sformatf("first status word %s, expected %s", describe(words[0]), describe(expected)));
    foreach (words[i])
      if (words[i][59:44] == CUT_TAG)
        fail($sformatf("status word with the cut packet's tag: %s", describe(words[i])));
    if (words.size() > 1)
      fail($sformatf("%0d status words, expected 1", words.size()));
    words.delete();
  endtask

  initial begin
    for (int kind = 0; kind < KINDS; kind++)
      foreach (leads[r])
        foreach (offsets[i]) begin
          // A fall on the register's own sampling instant is skipped, since the order of the two
          // in one time step is the simulator's choice.
          if (offsets[i] > leads[r] - 0.0005 && offsets[i] < leads[r] + 0.0005)
            continue;
          mac = r;
          run_case(kind, offsets[i], 16'h1000 + 16'(runs));
          runs++;
        end
    $display("%0d runs, %0d checks: %0d changes of mac_in_tready timed, %0d clk_mac edges judged in reset",
             runs, checks, changes, reset_edges);
    $display("%0d clk_mac edges judged after a core reset, %0d releases of rst_core_n alone with a clk_mac edge before the core left reset",
             low_edges, releases_across_edge);
    if (releases_across_edge == 0)
      fail("no release of rst_core_n alone with a clk_mac edge before the core left reset");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d failed checks)", errors);
    $finish;
  end

endmodule
