# POWER AND STATIC IR DROP
# The three bench runs on the final netlist give the activity of every net, annotated on the final
# database at the typical corner, where sign-off also judges power. A missing database, netlist or SPEF
# fails; POWER_ESTIMATE=1 accepts placement parasitics while the flow does not reach a SPEF yet.
POWER_ODB      ?= $(BUILD_DIR)/final.odb
POWER_SPEF     ?= $(BUILD_DIR)/final.spef
POWER_NETLIST  ?= $(BUILD_DIR)/final.v
POWER_ESTIMATE ?= 0
POWER_SDC      ?= constraints/func.sdc
POWER_DIR      := build/power
POWER_REPORTS  := $(BUILD_DIR)/reports
POWER_RUNS     := workload partial idle
POWER_OPENROAD := openroad -no_init -no_splash -exit -threads 3
POWER_PERIOD   := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["clocks"][0]["period_ns"])' 2>/dev/null)
BENCH_FILES    := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))' 2>/dev/null)
SRAM_MODELS    := $(SRAM_DIR)/verilog/$(SRAM_CELL).v $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
POWER_LIBERTY  := $(firstword $(TYP_LIBS))

# Steady windows in ns. The workload run prints its own. In the partial run the histograms freeze at
# symbol 192 (13.9 us) and the first photon gap opens at symbol 420 (21.8 us). The idle run has
# configured the core by 10 us and reads its registers over JTAG only after about 31 us.
POWER_WINDOW_partial := 14000 21800
POWER_WINDOW_idle    := 10000 30000

# The supply of the typical corner, and the factor on every instance's power.
IR_VOLTAGE := 1.20
IR_SCALE   := 1.25

.PHONY: check-power check-ir power-activity
.SECONDARY: $(POWER_RUNS:%=$(POWER_DIR)/%.run.log) $(POWER_RUNS:%=$(POWER_DIR)/%.window)

# ACTIVITY SIMULATION
# The bench drives the final netlist, with zero-delay models of the standard cells generated from the
# Liberty, and Verilator writes the toggles of every net (names with a leading underscore too) as SAIF.
$(POWER_DIR)/models.sv: scripts/power_models.py $(POWER_LIBERTY)
	@mkdir -p $(POWER_DIR)
	@python3 -B scripts/power_models.py $(POWER_LIBERTY) $@

$(POWER_DIR)/sim/bench: $(wildcard $(POWER_NETLIST)) $(BENCH_FILES) scripts/power_cells.sv $(POWER_DIR)/models.sv scripts/power_dump.sv
	@test -f $(POWER_NETLIST) || { echo "FAIL: $(POWER_NETLIST) is missing"; exit 1; }
	@test -n "$(BENCH_FILES)" || { echo "FAIL: $(DESIGN_JSON) lists no bench files"; exit 1; }
	@mkdir -p $(POWER_DIR)/sim
	@$(call logged,verilator --binary --timing --trace-saif --trace-underscore --timescale 1ns/1ps -Wno-fatal -Wno-lint \
	  -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique \
	  --Mdir $(POWER_DIR)/sim --prefix Vbench --top-module bulkhead_tb -o bench -j 3 -Itb \
	  $(SRAM_MODELS) scripts/power_cells.sv $(POWER_DIR)/models.sv $(POWER_NETLIST) $(BENCH_FILES) scripts/power_dump.sv,$(POWER_DIR)/sim/build.log)

$(POWER_DIR)/%.run.log: $(POWER_DIR)/sim/bench
	@$< +verilator+seed+1 +test=$* +period_ns=$(POWER_PERIOD) > $@ 2>&1 || true
	@grep -q "^BENCH PASS" $@ || { mv $@ $@.failed; echo "FAIL: bench run test=$* on $(POWER_NETLIST) did not pass, see $@.failed"; exit 1; }

$(POWER_DIR)/%.window: $(POWER_DIR)/%.run.log
	@if [ -n "$(POWER_WINDOW_$*)" ]; then \
	  echo "$(POWER_WINDOW_$*)" > $@; \
	else \
	  awk '/^FIGURE steady_from_ns/ {from = $$3} /^FIGURE steady_to_ns/ {to = $$3} \
	    END {if (from == "" || to == "") exit 1; print from, to}' $< > $@ \
	    || { rm -f $@; echo "FAIL: $< gives no steady window"; exit 1; }; \
	fi

