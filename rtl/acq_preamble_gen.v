// PRBS15 preamble pattern, 48 symbols a beat, aligned to the start position.
module acq_preamble_gen #(
    parameter CORR_LANES = 2
) (
    input             clk,
    input             burst_start,
    input             valid_q,
    input      [14:0] cfg_seed,
    input      [5:0]  position_q,
    output reg [48:0] pattern,      // bit k+1 is the symbol of sample k, bit 0 that of the previous sample 47
    output     [CORR_LANES-1:0] lane_symbols
);

    // Seed bits that sum (mod 2) to sequence bit g[index].
    function [14:0] seed_mask;
        input integer index;
        integer i;
        reg [224:0] window;
        begin
            for (i = 0; i < 15; i = i + 1)
                window[15*i +: 15] = 15'd1 << i;
            for (i = 15; i <= index; i = i + 1)
                window = {window[15 +: 15] ^ window[0 +: 15], window[224:15]};
            if (index < 15)
                seed_mask = 15'd1 << index;
            else
                seed_mask = window[210 +: 15];
        end
    endfunction

    // SEQUENCE OF THE FIRST TWO BEATS
    // The all-zero seed is replaced by 0x7FFF after the sum, which keeps
    // the zero test off the XOR path.
    wire        seed_zero = ~|cfg_seed;
    wire [95:0] sequence_head;

    genvar i;
    generate
        for (i = 0; i < 96; i = i + 1) begin : gen_head
            localparam [14:0] MASK = seed_mask(i);
            assign sequence_head[i] = (^(cfg_seed & MASK)) | (seed_zero & (^MASK));
        end
    endgenerate

    // START ALIGNMENT
    // Beat 1 starts at sequence bit 47 - p, so the head is shifted up by p and
    // bits 47 to 95 are kept. Each shift stage drops the bits that no later
    // stage can reach.
    wire [5:0]  position = (position_q[5] & position_q[4]) ? 6'd47 : position_q;
    wire [95:16] shift_32;
    wire [95:32] shift_16;
    wire [95:40] shift_8;
    wire [95:44] shift_4;
    wire [95:46] shift_2;
    wire [95:47] shift_1;

    generate
        for (i = 16; i < 96; i = i + 1) begin : gen_shift_32
            if (i < 32) begin : gen_low
                assign shift_32[i] = ~position[5] & sequence_head[i];
            end else begin : gen_high
                assign shift_32[i] = position[5] ? sequence_head[i-32] : sequence_head[i];
            end
        end
        for (i = 32; i < 96; i = i + 1) begin : gen_shift_16
            assign shift_16[i] = position[4] ? shift_32[i-16] : shift_32[i];
        end
        for (i = 40; i < 96; i = i + 1) begin : gen_shift_8
            assign shift_8[i] = position[3] ? shift_16[i-8] : shift_16[i];
        end
        for (i = 44; i < 96; i = i + 1) begin : gen_shift_4
            assign shift_4[i] = position[2] ? shift_8[i-4] : shift_8[i];
        end
        for (i = 46; i < 96; i = i + 1) begin : gen_shift_2
            assign shift_2[i] = position[1] ? shift_4[i-2] : shift_4[i];
        end
        for (i = 47; i < 96; i = i + 1) begin : gen_shift_1
            assign shift_1[i] = position[0] ? shift_2[i-1] : shift_2[i];
        end
    endgenerate

    // 48-STEP LOOKAHEAD
    wire [47:0] pattern_ahead;

    generate
        for (i = 0; i < 48; i = i + 1) begin : gen_ahead
            localparam [14:0] MASK = seed_mask(15 + i);
            assign pattern_ahead[i] = ^(pattern[48:34] & MASK);
        end
    endgenerate

    always @(posedge clk) begin
        if (burst_start)
            pattern <= shift_1[95:47];
        else if (valid_q)
            pattern <= {pattern_ahead, pattern[48]};
    end

    // CORRELATOR SYMBOLS
    // Lane c takes the symbol of sample 16c+8.
    generate
        for (i = 0; i < CORR_LANES; i = i + 1) begin : gen_symbol
            assign lane_symbols[i] = pattern[16*i+9];
        end
    endgenerate

endmodule
