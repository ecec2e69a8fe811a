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
# the channels between srams are kept open by soft blockages. Routability-driven placement swells cells where
# the routes it foresees take more than 85% of the tracks that global routing leaves for detailed routing: in
# the covariance array, where the accumulators' hold registers converge on the estimator's operand selection,
# met2 runs full. Over three placer seeds this left 8 to 25 gcell edges over the adjusted capacity after
# repair, against 35 to 69 without it (run 024). At the placer's default target of 1.0 it came out as without
# it (variant rd1 of run 019), and densities of 0.45 to 0.70 without it did worse
export PLACE_DENSITY = 0.60
export GPL_ROUTABILITY_DRIVEN = 1
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.85
export PRE_GLOBAL_PLACE_TCL = $(FLOW_ROOT)/flow/place_setup.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_ROOT)/flow/place_release.tcl
# repair keeps a margin under the slew and capacitance limits for the extracted wires, and reaches the test ports
export SLEW_MARGIN = 25
export CAP_MARGIN = 20
export PRE_RESIZE_TCL = $(FLOW_ROOT)/flow/resize_setup.tcl
export POST_RESIZE_TCL = $(FLOW_ROOT)/flow/resize_finish.tcl
# spare cells go in after repair, which never sees them, and before legalization; the hook pads the tie cells
# itself, its own ties included
export PRE_DETAIL_PLACE_TCL = $(FLOW_ROOT)/flow/spare_cells.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_ROOT)/flow/place_report.tcl

# clock tree
# the hook builds the trunks, taps and raw-root delays, and the tree builder the trees below them;
# timing is repaired afterwards in all three modes, so the flow's own repair after the tree is skipped
export PRE_CTS_TCL = $(FLOW_ROOT)/flow/clock_tree.tcl
export LAYOUT_HOOKS = $(FLOW_ROOT)/tools/layout_hooks.tcl
export POST_CTS_TCL = $(FLOW_ROOT)/flow/clock_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# hclk clock gates whose registers spread wider are cloned, one clone for each cluster of them. At 500 um
# placements of runs 048 and 049 left covariance word gates in two clones each, within 480 um of their
# registers, and their trees, four levels deep, set the hclk target
export CLOCK_GATE_SPLIT_UM = 400
# sram gates take their clock from a stage up to this many above the nearest leaf, the one whose arrival
# with the gate's driver and the gate comes nearest a lead ahead of the leaf's (delays fitted on runs 042 and 044),
# and a gate this far from the centre mux takes a repeater on its trunk chain
export SRAM_GATE_LEVELS = 4
export SRAM_FEED_NS = 0.55
export SRAM_FEED_NS_PER_MM = 0.40
export SRAM_FEED_LEAD_NS = 0.15
# an sram gate farther than this from the stage that feeds it takes its driver beside that stage
export SRAM_FEED_SPLIT_UM = 300
export GATE_REPEATER_UM = 900
# the long stages of the designed trunks
export TRUNK_BUFFER = sky130_fd_sc_hd__buf_16
export CTS_MAX_SKEW = 0.2
export CTS_BUF_DISTANCE = 700
export CTS_CLUSTER_SIZE = 30
export CTS_BALANCE_TOLERANCE = 0.04
export SHIFT_BALANCE_RESERVE = 0.25
export CTS_BUF_LIST = sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16
export RAW_ROOT_DELAY_CELL = sky130_fd_sc_hd__clkdlybuf4s50_2
export RAW_ROOT_AHEAD_CELLS = 2
export RAW_ROOT_BEHIND_CELL = sky130_fd_sc_hd__clkbuf_4
export RAW_ROOT_BEHIND_CELLS = 1
export SCAN_WEST_DELAY_CELL = sky130_fd_sc_hd__clkdlybuf4s25_2
export SCAN_WEST_DELAY_CELLS = 0
export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN = 0.3
# the clock balance on the routed database and the clock check extract as sign-off does at the slow corner
export CLOCK_RC_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
export CLOCK_CUT_OHMS = mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38

# routing
# the balance on the routed database raises an early sram pin to this much short of the chains' target
export SRAM_FEED_RESERVE_NS = 0.15
# the flow's own repair after global routing times mode W alone, so the hook repairs all three modes
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_ROOT)/flow/route_setup.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_ROOT)/flow/route_repair.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export SKIP_ANTENNA_REPAIR = 1

# eco on the routed database: the clock balance and the repairs again, timed on extracted wires, whose
# figures lie close to sign-off's, so hold keeps a smaller margin than before routing
export ECO_HOLD_MARGIN = 0.1
# the shift balance on the routed database raises each root to this much short of the latest
export SHIFT_ECO_RESERVE = 0.10
# an input port whose nearest cell stands farther from its pin gets a buffer beside the pin, and a raw-root
# copy whose net reaches farther gets a stronger output nand
export PORT_BUFFER_REACH_UM = 50
export RAW_COPY_REACH_UM = 300
# share of the paths with slack whose cells the eco makes smaller for power, 0 for none
export RECOVER_POWER_PERCENT = 0
export RECOVER_POWER_MARGIN = 0.03

# final
# metal fill on met1 to met4 after routing, streamed to the kit's fill layers; met5 is left to chip assembly
export USE_FILL = 1
override export FILL_CONFIG = $(VIEWS)/fill.json
override export KLAYOUT_TECH_FILE = $(VIEWS)/sky130hd.lyt
export ADDITIONAL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds \
	$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds
