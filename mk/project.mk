SIGNOFF = signoff run -j 4
CI_OUT = build/signoff/ci

# function checks on the RTL and bench of each level; coverage and the mutants are
# taken over the whole design at the top, which holds every module. The slice's
# netlist model, which only gate-level runs take, is not built in CI, so the
# slice's RTL stands in its place here and in the top's early run.
ci-function:
	$(SIGNOFF) signoff/fpc_top.toml -D slice_model=rtl/slice/fpc_slice.sv --only lock,design,bench,coverage,mutants --out $(CI_OUT)/fpc_top
	$(SIGNOFF) signoff/fpc_slice.toml --only lock,design,bench --out $(CI_OUT)/fpc_slice

# constraints and taps before routing
ci-early: ci-place
	$(SIGNOFF) signoff/fpc_slice.toml --early build/fpc_slice/5_place.odb --out $(CI_OUT)/fpc_slice.early
	$(SIGNOFF) signoff/fpc_top.toml -D slice_model=rtl/slice/fpc_slice.sv --early build/fpc_top/1_synth.v --out $(CI_OUT)/fpc_top.early

ci-four-state:
	sh tests/four_state/run.sh

ci: ci-function ci-place ci-early ci-four-state views-check-test

include model/model.mk

.PHONY: ci ci-function ci-early ci-four-state

# The whole sign-off from a clean checkout: both levels to GDS with the
# slice's ECO and views, the command on each level, then the project's own
# scripts. Every step runs; the target fails if any of them failed.
# Each level's run of its ECO layout has a folder of its own, which the top's
# configuration and the project's scripts read, and the top's gate-level
# runs take the slice's netlist as its model.
signoff-slice: slice-gds slice-abstract
	$(SIGNOFF) signoff/fpc_slice.toml --out build/signoff/fpc_slice_eco

signoff-top: top-gds slice-logic_netlist
	$(SIGNOFF) signoff/fpc_top.toml --out build/signoff/fpc_top_eco

signoff:
	$(MAKE) --no-print-directory -k signoff-slice signoff-top flat-timing netlist-scan netlist-bist figures-slice figures-top

.PHONY: signoff signoff-slice signoff-top
