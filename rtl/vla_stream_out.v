// Stream-out engine with the send queue and the beat register.
module vla_stream_out (
  input              clk,
  input              rst_n,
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
  // A read is issued only into an empty beat register with no read in flight,
  // because the macro data is valid for one cycle only.
  reg in_flight;
  reg flight_bank;
  reg flight_last;
  reg beat_full;

  wire beat_taken = beat_full && m_axis_tready;

  assign read_request = queue_count != 4'd0 && !in_flight && !beat_full;
  assign read_row = head_entry[8:0];

  always @(posedge clk) begin
    if (!rst_n) begin
      queue_tail <= 3'd0;
      queue_head <= 3'd0;
      queue_count <= 4'd0;
      in_flight <= 1'b0;
      beat_full <= 1'b0;
      beats_sent <= 16'd0;
    end else begin
      if (send_valid)
        queue_tail <= queue_tail + 3'd1;
      if (read_grant)
        queue_head <= queue_head + 3'd1;
      queue_count <= queue_count + {3'd0, send_valid} - {3'd0, read_grant};
      in_flight <= read_grant;

      if (in_flight)
        beat_full <= 1'b1;
      else if (beat_taken)
        beat_full <= 1'b0;

      if (beat_taken)
        beats_sent <= beats_sent + 16'd1;
    end
  end

  always @(posedge clk) begin
    if (read_grant) begin
      flight_bank <= head_entry[8];
      flight_last <= head_entry[9];
    end
  end

  // BEAT REGISTER
  always @(posedge clk) begin
    if (in_flight) begin
      m_axis_tdata <= flight_bank ? bank1_data : bank0_data;
      m_axis_tlast <= flight_last;
    end
  end

  assign m_axis_tvalid = beat_full && rst_n;

endmodule
