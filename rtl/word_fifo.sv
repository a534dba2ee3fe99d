// Small register FIFO with one clock gate for each entry.
module word_fifo #(
  parameter int WIDTH = 32,
  parameter int ADDR_BITS = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             clear,
  input  logic             push,       // must come from registers: it enables a clock gate
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             valid,
  output logic [WIDTH-1:0] head
);

  localparam int DEPTH = 1 << ADDR_BITS;

  logic [ADDR_BITS-1:0] write_pointer;
  logic [ADDR_BITS-1:0] read_pointer;
  logic [ADDR_BITS:0]   count;
  logic                 take;

  assign valid = count != '0;
  assign take = pop & valid;

  // CONTROL
  logic control_clk;

  clock_gate u_control_gate (
    .clk     (clk),
    .en      (push | valid | clear),
    .test_en (scan_en),
    .gclk    (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else if (clear) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      write_pointer <= write_pointer + ADDR_BITS'(push);
      read_pointer <= read_pointer + ADDR_BITS'(take);
      count <= count + (ADDR_BITS+1)'(push) - (ADDR_BITS+1)'(take);
    end
  end

  // STORAGE
  logic [WIDTH-1:0] entry [DEPTH];

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] stored;

    clock_gate u_gate (
      .clk     (clk),
      .en      (push & (write_pointer == ADDR_BITS'(k))),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= push_data;
    end

    assign entry[k] = stored;
  end

  assign head = entry[read_pointer];

endmodule
