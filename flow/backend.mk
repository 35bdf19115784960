# Back end of both levels: clock tree, routing, final database, GDS and the partition's views

PYTHON_KLAYOUT ?= $(or $(PYTHON_EXE),python3)
PLATFORM = $(FLOW_HOME)/platforms/asap7
BACKEND_TCL = $(COMMON_TCL) flow/common/corners.tcl
VIEW_CORNERS = SS FF TT
VIEW_SS = slow
VIEW_FF = fast
VIEW_TT = typical
CHECK_CORNERS = SS FF

# Repairs and reports hold the scan shift mode beside the functional one
SHIFT_SDC_tm_port = constraints/tm_port_shift.sdc
SHIFT_SDC_thermal_tm = constraints/thermal_tm_shift.sdc
# Commands of the tool's own, kept apart from the flow's scripts
FLOW_HOOKS = $(CURDIR)/tools/hooks

PORT_BACKEND_ENV = $(PORT_ENV) FLOW_HOOKS=$(FLOW_HOOKS) FLOW_SHIFT_SDC=$(SHIFT_SDC_tm_port)

# The top is timed with the routed partition's views, one a corner
TOP_BACKEND_ENV = $(TOP_ENV) FLOW_HOOKS=$(FLOW_HOOKS) FLOW_SHIFT_SDC=$(SHIFT_SDC_thermal_tm) \
  FLOW_BLOCK_LIBS_SS=$(VIEWS)/tm_port_slow.lib FLOW_BLOCK_LIBS_FF=$(VIEWS)/tm_port_fast.lib
TOP_VIEW_FILES = $(VIEWS)/tm_port_slow.lib $(VIEWS)/tm_port_fast.lib

# Layouts for the GDS: the kit's cells, then hardened blocks. The kit's
# memories have no layout and stay empty.
KIT_GDS = $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KIT_LEFS = $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM)/lef/fakeram7_2048x39.lef $(PLATFORM)/lef/fakeregfile_64x64.lef
EMPTY_CELLS = fake.*

.PHONY: cts-tm_port route-tm_port eco-tm_port final-tm_port gds-tm_port views-tm_port checks-tm_port
.PHONY: cts-thermal_tm route-thermal_tm eco-thermal_tm final-thermal_tm gds-thermal_tm checks-thermal_tm
.PHONY: backend-tm_port backend-thermal_tm image-tm_port image-thermal_tm doc-images

# Port partition
cts-tm_port: place-tm_port
	@$(STAGE) --name tree --dir $(PORT)/cts \
	  --inputs $(PORT)/place/tm_port.odb $(SDC_FILES_tm_port) $(BACKEND_TCL) tools/hooks/clock_tree.tcl \
	    flow/tm_port/settings.tcl flow/tm_port/backend.tcl flow/common/cts.tcl \
	    flow/common/clock_trace.tcl flow/common/spare_clocks.tcl \
	    flow/tm_port/lane_registers.tcl flow/tm_port/lane_root.tcl flow/tm_port/lane_data.tcl flow/tm_port/lane_delays.tcl \
	  --outputs $(PORT)/cts/tm_port.tree.odb \
	  -- $(PORT_BACKEND_ENV) FLOW_IN=$(PORT)/place FLOW_OUT=$(PORT)/cts \
	    $(PNR) -exit flow/common/cts.tcl
	@$(STAGE) --name cts --dir $(PORT)/cts \
	  --inputs $(PORT)/cts/tm_port.tree.odb $(SDC_FILES_tm_port) $(SHIFT_SDC_tm_port) $(BACKEND_TCL) \
	    flow/tm_port/settings.tcl flow/tm_port/backend.tcl flow/common/cts_repair.tcl \
	  --outputs $(PORT)/cts/tm_port.odb $(PORT)/cts/tm_port.def \
	  -- $(PORT_BACKEND_ENV) FLOW_IN=$(PORT)/cts FLOW_OUT=$(PORT)/cts \
	    $(PNR) -exit flow/common/cts_repair.tcl

