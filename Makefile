SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include flow/settings.mk

export BUILD_DIR ?= build/flow
LOGS      := $(BUILD_DIR)/logs
OPENROAD  := openroad -no_init -no_splash -exit -threads $(THREADS)

# Run a tool with its output in a log, and show the end of the log when it fails.
logged = ($(1)) > $(2) 2>&1 || { tail -n 30 $(2); echo "failed, see $(2)"; exit 1; }

.PHONY: synth floorplan pdn place cts grt route eco llr-hold final views timing check-place check-floorplan flow-ci clean-flow model bench signoff

# CONTENT HASHES
# A stage reruns when the content of an input changes, not its date: each input has a hash file that is
# rewritten only when the hash differs, and the stages depend on those. The settings count the same way,
# each stage with the variables that it reads.
HASH := $(BUILD_DIR)/hash
hashed = $(addprefix $(HASH)/,$(addsuffix .md5,$(1)))
.PRECIOUS: $(HASH)/%.md5 $(HASH)/vars/%
$(HASH)/%.md5: % FORCE
	@mkdir -p $(dir $@)
	@md5sum $< | cmp -s - $@ || md5sum $< > $@
settings_of = $(foreach variable,THREADS TECH_LEF CELL_LEF IO_LEF SRAM_LEF SLOW_LIBS FAST_LIBS $(VARS_$(1)),'$(variable)=$($(variable))')
$(HASH)/vars/%: FORCE
	@mkdir -p $(dir $@)
	@printf '%s\n' $(call settings_of,$*) | cmp -s - $@ || printf '%s\n' $(call settings_of,$*) > $@
FORCE:

VARS_synth     := DESIGN_TOP SYNTH_DONT_USE DONT_USE_CELLS KEEP_CELLS ABC_DELAY_PS ADDER_MAP TIE_HI TIE_LO
VARS_floorplan := DIE_WIDTH DIE_HEIGHT CORE_WIDTH CORE_HEIGHT KEEPOUT_SIZE MACRO_HALO MACRO_CHANNEL MACRO_EDGE CHANNEL_DENSITY BAND_A_HEIGHT \
                  BAND_C_HEIGHT BAND_B_MIN SITE SITE_WIDTH ROW_HEIGHT CORE_TO_IO IO_HEIGHT IO_CORNER IO_PAD_WIDTH \
                  BONDPAD_SIZE SEALRING_OFFSET IO_PAD_GAP IO_FILLERS MIN_ROUTING_LAYER MAX_ROUTING_LAYER TIE_HI TIE_LO
VARS_pdn       := RING_WIDTH RING_SPACING RING_OFFSET STRAP_WIDTH STRAP_PITCH M5_MACRO_WIDTH M5_MACRO_PITCH \
                  M5_MACRO_OFFSET PAD_LINK_WIDTH
VARS_place     := SLEW_MARGIN CAP_MARGIN PLACE_DENSITY TIMING_DRIVEN DONT_USE_CELLS FLOW_SDC MIN_ROUTING_LAYER MAX_ROUTING_LAYER
VARS_scan      := SCAN_CHAINS SCAN_BAND SYNC_FIRST_STAGE RESET_FIRST_STAGE FLOW_SDC
VARS_detail    := SLEW_MARGIN CAP_MARGIN DONT_USE_CELLS FLOW_SDC MIN_ROUTING_LAYER MAX_ROUTING_LAYER
VARS_cts       := CLOCK_FANOUT_MAX CLOCK_LEAF_SPAN CLOCK_LEAF_CELL CLOCK_LEAF_CLONE CLOCK_LEAF_BRANCH CLOCK_GATE_CELL CLONE_SINKS CLONE_SPAN CLOCK_DELAY_CELL CLOCK_BULK_CELL CLOCK_BULK_DELAY CLOCK_BULK_REMAINDER CLOCK_BALANCE_ROUNDS CLOCK_BALANCE_TOLERANCE SLEW_MARGIN CAP_MARGIN DONT_USE_CELLS FLOW_SDC CTS_ROOT_BUF CTS_BUFFERS CTS_SINK_BUF CTS_TREE_BUF CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER \
                  CTS_BUFFER_DISTANCE TAG_CAPTURE_FLOPS CTS_SETUP_MARGIN HOLD_MARGIN REPAIR_PASSES HOLD_MEND_CELL HOLD_MEND_SETUP HOLD_MEND_PASSES
