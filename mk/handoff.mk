# Hand-off of both levels to chip integration. The layouts, the slice's
# views and the chain files come from make gds and make slice-abstract, and
# the parasitics from the sign-off runs.
HANDOFF_OUT = build/handoff
HANDOFF_BUILD = build
HANDOFF_SIGNOFF = build/signoff
HANDOFF_SLICE = $(HANDOFF_BUILD)/fpc_slice
HANDOFF_TOP = $(HANDOFF_BUILD)/fpc_top
HANDOFF_SLICE_PARASITICS = $(HANDOFF_SIGNOFF)/fpc_slice_eco/parasitics
HANDOFF_TOP_PARASITICS = $(HANDOFF_SIGNOFF)/fpc_top_eco/parasitics
HANDOFF_VIEWS = views
# sessions at once, about 2.5 GB each
HANDOFF_JOBS = 3

HANDOFF_LEVELS = fpc_slice fpc_top
HANDOFF_MODES = func shift capture
HANDOFF_CORNERS = slow typical fast
# sign-off names its parasitics by the kit's corners
HANDOFF_SPEF_slow = SS
HANDOFF_SPEF_typical = TT
HANDOFF_SPEF_fast = FF

HANDOFF_DIR_fpc_slice = $(HANDOFF_SLICE)
HANDOFF_DIR_fpc_top = $(HANDOFF_TOP)
# the folder of each level's final layout
HANDOFF_LAYOUT_fpc_slice = $(HANDOFF_SLICE)/eco
HANDOFF_LAYOUT_fpc_top = $(HANDOFF_TOP)/finish
HANDOFF_PARASITICS_fpc_slice = $(HANDOFF_SLICE_PARASITICS)
HANDOFF_PARASITICS_fpc_top = $(HANDOFF_TOP_PARASITICS)

HANDOFF_INPUTS = $(foreach level,$(HANDOFF_LEVELS), \
  $(HANDOFF_LAYOUT_$(level))/final.odb $(HANDOFF_LAYOUT_$(level))/final.gds $(HANDOFF_LAYOUT_$(level))/final.v \
  $(HANDOFF_DIR_$(level))/scan_chains.json $(HANDOFF_DIR_$(level))/pin_order.txt \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_PARASITICS_$(level))/$(HANDOFF_SPEF_$(corner)).spef)) \
  $(HANDOFF_SLICE)/eco/fpc_slice.lef $(HANDOFF_CORNERS:%=$(HANDOFF_SLICE)/eco/fpc_slice_%.lib)

# the small views, each with a first line that says what made it
HANDOFF_SMALL = fpc_slice.lef $(HANDOFF_CORNERS:%=fpc_slice_%.lib) \
  $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_MODES:%=$(level).%.sdc) $(level).pin_order.txt) scan_channels.txt
HANDOFF_LARGE = $(foreach level,$(HANDOFF_LEVELS),$(level)/$(level).gds $(level)/$(level).v $(level)/$(level)_logic.v \
  $(level)/scan_chains.json $(HANDOFF_CORNERS:%=$(level)/$(level)_%.spef))
HANDOFF_REPORTS = $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_MODES:%=reports/$(level).%.arrivals.txt) \
  $(HANDOFF_MODES:%=reports/$(level).%.check.txt)) $(HANDOFF_MODES:%=reports/fpc_top.%.slice_pins.txt)
HANDOFF_FILES = $(HANDOFF_SMALL:%=views/%) $(HANDOFF_LARGE) $(HANDOFF_REPORTS)

# The old hand-off is replaced whole, so that it never mixes two runs' files.
handoff:
	@missing=0; \
	for file in $(HANDOFF_INPUTS); do \
	  if [ ! -s $$file ]; then echo "handoff: missing $$file"; missing=1; fi; \
	done; \
	[ $$missing = 0 ] || { echo "handoff: nothing built"; exit 1; }
	rm -rf $(HANDOFF_OUT).new
	mkdir -p $(HANDOFF_OUT).new/views $(HANDOFF_OUT).new/reports $(HANDOFF_OUT).new/logs $(HANDOFF_LEVELS:%=$(HANDOFF_OUT).new/%)
	$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) -f mk/handoff.mk HANDOFF_SESSIONS=1 HANDOFF_STAGE=$(HANDOFF_OUT).new \
	  HANDOFF_SLICE=$(HANDOFF_SLICE) HANDOFF_TOP=$(HANDOFF_TOP) \
	  HANDOFF_SLICE_PARASITICS=$(HANDOFF_SLICE_PARASITICS) HANDOFF_TOP_PARASITICS=$(HANDOFF_TOP_PARASITICS) \
	  $(HANDOFF_FILES:%=$(HANDOFF_OUT).new/%)
	@{ echo "commit $$(git rev-parse HEAD)$$(git diff --quiet HEAD -- || echo ', with uncommitted changes')"; \
	  echo "fpc_slice from $(HANDOFF_SLICE), parasitics from $(HANDOFF_SLICE_PARASITICS)"; \
	  echo "fpc_top from $(HANDOFF_TOP), parasitics from $(HANDOFF_TOP_PARASITICS)"; } > $(HANDOFF_OUT).new/sources.txt
	cd $(HANDOFF_OUT).new && sha256sum $(HANDOFF_FILES) > manifest.sha256
	rm -rf $(HANDOFF_OUT)
	mv $(HANDOFF_OUT).new $(HANDOFF_OUT)
	@echo "handoff: $(words $(HANDOFF_FILES)) files in $(HANDOFF_OUT), sha256 sums in $(HANDOFF_OUT)/manifest.sha256"

