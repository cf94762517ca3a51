# gate-level simulations of the stitched netlists, top and slices linked
NETLIST_SLICE ?= build/fpc_slice/eco/final.v
NETLIST_TOP ?= build/fpc_top/finish/final.v
NETLIST_SLICE_CHAINS ?= build/fpc_slice/scan_chains.json
NETLIST_TOP_CHAINS ?= build/fpc_top/scan_chains.json

netlist-bist:
	BUILD_DIR=build/netlist/bist sh tests/netlist/run_bist.sh $(NETLIST_SLICE) $(NETLIST_TOP)

netlist-scan:
	BUILD_DIR=build/netlist/scan sh tests/netlist/run_scan.sh $(NETLIST_SLICE) $(NETLIST_TOP) \
	  $(NETLIST_SLICE_CHAINS) $(NETLIST_TOP_CHAINS)

.PHONY: netlist-bist netlist-scan

# scan capture through the memory wrappers, and BIST with memory faults, on the
# slice netlist alone
NETLIST_CAPTURE_DIR ?= build/netlist/capture
NETLIST_BIST_FAULT_DIR ?= build/netlist/bist_fault
NETLIST_FAULT_SAMPLE ?= 200
NETLIST_FAULT_OTHERS ?= 10
NETLIST_CAPTURE_RUN = BUILD_DIR=$(NETLIST_CAPTURE_DIR) FAULT_SAMPLE=$(NETLIST_FAULT_SAMPLE) \
  FAULT_OTHERS=$(NETLIST_FAULT_OTHERS) sh tests/netlist/run_capture.sh

netlist-capture:
	$(NETLIST_CAPTURE_RUN) $(NETLIST_SLICE) $(NETLIST_SLICE_CHAINS)

netlist-capture-fault:
	$(NETLIST_CAPTURE_RUN) --fault $(NETLIST_SLICE) $(NETLIST_SLICE_CHAINS)

netlist-capture-coverage:
	$(NETLIST_CAPTURE_RUN) --coverage $(NETLIST_SLICE) $(NETLIST_SLICE_CHAINS)

netlist-bist-fault:
	BUILD_DIR=$(NETLIST_BIST_FAULT_DIR) sh tests/netlist/run_bist_fault.sh $(NETLIST_SLICE)

.PHONY: netlist-capture netlist-capture-fault netlist-capture-coverage netlist-bist-fault
