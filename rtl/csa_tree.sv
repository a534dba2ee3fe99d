// Carry-save adder tree that reduces a set of rows to a sum and a carry row.
module csa_tree #(
  parameter int ROWS = 3,
  parameter int WIDTH = 8,
  parameter int LEFT = 2            // rows left unreduced, sum row first
) (
  input  logic [ROWS*WIDTH-1:0] rows,
  output logic [LEFT*WIDTH-1:0] reduced
);

  // Rows are taken three at a time in order of creation and each step appends
  // its sum and carry, so the steps form a balanced tree of full adders.
  localparam int STEPS = ROWS - LEFT;
  localparam int ITEMS = ROWS + 2 * STEPS;

  logic [WIDTH-1:0] item [ITEMS];

  // INPUT ROWS
  for (genvar i = 0; i < ROWS; i++) begin : g_row
    assign item[i] = rows[i*WIDTH +: WIDTH];
  end

  // FULL ADDER STEPS
  for (genvar i = 0; i < STEPS; i++) begin : g_step
    logic [WIDTH-2:0] x;
    logic [WIDTH-2:0] y;
    logic [WIDTH-2:0] z;
    logic [WIDTH-2:0] majority;
    assign x = item[3*i][WIDTH-2:0];
    assign y = item[3*i+1][WIDTH-2:0];
    assign z = item[3*i+2][WIDTH-2:0];
    assign majority = (x & y) | (x & z) | (y & z);
    assign item[ROWS+2*i] = item[3*i] ^ item[3*i+1] ^ item[3*i+2];
    assign item[ROWS+2*i+1] = {majority, 1'b0};
  end

  // OUTPUT ROWS
  for (genvar i = 0; i < LEFT; i++) begin : g_left
    assign reduced[i*WIDTH +: WIDTH] = item[3*STEPS+i];
  end

endmodule
