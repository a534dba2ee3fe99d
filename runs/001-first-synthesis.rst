First synthesis and the lane count
==================================

Run: ``make synth`` on the RTL of commit 9cf711f, Yosys with the slow 1.08 V 125 C library, cells counted per unit before flattening, pads and macros left out.

================================ ======= ======= ==================
unit                             cells   flops   plan (cells)
================================ ======= ======= ==================
slot tracker                     28,213  2,149   5,500
flux estimator                   7,111   1,349   6,000
LLR expander and transmitter     5,518   1,584   6,000
event buffer                     2,026   448     1,500
link receiver and registers      2,550   892     3,500
symbol folder                    974     223     2,500
eight macro wrappers (collars)   2,016   760     4,000 with MBIST
MBIST sequencer and TAP          538     134     2,000 with pads
total                            48,958  7,543   31,000
================================ ======= ======= ==================

The chip is 58% over the plan's 31,000 cells. Nearly all of the excess is in the slot tracker: the 33 x 34 fold multiplier alone is about 4,800 cells, because the library has no full-adder cell, and the loop filter adds three more 16 x 32/34 multipliers and about 580 flops of carried state. The locked size limit (62,000 cells, 1.5 times for the synthesized netlist) holds. We did not pad or cut function to move the figure.

The lane count was set from the expander's own synthesis (owner's run, same library):

========= ============= ===========
LANES     llr_expander  link margin
========= ============= ===========
4         5,289 cells   none: emits at exactly the link rate
8         5,160 cells   one link word per cycle against one per two
========= ============= ===========

Eight lanes are smaller, because four lanes need a 16-way slot mux, and they give the rate margin that the plan prefers, so ``LANES`` is 8. No setting of the lane count brings the chip near 31,000 cells.
