// Correlator lane: 16 auto and 16 cross lags at one reference position of each beat.
module acq_corr_lane (
    input          clk,
    input  [95:0]  samples,        // x[s-15] .. x[s], six bits each
    input          symbol,         // pattern bit of a[s-7]
    input          window_beat,    // beat on the samples is a window beat
    input          clear,          // first window beat is at the accumulators
    output [767:0] lags            // auto lags 0 to 15, then cross lags 0 to 15
);

    wire [5:0] reference = samples[95:90];

    genvar m;
    generate
        for (m = 0; m < 16; m = m + 1) begin : gen_lag
            wire [5:0] older = samples[6*(15-m) +: 6];

            // PRODUCTS
            wire signed [11:0] product_next = $signed(reference) * $signed(older);
            reg         [11:0] product;
            reg         [6:0]  cross_term;

            // Terms outside the window are zero, so the accumulators hold
            // without an enable.
            always @(posedge clk) begin
                if (window_beat) begin
                    product    <= product_next;
                    cross_term <= symbol ? {older[5], older} : -{older[5], older};
                end else begin
                    product    <= 12'd0;
                    cross_term <= 7'd0;
                end
            end

            // ACCUMULATORS
            reg  [23:0] auto_acc;
            reg  [23:0] cross_acc;
            wire [23:0] auto_base  = clear ? 24'd0 : auto_acc;
            wire [23:0] cross_base = clear ? 24'd0 : cross_acc;

            always @(posedge clk) begin
                auto_acc  <= auto_base + {{12{product[11]}}, product};
                cross_acc <= cross_base + {{17{cross_term[6]}}, cross_term};
            end

            assign lags[24*m +: 24]       = auto_acc;
            assign lags[384 + 24*m +: 24] = cross_acc;
        end
    endgenerate

endmodule
