export DESIGN_NAME = wimble_cli
export DESIGN_NICKNAME = wimble_cli
export PLATFORM = sky130hd

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
VIEWS := $(FLOW_ROOT)/build/views
KIT_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

# views
export ADDITIONAL_LEFS = $(VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
	$(VIEWS)/sky130_sram_1kbyte_1rw1r_32x256_8.lef
export ADDITIONAL_LIBS = $(VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
	$(VIEWS)/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib

# the sign-off corners; the srams have a typical view only, which the constraints derate
export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(KIT_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# mode w is the main mode of the layout
export SDC_FILE ?= $(FLOW_ROOT)/constraints/func_w.sdc

# floorplan
export DIE_AREA = 0 0 3100 2220
export CORE_AREA = 10.12 10.88 3089.82 2208.64
export MACRO_PLACE_HALO = 10 10
export MACRO_PLACEMENT_TCL = $(FLOW_ROOT)/flow/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_ROOT)/flow/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_ROOT)/flow/scan_replace.tcl
export TAPCELL_TCL = $(FLOW_ROOT)/flow/tapcell.tcl
export PDN_TCL = $(FLOW_ROOT)/flow/pdn.tcl
export POST_PDN_TCL = $(FLOW_ROOT)/flow/floorplan_report.tcl
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4

# placement
# routability-driven placement inflates cells round the sram channels and packs the rest; the channels
# are kept open by soft blockages instead
export PLACE_DENSITY = 0.60
export GPL_ROUTABILITY_DRIVEN = 0
export PRE_GLOBAL_PLACE_TCL = $(FLOW_ROOT)/flow/place_setup.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_ROOT)/flow/place_release.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_ROOT)/flow/tie_padding.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_ROOT)/flow/place_report.tcl
