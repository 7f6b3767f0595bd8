// Input stream packet filter, parser, staged configuration and descriptor queue.
module acq_stream_rx (
  input             test_mode,

  // MAC SIDE
  input             clk_mac,
  input             reset_mac,
  input      [63:0] mac_in_tdata,
  input             mac_in_tvalid,
  input             mac_in_tlast,
  input             mac_in_tready,
  input             fifo_wr_flush,
  output            fifo_wr_en,
  output     [64:0] fifo_wr_data,

  // CORE SIDE
  input             clk,
  input             reset,
  input             fifo_rd_valid,
  input             fifo_rd_flush,
  input      [64:0] fifo_rd_data,
  output            fifo_rd_en,

  // DESCRIPTOR QUEUE HEAD
  input             queue_pop,
  output            queue_nonempty,
  output            queue_multiple,
  output     [15:0] head_tag,
  output     [15:0] head_limit,
  output     [14:0] head_seed,
  output     [3:0]  head_kp,
  output     [3:0]  head_ki,
  output     [12:0] head_lock_threshold,
  output     [5:0]  head_lock_count,
  output     [15:0] head_lock_timeout,
  output     [9:0]  head_window,
  output     [3:0]  head_load,
  output     [2:0]  head_tap_shift,
  output            head_rate,

  // BAD PACKET COUNT
  input             bad_clear,
  output reg [3:0]  bad_count
);

  // PACKET FILTER ON CLK_MAC
  // A packet cut by a flush is dropped up to its tlast, so the parser never
  // starts in the middle of a packet.
  reg in_packet;
  reg discard;

  wire accept         = mac_in_tvalid & mac_in_tready;
  wire in_packet_next = accept ? !mac_in_tlast : in_packet;

  always @(posedge clk_mac) begin
    if (reset_mac) begin
      in_packet <= 1'b0;
      discard   <= 1'b0;
    end else begin
      in_packet <= in_packet_next;
      discard   <= in_packet_next & (discard | fifo_wr_flush);
    end
  end

  assign fifo_wr_en   = accept & !discard;
  assign fifo_wr_data = {mac_in_tlast, mac_in_tdata};

  // PARSER
  localparam PARSE_HEADER   = 2'd0;
  localparam PARSE_CONFIG_1 = 2'd1;
  localparam PARSE_CONFIG_2 = 2'd2;
  localparam PARSE_DISCARD  = 2'd3;

  localparam TYPE_DESCRIPTOR = 4'h1;
  localparam TYPE_CONFIG     = 4'h2;

  reg  [1:0]  parse_state;
  reg  [3:0]  queue_valid;   // thermometer, entry 0 is the head
  reg  [64:0] beat;
  reg         beat_valid;

  // PARSER CLOCK GATE
  // Parser, staged configuration and queue change only on a FIFO word, a
  // flush or a pop, so their clock stops between packets.
  wire parser_clk;

  acq_clock_gate u_gate_parser (
    .clk       (clk),
    .enable    (fifo_rd_valid | beat_valid | fifo_rd_flush | queue_pop),
    .reset     (reset),
    .test_mode (test_mode),
    .gated_clk (parser_clk)
  );

  // The FIFO read mux ends in the beat register, so the parse logic and the
  // queue writes start from a flop.
  wire        queue_full  = queue_valid[3];
  wire        take        = beat_valid & !queue_full & !fifo_rd_flush;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [63:0] word        = beat[63:0];   // bits 59:48 are reserved in every packet
  /* verilator lint_on UNUSEDSIGNAL */
  wire        last        = beat[64];
  wire [3:0]  packet_type = word[63:60];

  assign fifo_rd_en = fifo_rd_valid & (!beat_valid | take);

  always @(posedge parser_clk) begin
    if (fifo_rd_flush)
      beat_valid <= 1'b0;
    else if (fifo_rd_en)
      beat_valid <= 1'b1;
    else if (take)
      beat_valid <= 1'b0;
  end

  always @(posedge parser_clk) begin
    if (fifo_rd_en)
      beat <= fifo_rd_data;
  end

  wire at_header       = parse_state == PARSE_HEADER;
  wire at_config_1     = parse_state == PARSE_CONFIG_1;
  wire at_config_2     = parse_state == PARSE_CONFIG_2;
  wire is_descriptor   = packet_type == TYPE_DESCRIPTOR;
  wire is_config       = packet_type == TYPE_CONFIG;

  wire descriptor_done = take & at_header & is_descriptor & last;
  wire config_done     = take & at_config_2 & last;
  wire header_bad      = (is_descriptor & !last) | (is_config & last) | (!is_descriptor & !is_config);
  wire bad_packet      = take & ((at_header & header_bad) | (at_config_1 & last) | (at_config_2 & !last));

  always @(posedge parser_clk) begin
    if (fifo_rd_flush) begin
      parse_state <= PARSE_HEADER;
    end else if (take) begin
      case (parse_state)
        PARSE_HEADER:
          if (is_config & !last)
            parse_state <= PARSE_CONFIG_1;
          else if (header_bad & !last)
            parse_state <= PARSE_DISCARD;
        PARSE_CONFIG_1:
          parse_state <= last ? PARSE_HEADER : PARSE_CONFIG_2;
        PARSE_CONFIG_2:
          parse_state <= last ? PARSE_HEADER : PARSE_DISCARD;
        default:
          if (last)
            parse_state <= PARSE_HEADER;
      endcase
    end
  end

  // STAGED CONFIGURATION
  reg [42:0] config_beat_1;   // beat 1 until the packet ends intact

  reg [3:0]  staged_kp;
  reg [3:0]  staged_ki;
  reg [12:0] staged_lock_threshold;
  reg [5:0]  staged_lock_count;
  reg [15:0] staged_lock_timeout;
  reg [9:0]  staged_window;
  reg [3:0]  staged_load;
  reg [2:0]  staged_tap_shift;
  reg        staged_rate;

  always @(posedge parser_clk) begin
    if (take & at_config_1)
      config_beat_1 <= {word[47:32], word[29:24], word[20:8], word[7:0]};
  end

  always @(posedge parser_clk) begin
    if (reset) begin
      staged_kp             <= 4'd3;
      staged_ki             <= 4'd0;
      staged_lock_threshold <= 13'd256;
      staged_lock_count     <= 6'd16;
      staged_lock_timeout   <= 16'd480;
      staged_window         <= 10'd512;
      staged_load           <= 4'd5;
      staged_tap_shift      <= 3'd3;
      staged_rate           <= 1'b0;
    end else if (config_done) begin
      staged_kp             <= config_beat_1[3:0];
      staged_ki             <= config_beat_1[7:4];
      staged_lock_threshold <= config_beat_1[20:8];
      staged_lock_count     <= config_beat_1[26:21];
      staged_lock_timeout   <= config_beat_1[42:27];
      staged_window         <= word[9:0];
      staged_load           <= word[19:16];
      staged_tap_shift      <= word[26:24];
      staged_rate           <= word[32];
    end
  end

  // DESCRIPTOR QUEUE
  // Entries shift towards the head on a pop, so the head fields come straight
  // from the entry 0 flops. Each entry keeps its own copy of the configuration.
  localparam ENTRY_BITS = 108;

  wire [ENTRY_BITS-1:0] new_entry = {
    staged_rate, staged_tap_shift, staged_load, staged_window, staged_lock_timeout,
    staged_lock_count, staged_lock_threshold, staged_ki, staged_kp,
    word[14:0], word[31:16], word[47:32]
  };

  reg  [ENTRY_BITS-1:0] entry [0:3];

  wire [3:0] valid_above = {1'b0, queue_valid[3:1]};
  wire [3:0] valid_below = {queue_valid[2:0], 1'b1};

  genvar slot;
  generate
    for (slot = 0; slot < 4; slot = slot + 1) begin : gen_slot
      wire load_new = descriptor_done & (queue_pop ? (queue_valid[slot] & !valid_above[slot])
                                                   : (!queue_valid[slot] & valid_below[slot]));
      if (slot < 3) begin : gen_shift
        always @(posedge parser_clk) begin
          if (load_new)
            entry[slot] <= new_entry;
          else if (queue_pop)
            entry[slot] <= entry[slot+1];
        end
      end else begin : gen_last
        always @(posedge parser_clk) begin
          if (load_new)
            entry[slot] <= new_entry;
        end
      end
    end
  endgenerate

  wire [3:0] valid_popped = queue_pop ? {1'b0, queue_valid[3:1]} : queue_valid;

  always @(posedge parser_clk) begin
    if (reset)
      queue_valid <= 4'b0000;
    else if (descriptor_done)
      queue_valid <= {valid_popped[2:0], 1'b1};
    else
      queue_valid <= valid_popped;
  end

  assign queue_nonempty      = queue_valid[0];
  assign queue_multiple      = queue_valid[1];

  assign head_tag            = entry[0][15:0];
  assign head_limit          = entry[0][31:16];
  assign head_seed           = entry[0][46:32];
  assign head_kp             = entry[0][50:47];
  assign head_ki             = entry[0][54:51];
  assign head_lock_threshold = entry[0][67:55];
  assign head_lock_count     = entry[0][73:68];
  assign head_lock_timeout   = entry[0][89:74];
  assign head_window         = entry[0][99:90];
  assign head_load           = entry[0][103:100];
  assign head_tap_shift      = entry[0][106:104];
  assign head_rate           = entry[0][107];

  // BAD PACKET COUNT
  // Cleared only by a status word that reaches the FIFO, saturating at 15.
  wire [3:0] bad_base = bad_clear ? 4'd0 : bad_count;

  always @(posedge clk) begin
    if (reset)
      bad_count <= 4'd0;
    else
      bad_count <= bad_base + {3'd0, bad_packet & !(&bad_base)};
  end

endmodule
