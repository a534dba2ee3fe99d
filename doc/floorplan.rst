Bulkhead-PPM floorplan and clocking
===================================

Bulkhead-PPM is one flat chip. The tag link enters on the west edge and the LLR link leaves on the east edge, so the logic is laid out along one west-to-east data flow: link receiver, slot tracker, symbol folder, flux estimator, event buffer, LLR expander and LLR transmitter. The eight RM_IHPSG13_2P_512x32_c2_bm_bist macros stand in four rows of two strips, and the logic bands between the rows face their pin edges. The 300 x 300 um keep-out for the process monitor takes the core's northeast corner.

The sizes below come from the kit's LEF and Liberty files and from the cell estimate of the plan. Figures that rest on the cell estimate are marked as estimates, and the first synthesis sets them again. Positions are in um from the core's southwest corner unless they say otherwise.

At the first synthesis the design came to about 50,000 cells, and its scan-replaced cell area of 0.917 mm\ :sup:`2` set the outline that the flow builds from the formulas below: a core of 1,864.32 x 2,237.76 um and a die of 2,645 x 3,020 um, 52.0% utilized at the floorplan and 53.8% after global placement (run 002). The core is wider than the macro rows need, because the floorplan script spreads the extra cell area over width and height, which leaves a middle channel of 412.75 um. The derivation that follows keeps the plan's estimate where the text says so.

Since RTL freeze the outline is fixed at the freeze netlist's figures, which the specification holds as a goal (die area at most 8,009,040 um\ :sup:`2`): a core of 1,871.52 x 2,237.76 um in a die of 2,652 x 3,020 um, from the flattened synthesis at 52% (run 009). The floorplan stage takes these dimensions from the settings, so later cells raise the utilization and leave the outline alone. The post-freeze clock gates came to 924,845 um\ :sup:`2` of cells, 52.0% at the floorplan (run 010). With the Kogge-Stone carry trees kept through synthesis, the post-freeze RTL comes to 53.9% at the floorplan (run 013, as in run 012).

Pad ring
--------

Every pad cell of the kit's I/O library (sg13g2_io) is 80 um wide and 180 um deep, and the corner cell is 180 x 180 um. We place a 70 x 70 um bond pad outside each pad cell and keep 70 um between the bond pads and the die edge for the seal ring.

======= ==== ====== ====== ===========================================================
edge    pads signal supply signals
======= ==== ====== ====== ===========================================================
west    29   27     2      tag_clk, tag_kind[1:0], tag_data[23:0]; VDD, VSS
east    29   27     2      llr_clk, llr_valid, llr_sof, llr_data[23:0]; VDD, VSS
south   11   9      2      core_clk, rst_n, test_mode, scan_en, tck, tms, tdi, trst_n, tdo; VDD, VSS
north   12   0      12     2 VDD, 2 VSS, 4 IOVDD, 4 IOVSS
total   81   63     18
======= ==== ====== ====== ===========================================================

The west edge sets the die height. With the pads abutted it would need

  2 x 70 (seal ring) + 2 x 70 (bond pads) + 2 x 180 (corners) + 29 x 80 = 640 + 2,320 = 2,960 um.

Some of the kit's supply pads break its rules where they abut another pad, so we keep at least 5 um between neighbouring pads, which always leaves room for an I/O filler (sg13g2_Filler1000 or wider). With a pad pitch of 85 um the edge needs

  29 x 85 + 2 x (180 + 140) = 2,465 + 640 = 3,105 um,

and the die is 3,105 um tall. The east edge has the same count. The south and north edges need 11 x 85 + 640 = 1,575 um and 12 x 85 + 640 = 1,660 um, well inside the die width below.

Core outline
------------

The core is 2 x (70 + 70 + 180 + 70) = 780 um smaller than the die in each direction at least. The last 70 um lie between the pad cells and the core and hold the core ring and the pad connections.

The macro rows set the core width. Two strips of 685.49 um, the middle channel of at least 100 um, 40 um to each core edge and one 0.48 um site for each of the three snaps to the site grid need

  2 x 685.49 + 100 + 2 x 40 + 3 x 0.48 = 1,552.42 um, on the site grid 1,552.8 um.

The die is then 1,552.8 + 780 = 2,333 um wide. The starting utilization counts standard cells and macros over the core less the keep-out,

  U = (A_cells + 8 x A_macro) / (W_core x H_core - A_keepout),

with A_macro = 685.49 x 219.77 = 150,650 um\ :sup:`2` (8 x A_macro = 1.2052 mm\ :sup:`2`) and A_keepout = 0.09 mm\ :sup:`2`. At U = 0.52 the core height is

  H_core = ((A_cells + 1.2052 mm\ :sup:`2`) / 0.52 + 0.09 mm\ :sup:`2`) / 1.5528 mm,

rounded up to whole rows of 3.78 um. A_cells is the standard-cell area of the synthesized and scan-replaced netlist, which the floorplan script reads. Until the full RTL is synthesized we use the plan's estimate of 0.60 mm\ :sup:`2` (31,000 cells at about 19 um\ :sup:`2`, estimate), which gives H_core = 3.5615 / 1.5528 = 2,293.6 um, or 607 rows (2,294.5 um). Note that a scan flop with reset (sg13g2_sdfrbp_1) is 68.9 um\ :sup:`2`, so the flop count moves this figure more than the gate count does.

The die height is the larger of the west edge's 3,105 um and H_core + 780 um. With the estimate the core needs 3,074.5 um, so the west edge binds, and the core sits in the middle of a die of 2,333 x 3,105 um (7.24 mm\ :sup:`2`, estimate) with 85 um instead of 70 um to the pads on the north and south sides. The west edge binds up to A_cells = 0.625 mm\ :sup:`2`. Beyond that, each further 0.1 mm\ :sup:`2` of cells adds 0.1 / (0.52 x 1.5528) = 124 um to the core and the die height.

Macro rows
----------

The macro is 685.49 x 219.77 um. Its signal pins lie on its south edge in R0, it blocks Metal1 to Metal4, and its supply pins run upright on Metal4. The west column starts 40.32 um from the west core edge and the east column ends 40.27 um from the east edge, both on the site grid, which leaves a middle channel of 1,552.8 - 80.59 - 2 x 685.49 = 101.23 um.

Rows 1 and 2 are MX, which turns their pins north, and rows 3 and 4 are R0 with their pins south:

============ ================= =========== ===============================================
row          west, east        orientation pins face
============ ================= =========== ===============================================
row 4        event4, event5    R0          band C
row 3        hist1, event1     R0          band B
row 2        hist0, event0     MX          band B
row 1        event2, event3    MX          band A
============ ================= =========== ===============================================

The space between the rows goes to bands A to D in the weights 1 : 2 : 1 : 0.6, from south to north. Band D must also clear the keep-out (x from W_core - 300, y from H_core - 300) and a 40 um halo, so it is at least 340 um, and row 4 ends at least 40 um below the keep-out. Each band between two rows must be wider than two halos, which makes the least core height 4 x 219.77 + 40 + 300 + 40 + 6 x 40 = 1,499 um. With the estimate the free height is 2,294.5 - 40 - 4 x 219.77 = 1,375.4 um:

