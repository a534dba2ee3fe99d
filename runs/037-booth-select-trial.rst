Trial: Booth digit selects of the fold registered in stage 1
============================================================

Run 037 is a trial of one RTL change on commit 7adca5c, in a clone of its own at twelve threads (``make cts`` and then ``make route``, started at 06:59 beside run 036 and the CI dry run, so that its stage times are not its own): the fold multiplier's Booth digit selects (one, two and negate for each of the 17 radix-4 digits of the offset) are formed in stage 1 from the offset and registered with it, so that the multiplier in stage 2 takes them from 51 new flops instead of from an sg13g2_xor2_1 and an and-or term behind s1_offset. The change belongs to no commit; its patch is at the end of this record, so that the trial can be repeated. The question was how much of the fold's stage-2 miss of run 036's tree stage (-2.139 ns at s2_rows[20], 1.66 ns of it in the xor2_1 of a digit select driving 0.143 pF) the change takes out, and what it costs stage 1.

Function
--------

The bench as sign-off runs it (``signoff run signoff/bulkhead.toml --only lock,design,bench``, three threads) passed 17 of 17 items on the changed RTL in 501 s. No formal equivalence with the unchanged RTL was run. The mutant draw, coverage and gate-level simulation were not run on it.

Stages
------

============================== =================== ==========================================================
stage                          end (2027-01-01)    figures
============================== =================== ==========================================================
synthesis, floorplan, grid     07:01               56.7% at the floorplan (cells 1,118,570 um2; run 036: 1,116,685 um2)
placement, scan, legalizing    07:33               -7.78 ns unsized (TNS -7,841.35 ns; run 036: -6.09 ns, -5,538.54 ns), 2,465,447 um2 (59%)
tree                           08:00               -1.27 ns (TNS -23.65 ns; run 036: -2.14 ns, -155.82 ns), hold 0.00 ns; 938 hold buffers (run 036: 918); 2,666,056 um2 (64%)
global route                   09:03               no overflow; global-route parasitics -5.433 ns (231 endpoints, TNS -184.3 ns) before setup repair and -3.515 ns (14 endpoints, TNS -7.4 ns, worst u_core.u_tracker.s2_rows[162]) after it (run 036: -6.592 ns, 811 endpoints, -1,153.6 ns; -2.893 ns, 629 endpoints, -661.9 ns, worst u_core.u_events.queue_table[2][13]); the stage's closing report -2.19 ns (TNS -3.12 ns), hold -0.72 ns (run 036: -1.54 ns, -132.30 ns, -0.26 ns); 2,677,077 um2
============================== =================== ==========================================================

Worst paths at the tree stage
-----------------------------

Both tree-stage databases were read the same way (placement estimates, propagated clocks, slow, flow SDC):

========================================= ============ ============
endpoints                                 run 036      run 037
========================================= ============ ============
fold stage 2 (s2_rows)                    -2.139 ns    -0.288 ns
fold stage 3 (s3 registers)               -0.145 ns    +0.016 ns
stage 1 digit selects (s1_select)         --           +0.178 ns
loop update symbol start (ref_start)      -1.369 ns    not in 400
event buffer queue table                  -1.076 ns    -0.062 ns
worst of the design                       -2.139 ns    -1.268 ns
========================================= ============ ============

The worst stage-2 path of run 037 starts at the registered select s1_select[36], whose sg13g2_sdfrbpq_2 drives a fanout tree of sg13g2_buf_16; an sg13g2_nor2b_2 (0.171 pF, 1.10 ns), an sg13g2_a22oi_1 (0.134 pF, 1.16 ns) and an sg13g2_xnor2_1 (0.135 pF, 1.39 ns) on it still drive long wires. The worst of the design is now u_core.u_tracker.track_r[33] (-1.268 ns), then s4_error_period_sum and s1_kind (-0.79 ns); ref_start is not among the 400 worst endpoints.

The symbol start and the queue table are not on the changed logic: their gain comes from a different placement of the whole design, which any change of the netlist gives at this thread count. The fold's gain is partly of that kind too; the 1.66 ns of the removed digit-select gate is the part that the change itself takes out.

Outcome
-------

Registered digit selects take the fold's stage 2 from the top of the tree stage's list with the loop latency unchanged (the selects are formed in the same stage-1 cycle as the offset) and leave stage 1 with 0.178 ns of slack; the endpoints below zero after the global route's repair fall from 629 to 14, but the worst of them is still the fold's stage 2, bound by gates of one drive strength over long wires. The change is a candidate for the next run of the flow, together with a compact placement of the fold; it is not in the RTL.

Not done
--------

Detailed routing started, beside run 036's routing at lower priority, and was stopped in its first iteration after 35 minutes, so that run 036 could finish in the time left; the ECO stage, the GDS and sign-off were not run. With no routed database, how much of the gain holds on sign-off's extraction is not known: the global route's own parasitics still read the fold's stage 2 worst (-3.515 ns after repair), with far fewer endpoints below zero than in run 036. Formal equivalence, the mutant draw, coverage and gate-level simulation were not run on the changed RTL.

Patch
-----

