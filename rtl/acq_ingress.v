// Sample, valid and start registers at the DSP port.
module acq_ingress (
    input              clk,
    input              clk_gated,
    input              reset,
    input      [287:0] dsp_sample,
    input              dsp_valid,
    input              dsp_start,
    input      [5:0]   dsp_start_position,
    output reg [287:0] sample_q,
    output reg         valid_q,
    output reg         start_q,
    output reg [5:0]   position_q
);

    // SAMPLES
    always @(posedge clk_gated) begin
        sample_q <= dsp_sample;
    end

    // BEAT MARKERS
    always @(posedge clk) begin
        if (reset) begin
            valid_q <= 1'b0;
            start_q <= 1'b0;
        end else begin
            valid_q <= dsp_valid;
            start_q <= dsp_start & dsp_valid;
        end
    end

    always @(posedge clk) begin
        position_q <= dsp_start_position;
    end

endmodule
