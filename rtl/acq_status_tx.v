// Status word assembly on clk_core and the status output register on clk_mac.
module acq_status_tx (
  input             test_mode,

  // CORE SIDE
  input             clk,
  input             reset,
  input             report,
  /* verilator lint_off UNUSEDSIGNAL */
  input      [47:0] report_fields,   // status word bits 63 to 16
  /* verilator lint_on UNUSEDSIGNAL */
  input      [3:0]  bad_count,
  output            bad_clear,
  input             fifo_wr_ready,
  output            fifo_wr_en,
  output     [56:0] fifo_wr_data,

  // MAC SIDE
  input             clk_mac,
  input             reset_mac,
  input             fifo_rd_valid,
  input      [56:0] fifo_rd_data,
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
  // The type field and bits 34 to 32 are constant. They are added on the MAC
  // side and not stored, because synthesis would drop their FIFO lanes and
  // renumber the storage flops.
  reg  [3:0] dropped;
  reg  [7:0] sequence_number;
  wire       word_clk;

  assign fifo_wr_en   = report;
  assign fifo_wr_data = {report_fields[43:19], report_fields[15:0], dropped, bad_count, sequence_number};
  assign bad_clear    = report & fifo_wr_ready;

  acq_clock_gate u_gate_word (
    .clk       (clk),
    .enable    (report),
    .reset     (reset),
    .test_mode (test_mode),
    .gated_clk (word_clk)
  );

  always @(posedge word_clk) begin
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
  wire output_clk;

  assign fifo_rd_en = !mac_out_tvalid | mac_out_tready;

  acq_clock_gate u_gate_output (
    .clk       (clk_mac),
    .enable    (fifo_rd_valid | mac_out_tvalid),
    .reset     (reset_mac),
    .test_mode (test_mode),
    .gated_clk (output_clk)
  );

  always @(posedge output_clk) begin
    if (reset_mac) begin
      mac_out_tvalid <= 1'b0;
      mac_out_tdata  <= 64'd0;
    end else if (fifo_rd_en) begin
      mac_out_tvalid <= fifo_rd_valid;
      if (fifo_rd_valid)
        mac_out_tdata <= {4'h8, fifo_rd_data[56:32], 3'd0, fifo_rd_data[31:0]};
    end
  end

  assign mac_out_tlast = mac_out_tvalid;

endmodule
