// Stream-in after in_base and in_limit change without a reset, with every shared row read back.
`timescale 1ns/1ps

module vla_stream_range_tb;
  import vla_reset_traffic_pkg::*;

  localparam int LANES = 16;
  localparam int ROWS = 512;
  localparam int RESET_CYCLES = 16;       // the core reset's minimum length
  localparam int RESEND_LIMIT = 1200;     // core cycles for the configuration to reach the core
  localparam int RING_LIMIT = 20;         // ring cycles for a write's response
  localparam int HOLD_CYCLES = 200;       // core cycles in which a wait tile must not end
  localparam int BEAT_LIMIT = 2000;       // core cycles for the rows of one readout to leave
  localparam int MAX_CYCLES = 40000;

  // PORTS
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         bundle_valid = 1'b0;
  wire          bundle_ready;
  logic [95:0]  bundle_data = '0;
  wire          flag_valid;
  wire  [15:0]  flag_word;
  logic         s_axis_tvalid = 1'b0;
  wire          s_axis_tready;
  logic [255:0] s_axis_tdata = '0;
  logic         s_axis_tlast = 1'b0;
  wire          m_axis_tvalid;
  logic         m_axis_tready = 1'b1;
  wire  [255:0] m_axis_tdata;
  wire          m_axis_tlast;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         ring_in_valid = 1'b0;
  logic [31:0]  ring_in_data = '0;
  wire          ring_out_valid;
  wire  [31:0]  ring_out_data;
  wire  [39:0]  scan_out;

  vla_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .bundle_valid  (bundle_valid),
    .bundle_ready  (bundle_ready),
    .bundle_data   (bundle_data),
    .flag_valid    (flag_valid),
    .flag_word     (flag_word),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (40'd0),
    .scan_out      (scan_out)
  );

  // RUN SETTINGS
  real    core_period = 1.0;
  int     seed = 1;
  int     errors = 0;
  longint cycle = 0;

  initial begin
    if ($value$plusargs("period_ns=%f", core_period)) begin end
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin end
    #(1.0 + ((seed * 37) % 80) / 10.0);
    forever #5.0 ring_clk = ~ring_clk;
  end

  task automatic fail(input string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
    if (errors >= 40)
      finish_run();
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d mismatches", errors);
      $display("BENCH FAIL");
      $error("%0d mismatches", errors);
    end
    $finish;
  endtask

  initial begin : watchdog
    #(core_period * MAX_CYCLES);
    fail("watchdog: the run did not end");
    finish_run();
  end

  // OUTPUT MONITOR
  bit           watching = 0;
  logic [255:0] beats [$];
  logic [31:0]  ring_seen [$];

  always @(posedge core_clk) begin
    cycle++;
    if (watching && core_rst_n && m_axis_tvalid === 1'b1 && m_axis_tready)
      beats.push_back(m_axis_tdata);
  end

  always @(posedge ring_clk) begin
    if (watching && ring_out_valid === 1'b1)
      ring_seen.push_back(ring_out_data);
  end

  // EXPECTED ROWS
  // Stream-in's next row follows the interface's rule: in_base after a reset or a write to
  // in_base or in_limit, then one row for each beat, wrapping from in_limit to in_base.
  logic [255:0] expected_row [ROWS];
  int           in_base = 0;
  int           in_limit = 255;
  int           next_row = 0;
  int           beats_streamed = 0;

  function automatic logic [255:0] beat_data(int number);
    logic [255:0] data;
    for (int lane = 0; lane < LANES; lane++)
      data[16*lane +: 16] = 16'h8000 | pixel(lane, 1000 + number);
    return data;
  endfunction

  function automatic logic [255:0] stored_data(int row);
    return {LANES{16'(16'h4000 + row * 16'h0025)}};
  endfunction

  // LINK AND STREAM DRIVERS
  // A wait that runs past its limit ends the case: the rest of it is skipped, and the next case
  // starts from a core reset.
  bit    stuck = 0;
  string case_label = "set-up";

  function automatic string operation_name(logic [2:0] operation);
    case (operation)
      SM_LOAD: return "load";
      SM_STORE: return "store";
      SM_STORE_SEND: return "store and send";
      SM_SEND: return "send";
      SM_WAIT: return "wait tile";
      SM_RELEASE: return "release tile";
      default: return "no shared operation";
    endcase
  endfunction

  task automatic send(bundle_t b);
    int count = 0;
    if (stuck)
      return;
    @(negedge core_clk);
    bundle_valid = 1'b1;
    bundle_data = b;
    while (bundle_ready !== 1'b1) begin
      @(negedge core_clk);
      count++;
      if (count > RESEND_LIMIT + 100) begin
        fail($sformatf("%s: bundle_ready stayed low with a %s offered", case_label,
                       operation_name(b.sm_op)));
        bundle_valid = 1'b0;
        stuck = 1;
        return;
      end
    end
    @(posedge core_clk);
    #(core_period * 0.25);
    bundle_valid = 1'b0;
  endtask

  task automatic send_control(logic [2:0] operation);
    bundle_t b = idle_bundle();
    b.sm_op = operation;
    send(b);
  endtask

  task automatic idle(int count);
    @(negedge core_clk);
    bundle_valid = 1'b0;
    bundle_data = '0;
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_ready();
    int count = 0;
    while (bundle_ready !== 1'b1) begin
      @(negedge core_clk);
      count++;
      if (count > RESEND_LIMIT) begin
        fail($sformatf("bundle_ready still low %0d cycles after the core reset", RESEND_LIMIT));
        finish_run();
      end
    end
  endtask

  task automatic reset_core();
    @(negedge core_clk);
    bundle_valid = 1'b0;
    s_axis_tvalid = 1'b0;
    core_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge core_clk);
    #(core_period * 0.4);
    core_rst_n = 1'b1;
    stuck = 0;
    next_row = in_base;
    wait_ready();
  endtask

  task automatic stream_tile(int length);
    for (int beat = 0; beat < length && !stuck; beat++) begin
      int count = 0;
      @(negedge core_clk);
      s_axis_tvalid = 1'b1;
      s_axis_tdata = beat_data(beats_streamed);
      s_axis_tlast = beat == length - 1;
      while (s_axis_tready !== 1'b1) begin
        @(negedge core_clk);
        count++;
        if (count > RESEND_LIMIT || stuck) begin
          fail($sformatf("%s: s_axis_tready low after %0d of %0d beats, next row %0d of %0d to %0d",
                         case_label, beat, length, next_row, in_base, in_limit));
          stuck = 1;
          break;
        end
      end
      if (!stuck) begin
        @(posedge core_clk);
        expected_row[next_row] = beat_data(beats_streamed);
        next_row = next_row == in_limit ? in_base : next_row + 1;
        beats_streamed++;
      end
    end
    @(negedge core_clk);
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
  endtask

  // A write is served when its flit leaves with cmd 2 and hop 63.
  task automatic ring_write(logic [7:0] address, logic [15:0] value);
    logic [31:0] served = {2'd2, 6'd63, address, value};
    bit found = 0;
    ring_seen.delete();
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {2'd0, 6'd0, address, value};
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    for (int count = 0; count < RING_LIMIT && !found; count++) begin
      @(negedge ring_clk);
      foreach (ring_seen[index])
        if (ring_seen[index] === served)
          found = 1;
    end
    if (!found)
      fail($sformatf("ring write of %h to register %h was not served", value, address));
    if (address == 8'h01)
      in_base = int'(value[8:0]);
    if (address == 8'h02)
      in_limit = int'(value[8:0]);
    if (address == 8'h01 || address == 8'h02)
      next_row = in_base;
  endtask

  // READOUT
  // Every row is sent in order, and each beat is compared with the row's expected content. A
  // wrong row is named with the row whose content it holds, where one matches.
  task automatic read_all_rows(string label);
    int waited = 0;
    int wrong = 0;
    bundle_t b;
    beats.delete();
    for (int row = 0; row < ROWS; row++) begin
      b = idle_bundle();
      b.sm_op = SM_SEND;
      b.sm_row = 9'(row);
      b.so_last = row == ROWS - 1;
      send(b);
    end
    while (beats.size() < ROWS && !stuck) begin
      @(negedge core_clk);
      waited++;
      if (waited > BEAT_LIMIT) begin
        fail($sformatf("%s: %0d of %0d rows arrived", label, beats.size(), ROWS));
        stuck = 1;
      end
    end
    if (stuck) begin
      $display("%s: not read", label);
      return;
    end
    idle(8);
    if (beats.size() != ROWS)
      fail($sformatf("%s: %0d beats, expected %0d", label, beats.size(), ROWS));

    for (int row = 0; row < ROWS; row++)
      if (beats[row] !== expected_row[row]) begin
        string holds = "";
        wrong++;
        for (int other = 0; other < ROWS; other++)
          if (beats[row] === expected_row[other])
            holds = $sformatf(", the content expected in row %0d", other);
        if (wrong <= 6)
          fail($sformatf("%s: row %0d reads %h...%s", label, row, beats[row][255:224], holds));
      end
    if (wrong > 6)
      fail($sformatf("%s: %0d rows wrong in all", label, wrong));
    $display("%s: %0d rows read, %0d wrong", label, ROWS, wrong);
  endtask

  // SET-UP
  // Rows 0 to 255 are filled through stream-in in four tiles, each taken and released, and rows
  // 256 to 511, outside the stream-in range, by bundle stores, so that every row has a known value.
  task automatic fill_rows();
    bundle_t b;
    for (int tile = 0; tile < 4; tile++) begin
      stream_tile(64);
      send_control(SM_WAIT);
      send_control(SM_RELEASE);
    end
    for (int n = 0; n <= 256; n++) begin
      b = idle_bundle();
      if (n < 256) begin
        b.st = SRC_IMM;
        b.imm = stored_data(256 + n)[15:0];
      end
      if (n > 0) begin
        b.sm_op = SM_STORE;
        b.sm_row = 9'(256 + n - 1);
        expected_row[256 + n - 1] = stored_data(256 + n - 1);
      end
      send(b);
    end
    repeat (4) send(idle_bundle());
    read_all_rows("filled rows");
  endtask

  // CASES
  // A tile of 24 beats from in_base 0 with in_limit 63, left released, taken or only complete,
  // then a write of the range with no reset. Stream-in must start again at the new in_base with
  // every row free and no tile, so a wait tile waits for a tile that starts after the write.
  typedef enum int {RELEASED, TAKEN, COMPLETE} tile_state_t;

  task automatic range_case(string label, tile_state_t tile_state, bit write_base, int new_base,
                            int new_limit, int new_length);
    bundle_t b;
    bit offers_done = 0;      // both bundles behind the new tile taken, or given up

    case_label = label;
    reset_core();
    ring_write(8'h01, 16'd0);
    ring_write(8'h02, 16'd63);
    idle(RESEND_LIMIT);

    stream_tile(24);
    if (tile_state != COMPLETE)
      send_control(SM_WAIT);
    if (tile_state == RELEASED)
      send_control(SM_RELEASE);
    repeat (12) send(idle_bundle());
    idle(20);

    if (write_base)
      ring_write(8'h01, 16'(new_base));
    ring_write(8'h02, 16'(new_limit));
    idle(RESEND_LIMIT);

    // After a released tile the new tile comes first, then its wait. Otherwise a wait tile and a
    // send of in_base's row are offered before the new tile, and neither may pass until the tile
    // is complete.
    if (tile_state == RELEASED) begin
      stream_tile(new_length);
      send_control(SM_WAIT);
    end else begin
      beats.delete();
      b = idle_bundle();
      b.sm_op = SM_SEND;
      b.sm_row = 9'(in_base);
      b.so_last = 1'b1;
      fork
        begin
          send_control(SM_WAIT);
          send(b);
          offers_done = 1;
        end
      join_none

      // The link belongs to the offers from here on, so only the stream is driven.
      repeat (HOLD_CYCLES) @(negedge core_clk);
      if (offers_done || beats.size() != 0)
        fail($sformatf("%s: the wait tile ended before a new tile (%0d beats sent)", label, beats.size()));
      stream_tile(new_length);
      for (int count = 0; !offers_done && !stuck; count++) begin
        @(negedge core_clk);
        if (count > RESEND_LIMIT + 200) begin
          fail($sformatf("%s: the wait tile did not end after the new tile", label));
          stuck = 1;
        end
      end
      if (!stuck) begin
        repeat (20) @(negedge core_clk);
        if (beats.size() != 1 || beats[0] !== expected_row[in_base])
          fail($sformatf("%s: the send of row %0d after the wait gives %0d beats, first %h..., expected %h...",
                         label, in_base, beats.size(), beats.size() > 0 ? beats[0][255:224] : 32'hx,
                         expected_row[in_base][255:224]));
      end
      while (!offers_done)
        @(negedge core_clk);
    end

    read_all_rows(label);
  endtask

  // SEQUENCE
  initial begin : sequencer
    for (int row = 0; row < ROWS; row++)
      expected_row[row] = 'x;

    // both resets from power-up
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (20) @(posedge core_clk);
    repeat (5) @(posedge ring_clk);
    #3.0;
    ring_rst_n = 1'b1;
    #(core_period * 0.4);
    core_rst_n = 1'b1;
    watching = 1;
    wait_ready();

    fill_rows();
    range_case("base and limit after a released tile", RELEASED, 1, 134, 144, 4);
    range_case("limit below the next row", RELEASED, 0, 0, 15, 4);
    range_case("base and limit after a taken tile", TAKEN, 1, 134, 144, 11);
    range_case("base and limit after a complete tile", COMPLETE, 1, 200, 215, 4);

    $display("%0d cycles", cycle);
    finish_run();
  end

endmodule
