# Targets of the specification that sign-off does not measure

TOOLS_MK ?= tools/tools.mk
ifeq ($(filter $(TOOLS_MK),$(MAKEFILE_LIST)),)
include $(TOOLS_MK)
endif

PYTHON ?= python3
FLAT_THREADS ?= 4
FLAT_DIR ?= build/flat
FLAT_CORNERS = SS FF
FLAT_MODES = func shift
FLAT_SDC_func ?= constraints/thermal_tm_flat.sdc
FLAT_SDC_shift ?= constraints/thermal_tm_shift.sdc
FLAT_TOP_NETLIST ?= build/thermal_tm/final/thermal_tm.v
FLAT_TOP_SPEF ?= build/thermal_tm/final/thermal_tm.spef
FLAT_PORT_NETLIST ?= build/tm_port/final/tm_port.v
FLAT_PORT_SPEF ?= build/tm_port/final/tm_port.spef

.PHONY: flat-timing slvt-share macro-views floorplan-final FORCE

# Flat timing across both levels, one session for each corner and mode
# The script itself fails on a missing netlist or SPEF, so that the report names it. The timer
# reads its script while it runs, so each session runs a copy that later edits cannot break.
define flat_rule
$(FLAT_DIR)/$(1)_$(2).rpt: FORCE
	@mkdir -p $(FLAT_DIR)
	@rm -f $$@
	@cp scripts/flat_timing.tcl $(FLAT_DIR)/flat_timing_$(1)_$(2).tcl
	@env FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_SDC=$$(FLAT_SDC_$(2)) FLAT_LIB_DIR=$(FLAT_DIR)/lib \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	  FLAT_PORT_NETLIST=$(FLAT_PORT_NETLIST) FLAT_PORT_SPEF=$(FLAT_PORT_SPEF) \
	  FLAT_REPORT=$$@ sta -no_splash -threads $(FLAT_THREADS) -exit $(FLAT_DIR)/flat_timing_$(1)_$(2).tcl \
	  > $(FLAT_DIR)/$(1)_$(2).log 2>&1; \
	  status=$$$$?; \
	  if [ -f $$@ ]; then grep -E '^(pass|FAIL|flat)' $$@; else tail -5 $(FLAT_DIR)/$(1)_$(2).log; fi; \
	  test $$$$status -eq 0 -a -f $$@
endef
$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(eval $(call flat_rule,$(corner),$(mode)))))

flat-timing: $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(FLAT_DIR)/$(corner)_$(mode).rpt))

# SLVT share of each level's final netlist and of the whole chip
slvt-share:
	$(PYTHON) scripts/slvt_share.py --top $(FLAT_TOP_NETLIST) --partition $(FLAT_PORT_NETLIST)

# Macro views without power groups, for sign-off's power and IR drop
macro-views:
	$(PYTHON) scripts/macro_views.py --out build/views

# Partition utilization and the top's channels, on the routed layouts
floorplan-final:
	$(PYTHON) scripts/channels.py --partition-def build/tm_port/final/tm_port.def \
	  --top-def build/thermal_tm/final/thermal_tm.def --block-lef build/tm_port/views/tm_port.lef

FORCE:
