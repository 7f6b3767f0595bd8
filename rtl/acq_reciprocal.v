// Shared pivot reciprocal with pivot floor, seed table and one Newton step in six stages.
module acq_reciprocal (
    input             clk,
    input             reset,
    input             in_valid,
    input      [20:0] in_pivot,         // D after sat21, signed
    output            early_valid,      // four cycles ahead of out_valid
    output reg        out_valid,
    output     [15:0] out_recip,        // R, 16 fraction bits
    output     [3:0]  out_shift,        // bD - 10
    output reg        floor_hit         // pulse, pivot raised to 1024
);

    // SEED TABLE
    function automatic integer seed_value;
        input integer index;
        integer d;
        begin
            d = 129 + 2 * index;
            seed_value = ((1 << 24) + d) / (2 * d);
        end
    endfunction

    wire [15:0] seed_rom [0:63];

    genvar g;
    generate
        for (g = 0; g < 64; g = g + 1) begin : gen_seed
            localparam integer SEED = seed_value(g);
            assign seed_rom[g] = SEED[15:0];
        end
    endgenerate

    // CARRY-SAVE HELPERS
    localparam W = 34;

    function automatic [W-1:0] csa_sum;
        input [W-1:0] x;
        input [W-1:0] y;
        input [W-1:0] z;
        csa_sum = x ^ y ^ z;
    endfunction

    function automatic [W-1:0] csa_carry;
        input [W-1:0] x;
        input [W-1:0] y;
        input [W-1:0] z;
        csa_carry = ((x & y) | (x & z) | (y & z)) << 1;
    endfunction

    reg [4:0] valid_q;

    always @(posedge clk) begin
        if (reset)
            valid_q <= 5'd0;
        else
            valid_q <= {valid_q[3:0], in_valid};
    end

    assign early_valid = valid_q[1];

    // The template sends one pivot a column, so a pivot never enters while another is in
    // flight. Only the input stage holds its pivot. The stages behind it run freely on that
    // held value, and out_shift is the input stage's own.
    always @(posedge clk) begin
        assert (reset || !(in_valid && (valid_q != 5'd0 || out_valid)));
    end

    // STAGE 1: PIVOT FLOOR AND NORMALIZATION
    // The leading one is found on the raw pivot, in parallel with the floor test. A floored
    // pivot is 1024, whose mantissa is 2^17 with bD = 10.
    wire        below_floor = in_pivot[20] | (in_pivot[19:10] == 10'd0);
    reg  [19:0] above;                  // a one above bit b
    reg  [3:0]  lead;                   // bD - 10
    reg  [16:0] normalized;             // m below its leading one
    /* verilator lint_off UNUSEDSIGNAL */
    reg  [19:0] aligned;                // the leading one lands in bit 17
    /* verilator lint_on UNUSEDSIGNAL */
    reg         hit;
    integer b;

    // m = floor(D * 2^(19 - bD) / 4): a left shift up to bit 17, or drop one or two bits
    always @(*) begin
        above[19] = 1'b0;
        for (b = 18; b >= 0; b = b - 1)
            above[b] = above[b+1] | in_pivot[b+1];
        lead = 4'd0;
        normalized = 17'd0;
        aligned = 20'd0;
        hit = 1'b0;
        for (b = 10; b < 20; b = b + 1) begin
            hit = in_pivot[b] & ~above[b];
            if (b >= 17)
                aligned = in_pivot[19:0] >> (b - 17);
            else
                aligned = in_pivot[19:0] << (17 - b);
            lead = lead | ((b[3:0] - 4'd10) & {4{hit}});
            normalized = normalized | (aligned[16:0] & {17{hit}});
        end
        if (below_floor) begin
            lead = 4'd0;
            normalized = 17'd0;
        end
    end

    // The leading one of m is always at bit 17, so it is not stored.
    reg [16:0] mant_q;
    reg [3:0]  shift_q;

    always @(posedge clk) begin
        if (in_valid) begin
            mant_q <= normalized;
            shift_q <= lead;
        end
    end

    wire [17:0] mantissa = {1'b1, mant_q};

    assign out_shift = shift_q;

    always @(posedge clk) begin
        if (reset)
            floor_hit <= 1'b0;
        else
            floor_hit <= in_valid & below_floor;
    end

    // STAGE 2: SEED LOOKUP AND BOOTH RECODING OF THE SEED
    // Every seed lies in [2^15, 2^16), so digit 8 is always +1 and digit 7 always negative. Those
    // digit bits are constants here and not flops, because synthesis removes a flop without reset
    // that only ever loads a constant.
    wire [15:0] seed = seed_rom[mant_q[16:11]];
    wire [17:0] seed_ext = {2'b00, seed};
    reg  [15:0] seed_q;
    reg  [7:0]  one_q;
    reg  [7:0]  two_q;
    reg  [6:0]  neg_q;
    integer k;

    always @(posedge clk) begin
        seed_q <= seed;
        for (k = 0; k < 8; k = k + 1) begin
            one_q[k] <= seed_ext[2*k] ^ ((k == 0) ? 1'b0 : seed_ext[2*k-1]);
            two_q[k] <= (seed_ext[2*k+1] & ~seed_ext[2*k] & ~((k == 0) ? 1'b0 : seed_ext[2*k-1]))
                      | (~seed_ext[2*k+1] & seed_ext[2*k] & ((k == 0) ? 1'b0 : seed_ext[2*k-1]));
        end
        for (k = 0; k < 7; k = k + 1)
            neg_q[k] <= seed_ext[2*k+1];
    end

    wire [8:0] one_digit = {1'b1, one_q};
    wire [8:0] two_digit = {1'b0, two_q};
    wire [8:0] neg_digit = {2'b01, neg_q};

    // STAGE 3: m * seed + 2^16 IN CARRY-SAVE FORM
    // The top seed digit is never negative, so no correction bit follows row 8.
    reg [W-1:0] rows1 [0:9];
    reg [W-1:0] mag;
    integer r;

    always @(*) begin
        for (r = 0; r < 9; r = r + 1) begin
            mag = one_digit[r] ? {{(W-18){1'b0}}, mantissa}
                : two_digit[r] ? {{(W-19){1'b0}}, mantissa, 1'b0}
                : {W{1'b0}};
            rows1[r] = (mag ^ {W{neg_digit[r]}}) << (2 * r);
            if (r > 0)
                rows1[r][2*r-2] = neg_digit[r-1];
        end
        rows1[9] = {{(W-17){1'b0}}, 1'b1, 16'd0};
    end

    wire [W-1:0] s1a = csa_sum  (rows1[0], rows1[1], rows1[2]);
    wire [W-1:0] c1a = csa_carry(rows1[0], rows1[1], rows1[2]);
    wire [W-1:0] s1b = csa_sum  (rows1[3], rows1[4], rows1[5]);
    wire [W-1:0] c1b = csa_carry(rows1[3], rows1[4], rows1[5]);
    wire [W-1:0] s1c = csa_sum  (rows1[6], rows1[7], rows1[8]);
    wire [W-1:0] c1c = csa_carry(rows1[6], rows1[7], rows1[8]);
    wire [W-1:0] s2a = csa_sum  (s1a, c1a, s1b);
    wire [W-1:0] c2a = csa_carry(s1a, c1a, s1b);
    wire [W-1:0] s2b = csa_sum  (c1b, s1c, c1c);
    wire [W-1:0] c2b = csa_carry(c1b, s1c, c1c);
    wire [W-1:0] s3a = csa_sum  (s2a, c2a, s2b);
    wire [W-1:0] c3a = csa_carry(s2a, c2a, s2b);
    wire [W-1:0] s3b = csa_sum  (c2b, rows1[9], {W{1'b0}});
    wire [W-1:0] c3b = csa_carry(c2b, rows1[9], {W{1'b0}});
    wire [W-1:0] s4a = csa_sum  (s3a, c3a, s3b);
    wire [W-1:0] c4a = csa_carry(s3a, c3a, s3b);
    wire [W-1:0] s5a = csa_sum  (s4a, c4a, c3b);
    wire [W-1:0] c5a = csa_carry(s4a, c4a, c3b);

    reg [W-1:0] sum1_q;
    reg [W-1:0] carry1_q;

    always @(posedge clk) begin
        sum1_q <= s5a;
        carry1_q <= c5a;
    end

    // STAGE 4: t = rnd(m * seed, 17)
    /* verilator lint_off UNUSEDSIGNAL */
    reg  [W-1:0] product1_q;            // m * seed + 2^16, t in bits 33:17
    /* verilator lint_on UNUSEDSIGNAL */
    reg  [6:0]   pos_q;

    always @(posedge clk) begin
        product1_q <= sum1_q + carry1_q;
        pos_q <= (one_q[6:0] | two_q[6:0]) & ~neg_q;
    end

    // STAGE 5: seed * (2^17 - t) + 2^15 IN CARRY-SAVE FORM
    wire [16:0] t = product1_q[33:17];
    wire [8:0]  one4_digit = {1'b1, one_q};
    wire [8:0]  two4_digit = {1'b0, two_q};
    wire [8:0]  pos4_digit = {2'b10, pos_q};

    // The Booth digits of the seed multiply -t, so a row is inverted when its digit is positive.
    reg [W-1:0] rows2 [0:9];
    reg [W-1:0] mag2;
    integer q;

    always @(*) begin
        for (q = 0; q < 9; q = q + 1) begin
            mag2 = one4_digit[q] ? {{(W-17){1'b0}}, t}
                 : two4_digit[q] ? {{(W-18){1'b0}}, t, 1'b0}
                 : {W{1'b0}};
            rows2[q] = (mag2 ^ {W{pos4_digit[q]}}) << (2 * q);
            if (q > 0)
                rows2[q][2*q-2] = pos4_digit[q-1];
        end
        rows2[9] = {{(W-33){1'b0}}, seed_q, pos4_digit[8], 1'b1, 15'd0};
    end

    wire [W-1:0] u1a = csa_sum  (rows2[0], rows2[1], rows2[2]);
    wire [W-1:0] v1a = csa_carry(rows2[0], rows2[1], rows2[2]);
    wire [W-1:0] u1b = csa_sum  (rows2[3], rows2[4], rows2[5]);
    wire [W-1:0] v1b = csa_carry(rows2[3], rows2[4], rows2[5]);
    wire [W-1:0] u1c = csa_sum  (rows2[6], rows2[7], rows2[8]);
    wire [W-1:0] v1c = csa_carry(rows2[6], rows2[7], rows2[8]);
    wire [W-1:0] u2a = csa_sum  (u1a, v1a, u1b);
    wire [W-1:0] v2a = csa_carry(u1a, v1a, u1b);
    wire [W-1:0] u2b = csa_sum  (v1b, u1c, v1c);
    wire [W-1:0] v2b = csa_carry(v1b, u1c, v1c);
    wire [W-1:0] u3a = csa_sum  (u2a, v2a, u2b);
    wire [W-1:0] v3a = csa_carry(u2a, v2a, u2b);
    wire [W-1:0] u3b = csa_sum  (v2b, rows2[9], {W{1'b0}});
    wire [W-1:0] v3b = csa_carry(v2b, rows2[9], {W{1'b0}});
    wire [W-1:0] u4a = csa_sum  (u3a, v3a, u3b);
    wire [W-1:0] v4a = csa_carry(u3a, v3a, u3b);
    wire [W-1:0] u5a = csa_sum  (u4a, v4a, v3b);
    wire [W-1:0] v5a = csa_carry(u4a, v4a, v3b);

    reg [W-1:0] sum2_q;
    reg [W-1:0] carry2_q;

    always @(posedge clk) begin
        sum2_q <= u5a;
        carry2_q <= v5a;
    end

    // STAGE 6: R = rnd(seed * (2^17 - t), 16)
    /* verilator lint_off UNUSEDSIGNAL */
    reg [W-1:0] product2_q;             // R in bits 31:16
    /* verilator lint_on UNUSEDSIGNAL */

    assign out_recip = product2_q[31:16];

    always @(posedge clk) begin
        if (reset)
            out_valid <= 1'b0;
        else
            out_valid <= valid_q[4];
    end

    always @(posedge clk) begin
        product2_q <= sum2_q + carry2_q;
    end

endmodule
