`timescale 1ns/1ps

module reset_crossing_tb;

  localparam int RESET_CYCLES = 10;  // clk_mac cycles of every reset, over the minimum of 8
  localparam int WINDOW = 2000;      // clk_core cycles from the descriptor's offer to the check
  localparam int BEAT_WAIT = 100;    // clk_mac edges that a beat may wait for a transfer
  localparam logic [15:0] CUT_TAG = 16'h6666;

  // rst_core_n falls this long before the clk_mac edge M1. Up to 1.5 ns the MAC's input register
  // still sees mac_in_tready high at M1, and from 1.7 ns on it sees it low.
  real offsets [7] = '{0.1, 0.5, 1.0, 1.5, 1.7, 2.5, 3.1};

  // STREAM WORDS
  localparam logic [63:0] CONFIG_HEAD = {4'h2, 60'd0};
  localparam logic [63:0] CONFIG_LOOP = 64'h0000_0258_0c01_2c14;    // kp 4, ki 1, threshold 300, count 12, time-out 600
  localparam logic [63:0] CONFIG_WINDOW = 64'h0000_0001_0206_0100;  // window 256, load 6, tap_shift 2, rate 1

  function automatic logic [63:0] descriptor(logic [15:0] tag, logic [15:0] limit);
    return {4'h1, 12'd0, tag, limit, 1'b0, 15'h2d5b};
  endfunction

  // A MISSED word after a core reset, with rate and the unfilled fields 0
  function automatic logic [63:0] missed_word(logic [15:0] tag, logic [3:0] bad_packets);
    return {4'h8, tag, 1'b0, 7'd0, 1'b1, 3'd0, 6'd0, 10'd0, 4'd0, bad_packets, 8'd0};
  endfunction

  function automatic string describe(logic [63:0] word);
    return $sformatf("%h (type %h, tag %h, rate %b, flags %b, MISSED %b, dropped %0d, bad %0d, sequence %0d)",
                     word, word[63:60], word[59:44], word[43], word[42:36], word[35], word[15:12],
                     word[11:8], word[7:0]);
  endfunction

  // CLOCKS
  // As in the locked bench: clk_core edges fall on a 12 ps grid and clk_mac edges 6 ps off it.
  real period_ns = 0.88889;
  real core_half = 0.444;
  real mac_half = 1.608;
  logic clk_core = 1'b0;
  logic clk_mac = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    core_half = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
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

  // RESULTS
  int errors = 0;
  string run_name = "start";

  function automatic void fail(string detail);
    errors++;
    $display("ERROR %s: %s", run_name, detail);
  endfunction

  // WATCHDOG
  initial begin
    #1;
    #(3 * $size(offsets) * (WINDOW * 2 * core_half + 4 * BEAT_WAIT * mac_half));
    fail("watchdog, the runs did not end");
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

  // MAC MODEL
  // The MAC's input register sees mac_in_tready through its 1.6 ns input budget.
  wire ready_seen;

  assign #1.6 ready_seen = mac_in_tready;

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
    end while (!ready_seen && edges < BEAT_WAIT);
    if (!ready_seen)
      fail($sformatf("beat %h not taken in %0d clk_mac cycles", data, BEAT_WAIT));
    #0.1;
    idle();
  endtask

  // STATUS PORT
  logic [63:0] words [$];

  always @(posedge clk_mac)
    if (mac_out_tvalid && mac_out_tready) begin
      $display("  %.3f ns: status %s", $realtime, describe(mac_out_tdata));
      if (!mac_out_tlast)
        fail("mac_out_tlast low with mac_out_tvalid");
      words.push_back(mac_out_tdata);
    end

  // INPUT READY IN CORE RESET
  // Nothing is judged before the first fall of rst_core_n, while the start-up reset settles.
  real core_fall = 1.0e9;

  always @(negedge rst_core_n)
    core_fall = $realtime;

  int ready_checks = 0;

  always @(posedge clk_mac)
    if (!rst_core_n && $realtime - core_fall >= 2 * mac_half) begin
      ready_checks++;
      if (mac_in_tready)
        fail($sformatf("mac_in_tready high %.3f ns after rst_core_n fell", $realtime - core_fall));
      else if (ready_seen)
        fail($sformatf("the MAC sees mac_in_tready high %.3f ns after rst_core_n fell", $realtime - core_fall));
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
    while (edges < BEAT_WAIT && !ready_seen) begin
      @(posedge clk_mac);
      edges++;
    end
    if (!ready_seen)
      fail($sformatf("mac_in_tready still low %0d clk_mac cycles after reset", BEAT_WAIT));
    repeat (4) @(posedge clk_mac);
  endtask

  // kind 0: the last beat of a configuration packet is on offer when rst_core_n falls
  // kind 1: the first beat of a two-beat packet of type 5
  // kind 2: the first beat of a two-beat descriptor
  task automatic run_case(int kind, real offset, logic [15:0] tag);
    logic [63:0] packet [$];
    int cut;
    bit taken;
    real offered;
    logic [63:0] expected;
    int found = 0;

    packet = '{descriptor(CUT_TAG, 1), descriptor(CUT_TAG, 1)};
    cut = 0;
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
      default: run_name = "two-beat descriptor head";
    endcase
    run_name = $sformatf("%s, fall %.1f ns before M1", run_name, offset);

    // Beats ahead of the cut one are taken normally, the last of them at edge M0.
    @(posedge clk_mac);
    #0.1;
    for (int i = 0; i < cut; i++)
      send(packet[i], 1'b0);
    offer(packet[cut], cut == packet.size() - 1);
    fork
      begin
        #(2 * mac_half - 0.1 - offset);
        rst_core_n = 1'b0;
        #(RESET_CYCLES * 2 * mac_half);
        rst_core_n = 1'b1;
      end
    join_none

    // Edge M1
    @(posedge clk_mac);
    taken = ready_seen;
    if (taken)
      $display("%s: the MAC counts beat %0d at M1", run_name, cut);
    else
      $display("%s: the MAC holds beat %0d at M1", run_name, cut);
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

    // A packet that the MAC sent whole after the reset is malformed and counted as bad. A cut one is
    // not counted. Nothing is dropped, so the words since the core reset are numbered from 0.
    expected = missed_word(tag, (cut == 0 && !taken) ? 4'd1 : 4'd0);
    foreach (words[i]) begin
      expected[7:0] = 8'(i);
      if (words[i][7:0] != 8'(i))
        fail($sformatf("status word %s is word %0d since the core reset", describe(words[i]), i));
      if (words[i][59:44] == CUT_TAG)
        fail($sformatf("status word with the cut packet's tag: %s", describe(words[i])));
      if (words[i][59:44] == tag) begin
        found++;
        if (words[i] !== expected)
          fail($sformatf("status word %s, expected %s", describe(words[i]), describe(expected)));
      end
    end
    if (found == 0)
      fail($sformatf("no MISSED word with tag %h within %0d clk_core cycles", tag, WINDOW));
    if (words.size() != 1)
      fail($sformatf("%0d status words, expected 1", words.size()));
    words.delete();
  endtask

  initial begin
    for (int kind = 0; kind < 3; kind++)
      foreach (offsets[i]) begin
        reset_both();
        run_case(kind, offsets[i], 16'h1000 + 16'(16 * kind + i));
      end
    $display("%0d runs, mac_in_tready checked at %0d clk_mac edges in core reset", 3 * $size(offsets), ready_checks);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d failed checks)", errors);
    $finish;
  end

endmodule
