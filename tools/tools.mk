# Tool commands and the synthesis, equivalence and simulation rules

SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck

# Sign-off's port budget procedures (at_mean_arrival), found beside the installed command
SIGNOFF_HOME ?= $(patsubst %/bin/signoff,%,$(realpath $(shell command -v signoff)))
export SIGNOFF_SDC ?= $(SIGNOFF_HOME)/sdc.tcl

SYNTH_THREADS ?= 4
EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 3600

LEVELS := tm_port thermal_tm

# RTL sources, in the order that design.json gives
DESIGN_JSON ?= design.json
json_files = $(shell python3 -c 'import json, sys; print(" ".join(f for f in json.load(open(sys.argv[1]))["files"] if f.startswith("rtl/")))' $(1) 2>/dev/null)
ifndef RTL_FILES
RTL_FILES := $(call json_files,$(DESIGN_JSON))
endif
ifeq ($(strip $(RTL_FILES)),)
RTL_FILES := rtl/tm_pkg.sv $(filter-out rtl/tm_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif

# The partition reads only its own modules, so that work on the top's RTL does not stop it.
ifndef PORT_RTL_FILES
PORT_RTL_FILES := $(call json_files,designs/tm_port.json)
endif
ifeq ($(strip $(PORT_RTL_FILES)),)
PORT_RTL_FILES := $(filter rtl/tm_pkg.sv rtl/tm_sync.sv rtl/tm_reset_sync.sv rtl/tm_clock_gate.sv \
	rtl/tm_port%.sv rtl/tm_framer.sv rtl/tm_lane_tx.sv rtl/tm_credit%.sv rtl/tm_crc32%.sv,$(RTL_FILES))
endif

rtl_tm_port = $(PORT_RTL_FILES)
rtl_thermal_tm = $(RTL_FILES)
clocks_tm_port = core_clk fab_tx_clk fab_rx_clk
clocks_thermal_tm = core_clk apb_clk $(foreach p,0 1 2 3,fab_tx_clk_$(p) fab_rx_clk_$(p))

# Run-time copies of the slow corner's Liberty (the kit ships most of it packed)
ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_LIB_DIR := build/synth/lib
KIT_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,\
	$(firstword $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*))))
MACRO_LIBS := $(ASAP7_LIB_DIR)/fakeram7_2048x39.lib $(ASAP7_LIB_DIR)/fakeregfile_64x64.lib

$(SYNTH_LIB_DIR)/.copied: $(KIT_LIBS) $(MACRO_LIBS)
	test $(words $(KIT_LIBS)) -eq 15
	rm -rf $(SYNTH_LIB_DIR)
	mkdir -p $(SYNTH_LIB_DIR)
	for lib in $(KIT_LIBS) $(MACRO_LIBS); do \
		case $$lib in \
			*.gz) gunzip -c $$lib > $(SYNTH_LIB_DIR)/$$(basename $$lib .gz) ;; \
			*) cp $$lib $(SYNTH_LIB_DIR)/ ;; \
		esac; \
	done
	touch $@

synth-libs: $(SYNTH_LIB_DIR)/.copied

# Synthesis
# The SDC copy has the common file pasted in, so that it stands alone beside the netlist.
define synth_rules
build/$(1)/synth/$(1).synth.v: $$(rtl_$(1)) constraints/$(1)_func.sdc constraints/$(1)_common.sdc \
		tools/synth.tcl $(SYNTH_LIB_DIR)/.copied
	test -f "$$(SIGNOFF_SDC)"
	rm -rf build/$(1)/synth
	mkdir -p build/$(1)/synth
	$(SYNTH) tools/synth.tcl $(1) build/$(1)/synth $(SYNTH_LIB_DIR) $(SYNTH_THREADS) $$(rtl_$(1)) \
		> build/$(1)/synth/$(1).synth.log 2>&1 || (tail -20 build/$(1)/synth/$(1).synth.log; exit 1)
	awk '/^source \[file join \[file dirname \[info script\]\] / { \
			name = $$$$NF; sub(/\]$$$$/, "", name); \
			while ((getline line < ("constraints/" name)) > 0) print line; next } \
		{ print }' constraints/$(1)_func.sdc > build/$(1)/synth/$(1).synth.sdc
	grep -h "FLOW-040\|PROOF-001" build/$(1)/synth/$(1).synth.log
	cat build/$(1)/synth/$(1).cells.txt

