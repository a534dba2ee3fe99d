// Symbol folder: histogram updates in the active copy and the event stream.
module symbol_folder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // memory BIST hold and post-run clear
  input  logic        func_hold,
  input  logic        clear_req,
  output logic        clear_busy,
  output logic        fold_ready,
  output logic        pipe_empty,

  // slot tracker
  input  logic        fold_valid,
  input  logic [23:0] fold_symbol,
  input  logic [6:0]  fold_slot,
  input  logic [2:0]  fold_bin,
  input  logic        fold_event,
  input  logic        fold_hist,
  input  logic        fold_close,
  input  logic [23:0] fold_close_end,
  input  logic [1:0]  fold_close_m,
  input  logic        fold_close_expand,
  input  logic        fold_close_empty,
  input  logic        fold_close_pass,
  input  logic        fold_close_repeat,
  output logic        fold_hold,
  output logic        fold_close_taken,

  // flux estimator
  input  logic        est_ready_pass,
  input  logic        est_ready_close,
  input  logic        est_busy,
  input  logic        est_read,
  input  logic [8:0]  est_read_addr,
  input  logic        est_clear,
  input  logic [8:0]  est_clear_addr,
  output logic [31:0] est_rdata,

  // event stream
  output logic        ev_valid,
  output logic [23:0] ev_symbol,
  output logic [6:0]  ev_slot,
  output logic        ev_close,
  output logic [23:0] ev_close_end,
  output logic [1:0]  ev_close_m,
  output logic        ev_close_expand,
  output logic        ev_close_empty,
  output logic        ev_close_repeat,
  input  logic        ev_ready,

  // histogram copy 0
  output logic        hist0_clk_en,
  input  logic        hist0_gclk,
  output logic        hist0_a_men,
  output logic        hist0_a_wen,
  output logic        hist0_a_ren,
  output logic [8:0]  hist0_a_addr,
  output logic [31:0] hist0_a_din,
  input  logic [31:0] hist0_a_rdata,
  output logic        hist0_b_men,
  output logic        hist0_b_wen,
  output logic        hist0_b_ren,
  output logic [8:0]  hist0_b_addr,
  output logic [31:0] hist0_b_din,

  // histogram copy 1
  output logic        hist1_clk_en,
  input  logic        hist1_gclk,
  output logic        hist1_a_men,
  output logic        hist1_a_wen,
  output logic        hist1_a_ren,
  output logic [8:0]  hist1_a_addr,
  output logic [31:0] hist1_a_din,
  input  logic [31:0] hist1_a_rdata,
  output logic        hist1_b_men,
  output logic        hist1_b_wen,
  output logic        hist1_b_ren,
  output logic [8:0]  hist1_b_addr,
  output logic [31:0] hist1_b_din
);

  // CLOCK GATE
  logic folder_clk;
  logic folder_en;

  clock_gate u_folder_gate (
    .clk     (clk),
    .en      (folder_en),
    .test_en (scan_en),
    .gclk    (folder_clk)
  );

  // STREAM HANDSHAKE
  logic close_ok;
  logic photon_taken;
  logic update;
  logic [8:0] update_addr;

  assign close_ok = est_ready_close & (~fold_close_pass | est_ready_pass);
  assign ev_close = fold_close & close_ok;
  assign ev_close_end = fold_close_end;
  assign ev_close_m = fold_close_m;
  assign ev_close_expand = fold_close_expand;
  assign ev_close_empty = fold_close_empty;
  assign ev_close_repeat = fold_close_repeat;
  assign ev_valid = fold_valid & fold_event & ~fold_close;
  assign ev_symbol = fold_symbol;
  assign ev_slot = fold_slot;

  assign fold_close_taken = ev_close & ev_ready;

  // The tracker freezes the window after a late close, so a close that takes
  // a pass finds the last pass done. The wait in close_ok is only a guard.
  always_ff @(posedge clk) begin
    if (rst_n & ~func_hold & fold_close & fold_close_pass & est_ready_close) begin
      assert (est_ready_pass);
    end
  end

  assign fold_hold = fold_close | (fold_valid & fold_event & ~ev_ready);
  assign photon_taken = fold_valid & ~fold_close & (~fold_event | ev_ready);
  assign update = photon_taken & fold_hist & ~func_hold;
  assign update_addr = {fold_slot, fold_bin[2:1]};

  // COPY SELECT AND CLEAR
  logic       active;               // copy that takes photons
  logic [8:0] clear_addr;
  logic       clear;

  assign clear = clear_busy & ~func_hold;
  assign fold_ready = ~clear_busy & ~func_hold;
  assign folder_en = clear_busy | clear_req | fold_close_taken | func_hold;

  always_ff @(posedge folder_clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      clear_busy <= 1'b1;
      clear_addr <= 9'd0;
    end else if (clear_req) begin
      active <= 1'b0;
      clear_busy <= 1'b1;
      clear_addr <= 9'd0;
    end else begin
      if (fold_close_taken & fold_close_pass) begin
        active <= ~active;
      end
      if (clear) begin
        clear_addr <= clear_addr + 9'd1;
        if (clear_addr == 9'd511) begin
          clear_busy <= 1'b0;
        end
      end
    end
  end

  // COPY PIPELINES
  logic busy0;
  logic busy1;
  logic est_read_ok;
  logic est_clear_ok;

  assign est_read_ok = est_read & ~func_hold;
  assign est_clear_ok = est_clear & ~func_hold;

  histogram_pipeline u_copy0 (
    .gclk           (hist0_gclk),
    .rst_n          (rst_n),
    .active         (~active),
    .update         (update),
    .update_addr    (update_addr),
    .update_high    (fold_bin[0]),
    .est_read       (est_read_ok),
    .est_read_addr  (est_read_addr),
    .est_clear      (est_clear_ok),
    .est_clear_addr (est_clear_addr),
    .clear          (clear),
    .clear_addr     (clear_addr),
    .busy           (busy0),
    .a_men          (hist0_a_men),
    .a_wen          (hist0_a_wen),
    .a_ren          (hist0_a_ren),
    .a_addr         (hist0_a_addr),
    .a_din          (hist0_a_din),
    .a_rdata        (hist0_a_rdata),
    .b_men          (hist0_b_men),
    .b_wen          (hist0_b_wen),
    .b_ren          (hist0_b_ren),
    .b_addr         (hist0_b_addr),
    .b_din          (hist0_b_din)
  );

  histogram_pipeline u_copy1 (
    .gclk           (hist1_gclk),
    .rst_n          (rst_n),
    .active         (active),
    .update         (update),
    .update_addr    (update_addr),
    .update_high    (fold_bin[0]),
    .est_read       (est_read_ok),
    .est_read_addr  (est_read_addr),
    .est_clear      (est_clear_ok),
    .est_clear_addr (est_clear_addr),
    .clear          (clear),
    .clear_addr     (clear_addr),
    .busy           (busy1),
    .a_men          (hist1_a_men),
    .a_wen          (hist1_a_wen),
    .a_ren          (hist1_a_ren),
    .a_addr         (hist1_a_addr),
    .a_din          (hist1_a_din),
    .a_rdata        (hist1_a_rdata),
    .b_men          (hist1_b_men),
    .b_wen          (hist1_b_wen),
    .b_ren          (hist1_b_ren),
    .b_addr         (hist1_b_addr),
    .b_din          (hist1_b_din)
  );

  // clock requests
  assign hist0_clk_en = (update & ~active) | busy0 | (est_busy & active) | clear_busy;
  assign hist1_clk_en = (update & active) | busy1 | (est_busy & ~active) | clear_busy;

  assign pipe_empty = ~busy0 & ~busy1;
  assign est_rdata = active ? hist0_a_rdata : hist1_a_rdata;

endmodule
