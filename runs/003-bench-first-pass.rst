First bench pass on the RTL
===========================

Run: ``signoff run signoff/bulkhead.toml --only lock,design,bench`` on commit ef329ac, twelve bench runs under Verilator, seed 1. Seven runs passed and five failed::

    FAIL  bench        12 of 17 items passed, 54 s
      fail run/test=workload: ... 2432 symbols received on the LLR link by the time-out, expected at least 2560
      fail run/test=full_m64: ... 512 symbols received on the LLR link by the time-out, expected at least 768
      fail run/test=resets: ... STATUS tag_clk stopped after rst_n: 0x0001, expected 0x0000
      fail run/test=acquire: ... ACQ_RESULT: slot after the guard gap: expected 19 (0x13), seen 0 (0x0)
      fail run/test=histogram: ... symbol 13 ... expected LLR 3 ... seen -3

Diagnosis and fixes, in the RTL unless noted:

- Before the tracker started, it stopped popping the link FIFO for the 50-cycle divide of the first set, and the 16-word FIFO overflowed. Photon words before the start are now taken and discarded, as the interface note now states.
- The pacer's present-time estimate ran only while PACER was set, so after a rollover it lagged a whole epoch and the last windows never closed. It now runs from the start and follows rollover words.
- READY ignored the link domain's reset; it now comes from the link receiver's own open state.
- ACQ_RESULT showed the last pass, not the last acquisition window.
- A set with the running period now skips the divide, which had lost words at boundaries.
- Bench: its TDC model queued Poisson photons at exactly the link's word rate, so the queue random-walked and photons reached the chip up to 1.6 us late; the throughput figure then read 3.9546 (seed 1) and 3.9172 (seed 2). The full load now carries one photon on every tag_clk edge, and ORIGIN lies 2 us after the configuration.

After the fixes (commit 3075db8), all twelve runs pass on seeds 1, 2 and 3::

    PASS  bench        17 of 17 items passed
    FIGURE llr_slots_per_cycle 4.0000
    FIGURE photons_lost 0

============ ============= ============ =========
figure       goal          before       after
============ ============= ============ =========
slots/cycle  >= 3.96       3.9546       4.0000
photons lost 0             6            0
runs passed  12            7            12
============ ============= ============ =========

A later full ``signoff run`` (no routed database yet) passed coverage and gate-level simulation of the synthesized netlist from three random starts and from all ones; mutants caught 21 of 30 (bar 26) and passed the control-logic share.
