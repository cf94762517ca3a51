SLICE = $(MAKE) --no-print-directory -f flow/stages.mk LEVEL=fpc_slice
TOP = $(MAKE) --no-print-directory -f flow/stages.mk LEVEL=fpc_top

STAGES = synth floorplan pdn global_place scan place cts grt route eco finish gds timing check

place: slice-place top-place
gds: slice-gds top-gds

$(addprefix slice-,$(STAGES) abstract logic_netlist early):
	$(SLICE) $(@:slice-%=%)

# The top is built on the routed slice's views, released in views/. Views
# after the slice's tree, with placement parasitics, gave 264 ps of clock
# insertion and 468 ps from clock to output where the routed slice has 186
# and 252, and a top balanced to them missed hold by 118 ps (R07).
$(addprefix top-,$(filter-out gds,$(STAGES))):
	$(TOP) $(@:top-%=%)

# the top's GDS holds the slice's, which must match the released views
top-gds: slice-gds views-check
	$(TOP) gds

# detailed placement follows global placement so that keep-outs are judged on legal positions
ci-place:
	$(SLICE) place
	$(SLICE) check
	$(TOP) synth

clean:
	rm -rf build/fpc_slice build/fpc_top

.PHONY: place gds $(addprefix slice-,$(STAGES) abstract logic_netlist early) $(addprefix top-,$(STAGES)) ci-place clean

include mk/project.mk
include mk/netlist.mk
include mk/figures.mk
include mk/flat.mk
include mk/handoff.mk
include mk/views.mk
