Designed core_clk tree, electrical margins and ECO rounds on the post-freeze RTL
==============================================================================

Run: ``make place cts THREADS=8`` at commit 59e5422's flow (its clock-tree, electrical and ECO scripts, the outline fixed at freeze, tdo at 5 pF) on the post-freeze RTL of commit 6dc8c7c, in the main checkout. The placed and tree databases were then copied into a clone of commit 59e5422 and ``make signoff THREADS=8`` went on from global routing. Global routing ran three ways (010, 010b and 010c below); 010c, with commit a7befbe's global-route settings and ``ECO_ROUNDS=1``, went on to the end. The RTL of commits c1e96da (MBIST hold flop), ebebf3d and 5d1fa13 (estimator arrays) and the grid, parasitics and fill commits after 59e5422 are not in this run, except that 010c's GDS stage has the fill of commits 34b8bd8 and 9c5c50b.

The committed picture runs/units.png is run 010's placement, each unit in its own colour.

Changes since run 009
---------------------

- Clock: gate clones toward the registers, a chain of buffers in front of every gated branch to raise it to the latest branch's insertion at slow, a second balancing on the legal placement, and the tree's cells fixed from then on (doc/floorplan.rst, Clock trees).
- Electrical repair with 25% slew and 20% capacitance margin at placement, detailed placement and after the tree.
- ECO rounds that are each extracted by sign-off and timed again, and stop when a round no longer improves.
- The outline is the freeze outline, not derived from the cell area; tdo carries 5 pF.

Stages
------

================= ======= ===================================================================================
stage             ended   result
================= ======= ===================================================================================
synthesis         02:52   46,948 cells (run 009: 46,981)
floorplan, grid   02:53   core 1,871.52 x 2,237.76 um, die 2,652 x 3,020 um at 52.0% (924,845 um2 of cells);
                          8,142 scan flops; 7,214 tie cells
global placement  03:16   -3.66 ns unsized (TNS -1,650.9 ns); electrical repair with margin inserted 5,284
                          buffers in 2,849 nets
scan, detail      03:17   8,142 flops in 24 chains; 2,243,617 um2, 54%
tree              03:39   87 gates and 76 clones; 1,026 chain stages; core_clk skew 2.165 ns before
                          balancing and 0.236 ns after the repairs, at slow with placement parasitics;
                          -1.29 ns (TNS -80.6 ns), hold +0.04 ns; 247 rebuffer links removed; 964 hold
                          buffers (run 009: 1,919); 2,407,729 um2, 57%
global route 010  --      stopped at 04:54 by hand: electrical repair with 25% and 20% margin on global
                          routes still inserting repeaters after 72 minutes
global route 010b --      stopped at 05:01 by hand: the same repair without margin still running after
                          15 minutes
global route 010c 06:37   commit a7befbe (no electrical repair on global routes), then commit 643f0e3 after
                          the first attempt crashed in remove_buffers (dbNet::destroy) when it removed
                          rebuffer chains after 40 minutes of setup repair; -3.35 ns before repair (TNS
                          -1,094.4 ns), -1.96 ns after (TNS -727.8 ns), hold -0.54 ns; 410 buffers, 530
                          resized; no overflow (Metal2 40.3% used); antennas 387 to 0 in three rounds;
                          2,420,523 um2, 58%
================= ======= ===================================================================================

Clock tree
----------

Before balancing, TritonCTS's own tree on the cloned gates put the registers between 1.878 and 4.042 ns at slow; the registers above the gates (reset and link synchronizers) came first at 1.9 to 2.0 ns, and the histogram and tracker stage branches last. After balancing, legalizing and the repairs they lie between 3.902 and 4.138 ns, and the macros' clock pins between 3.728 and 3.899 ns, 0.17 ns at most ahead of the registers. runs/010-clock-branches.txt gives the insertion of every branch before and after; run 009's tree spread from 1.49 to 4.17 ns (2.68 ns of skew at slow on the final database).

The first legalizing of the chain stages, stacked at their gates, moved branches by up to 1.1 ns (5.179 ns at the latest register). The second balancing removed 63 stages and added 15, and the third changed one, which gave 0.237 ns; from there on the tree's cells are fixed and the repairs moved only logic.

Balancing costs setup through the derates. Every branch now has its own chain below the gates' common trunk, so a path between two branches sees 5% of two separate 2 to 2.5 ns insertions that clock reconvergence pessimism removal does not give back. The worst path after the tree (u_core.u_tracker.racc[1] to racc[46], -1.295 ns) has its launch clock at 4.124 ns and its capture clock at 3.596 ns with 0.176 ns of pessimism removed:

