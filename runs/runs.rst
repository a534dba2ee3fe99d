Runs
====

One row for each run that decided something. Timing is the slow corner, func mode, setup, with placement parasitics and ideal clocks unless the stage says otherwise. A dash means that the stage did not produce the figure.

===== ======================== ========= ========== ========== ========== ======== ===== ============
run   stage reached            commit    WNS (ns)   TNS (ns)   hold (ns)  overflow DRC   area (um2)
===== ======================== ========= ========== ========== ========== ======== ===== ============
001   synthesis                9cf711f   --         --         --         --       --    2,001,996
002   global placement         0a91cf2   -6.461     -1430.6    -0.322     --       --    2,209,228
003   bench (RTL)              3075db8   --         --         --         --       --    --
004   global placement         f8d4e11   -1.390     -73.0      -0.406     --       --    2,219,685
005   global route (trial)     none      -3.57      -112.6     +0.01      0        --    2,390,256
006   global route             5873bd4   -1.60      -52.0      -0.88      0        --    2,385,659
006   detailed route           5873bd4   -2.224     -358.3     -0.457     0        0     2,385,659
007   ECO round 1 (sign-off)   81fb89b   -7.211     --         -0.315     0        0     --
007   final (sign-off)         5dc4787   -1.533     -40.0      +0.042     0        0     2,469,254
008   tree                     8fa3bb7   -0.75      -50.0      +0.02      --       --    2,380,943
008   global route             8fa3bb7   -0.94      -79.8      -0.86      0        --    2,396,248
009   tree                     01e4bff   -0.76      -57.1      +0.02      --       --    2,390,859
009   global route             01e4bff   -0.94      -105.7     -0.86      0        --    2,402,393
009   routed (sign-off)        01e4bff   -1.952     -298.8     -0.549     0        0     --
009   final (sign-off)         6149e9a   -1.821     -143.8     -0.180     0        0     2,406,390
010   detailed placement       59e5422   -3.66      -1650.9    --         --       --    2,243,617
010   tree                     59e5422   -1.29      -80.6      +0.04      --       --    2,407,729
010   global route (010c)      643f0e3   -1.96      -727.8     -0.54      0        --    2,420,523
010   routed (sign-off)        643f0e3   -5.642     -2651.5    -0.417     0        0     --
011   detailed placement       66da8ab   -5.17      -4110.4    --         --       --    2,268,742
011   tree                     66da8ab   -1.89      -85.0      +0.04      --       --    2,442,453
012   detailed placement       5594ea7   -5.06      -4111.0    --         --       --    2,335,427
012   tree                     5594ea7   -0.66      -11.2      -0.79      --       --    2,513,748
012   tree, second             009e763   -0.62      -9.0       -0.75      --       --    2,513,806
013   detailed placement       c5a99bc   -5.06      -4111.0    --         --       --    2,335,427
013   tree                     c5a99bc   -0.63      -8.99      -0.00      --       --    2,515,107
013   global route             c5a99bc   -0.99      -9.1       -0.19      0        --    2,521,737
013   routed (sign-off)        c5a99bc   -1.745     -23.57     -0.198     0        0     --
013   ECO round 1 (sign-off)   c5a99bc   -0.677     -3.72      -0.044     0        0     --
013   final (sign-off)         c5a99bc   -0.677     -3.72      -2.483     0        0     2,532,752
014   tree                     75487ed   -0.63      -9.41      -0.61      --       --    2,519,810
014   global route (failed)    75487ed   -1.168     -63.3      --         0        --    --
015   tree (bulk trial)        7d9f6cd   -0.19      -0.67      -0.36      --       --    2,525,992
016   tree                     7d9f6cd   -1.09      -12.77     -0.64      --       --    2,512,380
016   global route             7d9f6cd   -1.20      -10.95     -0.43      0        --    2,519,518
016   routed (sign-off)        7d9f6cd   -2.127     -18.21     -0.693     0        0     --
016   ECO round 1 (sign-off)   1687671   -0.796     -4.92      -0.0001    0        0     --
016   final (sign-off)         1687671   -0.796     -4.92      -0.027     0        0     2,528,452
017   tree                     bf78ac3   -1.09      -12.77     -0.64      --       --    2,512,380
017   global route             bf78ac3   -0.29      -0.64      -0.43      0        --    2,523,980
017   routed (sign-off)        bf78ac3   -0.572     -12.39     -0.703     0        0     --
017   ECO round 1 (sign-off)   bf78ac3   -0.257     -0.359     -0.0067    0        0     --
017   final (sign-off)         bf78ac3   -0.257     -0.359     -0.025     0        0     2,531,471
018   tree (split trial)       none      -2.24      -17.83     -0.64      --       --    2,513,255
018   tree (leaf trial)        none      -0.59      -9.75      -1.51      --       --    2,527,826
018   global route (trial)     none      -0.49      -1.23      -0.39      0        --    2,524,406
018   tree (SDC trial)         c1da95c   -0.58      -8.38      -0.64      --       --    2,513,639
019   placement                c7b4933   -5.06      -4105.1    --         --       --    2,335,427
019   tree                     c7b4933   -0.58      -8.38      -0.64      --       --    2,513,639
019   global route             c7b4933   -0.35      -1.21      -0.39      0        --    2,525,075
019   routed (sign-off)        c7b4933   -0.813     -13.98     -0.571     0        0     --
019   ECO round 1 (sign-off)   c7b4933   -1.0385    -11.26     -0.0417    0        0     --
020   ECO round 1 (own view)   a0de791   -0.225     -0.225     +0.050     0        --    --
021   tree (clone trial)       f471f45   -0.76      -20.72     -1.58      --       --    2,535,136
021   tree (branch trial)      d0072a0   -0.53      -2.01      -1.48      --       --    2,537,865
021   global route (branch)    d0072a0   -0.47      -0.71      -1.10      0        --    2,547,525
022   ECO round 1 (sign-off)   37257c9   -0.2920    -1.340     -0.1319    0        0     --
022   ECO round 2 (sign-off)   37257c9   -0.1065    -0.2385    -0.1298    0        0     --
022   final (sign-off)         4824f7a   -0.10654   -0.2385    -0.12976   0        0     2,531,322
023   ECO round 1 (sign-off)   4824f7a   -0.1032    -0.6848    -0.1319    0        0     --
024   placement                c9e8eb6   -5.06      -4105.1    --         --       --    2,335,427
024   tree                     c9e8eb6   -0.58      -8.38      -0.64      --       --    2,513,639
024   global route             c9e8eb6   -0.35      -1.21      -0.39      0        --    2,525,075
024   routed (sign-off)        c9e8eb6   -0.813     -13.98     -0.571     0        0     --
024   ECO round 1 (sign-off)   c9e8eb6   -0.1032    -0.6848    -0.1319    0        0     --
024   ECO round 2 (sign-off)   c9e8eb6   +0.0798    0          -0.1226    0        0     --
024   final (sign-off)         c9e8eb6   +0.0798    0          -0.12256   0        0     2,529,713
025   ECO round 1 (sign-off)   8e8538f   +0.0296    0          -0.0614    0        0     --
025   ECO round 2 (sign-off)   8e8538f   +0.0316    0          -0.0148    0        0     --
025   ECO round 3 (sign-off)   53d36a9   +0.0360    0          +0.0018    0        0     --
025   final (sign-off)         53d36a9   +0.0360    0          +0.0018    0        0     2,529,778
026   tree (power trial)       c9e8eb6   --         --         --         --       --    --
027   placement                9cca12c   -5.06      -4105.1    --         --       --    2,335,427
027   tree                     9cca12c   -0.53      -2.01      -1.48      --       --    2,537,865
027   global route             9cca12c   -0.47      -0.71      -1.10      0        --    2,547,525
027   routed (sign-off)        9cca12c   -0.7005    -11.55     -1.0931    0        0     --
027   ECO round 1 (sign-off)   9cca12c   -0.0109    -0.0109    -0.0213    0        0     --
027   ECO round 2 (sign-off)   9cca12c   -0.0565    -0.0779    +0.0168    0        0     --
027   final (sign-off)         9cca12c   -0.0109    -0.0109    -0.02125   0        0     2,553,961
028   tree (trial)             5bb84ac   -0.67      -18.29     -1.48      --       --    2,541,628
029   tree                     cfe9fe9   -3.62      -284.52    -0.06      --       --    2,569,341
030   placement                d082ec4   -5.71      -5009.8    --         --       --    2,376,373
030   tree                     d082ec4   -1.28      -32.32     -0.03      --       --    2,572,362
030   global route             d082ec4   -0.65      -78.51     -0.84      0        --    2,588,220
030   routed (sign-off)        d082ec4   -0.6562    -6.06      -0.2571    0        0     --
030   ECO round 1 (sign-off)   dfe33d0   -0.3002    -1.30      -0.0457    0        0     --
031   placement                dfe33d0   -5.39      -5968.5    --         --       --    2,457,569
031   tree                     dfe33d0   -3.97      -103.67    -0.03      --       --    2,678,015
031   global route (failed)    dfe33d0   --         --         --         289      --    --
032   placement (trial)        dfe33d0   -5.63      -6845.6    --         --       --    2,458,939
032   tree (trial)             dfe33d0   -2.54      -101.95    -0.01      --       --    2,671,485
032   global route (failed)    dfe33d0   -3.35      --         --         0        --    --
033   placement                4d58008   -5.63      -6845.6    --         --       --    2,458,939
033   tree                     4d58008   -2.54      -63.88     -0.01      --       --    2,662,422
033   global route             4d58008   -1.91      -28.01     -0.82      0        --    2,675,326
033   routed (sign-off)        4d58008   -2.5837    -28.14     -0.4055    0        0     --
033   ECO round 1 (sign-off)   4d58008   -2.8315    -19.10     +0.0105    0        0     --
033   ECO round 2 (sign-off)   4d58008   -2.0100    -17.76     +0.0305    0        0     --
033   ECO round 3 (sign-off)   4d58008   -2.4390    -19.24     +0.0361    0        0     --
033   final (sign-off)         4d58008   -2.01      -17.76     -0.0480    0        0     2,688,801
034   placement (trial)        18d99b3   -6.74      -5393.05   --         --       --    2,469,602
034   tree (trial)             18d99b3   -1.93      -422.39    0.00       --       --    2,663,420
034   global route (trial)     18d99b3   -1.16      -62.44     -1.38      0        --    2,680,965
035   placement                3224aab   -6.09      -5538.54   --         --       --    --
035   tree                     3224aab   -2.14      -155.82    --         --       --    --
035   global route             3224aab   -1.54      -132.30    -0.26      0        --    --
035   routed (sign-off)        3224aab   -1.8119    -166.71    -0.2444    0        0     --
035   ECO round 1 (sign-off)   7adca5c   -1.8080    -163.45    -0.0270    0        0     --
035   ECO round 2 (sign-off)   7adca5c   -1.8172    -160.38    +0.0195    0        0     --
036   placement                7adca5c   -6.09      -5538.54   --         --       --    2,462,618
036   tree                     7adca5c   -2.14      -155.82    0.00       --       --    2,662,620
036   global route             7adca5c   -1.54      -132.30    -0.26      0        --    2,676,658
036   routed (sign-off)        7adca5c   -1.8119    -166.71    -0.2444    0        0     --
036   ECO round 1 (sign-off)   7adca5c   -1.8080    -163.45    -0.0270    0        0     --
036   ECO round 2 (sign-off)   7adca5c   -1.8172    -160.38    +0.0195    0        0     --
036   final (sign-off)         7adca5c   -1.8091    -163.5     -0.0279    0        0     2,680,510
037   placement (trial)        none      -7.78      -7841.35   --         --       --    2,465,447
037   tree (trial)             none      -1.27      -23.65     0.00       --       --    2,666,056
037   global route (trial)     none      -2.19      -3.12      -0.72      0        --    2,677,077
===== ======================== ========= ========== ========== ========== ======== ===== ============