VARS_grt       := GRT_ELECTRICAL GRT_SLEW_MARGIN GRT_CAP_MARGIN SLEW_MARGIN CAP_MARGIN DONT_USE_CELLS FLOW_SDC GRT_ADJUSTMENTS MIN_CLOCK_LAYER ANTENNA_CELL ANTENNA_ROUNDS FILL_CELLS SETUP_MARGIN \
                  HOLD_MARGIN REPAIR_PASSES
VARS_route     := FLOW_SDC DRT_END_ITER ANTENNA_CELL ANTENNA_GUARD_CELL ANTENNA_GUARD_SLACK FILL_CELLS MIN_CLOCK_LAYER
VARS_eco       := ECO_ROUNDS ECO_SETUP_PASSES ECO_HOLD_PASSES ECO_HOLD_MEND_SETUP ELECTRICAL_MEND_CELL GRT_ADJUSTMENTS ECO_CLOCK_BALANCE ECO_CLOCK_TOLERANCE CLOCK_BALANCE_ROUNDS CLOCK_DELAY_CELL CLOCK_GATE_CELL SLEW_MARGIN CAP_MARGIN DONT_USE_CELLS FLOW_SDC HOLD_MARGIN REPAIR_PASSES FILL_CELLS DRT_END_ITER ANTENNA_CELL ANTENNA_GUARD_CELL ANTENNA_GUARD_SLACK MIN_CLOCK_LAYER TIE_HI TIE_LO TAG_CAPTURE_FLOPS HOLD_MEND_CELL HOLD_MEND_SETUP HOLD_MEND_PASSES
VARS_llr_hold  := LLR_HOLD_MARGIN LLR_HOLD_CELL FILL_CELLS DRT_END_ITER ANTENNA_CELL ANTENNA_GUARD_CELL ANTENNA_GUARD_SLACK \
                  MIN_CLOCK_LAYER MIN_ROUTING_LAYER MAX_ROUTING_LAYER GRT_ADJUSTMENTS
VARS_final     := FLOW_SDC RCX_RULES

COMMON   := flow/load.tcl flow/rc.tcl
SDC_DEPS := $(FLOW_SDC) constraints/func.sdc constraints/common.tcl

# FLOW STAGES
synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_1_floorplan.odb
pdn: $(BUILD_DIR)/2_2_pdn.odb
place: $(BUILD_DIR)/3_place.odb
cts: $(BUILD_DIR)/4_cts.odb
grt: $(BUILD_DIR)/5_1_grt.odb
route: $(BUILD_DIR)/5_2_route.odb
eco: $(BUILD_DIR)/5_3_eco.odb
llr-hold: $(BUILD_DIR)/5_4_llr_hold.odb
final: $(BUILD_DIR)/final.odb

$(BUILD_DIR)/1_synth.v: $(HASH)/vars/synth $(call hashed,flow/synth.tcl $(RTL_FILES) $(DESIGN_JSON))
	@test -n "$(RTL_FILES)" || { echo "no RTL files: $(DESIGN_JSON) is missing or lists none"; exit 1; }
	@mkdir -p $(LOGS)
	@$(call logged,yosys -c flow/synth.tcl,$(LOGS)/1_synth.log)

$(BUILD_DIR)/2_1_floorplan.odb: $(HASH)/vars/floorplan $(call hashed,$(BUILD_DIR)/1_synth.v $(COMMON) flow/floorplan.tcl flow/pads.tcl flow/macros.tcl)
	@$(call logged,$(OPENROAD) flow/floorplan.tcl,$(LOGS)/2_1_floorplan.log)

