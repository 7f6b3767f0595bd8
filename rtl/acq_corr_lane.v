// Correlator lane: 16 auto and 16 cross lags at one reference position of each beat.
module acq_corr_lane (
    input          clk,
    input  [95:0]  samples,        // x[s-15] .. x[s], six bits each
    input          symbol,         // pattern bit of a[s-7]
    input          window_beat,    // beat in samples_q is a window beat
    input          clear,          // beat before the window is at the accumulators
    output [767:0] lags            // auto lags 0 to 15, then cross lags 0 to 15
);

    // SAMPLE COPY
    // The lane stands by the banks, far from the sample pins, so its samples
    // are registered at the lane before the products.
    reg  [95:0] samples_q;
    reg         symbol_q;

    always @(posedge clk) begin
        samples_q <= samples;
        symbol_q  <= symbol;
    end

    wire [5:0] reference = samples_q[95:90];

    genvar m;
    generate
        for (m = 0; m < 16; m = m + 1) begin : gen_lag
            wire [5:0] older = samples_q[6*(15-m) +: 6];

            // PRODUCTS
            wire signed [11:0] product_next = $signed(reference) * $signed(older);
            reg         [11:0] product;
            reg         [6:0]  cross_term;

            // Terms outside the window are zero, so the accumulators hold
            // without an enable.
            always @(posedge clk) begin
                if (window_beat) begin
                    product    <= product_next;
                    cross_term <= symbol_q ? {older[5], older} : -{older[5], older};
                end else begin
                    product    <= 12'd0;
                    cross_term <= 7'd0;
                end
            end

            // ACCUMULATORS
            reg  [23:0] auto_acc;
            reg  [23:0] cross_acc;

            // The clear comes on a beat with zero terms, so it acts after the
            // adder and stays off the carry path.
            always @(posedge clk) begin
                if (clear) begin
                    auto_acc  <= 24'd0;
                    cross_acc <= 24'd0;
                end else begin
                    auto_acc  <= auto_acc + {{12{product[11]}}, product};
                    cross_acc <= cross_acc + {{17{cross_term[6]}}, cross_term};
                end
            end

            assign lags[24*m +: 24]       = auto_acc;
            assign lags[384 + 24*m +: 24] = cross_acc;
        end
    endgenerate

endmodule
