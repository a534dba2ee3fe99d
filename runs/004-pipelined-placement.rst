Placement after the adder and pipeline fixes
============================================

Run: ``bash .ci/run`` in a clean clone of commit f8d4e11 with an empty HOME (synthesis, floorplan, grid, global placement, placed timing in four modes, the floorplan check and ``signoff --early``), 4 threads, 23 minutes in all.

Two changes from run 002 went in together, since both came from reading its worst paths:

- ``synth -noabc`` in the generic pass, so that the Kogge-Stone carry trees reach the delay-driven ABC mapping instead of being flattened into ripple chains. On the RTL of run 002 this alone moved func WNS from -6.46 to -4.96 ns.
- The tracker's loop-filter products (e x Pq and e x R) are registered in carry-save form, with their final adds and the gain shifts in the following stages. The loop's update moved from cycle c + 6 to c + 7, which still reaches every photon entering eight cycles later. All twelve bench runs pass on seeds 1 and 2.

The tool's lines::

    MODE func setup WNS -1.390 ns TNS -72.995 ns, hold WNS -0.406 ns
    MODE shift setup WNS 22.083 ns TNS 0.000 ns, hold WNS -0.406 ns
    MODE mbist setup WNS -1.390 ns TNS -72.995 ns, hold WNS -0.406 ns
    MODE jtag setup WNS 5.314 ns TNS 0.000 ns, hold WNS 0.491 ns
    VIOLATING func u_tracker 130
    VIOLATING func u_estimator 14
    PASS: floorplan, pads, macros, keep-out, layers and scan flops as planned in build/flow/3_place.odb
    SIGNOFF PARTIAL ... constrained 33 of 33, exceptions 3 of 3, sdc 44 of 44

================= ============ ============ ============ ==========
figure            run 002      noabc only   run 004      target
================= ============ ============ ============ ==========
func WNS (ns)     -6.461       -4.96        -1.390       >= -0.434
func TNS (ns)     -1430.6      -1142.7      -73.0        --
failing endpoints 610          --           144          0
cells             50,123       50,864       52,374       about 31,000
utilization       53.8%        53%          52%          52% start
================= ============ ============ ============ ==========

The placed design still misses the 5% figure by 0.96 ns. The worst paths now run from the registered carry-save sum of e x Pq through its 48-bit final add into ``s5_error_period`` (-1.39 ns), and from ``s7_symbol`` through the symbol-start select into ``ref_start`` (-1.24 to -0.97 ns). The next step is to move the gain shift off the final add's stage and to precompute the select of ``ref_start`` one stage earlier; the estimator's guard-search sum (``best_sum``) is the third group. Hold at placement (-0.41 ns) is before any hold repair and clock tree, so it is not yet a figure of merit.

Not checked in this run: clock trees, routing, extraction, the fast corner.