The change against commit 7adca5c::

   diff --git a/rtl/booth_multiplier.sv b/rtl/booth_multiplier.sv
   index de09891..1853e6d 100644
   --- a/rtl/booth_multiplier.sv
   +++ b/rtl/booth_multiplier.sv
   @@ -3,9 +3,11 @@ module booth_multiplier #(
      parameter int AW = 16,            // signed multiplier a
      parameter int BW = 32,            // unsigned multiplicand b
      parameter int PW = 48,            // result width, at least AW + BW
   -  parameter int LEFT = 2            // rows left unreduced, sum row first
   +  parameter int LEFT = 2,           // rows left unreduced, sum row first
   +  parameter bit ENCODED = 1'b0      // digit selects come in on sel, registered
    ) (
      input  logic [AW-1:0]      a,
   +  input  logic [3*((AW+1)/2)-1:0] sel,   // {neg, two, one} per digit, when ENCODED
      input  logic [BW-1:0]      b,
      input  logic [PW-1:0]      addend,
      output logic [LEFT*PW-1:0] reduced
   @@ -37,11 +39,17 @@ module booth_multiplier #(
        logic [PW-1:0] extension;
    
        assign triple = a_ext[2*j+2:2*j];
   -    assign one = triple[1] ^ triple[0];
   -    assign two = (triple[2] & ~triple[1] & ~triple[0]) | (~triple[2] & triple[1] & triple[0]);
   +    if (ENCODED) begin : g_registered
   +      assign one = sel[3*j];
   +      assign two = sel[3*j+1];
   +      assign negate[j] = sel[3*j+2];
   +    end else begin : g_local
   +      assign one = triple[1] ^ triple[0];
   +      assign two = (triple[2] & ~triple[1] & ~triple[0]) | (~triple[2] & triple[1] & triple[0]);
   +      assign negate[j] = triple[2];
   +    end
        assign magnitude = one ? {1'b0, b} : (two ? {b, 1'b0} : '0);
   -    assign value = triple[2] ? ~{1'b0, magnitude} : {1'b0, magnitude};
   -    assign negate[j] = triple[2];
   +    assign value = negate[j] ? ~{1'b0, magnitude} : {1'b0, magnitude};
    
        if (j == 0) begin : g_first
          assign pattern = {~value[BW+1], value[BW+1], value[BW+1], value[BW:0]};
   diff --git a/rtl/slot_tracker.sv b/rtl/slot_tracker.sv
   index f8ce84a..8233708 100644
   --- a/rtl/slot_tracker.sv
   +++ b/rtl/slot_tracker.sv
   @@ -186,6 +186,7 @@ module slot_tracker (
      // PIPELINE STAGE REGISTERS
      logic [1:0]  s1_kind;
      logic [32:0] s1_offset;
   +  logic [50:0] s1_select;           // Booth digit selects of the offset, {neg, two, one} per digit
      logic [33:0] s1_reciprocal;       // Racc >> 16, R less its rounding bit
      logic        s1_round;            // Racc[15]
      logic [23:0] s1_symbol;
   @@ -354,6 +355,17 @@ module slot_tracker (
      assign in_range = high_zero | high_ones;
      assign restart_start = {fold_time, 16'h0000} - {29'd0, period[31:5]};
    
   +  // Booth digit selects of the offset, registered with it.
   +  logic [50:0] select;
   +  logic [34:0] offset_ext;
   +  assign offset_ext = {offset[32], offset, 1'b0};
   +  for (genvar j = 0; j < 17; j++) begin : g_select
   +    assign select[3*j]   = offset_ext[2*j+1] ^ offset_ext[2*j];
   +    assign select[3*j+1] = (offset_ext[2*j+2] & ~offset_ext[2*j+1] & ~offset_ext[2*j])
   +                         | (~offset_ext[2*j+2] & offset_ext[2*j+1] & offset_ext[2*j]);
   +    assign select[3*j+2] = offset_ext[2*j+2];
   +  end
   +
      always_comb begin
        s1_kind_next = EMPTY;
        if (grid_insert) begin
   @@ -372,9 +384,11 @@ module slot_tracker (
        .AW   (33),
        .BW   (34),
        .PW   (67),
   -    .LEFT (4)
   +    .LEFT (4),
   +    .ENCODED (1'b1)
      ) u_fold_multiplier (
        .a      (s1_offset),
   +    .sel    (s1_select),
        .b      (s1_reciprocal),
        .addend (s1_round ? 67'($signed(s1_offset)) : 67'd0),
        .reduced (fold_rows)
   @@ -465,6 +479,7 @@ module slot_tracker (
        .PW (48)
      ) u_error_period (
        .a      (period_factor),
   +    .sel    ('0),
        .b      (s3_period),
        .addend (48'd0),
        .reduced ({error_period_carry, error_period_sum})
   @@ -476,6 +491,7 @@ module slot_tracker (
        .PW (50)
      ) u_error_reciprocal (
        .a      (error),
   +    .sel    ('0),
        .b      (s3_reciprocal),
        .addend (s3_round ? 50'($signed(error)) : 50'd0),
        .reduced ({error_reciprocal_carry, error_reciprocal_sum})
   @@ -499,6 +515,7 @@ module slot_tracker (
        .PW (58)
      ) u_symbol_start (
        .a      (s4_symbols5),
   +    .sel    ('0),
        .b      (s4_period),
        .addend (start_addend),
        .reduced ({start_carry, start_sum})
   @@ -1336,6 +1353,7 @@ module slot_tracker (
      // stage 1
      always_ff @(posedge s1_clk) begin
        s1_offset <= offset;
   +    s1_select <= select;
        s1_reciprocal <= racc[49:16];
        s1_round <= racc[15];
        s1_symbol <= ref_symbol;
