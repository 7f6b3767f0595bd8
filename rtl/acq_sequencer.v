// Burst state machine with clock gate enables and status records.
module acq_sequencer (
  input             clk,
  input             reset,

  // INGRESS
  input             start_q,
  output            burst_start,

  // DESCRIPTOR QUEUE
  input             queue_nonempty,
  input             queue_multiple,
  input      [15:0] head_tag,
  input      [15:0] head_limit,
  input      [14:0] head_seed,
  input      [3:0]  head_kp,
  input      [3:0]  head_ki,
  input      [12:0] head_lock_threshold,
  input      [5:0]  head_lock_count,
  input      [15:0] head_lock_timeout,
  input      [9:0]  head_window,
  input      [3:0]  head_load,
  input      [2:0]  head_tap_shift,
  input             head_rate,
  output            queue_pop,

  // BURST CONFIGURATION
  output     [14:0] cfg_seed,
  output     [3:0]  cfg_kp,
  output     [3:0]  cfg_ki,
  output     [12:0] cfg_lock_threshold,
  output     [5:0]  cfg_lock_count,
  output     [15:0] cfg_lock_timeout,
  output     [9:0]  cfg_window,
  output     [3:0]  cfg_load,
  output     [2:0]  cfg_tap_shift,

  // FRONT END
  input             lock_fire,
  input      [9:0]  lock_beat,
  input             timeout_fire,
  input             loop_saturated,
  input             window_done,

  // SOLVER
  output reg        solve_start,
  output reg        tap_load,
  input             solver_done,
  input             solver_saturated,
  input             solver_pivot_floor,
  input      [5:0]  solver_exponent,
  output reg        dsp_tap_load,

  // CLOCK GATE ENABLES
  output reg        front_enable,
  output reg        corr_enable,
  output reg        solver_enable,

  // STATUS WORD, BITS 63 TO 16
  output            report,
  output     [47:0] report_fields
);

  localparam IDLE   = 3'd0;
  localparam ARMED  = 3'd1;
  localparam LOCK   = 3'd2;
  localparam WINDOW = 3'd3;
  localparam SOLVE  = 3'd4;
  localparam LOAD   = 3'd5;
  localparam REPORT = 3'd6;

  reg  [2:0]  state;
  reg  [2:0]  next_state;
  reg         armed;       // state is ARMED
  reg         wake;        // IDLE with a descriptor queued, ingress gate opening
  reg  [2:0]  drain;       // keeps the ingress gate open while the loop pipeline empties

  reg         arm_first;
  reg  [3:0]  arrival_phase;
  reg  [15:0] arrival_units;

  wire in_idle   = state == IDLE;
  wire in_lock   = state == LOCK;
  wire in_window = state == WINDOW;
  wire in_solve  = state == SOLVE;
  wire in_load   = state == LOAD;
  wire in_report = state == REPORT;

  assign burst_start = armed & start_q;

  // ARRIVAL LIMIT
  // The limit counts 16-cycle units from the first cycle in ARMED. It is
  // loaded in that first cycle because the head entry changes on entry.
  wire expire = armed & (&arrival_phase) & (arrival_units == 16'd1);

  always @(posedge clk) begin
    if (!armed)
      arrival_phase <= 4'd0;
    else
      arrival_phase <= arrival_phase + 4'd1;

    if (arm_first)
      arrival_units <= head_limit;
    else if (armed & (&arrival_phase) & (|arrival_units))
      arrival_units <= arrival_units - 16'd1;
  end

  // NEXT STATE
  always @* begin
    next_state = state;
    case (state)
      ARMED:
        if (start_q)
          next_state = LOCK;
        else if (expire)
          next_state = REPORT;
      LOCK:
        if (lock_fire)
          next_state = WINDOW;
        else if (timeout_fire)
          next_state = REPORT;
      WINDOW:
        if (window_done)
          next_state = SOLVE;
      SOLVE:
        if (solver_done)
          next_state = LOAD;
      LOAD:
        next_state = REPORT;
      REPORT:
        next_state = queue_multiple ? ARMED : IDLE;
      default:
        if (wake)
          next_state = ARMED;
    endcase
  end

  wire wake_next  = in_idle & queue_nonempty & !wake;
  wire next_armed = next_state == ARMED;

  // STATE AND PULSES
  // Gate enables are flops computed from the next state, so each gated domain
  // sees the edge that ends every cycle of its states and clears its own
  // done pulse.
  always @(posedge clk) begin
    if (reset) begin
      state         <= IDLE;
      armed         <= 1'b0;
      arm_first     <= 1'b0;
      wake          <= 1'b0;
      drain         <= 3'd0;
      front_enable  <= 1'b0;
      corr_enable   <= 1'b0;
      solver_enable <= 1'b0;
      solve_start   <= 1'b0;
      tap_load      <= 1'b0;
      dsp_tap_load  <= 1'b0;
    end else begin
      state         <= next_state;
      armed         <= next_armed;
      arm_first     <= next_armed & !armed;
      wake          <= wake_next;
      drain         <= in_idle ? drain - {2'd0, |drain} : 3'd7;
      front_enable  <= (next_state != IDLE) | wake_next | (|drain);
      corr_enable   <= (next_state == LOCK) | (next_state == WINDOW);
      solver_enable <= (next_state == SOLVE) | (next_state == LOAD) | in_load;
      solve_start   <= in_window & window_done;
      tap_load      <= next_state == LOAD;
      dsp_tap_load  <= tap_load;
    end
  end

  assign queue_pop = in_report;

  // BURST RECORD
  reg        locked;
  reg        timed_out;
  reg        taps_loaded;
  reg        solve_saturated;
  reg        pivot_floor;
  reg        start_in_burst;
  reg        missed;
  reg [5:0]  exponent;
  reg [9:0]  lock_beat_q;

  always @(posedge clk) begin
    if (reset | armed) begin
      locked          <= 1'b0;
      timed_out       <= 1'b0;
      taps_loaded     <= 1'b0;
      solve_saturated <= 1'b0;
      pivot_floor     <= 1'b0;
      start_in_burst  <= 1'b0;
      exponent        <= 6'd0;
      lock_beat_q     <= 10'd0;
    end else begin
      if (in_lock & lock_fire) begin
        locked      <= 1'b1;
        lock_beat_q <= lock_beat;
      end else if (in_lock & timeout_fire) begin
        timed_out   <= 1'b1;
        lock_beat_q <= 10'd1023;
      end
      if (in_solve & solver_done) begin
        solve_saturated <= solver_saturated;
        pivot_floor     <= solver_pivot_floor;
        exponent        <= solver_exponent;
      end
      if (in_load)
        taps_loaded <= 1'b1;
      if (start_q)
        start_in_burst <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (reset)
      missed <= 1'b0;
    else if (armed)
      missed <= expire & !start_q;
  end

  // STATUS FIELDS
  // A start in IDLE makes a NO_DESCRIPTOR word of its own. A start in REPORT
  // still counts for the word being sent in that cycle.
  wire saturated = (locked | timed_out) & loop_saturated | solve_saturated;

  assign report = in_report | (in_idle & start_q);

  assign report_fields = {
    4'h8,
    in_report ? head_tag : 16'd0,
    in_report & head_rate,
    in_report & locked,
    in_report & timed_out,
    in_report & taps_loaded,
    in_report & saturated,
    in_report & pivot_floor,
    in_idle,
    in_report & (start_in_burst | start_q),
    in_report & missed,
    3'd0,
    in_report ? exponent : 6'd0,
    in_report ? lock_beat_q : 10'd0
  };

  // BURST CONFIGURATION
  assign cfg_seed           = head_seed;
  assign cfg_kp             = head_kp;
  assign cfg_ki             = head_ki;
  assign cfg_lock_threshold = head_lock_threshold;
  assign cfg_lock_count     = head_lock_count;
  assign cfg_lock_timeout   = head_lock_timeout;
  assign cfg_window         = head_window;
  assign cfg_load           = head_load;
  assign cfg_tap_shift      = head_tap_shift;

endmodule
