// Solver lane with a two-stage 21x18 Booth multiply, rounding, exact sums and saturation.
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
    input      [4:0]  recip_shift,
    input      [28:0] pre_sum,

    // back substitution partial sums
    input             init_valid,
    input      [3:0]  init_acc,
    input             init_hold,
    input      [1:0]  init_row,
    input             wcap_valid,
    input      [1:0]  wcap_row,
    input             partial_select,
    output     [28:0] partial,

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

    function [W-1:0] csa_sum;
        input [W-1:0] x;
        input [W-1:0] y;
        input [W-1:0] z;
        csa_sum = x ^ y ^ z;
    endfunction

    function [W-1:0] csa_carry;
        input [W-1:0] x;
        input [W-1:0] y;
        input [W-1:0] z;
        csa_carry = ((x & y) | (x & z) | (y & z)) << 1;
    endfunction

    // ROW REGISTERS
    reg [20:0] hold [0:3];              // u of the newest column, later y
    reg [17:0] lval [0:3];              // L of the newest column, later w
    reg [28:0] fwd  [0:3];              // forward substitution sums
    reg [28:0] acc  [0:11];             // entry sums by column parity, diagonal sums at 8..11

    assign partial = acc[{3'b000, partial_select}];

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
    reg [4:0]  shift1_q;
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
        shift1_q <= (op_kind == KIND_SCALE || op_kind == KIND_DIAG) ? recip_shift : 5'd14;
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
    reg [20:0] round_mask;
    integer m;

    always @(*) begin
        for (m = 0; m < 21; m = m + 1)
            round_mask[m] = (m + 1 < shift1_q);
    end

    reg         valid2_q;
    reg [2:0]   kind2_q;
    reg [1:0]   row2_q;
    reg [3:0]   acc2_q;
    reg         first2_q;
    reg         final2_q;
    reg [4:0]   shift2_q;
    reg [W-1:0] sum_q;
    reg [W-1:0] carry_q;
    reg [21:0]  round_q;
    reg         round_in_q;
    reg [20:0]  bankv2_q;
    reg [28:0]  entry_sum_q;            // sum of an entry, read a stage early for LAST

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
        entry_sum_q <= acc[acc1_q];
    end

    // P2: CARRY-PROPAGATE ADD AND BASE OF THE FINISHING SUM
    wire [W-1:0] round_wide = {{(W-22){1'b0}}, round_q};
    wire [W-1:0] s5a = csa_sum  (sum_q, carry_q, round_wide);
    wire [W-1:0] c5a = csa_carry(sum_q, carry_q, round_wide);
    wire [W-1:0] product = s5a + c5a + {{(W-1){1'b0}}, round_in_q};
    wire [28:0]  bank_wide = {{8{bankv2_q[20]}}, bankv2_q};

    reg         valid3_q;
    reg [2:0]   kind3_q;
    reg [1:0]   row3_q;
    reg [3:0]   acc3_q;
    reg         final3_q;
    reg [4:0]   shift3_q;
    reg [W-1:0] product_q;
    reg [28:0]  base_q;
    reg [28:0]  acc_base_q;             // accumulator operand, forwarded from P3
    reg         scaling3_q;
    reg         chain3_q;

    wire        forward_acc;
    wire        forward_zero;
    wire [28:0] accumulated;

    always @(posedge clk) begin
        if (reset)
            valid3_q <= 1'b0;
        else
            valid3_q <= valid2_q;
    end

    always @(posedge clk) begin
        kind3_q <= kind2_q;
        row3_q <= row2_q;
        acc3_q <= acc2_q;
        final3_q <= final2_q;
        shift3_q <= shift2_q;
        scaling3_q <= kind2_q == KIND_SCALE || kind2_q == KIND_DIAG;
        chain3_q <= kind2_q == KIND_CHAIN;
        product_q <= product;
        if (kind2_q == KIND_LAST)
            base_q <= bank_wide + entry_sum_q;
        else if (first2_q)
            base_q <= bank_wide;
        else
            base_q <= fwd[row2_q];
        if (forward_acc)
            acc_base_q <= accumulated;
        else if (forward_zero)
            acc_base_q <= 29'd0;
        else
            acc_base_q <= acc[acc2_q];
    end

    // P3: ACCUMULATION, FINISHING SUMS AND SCALING
    wire [28:0] term = {{4{product_q[W-1]}}, product_q[W-1:14]};
    assign accumulated = acc_base_q - term;
    wire [28:0] finished = (chain3_q ? pre_sum : base_q) - term;
    wire [26:0] scaled = $signed(product_q[W-1:12]) >>> (shift3_q - 5'd12);

    wire        finished_over21 = (finished[28:20] != {9{finished[20]}});
    wire        finished_over18 = (finished[28:17] != {12{finished[17]}});
    wire        scaled_over18 = (scaled[26:17] != {10{scaled[17]}});
    wire [20:0] finished_sat21 = finished_over21 ? {finished[28], {20{~finished[28]}}} : finished[20:0];
    wire [17:0] finished_sat18 = finished_over18 ? {finished[28], {17{~finished[28]}}} : finished[17:0];
    wire [17:0] scaled_sat18 = scaled_over18 ? {scaled[26], {17{~scaled[26]}}} : scaled[17:0];

    wire do_acc   = valid3_q && kind3_q == KIND_ACC;
    wire do_last  = valid3_q && kind3_q == KIND_LAST;
    wire do_fwd   = valid3_q && kind3_q == KIND_FWD;
    wire do_scale = valid3_q && kind3_q == KIND_SCALE;
    wire do_diag  = valid3_q && kind3_q == KIND_DIAG;
    wire do_chain = valid3_q && chain3_q;

    // A sum updated in P3 is read in P2 by the next operation on it.
    assign forward_acc = do_acc && acc3_q == acc2_q;
    assign forward_zero = do_last && acc3_q == acc2_q;

    always @(posedge clk) begin
        if (scaling3_q)
            result_q <= {{3{scaled_sat18[17]}}, scaled_sat18};
        else if (chain3_q)
            result_q <= {{3{finished_sat18[17]}}, finished_sat18};
        else
            result_q <= finished_sat21;
    end

    always @(posedge clk) begin
        if (reset | clear)
            saturated <= 1'b0;
        else if (((do_last | (do_fwd & final3_q)) & finished_over21)
               | ((do_scale | do_diag) & scaled_over18)
               | (do_chain & finished_over18))
            saturated <= 1'b1;
    end

    integer i;

    always @(posedge clk) begin
        if (clear) begin
            for (i = 0; i < 12; i = i + 1)
                acc[i] <= 29'd0;
        end else begin
            if (do_acc)
                acc[acc3_q] <= accumulated;
            if (do_last)
                acc[acc3_q] <= 29'd0;
            if (init_valid)
                acc[init_acc] <= init_hold ? {{8{hold[init_row][20]}}, hold[init_row]} : 29'd0;
        end
    end

    always @(posedge clk) begin
        if (do_last)
            hold[row3_q] <= finished_sat21;
        if (do_diag)
            hold[row3_q] <= {{3{scaled_sat18[17]}}, scaled_sat18};
        if (do_fwd)
            fwd[row3_q] <= finished;
        if (do_scale)
            lval[row3_q] <= scaled_sat18;
        if (wcap_valid)
            lval[wcap_row] <= w_value;
    end

endmodule