$(BUILD_DIR)/2_2_pdn.odb: $(HASH)/vars/pdn $(call hashed,$(BUILD_DIR)/2_1_floorplan.odb $(COMMON) flow/pdn.tcl)
	@$(call logged,$(OPENROAD) flow/pdn.tcl,$(LOGS)/2_2_pdn.log)

$(BUILD_DIR)/3_1_global_place.odb: $(HASH)/vars/place $(call hashed,$(BUILD_DIR)/2_2_pdn.odb $(COMMON) $(SDC_DEPS) flow/place.tcl)
	@$(call logged,$(OPENROAD) flow/place.tcl,$(LOGS)/3_1_global_place.log)

$(BUILD_DIR)/3_2_scan.odb: $(HASH)/vars/scan $(call hashed,$(BUILD_DIR)/3_1_global_place.odb $(COMMON) $(SDC_DEPS) flow/scan.tcl)
	@$(call logged,$(OPENROAD) flow/scan.tcl,$(LOGS)/3_2_scan.log)

$(BUILD_DIR)/3_place.odb: $(HASH)/vars/detail $(call hashed,$(BUILD_DIR)/3_2_scan.odb $(COMMON) $(SDC_DEPS) flow/detail.tcl)
	@$(call logged,$(OPENROAD) flow/detail.tcl,$(LOGS)/3_3_detail_place.log)

$(BUILD_DIR)/4_cts.odb: $(HASH)/vars/cts $(call hashed,$(BUILD_DIR)/3_place.odb $(COMMON) $(SDC_DEPS) flow/cts.tcl flow/clock_gates.tcl flow/clock_split.tcl flow/clock_balance.tcl flow/clock_branches.tcl)
	@$(call logged,$(OPENROAD) flow/cts.tcl,$(LOGS)/4_cts.log)

$(BUILD_DIR)/5_1_grt.odb: $(HASH)/vars/grt $(call hashed,$(BUILD_DIR)/4_cts.odb $(COMMON) $(SDC_DEPS) flow/grt.tcl)
	@$(call logged,$(OPENROAD) flow/grt.tcl,$(LOGS)/5_1_grt.log)

$(BUILD_DIR)/5_2_route.odb: $(HASH)/vars/route $(call hashed,$(BUILD_DIR)/5_1_grt.odb $(COMMON) flow/route.tcl flow/antenna.tcl)
	@$(call logged,$(OPENROAD) flow/route.tcl,$(LOGS)/5_2_route.log)

# ECO ROUNDS
# flow/eco_rounds.sh repairs the routed database against sign-off's own extraction, one SPEF per corner,
# which signoff's parasitics group writes, and extracts and times each round's result the same way.
# Rounds after the first run only where one leaves a miss: run 017's one round (73 minutes at
# 14 threads, four of its routes for antenna rounds that no longer took the count down) left setup at
# -0.257 ns and the shift hold at -0.0067 ns. The antenna rounds now stop when a round does not take the
# count down (flow/antenna.tcl). ECO_ROUNDS=N allows up to N rounds; they stop when one no longer improves
# or when setup and hold are met. Up to three since run 025, whose third round closed the last hold miss
# (u_core.u_regs.reg_hold[2]) on its second round's result.
ECO_ROUNDS ?= 3
$(BUILD_DIR)/5_3_eco.odb: $(HASH)/vars/eco $(call hashed,$(BUILD_DIR)/5_2_route.odb $(COMMON) $(SDC_DEPS) flow/eco.tcl flow/eco_rounds.sh flow/eco_tag_hold.tcl flow/antenna.tcl flow/clock_branches.tcl flow/eco_clocks.tcl flow/open_nets.tcl flow/eco_restore.tcl flow/spef_subset.py)
	@mkdir -p $(LOGS)
	@BUILD_DIR=$(BUILD_DIR) THREADS=$(THREADS) OPENROAD="$(OPENROAD)" ECO_ROUNDS=$(ECO_ROUNDS) flow/eco_rounds.sh 2>&1 | tee $(LOGS)/5_3_eco_rounds.log

