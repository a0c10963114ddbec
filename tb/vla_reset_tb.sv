// Core reset of the array in the middle of Sobel traffic, with every result register read after it,
// and a local store followed only by stall slots before a reset.
`timescale 1ns/1ps

module vla_reset_tb;
  import vla_reset_traffic_pkg::*;

  localparam int LANES = 16;
  localparam int RESET_CYCLES = 16;       // the core reset's minimum length
  localparam int RESEND_LIMIT = 1200;     // core cycles from the release to bundle_ready
  localparam int WRITE_SETTLE = 300;      // core cycles for one configuration write to cross
  localparam int BEAT_LIMIT = 400;        // core cycles for the readout rows to leave
  localparam int MAX_CYCLES = 40000;
  localparam int IDLE_BEFORE_RESET [8] = '{3, 4, 5, 6, 9, 17, 30, 45};
  localparam int WAIT_BEFORE_RESET [4] = '{3, 4, 12, 45};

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
  // Rows sent with m_axis_tlast are the readouts; the kernel's own rows are only counted. Nothing
  // is judged before the first reset has acted.
  bit           watching = 0;
  logic [255:0] readout_rows [$];
  int           kernel_rows = 0;
  bit           write_served = 0;

  always @(posedge core_clk) begin
    cycle++;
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
  // Entries 8 to 11 are filled from the image rows through shared loads, so every lane holds its
  // own value. A local row is stored from entries 8 and 9 (its old content), and then from entries
  // 10 and 11 in the bundle that the reset follows.
  logic [15:0] entry_value [32][LANES];
  int          store_case = 0;

  task automatic fill_entries();
    bundle_t b;
    int image_row [4];
    for (int entry = 0; entry < 4; entry++)
      image_row[entry] = (store_case + 3 * entry) % IMAGE_ROWS;
    for (int n = 0; n < 7; n++) begin
      b = idle_bundle();
      if (n < 4) begin
        b.sm_op = SM_LOAD;
        b.sm_row = 9'(IMAGE_BASE + image_row[n]);
      end
      if (n >= 3) begin
        b.ws = SRC_SHARED;
        b.wd = 5'(OLD_ENTRY + n - 3);
      end
      send(b);
    end
    for (int entry = 0; entry < 4; entry++)
      for (int lane = 0; lane < LANES; lane++)
        entry_value[OLD_ENTRY + entry][lane] = pixel(lane, image_row[entry]);
    for (int lane = 0; lane < LANES; lane++)
      for (int index = 0; index < 2; index++)
        if (entry_value[OLD_ENTRY + index][lane] == entry_value[NEW_ENTRY + index][lane])
          fail($sformatf("case %0d lane %0d: old and new pixel %0d are equal, so the case proves nothing",
                         store_case, lane, index));
  endtask

  // The row's pixels leave as two readout rows: a load, two empty bundles, a move of pixel 0 into
  // the store operand, then a store and send of each pixel.
  task automatic read_local_row(int row, string label);
    bundle_t b;
    readout_rows.delete();
    send(local_load(row));
    send(idle_bundle());
    send(idle_bundle());
    b = idle_bundle();
    b.st = SRC_PIXEL0;
    send(b);
    b = idle_bundle();
    b.st = SRC_PIXEL1;
    b.sm_op = SM_STORE_SEND;
    b.sm_row = 9'(READOUT_BASE + 16);
    b.so_last = 1'b1;
    send(b);
    b = idle_bundle();
    b.sm_op = SM_STORE_SEND;
    b.sm_row = 9'(READOUT_BASE + 17);
    b.so_last = 1'b1;
    send(b);
    wait_rows(2, label);
  endtask

  // The store is taken at edge E0, and edges E0+1 to E0+idle_cycles take no bundle, with the link
  // idle or with a wait tile held for a tile that never comes. The reset is asserted after the
  // last of them, so the store is at least two cycles older than the assertion and must be in the
  // local memory after the reset.
  task automatic store_before_reset(int idle_cycles, bit held_wait);
    int row = STORE_ROW_BASE + store_case;
    string label;
    bundle_t b;
    if (held_wait)
      label = $sformatf("store, %0d cycles of a held wait tile, reset", idle_cycles);
    else
      label = $sformatf("store, %0d cycles idle, reset", idle_cycles);
    fill_entries();
    send(local_store(row, OLD_ENTRY, OLD_ENTRY + 1));
    repeat (3) send(idle_bundle());
    send(local_store(row, NEW_ENTRY, NEW_ENTRY + 1));
    if (held_wait) begin
      b = idle_bundle();
      b.sm_op = SM_WAIT;
      @(negedge core_clk);
      bundle_valid = 1'b1;
      bundle_data = b;
    end
    repeat (idle_cycles) @(posedge core_clk);
    #(core_period * 0.25);
    if (held_wait && bundle_ready !== 1'b0)
      fail($sformatf("%s: bundle_ready %b with a wait tile and no tile", label, bundle_ready));
    reset_core();
    read_local_row(row, label);

    // one line for each pixel, with the lanes counted
    for (int index = 0; index < 2 && readout_rows.size() == 2; index++) begin
      int wrong = 0;
      int unchanged = 0;
      int first_lane = -1;
      for (int lane = 0; lane < LANES; lane++) begin
        logic [15:0] value = readout_rows[index][16*lane +: 16];
        if (value !== entry_value[NEW_ENTRY + index][lane]) begin
          wrong++;
          if (first_lane < 0)
            first_lane = lane;
          if (value === entry_value[OLD_ENTRY + index][lane])
            unchanged++;
        end
      end
      if (wrong > 0)
        fail($sformatf("%s: pixel %0d of row %0d wrong in %0d lanes, %0d of them the row before the store (lane %0d reads %h, expected %h)",
                       label, index, row, wrong, unchanged, first_lane,
                       readout_rows[index][16*first_lane +: 16], entry_value[NEW_ENTRY + index][first_lane]));
    end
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
    foreach (IDLE_BEFORE_RESET[index])
      store_before_reset(IDLE_BEFORE_RESET[index], 0);
    foreach (WAIT_BEFORE_RESET[index])
      store_before_reset(WAIT_BEFORE_RESET[index], 1);

    $display("%0d cycles", cycle);
    finish_run();
  end

endmodule
