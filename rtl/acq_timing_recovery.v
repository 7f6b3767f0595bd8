// Mueller-Muller timing error detector, PI loop filter, phase accumulator and lock detector.
module acq_timing_recovery (
    input              clk,
    input              reset,
    input      [287:0] sample_q,
    input              valid_q,
    input              burst_start,
    input      [48:0]  pattern,
    input      [3:0]   cfg_kp,
    input      [3:0]   cfg_ki,
    input      [12:0]  cfg_lock_threshold,
    input      [5:0]   cfg_lock_count,
    input      [15:0]  cfg_lock_timeout,
    input      [9:0]   cfg_window,
    output reg         lock_fire,
    output reg [9:0]   lock_beat,
    output reg         timeout_fire,
    output reg         loop_saturated,
    output reg [15:0]  dsp_phase,
    output             window_beat,         // beat on sample_q is a window beat
    output             window_clear,        // last beat before the window
    output             window_last
);

    // CONFIGURATION
    wire [5:0]  run_target    = (cfg_lock_count == 6'd0) ? 6'd0 : cfg_lock_count - 6'd1;
    wire [15:0] timeout_beat  = (cfg_lock_timeout == 16'd0) ? 16'hFFFF : cfg_lock_timeout;
    wire        window_full   = (cfg_window == 10'd0) | (cfg_window > 10'd512);
    wire [9:0]  window_length = window_full ? 10'd512 : cfg_window;

    // LOOP CONTROL
    reg         running;                    // beats 1 to the last loop beat
    reg         locked;
    reg  [16:0] beat_in;                    // index of the next beat on sample_q
    reg  [16:0] beat_gain;                  // index of the next beat at the gain stage
    reg  [5:0]  run_length;
    reg  [16:0] window_start;               // beat n_lock + 7
    reg  [9:0]  window_left;
    reg         window_on;

    wire beat_live = running & valid_q & ~burst_start;

    // WINDOW MARKING
    // The window opens 8 beats after the lock beat, while at most 4 later beats
    // are in flight, so window_start is always set before the beat reaches it.
    // The beat before the window clears the correlator.
    assign window_clear = beat_live & locked & (beat_in == window_start);
    assign window_beat  = beat_live & window_on;
    assign window_last  = window_beat & (window_left == 10'd1);

    always @(posedge clk) begin
        if (burst_start) begin
            beat_in <= 17'd1;
        end else if (beat_live) begin
            beat_in <= beat_in + 17'd1;
        end
    end

    always @(posedge clk) begin
        if (reset | burst_start) begin
            window_on <= 1'b0;
        end else if (window_clear) begin
            window_on <= 1'b1;
        end else if (window_last) begin
            window_on <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (window_clear) begin
            window_left <= window_length;
        end else if (window_beat) begin
            window_left <= window_left - 10'd1;
        end
    end

    // TED TERMS
    // A sample times a symbol of -1 is taken as its ones' complement. The
    // missing +1 corrections sum to 48 + g[47] - g[-1] over the beat, and
    // that constant joins the second tree stage.
    reg  [5:0]   previous_sample;
    wire [335:0] term;
    wire [191:0] pair;
    reg  [191:0] pair_q;
    reg          fix_last_q;
    reg          fix_first_q;
    reg          live_ted;
    reg          last_ted;

    always @(posedge clk) begin
        if (valid_q) begin
            previous_sample <= sample_q[287:282];
        end
    end

    genvar k;
    generate
        for (k = 0; k < 48; k = k + 1) begin : gen_term
            wire [5:0] late = sample_q[6*k +: 6];
            wire [5:0] early;
            if (k == 0) begin : gen_wrap
                assign early = previous_sample;
            end else begin : gen_inside
                assign early = sample_q[6*k-6 +: 6];
            end
            wire [5:0] late_signed  = late ^ {6{~pattern[k]}};
            wire [5:0] early_signed = early ^ {6{pattern[k+1]}};
            assign term[7*k +: 7] = {late_signed[5], late_signed} + {early_signed[5], early_signed};
        end

        for (k = 0; k < 24; k = k + 1) begin : gen_pair
            wire [6:0] even = term[14*k +: 7];
            wire [6:0] odd  = term[14*k+7 +: 7];
            assign pair[8*k +: 8] = {even[6], even} + {odd[6], odd};
        end
    endgenerate

    always @(posedge clk) begin
        pair_q      <= pair;
        fix_last_q  <= pattern[48];
        fix_first_q <= pattern[0];
    end

    // ERROR TREE, FIRST STAGE
    wire [43:0] part;
    reg  [43:0] part_q;
    reg         fix_last_tree;
    reg         fix_first_tree;
    reg         live_tree;
    reg         last_tree;

    generate
        for (k = 0; k < 4; k = k + 1) begin : gen_part
            wire [7:0] p0 = pair_q[48*k +: 8];
            wire [7:0] p1 = pair_q[48*k+8 +: 8];
            wire [7:0] p2 = pair_q[48*k+16 +: 8];
            wire [7:0] p3 = pair_q[48*k+24 +: 8];
            wire [7:0] p4 = pair_q[48*k+32 +: 8];
            wire [7:0] p5 = pair_q[48*k+40 +: 8];
            assign part[11*k +: 11] = {{3{p0[7]}}, p0} + {{3{p1[7]}}, p1} + {{3{p2[7]}}, p2}
                                    + {{3{p3[7]}}, p3} + {{3{p4[7]}}, p4} + {{3{p5[7]}}, p5};
        end
    endgenerate

    always @(posedge clk) begin
        part_q         <= part;
        fix_last_tree  <= fix_last_q;
        fix_first_tree <= fix_first_q;
    end

    // ERROR TREE, SECOND STAGE
    wire [10:0] s0 = part_q[10:0];
    wire [10:0] s1 = part_q[21:11];
    wire [10:0] s2 = part_q[32:22];
    wire [10:0] s3 = part_q[43:33];
    wire [12:0] error_next = {{2{s0[10]}}, s0} + {{2{s1[10]}}, s1} + {{2{s2[10]}}, s2} + {{2{s3[10]}}, s3}
                           + 13'd47 + {12'd0, fix_last_tree} + {12'd0, ~fix_first_tree};
    reg  [12:0] error;
    reg         live_error;
    reg         last_error;

    // The integral gain shift is taken here, off the integrator recurrence.
    wire [27:0] error_next_long = {{15{error_next[12]}}, error_next};
    reg  [27:0] integral_step;

    always @(posedge clk) begin
        error         <= error_next;
        integral_step <= error_next_long << cfg_ki;
    end

    // VALID MARKERS ALONG THE TREE
    always @(posedge clk) begin
        if (reset | burst_start) begin
            live_ted   <= 1'b0;
            last_ted   <= 1'b0;
            live_tree  <= 1'b0;
            last_tree  <= 1'b0;
            live_error <= 1'b0;
            last_error <= 1'b0;
        end else begin
            live_ted   <= beat_live;
            last_ted   <= window_last;
            live_tree  <= live_ted;
            last_tree  <= last_ted;
            live_error <= live_tree;
            last_error <= last_tree;
        end
    end

    // LOCK DETECTOR
    wire        loop_beat    = live_error & running;
    wire signed [14:0] error_wide = {{2{error[12]}}, error};
    wire signed [14:0] threshold  = {2'd0, cfg_lock_threshold};
    wire        error_small  = (error_wide <= threshold) & (error_wide >= -threshold);
    wire        searching    = loop_beat & ~locked;
    wire        lock_now     = searching & error_small & (run_length == run_target);
    wire        timeout_now  = searching & ~lock_now & (beat_gain == {1'b0, timeout_beat});
    wire        loop_end     = timeout_now | (loop_beat & last_error);

    always @(posedge clk) begin
        if (reset) begin
            running      <= 1'b0;
            locked       <= 1'b0;
            lock_fire    <= 1'b0;
            timeout_fire <= 1'b0;
        end else begin
            if (burst_start) begin
                running <= 1'b1;
                locked  <= 1'b0;
            end else begin
                if (loop_end) begin
                    running <= 1'b0;
                end
                if (lock_now) begin
                    locked <= 1'b1;
                end
            end
            lock_fire    <= lock_now;
            timeout_fire <= timeout_now;
        end
    end

    always @(posedge clk) begin
        if (burst_start) begin
            run_length <= 6'd0;
        end else if (searching) begin
            if (error_small) begin
                run_length <= run_length + 6'd1;
            end else begin
                run_length <= 6'd0;
            end
        end
    end

    always @(posedge clk) begin
        if (burst_start) begin
            beat_gain <= 17'd1;
        end else if (loop_beat) begin
            beat_gain <= beat_gain + 17'd1;
        end
    end

    always @(posedge clk) begin
        if (burst_start) begin
            lock_beat <= 10'h3FF;
        end else if (lock_now) begin
            lock_beat <= (|beat_gain[16:10]) ? 10'h3FF : beat_gain[9:0];
        end
    end

    always @(posedge clk) begin
        if (lock_now) begin
            window_start <= beat_gain + 17'd7;
        end
    end

    // GAIN STAGE
    wire [27:0] error_long = {{15{error[12]}}, error};

    // The integrator keeps the unclipped sum and a clip flag, and the clip
    // level replaces the sum at the start of the next cycle. This moves the
    // wide clip select off the end of the one-cycle recurrence.
    reg  [31:0] integral_raw;
    reg         integral_clipped;
    reg         integral_negative;                    // clipped to the negative limit
    wire [31:0] integral = integral_clipped ? {integral_negative, {31{~integral_negative}}} : integral_raw;

    // Integrator adder, written as a Kogge-Stone prefix of five levels.
    // Overflow is the carry into bit 31 against the carry out of it.
    wire [31:0] step_long = {{4{integral_step[27]}}, integral_step};
    wire [31:0] gen_0     = integral & step_long;
    wire [31:0] prop_0    = integral ^ step_long;
    wire [31:0] gen_1;
    wire [31:0] gen_2;
    wire [31:0] gen_3;
    wire [31:0] gen_4;
    wire [31:0] gen_5;
    wire [31:2] prop_1;
    wire [31:4] prop_2;
    wire [31:8] prop_3;
    wire [31:16] prop_4;

    genvar b;
    generate
        for (b = 0; b < 32; b = b + 1) begin : gen_prefix
            if (b < 1) begin : gen_l1_pass
                assign gen_1[b] = gen_0[b];
            end else begin : gen_l1
                assign gen_1[b] = gen_0[b] | (prop_0[b] & gen_0[b-1]);
            end
            if (b >= 2) begin : gen_l1_prop
                assign prop_1[b] = prop_0[b] & prop_0[b-1];
            end

            if (b < 2) begin : gen_l2_pass
                assign gen_2[b] = gen_1[b];
            end else begin : gen_l2
                assign gen_2[b] = gen_1[b] | (prop_1[b] & gen_1[b-2]);
            end
            if (b >= 4) begin : gen_l2_prop
                assign prop_2[b] = prop_1[b] & prop_1[b-2];
            end

            if (b < 4) begin : gen_l3_pass
                assign gen_3[b] = gen_2[b];
            end else begin : gen_l3
                assign gen_3[b] = gen_2[b] | (prop_2[b] & gen_2[b-4]);
            end
            if (b >= 8) begin : gen_l3_prop
                assign prop_3[b] = prop_2[b] & prop_2[b-4];
            end

            if (b < 8) begin : gen_l4_pass
                assign gen_4[b] = gen_3[b];
            end else begin : gen_l4
                assign gen_4[b] = gen_3[b] | (prop_3[b] & gen_3[b-8]);
            end
            if (b >= 16) begin : gen_l4_prop
                assign prop_4[b] = prop_3[b] & prop_3[b-8];
            end

            if (b < 16) begin : gen_l5_pass
                assign gen_5[b] = gen_4[b];
            end else begin : gen_l5
                assign gen_5[b] = gen_4[b] | (prop_4[b] & gen_4[b-16]);
            end
        end
    endgenerate

    wire [31:0] integral_sum  = prop_0 ^ {gen_5[30:0], 1'b0};
    wire        integral_clip = gen_5[31] ^ gen_5[30];
    reg  [27:0] proportional;
    reg         loop_gain;

    always @(posedge clk) begin
        proportional <= error_long << cfg_kp;
    end

    always @(posedge clk) begin
        if (burst_start) begin
            integral_raw <= 32'd0;
        end else if (loop_beat) begin
            integral_raw <= integral_sum;
        end
    end

    always @(posedge clk) begin
        if (reset | burst_start) begin
            integral_clipped  <= 1'b0;
            integral_negative <= 1'b0;
        end else if (loop_beat) begin
            integral_clipped  <= integral_clip;
            integral_negative <= integral[31];
        end
    end

    always @(posedge clk) begin
        if (reset | burst_start) begin
            loop_saturated <= 1'b0;
        end else if (loop_beat & integral_clip) begin
            loop_saturated <= 1'b1;
        end
    end

    // PHASE ACCUMULATOR
    // The accumulator is kept as a sum and carry pair (mod 2^32), so the
    // recurrence has no carry chain. The output stage resolves the pair.
    reg  [31:0] phase_sum;
    reg  [31:1] phase_carry;                  // bit 0 of the carry word is always 0
    reg         loop_phase;
    wire [31:0] proportional_long = {{4{proportional[27]}}, proportional};
    wire [31:0] carry_word   = {phase_carry, 1'b0};
    wire [31:0] merge_sum    = phase_sum ^ carry_word ^ proportional_long;
    wire [30:0] merge_carry  = (phase_sum[30:0] & carry_word[30:0]) | (phase_sum[30:0] & proportional_long[30:0])
                             | (carry_word[30:0] & proportional_long[30:0]);
    wire [31:0] merge_shift  = {merge_carry, 1'b0};
    wire [30:0] update_carry = (merge_sum[30:0] & merge_shift[30:0]) | (merge_sum[30:0] & integral[30:0])
                             | (merge_shift[30:0] & integral[30:0]);

    always @(posedge clk) begin
        if (burst_start) begin
            phase_sum   <= 32'd0;
            phase_carry <= 31'd0;
        end else if (loop_gain) begin
            phase_sum   <= merge_sum ^ merge_shift ^ integral;
            phase_carry <= update_carry;
        end
    end

    always @(posedge clk) begin
        if (reset | burst_start) begin
            loop_gain  <= 1'b0;
            loop_phase <= 1'b0;
        end else begin
            loop_gain  <= loop_beat;
            loop_phase <= loop_gain;
        end
    end

    // PHASE OUTPUT
    wire phase_low_carry = phase_sum[15:0] > ~carry_word[15:0];

    always @(posedge clk) begin
        if (reset) begin
            dsp_phase <= 16'd0;
        end else if (loop_phase) begin
            dsp_phase <= phase_sum[31:16] + phase_carry[31:16] + {15'd0, phase_low_carry};
        end
    end

endmodule