# LLR OUTPUT HOLD
# The LLR outputs' hold at the fast corner alone, on sign-off's extraction of the ECO stage's database, with
# a delay cell in front of each output's path that is short of LLR_HOLD_MARGIN (flow/llr_hold.tcl); the
# flow's two-corner sessions cannot time it, and run 033's sign-off read -0.048 ns at llr_data[15].
LLR_HOLD_SPEF := build/signoff/spef_5_3_eco
$(BUILD_DIR)/5_4_llr_hold.odb: $(HASH)/vars/llr_hold $(call hashed,$(BUILD_DIR)/5_3_eco.odb constraints/func.sdc constraints/common.tcl $(RC_TCL) flow/llr_hold.tcl flow/antenna.tcl flow/open_nets.tcl)
	@mkdir -p $(LOGS) $(BUILD_DIR)/reports
	@$(call logged,signoff run signoff/bulkhead.toml --only parasitics -D stage=5_3_eco --out $(LLR_HOLD_SPEF) -j $(THREADS),$(LOGS)/spef_5_3_eco.log)
	@$(call logged,LLR_HOLD_IN=5_3_eco LLR_HOLD_OUT=5_4_llr_hold LLR_HOLD_SPEF=$(LLR_HOLD_SPEF)/parasitics/fast_1p32V_m40C.spef \
	  LLR_HOLD_REPORT=$(BUILD_DIR)/reports/llr_hold.txt $(OPENROAD) flow/llr_hold.tcl,$(LOGS)/5_4_llr_hold.log)
	@grep "^LLR HOLD" $(LOGS)/5_4_llr_hold.log

# FINAL DATABASE AND HAND-OFF VIEWS
$(BUILD_DIR)/final.odb: $(HASH)/vars/final $(call hashed,$(BUILD_DIR)/5_4_llr_hold.odb $(COMMON) $(SDC_DEPS) flow/final.tcl)
	@$(call logged,FINAL_IN=5_4_llr_hold $(OPENROAD) flow/final.tcl,$(LOGS)/6_final.log)
	@grep "^FINAL" $(LOGS)/6_final.log

VIEW_CORNERS := slow fast
VIEWS := $(foreach corner,$(VIEW_CORNERS),$(BUILD_DIR)/final_$(corner).lib) $(foreach mode,$(MODES),$(BUILD_DIR)/final_$(mode).sdc)
# Each view is timed on sign-off's extraction of its own corner.
$(BUILD_DIR)/final_slow.lib: $(BUILD_DIR)/final_slow_1p08V_125C.spef
$(BUILD_DIR)/final_fast.lib: $(BUILD_DIR)/final_fast_1p32V_m40C.spef
$(BUILD_DIR)/final_%.lib: $(call hashed,$(BUILD_DIR)/final.odb constraints/func.sdc constraints/common.tcl flow/views.tcl)
	@mkdir -p $(LOGS)
	@$(call logged,VIEW_CORNER=$* VIEW_SPEF=$(filter %.spef,$^) $(OPENROAD) flow/views.tcl,$(LOGS)/6_view_$*.log)
$(BUILD_DIR)/final_%.sdc: $(call hashed,$(BUILD_DIR)/final.odb constraints/common.tcl flow/sdc_view.tcl)
	@mkdir -p $(LOGS)
	@$(call logged,MODE=$* $(OPENROAD) flow/sdc_view.tcl,$(LOGS)/6_sdc_$*.log)
views: $(VIEWS)

# TIMING AND CONSTRAINTS BY MODE
# A name in an SDC that matches nothing draws one of these warnings from the timer.
UNMATCHED := STA-0(349|350|351|361|363|366|471|472|473)

