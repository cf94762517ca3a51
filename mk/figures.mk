# Figures that sign-off does not measure. The databases, their parasitics,
# the sign-off runs that hold the functional IR voltages and the output
# folder can be set on the command line, for example
# FIGURES_SLICE_DB=build/fpc_slice/5_place.odb FIGURES_SLICE_SPEF= for a
# placed slice on placement estimates. By default the clocks are timed on
# the slow parasitics of each level's sign-off run.
FIGURES_SLICE_DB = build/fpc_slice/eco/final.odb
FIGURES_TOP_DB = build/fpc_top/finish/final.odb
FIGURES_SLICE_SPEF = build/signoff/fpc_slice_eco/parasitics/SS.spef
FIGURES_TOP_SPEF = build/signoff/fpc_top_eco/parasitics/SS.spef
FIGURES_SIGNOFF = build/signoff
FIGURES_OUT = build/figures

# typical corner of the kit, where sign-off judges IR drop too
FIGURES_SUPPLY_V = 0.70

# --connect runs global_connect on a database whose added cells have open supply pins
FIGURES_IR_OPTIONS =

FIGURES = $(MAKE) --no-print-directory -k -f mk/figures.mk FIGURES_OUT=$(FIGURES_OUT) \
  FIGURES_SIGNOFF=$(FIGURES_SIGNOFF) FIGURES_SUPPLY_V=$(FIGURES_SUPPLY_V) FIGURES_IR_OPTIONS="$(FIGURES_IR_OPTIONS)"

SLICE_FIGURES = $(FIGURES) LEVEL=fpc_slice FIGURES_DB=$(FIGURES_SLICE_DB) FIGURES_SPEF=$(FIGURES_SLICE_SPEF)

figures-slice:
	$(SLICE_FIGURES) figures

# The top's shift load, its share of the IR limit and its slice pins rest on
# the slice's figures. A slice figure that misses still leaves its results,
# so the top goes on, and a slice figure that cannot be computed leaves none.
figures-top:
	-$(SLICE_FIGURES) skew ir
	$(FIGURES) LEVEL=fpc_top FIGURES_DB=$(FIGURES_TOP_DB) FIGURES_SPEF=$(FIGURES_TOP_SPEF) figures

# the top's IR sources in its sign-off configuration, rewritten from the bump
# plan in scripts/bumps.py and the top's layout
bump-sources:
	openroad -no_init -no_splash -threads 1 -exit -python scripts/bumps.py signoff/fpc_top.toml --database $(FIGURES_TOP_DB)

.PHONY: figures-slice figures-top bump-sources

ifdef FIGURES_DB
include flow/config/asap7.mk
include flow/config/$(LEVEL).mk
export PLATFORM_DIR SYNTH_VT SYNTH_BLOCK_LIBS PLACE_BLOCK_LIBS

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
OPENROAD = openroad -no_init -no_splash -threads 1 -exit -python
OUT = $(FIGURES_OUT)/$(LEVEL)
SLICE_OUT = $(FIGURES_OUT)/fpc_slice
SPEF = $(if $(FIGURES_SPEF),--spef $(FIGURES_SPEF))

ifeq ($(LEVEL),fpc_top)
SLICE_POWER = --slice-power $(SLICE_OUT)/shift_power.json
SLICE_IR = --slice-ir $(SLICE_OUT)/ir_shift/ir_shift.json
endif

# lists of the buffers that hold repair adds in each mode, once the flow writes them beside the database
HOLD_LISTS = $(wildcard $(dir $(FIGURES_DB))hold_buffers_*.txt)

figures: slvt hold skew ir maps

$(OUT):
	mkdir -p $@

slvt: | $(OUT)
	$(OPENROAD) scripts/figures/slvt_share.py $(FIGURES_DB) --limit-pct $(SYNTH_SLVT_MAX_PCT) \
	  2>&1 | tee $(OUT)/slvt_share.log

hold: | $(OUT)
	$(OPENROAD) scripts/figures/hold_buffer_share.py $(FIGURES_DB) \
	  $(foreach list,$(HOLD_LISTS),--added $(patsubst hold_buffers_%.txt,%,$(notdir $(list)))=$(list)) \
	  2>&1 | tee $(OUT)/hold_buffer_share.log

skew: | $(OUT)
	rm -f $(OUT)/utilization_skew.json
	$(OPENROAD) scripts/figures/utilization_skew.py $(LEVEL) $(FIGURES_DB) --json $(OUT)/utilization_skew.json \
	  $(SPEF) 2>&1 | tee $(OUT)/utilization_skew.log

ir: | $(OUT)
	rm -rf $(OUT)/shift_power.* $(OUT)/ir_shift
	$(OPENROAD) scripts/figures/shift_power.py $(LEVEL) $(FIGURES_DB) $(OUT)/shift_power.tsv $(SPEF) $(SLICE_POWER) \
	  2>&1 | tee $(OUT)/shift_power.log
	$(OPENROAD) scripts/figures/ir_shift.py $(LEVEL) $(FIGURES_DB) $(OUT)/shift_power.tsv $(OUT)/ir_shift \
	  --supply $(FIGURES_SUPPLY_V) $(SLICE_IR) $(FIGURES_IR_OPTIONS) 2>&1 | tee $(OUT)/ir_shift.log
	python3 scripts/figures/ir_map.py $(OUT)/ir_shift/VDD.voltage.csv $(OUT)/ir_shift/VDD.png \
	  --supply $(FIGURES_SUPPLY_V) --title "$(LEVEL) VDD, shift"
	python3 scripts/figures/ir_map.py $(OUT)/ir_shift/VSS.voltage.csv $(OUT)/ir_shift/VSS.png \
	  --supply 0 --title "$(LEVEL) VSS, shift"

# functional drop from the level's own sign-off run
maps: | $(OUT)
	python3 scripts/figures/ir_map.py $(FIGURES_SIGNOFF)/$(LEVEL)_eco/ir/VDD.voltage.csv $(OUT)/ir_func_VDD.png \
	  --supply $(FIGURES_SUPPLY_V) --title "$(LEVEL) VDD, functional"
	python3 scripts/figures/ir_map.py $(FIGURES_SIGNOFF)/$(LEVEL)_eco/ir/VSS.voltage.csv $(OUT)/ir_func_VSS.png \
	  --supply 0 --title "$(LEVEL) VSS, functional"

.PHONY: figures slvt hold skew ir maps
endif
