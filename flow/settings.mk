# PLATFORM
PLATFORM_DIR  := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR      := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_CELL     := RM_IHPSG13_2P_512x32_c2_bm_bist

export TECH_LEF     := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export CELL_LEF     := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export IO_LEF       := $(PLATFORM_DIR)/lef/sg13g2_io.lef
export BONDPAD_LEF  := $(PLATFORM_DIR)/lef/bondpad_70x70.lef
export SRAM_LEF     := $(SRAM_DIR)/lef/$(SRAM_CELL).lef
export SRAM_CELL

export SLOW_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                    $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                    $(SRAM_DIR)/lib/$(SRAM_CELL)_slow_1p08V_125C.lib
export FAST_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                    $(PLATFORM_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                    $(SRAM_DIR)/lib/$(SRAM_CELL)_fast_1p32V_m55C.lib
export TYP_LIBS  := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                    $(PLATFORM_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
                    $(SRAM_DIR)/lib/$(SRAM_CELL)_typ_1p20V_25C.lib
# Layer and wire RC fitted to sign-off's extraction (doc/parasitics.rst).
export RC_TCL    := flow/rc.tcl

export THREADS ?= 4

# DESIGN
export DESIGN_TOP := bulkhead_chip
DESIGN_JSON       ?= design.json
RTL_FILES         ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)
RTL_INCLUDES      ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)")).get("inc") or []))' 2>/dev/null)
export RTL_FILES RTL_INCLUDES

# SYNTHESIS
# ABC maps for delay at 80% of the core_clk period, because wires, scan muxes and derates take the rest.
export ABC_DELAY_PS   ?= 7000
export ADDER_MAP      := $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
# Delay cells are kept for hold repair only.
export SYNTH_DONT_USE := sg13g2_dlygate4sd*
# The smallest buffer is kept out of mapping and repair: in run 007 fanout repair left it on long nets
# (up to 540 fF against its 300 fF tables). The chain tails that the RTL instantiates keep theirs.
export DONT_USE_CELLS := sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 \
                         sg13g2_antennanp sg13g2_decap_* sg13g2_fill_* sg13g2_buf_1
export KEEP_CELLS     := sg13g2_IOPad* sg13g2_slgcp_1 $(SRAM_CELL)
export TIE_HI         := sg13g2_tiehi L_HI
export TIE_LO         := sg13g2_tielo L_LO

# FLOORPLAN
# The outline at RTL freeze, held by the specification's die-area goal (8,009,040 um2 at most).
export DIE_WIDTH        := 2652
export DIE_HEIGHT       := 3020
export CORE_WIDTH       := 1871.52
export CORE_HEIGHT      := 2237.76
export KEEPOUT_SIZE     := 300
export MACRO_HALO       := 40
export MACRO_CHANNEL    := 100
export MACRO_EDGE       := 40
# Largest cell density in the channel beside a macro row, in percent.
export CHANNEL_DENSITY  := 40
# Bands A and C, between rows 1 and 2 and between rows 3 and 4, get a fixed height; band B takes the rest.
export BAND_A_HEIGHT    := 200
export BAND_C_HEIGHT    := 200
export BAND_B_MIN       := 400
export SITE             := CoreSite
export SITE_WIDTH       := 0.48
export ROW_HEIGHT       := 3.78
# Room between the pad ring and the core for the core ring and the pad connections.
export CORE_TO_IO       := 70
export IO_HEIGHT        := 180
export IO_CORNER        := 180
export IO_PAD_WIDTH     := 80
export BONDPAD_SIZE     := 70
export SEALRING_OFFSET  := 70
# Gap at each end of every pad, so that an I/O filler (sg13g2_Filler400) sits between any two pads.
export IO_PAD_GAP       := 2
export IO_FILLERS       := sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200

# ROUTING LAYERS
export MIN_ROUTING_LAYER := Metal2
export MAX_ROUTING_LAYER := Metal5

