// Memory BIST collar that drives one macro's BIST port and checks its reads.
module mbist_collar (
  input  logic        clk,
  input  logic        rst_n,

  // sequencer broadcast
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

  // captured read data of both ports
  input  logic [31:0] a_rdata,
  input  logic [31:0] b_rdata,

  // macro BIST pins
  output logic        macro_bist_en,
  output logic        a_bist_men,
  output logic        a_bist_wen,
  output logic        a_bist_ren,
  output logic        b_bist_men,
  output logic        b_bist_wen,
  output logic        b_bist_ren,
  output logic [8:0]  macro_bist_addr,
  output logic [31:0] macro_bist_din,

  output logic        bist_fail
);

  // BACKGROUND PATTERN
  // The checkerboard flips with the address parity, so neighbouring words differ too.
  logic even_bit;
  logic odd_bit;

  assign even_bit = bist_data ^ (bist_checker & bist_addr[0]);
  assign odd_bit = bist_data ^ (bist_checker & ~bist_addr[0]);

  // PIN REGISTERS
  logic pin_even;
  logic pin_odd;
  logic pin_check;
  logic pin_port;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_bist_en <= 1'b0;
      a_bist_men <= 1'b0;
      a_bist_wen <= 1'b0;
      a_bist_ren <= 1'b0;
      b_bist_men <= 1'b0;
      b_bist_wen <= 1'b0;
      b_bist_ren <= 1'b0;
      macro_bist_addr <= '0;
      pin_even <= 1'b0;
      pin_odd <= 1'b0;
      pin_check <= 1'b0;
      pin_port <= 1'b0;
    end else begin
      macro_bist_en <= bist_en;
      a_bist_men <= bist_men & ~bist_port;
      a_bist_wen <= bist_wen & ~bist_port;
      a_bist_ren <= bist_ren & ~bist_port;
      b_bist_men <= bist_men & bist_port;
      b_bist_wen <= bist_wen & bist_port;
      b_bist_ren <= bist_ren & bist_port;
      macro_bist_addr <= bist_addr;
      pin_even <= even_bit;
      pin_odd <= odd_bit;
      pin_check <= bist_check;
      pin_port <= bist_port;
    end
  end

  assign macro_bist_din = {16{pin_odd, pin_even}};

  // EXPECTED DATA PIPELINE
  // The read data is captured two cycles after the pins, so the expectation follows it.
  logic [1:0] check_pipe;
  logic [1:0] port_pipe;
  logic [1:0] even_pipe;
  logic [1:0] odd_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_pipe <= '0;
      port_pipe <= '0;
      even_pipe <= '0;
      odd_pipe <= '0;
    end else begin
      check_pipe <= {check_pipe[0], pin_check};
      port_pipe <= {port_pipe[0], pin_port};
      even_pipe <= {even_pipe[0], pin_even};
      odd_pipe <= {odd_pipe[0], pin_odd};
    end
  end

  // COMPARE
  logic [31:0] observed;
  logic [31:0] expected;
  logic        mismatch;

  assign observed = port_pipe[1] ? b_rdata : a_rdata;
  assign expected = {16{odd_pipe[1], even_pipe[1]}};
  assign mismatch = |(observed ^ expected);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (check_pipe[1] & mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
