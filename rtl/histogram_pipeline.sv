// Read-modify-write pipeline and port selection for one histogram copy.
module histogram_pipeline (
  input  logic        gclk,
  input  logic        rst_n,

  // photon updates and estimator access
  input  logic        active,
  input  logic        update,
  input  logic [8:0]  update_addr,
  input  logic        update_high,
  input  logic        est_read,
  input  logic [8:0]  est_read_addr,
  input  logic        est_clear,
  input  logic [8:0]  est_clear_addr,
  input  logic        clear,
  input  logic [8:0]  clear_addr,
  output logic        busy,

  // wrapper ports
  output logic        a_men,
  output logic        a_wen,
  output logic        a_ren,
  output logic [8:0]  a_addr,
  output logic [31:0] a_din,
  input  logic [31:0] a_rdata,
  output logic        b_men,
  output logic        b_wen,
  output logic        b_ren,
  output logic [8:0]  b_addr,
  output logic [31:0] b_din
);

  // PIPELINE REGISTERS
  logic        read_valid;          // cycle 1: macro output on its way to the capture register
  logic [8:0]  read_addr;
  logic        read_high;
  logic        write_valid;         // cycle 2: capture register holds the word
  logic [8:0]  write_addr;
  logic        write_high;
  logic        recent_valid;        // word written one cycle ago
  logic [8:0]  recent_addr;
  logic [31:0] recent_data;
  logic        older_valid;         // word written two cycles ago
  logic [8:0]  older_addr;
  logic [31:0] older_data;

  logic        issue;

  assign issue = update & active;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      write_valid <= 1'b0;
      recent_valid <= 1'b0;
      older_valid <= 1'b0;
    end else begin
      read_valid <= issue;
      write_valid <= read_valid;
      recent_valid <= write_valid;
      older_valid <= recent_valid;
    end
  end

  // FORWARDING
  // The macro has no collision handling: a word written in the same edge as
  // its read, or one edge later, is taken from these registers instead.
  logic [31:0] word;
  logic [15:0] count;
  logic [15:0] count_next;
  logic [31:0] word_next;

  always_comb begin
    if (recent_valid & (recent_addr == write_addr)) begin
      word = recent_data;
    end else if (older_valid & (older_addr == write_addr)) begin
      word = older_data;
    end else begin
      word = a_rdata;
    end
  end

  // SATURATING INCREMENT
  assign count = write_high ? word[31:16] : word[15:0];
  assign count_next = (&count) ? count : count + 16'd1;
  assign word_next = write_high ? {count_next, word[15:0]} : {word[31:16], count_next};

  always_ff @(posedge gclk) begin
    read_addr <= update_addr;
    read_high <= update_high;
    write_addr <= read_addr;
    write_high <= read_high;
    recent_addr <= write_addr;
    recent_data <= word_next;
    older_addr <= recent_addr;
    older_data <= recent_data;
  end

  assign busy = read_valid | write_valid | recent_valid | older_valid;

  // PORT A: READS
  assign a_men = issue | (est_read & ~active);
  assign a_ren = a_men;
  assign a_wen = 1'b0;
  assign a_addr = active ? update_addr : est_read_addr;
  assign a_din = 32'd0;

  // PORT B: WRITES AND CLEARS
  assign b_men = write_valid | clear | (est_clear & ~active);
  assign b_wen = b_men;
  assign b_ren = 1'b0;

  always_comb begin
    if (write_valid) begin
      b_addr = write_addr;
      b_din = word_next;
    end else if (clear) begin
      b_addr = clear_addr;
      b_din = 32'd0;
    end else begin
      b_addr = est_clear_addr;
      b_din = 32'd0;
    end
  end

endmodule
