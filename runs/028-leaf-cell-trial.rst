Tree-stage trial: sg13g2_buf_8 for the leaf level, on run 027's placement
=========================================================================

Run 028 ran the tree stage of commit 5bb84ac's flow (the same as commit 9cca12c's) on run 027's placed database, in a copy of its build, at eight threads, with one change on make's command line: CLOCK_LEAF_CELL=sg13g2_buf_8 instead of sg13g2_buf_4 for the leaf level for the whole branch. The question was whether the spread of registers inside one gated branch, which raised run 027's core_clk skew to 0.530 ns at slow on the final database (record 'Make signoff of commit 9cca12c from a clean clone'), comes from the weak drive of the level's cells. The tree stage took 21 minutes; clock figures are from scripts/clock_cost.tcl (what ``make clock-cost`` runs; run 024's tree-stage database read the same way) and the stage's own branch tables, at slow on placement parasitics.

========================================= ================== ================ =================
figure (tree stage, placement parasitics) run 024 (no level) run 027 (buf_4)  run 028 (buf_8)
========================================= ================== ================ =================
core_clk skew at slow after repair        0.394 ns           0.474 ns         0.459 ns
largest spread inside one branch          0.295 ns           0.424 ns         0.401 ns
register clock pins over 0.15 ns at slow  542                235              39
worst register clock-pin slew at slow     0.560 ns           0.209 ns         0.188 ns
clock cells below the gates, slow         31.09 mW           33.08 mW         35.38 mW
setup WNS / TNS after the stage           -0.58 / -8.38 ns   -0.53 / -2.01 ns -0.67 / -18.29 ns
hold WNS after the stage                  -0.64 ns           -1.48 ns         -1.48 ns
design area after the stage               2,513,639 um2      2,537,865 um2    2,541,628 um2
========================================= ================== ================ =================

The branch with the largest spread is u_core.u_tracker.u_s3_gate in both runs with the level (the estimator's output gate in run 024). The stronger cell takes the slew down on estimates, but leaves the spread inside the branch within 0.023 ns of what it was, and costs 2.3 mW of clock-cell power below the gates at slow, area and setup. The spread therefore does not come from the drive of the level's cells. Nor does it come from the kind of leaf, as far as run 027's final database shows: with sign-off's slow extraction, the latest register behind each of the level's 965 buffers that clock registers, grouped by gated branch, puts the buffers of split leaves (441) on average 0.025 ns after those of whole leaves (524) over the 36 branches that have both (from -0.047 to +0.170 ns); in u_core.u_tracker.s3_clk's branch, 0.378 ns from first to last, the two kinds average 4.200 and 4.219 ns. The spread lies between leaves of either kind, and its cause was not found (ad-hoc scripts, not in the repository).

Decision: CLOCK_LEAF_CELL stays sg13g2_buf_4. A balance of the leaf buffers inside each branch on sign-off's extraction would take the spread out whatever its cause (the ECO balance adds stages in front of gates only); it is not in the flow and was not tried. Only the tree stage ran; no later stage and no sign-off.
