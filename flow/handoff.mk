BUILD_DIR ?= build/flow

.PHONY: handoff pinout

# SPEF BY CORNER
# Sign-off's parasitics group extracts the final database once per corner, as it does for its own timing,
# and checks each corner's annotation in every mode (18 minutes on one thread for run 009). The flow's
# final.spef is a single nominal extraction and is not handed off.
HANDOFF_CORNERS  := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_SPEF_OUT := build/signoff/spef_final
HANDOFF_SPEFS    := $(HANDOFF_CORNERS:%=$(BUILD_DIR)/final_%.spef)

$(HANDOFF_SPEF_OUT)/extracted: $(call hashed,$(BUILD_DIR)/final.odb)
	@mkdir -p $(LOGS)
	@signoff run signoff/bulkhead.toml --only parasitics -D stage=final -D flow=$(BUILD_DIR) --out $(HANDOFF_SPEF_OUT) \
	  -j $(THREADS) > $(LOGS)/spef_final.log 2>&1 || { tail -n 20 $(LOGS)/spef_final.log; echo "sign-off's extraction of final failed"; exit 1; }
	@for corner in $(HANDOFF_CORNERS); do \
	  test -s $(HANDOFF_SPEF_OUT)/parasitics/$$corner.spef || { tail -n 20 $(LOGS)/spef_final.log; echo "no $$corner SPEF of final"; exit 1; }; \
	done
	@touch $@

$(BUILD_DIR)/final_%.spef: $(HANDOFF_SPEF_OUT)/extracted
	@cp $(HANDOFF_SPEF_OUT)/parasitics/$*.spef $@

# FINAL STAGE OUTPUTS
# The final stage writes the abstract LEF and the netlist beside its database.
$(BUILD_DIR)/final.lef $(BUILD_DIR)/final.v: $(BUILD_DIR)/final.odb
	@test -s $@ || { echo "$@ is missing: the final stage writes it with the database"; exit 1; }

# PINOUT
# The committed pinout is generated from the final database; a new database can change it.
pinout: $(BUILD_DIR)/final.odb scripts/pinout.tcl
	@mkdir -p $(LOGS)
	@$(call logged,PINOUT_ODB=$(BUILD_DIR)/final.odb PINOUT_RST=doc/pinout.rst $(OPENROAD) scripts/pinout.tcl,$(LOGS)/pinout.log)
	@grep "^pinout" $(LOGS)/pinout.log

# HAND-OFF
HANDOFF_FILES := $(BUILD_DIR)/final.gds $(BUILD_DIR)/final.lef \
                 $(BUILD_DIR)/final_slow.lib $(BUILD_DIR)/final_fast.lib $(BUILD_DIR)/final.v $(HANDOFF_SPEFS) \
                 $(MODES:%=$(BUILD_DIR)/final_%.sdc)

# Each file must be there and not empty, and the LEF must also give pins and obstructions.
handoff_check = faults=0; \
  for file in $(1); do \
    if test -s $$file; then \
      printf '%-44s %12s bytes\n' $$file $$(stat -L -c %s $$file); \
    else \
      echo "FAIL handoff: $$file is missing or empty"; faults=$$((faults + 1)); \
    fi; \
  done; \
  for file in $(filter %.lef,$(1)); do \
    test -s $$file || continue; \
    pins=$$(grep -c '^  PIN ' $$file); \
    if test $$pins -gt 0 && grep -q '^  OBS' $$file; then \
      echo "$$file: $$pins pins and obstructions"; \
    else \
      echo "FAIL handoff: $$file has $$pins pins$$(grep -q '^  OBS' $$file || echo ' and no obstructions')"; faults=$$((faults + 1)); \
    fi; \
  done; \
  test $$faults -eq 0 && echo "PASS handoff: $(words $(1)) files"

# The power and IR reports come from check-power and check-ir, which make signoff runs; power-summary
# only collects them and fails when they are missing. The second check runs on a LEF without pins and
# a missing netlist, and must fail.
handoff: $(HANDOFF_FILES) pinout power-summary
	@$(call handoff_check,$(HANDOFF_FILES) doc/pinout.rst $(POWER_SUMMARY))
	@mkdir -p $(BUILD_DIR)/spoilt
	@grep -v '^  PIN ' $(BUILD_DIR)/final.lef > $(BUILD_DIR)/spoilt/final.lef
	@if ($(call handoff_check,$(BUILD_DIR)/spoilt/final.lef $(BUILD_DIR)/spoilt/final.v)) > $(LOGS)/handoff_spoilt.log 2>&1; then \
	  echo "FAIL handoff: the check passed a LEF without pins and a missing netlist"; exit 1; \
	else echo "the hand-off check refuses a LEF without pins and a missing netlist: $$(grep -c '^FAIL' $(LOGS)/handoff_spoilt.log) faults"; fi
