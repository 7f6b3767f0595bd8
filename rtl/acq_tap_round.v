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
    reg  [6:0]  round_mask;
    integer m;

    always @(*) begin
        for (m = 0; m < 7; m = m + 1)
            round_mask[m] = (m + 1 < tap_shift);
    end

    wire        round_in = (tap_shift != 3'd0) & ~w_value[17];
    wire [18:0] biased = {w_value[17], w_value} + {12'd0, round_mask} + {18'd0, round_in};
    wire [18:0] rounded = $signed(biased) >>> tap_shift;
    wire        over = (rounded[18:9] != {10{rounded[9]}});
    wire [9:0]  tap = over ? {rounded[18], {9{~rounded[18]}}} : rounded[9:0];

    reg [159:0] taps_q;

    always @(posedge clk) begin
        if (w_valid)
            taps_q[w_index*10 +: 10] <= tap;
    end

    always @(posedge clk) begin
        if (reset | clear)
            saturated <= 1'b0;
        else if (w_valid & over)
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
