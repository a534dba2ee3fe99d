Run 009: power breakdown and static drop of the three workloads
===============================================================

The hand-over asks for the power of each workload split into standard cells, SRAM, pads and clock, beside its static drop. check-power wrote only the Liberty groups as JSON, rounded to three digits, and check-ir the drops, so we added the breakdown to the power report and a ``make power-summary`` target that sets each workload's groups beside the worst drop and location of VDD and VSS.

Run: ``make check-power``, ``make check-ir`` and ``make power-summary`` with one thread, on run 009's final database, its SPEF and netlist, and the activity files of run 009's three bench runs on that netlist (the simulation was not run again: make kept run 009's bench binary with ``-o``, and POWER_OPENROAD ran with one thread). The power is taken at the typical corner (1.20 V, 25 C) with the flow's extraction, and the drop with every instance at 1.25 times its power, fed at the core supply pads.

From build/flow/reports/power_summary.txt:

::

  workload                mW
  total               112.91
  standard cells       78.50
    clock network      34.86
    registers          28.77
    logic              14.87
  SRAM                  8.10
  pads                 26.31
  parasitics       extracted (build/flow/final.spef)
  annotated pins   214891 of 215472
  static drop at 1.25 times this power, from the core supply pads
    VDD  7.90 mV, 0.658% of 1.20 V, worst at clkbuf_6_7_0_u_core.u_tracker.pipe_clk/VDD at (1162.3200, 1686.3870) um on Metal1
    VSS  25.30 mV, 2.108% of 1.20 V, worst at FILLER_344_1596/VSS at (1158.2400, 1689.6600) um on Metal1

=========================== ========== ========== ==========
run 009                     full       partial    idle
=========================== ========== ========== ==========
total (mW)                  112.91     55.05      12.59
standard cells (mW)         78.50      42.07      5.37
of which clock network (mW) 34.86      22.87      3.79
SRAM (mW)                   8.10       0.66       0.01
pads (mW)                   26.31      12.31      7.21
VDD drop at 1.25 times      0.658%     0.423%     0.317%
VSS drop at 1.25 times      2.108%     1.250%     0.900%
=========================== ========== ========== ==========

The worst VSS drop of the full and partial workloads lies at (1158.24, 1689.66) um, the die's centre, and that of the idle workload at (1158.24, 895.86) um. The figures agree with run 009's own check-power and check-ir, whose rounded groups gave 78.6 mW of cells at full load. The clock network is the timer's clock group (tree buffers and clock gates), and the registers' own clock-pin power stays in the registers' group.

The breakdown's groups are checked against the design total in the report, which fails if they do not add up. power-summary failed, as it must, on a copy of the reports with the idle workload's worst pins removed and on one without the partial workload's IR report. check-power and check-ir fail as in run 009: partial-load power is 49.3% of full load against 40%, and the VSS drop at full load is 2.108% against 2%.
