include tools/tools.mk

TOP := itx
MULTIPLIERS ?= 10
RTL_SOURCES := $(sort $(wildcard rtl/*.sv))
RTL_FILES ?= $(filter %_pkg.sv,$(RTL_SOURCES)) $(filter-out %_pkg.sv,$(RTL_SOURCES))
MODES := func mbist shift

BUILD_DIR := build
FLOW_DIR := $(BUILD_DIR)/flow
SYNTH_DIR := $(FLOW_DIR)/1_synth
NETLIST := $(FLOW_DIR)/1_synth.v
REPORT_DIR := $(FLOW_DIR)/reports
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
OPENROAD ?= openroad

SDC_FILES := $(sort $(wildcard constraints/*.sdc))
FUNC_SDC := constraints/$(TOP)_func.sdc

# every flop needs a scan twin, so the Q-output, negative-edge and latch cells are barred;
# weak cells and inferred clock gates are barred as in the platform
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL*

LIBERTY_FILES := $(foreach flavor,RVT LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA,\
	$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(flavor)_SS_nldm_*.lib.gz)) \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(flavor)_SS_nldm_220123.lib) \
	$(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

export PLATFORM_DIR FLOW_DIR MULTIPLIERS DONT_USE_CELLS LIBERTY_FILES

.PHONY: cases model-test engine-test bench function sim early ci
.PHONY: all synth floorplan power scan-swap global-place scan-stitch detail-place place cts \
	timing check-layout check-floorplan equiv ci-flow picture clean-flow FORCE

all: place

# a stage runs again only when the content of its inputs changes, because its hash file is
# rewritten only when the hash differs
define content_hash
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo "$(2)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# synthesis
synth: $(NETLIST)

$(SYNTH_DIR)/inputs.hash: FORCE
	$(call content_hash,$(RTL_FILES) tools/synth.tcl $(SDC_FILES),$(MULTIPLIERS) $(RTL_FILES) $(DONT_USE_CELLS))

$(NETLIST): $(SYNTH_DIR)/inputs.hash
	@test -n "$(RTL_FILES)" || { echo "synthesis: no RTL files"; exit 1; }
	rm -rf $(SYNTH_DIR)/stages
	SYNTH_DIR=$(SYNTH_DIR) NETLIST=$(NETLIST) RTL_FILES="$(RTL_FILES)" SDC_FILE=$(FUNC_SDC) \
		$(synthesize) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E "cells|registers|area|worst slack" $(SYNTH_DIR)/synth.log | tail -6

# layout stages, each a checkpoint in .odb and .def
STAGE_COMMON := flow/setup.tcl flow/settings/common.tcl
2_1_floorplan_inputs := flow/2_1_floorplan.tcl flow/settings/floorplan.tcl $(NETLIST) $(SDC_FILES)
2_2_power_inputs := flow/2_2_power.tcl flow/settings/power.tcl $(FLOW_DIR)/2_1_floorplan.odb
2_3_scan_swap_inputs := flow/2_3_scan_swap.tcl flow/settings/scan.tcl $(FLOW_DIR)/2_2_power.odb
3_1_global_place_inputs := flow/3_1_global_place.tcl flow/settings/place.tcl $(FLOW_DIR)/2_3_scan_swap.odb $(SDC_FILES)
3_2_scan_stitch_inputs := flow/3_2_scan_stitch.tcl flow/settings/scan.tcl flow/settings/place.tcl $(FLOW_DIR)/3_1_global_place.odb
3_3_detail_place_inputs := flow/3_3_detail_place.tcl flow/settings/place.tcl $(FLOW_DIR)/3_2_scan_stitch.odb $(SDC_FILES)
CORNER_COMMON := flow/corners.tcl flow/itx_flow.sdc $(SDC_FILES)
4_1_cts_inputs := flow/4_1_cts.tcl flow/settings/cts.tcl $(CORNER_COMMON) $(FLOW_DIR)/3_3_detail_place.odb

$(FLOW_DIR)/%.hash: FORCE
	$(call content_hash,$(STAGE_COMMON) $($*_inputs),$(DONT_USE_CELLS))

$(FLOW_DIR)/2_1_floorplan.hash: $(NETLIST)
$(FLOW_DIR)/2_2_power.hash: $(FLOW_DIR)/2_1_floorplan.odb
$(FLOW_DIR)/2_3_scan_swap.hash: $(FLOW_DIR)/2_2_power.odb
$(FLOW_DIR)/3_1_global_place.hash: $(FLOW_DIR)/2_3_scan_swap.odb
$(FLOW_DIR)/3_2_scan_stitch.hash: $(FLOW_DIR)/3_1_global_place.odb
$(FLOW_DIR)/3_3_detail_place.hash: $(FLOW_DIR)/3_2_scan_stitch.odb
$(FLOW_DIR)/4_1_cts.hash: $(FLOW_DIR)/3_3_detail_place.odb

$(FLOW_DIR)/%.odb: $(FLOW_DIR)/%.hash
	NETLIST=$(NETLIST) SDC_FILE=$(FUNC_SDC) \
		$(place_and_route) flow/$*.tcl > $(FLOW_DIR)/$*.log 2>&1 || { tail -30 $(FLOW_DIR)/$*.log; exit 1; }

floorplan: $(FLOW_DIR)/2_1_floorplan.odb
power: $(FLOW_DIR)/2_2_power.odb
scan-swap: $(FLOW_DIR)/2_3_scan_swap.odb
global-place: $(FLOW_DIR)/3_1_global_place.odb
scan-stitch: $(FLOW_DIR)/3_2_scan_stitch.odb
detail-place: $(FLOW_DIR)/3_3_detail_place.odb
place: detail-place
cts: $(FLOW_DIR)/4_1_cts.odb

$(FLOW_DIR)/3_3_detail_place.def $(FLOW_DIR)/3_3_detail_place.v: $(FLOW_DIR)/3_3_detail_place.odb ;

# placed timing by mode, layout legality and supplies, floorplan and scan targets
timing: $(foreach mode,$(MODES),$(REPORT_DIR)/timing_$(mode).txt)
	@cat $^

$(REPORT_DIR)/timing_%.txt: $(FLOW_DIR)/3_3_detail_place.odb flow/report_timing.tcl $(SDC_FILES)
	@mkdir -p $(REPORT_DIR)
	MODE=$* STAGE=3_3_detail_place SDC_FILE=constraints/$(TOP)_$*.sdc \
		$(place_and_route) flow/report_timing.tcl > $(REPORT_DIR)/timing_$*.log 2>&1 \
		|| { tail -30 $(REPORT_DIR)/timing_$*.log; exit 1; }

check-layout: $(FLOW_DIR)/3_3_detail_place.odb
	@mkdir -p $(REPORT_DIR)
	STAGE=3_3_detail_place SDC_FILE=$(FUNC_SDC) \
		$(place_and_route) flow/check_layout.tcl > $(REPORT_DIR)/check_layout.log 2>&1 \
		|| { tail -30 $(REPORT_DIR)/check_layout.log; exit 1; }
	@grep "layout check" $(REPORT_DIR)/check_layout.log

check-floorplan: $(FLOW_DIR)/3_3_detail_place.odb
	python3 scripts/check_floorplan.py --def $(FLOW_DIR)/3_3_detail_place.def --flow flow/settings \
		--lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
		$(foreach flavor,R L SL,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
		--lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef --lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

# the placed netlist against the RTL
equiv: $(FLOW_DIR)/3_3_detail_place.odb
	$(prove_equal) $(FLOW_DIR)/equiv $(FLOW_DIR)/3_3_detail_place.v $(SYNTH_DIR)/stages $(RTL_FILES)

# every check runs even when an earlier one fails
ci-flow:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory --keep-going place timing check-layout equiv check-floorplan; \
	status=$$?; \
	echo "ci-flow: $$(( $$(date +%s) - start )) s, exit $$status"; \
	exit $$status

# picture of the placed design
picture: runs/itx_placed.png

runs/itx_placed.png: $(FLOW_DIR)/3_3_detail_place.def flow/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_FILE=$(FLOW_DIR)/placed.png \
		$(OPENROAD) -no_init -exit flow/image.tcl > $(FLOW_DIR)/image.log 2>&1 \
		|| { tail -20 $(FLOW_DIR)/image.log; exit 1; }
	convert $(FLOW_DIR)/placed.png -resize 60% -colors 32 $@

clean-flow:
	rm -rf $(FLOW_DIR)

# verification: the model and its vectors, the engine against the model, the bench through sign-off
cases:
	python3 model/gen_cases.py --out tests/cases

model-test:
	python3 -m pytest -q model/tests

engine-test:
	MULTIPLIER_COUNTS="$(MULTIPLIERS)" tests/engine/run.sh $(BUILD_DIR)/engine-test

bench:
	signoff run signoff/$(TOP).toml --only lock,design,bench,goals --out $(BUILD_DIR)/signoff/bench

# the bench with its mutants, as CI runs it
SIGNOFF_CORES ?= 12
function:
	signoff run signoff/$(TOP).toml --only lock,design,bench,mutants,goals -j $(SIGNOFF_CORES) \
		--out $(BUILD_DIR)/signoff/function

# one bench run in the simulator, e.g. make sim TEST=unit4
TEST ?= workload
sim:
	@mkdir -p $(BUILD_DIR)/sim
	python3 -c "import json; d = json.load(open('design.json')); print('\\n'.join(d['files'] + d['bench']['files']))" \
		> $(BUILD_DIR)/sim/files.f
	echo $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v >> $(BUILD_DIR)/sim/files.f
	$(simulate) -f $(BUILD_DIR)/sim/files.f +test=$(TEST) > $(BUILD_DIR)/sim/$(TEST).log 2>&1; \
		status=$$?; tail -2 $(BUILD_DIR)/sim/$(TEST).log; exit $$status

# sign-off's constraint and tap checks on the placed design
early: $(FLOW_DIR)/3_3_detail_place.odb
	signoff run signoff/$(TOP).toml --early $(FLOW_DIR)/3_3_detail_place.def --out $(BUILD_DIR)/signoff/early

# the README's test command; every part runs even when an earlier one fails
ci:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory --keep-going model-test engine-test function ci-flow early; \
	status=$$?; \
	echo "ci: $$(( $$(date +%s) - start )) s, exit $$status"; \
	exit $$status