route-tm_port: cts-tm_port
	@$(STAGE) --name route --dir $(PORT)/route \
	  --inputs $(PORT)/cts/tm_port.odb $(SDC_FILES_tm_port) $(SHIFT_SDC_tm_port) $(BACKEND_TCL) \
	    flow/tm_port/settings.tcl flow/tm_port/backend.tcl flow/common/route.tcl \
	  --outputs $(PORT)/route/tm_port.odb \
	  -- $(PORT_BACKEND_ENV) FLOW_IN=$(PORT)/cts FLOW_OUT=$(PORT)/route \
	    $(PNR) -exit flow/common/route.tcl

# Repair of what still misses on the routed database, a no-op when nothing does
eco-tm_port: route-tm_port
	@$(STAGE) --name eco --dir $(PORT)/eco \
	  --inputs $(PORT)/route/tm_port.odb $(SDC_FILES_tm_port) $(SHIFT_SDC_tm_port) $(BACKEND_TCL) \
	    flow/tm_port/settings.tcl flow/tm_port/backend.tcl flow/common/eco.tcl tools/hooks/eco_hold_repair.tcl \
	  --outputs $(PORT)/eco/tm_port.odb \
	  -- $(PORT_BACKEND_ENV) FLOW_IN=$(PORT)/route FLOW_OUT=$(PORT)/eco FLOW_PNR=$(PNR) \
	    $(PNR) -exit flow/common/eco.tcl

final-tm_port: eco-tm_port
	@$(STAGE) --name final --dir $(PORT)/final \
	  --inputs $(PORT)/eco/tm_port.odb $(SDC_FILES_tm_port) $(SHIFT_SDC_tm_port) $(BACKEND_TCL) \
	    flow/tm_port/settings.tcl flow/tm_port/backend.tcl flow/common/final.tcl \
	  --outputs $(PORT)/final/tm_port.final.odb $(PORT)/final/tm_port.def \
	    $(PORT)/final/tm_port.v $(PORT)/final/tm_port.spef \
	  -- $(PORT_BACKEND_ENV) FLOW_IN=$(PORT)/eco FLOW_OUT=$(PORT)/final \
	    $(PNR) -exit flow/common/final.tcl

gds-tm_port: final-tm_port
	@$(STAGE) --name gds --dir $(PORT)/final \
	  --inputs $(PORT)/final/tm_port.def flow/common/gds.py \
	  --outputs $(PORT)/final/tm_port.gds \
	  -- $(PYTHON_KLAYOUT) flow/common/gds.py --def $(PORT)/final/tm_port.def --top tm_port \
	    --lyt $(PLATFORM)/KLayout/asap7.lyt --lef $(KIT_LEFS) --gds $(KIT_GDS) \
	    --empty '$(EMPTY_CELLS)' --out $(PORT)/final/tm_port.gds

# Outline and pins, and one timing view a corner, each in a session of its own
views-tm_port: final-tm_port
	@$(foreach corner,$(VIEW_CORNERS), \
	  $(STAGE) --name views_$(corner) --dir $(VIEWS) \
	    --inputs $(PORT)/final/tm_port.final.odb $(PORT)/final/tm_port.spef \
	      $(SDC_FILES_tm_port) $(VIEWS_SDC_tm_port) $(COMMON_TCL) flow/common/views.tcl \
	    --outputs $(VIEWS)/tm_port_$(VIEW_$(corner)).lib \
	      $(if $(filter SS,$(corner)),$(VIEWS)/tm_port.lef) \
	    -- $(PORT_ENV) FLOW_VIEWS_SDC=$(VIEWS_SDC_tm_port) FLOW_CORNER=$(corner) \
	      FLOW_IN=$(PORT)/final FLOW_OUT=$(VIEWS) \
	      $(PNR) -exit flow/common/views.tcl &&) true

# Clock trees and lane skew of the routed partition, one corner a session
PORT_CHECK_ENV = $(PORT_ENV) CHECK_LEVEL=tm_port CHECK_DEF=$(PORT)/final/tm_port.def \
  CHECK_SPEF=$(PORT)/final/tm_port.spef
