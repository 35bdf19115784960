# Layout stages from floorplan to placement, run from the repository root

TOOLS_MK ?= tools/tools.mk
ifeq ($(filter $(TOOLS_MK),$(MAKEFILE_LIST)),)
include $(TOOLS_MK)
endif

PYTHON ?= python3
BUILD ?= build
export FLOW_HOME

# Each stage hashes the content of its inputs and command into a stamp and
# reruns only when that hash changes, so dates alone never trigger a stage.
STAGE = $(PYTHON) flow/common/run_stage.py
FLOW_ENV = env FLOW_DIR=$(CURDIR)/flow
COMMON_TCL = flow/common/platform.tcl flow/common/rc.tcl

NETLIST_tm_port ?= $(BUILD)/tm_port/synth/tm_port.synth.v
NETLIST_thermal_tm ?= $(BUILD)/thermal_tm/synth/thermal_tm.synth.v
SDC_tm_port ?= constraints/tm_port_func.sdc
SDC_thermal_tm ?= constraints/thermal_tm_func.sdc
VIEWS_SDC_tm_port ?= constraints/tm_port_views.sdc
SDC_FILES_tm_port = $(SDC_tm_port) $(wildcard constraints/tm_port_common.sdc)
SDC_FILES_thermal_tm = $(SDC_thermal_tm) $(wildcard constraints/thermal_tm_common.sdc)

PORT = $(BUILD)/tm_port
TOP = $(BUILD)/thermal_tm
# The top is laid out around the routed partition's outline, pins and slow view
VIEWS = $(PORT)/views
PORT_LEF = $(VIEWS)/tm_port.lef
PORT_SLOW_LIB = $(VIEWS)/tm_port_slow.lib
PORT_ENV = $(FLOW_ENV) FLOW_LEVEL=tm_port FLOW_SDC=$(SDC_tm_port)
TOP_ENV = $(FLOW_ENV) FLOW_LEVEL=thermal_tm FLOW_SDC=$(SDC_thermal_tm) \
  FLOW_BLOCK_LEFS=$(PORT_LEF) FLOW_BLOCK_LIBS=$(PORT_SLOW_LIB)

.PHONY: floorplan-tm_port power-tm_port scan-tm_port place-tm_port
.PHONY: floorplan-thermal_tm power-thermal_tm scan-thermal_tm place-thermal_tm
.PHONY: check-floorplan ci-flow

# Port partition
floorplan-tm_port: $(NETLIST_tm_port)
	@$(STAGE) --name floorplan --dir $(PORT)/floorplan \
	  --inputs $(NETLIST_tm_port) $(SDC_FILES_tm_port) $(COMMON_TCL) \
	    flow/common/pins.tcl flow/tm_port/settings.tcl flow/tm_port/floorplan.tcl \
	  --outputs $(PORT)/floorplan/tm_port.odb \
	  -- $(PORT_ENV) FLOW_NETLIST=$(NETLIST_tm_port) FLOW_OUT=$(PORT)/floorplan \
	    $(PNR) -exit flow/tm_port/floorplan.tcl

power-tm_port: floorplan-tm_port
	@$(STAGE) --name power --dir $(PORT)/power \
	  --inputs $(PORT)/floorplan/tm_port.odb $(SDC_FILES_tm_port) $(COMMON_TCL) \
	    flow/tm_port/settings.tcl flow/tm_port/power.tcl \
	  --outputs $(PORT)/power/tm_port.odb \
	  -- $(PORT_ENV) FLOW_IN=$(PORT)/floorplan FLOW_OUT=$(PORT)/power \
	    $(PNR) -exit flow/tm_port/power.tcl

scan-tm_port: power-tm_port
	@$(STAGE) --name scan --dir $(PORT)/scan \
	  --inputs $(PORT)/power/tm_port.odb $(SDC_FILES_tm_port) $(COMMON_TCL) \
	    flow/tm_port/settings.tcl flow/common/scan_swap.tcl \
	  --outputs $(PORT)/scan/tm_port.odb \
	  -- $(PORT_ENV) FLOW_IN=$(PORT)/power FLOW_OUT=$(PORT)/scan \
	    $(PNR) -exit flow/common/scan_swap.tcl

place-tm_port: scan-tm_port
	@$(STAGE) --name place --dir $(PORT)/place \
	  --inputs $(PORT)/scan/tm_port.odb $(SDC_FILES_tm_port) $(COMMON_TCL) \
	    flow/tm_port/settings.tcl flow/tm_port/lanes.tcl \
	    flow/common/place.tcl flow/common/scan_stitch.tcl flow/common/clock_trace.tcl \
	    flow/common/spares.tcl \
	  --outputs $(PORT)/place/tm_port.odb $(PORT)/place/tm_port.def \
	    $(PORT)/place/tm_port.v $(PORT)/place/scan_chains.txt \
	  -- $(PORT_ENV) FLOW_IN=$(PORT)/scan FLOW_OUT=$(PORT)/place \
	    $(PNR) -exit flow/common/place.tcl

