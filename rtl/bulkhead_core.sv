// Core of Bulkhead-PPM with every unit, the eight macros and the test access port.
module bulkhead_core (
  input  logic        core_clk,
  input  logic        tag_clk,
  input  logic        tck,
  input  logic        rst_n,
  input  logic        trst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        tms,
  input  logic        tdi,
  input  logic [1:0]  tag_kind,
  input  logic [23:0] tag_data,
  output logic        llr_clk,
  output logic        llr_valid,
  output logic        llr_sof,
  output logic [23:0] llr_data,
  output logic        tdo,
  output logic        tdo_en
);

  // RESETS
  logic core_rst_n;
  logic tag_rst_n;

  reset_sync u_core_rst (
    .clk       (core_clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_tag_rst (
    .clk       (tag_clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (tag_rst_n)
  );

  // MEMORY BIST SEQUENCER
  logic       mbist_req;
  logic       mbist_ack;
  logic       mbist_busy;
  logic       mbist_done;
  logic       mbist_fail;
  logic [7:0] mbist_map;
  logic [7:0] bist_fail;
  logic       bist_active;
  logic       bist_clear;
  logic       bist_en;
  logic       bist_men;
  logic       bist_wen;
  logic       bist_ren;
  logic       bist_port;
  logic [8:0] bist_addr;
  logic       bist_data;
  logic       bist_checker;
  logic       bist_check;
  logic       func_hold;
  logic       post_clear;

  mbist_seq u_mbist (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .tap_req      (mbist_req),
    .tap_ack      (mbist_ack),
    .busy         (mbist_busy),
    .done         (mbist_done),
    .fail         (mbist_fail),
    .fail_map     (mbist_map),
    .fail_in      (bist_fail),
    .bist_active  (bist_active),
    .bist_clear   (bist_clear),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_port    (bist_port),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_checker (bist_checker),
    .bist_check   (bist_check),
    .func_hold    (func_hold),
    .post_clear   (post_clear)
  );

  // TEST ACCESS PORT
  logic [7:0]  reg_addr;
  logic        reg_req;
  logic        reg_ack;
  logic [15:0] reg_hold;

  jtag_tap u_tap (
    .tck        (tck),
    .trst_n     (trst_n),
    .scan_en    (scan_en),
    .tms        (tms),
    .tdi        (tdi),
    .tdo        (tdo),
    .tdo_en     (tdo_en),
    .reg_addr   (reg_addr),
    .reg_req    (reg_req),
    .reg_ack    (reg_ack),
    .reg_hold   (reg_hold),
    .mbist_req  (mbist_req),
    .mbist_ack  (mbist_ack),
    .mbist_done (mbist_done),
    .mbist_fail (mbist_fail),
    .mbist_map  (mbist_map)
  );

  // LINK RECEIVER
  logic        accept;
  logic        pop_ready;
  logic        word_valid;
  logic [1:0]  word_kind;
  logic [39:0] word_time;
  logic [7:0]  cfg_addr;
  logic [15:0] cfg_data;
  logic        rollover;
  logic        link_drop;
  logic        clear_busy;
  logic        link_open;

  // The link opens only once the histogram clear after a reset or a BIST run has ended.
  assign accept = ~clear_busy & ~func_hold;

  link_rx u_link (
    .tag_clk    (tag_clk),
    .tag_rst_n  (tag_rst_n),
    .tag_kind   (tag_kind),
    .tag_data   (tag_data),
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .accept     (accept),
    .pop_ready  (pop_ready),
    .word_valid (word_valid),
    .word_kind  (word_kind),
    .word_time  (word_time),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .rollover   (rollover),
    .link_drop  (link_drop),
    .link_open  (link_open)
  );

  // CONTROL REGISTERS
  logic        ctl_enable;
  logic        ctl_track;
  logic        ctl_acquire;
  logic        ctl_freeze;
  logic        ctl_fixed;
  logic        ctl_pacer;
  logic [3:0]  gain_kp;
  logic [3:0]  gain_ki;
  logic [23:0] table_fixed;
  logic [15:0] cycle_lsb;
  logic        apply;
  logic [1:0]  set_m;
  logic [1:0]  set_w;
  logic [2:0]  set_scale;
  logic [31:0] set_period;
  logic [39:0] set_origin;

  logic        started;
  logic        locked;
  logic        range;
  logic        tracker_late;
  logic        photon;
  logic [23:0] symbol;
  logic [31:0] track_p;
  logic [33:0] track_r;
  logic        llr_on;
  logic [15:0] llr_words;
  logic [12:0] fill;
  logic        drop_event;
  logic        drop_symbol;
  logic        overflow;
  logic        queue_late;
  logic        expander_late;
  logic [23:0] table_last;
  logic [6:0]  acq_guard;
  logic [2:0]  acq_bin;
  logic        window_closed;

  ctrl_regs u_regs (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .cfg_write           (word_valid & (word_kind == 2'd3)),
    .cfg_addr            (cfg_addr),
    .cfg_data            (cfg_data),
    .ctl_enable          (ctl_enable),
    .ctl_track           (ctl_track),
    .ctl_acquire         (ctl_acquire),
    .ctl_freeze          (ctl_freeze),
    .ctl_fixed           (ctl_fixed),
    .ctl_pacer           (ctl_pacer),
    .gain_kp             (gain_kp),
    .gain_ki             (gain_ki),
    .table_fixed         (table_fixed),
    .cycle_lsb           (cycle_lsb),
    .apply               (apply),
    .set_m               (set_m),
    .set_w               (set_w),
    .set_scale           (set_scale),
    .set_period          (set_period),
    .set_origin          (set_origin),
    .status_ready        (link_open),
    .status_started      (started),
    .status_locked       (locked),
    .status_llr_on       (llr_on),
    .status_overflow     (overflow),
    .status_range        (range),
    .status_mbist_busy   (mbist_busy),
    .status_mbist_done   (mbist_done),
    .status_mbist_fail   (mbist_fail),
    .status_symbol       (symbol),
    .status_fill         ({3'd0, fill}),
    .status_table        (table_last),
    .status_track_p      (track_p),
    .status_track_r      (track_r),
    .status_acq_guard    (acq_guard),
    .status_acq_peak     (acq_bin),
    .status_llr_words    (llr_words),
    .status_mbist_map    (mbist_map),
    .pulse_photons       (photon),
    .pulse_windows       (window_closed),
    .pulse_late_tracker  (tracker_late),
    .pulse_late_expander (expander_late | queue_late),
    .pulse_drop_events   (drop_event),
    .pulse_drop_symbols  (drop_symbol),
    .pulse_link_drop     (link_drop),
    .reg_addr_tck        (reg_addr),
    .reg_req_tck         (reg_req),
    .reg_ack             (reg_ack),
    .reg_hold            (reg_hold)
  );

  // SLOT TRACKER
  logic        fold_ready;
  logic        pipe_empty;
  logic        fold_valid;
  logic [23:0] fold_symbol;
  logic [6:0]  fold_slot;
  logic [2:0]  fold_bin;
  logic        fold_event;
  logic        fold_hist;
  logic        fold_close;
  logic [23:0] fold_close_end;
  logic [1:0]  fold_close_m;
  logic [1:0]  fold_close_w;
  logic [2:0]  fold_close_scale;
  logic        fold_close_expand;
  logic        fold_close_empty;
  logic        fold_close_pass;
  logic        fold_close_acq;
  logic        fold_close_repeat;
  logic        fold_hold;
  logic        fold_close_taken;
  logic        acq_valid;
  logic        acq_found;
  logic [15:0] acq_a16;
  logic        acq_fresh;
  logic        acq_armed;

  slot_tracker u_tracker (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .word_valid        (word_valid),
    .word_kind         (word_kind),
    .word_time         (word_time),
    .rollover          (rollover),
    .pop_ready         (pop_ready),
    .ctl_enable        (ctl_enable),
    .ctl_track         (ctl_track),
    .ctl_acquire       (ctl_acquire),
    .ctl_freeze        (ctl_freeze),
    .ctl_pacer         (ctl_pacer),
    .gain_kp           (gain_kp),
    .gain_ki           (gain_ki),
    .cycle_lsb         (cycle_lsb),
    .apply             (apply),
    .set_m             (set_m),
    .set_w             (set_w),
    .set_scale         (set_scale),
    .set_period        (set_period),
    .set_origin        (set_origin),
    .func_hold         (func_hold),
    .fold_ready        (fold_ready),
    .pipe_empty        (pipe_empty),
    .fold_valid        (fold_valid),
    .fold_symbol       (fold_symbol),
    .fold_slot         (fold_slot),
    .fold_bin          (fold_bin),
    .fold_event        (fold_event),
    .fold_hist         (fold_hist),
    .fold_close        (fold_close),
    .fold_close_end    (fold_close_end),
    .fold_close_m      (fold_close_m),
    .fold_close_w      (fold_close_w),
    .fold_close_scale  (fold_close_scale),
    .fold_close_expand (fold_close_expand),
    .fold_close_empty  (fold_close_empty),
    .fold_close_pass   (fold_close_pass),
    .fold_close_acq    (fold_close_acq),
    .fold_close_repeat (fold_close_repeat),
    .fold_hold         (fold_hold),
    .fold_close_taken  (fold_close_taken),
    .acq_valid         (acq_valid),
    .acq_found         (acq_found),
    .acq_a16           (acq_a16),
    .acq_fresh         (acq_fresh),
    .acq_armed         (acq_armed),
    .started           (started),
    .locked            (locked),
    .range             (range),
    .late              (tracker_late),
    .photon            (photon),
    .symbol            (symbol),
    .track_p           (track_p),
    .track_r           (track_r)
  );

  // HISTOGRAM MACROS
  logic        hist0_clk_en;
  logic        hist0_gclk;
  logic        hist0_a_men;
  logic        hist0_a_wen;
  logic        hist0_a_ren;
  logic [8:0]  hist0_a_addr;
  logic [31:0] hist0_a_din;
  logic [31:0] hist0_a_rdata;
  logic        hist0_b_men;
  logic        hist0_b_wen;
  logic        hist0_b_ren;
  logic [8:0]  hist0_b_addr;
  logic [31:0] hist0_b_din;
  logic        hist1_clk_en;
  logic        hist1_gclk;
  logic        hist1_a_men;
  logic        hist1_a_wen;
  logic        hist1_a_ren;
  logic [8:0]  hist1_a_addr;
  logic [31:0] hist1_a_din;
  logic [31:0] hist1_a_rdata;
  logic        hist1_b_men;
  logic        hist1_b_wen;
  logic        hist1_b_ren;
  logic [8:0]  hist1_b_addr;
  logic [31:0] hist1_b_din;

  sram_2p_512x32 u_hist0 (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .clk_en       (hist0_clk_en),
    .gclk         (hist0_gclk),
    .a_men        (hist0_a_men),
    .a_wen        (hist0_a_wen),
    .a_ren        (hist0_a_ren),
    .a_addr       (hist0_a_addr),
    .a_din        (hist0_a_din),
    .a_rdata      (hist0_a_rdata),
    .b_men        (hist0_b_men),
    .b_wen        (hist0_b_wen),
    .b_ren        (hist0_b_ren),
    .b_addr       (hist0_b_addr),
    .b_din        (hist0_b_din),
    .b_rdata      (),
    .bist_active  (bist_active),
    .bist_clear   (bist_clear),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_port    (bist_port),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_checker (bist_checker),
    .bist_check   (bist_check),
    .bist_fail    (bist_fail[0])
  );

  sram_2p_512x32 u_hist1 (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .clk_en       (hist1_clk_en),
    .gclk         (hist1_gclk),
    .a_men        (hist1_a_men),
    .a_wen        (hist1_a_wen),
    .a_ren        (hist1_a_ren),
    .a_addr       (hist1_a_addr),
    .a_din        (hist1_a_din),
    .a_rdata      (hist1_a_rdata),
    .b_men        (hist1_b_men),
    .b_wen        (hist1_b_wen),
    .b_ren        (hist1_b_ren),
    .b_addr       (hist1_b_addr),
    .b_din        (hist1_b_din),
    .b_rdata      (),
    .bist_active  (bist_active),
    .bist_clear   (bist_clear),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_port    (bist_port),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_checker (bist_checker),
    .bist_check   (bist_check),
    .bist_fail    (bist_fail[1])
  );

  // SYMBOL FOLDER
  logic        est_ready_pass;
  logic        est_ready_close;
  logic        est_busy;
  logic        est_read;
  logic [8:0]  est_read_addr;
  logic        est_clear;
  logic [8:0]  est_clear_addr;
  logic [31:0] est_rdata;
  logic        ev_valid;
  logic [23:0] ev_symbol;
  logic [6:0]  ev_slot;
  logic        ev_close;
  logic [23:0] ev_close_end;
  logic [1:0]  ev_close_m;
  logic        ev_close_expand;
  logic        ev_close_repeat;
  logic        ev_ready;

  symbol_folder u_folder (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .func_hold         (func_hold),
    .clear_req         (post_clear),
    .clear_busy        (clear_busy),
    .fold_ready        (fold_ready),
    .pipe_empty        (pipe_empty),
    .fold_valid        (fold_valid),
    .fold_symbol       (fold_symbol),
    .fold_slot         (fold_slot),
    .fold_bin          (fold_bin),
    .fold_event        (fold_event),
    .fold_hist         (fold_hist),
    .fold_close        (fold_close),
    .fold_close_end    (fold_close_end),
    .fold_close_m      (fold_close_m),
    .fold_close_expand (fold_close_expand),
    .fold_close_empty  (fold_close_empty),
    .fold_close_pass   (fold_close_pass),
    .fold_close_repeat (fold_close_repeat),
    .fold_hold         (fold_hold),
    .fold_close_taken  (fold_close_taken),
    .est_ready_pass    (est_ready_pass),
    .est_ready_close   (est_ready_close),
    .est_busy          (est_busy),
    .est_read          (est_read),
    .est_read_addr     (est_read_addr),
    .est_clear         (est_clear),
    .est_clear_addr    (est_clear_addr),
    .est_rdata         (est_rdata),
    .ev_valid          (ev_valid),
    .ev_symbol         (ev_symbol),
    .ev_slot           (ev_slot),
    .ev_close          (ev_close),
    .ev_close_end      (ev_close_end),
    .ev_close_m        (ev_close_m),
    .ev_close_expand   (ev_close_expand),
    .ev_close_empty    (),
    .ev_close_repeat   (ev_close_repeat),
    .ev_ready          (ev_ready),
    .hist0_clk_en      (hist0_clk_en),
    .hist0_gclk        (hist0_gclk),
    .hist0_a_men       (hist0_a_men),
    .hist0_a_wen       (hist0_a_wen),
    .hist0_a_ren       (hist0_a_ren),
    .hist0_a_addr      (hist0_a_addr),
    .hist0_a_din       (hist0_a_din),
    .hist0_a_rdata     (hist0_a_rdata),
    .hist0_b_men       (hist0_b_men),
    .hist0_b_wen       (hist0_b_wen),
    .hist0_b_ren       (hist0_b_ren),
    .hist0_b_addr      (hist0_b_addr),
    .hist0_b_din       (hist0_b_din),
    .hist1_clk_en      (hist1_clk_en),
    .hist1_gclk        (hist1_gclk),
    .hist1_a_men       (hist1_a_men),
    .hist1_a_wen       (hist1_a_wen),
    .hist1_a_ren       (hist1_a_ren),
    .hist1_a_addr      (hist1_a_addr),
    .hist1_a_din       (hist1_a_din),
    .hist1_a_rdata     (hist1_a_rdata),
    .hist1_b_men       (hist1_b_men),
    .hist1_b_wen       (hist1_b_wen),
    .hist1_b_ren       (hist1_b_ren),
    .hist1_b_addr      (hist1_b_addr),
    .hist1_b_din       (hist1_b_din)
  );

  // FLUX ESTIMATOR
  logic        tab_valid;
  logic [23:0] tab_value;

  flux_estimator u_estimator (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .func_hold        (func_hold),
    .fold_close_taken (fold_close_taken),
    .fold_close_pass  (fold_close_pass),
    .fold_close_acq   (fold_close_acq),
    .fold_close_m     (fold_close_m),
    .fold_close_w     (fold_close_w),
    .fold_close_scale (fold_close_scale),
    .est_ready_pass   (est_ready_pass),
    .est_ready_close  (est_ready_close),
    .est_busy         (est_busy),
    .ctl_fixed        (ctl_fixed),
    .table_fixed      (table_fixed),
    .est_read         (est_read),
    .est_read_addr    (est_read_addr),
    .est_clear        (est_clear),
    .est_clear_addr   (est_clear_addr),
    .est_rdata        (est_rdata),
    .tab_valid        (tab_valid),
    .tab_value        (tab_value),
    .acq_valid        (acq_valid),
    .acq_found        (acq_found),
    .acq_a16          (acq_a16),
    .acq_fresh        (acq_fresh),
    .acq_armed        (acq_armed),
    .table_last       (table_last),
    .acq_guard        (acq_guard),
    .acq_bin          (acq_bin),
    .window_closed    (window_closed)
  );

  // EVENT BUFFER
  logic        win_valid;
  logic        win_table_valid;
  logic        win_expand;
  logic [1:0]  win_m;
  logic [23:0] win_end_symbol;
  logic [9:0]  win_event_end;
  logic [12:0] win_end_word;
  logic [23:0] win_table;
  logic        win_pop;
  logic [12:0] closed_end_word;
  logic        release_word;
  logic [5:0]  read_clk_en;
  logic [5:0]  bank_clk_en;
  logic [5:0]  bank_a_men;
  logic [8:0]  bank_a_addr;
  logic [31:0] bank_a_din;

  event_buffer u_events (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .hold            (func_hold),
    .clear           (post_clear),
    .ev_valid        (ev_valid),
    .ev_symbol       (ev_symbol),
    .ev_slot         (ev_slot),
    .ev_close        (ev_close),
    .ev_close_end    (ev_close_end),
    .ev_close_m      (ev_close_m),
    .ev_close_expand (ev_close_expand),
    .ev_close_repeat (ev_close_repeat),
    .ev_ready        (ev_ready),
    .tab_valid       (tab_valid),
    .tab_value       (tab_value),
    .win_valid       (win_valid),
    .win_table_valid (win_table_valid),
    .win_expand      (win_expand),
    .win_m           (win_m),
    .win_end_symbol  (win_end_symbol),
    .win_event_end   (win_event_end),
    .win_end_word    (win_end_word),
    .win_table       (win_table),
    .win_pop         (win_pop),
    .closed_end_word (closed_end_word),
    .release_word    (release_word),
    .read_clk_en     (read_clk_en),
    .bank_clk_en     (bank_clk_en),
    .bank_a_men      (bank_a_men),
    .bank_a_addr     (bank_a_addr),
    .bank_a_din      (bank_a_din),
    .fill            (fill),
    .drop_event      (drop_event),
    .drop_symbol     (drop_symbol),
    .overflow        (overflow),
    .queue_late      (queue_late)
  );

  // EVENT MACROS
  // Port A only writes and port B only reads, so each port's enables follow its MEN.
  logic [5:0]   bank_b_men;
  logic [8:0]   bank_b_addr;
  logic [191:0] bank_b_rdata;

  sram_2p_512x32 u_event0 (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .clk_en       (bank_clk_en[0]),
    .gclk         (),
    .a_men        (bank_a_men[0]),
    .a_wen        (bank_a_men[0]),
    .a_ren        (1'b0),
    .a_addr       (bank_a_addr),
    .a_din        (bank_a_din),
    .a_rdata      (),
    .b_men        (bank_b_men[0]),
    .b_wen        (1'b0),
    .b_ren        (bank_b_men[0]),
    .b_addr       (bank_b_addr),
    .b_din        (32'd0),
    .b_rdata      (bank_b_rdata[31:0]),
    .bist_active  (bist_active),
    .bist_clear   (bist_clear),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_port    (bist_port),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_checker (bist_checker),
    .bist_check   (bist_check),
    .bist_fail    (bist_fail[2])
  );

  sram_2p_512x32 u_event1 (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .clk_en       (bank_clk_en[1]),
    .gclk         (),
    .a_men        (bank_a_men[1]),
    .a_wen        (bank_a_men[1]),
    .a_ren        (1'b0),
    .a_addr       (bank_a_addr),
    .a_din        (bank_a_din),
    .a_rdata      (),
    .b_men        (bank_b_men[1]),
    .b_wen        (1'b0),
    .b_ren        (bank_b_men[1]),
    .b_addr       (bank_b_addr),
    .b_din        (32'd0),
    .b_rdata      (bank_b_rdata[63:32]),
    .bist_active  (bist_active),
    .bist_clear   (bist_clear),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_port    (bist_port),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_checker (bist_checker),
    .bist_check   (bist_check),
    .bist_fail    (bist_fail[3])
  );

  sram_2p_512x32 u_event2 (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .clk_en       (bank_clk_en[2]),
    .gclk         (),
    .a_men        (bank_a_men[2]),
    .a_wen        (bank_a_men[2]),
    .a_ren        (1'b0),
    .a_addr       (bank_a_addr),
    .a_din        (bank_a_din),
    .a_rdata      (),
    .b_men        (bank_b_men[2]),
    .b_wen        (1'b0),
    .b_ren        (bank_b_men[2]),
    .b_addr       (bank_b_addr),
    .b_din        (32'd0),
    .b_rdata      (bank_b_rdata[95:64]),
    .bist_active  (bist_active),
    .bist_clear   (bist_clear),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_port    (bist_port),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_checker (bist_checker),
    .bist_check   (bist_check),
    .bist_fail    (bist_fail[4])
  );

  sram_2p_512x32 u_event3 (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .clk_en       (bank_clk_en[3]),
    .gclk         (),
    .a_men        (bank_a_men[3]),
    .a_wen        (bank_a_men[3]),
    .a_ren        (1'b0),
    .a_addr       (bank_a_addr),
    .a_din        (bank_a_din),
    .a_rdata      (),
    .b_men        (bank_b_men[3]),
    .b_wen        (1'b0),
    .b_ren        (bank_b_men[3]),
    .b_addr       (bank_b_addr),
    .b_din        (32'd0),
    .b_rdata      (bank_b_rdata[127:96]),
    .bist_active  (bist_active),
    .bist_clear   (bist_clear),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_port    (bist_port),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_checker (bist_checker),
    .bist_check   (bist_check),
    .bist_fail    (bist_fail[5])
  );

  sram_2p_512x32 u_event4 (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .clk_en       (bank_clk_en[4]),
    .gclk         (),
    .a_men        (bank_a_men[4]),
    .a_wen        (bank_a_men[4]),
    .a_ren        (1'b0),
    .a_addr       (bank_a_addr),
    .a_din        (bank_a_din),
    .a_rdata      (),
    .b_men        (bank_b_men[4]),
    .b_wen        (1'b0),
    .b_ren        (bank_b_men[4]),
    .b_addr       (bank_b_addr),
    .b_din        (32'd0),
    .b_rdata      (bank_b_rdata[159:128]),
    .bist_active  (bist_active),
    .bist_clear   (bist_clear),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_port    (bist_port),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_checker (bist_checker),
    .bist_check   (bist_check),
    .bist_fail    (bist_fail[6])
  );

  sram_2p_512x32 u_event5 (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .clk_en       (bank_clk_en[5]),
    .gclk         (),
    .a_men        (bank_a_men[5]),
    .a_wen        (bank_a_men[5]),
    .a_ren        (1'b0),
    .a_addr       (bank_a_addr),
    .a_din        (bank_a_din),
    .a_rdata      (),
    .b_men        (bank_b_men[5]),
    .b_wen        (1'b0),
    .b_ren        (bank_b_men[5]),
    .b_addr       (bank_b_addr),
    .b_din        (32'd0),
    .b_rdata      (bank_b_rdata[191:160]),
    .bist_active  (bist_active),
    .bist_clear   (bist_clear),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_port    (bist_port),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_checker (bist_checker),
    .bist_check   (bist_check),
    .bist_fail    (bist_fail[7])
  );

  // LLR EXPANDER
  logic        link_word_valid;
  logic [23:0] link_word_data;
  logic        link_word_sof;
  logic        link_word_ready;

  llr_expander u_expander (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .hold            (func_hold),
    .clear           (post_clear),
    .win_valid       (win_valid),
    .win_table_valid (win_table_valid),
    .win_expand      (win_expand),
    .win_m           (win_m),
    .win_end_symbol  (win_end_symbol),
    .win_event_end   (win_event_end),
    .win_end_word    (win_end_word),
    .win_table       (win_table),
    .win_pop         (win_pop),
    .closed_end_word (closed_end_word),
    .release_word    (release_word),
    .read_clk_en     (read_clk_en),
    .bank_b_men      (bank_b_men),
    .bank_b_addr     (bank_b_addr),
    .bank_b_rdata    (bank_b_rdata),
    .word_valid      (link_word_valid),
    .word_data       (link_word_data),
    .word_sof        (link_word_sof),
    .word_ready      (link_word_ready),
    .late            (expander_late)
  );

  // LLR TRANSMITTER
  llr_tx u_llr_tx (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .word_valid (link_word_valid),
    .word_data  (link_word_data),
    .word_sof   (link_word_sof),
    .word_ready (link_word_ready),
    .llr_clk    (llr_clk),
    .llr_valid  (llr_valid),
    .llr_sof    (llr_sof),
    .llr_data   (llr_data),
    .llr_on     (llr_on),
    .llr_words  (llr_words)
  );

endmodule
