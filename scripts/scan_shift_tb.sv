// Shift-mode simulation of a placed netlist through every scan chain.
`timescale 1ns/10ps

module scan_shift_tb;

`ifdef LEVEL_TOP
  localparam int CHAINS = 40;
  localparam string LEVEL = "vla_top";
`else
  localparam int CHAINS = 8;
  localparam string LEVEL = "vla_partition";
`endif
  localparam int MAX_LENGTH = 1024;
  localparam int WINDOW = 256;          // bits compared after each chain fills
  localparam real PERIOD = 10.0;

  logic                clock = 1'b0;
  logic [CHAINS-1:0]   scan_in = 'x;         // nothing known enters before the first sent bit
  wire  [CHAINS-1:0]   scan_out;

  // DESIGN UNDER TEST
  // Both clocks shift at the same 10 ns period. Functional inputs stay low and
  // the resets stay released.
`ifdef LEVEL_TOP
  vla_top dut (
    .core_clk       (clock),
    .core_rst_n     (1'b1),
    .bundle_valid   (1'b0),
    .bundle_data    (96'd0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tdata   (256'd0),
    .s_axis_tlast   (1'b0),
    .m_axis_tready  (1'b0),
    .ring_clk       (clock),
    .ring_rst_n     (1'b1),
    .ring_in_valid  (1'b0),
    .ring_in_data   (32'd0),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`else
  vla_partition dut (
    .core_clk            (clock),
    .core_rst_n          (1'b1),
    .bundle_valid        (1'b0),
    .bundle_lane         (78'd0),
    .shuffle_in_data     (64'd0),
    .shared_in_data      (64'd0),
    .config_mac_shift    (5'd0),
    .config_mac_saturate (1'b0),
    .scan_en             (1'b1),
    .test_mode           (1'b1),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );
`endif

  always #(PERIOD / 2) clock = ~clock;

  // EXPECTED CHAINS
  int length [CHAINS];
  int inversions [CHAINS];
  bit known [CHAINS];

  task automatic read_chains();
    string path;
    int file;
    int chain;
    int chain_length;
    int chain_inversions;
    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "scan shift %s: FAIL, no +chains=FILE given", LEVEL);
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "scan shift %s: FAIL, cannot read %s", LEVEL, path);
    while ($fscanf(file, "%d %d %d\n", chain, chain_length, chain_inversions) == 3) begin
      if (chain < 0 || chain >= CHAINS || known[chain])
        $fatal(1, "scan shift %s: FAIL, chain %0d in %s is out of range or repeated", LEVEL, chain, path);
      if (chain_length < 1 || chain_length > MAX_LENGTH)
        $fatal(1, "scan shift %s: FAIL, chain %0d has length %0d", LEVEL, chain, chain_length);
      length[chain] = chain_length;
      inversions[chain] = chain_inversions;
      known[chain] = 1'b1;
    end
    if (!$feof(file))
      $fatal(1, "scan shift %s: FAIL, unparsed line in %s", LEVEL, path);
    $fclose(file);
    foreach (known[chain])
      if (!known[chain])
        $fatal(1, "scan shift %s: FAIL, chain %0d missing from %s", LEVEL, chain, path);
  endtask

  // SHIFT AND COMPARE
  // A bit must reach scan_out exactly the chain's length of edges after it
  // enters, complemented when the chain has an odd number of inversions.
  logic sent [CHAINS][MAX_LENGTH + WINDOW];
  int mismatches [CHAINS];
  int unknown [CHAINS];
  int early [CHAINS];
  int first_bad [CHAINS];

  initial begin
    int longest;
    int cycles;
    int failed;
    int shortest;

    read_chains();
    longest = 0;
    shortest = MAX_LENGTH;
    foreach (length[chain]) begin
      longest = (length[chain] > longest) ? length[chain] : longest;
      shortest = (length[chain] < shortest) ? length[chain] : shortest;
      first_bad[chain] = -1;
    end
    cycles = longest + WINDOW;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clock);
      foreach (length[chain]) begin
        int origin;
        logic expected;
        origin = cycle - length[chain];

        // Every flop starts unknown, so a known bit before the first sent bit
        // arrives means a shorter path.
        if (origin < 0 && !$isunknown(scan_out[chain])) begin
          early[chain]++;
          if (first_bad[chain] < 0)
            first_bad[chain] = cycle;
        end

        if (origin >= 0) begin
          expected = sent[chain][origin] ^ inversions[chain][0];
          if ($isunknown(scan_out[chain])) begin
            unknown[chain]++;
            if (first_bad[chain] < 0)
              first_bad[chain] = cycle;
          end else if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (first_bad[chain] < 0)
              first_bad[chain] = cycle;
          end
        end
        sent[chain][cycle] = $urandom_range(1, 0);
        scan_in[chain] = sent[chain][cycle];
      end
    end

    failed = 0;
    foreach (length[chain]) begin
      if (mismatches[chain] != 0 || unknown[chain] != 0 || early[chain] != 0) begin
        failed++;
        $display("chain %0d: length %0d, %0d inversions: %0d wrong and %0d unknown bits of %0d, %0d known before filling, first at shift %0d",
                 chain, length[chain], inversions[chain], mismatches[chain], unknown[chain],
                 cycles - length[chain], early[chain], first_bad[chain]);
      end else begin
        $display("chain %0d: length %0d, %0d inversions: %0d bits out as sent", chain, length[chain],
                 inversions[chain], cycles - length[chain]);
      end
    end

    if (failed != 0)
      $fatal(1, "scan shift %s: FAIL, %0d of %0d chains", LEVEL, failed, CHAINS);
    $display("scan shift %s: PASS, %0d chains of %0d to %0d flops", LEVEL, CHAINS, shortest, longest);
    $finish;
  end

endmodule