timing: $(BUILD_DIR)/3_place.odb
	@for mode in $(MODES); do \
	  log=$(LOGS)/timing_$$mode.log; \
	  (MODE=$$mode $(OPENROAD) flow/report_mode.tcl) > $$log 2>&1 || { tail -n 30 $$log; exit 1; }; \
	  grep "^MODE" $$log; \
	  if grep -E "$(UNMATCHED)" $$log; then echo "constraints/$$mode.sdc names objects that do not exist"; exit 1; fi; \
	done

# CHECKS
CHECK_ODB ?= $(BUILD_DIR)/3_place.odb
check-floorplan: $(CHECK_ODB)
	@mkdir -p $(LOGS)
	@$(call logged,ODB=$(CHECK_ODB) $(OPENROAD) scripts/check_floorplan.tcl,$(LOGS)/check_floorplan.log)
	@grep -E "^(PASS|FAIL)" $(LOGS)/check_floorplan.log

check-place: $(BUILD_DIR)/3_place.odb
	@$(call logged,$(OPENROAD) flow/check_place.tcl,$(LOGS)/check_place.log)
	@grep -E "^(PASS|FAIL)" $(LOGS)/check_place.log

# Synthesis through global placement, then the checks on the placed design.
flow-ci: check-place timing check-floorplan

clean-flow:
	rm -rf $(BUILD_DIR)

# CLOCK GATING SHARE
# The second run hides every clock gate from the check, which must then fail.
check-gating: $(BUILD_DIR)/1_synth.v
	python3 scripts/check_gating.py $(BUILD_DIR)/1_synth.v
	sed 's/sg13g2_slgcp_1 /sg13g2_hidden_gate /' $(BUILD_DIR)/1_synth.v > $(BUILD_DIR)/ungated.v
	! python3 scripts/check_gating.py $(BUILD_DIR)/ungated.v

# LAYOUT PICTURE
# The picture of the placed design is drawn from its DEF; the PNG is committed under runs/.
PICTURE_ODB ?= $(BUILD_DIR)/3_place.odb
PICTURE_PNG ?= runs/placed.png
picture:
	PICTURE_ODB=$(PICTURE_ODB) PICTURE_DEF=$(BUILD_DIR)/picture.def $(OPENROAD) flow/picture.tcl > $(LOGS)/picture.log 2>&1
	PICTURE_DEF=$(BUILD_DIR)/picture.def PICTURE_PNG=$(PICTURE_PNG) \
	  PICTURE_LEFS="$(TECH_LEF) $(CELL_LEF) $(IO_LEF) $(BONDPAD_LEF) $(SRAM_LEF)" \
	  $(PYTHON_EXE) flow/picture.py >> $(LOGS)/picture.log 2>&1

# The placement picture colours each instance by its unit, and the committed PNG is runs/units.png.
UNITS_ODB ?= $(BUILD_DIR)/3_place.odb
UNITS_PNG ?= runs/units.png
unit-picture:
	@mkdir -p $(LOGS)
	@$(call logged,PICTURE_ODB=$(UNITS_ODB) PICTURE_CSV=$(BUILD_DIR)/units.csv $(OPENROAD) flow/unit_picture.tcl,$(LOGS)/unit_picture.log)
	@$(call logged,PICTURE_CSV=$(BUILD_DIR)/units.csv PICTURE_PNG=$(UNITS_PNG) $(PYTHON_EXE) flow/unit_picture.py,$(LOGS)/unit_picture_png.log)
	@tail -n 1 $(LOGS)/unit_picture_png.log

# MODEL
include model/model.mk

# GDS AND THE PROJECT'S OWN CHECKS
include flow/gds.mk scripts/checks.mk scripts/power.mk flow/handoff.mk