# Top
floorplan-thermal_tm: $(NETLIST_thermal_tm) views-tm_port
	@$(STAGE) --name floorplan --dir $(TOP)/floorplan \
	  --inputs $(NETLIST_thermal_tm) $(SDC_FILES_thermal_tm) $(COMMON_TCL) \
	    flow/common/pins.tcl $(PORT_LEF) $(PORT_SLOW_LIB) \
	    flow/thermal_tm/settings.tcl flow/thermal_tm/floorplan.tcl \
	  --outputs $(TOP)/floorplan/thermal_tm.odb \
	  -- $(TOP_ENV) FLOW_NETLIST=$(NETLIST_thermal_tm) FLOW_OUT=$(TOP)/floorplan \
	    $(PNR) -exit flow/thermal_tm/floorplan.tcl

power-thermal_tm: floorplan-thermal_tm
	@$(STAGE) --name power --dir $(TOP)/power \
	  --inputs $(TOP)/floorplan/thermal_tm.odb $(SDC_FILES_thermal_tm) $(COMMON_TCL) \
	    $(PORT_SLOW_LIB) \
	    flow/thermal_tm/settings.tcl flow/thermal_tm/power.tcl \
	  --outputs $(TOP)/power/thermal_tm.odb $(TOP)/power/bumps.toml \
	  -- $(TOP_ENV) FLOW_IN=$(TOP)/floorplan FLOW_OUT=$(TOP)/power \
	    $(PNR) -exit flow/thermal_tm/power.tcl

scan-thermal_tm: power-thermal_tm
	@$(STAGE) --name scan --dir $(TOP)/scan \
	  --inputs $(TOP)/power/thermal_tm.odb $(SDC_FILES_thermal_tm) $(COMMON_TCL) \
	    $(PORT_SLOW_LIB) \
	    flow/thermal_tm/settings.tcl flow/common/scan_swap.tcl \
	  --outputs $(TOP)/scan/thermal_tm.odb \
	  -- $(TOP_ENV) FLOW_IN=$(TOP)/power FLOW_OUT=$(TOP)/scan \
	    $(PNR) -exit flow/common/scan_swap.tcl

place-thermal_tm: scan-thermal_tm
	@$(STAGE) --name place --dir $(TOP)/place \
	  --inputs $(TOP)/scan/thermal_tm.odb $(SDC_FILES_thermal_tm) $(COMMON_TCL) \
	    $(PORT_SLOW_LIB) \
	    flow/thermal_tm/settings.tcl flow/thermal_tm/capture.tcl flow/common/place.tcl flow/common/scan_stitch.tcl \
	    flow/common/clock_trace.tcl flow/common/spares.tcl \
	  --outputs $(TOP)/place/thermal_tm.odb $(TOP)/place/thermal_tm.def \
	    $(TOP)/place/thermal_tm.v $(TOP)/place/scan_chains.txt \
	  -- $(TOP_ENV) FLOW_IN=$(TOP)/scan FLOW_OUT=$(TOP)/place \
	    $(PNR) -exit flow/common/place.tcl

# Floorplan and scan targets of the placed levels
PORT_CHECK = --level tm_port --def $(PORT)/place/tm_port.def \
  --settings flow/tm_port/settings.tcl --chains $(PORT)/place/scan_chains.txt
TOP_CHECK = --level thermal_tm --def $(TOP)/place/thermal_tm.def \
  --settings flow/thermal_tm/settings.tcl --chains $(TOP)/place/scan_chains.txt \
  --block-lef $(PORT_LEF)

check-floorplan: place-tm_port
	$(PYTHON) scripts/check_floorplan.py $(PORT_CHECK)
	$(if $(wildcard $(TOP)/place/thermal_tm.def),$(PYTHON) scripts/check_floorplan.py $(TOP_CHECK))

# CI: the partition through placement, held to its constraints, macros and supplies
ci-flow: place-tm_port
	$(PORT_ENV) FLOW_IN=$(PORT)/place $(PNR) -exit flow/common/ci_checks.tcl \
	  > $(PORT)/place/ci_checks.log 2>&1 || { tail -40 $(PORT)/place/ci_checks.log; exit 1; }
	grep '^check ' $(PORT)/place/ci_checks.log
	$(PYTHON) scripts/check_floorplan.py $(PORT_CHECK)

-include flow/backend.mk
