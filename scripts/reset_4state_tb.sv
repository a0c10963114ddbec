// Four-state check that no control output of the top is unknown after reset.
`timescale 1ns/1ps

module reset_4state_tb;

  localparam real CORE_PERIOD = 1.000;
  localparam real RING_PERIOD = 10.0;
  localparam int  CORE_RESET_CYCLES = 16;
  localparam int  RING_RESET_CYCLES = 4;
  localparam int  CORE_CYCLES = 2000;       // sampled after the core reset ends
  localparam int  CYCLES_AFTER_READY = 200; // sampled at least this long after bundle_ready rises

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'bx;
  logic ring_rst_n = 1'bx;

  wire         bundle_ready;
  wire         flag_valid;
  wire [15:0]  flag_word;
  wire         s_axis_tready;
  wire         m_axis_tvalid;
  wire [255:0] m_axis_tdata;
  wire         m_axis_tlast;
  wire         ring_out_valid;
  wire [31:0]  ring_out_data;
  wire [39:0]  scan_out;

  // DESIGN UNDER TEST
  // Every input but the clocks and resets is idle, and the stream sink is ready.
  vla_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .bundle_valid   (1'b0),
    .bundle_ready   (bundle_ready),
    .bundle_data    (96'd0),
    .flag_valid     (flag_valid),
    .flag_word      (flag_word),
    .s_axis_tvalid  (1'b0),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tdata   (256'd0),
    .s_axis_tlast   (1'b0),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (1'b1),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tlast   (m_axis_tlast),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (1'b0),
    .ring_in_data   (32'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (40'd0),
    .scan_out       (scan_out)
  );

  // CLOCKS
  // The ring clock starts 3.7 ns late, so its edges fall apart from the core's.
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #3.7;
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // RESETS
  // Both are asserted together and each is held for its minimum length. The
  // pins are unknown for the first nanosecond, as everything else is.
  bit core_released;
  bit ring_released;

  initial begin
    #1.0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
  end

  initial begin
    wait (core_rst_n === 1'b0);
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_released = 1'b1;
  end

  initial begin
    wait (ring_rst_n === 1'b0);
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_released = 1'b1;
  end

  // SAMPLING
  // Each output is sampled at the falling edge of its clock from the release
  // of its reset on.
  typedef struct {
    string name;
    int    unknown;
    int    first;
  } record_t;

  record_t records [7];
  int core_samples;
  int ring_samples;
  int ready_cycle = -1;

  function automatic void note(int index, string name, logic [39:0] value, int cycle);
    records[index].name = name;
    if ($isunknown(value)) begin
      if (records[index].unknown == 0)
        records[index].first = cycle;
      records[index].unknown++;
    end
  endfunction

  always @(negedge core_clk) begin
    if (core_released) begin
      note(0, "bundle_ready", bundle_ready, core_samples);
      note(1, "flag_valid", flag_valid, core_samples);
      note(2, "s_axis_tready", s_axis_tready, core_samples);
      note(3, "m_axis_tvalid", m_axis_tvalid, core_samples);
      note(4, "m_axis_tlast", m_axis_tlast, core_samples);
      note(6, "scan_out", scan_out, core_samples);
      if (ready_cycle < 0 && bundle_ready === 1'b1)
        ready_cycle = core_samples;
      core_samples++;
    end
  end

  always @(negedge ring_clk) begin
    if (ring_released) begin
      note(5, "ring_out_valid", ring_out_valid, ring_samples);
      ring_samples++;
    end
  end

  // VERDICT
  initial begin
    int failed;
    foreach (records[index])
      records[index].first = -1;

    wait (core_released && ring_released);
    while (core_samples < CORE_CYCLES || ready_cycle < 0 || core_samples < ready_cycle + CYCLES_AFTER_READY) begin
      if (core_samples >= 4 * CORE_CYCLES)
        break;
      @(posedge core_clk);
    end

    failed = 0;
    foreach (records[index]) begin
      if (records[index].name == "") begin
        $display("%0d: never sampled", index);
        failed++;
      end else if (records[index].unknown != 0) begin
        $display("%s: unknown in %0d samples, first at sample %0d", records[index].name,
                 records[index].unknown, records[index].first);
        failed++;
      end
    end
    if (ready_cycle < 0) begin
      $display("bundle_ready did not rise in %0d core cycles after reset", core_samples);
      failed++;
    end

    if (failed != 0)
      $fatal(1, "reset 4-state: FAIL, %0d findings in %0d core and %0d ring cycles after reset, bundle_ready high from cycle %0d",
             failed, core_samples, ring_samples, ready_cycle);
    $display("reset 4-state: PASS, 7 control outputs known in %0d core and %0d ring cycles after reset, bundle_ready high from cycle %0d",
             core_samples, ring_samples, ready_cycle);
    $finish;
  end

endmodule
