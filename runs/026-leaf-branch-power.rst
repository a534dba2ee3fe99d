Power of the leaf level for the whole branch, on the tree-stage databases
=========================================================================

Run 026 measured what run 021 left open about CLOCK_LEAF_BRANCH (record 'Tree-stage trials: long leaf nets, by copies of their driver and by a level for the whole branch'): its power against the partial-load target. check-power's recipe (scripts/power.mk) ran twice, each in a copy of the working tree after commit c9e8eb6 with a build folder of its own, three threads each:

- base: run 019's tree-stage database and netlist (4_cts.odb, 4_cts.v; commit c7b4933, 14 threads, option off);
- branch: run 021's tree-stage database and netlist with CLOCK_LEAF_BRANCH=1 (commit d0072a0's flow, six threads, on run 019's placement).

Both used ``POWER_ODB=build/flow/4_cts.odb POWER_NETLIST=build/flow/4_cts.v POWER_ESTIMATE=1``: the activity comes from the same three bench runs on each tree-stage netlist, and the wires are placement estimates (flow/rc.tcl's RC), since neither database is routed. The figures compare the two trees with each other; they are not the final database's.

Result
------

========================================= ====================== ======================
tree stage, placement estimates, typical  base (run 019's tree)  branch (run 021's tree)
========================================= ====================== ======================
full load: core (cells and macros)        80.20 mW               84.30 mW
full load: clock network                  32.94 mW               36.64 mW
partial load: core                        30.88 mW               32.66 mW
partial load: clock network               17.31 mW               18.97 mW
idle: cells (clock network)               8.26 mW (6.55 mW)      8.99 mW (7.27 mW)
partial load against full load            38.50%                 38.74%
idle cells against full load              11.5%                  11.8%
========================================= ====================== ======================

The level costs 3.7 mW of clock network at full load and 1.7 mW at partial load at the typical corner, and the partial-load share rises by 0.24 points. Run 017's final database read 39.4% with the option off (record 'Release run: make signoff of commit bf78ac3'); the same rise there would give about 39.6%, under the 40% target.

Both passes of check-power ended FAIL, and not on power: the activity report of each tree-stage database counts more annotated pins than the design has (``unannotated 18446744073709551594`` in build/flow/reports/activity_*.txt, a count below zero read as unsigned), so the check's share of annotated pins reads 0.0% and fails, as it must on a count it cannot read. On the final databases of runs 017 and 022 the same report read 648 pins unannotated. The cause in the tree-stage databases was not traced; the power figures above are the report's own and do not depend on that count.

Decision
--------

With the partial-load share at about 39.6% expected and 7 clock pins over 150 ps at typical on estimates (record 021), the whole-branch level goes into the flow (CLOCK_LEAF_BRANCH=1 in flow/settings.mk). What the next full run must show on sign-off's extraction: the clock-pin slew at typical, the core_clk skew (run 021 read 0.379 ns of spread inside one branch on estimates, against 0.289 ns for run 019's tree, whose extraction then gave 0.214 ns), and the partial-load share on the final database.
