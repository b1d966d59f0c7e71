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
PYTHON_EXE ?= python3

SDC_FILES := $(sort $(wildcard constraints/*.sdc))
FUNC_SDC := constraints/$(TOP)_func.sdc

# every flop needs a scan twin, so the Q-output, negative-edge and latch cells are barred;
# weak cells and inferred clock gates are barred as in the platform. AOI221x1 is barred because
# the router's access to its M1 inputs broke corner spacing at seven of its 62 cells, with or
# without free sites beside them.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL* AOI221x1_ASAP7*

LIBERTY_FILES := $(foreach flavor,RVT LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA,\
	$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(flavor)_SS_nldm_*.lib.gz)) \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(flavor)_SS_nldm_220123.lib) \
	$(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

export PLATFORM_DIR FLOW_DIR MULTIPLIERS DONT_USE_CELLS LIBERTY_FILES

.PHONY: views handoff floorplan-note macro-path-table notes cases model-test regfile-test engine-test bench function sim early ci \
	function-bench function-placed ci-layout \
	write-rates power-report

.PHONY: handoff-base
.PHONY: all synth floorplan power scan-swap global-place scan-stitch detail-place place cts global-route detail-route route-repair route-eco fill final \
	scan-shift scan-chains reset-x check-final check-macro-clocks macro-paths read-path signoff-run own-checks signoff \
	timing check-layout check-floorplan equiv equiv-release equiv-modules drc-windows ci-flow picture picture-routed spare-map clean-flow FORCE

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
2_1_floorplan_inputs := flow/2_1_floorplan.tcl flow/settings/floorplan.tcl flow/settings/pins.tcl flow/settings/scan.tcl $(NETLIST) $(SDC_FILES)
2_2_power_inputs := flow/2_2_power.tcl flow/settings/power.tcl $(FLOW_DIR)/2_1_floorplan.odb
2_3_scan_swap_inputs := flow/2_3_scan_swap.tcl flow/settings/scan.tcl $(FLOW_DIR)/2_2_power.odb
3_1_global_place_inputs := flow/3_1_global_place.tcl flow/settings/place.tcl flow/place_spares.tcl flow/settings/spares.tcl $(FLOW_DIR)/2_3_scan_swap.odb $(SDC_FILES)
3_2_scan_stitch_inputs := flow/3_2_scan_stitch.tcl flow/settings/scan.tcl flow/settings/place.tcl $(FLOW_DIR)/3_1_global_place.odb
3_3_detail_place_inputs := flow/3_3_detail_place.tcl flow/settings/place.tcl flow/report_spares.tcl flow/settings/spares.tcl $(FLOW_DIR)/3_2_scan_stitch.odb $(SDC_FILES)
CORNER_COMMON := flow/corners.tcl flow/itx_flow.sdc $(SDC_FILES)
4_1_cts_inputs := flow/4_1_cts.tcl flow/settings/cts.tcl flow/settings/spares.tcl flow/report_macro_clocks.tcl $(CORNER_COMMON) \
	$(FLOW_DIR)/3_3_detail_place.odb
5_1_global_route_inputs := flow/5_1_global_route.tcl flow/settings/route.tcl $(CORNER_COMMON) $(FLOW_DIR)/4_1_cts.odb
5_2_detail_route_inputs := flow/5_2_detail_route.tcl flow/settings/route.tcl $(CORNER_COMMON) \
	$(FLOW_DIR)/5_1_global_route.odb
5_3_route_repair_inputs := flow/5_3_route_repair.tcl flow/settings/route.tcl $(CORNER_COMMON) \
	$(FLOW_DIR)/5_2_detail_route.odb
5_4_route_eco_inputs := flow/5_4_route_eco.tcl flow/settings/route.tcl flow/settings/cts.tcl flow/report_macro_clocks.tcl $(CORNER_COMMON) \
	$(FLOW_DIR)/5_3_route_repair.odb
6_1_fill_inputs := flow/6_1_fill.tcl flow/settings/final.tcl $(CORNER_COMMON) $(FLOW_DIR)/5_4_route_eco.odb

$(FLOW_DIR)/%.hash: FORCE
	$(call content_hash,$(STAGE_COMMON) $($*_inputs),$(DONT_USE_CELLS))

$(FLOW_DIR)/2_1_floorplan.hash: $(NETLIST)
$(FLOW_DIR)/2_2_power.hash: $(FLOW_DIR)/2_1_floorplan.odb
$(FLOW_DIR)/2_3_scan_swap.hash: $(FLOW_DIR)/2_2_power.odb
$(FLOW_DIR)/3_1_global_place.hash: $(FLOW_DIR)/2_3_scan_swap.odb
$(FLOW_DIR)/3_2_scan_stitch.hash: $(FLOW_DIR)/3_1_global_place.odb
$(FLOW_DIR)/3_3_detail_place.hash: $(FLOW_DIR)/3_2_scan_stitch.odb
$(FLOW_DIR)/4_1_cts.hash: $(FLOW_DIR)/3_3_detail_place.odb
$(FLOW_DIR)/5_1_global_route.hash: $(FLOW_DIR)/4_1_cts.odb
$(FLOW_DIR)/5_2_detail_route.hash: $(FLOW_DIR)/5_1_global_route.odb
$(FLOW_DIR)/5_3_route_repair.hash: $(FLOW_DIR)/5_2_detail_route.odb
$(FLOW_DIR)/5_4_route_eco.hash: $(FLOW_DIR)/5_3_route_repair.odb
$(FLOW_DIR)/6_1_fill.hash: $(FLOW_DIR)/5_4_route_eco.odb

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
global-route: $(FLOW_DIR)/5_1_global_route.odb
detail-route: $(FLOW_DIR)/5_2_detail_route.odb
route-repair: $(FLOW_DIR)/5_3_route_repair.odb
route-eco: $(FLOW_DIR)/5_4_route_eco.odb
fill: $(FLOW_DIR)/6_1_fill.odb

# the final DEF and netlist, the GDS with the cells' layouts merged, and the final timing
FINAL_DEF := $(FLOW_DIR)/6_final.def
FINAL_NETLIST := $(FLOW_DIR)/6_final.v
FINAL_GDS := $(FLOW_DIR)/6_final.gds
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach flavor,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
CELL_GDS := $(foreach flavor,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)

$(FLOW_DIR)/6_final.hash: FORCE
	$(call content_hash,$(STAGE_COMMON) flow/6_2_final.tcl flow/report_macro_clocks.tcl flow/report_spares.tcl flow/settings/spares.tcl $(CORNER_COMMON) \
		$(FLOW_DIR)/6_1_fill.odb,)
$(FLOW_DIR)/6_final.hash: $(FLOW_DIR)/6_1_fill.odb

$(FINAL_DEF): $(FLOW_DIR)/6_final.hash
	NETLIST=$(NETLIST) SDC_FILE=$(FUNC_SDC) \
		$(place_and_route) flow/6_2_final.tcl > $(FLOW_DIR)/6_final.log 2>&1 || { tail -30 $(FLOW_DIR)/6_final.log; exit 1; }
$(FINAL_NETLIST): $(FINAL_DEF) ;

# the spare cells and revision bit cells with their dont_touch, which a DEF does not carry
PLACED_SPARES := $(FLOW_DIR)/3_3_detail_place_spares.tsv
PLACED_REVISION_BITS := $(FLOW_DIR)/3_3_detail_place_revision_bits.tsv
FINAL_SPARES := $(FLOW_DIR)/6_final_spares.tsv
FINAL_REVISION_BITS := $(FLOW_DIR)/6_final_revision_bits.tsv
$(PLACED_SPARES) $(PLACED_REVISION_BITS): $(FLOW_DIR)/3_3_detail_place.odb ;
$(FINAL_SPARES) $(FINAL_REVISION_BITS): $(FINAL_DEF) ;

# the used-spare list of a metal revision; without it the checks take every spare as unused
USED_SPARES ?=

$(FINAL_GDS): $(FINAL_DEF) scripts/def_to_gds.py
	$(PYTHON_EXE) scripts/def_to_gds.py --def $(FINAL_DEF) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
		$(foreach lef,$(CELL_LEFS),--lef $(lef)) $(foreach gds,$(CELL_GDS),--cells $(gds)) \
		--allow-empty '^fake' --out $@ > $(FLOW_DIR)/6_final_gds.log 2>&1 || { tail -20 $(FLOW_DIR)/6_final_gds.log; exit 1; }
	@tail -1 $(FLOW_DIR)/6_final_gds.log

final: $(FINAL_DEF) $(FINAL_GDS)

# own checks on the final layout and netlist
scan-shift: $(FINAL_NETLIST)
	python3 scripts/scan_shift.py --netlist $(FINAL_NETLIST) --out $(BUILD_DIR)/scan-shift \
		--simulator "$(simulate_netlist)"

# the chain order file of the scan access description
scan-chains: $(FINAL_DEF)
	python3 scripts/scan_chains.py --def $(FINAL_DEF) --out doc/scan_chains.txt

# the tables of the floorplan note
floorplan-note: $(FINAL_DEF) scripts/floorplan_note.py
	python3 scripts/floorplan_note.py --def $(FINAL_DEF) $(foreach lef,$(CELL_LEFS),--lef $(lef)) \
		--out doc/floorplan_tables.rst

# the table of macro path slacks by group, from the reports of the own checks
macro-path-table: $(foreach mode,func mbist,$(REPORT_DIR)/macro_paths_$(mode).txt)
	python3 scripts/macro_path_table.py $(foreach report,$^,--report $(report)) \
		--commit $$(git rev-parse --short HEAD) --out doc/macro_paths_table.rst

# the documents' tables written from the signed-off layout
notes: scan-chains floorplan-note macro-path-table

reset-x: $(FINAL_NETLIST) $(FINAL_SPARES)
	python3 scripts/reset_x.py --sim "$(simulate_four_state)" --out $(BUILD_DIR)/reset-x/rtl
	python3 scripts/reset_x.py --sim "$(simulate_four_state)" --out $(BUILD_DIR)/reset-x/final \
		--netlist $(FINAL_NETLIST) --spares $(FINAL_SPARES) $(if $(USED_SPARES),--used-spares $(USED_SPARES))

check-final: $(FINAL_DEF) $(FINAL_SPARES) $(FINAL_REVISION_BITS)
	python3 scripts/check_floorplan.py --def $(FINAL_DEF) --flow flow/settings \
		--spares $(FINAL_SPARES) --revision-bits $(FINAL_REVISION_BITS) --stage final \
		$(foreach lef,$(CELL_LEFS),--lef $(lef)) $(if $(USED_SPARES),--used-spares $(USED_SPARES))

# every macro clock pin within 20 ps of the registers that launch into it or capture from it
check-macro-clocks: $(FINAL_DEF)
	@grep "^macro clock" $(FLOW_DIR)/6_final.log | grep -v " ok$$" || true
	@grep -q "^macro clock check: 0 of [1-9]" $(FLOW_DIR)/6_final.log \
		|| { grep "^macro clock check" $(FLOW_DIR)/6_final.log || echo "macro clock check: no result"; exit 1; }
	@grep "^macro clock check" $(FLOW_DIR)/6_final.log

# every path into and out of a macro, with the collars in place, at the core period in func and mbist
macro-paths: $(foreach mode,func mbist,$(REPORT_DIR)/macro_paths_$(mode).txt)
	@grep -h "^macro paths check" $^
	@! grep -h "^macro paths check" $^ | grep -v ", 0 of "

# the register-file read paths, which carry the test bypass
read-path: $(REPORT_DIR)/read_path.txt
	@grep -h "^read path" $<

$(REPORT_DIR)/read_path.txt: $(FINAL_DEF) flow/report_read_path.tcl $(SDC_FILES)
	@mkdir -p $(REPORT_DIR)
	NETLIST=$(NETLIST) SDC_FILE=$(FUNC_SDC) \
		$(place_and_route) flow/report_read_path.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	mv $@.log $@

$(REPORT_DIR)/macro_paths_%.txt: $(FINAL_DEF) flow/report_macro_paths.tcl $(SDC_FILES)
	@mkdir -p $(REPORT_DIR)
	MODE=$* NETLIST=$(NETLIST) SDC_FILE=$(FUNC_SDC) \
		$(place_and_route) flow/report_macro_paths.tcl > $(FLOW_DIR)/macro_paths_$*.log 2>&1 \
		|| { tail -20 $(FLOW_DIR)/macro_paths_$*.log; exit 1; }
	@grep "^macro paths" $(FLOW_DIR)/macro_paths_$*.log > $@
	@grep -q "^macro paths check" $@ || { echo "macro paths: no result for $*"; exit 1; }

# numbers of the spare-cell plan from a signed-off build (this one unless SPARE_PLAN_BUILD names
# another); it only reads that build and writes into this one's reports
SPARE_PLAN_BUILD ?= $(BUILD_DIR)
SPARE_PLAN_DIR := $(REPORT_DIR)/spare_plan
SPARE_PLAN_LIBS := $(foreach group,SIMPLE AO,--slow-lib $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_RVT_SS_nldm_*.lib.gz)) \
	$(foreach group,SIMPLE AO INVBUF,--typical-lib $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_RVT_TT_nldm_*.lib.gz)) \
	--typical-lib $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_*.lib)

.PHONY: spare-plan
spare-plan:
	@mkdir -p $(SPARE_PLAN_DIR)
	FLOW_DIR=$(SPARE_PLAN_BUILD)/flow SPEF_SS=$(SPARE_PLAN_BUILD)/signoff/itx/parasitics/SS.spef \
		SPEF_FF=$(SPARE_PLAN_BUILD)/signoff/itx/parasitics/FF.spef SPARE_REGISTERS=$(SPARE_PLAN_DIR)/registers_SS.tsv \
		$(place_and_route) flow/report_spare_plan.tcl > $(SPARE_PLAN_DIR)/registers_SS.log 2>&1 \
		|| { tail -20 $(SPARE_PLAN_DIR)/registers_SS.log; exit 1; }
	@grep "^spare plan" $(SPARE_PLAN_DIR)/registers_SS.log
	$(PYTHON_EXE) scripts/spare_plan.py --registers $(SPARE_PLAN_DIR)/registers_SS.tsv \
		--def $(SPARE_PLAN_BUILD)/flow/6_final.def $(foreach lef,$(CELL_LEFS),--lef $(lef)) \
		$(SPARE_PLAN_LIBS) --layer-rc $(PLATFORM_DIR)/setRC.tcl --out $(SPARE_PLAN_DIR)/spare_plan.rst \
		> $(SPARE_PLAN_DIR)/spare_plan.log

# hand-off views from the routed layout: the SPEF at each corner, the standalone SDC of each
# mode and corner, the LEF abstract, the timing model of func at SS and FF, the netlists and the GDS
HANDOFF_DIR := $(BUILD_DIR)/handoff
HANDOFF_CORNERS := SS FF
HANDOFF_ENV := HANDOFF_DIR=$(HANDOFF_DIR) FINAL_NETLIST=$(FINAL_NETLIST)
VIEWS := $(HANDOFF_DIR)/itx.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/itx_func_$(corner).lib)
HANDOFF_SDC := $(foreach mode,$(MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/itx_$(mode)_$(corner).sdc))
HANDOFF_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/itx_$(corner).spef)
SIGNOFF_REPORT := $(BUILD_DIR)/signoff/$(TOP)/report.json
# slack may differ from sign-off's by a hundredth of the mode's core period, and a model's port
# slack from the layout's by 1 ps
PERIOD_PS_func := 941
PERIOD_PS_mbist := 941
PERIOD_PS_shift := 5000
MODEL_TOLERANCE_PS := 1.0

$(HANDOFF_SPEF) &: $(FINAL_DEF) flow/handoff/spef.tcl
	@mkdir -p $(HANDOFF_DIR)
	$(HANDOFF_ENV) $(OPENROAD) -no_init -exit flow/handoff/spef.tcl > $(HANDOFF_DIR)/spef.log 2>&1 \
		|| { tail -20 $(HANDOFF_DIR)/spef.log; exit 1; }

$(HANDOFF_DIR)/arrivals_%.txt: $(HANDOFF_DIR)/itx_%.spef flow/handoff/arrivals.tcl flow/handoff/libraries.tcl $(SDC_FILES)
	CORNER=$* $(HANDOFF_ENV) $(place_and_route) flow/handoff/arrivals.tcl > $(HANDOFF_DIR)/arrivals_$*.log 2>&1 \
		|| { tail -20 $(HANDOFF_DIR)/arrivals_$*.log; exit 1; }

define handoff_sdc
$(HANDOFF_DIR)/itx_$(1)_$(2).sdc: $(HANDOFF_DIR)/arrivals_$(2).txt scripts/standalone_sdc.py $(SDC_FILES)
	python3 scripts/standalone_sdc.py --mode $(1) --corner $(2) --arrivals $$< --out $$@
endef
$(foreach mode,$(MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_sdc,$(mode),$(corner)))))

$(HANDOFF_DIR)/itx_func_%_model.sdc: $(HANDOFF_DIR)/arrivals_%.txt scripts/standalone_sdc.py $(SDC_FILES)
	python3 scripts/standalone_sdc.py --mode func --corner $* --arrivals $< --no-driving-cell --out $@

# one corner a session, since with several loaded the fast model takes the slow clock-to-output
$(HANDOFF_DIR)/itx_func_%.lib: $(HANDOFF_DIR)/itx_func_%_model.sdc $(HANDOFF_DIR)/itx_%.spef flow/handoff/model.tcl \
		flow/handoff/port_slack.tcl scripts/finish_views.py
	CORNER=$* $(HANDOFF_ENV) $(place_and_route) flow/handoff/model.tcl > $(HANDOFF_DIR)/model_$*.log 2>&1 \
		|| { tail -20 $(HANDOFF_DIR)/model_$*.log; exit 1; }
	python3 scripts/finish_views.py lib --raw $(HANDOFF_DIR)/raw/itx_func_$*.lib --corner $* --out $@

$(HANDOFF_DIR)/itx_abstract.lef $(HANDOFF_DIR)/itx_physical.v &: $(FINAL_DEF) flow/handoff/abstract.tcl
	@mkdir -p $(HANDOFF_DIR)
	$(HANDOFF_ENV) $(place_and_route) flow/handoff/abstract.tcl > $(HANDOFF_DIR)/abstract.log 2>&1 \
		|| { tail -20 $(HANDOFF_DIR)/abstract.log; exit 1; }

$(HANDOFF_DIR)/itx.lef: $(HANDOFF_DIR)/itx_abstract.lef scripts/finish_views.py
	python3 scripts/finish_views.py lef --raw $< --def $(FINAL_DEF) --out $@

$(HANDOFF_DIR)/itx_model_top.v: $(FINAL_NETLIST) scripts/finish_views.py
	@mkdir -p $(@D)
	python3 scripts/finish_views.py wrapper --netlist $< --raw $< --out $@

$(HANDOFF_DIR)/itx_final.v: $(FINAL_NETLIST)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/itx.gds: $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

# kept for the checks of make handoff, which runs after make signoff
.SECONDARY: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/arrivals_$(corner).txt \
	$(HANDOFF_DIR)/itx_func_$(corner)_model.sdc)

# the committed LEF and timing models, which sign-off holds to these
views: $(VIEWS)

# each standalone SDC in a fresh session with the netlist, the SPEF and the kit's Liberty
$(HANDOFF_DIR)/check_sdc_%.log: $(HANDOFF_DIR)/itx_%.sdc $(HANDOFF_SPEF) flow/handoff/check_sdc.tcl
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) $(HANDOFF_ENV) \
		$(place_and_route) flow/handoff/check_sdc.tcl > $@.new 2>&1 || { tail -20 $@.new; exit 1; }
	mv $@.new $@

# each timing model in a wrapper, port by port against the layout, with the same constraints
$(HANDOFF_DIR)/port_slack_model_%.txt: $(HANDOFF_DIR)/itx_func_%.lib $(HANDOFF_DIR)/itx_func_%_model.sdc \
		$(HANDOFF_DIR)/itx.lef $(HANDOFF_DIR)/itx_model_top.v flow/handoff/check_model.tcl
	CORNER=$* $(HANDOFF_ENV) $(place_and_route) flow/handoff/check_model.tcl > $(HANDOFF_DIR)/check_model_$*.log 2>&1 \
		|| { tail -20 $(HANDOFF_DIR)/check_model_$*.log; exit 1; }

HANDOFF_FILES := $(VIEWS) $(HANDOFF_SDC) $(HANDOFF_SPEF) $(HANDOFF_DIR)/itx_final.v $(HANDOFF_DIR)/itx_physical.v \
	$(HANDOFF_DIR)/itx.gds
HANDOFF_CHECKS := $(foreach mode,$(MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/check_sdc_$(mode)_$(corner).log)) \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/port_slack_model_$(corner).txt)

handoff-base: $(HANDOFF_FILES) $(HANDOFF_CHECKS) $(FINAL_SPARES)
	@test -f $(SIGNOFF_REPORT) || { echo "handoff: no sign-off report at $(SIGNOFF_REPORT); run make signoff first"; exit 1; }
	@status=0; \
	$(foreach mode,$(MODES),$(foreach corner,$(HANDOFF_CORNERS),\
		python3 scripts/check_handoff.py sdc --log $(HANDOFF_DIR)/check_sdc_$(mode)_$(corner).log \
			--report $(SIGNOFF_REPORT) --mode $(mode) --corner $(corner) \
			--period-ps $(PERIOD_PS_$(mode)) --spares $(FINAL_SPARES) \
			$(if $(USED_SPARES),--used-spares $(USED_SPARES)) || status=1; \
	)) \
	for corner in $(HANDOFF_CORNERS); do \
		python3 scripts/check_handoff.py model --flat $(HANDOFF_DIR)/port_slack_flat_$$corner.txt \
			--model $(HANDOFF_DIR)/port_slack_model_$$corner.txt --corner $$corner \
			--tolerance-ps $(MODEL_TOLERANCE_PS) || status=1; \
	done; \
	ls -l $(HANDOFF_FILES); \
	echo "handoff: exit $$status"; exit $$status

# sign-off of the whole design, which needs about 40 GB at this size, so it runs on four cores
SIGNOFF_JOBS := 4

# SIGNOFF_ARGS=--record renews runs/signoff.csv
SIGNOFF_ARGS ?=
signoff-run: $(FINAL_DEF) $(FINAL_GDS) $(VIEWS)
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(BUILD_DIR)/signoff/$(TOP)

own-checks: scan-shift reset-x check-final check-macro-clocks macro-paths

signoff:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory --keep-going own-checks signoff-run; \
	status=$$?; \
	echo "signoff: $(TOP): $$(( $$(date +%s) - start )) s, exit $$status"; \
	exit $$status

handoff: handoff-base

$(FLOW_DIR)/3_3_detail_place.def $(FLOW_DIR)/3_3_detail_place.v: $(FLOW_DIR)/3_3_detail_place.odb ;

# placed timing by mode, layout legality and supplies, floorplan and scan targets
timing: $(foreach mode,$(MODES),$(REPORT_DIR)/timing_$(mode).txt)
	@cat $^

# the summary stays only if check_setup warns of nothing but the spare table's clock pins
$(REPORT_DIR)/timing_%.txt: $(FLOW_DIR)/3_3_detail_place.odb $(PLACED_SPARES) flow/report_timing.tcl \
		scripts/check_setup.py scripts/spare_table.py $(SDC_FILES)
	@mkdir -p $(REPORT_DIR)
	@rm -f $@ $(REPORT_DIR)/check_setup_$*.txt
	MODE=$* STAGE=3_3_detail_place SDC_FILE=constraints/$(TOP)_$*.sdc \
		$(place_and_route) flow/report_timing.tcl > $(REPORT_DIR)/timing_$*.log 2>&1 \
		|| { rm -f $@; tail -30 $(REPORT_DIR)/timing_$*.log; exit 1; }
	python3 scripts/check_setup.py --report $(REPORT_DIR)/check_setup_$*.txt --spares $(PLACED_SPARES) \
		$(if $(USED_SPARES),--used-spares $(USED_SPARES)) --label "timing $*" || { rm -f $@; exit 1; }

check-layout: $(FLOW_DIR)/3_3_detail_place.odb
	@mkdir -p $(REPORT_DIR)
	STAGE=3_3_detail_place SDC_FILE=$(FUNC_SDC) \
		$(place_and_route) flow/check_layout.tcl > $(REPORT_DIR)/check_layout.log 2>&1 \
		|| { tail -30 $(REPORT_DIR)/check_layout.log; exit 1; }
	@grep "layout check" $(REPORT_DIR)/check_layout.log

check-floorplan: $(FLOW_DIR)/3_3_detail_place.odb $(PLACED_SPARES) $(PLACED_REVISION_BITS)
	python3 scripts/check_floorplan.py --def $(FLOW_DIR)/3_3_detail_place.def --flow flow/settings \
		--spares $(PLACED_SPARES) --revision-bits $(PLACED_REVISION_BITS) --stage placed \
		--lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
		$(foreach flavor,R L SL,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
		--lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef --lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
		$(if $(USED_SPARES),--used-spares $(USED_SPARES))

# the placed netlist against the RTL
equiv: $(FLOW_DIR)/3_3_detail_place.odb
	$(prove_equal) $(FLOW_DIR)/equiv $(FLOW_DIR)/3_3_detail_place.v $(SYNTH_DIR)/stages $(RTL_FILES)

# the working tree's RTL against release 1.0's, which is taken from git
RELEASE_COMMIT := cab1799
RELEASE_DIR := $(BUILD_DIR)/release
equiv-release:
	rm -rf $(RELEASE_DIR)
	mkdir -p $(RELEASE_DIR)
	git archive $(RELEASE_COMMIT) rtl design.json | tar -x -C $(RELEASE_DIR)
	@start=$$(date +%s); \
	$(prove_release_equal) $(BUILD_DIR)/equiv-release $(RELEASE_DIR) $(RTL_FILES); \
	status=$$?; \
	echo "equiv-release: $$(( $$(date +%s) - start )) s, exit $$status"; \
	exit $$status

# each changed module against its counterpart in release 1.0, one proof at a time
equiv-modules:
	rm -rf $(RELEASE_DIR)
	mkdir -p $(RELEASE_DIR)
	git archive $(RELEASE_COMMIT) rtl design.json | tar -x -C $(RELEASE_DIR)
	@start=$$(date +%s); \
	$(prove_modules_equal) $(BUILD_DIR)/equiv-modules $(RELEASE_DIR) $(RTL_FILES); \
	status=$$?; \
	echo "equiv-modules: $$(( $$(date +%s) - start )) s, exit $$status"; \
	exit $$status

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

picture-routed: runs/itx_routed.png

runs/itx_routed.png: $(FINAL_DEF) flow/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(FINAL_DEF) IMAGE_FILE=$(FLOW_DIR)/routed.png IMAGE_ROUTED=1 \
		$(OPENROAD) -no_init -exit flow/image.tcl > $(FLOW_DIR)/image_routed.log 2>&1 \
		|| { tail -20 $(FLOW_DIR)/image_routed.log; exit 1; }
	convert $(FLOW_DIR)/routed.png -resize 60% -colors 64 $@

# map of the spare groups and revision bits of the final layout
spare-map: runs/itx_spares.png

runs/itx_spares.png: $(FINAL_DEF) scripts/spare_map.py
	python3 scripts/spare_map.py --def $(FINAL_DEF) $(foreach lef,$(CELL_LEFS),--lef $(lef)) \
		--spares $(FLOW_DIR)/6_final_spares.tsv --revision-bits $(FLOW_DIR)/6_final_revision_bits.tsv \
		--out $(FLOW_DIR)/spares.svg
	convert $(FLOW_DIR)/spares.svg -background white -flatten -colors 16 $@

clean-flow:
	rm -rf $(FLOW_DIR)


# verification: the model and its vectors, the engine against the model, the bench through sign-off
cases:
	python3 model/gen_cases.py --out tests/cases

model-test:
	python3 -m pytest -q model/tests

# the register files' read bypass in test, from unknown contents in the four-state simulator
regfile-test:
	@mkdir -p $(BUILD_DIR)/regfile
	printf "rtl/clock_gate.sv\nrtl/txfm_regfile.sv\ntests/regfile/regfile_bypass_tb.sv\n" > $(BUILD_DIR)/regfile/files.f
	$(simulate_four_state) $(BUILD_DIR)/regfile $(BUILD_DIR)/regfile/files.f regfile_bypass_tb \
		> $(BUILD_DIR)/regfile/regfile.log 2>&1; status=$$?; tail -3 $(BUILD_DIR)/regfile/regfile.log; \
		test $$status -eq 0 && grep -q "^REGFILE BYPASS PASS" $(BUILD_DIR)/regfile/regfile.log

engine-test:
	MULTIPLIER_COUNTS="$(MULTIPLIERS)" tests/engine/run.sh $(BUILD_DIR)/engine-test

bench:
	signoff run signoff/$(TOP).toml --only lock,design,bench --out $(BUILD_DIR)/signoff/bench

# the bench with its mutants and coverage, which need only the sources, and the goals with the
# placed die that gives their outline figures; the second run repeats the bench for its figures
SIGNOFF_CORES ?= 10
PLACED_DEF := $(FLOW_DIR)/3_3_detail_place.def
function: function-bench function-placed

function-bench:
	signoff run signoff/$(TOP).toml --only lock,design,bench,mutants,coverage \
		-j $(SIGNOFF_CORES) --out $(BUILD_DIR)/signoff/function

function-placed: $(PLACED_DEF)
	signoff run signoff/$(TOP).toml --only lock,design,bench,placement,goals \
		-D layout_def=$(PLACED_DEF) -D stage=placed -j 4 --out $(BUILD_DIR)/signoff/placed

# the kit's models of the clock gate and of the revision bits' tie cells
CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	$(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v

# one bench run in the simulator, e.g. make sim TEST=unit4
TEST ?= workload
sim:
	@mkdir -p $(BUILD_DIR)/sim
	python3 -c "import json; d = json.load(open('design.json')); print('\\n'.join(d['files'] + d['bench']['files']))" \
		> $(BUILD_DIR)/sim/files.f
	printf "%s\n" $(CELL_MODELS) >> $(BUILD_DIR)/sim/files.f
	$(simulate) -f $(BUILD_DIR)/sim/files.f +test=$(TEST) > $(BUILD_DIR)/sim/$(TEST).log 2>&1; \
		status=$$?; tail -2 $(BUILD_DIR)/sim/$(TEST).log; exit $$status

# power by unit and by class from the per-instance table of a sign-off run
POWER_RUN ?= $(BUILD_DIR)/signoff/$(TOP)
power-report:
	python3 scripts/power_report.py --run $(POWER_RUN)

# the windows that DRC draws of sign-off runs checked, e.g. DRC_DRAWS="own=build/signoff/itx/drc"
# the die is cut into 28 by 19 windows
DRC_WINDOWS ?= $(BUILD_DIR)/drc_windows.txt
drc-windows:
	$(PYTHON_EXE) scripts/drc_windows.py --columns 28 --rows 19 $(foreach draw,$(DRC_DRAWS),--draw $(draw)) \
		$(if $(DRC_CHANGED),--changed $(DRC_CHANGED)) --out $(DRC_WINDOWS)

# how often the register files, the engines and each clock gate take an edge in the workload
write-rates:
	python3 scripts/write_rates.py --sim "$(simulate)" \
		$(foreach model,$(CELL_MODELS),--cell-model $(model)) --out $(BUILD_DIR)/write-rates

# sign-off's constraint and tap checks on the placed design
early: $(FLOW_DIR)/3_3_detail_place.odb
	signoff run signoff/$(TOP).toml --early $(FLOW_DIR)/3_3_detail_place.def --out $(BUILD_DIR)/signoff/early

# the README's test command; the bench's mutants run beside the flow, and the checks of the placed
# design after it. Every part runs even when an earlier one fails.
ci:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory --keep-going --output-sync=target -j 5 \
		model-test regfile-test engine-test function-bench ci-layout; \
	status=$$?; \
	echo "ci: $$(( $$(date +%s) - start )) s, exit $$status"; \
	exit $$status

ci-layout:
	@$(MAKE) --no-print-directory --keep-going ci-flow; \
	flow=$$?; \
	$(MAKE) --no-print-directory --keep-going --output-sync=target -j 2 function-placed early; \
	exit $$(( flow | $$? ))
