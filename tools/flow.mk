SYNTHESIZER := gatesyn
PNR_EXE := /usr/local/bin/laypnr

# a script of OpenROAD commands run by the layout tool outside the flow, one thread a session, since the
# hand-off views run three sessions side by side
LAYOUT_SHELL = $(PNR_EXE) -no_init -no_splash -threads 1 -exit

KIT_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
PLATFORM_LEF := $(FLOW_HOME)/platforms/sky130hd/lef

# gatesyn reads its settings from the environment; the slow Liberty goes first, since the first sets the units
define run_synthesis
	SYNTH_THREADS=$(THREADS) \
	SYNTH_SLOW_LIB=$(KIT_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib \
	SYNTH_MACRO_LIBS="$(SRAM_LIBS)" \
	SYNTH_TECH_LEF=$(PLATFORM_LEF)/sky130_fd_sc_hd.tlef \
	SYNTH_CELL_LEF=$(PLATFORM_LEF)/sky130_fd_sc_hd_merged.lef \
	SYNTH_MACRO_LEFS="$(SRAM_LEFS)" \
	SYNTH_TOP=$(TOP) \
	SYNTH_PAIRS=$(PAIRS) \
	SYNTH_RTL="$(RTL)" \
	SYNTH_SDC=$(SYNTH_SDC) \
	SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_STAT=$(SYNTH_DIR)/cells.txt \
	SYNTH_NETLIST=$(NETLIST) \
	$(SYNTHESIZER) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl >$(SYNTH_DIR)/synth.log 2>&1 \
	|| { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
endef

# the layout flow, run from the project root so that the constraints find their own sources
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(FLOW_DIR) \
	FLOW_VARIANT=$(VARIANT) \
	OPENROAD_EXE=$(PNR_EXE) \
	SYNTH_NETLIST_FILES=$(CURDIR)/$(NETLIST) \
	NUM_CORES=$(THREADS)

# four-state simulator for the project's own simulations, with its build held to the same four threads
SIM := poppy sim --threads 4 --build-threads 4

# random start of every register of the block, for the reset simulations; the seed is appended
SIM_RANDOM_START := --two-state-module $(TOP) --two-state=random:
