TOP := wimble_cli
PAIRS ?= 6
THREADS ?= 8
VARIANT ?= base

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
PYTHON ?= python3
export FLOW_HOME PDK_ROOT

FLOW_DIR := build/flow
SYNTH_DIR := $(FLOW_DIR)/synth/$(VARIANT)
NETLIST := $(SYNTH_DIR)/$(TOP).v
RESULTS := $(FLOW_DIR)/results/sky130hd/$(TOP)/$(VARIANT)
STAMPS := $(FLOW_DIR)/stamps/$(VARIANT)

RTL := rtl/wimble_pkg.sv $(filter-out rtl/wimble_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SYNTH_SDC := constraints/func_w.sdc
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))

VIEWS_DIR := build/views
SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_LEFS := $(foreach sram,$(SRAMS),$(VIEWS_DIR)/$(sram).lef)
SRAM_LIBS := $(foreach sram,$(SRAMS),$(VIEWS_DIR)/$(sram)_TT_1p8V_25C.lib)
FILL_VIEWS := $(VIEWS_DIR)/fill.json $(VIEWS_DIR)/sky130hd.lyt

include tools/flow.mk

# settings of one stage of flow/config.mk: the shared head, or the lines from the stage's label to the next
config_head = sed -n '1,/^\# floorplan$$/p' flow/config.mk
config_floorplan = sed -n '/^\# floorplan$$/,/^\# placement$$/p' flow/config.mk
config_placement = sed -n '/^\# placement$$/,/^\# clock tree$$/p' flow/config.mk
config_cts = sed -n '/^\# clock tree$$/,/^\# routing$$/p' flow/config.mk
config_route = sed -n '/^\# routing$$/,/^\# final$$/p' flow/config.mk
config_final = sed -n '/^\# final$$/,$$p' flow/config.mk

# a stage runs only when the hash of its inputs, the stage before it included, differs from its stamp
# $(1) stage, $(2) stage before, $(3) files, $(4) command that prints its settings, $(5) commands
define stage
	@mkdir -p $(STAMPS)
	@key=$$( { cat $(STAMPS)/$(2) 2>/dev/null; $(4); cat $(3); } | sha256sum | cut -c1-16); \
	if [ "$$key" = "$$(cat $(STAMPS)/$(1) 2>/dev/null)" ]; then \
		echo "$(1): inputs unchanged, kept"; \
	else \
		rm -f $(STAMPS)/$(1); \
		echo "$(1): running"; \
		$(5) && echo $$key >$(STAMPS)/$(1); \
	fi
endef

.PHONY: all views synth floorplan place cts clock-insertion clock-check-signoff clock-breakdown path-classes route eco final image check-floorplan check-utilization check-scan clean

all: place

views: $(SRAM_LEFS) $(SRAM_LIBS) $(FILL_VIEWS)

$(SRAM_LEFS) $(SRAM_LIBS) &: scripts/kit_views.sh
	scripts/kit_views.sh $(VIEWS_DIR)

$(FILL_VIEWS) &: scripts/fill_views.py
	$(PYTHON) scripts/fill_views.py $(FLOW_HOME)/platforms/sky130hd $(VIEWS_DIR)

synth: views
	$(call stage,synth,,$(RTL) tools/synth.tcl tools/flow.mk $(CONSTRAINTS) $(SRAM_LIBS) $(SRAM_LEFS),echo PAIRS=$(PAIRS), \
		mkdir -p $(SYNTH_DIR) && $(run_synthesis) && $(ORFS) do-yosys do-1_synth)

floorplan: synth
	$(call stage,floorplan,synth,flow/floorplan.tcl flow/pins.tcl flow/scan_replace.tcl flow/tapcell.tcl \
		flow/pdn.tcl flow/floorplan_report.tcl,$(config_head); $(config_floorplan), \
		$(ORFS) do-floorplan)

place: floorplan
	$(call stage,place,floorplan,flow/place_setup.tcl flow/resize_setup.tcl flow/resize_finish.tcl flow/clock_cells.tcl flow/place_release.tcl flow/port_buffers.tcl flow/scan_stitch.tcl \
		flow/spare_cells.tcl flow/tie_padding.tcl flow/place_report.tcl \
		flow/clock_report.tcl flow/mode_timing.tcl,$(config_head); $(config_placement), \
		$(ORFS) do-place && $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/mode_timing.tcl MODE=func_n \
		RUN_LOG_NAME_STEM=3_place_func_n)

