// Least-squares solver of the equalizer taps on a fixed column template, from the matrix load to the rounded taps.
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

    // The wait ahead of the loader brings done to exactly 523 cycles after start, so that
    // dsp_tap_load comes 530 cycles after the last window beat.
    localparam [5:0] WAIT_CYCLES = 6'd6;
    localparam [2:0] DRAIN_CYCLES = 3'd5;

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

    // template operations
    localparam OP_NONE  = 4'd0;
    localparam OP_SCALE = 4'd1;
    localparam OP_LAST  = 4'd2;
    localparam OP_DACC  = 4'd3;
    localparam OP_FWD   = 4'd4;
    localparam OP_BULK  = 4'd5;
    localparam OP_BULKL = 4'd6;
    localparam OP_DIAG  = 4'd7;
    localparam OP_BACK  = 4'd8;

    localparam S_IDLE   = 3'd0;
    localparam S_WAIT   = 3'd1;
    localparam S_LOAD   = 3'd2;
    localparam S_FACTOR = 3'd3;
    localparam S_DRAIN  = 3'd4;
    localparam S_BACK   = 3'd5;
    localparam S_TAPS   = 3'd6;

    localparam P_PRE   = 2'd0;
    localparam P_CHAIN = 2'd1;
    localparam P_TAIL  = 2'd2;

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
        input [3:0] row;
        lane_of = row[2] ? ~row[1:0] : row[1:0];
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

    // Positions, counted down from position 3, that some lane holds at or above row first.
    function automatic [2:0] span;
        input [4:0] first;
        integer lane;
        begin
            span = 3'd0;
            for (lane = 0; lane < 4; lane = lane + 1)
                if (3'd4 - rows_below(lane[1:0], first) > span)
                    span = 3'd4 - rows_below(lane[1:0], first);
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

    wire         loader_done;
    wire         loader_saturated;
    wire [7:0]   loader_we;
    wire [47:0]  loader_addr;
    wire [167:0] loader_data;
    wire [167:0] bank_data;
    wire [83:0]  lane_result;
    wire [3:0]   lane_saturated;
    wire [111:0] lane_partial;

    // SEQUENCE
    reg [2:0] state;
    reg [5:0] wait_count;
    reg [2:0] drain_count;
    reg       loader_start;
    reg [4:0] back_window;
    reg [2:0] back_cycle;
    reg       taps_ready;
    reg       w_new;
    reg [3:0] w_index_q;
    reg [17:0] w_q;

    // SLOT STATE
    // A slot is one column j of the template. Its step counter runs from 0 (scaling of
    // column j-1) to the end of the slot, at least 19 steps, which is the column chain.
    reg [4:0] slot;
    reg [4:0] step;
    reg [1:0] phase;
    reg [2:0] rows_now;                 // positions with a row at or above j
    reg [2:0] rows_next;                // positions with a row at or above j+2
    reg [3:0] block;                    // bank-term block k
    reg [1:0] sub;                      // position within a block
    reg [1:0] part;                     // last term, diagonal term, forward term
    reg [1:0] index;                    // position within a part
    reg [2:0] new_count;                // terms of the new L issued
    reg       diag_done;
    reg [1:0] reader_sub;               // position whose step reads the next block's pivot

    wire [4:0] slot_next = (state == S_FACTOR) ? slot + 5'd1 : 5'd0;
    wire [3:0] pivot_next_row = slot_next[3:0] + 4'd1;
    wire [1:0] partner_next = ~pivot_next_row[3:2];
    wire [2:0] rows_next_next = span(slot_next + 5'd2);
    wire       partner_busy = {1'b0, row_of(lane_of(pivot_next_row), partner_next)} >= slot_next + 5'd2;
    wire [1:0] last_sub_next = rows_next_next[1:0] - 2'd1;

    wire factor = state == S_FACTOR;
    wire final_slot = slot == 5'd16;
    wire bulk_left = slot >= 5'd2 && rows_next != 3'd0 && {1'b0, block} + 5'd1 < slot;
    wire new_left = slot >= 5'd1 && slot <= 5'd13 && new_count < rows_next;
    wire diag_left = slot >= 5'd1 && !diag_done;
    wire in_pre = phase == P_PRE;
    wire in_chain = phase == P_CHAIN;
    wire in_tail = phase == P_TAIL;

    wire do_scale = factor && !final_slot && in_pre && slot >= 5'd1 && {2'b00, step} < {2'b00, rows_now};
    wire do_bulk = factor && bulk_left && ((in_pre && {2'b00, step} >= {2'b00, rows_now}) || in_tail);
    wire do_new = factor && in_tail && !bulk_left && new_left;
    wire do_diag = factor && (final_slot || (in_tail && !bulk_left && !new_left)) && diag_left;
    wire tail_idle = in_tail && !bulk_left && !new_left && !diag_left;
    wire slot_end = factor && (final_slot ? do_diag : (do_diag || tail_idle) && step >= 5'd18);
    wire [1:0] first_x = 2'd0 - rows_now[1:0];
    wire last_index = {1'b0, index} + 3'd1 == rows_now;

    always @(posedge clk) begin
        if (reset || state != S_FACTOR || slot_end) begin
            step <= (state == S_FACTOR) ? 5'd0 : 5'd6;
            phase <= (state == S_FACTOR) ? P_PRE : P_CHAIN;
            block <= 4'd0;
            sub <= 2'd0;
            part <= 2'd0;
            index <= 2'd0;
            new_count <= 3'd0;
            diag_done <= 1'b0;
            rows_now <= span(slot_next);
            rows_next <= rows_next_next;
            reader_sub <= (partner_busy && 2'd3 - last_sub_next == partner_next) ? last_sub_next - 2'd1 : last_sub_next;
        end else begin
            step <= step + 5'd1;
            if (in_pre && step == 5'd5)
                phase <= P_CHAIN;
            if (in_chain) begin
                index <= last_index ? 2'd0 : index + 2'd1;
                if (last_index)
                    part <= part + 2'd1;
                if (last_index && part == 2'd2)
                    phase <= P_TAIL;
            end
            if (do_bulk) begin
                if ({1'b0, sub} + 3'd1 == rows_next) begin
                    sub <= 2'd0;
                    block <= block + 4'd1;
                end else begin
                    sub <= sub + 2'd1;
                end
            end
            if (do_new)
                new_count <= new_count + 3'd1;
            if (do_diag)
                diag_done <= 1'b1;
        end
    end

    // ISSUE WORD
    // Every lane issues the same operation on the same position in each step, if it owns a
    // row there. The word is carried nine stages, to the operand stage (3) and the result (9).
    reg [3:0] issue_op;
    reg [1:0] issue_x;
    reg [3:0] issue_k;

    always @(*) begin
        issue_op = OP_NONE;
        issue_x = 2'd0;
        issue_k = block;
        if (do_scale) begin
            issue_op = OP_SCALE;
            issue_x = first_x + step[1:0];
        end else if (factor && !final_slot && in_chain) begin
            issue_op = (part == 2'd0) ? OP_LAST : (part == 2'd1) ? OP_DACC : OP_FWD;
            issue_x = first_x + index;
        end else if (do_bulk) begin
            issue_op = OP_BULK;
            issue_x = 2'd3 - sub;
        end else if (do_new) begin
            issue_op = OP_BULKL;
            issue_x = 2'd3 - new_count[1:0];
        end else if (do_diag) begin
            issue_op = OP_DIAG;
            issue_x = slot[3:2] - {1'b0, slot[1:0] == 2'd0};
        end else if (state == S_BACK && back_window != 5'd0) begin
            issue_op = OP_BACK;
        end
        if (state == S_BACK) begin
            issue_k = {1'b0, back_cycle};
        end
    end

    wire [4:0] issue_j = (state == S_BACK) ? back_window : slot;

    reg [3:0] op_q [1:9];
    reg [4:0] j_q  [1:9];
    reg [3:0] k_q  [1:9];

    // PIVOT ROW READER
    // Block k of pivot row j+1 is read from its bank a block ahead of its terms, into one of
    // two registers by the parity of k. Block 0 is read in the last scaling step.
    wire [3:0] pivot_row = slot[3:0] + 4'd1;
    wire [2:0] reader_bank = {lane_of(pivot_row), odd_bank(pivot_row[3:2])};
    wire       reader_first = factor && in_pre && slot >= 5'd2 && slot <= 5'd13 && {2'b00, step} + 3'd1 == {2'b00, rows_now};
    wire       reader_more = do_bulk && sub == reader_sub && {1'b0, block} + 5'd2 < slot;
    wire       reader_go = reader_first || reader_more;
    wire [3:0] reader_block = reader_first ? 4'd0 : block + 4'd1;
    wire [5:0] reader_addr = 6'd17 + entry(pivot_row, reader_block);

    reg [2:0] reader_valid_q;
    reg [2:0] reader_bank_q [1:3];
    reg       reader_odd_q [1:3];
    integer stage;

    always @(posedge clk) begin
        if (reset)
            reader_valid_q <= 3'd0;
        else
            reader_valid_q <= {reader_valid_q[1:0], reader_go};
        reader_bank_q[1] <= reader_bank;
        reader_odd_q[1] <= reader_block[0];
        for (stage = 2; stage <= 3; stage = stage + 1) begin
            reader_bank_q[stage] <= reader_bank_q[stage-1];
            reader_odd_q[stage] <= reader_odd_q[stage-1];
        end
    end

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

    // In a window's OP stage, j_q[3] holds the window.
    reg [2:0] window_start_q;
    reg       op_window_odd;            // back substitution window seen by the OP stage

    always @(posedge clk) begin
        if (reset)
            window_start_q <= 3'd0;
        else
            window_start_q <= {window_start_q[1:0], window_start};
        if (window_start_q[2])
            op_window_odd <= j_q[3][0];
    end

    wire        init_valid = window_start_q[2] && j_q[3] >= 5'd2;
    wire [3:0]  init_target = j_q[3][3:0] - 4'd2;

    // MAIN STATE
    always @(posedge clk) begin
        if (reset) begin
            state <= S_IDLE;
            slot <= 5'd0;
            wait_count <= 6'd0;
            drain_count <= 3'd0;
            loader_start <= 1'b0;
            back_window <= 5'd0;
            back_cycle <= 3'd0;
            taps_ready <= 1'b0;
            done <= 1'b0;
        end else begin
            taps_ready <= (state == S_TAPS) && w_new && w_index_q == 4'd0 && !start;
            done <= taps_ready && !start;
            loader_start <= (state == S_WAIT) && wait_count == WAIT_CYCLES && !start;
            case (state)
                S_WAIT: begin
                    wait_count <= wait_count + 6'd1;
                    if (wait_count == WAIT_CYCLES)
                        state <= S_LOAD;
                end
                S_LOAD: begin
                    slot <= 5'd0;
                    if (loader_done)
                        state <= S_FACTOR;
                end
                S_FACTOR: begin
                    if (slot_end) begin
                        slot <= slot + 5'd1;
                        if (final_slot)
                            state <= S_DRAIN;
                    end
                    drain_count <= 3'd0;
                end
                S_DRAIN: begin
                    drain_count <= drain_count + 3'd1;
                    back_window <= 5'd17;
                    back_cycle <= 3'd0;
                    if (drain_count + 3'd1 == DRAIN_CYCLES)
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
            if (start) begin
                state <= S_WAIT;
                wait_count <= 6'd0;
            end
        end
    end

    // WORD PIPELINE
    always @(posedge clk) begin
        if (reset) begin
            for (stage = 1; stage <= 9; stage = stage + 1)
                op_q[stage] <= OP_NONE;
        end else begin
            op_q[1] <= issue_op;
            for (stage = 2; stage <= 9; stage = stage + 1)
                op_q[stage] <= op_q[stage-1];
        end
        j_q[1] <= issue_j;
        k_q[1] <= issue_k;
        for (stage = 2; stage <= 9; stage = stage + 1) begin
            j_q[stage] <= j_q[stage-1];
            k_q[stage] <= k_q[stage-1];
        end
    end

    // SHARED BROADCAST VALUES
    reg  [20:0] pivot_next1;            // u(j+1, j), last terms of the next slot
    reg  [20:0] pivot_next2;            // u(j+2, j), new-L terms of the next slot
    reg  [20:0] pivot_new;              // u(j+1, j-1), new-L terms of this slot
    reg  [20:0] pivot_bulk [0:1];       // u(j+1, k) by the parity of k
    reg  [20:0] z_q [0:1];
    reg  [15:0] recip_q [0:1];
    reg  [3:0]  recip_shift_q [0:1];
    reg  [27:0] pre_sum_q;              // lane partial sums in carry-save form
    reg  [27:0] pre_carry_q;
    reg  [27:0] pre_q;
    reg         recip_odd;              // column parity of the next reciprocal

    // four partial sums to two
    wire [27:0] partial0 = lane_partial[27:0];
    wire [27:0] partial1 = lane_partial[55:28];
    wire [27:0] partial2 = lane_partial[83:56];
    wire [27:0] partial3 = lane_partial[111:84];
    wire [27:0] partial_xor = partial0 ^ partial1 ^ partial2;
    wire [27:0] partial_maj = {(partial0[26:0] & partial1[26:0]) | (partial0[26:0] & partial2[26:0]) | (partial1[26:0] & partial2[26:0]), 1'b0};
    wire [27:0] pre_sum = partial_xor ^ partial_maj ^ partial3;
    wire [27:0] pre_carry = {(partial_xor[26:0] & partial_maj[26:0]) | (partial_xor[26:0] & partial3[26:0]) | (partial_maj[26:0] & partial3[26:0]), 1'b0};

    wire        recip_valid;
    wire [15:0] recip_value;
    wire [3:0]  recip_shift;
    wire        recip_floor;

    // RESULT ROUTING
    // Results leave the lanes in stage 9. Each lane decodes its own from the word and its row.
    wire [3:0] res_op = op_q[9];
    wire [4:0] res_j = j_q[9];
    wire [3:0] lane_rcp;
    wire [3:0] lane_next1;
    wire [3:0] lane_next2;
    wire [3:0] lane_zout;
    wire [3:0] lane_wout;
    wire [3:0] lane_wr_en;
    wire [3:0] lane_wr_odd;
    wire [23:0] lane_wr_addr;
    wire [3:0] lane_rd_en;
    wire [3:0] lane_rd_odd;
    wire [23:0] lane_rd_addr;

    reg  [20:0] d_word;
    reg         d_en;
    reg  [20:0] z_word;
    reg         z_en;
    reg  [17:0] w_word;
    reg         w_en;
    integer n;

    always @(*) begin
        d_en = 1'b0;
        z_en = 1'b0;
        w_en = 1'b0;
        d_word = 21'd0;
        z_word = 21'd0;
        w_word = 18'd0;
        for (n = 0; n < 4; n = n + 1) begin
            if (lane_rcp[n]) begin
                d_en = 1'b1;
                d_word = lane_result[n*21 +: 21];
            end
            if (lane_zout[n]) begin
                z_en = 1'b1;
                z_word = lane_result[n*21 +: 21];
            end
            if (lane_wout[n]) begin
                w_en = 1'b1;
                w_word = lane_result[n*21 +: 18];
            end
        end
    end

    always @(posedge clk) begin
        for (n = 0; n < 4; n = n + 1) begin
            if (lane_next1[n])
                pivot_next1 <= lane_result[n*21 +: 21];
            if (lane_next2[n])
                pivot_next2 <= lane_result[n*21 +: 21];
        end
        if (factor && in_pre && step == 5'd3)
            pivot_new <= pivot_next2;
        if (reader_valid_q[2])
            pivot_bulk[reader_odd_q[3]] <= bank_data[reader_bank_q[3]*21 +: 21];
        if (z_en)
            z_q[res_j[0]] <= z_word;
        if (recip_valid) begin
            recip_q[recip_odd] <= recip_value;
            recip_shift_q[recip_odd] <= recip_shift;
        end
        if (w_en) begin
            w_q <= w_word;
            w_index_q <= res_j[3:0] - 4'd1;
        end
        pre_sum_q <= pre_sum;
        pre_carry_q <= pre_carry;
        pre_q <= pre_sum_q + pre_carry_q;
    end

    // Loading outlasts every pipeline, so clearing through it also drops the results of an
    // abandoned solve.
    wire flush = start || state == S_WAIT || state == S_LOAD;

    always @(posedge clk) begin
        if (reset | flush) begin
            recip_odd <= 1'b0;
            pivot_floor <= 1'b0;
            w_new <= 1'b0;
        end else begin
            if (recip_valid)
                recip_odd <= ~recip_odd;
            if (recip_floor)
                pivot_floor <= 1'b1;
            w_new <= w_en;
        end
    end

    acq_reciprocal u_reciprocal (
        .clk         (clk),
        .reset       (reset),
        .in_valid    (d_en),
        .in_pivot    (d_word),
        .early_valid (),
        .out_valid   (recip_valid),
        .out_recip   (recip_value),
        .out_shift   (recip_shift),
        .floor_hit   (recip_floor)
    );

    // CHAIN(m) reaches its OP stage in the cycle w(m) leaves the previous lane, so the newest
    // w is forwarded ahead of its broadcast register.
    wire [17:0] w_newest = w_en ? w_word : w_q;

    // operands shared by every lane in the operand stage
    wire [3:0]  opd_op = op_q[3];
    wire [4:0]  opd_j = j_q[3];
    wire [20:0] pivot_value = (opd_op == OP_LAST) ? pivot_next1
                            : (opd_op == OP_BULKL) ? pivot_new
                            : pivot_bulk[k_q[3][0]];

    // LANES
    genvar l;
    generate
        for (l = 0; l < 4; l = l + 1) begin : gen_lane
            localparam [1:0] LANE = l;

            // issue: which position this lane works on, if any
            wire [2:0] back_below = rows_below(LANE, back_window);
            wire       back_chain = (back_window <= 5'd15 && lane_of(back_window[3:0]) == LANE)
                                 || (back_window == 5'd16 && LANE == 2'd0);
            wire [3:0] back_term = {2'b00, back_below[1:0]} + {1'b0, back_cycle} - {3'b000, back_chain};
            wire       back_lead = back_chain && back_cycle == 3'd0;
            wire [1:0] lane_x = (issue_op == OP_BACK) ? (back_lead ? back_window[3:2] : back_term[1:0]) : issue_x;
            wire [3:0] lane_row = row_of(LANE, lane_x);
            reg        lane_active;

            always @(*) begin
                case (issue_op)
                    OP_SCALE, OP_LAST, OP_FWD: lane_active = {1'b0, lane_row} >= slot;
                    OP_DACC:                   lane_active = slot >= 5'd1 && {1'b0, lane_row} > slot;
                    OP_BULK, OP_BULKL:         lane_active = {1'b0, lane_row} >= slot + 5'd2;
                    OP_DIAG:                   lane_active = lane_of(slot[3:0] - 4'd1) == LANE;
                    OP_BACK:                   lane_active = back_lead
                                                          || (back_window >= 5'd2 && back_window <= 5'd15
                                                              && back_term <= 4'd3 && back_below != 3'd4);
                    default:                   lane_active = 1'b0;
                endcase
            end

            // bank read of the issue stage
            reg       rd_en;
            reg [5:0] rd_addr;

            always @(*) begin
                rd_en = 1'b0;
                rd_addr = 6'd34 + entry(lane_row, issue_k);
                case (issue_op)
                    OP_LAST: begin
                        rd_en = 1'b1;
                        rd_addr = entry(lane_row, slot[3:0]);
                    end
                    OP_FWD: begin
                        rd_en = slot == 5'd0;
                        rd_addr = lane_row[3] ? 6'd52 : 6'd51;
                    end
                    OP_BULK: rd_en = 1'b1;
                    OP_BACK: begin
                        rd_en = !(back_lead && back_window == 5'd16);
                        rd_addr = 6'd34 + entry(lane_row, back_lead ? back_window[3:0] - 4'd1 : back_window[3:0] - 4'd2);
                    end
                    default: rd_en = 1'b0;
                endcase
            end

            assign lane_rd_en[l] = lane_active && rd_en;
            assign lane_rd_odd[l] = odd_bank(lane_x);
            assign lane_rd_addr[l*6 +: 6] = rd_addr;

            // per-lane position and flags, carried with the word
            reg       active_q [1:9];
            reg       chain_q [1:9];
            reg [1:0] x_q [1:9];
            integer lane_stage;

            always @(posedge clk) begin
                if (reset) begin
                    for (lane_stage = 1; lane_stage <= 9; lane_stage = lane_stage + 1)
                        active_q[lane_stage] <= 1'b0;
                end else begin
                    active_q[1] <= lane_active;
                    for (lane_stage = 2; lane_stage <= 9; lane_stage = lane_stage + 1)
                        active_q[lane_stage] <= active_q[lane_stage-1];
                end
                chain_q[1] <= back_lead;
                x_q[1] <= lane_x;
                for (lane_stage = 2; lane_stage <= 9; lane_stage = lane_stage + 1) begin
                    chain_q[lane_stage] <= chain_q[lane_stage-1];
                    x_q[lane_stage] <= x_q[lane_stage-1];
                end
            end

            // operand stage decode
            wire [1:0] opd_x = x_q[3];
            wire [3:0] opd_row = row_of(LANE, opd_x);
            wire       opd_first_col = opd_j == 5'd0;
            reg  [2:0] op_kind;
            reg  [3:0] op_acc;
            reg  [2:0] op_a_sel;
            reg  [1:0] op_b_sel;
            reg        op_first;
            reg        op_final;

            always @(*) begin
                op_kind = KIND_ACC;
                op_acc = {1'b0, ~opd_j[0], opd_x};
                op_a_sel = A_PIVOT;
                op_b_sel = B_BANK;
                op_first = 1'b0;
                op_final = 1'b0;
                case (opd_op)
                    OP_SCALE: begin
                        op_kind = KIND_SCALE;
                        op_a_sel = A_HOLD;
                        op_b_sel = B_RECIP;
                    end
                    OP_LAST: begin
                        op_kind = KIND_LAST;
                        op_acc = ({1'b0, opd_row} == opd_j) ? {2'b10, opd_x} : {1'b0, opd_j[0], opd_x};
                        op_a_sel = opd_first_col ? A_ZERO : A_PIVOT;
                        op_b_sel = opd_first_col ? B_ZERO : B_LVAL;
                    end
                    OP_DACC: begin
                        op_acc = {2'b10, opd_x};
                        op_a_sel = A_HOLD;
                        op_b_sel = B_LVAL;
                    end
                    OP_FWD: begin
                        op_kind = KIND_FWD;
                        op_a_sel = opd_first_col ? A_ZERO : A_Z;
                        op_b_sel = opd_first_col ? B_ZERO : B_LVAL;
                        op_first = opd_first_col;
                        op_final = {1'b0, opd_row} == opd_j;
                    end
                    OP_BULKL: op_b_sel = B_LVAL;
                    OP_DIAG: begin
                        op_kind = KIND_DIAG;
                        op_a_sel = A_Z;
                        op_b_sel = B_RECIP;
                    end
                    OP_BACK: begin
                        if (chain_q[3]) begin
                            op_kind = KIND_CHAIN;
                            op_a_sel = (opd_j == 5'd16) ? A_ZERO : A_WBCAST;
                            op_b_sel = (opd_j == 5'd16) ? B_ZERO : B_BANK;
                        end else begin
                            op_acc = {3'b000, opd_j[0]};
                            op_a_sel = ({1'b0, opd_row} == opd_j) ? A_WBCAST : A_LVAL;
                        end
                    end
                    default: op_kind = KIND_ACC;
                endcase
            end

            // result stage decode
            wire [3:0] res_row = row_of(LANE, x_q[9]);
            wire       res_valid = active_q[9];
            wire       res_last = res_valid && res_op == OP_LAST;

            assign lane_rcp[l] = res_last && {1'b0, res_row} == res_j;
            assign lane_next1[l] = res_last && {1'b0, res_row} == res_j + 5'd1;
            assign lane_next2[l] = res_last && {1'b0, res_row} == res_j + 5'd2;
            assign lane_zout[l] = res_valid && res_op == OP_FWD && {1'b0, res_row} == res_j;
            assign lane_wout[l] = res_valid && res_op == OP_BACK && chain_q[9];
            assign lane_wr_en[l] = (res_valid && res_op == OP_SCALE) || (res_last && {1'b0, res_row} >= res_j + 5'd3);
            assign lane_wr_odd[l] = odd_bank(x_q[9]);
            assign lane_wr_addr[l*6 +: 6] = (res_op == OP_SCALE) ? 6'd34 + entry(res_row, res_j[3:0] - 4'd1)
                                                               : 6'd17 + entry(res_row, res_j[3:0]);

            acq_mac_lane u_lane (
                .clk            (clk),
                .reset          (reset),
                .clear          (flush),
                .op_valid       (active_q[3] && opd_op != OP_NONE),
                .op_kind        (op_kind),
                .op_row         (opd_x),
                .op_acc         (op_acc),
                .op_a_sel       (op_a_sel),
                .op_b_sel       (op_b_sel),
                .op_bank        (odd_bank(opd_x)),
                .op_first       (op_first),
                .op_final       (op_final),
                .bank_even      (bank_data[(2*l)*21 +: 21]),
                .bank_odd       (bank_data[(2*l+1)*21 +: 21]),
                .pivot_value    (pivot_value),
                .z_value        (z_q[~opd_j[0]]),
                .w_value        (w_newest),
                .recip_value    (recip_q[~opd_j[0]]),
                .recip_shift    (recip_shift_q[~opd_j[0]]),
                .pre_sum        (pre_q),
                .init_valid     (init_valid),
                .init_odd       (j_q[3][0]),
                .init_hold      (lane_of(init_target) == LANE),
                .init_row       (init_target[3:2]),
                .wcap_valid     (w_new && lane_of(w_index_q) == LANE),
                .wcap_row       (w_index_q[3:2]),
                .partial_select (~op_window_odd),
                .partial        (lane_partial[l*28 +: 28]),
                .result_q       (lane_result[l*21 +: 21]),
                .saturated      (lane_saturated[l])
            );
        end
    endgenerate

    // BANKS
    // A lane result that finds its bank busy with a read waits in the bank's write buffer for
    // the next cycle without a read. The template never sends a second result while one
    // waits and the bank is read.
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

            // one read and at most one waiting write per bank
            always @(posedge clk) begin
                assert (reset || !(reader_read && lane_read));
                assert (reset || !(held_q && incoming && read));
            end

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
                .write_request (load_write | (lane_write && !read)),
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
        .start         (loader_start),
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
