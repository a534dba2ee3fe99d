// Flux estimator: reads and clears the closed histogram copy and builds its LLR table.
module flux_estimator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        func_hold,

  // window closes from the folder
  input  logic        fold_close_taken,
  input  logic        fold_close_pass,
  input  logic        fold_close_acq,
  input  logic [1:0]  fold_close_m,
  input  logic [1:0]  fold_close_w,
  input  logic [2:0]  fold_close_scale,
  output logic        est_ready_pass,
  output logic        est_ready_close,
  output logic        est_busy,

  // fixed table
  input  logic        ctl_fixed,
  input  logic [23:0] table_fixed,

  // closed copy access through the folder
  output logic        est_read,
  output logic [8:0]  est_read_addr,
  output logic        est_clear,
  output logic [8:0]  est_clear_addr,
  input  logic [31:0] est_rdata,

  // table stream
  output logic        tab_valid,
  output logic [23:0] tab_value,

  // acquisition result
  output logic        acq_valid,
  output logic        acq_found,
  output logic [15:0] acq_a16,
  input  logic        acq_fresh,
  input  logic        acq_armed,

  // status
  output logic [23:0] table_last,
  output logic [6:0]  acq_guard,
  output logic [2:0]  acq_bin,
  output logic        window_closed
);

  // CLOCK GATE
  logic est_clk;
  logic est_en;
  logic flush;

  clock_gate u_est_gate (
    .clk     (clk),
    .en      (est_en),
    .test_en (scan_en),
    .gclk    (est_clk)
  );

  assign flush = func_hold;

  // PASS PARAMETERS
  logic        pass_start;
  logic        pass_pending;        // a pass whose table has not been sent
  logic [1:0]  pass_m;
  logic [1:0]  pass_w;
  logic [2:0]  pass_scale;
  logic        pass_acq;
  logic        pass_fixed;
  logic [23:0] pass_fixed_table;
  logic [6:0]  data_slots;          // M
  logic [6:0]  guard_slots;         // G
  logic [6:0]  symbol_slots;        // S

  assign pass_start = fold_close_taken & fold_close_pass;
  assign data_slots = 7'd16 << pass_m;
  assign guard_slots = 7'd4 << pass_m;
  assign symbol_slots = 7'd20 << pass_m;

  // READ AND CLEAR SEQUENCE
  logic [1:0]  launch;              // idle cycles before the first read
  logic        reading;
  logic [8:0]  read_index;
  logic        fetch_valid;         // word on its way to the capture register
  logic [8:0]  fetch_index;
  logic        word_valid;          // est_rdata holds the word
  logic [8:0]  word_index;
  logic        last_word;

  assign est_read = reading;
  assign est_read_addr = read_index;
  assign est_clear = fetch_valid;
  assign est_clear_addr = fetch_index;
  assign est_busy = (launch != 2'd0) | reading | fetch_valid | word_valid;
  assign last_word = word_valid & (word_index == 9'd319);

  // ACCUMULATION
  logic [6:0]  word_slot;
  logic [1:0]  word_quarter;
  logic [15:0] count_low;
  logic [15:0] count_high;
  logic [16:0] count_pair;
  logic        word_data;
  logic        word_symbol;
  logic [24:0] data_sum;            // D
  logic [22:0] guard_sum;           // Gs
  logic [22:0] bin_sum [8];         // Z
  logic [18:0] slot_partial;
  logic [18:0] slot_total;
  logic        slot_push;
  logic [18:0] slot_value;

  assign word_slot = word_index[8:2];
  assign word_quarter = word_index[1:0];
  assign count_low = est_rdata[15:0];
  assign count_high = est_rdata[31:16];
  assign count_pair = {1'b0, count_low} + {1'b0, count_high};
  assign word_data = word_slot < data_slots;
  assign word_symbol = word_slot < symbol_slots;
  assign slot_total = ((word_quarter == 2'd0) ? 19'd0 : slot_partial) + {2'b00, count_pair};

  // GUARD SEARCH
  logic [6:0]  push_count;
  logic        replay;
  logic        push;
  logic [18:0] push_value;
  // Both shift registers are packed so that synthesis keeps each element's flops under their RTL names.
  // Unpacked, they were inferred as memories whose words were merged and renamed.
  logic [15:0][18:0] lag;           // last sixteen slot sums, newest first
  logic [14:0][18:0] head;          // first slot sums, replayed for the wrap
  logic [18:0] leaving;
  logic [22:0] window_sum;
  logic [22:0] window_next;
  logic [22:0] best_sum;
  logic [6:0]  best_start;
  logic        candidate;
  logic        search_done;
  logic        step_valid;          // entering and leaving sums wait for the add
  logic        step_check;
  logic        step_first;
  logic [6:0]  step_start;
  logic [18:0] entering;
  logic [18:0] leaving_held;
  logic        check_valid;         // window_sum holds a candidate to compare
  logic        check_first;
  logic [6:0]  check_start;
  logic [18:0] check_in;            // Q[s+G-1] of the step into the candidate
  logic [18:0] check_out;           // Q[s-1], 0 for s = 0
  logic        check_best;
  logic [18:0] first_in;            // Q[G-1]
  logic [18:0] best_in;
  logic [18:0] best_out;
  logic [18:0] right_in;            // Q[g+G]
  logic [18:0] right_out;           // Q[g]
  logic        right_wait;          // best start seen, step out of it not yet

  assign replay = pass_pending & (push_count >= symbol_slots) & (push_count < symbol_slots + guard_slots - 7'd1);
  assign push = slot_push | replay;
  assign push_value = replay ? head[0] : slot_value;
  assign search_done = (push_count == symbol_slots + guard_slots - 7'd1) & ~step_valid & ~check_valid;

  always_comb begin
    leaving = 19'd0;
    if (push_count >= guard_slots) begin
      case (pass_m)
        2'd0:    leaving = lag[3];
        2'd1:    leaving = lag[7];
        default: leaving = lag[15];
      endcase
    end
  end

  assign window_next = window_sum + {4'd0, entering} - {4'd0, leaving_held};
  assign candidate = push_count >= guard_slots - 7'd1;
  assign check_best = check_valid & (check_first | (window_sum < best_sum));

  // MARGIN TEST
  // Each side passes when the square of its neighbouring guard sum's excess
  // over the best is more than eight times its variance, diff^2 > 8 * (high + low).
  // A diff of 2^12 or more always passes, so only its low 12 bits are squared,
  // one bit per cycle, while the table is still forming.
  logic        margin_run;
  logic        margin_done;
  logic        margin_side;         // 0 before the guard, 1 after it
  logic [3:0]  margin_bit;
  logic        margin_compare;
  logic        margin_left;
  logic        acq_margin;
  logic [23:0] margin_square;
  logic [18:0] margin_high;
  logic [18:0] margin_low;
  logic [19:0] margin_diff;
  logic [11:0] margin_part;         // diff below 2^12
  logic [19:0] margin_total;
  logic [23:0] margin_eight;
  logic        margin_pass;
  logic        margin_load;         // operands of one side being registered
  logic [19:0] margin_diff_held;
  logic [23:0] margin_eight_held;

  // After the search, leaving holds lag[G-1], which is Q[S-1]. It closes
  // the wrap for a best start of 0 or S-1.
  always_comb begin
    if (margin_side) begin
      margin_high = right_wait ? first_in : right_in;
      margin_low = right_wait ? leaving : right_out;
    end else begin
      margin_high = (best_start == 7'd0) ? leaving : best_out;
      margin_low = best_in;
    end
  end

  assign margin_diff = {1'b0, margin_high} - {1'b0, margin_low};
  assign margin_part = margin_diff_held[11:0];
  assign margin_total = {1'b0, margin_high} + {1'b0, margin_low};
  assign margin_eight = {1'b0, margin_total, 3'b000};
  assign margin_pass = ~margin_diff_held[19] & (margin_diff_held != 20'd0)
                     & ((margin_diff_held[18:12] != 7'd0) | (margin_square > margin_eight_held));

  // PEAK BIN
  logic [3:0]  peak_index;
  logic [22:0] peak_sum;
  logic [2:0]  peak_bin;
  logic        data_done;
  logic        sums_ready;          // cycle after the last word: D and Gs final
  logic        peak_done;

  assign peak_done = peak_index == 4'd8;

  // CONTRAST TEST
  // X = T - 5 Gs must exceed five standard deviations, X^2 > 25 (T + 15 Gs).
  // An X of 2^17 or more always passes, so only its low 17 bits are squared,
  // one bit per cycle, while the bound forms beside the square.
  logic        contrast_run;
  logic        contrast_done;
  logic        contrast_start;
  logic [4:0]  contrast_step;
  logic [4:0]  contrast_bit;
  logic [25:0] contrast_total;      // T
  logic [25:0] contrast_five;       // 5 Gs
  logic [26:0] contrast_difference; // X
  logic        contrast_positive;
  logic        contrast_large;      // X of 2^17 or more
  logic [16:0] contrast_part;       // X below 2^17
  logic [33:0] contrast_bound;      // T + 10 Gs, V, 5 V, then 25 V
  logic [33:0] contrast_square;
  logic        contrast_pass;

  assign contrast_start = search_done & data_done & ~contrast_run & ~contrast_done;
  assign contrast_difference = {1'b0, contrast_total} - {1'b0, contrast_five};

  // CANDIDATE
  // A passing search locks only when the two previous passing searches that
  // the tracker took as results had its g and M. With PPM signals a data slot
  // with no pulse beside the gap looks like a guard slot, so one repeat is not
  // enough to keep off-grid locks rare.
  logic        candidate_valid;
  logic [6:0]  candidate_guard;
  logic [1:0]  candidate_m;
  logic        candidate_repeat;    // two passing searches agree on the candidate
  logic        candidate_match;
  logic        candidate_confirm;
  logic        acq_pass;            // the result's search passed
  logic        acq_match;           // the result's search matched the candidate
  logic        candidate_take;

  assign candidate_match = candidate_valid & (candidate_guard == best_start) & (candidate_m == pass_m);
  assign candidate_confirm = candidate_match & candidate_repeat;
  assign candidate_take = acq_valid & acq_armed & acq_pass & ~acq_found & ~acq_fresh;

  // RHO DIVIDE
  logic [22:0] guard_floor;         // Gp
  logic [25:0] signal_sum;          // Ds
  logic        signal;
  logic [5:0]  div_count;
  logic        dividing;
  logic [37:0] div_shift;           // dividend, then quotient
  logic [22:0] div_rem;
  logic [23:0] div_trial;
  logic        div_take;
  logic [37:0] numerator;

  assign div_trial = {div_rem, div_shift[37]};
  assign div_take = div_trial >= {1'b0, guard_floor};

  // LOGARITHM AND TABLE
  logic [2:0]  table_step;          // 0 idle, 1 log, 2 scale, 3 entries, 4 done
  logic [23:0] rho;
  logic [24:0] rho_one;
  logic [4:0]  lead;
  logic [3:0]  mantissa;
  logic [12:0] log_value;
  logic [12:0] log_reg;
  logic [19:0] ln_product;
  logic [11:0] ln_value;            // A
  logic [27:0] llr_sum;             // L
  logic [26:0] signal_rate;         // Ns
  logic [2:0]  entry_index;
  logic [23:0] table_new;
  logic [34:0] llr_scaled;
  logic [26:0] llr_round;
  logic [2:0]  llr_entry;

  assign rho = (div_shift[37:24] != 14'd0) ? 24'hFF_FFFF : div_shift[23:0];
  assign rho_one = {1'b0, rho} + 25'd256;

  always_comb begin
    lead = 5'd8;
    for (int i = 9; i <= 24; i++) begin
      if (rho_one[i]) begin
        lead = 5'(i);
      end
    end
  end

  assign mantissa = 4'(rho_one >> (lead - 5'd4));
  assign log_value = {lead - 5'd8, log2_fraction(mantissa)};

  // A = lg * 177 / 256 with 177 = 128 + 32 + 16 + 1
  assign ln_product = 20'({log_reg, 7'd0} + {2'd0, log_reg, 5'd0} + {3'd0, log_reg, 4'd0} + {8'd0, log_reg});

  assign llr_scaled = {{7{llr_sum[27]}}, llr_sum} << pass_scale;
  assign llr_round = 27'(($signed(llr_scaled) + 35'sd128) >>> 8);

  always_comb begin
    if ($signed(llr_round) < -27'sd4) begin
      llr_entry = 3'b100;
    end else if ($signed(llr_round) > 27'sd3) begin
      llr_entry = 3'b011;
    end else begin
      llr_entry = llr_round[2:0];
    end
  end

  // OUTPUT QUEUE
  // Windows without a pass wait here behind the pass ahead of them, because
  // tables leave in close order. Consecutive closes that take the same table
  // share an entry with a repeat count, so that a crossing over many empty
  // windows never fills the queue. A window that is not FIXED takes the
  // latest table at its turn, so all such closes are alike.
  logic        queue_fixed  [4];
  logic [23:0] queue_table  [4];
  logic [4:0]  queue_repeat [4];  // windows left in the entry
  logic [1:0]  queue_write;
  logic [1:0]  queue_read;
  logic [1:0]  queue_tail;
  logic [2:0]  queue_count;
  logic        queue_push;
  logic        queue_pop;
  logic        queue_next;      // the head entry's last window leaves
  logic        queue_same;      // the close can join the tail entry
  logic        queue_merge;
  logic        queue_append;
  logic        pass_send;
  logic [23:0] latest;
  logic [15:1] acq_a16_upper;

  assign queue_push = fold_close_taken & ~fold_close_pass;
  assign queue_pop = ~pass_pending & (queue_count != 3'd0);
  assign queue_next = queue_pop & (queue_repeat[queue_read] == 5'd1);
  assign queue_tail = queue_write - 2'd1;
  assign queue_same = (queue_count != 3'd0) & ~((queue_count == 3'd1) & queue_next)
                    & (queue_fixed[queue_tail] == ctl_fixed)
                    & (~ctl_fixed | (queue_table[queue_tail] == table_fixed))
                    & (queue_repeat[queue_tail] != 5'd31);
  assign queue_merge = queue_push & queue_same;
  assign queue_append = queue_push & ~queue_same;
  assign pass_send = pass_pending & (table_step == 3'd4) & search_done & peak_done & margin_done & contrast_done;
  assign est_ready_pass = ~pass_pending & (queue_count == 3'd0);
  // Ready comes from the count alone, because the tail compare would put the
  // queue's table compare in front of the tracker's close. A close that could
  // join the tail of a full queue waits for a free entry.
  assign est_ready_close = queue_count != 3'd4;
  assign table_last = latest;

  // a16 is always odd, so its low bit is tied rather than held in a flop that synthesis would remove.
  assign acq_a16 = {acq_a16_upper, 1'b1};

  assign est_en = flush | pass_pending | (queue_count != 3'd0) | fold_close_taken | tab_valid | acq_valid
                | window_closed | acq_fresh;

  // CONTROL REGISTERS
  always_ff @(posedge est_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_pending <= 1'b0;
      launch <= 2'd0;
      reading <= 1'b0;
      fetch_valid <= 1'b0;
      word_valid <= 1'b0;
      slot_push <= 1'b0;
      step_valid <= 1'b0;
      step_check <= 1'b0;
      check_valid <= 1'b0;
      data_done <= 1'b0;
      sums_ready <= 1'b0;
      dividing <= 1'b0;
      table_step <= 3'd0;
      queue_write <= 2'd0;
      queue_read <= 2'd0;
      queue_count <= 3'd0;
      tab_valid <= 1'b0;
      acq_valid <= 1'b0;
      acq_found <= 1'b0;
      margin_run <= 1'b0;
      margin_done <= 1'b0;
      contrast_run <= 1'b0;
      contrast_done <= 1'b0;
      acq_pass <= 1'b0;
      acq_match <= 1'b0;
      candidate_valid <= 1'b0;
      candidate_repeat <= 1'b0;
      window_closed <= 1'b0;
      latest <= 24'd0;
    end else if (flush) begin
      pass_pending <= 1'b0;
      launch <= 2'd0;
      reading <= 1'b0;
      fetch_valid <= 1'b0;
      word_valid <= 1'b0;
      slot_push <= 1'b0;
      step_valid <= 1'b0;
      step_check <= 1'b0;
      check_valid <= 1'b0;
      data_done <= 1'b0;
      sums_ready <= 1'b0;
      dividing <= 1'b0;
      table_step <= 3'd0;
      queue_write <= 2'd0;
      queue_read <= 2'd0;
      queue_count <= 3'd0;
      tab_valid <= 1'b0;
      acq_valid <= 1'b0;
      acq_found <= 1'b0;
      margin_run <= 1'b0;
      margin_done <= 1'b0;
      contrast_run <= 1'b0;
      contrast_done <= 1'b0;
      acq_pass <= 1'b0;
      acq_match <= 1'b0;
      candidate_valid <= 1'b0;
      candidate_repeat <= 1'b0;
      window_closed <= 1'b0;
      latest <= 24'd0;
    end else begin
      window_closed <= fold_close_taken;

      // pass sequence
      if (pass_start) begin
        pass_pending <= 1'b1;
      end else if (pass_send) begin
        pass_pending <= 1'b0;
      end
      if (pass_start) begin
        launch <= 2'd2;
      end else if (launch != 2'd0) begin
        launch <= launch - 2'd1;
      end
      if (launch == 2'd1) begin
        reading <= 1'b1;
      end else if (reading & (read_index == 9'd319)) begin
        reading <= 1'b0;
      end
      fetch_valid <= reading;
      word_valid <= fetch_valid;
      slot_push <= word_valid & (word_quarter == 2'd3) & word_symbol;
      step_valid <= push;
      step_check <= push & candidate;
      check_valid <= step_check;
      if (pass_start) begin
        data_done <= 1'b0;
      end else if (last_word) begin
        data_done <= 1'b1;
      end
      sums_ready <= last_word;

      // margin test
      if (pass_start) begin
        margin_run <= 1'b0;
        margin_done <= 1'b0;
      end else if (search_done & ~margin_run & ~margin_done) begin
        margin_run <= pass_acq;
        margin_done <= ~pass_acq;
      end else if (margin_run & margin_compare & margin_side) begin
        margin_run <= 1'b0;
        margin_done <= 1'b1;
      end

      // contrast test
      if (pass_start) begin
        contrast_run <= 1'b0;
        contrast_done <= 1'b0;
      end else if (contrast_start) begin
        contrast_run <= pass_acq;
        contrast_done <= ~pass_acq;
      end else if (contrast_run & (contrast_step == 5'd19)) begin
        contrast_run <= 1'b0;
        contrast_done <= 1'b1;
      end

      // candidate
      if (acq_fresh) begin
        candidate_valid <= 1'b0;
        candidate_repeat <= 1'b0;
      end else if (candidate_take) begin
        candidate_valid <= 1'b1;
        candidate_repeat <= acq_match;
      end

      // table sequence
      if (sums_ready) begin
        dividing <= 1'b1;
      end else if (dividing & (div_count == 6'd37)) begin
        dividing <= 1'b0;
      end
      if (pass_start) begin
        table_step <= 3'd0;
      end else if (dividing & (div_count == 6'd37)) begin
        table_step <= 3'd1;
      end else if ((table_step == 3'd1) | (table_step == 3'd2)) begin
        table_step <= table_step + 3'd1;
      end else if ((table_step == 3'd3) & (entry_index == 3'd7)) begin
        table_step <= 3'd4;
      end else if (pass_send) begin
        table_step <= 3'd0;
      end

      // output queue
      if (queue_append) begin
        queue_write <= queue_write + 2'd1;
      end
      if (queue_next) begin
        queue_read <= queue_read + 2'd1;
      end
      if (queue_append & ~queue_next) begin
        queue_count <= queue_count + 3'd1;
      end else if (queue_next & ~queue_append) begin
        queue_count <= queue_count - 3'd1;
      end

      // table and acquisition outputs
      tab_valid <= pass_send | queue_pop;
      acq_valid <= pass_send & pass_acq;
      acq_pass <= pass_send & pass_acq & acq_margin & contrast_pass;
      acq_match <= candidate_match;
      acq_found <= pass_send & pass_acq & acq_margin & contrast_pass & candidate_confirm;
      if (pass_send & signal & ~pass_fixed) begin
        latest <= table_new;
      end
    end
  end

  // DATAPATH REGISTERS
  always_ff @(posedge est_clk) begin
    // addresses
    if (launch == 2'd1) begin
      read_index <= 9'd0;
    end else if (reading) begin
      read_index <= read_index + 9'd1;
    end
    fetch_index <= read_index;
    word_index <= fetch_index;

    if (word_valid) begin
      slot_partial <= slot_total;
    end
    slot_value <= slot_total;

    // The window sum steps a cycle after the push and is compared a cycle
    // later, so the slot selects, the add and the compare each get a cycle.
    if (step_valid) begin
      window_sum <= window_next;
      check_first <= step_first;
      check_start <= step_start;
    end
    if (pass_start) begin
      window_sum <= 23'd0;
    end

    if (step_valid) begin
      check_in <= entering;
      check_out <= leaving_held;
    end
    if (check_valid & check_first) begin
      first_in <= check_in;
    end

    if (check_best) begin
      best_sum <= window_sum;
      best_start <= check_start;
      best_in <= check_in;
      best_out <= check_out;
    end
    if (check_valid & ~check_best & right_wait) begin
      right_in <= check_in;
      right_out <= check_out;
    end
    if (pass_start) begin
      right_wait <= 1'b0;
    end else if (check_valid) begin
      right_wait <= check_best;
    end

    // margin squares
    // Each side's difference and bound are registered in a cycle of their
    // own, so that no subtract or add lies in front of the square's adder.
    if (search_done & ~margin_run & ~margin_done) begin
      margin_side <= 1'b0;
      margin_bit <= 4'd11;
      margin_compare <= 1'b0;
      margin_square <= 24'd0;
      margin_load <= 1'b1;
    end else if (margin_run & margin_load) begin
      margin_diff_held <= margin_diff;
      margin_eight_held <= margin_eight;
      margin_load <= 1'b0;
    end else if (margin_run & margin_compare) begin
      if (~margin_side) begin
        margin_left <= margin_pass;
        margin_side <= 1'b1;
        margin_bit <= 4'd11;
        margin_compare <= 1'b0;
        margin_square <= 24'd0;
        margin_load <= 1'b1;
      end else begin
        acq_margin <= margin_left & margin_pass;
      end
    end else if (margin_run) begin
      margin_square <= {margin_square[22:0], 1'b0} + (margin_part[margin_bit] ? {12'd0, margin_part} : 24'd0);
      margin_bit <= margin_bit - 4'd1;
      margin_compare <= margin_bit == 4'd0;
    end

    // contrast steps
    // Step 0 registers T and 5 Gs, step 1 forms X and T + 10 Gs, step 2 V.
    // Steps 3 and 4 multiply the bound by 5 twice, beside the square, which
    // takes steps 2 to 18, and step 19 compares.
    if (contrast_start) begin
      contrast_step <= 5'd0;
    end else if (contrast_run) begin
      contrast_step <= contrast_step + 5'd1;
      case (contrast_step)
        5'd0: begin
          contrast_total <= {1'b0, data_sum} + {3'd0, guard_sum};
          contrast_five <= {1'b0, best_sum, 2'b00} + {3'd0, best_sum};
        end
        5'd1: begin
          contrast_positive <= ~contrast_difference[26] & (contrast_difference != 27'd0);
          contrast_large <= contrast_difference[25:17] != 9'd0;
          contrast_part <= contrast_difference[16:0];
          contrast_bound <= {8'd0, contrast_total} + {7'd0, contrast_five, 1'b0};
          contrast_bit <= 5'd16;
          contrast_square <= 34'd0;
        end
        5'd19: begin
          contrast_pass <= contrast_positive & (contrast_large | (contrast_square > contrast_bound));
        end
        default: begin
          if (contrast_step == 5'd2) begin
            contrast_bound <= contrast_bound + {8'd0, contrast_five};
          end else if ((contrast_step == 5'd3) | (contrast_step == 5'd4)) begin
            contrast_bound <= contrast_bound + {contrast_bound[31:0], 2'b00};
          end
          contrast_square <= {contrast_square[32:0], 1'b0}
                           + (contrast_part[contrast_bit] ? {17'd0, contrast_part} : 34'd0);
          contrast_bit <= contrast_bit - 5'd1;
        end
      endcase
    end

    // candidate
    if (candidate_take) begin
      candidate_guard <= best_start;
      candidate_m <= pass_m;
    end

    // peak bin
    if (pass_start) begin
      peak_index <= 4'd0;
    end else if (data_done & ~peak_done) begin
      peak_index <= peak_index + 4'd1;
      if ((peak_index == 4'd0) | (bin_sum[peak_index[2:0]] > peak_sum)) begin
        peak_sum <= bin_sum[peak_index[2:0]];
        peak_bin <= peak_index[2:0];
      end
    end
  end

  // GROUP CLOCK GATES
  // Every register below loads only under a condition of its own, which its
  // group's enable covers, so each group is clocked only in those cycles.
  logic search_clk;
  logic sum_clk;
  logic table_clk;
  logic output_clk;
  logic search_en;
  logic sum_en;
  logic table_en;
  logic output_en;

  assign search_en = est_en & (pass_start | push);
  assign sum_en = est_en & (pass_start | (word_valid & word_symbol));
  assign table_en = est_en & (pass_start | sums_ready | dividing | (table_step == 3'd1) | (table_step == 3'd2)
                            | (table_step == 3'd3));
  assign output_en = est_en & (pass_send | queue_pop | queue_push);

  clock_gate u_search_gate (
    .clk     (clk),
    .en      (search_en),
    .test_en (scan_en),
    .gclk    (search_clk)
  );

  clock_gate u_sum_gate (
    .clk     (clk),
    .en      (sum_en),
    .test_en (scan_en),
    .gclk    (sum_clk)
  );

  clock_gate u_table_gate (
    .clk     (clk),
    .en      (table_en),
    .test_en (scan_en),
    .gclk    (table_clk)
  );

  clock_gate u_output_gate (
    .clk     (clk),
    .en      (output_en),
    .test_en (scan_en),
    .gclk    (output_clk)
  );

  // guard search
  always_ff @(posedge search_clk) begin
    if (pass_start) begin
      push_count <= 7'd0;
    end else if (push) begin
      push_count <= push_count + 7'd1;
      entering <= push_value;
      leaving_held <= leaving;
      for (int i = 15; i > 0; i--) begin
        lag[i] <= lag[i-1];
      end
      lag[0] <= push_value;
      if (replay) begin
        for (int i = 0; i < 14; i++) begin
          head[i] <= head[i+1];
        end
      end else begin
        for (int i = 0; i < 15; i++) begin
          if (push_count == 7'(i)) begin
            head[i] <= push_value;
          end
        end
      end
      step_first <= push_count == guard_slots - 7'd1;
      step_start <= push_count - (guard_slots - 7'd1);
    end
  end

  // sums
  always_ff @(posedge sum_clk) begin
    if (pass_start) begin
      data_sum <= 25'd0;
      guard_sum <= 23'd0;
      for (int b = 0; b < 8; b++) begin
        bin_sum[b] <= 23'd0;
      end
    end else if (word_valid & word_symbol) begin
      if (word_data) begin
        data_sum <= data_sum + {8'd0, count_pair};
      end else begin
        guard_sum <= guard_sum + {6'd0, count_pair};
      end
      bin_sum[{word_quarter, 1'b0}] <= bin_sum[{word_quarter, 1'b0}] + {7'd0, count_low};
      bin_sum[{word_quarter, 1'b1}] <= bin_sum[{word_quarter, 1'b1}] + {7'd0, count_high};
    end
  end

  // parameters, rho divide and table
  always_ff @(posedge table_clk) begin
    if (pass_start) begin
      pass_m <= fold_close_m;
      pass_w <= fold_close_w;
      pass_scale <= fold_close_scale;
      pass_acq <= fold_close_acq;
      pass_fixed <= ctl_fixed;
      pass_fixed_table <= table_fixed;
    end

    // rho divide
    if (sums_ready) begin
      div_count <= 6'd0;
      div_rem <= 23'd0;
      div_shift <= numerator;
    end else if (dividing) begin
      div_count <= div_count + 6'd1;
      div_rem <= div_take ? 23'(div_trial - {1'b0, guard_floor}) : div_trial[22:0];
      div_shift <= {div_shift[36:0], div_take};
    end

    // logarithm, scale and entries
    if (table_step == 3'd1) begin
      log_reg <= log_value;
    end
    if (table_step == 3'd2) begin
      ln_value <= 12'(ln_product >> 8);
      llr_sum <= -{1'b0, signal_rate};
      entry_index <= 3'd0;
    end
    if (table_step == 3'd3) begin
      llr_sum <= llr_sum + {16'd0, ln_value};
      entry_index <= entry_index + 3'd1;
      table_new <= {llr_entry, table_new[23:3]};
    end
  end

  // outputs
  always_ff @(posedge output_clk) begin
    if (pass_send) begin
      tab_value <= pass_fixed ? pass_fixed_table : (signal ? table_new : latest);
      acq_a16_upper <= 15'(grid_move(best_start, peak_bin) >> 1);
    end else if (queue_pop) begin
      tab_value <= queue_fixed[queue_read] ? queue_table[queue_read] : latest;
    end
    if (queue_append) begin
      queue_fixed[queue_write] <= ctl_fixed;
      queue_table[queue_write] <= table_fixed;
    end

    // repeat counts
    for (int i = 0; i < 4; i++) begin
      if (queue_append & (2'(i) == queue_write)) begin
        queue_repeat[i] <= 5'd1;
      end else if (queue_merge & (2'(i) == queue_tail) & ~(queue_pop & (2'(i) == queue_read))) begin
        queue_repeat[i] <= queue_repeat[i] + 5'd1;
      end else if (queue_pop & (2'(i) == queue_read) & ~(queue_merge & (2'(i) == queue_tail))) begin
        queue_repeat[i] <= queue_repeat[i] - 5'd1;
      end
    end
  end

  // acquisition result
  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      acq_guard <= 7'd0;
      acq_bin <= 3'd0;
    end else if (pass_send & pass_acq & acq_margin & contrast_pass & candidate_confirm) begin
      acq_guard <= best_start;
      acq_bin <= peak_bin;
    end
  end

  // SIGNAL ESTIMATE
  logic [25:0] guard_times4;

  always_comb begin
    guard_floor = (guard_sum == 23'd0) ? 23'd1 : guard_sum;
    guard_times4 = {1'b0, guard_floor, 2'b00};
    signal_sum = {1'b0, data_sum} - guard_times4;
    signal = ~signal_sum[25] & (signal_sum != 26'd0);
    numerator = {12'd0, signal_sum} << (4'd10 + {2'b00, pass_m});
    case (pass_w)
      2'd0:    signal_rate = {signal_sum, 1'b0};
      2'd1:    signal_rate = {1'b0, signal_sum};
      default: signal_rate = {2'b00, signal_sum[25:1]};
    endcase
  end

  // round(256 * log2(1 + m / 16))
  function automatic logic [7:0] log2_fraction(input logic [3:0] value);
    case (value)
      4'd0:    log2_fraction = 8'd0;
      4'd1:    log2_fraction = 8'd22;
      4'd2:    log2_fraction = 8'd44;
      4'd3:    log2_fraction = 8'd63;
      4'd4:    log2_fraction = 8'd82;
      4'd5:    log2_fraction = 8'd100;
      4'd6:    log2_fraction = 8'd118;
      4'd7:    log2_fraction = 8'd134;
      4'd8:    log2_fraction = 8'd150;
      4'd9:    log2_fraction = 8'd165;
      4'd10:   log2_fraction = 8'd179;
      4'd11:   log2_fraction = 8'd193;
      4'd12:   log2_fraction = 8'd207;
      4'd13:   log2_fraction = 8'd220;
      4'd14:   log2_fraction = 8'd232;
      default: log2_fraction = 8'd244;
    endcase
  endfunction

  // a16 = ((g + G) mod S) * 16 + 2 * h - 7
  function automatic logic [15:0] grid_move(input logic [6:0] guard, input logic [2:0] bin);
    logic [7:0] after;
    after = {1'b0, guard} + {1'b0, guard_slots};
    if (after >= {1'b0, symbol_slots}) begin
      after = after - {1'b0, symbol_slots};
    end
    grid_move = {4'd0, after, 4'd0} + {12'd0, bin, 1'b0} - 16'd7;
  endfunction

endmodule