# POWER GRID
# TopMetal2 lines wider than 5 um stay 5 um apart where they run side by side (TM2.bR): the ring rails
# are 6 um apart and neighbouring straps 40 um.
export RING_WIDTH     := 20
export RING_SPACING   := 6
export RING_OFFSET    := 10
export STRAP_WIDTH    := 10
export STRAP_PITCH    := 100
# Six Metal5 straps cross each macro. The first one from the pin edge is VDD and lies within 47 um of
# it, because 32 of the 40 VDD! pins end there.
export M5_MACRO_WIDTH  := 5
export M5_MACRO_PITCH  := 73
export M5_MACRO_OFFSET := 20
# Widest TopMetal1 link from the ring's VSS rail to a north or south VSS pad, under the kit's 30 um limit
# without slits (Slt.c). With 5 um clearance, 30 um are free between two TopMetal1 straps.
export PAD_LINK_WIDTH  := 28

# PLACEMENT
export PLACE_DENSITY  := 0.60
export TIMING_DRIVEN  ?= 1
export FLOW_SDC       := constraints/flow.sdc
export MODES          := func shift mbist jtag

# SCAN
# Chain k enters on tag_data[k] and leaves on llr_data[k]; flops are taken in bands of this height.
export SCAN_CHAINS := 24
export SCAN_BAND   := 60

# TIMING REPAIR
export SETUP_MARGIN  := 0.1
# After the tree, setup is repaired to this margin with placement parasitics: global routes read setup about
# 3 ns worse, and repair there is slow. Run 008: -1.90 ns on global routes with it, -4.08 ns without.
export CTS_SETUP_MARGIN := 1.5
export HOLD_MARGIN   := 0.05
# Endpoints that hold repair leaves below 0 ns get delay cells of this kind on their data pin, one a pass,
# where the pin's setup slack keeps HOLD_MEND_SETUP ns (flow/load.tcl, mend_hold).
export HOLD_MEND_CELL   := sg13g2_dlygate4sd3_1
export HOLD_MEND_SETUP  := 1.5
export HOLD_MEND_PASSES := 6
# The ECO round's mend asks less: there the setup figure is read on the extraction, and the cell's own delay
# is about 0.62 to 0.64 ns at slow (run 022's paths), so 1.0 ns keeps about 0.35 ns after it.
export ECO_HOLD_MEND_SETUP := 1.0
# The ECO round repairs setup in up to ECO_SETUP_PASSES passes, each on the view with the extraction
# restored on the nets that the passes before left as they were (flow/eco.tcl).
export ECO_SETUP_PASSES := 3
# Hold repair in the same way, in up to ECO_HOLD_PASSES passes.
export ECO_HOLD_PASSES  := 3
# A net that still has a pin over its slew or capacitance limit after the ECO round's electrical repair,
# on its extraction, gets this buffer beside its driver (flow/eco_restore.tcl, mend_electrical).
export ELECTRICAL_MEND_CELL := sg13g2_buf_8
# LLR outputs short of this hold slack at fast on sign-off's extraction get a delay cell in front of their
# path (flow/llr_hold.tcl). The outputs' setup, timed against the next llr_clk rise, read +6.16 to +7.25 ns
# at slow on run 016's final database, one corner at a time, against about 0.6 ns that one such cell adds.
export LLR_HOLD_MARGIN := 0.10
export LLR_HOLD_CELL   := sg13g2_dlygate4sd3_1
# Margins of electrical repair, in percent of each pin's slew and capacitance limit.
export SLEW_MARGIN   := 25
export CAP_MARGIN    := 20
# After setup repair on global routes, electrical repair runs on placement parasitics and then, with
# GRT_ELECTRICAL, once more on global-route parasitics with these margins (flow/grt.tcl).
# Run 014 failed in this repair's legalizing, and run 016 ran without it (commit 7d9f6cd); with the wider
# second search of flow/grt.tcl, trials of the stage ended at -0.26, -0.21 and -0.29 ns on the trees of
# runs 013, 015 (bulk) and 016, and at -0.97 ns on run 014's, whose legalizing needed the wider search;
# run 016's own stage without the repair ended at -1.20 ns.
export GRT_ELECTRICAL  := 1
export GRT_SLEW_MARGIN := 10
export GRT_CAP_MARGIN  := 10
export REPAIR_PASSES := 10

