First placement
===============

Run: ``make place`` and ``make timing`` on the RTL of commit 0a91cf2 with the first flow (Yosys ``synth`` with its generic ABC pass, then ``abc -D 7000`` on the slow library), global placement timing-driven at 4 threads.

The placed design legalized at 53.8% utilization with the eight macros legal and every supply pin connected. Setup at the slow corner missed badly::

    MODE func setup WNS -6.461 ns TNS -1430.626 ns, hold WNS -0.322 ns
    MODE mbist setup WNS -6.461 ns TNS -1430.626 ns, hold WNS -0.322 ns
    MODE shift setup WNS 21.693 ns TNS 0.000 ns, hold WNS -0.322 ns
    MODE jtag setup WNS 6.023 ns TNS 0.000 ns, hold WNS 0.490 ns
    VIOLATING func u_tracker 577
    VIOLATING func u_estimator 33

The worst path runs from ``u_tracker.s3_kind[1]`` through the operand mux, a Booth multiplier with its carry-save tree and a 48-bit final adder into ``period_shifted[31]``. The final adder appears in the report as an alternating a21oi/o21ai chain, a ripple carry. Two causes were found:

- The Kogge-Stone carry map was applied, but the generic ABC pass inside ``synth`` flattened it back into a ripple chain before the delay-driven mapping. Swapping the adder map alone moved WNS only from -7.11 to -6.46 ns.
- One tracker stage holds the loop filter's product, its final add and a variable shift, about 15 ns at the slow corner, which no mapping can fix.

Fixes that followed: ``synth -noabc`` keeps the carry tree for the delay mapping (run 004), and the loop filter's products get their own register stage where the loop latency allows it.

============ ============== ============ ========
adder map    func WNS (ns)  TNS (ns)     util.
============ ============== ============ ========
ripple       -7.11          --           53%
Kogge-Stone  -6.46          -1430.6      53.8%
============ ============== ============ ========

Not checked in this run: clock trees, routing, extraction, hold at the fast corner.