Area is the core's cells and macros as the flow reports them (run 007: as check-clocks reports them). Run 007's rows are sign-off's own timing of the routed databases (extracted, one mode and corner per session), func at slow; its DRC column counts router violations, and its final row's hold is func at slow. Runs 005 and 006 give global-route parasitics and propagated clocks; run 005's netlist belongs to no commit, and run 006's hold is before hold repair on routed parasitics. Run 008's tree row has placement parasitics and propagated clocks, its global-route row global-route parasitics, before the ECO stage's hold repair. Run 009's rows are as run 008's up to global routing, then sign-off's timing of the routed and the final database, whose hold is the worst of every mode and corner. Run 010's rows are as run 009's, on the post-freeze RTL of commit 6dc8c7c, with the balanced tree; its skew is in its record. Runs 011 and 012 estimate with the RC fitted to sign-off's extraction (flow/rc.tcl) and share one record. Run 013's rows are as run 009's; its routed and ECO rows are timed by the flow on sign-off's extraction (flow SDC), and its final row's hold is the worst of every mode and corner in sign-off (shift mode, which the flow's SDC did not time from tag_clk into core_clk). Run 014's tree row is as run 013's, with the flow's SDC timing tag_clk-to-core_clk hold in shift mode (commit cf991e7); its global-route row is after setup repair on global-route parasitics, where the stage then failed. Run 015 ran the tree stage alone on run 013's placement with eight sets of tree settings; the row gives the one that run 016 took, and the record gives all eight. Run 016's rows are as run 013's; its ECO stage ran at commit 1687671 after the first attempt stopped on a Tcl error, and its final row's hold is the worst of every mode and corner in sign-off (output hold at llr_data[17], fast). Run 017, the release run of release 1.0, ran in one piece; its rows are as run 016's, and its ECO row's hold is the flow SDC's worst on sign-off's extraction (shift mode, u_core.u_regs.reg_hold[5]). Run 018's rows are trials on run 016's placement on one thread, the first three in the working tree after commit bf78ac3 (no commit of their own): the tree stage with the wide clock nets split and the LLR delay cells marked dont-touch, whose WNS is llr_data[23] against the flow's two-corner llr_clk; the same with leaf nets split at 200 um and the flow SDC's setup cut on the LLR outputs; the global-route stage on the first; and the tree stage of commit c1da95c's flow (split and SDC cut, no mark). Run 019 ran commit c7b4933 from a clean clone; its rows are as run 017's, and it was stopped while sign-off ran. Run 020's row is the ECO stage of commit a0de791 on run 017's routed database, on four threads: the round's own view after its repairs (sign-off's extraction of its routed result was not reached). Run 021's rows are tree-stage trials on run 019's placement on six threads, with copies of the leaf driver (f471f45) and with a leaf level for the whole branch (d0072a0), and the second one's global-route stage. Run 022's rows are the ECO stage of commit 37257c9 on run 019's routed database on eight threads, each round's result on sign-off's extraction (flow SDC), and its final row sign-off's own timing after the open-net step of commit 4824f7a (hold: the worst of every mode and corner, shift at slow; area as check-clocks reports it). Run 023's row is one ECO round of commit 4824f7a's flow with setup repair's pin swaps off (as the flow does since), on run 019's routed database, its result on sign-off's extraction. Run 024 ran commit c9e8eb6 from a clean clone in one piece; its databases up to routing are byte-identical to run 019's, its ECO rows are each round's result on sign-off's extraction (flow SDC), and its final row is sign-off's own timing (hold: the worst of every mode and corner, shift at slow). Run 025's rows are the ECO stage of commit 8e8538f on run 019's routed database on six threads (rounds 1 and 2) and a third round with commit 53d36a9's mend threshold, each on sign-off's extraction, and its final row sign-off's own timing of the final stage of that result. Run 026 is check-power's recipe on two tree-stage databases with placement estimates (record 'Power of the leaf level for the whole branch, on the tree-stage databases'); it has no timing figure. Run 027 ran commit 9cca12c from a clean clone in one piece, with the leaf level for the whole branch and the ECO stage of commits 8e8538f to 3d1eb75; its rows are as run 024's, its final database is ECO round 1's (round 2 did not improve on it), and its final row's hold is the worst of every mode and corner (fast). Run 028 is the tree stage alone on run 027's placement, eight threads, with CLOCK_LEAF_CELL set to sg13g2_buf_8 on make's command line; its row is as run 027's tree row. Run 029 ran commit cfe9fe9, the RTL with the design-defect mends, from a clean clone and was stopped in global routing once its tree row (as run 027's) showed paths of the new logic that the flow could not repair. Run 030 ran commit d082ec4 from a clean clone; its rows are as run 027's up to the routed database, where its first ECO round stopped on GRT-0703, and its ECO row is one round of commit dfe33d0's mended ECO stage on that routed database (eight threads), on sign-off's extraction of its result. Run 031 ran commit dfe33d0, the RTL with the second round of design-defect mends, from a clean clone at 12 threads; its rows are as run 027's, and global routing failed with 289 overflowed edges. Run 032 is a trial of run 031's commit with routability-driven global placement (eight threads); its global-route row is after setup repair on global-route parasitics, where the stage then failed in legalizing. Run 033 ran commit 4d58008 (the RTL of run 031 with routability-driven placement and the shift-mode hold exceptions at the crossing registers' data pins) from a clean clone at 12 threads in one piece; its rows are as run 027's, round 3 was not kept, and its final row's hold is the worst of every mode and corner (output hold at llr_data[15], fast). Run 034 is a trial of commit 18d99b3 (the fold's multiplier split over stages 2 and 3, and the acquisition's lock on the third agreeing search) from a clean clone through global routing at 12 threads; its rows are as run 027's, and its global-route row is the stage's closing report. Run 035 ran commit 3224aab (the RTL of commit bf94bd4 and the llr-hold stage) from a clean clone at 12 threads; its rows are as run 027's up to the routed database, its ECO rows are rounds of commit 7adca5c's ECO stage (setup repair by sizing alone) on that routed database, each on sign-off's extraction of its result, and it ended in the third round without a final database; its areas were not kept. Run 036 ran commit 7adca5c from a clean clone at 12 threads; its rows are as run 035's and repeat them. It was stopped in its third ECO round. Its final row is sign-off's own timing of ECO round 1's result after the llr-hold and final stages, run in a copy of its build folder; that is not the flow's choice of round. Hold in that row is the worst of every mode and corner (slow, at an SRAM data pin), and area is as check-clocks reports it. Run 037 is a trial of an RTL change that belongs to no commit (the fold's Booth digit selects registered in stage 1; the patch is in its record) on commit 7adca5c at 12 threads through global routing; its rows are as run 027's, and its global-route row is the stage's closing report. Each run has a record of its own beside this table, under the same number.