synth-$(1): build/$(1)/synth/$(1).synth.v
endef
$(foreach level,$(LEVELS),$(eval $(call synth_rules,$(level))))

# Equivalence of a level's last netlist with its RTL
# The checker refuses paths through links and inputs in its working folder,
# so it runs in the real folder with its inputs one folder below.
EQ_NETLIST_tm_port ?= build/tm_port/synth/tm_port.synth.v
EQ_NETLIST_thermal_tm ?= build/thermal_tm/synth/thermal_tm.synth.v
EQ_STAGES_tm_port ?= build/tm_port/synth/stages
EQ_STAGES_thermal_tm ?= build/thermal_tm/synth/stages

define eq_rules
eq-$(1): $$(EQ_NETLIST_$(1)) $(SYNTH_LIB_DIR)/.copied tools/eqcheck.yaml.in tools/drop_outputs.py
	rm -rf build/eq/$(1)
	mkdir -p build/eq/$(1)/in
	set -e; \
	dir=$$$$(realpath build/eq/$(1)); \
	libs=$$$$(realpath $(SYNTH_LIB_DIR)/*.lib); \
	scan=$$$$(grep -q 'SDFH' $$(EQ_NETLIST_$(1)) && echo scan_out || true); \
	$(SYNTH) ref --top $(1) $$(if $$(filter thermal_tm,$(1)),--blackbox tm_port) \
		$$$$(for lib in $$$$libs; do echo --lib $$$$lib; done) $$$${scan:+--remove-port $$$$scan} \
		-o $$$$dir/in/reference.v --findings $$$$dir/in/reference.findings \
		$$(abspath $$(rtl_$(1))) > $$$$dir/reference.log 2>&1 || (cat $$$$dir/reference.log; exit 1); \
	python3 tools/drop_outputs.py $(1) $$$$scan < $$(EQ_NETLIST_$(1)) > $$$$dir/in/netlist.v; \
	cp -r $$(EQ_STAGES_$(1)) $$$$dir/in/stages; \
	constants=; \
	if [ -n "$$$$scan" ]; then constants='constants: {scan_en: 0}'; fi; \
	golden_x=free; \
	if grep -qE '^(x|undriven|full_case|parallel_case) ' $$$$dir/in/reference.findings; then golden_x=dont_care; fi; \
	sed -e "s|@TOP@|$(1)|" \
		-e "s|@LIBS@|$$$$(for lib in $$$$libs; do printf "'%s', " $$$$lib; done | sed 's/, $$$$//')|" \
		-e "s|@CLOCKS@|$$(shell echo $$(clocks_$(1)) | sed "s/[^ ]*/'&'/g; s/ /, /g")|" \
		-e "s|@GOLDEN_X@|$$$$golden_x|" \
		-e "s|@CONSTANTS@|$$$$constants|" \
		-e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@WALL@|$(EQUIV_WALL_S)|" \
		tools/eqcheck.yaml.in > $$$$dir/job.yaml
	cd build/eq/$(1) && cd "$$$$(pwd -P)" && $(EQUIV) --config job.yaml > equivalence.log 2>&1; \
		status=$$$$?; grep -v 'search is at work' equivalence.log | tail -2; \
		if [ $$$$status -ne 0 ]; then echo "equivalence of $(1): exit $$$$status"; exit 1; fi
endef
$(foreach level,$(LEVELS),$(eval $(call eq_rules,$(level))))

# Testbench runs in the simulator, one for each entry of the bench's plusargs
BENCH_DIR ?= build/sim/bench
SIM_ARGS ?=
bench_field = $(shell python3 -c 'import json, sys; value = (json.load(open(sys.argv[1]))["bench"] or {}).get("$(1)") or ""; \
	print(" ".join(value) if isinstance(value, list) else value)' $(DESIGN_JSON))
BENCH_FILES = $(filter-out $(RTL_FILES),$(call bench_field,files))
BENCH_MODELS = $(filter-out $(BENCH_FILES) $(RTL_FILES),$(wildcard macros/*.sv))
BENCH_OPTIONS = --top $(call bench_field,top) $(addprefix -I ,$(call bench_field,inc)) \
	$(addprefix --timescale ,$(call bench_field,timescale))

bench-poppy: $(DESIGN_JSON)
	rm -rf $(BENCH_DIR)
	mkdir -p $(BENCH_DIR)
	python3 -c 'import json, sys; [print(" ".join(run.split())) for run in json.load(open(sys.argv[1]))["bench"]["plusargs"]]' \
		$(DESIGN_JSON) > $(BENCH_DIR)/runs.txt
	test -s $(BENCH_DIR)/runs.txt
	period=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(DESIGN_JSON)); \
	failed=0; index=0; \
	while read -r plusargs; do \
		index=$$((index + 1)); log=$(BENCH_DIR)/run$$index.log; \
		$(SIM) sim $(RTL_FILES) $(BENCH_MODELS) $(BENCH_FILES) $(BENCH_OPTIONS) --seed 1 $(SIM_ARGS) \
			$$plusargs +period_ns=$$period > $$log 2>&1 < /dev/null; \
		status=$$?; \
		if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
			echo "pass: $$plusargs"; \
		else \
			echo "FAIL: $$plusargs (exit $$status, $$log)"; failed=$$((failed + 1)); \
		fi; \
	done < $(BENCH_DIR)/runs.txt; \
	echo "$$(($$(wc -l < $(BENCH_DIR)/runs.txt) - failed)) passed, $$failed failed"; \
	test $$failed -eq 0

sim: bench-poppy

.PHONY: synth-libs $(addprefix synth-,$(LEVELS)) $(addprefix eq-,$(LEVELS)) bench-poppy sim

# Scan shift of each level's layout netlist
# The routed netlist is taken where it exists, else the placed one. The kit's
# cell models run without their specify blocks, from X, in four states.
SCAN_DIR ?= build/scansim
SCAN_THREADS ?= 4
SCAN_TIMEOUT_S ?= 1800
SCAN_KIT_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_KIT_MODELS := $(addprefix $(SCAN_KIT_DIR)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
	asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
SCAN_MACRO_MODELS := macros/fakeram7_2048x39.sv macros/fakeregfile_64x64.sv
SCAN_BENCH := tests/scan/scan_chain_check.sv tests/scan/scan_shift_tb.sv
scan_netlist = $(or $(SCAN_NETLIST_$(1)),$(firstword $(wildcard build/$(1)/final/$(1).v)),build/$(1)/place/$(1).v)
SCAN_CHAINS_tm_port ?= build/tm_port/place/scan_chains.txt
SCAN_CHAINS_thermal_tm ?= build/thermal_tm/place/scan_chains.txt
SCAN_MODELS_tm_port = $(SCAN_KIT_MODELS)
SCAN_MODELS_thermal_tm = $(SCAN_KIT_MODELS) $(SCAN_MACRO_MODELS)
SCAN_NETLISTS_tm_port = $(call scan_netlist,tm_port)
SCAN_NETLISTS_thermal_tm = $(call scan_netlist,thermal_tm) $(call scan_netlist,tm_port)
SCAN_SETUP_tm_port = --netlist $(call scan_netlist,tm_port) --chains $(SCAN_CHAINS_tm_port)
SCAN_SETUP_thermal_tm = --netlist $(call scan_netlist,thermal_tm) --chains $(SCAN_CHAINS_thermal_tm) \
	--port-netlist $(call scan_netlist,tm_port) --port-chains $(SCAN_CHAINS_tm_port)

define scan_rules
scan-shift-$(1): tests/scan/scan_setup.py $(SCAN_BENCH)
	rm -rf $(SCAN_DIR)/$(1)
	mkdir -p $(SCAN_DIR)/$(1)
	python3 tests/scan/scan_setup.py --top $(1) $$(SCAN_SETUP_$(1)) --models $$(SCAN_MODELS_$(1)) \
		--out $(SCAN_DIR)/$(1) > $(SCAN_DIR)/$(1)/chains.txt
	@echo "scan shift of $(1): $$(SCAN_NETLISTS_$(1))"
	@start=$$$$(date +%s); \
	timeout $(SCAN_TIMEOUT_S) $(SIM) sim -nospecify --threads $(SCAN_THREADS) --timescale 1ns/1ps \
		-I $(SCAN_DIR)/$(1) $$(addprefix -v ,$$(SCAN_MODELS_$(1))) -f $(SCAN_DIR)/$(1)/netlists.f \
		$(SCAN_BENCH) --top scan_shift_tb > $(SCAN_DIR)/$(1)/shift.log 2>&1 < /dev/null; \
	status=$$$$?; \
	grep -E '^(chain [0-9]+ clock |scan shift)' $(SCAN_DIR)/$(1)/shift.log; \
	echo "run time $$$$(($$$$(date +%s) - start)) s, exit $$$$status"; \
	chains=$$$$(wc -l < $(SCAN_DIR)/$(1)/chains.txt); \
	passed=$$$$(grep -cE '^chain [0-9]+ clock .*: pass$$$$' $(SCAN_DIR)/$(1)/shift.log); \
	if [ $$$$status -ne 0 ] || [ $$$$chains -eq 0 ] || [ $$$$passed -ne $$$$chains ]; then \
		grep -iE 'error|fatal' $(SCAN_DIR)/$(1)/shift.log | head -5; \
		echo "scan shift of $(1): FAIL ($$$$passed of $$$$chains chains pass)"; exit 1; \
	fi
endef
$(foreach level,$(LEVELS),$(eval $(call scan_rules,$(level))))

scan-shift: $(addprefix scan-shift-,$(LEVELS))

# Four-state reset check of the top's RTL outputs
XCHECK_DIR ?= build/scansim/xcheck
XCHECK_TIMEOUT_S ?= 900
XCHECK_RTL ?= $(RTL_FILES)

xcheck: $(XCHECK_RTL) $(wildcard macros/*.sv) tests/xcheck/thermal_tm_xcheck_tb.sv
	rm -rf $(XCHECK_DIR)
	mkdir -p $(XCHECK_DIR)
	@start=$$(date +%s); \
	timeout $(XCHECK_TIMEOUT_S) $(SIM) sim $(XCHECK_RTL) $(wildcard macros/*.sv) tests/xcheck/thermal_tm_xcheck_tb.sv \
		--top thermal_tm_xcheck_tb --timescale 1ns/1ps --seed 1 > $(XCHECK_DIR)/xcheck.log 2>&1 < /dev/null; \
	status=$$?; \
	grep -E '^x-check' $(XCHECK_DIR)/xcheck.log; \
	echo "run time $$(($$(date +%s) - start)) s, exit $$status"; \
	if [ $$status -ne 0 ] || [ "$$(grep -E '^x-check' $(XCHECK_DIR)/xcheck.log | tail -n 1)" != "x-check: pass" ]; then \
		grep -iE 'error|fatal' $(XCHECK_DIR)/xcheck.log | head -5; \
		echo "x-check: FAIL"; exit 1; \
	fi

.PHONY: $(addprefix scan-shift-,$(LEVELS)) scan-shift xcheck
