// Core reset of one partition in the middle of Sobel traffic, with every result register read after it.
`timescale 1ns/1ps

module vla_partition_reset_tb;
  import vla_reset_traffic_pkg::*;

  localparam int LANES = 4;
  localparam int RESET_CYCLES = 16;
  localparam int MAX_CYCLES = 8000;
  localparam int HISTORY = 16384;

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

    $display("%0d cycles", cycle);
    finish_run();
  end

endmodule
