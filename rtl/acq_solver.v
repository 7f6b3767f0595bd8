// Least-squares solver of the equalizer taps, from the matrix load to the rounded taps.
module acq_solver #(
    parameter CORR_LANES = 2
) (
    input                          clk,
    input                          reset,
    input                          start,
    input  [CORR_LANES*32*24-1:0]  lags,
    input  [3:0]                   cfg_load,
    input  [2:0]                   cfg_tap_shift,
    output reg                     done,
    input                          tap_load,
    output [159:0]                 dsp_tap,
    output                         saturated,
    output reg                     pivot_floor,
    output [5:0]                   exponent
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
    localparam A_ZERO   = 3'd7;

    localparam B_BANK  = 2'd0;
    localparam B_LVAL  = 2'd1;
    localparam B_RECIP = 2'd2;
    localparam B_ZERO  = 2'd3;

    localparam PH_START = 4'd0;
    localparam PH_SCALE = 4'd1;
    localparam PH_CLAST = 4'd2;
    localparam PH_CFWD  = 4'd3;
    localparam PH_BULK  = 4'd4;
    localparam PH_DACC  = 4'd5;
    localparam PH_LAST  = 4'd6;
    localparam PH_FWD   = 4'd7;
    localparam PH_BULKL = 4'd8;
    localparam PH_DIAG  = 4'd9;
    localparam PH_DONE  = 4'd10;

    localparam S_IDLE   = 3'd0;
    localparam S_LOAD   = 3'd1;
    localparam S_FACTOR = 3'd2;
    localparam S_DRAIN  = 3'd3;
    localparam S_BACK   = 3'd4;
    localparam S_TAPS   = 3'd5;

    // Operation tag, carried from issue (stage 0) to the result register (stage 9).
    // The operands are taken in stage 3, when the bank read issued in stage 0 has landed.
    localparam T_VALID = 0;
    localparam T_KIND  = 1;             // 3 bits
    localparam T_X     = 4;             // 2 bits
    localparam T_ACC   = 6;             // 4 bits
    localparam T_ASEL  = 10;            // 3 bits
    localparam T_BSEL  = 13;            // 2 bits
    localparam T_ODD   = 15;
    localparam T_FIRST = 16;
    localparam T_FINAL = 17;
    localparam T_PIVOT = 18;            // 5 bits, half and entry
    localparam T_PAR   = 23;
    localparam T_WR    = 24;
    localparam T_WADDR = 25;            // 6 bits
    localparam T_HBYP  = 31;
    localparam T_RCP   = 32;
    localparam T_ZOUT  = 33;
    localparam T_WOUT  = 34;
    localparam T_ROW   = 35;            // 4 bits
    localparam T_COL   = 39;            // 4 bits
    localparam TAGW    = 43;

    // FOLDED ROW MAP
    // Lane l owns rows l, 7-l, 8+l, 15-l (position x = 0..3). Positions 0 and 3 are in
    // bank 2l, positions 1 and 2 in bank 2l+1. Within a bank the lower row r1 takes
    // entries 0..r1 and the upper row entries r1+1..16. A at entry e, u at 17+e,
    // L at 34+e, and b at 51 (lower row) or 52 (upper row).
    function automatic [3:0] row_of;
        input [1:0] lane;
        input [1:0] x;
        row_of = {x, x[0] ? ~lane : lane};
    endfunction

    function automatic [1:0] lane_of;
        input [2:0] row_low;
        lane_of = row_low[2] ? ~row_low[1:0] : row_low[1:0];
    endfunction

    function automatic odd_bank;
        input [1:0] x;
        odd_bank = x[1] ^ x[0];
    endfunction

    function automatic [5:0] entry;
        input [3:0] row;
        input [3:0] col;
        entry = row[3] ? 6'd16 - {2'b00, row} + {2'b00, col} : {2'b00, col};
    endfunction

    function automatic [2:0] rows_below;
        input [1:0] lane;
        input [4:0] limit;
        integer x;
        begin
            rows_below = 3'd0;
            for (x = 0; x < 4; x = x + 1)
                if ({1'b0, row_of(lane, x[1:0])} < limit)
                    rows_below = rows_below + 3'd1;
        end
    endfunction

    // CONFIGURATION
    // The configuration is static during a solve, so it is registered here to keep the
    // sequencer's wires out of the loader and rounding stages.
    reg [3:0] cfg_load_q;
    reg [2:0] cfg_tap_shift_q;

    always @(posedge clk) begin
        cfg_load_q <= cfg_load;
        cfg_tap_shift_q <= cfg_tap_shift;
    end

    function automatic bypass_tag;
        input [TAGW-1:0] tag;
        bypass_tag = tag[T_VALID] && tag[T_KIND +: 3] == KIND_LAST && tag[T_HBYP];
    endfunction

    // CONTROL STATE
    reg [2:0] state;
    reg [4:0] slot;                     // factorization column j, 16 for the last diagonal
    reg [4:0] early_count;              // reciprocals that reach a lane's OP stage in time
    reg [4:0] z_count;                  // z entries produced
    reg [3:0] recip_count;
    reg [3:0] reader_count;             // pivot entries read in this slot
    reg [4:0] back_window;              // back substitution window m, at issue time
    reg [2:0] back_cycle;

    wire [3:0]  lane_done;
    wire [3:0]  lane_recent;
    wire [3:0]  lane_bypassing;
    wire [3:0]  lane_writing;
    wire [3:0]  lane_rd_en;
    wire [3:0]  lane_rd_odd;
    wire [23:0] lane_rd_addr;
    wire [3:0]  lane_wr_en;
    wire [3:0]  lane_wr_odd;
    wire [23:0] lane_wr_addr;
    wire [83:0] lane_result;
    wire [3:0]  lane_hbyp;
    wire [3:0]  lane_rcp;
    wire [3:0]  lane_zout;
    wire [3:0]  lane_wout;
    wire [15:0] lane_row;
    wire [15:0] lane_col;
    wire [3:0]  lane_saturated;
    wire [115:0] lane_partial;
    wire [167:0] bank_data;

    wire loader_done;
    wire loader_saturated;
    wire [7:0]   loader_we;
    wire [47:0]  loader_addr;
    wire [167:0] loader_data;

    wire all_done = &lane_done;

    // A lane result that finds its bank busy with a read waits in the bank's write buffer.
    // Reads are held off only while a second result arrives for a full buffer.
    wire [7:0] write_held;
    wire [7:0] write_incoming;
    wire [7:0] bank_forced = write_held & write_incoming;
    wire       drained = ~|lane_recent && ~|lane_writing && ~|write_held;

    // PIVOT ROW READER
    // During slot j the owner of row p = j+1 reads u(p, 0..j-2) into the half p%2 of the
    // broadcast file. u(p, j-1) and u(p, j) reach the file straight from the lanes.
    // The reader's slot constants are registered beside the slot counter, from its next value.
    wire       slot_advance;
    wire [4:0] slot_next = (reset || state == S_LOAD) ? 5'd0 : slot_advance ? slot + 5'd1 : slot;
    wire [3:0] pivot_next = slot_next[3:0] + 4'd1;
    reg  [3:0] pivot_row;
    reg        reader_range;
    reg  [4:0] reader_limit;            // slot - 1, entries to read
    reg  [5:0] reader_base;             // address of u(p, 0)

    always @(posedge clk) begin
        pivot_row <= pivot_next;
        reader_range <= slot_next >= 5'd2 && slot_next <= 5'd14;
        reader_limit <= slot_next - 5'd1;
        reader_base <= 6'd17 + entry(pivot_next, 4'd0);
    end

    wire       reader_slot = (state == S_FACTOR) && reader_range;
    wire [2:0] reader_bank = {lane_of(pivot_row[2:0]), odd_bank(pivot_row[3:2])};
    wire       reader_finished = !reader_slot || {1'b0, reader_count} >= reader_limit;
    wire       reader_blocked = bank_forced[reader_bank];
    wire       reader_go = !reader_finished && !reader_blocked;
    wire [5:0] reader_addr = reader_base + {2'b00, reader_count};

    reg [2:0] reader_valid_q;
    reg [2:0] reader_bank_q [1:3];
    reg [4:0] reader_entry_q [1:3];
    integer stage;

    always @(posedge clk) begin
        if (reset)
            reader_valid_q <= 3'd0;
        else
            reader_valid_q <= {reader_valid_q[1:0], reader_go};
        reader_bank_q[1] <= reader_bank;
        reader_entry_q[1] <= {pivot_row[0], reader_count};
        for (stage = 2; stage <= 3; stage = stage + 1) begin
            reader_bank_q[stage] <= reader_bank_q[stage-1];
            reader_entry_q[stage] <= reader_entry_q[stage-1];
        end
    end

    // SLOT SEQUENCE
    // A pivot entry that reaches the broadcast file from a lane result must land before
    // the first operation of the next slot reads it, so the slot waits for it.
    assign slot_advance = (state == S_FACTOR) && all_done && reader_finished && ~|lane_bypassing
                     && slot <= 5'd15 && early_count > slot;

    // BACK SUBSTITUTION WINDOWS
    // Window m carries CHAIN(m), which turns w(m) into w(m-1), and every term of the
    // target m-2 that needs some w(k) with k >= m. A term must issue by cycle T-4 of a window
    // of T cycles, because the partial sums pass three registers on their way to the next
    // CHAIN, and one CHAIN result reaches the next CHAIN's OP stage only six cycles after
    // its issue. Windows take six, seven or eight cycles for up to two, three or four terms
    // per lane.
    wire [3:0] window_length = (back_window == 5'd17) ? 4'd1
                             : (back_window >= 5'd8) ? 4'd6
                             : (back_window == 5'd2 || back_window == 5'd3) ? 4'd8 : 4'd7;
    wire       back_issue = (state == S_BACK) && back_window != 5'd0;
    wire       window_start = back_issue && back_cycle == 3'd0;

    reg [2:0] window_start_q;
    reg [4:0] window_q [1:3];
    reg       op_window_odd;            // back substitution window seen by the OP stage

    always @(posedge clk) begin
        if (reset)
            window_start_q <= 3'd0;
        else
            window_start_q <= {window_start_q[1:0], window_start};
        window_q[1] <= back_window;
        window_q[2] <= window_q[1];
        window_q[3] <= window_q[2];
        if (window_start_q[2])
            op_window_odd <= window_q[3][0];
    end

    wire        init_valid = window_start_q[2] && window_q[3] >= 5'd2;
    wire [3:0]  init_target = window_q[3][3:0] - 4'd2;

    // MAIN STATE
    reg taps_ready;                     // last tap in the rounding stage
    reg w_new;
    reg [3:0] w_index_q;
    reg [17:0] w_q;

    always @(posedge clk) begin
        if (reset) begin
            state <= S_IDLE;
            slot <= 5'd0;
            back_window <= 5'd0;
            back_cycle <= 3'd0;
            reader_count <= 4'd0;
            taps_ready <= 1'b0;
            done <= 1'b0;
        end else begin
            taps_ready <= (state == S_TAPS) && w_new && w_index_q == 4'd0 && !start;
            done <= taps_ready && !start;
            if (reader_go)
                reader_count <= reader_count + 4'd1;
            case (state)
                S_LOAD: begin
                    slot <= 5'd0;
                    reader_count <= 4'd0;
                    if (loader_done)
                        state <= S_FACTOR;
                end
                S_FACTOR: begin
                    if (slot_advance) begin
                        slot <= slot + 5'd1;
                        reader_count <= 4'd0;
                    end else if (slot == 5'd16 && all_done) begin
                        state <= S_DRAIN;
                    end
                end
                S_DRAIN: begin
                    back_window <= 5'd17;
                    back_cycle <= 3'd0;
                    if (drained)
                        state <= S_BACK;
                end
                S_BACK: begin
                    if ({1'b0, back_cycle} + 4'd1 == window_length) begin
                        back_cycle <= 3'd0;
                        back_window <= back_window - 5'd1;
                        if (back_window == 5'd1)
                            state <= S_TAPS;
                    end else begin
                        back_cycle <= back_cycle + 3'd1;
                    end
                end
                default: begin
                    if (done)
                        state <= S_IDLE;
                end
            endcase
            if (start)
                state <= S_LOAD;
        end
    end

    // SHARED BROADCAST VALUES
    reg  [20:0] pivot_q [0:31];         // two halves of 16 pivot entries
    reg  [20:0] z_q [0:1];
    reg  [15:0] recip_q [0:1];
    reg  [4:0]  recip_shift_q [0:1];
    reg  [28:0] pre_sum_q;              // lane partial sums in carry-save form
    reg  [28:0] pre_carry_q;
    reg  [28:0] pre_q;

    // four partial sums to two
    wire [28:0] partial0 = lane_partial[28:0];
    wire [28:0] partial1 = lane_partial[57:29];
    wire [28:0] partial2 = lane_partial[86:58];
    wire [28:0] partial3 = lane_partial[115:87];
    wire [28:0] partial_xor = partial0 ^ partial1 ^ partial2;
    wire [28:0] partial_maj = {(partial0[27:0] & partial1[27:0]) | (partial0[27:0] & partial2[27:0]) | (partial1[27:0] & partial2[27:0]), 1'b0};
    wire [28:0] pre_sum = partial_xor ^ partial_maj ^ partial3;
    wire [28:0] pre_carry = {(partial_xor[27:0] & partial_maj[27:0]) | (partial_xor[27:0] & partial3[27:0]) | (partial_maj[27:0] & partial3[27:0]), 1'b0};

    wire        recip_early;
    wire        recip_valid;
    wire [15:0] recip_value;
    wire [4:0]  recip_shift;
    wire        recip_floor;

    reg  [20:0] reader_word;
    reg  [20:0] bypass_word [0:1];
    reg  [1:0]  bypass_en;
    reg  [3:0]  bypass_col [0:1];
    reg  [20:0] z_word;
    reg         z_en;
    reg         z_odd;
    reg  [20:0] d_word;
    reg         d_en;
    reg  [17:0] w_word;
    reg         w_en;
    reg  [3:0]  w_col;
    integer n;

    always @(*) begin
        reader_word = bank_data[reader_bank_q[3]*21 +: 21];
        bypass_en = 2'b00;
        z_en = 1'b0;
        d_en = 1'b0;
        w_en = 1'b0;
        bypass_word[0] = 21'd0;
        bypass_word[1] = 21'd0;
        bypass_col[0] = 4'd0;
        bypass_col[1] = 4'd0;
        z_word = 21'd0;
        z_odd = 1'b0;
        d_word = 21'd0;
        w_word = 18'd0;
        w_col = 4'd0;
        for (n = 0; n < 4; n = n + 1) begin
            if (lane_hbyp[n]) begin
                bypass_en[lane_row[n*4]] = 1'b1;
                bypass_word[lane_row[n*4]] = lane_result[n*21 +: 21];
                bypass_col[lane_row[n*4]] = lane_col[n*4 +: 4];
            end
            if (lane_zout[n]) begin
                z_en = 1'b1;
                z_word = lane_result[n*21 +: 21];
                z_odd = lane_row[n*4];
            end
            if (lane_rcp[n]) begin
                d_en = 1'b1;
                d_word = lane_result[n*21 +: 21];
            end
            if (lane_wout[n]) begin
                w_en = 1'b1;
                w_word = lane_result[n*21 +: 18];
                w_col = lane_col[n*4 +: 4];
            end
        end
    end

    always @(posedge clk) begin
        if (z_en)
            z_q[z_odd] <= z_word;
        if (recip_valid) begin
            recip_q[recip_count[0]] <= recip_value;
            recip_shift_q[recip_count[0]] <= recip_shift;
        end
        if (w_en) begin
            w_q <= w_word;
            w_index_q <= w_col;
        end
        pre_sum_q <= pre_sum;
        pre_carry_q <= pre_carry;
        pre_q <= pre_sum_q + pre_carry_q;
    end

    // Loading outlasts every pipeline, so clearing through it also drops the results of an
    // abandoned solve.
    wire flush = start || state == S_LOAD;

    always @(posedge clk) begin
        if (reset | flush) begin
            early_count <= 5'd0;
            z_count <= 5'd0;
            recip_count <= 4'd0;
            pivot_floor <= 1'b0;
            w_new <= 1'b0;
        end else begin
            if (recip_early)
                early_count <= early_count + 5'd1;
            if (z_en)
                z_count <= z_count + 5'd1;
            if (recip_valid)
                recip_count <= recip_count + 4'd1;
            if (recip_floor)
                pivot_floor <= 1'b1;
            w_new <= w_en;
        end
    end

    genvar e;
    generate
        for (e = 0; e < 32; e = e + 1) begin : gen_pivot
            localparam [4:0] ENTRY = e;

            always @(posedge clk) begin
                if (reader_valid_q[2] && reader_entry_q[3] == ENTRY)
                    pivot_q[e] <= reader_word;
                if (bypass_en[ENTRY[4]] && bypass_col[ENTRY[4]] == ENTRY[3:0])
                    pivot_q[e] <= bypass_word[ENTRY[4]];
            end
        end
    endgenerate

    acq_reciprocal u_reciprocal (
        .clk         (clk),
        .reset       (reset),
        .in_valid    (d_en),
        .in_pivot    (d_word),
        .early_valid (recip_early),
        .out_valid   (recip_valid),
        .out_recip   (recip_value),
        .out_shift   (recip_shift),
        .floor_hit   (recip_floor)
    );

    // CHAIN(m) reaches its OP stage in the cycle w(m) leaves the previous lane, so the newest
    // w is forwarded ahead of its broadcast register.
    wire [17:0] w_newest = w_en ? w_word : w_q;

    // LANES
    genvar l;
    generate
        for (l = 0; l < 4; l = l + 1) begin : gen_lane
            localparam [1:0] LANE = l;

            reg  [3:0] phase_q;
            reg  [1:0] x_q;
            reg  [3:0] k_q;
            reg  [TAGW-1:0] tag_q [1:9];

            // Slot j runs the SCALE of every own row, then the chain row j (D and z), then
            // the inner-product terms read from the banks, then per row the diagonal term,
            // the entry, the forward term and the inner-product term of the new L.
            wire [4:0] j = slot;
            wire [3:0] jj = slot[3:0];
            wire [3:0] prev_row = jj - 4'd1;
            wire [1:0] diag_x = prev_row[3:2];

            // Slot constants are registered for the coming slot, both candidates computed
            // ahead of the advance decision.
            reg  [2:0] below_j;
            reg  [2:0] below_bulk;
            reg        owns_j;
            reg        has_diag;
            wire [4:0] stay_slot = (state == S_LOAD) ? 5'd0 : slot;
            wire [4:0] step_slot = slot + 5'd1;
            wire [2:0] stay_below = rows_below(LANE, stay_slot);
            wire [2:0] step_below = rows_below(LANE, step_slot);
            wire [2:0] stay_bulk = rows_below(LANE, stay_slot + 5'd2);
            wire [2:0] step_bulk = rows_below(LANE, step_slot + 5'd2);
            wire [2:0] stay_prev = stay_slot[2:0] - 3'd1;
            wire       stay_owns = stay_below < 3'd4 && row_of(LANE, stay_below[1:0]) == stay_slot[3:0];
            wire       step_owns = step_below < 3'd4 && row_of(LANE, step_below[1:0]) == step_slot[3:0];
            wire       stay_diag = stay_slot >= 5'd1 && lane_of(stay_prev) == LANE;
            wire       step_diag = lane_of(slot[2:0]) == LANE;

            always @(posedge clk) begin
                below_j <= slot_advance ? step_below : stay_below;
                below_bulk <= slot_advance ? step_bulk : stay_bulk;
                owns_j <= slot_advance ? step_owns : stay_owns;
                has_diag <= slot_advance ? step_diag : stay_diag;
            end

            wire [2:0] rest_x = below_j + {2'b00, owns_j};
            wire       has_scale = j >= 5'd1 && below_j < 3'd4;
            wire       has_bulk = j >= 5'd2 && below_bulk < 3'd4;

            reg [3:0] rest_phase;
            reg [3:0] bulk_phase;
            reg [1:0] bulk_x;

            always @(*) begin
                if (rest_x < 3'd4)
                    rest_phase = (j >= 5'd1) ? PH_DACC : PH_LAST;
                else if (has_diag)
                    rest_phase = PH_DIAG;
                else
                    rest_phase = PH_DONE;
                bulk_phase = has_bulk ? PH_BULK : rest_phase;
                bulk_x = has_bulk ? below_bulk[1:0] : (rest_x < 3'd4) ? rest_x[1:0] : diag_x;
            end

            // First operation of the slot, from the slot constants. It is decoded in the
            // PH_START cycle and issues from the decode registers a cycle later.
            reg [3:0] phase;
            reg [1:0] x;

            always @(*) begin
                if (has_scale) begin
                    phase = PH_SCALE;
                    x = below_j[1:0];
                end else if (owns_j) begin
                    phase = PH_CLAST;
                    x = below_j[1:0];
                end else begin
                    phase = bulk_phase;
                    x = bulk_x;
                end
            end

            wire [3:0] row = row_of(LANE, x_q);
            wire [3:0] k = k_q;

            // following operation
            reg [3:0] next_phase;
            reg [1:0] next_x;
            reg [3:0] next_k;

            always @(*) begin
                next_phase = PH_DONE;
                next_x = x_q;
                next_k = 4'd0;
                case (phase_q)
                    PH_SCALE: begin
                        if (x_q != 2'd3) begin
                            next_phase = PH_SCALE;
                            next_x = x_q + 2'd1;
                        end else if (owns_j) begin
                            next_phase = PH_CLAST;
                            next_x = below_j[1:0];
                        end else begin
                            next_phase = bulk_phase;
                            next_x = bulk_x;
                        end
                    end
                    PH_CLAST: begin
                        next_phase = PH_CFWD;
                    end
                    PH_CFWD: begin
                        next_phase = bulk_phase;
                        next_x = bulk_x;
                    end
                    PH_BULK: begin
                        if ({1'b0, k} + 5'd2 < j) begin
                            next_phase = PH_BULK;
                            next_k = k + 4'd1;
                        end else if (x_q != 2'd3) begin
                            next_phase = PH_BULK;
                            next_x = x_q + 2'd1;
                        end else begin
                            next_phase = rest_phase;
                            next_x = (rest_x < 3'd4) ? rest_x[1:0] : diag_x;
                        end
                    end
                    PH_DACC: begin
                        next_phase = PH_LAST;
                    end
                    PH_LAST, PH_FWD, PH_BULKL: begin
                        if (phase_q == PH_LAST && j >= 5'd1)
                            next_phase = PH_FWD;
                        else if (phase_q == PH_FWD && {1'b0, row} >= j + 5'd2)
                            next_phase = PH_BULKL;
                        else if (x_q != 2'd3) begin
                            next_phase = (j >= 5'd1) ? PH_DACC : PH_LAST;
                            next_x = x_q + 2'd1;
                        end else if (has_diag) begin
                            next_phase = PH_DIAG;
                            next_x = diag_x;
                        end
                    end
                    default: next_phase = PH_DONE;
                endcase
            end

            // operation loaded into the decode registers
            wire       starting = phase_q == PH_START;
            wire [3:0] dec_phase = starting ? phase : next_phase;
            wire [1:0] dec_x = starting ? x : next_x;
            wire [3:0] dec_k = starting ? 4'd0 : next_k;
            wire [3:0] dec_row = row_of(LANE, dec_x);

            // factorization operation decode
            reg [TAGW-1:0] factor_tag;       // decode of dec_phase, registered below
            reg            rd_en;
            reg            rd_odd;
            reg [5:0]      rd_addr;
            reg            uses_lval;
            reg            uses_hold;
            reg            needs_z;
            reg            needs_reader;

            always @(*) begin
                factor_tag = {TAGW{1'b0}};
                rd_en = 1'b0;
                rd_odd = odd_bank(dec_row[3:2]);
                rd_addr = entry(dec_row, jj);
                uses_lval = 1'b0;
                uses_hold = 1'b0;
                needs_z = 1'b0;
                needs_reader = 1'b0;
                factor_tag[T_X +: 2] = dec_x;
                factor_tag[T_ACC +: 4] = (dec_row == jj) ? {2'b10, dec_x} : {1'b0, jj[0], dec_x};
                factor_tag[T_ODD] = odd_bank(dec_row[3:2]);
                factor_tag[T_PAR] = ~jj[0];
                factor_tag[T_ROW +: 4] = dec_row;
                factor_tag[T_COL +: 4] = jj;
                case (dec_phase)
                    PH_SCALE: begin
                        factor_tag[T_VALID] = 1'b1;
                        factor_tag[T_KIND +: 3] = KIND_SCALE;
                        factor_tag[T_ASEL +: 3] = A_HOLD;
                        factor_tag[T_BSEL +: 2] = B_RECIP;
                        factor_tag[T_WR] = 1'b1;
                        factor_tag[T_WADDR +: 6] = 6'd34 + entry(dec_row, prev_row);
                        uses_hold = 1'b1;
                    end
                    PH_DACC: begin
                        factor_tag[T_VALID] = 1'b1;
                        factor_tag[T_KIND +: 3] = KIND_ACC;
                        factor_tag[T_ACC +: 4] = {2'b10, dec_x};
                        factor_tag[T_ASEL +: 3] = A_HOLD;
                        factor_tag[T_BSEL +: 2] = B_LVAL;
                        uses_lval = 1'b1;
                        uses_hold = 1'b1;
                    end
                    PH_LAST, PH_CLAST: begin
                        factor_tag[T_VALID] = 1'b1;
                        factor_tag[T_KIND +: 3] = KIND_LAST;
                        factor_tag[T_ASEL +: 3] = (j == 5'd0) ? A_ZERO : (dec_row == jj) ? A_HOLD : A_PIVOT;
                        factor_tag[T_BSEL +: 2] = (j == 5'd0) ? B_ZERO : B_LVAL;
                        factor_tag[T_PIVOT +: 5] = {jj[0], prev_row};
                        factor_tag[T_WR] = {1'b0, dec_row} >= j + 5'd3;
                        factor_tag[T_WADDR +: 6] = 6'd17 + entry(dec_row, jj);
                        factor_tag[T_HBYP] = {1'b0, dec_row} == j + 5'd1 || {1'b0, dec_row} == j + 5'd2;
                        factor_tag[T_RCP] = dec_row == jj;
                        rd_en = 1'b1;
                        uses_lval = j != 5'd0;
                        uses_hold = dec_row == jj;
                    end
                    PH_FWD, PH_CFWD: begin
                        factor_tag[T_VALID] = 1'b1;
                        factor_tag[T_KIND +: 3] = KIND_FWD;
                        factor_tag[T_ASEL +: 3] = (j == 5'd0) ? A_ZERO : A_Z;
                        factor_tag[T_BSEL +: 2] = (j == 5'd0) ? B_ZERO : B_LVAL;
                        factor_tag[T_FIRST] = j <= 5'd1;
                        factor_tag[T_FINAL] = dec_row == jj;
                        factor_tag[T_ZOUT] = dec_row == jj;
                        rd_en = j <= 5'd1;
                        rd_addr = dec_row[3] ? 6'd52 : 6'd51;
                        uses_lval = j != 5'd0;
                        needs_z = j != 5'd0;
                    end
                    PH_DIAG: begin
                        factor_tag[T_VALID] = 1'b1;
                        factor_tag[T_KIND +: 3] = KIND_DIAG;
                        factor_tag[T_ASEL +: 3] = A_Z;
                        factor_tag[T_BSEL +: 2] = B_RECIP;
                        needs_z = 1'b1;
                    end
                    PH_BULK: begin
                        factor_tag[T_VALID] = 1'b1;
                        factor_tag[T_KIND +: 3] = KIND_ACC;
                        factor_tag[T_ACC +: 4] = {1'b0, ~jj[0], dec_x};
                        factor_tag[T_ASEL +: 3] = A_PIVOT;
                        factor_tag[T_BSEL +: 2] = B_BANK;
                        factor_tag[T_PIVOT +: 5] = {~jj[0], dec_k};
                        rd_en = 1'b1;
                        rd_addr = 6'd34 + entry(dec_row, dec_k);
                        needs_reader = 1'b1;
                    end
                    PH_BULKL: begin
                        factor_tag[T_VALID] = 1'b1;
                        factor_tag[T_KIND +: 3] = KIND_ACC;
                        factor_tag[T_ACC +: 4] = {1'b0, ~jj[0], dec_x};
                        factor_tag[T_ASEL +: 3] = A_PIVOT;
                        factor_tag[T_BSEL +: 2] = B_LVAL;
                        factor_tag[T_PIVOT +: 5] = {~jj[0], prev_row};
                        uses_lval = 1'b1;
                    end
                    default: factor_tag[T_VALID] = 1'b0;
                endcase
            end

            // back substitution operation decode
            wire       back_chain = (back_window <= 5'd15 && lane_of(back_window[2:0]) == LANE)
                                 || (back_window == 5'd16 && LANE == 2'd0);
            wire [2:0] back_below = rows_below(LANE, back_window);
            wire [3:0] back_term = {2'b00, back_below[1:0]} + {1'b0, back_cycle} - {3'b000, back_chain};
            wire [3:0] back_row = row_of(LANE, back_term[1:0]);
            wire [3:0] back_target = back_window[3:0] - 4'd2;
            reg  [TAGW-1:0] back_tag;
            reg             back_rd;
            reg  [5:0]      back_rd_addr;
            reg             back_rd_odd;

            always @(*) begin
                back_tag = {TAGW{1'b0}};
                back_rd = 1'b0;
                back_rd_addr = 6'd0;
                back_rd_odd = 1'b0;
                if (back_issue && back_chain && back_cycle == 3'd0) begin
                    back_tag[T_VALID] = 1'b1;
                    back_tag[T_KIND +: 3] = KIND_CHAIN;
                    back_tag[T_WOUT] = 1'b1;
                    back_tag[T_COL +: 4] = back_window[3:0] - 4'd1;
                    if (back_window == 5'd16) begin
                        back_tag[T_ASEL +: 3] = A_ZERO;
                        back_tag[T_BSEL +: 2] = B_ZERO;
                    end else begin
                        back_tag[T_ASEL +: 3] = A_WBCAST;
                        back_tag[T_BSEL +: 2] = B_BANK;
                        back_tag[T_ODD] = odd_bank(back_window[3:2]);
                        back_rd = 1'b1;
                        back_rd_odd = odd_bank(back_window[3:2]);
                        back_rd_addr = 6'd34 + entry(back_window[3:0], back_window[3:0] - 4'd1);
                    end
                end else if (back_issue && back_window >= 5'd2 && back_window <= 5'd15
                             && !(back_chain && back_cycle == 3'd0) && back_term <= 4'd3
                             && back_below != 3'd4) begin
                    back_tag[T_VALID] = 1'b1;
                    back_tag[T_KIND +: 3] = KIND_ACC;
                    back_tag[T_X +: 2] = back_term[1:0];
                    back_tag[T_ACC +: 4] = {3'b000, back_window[0]};
                    back_tag[T_ASEL +: 3] = (back_row == back_window[3:0]) ? A_WBCAST : A_LVAL;
                    back_tag[T_BSEL +: 2] = B_BANK;
                    back_tag[T_ODD] = odd_bank(back_row[3:2]);
                    back_rd = 1'b1;
                    back_rd_odd = odd_bank(back_row[3:2]);
                    back_rd_addr = 6'd34 + entry(back_row, back_target);
                end
            end

            // hazards and issue
            reg lval_pending;
            reg hold_pending;
            integer recent;

            always @(*) begin
                lval_pending = 1'b0;
                hold_pending = 1'b0;
                for (recent = 1; recent <= 5; recent = recent + 1) begin
                    if (tag_q[recent][T_VALID] && tag_q[recent][T_X +: 2] == x_q) begin
                        if (tag_q[recent][T_KIND +: 3] == KIND_SCALE)
                            lval_pending = 1'b1;
                        if (tag_q[recent][T_KIND +: 3] == KIND_LAST)
                            hold_pending = 1'b1;
                    end
                end
            end

            reg  [TAGW-1:0] op_tag_q;
            reg             op_rd_en_q;
            reg             op_rd_odd_q;
            reg  [5:0]      op_rd_addr_q;
            reg             op_uses_lval_q;
            reg             op_uses_hold_q;
            reg             op_needs_z_q;
            reg             op_needs_reader_q;

            wire reader_here = reader_go && reader_bank[2:1] == LANE;
            wire bank_blocked = bank_forced[{LANE, op_rd_odd_q}]
                             || (reader_here && reader_bank[0] == op_rd_odd_q);
            wire stall = (op_rd_en_q && bank_blocked)
                      || (op_uses_lval_q && lval_pending)
                      || (op_uses_hold_q && hold_pending)
                      || (op_needs_z_q && z_count < j)
                      || (op_needs_reader_q && reader_count <= k);
            wire factor_issue = (state == S_FACTOR) && phase_q != PH_DONE && !starting && !stall;
            wire [TAGW-1:0] issue_tag = factor_issue ? op_tag_q : back_tag;

            always @(posedge clk) begin
                if (reset) begin
                    phase_q <= PH_DONE;
                    x_q <= 2'd0;
                    k_q <= 4'd0;
                end else if ((state == S_LOAD && loader_done) || slot_advance) begin
                    phase_q <= PH_START;
                end else if (starting || factor_issue) begin
                    phase_q <= dec_phase;
                    x_q <= dec_x;
                    k_q <= dec_k;
                end
            end

            always @(posedge clk) begin
                if (starting || factor_issue) begin
                    op_tag_q <= factor_tag;
                    op_rd_en_q <= rd_en;
                    op_rd_odd_q <= rd_odd;
                    op_rd_addr_q <= rd_addr;
                    op_uses_lval_q <= uses_lval;
                    op_uses_hold_q <= uses_hold;
                    op_needs_z_q <= needs_z;
                    op_needs_reader_q <= needs_reader;
                end
            end

            integer tag_stage;

            always @(posedge clk) begin
                if (reset) begin
                    for (tag_stage = 1; tag_stage <= 9; tag_stage = tag_stage + 1)
                        tag_q[tag_stage][T_VALID] <= 1'b0;
                end else begin
                    tag_q[1] <= issue_tag;
                    for (tag_stage = 2; tag_stage <= 9; tag_stage = tag_stage + 1)
                        tag_q[tag_stage] <= tag_q[tag_stage-1];
                end
            end

            // A lane counts as done in the cycle after it issues its last operation of the slot.
            assign lane_done[l] = (state == S_FACTOR) && phase_q == PH_DONE;
            // The last y reaches its hold register in stage 8, which must be in time for the
            // first back substitution window.
            assign lane_recent[l] = tag_q[1][T_VALID] | tag_q[2][T_VALID] | tag_q[3][T_VALID] | tag_q[4][T_VALID];
            assign lane_bypassing[l] = bypass_tag(tag_q[1]) | bypass_tag(tag_q[2]) | bypass_tag(tag_q[3]) | bypass_tag(tag_q[4]);
            assign lane_writing[l] = (tag_q[4][T_VALID] & tag_q[4][T_WR]) | (tag_q[5][T_VALID] & tag_q[5][T_WR])
                                  | (tag_q[6][T_VALID] & tag_q[6][T_WR]) | (tag_q[7][T_VALID] & tag_q[7][T_WR])
                                  | (tag_q[8][T_VALID] & tag_q[8][T_WR]) | (tag_q[9][T_VALID] & tag_q[9][T_WR]);
            assign lane_rd_en[l] = factor_issue ? op_rd_en_q : back_rd;
            // Address and bank of a read are chosen by state, since they only count with lane_rd_en.
            assign lane_rd_odd[l] = (state == S_FACTOR) ? op_rd_odd_q : back_rd_odd;
            assign lane_rd_addr[l*6 +: 6] = (state == S_FACTOR) ? op_rd_addr_q : back_rd_addr;

            // result routing, stage 9
            wire [TAGW-1:0] result_tag = tag_q[9];
            wire            result_valid = result_tag[T_VALID];
            wire [2:0]      result_kind = result_tag[T_KIND +: 3];

            assign lane_wr_en[l] = result_valid && result_tag[T_WR];
            assign lane_wr_odd[l] = result_tag[T_ODD];
            assign lane_wr_addr[l*6 +: 6] = result_tag[T_WADDR +: 6];
            assign lane_hbyp[l] = result_valid && result_kind == KIND_LAST && result_tag[T_HBYP];
            assign lane_rcp[l] = result_valid && result_kind == KIND_LAST && result_tag[T_RCP];
            assign lane_zout[l] = result_valid && result_kind == KIND_FWD && result_tag[T_ZOUT];
            assign lane_wout[l] = result_valid && result_kind == KIND_CHAIN;
            assign lane_row[l*4 +: 4] = result_tag[T_ROW +: 4];
            assign lane_col[l*4 +: 4] = result_tag[T_COL +: 4];

            // operands, stage 3
            wire [TAGW-1:0] op_tag = tag_q[3];

            acq_mac_lane u_lane (
                .clk            (clk),
                .reset          (reset),
                .clear          (flush),
                .op_valid       (op_tag[T_VALID]),
                .op_kind        (op_tag[T_KIND +: 3]),
                .op_row         (op_tag[T_X +: 2]),
                .op_acc         (op_tag[T_ACC +: 4]),
                .op_a_sel       (op_tag[T_ASEL +: 3]),
                .op_b_sel       (op_tag[T_BSEL +: 2]),
                .op_bank        (op_tag[T_ODD]),
                .op_first       (op_tag[T_FIRST]),
                .op_final       (op_tag[T_FINAL]),
                .bank_even      (bank_data[(2*l)*21 +: 21]),
                .bank_odd       (bank_data[(2*l+1)*21 +: 21]),
                .pivot_value    (pivot_q[op_tag[T_PIVOT +: 5]]),
                .z_value        (z_q[op_tag[T_PAR]]),
                .w_value        (w_newest),
                .recip_value    (recip_q[op_tag[T_PAR]]),
                .recip_shift    (recip_shift_q[op_tag[T_PAR]]),
                .pre_sum        (pre_q),
                .init_valid     (init_valid),
                .init_acc       ({3'b000, window_q[3][0]}),
                .init_hold      (lane_of(init_target[2:0]) == LANE),
                .init_row       (init_target[3:2]),
                .wcap_valid     (w_new && lane_of(w_index_q[2:0]) == LANE),
                .wcap_row       (w_index_q[3:2]),
                .partial_select (~op_window_odd),
                .partial        (lane_partial[l*29 +: 29]),
                .result_q       (lane_result[l*21 +: 21]),
                .saturated      (lane_saturated[l])
            );
        end
    endgenerate

    // BANKS
    genvar g;
    generate
        for (g = 0; g < 8; g = g + 1) begin : gen_bank
            localparam integer LANE = g / 2;
            localparam ODD = (g % 2) == 1;

            wire incoming = lane_wr_en[LANE] && lane_wr_odd[LANE] == ODD;
            wire reader_read = reader_go && reader_bank == g;
            wire lane_read = lane_rd_en[LANE] && lane_rd_odd[LANE] == ODD;
            wire read = reader_read | lane_read;
            wire load_write = (state == S_LOAD) && loader_we[g];

            reg        held_q;
            reg [5:0]  held_addr_q;
            reg [20:0] held_data_q;

            wire write_buffer = held_q && (incoming || !read);
            wire write_direct = !held_q && incoming && !read;
            wire lane_write = write_buffer | write_direct;

            always @(posedge clk) begin
                if (reset)
                    held_q <= 1'b0;
                else
                    held_q <= incoming ? (held_q | read) : (held_q & read);
            end

            always @(posedge clk) begin
                if (incoming && (held_q || read)) begin
                    held_addr_q <= lane_wr_addr[LANE*6 +: 6];
                    held_data_q <= lane_result[LANE*21 +: 21];
                end
            end

            assign write_held[g] = held_q;
            assign write_incoming[g] = incoming;

            // A read never meets a write, since reads wait while a forced write is pending, so
            // the late read decision selects last and the write data does not depend on it.
            wire [5:0] read_address = reader_read ? reader_addr : lane_rd_addr[LANE*6 +: 6];
            wire [5:0] write_address = load_write ? loader_addr[g*6 +: 6]
                                     : held_q ? held_addr_q
                                     : lane_wr_addr[LANE*6 +: 6];
            wire [5:0] address = read ? read_address : write_address;
            wire [20:0] data = load_write ? loader_data[g*21 +: 21]
                             : held_q ? held_data_q
                             : lane_result[LANE*21 +: 21];

            acq_bank u_bank (
                .clk           (clk),
                .reset         (reset),
                .read_request  (read),
                .write_request (load_write | lane_write),
                .address       (address),
                .write_data    (data),
                .rd_data_q     (bank_data[g*21 +: 21])
            );
        end
    endgenerate

    // LOADER AND TAPS
    acq_matrix_loader #(
        .CORR_LANES (CORR_LANES)
    ) u_matrix_loader (
        .clk           (clk),
        .reset         (reset),
        .start         (start),
        .lags          (lags),
        .cfg_load      (cfg_load_q),
        .done          (loader_done),
        .exponent      (exponent),
        .saturated     (loader_saturated),
        .write_request (loader_we),
        .write_address (loader_addr),
        .write_data    (loader_data)
    );

    wire taps_saturated;

    acq_tap_round u_tap_round (
        .clk       (clk),
        .reset     (reset),
        .clear     (flush),
        .w_valid   (w_new),
        .w_index   (w_index_q),
        .w_value   (w_q),
        .tap_shift (cfg_tap_shift_q),
        .tap_load  (tap_load),
        .dsp_tap   (dsp_tap),
        .saturated (taps_saturated)
    );

    assign saturated = loader_saturated | (|lane_saturated) | taps_saturated;

endmodule
