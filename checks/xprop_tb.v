`timescale 1ns/1ps

module xprop_tb;

  localparam real CORE_HALF = 0.444;
  localparam real MAC_HALF = 1.608;
  localparam integer RESET_MAC_CYCLES = 16;
  localparam integer CORE_CYCLES = 400;
  localparam integer START_CYCLE = 120;

  reg clk_core = 1'b0;
  reg clk_mac = 1'b0;
  reg rst_core_n = 1'b0;
  reg rst_mac_n = 1'b0;
  reg [287:0] dsp_sample = 288'd0;
  reg dsp_valid = 1'b0;
  reg dsp_start = 1'b0;
  reg [5:0] dsp_start_position = 6'd5;
  reg [63:0] mac_in_tdata = 64'd0;
  reg mac_in_tvalid = 1'b0;
  reg mac_in_tlast = 1'b0;
  wire [15:0] dsp_phase;
  wire [159:0] dsp_tap;
  wire dsp_tap_load;
  wire mac_in_tready;
  wire [63:0] mac_out_tdata;
  wire mac_out_tvalid;
  wire mac_out_tlast;
  wire [15:0] scan_out;
  wire mac_out_tready = 1'b1;
  wire [15:0] scan_in = 16'd0;
  wire scan_en = 1'b0;
  wire test_mode = 1'b0;

  wadmal_acq dut (.*);

  // CLOCKS
  always #(CORE_HALF) clk_core = ~clk_core;

  initial begin
    #1.230;
    forever #(MAC_HALF) clk_mac = ~clk_mac;
  end

  // RESET
  // Both resets are held for 16 clk_mac cycles, twice the specified minimum, and checking starts
  // when they rise.
  reg checking = 1'b0;

  initial begin
    repeat (RESET_MAC_CYCLES) @(posedge clk_mac);
    @(negedge clk_mac);
    rst_mac_n = 1'b1;
    rst_core_n = 1'b1;
    checking = 1'b1;
  end

  // SAMPLES
  // Known random samples at about 92% valid, and one start some cycles after the descriptor.
  integer seed = 11;
  integer cycle = 0;
  integer word;

  always @(posedge clk_core) begin
    #0.1;
    for (word = 0; word < 9; word = word + 1)
      dsp_sample[32 * word +: 32] = $random(seed);
    dsp_valid = ($random(seed) & 15) != 0;
    dsp_start = checking && cycle == START_CYCLE;
    if (dsp_start)
      dsp_valid = 1'b1;
    if (checking)
      cycle = cycle + 1;
  end

  // DESCRIPTOR
  // One single-beat descriptor (type 1, tag 5, no arrival limit, seed 0x1234).
  initial begin
    wait (checking);
    @(posedge clk_mac);
    #0.1;
    mac_in_tdata = 64'h1000_0005_0000_1234;
    mac_in_tvalid = 1'b1;
    mac_in_tlast = 1'b1;
    @(posedge clk_mac);
    while (mac_in_tready !== 1'b1)
      @(posedge clk_mac);
    #0.1;
    mac_in_tvalid = 1'b0;
    mac_in_tlast = 1'b0;
  end

  // CHECKS
  integer unknown_tap_load = 0;
  integer unknown_phase = 0;
  integer unknown_tap = 0;
  integer unknown_tready = 0;
  integer unknown_tvalid = 0;
  integer unknown_tlast = 0;

  always @(negedge clk_core) begin
    if (checking) begin
      if (^dsp_tap_load === 1'bx)
        unknown_tap_load = unknown_tap_load + 1;
      if (^dsp_phase === 1'bx)
        unknown_phase = unknown_phase + 1;
      if (^dsp_tap === 1'bx)
        unknown_tap = unknown_tap + 1;
    end
  end

  always @(negedge clk_mac) begin
    if (checking) begin
      if (^mac_in_tready === 1'bx)
        unknown_tready = unknown_tready + 1;
      if (^mac_out_tvalid === 1'bx)
        unknown_tvalid = unknown_tvalid + 1;
      if (^mac_out_tlast === 1'bx)
        unknown_tlast = unknown_tlast + 1;
    end
  end

  initial begin
    wait (checking);
    repeat (CORE_CYCLES) @(posedge clk_core);
    $display("XPROP dsp_tap_load %0d", unknown_tap_load);
    $display("XPROP dsp_phase %0d", unknown_phase);
    $display("XPROP dsp_tap %0d", unknown_tap);
    $display("XPROP mac_in_tready %0d", unknown_tready);
    $display("XPROP mac_out_tvalid %0d", unknown_tvalid);
    $display("XPROP mac_out_tlast %0d", unknown_tlast);
    $display("XPROP cycles %0d", CORE_CYCLES);
    $finish;
  end

endmodule
