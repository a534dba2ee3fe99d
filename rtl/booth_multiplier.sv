// Radix-4 Booth multiplier of a signed and an unsigned operand plus an addend, in carry-save form.
module booth_multiplier #(
  parameter int AW = 16,            // signed multiplier a
  parameter int BW = 32,            // unsigned multiplicand b
  parameter int PW = 48,            // result width, at least AW + BW
  parameter int LEFT = 2            // rows left unreduced, sum row first
) (
  input  logic [AW-1:0]      a,
  input  logic [BW-1:0]      b,
  input  logic [PW-1:0]      addend,
  output logic [LEFT*PW-1:0] reduced
);

  localparam int DIGITS = (AW + 1) / 2;
  localparam int ROWS = DIGITS + 2;
  localparam int TOP = BW + 1 + 2 * DIGITS;   // first bit above the last row

  logic [2*DIGITS:0]  a_ext;
  logic [DIGITS-1:0]  negate;
  logic [ROWS*PW-1:0] rows;

  assign a_ext = {{(2*DIGITS-AW){a[AW-1]}}, a, 1'b0};

  // PARTIAL PRODUCTS
  // Rows are kept narrow with the usual sign pattern: {~s, s, s} on the
  // first row and {1, ~s} on the others, and ones above the last row.
  // The +1 of a negated row goes into the two free bits below the next row.
  for (genvar j = 0; j < DIGITS; j++) begin : g_digit
    logic [2:0]    triple;
    logic          one;
    logic          two;
    logic [BW:0]   magnitude;
    logic [BW+1:0] value;
    logic [BW+3:0] pattern;
    logic [PW-1:0] row;
    logic [PW-1:0] carry_in;
    logic [PW-1:0] extension;

    assign triple = a_ext[2*j+2:2*j];
    assign one = triple[1] ^ triple[0];
    assign two = (triple[2] & ~triple[1] & ~triple[0]) | (~triple[2] & triple[1] & triple[0]);
    assign magnitude = one ? {1'b0, b} : (two ? {b, 1'b0} : '0);
    assign value = triple[2] ? ~{1'b0, magnitude} : {1'b0, magnitude};
    assign negate[j] = triple[2];

    if (j == 0) begin : g_first
      assign pattern = {~value[BW+1], value[BW+1], value[BW+1], value[BW:0]};
      assign carry_in = '0;
    end else begin : g_other
      assign pattern = {1'b0, 1'b1, ~value[BW+1], value[BW:0]};
      assign carry_in = PW'(negate[j-1]) << (2 * j - 2);
    end

    if (j == DIGITS - 1 && TOP < PW) begin : g_extend
      assign extension = {PW{1'b1}} << TOP;
    end else begin : g_plain
      assign extension = '0;
    end

    assign row = (PW'(pattern) << (2 * j)) | carry_in | extension;
    assign rows[j*PW +: PW] = row;
  end

  assign rows[DIGITS*PW +: PW] = PW'(negate[DIGITS-1]) << (2 * DIGITS - 2);
  assign rows[(DIGITS+1)*PW +: PW] = addend;

  // REDUCTION
  csa_tree #(
    .ROWS    (ROWS),
    .WIDTH   (PW),
    .LEFT    (LEFT)
  ) u_tree (
    .rows    (rows),
    .reduced (reduced)
  );

endmodule
