include flow/config/asap7.mk
include flow/config/$(LEVEL).mk

OUT = build/$(LEVEL)
# a stage's log is its whole output, tool messages and script prints alike
SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
MODES = func shift capture
OPENROAD = openroad -no_init -no_splash -threads 4 -exit
export TMPDIR = /tmp
export LEVEL OUT PLATFORM_DIR

# A stage depends on a hash of its inputs and settings, which is rewritten
# only when the hash changes, so a touched or rebuilt file with the same
# content does not redo the stages behind it. Settings are hashed in sorted
# order, because make lists its variables in no fixed order.
define inputs_hash
$(OUT)/$(1).hash: $(2) FORCE | $(OUT)
	@{ sha256sum $(2); $(foreach v,$(sort $(filter $(3),$(.VARIABLES))),echo '$(v)=$($(v))';) } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

KIT_SCRIPTS = flow/libraries.tcl

LEVEL_SDC = $(wildcard constraints/$(LEVEL).*.sdc)

# the synthesis bodies of the cell wrappers stand in for the behavioural ones
CELL_BODIES = $(wildcard flow/cells/*.sv)
SYNTH_SOURCES = $(CELL_BODIES) $(filter-out $(addprefix rtl/common/,$(notdir $(CELL_BODIES))),$(SYNTH_FILES))

export $(filter SYNTH_% FLOORPLAN_% PDN_% PLACE_% ABSTRACT_%,$(.VARIABLES))

$(eval $(call inputs_hash,1_synth,$(SYNTH_SOURCES) $(SYNTH_BLOCK_LIBS) \
  flow/synth.tcl flow/sdff_map.v flow/abc.script flow/vt_mix.py,SYNTH_%))
$(eval $(call inputs_hash,2_floorplan,$(OUT)/1_synth.v $(FLOORPLAN_BLOCK_LEFS) flow/floorplan.py flow/odb_query.py $(KIT_SCRIPTS),FLOORPLAN_% SYNTH_VT))
$(eval $(call inputs_hash,3_pdn,$(OUT)/2_floorplan.odb flow/pdn.tcl $(KIT_SCRIPTS),PDN_%))
$(eval $(call inputs_hash,4_global_place,$(OUT)/3_pdn.odb $(PLACE_BLOCK_LIBS) $(LEVEL_SDC) \
  flow/global_place.tcl flow/stage.tcl $(KIT_SCRIPTS),PLACE_%))
$(eval $(call inputs_hash,5_place,$(OUT)/4_global_place.odb $(PLACE_BLOCK_LIBS) $(LEVEL_SDC) \
  flow/place.tcl flow/stage.tcl $(KIT_SCRIPTS),PLACE_%))
$(eval $(call inputs_hash,6_abstract,$(OUT)/5_place.odb $(PLACE_BLOCK_LIBS) $(LEVEL_SDC) \
  flow/abstract.tcl $(KIT_SCRIPTS),ABSTRACT_% PLACE_BLOCK_LIBS))

$(OUT):
	mkdir -p $@

$(OUT)/1_synth.v: $(OUT)/1_synth.hash
	yosys -q -l $(OUT)/1_synth.log -c flow/synth.tcl
	python3 flow/vt_mix.py $(OUT)/synth_stat.json $(SYNTH_SLVT_MAX_PCT) | tee $(OUT)/synth_vt.txt

$(OUT)/2_floorplan.odb: $(OUT)/2_floorplan.hash
	$(OPENROAD) -python flow/floorplan.py | tee $(OUT)/2_floorplan.log

$(OUT)/3_pdn.odb: $(OUT)/3_pdn.hash
	$(OPENROAD) flow/pdn.tcl | tee $(OUT)/3_pdn.log

$(OUT)/4_global_place.odb: $(OUT)/4_global_place.hash
	$(OPENROAD) flow/global_place.tcl | tee $(OUT)/4_global_place.log

$(OUT)/5_place.odb: $(OUT)/5_place.hash
	$(OPENROAD) flow/place.tcl | tee $(OUT)/5_place.log

$(OUT)/$(LEVEL).lib: $(OUT)/6_abstract.hash
	CORNERS=slow $(OPENROAD) flow/abstract.tcl | tee $(OUT)/6_abstract.log

# timing of the placed design in each mode
timing: $(OUT)/5_place.odb
	for mode in $(MODES); do \
	  MODE=$$mode MODE_SDC=constraints/$(LEVEL).$$mode.sdc $(OPENROAD) flow/timing.tcl | tee $(OUT)/timing_$$mode.log || exit 1; \
	done

# floorplan and scan targets on a placed database or DEF
CHECK_DB = $(OUT)/5_place.odb
check:
	$(OPENROAD) -python scripts/check_floorplan.py $(LEVEL) $(CHECK_DB) | tee $(OUT)/check_floorplan.log

synth: $(OUT)/1_synth.v
floorplan: $(OUT)/2_floorplan.odb
pdn: $(OUT)/3_pdn.odb
global_place: $(OUT)/4_global_place.odb
place: $(OUT)/5_place.odb
abstract: $(OUT)/$(LEVEL).lib

FORCE:
.PHONY: FORCE synth floorplan pdn global_place place abstract timing check
