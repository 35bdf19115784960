# Thermal-TM build: synthesis, layout, models, checks and sign-off
.DEFAULT_GOAL := help

include tools/tools.mk
include flow/flow.mk
include model/model.mk
-include scripts/checks.mk

SIGNOFF ?= signoff
HANDOFF := build/handoff

.PHONY: help ci lock bench layout signoff signoff-tm_port signoff-thermal_tm own-checks handoff

help:
	@echo "make ci        landing checks (the README's test command)"
	@echo "make model     Murphi models of the pipeline and credit protocol"
	@echo "make layout    both levels from RTL to GDS"
	@echo "make signoff   both levels from RTL to GDS, sign-off and the project's own checks"
	@echo "make handoff   GDS, LEF, Liberty, netlists, SPEF and SDC for integration"
	@echo "make lane-bound  best lane window of any output stage through the partition's view"
	@echo "make hold-buffers  the top's hold buffers by input group and stage, after sign-off"
	@echo "make spares    spare cells, their groups, power and distances at both levels, after sign-off"
	@echo "make spare-mix control logic by function and the spare mix derived from it"

ci:
	bash scripts/ci.sh

lock:
	$(SIGNOFF) lock

bench:
	$(SIGNOFF) run signoff/thermal_tm.toml --only design,bench --out build/signoff/bench_thermal_tm

layout: backend-tm_port backend-thermal_tm

# The partition's whole run must pass before the top's levels check can
signoff-tm_port: backend-tm_port macro-views
	$(SIGNOFF) run signoff/tm_port.toml --record --out build/signoff/tm_port

signoff-thermal_tm: backend-thermal_tm macro-views signoff-tm_port
	$(SIGNOFF) run signoff/thermal_tm.toml --record --out build/signoff/thermal_tm

# Targets the sign-off command does not measure
own-checks: layout
	status=0; \
	for check in scan-shift-tm_port scan-shift-thermal_tm xcheck flat-timing lane-table slvt-share floorplan-final outline bumps-check abutted-nets; do \
	  $(MAKE) $$check || { echo "own check $$check: FAIL"; status=1; }; \
	done; \
	exit $$status

# Both levels are run, and both lists of results kept, even when the first fails. The lane
# bound and its evidence follow, for the pending rows of the lane outputs, and the table
# of the top's hold buffers, which reads sign-off's parasitics and power, and the spare
# cells of both levels, which read sign-off's power.
signoff:
	status=0; \
	$(MAKE) signoff-thermal_tm || status=1; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) lane-bound || status=1; \
	$(MAKE) hold-buffers || status=1; \
	$(MAKE) spares || status=1; \
	exit $$status

include scripts/handoff.mk
