// Two-port 512x32 SRAM macro with its clock gate, capture registers and BIST collar.
module sram_2p_512x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clk_en,
  output logic        gclk,

  // port A
  input  logic        a_men,
  input  logic        a_wen,
  input  logic        a_ren,
  input  logic [8:0]  a_addr,
  input  logic [31:0] a_din,
  output logic [31:0] a_rdata,

  // port B
  input  logic        b_men,
  input  logic        b_wen,
  input  logic        b_ren,
  input  logic [8:0]  b_addr,
  input  logic [31:0] b_din,
  output logic [31:0] b_rdata,

  // BIST broadcast
  input  logic        bist_active,
  input  logic        bist_clear,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic        bist_port,
  input  logic [8:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_checker,
  input  logic        bist_check,
  output logic        bist_fail
);

  // CLOCK GATE
  // A BIST run forces the clock on, because the functional request is idle on a tester.
  clock_gate u_gate (
    .clk     (clk),
    .en      (clk_en | bist_active),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // FUNCTIONAL SELECT
  // MEN is held low for the whole run, including the idle cycles around each BIST_EN change.
  logic a_select;
  logic b_select;

  assign a_select = a_men & ~bist_active;
  assign b_select = b_men & ~bist_active;

  // COLLAR
  logic        macro_bist_en;
  logic        a_bist_men;
  logic        a_bist_wen;
  logic        a_bist_ren;
  logic        b_bist_men;
  logic        b_bist_wen;
  logic        b_bist_ren;
  logic [8:0]  macro_bist_addr;
  logic [31:0] macro_bist_din;

  mbist_collar u_collar (
    .clk             (gclk),
    .rst_n           (rst_n),
    .bist_clear      (bist_clear),
    .bist_en         (bist_en),
    .bist_men        (bist_men),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_port       (bist_port),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .bist_checker    (bist_checker),
    .bist_check      (bist_check),
    .a_rdata         (a_rdata),
    .b_rdata         (b_rdata),
    .macro_bist_en   (macro_bist_en),
    .a_bist_men      (a_bist_men),
    .a_bist_wen      (a_bist_wen),
    .a_bist_ren      (a_bist_ren),
    .b_bist_men      (b_bist_men),
    .b_bist_wen      (b_bist_wen),
    .b_bist_ren      (b_bist_ren),
    .macro_bist_addr (macro_bist_addr),
    .macro_bist_din  (macro_bist_din),
    .bist_fail       (bist_fail)
  );

  // MACRO
  logic [31:0] a_dout;
  logic [31:0] b_dout;

  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (gclk),
    .A_MEN       (a_select),
    .A_WEN       (a_wen),
    .A_REN       (a_ren),
    .A_ADDR      (a_addr),
    .A_DIN       (a_din),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (gclk),
    .A_BIST_EN   (macro_bist_en),
    .A_BIST_MEN  (a_bist_men),
    .A_BIST_WEN  (a_bist_wen),
    .A_BIST_REN  (a_bist_ren),
    .A_BIST_ADDR (macro_bist_addr),
    .A_BIST_DIN  (macro_bist_din),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (gclk),
    .B_MEN       (b_select),
    .B_WEN       (b_wen),
    .B_REN       (b_ren),
    .B_ADDR      (b_addr),
    .B_DIN       (b_din),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (gclk),
    .B_BIST_EN   (macro_bist_en),
    .B_BIST_MEN  (b_bist_men),
    .B_BIST_WEN  (b_bist_wen),
    .B_BIST_REN  (b_bist_ren),
    .B_BIST_ADDR (macro_bist_addr),
    .B_BIST_DIN  (macro_bist_din),
    .B_BIST_BM   ({32{1'b1}})
  );

  // CAPTURE REGISTERS
  // DOUT drives nothing but these registers, which are placed at the macro pins.
  logic a_read;
  logic b_read;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      a_read <= 1'b0;
      b_read <= 1'b0;
    end else begin
      a_read <= (a_select & a_ren) | (a_bist_men & a_bist_ren);
      b_read <= (b_select & b_ren) | (b_bist_men & b_bist_ren);
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      a_rdata <= '0;
    end else if (a_read) begin
      a_rdata <= a_dout;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      b_rdata <= '0;
    end else if (b_read) begin
      b_rdata <= b_dout;
    end
  end

endmodule