========== =========== ==================================================================
band       height (um) contents
========== =========== ==================================================================
band A     258.8       event2 and event3 collars, write pipeline, TAP
band B     517.7       link_rx, slot_tracker, symbol_folder, flux_estimator, event_buffer, llr_expander, llr_tx
band C     258.8       event4 and event5 collars, read pipeline
band D     340         estimator arithmetic, MBIST sequencer, the keep-out in its east 300 um
========== =========== ==================================================================

Band D takes max(340, 1,375.4 x 0.6 / 4.6 = 179.4) = 340 um, and A, B and C share the remaining 1,035.4 um as 1 : 2 : 1. Each row then moves down to the row grid by less than 3.78 um. These heights are estimates and follow the cell area.

No rows lie under a macro or within 40 um of it, so the edge channels stay free of cells, and cells may fill at most 30% of the strip left between the halos in the middle channel. Band B therefore has 517.7 - 80 = 437.7 um of rows across the core. In the plan's budget it holds about 20,000 of the 31,000 cells (about 0.39 mm\ :sup:`2`, 57% of its rows, estimate), among them about 600 of the SRAM input hold cells, and it takes the pin escape of four macros (about 370 signal pins each). Bands A and C hold about 3,500 cells each (about 0.07 mm\ :sup:`2`, 25% of their rows, estimate) and the pins of two macros each.

Metal5 is the only signal layer over a strip, and it runs west to east. North-south wires therefore cross a macro row only through the three channels (40 + 101 + 40 = 181 um), which stay open at both ends. On Metal2 and Metal4 at 0.48 um pitch that is about 750 tracks per row, before the power straps. West-to-east wiring runs in band B on Metal3 and Metal5 at 0.42 um pitch, about 2,450 tracks over its 518 um, and on Metal5 over the strips.

The keep-out is blocked for cells, signal routing, the power grid and fill on every layer. It is 1.2% of the die, so leaving it without fill does not move the global density of any layer. The process monitor itself is not placed, because its layout, probing and supply details are not available to the project. This is an open item of the design review (Bulkhead-PPM design review, DR-19).

Power grid
----------

The core supply comes from the ten core pads (one VDD and VSS pair each on the west, east and south edges, two pairs on the north edge). TopMetal1 and TopMetal2 carry the ring and the grid, and signals use only Metal1 to Metal5. The plan was:

- Ring: TopMetal1 on the west and east sides and TopMetal2 on the south and north sides, VDD and VSS rails 10 um wide and 5 um apart, 5 um from the core edge, connected to the pads.
- TopMetal1 straps run north-south, 5 um wide, with one VDD and one VSS strap in every 75.6 um (37.8 um apart).
- TopMetal2 straps run west-east with the same width and pitch.
- Metal1 rails (0.44 um) follow every row and are tied to the TopMetal1 straps by via stacks where they cross.
- Over each macro, Metal5 straps of 2.2 um run west-east every 18.9 um, VDD and VSS in turn, across its Metal4 pins, and are tied to the TopMetal1 straps above them.

As built (flow/settings.mk and flow/pdn.tcl) the grid differs from this plan:

- Ring rails are 20 um wide and 6 um apart, 10 um from the core.
- TopMetal1 and TopMetal2 straps are 10 um wide, with one VDD and one VSS strap in every 100 um.
- Over each macro, Metal5 straps of 5 um run at a pitch of 73 um.

The TopMetal1 straps are offset so that a VSS strap ends 8 um west of the keep-out and a VDD strap half a pitch further west, because the rows beside the keep-out end on its west edge (run 007: 98 um from those rails to the nearest VSS strap).

A Metal1 rail that ends at a macro halo or at the keep-out is fed from one side only. If its end lies within half a strap pitch (50 um) of a strap of its net, its drop is no larger than midway between two straps, and the grid script holds every rail end to that. It finds the ends from the rows, and where the regular pattern leaves an end without such a strap, it adds a TopMetal1 strap of that net, 5 um from every other strap, because pdngen dropped one that lay 2.6 um from a strap of its own net. On run 009's floorplan it adds two (x in um from the die's southwest corner, where the core starts at 390.24 um):

=====  ======================  ===================================================
net    strap (um, die x)       rail end (um, die x)
=====  ======================  ===================================================
VSS    1,158.82 to 1,168.82    1,156.32, west end of the middle channel's rows
VDD    1,928.76 to 1,938.76    1,961.76, west edge of the keep-out (rows of band D)
=====  ======================  ===================================================

On run 009's floorplan the VSS strap's via stacks take Metal2 to Metal5 under it at every rail, 10 um more of the 339 um of rows across the middle channel, where the straps held 62 um before.

pdngen joins the ring to the west and east supply pads. The grid script links the north and south ones. VDD comes in on TopMetal2 from the ring rail to the pad's core-side rail, in fingers of 28 um (30 um is the kit's widest line without slits) 9 um apart. VSS comes in on TopMetal1 across the outer ring rail. Every VSS strap under the pad runs on to the pad's rail, and every gap of at least 10 um between the straps, 5 um clear of them, gets a link of up to 28 um with a TopVia2 array on the inner ring rail. In the grid trial on run 009's database (below) each north and south VSS pad was joined over 38 to 50 um of TopMetal1, where run 009 had one 25 um link.

The kit's TM2.bR rule needs 5 um between TopMetal2 lines when one of them is wider than 5 um and they run side by side for more than 50 um. In the grid as built every TopMetal2 supply line is wider than 5 um, so the rule applies to all of them:

- The ring rails are 20 um wide and run side by side along the whole core, 6 um apart.
- The straps are 10 um wide with VDD and VSS in turn every 50 um, so neighbouring straps are 40 um apart edge to edge. The straps nearest the north and south ring sides lie inside the core, at least 10 um from the ring's inner rail.
- The VDD fingers to the north and south pads are 28 um wide and 9 um apart. The VSS links run on TopMetal1.

check-tm2 measures the rule on the final layout and passed on run 013's (256 TopMetal2 shapes wider than 5 um). The straps take 20% of each top layer (two 10 um straps in every 100 um), and fill brings both to the kit's global density of 25 to 70%.

The macro's supply pins decide where its Metal5 straps must run. The 40 VSS! pins run the full height of the macro. Of the 40 VDD! pins, 8 run the full height and 32 end 47.0 um from the pin edge, and the 32 VDDARRAY! pins run from 53.4 um to the far edge. A VDD strap must therefore lie within 47 um of the pin edge to reach every VDD! pin. As built, six Metal5 straps of 5 um cross each macro, VDD and VSS in turn every 36.5 um (73 um pitch), and the first one from the pin edge is a VDD strap 20 um from it in either orientation. It crosses every VDD! pin, and the VDD straps further on cross the VDDARRAY! pins. The straps take 6 x 5 = 30 um, about 14%, of the Metal5 tracks over a macro. The plan's 2.2 um straps every 18.9 um would have taken 26.4 um, 12%.

Static drop
~~~~~~~~~~~