cts: place
	$(call stage,cts,place,flow/clock_tree.tcl flow/clock_finish.tcl flow/clock_balance.tcl flow/modes.tcl flow/clock_report.tcl tools/layout_hooks.tcl \
		$(CONSTRAINTS),$(config_head); $(config_cts), \
		$(ORFS) do-cts)

# the checks of a routed layout make it first; LAYOUT_STAGE=layout-ready takes the layout as it stands
LAYOUT_STAGE ?= final
CHECK_DIR ?= build

.PHONY: layout-ready
layout-ready:

# insertion delay and skew after the tree, or with CLOCK_STAGE=final on the routed layout with extracted wires
CLOCK_STAGE ?= cts
clock_stage_args = $(if $(filter final,$(CLOCK_STAGE)),STAGE_DB=6_final.odb PARASITICS=extract,STAGE_DB=4_cts.odb)

clock-insertion: $(if $(filter final,$(CLOCK_STAGE)),$(LAYOUT_STAGE),$(CLOCK_STAGE))
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/clock_insertion.tcl $(clock_stage_args) \
		RUN_LOG_NAME_STEM=clock_insertion_$(CLOCK_STAGE)

REPORTS := $(FLOW_DIR)/reports/sky130hd/$(TOP)/$(VARIANT)

# the clock limits on the routed layout: a report that is missing or leaves a sink unmeasured fails, and missed
# limits pass only while signoff/pending lists them
clock-check: $(LAYOUT_STAGE)
	rm -f $(REPORTS)/6_final_clock_insertion.rpt
	-$(MAKE) --no-print-directory clock-insertion CLOCK_STAGE=final
	@report=$(REPORTS)/6_final_clock_insertion.rpt; \
	if ! test -s $$report || ! grep -q '^not measured: 0$$' $$report; then \
		echo "clock check: the insertion script did not measure every sink"; exit 1; \
	fi; \
	if ! grep -q '^failures: 0$$' $$report; then \
		grep -q '^clock_insertion ' signoff/pending || { echo "clock check: limits missed and not listed"; exit 1; }; \
		echo "clock check: limits missed, listed in signoff/pending as clock_insertion"; \
	fi

# the same limits on a whole sign-off run's layout and its slow-corner parasitics; reads SIGNOFF_OUT and builds nothing
SIGNOFF_OUT ?= build/signoff/$(TOP)
CLOSURE_DIR ?= build/closure

clock-check-signoff:
	@test -s $(SIGNOFF_OUT)/parasitics/ss_100C_1v60.spef || { echo "clock check: no slow-corner parasitics in $(SIGNOFF_OUT)"; exit 1; }
	@test -s $(SIGNOFF_OUT)/layout/final.def || { echo "clock check: no layout in $(SIGNOFF_OUT)"; exit 1; }
	mkdir -p $(CLOSURE_DIR)
	rm -f $(CLOSURE_DIR)/clock_insertion_signoff.rpt
	-$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/clock_insertion.tcl DEF_FILE=$(CURDIR)/$(SIGNOFF_OUT)/layout/final.def \
		PARASITICS=spef SPEF_FILE=$(CURDIR)/$(SIGNOFF_OUT)/parasitics/ss_100C_1v60.spef \
		REPORT_FILE=$(CURDIR)/$(CLOSURE_DIR)/clock_insertion_signoff.rpt LOG_DIR=$(CURDIR)/$(CLOSURE_DIR) \
		RUN_LOG_NAME_STEM=clock_insertion_signoff
	@report=$(CLOSURE_DIR)/clock_insertion_signoff.rpt; \
	if ! test -s $$report || ! grep -q '^not measured: 0$$' $$report; then \
		echo "clock check: the insertion script did not measure every sink"; exit 1; \
	fi; \
	if ! grep -q '^failures: 0$$' $$report; then \
		grep -q '^clock_insertion ' signoff/pending || { echo "clock check: limits missed and not listed"; exit 1; }; \
		echo "clock check: limits missed, listed in signoff/pending as clock_insertion"; \
	fi

