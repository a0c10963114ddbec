// Core reset of the array in the middle of Sobel traffic, with every result register read after it,
// and local stores of each width read back after a reset asserted around them.
`timescale 1ns/1ps

module vla_reset_tb;
  import vla_reset_traffic_pkg::*;

  localparam int LANES = 16;
  localparam int RESET_CYCLES = 16;       // the core reset's minimum length
  localparam int RESEND_LIMIT = 1200;     // core cycles from the release to bundle_ready
  localparam int WRITE_SETTLE = 300;      // core cycles for one configuration write to cross
  localparam int BEAT_LIMIT = 400;        // core cycles for the readout rows to leave
  localparam int MAX_CYCLES = 200000;
  // reset assertions after the store's edge, in eighths of a cycle
  localparam int RESET_EIGHTHS [25] = '{-5, -3, -1, 1, 3, 5, 7, 9, 11, 13, 15, 17, 19, 21, 23, 25, 27, 28,
                                        36, 44, 52, 76, 140, 244, 364};
  localparam int WAIT_EIGHTHS [14] = '{9, 11, 13, 15, 17, 19, 21, 23, 25, 27, 28, 36, 100, 364};
  localparam int BUSY_EIGHTHS [12] = '{-3, -1, 1, 3, 5, 7, 9, 11, 13, 15, 17, 19};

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
    if (errors >= 200)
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
  // Rows sent with m_axis_tlast are the readouts; the kernel's own rows are only counted. Nothing
  // is judged before the first reset has acted.
  bit           watching = 0;
  logic [255:0] readout_rows [$];
  int           kernel_rows = 0;
  bit           write_served = 0;

  // handshakes on the bundle link, by cycle
  typedef struct {
    longint      cycle;
    logic [95:0] data;
  } take_t;

  take_t        takes [$];

  always @(posedge core_clk) begin
    cycle++;
    if (bundle_valid && bundle_ready === 1'b1)
      takes.push_back('{cycle, bundle_data});
    if (watching && core_rst_n && m_axis_tvalid === 1'b1 && m_axis_tready) begin
      if (m_axis_tlast === 1'b1)
        readout_rows.push_back(m_axis_tdata);
      else
        kernel_rows++;
    end
    if (watching && core_rst_n && flag_valid !== 1'b0)
      fail($sformatf("flag_valid %b with no compare sent", flag_valid));
  end

  always @(posedge ring_clk) begin
    if (watching && ring_out_valid === 1'b1 && ring_out_data === {2'd2, 6'd63, 8'h03, 16'h0020})
      write_served = 1;
  end

  // LINK DRIVERS
  // A bundle offered at a falling edge is taken at the next rising edge if bundle_ready is high,
  // and bundle_ready changes only at rising edges or with the reset. The offer is withdrawn after
  // that edge, and the next bundle is offered at the falling edge that follows it.
  task automatic send(bundle_t b);
    int count = 0;
    @(negedge core_clk);
    bundle_valid = 1'b1;
    bundle_data = b;
    while (bundle_ready !== 1'b1) begin
      @(negedge core_clk);
      count++;
      if (count > RESEND_LIMIT + 100) begin
        fail("bundle_ready stayed low");
        finish_run();
      end
    end
    @(posedge core_clk);
    #(core_period * 0.25);
    bundle_valid = 1'b0;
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

  // The reset is asserted half a cycle after the edge that took the last bundle, so that edge
  // saw no reset and the next edge takes no bundle.
  task automatic reset_core();
    @(negedge core_clk);
    bundle_valid = 1'b0;
    core_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge core_clk);
    #(core_period * 0.4);
    core_rst_n = 1'b1;
    wait_ready();
  endtask

  task automatic wait_rows(int count, string label);
    int waited = 0;
    while (readout_rows.size() < count) begin
      @(negedge core_clk);
      waited++;
      if (waited > BEAT_LIMIT) begin
        fail($sformatf("%s: %0d of %0d readout rows arrived", label, readout_rows.size(), count));
        finish_run();
      end
    end
    idle(8);
    if (readout_rows.size() != count)
      fail($sformatf("%s: %0d readout rows, expected %0d", label, readout_rows.size(), count));
  endtask

  // SET-UP
  // MAC saturation makes any non-zero accumulator read as non-zero.
  task automatic write_mac_setting();
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {2'd0, 6'd0, 8'h03, 16'h0020};
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    repeat (WRITE_SETTLE) @(negedge core_clk);
    if (!write_served)
      fail("the MAC setting write was not served");
  endtask

  // One tile of the image enters through stream-in, and is copied to rows outside the stream-in
  // range, which no later reset returns to stream-in.
  task automatic load_image();
    bundle_t b;
    for (int row = 0; row < IMAGE_ROWS; row++) begin
      int count = 0;
      @(negedge core_clk);
      s_axis_tvalid = 1'b1;
      for (int lane = 0; lane < LANES; lane++)
        s_axis_tdata[16*lane +: 16] = pixel(lane, row);
      s_axis_tlast = row == IMAGE_ROWS - 1;
      while (s_axis_tready !== 1'b1) begin
        @(negedge core_clk);
        count++;
        if (count > RESEND_LIMIT) begin
          fail("s_axis_tready stayed low");
          finish_run();
        end
      end
      @(posedge core_clk);
    end
    @(negedge core_clk);
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    b = idle_bundle();
    b.sm_op = SM_WAIT;
    send(b);

    // load row r at bundle 2r, move it to the store operand at 2r+3, store it at 2r+5
    for (int n = 0; n < 2 * IMAGE_ROWS + 5; n++) begin
      b = idle_bundle();
      if (n % 2 == 0 && n / 2 < IMAGE_ROWS) begin
        b.sm_op = SM_LOAD;
        b.sm_row = 9'(n / 2);
      end
      if (n % 2 == 1 && n >= 3 && (n - 3) / 2 < IMAGE_ROWS)
        b.st = SRC_SHARED;
      if (n % 2 == 1 && n >= 5) begin
        b.sm_op = SM_STORE;
        b.sm_row = 9'(IMAGE_BASE + (n - 5) / 2);
      end
      send(b);
    end
  endtask

  task automatic load_local_rows();
    bundle_t b;
    for (int entry = 0; entry < 4; entry++) begin
      b = idle_bundle();
      b.ws = SRC_IMM;
      b.wd = 5'(LOCAL_ENTRY + entry);
      b.imm = local_value(entry);
      send(b);
    end
    for (int row = 0; row < LOCAL_ROWS; row++) begin
      b = idle_bundle();
      b.ra = 5'(LOCAL_ENTRY + row);
      b.rb = 5'(LOCAL_ENTRY + (row + 1) % 4);
      b.lm_op = LM_STORE32;
      b.imm = 16'(row);
      send(b);
    end
  endtask

  task automatic check_saturation();
    bundle_t b = idle_bundle();
    b.mac_a = SRC_IMM;
    b.mac_b = SRC_IMM;
    b.imm = 16'h7FFF;
    b.mac_op = MAC_MULTIPLY;
    send(b);
    for (int n = 0; n < 3; n++)
      send(idle_bundle());
    b = idle_bundle();
    b.st = SRC_MAC;
    send(b);
    b = idle_bundle();
    b.sm_op = SM_STORE_SEND;
    b.sm_row = 9'(READOUT_BASE + VALUES);
    b.so_last = 1'b1;
    send(b);
    wait_rows(1, "MAC saturation");
    if (readout_rows.size() > 0) begin
      if (readout_rows[0] !== {LANES{16'h7FFF}})
        fail($sformatf("MAC readout %h, expected saturation at 7fff", readout_rows[0]));
      readout_rows.delete();
    end
  endtask

  // TRIALS
  logic [15:0] values [VALUES][LANES];

  task automatic run_trial(int phase, bit with_reset, readout_t readout, string label);
    logic [31:0] polar = cordic_value(16'd0, 16'd0);
    logic [15:0] register_value [16][LANES];
    logic [3:0]  direct [6] = '{readout.store, readout.bank, readout.shuffle, readout.alu_a,
                                readout.alu_b, readout.mac_a};

    readout_rows.delete();
    for (int n = 0; n <= FORK_BASE + phase; n++)
      send(sobel_bundle(n));
    if (with_reset)
      reset_core();
    for (int step = 0; step < READ_STEPS; step++)
      send(readout_bundle(step, readout));
    wait_rows(VALUES, label);
    for (int value = 0; value < VALUES; value++)
      for (int lane = 0; lane < LANES; lane++)
        values[value][lane] = value < readout_rows.size() ? readout_rows[value][16*lane +: 16] : 'x;

    for (int lane = 0; lane < LANES; lane++) begin
      register_value[readout.store][lane] = values[V_STORE][lane];
      register_value[readout.bank][lane] = values[V_BANK][lane];
      register_value[readout.shuffle][lane] = values[V_SHUFFLE][lane];
      register_value[readout.alu_a][lane] = values[V_ALU_A][lane];
      register_value[readout.alu_b][lane] = values[V_SUM][lane] - values[V_ALU_A][lane];
      register_value[readout.mac_a][lane] = values[V_MAC_A][lane];
    end

    for (int lane = 0; lane < LANES; lane++) begin
      foreach (direct[index]) begin
        logic [15:0] value = register_value[direct[index]][lane];
        if (with_reset && value !== 16'd0)
          fail($sformatf("%s lane %0d: %s reads %h after the reset", label, lane,
                         source_name(direct[index]), value));
        if (!with_reset && (value === 16'd0 || $isunknown(value)))
          fail($sformatf("%s lane %0d: %s reads %h, so the reset would prove nothing", label, lane,
                         source_name(direct[index]), value));
      end
      if (with_reset && values[V_ACCUMULATOR][lane] !== 16'd0)
        fail($sformatf("%s lane %0d: accumulator reads %h after the reset", label, lane,
                       values[V_ACCUMULATOR][lane]));
      if (!with_reset && (values[V_ACCUMULATOR][lane] === 16'd0 || $isunknown(values[V_ACCUMULATOR][lane])))
        fail($sformatf("%s lane %0d: accumulator reads %h before a reset", label, lane,
                       values[V_ACCUMULATOR][lane]));

      // Only a zero vector gives a zero magnitude, so the CORDIC result checks both operands.
      if (with_reset && (values[V_MAGNITUDE][lane] !== polar[31:16] || values[V_ANGLE][lane] !== polar[15:0]))
        fail($sformatf("%s lane %0d: CORDIC of %s and %s gives %h %h, expected %h %h", label, lane,
                       source_name(readout.cordic_x), source_name(readout.cordic_y),
                       values[V_MAGNITUDE][lane], values[V_ANGLE][lane], polar[31:16], polar[15:0]));
    end
    $display("%s: phase %0d, %s, %0d kernel rows so far", label, phase,
             with_reset ? "reset" : "no reset", kernel_rows);
  endtask

  // LOCAL STORE BEFORE A RESET
  // Each case fills entries 8 to 13, gives a local row and its twin in the other bank their old
  // content, and offers the store under test for the rising edge E0. The core reset is asserted
  // at E0 plus an offset in eighths of a cycle, never on an edge, and held for exactly its
  // minimum length.
  logic [15:0] entry_value [32][LANES];
  int          store_case = 0;

  task automatic fill_entries();
    int image_row = store_case % IMAGE_ROWS;
    for (int n = 0; n < FILL_BUNDLES; n++)
      send(fill_bundle(n, IMAGE_BASE + image_row));
    for (int entry = OLD_ENTRY; entry < OLD_ENTRY + FILL_ENTRIES; entry++)
      for (int lane = 0; lane < LANES; lane++)
        entry_value[entry][lane] = fill_value(lane, image_row, entry);
  endtask

  // The row's and then the twin's pixels leave as four readout rows. The twin's load lands for
  // the fifth bundle, after the row's pixel 1 has moved.
  task automatic read_local_rows(int row, string label);
    bundle_t b;
    readout_rows.delete();
    send(local_load(row));
    send(idle_bundle());
    send(local_load(twin_row(row)));
    for (int step = 0; step < 5; step++) begin
      b = idle_bundle();
      if (step < 4)
        b.st = step % 2 ? SRC_PIXEL1 : SRC_PIXEL0;
      if (step > 0) begin
        b.sm_op = SM_STORE_SEND;
        b.sm_row = 9'(READOUT_BASE + 15 + step);
        b.so_last = 1'b1;
      end
      send(b);
    end
    wait_rows(4, label);
  endtask

  // One line for each pixel, with the lanes counted. Where either is set, a pixel may also read
  // the other entry, and the lanes that do are counted in taken_other.
  int taken_other;

  task automatic check_pixels(string label, int readout, int pixel0_entry, int pixel1_entry,
                              int other0_entry, int other1_entry, string other_name, bit either = 0);
    int expected_entry [2] = '{pixel0_entry, pixel1_entry};
    int other_entry [2] = '{other0_entry, other1_entry};
    for (int index = 0; index < 2 && readout_rows.size() == 4; index++) begin
      int wrong = 0;
      int other = 0;
      int first_lane = -1;
      logic [255:0] data = readout_rows[readout + index];
      for (int lane = 0; lane < LANES; lane++)
        if (data[16*lane +: 16] !== entry_value[expected_entry[index]][lane]) begin
          if (data[16*lane +: 16] === entry_value[other_entry[index]][lane]) begin
            other++;
            if (either)
              continue;
          end
          wrong++;
          if (first_lane < 0)
            first_lane = lane;
        end
      if (either)
        taken_other += other;
      if (wrong > 0)
        fail($sformatf("%s: pixel %0d wrong in %0d lanes, %0d of them %s (lane %0d reads %h, expected %h)",
                       label, index, wrong, other, other_name, first_lane, data[16*first_lane +: 16],
                       entry_value[expected_entry[index]][first_lane]));
    end
  endtask

  // What the link offers after the store: nothing, a wait tile that is taken at E0 + 1 and held
  // for a tile that never comes, or an empty bundle in every cycle until the assertion.
  typedef enum int {AFTER_IDLE, AFTER_WAIT, AFTER_BUNDLES} after_store_t;

  // A store that is not taken must leave the row as it was. One taken in the two cycles before
  // the assertion may or may not write, so the row must read as before the store or as after it,
  // and an older one must have written. No bundle is taken at or after the first edge that sees
  // the reset.
  task automatic store_at_reset(int offset_eighths, store_width_t width, after_store_t after);
    int          bank = store_case % 2;
    int          row = store_row(store_case, bank);
    real         offset = offset_eighths / 8.0;
    bit          taken = offset_eighths > 0;
    bit          either = taken && offset_eighths < 16;
    int          expected_takes = 0;
    bundle_t     store = new_store(row, width);
    bundle_t     wait_bundle = idle_bundle();
    bundle_t     expected_data;
    longint      store_edge;
    int          expected [2];
    string       label;

    label = $sformatf("%s store in bank %0d, reset %.3f cycles after E0", width_name(width), bank,
                      offset);
    if (after == AFTER_WAIT)
      label = {label, " with a held wait tile"};
    if (after == AFTER_BUNDLES)
      label = {label, " with a bundle in every cycle"};
    wait_bundle.sm_op = SM_WAIT;
    if (taken)
      expected_takes = after == AFTER_IDLE ? 1 : after == AFTER_WAIT ? 1 + (offset_eighths > 8)
                                                                      : 1 + offset_eighths / 8;
    fill_entries();
    send(local_store(row, OLD_ENTRY, OLD_ENTRY + 1));
    send(local_store(twin_row(row), TWIN_ENTRY, TWIN_ENTRY + 1));
    repeat (3) send(idle_bundle());
    store_edge = takes[$].cycle + 1;
    takes.delete();

    // The last bundle was taken a quarter cycle ago, so E0 is three quarters of a cycle ahead.
    fork
      begin : assertion
        #((0.75 + offset) * core_period);
        core_rst_n = 1'b0;
        #0.01;
        if (bundle_ready !== 1'b0 || s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0 || flag_valid !== 1'b0)
          fail($sformatf("%s: bundle_ready %b, s_axis_tready %b, m_axis_tvalid %b, flag_valid %b after the assertion",
                         label, bundle_ready, s_axis_tready, m_axis_tvalid, flag_valid));
        #(RESET_CYCLES * core_period - 0.01);
        core_rst_n = 1'b1;
      end
      begin : link
        @(negedge core_clk);
        bundle_valid = 1'b1;
        bundle_data = store;
        @(posedge core_clk);
        #(core_period * 0.25);
        bundle_valid = 1'b0;
        bundle_data = '0;
        if (after == AFTER_WAIT) begin
          @(negedge core_clk);
          bundle_valid = 1'b1;
          bundle_data = wait_bundle;
          @(posedge core_clk);
          #(core_period * 0.25);
          bundle_valid = 1'b0;
          bundle_data = '0;
          if (bundle_ready !== 1'b0)
            fail($sformatf("%s: bundle_ready %b with a wait tile and no tile", label, bundle_ready));
        end
        while (after == AFTER_BUNDLES && core_rst_n) begin
          @(negedge core_clk);
          bundle_valid = core_rst_n;
          @(posedge core_clk);
          #(core_period * 0.25);
          bundle_valid = 1'b0;
        end
      end
    join
    wait_ready();

    // the store at E0, then the wait tile or the empty bundles at the edges that follow
    if (takes.size() != expected_takes)
      fail($sformatf("%s: %0d bundles taken from E0 on, expected %0d", label, takes.size(),
                     expected_takes));
    foreach (takes[index]) begin
      expected_data = index == 0 ? store : after == AFTER_WAIT ? wait_bundle : idle_bundle();
      if (takes[index].cycle != store_edge + index || takes[index].data !== expected_data)
        fail($sformatf("%s: bundle %h taken %0d cycles after E0, expected %h %0d cycles after E0",
                       label, takes[index].data, takes[index].cycle - store_edge, expected_data,
                       index));
    end

    read_local_rows(row, label);
    for (int index = 0; index < 2; index++)
      expected[index] = taken && stores_pixel(width, index) ? NEW_ENTRY + index : OLD_ENTRY + index;
    taken_other = 0;
    check_pixels(label, 0, expected[0], expected[1], OLD_ENTRY, OLD_ENTRY + 1,
                 "the row before the store", either);
    check_pixels({label, ", twin row"}, 2, TWIN_ENTRY, TWIN_ENTRY + 1, NEW_ENTRY, NEW_ENTRY + 1,
                 "the stored data");
    if (either)
      $display("%s: row %0d, %0d of %0d stored pixels read as before the store", label, row,
               taken_other, width == STORE_32 ? 2 * LANES : LANES);
    else
      $display("%s: row %0d", label, row);
    store_case++;
  endtask

  // SEQUENCE
  initial begin : sequencer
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

    write_mac_setting();
    load_image();
    load_local_rows();
    check_saturation();

    // Each phase runs without a reset first, so that the same traffic is seen to leave a
    // non-zero value in every register that the readout after the reset must find cleared.
    // Either readout checks every register after the reset.
    for (int phase = 0; phase < 4; phase++) begin
      run_trial(phase, 0, READOUT_A, $sformatf("phase %0d readout A", phase));
      run_trial(phase, 0, READOUT_B, $sformatf("phase %0d readout B", phase));
      run_trial(phase, 1, phase % 2 ? READOUT_B : READOUT_A,
                $sformatf("phase %0d readout %s", phase, phase % 2 ? "B" : "A"));
    end

    // local store before a reset
    foreach (RESET_EIGHTHS[index])
      foreach (STORE_WIDTHS[width])
        store_at_reset(RESET_EIGHTHS[index], STORE_WIDTHS[width], AFTER_IDLE);
    foreach (WAIT_EIGHTHS[index])
      foreach (STORE_WIDTHS[width])
        store_at_reset(WAIT_EIGHTHS[index], STORE_WIDTHS[width], AFTER_WAIT);
    foreach (BUSY_EIGHTHS[index])
      foreach (STORE_WIDTHS[width])
        store_at_reset(BUSY_EIGHTHS[index], STORE_WIDTHS[width], AFTER_BUNDLES);

    $display("%0d cycles", cycle);
    finish_run();
  end

endmodule
