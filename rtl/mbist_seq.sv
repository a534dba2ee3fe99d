// March C- sequencer that tests all eight macros in parallel through their BIST ports.
module mbist_seq (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  // TAP request, a level in the tck domain
  input  logic       tap_req,
  output logic       tap_ack,

  // status
  output logic       busy,
  output logic       done,
  output logic       fail,
  output logic [7:0] fail_map,
  input  logic [7:0] fail_in,

  // broadcast to the collars
  output logic       bist_active,
  output logic       bist_clear,
  output logic       bist_en,
  output logic       bist_men,
  output logic       bist_wen,
  output logic       bist_ren,
  output logic       bist_port,
  output logic [8:0] bist_addr,
  output logic       bist_data,
  output logic       bist_checker,
  output logic       bist_check,

  // functional units
  output logic       func_hold,
  output logic       post_clear
);

  // REQUEST
  logic       req_sync;
  logic       req_seen;
  logic [1:0] settle;       // cycles since rst_n, up to 3
  logic       settled;

  sync_2ff u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (tap_req),
    .q     (req_sync)
  );

  // The TAP can hold its request across rst_n while TCK is stopped. The level that the synchronizer
  // shows in the first cycles after the release is therefore taken as seen, so it starts no run.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_seen <= 1'b0;
      settle <= '0;
    end else begin
      req_seen <= req_sync;
      if (!settled) begin
        settle <= settle + 2'd1;
      end
    end
  end

  assign settled = settle == 2'd3;

  assign tap_ack = req_sync;

  // STATE
  localparam logic [2:0] IDLE  = 3'd0;
  localparam logic [2:0] ENTER = 3'd1;
  localparam logic [2:0] RUN   = 3'd2;
  localparam logic [2:0] DRAIN = 3'd3;
  localparam logic [2:0] POST  = 3'd4;

  logic [2:0] phase;
  logic [1:0] step;
  logic       background;
  logic [2:0] element;
  logic       second_op;
  logic [8:0] address;
  logic       start;
  logic       hold;           // phase != IDLE, from its own flop

  assign start = req_sync & ~req_seen & settled & (phase == IDLE);

  // CLOCK GATE
  logic gclk;

  clock_gate u_gate (
    .clk     (clk),
    .en      (start | (phase != IDLE)),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // ELEMENT DECODE
  // Elements 1 to 4 read and then write each word; reads and writes alternate between the ports.
  logic two_ops;
  logic is_write;
  logic descending;
  logic last_address;
  logic last_op;
  logic last_element;
  logic [8:0] first_address;

  assign two_ops = (element != 3'd0) & (element != 3'd5);
  assign is_write = (element == 3'd0) | (two_ops & second_op);
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign last_address = descending ? (address == 9'd0) : (address == 9'd511);
  assign last_op = ~two_ops | second_op;
  assign last_element = element == 3'd5;
  assign first_address = (element == 3'd2) | (element == 3'd3) ? 9'd511 : 9'd0;

  // SEQUENCE
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      hold <= 1'b0;
      step <= '0;
      bist_en <= 1'b0;
      background <= 1'b0;
      element <= '0;
      second_op <= 1'b0;
      address <= '0;
    end else begin
      case (phase)
        IDLE: begin
          if (start) begin
            phase <= ENTER;
            hold <= 1'b1;
            step <= '0;
          end
        end
        ENTER: begin
          step <= step + 2'd1;
          if (step == 2'd0) begin
            bist_en <= 1'b1;
          end
          if (step == 2'd1) begin
            phase <= RUN;
            background <= 1'b0;
            element <= '0;
            second_op <= 1'b0;
            address <= '0;
          end
        end
        RUN: begin
          if (!last_op) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;
            if (!last_address) begin
              address <= descending ? address - 9'd1 : address + 9'd1;
            end else if (!last_element) begin
              element <= element + 3'd1;
              address <= first_address;
            end else if (!background) begin
              background <= 1'b1;
              element <= '0;
              address <= '0;
            end else begin
              phase <= DRAIN;
              step <= '0;
            end
          end
        end
        DRAIN: begin
          step <= step + 2'd1;
          if (step == 2'd0) begin
            bist_en <= 1'b0;
          end
          if (step == 2'd3) begin
            phase <= POST;
          end
        end
        POST: begin
          step <= step + 2'd1;
          if (step == 2'd1) begin
            phase <= IDLE;
            hold <= 1'b0;
          end
        end
        default: begin
          phase <= IDLE;
          hold <= 1'b0;
        end
      endcase
    end
  end

  // RESULT
  // The last read reaches the sticky flags three cycles after it leaves, so they are taken at the end of the drain.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      fail <= 1'b0;
      fail_map <= '0;
    end else if (start) begin
      done <= 1'b0;
      fail <= 1'b0;
      fail_map <= '0;
    end else if ((phase == DRAIN) && (step == 2'd3)) begin
      done <= 1'b1;
      fail <= |fail_in;
      fail_map <= fail_in;
    end
  end

  // BROADCAST
  logic running;

  assign running = phase == RUN;
  assign busy = (phase == ENTER) | running | (phase == DRAIN);
  assign bist_active = busy;
  assign bist_clear = (phase == ENTER) & (step == 2'd0);
  assign bist_men = running;
  assign bist_wen = running & is_write;
  assign bist_ren = running & ~is_write;
  assign bist_check = running & ~is_write;
  assign bist_addr = address;
  assign bist_checker = background;
  assign bist_data = is_write ? ((element == 3'd1) | (element == 3'd3)) : ((element == 3'd2) | (element == 3'd4));
  assign bist_port = is_write ? ((element == 3'd1) | (element == 3'd3)) : (element != 3'd1) & (element != 3'd3);

  // FUNCTIONAL HOLD
  // The hold lasts one cycle past the clear request, so the clear is busy before READY can rise. It comes
  // straight from a flop because it fans out across the tracker and the estimator.
  assign func_hold = hold;
  assign post_clear = (phase == POST) & (step == 2'd0);

endmodule