# where the insertion goes, stage by stage from the clock pin, on a whole sign-off run's layout and slow-corner parasitics
clock-breakdown:
	@test -s $(SIGNOFF_OUT)/parasitics/ss_100C_1v60.spef || { echo "clock breakdown: no slow-corner parasitics in $(SIGNOFF_OUT)"; exit 1; }
	mkdir -p $(CLOSURE_DIR)
	rm -f $(CLOSURE_DIR)/clock_breakdown.rpt
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/clock_breakdown.tcl DEF_FILE=$(CURDIR)/$(SIGNOFF_OUT)/layout/final.def \
		SPEF_FILE=$(CURDIR)/$(SIGNOFF_OUT)/parasitics/ss_100C_1v60.spef \
		REPORT_FILE=$(CURDIR)/$(CLOSURE_DIR)/clock_breakdown.rpt LOG_DIR=$(CURDIR)/$(CLOSURE_DIR) \
		RUN_LOG_NAME_STEM=clock_breakdown
	@grep -q '^== hclk trunk groups' $(CLOSURE_DIR)/clock_breakdown.rpt || { echo "clock breakdown: report incomplete"; exit 1; }

# the worst path of each path class in every mode, from a whole sign-off run's slacks, each traced by the timer on
# that run's layout and parasitics; a class without a path fails

# power of every instance of a whole sign-off run's layout in mode W at the typical corner, with that run's own
# activity, against its power figure; reads SIGNOFF_OUT and builds nothing but the views
POWER_DIR ?= build/power/$(notdir $(SIGNOFF_OUT))
POWER_LIBS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib $(SRAM_LIBS)

.PHONY: power-breakdown power-toggles

