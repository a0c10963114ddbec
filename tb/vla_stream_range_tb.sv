// Stream-in across writes of in_base and in_limit, with every shared row read back.
`timescale 1ns/1ps

module vla_stream_range_tb;
  import vla_reset_traffic_pkg::*;

  localparam int LANES = 16;
  localparam int ROWS = 512;
  localparam int RESET_CYCLES = 16;       // the core reset's minimum length
  localparam int RING_RESET_CYCLES = 4;   // the ring reset's minimum length
  localparam int RESEND_LIMIT = 1200;     // core cycles for the resend after a reset
  localparam int LANDING_LIMIT = 1200;    // core cycles from a served write to the core's copy
  localparam int RING_LIMIT = 20;         // ring cycles for a response
  localparam int HOLD_CYCLES = 200;       // core cycles in which a wait tile must not end
  localparam int BEAT_LIMIT = 2000;       // core cycles for the rows of one readout to leave
  localparam int MAX_CYCLES = 80000;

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
    if (errors >= 100)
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
  // A wait that runs past its limit ends the case. The rest of it is skipped, and its rows are
  // read after a core reset, which keeps the memory.
  bit    stuck = 0;
  string case_label = "set-up";
  int    case_start_errors = 0;

  task automatic start_case(string label);
    case_label = label;
    case_start_errors = errors;
  endtask

  task automatic end_case();
    if (errors == case_start_errors)
      $display("%s: passed", case_label);
    else
      $display("%s: %0d errors", case_label, errors - case_start_errors);
  endtask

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

  task automatic stream_tile(int length, int first = 0);
    for (int beat = first; beat < length && !stuck; beat++) begin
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

  // RING ACCESS
  // A write is served at the ring edge that takes its flit, and its flit then leaves with cmd 2
  // and hop 63. A write of in_base or in_limit is read back, so unused bits must read 0.
  longint served_cycle = 0;

  task automatic ring_read(logic [7:0] address, output logic [15:0] value);
    bit found = 0;
    value = 'x;
    ring_seen.delete();
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {2'd1, 6'd0, address, 16'd0};
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    for (int count = 0; count < RING_LIMIT && !found; count++) begin
      @(negedge ring_clk);
      foreach (ring_seen[index])
        if (ring_seen[index][31:16] === {2'd3, 6'd63, address}) begin
          found = 1;
          value = ring_seen[index][15:0];
        end
    end
    if (!found)
      fail($sformatf("%s: ring read of register %h was not answered", case_label, address));
  endtask

  task automatic ring_write(logic [7:0] address, logic [15:0] value, bit check = 1'b1);
    logic [31:0] served = {2'd2, 6'd63, address, value};
    logic [15:0] stored;
    bit found = 0;
    ring_seen.delete();
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {2'd0, 6'd0, address, value};
    @(posedge ring_clk);
    served_cycle = cycle;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    for (int count = 0; count < RING_LIMIT && !found && check; count++) begin
      @(negedge ring_clk);
      foreach (ring_seen[index])
        if (ring_seen[index] === served)
          found = 1;
    end
    if (check && !found)
      fail($sformatf("%s: ring write of %h to register %h was not served", case_label, value, address));
    if (address == 8'h01)
      in_base = int'(value[8:0]);
    if (address == 8'h02)
      in_limit = int'(value[8:0]);
    if (address == 8'h01 || address == 8'h02) begin
      next_row = in_base;
      if (check) begin
        ring_read(address, stored);
        if (stored !== {7'd0, value[8:0]})
          fail($sformatf("%s: register %h reads %h after a write of %h", case_label, address, stored, value));
      end
    end
  endtask

  // The two writes are ordered so that in_base never exceeds in_limit.
  task automatic set_range(int base, int limit);
    if (base > in_limit) begin
      ring_write(8'h02, 16'(limit));
      ring_write(8'h01, 16'(base));
    end else begin
      ring_write(8'h01, 16'(base));
      ring_write(8'h02, 16'(limit));
    end
  endtask

  // Nothing at the ports shows when a write that leaves stream-in running reaches the core's
  // copy, so the bench waits out the interface's bound from the serve of the last write.
  task automatic wait_landing();
    idle(0);
    while (cycle < served_cycle + LANDING_LIMIT)
      @(negedge core_clk);
  endtask

  // A write taken during the ring reset is dropped, and the core's copy returns to the reset
  // values once the resend ends. With at_once set, the reset is asserted on the falling ring edge
  // where the caller stands.
  task automatic reset_ring(bit at_once);
    logic [15:0] value;
    if (!at_once) begin
      idle(0);
      @(negedge ring_clk);
    end
    ring_rst_n = 1'b0;
    ring_seen.delete();
    ring_in_valid = 1'b1;
    ring_in_data = {2'd0, 6'd0, 8'h01, 16'd100};
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    repeat (RING_RESET_CYCLES - 1) @(negedge ring_clk);
    if (bundle_ready !== 1'b0 || s_axis_tready !== 1'b0)
      fail($sformatf("%s: bundle_ready %b and s_axis_tready %b in the ring reset", case_label,
                     bundle_ready, s_axis_tready));
    ring_rst_n = 1'b1;
    in_base = 0;
    in_limit = 255;
    next_row = 0;
    repeat (RING_LIMIT) @(negedge ring_clk);
    if (ring_seen.size() != 0)
      fail($sformatf("%s: %0d flits left the ring after a write in its reset", case_label, ring_seen.size()));
    wait_ready();

    ring_read(8'h01, value);
    if (value !== 16'h0000)
      fail($sformatf("%s: in_base reads %h after the ring reset", case_label, value));
    ring_read(8'h02, value);
    if (value !== 16'h00FF)
      fail($sformatf("%s: in_limit reads %h after the ring reset", case_label, value));
  endtask

  // WRITE SEEN AT THE STREAM PORT
  // With four tiles held or every row owned, s_axis_tready stays low until a write restarts
  // stream-in, so a beat offered across the write is taken once the write reaches the core's
  // copy. That must come within the interface's bound from the serve.
  task automatic hold_tiles(int held);
    for (int tile = held; tile < 4; tile++)
      stream_tile(4);
  endtask

  task automatic write_across_beat(logic [7:0] address, logic [15:0] value, int length);
    logic [255:0] data = beat_data(beats_streamed);
    bit written = 0;
    bit taken = 0;
    longint taken_cycle = 0;

    idle(20);
    if (stuck)
      return;
    if (s_axis_tready !== 1'b0) begin
      fail($sformatf("%s: s_axis_tready is high before the write, next row %0d", case_label, next_row));
      stuck = 1;
      return;
    end

    s_axis_tvalid = 1'b1;
    s_axis_tdata = data;
    s_axis_tlast = length == 1;
    fork
      begin
        ring_write(address, value);
        written = 1;
      end
      begin
        bit late = 0;
        while (s_axis_tready !== 1'b1 && !late) begin
          @(negedge core_clk);
          late = written && cycle > served_cycle + LANDING_LIMIT;
        end
        if (!late) begin
          @(posedge core_clk);
          taken = 1;
          taken_cycle = cycle;
        end
        #(core_period * 0.25);
        s_axis_tvalid = 1'b0;
        s_axis_tlast = 1'b0;
      end
    join

    if (!taken) begin
      fail($sformatf("%s: s_axis_tready still low %0d cycles after the write of %h to register %h was served",
                     case_label, LANDING_LIMIT, value, address));
      stuck = 1;
      return;
    end
    if (taken_cycle <= served_cycle)
      fail($sformatf("%s: a beat was taken before the write was served", case_label));
    $display("%s: the first beat was taken %0d cycles after the write was served", case_label,
             taken_cycle - served_cycle);
    expected_row[next_row] = data;
    next_row = next_row == in_limit ? in_base : next_row + 1;
    beats_streamed++;
  endtask

  // READOUT
  // Every row is sent in order, and each beat is compared with the row's expected content. A
  // wrong row is named with the row whose content it holds, where one matches, and its content
  // is then expected from there on, so that no later case reports it again.
  task automatic read_all_rows(string label);
    int waited = 0;
    int wrong = 0;
    bundle_t b;
    if (stuck)
      reset_core();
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
        expected_row[row] = beats[row];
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
  // A wait tile and a send of in_base's row are offered before the rest of a new tile, and
  // neither may pass until the tile is complete.
  task automatic wait_over_tile(int length, int first);
    bundle_t b;
    bit offers_done = 0;      // both bundles behind the new tile taken, or given up

    if (stuck)
      return;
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
      fail($sformatf("%s: the wait tile ended before a new tile (%0d beats sent)", case_label, beats.size()));
    stream_tile(length, first);
    for (int count = 0; !offers_done && !stuck; count++) begin
      @(negedge core_clk);
      if (count > RESEND_LIMIT + 200) begin
        fail($sformatf("%s: the wait tile did not end after the new tile", case_label));
        stuck = 1;
      end
    end
    if (!stuck) begin
      repeat (20) @(negedge core_clk);
      if (beats.size() != 1 || beats[0] !== expected_row[in_base])
        fail($sformatf("%s: the send of row %0d after the wait gives %0d beats, first %h..., expected %h...",
                       case_label, in_base, beats.size(), beats.size() > 0 ? beats[0][255:224] : 32'hx,
                       expected_row[in_base][255:224]));
    end
    while (!offers_done)
      @(negedge core_clk);
  endtask

  // A tile of 24 beats from in_base 0 with in_limit 63, left released, taken or only complete,
  // then a write of the range with no reset. Stream-in must start again at the new in_base with
  // every row free and no tile, so a wait tile waits for a tile that starts after the write. The
  // range of each case reaches the core through the resend after its core reset.
  typedef enum int {RELEASED, TAKEN, COMPLETE} tile_state_t;

  task automatic range_case(string label, tile_state_t tile_state, bit write_base, int new_base,
                            int new_limit, int new_length);
    start_case(label);
    set_range(0, 63);
    reset_core();

    stream_tile(24);
    if (tile_state != COMPLETE)
      send_control(SM_WAIT);
    if (tile_state == RELEASED)
      send_control(SM_RELEASE);
    repeat (12) send(idle_bundle());
    idle(20);

    if (write_base)
      set_range(new_base, new_limit);
    else
      ring_write(8'h02, 16'(new_limit));
    wait_landing();

    // After a released tile the new tile comes first, then its wait.
    if (tile_state == RELEASED) begin
      stream_tile(new_length);
      send_control(SM_WAIT);
    end else begin
      wait_over_tile(new_length, 0);
    end

    read_all_rows(label);
    end_case();
  endtask

  // A write of the value that in_limit already holds restarts stream-in as any write does.
  task automatic same_limit_case();
    start_case("the same in_limit again with four tiles held");
    set_range(0, 63);
    reset_core();
    hold_tiles(0);
    write_across_beat(8'h02, 16'd63, 8);
    wait_over_tile(8, 1);
    read_all_rows(case_label);
    end_case();
  endtask

  // Bits 15 to 9 of the in_base write are set, and must be ignored. The second tile wraps from
  // in_limit to the new in_base.
  task automatic base_alone_case();
    start_case("in_base alone with every row owned");
    set_range(0, 63);
    reset_core();
    stream_tile(64);
    send_control(SM_WAIT);
    write_across_beat(8'h01, 16'hFE28, 16);
    wait_over_tile(16, 1);
    send_control(SM_RELEASE);
    stream_tile(16);
    send_control(SM_WAIT);
    send_control(SM_RELEASE);
    read_all_rows(case_label);
    end_case();
  endtask

  // Five tiles fill rows 256 to 511 and wrap from row 511 to row 256.
  task automatic upper_range_case();
    start_case("rows 256 to 511 after four tiles held");
    set_range(0, 511);
    reset_core();
    hold_tiles(0);
    write_across_beat(8'h01, 16'd256, 64);
    wait_over_tile(64, 1);
    send_control(SM_RELEASE);
    for (int tile = 1; tile < 4; tile++) begin
      stream_tile(64);
      send_control(SM_WAIT);
      send_control(SM_RELEASE);
    end
    stream_tile(16);
    send_control(SM_WAIT);
    send_control(SM_RELEASE);
    read_all_rows(case_label);
    end_case();
  endtask

  // The ring reset follows a write of rows 300 to 340. An odd seed asserts it half a ring cycle
  // after the in_base write is served, while the write is on its way to the core, and an even
  // seed once the write has landed. Either way the range returns to rows 0 to 255. A write of in_base
  // after the reset must then restart stream-in as before.
  task automatic ring_reset_case();
    start_case("ring reset around a range write");
    set_range(0, 63);
    reset_core();
    stream_tile(24);
    send_control(SM_WAIT);
    send_control(SM_RELEASE);
    repeat (12) send(idle_bundle());
    idle(20);

    ring_write(8'h02, 16'd340);
    if (seed % 2 == 1) begin
      ring_write(8'h01, 16'd300, 1'b0);
      reset_ring(1'b1);
    end else begin
      ring_write(8'h01, 16'd300);
      wait_landing();
      reset_ring(1'b0);
    end

    stream_tile(20);
    send_control(SM_WAIT);
    hold_tiles(1);
    read_all_rows(case_label);
    end_case();

    start_case("in_base alone after a ring reset");
    write_across_beat(8'h01, 16'd200, 12);
    wait_over_tile(12, 1);
    read_all_rows(case_label);
    end_case();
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
    same_limit_case();
    base_alone_case();
    upper_range_case();
    ring_reset_case();

    $display("%0d cycles", cycle);
    finish_run();
  end

endmodule
