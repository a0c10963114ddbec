// Dillweed-VLA vector lane array with its spine and four partitions.
module vla_top (
  input          core_clk,
  input          core_rst_n,
  input          bundle_valid,
  output         bundle_ready,
  input  [95:0]  bundle_data,
  output         flag_valid,
  output [15:0]  flag_word,
  input          s_axis_tvalid,
  output         s_axis_tready,
  input  [255:0] s_axis_tdata,
  input          s_axis_tlast,
  output         m_axis_tvalid,
  input          m_axis_tready,
  output [255:0] m_axis_tdata,
  output         m_axis_tlast,
  input          ring_clk,
  input          ring_rst_n,
  input          ring_in_valid,
  input  [31:0]  ring_in_data,
  output         ring_out_valid,
  output [31:0]  ring_out_data,
  input          scan_en,
  input          test_mode,
  input  [39:0]  scan_in,
  output [39:0]  scan_out
);

  // RESETS
  // The crossing's synchronizers clear asynchronously on the synchronized
  // resets, which every other register takes synchronously.
  /* verilator lint_off SYNCASYNCNET */
  wire core_reset_n;
  wire ring_reset_n;
  /* verilator lint_on SYNCASYNCNET */
  wire ring_reset_core_n;               // ring reset seen on core_clk
  wire core_reset_ring_n;               // core reset seen on ring_clk

  vla_reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_reset_n)
  );

  vla_reset_sync u_ring_reset_sync (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (ring_reset_n)
  );

  vla_reset_sync u_ring_reset_core_sync (
    .clk        (core_clk),
    .rst_n      (ring_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (ring_reset_core_n)
  );

  vla_reset_sync u_core_reset_ring_sync (
    .clk        (ring_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_reset_ring_n)
  );

  // The handshake outputs are gated by synchronizers of their own, one at each
  // end of the spine, so the gate is not behind the buffer tree of the core
  // reset. They release with the core reset or a cycle apart, while every
  // handshake register is still low.
  wire north_gate_n;
  wire south_gate_n;

  vla_reset_sync u_north_gate_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (north_gate_n)
  );

  vla_reset_sync u_south_gate_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (south_gate_n)
  );

  reg partition_reset_n;

  always @(posedge core_clk) begin
    partition_reset_n <= core_reset_n;
  end

  // CONFIGURATION
  wire         config_request;
  wire [4:0]   config_address;
  wire [15:0]  config_data;
  wire         config_acknowledge;
  wire         status_request;
  wire [48:0]  status_word;
  wire         status_acknowledge;
  wire [8:0]   config_in_base;
  wire [8:0]   config_in_limit;
  wire [4:0]   config_mac_shift;
  wire         config_mac_saturate;
  wire [255:0] config_patterns;
  wire         config_complete;
  wire         range_write;
  wire [15:0]  bundles_taken;
  wire [15:0]  beats_taken;
  wire [15:0]  beats_sent;

  vla_ring_node u_ring_node (
    .clk                (ring_clk),
    .rst_n              (ring_reset_n),
    .core_rst_n         (core_reset_ring_n),
    .core_state_n       (core_reset_n),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .config_request     (config_request),
    .config_address     (config_address),
    .config_data        (config_data),
    .config_acknowledge (config_acknowledge),
    .status_request     (status_request),
    .status_word        (status_word),
    .status_acknowledge (status_acknowledge)
  );

  vla_config_cross u_config_cross (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .ring_rst_n         (ring_reset_core_n),
    .config_request     (config_request),
    .config_address     (config_address),
    .config_data        (config_data),
    .config_acknowledge (config_acknowledge),
    .status_request     (status_request),
    .status_word        (status_word),
    .status_acknowledge (status_acknowledge),
    .bundles_taken      (bundles_taken),
    .beats_taken        (beats_taken),
    .beats_sent         (beats_sent),
    .in_base            (config_in_base),
    .in_limit           (config_in_limit),
    .mac_shift          (config_mac_shift),
    .mac_saturate       (config_mac_saturate),
    .patterns           (config_patterns),
    .complete           (config_complete),
    .range_write        (range_write)
  );

  // TRANSPORT
  wire        bundle_go;
  wire [77:0] bundle_lane;
  wire [2:0]  bundle_op;
  wire [8:0]  bundle_row;
  wire        bundle_last;
  wire        t1_valid;
  wire        t1_shuffle;
  wire [4:0]  t1_pattern;
  wire [15:0] partition_flags;
  wire        send_dequeued;
  wire        tile_written;

  vla_transport u_transport (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .gate_n          (north_gate_n),
    .bundle_valid    (bundle_valid),
    .bundle_ready    (bundle_ready),
    .bundle_data     (bundle_data),
    .config_complete (config_complete),
    .range_write     (range_write),
    .send_dequeued   (send_dequeued),
    .tile_written    (tile_written),
    .partition_flags (partition_flags),
    .bundle_go       (bundle_go),
    .bundle_lane     (bundle_lane),
    .bundle_op       (bundle_op),
    .bundle_row      (bundle_row),
    .bundle_last     (bundle_last),
    .t1_valid        (t1_valid),
    .t1_shuffle      (t1_shuffle),
    .t1_pattern      (t1_pattern),
    .flag_valid      (flag_valid),
    .flag_word       (flag_word),
    .bundles_taken   (bundles_taken)
  );

  // SHUFFLE
  wire [255:0] shuffle_source;
  wire [255:0] shuffle_result;

  vla_shuffle u_shuffle (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .test_mode       (test_mode),
    .advance         (t1_valid),
    .t1_shuffle      (t1_shuffle),
    .t1_pattern      (t1_pattern),
    .config_patterns (config_patterns),
    .source_data     (shuffle_source),
    .result_data     (shuffle_result)
  );

  // SHARED MEMORY
  wire [255:0] store_data;
  wire [255:0] load_data;
  wire [255:0] bank0_data;
  wire [255:0] bank1_data;
  wire         out_request;
  wire [8:0]   out_row;
  wire         out_grant;
  wire         in_request;
  wire [8:0]   in_row;
  wire [255:0] in_data;
  wire         in_grant;
  wire         send_valid;
  wire [8:0]   send_row;
  wire         send_last;
  wire         tile_take;
  wire         tile_release;

  vla_shared_mem u_shared_mem (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .test_mode    (test_mode),
    .bundle_go    (bundle_go),
    .bundle_op    (bundle_op),
    .bundle_row   (bundle_row),
    .bundle_last  (bundle_last),
    .store_data   (store_data),
    .out_request  (out_request),
    .out_row      (out_row),
    .out_grant    (out_grant),
    .in_request   (in_request),
    .in_row       (in_row),
    .in_data      (in_data),
    .in_grant     (in_grant),
    .bank0_data   (bank0_data),
    .bank1_data   (bank1_data),
    .load_data    (load_data),
    .send_valid   (send_valid),
    .send_row     (send_row),
    .send_last    (send_last),
    .tile_take    (tile_take),
    .tile_release (tile_release)
  );

  assign send_dequeued = out_grant;

  // STREAMS
  vla_stream_in u_stream_in (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .gate_n          (south_gate_n),
    .test_mode       (test_mode),
    .config_complete (config_complete),
    .range_write     (range_write),
    .in_base         (config_in_base),
    .in_limit        (config_in_limit),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tready   (s_axis_tready),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tlast    (s_axis_tlast),
    .write_request   (in_request),
    .write_row       (in_row),
    .write_data      (in_data),
    .write_grant     (in_grant),
    .tile_written    (tile_written),
    .tile_take       (tile_take),
    .tile_release    (tile_release),
    .beats_taken     (beats_taken)
  );

  vla_stream_out u_stream_out (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .gate_n        (south_gate_n),
    .test_mode     (test_mode),
    .send_valid    (send_valid),
    .send_row      (send_row),
    .send_last     (send_last),
    .read_request  (out_request),
    .read_row      (out_row),
    .read_grant    (out_grant),
    .bank0_data    (bank0_data),
    .bank1_data    (bank1_data),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .beats_sent    (beats_sent)
  );

  // PARTITIONS
  // Partition p serves lanes 4p to 4p+3 and slice p of every shared row.

  vla_partition u_part_nw (
    .core_clk            (core_clk),
    .core_rst_n          (partition_reset_n),
    .bundle_valid        (bundle_go),
    .bundle_lane         (bundle_lane),
    .shuffle_out_data    (shuffle_source[63:0]),
    .shuffle_in_data     (shuffle_result[63:0]),
    .shared_in_data      (load_data[63:0]),
    .shared_out_data     (store_data[63:0]),
    .flag_out            (partition_flags[3:0]),
    .config_mac_shift    (config_mac_shift),
    .config_mac_saturate (config_mac_saturate),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[7:0]),
    .scan_out            (scan_out[7:0])
  );

  vla_partition u_part_ne (
    .core_clk            (core_clk),
    .core_rst_n          (partition_reset_n),
    .bundle_valid        (bundle_go),
    .bundle_lane         (bundle_lane),
    .shuffle_out_data    (shuffle_source[127:64]),
    .shuffle_in_data     (shuffle_result[127:64]),
    .shared_in_data      (load_data[127:64]),
    .shared_out_data     (store_data[127:64]),
    .flag_out            (partition_flags[7:4]),
    .config_mac_shift    (config_mac_shift),
    .config_mac_saturate (config_mac_saturate),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[15:8]),
    .scan_out            (scan_out[15:8])
  );

  vla_partition u_part_sw (
    .core_clk            (core_clk),
    .core_rst_n          (partition_reset_n),
    .bundle_valid        (bundle_go),
    .bundle_lane         (bundle_lane),
    .shuffle_out_data    (shuffle_source[191:128]),
    .shuffle_in_data     (shuffle_result[191:128]),
    .shared_in_data      (load_data[191:128]),
    .shared_out_data     (store_data[191:128]),
    .flag_out            (partition_flags[11:8]),
    .config_mac_shift    (config_mac_shift),
    .config_mac_saturate (config_mac_saturate),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[23:16]),
    .scan_out            (scan_out[23:16])
  );

  vla_partition u_part_se (
    .core_clk            (core_clk),
    .core_rst_n          (partition_reset_n),
    .bundle_valid        (bundle_go),
    .bundle_lane         (bundle_lane),
    .shuffle_out_data    (shuffle_source[255:192]),
    .shuffle_in_data     (shuffle_result[255:192]),
    .shared_in_data      (load_data[255:192]),
    .shared_out_data     (store_data[255:192]),
    .flag_out            (partition_flags[15:12]),
    .config_mac_shift    (config_mac_shift),
    .config_mac_saturate (config_mac_saturate),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[31:24]),
    .scan_out            (scan_out[31:24])
  );

  // SCAN
  // The top's own chains are stitched in the layout.
  /* verilator lint_off UNUSEDSIGNAL */
  wire [7:0] top_scan_in = scan_in[39:32];
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_out[39:32] = 8'd0;

endmodule