run_check = $(1) FLOW_CORNER=$(2) CHECK_REPORT=$(3).rpt $(PNR) -exit $(4) > $(3).log 2>&1 \
  || { tail -20 $(3).log; exit 1; }; cat $(3).rpt; echo

checks-tm_port: final-tm_port
	@$(foreach corner,$(CHECK_CORNERS), \
	  $(call run_check,$(PORT_CHECK_ENV),$(corner),$(PORT)/final/clocks_$(corner),scripts/clock_report.tcl); \
	  $(call run_check,$(PORT_CHECK_ENV),$(corner),$(PORT)/final/lanes_$(corner),scripts/lane_skew.tcl);)

backend-tm_port: gds-tm_port views-tm_port checks-tm_port

# Top
cts-thermal_tm: place-thermal_tm views-tm_port
	@$(STAGE) --name tree --dir $(TOP)/cts \
	  --inputs $(TOP)/place/thermal_tm.odb $(SDC_FILES_thermal_tm) $(BACKEND_TCL) $(TOP_VIEW_FILES) \
	    tools/hooks/clock_tree.tcl \
	    flow/thermal_tm/settings.tcl flow/thermal_tm/backend.tcl flow/common/cts.tcl \
	    flow/common/clock_trace.tcl flow/common/spare_clocks.tcl \
	  --outputs $(TOP)/cts/thermal_tm.tree.odb \
	  -- $(TOP_BACKEND_ENV) FLOW_IN=$(TOP)/place FLOW_OUT=$(TOP)/cts \
	    $(PNR) -exit flow/common/cts.tcl
	@$(STAGE) --name cts --dir $(TOP)/cts \
	  --inputs $(TOP)/cts/thermal_tm.tree.odb $(SDC_FILES_thermal_tm) $(SHIFT_SDC_thermal_tm) $(BACKEND_TCL) $(TOP_VIEW_FILES) \
	    flow/thermal_tm/settings.tcl flow/thermal_tm/backend.tcl flow/common/cts_repair.tcl \
	  --outputs $(TOP)/cts/thermal_tm.odb $(TOP)/cts/thermal_tm.def \
	  -- $(TOP_BACKEND_ENV) FLOW_IN=$(TOP)/cts FLOW_OUT=$(TOP)/cts \
	    $(PNR) -exit flow/common/cts_repair.tcl

route-thermal_tm: cts-thermal_tm
	@$(STAGE) --name route --dir $(TOP)/route \
	  --inputs $(TOP)/cts/thermal_tm.odb $(SDC_FILES_thermal_tm) $(SHIFT_SDC_thermal_tm) $(BACKEND_TCL) $(TOP_VIEW_FILES) \
	    flow/thermal_tm/settings.tcl flow/thermal_tm/backend.tcl flow/common/route.tcl \
	  --outputs $(TOP)/route/thermal_tm.odb \
	  -- $(TOP_BACKEND_ENV) FLOW_IN=$(TOP)/cts FLOW_OUT=$(TOP)/route \
	    $(PNR) -exit flow/common/route.tcl

eco-thermal_tm: route-thermal_tm
	@$(STAGE) --name eco --dir $(TOP)/eco \
	  --inputs $(TOP)/route/thermal_tm.odb $(SDC_FILES_thermal_tm) $(SHIFT_SDC_thermal_tm) $(BACKEND_TCL) $(TOP_VIEW_FILES) \
	    flow/thermal_tm/settings.tcl flow/thermal_tm/backend.tcl flow/common/eco.tcl tools/hooks/eco_hold_repair.tcl \
	  --outputs $(TOP)/eco/thermal_tm.odb \
	  -- $(TOP_BACKEND_ENV) FLOW_IN=$(TOP)/route FLOW_OUT=$(TOP)/eco FLOW_PNR=$(PNR) \
	    $(PNR) -exit flow/common/eco.tcl

