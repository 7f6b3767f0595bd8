// Matrix loader that normalizes the lags one at a time and fills the banks in lag order.
module acq_matrix_loader #(
    parameter CORR_LANES = 2
) (
    input                          clk,
    input                          reset,
    input                          start,
    input  [CORR_LANES*32*24-1:0]  lags,
    input  [3:0]                   cfg_load,
    output reg                     done,
    output reg [5:0]               exponent,
    output reg                     saturated,
    output reg [7:0]               write_request,
    output reg [8*6-1:0]           write_address,
    output reg [8*21-1:0]          write_data
);

    localparam SUM_BITS = 26;
    localparam LOAD_CYCLES = 40;                // start to done
    localparam LAST_STEP = LOAD_CYCLES - 2;     // last bank write

    // STEP COUNTER
    reg       busy;
    reg [5:0] step;

    always @(posedge clk) begin
        if (reset) begin
            busy <= 1'b0;
            step <= 6'd0;
            done <= 1'b0;
        end else begin
            done <= busy && step == LAST_STEP && !start;
            if (start) begin
                busy <= 1'b1;
                step <= 6'd0;
            end else if (busy) begin
                step <= step + 6'd1;
                if (step == LAST_STEP)
                    busy <= 1'b0;
            end
        end
    end

    function automatic [23:0] lag_word;
        input [CORR_LANES*32*24-1:0] all;
        input integer lane;
        input integer index;
        lag_word = all[(lane*32 + index)*24 +: 24];
    endfunction

    // EXPONENT FROM LAG 0
    reg [SUM_BITS-1:0] lag0_q;
    reg [5:0]          shift_q;         // sh + 7, from 0 to 25
    reg [SUM_BITS-1:0] lag0_sum;
    reg [23:0]         lag0_word;
    reg [4:0]          lead;
    reg [SUM_BITS-1:0] above;           // a one above bit b
    integer lag_lane;
    integer b;

    always @(*) begin
        lag0_sum = {SUM_BITS{1'b0}};
        for (lag_lane = 0; lag_lane < CORR_LANES; lag_lane = lag_lane + 1) begin
            lag0_word = lag_word(lags, lag_lane, 0);
            lag0_sum = lag0_sum + {{(SUM_BITS-24){lag0_word[23]}}, lag0_word};
        end
        above[SUM_BITS-1] = 1'b0;
        for (b = SUM_BITS - 2; b >= 0; b = b - 1)
            above[b] = above[b+1] | lag0_q[b+1];
        lead = 5'd0;
        for (b = 1; b < SUM_BITS; b = b + 1)
            lead = lead | ((lag0_q[b] & ~above[b]) ? b[4:0] : 5'd0);
    end

    always @(posedge clk) begin
        if (busy && step == 6'd0)
            lag0_q <= lag0_sum;
        if (busy && step == 6'd1)
            shift_q <= 6'd25 - {1'b0, lead};
    end

    always @(posedge clk) begin
        if (reset)
            exponent <= 6'd0;
        else if (busy && step == 6'd1)
            exponent <= 6'd18 - {1'b0, lead};
    end

    // LAG ORDER
    // Cross lag 15 goes first, then every auto lag m = 1..15 with cross lag m - 1 right behind
    // it, and auto lag 0 last, in step 31. That cross lag goes to a bank that the held copy of
    // auto lag m leaves free. The select is one-hot, so the order is wiring and the select is
    // one AND-OR. It is cleared while idle, to keep the normalizer still between loads.
    reg [31:0]              lag_select; // auto lags at 0..15, cross lags at 16..31
    reg [CORR_LANES*24-1:0] raw;
    integer m;
    integer lane;
    integer index;

    always @(posedge clk) begin
        if (start) begin
            lag_select <= 32'd0;
            lag_select[31] <= 1'b1;
        end else if (!busy) begin
            lag_select <= 32'd0;
        end else begin
            for (m = 0; m < 16; m = m + 1) begin
                lag_select[m] <= lag_select[16 + (m + 14) % 16];
                lag_select[16 + m] <= lag_select[(m + 1) % 16];
            end
        end
    end

    // LAG SELECT
    always @(*) begin
        raw = {(CORR_LANES*24){1'b0}};
        for (lane = 0; lane < CORR_LANES; lane = lane + 1)
            for (index = 0; index < 32; index = index + 1)
                raw[lane*24 +: 24] = raw[lane*24 +: 24]
                                   | (lag_word(lags, lane, index) & {24{lag_select[index]}});
    end

    // NORMALIZER
    // The lag selected in step k is clipped in step k + 4 and written in step k + 5.
    reg [CORR_LANES*24-1:0] raw_q;
    reg [SUM_BITS-1:0]      sum_q;
    reg [27:0]              shifted_q;  // bits 27:0 of the shifted sum
    reg                     sign_q;
    reg                     fits_q;     // bits above 27 repeat bit 27
    reg                     ones_q;     // bits above 27 are all ones
    reg [20:0]              rounded_q;
    reg                     over_q;
    reg                     limit_sign_q;
    reg [SUM_BITS-1:0]      lane_sum;
    reg [SUM_BITS+24:0]     wide;
    reg [20:0]              rounded;
    reg                     round_up;
    reg                     edge_low;
    reg                     over;

    // rnd(x, 7) with ties away from zero, then sat21. The range check looks at x / 2^7 before
    // the rounding increment, which moves only 2^20 - 1 out of range and -2^20 - 1 into it.
    always @(*) begin
        lane_sum = {SUM_BITS{1'b0}};
        for (lane = 0; lane < CORR_LANES; lane = lane + 1)
            lane_sum = lane_sum + {{(SUM_BITS-24){raw_q[lane*24+23]}}, raw_q[lane*24 +: 24]};
        wide = {{25{sum_q[SUM_BITS-1]}}, sum_q} << shift_q;
        round_up = shifted_q[6] & (~sign_q | (shifted_q[5:0] != 6'd0));
        rounded = shifted_q[27:7] + {20'd0, round_up};
        edge_low = shifted_q[27:7] == 21'h0FFFFF && round_up;
        if (fits_q)
            over = edge_low;
        else
            over = !(ones_q && edge_low);
    end

    always @(posedge clk) begin
        raw_q <= raw;
        sum_q <= lane_sum;
        shifted_q <= wide[27:0];
        sign_q <= wide[SUM_BITS+24];
        fits_q <= wide[SUM_BITS+24:27] == {24{wide[27]}};
        ones_q <= wide[SUM_BITS+24:28] == {23{1'b1}};
        rounded_q <= rounded;
        over_q <= over;
        limit_sign_q <= sign_q;
    end

    // The clip is applied in the write stage, to keep it off the rounding stage.
    wire [20:0] norm = over_q ? {limit_sign_q, {20{~limit_sign_q}}} : rounded_q;

    // a clip of any lag, in steps 4..35
    always @(posedge clk) begin
        if (reset | start)
            saturated <= 1'b0;
        else if (busy && step >= 6'd4 && step <= 6'd35 && over_q)
            saturated <= 1'b1;
    end

    // WRITE STAGE
    // held_q is the lag before fresh_q. In step 36 it takes the loaded diagonal instead, made from
    // lag 0 and its loading term, and keeps it for the two diagonal writes in steps 37 and 38.
    reg [20:0] fresh_q;
    reg [20:0] held_q;
    reg [20:0] loading_q;

    always @(posedge clk) begin
        fresh_q <= norm;
        loading_q <= (cfg_load == 4'd0) ? 21'd0 : ($signed(norm) >>> cfg_load);
        if (step == 6'd36)
            held_q <= fresh_q + loading_q;
        else if (step != 6'd37)
            held_q <= fresh_q;
    end

    // BANK WORDS
    // Bank 2l holds rows l and 15 - l, bank 2l + 1 rows 7 - l and 8 + l. Row r1 of a bank
    // uses entries 0..r1, row r2 = 15 - r1 entries r1 + 1..16, and b(r1), b(r2) sit at 51, 52.
    // Auto lag m goes to entry 16 - m of row r2 in an even step. In the odd step after it, the
    // held copy goes to entry r1 - m of row r1 and cross lag m - 1 to a bank that has no such
    // entry.
    wire       writing = busy && step >= 6'd5;
    wire [4:0] pair = step[5:1] - 5'd2;         // auto lag m of steps 2m + 4 and 2m + 5
    wire [3:0] cross_lag = pair[3:0] - 4'd1;    // cross lag of the odd step
    wire       diagonal = step >= 6'd37;

    genvar g;

    generate
        for (g = 0; g < 8; g = g + 1) begin : gen_bank_word
            localparam [4:0] R1 = (g % 2 == 0) ? g / 2 : 7 - g / 2;
            localparam [4:0] R2 = 5'd15 - R1;

            always @(*) begin
                write_request[g] = 1'b0;
                write_address[g*6 +: 6] = 6'd0;
                write_data[g*21 +: 21] = fresh_q;
                if (diagonal) begin
                    write_request[g] = writing;
                    write_address[g*6 +: 6] = step[0] ? 6'd16 : {1'b0, R1};
                    write_data[g*21 +: 21] = held_q;
                end else if (!step[0]) begin
                    write_request[g] = writing && pair + R1 <= 5'd15;
                    write_address[g*6 +: 6] = 6'd16 - {1'b0, pair};
                end else if (pair != 5'd0 && pair <= R1) begin
                    write_request[g] = writing;
                    write_address[g*6 +: 6] = {1'b0, R1 - pair};
                    write_data[g*21 +: 21] = held_q;
                end else if (cross_lag == R1[3:0] || cross_lag == R2[3:0]) begin
                    write_request[g] = writing;
                    write_address[g*6 +: 6] = (cross_lag == R1[3:0]) ? 6'd51 : 6'd52;
                end
            end
        end
    endgenerate

endmodule
