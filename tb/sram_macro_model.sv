`timescale 1ns / 1ps

module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [8:0]  A_ADDR,
  input  wire [31:0] A_DIN,
  input  wire        A_DLY,
  output wire [31:0] A_DOUT,
  input  wire [31:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [8:0]  A_BIST_ADDR,
  input  wire [31:0] A_BIST_DIN,
  input  wire [31:0] A_BIST_BM,
  input  wire        B_CLK,
  input  wire        B_MEN,
  input  wire        B_WEN,
  input  wire        B_REN,
  input  wire [8:0]  B_ADDR,
  input  wire [31:0] B_DIN,
  input  wire        B_DLY,
  output wire [31:0] B_DOUT,
  input  wire [31:0] B_BM,
  input  wire        B_BIST_CLK,
  input  wire        B_BIST_EN,
  input  wire        B_BIST_MEN,
  input  wire        B_BIST_WEN,
  input  wire        B_BIST_REN,
  input  wire [8:0]  B_BIST_ADDR,
  input  wire [31:0] B_BIST_DIN,
  input  wire [31:0] B_BIST_BM
);
  import bulkhead_tb_pkg::*;

  // ARRAY
  // The kit's functional model, as its own macro model instantiates it.
  wire [31:0] a_array_dout;
  wire [31:0] b_array_dout;

  SRAM_2P_behavioral_bm_bist #(
    .P_DATA_WIDTH (32),
    .P_ADDR_WIDTH (9)
  ) u_array (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (A_DIN),
    .A_DOUT      (a_array_dout),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM),
    .B_CLK       (B_CLK),
    .B_MEN       (B_MEN),
    .B_WEN       (B_WEN),
    .B_REN       (B_REN),
    .B_ADDR      (B_ADDR),
    .B_DLY       (B_DLY),
    .B_DIN       (B_DIN),
    .B_DOUT      (b_array_dout),
    .B_BM        (B_BM),
    .B_BIST_CLK  (B_BIST_CLK),
    .B_BIST_EN   (B_BIST_EN),
    .B_BIST_MEN  (B_BIST_MEN),
    .B_BIST_WEN  (B_BIST_WEN),
    .B_BIST_REN  (B_BIST_REN),
    .B_BIST_ADDR (B_BIST_ADDR),
    .B_BIST_DIN  (B_BIST_DIN),
    .B_BIST_BM   (B_BIST_BM)
  );

  // MACRO NAME
  // The MBIST_MAP bit comes from the instance path, which the netlists keep as a flat name.
  int map_bit = -1;

  initial begin
    map_bit = macro_map_bit($sformatf("%m"));
    macro_monitors++;
    if (map_bit >= 0)
      monitor_map[map_bit] = 1'b1;
    else
      $display("CHECK FAILED t=%0.1f ns: no MBIST_MAP bit for the macro at %m [bench]", $realtime);
  end

  // STUCK READ BIT
  logic [31:0] stuck_mask;
  logic        a_stuck;
  logic        b_stuck;

  assign stuck_mask = 32'd1 << stuck_bit;
  assign a_stuck = (stuck_macro >= 0) && (stuck_macro == map_bit) && !stuck_port;
  assign b_stuck = (stuck_macro >= 0) && (stuck_macro == map_bit) && stuck_port;
  assign A_DOUT = a_stuck ? (a_array_dout & ~stuck_mask) | ({32{stuck_value}} & stuck_mask) : a_array_dout;
  assign B_DOUT = b_stuck ? (b_array_dout & ~stuck_mask) | ({32{stuck_value}} & stuck_mask) : b_array_dout;

  // BIST_EN HAND-OVER
  macro_port_monitor #(.PORT("A")) u_port_a (
    .clk      (A_CLK),
    .men      (A_MEN),
    .bist_en  (A_BIST_EN),
    .bist_men (A_BIST_MEN),
    .map_bit  (map_bit)
  );

  macro_port_monitor #(.PORT("B")) u_port_b (
    .clk      (B_CLK),
    .men      (B_MEN),
    .bist_en  (B_BIST_EN),
    .bist_men (B_BIST_MEN),
    .map_bit  (map_bit)
  );

endmodule

module macro_port_monitor #(
  parameter string PORT = "A"
) (
  input wire clk,
  input wire men,
  input wire bist_en,
  input wire bist_men,
  input int  map_bit
);
  import bulkhead_tb_pkg::*;

  // IDLE CYCLES AROUND BIST_EN
  // The port is sampled in the middle of its clock cycle. When BIST_EN differs between two samples,
  // MEN and BIST_MEN must be low in both. rst_n clears BIST_EN and BIST_MEN together, because a run
  // cut by rst_n ends at once, so a change across an rst_n fall is not judged.
  logic  enable_last = 1'b0;
  logic  selected_last = 1'b0;
  int    resets_last = 0;
  string side;

  always @(negedge clk) begin
    if (macro_checks_on && resets_last == chip_resets && bist_en != enable_last) begin
      bist_en_edges++;
      if (men || bist_men || selected_last) begin
        bist_en_faults++;
        if (selected_last)
          side = "before";
        else
          side = "after";
        if (bist_en_faults <= 12)
          $display("CHECK FAILED t=%0.1f ns: %s_BIST_EN of %s changed to %0d with %s_MEN or %s_BIST_MEN high in the cycle %s [design review, DR-6: MEN and BIST_MEN low in the cycle on each side of a BIST_EN change]",
                   $realtime, PORT, macro_name(map_bit), bist_en, PORT, PORT, side);
      end
    end
    enable_last <= bist_en;
    selected_last <= men | bist_men;
    resets_last <= chip_resets;
  end

endmodule
