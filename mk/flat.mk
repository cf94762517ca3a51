# Flat timing of the whole hierarchy in OpenSTA: both levels' final netlists
# linked as one design with each level's parasitics, in every mode at both
# corners, one session each and at most FLAT_JOBS at once. The inputs are
# the sign-off runs' outputs and can be set on the command line, for example
# FLAT_SLICE_NETLIST=build/fpc_slice/final.v; each parasitics folder holds
# sign-off's SS.spef and FF.spef. Sign-off writes no plain netlist of the
# top, so the flow's is read, from the same database.
FLAT_SLICE_NETLIST = build/fpc_slice/eco/final.v
FLAT_TOP_NETLIST = build/fpc_top/finish/final.v
FLAT_SLICE_PARASITICS = build/signoff/fpc_slice_eco/parasitics
FLAT_TOP_PARASITICS = build/signoff/fpc_top_eco/parasitics
FLAT_OUT = build/flat
FLAT_JOBS = 6
# worst paths listed for each path group
FLAT_PATHS = 10

FLAT_SLICES = $(addprefix u_slice_,0 1 2 3 4 5 6 7)
FLAT_MODES = func shift capture
FLAT_CORNERS = slow fast
FLAT_SPEF_slow = SS
FLAT_SPEF_fast = FF
FLAT_RUNS = $(foreach mode,$(FLAT_MODES),$(addprefix $(mode)_,$(FLAT_CORNERS)))
FLAT_STA = sta -no_init -no_splash -threads 1 -exit

# a session holds about 2 GB plus 5 times its parasitics files (the top's
# and eight times the slice's), 5.3 GB at most on 746 MB of routed
# parasitics (R08, R11). fewer sessions run at once when the memory would
# not hold FLAT_JOBS of them.
FLAT_MB_BASE = 2048
FLAT_MB_PER_SPEF_MB = 5

# A session that fails leaves no report, and the summary fails on it, so
# every session is run and the summary names each failure.
flat-timing:
	mkdir -p $(FLAT_OUT)
	rm -f $(FLAT_OUT)/summary.txt $(FLAT_RUNS:%=$(FLAT_OUT)/%.rpt) $(FLAT_RUNS:%=$(FLAT_OUT)/%.log)
	-spef_mb=$$(( ($$(stat -L -c %s $(FLAT_TOP_PARASITICS)/SS.spef 2>/dev/null || echo 0) \
	    + $(words $(FLAT_SLICES)) * $$(stat -L -c %s $(FLAT_SLICE_PARASITICS)/SS.spef 2>/dev/null || echo 0)) / 1048576 )); \
	  session_mb=$$(( $(FLAT_MB_BASE) + $(FLAT_MB_PER_SPEF_MB) * spef_mb )); \
	  free_mb=$$(( $$(sed -n 's/^MemAvailable: *\([0-9]*\) kB/\1/p' /proc/meminfo) / 1024 )); \
	  jobs=$$(( free_mb / session_mb )); \
	  [ $$jobs -le $(FLAT_JOBS) ] || jobs=$(FLAT_JOBS); [ $$jobs -ge 1 ] || jobs=1; \
	  echo "flat timing: $$jobs sessions at once, about $$session_mb MB each, $$free_mb MB free"; \
	  $(MAKE) --no-print-directory -k -j $$jobs -f mk/flat.mk FLAT_SESSIONS=1 $(FLAT_RUNS:%=flat-%)
	FLAT_SUMMARY=$(FLAT_OUT)/summary.txt FLAT_REPORTS="$(FLAT_RUNS:%=$(FLAT_OUT)/%.rpt)" \
	  $(FLAT_STA) scripts/flat_timing.tcl

.PHONY: flat-timing

ifdef FLAT_SESSIONS
include flow/config/asap7.mk
# logic whose clock a mode stops, which the top's placement sets aside too
include flow/config/fpc_top.mk
FLAT_STOPPED_INSTANCES := $(PLACE_STOPPED_INSTANCES)
# the kit's Vt flavours and the macros, as the slice reads them
include flow/config/fpc_slice.mk
export PLATFORM_DIR SYNTH_VT PLACE_BLOCK_LIBS FLAT_STOPPED_INSTANCES

# the development switch FLAT_DEV_NO_SPEF is always cleared here
flat-%:
	@echo "flat timing, $(subst _, mode at the ,$*) corner: $(FLAT_OUT)/$*.log"
	FLAT_MODE=$(firstword $(subst _, ,$*)) FLAT_CORNER=$(lastword $(subst _, ,$*)) \
	  FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	  FLAT_SLICE_SPEF=$(FLAT_SLICE_PARASITICS)/$(FLAT_SPEF_$(lastword $(subst _, ,$*))).spef \
	  FLAT_TOP_SPEF=$(FLAT_TOP_PARASITICS)/$(FLAT_SPEF_$(lastword $(subst _, ,$*))).spef \
	  FLAT_SLICES="$(FLAT_SLICES)" FLAT_PATHS=$(FLAT_PATHS) FLAT_REPORT=$(FLAT_OUT)/$*.rpt FLAT_DEV_NO_SPEF= \
	  $(FLAT_STA) scripts/flat_timing.tcl > $(FLAT_OUT)/$*.log 2>&1
endif
