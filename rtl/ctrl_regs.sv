// Configuration and status registers with the register read of the test access port.
module ctrl_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // configuration write
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [15:0] cfg_data,

  // live fields
  output logic        ctl_enable,
  output logic        ctl_track,
  output logic        ctl_acquire,
  output logic        ctl_freeze,
  output logic        ctl_fixed,
  output logic        ctl_pacer,
  output logic [3:0]  gain_kp,
  output logic [3:0]  gain_ki,
  output logic [23:0] table_fixed,
  output logic [15:0] cycle_lsb,

  // pending set
  output logic        apply,
  output logic [1:0]  set_m,
  output logic [1:0]  set_w,
  output logic [2:0]  set_scale,
  output logic [31:0] set_period,
  output logic [39:0] set_origin,

  // status values
  input  logic        status_ready,
  input  logic        status_started,
  input  logic        status_locked,
  input  logic        status_llr_on,
  input  logic        status_overflow,
  input  logic        status_range,
  input  logic        status_mbist_busy,
  input  logic        status_mbist_done,
  input  logic        status_mbist_fail,
  input  logic [23:0] status_symbol,
  input  logic [15:0] status_fill,
  input  logic [23:0] status_table,
  input  logic [31:0] status_track_p,
  input  logic [33:0] status_track_r,
  input  logic [6:0]  status_acq_guard,
  input  logic [2:0]  status_acq_peak,
  input  logic [15:0] status_llr_words,
  input  logic [7:0]  status_mbist_map,

  // count pulses
  input  logic        pulse_photons,
  input  logic        pulse_windows,
  input  logic        pulse_late_tracker,
  input  logic        pulse_late_expander,
  input  logic        pulse_drop_events,
  input  logic        pulse_drop_symbols,
  input  logic        pulse_link_drop,

  // register read
  input  logic [7:0]  reg_addr_tck,
  input  logic        reg_req_tck,
  output logic        reg_ack,
  output logic [15:0] reg_hold
);

  localparam int CONFIG_WORDS = 11;
  localparam logic [7:0] ADDR_APPLY = 8'h0F;
  localparam logic [31:0] PERIOD_MIN = 32'h0D90_4000;

  // Bits outside a register's fields are never stored and read as 0.
  localparam logic [16*CONFIG_WORDS-1:0] CONFIG_MASK = {
    16'hFFFF,  // CYCLE
    16'h00FF,  // TABLE_HI
    16'hFFFF,  // TABLE_LO
    16'h00FF,  // ORIGIN_HI
    16'hFFFF,  // ORIGIN_MID
    16'hFFFF,  // ORIGIN_LO
    16'h00FF,  // GAIN
    16'hFFFF,  // PERIOD_HI
    16'hFFFF,  // PERIOD_LO
    16'h0733,  // FORMAT
    16'h003F   // CONTROL
  };

  localparam logic [16*CONFIG_WORDS-1:0] CONFIG_RESET = {
    16'h43D1,  // CYCLE
    {(CONFIG_WORDS - 1){16'h0000}}
  };

  // CONFIGURATION REGISTERS
  // Every gate is open during reset, so that the registers behind it take
  // their reset values also in a simulation that acts on clock edges only.
  wire  [CONFIG_WORDS-1:0][15:0] config_word;  // one slice per register
  logic [CONFIG_WORDS-1:0]       word_write;

  assign word_write = cfg_write ? (CONFIG_WORDS'(1) << cfg_addr[3:0]) : '0;

  for (genvar index = 0; index < CONFIG_WORDS; index++) begin : g_config
    logic        word_clk;
    logic [15:0] word;

    clock_gate u_gate (
      .clk     (clk),
      .en      ((word_write[index] & (cfg_addr[7:4] == 4'd0)) | !rst_n),
      .test_en (scan_en),
      .gclk    (word_clk)
    );

    always_ff @(posedge word_clk or negedge rst_n) begin
      if (!rst_n) begin
        word <= CONFIG_RESET[16*index+:16];
      end else begin
        word <= cfg_data & CONFIG_MASK[16*index+:16];
      end
    end

    assign config_word[index] = word;
  end

  assign ctl_enable = config_word[0][0];
  assign ctl_track = config_word[0][1];
  assign ctl_acquire = config_word[0][2];
  assign ctl_freeze = config_word[0][3];
  assign ctl_fixed = config_word[0][4];
  assign ctl_pacer = config_word[0][5];
  assign gain_kp = config_word[4][3:0];
  assign gain_ki = config_word[4][7:4];
  assign table_fixed = {config_word[9][7:0], config_word[8]};
  assign cycle_lsb = config_word[10];

  // APPLY
  logic [1:0]  shadow_m;
  logic [1:0]  shadow_w;
  logic [31:0] shadow_period;
  logic        apply_command;
  logic        set_refused;
  logic        set_load;
  logic        set_clk;

  assign shadow_m = config_word[1][1:0];
  assign shadow_w = config_word[1][5:4];
  assign shadow_period = {config_word[3], config_word[2]};
  assign apply_command = cfg_write & (cfg_addr == ADDR_APPLY);
  assign set_refused = (shadow_m == 2'd3) | (shadow_w == 2'd3) | (shadow_period < PERIOD_MIN);
  assign set_load = apply_command & !set_refused;

  clock_gate u_set_gate (
    .clk     (clk),
    .en      (set_load | !rst_n),
    .test_en (scan_en),
    .gclk    (set_clk)
  );

  always_ff @(posedge set_clk or negedge rst_n) begin
    if (!rst_n) begin
      set_m <= '0;
      set_w <= '0;
      set_scale <= '0;
      set_period <= '0;
      set_origin <= '0;
    end else begin
      set_m <= shadow_m;
      set_w <= shadow_w;
      set_scale <= config_word[1][10:8];
      set_period <= shadow_period;
      set_origin <= {config_word[7][7:0], config_word[6], config_word[5]};
    end
  end

  // STATUS COUNTERS
  logic [31:0] count_photons;
  logic [15:0] count_windows;
  logic [15:0] count_late;
  logic [15:0] count_drop_events;
  logic [15:0] count_drop_symbols;
  logic [15:0] count_link_drop;

  status_counter #(.WIDTH(32)) u_photons (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .step    ({1'b0, pulse_photons}),
    .count   (count_photons)
  );

  status_counter #(.WIDTH(16)) u_windows (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .step    ({1'b0, pulse_windows}),
    .count   (count_windows)
  );

  // Tracker and expander can both drop a photon in one cycle.
  status_counter #(.WIDTH(16)) u_late (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .step    ({pulse_late_tracker & pulse_late_expander, pulse_late_tracker ^ pulse_late_expander}),
    .count   (count_late)
  );

  status_counter #(.WIDTH(16)) u_drop_events (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .step    ({1'b0, pulse_drop_events}),
    .count   (count_drop_events)
  );

  status_counter #(.WIDTH(16)) u_drop_symbols (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .step    ({1'b0, pulse_drop_symbols}),
    .count   (count_drop_symbols)
  );

  status_counter #(.WIDTH(16)) u_link_drop (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .step    ({1'b0, pulse_link_drop}),
    .count   (count_link_drop)
  );

  // STICKY BITS AND READ HANDSHAKE
  // OVERFLOW and RANGE are held here as well, so that they are sticky until
  // rst_n whether their source gives a level or a pulse.
  logic request_core;
  logic request_edge;
  logic refused_sticky;
  logic overflow_sticky;
  logic range_sticky;
  logic [1:0] settle;   // cycles since rst_n, up to 3
  logic settled;
  logic hold_refresh;   // load reg_hold once after reset
  logic control_clk;

  sync_2ff #(.WIDTH(1)) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (reg_req_tck),
    .q     (request_core)
  );

  assign request_edge = request_core ^ reg_ack;
  assign settled = settle == 2'd3;
  assign hold_refresh = settle == 2'd0;

  clock_gate u_control_gate (
    .clk     (clk),
    .en      (apply_command | apply | request_edge | (status_overflow & !overflow_sticky) | (status_range & !range_sticky) | !settled | !rst_n),
    .test_en (scan_en),
    .gclk    (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      apply <= 1'b0;
      refused_sticky <= 1'b0;
      overflow_sticky <= 1'b0;
      range_sticky <= 1'b0;
      reg_ack <= 1'b0;
      settle <= '0;
    end else begin
      apply <= set_load;
      refused_sticky <= refused_sticky | (apply_command & set_refused);
      overflow_sticky <= overflow_sticky | status_overflow;
      range_sticky <= range_sticky | status_range;
      reg_ack <= request_core;
      if (!settled) begin
        settle <= settle + 2'd1;
      end
    end
  end

  // READ MULTIPLEXER
  logic [15:0] status_word;
  logic [15:0] config_read;
  logic [15:0] read_value;

  assign config_read = config_word[reg_addr_tck[3:0]];

  assign status_word = {
    6'd0,
    status_mbist_fail,
    status_mbist_done,
    status_mbist_busy,
    range_sticky,
    overflow_sticky,
    refused_sticky,
    status_llr_on,
    status_locked,
    status_started,
    status_ready
  };

  always_comb begin
    case (reg_addr_tck)
      8'h00, 8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'h07, 8'h08, 8'h09, 8'h0A: read_value = config_read;
      8'h10: read_value = status_word;
      8'h11: read_value = status_symbol[15:0];
      8'h12: read_value = {8'd0, status_symbol[23:16]};
      8'h13: read_value = count_windows;
      8'h14: read_value = count_photons[15:0];
      8'h15: read_value = count_photons[31:16];
      8'h16: read_value = count_late;
      8'h17: read_value = count_drop_events;
      8'h18: read_value = count_drop_symbols;
      8'h19: read_value = count_link_drop;
      8'h1A: read_value = status_fill;
      8'h1B: read_value = status_table[15:0];
      8'h1C: read_value = {8'd0, status_table[23:16]};
      8'h1D: read_value = status_track_p[15:0];
      8'h1E: read_value = status_track_p[31:16];
      8'h1F: read_value = status_track_r[15:0];
      8'h20: read_value = status_track_r[31:16];
      8'h21: read_value = {14'd0, status_track_r[33:32]};
      8'h22: read_value = {5'd0, status_acq_peak, 1'b0, status_acq_guard};
      8'h23: read_value = status_llr_words;
      8'h24: read_value = {8'd0, status_mbist_map};
      default: read_value = '0;
    endcase
  end

  // HOLD REGISTER
  // A toggle that stands at the release of rst_n reaches reg_ack in the first
  // three cycles without a read, so it is taken as seen. The hold register
  // loads once after the release instead.
  logic hold_clk;

  clock_gate u_hold_gate (
    .clk     (clk),
    .en      ((request_edge & settled) | hold_refresh | !rst_n),
    .test_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_hold <= '0;
    end else begin
      reg_hold <= read_value;
    end
  end

endmodule