# the small views into the repository, where reviewers see them
handoff-views:
	@for file in $(HANDOFF_SMALL); do \
	  [ -s $(HANDOFF_OUT)/views/$$file ] || { echo "handoff-views: $(HANDOFF_OUT)/views/$$file is missing, run make handoff"; exit 1; }; \
	done
	mkdir -p $(HANDOFF_VIEWS)
	cp $(HANDOFF_SMALL:%=$(HANDOFF_OUT)/views/%) $(HANDOFF_VIEWS)/

# each of the hand-off's own checks must refuse a bad input
handoff-test:
	$(MAKE) --no-print-directory -f mk/handoff.mk HANDOFF_SESSIONS=1 HANDOFF_OUT=$(HANDOFF_OUT) \
	  HANDOFF_SLICE=$(HANDOFF_SLICE) handoff-test-run

.PHONY: handoff handoff-views handoff-test

ifdef HANDOFF_SESSIONS
SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
include flow/config/asap7.mk
# the kit's Vt flavours and the macros, as the slice reads them
include flow/config/fpc_slice.mk
export PLATFORM_DIR
export HANDOFF_VT = $(SYNTH_VT)
OPENROAD = openroad -no_init -no_splash -threads 4 -exit
STAGE = $(HANDOFF_STAGE)
SLICE_LIBS = $(HANDOFF_CORNERS:%=$(STAGE)/views/fpc_slice_%.lib)

handoff-test-run:
	HANDOFF_MACRO_LIBS="$(SYNTH_BLOCK_LIBS)" scripts/handoff/test_checks.sh $(HANDOFF_OUT) \
	  $(HANDOFF_SLICE)/eco/final.odb $(HANDOFF_SLICE)/pin_order.txt $(HANDOFF_OUT).test

# the flow's views, under the line that make slice-views writes too
$(STAGE)/views/fpc_slice.lef: $(HANDOFF_SLICE)/eco/fpc_slice.lef
	{ echo "# generated by make slice-abstract (flow/abstract.tcl) from $(HANDOFF_SLICE)/eco/final.odb"; cat $<; } > $@
$(STAGE)/views/fpc_slice_typical.lib: $(HANDOFF_SLICE)/eco/fpc_slice_typical.lib
	{ echo "/* generated by make slice-abstract (flow/abstract_typical.tcl) from $(HANDOFF_SLICE)/eco/final.odb */"; cat $<; } > $@
$(STAGE)/views/fpc_slice_%.lib: $(HANDOFF_SLICE)/eco/fpc_slice_%.lib
	{ echo "/* generated by make slice-abstract (flow/abstract.tcl) from $(HANDOFF_SLICE)/eco/final.odb */"; cat $<; } > $@

$(STAGE)/views/scan_channels.txt: $(HANDOFF_SLICE)/scan_chains.json $(HANDOFF_TOP)/scan_chains.json $(HANDOFF_TOP)/finish/final.v
	python3 scripts/handoff/scan_channels.py $^ $(STAGE)/logs/scan_channels.txt
	{ echo "# generated by make handoff (scripts/handoff/scan_channels.py) from $(HANDOFF_SLICE)/scan_chains.json and $(HANDOFF_TOP)/scan_chains.json"; \
	  cat $(STAGE)/logs/scan_channels.txt; } > $@

# The top's sessions read the slice's handed-off Liberty views.
.SECONDEXPANSION:
define level_rules
$(1)_MACRO_LIBS = $(if $(filter fpc_slice,$(1)),$(SYNTH_BLOCK_LIBS))
$(1)_BLOCK_LIBS = $(if $(filter fpc_top,$(1)),$(SLICE_LIBS))
$(1)_BLOCK_PINS = $(if $(filter fpc_top,$(1)),u_slice_*/clk u_slice_*/ring_clk)

# layouts, netlists, chains and parasitics as they are
$(STAGE)/$(1)/$(1).gds: $(HANDOFF_LAYOUT_$(1))/final.gds
	cp $$< $$@
