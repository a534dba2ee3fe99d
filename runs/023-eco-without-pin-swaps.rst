ECO round without pin swaps on run 019's routed database
========================================================

Run 023 ran one ECO round of commit 4824f7a's flow (flow/eco.tcl with the open-net step) on run 019's routed database, as run 022's first round did, with one change in a copy of the working tree: both setup-repair passes of the round (repair_setup in flow/load.tcl) ran with ``-skip_pin_swap``. Eight threads; then sign-off's parasitics run of the result and the flow's measuring run on it, as flow/eco_rounds.sh does.

Cause
-----

In run 022's first round, setup repair swapped the load pins of net _27266_ (sg13g2_xnor2_1 _79600_ to sg13g2_nand4_1 _79608_, 355 um apart, 184 fF of extracted wire). A swap reconnects the net, and with the placement estimate as the resizer's source (commit 37257c9) a reconnected net loses its extracted wire and is estimated again, at about half of it here. The round read no path below +0.018 ns, and sign-off's extraction of its result read -0.292 ns on that net's path (record 'ECO stage of commit 37257c9 on run 019's routed database, and sign-off of its result'). Sizing keeps the extracted wire (a probe on the same database: 183.7 fF before and after a replace_cell), and pin swaps are the only setup move that reconnects an existing net without adding a cell.

Result
------

=============================== ================================ ================================
ECO round 1 on run 019's        run 022 (commit 37257c9)         run 023 (4824f7a's flow,
routed database                                                  -skip_pin_swap)
=============================== ================================ ================================
after the clock balance         -0.729 ns (TNS -11.68)           the same
after repair_design             -0.244 ns (TNS -1.50)            the same
after setup repair              +0.018 ns (pins swapped on 10    +0.031 ns (no swap, 10 rebuffer
                                instances, 2 rebuffer links      links removed)
                                removed)
hold buffers                    64, to +0.050 ns                 64, to +0.050 ns
cells new, resized or moved     467 (507 nets rerouted)          470 (487 nets rerouted)
open nets after routing         2 (found later by sign-off)      2, routed by the open-net step
antenna diode rounds            18, 3, 0                         18, 0
result, sign-off's extraction   -0.2920 ns (TNS -1.340), hold    -0.1032 ns (TNS -0.6848), hold
                                -0.1319 ns (TNS -0.451)          -0.1319 ns (TNS -0.2495)
round and its measuring         68 + 6 minutes                   38 + 4 minutes
=============================== ================================ ================================

The gap between the round's view and sign-off's extraction of its result fell from 0.310 to 0.134 ns. The worst path of the result now runs from u_core.u_estimator.push_count[3] to u_core.u_estimator.head[232] through fanout43722, an sg13g2_buf_2 that the round's repair added, which drives 12 loads on 421 fF at 1.348 ns of slew in sign-off's extraction: what is left is the new nets' estimate, as record 022's comparison shows for nets of 200 fF and more. The first round alone now reads about what run 022's two rounds reached (-0.1065 ns). The hold figure is the same endpoint as in run 022 (tag_data[21] to u_core.u_link.capture_data[21] in shift mode). The open-net step of commit 4824f7a found the same two clock-balance stage nets as in run 022 and routed them inside the round (``OPEN NETS guides after a full global route: 5 5``, ``OPEN NETS routed``).

Decision
--------

The ECO round's setup repair runs without pin swaps (flow/eco.tcl passes ``-skip_pin_swap`` through repair_setup; the tree stage keeps them). The second round, sign-off and check-clocks of this result were not run; the next full run measures them.
