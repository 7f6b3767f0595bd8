// Matrix loader with lane sums, shared exponent, normalization and the folded bank fill.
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

    // STEP COUNTER
    // Each bank takes one word in every write cycle w = 0..18. Normalizer A walks the auto
    // lags upwards for the upper row of every bank, B walks them downwards for the lower
    // row, and C1 and C2 fill the right-hand side in the one free cycle each bank has
    // between the two rows.
    reg       busy;
    reg [4:0] step;

    always @(posedge clk) begin
        if (reset) begin
            busy <= 1'b0;
            step <= 5'd0;
            done <= 1'b0;
        end else begin
            done <= busy && step == 5'd24 && !start;
            if (start) begin
                busy <= 1'b1;
                step <= 5'd0;
            end else if (busy) begin
                step <= step + 5'd1;
                if (step == 5'd24)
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
        if (busy && step == 5'd0)
            lag0_q <= lag0_sum;
        if (busy && step == 5'd1)
            shift_q <= 6'd25 - {1'b0, lead};
    end

    always @(posedge clk) begin
        if (reset)
            exponent <= 6'd0;
        else if (busy && step == 5'd1)
            exponent <= 6'd18 - {1'b0, lead};
    end

    // NORMALIZERS
    // Unit 0 (A), 1 (B), 2 (C1) and 3 (C2) each give one normalized lag per step. The value
    // that A normalizes in step n is written in step n + 6, in write cycle w = n. B, C1 and C2
    // run a step behind A and skip the extra register that A needs for the loading term.
    reg [4:0] index [0:3];

    always @(*) begin
        index[0] = {1'b0, step[3:0]};
        index[1] = {1'b0, 4'd3 - step[3:0]};
        index[2] = {2'b11, step[2:0] - 3'd2};
        index[3] = {2'b10, 3'd2 - step[2:0]};
    end

    reg [CORR_LANES*24-1:0] raw_q     [0:3];
    reg [SUM_BITS-1:0]      sum_q     [0:3];
    reg [27:0]              shifted_q [0:3];    // bits 27:0 of the shifted sum
    reg [3:0]               sign_q;
    reg [3:0]               fits_q;             // bits above 27 repeat bit 27
    reg [3:0]               ones_q;             // bits above 27 are all ones
    reg [20:0]              rounded_q [0:3];
    reg [3:0]               over_q;
    reg [3:0]               limit_sign_q;
    reg [SUM_BITS-1:0]      lane_sum  [0:3];
    reg [SUM_BITS+24:0]     wide      [0:3];
    reg [20:0]              rounded   [0:3];
    reg [3:0]               round_up;
    reg [3:0]               over;
    integer u;
    integer c;

    // rnd(x, 7) with ties away from zero, then sat21. The range check looks at x / 2^7 before
    // the rounding increment, which moves only 2^20 - 1 out of range and -2^20 - 1 into it.
    reg [3:0] edge_low;

    always @(*) begin
        for (u = 0; u < 4; u = u + 1) begin
            lane_sum[u] = {SUM_BITS{1'b0}};
            for (c = 0; c < CORR_LANES; c = c + 1)
                lane_sum[u] = lane_sum[u] + {{(SUM_BITS-24){raw_q[u][c*24+23]}}, raw_q[u][c*24 +: 24]};
            wide[u] = {{25{sum_q[u][SUM_BITS-1]}}, sum_q[u]} << shift_q;
            round_up[u] = shifted_q[u][6] & (~sign_q[u] | (shifted_q[u][5:0] != 6'd0));
            rounded[u] = shifted_q[u][27:7] + {20'd0, round_up[u]};
            edge_low[u] = shifted_q[u][27:7] == 21'h0FFFFF && round_up[u];
            if (fits_q[u])
                over[u] = edge_low[u];
            else
                over[u] = !(ones_q[u] && edge_low[u]);
        end
    end

    integer unit;
    integer lane;

    always @(posedge clk) begin
        for (unit = 0; unit < 4; unit = unit + 1) begin
            for (lane = 0; lane < CORR_LANES; lane = lane + 1)
                raw_q[unit][lane*24 +: 24] <= lag_word(lags, lane, {27'd0, index[unit]});
            sum_q[unit] <= lane_sum[unit];
            shifted_q[unit] <= wide[unit][27:0];
            sign_q[unit] <= wide[unit][SUM_BITS+24];
            fits_q[unit] <= wide[unit][SUM_BITS+24:27] == {24{wide[unit][27]}};
            ones_q[unit] <= wide[unit][SUM_BITS+24:28] == {23{1'b1}};
            rounded_q[unit] <= rounded[unit];
        end
        over_q <= over;
        limit_sign_q <= sign_q;
    end

    genvar g;

    // The clip is applied where the rounded lags are used, to keep it off the rounding stage.
    wire [20:0] norm [0:3];

    generate
        for (g = 0; g < 4; g = g + 1) begin : gen_clip
            assign norm[g] = over_q[g] ? {limit_sign_q[g], {20{~limit_sign_q[g]}}} : rounded_q[g];
        end
    endgenerate

    // WRITE STAGE
    // Normalizer A meets lag 0 in write cycle 0 and keeps the loaded diagonal for B. The
    // loading term is shifted in its own stage from the normalized lag 0, which never clips.
    wire [4:0]  cycle_w = step - 5'd5;  // write cycle of the values in rounded_q[1..3] and upper_q
    reg  [20:0] write_q [0:3];
    reg  [3:0]  write_over_q;
    reg  [20:0] diagonal_q;
    reg  [20:0] loading_q;
    reg  [20:0] upper_q;                // A's value, a step behind rounded_q[0]
    reg         upper_over_q;
    wire [20:0] diagonal = upper_q + loading_q;

    always @(posedge clk) begin
        loading_q <= (cfg_load == 4'd0) ? 21'd0 : ($signed(norm[0]) >>> cfg_load);
        upper_q <= norm[0];
        upper_over_q <= over_q[0];
    end

    always @(posedge clk) begin
        write_q[0] <= (cycle_w == 5'd0) ? diagonal : upper_q;
        write_q[1] <= (cycle_w == 5'd18) ? diagonal_q : norm[1];
        write_q[2] <= norm[2];
        write_q[3] <= norm[3];
        if (cycle_w == 5'd0)
            diagonal_q <= diagonal;
        write_over_q[0] <= upper_over_q && cycle_w <= 5'd15;
        write_over_q[1] <= over_q[1] && cycle_w >= 5'd3 && cycle_w <= 5'd18;
        write_over_q[2] <= over_q[2] && cycle_w >= 5'd9 && cycle_w <= 5'd16;
        write_over_q[3] <= over_q[3] && cycle_w >= 5'd10 && cycle_w <= 5'd17;
    end

    wire [4:0] w = step - 5'd6;
    wire       writing = busy && step >= 5'd6;

    always @(posedge clk) begin
        if (reset | start)
            saturated <= 1'b0;
        else if (writing && write_over_q != 4'd0)
            saturated <= 1'b1;
    end

    // BANK WORDS
    // Bank 2l holds rows l and 15 - l, bank 2l + 1 rows 7 - l and 8 + l. Row r1 of a bank
    // uses entries 0..r1, row r2 = 15 - r1 entries r1 + 1..16, and b(r1), b(r2) sit at 51, 52.
    generate
        for (g = 0; g < 8; g = g + 1) begin : gen_bank_word
            localparam [4:0] R1 = (g % 2 == 0) ? g / 2 : 7 - g / 2;
            localparam [4:0] R2 = 5'd15 - R1;

            always @(*) begin
                write_request[g] = writing && w <= 5'd18;
                if (w <= R2) begin
                    write_address[g*6 +: 6] = 6'd16 - {1'b0, w};
                    write_data[g*21 +: 21] = write_q[0];
                end else if (w == R2 + 5'd1) begin
                    write_address[g*6 +: 6] = 6'd52;
                    write_data[g*21 +: 21] = write_q[2];
                end else if (w == R2 + 5'd2) begin
                    write_address[g*6 +: 6] = 6'd51;
                    write_data[g*21 +: 21] = write_q[3];
                end else begin
                    write_address[g*6 +: 6] = {1'b0, w} - 6'd18 + {1'b0, R1};
                    write_data[g*21 +: 21] = write_q[1];
                end
            end
        end
    endgenerate

endmodule