# SIGN-OFF
SIGNOFF      := signoff run signoff/bulkhead.toml -j $(THREADS)
# signoff exits 0 for PASS, OPEN and PARTIAL; a FAIL or ERROR stops make.
bench:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/bench

early: $(BUILD_DIR)/3_place.odb
	$(SIGNOFF) --early $(BUILD_DIR)/3_place.odb --out build/signoff/early

# CLOCK TREE COST
# Clock cells, switched capacitance and clock-cell power above and below the gates, register clock-pin
# slew and leaf reach of a tree-stage database (scripts/clock_cost.tcl), for comparing tree settings.
CLOCK_COST_ODB ?= $(BUILD_DIR)/4_cts.odb
clock-cost: $(CLOCK_COST_ODB)
	@(ODB=$(CLOCK_COST_ODB) $(OPENROAD) scripts/clock_cost.tcl) > $(LOGS)/clock_cost.log 2>&1 || { tail -n 20 $(LOGS)/clock_cost.log; exit 1; }
	@grep -E "^(CELLS|CAPACITANCE|POWER|SLEW|LEAVES)" $(LOGS)/clock_cost.log

# FULL SIGN-OFF
# Every result is rebuilt from the sources to GDS, then signoff and the project's own checks run. Each
# step runs even if an earlier one failed; the summary lists them and the run's duration.
CLOCK_ODB  ?= $(BUILD_DIR)/final.odb
CLOCK_SPEF ?= $(BUILD_DIR)/final.spef
check-clocks: $(CLOCK_ODB)
	@failed=""; for corner in slow typ fast; do \
	  log=$(LOGS)/check_clocks_$$corner.log; \
	  (ODB=$(CLOCK_ODB) SPEF=$(CLOCK_SPEF) CLOCK_CORNER=$$corner $(OPENROAD) scripts/check_clocks.tcl) > $$log 2>&1; \
	  status=$$?; grep -E "^(UTILIZATION|CLOCK|  ok|  FAIL|  info|PASS|FAIL)" $$log; \
	  test $$status -eq 0 || { tail -n 5 $$log; failed="$$failed $$corner"; }; \
	done; \
	test -z "$$failed" || { echo "FAIL: check-clocks failed at$$failed (every corner was read)"; exit 1; }
	@$(call logged,ODB=$(CLOCK_ODB) BAD_ODB=$(BUILD_DIR)/clock_bad.odb $(OPENROAD) scripts/clock_bad_input.tcl,$(LOGS)/clock_bad_input.log)
	@if (ODB=$(BUILD_DIR)/clock_bad.odb SPEF= CLOCK_CORNER=slow $(OPENROAD) scripts/check_clocks.tcl) > $(LOGS)/check_clocks_bad.log 2>&1; then \
	  echo "FAIL: the clock check passed a capture register below a FIFO entry's gate"; exit 1; \
	else grep -E "^  FAIL" $(LOGS)/check_clocks_bad.log; echo "ok: the clock check rejects a capture register below a FIFO entry's gate"; fi
	@$(call logged,ODB=$(CLOCK_ODB) BAD_ODB=$(BUILD_DIR)/clock_skew_bad.odb $(OPENROAD) scripts/clock_skew_bad_input.tcl,$(LOGS)/clock_skew_bad_input.log)
	@if (ODB=$(BUILD_DIR)/clock_skew_bad.odb SPEF= CLOCK_CORNER=slow $(OPENROAD) scripts/check_clocks.tcl) > $(LOGS)/check_clocks_skew_bad.log 2>&1; then \
	  echo "FAIL: the clock check passed a gate's branch delayed by eight buffers"; exit 1; \
	elif grep -q "FAIL  core_clk skew" $(LOGS)/check_clocks_skew_bad.log; then \
	  grep -E "^  FAIL" $(LOGS)/check_clocks_skew_bad.log; echo "ok: the clock check rejects an unbalanced gate branch"; \
	else tail -n 5 $(LOGS)/check_clocks_skew_bad.log; echo "FAIL: the clock check did not reach its skew item"; exit 1; fi

