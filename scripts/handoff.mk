# Integration hand-off of both routed levels, and the fabric team's lane table
#
# Both read the layouts that are there and never run a layout stage, so run
# make layout first. A missing layout file stops make with "No rule to make target".

HANDOFF ?= build/handoff
HANDOFF_WORK = $(HANDOFF)/work
HANDOFF_THREADS ?= 4
LANES ?= build/lanes
LANE_CORNERS = SS FF
LANE_TABLE ?= doc/lane_table.rst
LAYOUT_COMMIT ?= $(shell git rev-parse --short HEAD)
TOP_VIEW_CORNERS = SS TT FF
view_name = $(word 2,$(subst :, ,$(filter $(1):%,SS:slow TT:typical FF:fast)))

.PHONY: handoff handoff-clean lane-table

# Sessions run one at a time, even under make -j, each with HANDOFF_THREADS
.NOTPARALLEL: handoff lane-table

# Copies, as hand-off name:source
HANDOFF_COPIES = \
  $(foreach level,tm_port thermal_tm, \
    $(level).odb:build/$(level)/final/$(level).final.odb \
    $(level).gds:build/$(level)/final/$(level).gds \
    $(level).v:build/$(level)/final/$(level).v \
    $(level).spef:build/$(level)/final/$(level).spef \
    $(foreach sdc,func shift common,$(level)_$(sdc).sdc:constraints/$(level)_$(sdc).sdc)) \
  tm_port.lef:$(VIEWS)/tm_port.lef \
  $(foreach corner,$(TOP_VIEW_CORNERS),tm_port_$(call view_name,$(corner)).lib:$(VIEWS)/tm_port_$(call view_name,$(corner)).lib) \
  lanes_SS.rpt:$(LANES)/lanes_SS.rpt lanes_FF.rpt:$(LANES)/lanes_FF.rpt

define copy_rule
$(HANDOFF)/$(1): $(2)
	@mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach pair,$(HANDOFF_COPIES),$(eval $(call copy_rule,$(word 1,$(subst :, ,$(pair))),$(word 2,$(subst :, ,$(pair))))))

# Timing views of the top
# Like the partition's, they read the functional constraints without the port drivers.
TOP_VIEWS_SDC = constraints/thermal_tm_views.sdc

# One corner a session, each with the partition's view of its own corner
define top_view_rule
$(HANDOFF)/thermal_tm_$(call view_name,$(1)).lib: $(TOP)/final/thermal_tm.final.odb $(TOP)/final/thermal_tm.spef \
    $(VIEWS)/tm_port_$(call view_name,$(1)).lib $(TOP_VIEWS_SDC) $(SDC_FILES_thermal_tm) $(COMMON_TCL) scripts/handoff_views.tcl \
    | $(2)
	@mkdir -p $(HANDOFF_WORK)
	@rm -f $$@
	$(FLOW_ENV) FLOW_LEVEL=thermal_tm FLOW_CORNER=$(1) FLOW_BLOCK_LIBS=$(VIEWS)/tm_port_$(call view_name,$(1)).lib \
	  HANDOFF_THREADS=$(HANDOFF_THREADS) HANDOFF_VIEWS_SDC=$(TOP_VIEWS_SDC) \
	  HANDOFF_DB=$(TOP)/final/thermal_tm.final.odb HANDOFF_SPEF=$(TOP)/final/thermal_tm.spef HANDOFF_OUT=$(HANDOFF) \
	  $(PNR) -exit scripts/handoff_views.tcl > $(HANDOFF_WORK)/views_$(1).log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/views_$(1).log; rm -f $$@; exit 1; }
	test -s $$@
endef
$(eval $(call top_view_rule,SS,))
$(eval $(call top_view_rule,TT,$(HANDOFF)/thermal_tm_slow.lib))
$(eval $(call top_view_rule,FF,$(HANDOFF)/thermal_tm_typical.lib))

# Written by the slow session
$(HANDOFF)/thermal_tm.lef: $(HANDOFF)/thermal_tm_slow.lib
	test -s $@

# Lane skew, read flat through the top at each corner
# A report that misses its limits is removed, so that make measures again, and
# its text stays in the log.
LANE_REPORTS = $(foreach corner,$(LANE_CORNERS),$(LANES)/lanes_$(corner).rpt)
LANE_INPUTS = $(PORT)/final/tm_port.v $(TOP)/final/thermal_tm.v $(PORT)/final/tm_port.spef $(TOP)/final/thermal_tm.spef \
  constraints/thermal_tm_flat.sdc constraints/thermal_tm_func.sdc constraints/thermal_tm_common.sdc \
  $(COMMON_TCL) scripts/lane_skew.tcl

$(LANES)/lanes_SS.rpt: $(LANE_INPUTS)
$(LANES)/lanes_FF.rpt: $(LANE_INPUTS) | $(LANES)/lanes_SS.rpt
$(LANE_REPORTS): $(LANES)/lanes_%.rpt:
	@mkdir -p $(@D)
	@rm -f $@
	$(FLAT_CHECK_ENV) CHECK_THREADS=$(HANDOFF_THREADS) FLOW_CORNER=$* CHECK_REPORT=$@ \
	  $(PNR) -exit scripts/lane_skew.tcl > $(LANES)/lanes_$*.log 2>&1 \
	  || { tail -30 $(LANES)/lanes_$*.log; rm -f $@; exit 1; }
	@grep -E '^lane to lane' $@

LANE_TABLE_COMMAND = $(PYTHON) scripts/lane_table.py --def $(TOP)/final/thermal_tm.def \
  $(foreach corner,$(LANE_CORNERS),--report $(corner)=$(LANES)/lanes_$(corner).rpt) --commit $(LAYOUT_COMMIT)

lane-table: $(LANE_REPORTS) $(TOP)/final/thermal_tm.def scripts/lane_table.py
	$(LANE_TABLE_COMMAND) --target lane-table --out $(LANE_TABLE)

$(HANDOFF)/lane_table.rst: $(LANE_REPORTS) $(TOP)/final/thermal_tm.def scripts/lane_table.py
	@mkdir -p $(@D)
	$(LANE_TABLE_COMMAND) --target handoff --out $@

# Hand-off and its manifest
HANDOFF_FILES = $(foreach pair,$(HANDOFF_COPIES),$(word 1,$(subst :, ,$(pair)))) \
  thermal_tm.lef $(foreach corner,$(TOP_VIEW_CORNERS),thermal_tm_$(call view_name,$(corner)).lib) lane_table.rst

# Each level's views must hold the delays of their own corners
handoff: $(addprefix $(HANDOFF)/,$(HANDOFF_FILES)) scripts/handoff_manifest.py scripts/view_corners.py
	$(foreach level,tm_port thermal_tm,$(PYTHON) scripts/view_corners.py \
	  $(foreach view,slow typical fast,$(view)=$(HANDOFF)/$(level)_$(view).lib) &&) true
	$(PYTHON) scripts/handoff_manifest.py --root $(HANDOFF) --out $(HANDOFF)/MANIFEST --exclude work \
	  --note "Thermal-TM hand-off, layout of commit $(LAYOUT_COMMIT)" $(HANDOFF_FILES)
	cat $(HANDOFF)/MANIFEST

handoff-clean:
	rm -rf $(HANDOFF)