::

    4.124    4.124   clock network delay (propagated)
    0.450    4.574 ^ u_core.u_tracker.racc[1]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_2)
    ...      (30 levels of a221oi_1 and o21ai_1: the 50-bit racc step as a ripple chain)
            13.140   data arrival time
    3.596   12.276   clock network delay (propagated)
    0.176   12.192   clock reconvergence pessimism
            -1.295   slack (VIOLATED)

The failing path families after the tree, at slow with placement parasitics, are all in the tracker but one: racc to racc (-1.295 ns, 12 endpoints), ref_start to pace_target (-0.934 ns), u_tap.reg_addr to u_regs.reg_hold (-0.783 ns, behind four delay cells that hold repair put on the TAP crossing), track_p to racc and track_p (-0.676 and -0.580 ns), the estimator's guard_sum to its table (-0.564 ns) and symbol to close_count and the window registers (-0.401 ns). Synthesizing the tracker alone with the flow's script showed the cause of the adder families: the delay-driven ABC mapping folds the Kogge-Stone carry trees back into ripple chains, since without wires a chain meets its target at less area (racc to racc 5.70 ns of logic at slow, 2.95 ns with the trees' outputs kept).

Global routing
--------------

Electrical repair on global routes inserts one repeater at a time and reroutes its nets globally before the next. The first attempt, with the placement stages' margins, was still inside its first repair_design 72 minutes after the stage started (the stack showed RepairDesign::makeRepeater under GlobalRouter::updateDirtyRoutes), and a second attempt with no margin had not left it after 15 minutes. The tree stage repairs with margin on placement parasitics, and the ECO rounds repair on sign-off's extraction, so electrical repair on global routes is now off by default (GRT_ELECTRICAL). The setup repair that followed crashed when the flow removed the rebuffer chains that repair_timing had strung:

::

    5# rsz::UnbufferMove::removeBuffer(sta::Instance*)
    6# rsz::Resizer::removeBuffers(...)
    7# rsz::remove_buffers_cmd(...)

Setup repair on global routes now leaves those chains in place. Run 010c's global route read -3.35 ns before repair, 2 ns below the tree stage's -1.29 ns; the estimate on global routes is pessimistic here, and with the platform's RC it routes clock nets with signal parasitics (doc/parasitics.rst).

Detailed routing and the routed database on sign-off's extraction
------------------------------------------------------------------

Run 010c routed from 06:43 to 07:47 on eight threads: no violation after 16 iterations, 5,743,892 um of wire and 492,430 vias, then two antenna rounds (53 nets, then 4) with a detailed route each, and no antenna violation left.

The ECO stage first times the routed database on sign-off's own extraction (flow/eco_rounds.sh):

::

    ECO 5_2_route on sign-off's extraction: setup WNS -5.6419 ns TNS -2651.5077 ns, hold WNS -0.4165 ns TNS -11.5909 ns

Global routing had read -1.96 ns after its repair. The gap is electrical: with electrical repair off on global routes, nothing repaired the nets that setup repair had changed there, and the extracted database has 312 slew pins over their limit (besides the 27 LLR and tdo pads, which sign-off holds to their tables' range instead) and 111 capacitance pins, with slews of up to 6.4 ns (_70752_/A, _70726_/Y). Run 009, which repaired slew and capacitance on global routes without margin, had 207 slew and 59 capacitance pins at sign-off. Electrical repair must therefore follow setup repair on global routes; to keep its cost, it should run on placement parasitics there, since every repeater on global-route parasitics reroutes its nets first (next run).

The ECO round (repair on sign-off's extraction, reroute, then sign-off's extraction again) was still running when this record was written; its electrical repair cannot insert buffers on extracted parasitics (RSZ-0075), so it can only resize the drivers of those nets.

check-clocks on the tree database
---------------------------------

check-clocks at slow on the tree stage's database, with placement parasitics (no extraction exists for it), reads core_clk skew 0.264 ns (limit 0.40 ns), the macros at most 0.173 ns ahead of the registers, and fails the tag capture branch: 0.685 ns below the tag_clk pad against 0.6 ns (run 009's final database, extracted: 0.410 ns). On a copy with eight buffers in front of u_core.u_regs.u_hold_gate the skew item fails at 0.996 ns. The first attempt at these figures showed that the fitted RC settings, sourced at the check's top level, had replaced its corner variable, so that a slow run was reported and judged as fast and no item was judged; the settings now run in a procedure of their own (commit a0e13f3).