# CLOCK TREES
# Gates with more sinks than CLONE_SINKS are cloned toward their registers; every branch is then raised
# to the latest one's insertion at the slow corner by chains of CLOCK_DELAY_CELL.
export CLOCK_GATE_CELL         := sg13g2_slgcp_1
export CLONE_SINKS             := 96
# A clone group is split again while it spans more than CLONE_SPAN um in x or y (0: no limit).
export CLONE_SPAN              := 0
export CLOCK_DELAY_CELL        := sg13g2_buf_2
# Bulk of each balancing chain (empty: none), its delay per stage at slow and the shortfall left to the
# fine stages (ns); flow/clock_balance.tcl gives the reason.
export CLOCK_BULK_CELL         := sg13g2_dlygate4sd3_1
export CLOCK_BULK_DELAY        := 0.62
export CLOCK_BULK_REMAINDER    := 0.25
export CLOCK_BALANCE_ROUNDS    := 6
export CLOCK_BALANCE_TOLERANCE := 0.05
# The ECO round balances the branches again on sign-off's extraction, to within ECO_CLOCK_TOLERANCE ns of
# the median branch (flow/eco_clocks.tcl; 0: off).
export ECO_CLOCK_BALANCE   ?= 1
export ECO_CLOCK_TOLERANCE := 0.03
# The kit's fanout limit of 8 holds on clock nets too.
export CTS_ROOT_BUF         := sg13g2_buf_16
export CTS_BUFFERS          := sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
# Leaf and tree buffers of the tree builder (empty: it takes the root buffer, sg13g2_buf_16, for both).
export CTS_SINK_BUF         :=
export CTS_TREE_BUF         :=
export CTS_CLUSTER_SIZE     := 8
export CTS_CLUSTER_DIAMETER := 60
export CTS_BUFFER_DISTANCE  := 100
# Clock nets that the tree builder leaves with more loads than this are split (flow/clock_split.tcl).
export CLOCK_FANOUT_MAX     := 8
# Leaf nets whose registers spread over more than CLOCK_LEAF_SPAN um are split behind CLOCK_LEAF_CELL
# buffers (flow/clock_split.tcl; 0: off). At 200 um alone, a trial on run 016's placement took the slow clock
# pins over 150 ps from 542 to 314 but the skew from 0.394 to 0.616 ns, since only the split leaves of a
# branch gained a level (record 'Trials after run 016: LLR delay cells, wide clock nets, long leaf nets and
# the antenna net'); with CLOCK_LEAF_BRANCH below, the whole branch gains it.
export CLOCK_LEAF_SPAN      ?= 200
export CLOCK_LEAF_CELL      := sg13g2_buf_4
# 1: the long leaf nets' groups are driven by copies of the leaf driver on the same level instead of a
# new level of CLOCK_LEAF_CELL (flow/clock_split.tcl, clone_long_leaf_nets). Off: the copies' input wire is
# as long as the leaf was, and the skew went from 0.383 to 0.691 ns (record 'Tree-stage trials: long leaf
# nets, by copies of their driver and by a level for the whole branch').
export CLOCK_LEAF_CLONE     ?= 0
# 1: with the new level, every leaf below a gate that has a split leaf gets a CLOCK_LEAF_CELL as well, so
# that the branch gains the level as a whole. On run 019's placement that left 7 clock pins over 150 ps at
# typical on estimates, against 326 (same record), for 0.24 points more of the partial-load share on the
# tree-stage databases (record 'Power of the leaf level for the whole branch, on the tree-stage databases').
export CLOCK_LEAF_BRANCH    ?= 1

# ROUTING
export MIN_CLOCK_LAYER := Metal3
export GRT_ADJUSTMENTS := Metal2 0.5 Metal3 0.4 Metal4 0.15 Metal5 0.15
export ANTENNA_CELL    := sg13g2_antennanp
# Each antenna round reroutes globally; three left one violation in the trial, which detailed routing repairs.
export ANTENNA_ROUNDS  := 3
# A net that diode rounds leave gets a guard buffer with a larger gate beside each pin that breaks the rule,
# where the pin keeps this much setup slack in ns (flow/antenna.tcl).
export ANTENNA_GUARD_CELL  := sg13g2_buf_8
export ANTENNA_GUARD_SLACK := 0.3
export FILL_CELLS      := sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export DRT_END_ITER := 64
export RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules

# Registers that capture the tag link at its pads, on their own short tag_clk branch.
export TAG_CAPTURE_FLOPS := u_core.u_link.capture_*
# First stages of the synchronizers and reset synchronizers: none may end a chain.
export SYNC_FIRST_STAGE  := *_sync.stage1*
export RESET_FIRST_STAGE := *_rst.stage1*
