// Stream-in engine that fills shared memory rows and counts tiles.
module vla_stream_in (
  input              clk,
  input              rst_n,
  input              gate_n,            // handshake gate, core reset
  input              test_mode,
  input              config_complete,
  input              range_write,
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
  reg [1:0]   beat_count;               // beats taken, not yet written
  reg [255:0] first_data;               // oldest beat, written next
  reg [8:0]   first_row;
  reg         first_last;
  reg [255:0] second_data;
  reg [8:0]   second_row;
  reg         second_last;
  reg [8:0]   row_offset;               // next row, counted from in_base
  reg [9:0]   rows_used;                // rows written or owned, not yet released
  reg [9:0]   tile_rows;                // rows of the tile being filled
  reg [2:0]   tiles_closed;             // tiles whose last beat was taken, not yet released
  reg [2:0]   tiles_taken;
  reg [9:0]   tile_length [0:3];
  reg [1:0]   length_head;
  reg [1:0]   length_tail;

  // ACCEPT
  // The valid arrives late in the cycle, so each next state is prepared for
  // both outcomes and the accept selects one at the register.
  assign s_axis_tready = ready && gate_n;

  wire accept = s_axis_tvalid && s_axis_tready;

  // Stream-in starts again from in_base with every row free and no tile while
  // the configuration copy is incomplete and after a write to in_base or
  // in_limit.
  wire restart = !config_complete || range_write;

  wire [8:0] next_row = in_base + row_offset;
  wire [8:0] range_last = in_limit - in_base;

  // BEAT BUFFER
  // Two beats are held so that a beat is taken in the cycle in which the one
  // before it is written.
  wire [1:0] count_hold = beat_count - {1'b0, write_grant};
  wire [1:0] count_take = beat_count + {1'b0, !write_grant};
  wire       first_room = beat_count == 2'd0 || write_grant;
  wire       accept_second = accept && !first_room;
  wire       shift_second = write_grant && beat_count == 2'd2;
  wire       first_enable = accept ? first_room || shift_second : shift_second;

  always @(posedge clk) begin
    if (!rst_n)
      beat_count <= 2'd0;
    else if (accept)
      beat_count <= count_take;
    else
      beat_count <= count_hold;
  end

  wire first_clk;
  wire second_clk;

  vla_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (first_enable),
    .test_enable (test_mode),
    .gclk        (first_clk)
  );

  vla_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (accept_second),
    .test_enable (test_mode),
    .gclk        (second_clk)
  );

  always @(posedge first_clk) begin
    first_data <= shift_second ? second_data : s_axis_tdata;
    first_row <= shift_second ? second_row : next_row;
  end

  always @(posedge second_clk) begin
    second_data <= s_axis_tdata;
    second_row <= next_row;
  end

  // A restart keeps the beats already taken but drops their tile ends, since
  // stream-in then starts with no tile.
  wire first_last_hold = shift_second ? second_last : first_last;
  wire first_last_take = first_room ? s_axis_tlast : first_last_hold;

  always @(posedge clk) begin
    if (restart)
      first_last <= 1'b0;
    else if (accept)
      first_last <= first_last_take;
    else
      first_last <= first_last_hold;
  end

  always @(posedge clk) begin
    if (restart)
      second_last <= 1'b0;
    else if (accept_second)
      second_last <= s_axis_tlast;
  end

  // RELEASE
  wire       release_valid = tile_release && tiles_taken != 3'd0;
  wire [9:0] released_rows = release_valid ? tile_length[length_head] : 10'd0;

  // READY
  wire [9:0] rows_hold = rows_used - released_rows;
  wire [9:0] rows_take = rows_used + 10'd1 - released_rows;
  wire [2:0] closed_hold = tiles_closed - {2'd0, release_valid};
  wire [2:0] closed_take = tiles_closed + {2'd0, !release_valid};

  wire room_hold = !restart && count_hold != 2'd2 && rows_hold <= {1'b0, range_last};
  wire room_take = !restart && count_take != 2'd2 && rows_take <= {1'b0, range_last};
  wire ready_hold = room_hold && closed_hold != 3'd4;
  wire ready_take = s_axis_tlast ? room_take && closed_take != 3'd4 : room_take && closed_hold != 3'd4;

  always @(posedge clk) begin
    if (!rst_n)
      ready <= 1'b0;
    else if (accept)
      ready <= ready_take;
    else
      ready <= ready_hold;
  end

  // ROWS AND TILES
  wire       row_wrap = next_row == in_limit;
  wire [8:0] row_step = row_wrap ? 9'd0 : row_offset + 9'd1;
  wire [9:0] tile_rows_take = s_axis_tlast ? 10'd0 : tile_rows + 10'd1;

  always @(posedge clk) begin
    if (!rst_n || restart) begin
      row_offset <= 9'd0;
      rows_used <= 10'd0;
      tile_rows <= 10'd0;
      tiles_closed <= 3'd0;
      tiles_taken <= 3'd0;
      length_head <= 2'd0;
      length_tail <= 2'd0;
    end else begin
      tiles_taken <= tiles_taken + {2'd0, tile_take} - {2'd0, release_valid};

      if (accept)
        rows_used <= rows_take;
      else
        rows_used <= rows_hold;

      if (accept && s_axis_tlast)
        tiles_closed <= closed_take;
      else
        tiles_closed <= closed_hold;

      if (accept)
        row_offset <= row_step;

      if (accept)
        tile_rows <= tile_rows_take;

      if (accept && s_axis_tlast)
        length_tail <= length_tail + 2'd1;

      if (release_valid)
        length_head <= length_head + 2'd1;
    end
  end

  always @(posedge clk) begin
    if (accept && s_axis_tlast)
      tile_length[length_tail] <= tile_rows + 10'd1;
  end

  always @(posedge clk) begin
    if (!rst_n)
      beats_taken <= 16'd0;
    else if (accept)
      beats_taken <= beats_taken + 16'd1;
  end

  // OUTPUTS
  assign write_request = beat_count != 2'd0;
  assign write_row = first_row;
  assign write_data = first_data;
  assign tile_written = write_grant && first_last && !restart;

endmodule
