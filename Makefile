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

include tools/flow.mk

# settings of one stage of flow/config.mk: the shared head, or the lines from the stage's label to the next
config_head = sed -n '1,/^\# floorplan$$/p' flow/config.mk
config_floorplan = sed -n '/^\# floorplan$$/,/^\# placement$$/p' flow/config.mk
config_placement = sed -n '/^\# placement$$/,/^\# clock tree$$/p' flow/config.mk
config_cts = sed -n '/^\# clock tree$$/,/^\# routing$$/p' flow/config.mk
config_route = sed -n '/^\# routing$$/,$$p' flow/config.mk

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

.PHONY: all views synth floorplan place cts clock-insertion route final image check-floorplan clean

all: place

views: $(SRAM_LEFS) $(SRAM_LIBS)

$(SRAM_LEFS) $(SRAM_LIBS) &: scripts/kit_views.sh
	scripts/kit_views.sh $(VIEWS_DIR)

synth: views
	$(call stage,synth,,$(RTL) tools/synth.tcl tools/flow.mk $(CONSTRAINTS) $(SRAM_LIBS) $(SRAM_LEFS),echo PAIRS=$(PAIRS), \
		mkdir -p $(SYNTH_DIR) && $(run_synthesis) && $(ORFS) do-yosys do-1_synth)

floorplan: synth
	$(call stage,floorplan,synth,flow/floorplan.tcl flow/pins.tcl flow/scan_replace.tcl flow/tapcell.tcl \
		flow/pdn.tcl flow/floorplan_report.tcl,$(config_head); $(config_floorplan), \
		$(ORFS) do-floorplan)

place: floorplan
	$(call stage,place,floorplan,flow/place_setup.tcl flow/clock_cells.tcl flow/place_release.tcl flow/scan_stitch.tcl \
		flow/tie_padding.tcl flow/place_report.tcl \
		flow/clock_report.tcl flow/mode_timing.tcl,$(config_head); $(config_placement), \
		$(ORFS) do-place && $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/mode_timing.tcl MODE=func_n \
		RUN_LOG_NAME_STEM=3_place_func_n)

cts: place
	$(call stage,cts,place,flow/clock_tree.tcl flow/clock_finish.tcl flow/modes.tcl flow/clock_report.tcl \
		$(CONSTRAINTS),$(config_head); $(config_cts), \
		$(ORFS) do-cts)

# insertion delay and skew after the tree, or with CLOCK_STAGE=final on the routed layout with extracted wires
CLOCK_STAGE ?= cts
clock_stage_args = $(if $(filter final,$(CLOCK_STAGE)),STAGE_DB=6_final.odb PARASITICS=extract,STAGE_DB=4_cts.odb)

clock-insertion: $(CLOCK_STAGE)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/clock_insertion.tcl $(clock_stage_args) \
		RUN_LOG_NAME_STEM=clock_insertion_$(CLOCK_STAGE)

route: cts
	$(call stage,route,cts,flow/route_setup.tcl flow/route_repair.tcl,$(config_head); $(config_route), \
		$(ORFS) do-route)

final: route
	$(call stage,final,route,scripts/gds_pins.py,$(config_head); $(config_route), \
		$(ORFS) do-finish && $(ORFS) do-gds && $(PYTHON) scripts/gds_pins.py $(RESULTS)/6_final.gds)
	for mode in func_w func_n scan_shift; do \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/mode_timing.tcl STAGE_DB=6_final.odb PARASITICS=extract \
			MODE=$$mode RUN_LOG_NAME_STEM=6_final_$$mode || exit 1; \
	done

image: final
	LAYOUT_DEF=$(RESULTS)/6_final.def LAYOUT_PNG=doc/layout.png QT_QPA_PLATFORM=offscreen \
		openroad -no_init -no_splash -threads $(THREADS) -exit scripts/layout_image.tcl
	convert doc/layout.png -resize 800x -colors 64 doc/layout.png

check-floorplan: place
	$(PYTHON) scripts/check_floorplan.py --def $(RESULTS)/3_place.def --config flow/config.mk \
		--lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(foreach lef,$(SRAM_LEFS),--lef $(lef))

clean:
	rm -rf $(FLOW_DIR) $(VIEWS_DIR)

# project checks and continuous integration
.PHONY: model-test function mode-switch xcheck early ci-equiv ci

model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider model

function:
	signoff run signoff/$(TOP).toml --only lock,design,bench,mutants -j $(THREADS) --out build/signoff/function

mode-switch:
	SIM="$(SIM)" OUT=build/mode_switch sh tests/mode_switch/run_mode_switch.sh

xcheck:
	SIM="$(SIM)" OUT=build/xcheck sh tests/xcheck/run_xcheck.sh

early: place
	signoff run signoff/$(TOP).toml --early $(RESULTS)/3_place.def -j $(THREADS) --out build/signoff/early

ci-equiv: place
	$(MAKE) --no-print-directory equiv EQUIV_STAGE=place

ci: model-test function mode-switch xcheck place check-floorplan early ci-equiv

include tools/equiv.mk
