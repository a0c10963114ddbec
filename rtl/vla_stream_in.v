// Stream-in engine that fills shared memory rows and counts tiles.
module vla_stream_in (
  input              clk,
  input              rst_n,
  input              config_complete,
  input      [8:0]   in_base,
  input      [8:0]   in_limit,
  input              s_axis_tvalid,
  output             s_axis_tready,
  input      [255:0] s_axis_tdata,
  input              s_axis_tlast,
  output             write_request,
  output     [8:0]   write_row,
  output     [255:0] write_data,
  input              write_grant,
  output             tile_written,
  input              tile_take,
  input              tile_release,
  output reg [15:0]  beats_taken
);

  // STATE
  reg         ready;
  reg         beat_full;
  reg [255:0] beat_data;
  reg [8:0]   beat_row;
  reg         beat_last;
  reg [8:0]   row_offset;               // next row, counted from in_base
  reg [9:0]   rows_used;                // rows written or owned, not yet released
  reg [9:0]   tile_rows;                // rows of the tile being filled
  reg [2:0]   tiles_closed;             // tiles whose last beat was taken, not yet released
  reg [2:0]   tiles_taken;
  reg [9:0]   tile_length [0:3];
  reg [1:0]   length_head;
  reg [1:0]   length_tail;

  wire accept = s_axis_tvalid && s_axis_tready;
  wire [8:0] next_row = in_base + row_offset;
  wire [8:0] range_last = in_limit - in_base;

  // RELEASE
  wire       release_valid = tile_release && tiles_taken != 3'd0;
  wire [9:0] released_rows = release_valid ? tile_length[length_head] : 10'd0;

  // READY
  wire [9:0] rows_after = rows_used + {9'd0, accept} - released_rows;
  wire [2:0] closed_after = tiles_closed + {2'd0, accept && s_axis_tlast} - {2'd0, release_valid};
  wire       full_after = (beat_full && !write_grant) || accept;
  wire       ready_next = config_complete && !full_after && rows_after <= {1'b0, range_last} && closed_after != 3'd4;

  always @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      beat_full <= 1'b0;
      row_offset <= 9'd0;
      rows_used <= 10'd0;
      tile_rows <= 10'd0;
      tiles_closed <= 3'd0;
      tiles_taken <= 3'd0;
      length_head <= 2'd0;
      length_tail <= 2'd0;
      beats_taken <= 16'd0;
    end else begin
      ready <= ready_next;
      rows_used <= rows_after;
      tiles_closed <= closed_after;
      tiles_taken <= tiles_taken + {2'd0, tile_take} - {2'd0, release_valid};

      if (accept)
        beat_full <= 1'b1;
      else if (write_grant)
        beat_full <= 1'b0;

      if (accept) begin
        beats_taken <= beats_taken + 16'd1;
        if (next_row == in_limit)
          row_offset <= 9'd0;
        else
          row_offset <= row_offset + 9'd1;
      end

      if (accept && s_axis_tlast)
        tile_rows <= 10'd0;
      else if (accept)
        tile_rows <= tile_rows + 10'd1;

      if (accept && s_axis_tlast)
        length_tail <= length_tail + 2'd1;

      if (release_valid)
        length_head <= length_head + 2'd1;
    end
  end

  always @(posedge clk) begin
    if (accept) begin
      beat_data <= s_axis_tdata;
      beat_row <= next_row;
      beat_last <= s_axis_tlast;
    end
  end

  always @(posedge clk) begin
    if (accept && s_axis_tlast)
      tile_length[length_tail] <= tile_rows + 10'd1;
  end

  // OUTPUTS
  assign s_axis_tready = ready && rst_n;
  assign write_request = beat_full;
  assign write_row = beat_row;
  assign write_data = beat_data;
  assign tile_written = write_grant && beat_last;

endmodule