power-breakdown: views
	@for file in layout/final.odb parasitics/tt_025C_1v80.spef activity/activity.tcl report.json; do \
		test -s $(SIGNOFF_OUT)/$$file || { echo "power breakdown: no $$file in $(SIGNOFF_OUT)"; exit 1; }; \
	done
	mkdir -p $(POWER_DIR)
	rm -f $(POWER_DIR)/*.tsv $(POWER_DIR)/summary.txt
	LAYOUT_ODB=$(SIGNOFF_OUT)/layout/final.odb SPEF=$(SIGNOFF_OUT)/parasitics/tt_025C_1v80.spef \
		ACTIVITY=$(SIGNOFF_OUT)/activity/activity.tcl SDC=constraints/func_w.sdc LIBS="$(POWER_LIBS)" \
		OUT_DIR=$(POWER_DIR) openroad -no_init -no_splash -threads $(THREADS) -exit scripts/power_breakdown.tcl \
		>$(POWER_DIR)/power_breakdown.log
	$(PYTHON) scripts/power_breakdown.py $(POWER_DIR) --report $(SIGNOFF_OUT)/report.json \
		--limits signoff/$(TOP).limits.toml $(foreach lib,$(SRAM_LIBS),--liberty $(lib)) \
		$(if $(POWER_EXPLAIN),--explain "$(POWER_EXPLAIN)")

# register toggles of the datapath in hclk cycles with and without a beat, on the RTL's workload run
power-toggles:
	SIM="$(SIM)" OUT=build/power_toggles sh tests/power_toggles/run_power_toggles.sh

path-classes:
	$(PYTHON) scripts/path_classes.py $(SIGNOFF_OUT) --select $(CLOSURE_DIR)/paths
	@for mode in func_w func_n scan_shift; do \
		for corner in ss ff; do \
			rm -f $(CLOSURE_DIR)/paths/$${mode}_$${corner}.rpt; \
			echo "path classes: $$mode at $$corner"; \
			$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/path_classes.tcl MODE=$$mode CORNER=$$corner \
				SIGNOFF_OUT=$(CURDIR)/$(SIGNOFF_OUT) SELECTION_FILE=$(CURDIR)/$(CLOSURE_DIR)/paths/$${mode}_$${corner}.tsv \
				REPORT_FILE=$(CURDIR)/$(CLOSURE_DIR)/paths/$${mode}_$${corner}.rpt LOG_DIR=$(CURDIR)/$(CLOSURE_DIR)/paths \
				RUN_LOG_NAME_STEM=path_classes_$${mode}_$${corner} >/dev/null; \
		done; \
	done
	$(PYTHON) scripts/path_classes.py $(SIGNOFF_OUT) --details $(CLOSURE_DIR)/paths --table $(CLOSURE_DIR)/path_classes.txt

route: cts
	$(call stage,route,cts,flow/route_setup.tcl flow/route_repair.tcl flow/route_open.tcl flow/global_route_open.tcl flow/modes.tcl,$(config_head); $(config_route), \
		$(ORFS) do-5_1_grt do-5_2_route && cp $(RESULTS)/5_2_route.odb $(RESULTS)/5_2_detail.odb)

# the eco replaces the routed database, which the flow then fills; the run target hides the tool's exit
# status, so the database must be there afterwards
eco: route
	$(call stage,eco,route,flow/route_eco.tcl flow/clock_balance.tcl flow/clock_report.tcl flow/modes.tcl tools/layout_hooks.tcl \
		$(CONSTRAINTS),$(config_head); $(config_route), \
		rm -f $(RESULTS)/5_2_route.odb && \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_eco.tcl RUN_LOG_NAME_STEM=5_eco >/dev/null && \
		test -s $(RESULTS)/5_2_route.odb && $(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc)

final_timing = for mode in func_w func_n scan_shift; do \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/mode_timing.tcl STAGE_DB=6_final.odb PARASITICS=extract \
			MODE=$$mode RUN_LOG_NAME_STEM=6_final_$$mode >/dev/null || exit 1; \
	done

final: eco
	$(call stage,final,eco,scripts/gds_pins.py flow/mode_timing.tcl flow/clock_report.tcl $(FILL_VIEWS),$(config_head); $(config_final), \
		$(ORFS) do-finish && $(ORFS) do-gds && $(PYTHON) scripts/gds_pins.py $(RESULTS)/6_final.gds && $(final_timing))

image: final
	LAYOUT_DEF=$(RESULTS)/6_final.def LAYOUT_PNG=doc/layout.png QT_QPA_PLATFORM=offscreen \
		openroad -no_init -no_splash -threads $(THREADS) -exit scripts/layout_image.tcl
	convert doc/layout.png -resize 800x -colors 64 doc/layout.png

check-floorplan: place
	$(PYTHON) scripts/check_floorplan.py --def $(RESULTS)/3_place.def --config flow/config.mk \
		--lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(foreach lef,$(SRAM_LEFS),--lef $(lef))

# starting and final utilization against the outline; a missed start passes only while signoff/pending lists it
UTILIZATION_FLOORPLAN ?= $(RESULTS)/2_floorplan.def
check-utilization: $(LAYOUT_STAGE)
	$(PYTHON) scripts/check_utilization.py --floorplan $(UTILIZATION_FLOORPLAN) --final $(RESULTS)/6_final.def \
		--config flow/config.mk --lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
		$(foreach lef,$(SRAM_LEFS),--lef $(lef)) --pending signoff/pending

# the scan chains traced from the routed layout; a miss passes only while signoff/pending lists it
check-scan: $(LAYOUT_STAGE)
	$(PYTHON) scripts/check_scan.py --def $(RESULTS)/6_final.def --chains $(RESULTS)/handoff/$(TOP).scan_chains \
		--pending signoff/pending

# hand-off views of the routed layout; the timing views come from handoff-timing
HANDOFF := build/handoff
HANDOFF_ABSTRACT := $(FLOW_DIR)/objects/sky130hd/$(TOP)/$(VARIANT)/$(TOP).abstract.lef
TECH_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef

.PHONY: handoff handoff-layout handoff-views handoff-check

handoff: handoff-layout handoff-timing

handoff-layout: $(LAYOUT_STAGE)
	mkdir -p $(HANDOFF)/gds $(HANDOFF)/lef $(HANDOFF)/pins $(HANDOFF)/verilog
	rm -f $(HANDOFF_ABSTRACT) $(HANDOFF)/lef/$(TOP).lef $(HANDOFF)/pins/$(TOP).pins.csv $(HANDOFF)/verilog/$(TOP)*.v
	cp $(RESULTS)/6_final.gds $(HANDOFF)/gds/$(TOP).gds
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/handoff_views.tcl HANDOFF_DIR=$(CURDIR)/$(HANDOFF) \
		ABSTRACT_LEF=$(CURDIR)/$(HANDOFF_ABSTRACT) RUN_LOG_NAME_STEM=handoff_views >/dev/null
	@for view in $(HANDOFF_ABSTRACT) $(HANDOFF)/pins/$(TOP).pins.csv $(HANDOFF)/verilog/$(TOP).v $(HANDOFF)/verilog/$(TOP).pwr.v; do \
		test -s $$view || { echo "handoff: $$view was not written"; exit 1; }; \
	done
	$(PYTHON) scripts/handoff_lef.py --abstract $(HANDOFF_ABSTRACT) --def $(RESULTS)/6_final.def --tech-lef $(TECH_LEF) \
		--out $(HANDOFF)/lef/$(TOP).lef

# the committed copies, which sign-off's rebuilt check holds equal to the build
HANDOFF_VIEWS ?= views
handoff-views: handoff
	mkdir -p $(HANDOFF_VIEWS)/lef $(HANDOFF_VIEWS)/pins
	cp $(HANDOFF)/lef/$(TOP).lef $(HANDOFF_VIEWS)/lef/$(TOP).lef
	cp $(HANDOFF)/pins/$(TOP).pins.csv $(HANDOFF_VIEWS)/pins/$(TOP).pins.csv

handoff-check: handoff handoff-timing-check
	$(PYTHON) scripts/check_lef.py --def $(RESULTS)/6_final.def --lef $(HANDOFF)/lef/$(TOP).lef
	$(PYTHON) scripts/check_pin_order.py --def $(RESULTS)/6_final.def --pins $(HANDOFF)/pins/$(TOP).pins.csv

# timing views of the routed layout: spef at each corner, a model and stand-alone constraints for each mode
# and corner; the check reads each model in a top and compares it with flat timing of the routed block
HANDOFF_TIMING_MODELS := func_w.ss_100C_1v60 func_w.tt_025C_1v80 func_w.ff_n40C_1v95 func_n.ss_100C_1v60 \
	func_n.tt_025C_1v80 func_n.ff_n40C_1v95 scan_shift.ss_100C_1v60 scan_shift.ff_n40C_1v95
HANDOFF_LIB_DIR ?= $(HANDOFF)/lib
HANDOFF_CHECK_DIR ?= $(HANDOFF)/timing_check
handoff_timing = LAYOUT=$(RESULTS)/6_final.odb LAYOUT_SHELL="$(LAYOUT_SHELL)" TIMER="sta -no_init -exit" \
	EXTRACT_SHELL="openroad -no_init -no_splash -threads 1 -exit" HANDOFF_DEF=$(RESULTS)/6_final.def \
	HANDOFF_LEFS="$(TECH_LEF) $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(SRAM_LEFS)" \
	KIT_LIB_DIR=$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib SRAM_LIBS="$(SRAM_LIBS)" \
	RULES_DIR=$(PDK_ROOT)/sky130A/libs.tech/openlane OUT=$(HANDOFF) LIB_DIR=$(HANDOFF_LIB_DIR) CHECK_DIR=$(HANDOFF_CHECK_DIR) \
	MODELS="$(HANDOFF_TIMING_MODELS)" bash scripts/handoff_timing.sh

.PHONY: handoff-timing handoff-timing-check handoff-timing-views

handoff-timing: $(LAYOUT_STAGE) views
	rm -rf $(HANDOFF)/lib $(HANDOFF)/spef $(HANDOFF)/sdc
	$(handoff_timing) views

handoff-timing-check: handoff-timing
	rm -rf $(HANDOFF_CHECK_DIR)/flat $(HANDOFF_CHECK_DIR)/top $(HANDOFF_CHECK_DIR)/summary.txt
	$(handoff_timing) check
	$(PYTHON) scripts/check_handoff_timing.py --check-dir $(HANDOFF_CHECK_DIR) --models $(HANDOFF_TIMING_MODELS) \
		--clock-report $(REPORTS)/6_final_clock_insertion.rpt

handoff-timing-views: handoff-timing
	rm -rf $(HANDOFF_VIEWS)/lib $(HANDOFF_VIEWS)/sdc
	mkdir -p $(HANDOFF_VIEWS)/lib $(HANDOFF_VIEWS)/sdc
	cp $(HANDOFF)/lib/*.lib $(HANDOFF_VIEWS)/lib/
	cp $(HANDOFF)/sdc/*.sdc $(HANDOFF_VIEWS)/sdc/

clean:
	rm -rf $(FLOW_DIR) $(VIEWS_DIR)

# project checks and continuous integration
.PHONY: model-test function mode-switch xcheck resets group-latency group-latency-burst group-latency-mutant short-groups short-groups-probe short-groups-full short-groups-full-mutants short-groups-mutant pairs early ci-equiv ci scan-shift mode-switch-netlist \
	signoff-layout ci-layout signoff

model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider model tests/utilization tests/scan_check tests/fill_views tests/path_classes tests/power_breakdown

function:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/function

mode-switch:
	SIM="$(SIM)" OUT=build/mode_switch sh tests/mode_switch/run_mode_switch.sh

xcheck:
	SIM="$(SIM)" OUT=build/xcheck sh tests/xcheck/run_xcheck.sh

resets:
	SIM="$(SIM)" SIM_RANDOM_START="$(SIM_RANDOM_START)" OUT=build/resets sh tests/resets/run_resets.sh

# short last groups after 72-beat groups, against the group-power latency assertion and the map's bytes
group-latency:
	SIM="$(SIM)" OUT=build/group_latency sh tests/group_latency/run_group_latency.sh

# a probe, outside CI: one-beat groups that close faster than the estimator takes groups, the latency that the
# RTL's assertion reports for each, and the beats lost to overflow; it fails only when the probe cannot finish
group-latency-burst:
	SIM="$(SIM)" RUN=burst OUT=build/group_latency_burst sh tests/group_latency/run_group_latency.sh

# one-beat groups and short last groups sent in quick succession, at PAIRS = 6 and 1: latency from the
# array's accept of the last beat, no beat waiting in the ingress output register, no overflow, and the map
# and SYMBOL records against the model, with the FIFO backlog as figures; RTL_DIR names another copy of the RTL
short-groups:
	SIM="$(SIM)" PYTHON=$(PYTHON) RTL_DIR=$(or $(RTL_DIR),rtl) OUT=build/short_groups sh tests/short_groups/run_short_groups.sh

# a probe, outside CI: long runs of one-beat symbols back to back, the beats lost, the FIFO backlog and the
# latency for each; it fails only when the probe cannot finish
short-groups-probe:
	SIM="$(SIM)" PYTHON=$(PYTHON) RTL_DIR=$(or $(RTL_DIR),rtl) RUN=probe OUT=build/short_groups_probe sh tests/short_groups/run_short_groups.sh

# one-beat symbols back to back in both modes with no overflow, bursts of them at PAIRS = 1 after transfers,
# whose losses are counted and checked against the records and map writes, and SERVING written under traffic
short-groups-full:
	SIM="$(SIM)" PYTHON=$(PYTHON) RTL_DIR=$(or $(RTL_DIR),rtl) RUN=full OUT=build/short_groups_full sh tests/short_groups/run_short_groups.sh

# mutant 1 of sign-off's draw leaves the dividers' run out of the estimator's wait for a new serving
# signature, so that the next group may use the old one, which only a group that follows the formation
# within nine cycles shows; the locked testbench has none, so the short-groups run must fail on it
SHORT_GROUPS_MUTANT := build/short_groups_mutant
short-groups-mutant:
	rm -rf $(SHORT_GROUPS_MUTANT)
	mkdir -p $(SHORT_GROUPS_MUTANT)/rtl
	cp $(RTL) $(SHORT_GROUPS_MUTANT)/rtl/
	$(PYTHON) scripts/replace_once.py $(SHORT_GROUPS_MUTANT)/rtl/wimble_estimator.sv \
		"  assign serving_busy = (form_request | divide_active | divide_done) & (form_index == serving_now | form_index == applied_index);\n" \
		"  assign serving_busy = (form_request | divide_done) & (form_index == serving_now | form_index == applied_index);\n"
	@if SIM="$(SIM)" PYTHON=$(PYTHON) RTL_DIR=$(SHORT_GROUPS_MUTANT)/rtl OUT=$(SHORT_GROUPS_MUTANT)/run \
		sh tests/short_groups/run_short_groups.sh > $(SHORT_GROUPS_MUTANT)/run.txt 2>&1; then \
		echo "short-groups run passed on the mutant: the run does not catch it"; exit 1; \
	fi
	@grep -E "SHORT GROUPS FAIL" $(SHORT_GROUPS_MUTANT)/run.txt | head -5
	@echo "short-groups run fails on the mutant, as it must"

# three survivors of sign-off's draw that the locked testbench cannot see, since it never writes SERVING
# under traffic nor leaves more than one entry in the removal queue: the cached copy of a reformed index
# kept (102), queue entry 1 written at every push to another entry (103) and a reloaded signature never
# copied to the cache (104); the full-rate run must fail on each
SHORT_GROUPS_FULL_MUTANTS := build/short_groups_full_mutants
short-groups-full-mutants:
	rm -rf $(SHORT_GROUPS_FULL_MUTANTS)
	mkdir -p $(SHORT_GROUPS_FULL_MUTANTS)/102 $(SHORT_GROUPS_FULL_MUTANTS)/103 $(SHORT_GROUPS_FULL_MUTANTS)/104
	for mutant in 102 103 104; do cp $(RTL) $(SHORT_GROUPS_FULL_MUTANTS)/$$mutant/; done
	$(PYTHON) scripts/replace_once.py $(SHORT_GROUPS_FULL_MUTANTS)/102/wimble_estimator.sv \
		"      end else if (handoff && form_index == cache_index) begin" "      end else if (handoff && 1'b0) begin"
	$(PYTHON) scripts/replace_once.py $(SHORT_GROUPS_FULL_MUTANTS)/103/wimble_estimator.sv \
		"      if (push && queue_tail == 3'(index)) begin" \
		"      if (push && ((index == 1) ? queue_tail != 3'(index) : queue_tail == 3'(index))) begin"
	$(PYTHON) scripts/replace_once.py $(SHORT_GROUPS_FULL_MUTANTS)/104/wimble_estimator.sv \
		"  assign copy_allowed = !(in_pass & current_pass < 2'(PASSES - 1));" "  assign copy_allowed = !(1'b1);"
	@for mutant in 102 103 104; do \
		if SIM="$(SIM)" PYTHON=$(PYTHON) RTL_DIR=$(SHORT_GROUPS_FULL_MUTANTS)/$$mutant RUN=full \
			OUT=$(SHORT_GROUPS_FULL_MUTANTS)/$$mutant/run sh tests/short_groups/run_short_groups.sh \
			> $(SHORT_GROUPS_FULL_MUTANTS)/$$mutant/run.txt 2>&1; then \
			echo "full-rate run passed on mutant $$mutant: the run does not catch it"; exit 1; \
		fi; \
		grep -E "^SHORT GROUPS FAIL" $(SHORT_GROUPS_FULL_MUTANTS)/$$mutant/run.txt | cut -c1-120; \
	done
	@echo "full-rate run fails on mutants 102, 103 and 104, as it must"

# mutant 28 of sign-off's draw loads the power path's word address in every cycle but that of a close, which
# only a one-beat group after a group of another word shows; the locked testbench has none, so the
# group-latency run must fail on it
GROUP_LATENCY_MUTANT := build/group_latency_mutant
group-latency-mutant:
	rm -rf $(GROUP_LATENCY_MUTANT)
	mkdir -p $(GROUP_LATENCY_MUTANT)/rtl
	cp $(RTL) $(GROUP_LATENCY_MUTANT)/rtl/
	$(PYTHON) scripts/replace_once.py $(GROUP_LATENCY_MUTANT)/rtl/wimble_estimator_power.sv \
		"      total_address <= close_map_base + 12'(close_index[4:1]);\n" "" \
		"  wimble_estimator_log8 u_power_log (\n" \
		"  always_ff @(posedge clk) begin\n    if (!close_valid) begin\n      total_address <= close_map_base + 12'(close_index[4:1]);\n    end\n  end\n\n  wimble_estimator_log8 u_power_log (\n"
	@if SIM="$(SIM)" RTL_DIR=$(GROUP_LATENCY_MUTANT)/rtl OUT=$(GROUP_LATENCY_MUTANT)/run sh tests/group_latency/run_group_latency.sh \
		>$(GROUP_LATENCY_MUTANT)/run.txt 2>&1; then \
		echo "group-latency run passed on mutant 28: the run does not catch it"; exit 1; \
	fi
	@grep -E "FAIL|mismatch|reads" $(GROUP_LATENCY_MUTANT)/run.txt | head -5
	@echo "group-latency run fails on mutant 28, as it must"

# the testbench on the RTL at PAIRS = 1, against cases that the model generates at that size
# the three runs at every size below the block's: PAIRS = 1 to 5
PAIRS_BELOW := 1 2 3 4 5
pairs:
	@failed=""; \
	for size in $(PAIRS_BELOW); do \
		SIM="$(SIM)" PYTHON=$(PYTHON) OUT=build/pairs/$$size sh tests/pairs/run_pairs.sh $$size || failed="$$failed $$size"; \
	done; \
	if [ -n "$$failed" ]; then echo "pairs check failed at PAIRS =$$failed"; exit 1; fi; \
	echo "pairs check passed at PAIRS = $(PAIRS_BELOW)"

early: place
	signoff run signoff/$(TOP).toml --early $(RESULTS)/3_place.def -j $(THREADS) --out build/signoff/early

ci-equiv: place
	$(MAKE) --no-print-directory equiv EQUIV_STAGE=place

# the project's own simulations of the routed netlist
scan-shift: $(LAYOUT_STAGE)
	SIM="$(SIM)" NETLIST=$(RESULTS)/6_final.v CHAINS=$(RESULTS)/handoff/$(TOP).scan_chains OUT=$(CHECK_DIR)/scan_shift \
		sh tests/scan_shift/run_scan_shift.sh

mode-switch-netlist: $(LAYOUT_STAGE)
	SIM="$(SIM)" NETLIST=$(RESULTS)/6_final.v OUT=$(CHECK_DIR)/mode_switch_netlist sh tests/mode_switch/run_mode_switch.sh

# sign-off's layout and timing checks on the routed layout; an item fails unless signoff/pending lists it
signoff-layout: final
	signoff run signoff/$(TOP).toml --only placement,macros,grid,routing,antenna,parasitics,slack,sdc,constrained,exceptions \
		-j $(THREADS) --out build/signoff/layout

# the routed layout in CI: router violations, sign-off's layout and timing checks, the clock limits, the shift
# and netlist simulations, and the proof of the last netlist against the RTL
ci-layout: final
	@for report in $(REPORTS)/5_route_drc.rpt $(REPORTS)/5_eco_ports_drc.rpt $(REPORTS)/5_eco_balance_drc.rpt $(REPORTS)/5_eco_repair_drc.rpt; do \
		test -f $$report || { echo "no router report $$report"; exit 1; }; \
		test ! -s $$report || { echo "router violations in $$report"; exit 1; }; \
	done
	@test ! -s $(REPORTS)/5_eco_antenna_drc.rpt || { echo "router violations after antenna repair"; exit 1; }
	$(MAKE) --no-print-directory signoff-layout clock-check check-utilization check-scan scan-shift mode-switch-netlist
	$(MAKE) --no-print-directory equiv EQUIV_STAGE=final

ci: model-test gating-proofs function mode-switch xcheck resets group-latency group-latency-mutant short-groups short-groups-full short-groups-full-mutants short-groups-mutant pairs group-slot-check place check-floorplan early ci-equiv ci-layout

# a whole sign-off run and every check of the project's own, from a clean checkout; each runs, and the
# target fails at the end if any of them failed
signoff: final
	@failed=""; \
	$(MAKE) --no-print-directory handoff || failed="$$failed handoff"; \
	signoff run signoff/$(TOP).toml -j $(THREADS) --out build/signoff/$(TOP) || failed="$$failed signoff"; \
	for check in model-test mode-switch xcheck resets group-latency short-groups pairs check-floorplan clock-check check-utilization check-scan scan-shift mode-switch-netlist handoff-check; do \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	$(MAKE) --no-print-directory equiv EQUIV_STAGE=final || failed="$$failed equiv"; \
	$(MAKE) --no-print-directory group-slot-check || failed="$$failed group-slot-check"; \
	for check in gating-proofs power-breakdown power-toggles; do \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi; echo "every check passed"

include tools/equiv.mk
include tools/mutant_proofs.mk
include tools/gating_proofs.mk
