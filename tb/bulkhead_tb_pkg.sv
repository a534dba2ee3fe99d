`timescale 1ns / 1ps

package bulkhead_tb_pkg;

  // CLOCKS AND UNITS
  localparam real TAG_PERIOD_NS = 10.4167;
  localparam real TCK_PERIOD_NS = 100.0;
  localparam real LSB_PER_NS = 125.0;           // 8 ps per LSB
  localparam real EPOCH_LSB = 16777216.0;
  localparam int READY_CYCLES = 560;
  localparam int PACER_MARGIN_LSB = 16384;
  localparam longint PQ_FULL = 64'h0D90_4000;   // smallest period a set may load
  localparam real P_FULL = 217.015625;
  localparam int MBIST_CYCLES = 10246;          // MBIST_BUSY high, entry and exit included

  // CONFIGURATION REGISTERS
  localparam logic [7:0] REG_CONTROL = 8'h00;
  localparam logic [7:0] REG_FORMAT = 8'h01;
  localparam logic [7:0] REG_PERIOD_LO = 8'h02;
  localparam logic [7:0] REG_PERIOD_HI = 8'h03;
  localparam logic [7:0] REG_GAIN = 8'h04;
  localparam logic [7:0] REG_ORIGIN_LO = 8'h05;
  localparam logic [7:0] REG_ORIGIN_MID = 8'h06;
  localparam logic [7:0] REG_ORIGIN_HI = 8'h07;
  localparam logic [7:0] REG_TABLE_LO = 8'h08;
  localparam logic [7:0] REG_TABLE_HI = 8'h09;
  localparam logic [7:0] REG_CYCLE = 8'h0A;
  localparam logic [7:0] REG_APPLY = 8'h0F;

  // STATUS REGISTERS
  localparam logic [7:0] REG_STATUS = 8'h10;
  localparam logic [7:0] REG_SYMBOL_LO = 8'h11;
  localparam logic [7:0] REG_SYMBOL_HI = 8'h12;
  localparam logic [7:0] REG_WINDOWS = 8'h13;
  localparam logic [7:0] REG_PHOTONS_LO = 8'h14;
  localparam logic [7:0] REG_PHOTONS_HI = 8'h15;
  localparam logic [7:0] REG_LATE = 8'h16;
  localparam logic [7:0] REG_DROP_EVENTS = 8'h17;
  localparam logic [7:0] REG_DROP_SYMBOLS = 8'h18;
  localparam logic [7:0] REG_LINK_DROP = 8'h19;
  localparam logic [7:0] REG_FILL = 8'h1A;
  localparam logic [7:0] REG_STAT_TABLE_LO = 8'h1B;
  localparam logic [7:0] REG_STAT_TABLE_HI = 8'h1C;
  localparam logic [7:0] REG_TRACK_P_LO = 8'h1D;
  localparam logic [7:0] REG_TRACK_P_HI = 8'h1E;
  localparam logic [7:0] REG_TRACK_R_0 = 8'h1F;
  localparam logic [7:0] REG_TRACK_R_1 = 8'h20;
  localparam logic [7:0] REG_TRACK_R_2 = 8'h21;
  localparam logic [7:0] REG_ACQ_RESULT = 8'h22;
  localparam logic [7:0] REG_LLR_WORDS = 8'h23;
  localparam logic [7:0] REG_MBIST_MAP = 8'h24;

  // CONTROL BITS
  localparam int CTL_ENABLE = 1;
  localparam int CTL_TRACK = 2;
  localparam int CTL_ACQUIRE = 4;
  localparam int CTL_FREEZE = 8;
  localparam int CTL_FIXED = 16;
  localparam int CTL_PACER = 32;

  // TAP INSTRUCTIONS
  localparam logic [3:0] IR_IDCODE = 4'h1;
  localparam logic [3:0] IR_REG_SELECT = 4'h2;
  localparam logic [3:0] IR_REG_READ = 4'h3;
  localparam logic [3:0] IR_MBIST_START = 4'h4;
  localparam logic [3:0] IR_MBIST_STATUS = 4'h5;
  localparam logic [3:0] IR_BYPASS = 4'hF;
  localparam logic [31:0] IDCODE_VALUE = 32'h1B4D_5001;

  // MACRO MONITORS
  // Shared by the testbench and its model of the SRAM macro.
  bit macro_checks_on = 1'b0;
  int chip_resets = 0;                          // falls of rst_n
  int macro_monitors = 0;
  logic [7:0] monitor_map = 8'd0;               // MBIST_MAP bits of the monitored macros
  int bist_en_edges = 0;
  int bist_en_faults = 0;
  int stuck_macro = -1;                         // MBIST_MAP bit of the macro with a stuck read bit
  int stuck_bit = 0;
  bit stuck_port = 1'b0;                        // 0 for A_DOUT, 1 for B_DOUT
  logic stuck_value = 1'b0;

  // MBIST_MAP bit of a macro from its instance path, in the order of the
  // interface note, or -1 for a path that names no macro.
  function automatic int macro_map_bit(string path);
    string names [8];
    string key;
    names = '{"hist0", "hist1", "event0", "event1", "event2", "event3", "event4", "event5"};
    for (int i = 0; i < 8; i++) begin
      key = {"u_", names[i], "."};
      for (int j = 0; j + key.len() <= path.len(); j++)
        if (path.substr(j, j + key.len() - 1) == key)
          return i;
    end
    return -1;
  endfunction

  function automatic string macro_name(int map_bit);
    string names [8];
    names = '{"hist0", "hist1", "event0", "event1", "event2", "event3", "event4", "event5"};
    return (map_bit >= 0 && map_bit < 8) ? names[map_bit] : "none";
  endfunction

  // LOG2 MANTISSA TABLE
  function automatic longint log2_entry(int m);
    case (m)
      0: return 0;
      1: return 22;
      2: return 44;
      3: return 63;
      4: return 82;
      5: return 100;
      6: return 118;
      7: return 134;
      8: return 150;
      9: return 165;
      10: return 179;
      11: return 193;
      12: return 207;
      13: return 220;
      14: return 232;
      default: return 244;
    endcase
  endfunction

  function automatic int window_log2(int w);
    case (w)
      128: return 7;
      256: return 8;
      default: return 9;
    endcase
  endfunction

  // Estimated table of a closed window from its data and guard sums. Bit 24
  // of the result is set when the window has signal; otherwise the caller
  // keeps the latest table.
  function automatic logic [24:0] flux_table(longint d, longint gs, int m, int w, int scale);
    longint g;
    longint gp;
    longint ds;
    longint rho;
    longint x;
    longint lg;
    longint a;
    longint ns;
    longint l;
    longint v;
    int p;
    int mant;
    logic [23:0] table_value;

    g = m / 4;
    gp = (gs > 0) ? gs : 1;
    ds = d - 4 * gp;
    if (ds <= 0)
      return 25'd0;
    rho = (g * ds * 256) / gp;
    if (rho > 64'd16777215)
      rho = 64'd16777215;
    x = rho + 256;
    p = 0;
    for (int b = 0; b < 40; b++)
      if (x[b])
        p = b;
    mant = int'((x >> (p - 4)) & 15);
    lg = longint'(p - 8) * 256 + log2_entry(mant);
    a = (lg * 177) >>> 8;
    ns = (ds * 256) >>> window_log2(w);
    table_value = 24'd0;
    for (int k = 0; k < 8; k++) begin
      l = longint'(k) * a - ns;
      v = (l * (longint'(1) << scale) + 128) >>> 8;
      if (v < -4)
        v = -4;
      if (v > 3)
        v = 3;
      table_value[3 * k +: 3] = v[2:0];
    end
    return {1'b1, table_value};
  endfunction

  function automatic int table_entry(logic [23:0] table_value, int k);
    logic [2:0] e;
    e = table_value[3 * k +: 3];
    return e[2] ? int'(e) - 8 : int'(e);
  endfunction

  function automatic string table_text(logic [23:0] table_value);
    string s;
    s = "";
    for (int k = 0; k < 8; k++)
      s = {s, $sformatf("%0d%s", table_entry(table_value, k), (k < 7) ? "," : "")};
    return {"{", s, "}"};
  endfunction

  // Table whose entry k is k - 4, so that every LLR names its count.
  function automatic logic [23:0] counting_table(bit reversed);
    logic [23:0] t;
    int v;
    for (int k = 0; k < 8; k++) begin
      v = reversed ? 3 - k : k - 4;
      t[3 * k +: 3] = v[2:0];
    end
    return t;
  endfunction

endpackage
