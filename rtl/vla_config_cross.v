// Core side of the configuration crossing and the core's configuration copy.
module vla_config_cross (
  input              clk,
  input              rst_n,
  input              ring_rst_n,        // ring reset, synchronized to core_clk
  input              config_request,
  input      [4:0]   config_address,
  input      [15:0]  config_data,
  output reg         config_acknowledge,
  output reg         status_request,
  output reg [48:0]  status_word,
  input              status_acknowledge,
  input      [15:0]  bundles_taken,
  input      [15:0]  beats_taken,
  input      [15:0]  beats_sent,
  output reg [8:0]   in_base,
  output reg [8:0]   in_limit,
  output reg [4:0]   mac_shift,
  output reg         mac_saturate,
  output reg [255:0] patterns,
  output reg         complete,
  output reg         range_write        // in_base or in_limit written last cycle
);

  // SYNCHRONIZERS
  wire request_synced;
  wire acknowledge_synced;

  vla_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (config_request),
    .q     (request_synced)
  );

  vla_sync #(
    .WIDTH (1)
  ) u_status_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (status_acknowledge),
    .q     (acknowledge_synced)
  );

  // Toggles stay at zero while either domain is in reset, so both sides
  // restart from an idle crossing.
  wire crossing_hold = !rst_n || !ring_rst_n;

  // CONFIGURATION COPY
  wire load = !crossing_hold && request_synced != config_acknowledge;

  always @(posedge clk) begin
    if (crossing_hold)
      config_acknowledge <= 1'b0;
    else if (load)
      config_acknowledge <= request_synced;
  end

  // The copy is incomplete while either reset holds the crossing, and address
  // 0x00 marks the end of the resend that follows.
  always @(posedge clk) begin
    if (crossing_hold)
      complete <= 1'b0;
    else if (load && config_address == 5'h00)
      complete <= 1'b1;
  end

  // Stream-in starts again from the new range in the cycle after a write to
  // in_base or in_limit reaches the copy.
  always @(posedge clk) begin
    if (!rst_n)
      range_write <= 1'b0;
    else
      range_write <= load && (config_address == 5'h01 || config_address == 5'h02);
  end

  // Each pattern slot is written through a constant select. Yosys writes a
  // variable-base write as a select that starts below bit 0 of the data,
  // and Verilator wraps that index, so slots 1 to 15 would load zeros.
  integer slot;

  always @(posedge clk) begin
    if (!rst_n) begin
      in_base <= 9'd0;
      in_limit <= 9'h0FF;
      mac_shift <= 5'd0;
      mac_saturate <= 1'b0;
      patterns <= {4{64'hFEDC_BA98_7654_3210}};
    end else if (load) begin
      if (config_address == 5'h01)
        in_base <= config_data[8:0];
      if (config_address == 5'h02)
        in_limit <= config_data[8:0];
      if (config_address == 5'h03) begin
        mac_shift <= config_data[4:0];
        mac_saturate <= config_data[5];
      end
      for (slot = 0; slot < 16; slot = slot + 1)
        if (config_address[4] && config_address[3:0] == slot[3:0])
          patterns[16*slot+:16] <= config_data;
    end
  end

  // STATUS
  wire status_idle = status_request == acknowledge_synced;

  always @(posedge clk) begin
    if (crossing_hold)
      status_request <= 1'b0;
    else if (status_idle)
      status_request <= !status_request;
  end

  always @(posedge clk) begin
    if (!crossing_hold && status_idle)
      status_word <= {complete, beats_sent, beats_taken, bundles_taken};
  end

endmodule
