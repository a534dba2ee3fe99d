// IEEE 1149.1 test access port with register read and memory BIST control.
module jtag_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        scan_en,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_en,

  // register read, toggle handshake
  output logic [7:0]  reg_addr,
  output logic        reg_req,
  input  logic        reg_ack,
  input  logic [15:0] reg_hold,

  // memory BIST, level handshake
  output logic        mbist_req,
  input  logic        mbist_ack,
  input  logic        mbist_done,
  input  logic        mbist_fail,
  input  logic [7:0]  mbist_map
);

  localparam logic [31:0] IDCODE_VALUE = 32'h1B4D_5001;

  // INSTRUCTIONS
  localparam logic [3:0] IDCODE       = 4'h1;
  localparam logic [3:0] REG_SELECT   = 4'h2;
  localparam logic [3:0] REG_READ     = 4'h3;
  localparam logic [3:0] MBIST_START  = 4'h4;
  localparam logic [3:0] MBIST_STATUS = 4'h5;

  // CONTROLLER
  localparam logic [3:0] TEST_LOGIC_RESET = 4'hF;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'hC;
  localparam logic [3:0] SELECT_DR        = 4'h7;
  localparam logic [3:0] CAPTURE_DR       = 4'h6;
  localparam logic [3:0] SHIFT_DR         = 4'h2;
  localparam logic [3:0] EXIT1_DR         = 4'h1;
  localparam logic [3:0] PAUSE_DR         = 4'h3;
  localparam logic [3:0] EXIT2_DR         = 4'h0;
  localparam logic [3:0] UPDATE_DR        = 4'h5;
  localparam logic [3:0] SELECT_IR        = 4'h4;
  localparam logic [3:0] CAPTURE_IR       = 4'hE;
  localparam logic [3:0] SHIFT_IR         = 4'hA;
  localparam logic [3:0] EXIT1_IR         = 4'h9;
  localparam logic [3:0] PAUSE_IR         = 4'hB;
  localparam logic [3:0] EXIT2_IR         = 4'h8;
  localparam logic [3:0] UPDATE_IR        = 4'hD;

  logic [3:0] state;
  logic [3:0] state_next;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // INSTRUCTION REGISTER
  logic [3:0] ir_shift;
  logic [3:0] ir;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= '0;
      ir <= IDCODE;
    end else begin
      if (state == CAPTURE_IR) begin
        ir_shift <= 4'b0001;
      end else if (state == SHIFT_IR) begin
        ir_shift <= {tdi, ir_shift[3:1]};
      end
      if (state == TEST_LOGIC_RESET) begin
        ir <= IDCODE;
      end else if (state == UPDATE_IR) begin
        ir <= ir_shift;
      end
    end
  end

  // CORE SIGNALS INTO TCK
  logic reg_ack_sync;
  logic mbist_ack_sync;
  logic mbist_done_sync;

  sync_2ff #(
    .WIDTH (3)
  ) u_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     ({reg_ack, mbist_ack, mbist_done}),
    .q     ({reg_ack_sync, mbist_ack_sync, mbist_done_sync})
  );

  // The held words are stable while their synchronized flag shows them, so they are loaded on its edge.
  logic        reg_ack_seen;
  logic        mbist_done_seen;
  logic [15:0] hold_tck;
  logic [8:0]  status_tck;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      reg_ack_seen <= 1'b0;
      mbist_done_seen <= 1'b0;
      hold_tck <= '0;
      status_tck <= '0;
    end else begin
      reg_ack_seen <= reg_ack_sync;
      mbist_done_seen <= mbist_done_sync;
      if (reg_ack_sync != reg_ack_seen) begin
        hold_tck <= reg_hold;
      end
      if (!mbist_done_sync) begin
        status_tck <= '0;
      end else if (!mbist_done_seen) begin
        status_tck <= {mbist_map, mbist_fail};
      end
    end
  end

  // DATA REGISTER
  logic        dr_clock;
  logic [31:0] dr;
  logic [31:0] dr_capture;
  logic [31:0] dr_shifted;

  clock_gate u_dr_gate (
    .clk     (tck),
    .en      ((state == CAPTURE_DR) | (state == SHIFT_DR)),
    .test_en (scan_en),
    .gclk    (dr_clock)
  );

  always_comb begin
    case (ir)
      IDCODE:       dr_capture = IDCODE_VALUE;
      REG_SELECT:   dr_capture = {24'd0, reg_addr};
      REG_READ:     dr_capture = {16'd0, hold_tck};
      MBIST_STATUS: dr_capture = {22'd0, status_tck, mbist_done_sync};
      default:      dr_capture = '0;
    endcase
  end

  // TDI enters at the top bit of the selected register.
  always_comb begin
    dr_shifted = {1'b0, dr[31:1]};
    case (ir)
      IDCODE:       dr_shifted[31] = tdi;
      REG_SELECT:   dr_shifted[7] = tdi;
      REG_READ:     dr_shifted[15] = tdi;
      MBIST_STATUS: dr_shifted[9] = tdi;
      default:      dr_shifted[0] = tdi;
    endcase
  end

  always_ff @(posedge dr_clock or negedge trst_n) begin
    if (!trst_n) begin
      dr <= '0;
    end else if (state == CAPTURE_DR) begin
      dr <= dr_capture;
    end else begin
      dr <= dr_shifted;
    end
  end

  // UPDATE
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      reg_addr <= '0;
      reg_req <= 1'b0;
      mbist_req <= 1'b0;
    end else begin
      if ((state == UPDATE_DR) && (ir == REG_SELECT)) begin
        reg_addr <= dr[7:0];
        reg_req <= ~reg_req;
      end
      if (mbist_ack_sync) begin
        mbist_req <= 1'b0;
      end else if ((state == UPDATE_DR) && (ir == MBIST_START) && dr[0]) begin
        mbist_req <= 1'b1;
      end
    end
  end

  // TDO
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
      tdo_en <= 1'b0;
    end else begin
      tdo <= (state == SHIFT_IR) ? ir_shift[0] : dr[0];
      tdo_en <= (state == SHIFT_IR) | (state == SHIFT_DR);
    end
  end

endmodule
