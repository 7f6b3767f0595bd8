// Asynchronous FIFO with Gray-coded pointers and a flush from either reset.
module acq_async_fifo #(
  parameter WIDTH      = 64,
  parameter DEPTH_LOG2 = 2
) (
  input              test_mode,

  // WRITE SIDE
  input              wr_clk,
  input              wr_reset,       // own domain reset
  input              wr_peer_reset,  // read domain reset, synchronized to wr_clk
  input              wr_close,       // asynchronous, closes wr_open at the next edge
  input              wr_en,
  input  [WIDTH-1:0] wr_data,
  output             wr_ready,
  output reg         wr_open,        // source's ready, moves only just after an edge
  output             wr_flush,

  // READ SIDE
  input              rd_clk,
  input              rd_reset,
  input              rd_peer_reset,  // write domain reset, synchronized to rd_clk
  input              rd_en,
  output [WIDTH-1:0] rd_data,
  output reg         rd_valid,
  output             rd_flush
);

  localparam DEPTH = 1 << DEPTH_LOG2;

  reg  [WIDTH-1:0]      storage [0:DEPTH-1];

  reg  [DEPTH_LOG2:0]   wr_binary;
  reg  [DEPTH_LOG2:0]   wr_gray;
  reg                   wr_room;
  wire [DEPTH_LOG2:0]   rd_gray_synced;
  wire                  rd_flush_synced;

  reg  [DEPTH_LOG2:0]   rd_binary;
  reg  [DEPTH_LOG2:0]   rd_gray;
  wire [DEPTH_LOG2:0]   wr_gray_synced;
  reg                   rd_flush_q;

  // WRITE SIDE
  // The read domain's reset closes the ready flop's output at once, so no word
  // is taken after the reader has started to flush. The own
  // reset is left out here, because the reader sees it only a few cycles later
  // and must not find the write pointer moving on an asynchronous edge.
  assign wr_flush = wr_reset | wr_peer_reset;
  assign wr_ready = wr_room & !wr_peer_reset;

  wire                write          = wr_en & wr_ready;
  wire [DEPTH_LOG2:0] wr_binary_next = wr_binary + {{DEPTH_LOG2{1'b0}}, write};
  wire [DEPTH_LOG2:0] wr_gray_next   = wr_binary_next ^ (wr_binary_next >> 1);
  wire [DEPTH_LOG2:0] rd_gray_wrapped = {~rd_gray_synced[DEPTH_LOG2:DEPTH_LOG2-1], rd_gray_synced[DEPTH_LOG2-2:0]};
  wire                full_next      = wr_gray_next == rd_gray_wrapped;
  wire                room_next      = !wr_flush & !full_next;

  // STORAGE
  // Clocked only when a word can be written.
  wire storage_clk;

  acq_clock_gate u_gate_storage (
    .clk       (wr_clk),
    .enable    (wr_en & wr_room),
    .reset     (wr_reset),
    .test_mode (test_mode),
    .gated_clk (storage_clk)
  );

  always @(posedge storage_clk) begin
    if (write)
      storage[wr_binary[DEPTH_LOG2-1:0]] <= wr_data;
  end

  // The write pointer returns to zero only once the read side is known to be
  // flushing, so the reader never samples it in mid-jump.
  //
  // wr_open is a copy of the room flop that also takes the close request, so
  // a source that reads it sees the request only just after an edge, whenever
  // the request comes. It can sample the request as it changes and has the
  // rest of the cycle to settle. It opens an edge after the room flop: a
  // simulation that starts with the resets low sets the reset synchronizers
  // only at the first edge, and the room flop takes their old level there.
  always @(posedge wr_clk) begin
    if (wr_flush & rd_flush_synced) begin
      wr_binary <= {(DEPTH_LOG2+1){1'b0}};
      wr_gray   <= {(DEPTH_LOG2+1){1'b0}};
    end else begin
      wr_binary <= wr_binary_next;
      wr_gray   <= wr_gray_next;
    end
    wr_room <= room_next;
    wr_open <= room_next & wr_room & !wr_close;
  end

  acq_sync #(.WIDTH(DEPTH_LOG2+1)) u_sync_read_pointer (
    .clk (wr_clk),
    .d   (rd_gray),
    .q   (rd_gray_synced)
  );

  acq_sync u_sync_read_flush (
    .clk (wr_clk),
    .d   (rd_flush_q),
    .q   (rd_flush_synced)
  );

  // READ SIDE
  assign rd_flush = rd_reset | rd_peer_reset;

  wire                read           = rd_en & rd_valid;
  wire [DEPTH_LOG2:0] rd_binary_next = rd_binary + {{DEPTH_LOG2{1'b0}}, read};
  wire [DEPTH_LOG2:0] rd_gray_next   = rd_binary_next ^ (rd_binary_next >> 1);

  always @(posedge rd_clk) begin
    if (rd_flush) begin
      rd_binary <= {(DEPTH_LOG2+1){1'b0}};
      rd_gray   <= {(DEPTH_LOG2+1){1'b0}};
      rd_valid  <= 1'b0;
    end else begin
      rd_binary <= rd_binary_next;
      rd_gray   <= rd_gray_next;
      rd_valid  <= rd_gray_next != wr_gray_synced;
    end
    rd_flush_q <= rd_flush;
  end

  assign rd_data = storage[rd_binary[DEPTH_LOG2-1:0]];

  acq_sync #(.WIDTH(DEPTH_LOG2+1)) u_sync_write_pointer (
    .clk (rd_clk),
    .d   (wr_gray),
    .q   (wr_gray_synced)
  );

endmodule
