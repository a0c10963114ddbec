// Bundle register, top pipeline register, bundle_ready and the flag word.
module vla_transport (
  input             clk,
  input             rst_n,
  input             gate_n,             // handshake gate, core reset
  input             bundle_valid,
  output            bundle_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input      [95:0] bundle_data,        // bit 0 is reserved
  /* verilator lint_on UNUSEDSIGNAL */
  input             config_complete,
  input             range_write,
  input             send_dequeued,
  input             tile_written,
  input      [15:0] partition_flags,
  output reg        bundle_go,          // register passes its bundle at the next edge
  output     [77:0] bundle_lane,
  output     [2:0]  bundle_op,
  output     [8:0]  bundle_row,
  output            bundle_last,
  output reg        t1_valid,
  output reg        t1_shuffle,
  output reg [4:0]  t1_pattern,
  output            flag_valid,
  output reg [15:0] flag_word,
  output reg [15:0] bundles_taken
);

  localparam [2:0] SM_STORE_SEND = 3'd3;
  localparam [2:0] SM_SEND = 3'd4;
  localparam [2:0] SM_WAIT = 3'd5;

  // INCOMING AND HELD BUNDLE
  reg [95:1] bundle_word;
  reg bundle_load;
  reg ready;
  reg wait_held;                        // wait tile in the register, no tile yet
  reg [3:0] queue_count;                // sends passed on and not yet seen dequeued
  reg [2:0] tiles_waiting;              // complete tiles not yet taken
  reg dequeue_seen;
  reg tile_seen;

  wire take = bundle_valid && bundle_ready;
  wire [2:0] incoming_op = bundle_data[18:16];
  wire incoming_wait = incoming_op == SM_WAIT;
  wire incoming_send = incoming_op == SM_STORE_SEND || incoming_op == SM_SEND;

  wire [2:0] current_op = bundle_word[18:16];
  wire wait_passed = bundle_go && current_op == SM_WAIT;
  wire send_passed = bundle_go && (current_op == SM_STORE_SEND || current_op == SM_SEND);

  // TILE AND QUEUE ACCOUNTING
  // Both counts trail the south end, so a tile is never taken early and the
  // queue is never overfilled.
  wire [2:0] tiles_next = tiles_waiting + {2'd0, tile_seen} - {2'd0, wait_passed};
  wire tile_available = tiles_next != 3'd0;
  wire [3:0] queue_next = queue_count + {3'd0, send_passed} - {3'd0, dequeue_seen};

  // NEXT STATE OF THE BUNDLE REGISTER
  reg go_next;
  reg held_next;

  always @(*) begin
    if (take) begin
      go_next = !incoming_wait || tile_available;
      held_next = incoming_wait && !tile_available;
    end else if (wait_held) begin
      go_next = tile_available;
      held_next = !tile_available;
    end else begin
      go_next = 1'b0;
      held_next = 1'b0;
    end
  end

  // READY
  // A wait tile lowers ready only while it is held, so one that finds a
  // complete tile costs no cycle.
  wire queue_room = (take && incoming_send) ? queue_next < 4'd7 : queue_next < 4'd8;
  wire ready_next = config_complete && !held_next && queue_room;

  always @(posedge clk) begin
    if (!rst_n) begin
      bundle_go <= 1'b0;
      wait_held <= 1'b0;
      ready <= 1'b0;
      queue_count <= 4'd0;
      dequeue_seen <= 1'b0;
      bundles_taken <= 16'd0;
    end else begin
      bundle_go <= go_next;
      wait_held <= held_next;
      ready <= ready_next;
      queue_count <= queue_next;
      dequeue_seen <= send_dequeued;
      if (take)
        bundles_taken <= bundles_taken + 16'd1;
    end
  end

  // Stream-in holds no tile while the configuration copy is incomplete, and
  // none after a write to in_base or in_limit.
  always @(posedge clk) begin
    if (!rst_n || !config_complete || range_write) begin
      tiles_waiting <= 3'd0;
      tile_seen <= 1'b0;
    end else begin
      tiles_waiting <= tiles_next;
      tile_seen <= tile_written;
    end
  end

  always @(posedge clk) begin
    if (take) begin
      bundle_word <= bundle_data[95:1];
      bundle_load <= incoming_op == 3'd1;
    end
  end

  assign bundle_ready = ready && gate_n;
  assign bundle_lane = {bundle_word[95:19], bundle_load};
  assign bundle_op = current_op;
  assign bundle_row = bundle_word[15:7];
  assign bundle_last = bundle_word[1];

  // T1 REGISTER
  wire [3:0] alu_op = bundle_word[60:57];
  reg t1_compare;

  always @(posedge clk) begin
    if (!rst_n) begin
      t1_valid <= 1'b0;
      t1_shuffle <= 1'b0;
      t1_compare <= 1'b0;
    end else begin
      t1_valid <= bundle_go;
      t1_shuffle <= bundle_go && bundle_word[29:26] != 4'd0;
      t1_compare <= bundle_go && alu_op >= 4'd12 && alu_op <= 4'd14;
    end
  end

  always @(posedge clk) begin
    if (bundle_go)
      t1_pattern <= bundle_word[6:2];
  end

  // FLAGS
  // The compare decode runs on every edge so the pulse lands at T0+5 with the
  // partitions' flags, stalled or not.
  reg [3:0]  compare_delay;             // T0+2 to T0+5
  reg [15:0] spine_flags;               // T0+4

  always @(posedge clk) begin
    if (!rst_n) begin
      compare_delay <= 4'd0;
      spine_flags <= 16'd0;
      flag_word <= 16'd0;
    end else begin
      compare_delay <= {compare_delay[2:0], t1_compare};
      spine_flags <= partition_flags;
      if (compare_delay[2])
        flag_word <= spine_flags;
    end
  end

  assign flag_valid = compare_delay[3] && gate_n;

endmodule
