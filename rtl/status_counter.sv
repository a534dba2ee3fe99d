// Saturating status counter that advances by zero, one or two per cycle.
module status_counter #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [1:0]       step,
  output logic [WIDTH-1:0] count
);

  logic [WIDTH:0] sum;
  logic           count_clk;

  // The clock runs only for a step of one or two, so the pulse inputs reach
  // the gate enable alone and not the adder.
  assign sum = {1'b0, count} + {{(WIDTH - 1){1'b0}}, step[1], !step[1]};

  clock_gate u_gate (
    .clk     (clk),
    .en      ((step != 2'd0) | !rst_n),  // open in reset for edge-driven simulation
    .test_en (scan_en),
    .gclk    (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (sum[WIDTH]) begin
      count <= '1;
    end else begin
      count <= sum[WIDTH-1:0];
    end
  end

endmodule
