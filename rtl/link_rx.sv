// Tag link receiver with pad capture, clock-crossing FIFO and epoch extension.
module link_rx (
  input  logic        tag_clk,
  input  logic        tag_rst_n,
  input  logic [1:0]  tag_kind,
  input  logic [23:0] tag_data,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        accept,      // link may take words
  input  logic        pop_ready,   // tracker takes the word on offer
  output logic        word_valid,  // a word is taken in this cycle
  output logic [1:0]  word_kind,
  output logic [39:0] word_time,
  output logic [7:0]  cfg_addr,
  output logic [15:0] cfg_data,
  output logic        rollover,
  output logic        link_drop,
  output logic        link_open    // read side takes words, READY status
);

  localparam int DEPTH = 16;
  localparam logic [1:0] KIND_IDLE = 2'd0;
  localparam logic [1:0] KIND_ROLLOVER = 2'd2;
  localparam logic [3:0] QUIET_CYCLES = 4'd15;

  function automatic logic [4:0] gray_to_binary(input logic [4:0] gray);
    logic [4:0] binary;
    for (int index = 0; index < 5; index++) begin
      binary[index] = ^(gray >> index);
    end
    return binary;
  endfunction

  // CROSSING SIGNALS
  logic       core_open;        // read side is tracking, core_clk
  logic       accept_tag;       // core_open in tag_clk
  logic       link_alive;       // write side out of reset, tag_clk
  logic       alive_core;       // link_alive in core_clk
  logic [4:0] write_gray;
  logic [4:0] write_gray_core;
  logic [4:0] read_gray;
  logic [4:0] read_gray_tag;
  logic [1:0] drop_gray;
  logic [1:0] drop_gray_core;

  // PAD CAPTURE
  logic [1:0]  capture_kind;
  logic [23:0] capture_data;

  always_ff @(posedge tag_clk or negedge tag_rst_n) begin
    if (!tag_rst_n) begin
      capture_kind <= KIND_IDLE;
      capture_data <= '0;
    end else begin
      capture_kind <= tag_kind;
      capture_data <= tag_data;
    end
  end

  // WRITE SIDE SYNCHRONIZERS
  logic tag_running;

  sync_2ff #(.WIDTH(1)) u_accept_sync (
    .clk   (tag_clk),
    .rst_n (tag_rst_n),
    .d     (core_open),
    .q     (accept_tag)
  );

  sync_2ff #(.WIDTH(5)) u_read_sync (
    .clk   (tag_clk),
    .rst_n (tag_rst_n),
    .d     (read_gray),
    .q     (read_gray_tag)
  );

  // The pointers clear two edges after tag_rst_n falls and not at once, so
  // the read side has dropped out of tracking before their jump arrives.
  logic live_request;

  sync_2ff #(.WIDTH(1)) u_running_sync (
    .clk   (tag_clk),
    .rst_n (1'b1),
    .d     (live_request),
    .q     (tag_running)
  );

  // WRITE CONTROL
  logic       take_word;
  logic       fifo_full;
  logic       write_word;
  logic       drop_word;
  logic [4:0] write_pointer;
  logic [4:0] write_next;
  logic       pointer_clk;

  assign take_word = accept_tag & link_alive & (capture_kind != KIND_IDLE);
  assign fifo_full = write_gray == {~read_gray_tag[4:3], read_gray_tag[2:0]};
  assign write_word = take_word & !fifo_full;
  assign drop_word = take_word & fifo_full;
  assign write_next = write_pointer + 5'd1;

  // Every gate is open during reset, so that the registers behind it take
  // their reset values also in a simulation that acts on clock edges only.
  clock_gate u_pointer_gate (
    .clk     (tag_clk),
    .en      (take_word | !tag_running | !link_alive | !tag_rst_n),
    .test_en (scan_en),
    .gclk    (pointer_clk)
  );

  always_ff @(posedge pointer_clk) begin
    if (!tag_running) begin
      write_pointer <= '0;
      write_gray <= '0;
      drop_gray <= '0;
    end else if (write_word) begin
      write_pointer <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end else if (drop_word) begin
      drop_gray <= {drop_gray[0], ~drop_gray[1]};
    end
  end

  always_ff @(posedge pointer_clk or negedge tag_rst_n) begin
    if (!tag_rst_n) begin
      live_request <= 1'b0;
      link_alive <= 1'b0;
    end else begin
      live_request <= 1'b1;
      link_alive <= tag_running;
    end
  end

  // STORAGE
  wire  [DEPTH-1:0][25:0] storage;  // one slice per entry
  logic [DEPTH-1:0]       entry_write;

  assign entry_write = write_word ? (DEPTH'(1) << write_pointer[3:0]) : '0;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        entry_clk;
    logic [25:0] word;

    clock_gate u_gate (
      .clk     (tag_clk),
      .en      (entry_write[entry]),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= {capture_kind, capture_data};
    end

    assign storage[entry] = word;
  end

  // READ SIDE SYNCHRONIZERS
  sync_2ff #(.WIDTH(5)) u_write_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (write_gray),
    .q     (write_gray_core)
  );

  sync_2ff #(.WIDTH(1)) u_alive_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (link_alive),
    .q     (alive_core)
  );

  sync_2ff #(.WIDTH(2)) u_drop_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (drop_gray),
    .q     (drop_gray_core)
  );

  // READ CONTROL
  logic        adopt;           // discard: read pointer follows write pointer
  logic        fifo_empty;
  logic        held;            // output register holds a word
  logic        transfer;
  logic        load;
  logic [4:0]  read_pointer;
  logic [4:0]  read_next;
  logic [4:0]  write_pointer_core;
  logic [25:0] head;
  logic [1:0]  head_kind;
  logic        head_rollover;
  logic        read_clk;

  assign adopt = !core_open | !alive_core;
  assign fifo_empty = read_gray == write_gray_core;
  assign transfer = held & pop_ready;
  assign load = (!held | pop_ready) & !fifo_empty & !adopt;
  assign read_next = read_pointer + 5'd1;
  assign write_pointer_core = gray_to_binary(write_gray_core);
  assign head = storage[read_pointer[3:0]];
  assign head_kind = head[25:24];
  assign head_rollover = head_kind == KIND_ROLLOVER;

  clock_gate u_read_gate (
    .clk     (clk),
    .en      (load | adopt | !rst_n),
    .test_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (adopt) begin
      read_pointer <= write_pointer_core;
      read_gray <= write_gray_core;
    end else begin
      read_pointer <= read_next;
      read_gray <= read_next ^ (read_next >> 1);
    end
  end

  // OPEN HANDSHAKE
  // After every close the read side keeps discarding for at least
  // QUIET_CYCLES cycles, long enough for words that the write side took
  // before it saw the close to reach this side and be dropped.
  logic       open_next;
  logic [3:0] quiet;
  logic [3:0] quiet_next;
  logic [1:0] drop_count_core;
  logic [1:0] drop_seen;
  logic       drop_pending;
  logic       control_clk;

  assign open_next = accept & alive_core & (core_open | (quiet == QUIET_CYCLES));
  assign drop_count_core = {drop_gray_core[1], ^drop_gray_core};
  assign drop_pending = drop_count_core != drop_seen;

  always_comb begin
    if (open_next | !alive_core) begin
      quiet_next = '0;
    end else if (quiet != QUIET_CYCLES) begin
      quiet_next = quiet + 4'd1;
    end else begin
      quiet_next = quiet;
    end
  end

  clock_gate u_control_gate (
    .clk     (clk),
    .en      (load | transfer | adopt | !accept | drop_pending | !rst_n),
    .test_en (scan_en),
    .gclk    (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      core_open <= 1'b0;
      quiet <= '0;
      held <= 1'b0;
      drop_seen <= '0;
    end else begin
      core_open <= open_next;
      quiet <= quiet_next;
      held <= load | (held & !pop_ready & !adopt);
      if (adopt) begin
        drop_seen <= drop_count_core;
      end else if (drop_pending) begin
        drop_seen <= drop_seen + 2'd1;
      end
    end
  end

  assign link_drop = drop_pending & !adopt;
  assign link_open = core_open;

  // WORD OUTPUT
  // The word on offer waits in the output register until the tracker takes
  // it. A rollover counts into the epoch when it is taken, and shows the new
  // epoch while it waits.
  logic [1:0]  out_kind;
  logic [23:0] out_data;
  logic        out_rollover;
  logic [15:0] epoch;
  logic [15:0] epoch_next;
  logic        output_clk;
  logic        epoch_clk;

  assign out_rollover = out_kind == KIND_ROLLOVER;
  assign epoch_next = epoch + 16'd1;

  clock_gate u_output_gate (
    .clk     (clk),
    .en      (load | !rst_n),
    .test_en (scan_en),
    .gclk    (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_kind <= KIND_IDLE;
      out_data <= '0;
    end else begin
      out_kind <= head_kind;
      out_data <= head_rollover ? 24'd0 : head[23:0];
    end
  end

  clock_gate u_epoch_gate (
    .clk     (clk),
    .en      ((transfer & out_rollover) | !rst_n),
    .test_en (scan_en),
    .gclk    (epoch_clk)
  );

  always_ff @(posedge epoch_clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch <= '0;
    end else begin
      epoch <= epoch_next;
    end
  end

  assign word_valid = transfer;
  assign word_kind = out_kind;
  assign word_time = {out_rollover ? epoch_next : epoch, out_data};
  assign cfg_addr = out_data[23:16];
  assign cfg_data = out_data[15:0];
  assign rollover = transfer & out_rollover;

endmodule
