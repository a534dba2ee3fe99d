SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include flow/settings.mk

export BUILD_DIR ?= build/flow
LOGS      := $(BUILD_DIR)/logs
OPENROAD  := openroad -no_init -no_splash -exit -threads $(THREADS)

# Run a tool with its output in a log, and show the end of the log when it fails.
logged = ($(1)) > $(2) 2>&1 || { tail -n 30 $(2); echo "failed, see $(2)"; exit 1; }

.PHONY: synth floorplan pdn place timing check-place check-floorplan flow-ci clean-flow model bench signoff

# FLOW STAGES
synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_1_floorplan.odb
pdn: $(BUILD_DIR)/2_2_pdn.odb
place: $(BUILD_DIR)/3_place.odb

$(BUILD_DIR)/1_synth.v: flow/synth.tcl flow/settings.mk $(RTL_FILES) $(wildcard $(DESIGN_JSON))
	@test -n "$(RTL_FILES)" || { echo "no RTL files: $(DESIGN_JSON) is missing or lists none"; exit 1; }
	@mkdir -p $(LOGS)
	@$(call logged,yosys -c flow/synth.tcl,$(LOGS)/1_synth.log)

$(BUILD_DIR)/2_1_floorplan.odb: $(BUILD_DIR)/1_synth.v flow/floorplan.tcl flow/pads.tcl flow/macros.tcl flow/load.tcl
	@$(call logged,$(OPENROAD) flow/floorplan.tcl,$(LOGS)/2_1_floorplan.log)

$(BUILD_DIR)/2_2_pdn.odb: $(BUILD_DIR)/2_1_floorplan.odb flow/pdn.tcl
	@$(call logged,$(OPENROAD) flow/pdn.tcl,$(LOGS)/2_2_pdn.log)

$(BUILD_DIR)/3_place.odb: $(BUILD_DIR)/2_2_pdn.odb flow/place.tcl $(FLOW_SDC) constraints/common.tcl
	@$(call logged,$(OPENROAD) flow/place.tcl,$(LOGS)/3_place.log)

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
picture:
	PICTURE_ODB=$(PICTURE_ODB) PICTURE_DEF=$(BUILD_DIR)/picture.def $(OPENROAD) flow/picture.tcl > $(LOGS)/picture.log 2>&1
	PICTURE_DEF=$(BUILD_DIR)/picture.def PICTURE_PNG=runs/placed.png \
	  PICTURE_LEFS="$(TECH_LEF) $(CELL_LEF) $(IO_LEF) $(BONDPAD_LEF) $(SRAM_LEF)" \
	  $(PYTHON_EXE) flow/picture.py >> $(LOGS)/picture.log 2>&1

# MODEL
include model/model.mk

# SIGN-OFF
SIGNOFF      := signoff run signoff/bulkhead.toml -j $(THREADS)
# signoff exits 0 for PASS, OPEN and PARTIAL; a FAIL or ERROR stops make.
bench:
	$(SIGNOFF) --only lock,design,bench,mutants --out build/signoff/bench

early: $(BUILD_DIR)/3_place.odb
	$(SIGNOFF) --early $(BUILD_DIR)/3_place.odb --out build/signoff/early

signoff: $(BUILD_DIR)/3_place.odb
	$(SIGNOFF)

# CONTINUOUS INTEGRATION
# Each step runs even if an earlier one failed, and the summary line counts them.
CI_STEPS := bench flow-ci early check-gating
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "ci: step $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "ci: step $$step failed"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
