Run after release 1.0: make signoff of commit c7b4933, to the ECO stage
=======================================================================

Run: ``make signoff THREADS=14`` in a clean clone of commit c7b4933, started at 06:55. Its flow differs from run 017's (commit bf78ac3) in the flow SDC's setup cut on the LLR outputs and the split of clock nets over a fanout of eight after the tree (record 'Trials after run 016: LLR delay cells, wide clock nets, long leaf nets and the antenna net'); the ECO stage is run 017's (one round, the antenna rounds without guard buffers). It ran beside run 020 (the ECO trials, on four threads) and a CI dry run, so its stage times are longer than run 017's. When this record was written (12:25) it had ended the ECO stage, the final database, the views and the GDS, and three of our own checks; sign-off and the other own checks were still running, so the record gives no sign-off figure, and the run is not complete.

Stages
------

============== ======= ========================================================================================
stage          ended   result
============== ======= ========================================================================================
synthesis      06:55   as runs 013, 016 and 017 (56,741 cells)
placement      07:43   -5.06 ns unsized (TNS -4,105.1 ns: the LLR outputs' setup is no longer in the flow SDC's
                       sum; run 017 -4,111.0 ns)
tree           08:11   7 clock nets over a fanout of 8 split into 14 groups (14 buffers); 118 delay cells and
                       955 chain stages; core_clk skew 0.394 ns at the end of the stage (placement parasitics);
                       setup -0.58 ns (TNS -8.38 ns), hold -0.64 ns; 2,513,639 um2, 60%: the figures of the
                       tree-stage trial of commit c1da95c on run 016's placement (run 018), against run 017's
                       -1.09 ns (TNS -12.77 ns)
global route   09:06   no overflow (Metal2 37.9%, 7,703,892 um); -6.30 ns before repair; the electrical repair on
                       global-route parasitics found 88 slew and 40 capacitance pins and inserted 156 buffers in
                       113 nets; the stage ended at -0.35 ns (TNS -1.21 ns), hold -0.39 ns (run 017: -0.29 ns,
                       TNS -0.64 ns); 2,525,075 um2, 60%
detailed route 10:54   no router violation; antenna rounds 52, 8, 2 and 0 nets; on sign-off's extraction (flow
                       SDC) setup -0.813 ns (TNS -13.98 ns), hold -0.571 ns (run 017: -0.572 ns, TNS -12.39 ns)
ECO round      12:03   repair_design -0.711 ns, setup repair -0.353 ns (TNS -0.573 ns), 541 hold buffers to
                       +0.050 ns; 690 cells new, resized or moved, 762 nets rerouted; antenna rounds 25, 2 and
                       0 nets (no net left over the rule); on sign-off's extraction of the result setup
                       -1.0385 ns (TNS -11.26 ns), hold -0.0417 ns (TNS -0.600 ns); the round was kept, its
                       score (-1.080) above the routed database's (-1.384)
final          12:03   final database written (the views, the GDS and sign-off followed)
============== ======= ========================================================================================

The ECO round's own view read -0.353 ns after its repairs; sign-off's extraction of its result read -1.0385 ns. The worst path, timed by the flow's SDC in one session with both corners on sign-off's extraction of the round's result, is the tck-to-core_clk path from u_core.u_tap.reg_addr[0] to u_core.u_regs.reg_hold[4]/D under its set_max_delay of the TAP's register access, 9.387 ns against 8.35 ns; reg_hold[6] and reg_hold[3] miss by 0.79 and 0.69 ns. On it, hold43800, a sg13g2_dlygate4sd3_1 that the round's hold repair put behind fanout43726 for the shift-mode hold of the same paths, drives 139 fF at a slew of 0.877 ns and takes 1.462 ns. The round times the nets of its new cells without wires, so it saw that delay cell at a small fraction of its load. This is the weakness that run 013's record named for the round's own figure (364 ps optimistic there); here it cost about 0.69 ns. The next worst endpoints are hist0's B_DIN[18] (-0.35 ns) and the estimator's head registers (-0.25 ns). The fix at the cause is to time the round's new nets with an estimate of their wires (placement parasitics for the nets that the round changes, sign-off's extraction for the rest); it is not yet in the flow.

Own checks read so far
----------------------

- check-floorplan-final: PASS. check-gating: PASS, 98.3% (7,989 of 8,124 flops behind 87 gates).
- check-clocks: FAIL at slow and typical (every corner read). core_clk skew 0.592 ns at slow across 7,552 registers (3.709 to 4.301 ns; run 017: 0.587 ns), 0.393 ns at typical, 0.315 ns at fast; clock-pin slew 0.335 ns at typical at u_core.u_estimator.acq_a16[8]/CLK (run 017: 0.350 ns); macros at most 0.081 ns ahead of the registers at fast; tag capture branch 0.385 ns below the pad at slow. The split of the wide clock nets left the skew where it was; the balance on the extracted tree that would take it is in the ECO stage after this run's commit.

The output hold at llr_data[17] and the fanout at the clone roots, the two items that this run's commit fixes, are not read here, since the run's sign-off had not ended.
============== ======= ========================================================================================
