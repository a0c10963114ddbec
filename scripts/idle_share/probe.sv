// Counts the core-clock edges at which a register group holds its value.
`timescale 1ns/1ps

module idle_group #(
  parameter int    WIDTH = 1,
  parameter int    SLICES = 1,
  parameter bit    HAS_LOAD = 1'b1,
  parameter string GROUP = ""
) (
  input                      clk,
  input [WIDTH*SLICES-1:0]   value,
  input [SLICES-1:0]         load
);

  // PHASES
  // Edge times are in ps. Phase 0 is the whole run, phase 1 the kernel window.
  longint from_ps [2];
  longint to_ps [2];
  bit     windows_given;

  initial begin
    windows_given = $value$plusargs("idle_run_to_ps=%d", to_ps[0])
                 && $value$plusargs("idle_kernel_from_ps=%d", from_ps[1])
                 && $value$plusargs("idle_kernel_to_ps=%d", to_ps[1]);
    from_ps[0] = 0;
  end

  // COUNTS
  longint edges [2];
  longint held [2][SLICES];
  longint loads [2][SLICES];

  logic [WIDTH*SLICES-1:0] prior;
  logic [SLICES-1:0]       load_prior;
  longint                  edge_ps;

  // The value is read at the rising edge, before the edge's own updates, and
  // again 1 ps later, after them. The run ends at the last falling edge, so
  // that edge would come too late.
  always @(posedge clk) begin
    prior <= value;
    load_prior <= load;
    edge_ps <= longint'($realtime * 1000.0);
  end

  always @(posedge clk) begin
    #0.001;
    for (int phase = 0; phase < 2; phase++) begin
      if (edge_ps >= from_ps[phase] && edge_ps < to_ps[phase]) begin
        edges[phase]++;
        for (int slice = 0; slice < SLICES; slice++) begin
          if (value[slice*WIDTH+:WIDTH] == prior[slice*WIDTH+:WIDTH])
            held[phase][slice]++;
          if (load_prior[slice])
            loads[phase][slice]++;
        end
      end
    end
  end

  // REPORT
  final begin
    if (!windows_given)
      $display("IDLE ERROR %m: no phase windows given");
    for (int phase = 0; phase < 2; phase++)
      for (int slice = 0; slice < SLICES; slice++)
        $display("IDLE %s %m %0d %0d %0d %0d %0d %0d", GROUP, slice, WIDTH, phase, edges[phase],
                 held[phase][slice], HAS_LOAD ? loads[phase][slice] : -1);
  end

endmodule

// LANE
bind vla_cordic idle_group #(.WIDTH(3 + 21 + 21 + 20 + 3), .GROUP("cordic_iteration")) u_idle_iteration (
  .clk(clk), .value({fold_quadrant, iterate_x, iterate_y, iterate_z, iterate_quadrant}),
  .load(advance && (start || iterating)));
bind vla_cordic idle_group #(.WIDTH(20 + 15), .GROUP("cordic_final")) u_idle_final (
  .clk(clk), .value({final_x, final_z}), .load(advance && pass_done[2]));
bind vla_cordic idle_group #(.WIDTH(20 + 14 + 3), .GROUP("cordic_gain")) u_idle_gain (
  .clk(clk), .value({gain_b, gain_angle, gain_quadrant}), .load(advance && pass_done[3]));
bind vla_cordic idle_group #(.WIDTH(32), .GROUP("cordic_result")) u_idle_result (
  .clk(clk), .value({magnitude, angle}), .load(advance && gain_valid));
bind vla_cordic idle_group #(.WIDTH(20 + 15 + 37 + 32), .GROUP("cordic_final_gain_result")) u_idle_output (
  .clk(clk), .value({final_x, final_z, gain_b, gain_angle, gain_quadrant, magnitude, angle}),
  .load(advance && (pass_done[2] || pass_done[3] || gain_valid)));
bind vla_cordic idle_group #(.WIDTH(2 + 1 + 1 + 4 + 1), .GROUP("cordic_control")) u_idle_control (
  .clk(clk), .value({busy, start, fold_valid, pass_done, gain_valid}), .load(advance));

bind vla_mac idle_group #(.WIDTH(48), .GROUP("mac_product")) u_idle_product (
  .clk(clk), .value({product_low, product_high}), .load(advance && product_op != 2'd0));
bind vla_mac idle_group #(.WIDTH(40), .GROUP("mac_accumulator")) u_idle_accumulator (
  .clk(clk), .value(accumulator), .load(advance && accumulate_op != 2'd0));
bind vla_mac idle_group #(.WIDTH(16), .GROUP("mac_result")) u_idle_result (
  .clk(clk), .value(result), .load(advance && readout_pending));
bind vla_mac idle_group #(.WIDTH(5), .GROUP("mac_control")) u_idle_control (
  .clk(clk), .value({product_op, accumulate_op, readout_pending}), .load(advance));

bind vla_alu idle_group #(.WIDTH(16), .GROUP("alu_result")) u_idle_result (
  .clk(clk), .value(result), .load(advance && opcode != 4'd0));

bind vla_lane idle_group #(.WIDTH(32), .GROUP("alu_operands")) u_idle_alu_operands (
  .clk(clk), .value({alu_a, alu_b}), .load(advance && (alu_a_source != 4'd0 || alu_b_source != 4'd0)));
bind vla_lane idle_group #(.WIDTH(32), .GROUP("mac_operands")) u_idle_mac_operands (
  .clk(clk), .value({mac_a, mac_b}), .load(advance && (mac_a_source != 4'd0 || mac_b_source != 4'd0)));
bind vla_lane idle_group #(.WIDTH(32), .GROUP("cordic_operands")) u_idle_cordic_operands (
  .clk(clk), .value({cordic_x, cordic_y}), .load(advance && (cordic_x_source != 4'd0 || cordic_y_source != 4'd0)));
bind vla_lane idle_group #(.WIDTH(16), .GROUP("shuffle_source")) u_idle_shuffle_source (
  .clk(clk), .value(shuffle_source), .load(advance && shuffle_select != 4'd0));
bind vla_lane idle_group #(.WIDTH(16), .GROUP("shuffle_result")) u_idle_shuffle_result (
  .clk(clk), .value(shuffle_result), .load(shuffle_capture));
bind vla_lane idle_group #(.WIDTH(16), .GROUP("store_operand")) u_idle_store_operand (
  .clk(clk), .value(store_operand), .load(advance && store_select != 4'd0));
bind vla_lane idle_group #(.WIDTH(16), .GROUP("shared_load_result")) u_idle_shared_load (
  .clk(clk), .value(shared_load), .load(shared_capture));

bind vla_regbank idle_group #(.WIDTH(16), .SLICES(RF_DEPTH), .GROUP("register_bank_entry")) u_idle_entries (
  .clk(clk), .value(entries), .load(write_select & {RF_DEPTH{advance}}));

// PARTITION
bind vla_local_mem idle_group #(.WIDTH(4 + 1 + 1 + 1 + 1 + 1 + 1), .GROUP("local_memory_request")) u_idle_request (
  .clk(clk), .value({enable, write, load_pending, read_landing, read_bank, hold_pending, bank}), .load(advance));
bind vla_local_mem idle_group #(.WIDTH(8 + 64 + 64), .GROUP("local_memory_address_store")) u_idle_address (
  .clk(clk), .value({address, write_half0, write_half1}), .load(advance && operation != 2'd0));
bind vla_local_mem idle_group #(.WIDTH(256), .GROUP("local_memory_load_data")) u_idle_load_data (
  .clk(clk), .value({load_pixel0, load_pixel1, hold_pixel0, hold_pixel1}),
  .load((advance && (read_landing || hold_pending)) || (read_landing && !advance)));

bind vla_partition idle_group #(.WIDTH(1 + 59), .GROUP("partition_input_register")) u_idle_input (
  .clk(core_clk), .value({t1_valid, t1_bundle}), .load(1'b1));

// Every macro, at both levels. Its chip enable is the load.
bind vla_sram_256x64 idle_group #(.WIDTH(1 + 8 + 64), .GROUP("macro")) u_idle_macro (
  .clk(clk), .value({we, addr, wdata}), .load(ce));

// TOP
bind vla_transport idle_group #(.WIDTH(95 + 1), .HAS_LOAD(1'b0), .GROUP("transport_bundle_register")) u_idle_bundle (
  .clk(clk), .value({bundle_word, bundle_load}), .load(1'b0));
bind vla_transport idle_group #(.WIDTH(1 + 1 + 5 + 16 + 4 + 16 + 1 + 1 + 4 + 3 + 1 + 1), .HAS_LOAD(1'b0),
  .GROUP("transport_control_flags")) u_idle_control (
  .clk(clk), .value({t1_valid, t1_shuffle, t1_pattern, flag_word, compare_delay, spine_flags, ready, wait_held,
                     queue_count, tiles_waiting, dequeue_seen, tile_seen}), .load(1'b0));

bind vla_shuffle idle_group #(.WIDTH(1 + 64), .GROUP("shuffle_select")) u_idle_select (
  .clk(clk), .value({select_valid, select}), .load(advance));
bind vla_shuffle idle_group #(.WIDTH(256), .GROUP("shuffle_crossbar_result")) u_idle_result (
  .clk(clk), .value(result_data), .load(advance && select_valid));

bind vla_shared_mem idle_group #(.WIDTH(1 + 1 + 1 + 9 + 1 + 1 + 1 + 1), .HAS_LOAD(1'b0),
  .GROUP("shared_memory_request")) u_idle_request (
  .clk(clk), .value({t1_valid, t1_load, t1_store, t1_row, t1_last, read_landing, read_bank, hold_valid}), .load(1'b0));
bind vla_shared_mem idle_group #(.WIDTH(512), .GROUP("shared_memory_load_data")) u_idle_load_data (
  .clk(clk), .value({load_data, hold_data}), .load(load_enable || hold_enable));

bind vla_stream_in idle_group #(.WIDTH(2 * (256 + 9 + 1)), .HAS_LOAD(1'b0), .GROUP("stream_in_beats")) u_idle_beats (
  .clk(clk), .value({first_data, first_row, first_last, second_data, second_row, second_last}), .load(1'b0));
bind vla_stream_in idle_group #(.WIDTH(1 + 2 + 9 + 10 + 10 + 3 + 3 + 2 + 2), .HAS_LOAD(1'b0),
  .GROUP("stream_in_control")) u_idle_control (
  .clk(clk), .value({ready, beat_count, row_offset, rows_used, tile_rows, tiles_closed, tiles_taken, length_head,
                     length_tail}), .load(1'b0));
bind vla_stream_out idle_group #(.WIDTH(256 + 1 + 2 * 257), .HAS_LOAD(1'b0), .GROUP("stream_out_beats")) u_idle_beats (
  .clk(clk), .value({m_axis_tdata, m_axis_tlast, skid0, skid1}), .load(1'b0));
bind vla_stream_out idle_group #(.WIDTH(3 + 3 + 4 + 1 + 1 + 1 + 1 + 2), .HAS_LOAD(1'b0),
  .GROUP("stream_out_control")) u_idle_control (
  .clk(clk), .value({queue_tail, queue_head, queue_count, in_flight, flight_bank, flight_last, beat_full,
                     skid_count}), .load(1'b0));

bind vla_config_cross idle_group #(.WIDTH(9 + 9 + 5 + 1 + 256 + 1), .GROUP("configuration_copy")) u_idle_copy (
  .clk(clk), .value({in_base, in_limit, mac_shift, mac_saturate, patterns, complete}), .load(load));
bind vla_config_cross idle_group #(.WIDTH(1 + 1 + 49), .GROUP("configuration_status")) u_idle_status (
  .clk(clk), .value({config_acknowledge, status_request, status_word}), .load(!crossing_hold && status_idle));