final-thermal_tm: eco-thermal_tm
	@$(STAGE) --name final --dir $(TOP)/final \
	  --inputs $(TOP)/eco/thermal_tm.odb $(SDC_FILES_thermal_tm) $(SHIFT_SDC_thermal_tm) $(BACKEND_TCL) $(TOP_VIEW_FILES) \
	    flow/thermal_tm/settings.tcl flow/thermal_tm/backend.tcl flow/common/final.tcl \
	  --outputs $(TOP)/final/thermal_tm.final.odb $(TOP)/final/thermal_tm.def \
	    $(TOP)/final/thermal_tm.v $(TOP)/final/thermal_tm.spef \
	  -- $(TOP_BACKEND_ENV) FLOW_IN=$(TOP)/eco FLOW_OUT=$(TOP)/final \
	    $(PNR) -exit flow/common/final.tcl

gds-thermal_tm: final-thermal_tm gds-tm_port
	@$(STAGE) --name gds --dir $(TOP)/final \
	  --inputs $(TOP)/final/thermal_tm.def $(PORT)/final/tm_port.gds $(PORT_LEF) \
	    flow/common/gds.py \
	  --outputs $(TOP)/final/thermal_tm.gds \
	  -- $(PYTHON_KLAYOUT) flow/common/gds.py --def $(TOP)/final/thermal_tm.def --top thermal_tm \
	    --lyt $(PLATFORM)/KLayout/asap7.lyt --lef $(KIT_LEFS) $(PORT_LEF) \
	    --gds $(KIT_GDS) $(PORT)/final/tm_port.gds \
	    --empty '$(EMPTY_CELLS)' --out $(TOP)/final/thermal_tm.gds

# Clock trees of the top alone, and flat across both levels
TOP_CHECK_ENV = $(TOP_BACKEND_ENV) CHECK_LEVEL=thermal_tm CHECK_DEF=$(TOP)/final/thermal_tm.def \
  CHECK_SPEF=$(TOP)/final/thermal_tm.spef
FLAT_CHECK_ENV = $(FLOW_ENV) FLOW_SDC=constraints/thermal_tm_flat.sdc CHECK_LEVEL=flat CHECK_TOP=thermal_tm \
  CHECK_NETLISTS="$(PORT)/final/tm_port.v $(TOP)/final/thermal_tm.v" \
  CHECK_SPEF="$(TOP)/final/thermal_tm.spef $(foreach port,0 1 2 3,u_port$(port)=$(PORT)/final/tm_port.spef)"

checks-thermal_tm: final-thermal_tm
	@$(foreach corner,$(CHECK_CORNERS), \
	  $(call run_check,$(TOP_CHECK_ENV) FLOW_BLOCK_LIBS=$(VIEWS)/tm_port_$(VIEW_$(corner)).lib,$(corner),$(TOP)/final/clocks_$(corner),scripts/clock_report.tcl); \
	  $(call run_check,$(FLAT_CHECK_ENV),$(corner),$(TOP)/final/clocks_flat_$(corner),scripts/clock_report.tcl);)

backend-thermal_tm: gds-thermal_tm checks-thermal_tm

# Pictures of the routed levels
IMAGE_ENV = QT_QPA_PLATFORM=offscreen FLOW_DIR=$(CURDIR)/flow FLOW_IMAGE_WIDTH=800

image-tm_port: final-tm_port
	$(IMAGE_ENV) FLOW_DEF=$(PORT)/final/tm_port.def FLOW_IMAGE=$(PORT)/final/tm_port.png \
	  openroad -exit flow/common/image.tcl > $(PORT)/final/image.log 2>&1

image-thermal_tm: final-thermal_tm
	$(IMAGE_ENV) FLOW_DEF=$(TOP)/final/thermal_tm.def FLOW_IMAGE=$(TOP)/final/thermal_tm.png \
	  FLOW_BLOCK_LEFS=$(PORT_LEF) \
	  openroad -exit flow/common/image.tcl > $(TOP)/final/image.log 2>&1

doc-images: image-tm_port image-thermal_tm
	cp $(PORT)/final/tm_port.png $(TOP)/final/thermal_tm.png doc/images/
