// Slot tracker: folds photon tags onto the slot grid and closes the slot loop.
module slot_tracker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // link receiver
  input  logic        word_valid,
  input  logic [1:0]  word_kind,
  input  logic [39:0] word_time,
  input  logic        rollover,
  output logic        pop_ready,

  // control registers
  input  logic        ctl_enable,
  input  logic        ctl_track,
  input  logic        ctl_acquire,
  input  logic        ctl_freeze,
  input  logic        ctl_pacer,
  input  logic [3:0]  gain_kp,
  input  logic [3:0]  gain_ki,
  input  logic [15:0] cycle_lsb,
  input  logic        apply,
  input  logic [1:0]  set_m,
  input  logic [1:0]  set_w,
  input  logic [2:0]  set_scale,
  input  logic [31:0] set_period,
  input  logic [39:0] set_origin,

  // memory BIST hold and folder state
  input  logic        func_hold,
  input  logic        fold_ready,
  input  logic        pipe_empty,

  // folded photons and window closes
  output logic        fold_valid,
  output logic [23:0] fold_symbol,
  output logic [6:0]  fold_slot,
  output logic [2:0]  fold_bin,
  output logic        fold_event,
  output logic        fold_hist,
  output logic        fold_close,
  output logic [23:0] fold_close_end,
  output logic [1:0]  fold_close_m,
  output logic [1:0]  fold_close_w,
  output logic [2:0]  fold_close_scale,
  output logic        fold_close_expand,
  output logic        fold_close_empty,
  output logic        fold_close_pass,
  output logic        fold_close_acq,
  output logic        fold_close_repeat,
  input  logic        fold_hold,
  input  logic        fold_close_taken,

  // acquisition result
  input  logic        acq_valid,
  input  logic        acq_found,
  input  logic [15:0] acq_a16,
  output logic        acq_fresh,        // the search starts afresh
  output logic        acq_armed,        // the tracker acts on the next result

  // status
  output logic        started,
  output logic        locked,
  output logic        range,
  output logic        late,
  output logic        photon,
  output logic [23:0] symbol,
  output logic [31:0] track_p,
  output logic [33:0] track_r
);

  localparam logic [1:0] EMPTY   = 2'd0;
  localparam logic [1:0] PHOTON  = 2'd1;
  localparam logic [1:0] RESTART = 2'd2;
  localparam logic [1:0] GRID    = 2'd3;

  localparam logic [31:0] PERIOD_MIN = 32'h0D90_4000;

  // CLOCK GATES
  logic pipe_clk;
  logic ctrl_clk;
  logic pace_clk;
  logic pipe_en;
  logic ctrl_en;
  logic pace_en;

  clock_gate u_pipe_gate (
    .clk     (clk),
    .en      (pipe_en),
    .test_en (scan_en),
    .gclk    (pipe_clk)
  );

  clock_gate u_ctrl_gate (
    .clk     (clk),
    .en      (ctrl_en),
    .test_en (scan_en),
    .gclk    (ctrl_clk)
  );

  clock_gate u_pace_gate (
    .clk     (clk),
    .en      (pace_en),
    .test_en (scan_en),
    .gclk    (pace_clk)
  );

  // LOOP STATE
  logic [23:0] ref_symbol;          // N
  logic [55:0] ref_start;           // B
  logic [39:0] phase;               // C
  logic [31:0] period;              // Pq
  logic [49:0] racc;                // Racc
  logic [33:0] reciprocal;          // R

  // The loop's multipliers take R as Racc >> 16 plus the rounding bit
  // through their addend, so this add stays out of the fold. It only
  // feeds the status register, which follows Racc a cycle later.
  assign reciprocal = 34'((racc + 50'd32768) >> 16);

  logic        status_stale;        // Racc written, track_r not yet

  // RUNNING SET AND WINDOW
  logic [1:0]  set_m_run;
  logic [1:0]  set_w_run;
  logic [2:0]  set_scale_run;
  logic [31:0] set_period_run;
  logic [23:0] window_start;
  logic [23:0] window_end;
  logic        window_frozen;
  logic        window_acq;
  logic        window_expand;
  logic        window_photons;
  logic        window_late;         // frozen by a late close
  logic [23:0] window_length;

  assign window_length = 24'd128 << set_w_run;

  // CONTROL STATE
  logic        pending;
  logic        set_ready;       // pending set with its reciprocal
  logic        drain;
  logic        restart_wait;
  logic        cfg_gap;
  logic        searching;
  logic        grid_wait;
  logic        grid_armed;
  logic        grid_pending;
  logic [15:0] grid_step;
  logic        flush;
  logic        advance;
  logic        loop_change;

  // RECIPROCAL DIVIDER STATE
  logic        div_busy;
  logic        div_pending_job;
  logic [5:0]  div_count;
  logic [32:0] div_rem;
  logic [32:0] div_divisor;
  logic [48:0] div_quotient;
  logic        div_done;
  logic        div_done_job;
  logic        renew_req;
  logic        pend_req;
  logic        pend_done;
  logic        racc_kept;
  logic        period_kept;
  logic [49:0] pend_racc;
  logic        div_start;
  logic        div_start_job;
  logic [31:0] div_source;
  logic [33:0] div_trial;
  logic [33:0] div_diff;
  logic        div_take;
  logic [33:0] start_diff;
  logic        start_take;
  logic        racc_renew;
  logic        renew_apply;
  logic [49:0] renew_base;
  logic [49:0] renew_delta;

  assign flush = func_hold;
  assign advance = ~fold_hold;

  // PIPELINE STAGE REGISTERS
  logic [1:0]  s1_kind;
  logic [32:0] s1_offset;
  logic [33:0] s1_reciprocal;       // Racc >> 16, R less its rounding bit
  logic        s1_round;            // Racc[15]
  logic [23:0] s1_symbol;
  logic [55:0] s1_start;
  logic [55:0] s1_restart_start;
  logic [31:0] s1_period;
  logic [3:0]  s1_index;            // replay buffer entry of the word

  logic [1:0]  s2_kind;
  logic [267:0] s2_rows;            // fold product, four rows in carry-save form
  logic [33:0] s2_reciprocal;
  logic        s2_round;
  logic [23:0] s2_symbol;
  logic [55:0] s2_start;
  logic [31:0] s2_period;
  logic [3:0]  s2_index;

  logic [1:0]  s3_kind;
  logic [34:0] s3_position;
  logic [33:0] s3_reciprocal;
  logic        s3_round;
  logic [23:0] s3_symbol;
  logic [55:0] s3_start;
  logic [31:0] s3_period;
  logic [3:0]  s3_index;

  logic [1:0]  s4_kind;
  logic [15:0] s4_symbols5;
  logic [14:0] s4_biased;
  logic [6:0]  s4_slot;
  logic [2:0]  s4_bin;
  logic        s4_data;
  logic [47:0] s4_error_period_sum;
  logic [47:0] s4_error_period_carry;
  logic [49:0] s4_error_reciprocal_sum;
  logic [49:0] s4_error_reciprocal_carry;
  logic [23:0] s4_symbol;
  logic [55:0] s4_start;
  logic [33:0] s4_period;           // Pq * 2^m
  logic [3:0]  s4_index;

  logic [1:0]  s5_kind;
  logic [12:0] s5_symbols;
  logic [6:0]  s5_slot;
  logic [2:0]  s5_bin;
  logic        s5_data;
  logic [57:0] s5_start_sum;        // 4 * Bs in carry-save form
  logic [57:0] s5_start_carry;
  logic [23:0] s5_error_period_low;
  logic        s5_error_period_cin;
  logic [23:0] s5_error_period_sum;
  logic [23:0] s5_error_period_carry;
  logic [24:0] s5_error_reciprocal_low;
  logic        s5_error_reciprocal_cin;
  logic [24:0] s5_error_reciprocal_sum;
  logic [24:0] s5_error_reciprocal_carry;
  logic [23:0] s5_symbol;
  logic [3:0]  s5_index;

  logic [1:0]  s6_kind;
  logic [23:0] s6_symbol;
  logic [6:0]  s6_slot;
  logic [2:0]  s6_bin;
  logic        s6_data;
  logic [27:0] s6_start_low;        // Bs[27:0]
  logic        s6_start_cin;
  logic [27:0] s6_start_sum;        // 4 * Bs[57:30] in carry-save form
  logic [27:0] s6_start_carry;
  logic [47:0] s6_error_period;
  logic [49:0] s6_error_reciprocal;
  logic [3:0]  s6_index;

  logic [1:0]  s7_kind;
  logic [23:0] s7_symbol;
  logic [6:0]  s7_slot;
  logic [2:0]  s7_bin;
  logic        s7_data;
  logic [55:0] s7_start;
  logic [39:0] s7_phase_step;
  logic [31:0] s7_period_step;
  logic [49:0] s7_racc_step;
  logic        s7_phase_on;
  logic        s7_rate_on;
  logic [3:0]  s7_index;

  logic pipeline_busy;

  assign pipeline_busy = (s1_kind != EMPTY) | (s2_kind != EMPTY) | (s3_kind != EMPTY)
                       | (s4_kind != EMPTY) | (s5_kind != EMPTY) | (s6_kind != EMPTY)
                       | (s7_kind != EMPTY);

  // REPLAY BUFFER
  // Each photon word taken from the link is kept until eight more are taken.
  // A set load squashes the crossing photon and every word behind it, and
  // they enter the fold again from here under the new set.
  logic [39:0] replay_time [8];
  logic [39:0] replay_head;         // entry at replay_index, read a cycle ahead
  logic [3:0]  entry_index;         // next entry written
  logic [3:0]  replay_index;        // next entry replayed
  logic [3:0]  replay_left;
  logic [3:0]  replay_next;
  logic        replay_active;
  logic        replay_take;
  logic        squash;
  logic        load_stop;           // a close that starts a set load
  logic        close_now;
  logic [3:0]  replay_first;
  logic        grid_flight;         // grid move between entry and update
  logic [39:0] fold_time;

  assign replay_active = replay_left != 4'd0;

  // POP CONTROL
  logic pop;
  logic take_photon;
  logic enter_photon;
  logic grid_insert;
  logic start_wait;

  // Before the start only configuration words wait for the first set. Photon
  // words are taken and dropped, so the link FIFO never fills during the divide.
  assign start_wait = ~started & pending & ctl_enable & (word_kind == 2'd3);
  // No word is taken while a grid move is in the fold, so that the photons
  // behind it fold on the moved grid.
  assign pop_ready = fold_ready & advance & ~flush & ~cfg_gap & ~drain & ~restart_wait
                   & ~grid_pending & ~grid_flight & ~replay_active & ~start_wait;
  assign pop = word_valid & pop_ready;
  assign take_photon = pop & (word_kind == 2'd1) & started & ctl_enable;
  assign replay_take = replay_active & advance & fold_ready & ~flush & ~drain & ~restart_wait;
  assign enter_photon = take_photon | replay_take;
  assign grid_insert = grid_pending & advance & fold_ready & ~flush & ~drain & ~restart_wait
                     & ~grid_flight & ~replay_active;
  assign fold_time = replay_active ? replay_head : word_time;

  // STAGE 1: OFFSET AND RANGE CHECK
  logic [32:0] offset;              // off >> 8, low bits
  logic [55:0] range_sum;
  logic [55:0] range_carry;
  logic        carry_40;
  logic        carry_39;
  logic        high_zero;
  logic        high_ones;
  logic        in_range;
  logic [55:0] restart_start;
  logic [1:0]  s1_kind_next;

  assign offset = 33'(($signed({2'b00, fold_time, 16'h0000}) - $signed({2'b00, ref_start})
                     - $signed({{18{phase[39]}}, phase})) >>> 8);

  // The range check tests the top bits of t * 2^16 + ~B + ~C + 2 in carry-save
  // form, without the full carry chain. A bit pair (a, b) takes the carry
  // a | b towards an all-zero sum and a & b towards an all-one sum, so only
  // the carries into bits 40 and 39 need an adder. The sum is kept at 56 bits,
  // because the offset is taken modulo 2^56 and bits above 55 change with
  // every wrap of the 40-bit time.
  assign range_sum = {fold_time, 16'h0000} ^ ~ref_start ^ ~{{16{phase[39]}}, phase};
  assign range_carry = {({fold_time[38:0], 16'h0000} & ~ref_start[54:0])
                        | ({fold_time[38:0], 16'h0000} & ~{{15{phase[39]}}, phase})
                        | (~ref_start[54:0] & ~{{15{phase[39]}}, phase}), 1'b1};
  assign carry_40 = 1'(({1'b0, range_sum[39:0]} + {1'b0, range_carry[39:0]} + 41'd1) >> 40);
  assign carry_39 = 1'(({1'b0, range_sum[38:0]} + {1'b0, range_carry[38:0]} + 40'd1) >> 39);
  assign high_zero = (&((range_sum[55:41] ^ range_carry[55:41]) ~^ (range_sum[54:40] | range_carry[54:40])))
                   & ((range_sum[40] ^ range_carry[40]) == carry_40);
  assign high_ones = (&((range_sum[55:40] ^ range_carry[55:40]) ~^ ~(range_sum[54:39] & range_carry[54:39])))
                   & ((range_sum[39] ~^ range_carry[39]) == carry_39);
  assign in_range = high_zero | high_ones;
  assign restart_start = {fold_time, 16'h0000} - {29'd0, period[31:5]};

  always_comb begin
    s1_kind_next = EMPTY;
    if (grid_insert) begin
      s1_kind_next = GRID;
    end else if (enter_photon) begin
      s1_kind_next = in_range ? PHOTON : RESTART;
    end
  end

  // STAGE 2: PARTIAL PRODUCTS AND COMPRESSION
  // The product leaves this stage as four rows, and stage 3 takes the last two
  // full adder levels, which it has time for beside its final add.
  logic [267:0] fold_rows;

  booth_multiplier #(
    .AW   (33),
    .BW   (34),
    .PW   (67),
    .LEFT (4)
  ) u_fold_multiplier (
    .a      (s1_offset),
    .b      (s1_reciprocal),
    .addend (s1_round ? 67'($signed(s1_offset)) : 67'd0),
    .reduced (fold_rows)
  );

  // STAGE 3: FINAL ADD
  logic [66:0] fold_sum;
  logic [66:0] fold_carry;
  logic [34:0] fold_position;
  logic        position_carry;      // carry into bit 32
  logic [34:0] position_plain;
  logic [34:0] position_carried;

  csa_tree #(
    .ROWS    (4),
    .WIDTH   (67)
  ) u_fold_final (
    .rows    (s2_rows),
    .reduced ({fold_carry, fold_sum})
  );

  // Carry select: the upper sum is formed for both carries while the low
  // 32 bits resolve theirs, which halves the longest carry path.
  assign position_carry = 1'(({1'b0, fold_sum[31:0]} + {1'b0, fold_carry[31:0]}) >> 32);
  assign position_plain = fold_sum[66:32] + fold_carry[66:32];
  assign position_carried = fold_sum[66:32] + fold_carry[66:32] + 35'd1;
  assign fold_position = position_carry ? position_carried : position_plain;

  // STAGE 4: SLOT SPLIT AND ERROR PRODUCTS
  logic [18:0] slots;
  logic [15:0] fraction;
  logic [16:0] slots_q;
  logic [14:0] slots_q_biased;
  logic [2:0]  remainder5;
  logic [15:0] symbols5;
  logic [3:0]  slot_low;
  logic [6:0]  slot;
  logic [15:0] error;
  logic [15:0] period_factor;
  logic [47:0] error_period_sum;
  logic [47:0] error_period_carry;
  logic [49:0] error_reciprocal_sum;
  logic [49:0] error_reciprocal_carry;

  assign slots = s3_position[34:16];
  assign fraction = s3_position[15:0];
  assign error = {~fraction[15], fraction[14:0]};

  always_comb begin
    case (set_m_run)
      2'd0:    slots_q = slots[18:2];
      2'd1:    slots_q = {slots[18], slots[18:3]};
      default: slots_q = {{2{slots[18]}}, slots[18:4]};
    endcase
  end

  // The bias of 5 * 2048 keeps the quotient positive for the reciprocal multiply.
  assign slots_q_biased = 15'(slots_q + 17'd10240);
  // All three remainders are formed before the select, which keeps the
  // wide fan-out of the running M off this path.
  always_comb begin
    case (set_m_run)
      2'd0:    remainder5 = mod5(slots[18:2]);
      2'd1:    remainder5 = mod5({slots[18], slots[18:3]});
      default: remainder5 = mod5({{2{slots[18]}}, slots[18:4]});
    endcase
  end
  assign symbols5 = 16'(slots_q - {14'd0, remainder5});

  always_comb begin
    case (set_m_run)
      2'd0:    slot_low = {2'b00, slots[1:0]};
      2'd1:    slot_low = {1'b0, slots[2:0]};
      default: slot_low = slots[3:0];
    endcase
    case (set_m_run)
      2'd0:    slot = {2'b00, remainder5, slot_low[1:0]};
      2'd1:    slot = {1'b0, remainder5, slot_low[2:0]};
      default: slot = {remainder5, slot_low};
    endcase
  end

  assign period_factor = (s3_kind == GRID) ? grid_step : error;

  booth_multiplier #(
    .AW (16),
    .BW (32),
    .PW (48)
  ) u_error_period (
    .a      (period_factor),
    .b      (s3_period),
    .addend (48'd0),
    .reduced ({error_period_carry, error_period_sum})
  );

  booth_multiplier #(
    .AW (16),
    .BW (34),
    .PW (50)
  ) u_error_reciprocal (
    .a      (error),
    .b      (s3_reciprocal),
    .addend (s3_round ? 50'($signed(error)) : 50'd0),
    .reduced ({error_reciprocal_carry, error_reciprocal_sum})
  );

  // STAGE 5: SYMBOL START, SYMBOL COUNT AND ERROR ADDS
  logic [57:0] start_addend;
  logic [57:0] start_sum;
  logic [57:0] start_carry;
  logic [29:0] fifth_sum;
  logic [29:0] fifth_carry;
  logic [12:0] symbols;

  // Bs = B + ((k * S * Pq) >> 4) = (4 * B + 5k * Pq * 2^m) >> 2. A restart
  // token enters with 5k = 0, so its start passes through unchanged.
  assign start_addend = {s4_start, 2'b00};

  booth_multiplier #(
    .AW (16),
    .BW (34),
    .PW (58)
  ) u_symbol_start (
    .a      (s4_symbols5),
    .b      (s4_period),
    .addend (start_addend),
    .reduced ({start_carry, start_sum})
  );



  // k = floor(q / 5) as (q + 10240) * 26215 >> 17, less the bias of 2048.
  csa_tree #(
    .ROWS  (9),
    .WIDTH (30)
  ) u_fifth (
    .rows  ({30'(s4_biased) << 14, 30'(s4_biased) << 13, 30'(s4_biased) << 10,
             30'(s4_biased) << 9, 30'(s4_biased) << 6, 30'(s4_biased) << 5,
             30'(s4_biased) << 2, 30'(s4_biased) << 1, 30'(s4_biased)}),
    .reduced ({fifth_carry, fifth_sum})
  );

  assign symbols = 13'((fifth_sum + fifth_carry) >> 17) - 13'd2048;

  // STAGE 6: PHOTON SYMBOL, LOW HALF OF THE SYMBOL START, UPPER ERROR ADDS
  logic [23:0] photon_symbol;
  logic [30:0] start_low;

  assign photon_symbol = s5_symbol + {{11{s5_symbols[12]}}, s5_symbols};

  // The final add of 4 * Bs is split at bit 30 across the stage 6 register.
  assign start_low = {1'b0, s5_start_sum[29:0]} + {1'b0, s5_start_carry[29:0]};

  // STAGE 7: UPPER HALF OF THE SYMBOL START AND LOOP STEPS
  logic [27:0] start_high;
  logic [39:0] phase_shifted;
  logic [31:0] period_shifted;
  logic [49:0] racc_shifted;

  assign start_high = s6_start_sum + s6_start_carry + {27'd0, s6_start_cin};

  assign phase_shifted = (s6_kind == GRID) ? 40'($signed(s6_error_period) >>> 8)
                                           : 40'($signed(s6_error_period) >>> (6'd20 + {2'b00, gain_kp}));
  assign period_shifted = 32'($signed(s6_error_period) >>> (6'd16 + {2'b00, gain_ki}));
  assign racc_shifted = 50'($signed(s6_error_reciprocal) >>> gain_ki);

  // STAGE 8: LOOP UPDATE
  logic [23:0] to_end;
  logic [23:0] to_ref;
  logic        is_photon;
  logic        is_restart;
  logic        is_grid;
  logic        photon_late;
  logic        accept;
  logic        ahead;
  logic        crossing;
  logic [23:0] skip_span;
  logic [23:0] skip_windows;
  logic [23:0] crossing_start;
  logic [1:0]  next_w;
  logic [23:0] next_length;
  logic        late_offset;
  logic        loop_on;
  logic        phase_write;
  logic        rate_write;

  assign to_end = s7_symbol - window_end;
  assign to_ref = s7_symbol - ref_symbol;
  assign is_photon = advance & (s7_kind == PHOTON);
  assign is_restart = advance & (s7_kind == RESTART);
  assign is_grid = advance & (s7_kind == GRID);
  assign photon_late = earlier(s7_symbol, window_start);
  assign accept = is_photon & ~photon_late;
  assign ahead = (to_ref != 24'd0) & ~to_ref[23];
  assign crossing = accept & ~to_end[23];
  // A crossing that loads the set closes the window and moves N and B, and
  // leaves the fold, C and the counts to the photon's replay under the new set.
  // Any close that starts a load replays the word that enters with it.
  assign squash = crossing & set_ready & started;
  assign load_stop = advance & close_now & set_ready & started;
  assign replay_first = squash ? s7_index : entry_index;

  // A pending set loads at the first boundary once its reciprocal is ready,
  // so every later boundary and the photon's own window follow its length.
  assign next_w = set_ready ? set_w : set_w_run;
  assign next_length = 24'd128 << next_w;
  assign skip_span = to_end & ~(next_length - 24'd1);
  assign skip_windows = skip_span >> (5'd7 + {3'b000, next_w});
  assign crossing_start = window_end + skip_span;

  // photon at W/8 or more into its own window
  always_comb begin
    case (next_w)
      2'd0:    late_offset = |to_end[6:4];
      2'd1:    late_offset = |to_end[7:5];
      default: late_offset = |to_end[8:6];
    endcase
  end

  assign loop_on = accept & ctl_track & s7_data;
  // Pq and Racc need no squash term, because the set load that follows
  // replaces them.
  assign phase_write = (loop_on & s7_phase_on & ~squash) | is_grid;
  // While acquisition runs LOCKED is clear and a photon steps C alone, because
  // rate steps taken on a grid that is not known yet add up and slide it by slots.
  assign rate_write = loop_on & s7_rate_on & locked;

  // phase and rate sums
  logic [40:0] phase_sum;
  logic [39:0] phase_next;
  logic [33:0] period_sum;
  logic [31:0] period_next;
  logic [49:0] racc_next;
  logic [49:0] racc_renewed;
  logic [49:0] racc_stepped;
  logic [33:0] floor_sum;           // Pq + step - PERIOD_MIN, carry-save
  logic [33:0] floor_carry;
  logic [33:0] floor_margin;
  logic        period_inside;
  logic        rate_take;

  assign phase_sum = {phase[39], phase} + {s7_phase_step[39], s7_phase_step};
  assign period_sum = {2'b00, period} + {{2{s7_period_step[31]}}, s7_period_step};

  // The lower bound is tested on Pq + step - PERIOD_MIN, formed beside the sum
  // instead of compared after it, because rate_take selects all of Racc and Pq.
  csa_tree #(
    .ROWS  (3),
    .WIDTH (34)
  ) u_period_floor (
    .rows  ({34'd0 - {2'b00, PERIOD_MIN}, {{2{s7_period_step[31]}}, s7_period_step}, {2'b00, period}}),
    .reduced ({floor_carry, floor_sum})
  );

  assign floor_margin = floor_sum + floor_carry;
  assign period_inside = ~period_sum[33] & ~period_sum[32] & ~floor_margin[33];

  assign racc_renewed = racc + (renew_apply ? renew_delta : 50'd0);
  assign racc_stepped = racc - s7_racc_step + (renew_apply ? renew_delta : 50'd0);
  assign racc_next = rate_take ? racc_stepped : racc_renewed;

  always_comb begin
    if (~phase_sum[40] & (phase_sum[39] | (&phase_sum[38:0]))) begin
      phase_next = {1'b0, {39{1'b1}}};
    end else if (phase_sum[40] & (~phase_sum[39] | (phase_sum[38:0] == 39'd0))) begin
      phase_next = {1'b1, {38{1'b0}}, 1'b1};
    end else begin
      phase_next = phase_sum[39:0];
    end
  end

  // A step that would leave the period range is taken by neither Pq nor Racc,
  // so that the clamp never pulls the two apart.
  assign rate_take = rate_write & period_inside;
  assign period_next = period_sum[31:0];

  // PACER
  logic [43:0] present;             // present time, 40.4 LSB
  logic [34:0] symbol_span;         // (S * Pq) >> 4
  logic [55:0] next_start;
  logic [55:0] pace_target;         // next start, with C and half a slot's margin
  logic [55:0] pace_sum;
  logic [55:0] start_span;
  logic [55:0] phase_wide;
  logic [55:0] pace_save;
  logic [55:0] pace_carry;
  logic        pace_ahead;
  logic [1:0]  pace_fresh;
  logic        pace_fire;
  logic [34:0] period5;
  logic [55:0] pace_diff;
  logic [43:0] present_step;
  logic [43:0] epoch_start;
  logic [43:0] word_step;
  logic [43:0] hold_step;
  logic [43:0] hold_lead;           // present + cycle - epoch start
  logic        present_behind;
  logic        present_valid;       // a photon or rollover since the start

  assign period5 = {3'b000, period} + {1'b0, period, 2'b00};
  // The estimate and the target are compared modulo 2^56, as the fold's
  // offset is, so that the pacer keeps its place across a wrap of the 40-bit time.
  assign pace_diff = {present, 12'h000} - pace_target;

  assign start_span = ref_start + {21'd0, symbol_span};

  // The three terms are reduced in carry-save form first, so that the target
  // takes a single carry chain.
  assign phase_wide = {{16{phase[39]}}, phase};
  assign pace_save = ref_start ^ {21'd0, symbol_span} ^ phase_wide;
  assign pace_carry = (ref_start & {21'd0, symbol_span}) | (ref_start & phase_wide) | ({21'd0, symbol_span} & phase_wide);
  assign pace_sum = pace_save + {pace_carry[54:0], 1'b0} + 56'h00_0000_4000_0000;
  assign epoch_start = {word_time, 4'h0};
  // Both steps and the compare are formed before the late take_photon select.
  // Earlier is the sign of the difference modulo 2^44, as in the rest of the
  // pacer, and a photon's own estimate is never behind its epoch.
  assign word_step = epoch_start + {28'd0, cycle_lsb};
  assign hold_step = present + {28'd0, cycle_lsb};
  assign hold_lead = present + {28'd0, cycle_lsb} - epoch_start;
  assign present_step = take_photon ? word_step : hold_step;
  assign present_behind = ~take_photon & hold_lead[43];
  assign pace_fire = started & ctl_pacer & pace_ahead & (pace_fresh == 2'd3) & advance & ~flush
                   & ~pipeline_busy & ~take_photon & ~grid_insert & ~drain & ~restart_wait & ~replay_active;
  // The estimate runs from the start with PACER clear too, so that it is
  // right when PACER is set after the photons stop.
  assign pace_en = flush | started;

  always_ff @(posedge pace_clk or negedge rst_n) begin
    if (!rst_n) begin
      pace_ahead <= 1'b0;
      pace_fresh <= 2'd0;
      present <= 44'd0;
      present_valid <= 1'b0;
    end else if (flush) begin
      pace_ahead <= 1'b0;
      pace_fresh <= 2'd0;
      present <= 44'd0;
      present_valid <= 1'b0;
    end else begin
      if (rollover & (present_behind | ~present_valid)) begin
        present <= epoch_start;
      end else begin
        present <= present_step;
      end

      // estimate set since the start
      if (is_restart) begin
        present_valid <= 1'b0;
      end else if (take_photon | rollover) begin
        present_valid <= 1'b1;
      end

      // The zero test compares the operands, so it runs beside the subtract.
      // The pacer holds until a photon or rollover has set the estimate,
      // because the value held before that is no time at all.
      pace_ahead <= present_valid & ~pace_diff[55] & ({present, 12'h000} != pace_target);
      if (loop_change | pace_fire) begin
        pace_fresh <= 2'd0;
      end else if (pace_fresh != 2'd3) begin
        pace_fresh <= pace_fresh + 2'd1;
      end
    end
  end

  always_ff @(posedge pace_clk) begin
    case (set_m_run)
      2'd0:    symbol_span <= {2'b00, period5[34:2]};
      2'd1:    symbol_span <= {1'b0, period5[34:1]};
      default: symbol_span <= period5;
    endcase
    next_start <= start_span;
    // The target holds the C of the cycle before. A change of C is a loop
    // change, and pace_fresh holds the pacer for three cycles after it.
    pace_target <= pace_sum;
  end

  // SET LOAD
  logic all_empty;
  logic load_set;
  logic start_set;
  logic set_change;
  logic period_same;
  logic close_idle;

  // A word in stage 1 during a drain is dropped by the load's own clock edge.
  assign all_empty = ~((s1_kind != EMPTY) & ~drain) & (s2_kind == EMPTY) & (s3_kind == EMPTY)
                   & (s4_kind == EMPTY) & (s5_kind == EMPTY) & (s6_kind == EMPTY) & (s7_kind == EMPTY)
                   & ~fold_valid & ~fold_close & ~restart_wait & pipe_empty;
  assign load_set = started & drain & all_empty & pend_done & advance & ~flush;
  assign start_set = ~started & pending & ctl_enable & all_empty & pend_done & advance & ~flush;
  assign period_same = set_period == set_period_run;
  assign set_change = (set_m != set_m_run) | ~period_same | ~started;
  assign close_idle = started & advance & ~flush & ~pipeline_busy & ~pace_fire & ~load_set
                    & ~earlier(ref_symbol, window_end);

  // A set whose reciprocal is still being divided stays pending over the
  // boundary, so the load never waits for the divider. An APPLY in this cycle
  // has already replaced the set that pend_done belongs to.
  assign set_ready = pending & pend_done & ~apply;

  // RECIPROCAL DIVIDER

  assign div_start = ~div_busy & (pend_req | renew_req);
  assign div_start_job = pend_req;
  // The first step divides 2^77 + Pq by 2 * Pq from a remainder of 2^28, and
  // the dividend bits that follow are Pq itself, shifted in from the top of
  // the quotient register.
  assign div_source = pend_req ? set_period : period;
  assign start_diff = 34'h0_2000_0000 - {1'b0, div_source, 1'b0};
  assign start_take = ~start_diff[33];
  assign div_trial = {div_rem, div_quotient[48]};
  assign div_diff = div_trial - {1'b0, div_divisor};
  assign div_take = ~div_diff[33];
  assign racc_renew = div_done & ~div_done_job;
  // A set with the running period takes the running set's quotient, still
  // held in pend_racc, and skips the divide. An APPLY just before a boundary
  // then costs no wait on the link.
  assign period_kept = started & racc_kept & period_same & ~(div_done & div_done_job);

  // WINDOW CLOSE
  logic [23:0] close_count_next;
  logic [23:0] next_window_start;
  logic        close_pass_now;
  logic        late_close;
  logic        searching_next;
  logic        grid_wait_next;
  logic        restart_search;
  logic        search_retry;
  logic [23:0] close_count;

  assign close_now = crossing | is_restart | (pace_fire & ~earlier(ref_symbol + 24'd1, window_end)) | close_idle;
  assign close_pass_now = window_photons & ~window_frozen;
  // The photon's own window is frozen when its close takes a pass, so that the
  // next pass always starts after this one has sent its table.
  assign late_close = crossing & close_pass_now & late_offset;
  assign restart_search = is_restart & ctl_acquire;
  assign close_count_next = crossing ? skip_windows + 24'd1 : 24'd1;
  assign next_window_start = crossing ? crossing_start : window_end;
  // A search that fails its margin test leaves the grid and LOCKED alone and
  // makes the open window an acquisition window.
  assign search_retry = acq_valid & ~acq_found & grid_armed & grid_wait & ~restart_search
                      & ~(load_set & (set_change | ~ctl_acquire));
  assign searching_next = restart_search | search_retry | (searching & ~(window_acq & close_pass_now));
  assign acq_fresh = restart_search | (start_set & ctl_acquire) | (load_set & (set_m != set_m_run));
  assign acq_armed = grid_armed & grid_wait;
  assign grid_wait_next = ~restart_search & ~search_retry & (grid_wait | (window_acq & close_pass_now));

  assign loop_change = accept | is_grid | is_restart | load_set | start_set | racc_renew | renew_apply;

  // CONTROL GATE ENABLE
  assign ctrl_en = flush | apply | pending | drain | restart_wait | cfg_gap | grid_pending | grid_flight
                 | replay_active | acq_valid
                 | div_busy | div_done | renew_req | renew_apply | pend_req | fold_close | pipeline_busy | late | photon
                 | (word_valid & fold_ready) | (started & ctl_pacer) | status_stale;

  // PIPELINE GATE ENABLE
  assign pipe_en = flush | (advance & (enter_photon | grid_insert | pipeline_busy | fold_valid));

  // CONTROL REGISTERS
  always_ff @(posedge ctrl_clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      locked <= 1'b0;
      pending <= 1'b0;
      drain <= 1'b0;
      restart_wait <= 1'b0;
      cfg_gap <= 1'b0;
      searching <= 1'b0;
      grid_wait <= 1'b0;
      grid_armed <= 1'b0;
      grid_pending <= 1'b0;
      fold_close <= 1'b0;
      div_busy <= 1'b0;
      div_done <= 1'b0;
      renew_req <= 1'b0;
      pend_req <= 1'b0;
      pend_done <= 1'b0;
      racc_kept <= 1'b0;
      late <= 1'b0;
      photon <= 1'b0;
      grid_flight <= 1'b0;
      replay_left <= 4'd0;
    end else if (flush) begin
      started <= 1'b0;
      locked <= 1'b0;
      pending <= 1'b0;
      drain <= 1'b0;
      restart_wait <= 1'b0;
      cfg_gap <= 1'b0;
      searching <= 1'b0;
      grid_wait <= 1'b0;
      grid_armed <= 1'b0;
      grid_pending <= 1'b0;
      fold_close <= 1'b0;
      div_busy <= 1'b0;
      div_done <= 1'b0;
      renew_req <= 1'b0;
      pend_req <= 1'b0;
      pend_done <= 1'b0;
      racc_kept <= 1'b0;
      late <= 1'b0;
      photon <= 1'b0;
      grid_flight <= 1'b0;
      replay_left <= 4'd0;
    end else begin
      cfg_gap <= pop & (word_kind == 2'd3);
      late <= is_photon & photon_late;
      photon <= accept & ~squash;

      // replay
      if (load_stop) begin
        replay_left <= entry_index + {3'd0, take_photon} - replay_first;
      end else if (replay_take) begin
        replay_left <= replay_left - 4'd1;
      end
      if (load_stop) begin
        grid_flight <= 1'b0;
      end else if (grid_insert) begin
        grid_flight <= 1'b1;
      end else if (is_grid) begin
        grid_flight <= 1'b0;
      end

      // pending set
      if (apply) begin
        pending <= 1'b1;
      end else if (load_set | start_set) begin
        pending <= 1'b0;
      end
      if (start_set) begin
        started <= 1'b1;
      end
      if (close_now & set_ready & started) begin
        drain <= 1'b1;
      end else if (load_set) begin
        drain <= 1'b0;
      end

      // range restart
      // A range error in the fold during a drain was squashed and folds again.
      if (enter_photon & ~in_range) begin
        restart_wait <= 1'b1;
      end else if (is_restart | drain) begin
        restart_wait <= 1'b0;
      end

      // acquisition
      if (start_set | (load_set & set_change)) begin
        searching <= ctl_acquire;
        grid_wait <= 1'b0;
        locked <= ~ctl_acquire;
      end else if (load_set & ~ctl_acquire) begin
        searching <= 1'b0;
        grid_wait <= 1'b0;
        locked <= 1'b1;
      end else if (close_now) begin
        searching <= searching_next;
        grid_wait <= grid_wait_next;
        if (restart_search) begin
          locked <= 1'b0;
        end
      end else if (search_retry) begin
        searching <= 1'b1;
        grid_wait <= 1'b0;
      end else if (is_grid) begin
        grid_wait <= 1'b0;
        locked <= 1'b1;
      end
      if (restart_search | start_set | (load_set & (set_change | ~ctl_acquire))) begin
        grid_armed <= 1'b0;
      end else if (fold_close_taken & fold_close_pass & fold_close_acq) begin
        grid_armed <= 1'b1;
      end else if (acq_valid & grid_armed) begin
        grid_armed <= 1'b0;
      end
      if (restart_search | start_set | (load_set & (set_change | ~ctl_acquire))) begin
        grid_pending <= 1'b0;
      end else if (acq_valid & acq_found & grid_armed & grid_wait) begin
        grid_pending <= 1'b1;
      end else if (load_stop & (grid_flight | grid_insert)) begin
        grid_pending <= 1'b1;
      end else if (grid_insert) begin
        grid_pending <= 1'b0;
      end

      // close token
      if (advance & close_now) begin
        fold_close <= 1'b1;
      end else if (fold_close_taken & (close_count == 24'd1)) begin
        fold_close <= 1'b0;
      end

      // divider
      if (div_start) begin
        div_busy <= 1'b1;
      end else if (div_busy & (div_count == 6'd48)) begin
        div_busy <= 1'b0;
      end else if (div_busy & ((apply & div_pending_job) | (load_set & ~div_pending_job))) begin
        div_busy <= 1'b0;
      end
      div_done <= div_busy & (div_count == 6'd48) & ~(apply & div_pending_job) & ~(load_set & ~div_pending_job);
      if (apply) begin
        pend_req <= ~period_kept;
      end else if (div_start & div_start_job) begin
        pend_req <= 1'b0;
      end
      if (load_set | start_set) begin
        renew_req <= 1'b0;
      end else if (close_now) begin
        renew_req <= 1'b1;
      end else if (div_start & ~div_start_job) begin
        renew_req <= 1'b0;
      end
      if (apply) begin
        pend_done <= period_kept;
      end else if (div_done & div_done_job) begin
        pend_done <= 1'b1;
      end
      if (start_set | load_set) begin
        racc_kept <= 1'b1;
      end else if (div_done & div_done_job) begin
        racc_kept <= 1'b0;
      end
    end
  end

  // divider datapath
  always_ff @(posedge ctrl_clk) begin
    if (div_start | div_busy) begin
      if (div_busy) begin
        div_rem <= div_take ? div_diff[32:0] : div_trial[32:0];
        div_quotient <= {div_quotient[47:0], div_take};
      end else begin
        div_rem <= start_take ? start_diff[32:0] : 33'h0_2000_0000;
        div_quotient <= {16'd0, div_source, start_take};
      end
      div_count <= div_busy ? div_count + 6'd1 : 6'd1;
    end
    if (div_start) begin
      div_divisor <= {div_source, 1'b0};
      div_pending_job <= div_start_job;
      renew_base <= racc;
    end
    // The renewal adds the quotient's difference from the Racc latched with
    // its Pq, so the steps taken during the divide are kept.
    if (racc_renew) begin
      renew_delta <= {1'b0, div_quotient} - renew_base;
    end
    div_done_job <= div_pending_job;
    if (div_done & div_done_job) begin
      pend_racc <= {1'b0, div_quotient};
    end
    if (acq_valid & grid_armed) begin
      grid_step <= acq_a16;
    end
  end

  // loop state and window
  always_ff @(posedge ctrl_clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_symbol <= 24'd0;
      ref_start <= 56'd0;
      phase <= 40'd0;
      period <= PERIOD_MIN;
      racc <= 50'd0;
      renew_apply <= 1'b0;
      status_stale <= 1'b0;
      track_r <= 34'd0;
      set_m_run <= 2'd0;
      set_w_run <= 2'd0;
      set_scale_run <= 3'd0;
      set_period_run <= 32'd0;
      window_start <= 24'd0;
      window_end <= 24'd0;
      window_frozen <= 1'b0;
      window_late <= 1'b0;
      window_acq <= 1'b0;
      window_expand <= 1'b0;
      window_photons <= 1'b0;
      range <= 1'b0;
    end else begin
      renew_apply <= racc_renew & ~load_set & ~start_set;
      status_stale <= start_set | load_set | rate_take | renew_apply;
      track_r <= reciprocal;
      if (is_restart) begin
        range <= 1'b1;
      end

      // reference symbol and start
      if (start_set) begin
        ref_symbol <= 24'd0;
        ref_start <= {set_origin, 16'h0000};
      end else if (is_restart) begin
        ref_symbol <= window_end;
        ref_start <= s7_start;
      end else if (accept & ahead) begin
        ref_symbol <= s7_symbol;
        ref_start <= s7_start;
      end else if (pace_fire) begin
        ref_symbol <= ref_symbol + 24'd1;
        ref_start <= next_start;
      end

      // phase correction
      if (start_set | is_restart) begin
        phase <= 40'd0;
      end else if (phase_write) begin
        phase <= phase_next;
      end

      // period and reciprocal
      if (start_set | load_set) begin
        period <= set_period;
        racc <= pend_racc;
      end else begin
        if (rate_take) begin
          period <= period_next;
        end
        if (rate_take | renew_apply) begin
          racc <= racc_next;
        end
      end

      // running set
      if (start_set | load_set) begin
        set_m_run <= set_m;
        set_w_run <= set_w;
        set_scale_run <= set_scale;
        set_period_run <= set_period;
      end

      // window bounds and flags
      if (start_set) begin
        window_start <= 24'd0;
        window_end <= 24'd128 << set_w;
        window_frozen <= ctl_freeze;
        window_late <= 1'b0;
        window_acq <= ctl_acquire;
        window_expand <= ~ctl_acquire;
        window_photons <= 1'b0;
      end else if (load_set) begin
        window_end <= window_start + (24'd128 << set_w);
        window_frozen <= ctl_freeze | window_late;
        window_acq <= set_change ? ctl_acquire : (ctl_acquire & searching);
        window_expand <= set_change ? ~ctl_acquire : (~ctl_acquire | locked);
      end else if (close_now) begin
        window_start <= next_window_start;
        window_end <= next_window_start + next_length;
        window_frozen <= ctl_freeze | late_close;
        window_late <= late_close;
        window_acq <= searching_next;
        window_expand <= locked & ~restart_search;
        window_photons <= crossing & ~squash;
      end else if (accept) begin
        window_photons <= 1'b1;
      end
      if (search_retry) begin
        window_acq <= 1'b1;
      end
    end
  end

  // close token fields
  always_ff @(posedge ctrl_clk) begin
    if (advance & close_now) begin
      close_count <= close_count_next;
      fold_close_end <= window_end;
      fold_close_m <= drain ? set_m : set_m_run;
      fold_close_w <= drain ? set_w : set_w_run;
      fold_close_scale <= drain ? set_scale : set_scale_run;
      fold_close_expand <= window_expand;
      fold_close_empty <= ~window_photons;
      fold_close_pass <= close_pass_now;
      fold_close_acq <= window_acq;
      fold_close_repeat <= 1'b0;
    end else if (fold_close_taken) begin
      close_count <= close_count - 24'd1;
      fold_close_end <= fold_close_end + (drain ? (24'd128 << set_w) : window_length);
      fold_close_m <= drain ? set_m : set_m_run;
      fold_close_w <= drain ? set_w : set_w_run;
      fold_close_scale <= drain ? set_scale : set_scale_run;
      fold_close_expand <= window_expand;
      fold_close_empty <= 1'b1;
      fold_close_pass <= 1'b0;
      fold_close_acq <= window_acq;
      fold_close_repeat <= 1'b1;
    end
  end

  // STAGE CLOCK GATES
  // A stage's data registers load only when the stage before holds a token,
  // because no stage reads its data while its kind is EMPTY.
  logic s1_clk;
  logic s2_clk;
  logic s3_clk;
  logic s4_clk;
  logic s5_clk;
  logic s6_clk;
  logic s7_clk;
  logic fold_clk;
  logic s1_en;
  logic s2_en;
  logic s3_en;
  logic s4_en;
  logic s5_en;
  logic s6_en;
  logic s7_en;
  logic fold_en;

  assign s1_en = enter_photon | grid_insert;
  assign s2_en = advance & (s1_kind != EMPTY);
  assign s3_en = advance & (s2_kind != EMPTY);
  assign s4_en = advance & (s3_kind != EMPTY);
  assign s5_en = advance & (s4_kind != EMPTY);
  assign s6_en = advance & (s5_kind != EMPTY);
  assign s7_en = advance & (s6_kind != EMPTY);
  assign fold_en = advance & (s7_kind != EMPTY);

  clock_gate u_s1_gate (
    .clk     (clk),
    .en      (s1_en),
    .test_en (scan_en),
    .gclk    (s1_clk)
  );

  clock_gate u_s2_gate (
    .clk     (clk),
    .en      (s2_en),
    .test_en (scan_en),
    .gclk    (s2_clk)
  );

  clock_gate u_s3_gate (
    .clk     (clk),
    .en      (s3_en),
    .test_en (scan_en),
    .gclk    (s3_clk)
  );

  clock_gate u_s4_gate (
    .clk     (clk),
    .en      (s4_en),
    .test_en (scan_en),
    .gclk    (s4_clk)
  );

  clock_gate u_s5_gate (
    .clk     (clk),
    .en      (s5_en),
    .test_en (scan_en),
    .gclk    (s5_clk)
  );

  clock_gate u_s6_gate (
    .clk     (clk),
    .en      (s6_en),
    .test_en (scan_en),
    .gclk    (s6_clk)
  );

  clock_gate u_s7_gate (
    .clk     (clk),
    .en      (s7_en),
    .test_en (scan_en),
    .gclk    (s7_clk)
  );

  clock_gate u_fold_gate (
    .clk     (clk),
    .en      (fold_en),
    .test_en (scan_en),
    .gclk    (fold_clk)
  );

  // PIPELINE REGISTERS
  // The gate stops this clock while the folder holds its input, so the
  // kinds need no enable of their own.
  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_kind <= EMPTY;
      s2_kind <= EMPTY;
      s3_kind <= EMPTY;
      s4_kind <= EMPTY;
      s5_kind <= EMPTY;
      s6_kind <= EMPTY;
      s7_kind <= EMPTY;
      fold_valid <= 1'b0;
    end else if (flush) begin
      s1_kind <= EMPTY;
      s2_kind <= EMPTY;
      s3_kind <= EMPTY;
      s4_kind <= EMPTY;
      s5_kind <= EMPTY;
      s6_kind <= EMPTY;
      s7_kind <= EMPTY;
      fold_valid <= 1'b0;
    end else begin
      // A word in stage 1 during a drain entered with the close that started
      // it and folds again, so it is dropped on its way to stage 2. This keeps
      // the squash off the range check.
      s1_kind <= s1_kind_next;
      s2_kind <= (squash | drain) ? EMPTY : s1_kind;
      s3_kind <= squash ? EMPTY : s2_kind;
      s4_kind <= squash ? EMPTY : s3_kind;
      s5_kind <= squash ? EMPTY : s4_kind;
      s6_kind <= squash ? EMPTY : s5_kind;
      s7_kind <= squash ? EMPTY : s6_kind;
      fold_valid <= accept & ~squash;
    end
  end

  // replay buffer entries
  logic replay_clk;

  clock_gate u_replay_gate (
    .clk     (clk),
    .en      (take_photon),
    .test_en (scan_en),
    .gclk    (replay_clk)
  );

  always_ff @(posedge replay_clk) begin
    replay_time[entry_index[2:0]] <= word_time;
  end

  // The head is read from the registered index, so the buffer's read mux
  // stays off the offset path.
  assign replay_next = replay_index + {3'd0, replay_take};

  always_ff @(posedge ctrl_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_index <= 4'd0;
      replay_index <= 4'd0;
    end else begin
      if (take_photon) begin
        entry_index <= entry_index + 4'd1;
      end
      if (load_stop) begin
        replay_index <= replay_first;
      end else begin
        replay_index <= replay_next;
      end
    end
  end

  logic head_clk;

  clock_gate u_head_gate (
    .clk     (clk),
    .en      (drain | replay_active),
    .test_en (scan_en),
    .gclk    (head_clk)
  );

  always_ff @(posedge head_clk) begin
    replay_head <= replay_time[replay_next[2:0]];
  end

  // stage 1
  always_ff @(posedge s1_clk) begin
    s1_offset <= offset;
    s1_reciprocal <= racc[49:16];
    s1_round <= racc[15];
    s1_symbol <= ref_symbol;
    s1_start <= ref_start;
    s1_restart_start <= restart_start;
    s1_period <= period;
    s1_index <= replay_take ? replay_index : entry_index;
  end

  // stage 2
  always_ff @(posedge s2_clk) begin
    s2_rows <= fold_rows;
    s2_reciprocal <= s1_reciprocal;
    s2_round <= s1_round;
    s2_symbol <= s1_symbol;
    s2_start <= (s1_kind == RESTART) ? s1_restart_start : s1_start;
    s2_period <= s1_period;
    s2_index <= s1_index;
  end

  // stage 3
  always_ff @(posedge s3_clk) begin
    s3_position <= fold_position;
    s3_reciprocal <= s2_reciprocal;
    s3_round <= s2_round;
    s3_symbol <= s2_symbol;
    s3_start <= s2_start;
    s3_period <= s2_period;
    s3_index <= s2_index;
  end

  // stage 4
  always_ff @(posedge s4_clk) begin
    s4_symbols5 <= (s3_kind == RESTART) ? 16'd0 : symbols5;
    s4_biased <= slots_q_biased;
    s4_slot <= slot;
    s4_bin <= fraction[15:13];
    s4_data <= slot < (7'd16 << set_m_run);
    s4_error_period_sum <= error_period_sum;
    s4_error_period_carry <= error_period_carry;
    s4_error_reciprocal_sum <= error_reciprocal_sum;
    s4_error_reciprocal_carry <= error_reciprocal_carry;
    s4_symbol <= s3_symbol;
    s4_start <= s3_start;
    s4_period <= {2'b00, s3_period} << set_m_run;
    s4_index <= s3_index;
  end

  // stage 5
  always_ff @(posedge s5_clk) begin
    s5_symbols <= symbols;
    s5_slot <= s4_slot;
    s5_bin <= s4_bin;
    s5_data <= s4_data;
    s5_start_sum <= start_sum;
    s5_start_carry <= start_carry;
    // The error products' final adds are split at their middle, the low
    // halves here and the high halves in stage 6.
    {s5_error_period_cin, s5_error_period_low} <= {1'b0, s4_error_period_sum[23:0]}
                                                + {1'b0, s4_error_period_carry[23:0]};
    s5_error_period_sum <= s4_error_period_sum[47:24];
    s5_error_period_carry <= s4_error_period_carry[47:24];
    {s5_error_reciprocal_cin, s5_error_reciprocal_low} <= {1'b0, s4_error_reciprocal_sum[24:0]}
                                                        + {1'b0, s4_error_reciprocal_carry[24:0]};
    s5_error_reciprocal_sum <= s4_error_reciprocal_sum[49:25];
    s5_error_reciprocal_carry <= s4_error_reciprocal_carry[49:25];
    s5_symbol <= s4_symbol;
    s5_index <= s4_index;
  end

  // stage 6
  always_ff @(posedge s6_clk) begin
    s6_symbol <= photon_symbol;
    s6_slot <= s5_slot;
    s6_bin <= s5_bin;
    s6_data <= s5_data;
    s6_start_low <= start_low[29:2];
    s6_start_cin <= start_low[30];
    s6_start_sum <= s5_start_sum[57:30];
    s6_start_carry <= s5_start_carry[57:30];
    s6_error_period <= {s5_error_period_sum + s5_error_period_carry + {23'd0, s5_error_period_cin},
                        s5_error_period_low};
    s6_error_reciprocal <= {s5_error_reciprocal_sum + s5_error_reciprocal_carry + {24'd0, s5_error_reciprocal_cin},
                            s5_error_reciprocal_low};
    s6_index <= s5_index;
  end

  // stage 7
  always_ff @(posedge s7_clk) begin
    s7_symbol <= s6_symbol;
    s7_slot <= s6_slot;
    s7_bin <= s6_bin;
    s7_data <= s6_data;
    s7_start <= {start_high, s6_start_low};
    s7_phase_step <= phase_shifted;
    s7_period_step <= period_shifted;
    s7_racc_step <= racc_shifted;
    s7_phase_on <= (s6_kind == GRID) | (gain_kp != 4'd0);
    s7_rate_on <= (s6_kind == PHOTON) & (gain_ki != 4'd0);
    s7_index <= s6_index;
  end

  // folder input
  always_ff @(posedge fold_clk) begin
    fold_symbol <= s7_symbol;
    fold_slot <= s7_slot;
    fold_bin <= s7_bin;
    fold_event <= s7_data;
    fold_hist <= crossing ? ~(ctl_freeze | late_close) : ~window_frozen;
  end

  // STATUS
  assign symbol = ref_symbol;
  assign track_p = period;

  // symbol a lies before symbol b, modulo 2^24
  function automatic logic earlier(input logic [23:0] a, input logic [23:0] b);
    return 1'((a - b) >> 23);
  endfunction

  // q mod 5 from the sum of its hexadecimal digits, because 16 is 1 modulo 5,
  // and 4 for the sign bit, because -2^16 is 4 modulo 5
  function automatic logic [2:0] mod5(input logic [16:0] value);
    logic [6:0] digits;
    logic [4:0] folded;
    digits = {3'b000, value[3:0]} + {3'b000, value[7:4]} + {3'b000, value[11:8]} + {3'b000, value[15:12]}
           + {4'b0000, value[16], 2'b00};
    folded = {2'b00, digits[6:4]} + {1'b0, digits[3:0]};
    case (folded)
      5'd0, 5'd5, 5'd10, 5'd15: mod5 = 3'd0;
      5'd1, 5'd6, 5'd11, 5'd16: mod5 = 3'd1;
      5'd2, 5'd7, 5'd12, 5'd17: mod5 = 3'd2;
      5'd3, 5'd8, 5'd13, 5'd18: mod5 = 3'd3;
      default:                  mod5 = 3'd4;
    endcase
  endfunction

endmodule
