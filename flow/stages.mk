include flow/config/asap7.mk
include flow/config/$(LEVEL).mk

OUT = build/$(LEVEL)
# a stage's log is its whole output, tool messages and script prints alike
SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
MODES = func shift capture
THREADS = 4
OPENROAD = openroad -no_init -no_splash -threads $(THREADS) -exit
export TMPDIR = /tmp
export LEVEL OUT PLATFORM_DIR

# A stage depends on a hash of its inputs and settings, which is rewritten
# only when the hash changes, so a touched or rebuilt file with the same
# content does not redo the stages behind it. Settings are hashed in sorted
# order, because make lists its variables in no fixed order. The level's
# own files are named without their folder, so that a build made in one
# folder and linked as build/LEVEL later is still up to date.
define inputs_hash
$(OUT)/$(1).hash: $(2) FORCE | $(OUT)
	@{ sha256sum $(2) | sed 's|  $(OUT)/|  OUT/|'; $(foreach v,$(sort $(filter $(3),$(.VARIABLES))),echo '$(v)=$($(v))';) } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

KIT_SCRIPTS = flow/libraries.tcl flow/block_libs.tcl

LEVEL_SDC = $(wildcard constraints/$(LEVEL).*.sdc)

# the synthesis bodies of the cell wrappers stand in for the behavioural ones
CELL_BODIES = $(wildcard flow/cells/*.sv)
SYNTH_SOURCES = $(CELL_BODIES) $(filter-out $(addprefix rtl/common/,$(notdir $(CELL_BODIES))),$(SYNTH_FILES))

export $(filter SYNTH_% FLOORPLAN_% PDN_% PLACE_% CTS_% REPAIR_% ROUTE_% ECO_% FINISH_% GDS_% ABSTRACT_%,$(.VARIABLES))

$(eval $(call inputs_hash,1_synth,$(SYNTH_SOURCES) $(SYNTH_BLOCK_LIBS) \
  flow/synth.tcl flow/sdff_map.v flow/abc.script flow/vt_mix.py,SYNTH_%))
$(eval $(call inputs_hash,2_floorplan,$(OUT)/1_synth.v $(FLOORPLAN_BLOCK_LEFS) flow/floorplan.py flow/scan.py flow/odb_query.py $(FLOORPLAN_SCRIPTS) $(KIT_SCRIPTS),FLOORPLAN_% SYNTH_VT))
$(eval $(call inputs_hash,3_pdn,$(OUT)/2_floorplan.odb flow/pdn.tcl $(KIT_SCRIPTS),PDN_%))
$(eval $(call inputs_hash,4_global_place,$(OUT)/3_pdn.odb $(PLACE_BLOCK_LIBS) $(LEVEL_SDC) \
  flow/global_place.tcl flow/stage.tcl $(KIT_SCRIPTS),PLACE_%))
$(eval $(call inputs_hash,4_scan,$(OUT)/4_global_place.odb flow/scan_stitch.py flow/scan.py flow/odb_query.py,FLOORPLAN_SCAN_ENABLE_NET))
$(eval $(call inputs_hash,5_place,$(OUT)/4_scan.odb $(PLACE_BLOCK_LIBS) $(LEVEL_SDC) \
  flow/place.tcl flow/stage.tcl $(KIT_SCRIPTS),PLACE_%))
# a level may bring a clock tree script of its own
TREE_SCRIPT = $(or $(CTS_SCRIPT),flow/cts.tcl)

$(eval $(call inputs_hash,6_cts,$(OUT)/5_place.odb $(PLACE_BLOCK_LIBS) $(LEVEL_SDC) \
  $(TREE_SCRIPT) flow/repair.tcl flow/stage.tcl $(KIT_SCRIPTS) $(if $(CTS_SCAN_ORDER),$(CTS_SCAN_ORDER) flow/scan.py),PLACE_% CTS_% REPAIR_% SYNTH_DONT_USE SYNTH_VT))
$(eval $(call inputs_hash,7_grt,$(OUT)/6_cts.odb $(PLACE_BLOCK_LIBS) $(LEVEL_SDC) \
  flow/repair.tcl flow/stage.tcl,PLACE_% REPAIR_% ROUTE_% SYNTH_DONT_USE SYNTH_VT))
$(eval $(call inputs_hash,8_route,$(OUT)/7_grt.odb flow/route.tcl $(KIT_SCRIPTS),PLACE_% ROUTE_%))
# A level with an ECO script has its last fixes made on the routed layout,
# and its GDS and views come from the ECO's folder, or from the folder of
# the finish that follows it, where the level has one.
LAYOUT = $(if $(FINISH_MODES),$(OUT)/finish,$(if $(ECO_SCRIPT),$(OUT)/eco,$(OUT)))
$(eval $(call inputs_hash,9_eco,$(OUT)/final.odb $(PLACE_BLOCK_LIBS) $(LEVEL_SDC) $(ECO_SCRIPT) $(ECO_FILES) \
  flow/stage.tcl $(KIT_SCRIPTS),PLACE_% REPAIR_% ROUTE_% ECO_% SYNTH_DONT_USE SYNTH_VT))
$(eval $(call inputs_hash,9_finish,$(OUT)/eco/final.odb $(OUT)/eco/routed.spef $(PLACE_BLOCK_LIBS) $(LEVEL_SDC) \
  $(ECO_SCRIPT) flow/finish.tcl flow/finish_route.py flow/stage.tcl $(KIT_SCRIPTS),PLACE_% ROUTE_% ECO_% FINISH_% CTS_PORT_PATTERNS SYNTH_DONT_USE SYNTH_VT))
$(eval $(call inputs_hash,9_gds,$(LAYOUT)/final.def flow/gds.py,GDS_%))
$(eval $(call inputs_hash,10_abstract,$(LAYOUT)/final.odb $(PLACE_BLOCK_LIBS) $(LEVEL_SDC) \
  flow/abstract.tcl flow/abstract_typical.tcl $(KIT_SCRIPTS),ABSTRACT_% PLACE_BLOCK_LIBS))
$(eval $(call inputs_hash,6_early,$(OUT)/6_cts.odb $(PLACE_BLOCK_LIBS) $(LEVEL_SDC) \
  flow/abstract.tcl $(KIT_SCRIPTS),ABSTRACT_% PLACE_BLOCK_LIBS))

$(OUT):
	mkdir -p $@

$(OUT)/1_synth.v: $(OUT)/1_synth.hash
	yosys -q -l $(OUT)/1_synth.log -c flow/synth.tcl
	python3 flow/vt_mix.py $(OUT)/synth_stat.json $(SYNTH_SLVT_MAX_PCT) | tee $(OUT)/synth_vt.txt

$(OUT)/2_floorplan.odb: $(OUT)/2_floorplan.hash
	$(OPENROAD) -python flow/floorplan.py | tee $(OUT)/2_floorplan.log
	$(foreach script,$(FLOORPLAN_SCRIPTS),$(OPENROAD) -python $(script) | tee -a $(OUT)/2_floorplan.log &&) true

$(OUT)/3_pdn.odb: $(OUT)/3_pdn.hash
	$(OPENROAD) flow/pdn.tcl | tee $(OUT)/3_pdn.log

$(OUT)/4_global_place.odb: $(OUT)/4_global_place.hash
	$(OPENROAD) flow/global_place.tcl | tee $(OUT)/4_global_place.log

$(OUT)/4_scan.odb: $(OUT)/4_scan.hash
	$(OPENROAD) -python flow/scan_stitch.py | tee $(OUT)/4_scan.log

$(OUT)/5_place.odb: $(OUT)/5_place.hash
	$(OPENROAD) flow/place.tcl | tee $(OUT)/5_place.log

# the tree, then repair of each mode in turn, and of the functional mode
# again to see that the test modes' hold buffers cost it nothing
REPAIR_MODES = func shift capture func
define repair_modes
	cp $(1) $(2).work.odb
	rm -f $(3)
	for mode in $(REPAIR_MODES); do \
	  REPAIR_STAGE=$(4) REPAIR_MODE=$$mode REPAIR_IN=$(2).work.odb REPAIR_OUT=$(2).next.odb \
	    $(OPENROAD) flow/repair.tcl | tee -a $(3) || exit 1; \
	  mv $(2).next.odb $(2).work.odb; \
	done
	mv $(2).work.odb $(2)
endef

$(OUT)/6_cts.odb: $(OUT)/6_cts.hash
	rm -f $(OUT)/hold_buffers_*.txt
	$(OPENROAD) $(TREE_SCRIPT) | tee $(OUT)/6_cts.log
	$(if $(CTS_SCAN_ORDER),$(OPENROAD) -python $(CTS_SCAN_ORDER) | tee -a $(OUT)/6_cts.log)
	$(call repair_modes,$(if $(CTS_SCAN_ORDER),$(OUT)/6_2_chains.odb,$(OUT)/6_1_tree.odb),$@,$(OUT)/6_cts_repair.log,cts)

$(OUT)/7_grt.odb: $(OUT)/7_grt.hash
	$(call repair_modes,$(OUT)/6_cts.odb,$@,$(OUT)/7_grt.log,grt)

# A level may route on more threads; the count is one of its settings. It is
# private to the target, since make passes a target's variables on to the
# stages it depends on, which must run on the same threads however reached,
# and an override, since THREADS given to make would otherwise replace it.
$(OUT)/final.odb $(OUT)/final.def $(OUT)/final.v: private override THREADS = $(or $(ROUTE_THREADS),4)
$(OUT)/final.odb $(OUT)/final.def $(OUT)/final.v: $(OUT)/8_route.hash
	$(OPENROAD) flow/route.tcl | tee $(OUT)/8_route.log

# The ECO's folder is copied to eco_kept/ after each session, with the list
# of sessions done under the inputs' hash, and a run that was stopped goes
# on from the last session kept. The top's ECO takes over three hours. The
# stamp is written last, so a layout left by a stopped run is never taken
# for the ECO's.
$(OUT)/9_eco.done: private override THREADS = $(or $(ECO_THREADS),4)
$(OUT)/9_eco.done: $(OUT)/9_eco.hash
	key=$$(sha256sum < $(OUT)/9_eco.hash | cut -c1-64); \
	if [ "$$(head -1 $(OUT)/eco_kept/sessions 2>/dev/null)" = "$$key" ]; then \
	  rm -rf $(OUT)/eco; cp -a $(OUT)/eco_kept $(OUT)/eco; \
	  echo "ECO resumed after: $$(tail -n +2 $(OUT)/eco/sessions | tr '\n' ' ')" | tee -a $(OUT)/9_eco.log; \
	else \
	  rm -rf $(OUT)/eco $(OUT)/eco_kept $(OUT)/9_eco.log; mkdir -p $(OUT)/eco; echo $$key > $(OUT)/eco/sessions; \
	fi; \
	number=0; \
	for mode in $(or $(ECO_MODES),all); do \
	  number=$$((number + 1)); \
	  if grep -qx "$$number $$mode" $(OUT)/eco/sessions; then continue; fi; \
	  ECO_MODE=$$mode $(OPENROAD) $(ECO_SCRIPT) | tee -a $(OUT)/9_eco.log || exit 1; \
	  echo "$$number $$mode" >> $(OUT)/eco/sessions; \
	  rm -rf $(OUT)/eco_kept.new; cp -a $(OUT)/eco $(OUT)/eco_kept.new; \
	  rm -rf $(OUT)/eco_kept; mv $(OUT)/eco_kept.new $(OUT)/eco_kept; \
	done
	cp $(OUT)/9_eco.hash $@

$(OUT)/eco/final.odb $(OUT)/eco/final.def $(OUT)/eco/final.v: $(OUT)/9_eco.done
	@test -f $@

# the finish's sessions on the ECO's layout, the route in Python
$(OUT)/9_finish.done: private override THREADS = $(or $(ECO_THREADS),4)
$(OUT)/9_finish.done: $(OUT)/9_finish.hash
	rm -rf $(OUT)/finish $(OUT)/9_finish.log
	mkdir -p $(OUT)/finish
	for mode in $(FINISH_MODES); do \
	  if [ $$mode = route ]; then \
	    FINISH_MODE=$$mode $(OPENROAD) -python flow/finish_route.py | tee -a $(OUT)/9_finish.log || exit 1; \
	  else \
	    FINISH_MODE=$$mode $(OPENROAD) flow/finish.tcl | tee -a $(OUT)/9_finish.log || exit 1; \
	  fi; \
	done
	cp $(OUT)/9_finish.hash $@

$(OUT)/finish/final.odb $(OUT)/finish/final.def $(OUT)/finish/final.v: $(OUT)/9_finish.done
	@test -f $@

$(LAYOUT)/final.gds: $(OUT)/9_gds.hash
	python3 flow/gds.py $(LAYOUT)/final.def $@ "$(GDS_BLOCK_LEFS)" "$(GDS_BLOCK_GDS)" | tee $(OUT)/9_gds.log

# the slice's views for the top, each corner in a session of its own
$(LAYOUT)/$(LEVEL).lef $(LAYOUT)/$(LEVEL)_slow.lib $(LAYOUT)/$(LEVEL)_fast.lib $(LAYOUT)/$(LEVEL)_typical.lib: $(OUT)/10_abstract.hash
	OUT=$(LAYOUT) CORNERS=slow ABSTRACT_STAGE=final $(OPENROAD) flow/abstract.tcl | tee $(OUT)/10_abstract_slow.log
	OUT=$(LAYOUT) CORNERS=fast ABSTRACT_STAGE=final $(OPENROAD) flow/abstract.tcl | tee $(OUT)/10_abstract_fast.log
	OUT=$(LAYOUT) $(OPENROAD) flow/abstract_typical.tcl | tee $(OUT)/10_abstract_typical.log

# the netlist of the layout for simulation where the level is a macro
$(LAYOUT)/final_logic.v: $(LAYOUT)/final.odb flow/logic_netlist.tcl
	LOGIC_DB=$< LOGIC_NETLIST=$@ $(OPENROAD) flow/logic_netlist.tcl | tee $(OUT)/logic_netlist.log

# early views after the clock tree, on which the top is built
$(OUT)/early/$(LEVEL).lef $(OUT)/early/$(LEVEL)_slow.lib $(OUT)/early/$(LEVEL)_fast.lib: $(OUT)/6_early.hash
	CORNERS=slow ABSTRACT_STAGE=early $(OPENROAD) flow/abstract.tcl | tee $(OUT)/6_early_slow.log
	CORNERS=fast ABSTRACT_STAGE=early $(OPENROAD) flow/abstract.tcl | tee $(OUT)/6_early_fast.log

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
scan: $(OUT)/4_scan.odb
cts: $(OUT)/6_cts.odb
grt: $(OUT)/7_grt.odb
route: $(OUT)/final.odb
eco: $(OUT)/9_eco.done
finish: $(OUT)/9_finish.done
gds: $(LAYOUT)/final.gds
abstract: $(LAYOUT)/$(LEVEL).lef
logic_netlist: $(LAYOUT)/final_logic.v
early: $(OUT)/early/$(LEVEL).lef

FORCE:
.PHONY: FORCE synth floorplan pdn global_place scan place cts grt route eco finish gds abstract logic_netlist early timing check