In run 009 our own IR check read 2.108% on VSS at 1.25 times full-load power, against 0.658% on VDD. The worst VSS pin (FILLER_344_1596, at 1,158.24, 1,689.66 um from the die's southwest corner) lies at the west end of the middle channel's rows beside the hist1 macro. Those rows begin at x = 1,156.32 um (die coordinates), and the VSS strap at 1,143.76 to 1,153.76 um ends 2.6 um short of them in the halo, so the VSS rail first meets a strap 87 um further east. Along that rail the drop falls from 25.3 mV at its end to 3.0 mV at the strap and 2.1 mV beyond it. Nearly all of it is in 87 um of 0.44 um Metal1 (about 27 ohm). The VDD rail of the same rows meets a strap 37 um from the end, and VDD read 7.9 mV there, at a clock buffer of the tracker. The channel's west end beside the other three macro rows read 9.9 to 12.6 mV on VSS. Elsewhere both rails read at most 6.5 to 6.7 mV, so the pad links were not the cause, although the check finds one source at each north and south VSS pad and two at each VDD pad.

We measured the new grid in a trial on run 009's final database: its VDD and VSS special wiring was removed and rebuilt with the grid script, and our own IR analysis ran on it with run 009's instance power of each workload. Rebuilt with the earlier script, the same database gives run 009's grid, shape for shape, and the same figures. The table gives the worst drop at 1.25 times each workload's power, in mV and in percent of 1.2 V:

=========  ====  ==============  ==============  ================================
workload   rail  run 009         trial           worst pin in the trial (um, die)
=========  ====  ==============  ==============  ================================
full load  VDD   7.90 (0.658%)   7.87 (0.656%)   1,162.32, 1,686.39
full load  VSS   25.30 (2.108%)  6.54 (0.545%)   1,483.20, 1,780.38
partial    VDD   5.08 (0.423%)   5.05 (0.421%)   1,546.80, 1,459.59
partial    VSS   15.00 (1.250%)  3.88 (0.323%)   908.64, 1,598.94
idle       VDD   3.80 (0.317%)   3.80 (0.317%)   1,155.84, 1,375.92
idle       VSS   10.80 (0.900%)  2.90 (0.242%)   907.68, 805.14
=========  ====  ==============  ==============  ================================

The worst figure is now VDD's 0.656% at full load, against the specification's 2% and below the 1.6% that we keep as margin. It lies at the same clock buffer as before, 31 um from its strap. The VSS worst pin at full load is at the east end of the middle channel's rows, 30 um from its strap. With a 30 um reach instead of half a pitch, the script also added a VDD strap at the channel's west end and a VSS strap at its east end, which gave 0.525% (VDD) and 0.508% (VSS) but took 20 um more of the channel.

The trial changes only TopMetal1 and three VDD straps on TopMetal2, which now run 35 um further east to the added strap beside the keep-out, 40 um from their neighbours. TM2.bR holds on the trial's TopMetal2 supply shapes (157 wider than 5 um), no supply shape enters the keep-out, and no supply line on TopMetal1 or TopMetal2 is wider than 28 um. Note that the north and south VSS links lie on TopMetal1, while the solver takes its sources on TopMetal2, so each of those sources sits on the nearest node of the ring's VSS rail, and the link itself (about 0.05 ohm for 28 um over 63 um) is left out. At the time of the trial, placement, routing and sign-off had not yet run on this grid.

Run 013 took this grid through the whole flow. On its final database, with its own instance power (90.70 mW of core at full load, as check-power reads it), our own check read VDD 3.86 mV (0.322%) and VSS 3.24 mV (0.270%) at 1.25 times full-load power, 0.168% and 0.132% at partial load and 0.080% and 0.065% at idle. The worst VDD pin at full load is a core_clk tree buffer at 1,444.08, 1,352.73 um from the die's southwest corner. Sign-off's ir check, TM2.bR, DRC and LVS passed on it.

IR budget
---------

The specification allows 2% of static drop per rail at 1.25 times the full-load power, measured from the core pads. Static drop is the solution of G v = i for a fixed grid conductance G, with each instance drawing its average power over VDD. Scaling every current by 1.25 scales every node's drop by 1.25, so the limit at full-load power is 2% / 1.25 = 1.6%, which is 19.2 mV per rail at 1.2 V. The chip is one level, so none of this budget goes to a block below it.

A resistive estimate of the planned grid (TopMetal1 0.021 and TopMetal2 0.0145 ohm per square, the straps spread evenly over the core, a uniform draw outside the keep-out, the pads as fixed points) gives about 4.3 mV per 100 mA of rail current (estimate). Most of it is in the ring, which reaches 3.9 mV at its point farthest from the five pads of the rail, because a 10 um TopMetal2 rail has 1.45 ohm per mm. The budget would hold up to about 450 mA per rail, several times what 31,000 cells and eight macros are expected to draw at 115.2 MHz (estimate). Wider ring rails were the cheapest fix should a power run come near it, and the grid as built has 20 um rails 6 um apart, which keep TM2.bR. Run 013's full-load drop was 0.322% on VDD and 0.270% on VSS (section Static drop). Sign-off's ir check on the full-load workload gives the figure that counts, and our own report scales it by 1.25 for each of the three workloads.

Clocks
------

=========== ======================== =========== ===============================================================
clock       source                   period (ns) tree
=========== ======================== =========== ===============================================================
core_clk    south pad, centre        8.6806      main tree, one clock gate per unit near the root
tag_clk     west pad, centre         10.4167     capture branch of at most two levels, FIFO write branch
llr_clk     core_clk / 2, east pad   17.3611     divider and output registers on one short core_clk branch
tck         south pad                100         TAP
=========== ======================== =========== ===============================================================

The three pad clocks are asynchronous to each other. Setup uncertainty is 3% of each period and hold uncertainty 50 ps, at the slow corner (1.08 V, 125 C) and at the fast corner for hold, with 5% OCV.

core_clk
~~~~~~~~

The core_clk pad sits at the centre of the south edge. One sg13g2_slgcp_1 per unit sits near the root, so that the idle workload stops most of the tree, and every macro's clock gate enable includes MBIST active. Any difference in insertion between two branches costs setup on the paths between them, and two groups cannot afford it:

- The slot loop. A photon's correction must reach the fold of a photon 8 cycles later, the phase update takes one cycle, and the multiply by R sits in the loop. Its gates all sit at one depth below the root: one for the loop state, one for the pipeline's kind registers, and one for each stage's data registers, which load only when the stage before holds a token.
- Each histogram read path. The SRAM's A_CLK to A_DOUT delay is 6.56 ns at the slow corner (Liberty), so the read data reach the capture register with 8.68 - 0.26 - 6.56 - 0.20 = 1.66 ns to spare, and the 5% late derate on the macro takes 0.33 ns of that. The remaining 1.3 ns covers the route from the pins and any skew. Each macro's clock pin, its read-modify-write pipeline and its capture registers are therefore on one gated branch, balanced at the leaves. BIST_CLK is on the same net as CLK.

We estimate about 400 flops outside any clock gate: the 26 tag capture registers, the link FIFO's write side, the TAP, the reset synchronizers, and the llr_clk divider with its 26 output registers (estimate). At least 90% of the flops must sit behind a gate, so the design needs more than about 4,000 flops in all, a count that the first synthesis will confirm.

tag_clk
~~~~~~~

Data launched by the TDC at tag_clk edge N are valid at the pads from 4.7 ns to 10.42 + 0.8 = 11.2 ns after edge N. A capture register samples at edge N+1 after the insertion of the tag_clk pad (L_pad) and of its branch (L). Hold at the register needs

  0.8 + d_data >= L_pad + L + t_hold + 0.05 ns,

with d_data the data pad's delay. From the kit's Liberty at the slow corner, d_data is 0.10 ns (rising), L_pad 0.10 to 0.15 ns, and t_hold is -0.24 ns for sg13g2_sdfrbp_1 and -0.10 ns for sg13g2_dfrbp_1. That gives L at most 0.8 + 0.10 - 0.15 + 0.24 - 0.05 = 0.94 ns for a scan flop and 0.80 ns for a plain one, and the 5% derates take about 0.05 ns more. With the pad delays' spread over input slew, the capture insertion must stay under about 0.6 to 0.9 ns, and we build the branch for 0.6 ns. At the fast corner the bound is 0.8 + 0.04 - 0.06 + 0.10 - 0.05 = 0.83 ns against about half the slow insertion, so the slow corner binds. Setup has about 4 ns to spare.

The 26 capture registers (tag_kind and tag_data) sit beside their pads along 2.4 mm of the west edge. With tag_clk at the centre, a root buffer at its pad drives a spine of 1.2 mm to the north and to the south, and four leaf buffers drive up to eight registers each (the kit's fanout limit of 8). With the platform's clock-wire figures (2.49 ohm/um, 0.145 fF/um) each spine adds 0.5 x 2.98 kOhm x 174 fF = 0.26 ns, so the branch comes to about 0.6 to 0.7 ns at the slow corner (estimate). From a pad at the end of the edge the spine would be 2.4 mm, and the wire alone about 1.0 ns, which breaks hold. If the built branch exceeds the window, a fixed delay on the data inputs shifts it, each 0.1 ns of delay taking 0.1 ns from the setup margin.

The ports are timed against the tag_clk pin, not against the mean clock arrival. The FIFO write side is a separate, longer branch. The path from the capture registers into the FIFO then sees the difference of the two insertions as hold, which the flow repairs.

llr_clk
~~~~~~~

The divider is a core_clk register that toggles every cycle and drives the llr_clk output pad. It sits beside the east pads with the 26 output registers (llr_valid, llr_sof, llr_data), on one short core_clk branch. The registers load only at the core_clk edge at which llr_clk rises, and the decoder samples them at the next rising edge of llr_clk. The ports are constrained against llr_clk at its output port, as a generated clock. Because the registers are core_clk registers that load on alternate edges, the SDC gives the launch-to-capture distance of one llr_clk period as a multicycle path with its reason.

The setup window is one llr_clk period less the output delay and the setup uncertainty:

  17.36 - 7.0 - 0.52 = 9.84 ns,

less the data path's delay beyond the clock path's. Hold needs the data to reach the pads at least 0.05 ns after llr_clk (the receiver's hold is 0). Both paths run from a register through an output pad into 10 pF. At the fast corner a 30 mA pad rises in 1.91 ns and falls in 1.47 ns (Liberty), so a falling data bit can beat the rising clock by 0.44 ns. With the derates and the branch skew, the fixed delay on each data path comes to about 0.8 ns at the fast corner and about 1.6 ns at the slow corner (estimate), which leaves about 7.5 ns of setup margin. This budget was derived for a 30 mA pad. The chip uses sg13g2_IOPadOut16mA for every LLR output and llr_clk (Bulkhead-PPM pinout), and the budget was not recomputed for that pad. Sign-off times the LLR outputs' hold on the final database (section LLR output delay). A launch at the middle of the period would leave 8.68 - 7.0 - 0.52 = 1.16 ns for all of that, which is too little.

tck
~~~

tdo changes on the falling edge of tck and the tester samples it on the next rising edge. Its half-period output delay is given against the falling edge, so the chip has 100 - 50 - 3.0 = 47 ns for the insertion, the register and the tri-state pad into 10 pF (about 5 ns at the slow corner). tms and tdi have the same 47 ns against the rising edge. The crossings between tck and core_clk (register read, MBIST start and status) go through synchronizers and are bounded by set_max_delay with hold cut, in the func mode where all clocks run.

Modes
-----

=========== ===================================== =========================================================
mode        clocks                                case analysis
=========== ===================================== =========================================================
func        core_clk, tag_clk, llr_clk, tck       test_mode 0, scan_en 0
shift       core_clk, tag_clk, tck at 50 ns;      test_mode 1, scan_en 1
            llr_clk at 100 ns
mbist       core_clk at speed, tck                test_mode 0, scan_en 0, tag_clk 0
jtag        tck                                   test_mode 0, scan_en 0, core_clk 0, tag_clk 0
=========== ===================================== =========================================================

- func times the chip in operation. test_mode at 0 sets the test muxes to pass the functional clocks and resets, and scan_en at 0 makes every scan flop take its functional input and every clock gate follow its enable, so no test path is timed as if it could switch in operation.
- shift times the chains at 20 MHz. Each chain holds one clock domain, so no lockup latch is needed, and each clock is driven from its own pad. Chain k enters on tag_data[k] and leaves on llr_data[k], and the ports have 40% of the 50 ns period outside the chip, which leaves 50 - 20 - 1.5 = 28.5 ns for each port path. The case analysis keeps only the shift paths and opens every clock gate through its scan enable, so every flop sees its clock. One clock domain per chain does not remove the paths between domains, which this mode times at one waveform. Run 013 missed shift-mode hold by up to -2.483 ns at slow (-1.073 ns at fast) at 35 or 36 tag_clk-to-core_clk synchronizer endpoints (u_core.u_link.link_alive to u_alive_sync.stage1), because the core_clk tree reaches the synchronizers well after tag_clk reaches the launching registers. The flow's SDC did not time that hold until commit cf991e7 (section Routing and finishing).
- mbist times the March at speed on core_clk. On a tester the tag link is idle, and tag_clk is held at 0 so that the link domain's registers have a fixed value instead of no clock. The link domain is timed in func.
- jtag times the TAP alone, as a tester runs it before the core clocks start, with tdo's half-period budget. core_clk and tag_clk are held at 0 for the same reason as tag_clk in mbist.

The flow repairs timing with scan_en free, so that the shift paths get hold repair as well, and only the sign-off SDC of each mode fixes its value.

Implementation
--------------

The flow is a sequence of OpenROAD stages under flow/, each saving a database under build/flow/ and rerun by make only when the content of an input or of the settings it reads changes. Every stage but llr-hold loads the slow and the fast corner, so that setup and hold are repaired at both; with both loaded, the forwarded llr_clk takes slow delays up to its divider at the fast corner too, so the flow SDC leaves the LLR outputs' hold out and llr-hold times it with the fast corner alone. Thread counts are pinned (4 by default, THREADS on make's command line), since the placer and router repeat exactly only at a fixed count.

================ ==============================================================================================
stage            what it does
================ ==============================================================================================
synth            Yosys with read_slang, Kogge-Stone carry trees kept through the delay-driven ABC mapping
floorplan        scan replacement, outline from the synthesized area, pads, macro rows, keep-out, rows, one tie
                 cell for each constant load (left unplaced for global placement)
pdn              TopMetal1/TopMetal2 ring and grid, Metal5 straps over the macros, links to every supply pad
place            timing-driven global placement and electrical repair
scan             24 chains stitched by location (below)
detail           electrical repair of the scan nets, detailed placement
cts              clock trees, the tag capture branch, the SDC read again, branch balancing, setup repair to
                 a 1.5 ns margin (rebuffer chains removed, a second pass without buffering), balancing again,
                 hold repair at both corners and delay cells where it gives up
grt              global route, setup repair on global routes to a 0.1 ns margin, electrical repair after it on
                 placement parasitics and then on global-route parasitics (GRT_ELECTRICAL), antenna repair,
                 fillers (no decap cells)
route            detailed route, diode rounds while each takes the antenna count down, then a guard buffer
                 in front of each gate pin that still breaks the rule, and up to two diode rounds after it
eco              rounds on sign-off's extraction of the stage before (up to three, ECO_ROUNDS), the best as
                 5_3_eco: core_clk branches balanced again on the extraction, tie cells split where still
                 shared, electrical repair, setup repair by sizing alone and hold repair with the changed
                 nets on placement estimates, only new and resized cells moving (the others too where they
                 find no site), nets left without wires routed again, antenna rounds as in the route stage
llr-hold         the LLR outputs' hold at the fast corner alone on sign-off's extraction of 5_3_eco, with
                 sign-off's mission-mode SDC and 5% derating; a delay cell in front of the path of each
                 output short of 0.10 ns (LLR_HOLD_MARGIN), legalized with every other cell locked (with
                 the others free where that fails, as in the ECO round), its nets routed again and antenna
                 rounds as in the route stage; 5_4_llr_hold
final            database, DEF, netlist, abstract LEF, SPEF; the timing views and the SDC of each mode follow
gds              stream, seal ring and fill; ``make gds-density`` runs the kit's density deck on its own
================ ==============================================================================================

Scan
~~~~

Every flop is a scan flop (sg13g2_sdfrbpq) from the floorplan stage on, and the chains are stitched after global placement. The flops of each clock (core_clk, tag_clk, tck and the two falling-edge TAP flops on tck) are taken in a snake through 60 um bands, and each further chain goes to the clock whose chains are longest, so that the 24 chains stay short (run 013: 8,124 flops, at most 378 in a chain, 756 shift cycles in check-scan). A synchronizer's second stage always follows its first stage in the chain, so a first stage feeds nothing but its second stage and no chain ends on one. Chain k takes its scan input from the core side of the tag_data[k] pad, through an sg13g2_and2_1 with scan_en (g_scan_head_k), and ends on a buffer in front of the scan mux of llr_data[k], which test_mode and scan_en select. The gate holds the first scan input at 0 while scan_en is low, so in mission mode no path runs from the tag link into a chain, and the hold delay that the shift mode needs at each chain head costs the tag link nothing. Run 007 put up to 3 ns of delay cells on each chain head for it. The balanced tree reaches its registers later (3.668 to 4.266 ns at slow on run 013's final database), and run 013's record gives no figure for the chain heads' delay. Falling-edge chains are stitched last, so the falling-edge TAP chain is chain 23, whose pads the shift mode times against the falling edge of tck. The stitching stage writes the chains to build/flow/scan_chains.txt, and the floorplan check traces each chain from pad to pad in the database.

Clock trees
~~~~~~~~~~~

core_clk enters at the centre of the south edge and reaches 7,552 registers (run 013, of 8,124 flops in all) and the 16 macro clock pins, almost all of them behind one of 87 clock gates (sg13g2_slgcp_1). TritonCTS balances the sinks of each gate's own tree, and the gates as sinks of the tree above them, but not one gate's tree against another's. In run 009 the insertion therefore spread from 1.49 to 4.17 ns at slow: the tracker's pipeline gate drove 1,803 registers spread over the core through 14 or 15 buffers, while a configuration gate drove 8 registers through two. Every path between two branches paid that difference, the slot loop and the histogram read paths included.

We build the tree in four steps, in the tree stage (``flow/cts.tcl``):

- Gate clones. A gate that clocks more than 96 sinks gets one clone for each compact group of them, found by halving the group along its longer side until it holds 96 or fewer, and each clone is placed at its group's centre (``flow/clock_gates.tcl``). Clones share the original gate's enable and test enable. On the post-freeze netlist 87 gates get 76 clones (runs 010 and 013). The tree above the gates then carries the distance, and every tree below a gate is two or three buffers deep.
- Tree. TritonCTS builds the trees with clusters of at most eight sinks (the kit's fanout limit), buffers every 100 um, sg13g2_buf_16 at the root.
- Wide nets. TritonCTS does not hold a tree's root to the fanout limit: on run 016's final database sign-off counted 16 loads at the root buffers of seven estimator clones (sum_clk, one sum_clk clone and search_clk clones 3 to 7). After the tree is built, every clock net that a buffer drives with more than eight loads (antenna diodes not counted) has its loads split by halving along the longer side of their bounding box, and each group of at most eight gets a new buffer of the driver's cell at its centre (``flow/clock_split.tcl``, in the flow after run 017). On run 016's placement that split the seven nets into 14 groups, and the tree stage ended with the same skew (0.394 ns) and clock cost as run 016's (record 'Trials after run 016: LLR delay cells, wide clock nets, long leaf nets and the antenna net').
- Branch balancing (``flow/clock_balance.tcl``). The latest branch's insertion at slow, with placement parasitics, is the target. Every other branch is raised to it by a chain in front of its gate's clock input. Since commit 7d9f6cd the chain takes sg13g2_dlygate4sd3_1 delay cells (about 0.62 ns each at slow) for as much of the shortfall as leaves 0.25 ns, and sg13g2_buf_2 stages for the rest. The same delay then takes about a quarter of the stages at half the switching energy. In run 016's tree stage that was 118 delay cells and 832 sg13g2_buf_2 stages, where run 014's identical tree took 1,474 sg13g2_buf_2 stages, and the clock cells above the gates drew 5.86 mW instead of 7.01 mW at slow with the clock's activity (``make clock-cost``). The few registers on the tree above the gates (reset and link synchronizers) are raised the same way, in front of their leaf buffer. Each branch takes the number of stages that its shortfall needs at the delay its last stages gave, and loses stages when it lies late by more than one.
- Fixing. The tree builder's cells are legalized and fixed before the first chain stage is placed. Legalizing a thousand stacked chain stages still moves branches (by up to 1.1 ns in run 010, 0.9 ns in run 012), so the branches are balanced once more on the legal placement, and the stages are fixed in turn. The repairs that follow legalize logic around the tree instead of stretching it.
- Balancing after repair. Setup repair resizes registers and legalizing moves them, which in run 012 took most branches up to 0.1 ns past the target (latest register 4.577 ns against 4.481 ns) and left the earliest branches behind (skew 0.405 ns). The branches are therefore raised once more to the latest one after setup repair, and the new stages legalized and fixed, before hold repair.

The tree stage gave 0.236 ns of skew in run 010, 0.405 ns in run 012 (with the fitted RC and the kept carry trees) and 0.382 ns in run 013 (with balancing after repair), at slow with placement parasitics. What is left lies mostly inside single branches, whose registers the tree builder's own subtrees put up to 0.3 ns apart. Run 013 read 0.382 ns at the end of the tree stage and 0.598 ns on the final database with sign-off's extraction. Per register the extracted insertion is 0.467 ns shorter than the placement estimate, with 0.092 ns of spread, so a tree balanced on placement parasitics does not keep 0.40 ns once routed. The tree builder also clustered some leaf nets across 400 to 750 um (for example the estimator's output gate clone 1), which gives up to 358 ps of clock-pin slew at typical. The run record 'Clock tree trials on the post-freeze placement' traced both causes at the tree stage. TritonCTS takes the root buffer, sg13g2_buf_16, for every buffer of the tree, and its sink clustering made no leaf buffer, so the H-tree's last buffers drive the registers. The clone groups are split by count only, and the tracker's stage registers spread over the whole core (its s2 gate alone drove 67 registers over 1,406 x 1,297 um), so 145 leaf nets reach registers more than 400 um from their buffer, up to 1,041 um. Clone groups held to 300 um took the slow clock pins over 150 ps from 542 to 11 and those leaf nets from 145 to 3, but needed 515 clones and 5,724 chain stages, and the clock cells above the gates then drew 23.7 mW instead of 7.0 mW. That is more than the idle target can carry. The tree stage therefore still builds the run 013 tree with delay cells in its chains.

Two options of ``flow/clock_split.tcl`` take the long leaf nets instead (record 'Tree-stage trials: long leaf nets, by copies of their driver and by a level for the whole branch', run 021 on run 019's placement). With CLOCK_LEAF_CLONE, the groups of a leaf net that spreads over more than CLOCK_LEAF_SPAN are driven by copies of the leaf driver on its own input net: the clock pins over 150 ps at typical went from 326 to 169 on placement estimates, but the skew from 0.383 to 0.691 ns, since the wire out to the copies is as long as the leaf wire was. With CLOCK_LEAF_BRANCH, the split's new level of sg13g2_buf_4 goes to every leaf of a gate that has a split leaf, so that the branch gains the level as a whole: 7 pins over 150 ps at typical, the skew at 0.501 ns on estimates (0.379 ns of spread inside one branch, against 0.289 ns), 2.0 mW more clock-cell power below the gates and 0.6 mW above them at slow, and the global-route stage as before. CLOCK_LEAF_CLONE stays off. CLOCK_LEAF_BRANCH is on, with CLOCK_LEAF_SPAN at 200 um, since check-power's recipe on the two tree-stage databases (run 026, record 'Power of the leaf level for the whole branch, on the tree-stage databases'; placement estimates) put the partial-load share at 38.74% with it against 38.50% without it, 3.7 mW more clock-network power at full load and 1.7 mW at partial load at typical; on run 017's final database (39.4%) the same rise would give about 39.6%, under the 40% target. Run 027 (record 'Make signoff of commit 9cca12c from a clean clone') is the first complete run with it: 1,008 sg13g2_buf_4 at the tree stage; on the final database with sign-off's extraction the clock-pin slew is 182 ps at typical at 12 pins (run 025 without it: 333.6 ps at 180 pins), on two leaf nets of about 500 um that the level left whole, but the core_clk skew is 0.530 ns at slow (run 025: 0.350 ns), since the level's leaves spread one branch's registers by up to 0.384 ns (run 024: 0.212 ns at most) and the ECO balance works in front of the gates; the utilization is 62.4% of the core outside the keep-out (run 025: 61.8%; check-floorplan's bound 62%), the full-load power 121.00 mW (115.65 mW) and the partial-load share 39.6%. Keeping the level needs a balance of the leaves inside each branch (sg13g2_buf_8 for the level left the spread at 0.401 ns at the tree stage, run 028, record 'Tree-stage trial: sg13g2_buf_8 for the leaf level, on run 027's placement'); turning it off gives back run 025's skew and slew. The choice is open.

Balancing on the extracted tree (``flow/eco_clocks.tcl``, since commit a0de791). Each ECO round reads every branch's insertion at slow on sign-off's extraction of the database before it, and moves each branch toward the median of the branches' latest registers: a branch early by more than 0.03 ns gets sg13g2_buf_2 stages in front of its gate (or its leaf buffer), at the delay that the existing chain stages give (median 0.112 ns on run 017's routed database) and then at what its own stages gave; a late branch loses chain stages that drive nothing else, nearest its gate first, as long as the removal does not overshoot. The moved clocks are then routed globally, and the round's repairs time against them. The median, not the latest branch, is the target, so that the late branches lose stages instead of every other branch gaining them, which keeps the ungated clock power where it is. On run 017's routed database (run 020, record 'ECO trials on run 017's routed database') the branches' latest registers spread from 3.917 to 4.420 ns before and from 4.029 to 4.200 ns after; 35 stages were added and 29 removed over 53 of the 149 branches, and the skew in the round's own view went from 0.664 to 0.355 ns. On run 019's routed database (run 022) the first round added 28 stages and removed 36 (0.709 to 0.356 ns in its view), the second round read the first one's result at 0.351 ns on its own extraction and took it to 0.268 ns, and check-clocks read 0.294 ns at slow, 0.258 ns at typical and 0.281 ns at fast on the final database with sign-off's extraction (target 0.40 ns). What is left is the spread inside single branches (0.214 ns at most on run 019's tree), which stages at a gate do not change.

The remaining step at the tree stage is compact leaves whose branches need few chain stages; it is not in the flow.

The macros' clock pins are on the same gated branches as their read pipelines and come out ahead of the registers, by at most 0.114 ns on run 013's final database (check-clocks, sign-off's extraction). We keep that lead, because it goes to the 6.56 ns read path, and the write path into the macros has the slack to give. check-clocks holds it to at most 0.60 ns ahead of the registers' earliest arrival and never after their latest.

The targets are a core_clk skew of at most 0.40 ns across every register at slow (reported at fast as well) and a clock-pin slew of at most 150 ps at typical at every pin, both on the final database with its extraction. check-clocks fails above either.

After the tree, the 26 registers that capture the tag link are moved to a branch of their own: one sg13g2_buf_16 on the tag_clk pad's net and four sg13g2_buf_8, one for each eight registers, so the capture branch has two levels as planned. The LLR output registers sit behind the llr_tx clock gate beside the east pads. The SDC is read again once the tree exists, with propagated clocks, before timing repair.

LLR output delay
~~~~~~~~~~~~~~~~

Run 005 (the run record 'Trial of the back-end stages', on a netlist of no commit) put the LLR outputs' hold at -0.97 ns at the fast corner and -1.67 ns at the slow corner, in a session with one corner loaded. The setup to spare on those outputs is not in that record. The chip therefore puts four sg13g2_dlygate4sd3_1 in series behind each of the 26 LLR data outputs (about 1.2 ns at the fast corner and 2.6 ns at the slow corner, estimate). The flow leaves the LLR outputs' hold to sign-off, because in a session with both corners loaded the forwarded llr_clk takes slow-corner delays up to its divider at the fast corner too.

The same mixing works against setup. At the slow corner the capturing llr_clk edge takes fast-corner delays through the core_clk tree, the divider and the llr_clk pad: 4.19 ns from the core_clk port to the llr_clk port, where the slow corner alone gives 8.60 ns. After the tree stage on run 016's placement the flow therefore read -2.24 ns at llr_data[23], and the tree stage's repairs in run 016 took 27 of the 104 delay cells (bits 12 to 23) down to buffers and faster delay cells. Sign-off, one corner at a time, read between +6.16 and +7.25 ns of setup at slow on those outputs of run 016's final database (eight bits read), and llr_data[17], whose chain had lost most of its delay, missed its output hold at fast by 0.027 ns where the untouched bits kept +0.27 to +0.32 ns. After run 017 the flow's SDC leaves the LLR outputs' setup to sign-off as well, so that no repair chases those misses. A dont-touch mark on the delay cells was tried as well and dropped, because placement's electrical repair then stopped on the first net into one of them (RSZ-3006). No full run has used the SDC change yet.

Routing and finishing
~~~~~~~~~~~~~~~~~~~~~

Signals and clocks route on Metal2 to Metal5, clocks from Metal3 up. Global routing keeps 50% of Metal2, 40% of Metal3 and 15% of Metal4 and Metal5 free, since a crowded Metal2 slows detailed routing most. With 65% and 50% kept free, run 012's tree database (60% utilization, with the kept carry trees) still overflowed after 17 extra iterations and 20 minutes of global routing. With 50% and 40% it routed without overflow in 2.4 minutes (Metal2 37% used).

The global-route stage repairs in this order:

- Setup repair on global-route parasitics, to a margin of 0.1 ns.
- Electrical repair on placement parasitics with the placement stages' margins, inside an incremental global route, so that every net that the repair adds or changes is routed.
- With GRT_ELECTRICAL set, a second electrical repair on global-route parasitics with 10% slew and capacitance margins, again inside an incremental global route. Nets that cross a macro row reach a channel by a detour that placement parasitics do not show. It was on by default from commit cf991e7, off in commit 7d9f6cd (run 016), and is on again since commit 93ff78e with a second, wider legalizing pass (below). In run 017 it found 87 slew and 43 capacitance pins, inserted 152 buffers in 105 nets and legalized them at the first attempt. The stage ended at -0.29 ns against run 016's -1.20 ns, and sign-off's setup went from -0.796 to -0.257 ns.
- Antenna repair with sg13g2_antennanp (three rounds, each of which reroutes globally), then fillers.

Run 013 ran at commit c5a99bc, before the second electrical repair existed. Its routed database had about 200 slew pins over the limit on sign-off's extraction (up to 4.2 ns at u_core.u_tracker.s7_start[44]/D), on nets of the tracker's cones across macro row 4. On run 013's global routes the second repair found 86 slew, 36 fanout and 69 capacitance pins and buffered 170 nets in about seven minutes on one thread. That trial then failed to legalize, because its database already held fillers, so its result was not timed.

Run 014 (commit 75487ed) was the first full run with the repair, and its global-route stage failed: the repair legalizes its new buffers itself, and one of them (wire44222, an sg13g2_buf_16 on the keep-out's north edge at 2,194.56, 2,627.10 um, die coordinates) lay beyond the legalizer's default search from any free site (DPL-0036). Commit 7d9f6cd turns the repair off, so run 016 ran without it. Trials of the whole global-route stage with the repair show what it is worth. On the trees of runs 013, 015 (trial "bulk") and 016 it legalized and the stage ended at -0.26, -0.21 and -0.29 ns, against -1.20 ns in run 016's own stage without it (record 'Make signoff at commit 75487ed: stopped in the global-route stage'). On run 014's tree a second legalizing pass with a search of 1,000 x 500 um placed wire44222 263.7 um away, and the stage ended at -0.97 ns. The flow now takes a legalizing failure of the repair up with that wider pass and stops on any other error (flow/grt.tcl). Run 017 did not need the wider pass.

Hold is not repaired on global routes, because there every hold buffer reroutes its nets before the next one. In a trial on the frozen RTL before run 006, which no run record holds, hold repair on the SRAM data inputs ran for over 40 minutes that way without finishing. Hold is repaired after the tree and again on the routed database.

Where repair_timing gives up on an endpoint (RSZ-0064) that has setup slack to spare, a delay cell (sg13g2_dlygate4sd3_1) goes on its data pin beside the register, one a pass, for as long as the pin keeps 1.5 ns of setup slack (``mend_hold`` in flow/load.tcl). After run 012's tree the TAP's request synchronizers were such endpoints. The shift mode times tck into core_clk at the same edge, and the core_clk tree's insertion (about 4.4 ns at every register after run 012's tree) is far longer than tck's, so repair stopped at -0.75 ns. Five delay cells took hold to +0.03 ns on that database, with setup unchanged at -0.62 ns (trial in run 013's record). Run 013's tree stage added 5 such cells, and its ECO round needed none.

The flow's SDC gives the tag inputs the shift mode's lowest input delay (0 ns) against all three pad clocks, so that chain heads and tag capture registers get the hold that the shift mode needs. It also times hold from tck into core_clk at the same edge, as the shift mode does. Since commit cf991e7 it times hold from tag_clk into core_clk in the same way. Run 013 ran before that change, with the mission mode's exception cutting that hold in the flow, and sign-off then found the shift-mode miss at the tag link's synchronizers (section Modes).

Each ECO round reads sign-off's own extraction of the stage before, one SPEF per corner, because that is what sign-off times with. The flow's extraction, never read back into the timer, had shown +1.32 ns where sign-off read -2.22 ns (run 006). Up to commit 37257c9 the round's repair had no parasitics for the nets that it changed, so its own figures were optimistic (-1.05 ns in the round against -1.82 ns at sign-off in run 009, -0.704 against -0.677 ns in run 013, -0.353 against -1.0385 ns in run 019, where a hold-repair delay cell drove a 139 fF net). Since that commit the resizer's estimate source is set to the placement estimate once the SPEF files are read, so that every net that the round makes or reconnects is estimated at once with flow/rc.tcl's RC and every other net keeps the extraction. On run 019's routed database (run 022, record 'ECO stage of commit 37257c9 on run 019's routed database, and sign-off of its result') the first round then read +0.018 ns where sign-off's extraction of its result read -0.292 ns, and the second +0.073 ns against -0.1065 ns. What is left is the estimate itself: over the 2,032 nets that the first round made or changed it was 20 to 25% high on short nets and low on nets of 200 fF and more, by up to three times, as detours round the macro rows would make it. Timing the changed nets on global routes instead stopped at the first net with RSZ-0074 in two attempts (same record). Each round's result is therefore extracted by sign-off again, sign-off's parasitics check must pass on it, and it is timed before the next round starts (``flow/eco_rounds.sh``).

The Makefile sets ``ECO_ROUNDS ?= 3`` (1 up to commit a0de791, 2 up to commit 53d36a9). With ECO_ROUNDS=N the stage runs up to N rounds and stops when a round no longer raises the worst setup slack plus the worst hold slack by 1 ps. A round took about 45 minutes with its extractions at 14 threads in run 013 (43 minutes for round 1); run 022's two rounds took 68 and 37 minutes on eight threads, with 6 and 4.5 minutes for each extraction and measurement, beside other runs. Run 024's two rounds took 27 and 23 minutes at 14 threads with about 3 minutes for each extraction and measurement; run 025's three rounds with the restore took 54, 38 and 47 minutes on six threads beside run 024, with about 4 minutes each for extraction and measurement; run 027's two rounds took 44 and 24 minutes at 14 threads, with about 4 minutes each for extraction and measurement, and round 2, which read -0.0565 ns of setup and +0.0168 ns of hold against round 1's -0.0109 and -0.0213 ns on sign-off's extraction, was not kept. Run 033's three rounds took 44, 41 and 31 minutes at 12 threads with their extractions and measurements; round 3 read -2.4390 ns of setup against round 2's -2.0100 ns on sign-off's extraction and was not kept. The best stage becomes 5_3_eco, so the ECO stage's last figure is read on the same parasitics as sign-off's.

In each round:

- Tie cells that still drive more than one load are split. Synthesis leaves one tie cell for each constant, and the floorplan stage gives each load a tie cell of its own (7,221 in run 008), which global placement puts beside it. Run 007, whose floorplan stage did not, split 10,822 in its ECO stage.
- Electrical repair, setup repair and hold repair at both corners follow. Setup repair at every stage removes the chains of rebuffer cells that repair_timing strings in series (325 links after the tree in run 008, 65 on one path) and repairs once more without buffering. In the ECO round setup repair swaps no pins (since the commit after 4824f7a): a swap reconnects a net, which then loses its extracted wire for the placement estimate, and run 023, one round without swaps on run 019's routed database, read -0.1032 ns on sign-off's extraction where the same round with swaps read -0.292 ns (record 'ECO round without pin swaps on run 019's routed database').
- After electrical repair, after each setup-repair pass, after each hold-repair pass and after the hold mend, every net whose pins and cells are still those of the round's start is read from sign-off's SPEF again, and every other net is estimated again (``flow/eco_restore.tcl``, ``flow/spef_subset.py``). A repair that tries a change and takes it back leaves the net estimated with its pins as before, and the estimate can be far off: the pad net of tag_data[21], about 1,000 um from its pad to u_core.u_link.capture_data[21], extracts at 0.131 pF and read 0.260 pF once hold repair had tried a cell on it, so that the register's hold read +0.121 ns at fast and hold repair left it; sign-off read -0.1298 ns there on run 022's result. Setup and hold repair run in passes (ECO_SETUP_PASSES, ECO_HOLD_PASSES, three each), each on the restored view, while each raises the worst slack, and the hold mend then works on the restored view. On run 019's routed database (run 025, record 'ECO rounds with the extraction restored on unchanged nets, on run 019's routed database') the first round's own view read +0.024 ns of setup and -0.043 ns of hold, and sign-off's extraction of its result +0.0296 and -0.0614 ns (run 023's round without the restore: +0.031 ns in its view, -0.1032 ns on the extraction); the second round's view read +0.030 and -0.010 ns, the extraction of its result +0.0316 and -0.0148 ns. The ECO round's hold mend asks 1.0 ns of setup slack at a pin (ECO_HOLD_MEND_SETUP) instead of the tree stage's 1.5 ns, since the round's figures now stand within a few picoseconds of sign-off's, and the first round left u_core.u_regs.reg_hold[2]/D at -0.061 ns of hold with 1.491 ns of setup slack.
- A net that still has a pin over its slew or capacitance limit after electrical repair, on the restored view, gets an sg13g2_buf_8 beside its driver that takes every load (``mend_electrical``). repair_design judges a net on its Steiner estimate, and _44005_ (sg13g2_nor3_2, two loads about 350 um south) extracts at 0.269 pF of wire, about three times that, so that both of run 022's rounds left it at 2.67 ns of slew against 2.51 ns and sign-off found it at four pins. In run 025's first round it buffered _44005_ and _12182_. The fourth of the slew pins of runs 022 and 024 is u_pad_test_mode/p2c (1.264 ns against the pad's 1.2 ns; 434 fF of wire to 12 loads 1,400 um apart), which the mend skipped as a pad pin; since commit 3d1eb75 it leaves out only nets with a port (the pads' board side, which sign-off does not judge) and puts a pad-driven net's buffer at the nearest point of the core (run 027's first round buffered test_mode_core with four other nets, and sign-off passed that pin). A net that repair_design itself buffers anew in the round is judged on its estimate, by repair_design and by the mend alike: in run 027's first round _15590_ (driven by _59264_) got wire44438 in place of wire44294 and read 2.643 ns against 2.507 ns at slow on sign-off's extraction of the result; the second round's repair_design, on that extraction, buffered it again, but the second round was not kept.
- Setup repair in the round only sizes cells: it adds no buffer, clones no gate, swaps no pin and removes no buffer. On this outline, with the cell area of the design-defect mends, the round's new buffers found no free site beside the locked cells, and the ways of making room for them stopped the incremental global route (record 'Make signoff of commit 3224aab, stopped in the ECO stage').
- Unchanged cells are locked while the new and resized ones are legalized. Where a cell finds no free site in the default search (DPL-0036), the other standard cells are unlocked and detailed placement runs again with the default search; the cells that it moves lose their wires like the new ones. Every net whose pins changed is rerouted, and antenna rounds follow detailed routing.
- A net with two or more cell pins, no port and no wire after detailed routing gets a guide from a full global route and is routed again, and one still open stops the stage (``flow/open_nets.tcl``, since commit 4824f7a). Run 022's first round left two clock-balance stage nets (clock_delay_net_443633 and clock_delay_net_1643645, 2.4 and 3.8 um long) without guides and wires, which sign-off's parasitics check found; the step routed both on its second round's result with no router violation and no antenna net.

The GDS stage streams the DEF with the kit's cell layouts, adds the kit's seal ring at the die edge and fills every layer for the density rules in the top cell, outside the keep-out, the pads and the macros' routing layers:

- squares on Metal1, 1 um from other metal
- squares on Metal2 to Metal5, 0.5 um from other metal (the kit asks 0.42 um)
- 1 um wide strips in the gaps that squares leave
- Metal2 also inside the pad ring's cells, which hardly use it, clear of the bond pads

The filled layout is the GDS. The kit's density deck runs with ``make gds-density`` and in sign-off's DRC.
