Fitted RC, the new grid and kept carry trees, through the tree stage
=====================================================================

Two runs judged the changes after run 010 at placement and after the tree, each with ``make cts THREADS=4`` in a clean clone, and were then stopped by hand, since global routing had not yet been settled (run 010).

- Run 011: commit 66da8ab. The RTL has the MBIST hold flop (c1e96da); the grid has the rail-end straps and the wider VSS pad links (c06c64c); every stage estimates with the RC fitted to sign-off's extraction (flow/rc.tcl).
- Run 012: commit a7befbe with the tracker's period floor tested beside its sum (495481b) and the Kogge-Stone carry trees kept through ABC (5594ea7), which is the repository's state from commit 5594ea7 on. The RTL also has the estimator's packed arrays (ebebf3d, 5d1fa13).

Results
-------

======================== ================== ================== ==================
figure                   run 010 (59e5422)  run 011 (66da8ab)  run 012 (5594ea7)
======================== ================== ================== ==================
cells after synthesis    46,948             46,997             56,741
utilization, floorplan   52.0%              52.0%              53.9%
placed WNS, unsized      -3.66 ns           -5.17 ns           -5.06 ns
placed TNS               -1,650.9 ns        -4,110.4 ns        -4,111.0 ns
skew before balancing    2.165 ns           2.267 ns           2.580 ns
skew after the tree      0.236 ns           0.352 ns           0.424 ns
setup after the tree     -1.29 ns           -1.89 ns           -0.66 ns
TNS after the tree       -80.6 ns           -85.0 ns           -11.2 ns
hold after the tree      +0.04 ns           +0.04 ns           -0.79 ns
hold buffers             964                705                55
utilization, tree        57%                58%                60%
======================== ================== ================== ==================

All figures are at slow, run 010's with the platform's RC and runs 011 and 012's with the fitted RC, which reads longer wires as slower: run 011's placed and tree figures are worse than run 010's for that reason, not for its netlist. Skew is across core_clk's registers with placement parasitics.

Carry trees
-----------

With the fitted RC, run 011's placed failing families still had the tracker's adders near the top: track_p to track_p -3.73 ns, track_p to racc -3.57 ns, ref_start to pace_target -3.18 ns and the estimator's guard_sum to llr_sum -2.50 ns (unsized). In run 012 none of them is among the failing families; the worst placed paths are high-fanout control nets before repair (u_mbist.func_hold into the tracker, fold_close into the estimator, u_mbist.phase into the event controller), which the repairs buffer. After the tree run 012 reads -0.66 ns (TNS -11.2 ns) against run 011's -1.89 ns (TNS -85.0 ns). The kept trees cost 9,744 cells and 75,214 um2 of cells, 1.9 points of utilization.

Open after run 012
------------------

- Hold after the tree is -0.79 ns at the TAP's MBIST request synchronizer and -0.56 ns at its register request synchronizer. The flow times hold from tck to core_clk at the same edge, as the shift mode does (constraints/flow.sdc), and with core_clk's insertion now about 4.4 ns at every register, the request must arrive later than that; hold repair placed 55 buffers and left these two. The ECO round's hold repair on the routed database, or a designed delay on the two request paths, has to take them.
- The utilization after the tree is 60%; the floorplan check allows 62% on the final database.
- Skew after the tree rose to 0.424 ns: legalizing the chain stages also moved the tree builder's leaf buffers, and the registers of one branch lay up to 0.3 ns apart (the estimator's output gate, 4.183 to 4.473 ns). The balancing step now legalizes and fixes the tree builder's cells before it places any chain stage (commit 009e763).

Run 012's tree stage ran a second time with that order (the flow of commit 009e763 on run 012's placement): skew 0.855 ns after the first legalizing (2.249 ns before the change) and 0.405 ns at the end of the stage, with the registers between 4.172 and 4.577 ns and the macros between 4.033 and 4.310 ns; setup -0.62 ns (TNS -9.0 ns), hold -0.75 ns at the same two synchronizers. Most of what is left is spread inside single branches, where the tree builder's own subtrees put their registers up to 0.3 ns apart even before any chain stage is placed (0.367 ns after the first balancing); balancing at the leaf nets, not only at the gates, would take that.
