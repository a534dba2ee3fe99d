// LLR link transmitter with the forwarded llr_clk divider and output registers.
module llr_tx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        word_valid,
  input  logic [23:0] word_data,
  input  logic        word_sof,
  output logic        word_ready,
  output logic        llr_clk,
  output logic        llr_valid,
  output logic        llr_sof,
  output logic [23:0] llr_data,
  output logic        llr_on,     // LLR_ON status
  output logic [15:0] llr_words   // LLR_WORDS status
);

  // DIVIDER
  // The toggle flop drives the llr_clk pad directly and runs on the ungated branch.
  // It rests high in reset, so the first llr_clk edge after a reset falls and the
  // decoder's next rising edge finds the cleared outputs, not a word cut by the reset.
  logic toggle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle <= 1'b1;
    end else begin
      toggle <= ~toggle;
    end
  end

  assign llr_clk = toggle;
  assign word_ready = ~toggle;

  // CLOCK GATE
  // The gate opens only for the edges at which llr_clk rises, and only while a word
  // is waiting or the last one must be cleared.
  logic gclk;

  clock_gate u_gate (
    .clk     (clk),
    .en      (~toggle & (word_valid | llr_valid)),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // OUTPUT REGISTERS
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      llr_valid <= 1'b0;
      llr_sof <= 1'b0;
      llr_data <= '0;
    end else begin
      llr_valid <= word_valid;
      llr_sof <= word_valid & word_sof;
      llr_data <= word_valid ? word_data : 24'd0;
    end
  end

  // STATUS
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      llr_on <= 1'b0;
      llr_words <= '0;
    end else if (word_valid) begin
      llr_on <= 1'b1;
      llr_words <= llr_words + 16'd1;
    end
  end

endmodule
