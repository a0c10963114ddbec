// Sobel traffic and result register readouts shared by the reset-in-traffic testbenches.
package vla_reset_traffic_pkg;

  typedef struct packed {
    logic [4:0]  ra;
    logic [4:0]  rb;
    logic [3:0]  ws;
    logic [4:0]  wd;
    logic [15:0] imm;
    logic [3:0]  alu_op;
    logic [3:0]  alu_a;
    logic [3:0]  alu_b;
    logic [1:0]  mac_op;
    logic [3:0]  mac_a;
    logic [3:0]  mac_b;
    logic        cor_go;
    logic [3:0]  cor_x;
    logic [3:0]  cor_y;
    logic [3:0]  sh;
    logic [3:0]  st;
    logic [1:0]  lm_op;
    logic        lm_pix;
    logic [2:0]  sm_op;
    logic [8:0]  sm_row;
    logic [4:0]  sh_pat;
    logic        so_last;
    logic        reserved;
  } bundle_t;

  // SOURCES
  localparam logic [3:0] SRC_RA = 4'd1;
  localparam logic [3:0] SRC_RB = 4'd2;
  localparam logic [3:0] SRC_IMM = 4'd3;
  localparam logic [3:0] SRC_ALU = 4'd4;
  localparam logic [3:0] SRC_MAC = 4'd5;
  localparam logic [3:0] SRC_MAG = 4'd6;
  localparam logic [3:0] SRC_ANG = 4'd7;
  localparam logic [3:0] SRC_PIXEL0 = 4'd8;
  localparam logic [3:0] SRC_PIXEL1 = 4'd9;
  localparam logic [3:0] SRC_SHARED = 4'd10;
  localparam logic [3:0] SRC_SHUFFLE = 4'd11;

  // OPERATIONS
  localparam logic [3:0] ALU_ADD = 4'd1;
  localparam logic [3:0] ALU_SUB = 4'd2;
  localparam logic [3:0] ALU_OR = 4'd4;
  localparam logic [1:0] MAC_MULTIPLY = 2'd1;
  localparam logic [1:0] MAC_ACCUMULATE = 2'd2;
  localparam logic [1:0] LM_LOAD = 2'd1;
  localparam logic [1:0] LM_STORE16 = 2'd2;
  localparam logic [1:0] LM_STORE32 = 2'd3;
  localparam logic [2:0] SM_LOAD = 3'd1;
  localparam logic [2:0] SM_STORE = 3'd2;
  localparam logic [2:0] SM_STORE_SEND = 3'd3;
  localparam logic [2:0] SM_SEND = 3'd4;
  localparam logic [2:0] SM_WAIT = 3'd5;
  localparam logic [2:0] SM_RELEASE = 3'd6;

  // IMAGE AND ROWS
  localparam int IMAGE_ROWS = 12;
  localparam int IMAGE_BASE = 256;        // shared rows of the image, outside the stream-in range
  localparam int MAGNITUDE_BASE = 320;
  localparam int ANGLE_BASE = 352;
  localparam int READOUT_BASE = 400;
  localparam int LOCAL_ROWS = 4;
  localparam int SAVE_ENTRY = 20;         // register bank entry of the readout's write move
  localparam int LOCAL_ENTRY = 16;        // entries 16 to 19 hold the local rows' data

  // Group 7 starts at bundle 36. By then the first groups' CORDIC results have landed, and the
  // ALU, MAC, CORDIC, shuffle, shared and local memory operations of five groups are in flight.
  localparam int FORK_GROUP = 7;
  localparam int FORK_BASE = 4 * (FORK_GROUP + 2);

  function automatic logic [15:0] pixel(int lane, int row);
    logic [31:0] value = 32'h9E37_79B9 * (row * 16 + lane + 1);
    value = value ^ (value >> 15);
    value = value * 32'h2C1B_3C6D;
    value = value ^ (value >> 12);
    return 16'(1 + value % 4095);
  endfunction

  function automatic logic [15:0] local_value(int entry);
    return 16'h1357 + 16'(entry * 16'h0A31);
  endfunction

  function automatic bundle_t idle_bundle();
    bundle_t b = '0;
    return b;
  endfunction

  // LOCAL STORES AND LOADS
  // Entries 8 to 13 take one image row plus 0x1000 times their offset from entry 8, so every lane
  // holds its own value and no two entries are equal in any lane. A row is given its old content
  // from entries 8 and 9, its twin (the same macro address in the other bank) from entries 12 and
  // 13, and the store under test writes entries 10 and 11.
  localparam int OLD_ENTRY = 8;
  localparam int NEW_ENTRY = 10;
  localparam int TWIN_ENTRY = 12;
  localparam int FILL_ENTRIES = 6;
  localparam int FILL_BUNDLES = 11;
  localparam int STORE_ROW_BASE = 100;
  localparam int STORE_ROWS = 150;        // rows 100 to 249 in either bank

  typedef enum int {STORE_32, STORE_PIXEL0, STORE_PIXEL1} store_width_t;

  localparam store_width_t STORE_WIDTHS [3] = '{STORE_32, STORE_PIXEL0, STORE_PIXEL1};

  function automatic string width_name(store_width_t width);
    case (width)
      STORE_PIXEL0: return "16-bit pixel 0";
      STORE_PIXEL1: return "16-bit pixel 1";
      default: return "32-bit";
    endcase
  endfunction

  function automatic bit stores_pixel(store_width_t width, int pixel_index);
    return width == STORE_32 || (width == STORE_PIXEL0) == (pixel_index == 0);
  endfunction

  function automatic int store_row(int store_case, int bank);
    return 256 * bank + STORE_ROW_BASE + store_case % STORE_ROWS;
  endfunction

  function automatic int twin_row(int row);
    return row ^ 256;
  endfunction

  function automatic logic [15:0] fill_value(int lane, int image_row, int entry);
    return pixel(lane, image_row) + 16'(4096 * (entry - OLD_ENTRY));
  endfunction

  // Bundle n of the fill: a shared load of the image row, its write into entry 8 at bundle 3, and
  // from bundle 4 one ALU add a bundle, written two bundles later.
  function automatic bundle_t fill_bundle(int n, int shared_row);
    bundle_t b = '0;
    if (n == 0) begin
      b.sm_op = SM_LOAD;
      b.sm_row = 9'(shared_row);
    end
    if (n == 3) begin
      b.ws = SRC_SHARED;
      b.wd = 5'(OLD_ENTRY);
    end
    if (n >= 4 && n < 3 + FILL_ENTRIES) begin
      b.ra = 5'(OLD_ENTRY);
      b.alu_a = SRC_RA;
      b.alu_b = SRC_IMM;
      b.imm = 16'(4096 * (n - 3));
      b.alu_op = ALU_ADD;
    end
    if (n >= 6 && n < 5 + FILL_ENTRIES) begin
      b.ws = SRC_ALU;
      b.wd = 5'(OLD_ENTRY + n - 5);
    end
    return b;
  endfunction

  function automatic bundle_t local_store(int row, int entry_a, int entry_b);
    bundle_t b = '0;
    b.ra = 5'(entry_a);
    b.rb = 5'(entry_b);
    b.lm_op = LM_STORE32;
    b.imm = 16'(row);
    return b;
  endfunction

  function automatic bundle_t local_store16(int row, int entry, bit pixel_index);
    bundle_t b = '0;
    b.ra = 5'(entry);
    b.lm_op = LM_STORE16;
    b.lm_pix = pixel_index;
    b.imm = 16'(row);
    return b;
  endfunction

  // the store under test, from entries 10 and 11
  function automatic bundle_t new_store(int row, store_width_t width);
    case (width)
      STORE_PIXEL0: return local_store16(row, NEW_ENTRY, 1'b0);
      STORE_PIXEL1: return local_store16(row, NEW_ENTRY + 1, 1'b1);
      default: return local_store(row, NEW_ENTRY, NEW_ENTRY + 1);
    endcase
  endfunction

  function automatic bundle_t local_load(int row);
    bundle_t b = '0;
    b.lm_op = LM_LOAD;
    b.imm = 16'(row);
    return b;
  endfunction

  // SOBEL KERNEL
  // Bundle n of the kernel, as the workload's slot table places the operations of group g
  // (base 4(g + 2)) at offsets 0 to 26, with a local load added in slot 3.
  function automatic bundle_t sobel_bundle(int n);
    bundle_t b = '0;
    int p [3] = '{1, 2, 3};
    for (int g = -2; g < IMAGE_ROWS - 2; g++) begin
      int offset = n - 4 * (g + 2);
      int p_new = p[(g + 2) % 3];
      int p_mid = p[(g + 4) % 3];
      int p_old = p[(g + 3) % 3];
      case (offset)
        0: begin
          b.sm_op = SM_LOAD;
          b.sm_row = 9'(IMAGE_BASE + g + 2);
        end
        3: begin
          if (g >= -1) begin
            b.ra = 5'(p_mid);
            b.alu_a = SRC_RA;
            b.alu_b = SRC_SHARED;
            b.alu_op = ALU_ADD;
          end
          b.lm_op = LM_LOAD;
          b.imm = 16'((g + 2) % LOCAL_ROWS);
        end
        4: begin
          b.ws = SRC_SHARED;
          b.wd = 5'(p_new);
          if (g >= 0) begin
            b.ra = 5'(p_old);
            b.alu_a = SRC_SHARED;
            b.alu_b = SRC_RA;
            b.alu_op = ALU_SUB;
          end
        end
        5: begin
          if (g >= -1) begin
            b.ws = SRC_ALU;
            b.wd = 5'd4;
          end
          if (g >= 0) begin
            b.ra = 5'd4;
            b.alu_a = SRC_ALU;
            b.alu_b = SRC_RA;
            b.alu_op = ALU_ADD;
          end
        end
        6: if (g >= 0) begin
          b.ws = SRC_ALU;
          b.wd = 5'd5;
          b.sh = SRC_ALU;
          b.sh_pat = 5'd15;
        end
        7: if (g >= 0) begin
          b.ws = SRC_ALU;
          b.wd = 5'd6;
          b.sh = SRC_ALU;
          b.sh_pat = 5'd14;
        end
        9: if (g >= 0) begin
          b.rb = 5'd5;
          b.sh = SRC_RB;
          b.sh_pat = 5'd1;
          b.mac_a = SRC_SHUFFLE;
          b.mac_b = SRC_IMM;
          b.imm = 16'd1;
          b.mac_op = MAC_MULTIPLY;
        end
        10: if (g >= 0) begin
          b.ra = 5'd6;
          b.rb = 5'd5;
          b.alu_a = SRC_RA;
          b.alu_b = SRC_SHUFFLE;
          b.alu_op = ALU_SUB;
          b.mac_a = SRC_RB;
          b.mac_b = SRC_IMM;
          b.imm = 16'd2;
          b.mac_op = MAC_ACCUMULATE;
        end
        12: if (g >= 0) begin
          b.sh = SRC_ALU;
          b.sh_pat = 5'd1;
          b.mac_a = SRC_SHUFFLE;
          b.mac_b = SRC_IMM;
          b.imm = 16'd1;
          b.mac_op = MAC_ACCUMULATE;
        end
        15: if (g >= 0)
          b.cor_x = SRC_SHUFFLE;
        16: if (g >= 0) begin
          b.cor_y = SRC_MAC;
          b.cor_go = 1'b1;
        end
        24: if (g >= 0)
          b.st = SRC_MAG;
        25: if (g >= 0) begin
          b.sm_op = SM_STORE_SEND;
          b.sm_row = 9'(MAGNITUDE_BASE + g);
          b.st = SRC_ANG;
        end
        26: if (g >= 0) begin
          b.sm_op = SM_STORE_SEND;
          b.sm_row = 9'(ANGLE_BASE + g);
        end
        default: ;
      endcase
    end
    return b;
  endfunction

  // READOUT
  // The first bundle moves every result register somewhere: the store operand, the shuffle
  // source, the register bank, the ALU operands (added, then A alone), the MAC operand A
  // (accumulated with a zero B, so the accumulator is read out unchanged, then multiplied by 1)
  // and the CORDIC operands. Each value then reaches the store operand register, which later
  // bundles store and send as rows with m_axis_tlast set.
  localparam int READ_STEPS = 12;
  localparam int VALUES = 9;

  typedef enum int {
    V_STORE, V_BANK, V_SUM, V_SHUFFLE, V_ALU_A, V_ACCUMULATOR, V_MAC_A, V_MAGNITUDE, V_ANGLE
  } value_t;

  // bundle of the readout whose store operand move carries each value
  localparam int VALUE_STEP [VALUES] = '{0, 1, 2, 3, 4, 5, 6, 8, 9};

  // Readout A puts the local load pixels through the CORDIC, readout B the angle and the shared
  // load, so that each register is read directly by one of them.
  typedef struct packed {
    logic [3:0] store;
    logic [3:0] bank;
    logic [3:0] shuffle;
    logic [3:0] alu_a;
    logic [3:0] alu_b;
    logic [3:0] mac_a;
    logic [3:0] cordic_x;
    logic [3:0] cordic_y;
  } readout_t;

  localparam readout_t READOUT_A = '{SRC_ALU, SRC_MAC, SRC_SHUFFLE, SRC_MAG, SRC_ANG, SRC_SHARED,
                                     SRC_PIXEL0, SRC_PIXEL1};
  localparam readout_t READOUT_B = '{SRC_PIXEL0, SRC_PIXEL1, SRC_ALU, SRC_SHUFFLE, SRC_MAC, SRC_MAG,
                                     SRC_ANG, SRC_SHARED};

  function automatic bundle_t readout_bundle(int step, readout_t readout);
    bundle_t b = '0;
    case (step)
      0: begin
        b.st = readout.store;
        b.sh = readout.shuffle;
        b.sh_pat = 5'd0;
        b.ws = readout.bank;
        b.wd = 5'(SAVE_ENTRY);
        b.alu_a = readout.alu_a;
        b.alu_b = readout.alu_b;
        b.alu_op = ALU_ADD;
        b.mac_a = readout.mac_a;
        b.mac_b = SRC_IMM;
        b.mac_op = MAC_ACCUMULATE;
        b.cor_x = readout.cordic_x;
        b.cor_y = readout.cordic_y;
        b.cor_go = 1'b1;
        b.imm = 16'd0;
      end
      1: begin
        b.ra = 5'(SAVE_ENTRY);
        b.st = SRC_RA;
        b.alu_b = SRC_IMM;
        b.alu_op = ALU_OR;
        b.imm = 16'd0;
      end
      2: begin
        b.st = SRC_ALU;
        b.mac_b = SRC_IMM;
        b.mac_op = MAC_MULTIPLY;
        b.imm = 16'd1;
      end
      3: b.st = SRC_SHUFFLE;
      4: b.st = SRC_ALU;
      5: b.st = SRC_MAC;
      6: b.st = SRC_MAC;
      8: b.st = SRC_MAG;
      9: b.st = SRC_ANG;
      default: ;
    endcase

    // a store and send in the bundle after each move
    for (int value = 0; value < VALUES; value++) begin
      if (step == VALUE_STEP[value] + 1) begin
        b.sm_op = SM_STORE_SEND;
        b.sm_row = 9'(READOUT_BASE + value);
        b.so_last = 1'b1;
      end
    end
    return b;
  endfunction

  function automatic string source_name(logic [3:0] code);
    case (code)
      SRC_ALU: return "ALU result";
      SRC_MAC: return "MAC result";
      SRC_MAG: return "CORDIC magnitude";
      SRC_ANG: return "CORDIC angle";
      SRC_PIXEL0: return "local load pixel 0";
      SRC_PIXEL1: return "local load pixel 1";
      SRC_SHARED: return "shared load";
      SRC_SHUFFLE: return "shuffle result";
      default: return "?";
    endcase
  endfunction

  // CORDIC of the interface note, for the result of the readout's own trigger
  function automatic logic [31:0] cordic_value(logic [15:0] x_in, logic [15:0] y_in);
    logic [19:0] atan [8] = '{20'h12E40, 20'h09FB4, 20'h05111, 20'h028B1,
                              20'h0145D, 20'h00A2F, 20'h00518, 20'h0028C};
    logic [15:0] xa = x_in[15] ? 16'd0 - x_in : x_in;
    logic [15:0] ya = y_in[15] ? 16'd0 - y_in : y_in;
    logic        swap = ya > xa;
    logic [20:0] x, y, dx, dy;
    logic [19:0] z = 0;
    logic [19:0] r, gain_a, gain_b, gain_c;
    logic [15:0] a1, a2, a3, a4;

    x = {1'b0, swap ? ya : xa, 4'd0};
    y = {1'b0, swap ? xa : ya, 4'd0};
    for (int n = 1; n <= 8; n++) begin
      dx = $signed(x) >>> n;
      dy = $signed(y) >>> n;
      if (!y[20]) begin
        x = x + dy;
        y = y - dx;
        z = z + atan[n - 1];
      end else begin
        x = x - dy;
        y = y + dx;
        z = z - atan[n - 1];
      end
    end

    r = x[19:0];
    gain_a = r - r / 8;
    gain_b = gain_a - gain_a / 64;
    gain_c = gain_b - gain_b / 512;

    a1 = z[18] && z[17] ? 16'd0 : {2'd0, z[17:4]};
    a2 = swap ? 16'h4000 - a1 : a1;
    a3 = x_in[15] ? 16'h8000 - a2 : a2;
    a4 = y_in[15] ? 16'h0000 - a3 : a3;
    return {gain_c[19:4], a4};
  endfunction

endpackage
