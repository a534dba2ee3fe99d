// Symbol walk, slot counting and LLR lookup from the event ring to the link words.
module llr_expander #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         hold,
  input  logic         clear,

  // WINDOW HEAD FROM THE EVENT BUFFER
  input  logic         win_valid,
  input  logic         win_table_valid,
  input  logic         win_expand,
  input  logic [1:0]   win_m,
  input  logic [23:0]  win_end_symbol,
  input  logic [9:0]   win_event_end,
  input  logic [12:0]  win_end_word,
  input  logic [23:0]  win_table,
  output logic         win_pop,
  input  logic [12:0]  closed_end_word,
  output logic         release_word,
  output logic [5:0]   read_clk_en,

  // PORT B OF THE EVENT BANKS
  output logic [5:0]   bank_b_men,
  output logic [8:0]   bank_b_addr,
  input  logic [191:0] bank_b_rdata,   // bank k in bits 32k+31:32k

  // LINK WORDS TO THE TRANSMITTER
  output logic         word_valid,
  output logic [23:0]  word_data,
  output logic         word_sof,
  input  logic         word_ready,

  // STATUS
  output logic         late
);

  localparam int DEPTH = 3;              // counted symbols waiting for emission
  localparam int PARTS = 8 / LANES;      // emit cycles per link word
  localparam int GROUPS = 64 / LANES;    // emit cycles of a 64-slot symbol
  localparam int WIDTH = 3 * LANES;
  localparam logic [11:0] LAST_WORD = 12'd3071;

  // CLOCK GATE
  logic       gclk;
  logic       gate_en;
  logic [2:0] outstanding;
  logic       apply_active;
  logic       apply_push;
  logic       push_valid;
  logic [1:0] entries;
  logic       emit_valid;
  logic [2:0] reserved;

  assign gate_en = win_valid | clear | (outstanding != 3'd0) | apply_active | push_valid | (entries != 2'd0) | emit_valid | (reserved != 3'd0) | release_word | late;

  clock_gate u_gate (
    .clk     (clk),
    .en      (gate_en),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // READ ISSUE
  // Reads run ahead through every closed window, at most four words beyond the walk.
  logic [12:0] issue_word;
  logic [12:0] issue_word_next;
  logic        issue;
  logic        word_done;
  logic [5:0]  issue_bank;

  // hold covers the post-run clear (the sequencer raises it first and drops it a cycle after)
  assign issue = ~hold & (issue_word != closed_end_word) & (outstanding != 3'd4);
  assign issue_word_next = (issue_word[11:0] == LAST_WORD) ? {~issue_word[12], 12'd0} : issue_word + 13'd1;

  always_comb begin
    issue_bank = '0;
    for (int k = 0; k < 6; k++) begin
      issue_bank[k] = issue & (issue_word[11:9] == 3'(k));
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      issue_word <= '0;
      outstanding <= '0;
      bank_b_men <= '0;
    end else if (clear) begin
      issue_word <= '0;
      outstanding <= '0;
      bank_b_men <= '0;
    end else begin
      if (issue) begin
        issue_word <= issue_word_next;
      end
      outstanding <= outstanding + 3'(issue) - 3'(word_done);
      bank_b_men <= issue_bank;
    end
  end

  always_ff @(posedge gclk) begin
    bank_b_addr <= issue_word[8:0];
  end

  // READ RETURN
  // Bank data is valid two cycles after its MEN, so the select is delayed to match. A BIST run
  // removes the banks' select in the cycle in which the hold rises, so the read whose MEN is out
  // then returns the previous word and is dropped here.
  logic [5:0]  read_stage1;
  logic [5:0]  read_stage2;
  logic [31:0] read_data;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage1 <= '0;
      read_stage2 <= '0;
    end else if (clear) begin
      read_stage1 <= '0;
      read_stage2 <= '0;
    end else begin
      read_stage1 <= bank_b_men & {6{~hold}};
      read_stage2 <= read_stage1;
    end
  end

  assign read_clk_en = bank_b_men | read_stage1;

  always_comb begin
    read_data = '0;
    for (int k = 0; k < 6; k++) begin
      read_data = read_data | ({32{read_stage2[k]}} & bank_b_rdata[32*k +: 32]);
    end
  end

  logic        stored_valid;
  logic [31:0] stored_pair;
  logic        pair_load;
  logic        pair_valid;
  logic [31:0] pair;

  word_fifo #(
    .WIDTH     (32),
    .ADDR_BITS (2)
  ) u_words (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (clear),
    .push      (read_stage2 != 6'd0),
    .push_data (read_data),
    .pop       (pair_load),
    .valid     (stored_valid),
    .head      (stored_pair)
  );

  // PAIR REGISTER
  // The walk starts from this register, not from the FIFO's read multiplexer.
  assign pair_load = stored_valid & (~pair_valid | word_done);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else if (clear) begin
      pair_valid <= 1'b0;
    end else if (pair_load) begin
      pair_valid <= 1'b1;
    end else if (word_done) begin
      pair_valid <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (pair_load) begin
      pair <= stored_pair;
    end
  end

  // WALK STATE
  logic [12:0] consume_word;
  logic [12:0] consume_word_next;
  logic        half;
  logic [9:0]  symbol;       // low bits of the symbol being counted
  logic [23:0] symbol_next;
  logic        exhausted;
  logic        last;
  logic        can_push;
  logic        walk;
  logic        skip;
  logic        have_word;

  assign exhausted = consume_word == win_end_word;
  assign last = symbol_next == win_end_symbol;
  assign can_push = (3'(entries) + 3'(push_valid) + 3'(apply_push)) < 3'(DEPTH);
  assign walk = win_valid & win_expand & win_table_valid & can_push & ~hold;
  assign skip = win_valid & ~win_expand & ~hold;
  assign have_word = pair_valid & ~exhausted;
  assign consume_word_next = (consume_word[11:0] == LAST_WORD) ? {~consume_word[12], 12'd0} : consume_word + 13'd1;

  // EVENT CLASSES
  // An event is placed by its distance back from its window's own end. That is exact
  // for windows of up to 512 symbols, where a plain 9-bit difference would take a gap
  // of 256 symbols or more for a step back. A merged window holds no events beyond
  // its own end.
  logic [15:0] event_half  [2];
  logic        present     [2];
  logic        ignore      [2];
  logic        at_symbol   [2];
  logic        at_next     [2];
  logic        behind      [2];
  logic        behind_next [2];
  logic [8:0]  back_low    [2];
  logic [9:0]  back        [2];
  logic [9:0]  left;
  logic [9:0]  left_next;

  assign event_half[0] = half ? pair[31:16] : pair[15:0];
  assign event_half[1] = pair[31:16];
  assign present[0] = 1'b1;
  assign present[1] = ~half;
  assign left = win_event_end - symbol;
  assign left_next = left - 10'd1;

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      back_low[j] = win_event_end[8:0] - event_half[j][15:7];
      back[j] = {back_low[j] == 9'd0, back_low[j]};
      ignore[j] = event_half[j][6];
      at_symbol[j] = back[j] == left;
      at_next[j] = back[j] == left_next;
      behind[j] = back[j] > left;
      behind_next[j] = back[j] > left_next;
    end
  end

  // COUNT CONTROL
  // Each cycle takes up to two events and closes at most one symbol.
  logic push;
  logic late_now;
  logic used    [2];
  logic to_this [2];
  logic to_next [2];

  always_comb begin
    logic phase;
    logic stop;
    phase = 1'b0;
    stop = 1'b0;
    push = 1'b0;
    late_now = 1'b0;
    for (int j = 0; j < 2; j++) begin
      used[j] = 1'b0;
      to_this[j] = 1'b0;
      to_next[j] = 1'b0;
      if (walk & have_word & present[j] & ~stop) begin
        if (ignore[j]) begin
          used[j] = 1'b1;
        end else if (!phase) begin
          if (at_symbol[j]) begin
            used[j] = 1'b1;
            to_this[j] = 1'b1;
          end else if (behind[j] | last) begin
            used[j] = 1'b1;
            late_now = 1'b1;
            stop = 1'b1;
          end else begin
            push = 1'b1;
            phase = 1'b1;
            if (at_next[j]) begin
              used[j] = 1'b1;
              to_next[j] = 1'b1;
            end else begin
              stop = 1'b1;
            end
          end
        end else begin
          if (at_next[j]) begin
            used[j] = 1'b1;
            to_next[j] = 1'b1;
          end else if (behind_next[j]) begin
            used[j] = 1'b1;
            late_now = 1'b1;
            stop = 1'b1;
          end else begin
            stop = 1'b1;
          end
        end
      end
    end

    // empty symbols once the window's events are used up
    if (walk & exhausted) begin
      push = 1'b1;
    end
  end

  assign word_done = (skip & have_word) | (walk & have_word & used[0] & (half | used[1]));
  assign win_pop = (walk & exhausted & last) | (skip & exhausted & win_table_valid);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      consume_word <= '0;
      half <= 1'b0;
      symbol <= '0;
      symbol_next <= 24'd1;
      release_word <= 1'b0;
      late <= 1'b0;
    end else if (clear) begin
      consume_word <= '0;
      half <= 1'b0;
      symbol <= '0;
      symbol_next <= 24'd1;
      release_word <= 1'b0;
      late <= 1'b0;
    end else begin
      if (word_done) begin
        consume_word <= consume_word_next;
        half <= 1'b0;
      end else if (walk & have_word & used[0]) begin
        half <= 1'b1;
      end
      if (skip & exhausted & win_table_valid) begin
        symbol <= win_end_symbol[9:0];
        symbol_next <= win_end_symbol + 24'd1;
      end else if (push) begin
        symbol <= symbol_next[9:0];
        symbol_next <= symbol_next + 24'd1;
      end
      release_word <= word_done;
      late <= late_now;
    end
  end

  // COUNT COMMANDS
  // The walk decisions are registered and applied to the slot counts a cycle later,
  // which keeps the 64-slot fan-out out of the walk's own loop.
  logic        apply_this [2];
  logic        apply_next [2];
  logic [5:0]  apply_slot [2];
  logic [1:0]  apply_m;
  logic [23:0] apply_table;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      apply_push <= 1'b0;
      apply_active <= 1'b0;
      for (int j = 0; j < 2; j++) begin
        apply_this[j] <= 1'b0;
        apply_next[j] <= 1'b0;
      end
    end else if (clear) begin
      apply_push <= 1'b0;
      apply_active <= 1'b0;
      for (int j = 0; j < 2; j++) begin
        apply_this[j] <= 1'b0;
        apply_next[j] <= 1'b0;
      end
    end else begin
      apply_push <= push;
      apply_active <= push | to_this[0] | to_this[1] | to_next[0] | to_next[1];
      for (int j = 0; j < 2; j++) begin
        apply_this[j] <= to_this[j];
        apply_next[j] <= to_next[j];
      end
    end
  end

  always_ff @(posedge gclk) begin
    for (int j = 0; j < 2; j++) begin
      apply_slot[j] <= event_half[j][5:0];
    end
    apply_m <= win_m;
    apply_table <= win_table;
  end

  // SLOT COUNTS
  logic [63:0]  decode [2];
  logic [191:0] counts;
  logic [191:0] counts_sum;
  logic [191:0] counts_next;

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      decode[j] = 64'd1 << apply_slot[j];
    end
  end

  always_comb begin
    for (int s = 0; s < 64; s++) begin
      logic [1:0] add_this;
      logic [1:0] add_next;
      logic [3:0] sum;
      add_this = 2'(apply_this[0] & decode[0][s]) + 2'(apply_this[1] & decode[1][s]);
      add_next = 2'(apply_next[0] & decode[0][s]) + 2'(apply_next[1] & decode[1][s]);
      sum = 4'(counts[3*s +: 3]) + 4'(add_this);
      counts_sum[3*s +: 3] = sum[3] ? 3'd7 : sum[2:0];
      counts_next[3*s +: 3] = apply_push ? 3'(add_next) : counts_sum[3*s +: 3];
    end
  end

  logic count_clk;

  clock_gate u_count_gate (
    .clk     (clk),
    .en      (apply_active | clear),
    .test_en (scan_en),
    .gclk    (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      counts <= '0;
    end else if (clear) begin
      counts <= '0;
    end else begin
      counts <= counts_next;
    end
  end

  // STAGING
  // The closed symbol is staged for a cycle, so the queue entries load from registers.
  logic         stage_clk;
  logic [191:0] staged_counts;
  logic [1:0]   staged_m;
  logic [23:0]  staged_table;

  clock_gate u_stage_gate (
    .clk     (clk),
    .en      (apply_push),
    .test_en (scan_en),
    .gclk    (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    staged_counts <= counts_sum;
    staged_m <= apply_m;
    staged_table <= apply_table;
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      push_valid <= 1'b0;
    end else if (clear) begin
      push_valid <= 1'b0;
    end else begin
      push_valid <= apply_push;
    end
  end

  // COUNTED SYMBOL QUEUE
  logic [1:0]   head;
  logic [1:0]   tail;
  logic [191:0] entry_counts [DEPTH];
  logic [1:0]   entry_m      [DEPTH];
  logic [23:0]  entry_table  [DEPTH];
  logic         entry_pop;

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic         entry_clk;
    logic [191:0] stored_counts;
    logic [1:0]   stored_m;
    logic [23:0]  stored_table;

    clock_gate u_gate (
      .clk     (clk),
      .en      (push_valid & (tail == 2'(k))),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_counts <= staged_counts;
      stored_m <= staged_m;
      stored_table <= staged_table;
    end

    assign entry_counts[k] = stored_counts;
    assign entry_m[k] = stored_m;
    assign entry_table[k] = stored_table;
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      entries <= '0;
    end else if (clear) begin
      head <= '0;
      tail <= '0;
      entries <= '0;
    end else begin
      if (push_valid) begin
        tail <= (tail == 2'(DEPTH - 1)) ? 2'd0 : tail + 2'd1;
      end
      if (entry_pop) begin
        head <= (head == 2'(DEPTH - 1)) ? 2'd0 : head + 2'd1;
      end
      entries <= entries + 2'(push_valid) - 2'(entry_pop);
    end
  end

  // EMIT SELECT
  logic [3:0]       group;
  logic [3:0]       last_group;
  logic             starts_word;
  logic             emit;
  logic [191:0]     head_counts;
  logic [1:0]       head_m;
  logic [23:0]      head_table;
  logic [WIDTH-1:0] lane_counts;
  logic             link_take;

  always_comb begin
    head_counts = entry_counts[0];
    head_m = entry_m[0];
    head_table = entry_table[0];
    for (int k = 1; k < DEPTH; k++) begin
      if (head == 2'(k)) begin
        head_counts = entry_counts[k];
        head_m = entry_m[k];
        head_table = entry_table[k];
      end
    end
  end

  always_comb begin
    lane_counts = head_counts[WIDTH-1:0];
    for (int g = 1; g < GROUPS; g++) begin
      if (group == 4'(g)) begin
        lane_counts = head_counts[WIDTH*g +: WIDTH];
      end
    end
  end

  assign last_group = 4'((16 << head_m) / LANES - 1);
  assign starts_word = 4'(group % 4'(PARTS)) == 4'd0;
  // During a hold the symbol that has begun on the link is finished and no other
  // one starts, which leaves the link at a symbol boundary for the BIST clear.
  assign emit = (entries != 2'd0) & ~clear & (~starts_word | (reserved != 3'd4)) & ~(hold & (group == 4'd0));
  assign entry_pop = emit & (group == last_group);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      group <= '0;
      reserved <= '0;
      emit_valid <= 1'b0;
    end else if (clear) begin
      group <= '0;
      reserved <= '0;
      emit_valid <= 1'b0;
    end else begin
      if (emit) begin
        group <= entry_pop ? 4'd0 : group + 4'd1;
      end
      reserved <= reserved + 3'(emit & starts_word) - 3'(link_take);
      emit_valid <= emit;
    end
  end

  // LOOKUP
  logic [WIDTH-1:0] emit_counts;
  logic [23:0]      emit_table;
  logic             emit_sof;
  logic [WIDTH-1:0] lane_llrs;

  always_ff @(posedge gclk) begin
    emit_counts <= lane_counts;
    emit_table <= head_table;
    emit_sof <= group < 4'(PARTS);
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_llrs[3*l +: 3] = emit_table[3*emit_counts[3*l +: 3] +: 3];
    end
  end

  // PACKING
  logic        link_push;
  logic [24:0] link_data;

  if (PARTS == 1) begin : g_whole
    assign link_push = emit_valid;
    assign link_data = {emit_sof, lane_llrs};
  end else begin : g_parts
    logic                emit_ends_word;
    logic [24-WIDTH-1:0] low_part;
    logic [24-WIDTH-1:0] low_part_next;

    always_ff @(posedge gclk) begin
      emit_ends_word <= 4'(group % 4'(PARTS)) == 4'(PARTS - 1);
    end

    if (PARTS == 2) begin : g_two
      assign low_part_next = lane_llrs;
    end else begin : g_more
      assign low_part_next = {lane_llrs, low_part[24-WIDTH-1:WIDTH]};
    end

    always_ff @(posedge gclk) begin
      if (emit_valid & ~emit_ends_word) begin
        low_part <= low_part_next;
      end
    end

    assign link_push = emit_valid & emit_ends_word;
    assign link_data = {emit_sof, lane_llrs, low_part};
  end

  // LINK WORD FIFO
  logic [24:0] link_head;

  word_fifo #(
    .WIDTH     (25),
    .ADDR_BITS (2)
  ) u_link (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (clear),
    .push      (link_push),
    .push_data (link_data),
    .pop       (word_ready),
    .valid     (word_valid),
    .head      (link_head)
  );

  assign link_take = word_valid & word_ready;
  assign word_sof = link_head[24];
  assign word_data = link_head[23:0];

endmodule
