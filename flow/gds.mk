BUILD_DIR ?= build/flow
GDS_DEF   ?= $(BUILD_DIR)/final.def
GDS_OUT   ?= $(BUILD_DIR)/final.gds
GDS_WORK  ?= build/gds
GDS_THREADS ?= 4

KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KIT_DRC     := $(KIT_KLAYOUT)/tech/drc
export GDS_LEFS  := $(TECH_LEF) $(CELL_LEF) $(IO_LEF) $(BONDPAD_LEF) $(SRAM_LEF)
export GDS_CELLS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(PLATFORM_DIR)/gds/sg13g2_io.gds \
                    $(PLATFORM_DIR)/gds/bondpad_70x70.gds $(SRAM_DIR)/gds/$(SRAM_CELL).gds
export GDS_DEF GDS_WORK GDS_THREADS PLATFORM_DIR KEEPOUT_SIZE

# Run a step with its output in a log, print its run time, and show the end of the log when it fails.
gds_step = start=$$(date +%s); ($(2)) > $(GDS_WORK)/$(1).log 2>&1 \
  || { tail -n 30 $(GDS_WORK)/$(1).log; echo "GDS $(1) failed, see $(GDS_WORK)/$(1).log"; exit 1; }; \
  echo "GDS $(1) $$(( $$(date +%s) - start )) s"

.PHONY: gds

gds: $(GDS_OUT)

# STREAM
$(GDS_WORK)/streamed.gds: $(GDS_DEF) flow/gds_stream.py
	@mkdir -p $(GDS_WORK)
	@$(call gds_step,stream,$(PYTHON_EXE) flow/gds_stream.py $@)

# SEAL RING
# The kit's seal ring spans the die box from the DEF. Its PCell takes the die height as w and the
# width as l, so the two are passed crosswise, and the fill step checks that the ring meets the die.
$(GDS_WORK)/sealring.gds: $(GDS_DEF)
	@mkdir -p $(GDS_WORK)
	@read -r width height offset_x offset_y < <(awk '/^UNITS DISTANCE MICRONS/ {units = $$4} \
	    /^DIEAREA/ {print ($$7 - $$3) / units, ($$8 - $$4) / units, $$3 / units, $$4 / units; exit}' $(GDS_DEF)); \
	  test -n "$$offset_y" || { echo "no DIEAREA in $(GDS_DEF)"; exit 1; }; \
	  $(call gds_step,sealring,PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz \
	    -r $(KIT_KLAYOUT)/tech/scripts/sealring.py -rd width=$$height -rd height=$$width \
	    -rd offset_x=$$offset_x -rd offset_y=$$offset_y -rd output=$(abspath $@))

# FILL
$(GDS_WORK)/filled.gds: $(GDS_WORK)/streamed.gds $(GDS_WORK)/sealring.gds flow/gds_fill.py
	@$(call gds_step,fill,$(PYTHON_EXE) flow/gds_fill.py $(GDS_WORK)/streamed.gds $(GDS_WORK)/sealring.gds $@)

# GDS
# The filled layout is the hand-off GDS; sign-off's DRC judges its density with the rest of the kit's rules.
$(GDS_OUT): $(GDS_WORK)/filled.gds
	@cp $(GDS_WORK)/filled.gds $@

# DENSITY
# For work on the fill: the own density windows, first on the unfilled layout, which they must reject,
# then the kit's density deck on the filled layout, with the own windows beside its table and markers.
# Any miss or marker fails the target. make gds does not wait for it, so that a density miss still
# leaves a GDS for sign-off.
.PHONY: gds-density
gds-density: $(GDS_WORK)/filled.gds flow/gds_density.py
	@$(PYTHON_EXE) flow/gds_density.py $(GDS_WORK)/streamed.gds > $(GDS_WORK)/density_unfilled.log 2>&1 || true
	@grep -q "^FAIL: .*own density misses" $(GDS_WORK)/density_unfilled.log \
	  || { cat $(GDS_WORK)/density_unfilled.log; echo "FAIL: the own density windows passed the unfilled layout"; exit 1; }
	@echo "  ok    the unfilled layout is rejected with $$(grep -c '^DENSITY miss' $(GDS_WORK)/density_unfilled.log) misses"
	@rm -f $(GDS_WORK)/density.lyrdb
	@$(call gds_step,density,klayout -b -r $(KIT_DRC)/rule_decks/density.drc \
	  -rd input=$(abspath $(GDS_WORK)/filled.gds) -rd topcell=$(DESIGN_TOP) -rd report=$(abspath $(GDS_WORK)/density.lyrdb) \
	  -rd threads=$(GDS_THREADS) -rd run_mode=deep \
	  -rd drc_json=$(KIT_KLAYOUT)/python/sg13g2_pycell_lib/sg13g2_tech_mod.json \
	  -rd drc_json_default=$(KIT_DRC)/rule_decks/sg13g2_tech_default.json)
	@$(PYTHON_EXE) flow/gds_density.py $(GDS_WORK)/filled.gds $(GDS_WORK)/density.log $(GDS_WORK)/density.lyrdb
