// Stream-out engine with the send queue, the beat register and its skid entries.
module vla_stream_out (
  input              clk,
  input              rst_n,
  input              gate_n,            // handshake gate, core reset
  input              test_mode,
  input              send_valid,
  input      [8:0]   send_row,
  input              send_last,
  output             read_request,
  output     [8:0]   read_row,
  input              read_grant,
  input      [255:0] bank0_data,
  input      [255:0] bank1_data,
  output             m_axis_tvalid,
  input              m_axis_tready,
  output reg [255:0] m_axis_tdata,
  output reg         m_axis_tlast,
  output reg [15:0]  beats_sent
);

  // SEND QUEUE
  reg [9:0] queue_entry [0:7];          // so_last and row
  reg [2:0] queue_tail;
  reg [2:0] queue_head;
  reg [3:0] queue_count;

  wire [9:0] head_entry = queue_entry[queue_head];

  always @(posedge clk) begin
    if (send_valid)
      queue_entry[queue_tail] <= {send_last, send_row};
  end

  // READ ISSUE
  // The macro data is valid for one cycle only, so a read is issued only when
  // the beat register and the two skid entries can hold it even if no beat is
  // taken meanwhile. Two places would allow two beats in three cycles at most,
  // and m_axis_tready is kept out of the macro enable.
  reg       in_flight;
  reg       flight_bank;
  reg       flight_last;
  reg       beat_full;
  reg [1:0] skid_count;

  wire [1:0] places_used = {1'b0, beat_full} + {1'b0, in_flight} + skid_count;

  assign read_request = queue_count != 4'd0 && places_used != 2'd3;
  assign read_row = head_entry[8:0];

  always @(posedge clk) begin
    if (read_grant) begin
      flight_bank <= head_entry[8];
      flight_last <= head_entry[9];
    end
  end

  // BEAT AND SKID CONTROL
  // The beat register is empty only while both skid entries are, so a landing
  // read goes straight to the beat register or behind the skid entries.
  wire         beat_taken = beat_full && m_axis_tready;
  wire         beat_open = !beat_full || beat_taken;
  wire         land_to_beat = in_flight && beat_open && skid_count == 2'd0;
  wire         land_to_skid = in_flight && !land_to_beat;
  wire         skid_to_beat = beat_taken && skid_count != 2'd0;
  wire [256:0] landing = {flight_last, flight_bank ? bank1_data : bank0_data};

  reg         skid_write;
  reg         skid_read;

  always @(posedge clk) begin
    if (!rst_n) begin
      queue_tail <= 3'd0;
      queue_head <= 3'd0;
      queue_count <= 4'd0;
      in_flight <= 1'b0;
      beat_full <= 1'b0;
      skid_count <= 2'd0;
      skid_write <= 1'b0;
      skid_read <= 1'b0;
      beats_sent <= 16'd0;
    end else begin
      if (send_valid)
        queue_tail <= queue_tail + 3'd1;
      if (read_grant)
        queue_head <= queue_head + 3'd1;
      queue_count <= queue_count + {3'd0, send_valid} - {3'd0, read_grant};
      in_flight <= read_grant;

      if (land_to_beat || skid_to_beat)
        beat_full <= 1'b1;
      else if (beat_taken)
        beat_full <= 1'b0;

      skid_count <= skid_count + {1'b0, land_to_skid} - {1'b0, skid_to_beat};
      if (land_to_skid)
        skid_write <= !skid_write;
      if (skid_to_beat)
        skid_read <= !skid_read;

      if (beat_taken)
        beats_sent <= beats_sent + 16'd1;
    end
  end

  // SKID ENTRIES AND BEAT REGISTER
  wire [1:0] skid_load = {land_to_skid && skid_write, land_to_skid && !skid_write};
  wire       beat_load = skid_to_beat || land_to_beat;
  wire [1:0] skid_clk;
  wire       beat_clk;

  vla_clock_gate u_skid0_gate (
    .clk         (clk),
    .enable      (skid_load[0]),
    .test_enable (test_mode),
    .gclk        (skid_clk[0])
  );

  vla_clock_gate u_skid1_gate (
    .clk         (clk),
    .enable      (skid_load[1]),
    .test_enable (test_mode),
    .gclk        (skid_clk[1])
  );

  vla_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_load),
    .test_enable (test_mode),
    .gclk        (beat_clk)
  );

  reg [256:0] skid0;
  reg [256:0] skid1;

  always @(posedge skid_clk[0]) begin
    skid0 <= landing;
  end

  always @(posedge skid_clk[1]) begin
    skid1 <= landing;
  end

  wire [256:0] skid_head = skid_read ? skid1 : skid0;
  wire [256:0] beat_next = skid_to_beat ? skid_head : landing;

  always @(posedge beat_clk) begin
    m_axis_tdata <= beat_next[255:0];
  end

  // The last bit is a control output, so it is reset and stays known before the first beat.
  always @(posedge clk) begin
    if (!rst_n)
      m_axis_tlast <= 1'b0;
    else if (beat_load)
      m_axis_tlast <= beat_next[256];
  end

  assign m_axis_tvalid = beat_full && gate_n;

endmodule