# The same run again, ended at the window's end, with the SAIF from the window's start.
$(POWER_DIR)/%.saif: $(POWER_DIR)/%.window
	@read from to < $<; \
	$(POWER_DIR)/sim/bench +verilator+seed+1 +test=$* +period_ns=$(POWER_PERIOD) \
	  +power_saif=$(POWER_DIR)/$*.raw.saif +power_from_ns=$$from +power_to_ns=$$to > $(POWER_DIR)/$*.saif.run.log 2>&1; \
	grep -q "^POWER window" $(POWER_DIR)/$*.saif.run.log && ! grep -qE "^BENCH FAIL|^CHECK FAILED|^POWER FAIL" $(POWER_DIR)/$*.saif.run.log \
	  || { tail -n 5 $(POWER_DIR)/$*.saif.run.log; echo "FAIL: the activity run test=$* did not reach its window's end"; exit 1; }; \
	python3 -B scripts/power_saif.py --raw $(POWER_DIR)/$*.raw.saif --from-ns $$from --to-ns $$to --saif $@ \
	  || { rm -f $@; exit 1; }

power-activity: $(POWER_RUNS:%=$(POWER_DIR)/%.saif)
	@test -f $(POWER_ODB) || { echo "FAIL: $(POWER_ODB) is missing"; exit 1; }

# POWER BY WORKLOAD
# The second pass gives the idle run every SRAM selected at half duty, which the check must refuse.
power_report = POWER_ODB=$(POWER_ODB) POWER_SPEF=$(POWER_SPEF) POWER_ESTIMATE=$(POWER_ESTIMATE) POWER_SDC=$(POWER_SDC) \
  POWER_SAIF=$(1) POWER_WORKLOAD=$(2) POWER_REPORTS=$(3) $(POWER_OPENROAD) scripts/power_report.tcl > $(POWER_DIR)/power_$(2).log 2>&1 \
  || { tail -n 20 $(POWER_DIR)/power_$(2).log; echo "FAIL check-power: no power report for $(2)"; exit 1; }

check-power: power-activity
	@mkdir -p $(POWER_REPORTS) $(POWER_DIR)/selected
	@for run in $(POWER_RUNS); do \
	  $(call power_report,$(POWER_DIR)/$$run.saif,$$run,$(POWER_REPORTS)); \
	  grep -E "^(power|breakdown) " $(POWER_DIR)/power_$$run.log; \
	done
	@cp $(POWER_REPORTS)/power_workload.* $(POWER_REPORTS)/power_partial.* $(POWER_DIR)/selected/
	@awk '/^\(DURATION/ {duration = $$2 + 0} \
	  /^ *\((A|B)_MEN / {sub(/\(T0 [0-9]+\) \(T1 [0-9]+\)/, "(T0 " duration / 2 ") (T1 " duration / 2 ")"); sub(/\(TC [0-9]+\)/, "(TC 1000)")} \
	  {print}' $(POWER_DIR)/idle.saif > $(POWER_DIR)/selected/idle.saif
	@$(call power_report,$(POWER_DIR)/selected/idle.saif,idle,$(POWER_DIR)/selected)
	@python3 scripts/power_check.py power --reports $(POWER_DIR)/selected > $(POWER_DIR)/selected/check.log || true
	@grep -qE "^FAIL check-power.*; (.*, )?[1-9][0-9]* SRAMs selected in idle" $(POWER_DIR)/selected/check.log \
	  || { cat $(POWER_DIR)/selected/check.log; echo "FAIL check-power: an idle run with every SRAM selected was not refused"; exit 1; }
	@echo "check-power refuses an idle run with every SRAM selected: $$(grep '^FAIL' $(POWER_DIR)/selected/check.log)"
	@python3 scripts/power_check.py power --reports $(POWER_REPORTS)

