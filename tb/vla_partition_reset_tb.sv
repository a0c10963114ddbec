// Core reset of one partition in the middle of Sobel traffic, with every result register read after it,
// and local stores of each width in both banks against stall slots and a later reset.
`timescale 1ns/1ps

module vla_partition_reset_tb;
  import vla_reset_traffic_pkg::*;

  localparam int LANES = 4;
  localparam int RESET_CYCLES = 16;
  localparam int MAX_CYCLES = 30000;
  localparam int HISTORY = 32768;
  localparam int STALLS [3] = '{0, 1, 3};
  localparam int RESET_IDLE_EDGES [9] = '{0, 1, 2, 3, 4, 5, 8, 13, 45};

  // PORTS
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        bundle_valid = 1'b0;
  logic [77:0] bundle_lane = '0;
  wire  [63:0] shuffle_out_data;
  logic [63:0] shuffle_in_data = '0;
  logic [63:0] shared_in_data = '0;
  wire  [63:0] shared_out_data;
  wire  [3:0]  flag_out;
  logic [4:0]  config_mac_shift = 5'd0;
  logic        config_mac_saturate = 1'b1;     // a non-zero accumulator never reads as zero
  wire  [7:0]  scan_out;

  vla_partition dut (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .bundle_valid        (bundle_valid),
    .bundle_lane         (bundle_lane),
    .shuffle_out_data    (shuffle_out_data),
    .shuffle_in_data     (shuffle_in_data),
    .shared_in_data      (shared_in_data),
    .shared_out_data     (shared_out_data),
    .flag_out            (flag_out),
    .config_mac_shift    (config_mac_shift),
    .config_mac_saturate (config_mac_saturate),
    .scan_en             (1'b0),
    .test_mode           (1'b0),
    .scan_in             (8'd0),
    .scan_out            (scan_out)
  );

  // RUN SETTINGS
  real core_period = 1.0;
  int  seed = 1;
  int  errors = 0;
  int  cycle = 0;

  initial begin
    if ($value$plusargs("period_ns=%f", core_period)) begin end
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  logic [31:0] noise_state = 32'h6A09_E667;

  function automatic logic [31:0] noise();
    noise_state = noise_state ^ (noise_state << 13);
    noise_state = noise_state ^ (noise_state >> 17);
    noise_state = noise_state ^ (noise_state << 5);
    return noise_state;
  endfunction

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

  // PORT HISTORY
  // The bench stands in for the top around the partition: the crossbar (rotation within the four
  // lanes), and the shared memory's read register, which holds the image row of a shared load
  // three cycles after its bundle.
  logic [63:0] store_seen [HISTORY];
  logic [4:0]  pattern_sent [HISTORY];
  int          row_sent [HISTORY];
  logic [63:0] shuffle_sampled = '0;

  function automatic logic [63:0] image_row(int row);
    logic [63:0] data;
    for (int lane = 0; lane < LANES; lane++)
      data[16*lane +: 16] = pixel(lane, row);
    return data;
  endfunction

  function automatic logic [63:0] crossbar(logic [63:0] sources, logic [4:0] pattern);
    logic [63:0] data;
    for (int lane = 0; lane < LANES; lane++)
      data[16*lane +: 16] = sources[16*((lane + pattern) % LANES) +: 16];
    return data;
  endfunction

  // One cycle: outputs sampled and inputs changed at the falling edge.
  task automatic cycle_with(bit reset_n, bit valid, bundle_t b);
    @(negedge core_clk);
    store_seen[cycle] = shared_out_data;
    shuffle_in_data = cycle >= 3 ? crossbar(shuffle_sampled, pattern_sent[cycle - 3]) : noise();
    shuffle_sampled = shuffle_out_data;
    shared_in_data = cycle >= 3 && row_sent[cycle - 3] >= 0 ? image_row(row_sent[cycle - 3])
                                                             : {noise(), noise()};
    core_rst_n = reset_n;
    bundle_valid = valid;
    bundle_lane = {b[95:19], valid && b.sm_op == SM_LOAD};
    pattern_sent[cycle] = valid ? b.sh_pat : 5'd0;
    row_sent[cycle] = valid && b.sm_op == SM_LOAD ? int'(b.sm_row) - IMAGE_BASE : -1;
    cycle++;
  endtask

  task automatic send(bundle_t b);
    cycle_with(1, 1, b);
  endtask

  task automatic idle(int count);
    repeat (count) cycle_with(1, 0, idle_bundle());
  endtask

  task automatic reset_core();
    repeat (RESET_CYCLES) cycle_with(0, 0, idle_bundle());
    cycle_with(1, 0, idle_bundle());
  endtask

  // LOCAL ROWS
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

  // TRIALS
  // The store operand of readout bundle k leaves on shared_out_data after its T2 edge, which the
  // falling edge two cycles after the bundle was driven samples.
  logic [15:0] values [VALUES][LANES];

  task automatic collect(int first_cycle);
    for (int value = 0; value < VALUES; value++)
      for (int lane = 0; lane < LANES; lane++)
        values[value][lane] = store_seen[first_cycle + VALUE_STEP[value] + 2][16*lane +: 16];
  endtask

  task automatic run_trial(int phase, bit with_reset, readout_t readout, string label);
    int first_cycle;
    logic [31:0] polar = cordic_value(16'd0, 16'd0);
    logic [15:0] register_value [16][LANES];
    logic [3:0]  direct [6] = '{readout.store, readout.bank, readout.shuffle, readout.alu_a,
                                readout.alu_b, readout.mac_a};

    for (int n = 0; n <= FORK_BASE + phase; n++)
      send(sobel_bundle(n));
    if (with_reset) begin
      reset_core();
      if (flag_out !== 4'd0)
        fail($sformatf("%s: flag_out %b after the reset", label, flag_out));
    end
    first_cycle = cycle;
    for (int step = 0; step < READ_STEPS; step++)
      send(readout_bundle(step, readout));
    idle(4);
    collect(first_cycle);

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
    $display("%s: phase %0d, %s", label, phase, with_reset ? "reset" : "no reset");
  endtask

  // LOCAL STORES
  // Each case fills entries 8 to 13, gives its row and the row's twin in the other bank their old
  // content, and reads both back after the store under test, so that a store that reaches the
  // wrong pixel or bank is seen as well as one that is lost.
  logic [15:0] entry_value [32][LANES];
  logic [15:0] read_pixels [2][LANES];
  int          store_case = 0;

  // Stall slots carry random lane fields, which the partition must ignore while bundle_valid is
  // low.
  task automatic stall(int count);
    repeat (count)
      cycle_with(1, 0, bundle_t'({noise(), noise(), noise()}));
  endtask

  task automatic fill_entries();
    int image_row = 16 + (7 * store_case) % 232;
    for (int n = 0; n < FILL_BUNDLES; n++)
      send(fill_bundle(n, IMAGE_BASE + image_row));
    for (int entry = OLD_ENTRY; entry < OLD_ENTRY + FILL_ENTRIES; entry++)
      for (int lane = 0; lane < LANES; lane++)
        entry_value[entry][lane] = fill_value(lane, image_row, entry);
  endtask

  task automatic prepare_rows(int row);
    fill_entries();
    send(local_store(row, OLD_ENTRY, OLD_ENTRY + 1));
    send(local_store(twin_row(row), TWIN_ENTRY, TWIN_ENTRY + 1));
    repeat (3) send(idle_bundle());
  endtask

  // A load's pixels are first seen by the third bundle after it. bundles_sent counts those
  // already sent since the load, and stall_length stall slots follow bundle stall_after of the
  // load, so that its read data lands in a stall slot.
  task automatic read_loaded(int bundles_sent, int stall_after = 0, int stall_length = 0);
    int first_cycle;
    bundle_t b;
    for (int n = bundles_sent + 1; n <= 2; n++) begin
      send(idle_bundle());
      if (n == stall_after)
        stall(stall_length);
    end
    first_cycle = cycle;
    b = idle_bundle();
    b.st = SRC_PIXEL0;
    send(b);
    b = idle_bundle();
    b.st = SRC_PIXEL1;
    send(b);
    idle(3);
    for (int index = 0; index < 2; index++)
      for (int lane = 0; lane < LANES; lane++)
        read_pixels[index][lane] = store_seen[first_cycle + index + 2][16*lane +: 16];
  endtask

  // One line for each pixel, with the lanes counted. Where either is set, a pixel may also read
  // the other entry, and the lanes that do are counted in taken_other.
  int taken_other;

  task automatic check_pixels(string label, int pixel0_entry, int pixel1_entry, int other0_entry,
                              int other1_entry, string other_name, bit either = 0);
    int expected_entry [2] = '{pixel0_entry, pixel1_entry};
    int other_entry [2] = '{other0_entry, other1_entry};
    for (int index = 0; index < 2; index++) begin
      int wrong = 0;
      int other = 0;
      int first_lane = -1;
      for (int lane = 0; lane < LANES; lane++)
        if (read_pixels[index][lane] !== entry_value[expected_entry[index]][lane]) begin
          if (read_pixels[index][lane] === entry_value[other_entry[index]][lane]) begin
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
                       label, index, wrong, other, other_name, first_lane,
                       read_pixels[index][first_lane], entry_value[expected_entry[index]][first_lane]));
    end
  endtask

  // The row as the store under test leaves it, or as it was before where either is set.
  task automatic check_stored_row(string label, int row, store_width_t width, bit either = 0);
    int expected [2];
    for (int index = 0; index < 2; index++)
      expected[index] = stores_pixel(width, index) ? NEW_ENTRY + index : OLD_ENTRY + index;
    send(local_load(row));
    read_loaded(0);
    check_pixels(label, expected[0], expected[1], OLD_ENTRY, OLD_ENTRY + 1,
                 "the row before the store", either);
  endtask

  task automatic check_twin_row(string label, int row);
    send(local_load(twin_row(row)));
    read_loaded(0);
    check_pixels({label, ", twin row"}, TWIN_ENTRY, TWIN_ENTRY + 1, NEW_ENTRY, NEW_ENTRY + 1,
                 "the stored data");
  endtask

  // A store, then a load of its row in the next bundle, with stall slots between them and two
  // more after bundle stall_after of the load (0 is the load itself).
  task automatic store_then_load(int between, int stall_after, store_width_t width, int bank);
    int row = store_row(store_case, bank);
    string label = $sformatf("%s store then load in bank %0d, %0d stall slots, 2 after bundle %0d of the load",
                             width_name(width), bank, between, stall_after);
    int expected [2];
    prepare_rows(row);
    send(new_store(row, width));
    stall(between);
    send(local_load(row));
    if (stall_after == 0)
      stall(2);
    read_loaded(0, stall_after, 2);
    for (int index = 0; index < 2; index++)
      expected[index] = stores_pixel(width, index) ? NEW_ENTRY + index : OLD_ENTRY + index;
    check_pixels(label, expected[0], expected[1], OLD_ENTRY, OLD_ENTRY + 1,
                 "the row before the store");
    check_twin_row(label, row);
    $display("%s: row %0d", label, row);
    store_case++;
  endtask

  // A load, then a store to its row in the next bundle, with stall slots between them and after
  // the store. The load keeps the old pixels, and the store is seen by a later load.
  task automatic load_then_store(int between, int after, store_width_t width, int bank);
    int row = store_row(store_case, bank);
    string label = $sformatf("load then %s store in bank %0d, %0d stall slots, %0d after the store",
                             width_name(width), bank, between, after);
    prepare_rows(row);
    send(local_load(row));
    stall(between);
    send(new_store(row, width));
    stall(after);
    read_loaded(1);
    check_pixels(label, OLD_ENTRY, OLD_ENTRY + 1, NEW_ENTRY, NEW_ENTRY + 1,
                 "the stored pixel of the next bundle");
    check_stored_row({label, ", later load"}, row, width);
    check_twin_row(label, row);
    $display("%s: row %0d", label, row);
    store_case++;
  endtask

  // 16-bit stores to both pixels of one row, in either order.
  task automatic pixel_stores(int between, bit pixel1_first, int bank);
    int row = store_row(store_case, bank);
    string label = $sformatf("16-bit stores in bank %0d, pixel %0d first, %0d stall slots", bank,
                             pixel1_first, between);
    prepare_rows(row);
    send(local_store16(row, NEW_ENTRY + pixel1_first, pixel1_first));
    stall(between);
    send(local_store16(row, NEW_ENTRY + !pixel1_first, !pixel1_first));
    stall(between);
    send(local_load(row));
    read_loaded(0);
    check_pixels(label, NEW_ENTRY, NEW_ENTRY + 1, OLD_ENTRY, OLD_ENTRY + 1, "the row before the stores");
    check_twin_row(label, row);
    $display("%s: row %0d", label, row);
    store_case++;
  endtask

  // A store in the T1 register, idle_edges edges without a bundle, then the core reset from the
  // next edge, so that the top's reset was asserted between idle_edges and idle_edges + 1 cycles
  // after the store was taken. A store taken two cycles or more before the assertion must be in
  // the local memory after the reset. One taken later may or may not be, so its row must read as
  // before the store or as after it. Either way the other pixel and the twin row keep their data.
  task automatic store_before_reset(int idle_edges, store_width_t width, int bank);
    int row = store_row(store_case, bank);
    string label = $sformatf("%s store in bank %0d, %0d idle edges, reset", width_name(width), bank,
                             idle_edges);
    bit either = idle_edges < 2;
    prepare_rows(row);
    send(new_store(row, width));
    stall(idle_edges);
    reset_core();
    taken_other = 0;
    check_stored_row(label, row, width, either);
    check_twin_row(label, row);
    if (either)
      $display("%s: row %0d, %0d of %0d stored pixels read as before the store", label, row,
               taken_other, width == STORE_32 ? 2 * LANES : LANES);
    else
      $display("%s: row %0d", label, row);
    store_case++;
  endtask

  // SEQUENCE
  initial begin : stimulus
    if ($value$plusargs("seed=%d", seed)) begin end
    noise_state = noise_state ^ (32'(seed) * 32'h0101_0101);
    for (int index = 0; index < HISTORY; index++) begin
      store_seen[index] = '0;
      pattern_sent[index] = '0;
      row_sent[index] = -1;
    end

    // first reset from an unknown state
    reset_core();
    load_local_rows();
    idle(4);

    // Each phase runs without a reset first, so that the same traffic is seen to leave a
    // non-zero value in every register that the readout after the reset must find cleared.
    for (int phase = 0; phase < 4; phase++) begin
      run_trial(phase, 0, READOUT_A, $sformatf("phase %0d readout A", phase));
      run_trial(phase, 0, READOUT_B, $sformatf("phase %0d readout B", phase));
      run_trial(phase, 1, READOUT_A, $sformatf("phase %0d readout A", phase));
      run_trial(phase, 1, READOUT_B, $sformatf("phase %0d readout B", phase));
    end

    // local stores against stall slots, in both banks
    foreach (STALLS[between])
      for (int bank = 0; bank < 2; bank++) begin
        foreach (STORE_WIDTHS[width]) begin
          for (int stall_after = 0; stall_after <= 2; stall_after++)
            store_then_load(STALLS[between], stall_after, STORE_WIDTHS[width], bank);
          load_then_store(STALLS[between], 0, STORE_WIDTHS[width], bank);
          load_then_store(STALLS[between], 2, STORE_WIDTHS[width], bank);
        end
        pixel_stores(STALLS[between], 0, bank);
        pixel_stores(STALLS[between], 1, bank);
      end

    // local store before a reset
    foreach (RESET_IDLE_EDGES[index])
      for (int bank = 0; bank < 2; bank++)
        foreach (STORE_WIDTHS[width])
          store_before_reset(RESET_IDLE_EDGES[index], STORE_WIDTHS[width], bank);

    $display("%0d cycles", cycle);
    finish_run();
  end

endmodule