# The second run plants a clock wire on TopMetal1 in a copy of the database, which the check must reject.
check-floorplan-final: $(BUILD_DIR)/final.odb
	@$(MAKE) --no-print-directory check-floorplan CHECK_ODB=$(BUILD_DIR)/final.odb
	@$(call logged,ODB=$(BUILD_DIR)/final.odb BAD_ODB=$(BUILD_DIR)/floorplan_bad.odb $(OPENROAD) scripts/floorplan_bad_input.tcl,$(LOGS)/floorplan_bad_input.log)
	@if (ODB=$(BUILD_DIR)/floorplan_bad.odb $(OPENROAD) scripts/check_floorplan.tcl) > $(LOGS)/check_floorplan_bad.log 2>&1; then \
	  echo "FAIL: the floorplan check passed a clock wire on TopMetal1"; exit 1; \
	elif grep -q "FAIL  no signal or clock wire above" $(LOGS)/check_floorplan_bad.log; then \
	  grep -E "^  FAIL" $(LOGS)/check_floorplan_bad.log; echo "ok: the floorplan check rejects a clock wire on TopMetal1"; \
	else tail -n 5 $(LOGS)/check_floorplan_bad.log; echo "FAIL: the floorplan check did not reach its signal-layer item"; exit 1; fi

SIGNOFF_OUT := build/signoff/full
OWN_CHECKS  := check-floorplan-final check-gating check-clocks check-scan check-xreset check-tm2 check-power check-ir
# signoff runs beside the own checks, which use three threads at most; its output is in
# build/signoff/signoff.log and its verdict is printed after them.
signoff:
	@start=$$(date +%s); failed=""; mkdir -p build/signoff; rm -f build/signoff/signoff.rc; \
	{ $(MAKE) --no-print-directory final && $(MAKE) --no-print-directory -j2 views gds; } || failed="$$failed build"; \
	if test -n "$$failed"; then \
	  echo "signoff: the build failed, so sign-off and the own checks cannot run"; failed="$$failed signoff $(OWN_CHECKS)"; \
	else \
	  ( $(SIGNOFF) --out $(SIGNOFF_OUT) > build/signoff/signoff.log 2>&1; echo $$? > build/signoff/signoff.rc ) & signoff_pid=$$!; \
	  for check in $(OWN_CHECKS); do \
	    echo "signoff: $$check"; \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	  done; \
	  wait $$signoff_pid; tail -n 40 build/signoff/signoff.log; \
	  test "$$(cat build/signoff/signoff.rc 2>/dev/null)" = 0 || failed="$$failed signoff"; \
	fi; \
	echo "signoff: $$(( ($$(date +%s) - start) / 60 )) minutes, failed:$${failed:- none}" | tee build/signoff/duration.txt; \
	test -z "$$failed"

# CONTINUOUS INTEGRATION
# The bench checks run beside the flow steps, each with its own share of the cores, and the summary line
# counts every step; a step that fails does not stop the others.
CI_STEPS         := flow-ci early check-gating
CI_BENCH_THREADS ?= 6
CI_FLOW_THREADS  ?= 8
ci:
	@mkdir -p build/ci; rm -f build/ci/bench.rc; \
	( $(MAKE) --no-print-directory bench THREADS=$(CI_BENCH_THREADS) > build/ci/bench.log 2>&1; echo $$? > build/ci/bench.rc ) & bench_pid=$$!; \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "ci: step $$step"; \
	  if $(MAKE) --no-print-directory $$step THREADS=$(CI_FLOW_THREADS); then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "ci: step $$step failed"; fi; \
	done; \
	wait $$bench_pid; echo "ci: step bench"; tail -n 40 build/ci/bench.log; \
	if test "$$(cat build/ci/bench.rc 2>/dev/null)" = 0; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "ci: step bench failed"; fi; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
