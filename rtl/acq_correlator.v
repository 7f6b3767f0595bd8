// Correlator lanes over the window beats, with the window flags timed to the lane pipeline.
module acq_correlator #(
    parameter CORR_LANES = 2
) (
    input                          clk,
    input                          reset,
    input      [CORR_LANES*96-1:0] samples,
    input      [CORR_LANES-1:0]    symbols,
    input                          window_beat,
    input                          window_clear,
    input                          window_last,
    output reg                     window_done,
    output     [CORR_LANES*768-1:0] lags
);

    // WINDOW FLAGS
    // The flags follow the lane pipeline: sample copy, products, accumulators.
    reg beat_q;
    reg clear_copy;
    reg last_copy;
    reg clear_q;
    reg last_q;

    always @(posedge clk) begin
        if (reset) begin
            beat_q      <= 1'b0;
            clear_copy  <= 1'b0;
            last_copy   <= 1'b0;
            clear_q     <= 1'b0;
            last_q      <= 1'b0;
            window_done <= 1'b0;
        end else begin
            beat_q      <= window_beat;
            clear_copy  <= window_clear;
            last_copy   <= window_last;
            clear_q     <= clear_copy;
            last_q      <= last_copy;
            window_done <= last_q;
        end
    end

    // LANES
    genvar c;
    generate
        for (c = 0; c < CORR_LANES; c = c + 1) begin : gen_lane
            acq_corr_lane u_lane (
                .clk         (clk),
                .samples     (samples[96*c +: 96]),
                .symbol      (symbols[c]),
                .window_beat (beat_q),
                .clear       (clear_q),
                .lags        (lags[768*c +: 768])
            );
        end
    endgenerate

endmodule
