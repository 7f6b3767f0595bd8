// Burst-mode clock acquisition and equalizer training engine.
module wadmal_acq #(
  parameter CORR_LANES = 2
) (
  input          clk_core,
  input          rst_core_n,
  input          clk_mac,
  input          rst_mac_n,

  input  [287:0] dsp_sample,
  input          dsp_valid,
  input          dsp_start,
  input  [5:0]   dsp_start_position,
  output [15:0]  dsp_phase,
  output [159:0] dsp_tap,
  output         dsp_tap_load,

  input  [63:0]  mac_in_tdata,
  input          mac_in_tvalid,
  input          mac_in_tlast,
  output         mac_in_tready,

  output [63:0]  mac_out_tdata,
  output         mac_out_tvalid,
  output         mac_out_tlast,
  input          mac_out_tready,

  /* verilator lint_off UNUSEDSIGNAL */
  input  [15:0]  scan_in,             // chains are stitched after placement
  output [15:0]  scan_out,
  input          scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input          test_mode
);

  // RESETS
  wire reset_core;
  wire reset_mac;
  wire reset_core_at_mac;   // asserts with rst_core_n, releases after reset_core
  wire core_flush_at_mac;   // reset_core_at_mac, asserted two clk_mac edges late
  wire reset_mac_in_core;   // reset_mac through two clk_core flops

  acq_reset_sync u_reset_core (
    .clk       (clk_core),
    .reset_n   (rst_core_n),
    .test_mode (test_mode),
    .reset     (reset_core)
  );

  acq_reset_sync u_reset_mac (
    .clk       (clk_mac),
    .reset_n   (rst_mac_n),
    .test_mode (test_mode),
    .reset     (reset_mac)
  );

  // RESET CROSSINGS
  // The clk_mac copy of the core reset asserts with the pin and closes mac_in_tready at the next edge.
  // Its release waits for the core's own synchronized reset and is taken again on clk_mac.
  acq_reset_sync u_reset_core_mac (
    .clk       (clk_mac),
    .reset_n   (rst_core_n & !reset_core),
    .test_mode (test_mode),
    .reset     (reset_core_at_mac)
  );

  // Flops that keep their value through a core reset take the copy only after two more clk_mac
  // flops, so the asynchronous fall of the pin never reaches their D inputs. The flush still ends
  // with the copy.
  acq_flush_sync u_flush_core_mac (
    .clk       (clk_mac),
    .request   (reset_core_at_mac),
    .test_mode (test_mode),
    .flush     (core_flush_at_mac)
  );

  // The parser keeps its queue and the status word counters keep their counts through a MAC
  // reset, so the core side takes the MAC reset only after two clk_core flops.
  acq_sync u_sync_reset_mac (
    .clk (clk_core),
    .d   (reset_mac),
    .q   (reset_mac_in_core)
  );

  // CLOCK GATES
  wire front_enable;
  wire corr_enable;
  wire solver_enable;
  wire clk_front;
  wire clk_corr;
  wire clk_solver;

  acq_clock_gate u_gate_front (
    .clk       (clk_core),
    .enable    (front_enable),
    .reset     (reset_core),
    .test_mode (test_mode),
    .gated_clk (clk_front)
  );

  acq_clock_gate u_gate_corr (
    .clk       (clk_core),
    .enable    (corr_enable),
    .reset     (reset_core),
    .test_mode (test_mode),
    .gated_clk (clk_corr)
  );

  acq_clock_gate u_gate_solver (
    .clk       (clk_core),
    .enable    (solver_enable),
    .reset     (reset_core),
    .test_mode (test_mode),
    .gated_clk (clk_solver)
  );

  // BURST CONFIGURATION
  wire [14:0] cfg_seed;
  wire [3:0]  cfg_kp;
  wire [3:0]  cfg_ki;
  wire [12:0] cfg_lock_threshold;
  wire [5:0]  cfg_lock_count;
  wire [15:0] cfg_lock_timeout;
  wire [9:0]  cfg_window;
  wire [3:0]  cfg_load;
  wire [2:0]  cfg_tap_shift;

  // INGRESS
  wire [287:0] sample_q;
  wire         valid_q;
  wire         start_q;
  wire [5:0]   position_q;
  wire         burst_start;

  acq_ingress u_ingress (
    .clk                (clk_core),
    .clk_gated          (clk_front),
    .reset              (reset_core),
    .dsp_sample         (dsp_sample),
    .dsp_valid          (dsp_valid),
    .dsp_start          (dsp_start),
    .dsp_start_position (dsp_start_position),
    .sample_q           (sample_q),
    .valid_q            (valid_q),
    .start_q            (start_q),
    .position_q         (position_q)
  );

  // PREAMBLE PATTERN
  wire [48:0]           pattern;
  wire [CORR_LANES-1:0] lane_symbols;

  acq_preamble_gen #(
    .CORR_LANES (CORR_LANES)
  ) u_preamble (
    .clk          (clk_front),
    .burst_start  (burst_start),
    .valid_q      (valid_q),
    .cfg_seed     (cfg_seed),
    .position_q   (position_q),
    .pattern      (pattern),
    .lane_symbols (lane_symbols)
  );

  // CLOCK RECOVERY
  wire       lock_fire;
  wire [9:0] lock_beat;
  wire       timeout_fire;
  wire       loop_saturated;
  wire       window_beat;
  wire       window_clear;
  wire       window_last;

  acq_timing_recovery u_recovery (
    .clk                (clk_front),
    .reset              (reset_core),
    .sample_q           (sample_q),
    .valid_q            (valid_q),
    .burst_start        (burst_start),
    .pattern            (pattern),
    .cfg_kp             (cfg_kp),
    .cfg_ki             (cfg_ki),
    .cfg_lock_threshold (cfg_lock_threshold),
    .cfg_lock_count     (cfg_lock_count),
    .cfg_lock_timeout   (cfg_lock_timeout),
    .cfg_window         (cfg_window),
    .lock_fire          (lock_fire),
    .lock_beat          (lock_beat),
    .timeout_fire       (timeout_fire),
    .loop_saturated     (loop_saturated),
    .dsp_phase          (dsp_phase),
    .window_beat        (window_beat),
    .window_clear       (window_clear),
    .window_last        (window_last)
  );

  // CORRELATOR
  // Lane c takes samples 16c to 16c+15 of each window beat.
  wire                         window_done;
  wire [CORR_LANES*768-1:0]   lags;

  acq_correlator #(
    .CORR_LANES (CORR_LANES)
  ) u_correlator (
    .clk          (clk_corr),
    .reset        (reset_core),
    .samples      (sample_q[CORR_LANES*96-1:0]),
    .symbols      (lane_symbols),
    .window_beat  (window_beat),
    .window_clear (window_clear),
    .window_last  (window_last),
    .window_done  (window_done),
    .lags         (lags)
  );

  // SOLVER
  wire       solve_start;
  wire       tap_load;
  wire       solver_done;
  wire       solver_saturated;
  wire       solver_pivot_floor;
  wire [5:0] solver_exponent;

  acq_solver #(
    .CORR_LANES (CORR_LANES)
  ) u_solver (
    .clk           (clk_solver),
    .reset         (reset_core),
    .start         (solve_start),
    .lags          (lags),
    .cfg_load      (cfg_load),
    .cfg_tap_shift (cfg_tap_shift),
    .done          (solver_done),
    .tap_load      (tap_load),
    .dsp_tap       (dsp_tap),
    .saturated     (solver_saturated),
    .pivot_floor   (solver_pivot_floor),
    .exponent      (solver_exponent)
  );

  // INPUT STREAM
  wire        fifo_in_wr_en;
  wire [64:0] fifo_in_wr_data;
  wire        fifo_in_wr_flush;
  wire        fifo_in_rd_en;
  wire [64:0] fifo_in_rd_data;
  wire        fifo_in_rd_valid;
  wire        fifo_in_rd_flush;

  acq_async_fifo #(
    .WIDTH      (65),
    .DEPTH_LOG2 (3)
  ) u_fifo_in (
    .test_mode     (test_mode),
    .wr_clk        (clk_mac),
    .wr_reset      (reset_mac),
    .wr_peer_reset (core_flush_at_mac),
    .wr_close      (reset_core_at_mac),
    .wr_en         (fifo_in_wr_en),
    .wr_data       (fifo_in_wr_data),
    /* verilator lint_off PINCONNECTEMPTY */
    .wr_ready      (),
    /* verilator lint_on PINCONNECTEMPTY */
    .wr_open       (mac_in_tready),
    .wr_flush      (fifo_in_wr_flush),
    .rd_clk        (clk_core),
    .rd_reset      (reset_core),
    .rd_peer_reset (reset_mac_in_core),
    .rd_en         (fifo_in_rd_en),
    .rd_data       (fifo_in_rd_data),
    .rd_valid      (fifo_in_rd_valid),
    .rd_flush      (fifo_in_rd_flush)
  );

  wire        queue_pop;
  wire        queue_nonempty;
  wire        queue_multiple;
  wire [15:0] head_tag;
  wire [15:0] head_limit;
  wire [14:0] head_seed;
  wire [3:0]  head_kp;
  wire [3:0]  head_ki;
  wire [12:0] head_lock_threshold;
  wire [5:0]  head_lock_count;
  wire [15:0] head_lock_timeout;
  wire [9:0]  head_window;
  wire [3:0]  head_load;
  wire [2:0]  head_tap_shift;
  wire        head_rate;
  wire        bad_clear;
  wire [3:0]  bad_count;

  acq_stream_rx u_stream_rx (
    .test_mode           (test_mode),
    .clk_mac             (clk_mac),
    .reset_mac           (reset_mac),
    .mac_in_tdata        (mac_in_tdata),
    .mac_in_tvalid       (mac_in_tvalid),
    .mac_in_tlast        (mac_in_tlast),
    .mac_in_tready       (mac_in_tready),
    .fifo_wr_flush       (fifo_in_wr_flush),
    .fifo_wr_en          (fifo_in_wr_en),
    .fifo_wr_data        (fifo_in_wr_data),
    .clk                 (clk_core),
    .reset               (reset_core),
    .fifo_rd_valid       (fifo_in_rd_valid),
    .fifo_rd_flush       (fifo_in_rd_flush),
    .fifo_rd_data        (fifo_in_rd_data),
    .fifo_rd_en          (fifo_in_rd_en),
    .queue_pop           (queue_pop),
    .queue_nonempty      (queue_nonempty),
    .queue_multiple      (queue_multiple),
    .head_tag            (head_tag),
    .head_limit          (head_limit),
    .head_seed           (head_seed),
    .head_kp             (head_kp),
    .head_ki             (head_ki),
    .head_lock_threshold (head_lock_threshold),
    .head_lock_count     (head_lock_count),
    .head_lock_timeout   (head_lock_timeout),
    .head_window         (head_window),
    .head_load           (head_load),
    .head_tap_shift      (head_tap_shift),
    .head_rate           (head_rate),
    .bad_clear           (bad_clear),
    .bad_count           (bad_count)
  );

  // SEQUENCER
  wire        report;
  wire [47:0] report_fields;

  acq_sequencer u_sequencer (
    .clk                 (clk_core),
    .reset               (reset_core),
    .start_q             (start_q),
    .burst_start         (burst_start),
    .queue_nonempty      (queue_nonempty),
    .queue_multiple      (queue_multiple),
    .head_tag            (head_tag),
    .head_limit          (head_limit),
    .head_seed           (head_seed),
    .head_kp             (head_kp),
    .head_ki             (head_ki),
    .head_lock_threshold (head_lock_threshold),
    .head_lock_count     (head_lock_count),
    .head_lock_timeout   (head_lock_timeout),
    .head_window         (head_window),
    .head_load           (head_load),
    .head_tap_shift      (head_tap_shift),
    .head_rate           (head_rate),
    .queue_pop           (queue_pop),
    .cfg_seed            (cfg_seed),
    .cfg_kp              (cfg_kp),
    .cfg_ki              (cfg_ki),
    .cfg_lock_threshold  (cfg_lock_threshold),
    .cfg_lock_count      (cfg_lock_count),
    .cfg_lock_timeout    (cfg_lock_timeout),
    .cfg_window          (cfg_window),
    .cfg_load            (cfg_load),
    .cfg_tap_shift       (cfg_tap_shift),
    .lock_fire           (lock_fire),
    .lock_beat           (lock_beat),
    .timeout_fire        (timeout_fire),
    .loop_saturated      (loop_saturated),
    .window_done         (window_done),
    .solve_start         (solve_start),
    .tap_load            (tap_load),
    .solver_done         (solver_done),
    .solver_saturated    (solver_saturated),
    .solver_pivot_floor  (solver_pivot_floor),
    .solver_exponent     (solver_exponent),
    .dsp_tap_load        (dsp_tap_load),
    .front_enable        (front_enable),
    .corr_enable         (corr_enable),
    .solver_enable       (solver_enable),
    .report              (report),
    .report_fields       (report_fields)
  );

  // STATUS STREAM
  wire        fifo_out_wr_en;
  wire [56:0] fifo_out_wr_data;
  wire        fifo_out_wr_ready;
  wire        fifo_out_rd_en;
  wire [56:0] fifo_out_rd_data;
  wire        fifo_out_rd_valid;

  acq_status_tx u_status_tx (
    .test_mode      (test_mode),
    .clk            (clk_core),
    .reset          (reset_core),
    .report         (report),
    .report_fields  (report_fields),
    .bad_count      (bad_count),
    .bad_clear      (bad_clear),
    .fifo_wr_ready  (fifo_out_wr_ready),
    .fifo_wr_en     (fifo_out_wr_en),
    .fifo_wr_data   (fifo_out_wr_data),
    .clk_mac        (clk_mac),
    .reset_mac      (reset_mac),
    .fifo_rd_valid  (fifo_out_rd_valid),
    .fifo_rd_data   (fifo_out_rd_data),
    .fifo_rd_en     (fifo_out_rd_en),
    .mac_out_tready (mac_out_tready),
    .mac_out_tdata  (mac_out_tdata),
    .mac_out_tvalid (mac_out_tvalid),
    .mac_out_tlast  (mac_out_tlast)
  );

  acq_async_fifo #(
    .WIDTH      (57),
    .DEPTH_LOG2 (2)
  ) u_fifo_out (
    .test_mode     (test_mode),
    .wr_clk        (clk_core),
    .wr_reset      (reset_core),
    .wr_peer_reset (reset_mac_in_core),
    .wr_close      (1'b0),
    .wr_en         (fifo_out_wr_en),
    .wr_data       (fifo_out_wr_data),
    .wr_ready      (fifo_out_wr_ready),
    /* verilator lint_off PINCONNECTEMPTY */
    .wr_open       (),
    .wr_flush      (),
    .rd_clk        (clk_mac),
    .rd_reset      (reset_mac),
    .rd_peer_reset (core_flush_at_mac),
    .rd_en         (fifo_out_rd_en),
    .rd_data       (fifo_out_rd_data),
    .rd_valid      (fifo_out_rd_valid),
    .rd_flush      ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  // SCAN
  // Chains are stitched after placement.
  assign scan_out = 16'd0;

endmodule
