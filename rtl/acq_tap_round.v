// Tap rounding to ten bits and the dsp_tap output register.
module acq_tap_round (
    input              clk,
    input              reset,
    input              clear,
    input              w_valid,
    input      [3:0]   w_index,
    input      [17:0]  w_value,
    input      [2:0]   tap_shift,
    input              tap_load,
    output reg [159:0] dsp_tap,
    output reg         saturated
);

    // ROUNDING
    // tap_shift is static during a solve, so its rounding constant is registered.
    reg  [6:0]  round_mask;
    integer m;

    always @(posedge clk) begin
        for (m = 0; m < 7; m = m + 1)
            round_mask[m] <= (m + 1 < tap_shift);
    end

    wire        round_in = (tap_shift != 3'd0) & ~w_value[17];
    wire [18:0] biased = {w_value[17], w_value} + {12'd0, round_mask} + {18'd0, round_in};

    reg         valid_q;
    reg  [3:0]  index_q;
    reg  [18:0] rounded_q;

    always @(posedge clk) begin
        if (reset | clear)
            valid_q <= 1'b0;
        else
            valid_q <= w_valid;
    end

    always @(posedge clk) begin
        if (w_valid) begin
            index_q <= w_index;
            rounded_q <= $signed(biased) >>> tap_shift;
        end
    end

    // CLIP
    wire       over = (rounded_q[18:9] != {10{rounded_q[9]}});
    wire [9:0] tap = over ? {rounded_q[18], {9{~rounded_q[18]}}} : rounded_q[9:0];

    reg [159:0] taps_q;

    integer t;

    always @(posedge clk) begin
        for (t = 0; t < 16; t = t + 1)
            if (valid_q && index_q == t[3:0])
                taps_q[t*10 +: 10] <= tap;
    end

    always @(posedge clk) begin
        if (reset | clear)
            saturated <= 1'b0;
        else if (valid_q & over)
            saturated <= 1'b1;
    end

    // OUTPUT REGISTER
    always @(posedge clk) begin
        if (reset)
            dsp_tap <= 160'd0;
        else if (tap_load)
            dsp_tap <= taps_q;
    end

endmodule