$(STAGE)/$(1)/$(1).v: $(HANDOFF_LAYOUT_$(1))/final.v
	cp $$< $$@
$(STAGE)/$(1)/scan_chains.json: $(HANDOFF_DIR_$(1))/scan_chains.json
	cp $$< $$@
$(STAGE)/$(1)/$(1)_%.spef: $(HANDOFF_PARASITICS_$(1))/$$$$(HANDOFF_SPEF_$$$$*).spef
	cp $$< $$@

# a netlist without tap cells and fill, which have no Liberty view
$(STAGE)/$(1)/$(1)_logic.v: $(HANDOFF_LAYOUT_$(1))/final.odb
	LOGIC_DB=$$< LOGIC_NETLIST=$$@ ROUTE_FILL_CELLS="$(ROUTE_FILL_CELLS)" FLOORPLAN_TAP_CELL=$(FLOORPLAN_TAP_CELL) \
	  $(OPENROAD) flow/logic_netlist.tcl > $(STAGE)/logs/$(1)_logic.log 2>&1 || { tail -5 $(STAGE)/logs/$(1)_logic.log; exit 1; }

$(STAGE)/views/$(1).pin_order.txt: $(HANDOFF_LAYOUT_$(1))/final.odb $(HANDOFF_DIR_$(1))/pin_order.txt
	openroad -no_init -no_splash -python -exit scripts/handoff/pin_order.py $$^ $(STAGE)/logs/$(1).pin_order.txt \
	  > $(STAGE)/logs/$(1).pin_order.log 2>&1 || { cat $(STAGE)/logs/$(1).pin_order.log; exit 1; }
	{ echo "# generated by make handoff (scripts/handoff/pin_order.py) from $$<"; cat $(STAGE)/logs/$(1).pin_order.txt; } > $$@

# Each mode's constraints are read on the routed layout at all three
# corners and written back with the mean-arrival helper's results resolved.
$(STAGE)/views/$(1).%.sdc: constraints/$(1).%.sdc $(HANDOFF_LAYOUT_$(1))/final.odb $$($(1)_BLOCK_LIBS)
	HANDOFF_DB=$(HANDOFF_LAYOUT_$(1))/final.odb HANDOFF_PARASITICS=$(HANDOFF_PARASITICS_$(1)) \
	  HANDOFF_MACRO_LIBS="$$($(1)_MACRO_LIBS)" HANDOFF_BLOCK_LIBS="$$($(1)_BLOCK_LIBS)" \
	  HANDOFF_SDC=$$< HANDOFF_SDC_OUT=$(STAGE)/logs/$(1).$$*.sdc HANDOFF_ARRIVALS=$(STAGE)/reports/$(1).$$*.arrivals.txt \
	  HANDOFF_BLOCK_PINS="$$($(1)_BLOCK_PINS)" HANDOFF_PIN_ARRIVALS=$(STAGE)/reports/$(1).$$*.slice_pins.txt \
	  $(OPENROAD) scripts/handoff/write_sdc.tcl > $(STAGE)/logs/$(1).$$*.write.log 2>&1 \
	  || { tail -5 $(STAGE)/logs/$(1).$$*.write.log; exit 1; }
	! grep -E '^(Warning|Error)|\[(WARNING|ERROR)' $(STAGE)/logs/$(1).$$*.write.log
	{ echo "# generated by make handoff (scripts/handoff/write_sdc.tcl) from $$< on $(HANDOFF_LAYOUT_$(1))/final.odb"; \
	  cat $(STAGE)/logs/$(1).$$*.sdc; } > $$@
$(STAGE)/reports/$(1).%.arrivals.txt: $(STAGE)/views/$(1).%.sdc
	test -s $$@
$(STAGE)/reports/$(1).%.slice_pins.txt: $(STAGE)/views/$(1).%.sdc
	test -s $$@

# each mode read back alone, as an integrator would read it
$(STAGE)/reports/$(1).%.check.txt: $(STAGE)/views/$(1).%.sdc $(STAGE)/$(1)/$(1)_logic.v \
  $(HANDOFF_CORNERS:%=$(STAGE)/$(1)/$(1)_%.spef) $$($(1)_BLOCK_LIBS)
	HANDOFF_MACRO_LIBS="$$($(1)_MACRO_LIBS)" HANDOFF_BLOCK_LIBS="$$($(1)_BLOCK_LIBS)" scripts/handoff/check_sdc.sh $(1) $(STAGE)/$(1)/$(1)_logic.v \
	  $(STAGE)/$(1)/$(1) $$< $(STAGE)/logs/$(1).$$*.check.log > $$@.new
	mv $$@.new $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call level_rules,$(level))))
endif
