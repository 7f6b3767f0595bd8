// Status word assembly on clk_core and the status output register on clk_mac.
module acq_status_tx (
  // CORE SIDE
  input             clk,
  input             reset,
  input             report,
  input      [47:0] report_fields,   // status word bits 63 to 16
  input      [3:0]  bad_count,
  output            bad_clear,
  input             fifo_wr_ready,
  output            fifo_wr_en,
  output     [63:0] fifo_wr_data,

  // MAC SIDE
  input             clk_mac,
  input             reset_mac,
  input             fifo_rd_valid,
  input      [63:0] fifo_rd_data,
  output            fifo_rd_en,
  input             mac_out_tready,
  output reg [63:0] mac_out_tdata,
  output reg        mac_out_tvalid,
  output            mac_out_tlast
);

  // WORD ASSEMBLY
  // A word that finds the FIFO full or flushing is dropped. The sequence
  // number advances for it all the same, and the next word queued carries
  // the count of dropped words.
  reg [3:0] dropped;
  reg [7:0] sequence_number;

  assign fifo_wr_en   = report & fifo_wr_ready;
  assign fifo_wr_data = {report_fields, dropped, bad_count, sequence_number};
  assign bad_clear    = fifo_wr_en;

  always @(posedge clk) begin
    if (reset) begin
      dropped         <= 4'd0;
      sequence_number <= 8'd0;
    end else if (report) begin
      dropped         <= fifo_wr_ready ? 4'd0 : dropped + {3'd0, !(&dropped)};
      sequence_number <= sequence_number + 8'd1;
    end
  end

  // OUTPUT REGISTER
  // Reset by the MAC domain alone, so a word on offer stays there with
  // mac_out_tvalid through a core reset until it is taken.
  assign fifo_rd_en = !mac_out_tvalid | mac_out_tready;

  always @(posedge clk_mac) begin
    if (reset_mac) begin
      mac_out_tvalid <= 1'b0;
      mac_out_tdata  <= 64'd0;
    end else if (fifo_rd_en) begin
      mac_out_tvalid <= fifo_rd_valid;
      if (fifo_rd_valid)
        mac_out_tdata <= fifo_rd_data;
    end
  end

  assign mac_out_tlast = mac_out_tvalid;

endmodule
