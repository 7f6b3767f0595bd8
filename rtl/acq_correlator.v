// Correlator lanes over the window beats, with the window flags registered beside the products.
module acq_correlator #(
    parameter CORR_LANES = 2
) (
    input                          clk,
    input                          reset,
    input      [CORR_LANES*96-1:0] samples,
    input      [CORR_LANES-1:0]    symbols,
    input                          window_beat,
    input                          window_first,
    input                          window_last,
    output reg                     window_done,
    output     [CORR_LANES*768-1:0] lags
);

    // WINDOW FLAGS
    reg first_q;
    reg last_q;

    always @(posedge clk) begin
        if (reset) begin
            first_q     <= 1'b0;
            last_q      <= 1'b0;
            window_done <= 1'b0;
        end else begin
            first_q     <= window_first;
            last_q      <= window_last;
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
                .window_beat (window_beat),
                .clear       (first_q),
                .lags        (lags[768*c +: 768])
            );
        end
    endgenerate

endmodule
