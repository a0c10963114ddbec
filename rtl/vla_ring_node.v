// Configuration ring node with the master registers and the send engine.
module vla_ring_node (
  input             clk,
  input             rst_n,
  input             core_rst_n,         // core reset, synchronized to ring_clk
  input             core_state_n,       // core reset state on core_clk, for the serve decision
  input             ring_in_valid,
  input      [31:0] ring_in_data,
  output            ring_out_valid,
  output reg [31:0] ring_out_data,
  output reg        config_request,
  output reg [4:0]  config_address,
  output reg [15:0] config_data,
  input             config_acknowledge,
  input             status_request,
  input      [48:0] status_word,
  output reg        status_acknowledge
);

  localparam [1:0]  CMD_WRITE = 2'd0;
  localparam [1:0]  CMD_READ = 2'd1;
  localparam [1:0]  CMD_WRITE_DONE = 2'd2;
  localparam [1:0]  CMD_READ_DATA = 2'd3;

  // MASTER REGISTERS
  reg [8:0]   in_base;
  reg [8:0]   in_limit;
  reg [5:0]   mac_readout;
  reg [255:0] patterns;

  // STATUS COPIES
  reg [15:0] bundles_taken;
  reg [15:0] beats_taken;
  reg [15:0] beats_sent;
  reg        complete;

  // FLIT DECODE
  wire [1:0]  command = ring_in_data[31:30];
  wire [5:0]  hop = ring_in_data[29:24];
  wire [7:0]  address = ring_in_data[23:16];
  wire [15:0] data = ring_in_data[15:0];

  // The serve decision takes the core's reset state through a plain two-stage
  // synchronizer. A reset that asserts asynchronously could reach the flit's
  // cmd and the register enables on different sides of an edge.
  wire core_running;

  vla_sync #(
    .WIDTH (1)
  ) u_core_state_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (core_state_n),
    .q     (core_running)
  );

  wire here = hop == 6'd0;
  wire core_register = address == 8'h01 || address == 8'h02 || address == 8'h03 || address[7:4] == 4'h1;
  wire write_refused = core_register && !core_running;
  wire write_served = ring_in_valid && here && command == CMD_WRITE && !write_refused;

  // REGISTER READ
  reg [15:0] read_value;

  always @(*) begin
    read_value = 16'd0;
    if (address == 8'h00)
      read_value = 16'h7A01;
    if (address == 8'h01)
      read_value = {7'd0, in_base};
    if (address == 8'h02)
      read_value = {7'd0, in_limit};
    if (address == 8'h03)
      read_value = {10'd0, mac_readout};
    if (address[7:4] == 4'h1)
      read_value = patterns[16*address[3:0]+:16];
    if (address == 8'h20)
      read_value = bundles_taken;
    if (address == 8'h21)
      read_value = beats_taken;
    if (address == 8'h22)
      read_value = beats_sent;
    if (address == 8'h23)
      read_value = {15'd0, complete};
  end

  // FLIT OUT
  reg [31:0] flit_next;

  always @(*) begin
    if (!here)
      flit_next = {command, hop - 6'd1, address, data};
    else if (command == CMD_WRITE)
      flit_next = {write_refused ? CMD_WRITE : CMD_WRITE_DONE, 6'd63, address, data};
    else if (command == CMD_READ)
      flit_next = {CMD_READ_DATA, 6'd63, address, read_value};
    else
      flit_next = {command, 6'd63, address, data};
  end

  reg out_valid;

  always @(posedge clk) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= ring_in_valid;
  end

  always @(posedge clk) begin
    ring_out_data <= flit_next;
  end

  assign ring_out_valid = out_valid && rst_n;

  // REGISTER WRITE
  // Pattern slots are written through constant selects, because Verilator
  // wraps the below-zero select that Yosys writes for a variable-base write.
  integer slot;

  always @(posedge clk) begin
    if (!rst_n) begin
      in_base <= 9'd0;
      in_limit <= 9'h0FF;
      mac_readout <= 6'd0;
      patterns <= {4{64'hFEDC_BA98_7654_3210}};
    end else if (write_served) begin
      if (address == 8'h01)
        in_base <= data[8:0];
      if (address == 8'h02)
        in_limit <= data[8:0];
      if (address == 8'h03)
        mac_readout <= data[5:0];
      for (slot = 0; slot < 16; slot = slot + 1)
        if (address[7:4] == 4'h1 && address[3:0] == slot[3:0])
          patterns[16*slot+:16] <= data;
    end
  end

  // SEND ENGINE
  wire acknowledge_synced;
  wire status_synced;

  vla_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (config_acknowledge),
    .q     (acknowledge_synced)
  );

  vla_sync #(
    .WIDTH (1)
  ) u_status_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (status_request),
    .q     (status_synced)
  );

  // Either reset restarts the crossing from idle and queues a full resend.
  wire crossing_hold = !rst_n || !core_rst_n;

  // Pending bit 0 is the end marker, bits 1 to 3 are 0x01 to 0x03 and bits 4
  // to 19 are 0x10 to 0x1F.
  reg [19:0] pending;
  reg [4:0]  last_index;                // last register sent, 0 after a reset
  reg [4:0]  lower_index;
  reg [4:0]  upper_index;
  integer    index;

  // Registers are scanned in address order from the one after the last sent,
  // and the end marker goes only after the rest.
  always @(*) begin
    lower_index = 5'd0;
    upper_index = 5'd0;
    for (index = 19; index >= 1; index = index - 1) begin
      if (pending[index])
        lower_index = index[4:0];
      if (pending[index] && index > last_index)
        upper_index = index[4:0];
    end
  end

  wire [4:0] send_index = (upper_index != 5'd0) ? upper_index : lower_index;
  wire [4:0] send_address = (send_index >= 5'd4) ? send_index + 5'd12 : send_index;
  wire [4:0] written_index = address[4] ? {1'b0, address[3:0]} + 5'd4 : {3'd0, address[1:0]};

  reg [15:0] send_value;

  always @(*) begin
    send_value = 16'd0;
    if (send_address == 5'h01)
      send_value = {7'd0, in_base};
    if (send_address == 5'h02)
      send_value = {7'd0, in_limit};
    if (send_address == 5'h03)
      send_value = {10'd0, mac_readout};
    if (send_address[4])
      send_value = patterns[16*send_address[3:0]+:16];
  end

  wire        send = !crossing_hold && config_request == acknowledge_synced && pending != 20'd0;
  wire [19:0] sent_mask = send ? 20'd1 << send_index : 20'd0;
  wire [19:0] written_mask = (write_served && core_register) ? 20'd1 << written_index : 20'd0;

  // A write to a register in flight sets its bit again, so it is sent twice.
  always @(posedge clk) begin
    if (crossing_hold) begin
      pending <= {20{1'b1}};
      last_index <= 5'd0;
      config_request <= 1'b0;
    end else begin
      pending <= (pending & ~sent_mask) | written_mask;
      if (send) begin
        last_index <= send_index;
        config_request <= !config_request;
      end
    end
  end

  always @(posedge clk) begin
    if (send) begin
      config_address <= send_address;
      config_data <= send_value;
    end
  end

  // STATUS RECEIVE
  always @(posedge clk) begin
    if (crossing_hold) begin
      status_acknowledge <= 1'b0;
      bundles_taken <= 16'd0;
      beats_taken <= 16'd0;
      beats_sent <= 16'd0;
      complete <= 1'b0;
    end else if (status_synced != status_acknowledge) begin
      status_acknowledge <= status_synced;
      bundles_taken <= status_word[15:0];
      beats_taken <= status_word[31:16];
      beats_sent <= status_word[47:32];
      complete <= status_word[48];
    end
  end

endmodule
