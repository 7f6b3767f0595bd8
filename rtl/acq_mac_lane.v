// Solver lane with a pipelined 21x18 Booth multiply, rounding, exact sums and saturation.
module acq_mac_lane (
    input             clk,
    input             reset,
    input             clear,

    // operation, valid in its OP cycle
    input             op_valid,
    input      [2:0]  op_kind,
    input      [1:0]  op_row,
    input      [3:0]  op_acc,
    input      [2:0]  op_a_sel,
    input      [1:0]  op_b_sel,
    input             op_bank,
    input             op_first,
    input             op_final,

    // operand sources
    input      [20:0] bank_even,
    input      [20:0] bank_odd,
    input      [20:0] pivot_value,
    input      [20:0] z_value,
    input      [17:0] w_value,
    input      [15:0] recip_value,
    input      [3:0]  recip_shift,      // bD - 10
    input      [27:0] pre_sum,

    // back substitution partial sums
    input             init_valid,
    input             init_odd,         // back substitution sum 1, else sum 0
    input             init_hold,
    input      [1:0]  init_row,
    input             wcap_valid,
    input      [1:0]  wcap_row,
    input             partial_select,
    output reg [27:0] partial,

    output reg [20:0] result_q,
    output reg        saturated
);

    localparam KIND_ACC   = 3'd0;
    localparam KIND_LAST  = 3'd1;
    localparam KIND_FWD   = 3'd2;
    localparam KIND_SCALE = 3'd3;
    localparam KIND_DIAG  = 3'd4;
    localparam KIND_CHAIN = 3'd5;

    localparam A_PIVOT  = 3'd0;
    localparam A_Z      = 3'd1;
    localparam A_HOLD   = 3'd2;
    localparam A_WBCAST = 3'd3;
    localparam A_LVAL   = 3'd4;

    localparam B_BANK  = 2'd0;
    localparam B_LVAL  = 2'd1;
    localparam B_RECIP = 2'd2;

    localparam W = 39;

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

    // ROW REGISTERS
    // A term is at most 2^23 in size and a sum has at most 15 terms and one 21-bit entry, so
    // every sum stays within 28 bits and is formed exactly.
    reg [20:0] hold [0:3];              // u of the newest column, later y
    reg [17:0] lval [0:3];              // L of the newest column, later w
    reg [27:0] fwd  [0:3];              // forward substitution sums
    reg [27:0] acc  [0:11];             // entry sums by column parity, diagonal sums at 8..11

    always @(posedge clk) begin
        partial <= partial_select ? acc[1] : acc[0];
    end

    // OP: OPERAND SELECTION
    reg [20:0] a_mux;
    reg [17:0] b_mux;
    wire [20:0] bank_value = op_bank ? bank_odd : bank_even;

    always @(*) begin
        case (op_a_sel)
            A_PIVOT:  a_mux = pivot_value;
            A_Z:      a_mux = z_value;
            A_HOLD:   a_mux = hold[op_row];
            A_WBCAST: a_mux = {{3{w_value[17]}}, w_value};
            A_LVAL:   a_mux = {{3{lval[op_row][17]}}, lval[op_row]};
            default:  a_mux = 21'd0;
        endcase
        case (op_b_sel)
            B_BANK:  b_mux = bank_value[17:0];
            B_LVAL:  b_mux = lval[op_row];
            B_RECIP: b_mux = {2'b00, recip_value};
            default: b_mux = 18'd0;
        endcase
    end

    reg        valid1_q;
    reg [2:0]  kind1_q;
    reg [1:0]  row1_q;
    reg [3:0]  acc1_q;
    reg        first1_q;
    reg        final1_q;
    reg [3:0]  shift1_q;               // rounding shift less 12
    reg [20:0] a_q;
    reg [17:0] b_q;
    reg [20:0] bankv1_q;

    always @(posedge clk) begin
        if (reset)
            valid1_q <= 1'b0;
        else
            valid1_q <= op_valid;
    end

    always @(posedge clk) begin
        kind1_q <= op_kind;
        row1_q <= op_row;
        acc1_q <= op_acc;
        first1_q <= op_first;
        final1_q <= op_final;
        shift1_q <= (op_kind == KIND_SCALE || op_kind == KIND_DIAG) ? recip_shift : 4'd2;
        a_q <= a_mux;
        b_q <= b_mux;
        bankv1_q <= bank_value;
    end

    // P1: BOOTH PARTIAL PRODUCTS AND CARRY-SAVE TREE
    wire [18:0] b_ext = {b_q, 1'b0};
    wire [W-1:0] a_wide = {{(W-21){a_q[20]}}, a_q};
    reg  [W-1:0] rows [0:8];
    reg  [W-1:0] mag;
    reg  [8:0]   neg;
    reg          one;
    reg          two;
    integer k;

    always @(*) begin
        for (k = 0; k < 9; k = k + 1) begin
            one = b_ext[2*k+1] ^ b_ext[2*k];
            two = (b_ext[2*k+2] & ~b_ext[2*k+1] & ~b_ext[2*k])
                | (~b_ext[2*k+2] & b_ext[2*k+1] & b_ext[2*k]);
            neg[k] = b_ext[2*k+2];
            mag = one ? a_wide : two ? (a_wide << 1) : {W{1'b0}};
            rows[k] = (mag ^ {W{neg[k]}}) << (2 * k);
            if (k > 0)
                rows[k][2*k-2] = neg[k-1];
        end
    end

    wire [W-1:0] s1a = csa_sum  (rows[0], rows[1], rows[2]);
    wire [W-1:0] c1a = csa_carry(rows[0], rows[1], rows[2]);
    wire [W-1:0] s1b = csa_sum  (rows[3], rows[4], rows[5]);
    wire [W-1:0] c1b = csa_carry(rows[3], rows[4], rows[5]);
    wire [W-1:0] s1c = csa_sum  (rows[6], rows[7], rows[8]);
    wire [W-1:0] c1c = csa_carry(rows[6], rows[7], rows[8]);
    wire [W-1:0] s2a = csa_sum  (s1a, c1a, s1b);
    wire [W-1:0] c2a = csa_carry(s1a, c1a, s1b);
    wire [W-1:0] s2b = csa_sum  (c1b, s1c, c1c);
    wire [W-1:0] c2b = csa_carry(c1b, s1c, c1c);
    wire [W-1:0] s3a = csa_sum  (s2a, c2a, s2b);
    wire [W-1:0] c3a = csa_carry(s2a, c2a, s2b);
    wire [W-1:0] s4a = csa_sum  (s3a, c3a, c2b);
    wire [W-1:0] c4a = csa_carry(s3a, c3a, c2b);

    // Rounding to nearest with ties away from zero adds 2^(s-1) - 1, plus one unless the
    // product is negative. The correction bit of the top Booth row rides on the same word.
    wire [4:0] round_shift = 5'd12 + {1'b0, shift1_q};
    reg [20:0] round_mask;
    integer m;

    always @(*) begin
        for (m = 0; m < 21; m = m + 1)
            round_mask[m] = (m + 1 < round_shift);
    end

    reg         valid2_q;
    reg [2:0]   kind2_q;
    reg [1:0]   row2_q;
    reg [3:0]   acc2_q;
    reg         first2_q;
    reg         final2_q;
    reg [3:0]   shift2_q;
    reg [W-1:0] sum_q;
    reg [W-1:0] carry_q;
    reg [21:0]  round_q;
    reg         round_in_q;
    reg [20:0]  bankv2_q;
    // Sum indices run to 11 only, so the read decodes three or two bits.
    wire [27:0] acc_port = acc2_q[3] ? acc[{2'b10, acc2_q[1:0]}] : acc[{1'b0, acc2_q[2:0]}];

    always @(posedge clk) begin
        if (reset)
            valid2_q <= 1'b0;
        else
            valid2_q <= valid1_q;
    end

    always @(posedge clk) begin
        kind2_q <= kind1_q;
        row2_q <= row1_q;
        acc2_q <= acc1_q;
        first2_q <= first1_q;
        final2_q <= final1_q;
        shift2_q <= shift1_q;
        sum_q <= s4a;
        carry_q <= c4a;
        round_q <= {1'b0, round_mask} + {5'd0, neg[8], 16'd0};
        round_in_q <= ~(a_q[20] ^ b_q[17]);
        bankv2_q <= bankv1_q;
    end

    // P2: ROUNDING TERM AND LOW HALF OF THE CARRY-PROPAGATE ADD
    // The 39-bit add is split at bit 17 over P2 and P2H, where the high half has the shorter
    // path. Bits below 12 of the product only feed the carry, so they are not kept.
    wire [W-1:0] round_wide = {{(W-22){1'b0}}, round_q};
    wire [W-1:0] s5a = csa_sum  (sum_q, carry_q, round_wide);
    wire [W-1:0] c5a = csa_carry(sum_q, carry_q, round_wide);
    /* verilator lint_off UNUSEDSIGNAL */
    wire [17:0]  low_sum = {1'b0, s5a[16:0]} + {1'b0, c5a[16:0]} + {17'd0, round_in_q};
    /* verilator lint_on UNUSEDSIGNAL */

    reg          valid2h_q;
    reg [2:0]    kind2h_q;
    reg [1:0]    row2h_q;
    reg [3:0]    acc2h_q;
    reg          first2h_q;
    reg          final2h_q;
    reg [3:0]    shift2h_q;
    reg [20:0]   bankv2h_q;
    reg [W-1:17] high_sum_q;
    reg [W-1:17] high_carry_q;
    reg          low_carry_q;
    reg [16:12]  low_product_q;
    reg [27:0]   acc_read2h_q;          // sum for P2H, with this cycle's writes applied

    always @(posedge clk) begin
        if (reset)
            valid2h_q <= 1'b0;
        else
            valid2h_q <= valid2_q;
    end

    always @(posedge clk) begin
        kind2h_q <= kind2_q;
        row2h_q <= row2_q;
        acc2h_q <= acc2_q;
        first2h_q <= first2_q;
        final2h_q <= final2_q;
        shift2h_q <= shift2_q;
        bankv2h_q <= bankv2_q;
        high_sum_q <= s5a[W-1:17];
        high_carry_q <= c5a[W-1:17];
        low_carry_q <= low_sum[17];
        low_product_q <= low_sum[16:12];
    end

    // P2H: HIGH HALF OF THE ADD AND BASE OF THE SUBTRACT
    wire [W-1:17] high_product = high_sum_q + high_carry_q + {{(W-18){1'b0}}, low_carry_q};
    wire [27:0]   bank_wide = {{7{bankv2h_q[20]}}, bankv2h_q};

    reg         valid3_q;
    reg [2:0]   kind3_q;
    reg [1:0]   row3_q;
    reg [3:0]   acc3_q;
    reg         final3_q;
    reg [3:0]   shift3_q;
    reg [W-1:12] product_q;             // bits 38:12 of the rounded product
    reg [27:0]  base_q;                 // sum, entry or forward sum that the term leaves
    reg         scaling3_q;
    reg         chain3_q;

    // Every sum, entry and forward sum passes one subtract in P3, since a lane has one
    // operation in each stage.
    wire [27:0] term = {{3{product_q[W-1]}}, product_q[W-1:14]};
    wire [27:0] difference = base_q - term;

    wire do_acc   = valid3_q && kind3_q == KIND_ACC;
    wire do_last  = valid3_q && kind3_q == KIND_LAST;
    wire do_fwd   = valid3_q && kind3_q == KIND_FWD;

    // The sums have one read port, in P2. A sum updated in P2 or P2H is forwarded to the next
    // accumulation on it. The template never starts a sum or ends it with a last term while a
    // later operation on it is in P2 or P2H, so only accumulations are forwarded.
    wire        take_difference = kind2h_q == KIND_ACC && do_acc && acc3_q == acc2h_q;
    wire        take_entry = kind2h_q == KIND_LAST;
    wire        take_other = !take_difference && !take_entry;
    wire [27:0] entry_base = bank_wide + acc_read2h_q;
    wire [27:0] other_base = (kind2h_q == KIND_ACC) ? acc_read2h_q : first2h_q ? bank_wide : fwd[row2h_q];

    always @(posedge clk) begin
        acc_read2h_q <= (do_acc && acc3_q == acc2_q) ? difference : acc_port;
    end

    always @(posedge clk) begin
        assert (reset || !(valid2_q && (kind2_q == KIND_ACC || kind2_q == KIND_LAST)
                           && ((init_valid && acc2_q == {3'b000, init_odd}) || (do_last && acc3_q == acc2_q))));
        assert (reset || !(valid2h_q && kind2h_q == KIND_ACC && do_last && acc3_q == acc2h_q));
        assert (reset || !(valid2h_q && kind2h_q == KIND_LAST && do_acc && acc3_q == acc2h_q));
    end

    always @(posedge clk) begin
        if (reset)
            valid3_q <= 1'b0;
        else
            valid3_q <= valid2h_q;
    end

    always @(posedge clk) begin
        kind3_q <= kind2h_q;
        row3_q <= row2h_q;
        acc3_q <= acc2h_q;
        final3_q <= final2h_q;
        shift3_q <= shift2h_q;
        scaling3_q <= kind2h_q == KIND_SCALE || kind2h_q == KIND_DIAG;
        chain3_q <= kind2h_q == KIND_CHAIN;
        product_q <= {high_product, low_product_q};
        // one level of select for each of the two late inputs
        base_q <= ({28{take_difference}} & difference) | ({28{take_entry}} & entry_base) | ({28{take_other}} & other_base);
    end

    // P3: ACCUMULATION, FINISHING SUMS AND SCALING
    // The chain sum has its own subtract, so the select comes after the carry chains.
    wire [27:0] chain_finished = pre_sum - term;
    wire [26:0] scaled = $signed(product_q[W-1:12]) >>> shift3_q;

    // Sum writes take the priority clear, start, last term, accumulation.
    wire [27:0] init_value = init_hold ? {{7{hold[init_row][20]}}, hold[init_row]} : 28'd0;
    wire [11:0] start_hit = {10'd0, init_valid & init_odd, init_valid & ~init_odd};

    function automatic sum_take;
        input       clear_all;
        input       init_hit;
        input       last_hit;
        input       acc_hit;
        sum_take = ~clear_all & ~init_hit & ~last_hit & acc_hit;
    endfunction

    function automatic [27:0] sum_other;
        input        clear_all;
        input        init_hit;
        input [27:0] init_sum;
        input [27:0] kept;
        sum_other = clear_all ? 28'd0 : init_hit ? init_sum : kept;
    endfunction

    reg         valid4_q;
    reg [2:0]   kind4_q;
    reg [1:0]   row4_q;
    reg         final4_q;
    reg         narrow4_q;              // 18-bit result format
    reg [27:0]  finish_q;               // finished sum or scaled product, before the clip

    always @(posedge clk) begin
        if (reset)
            valid4_q <= 1'b0;
        else
            valid4_q <= valid3_q;
    end

    always @(posedge clk) begin
        kind4_q <= kind3_q;
        row4_q <= row3_q;
        final4_q <= final3_q;
        narrow4_q <= scaling3_q | chain3_q;
        finish_q <= scaling3_q ? {scaled[26], scaled} : chain3_q ? chain_finished : difference;
    end

    // P4: CLIP AND RESULT
    // An 18-bit result in range equals its own sign extension to 21 bits, so the three
    // result formats share one select and one clip.
    wire        finish_sign = finish_q[27];
    wire        over21 = (finish_q[27:20] != {8{finish_q[20]}});
    wire        over18 = (finish_q[27:17] != {11{finish_q[17]}});
    wire [20:0] sat21 = over21 ? {finish_sign, {20{~finish_sign}}} : finish_q[20:0];
    wire [17:0] sat18 = over18 ? {finish_sign, {17{~finish_sign}}} : finish_q[17:0];
    wire        result_over = narrow4_q ? over18 : over21;
    wire [20:0] result_limit = {finish_sign, {3{finish_sign ~^ narrow4_q}}, {17{~finish_sign}}};

    wire done_last  = valid4_q && kind4_q == KIND_LAST;
    wire done_fwd   = valid4_q && kind4_q == KIND_FWD;
    wire done_scale = valid4_q && kind4_q == KIND_SCALE;
    wire done_diag  = valid4_q && kind4_q == KIND_DIAG;
    wire done_chain = valid4_q && kind4_q == KIND_CHAIN;

    always @(posedge clk) begin
        result_q <= result_over ? result_limit : finish_q[20:0];
    end

    always @(posedge clk) begin
        if (reset | clear)
            saturated <= 1'b0;
        else if (((done_last | (done_fwd & final4_q)) & over21)
               | ((done_scale | done_diag | done_chain) & over18))
            saturated <= 1'b1;
    end

    integer i;

    always @(posedge clk) begin
        for (i = 0; i < 12; i = i + 1) begin
            if (clear || start_hit[i] || (do_last && acc3_q == i[3:0]) || (do_acc && acc3_q == i[3:0]))
                acc[i] <= sum_take(clear, start_hit[i], do_last && acc3_q == i[3:0], do_acc && acc3_q == i[3:0])
                        ? difference : sum_other(clear, start_hit[i], init_value, 28'd0);
        end
    end

    always @(posedge clk) begin
        if (done_last)
            hold[row4_q] <= sat21;
        if (done_diag)
            hold[row4_q] <= {{3{sat18[17]}}, sat18};
        if (do_fwd)
            fwd[row3_q] <= difference;
        if (done_scale)
            lval[row4_q] <= sat18;
        if (wcap_valid)
            lval[wcap_row] <= w_value;
    end

endmodule
