// Event ring over six banks with admission, fill level and window queue.
module event_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        hold,             // functional hold during a memory BIST run
  input  logic        clear,            // post-BIST reset of ring and queue

  // EVENT STREAM
  input  logic        ev_valid,
  input  logic [23:0] ev_symbol,
  input  logic [6:0]  ev_slot,
  input  logic        ev_close,
  input  logic [23:0] ev_close_end,
  input  logic [1:0]  ev_close_m,
  input  logic        ev_close_expand,
  input  logic        ev_close_repeat,  // a further window closed by the same photon
  output logic        ev_ready,
  input  logic        tab_valid,
  input  logic [23:0] tab_value,

  // WINDOW HEAD AND RING STATE TO THE EXPANDER
  output logic        win_valid,
  output logic        win_table_valid,
  output logic        win_expand,
  output logic [1:0]  win_m,
  output logic [23:0] win_end_symbol,
  output logic [9:0]  win_event_end,    // own end of the window, kept through merges
  output logic [12:0] win_end_word,     // {lap, word index}
  output logic [23:0] win_table,
  input  logic        win_pop,
  output logic [12:0] closed_end_word,  // end of the newest closed window
  input  logic        release_word,     // one word consumed by the expander
  input  logic [5:0]  read_clk_en,      // bank clock requests of the read side

  // PORT A OF THE EVENT BANKS
  output logic [5:0]  bank_clk_en,
  output logic [5:0]  bank_a_men,
  output logic [8:0]  bank_a_addr,
  output logic [31:0] bank_a_din,

  // STATUS
  output logic [12:0] fill,
  output logic        drop_event,
  output logic        drop_symbol,
  output logic        overflow,
  output logic        queue_late
);

  localparam int QUEUE = 4;
  localparam logic [12:0] CAPACITY = 13'd6144;
  localparam logic [12:0] ADMIT_LIMIT = 13'd6080;  // 64 entries free
  localparam logic [11:0] LAST_WORD = 12'd3071;

  // CLOCK GATE
  logic       gclk;
  logic       gate_en;
  logic [2:0] queue_count;
  logic       write_active;

  assign gate_en = ev_valid | ev_close | clear | release_word | write_active | drop_event | drop_symbol | queue_late;

  clock_gate u_gate (
    .clk     (clk),
    .en      (gate_en),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // INPUT QUALIFIERS
  logic take_event;
  logic take_close;

  // The sequencer raises hold before its clear and drops it a cycle after,
  // so hold alone masks the inputs during the clear, and the clear's decode
  // stays off the queue's next-state logic.
  assign ev_ready = ~hold;
  assign take_event = ev_valid & ~hold;
  assign take_close = ev_close & ~hold;

  // ADMISSION
  logic [23:0] last_symbol;
  logic        symbol_open;
  logic        admit;
  logic        queue_full;
  logic        new_symbol;
  logic        room_symbol;
  logic        room_event;
  logic        store;
  logic        admit_next;
  logic        drop_event_next;
  logic        drop_symbol_next;
  logic        queue_late_next;

  assign queue_full = (queue_count == 3'(QUEUE)) & ~win_pop;
  assign new_symbol = ~symbol_open | (ev_symbol != last_symbol);
  assign room_symbol = fill <= ADMIT_LIMIT;
  assign room_event = fill != CAPACITY;

  always_comb begin
    store = 1'b0;
    admit_next = admit;
    drop_event_next = 1'b0;
    drop_symbol_next = 1'b0;
    queue_late_next = 1'b0;
    if (take_event) begin
      if (queue_full) begin
        queue_late_next = 1'b1;
      end else if (new_symbol) begin
        admit_next = room_symbol;
        store = room_symbol;
        drop_event_next = ~room_symbol;
        drop_symbol_next = ~room_symbol;
      end else begin
        store = admit & room_event;
        drop_event_next = ~store;
      end
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_open <= 1'b0;
      admit <= 1'b0;
    end else if (clear | take_close) begin
      symbol_open <= 1'b0;
      admit <= 1'b0;
    end else if (take_event & ~queue_full) begin
      symbol_open <= 1'b1;
      admit <= admit_next;
    end
  end

  always_ff @(posedge gclk) begin
    if (take_event & ~queue_full) begin
      last_symbol <= ev_symbol;
    end
  end

  // DROP COUNT PULSES
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      drop_event <= 1'b0;
      drop_symbol <= 1'b0;
      queue_late <= 1'b0;
      overflow <= 1'b0;
    end else begin
      drop_event <= drop_event_next;
      drop_symbol <= drop_symbol_next;
      queue_late <= queue_late_next;
      overflow <= overflow | drop_symbol_next;
    end
  end

  // PACKING
  logic [15:0] half_event;
  logic        half_full;
  logic [15:0] event_word;
  logic        write;
  logic [31:0] write_data;
  logic        filler;

  assign event_word = {ev_symbol[8:0], ev_slot};
  assign filler = take_close & half_full;
  assign write = (store & half_full) | filler;
  assign write_data = filler ? {16'hFFFF, half_event} : {event_word, half_event};

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      half_full <= 1'b0;
    end else if (clear) begin
      half_full <= 1'b0;
    end else if (store | filler) begin
      half_full <= store & ~half_full;
    end
  end

  always_ff @(posedge gclk) begin
    if (store & ~half_full) begin
      half_event <= event_word;
    end
  end

  // WRITE POINTER
  logic [12:0] write_word;  // {lap, index}
  logic [12:0] write_word_next;

  assign write_word_next = (write_word[11:0] == LAST_WORD) ? {~write_word[12], 12'd0} : write_word + 13'd1;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      write_word <= '0;
    end else if (clear) begin
      write_word <= '0;
    end else if (write) begin
      write_word <= write_word_next;
    end
  end

  // BANK PORT A
  // Every port A input is registered, and MEN of a bank is high only in its write cycle.
  logic [5:0] write_bank;

  always_comb begin
    write_bank = '0;
    for (int k = 0; k < 6; k++) begin
      write_bank[k] = write & (write_word[11:9] == 3'(k));
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      bank_a_men <= '0;
    end else begin
      bank_a_men <= write_bank;
    end
  end

  always_ff @(posedge gclk) begin
    if (write) begin
      bank_a_addr <= write_word[8:0];
      bank_a_din <= write_data;
    end
  end

  assign write_active = bank_a_men != 6'd0;
  assign bank_clk_en = bank_a_men | read_clk_en;

  // FILL LEVEL
  // The filler half counts as held, so the level stays even at every window end.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      fill <= '0;
    end else if (clear) begin
      fill <= '0;
    end else begin
      fill <= fill + 13'(store | filler) - (release_word ? 13'd2 : 13'd0);
    end
  end

  // WINDOW QUEUE
  logic [23:0] queue_end_symbol [QUEUE];
  logic [9:0]  queue_event_end  [QUEUE];
  logic [12:0] queue_end_word   [QUEUE];
  logic [1:0]  queue_m          [QUEUE];
  logic        queue_expand     [QUEUE];
  logic [23:0] queue_table      [QUEUE];
  logic        queue_has_table  [QUEUE];
  logic [4:0]  queue_owed       [QUEUE];  // tables still to come

  logic [23:0] next_end_symbol [QUEUE];
  logic [9:0]  next_event_end  [QUEUE];
  logic [12:0] next_end_word   [QUEUE];
  logic [1:0]  next_m          [QUEUE];
  logic        next_expand     [QUEUE];
  logic [23:0] next_table      [QUEUE];
  logic        next_has_table  [QUEUE];
  logic [4:0]  next_owed       [QUEUE];
  logic [2:0]  next_count;

  logic        newest_repeat;
  logic        merge_full;
  logic        merge_repeat;
  logic        merge;
  logic        push;
  logic        table_taken;
  logic [12:0] close_word;

  // The empty windows that one photon closes after its first share one entry,
  // because they take the same table and an entry each would fill the queue
  // and drop the photon's own events as late.
  assign merge_full = (queue_count == 3'(QUEUE)) & ~win_pop;
  assign merge_repeat = ev_close_repeat & newest_repeat & (queue_count != 3'd0)
                      & ~(win_pop & (queue_count == 3'd1));
  assign merge = take_close & (merge_full | merge_repeat);
  assign push = take_close & ~merge;
  assign close_word = filler ? write_word_next : write_word;

  always_comb begin
    for (int i = 0; i < QUEUE; i++) begin
      next_end_symbol[i] = queue_end_symbol[i];
      next_event_end[i] = queue_event_end[i];
      next_end_word[i] = queue_end_word[i];
      next_m[i] = queue_m[i];
      next_expand[i] = queue_expand[i];
      next_table[i] = queue_table[i];
      next_has_table[i] = queue_has_table[i];
      next_owed[i] = queue_owed[i];
    end
    next_count = queue_count;

    // merge into the newest
    for (int i = 0; i < QUEUE; i++) begin
      if (merge & (3'(i) == queue_count - 3'd1)) begin
        next_end_symbol[i] = ev_close_end;
        next_owed[i] = (queue_owed[i] == 5'd31) ? 5'd31 : queue_owed[i] + 5'd1;
      end
    end

    // table to the oldest window that waits for one
    table_taken = 1'b0;
    for (int i = 0; i < QUEUE; i++) begin
      if (tab_valid & ~table_taken & (3'(i) < queue_count) & (next_owed[i] != 5'd0)) begin
        table_taken = 1'b1;
        next_owed[i] = next_owed[i] - 5'd1;
        if (!queue_has_table[i]) begin
          next_table[i] = tab_value;
          next_has_table[i] = 1'b1;
        end
      end
    end

    // pop shifts the queue
    if (win_pop & (queue_count != 3'd0)) begin
      for (int i = 0; i < QUEUE - 1; i++) begin
        next_end_symbol[i] = next_end_symbol[i+1];
        next_event_end[i] = next_event_end[i+1];
        next_end_word[i] = next_end_word[i+1];
        next_m[i] = next_m[i+1];
        next_expand[i] = next_expand[i+1];
        next_table[i] = next_table[i+1];
        next_has_table[i] = next_has_table[i+1];
        next_owed[i] = next_owed[i+1];
      end
      next_count = queue_count - 3'd1;
    end

    // push after the pop
    if (push) begin
      for (int i = 0; i < QUEUE; i++) begin
        if (3'(i) == next_count) begin
          next_end_symbol[i] = ev_close_end;
          next_event_end[i] = ev_close_end[9:0];
          next_end_word[i] = close_word;
          next_m[i] = ev_close_m;
          next_expand[i] = ev_close_expand;
          next_table[i] = tab_value;
          next_has_table[i] = tab_valid & ~table_taken;
          next_owed[i] = (tab_valid & ~table_taken) ? 5'd0 : 5'd1;
        end
      end
      next_count = next_count + 3'd1;
    end
  end

  logic queue_clk;

  clock_gate u_queue_gate (
    .clk     (clk),
    .en      (take_close | tab_valid | win_pop | clear),
    .test_en (scan_en),
    .gclk    (queue_clk)
  );

  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
      closed_end_word <= '0;
      newest_repeat <= 1'b0;
    end else if (clear) begin
      queue_count <= '0;
      closed_end_word <= '0;
      newest_repeat <= 1'b0;
    end else begin
      queue_count <= next_count;
      if (push) begin
        closed_end_word <= close_word;
        newest_repeat <= ev_close_repeat;
      end
    end
  end

  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < QUEUE; i++) begin
        queue_has_table[i] <= 1'b0;
        queue_owed[i] <= '0;
      end
    end else begin
      for (int i = 0; i < QUEUE; i++) begin
        queue_has_table[i] <= next_has_table[i];
        queue_owed[i] <= next_owed[i];
      end
    end
  end

  always_ff @(posedge queue_clk) begin
    for (int i = 0; i < QUEUE; i++) begin
      queue_end_symbol[i] <= next_end_symbol[i];
      queue_event_end[i] <= next_event_end[i];
      queue_end_word[i] <= next_end_word[i];
      queue_m[i] <= next_m[i];
      queue_expand[i] <= next_expand[i];
      queue_table[i] <= next_table[i];
    end
  end

  // HEAD
  assign win_valid = queue_count != 3'd0;
  assign win_table_valid = queue_owed[0] == 5'd0;
  assign win_expand = queue_expand[0];
  assign win_m = queue_m[0];
  assign win_end_symbol = queue_end_symbol[0];
  assign win_event_end = queue_event_end[0];
  assign win_end_word = queue_end_word[0];
  assign win_table = queue_table[0];

endmodule
