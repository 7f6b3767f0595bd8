// Matrix bank around a 64x21 single-port SRAM, with registered pins on both sides.
module acq_bank (
    input             clk,
    input             reset,
    input             read_request,
    input             write_request,
    input      [5:0]  address,
    input      [20:0] write_data,
    output reg [20:0] rd_data_q
);

    reg        ce_q;
    reg        we_q;
    reg [5:0]  addr_q;
    reg [20:0] wr_data_q;
    reg        read_done_q;
    wire [20:0] rd_out;

    // REQUEST REGISTERS
    always @(posedge clk) begin
        if (reset) begin
            ce_q <= 1'b0;
            we_q <= 1'b0;
        end else begin
            ce_q <= read_request | write_request;
            we_q <= write_request;
        end
    end

    always @(posedge clk) begin
        if (read_request | write_request)
            addr_q <= address;
        if (write_request)
            wr_data_q <= write_data;
    end

    // READ REGISTER
    always @(posedge clk) begin
        if (reset)
            read_done_q <= 1'b0;
        else
            read_done_q <= ce_q & ~we_q;
    end

    always @(posedge clk) begin
        if (read_done_q)
            rd_data_q <= rd_out;
    end

    fakeram7_64x21 u_ram (
        .rd_out  (rd_out),
        .addr_in (addr_q),
        .we_in   (we_q),
        .wd_in   (wr_data_q),
        .clk     (clk),
        .ce_in   (ce_q)
    );

    // one request per cycle
    always @(posedge clk) begin
        assert (reset || !(read_request && write_request));
    end

endmodule
