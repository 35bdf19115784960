# Thermal-TM build: synthesis, layout, models, checks and sign-off
.DEFAULT_GOAL := help

include tools/tools.mk
include flow/flow.mk
include model/model.mk

SIGNOFF ?= signoff
LEVELS_IN_ORDER := tm_port thermal_tm

.PHONY: help ci signoff lock bench

help:
	@echo "make ci        landing checks (the README's test command)"
	@echo "make model     Murphi models of the pipeline and credit protocol"
	@echo "make signoff   every level from a clean checkout to sign-off"

ci:
	bash scripts/ci.sh

lock:
	$(SIGNOFF) lock

bench:
	$(SIGNOFF) run signoff/thermal_tm.toml --only design,bench --out build/signoff/bench_thermal_tm