# STATIC IR DROP
# Each workload's instance power, times 1.25, is drawn from the grid with the supply pads as sources.
check-ir:
	@for run in $(POWER_RUNS); do \
	  test -f $(POWER_REPORTS)/power_$$run.instances || { echo "FAIL check-ir: no instance power for $$run, run check-power first"; exit 1; }; \
	done
	@test -f $(POWER_ODB) || { echo "FAIL check-ir: $(POWER_ODB) is missing"; exit 1; }
	@for run in $(POWER_RUNS); do \
	  POWER_ODB=$(POWER_ODB) IR_INSTANCES=$(POWER_REPORTS)/power_$$run.instances IR_WORKLOAD=$$run IR_REPORTS=$(POWER_REPORTS) \
	    IR_SCALE=$(IR_SCALE) IR_VOLTAGE=$(IR_VOLTAGE) $(POWER_OPENROAD) scripts/ir_report.tcl > $(POWER_DIR)/ir_$$run.log 2>&1 \
	    || { tail -n 20 $(POWER_DIR)/ir_$$run.log; echo "FAIL check-ir: no IR result for $$run"; exit 1; }; \
	done
	@python3 scripts/power_check.py ir --ir-limit 0 $(POWER_RUNS:%=$(POWER_DIR)/ir_%.log) > $(POWER_DIR)/ir_zero.log || true
	@grep -q "^FAIL check-ir: worst static drop" $(POWER_DIR)/ir_zero.log \
	  || { cat $(POWER_DIR)/ir_zero.log; echo "FAIL check-ir: a limit of 0% was not refused"; exit 1; }
	@echo "check-ir refuses a limit of 0%: $$(grep '^FAIL' $(POWER_DIR)/ir_zero.log)"
	@python3 scripts/power_check.py ir $(POWER_RUNS:%=$(POWER_DIR)/ir_%.log)

# BREAKDOWN AND DROP BY WORKLOAD
# Each workload's power groups beside its static drop, for the hand-over. It reads what check-power and
# check-ir wrote, whether or not they passed, and fails where a report or one of its lines is missing.
POWER_SUMMARY := $(POWER_REPORTS)/power_summary.txt
.PHONY: power-summary
power-summary:
	@rm -f $(POWER_SUMMARY) $(POWER_SUMMARY).part
	@for run in $(POWER_RUNS); do \
	  for file in power_$$run.breakdown power_$$run.figures ir_$$run.rpt; do \
	    test -s $(POWER_REPORTS)/$$file || { echo "FAIL power-summary: no $(POWER_REPORTS)/$$file, run check-power and check-ir first"; exit 1; }; \
	  done; \
	done
	@(for run in $(POWER_RUNS); do \
	  cat $(POWER_REPORTS)/power_$$run.breakdown; \
	  awk '/^parasitics / {sub(/^parasitics /, ""); print "parasitics       " $$0} \
	    /^annotated_pins / {annotated = $$2} /^pins / {pins = $$2} \
	    END {print "annotated pins   " annotated " of " pins}' $(POWER_REPORTS)/power_$$run.figures; \
	  awk -v run=$$run '/^Static IR drop/ {print "static drop at " $$NF " times this power, from the core supply pads"} \
	    /^(VDD|VSS) +worst drop/ {net = $$1; sub(/^(VDD|VSS) +worst drop /, ""); sub(/, solver.*/, ""); drop[net] = $$0} \
	    /^ +worst pin/ && net != "" {sub(/^ +worst pin /, ""); print "  " net "  " drop[net] ", worst at " $$0; found[net] = 1} \
	    END {if (!found["VDD"] || !found["VSS"]) {print "FAIL power-summary: ir_" run ".rpt lacks a worst drop or pin"; exit 1}}' \
	    $(POWER_REPORTS)/ir_$$run.rpt || exit 1; \
	  echo; \
	done) > $(POWER_SUMMARY).part || { grep "^FAIL" $(POWER_SUMMARY).part; rm -f $(POWER_SUMMARY).part; exit 1; }
	@mv $(POWER_SUMMARY).part $(POWER_SUMMARY)
	@cat $(POWER_SUMMARY)
