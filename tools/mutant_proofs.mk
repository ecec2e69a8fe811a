MUTANT_DIR ?= build/mutant_proofs
MUTANT_BUDGET ?= 3600
MUTANT_THREADS ?= 4
MUTANT_PROOFS ?= 9 109

# mutants by their number in sign-off's mutant check: the file, pairs of old and new text for the edit,
# the unit proved and its extra sources

# 9: the reset branch of the tracker queue leaves queue_frame as it was; at the ports of
# wimble_tracker_slots the head's frame shows, so the proof takes the tracker, which reads it only
# from a valid head
mutant_9_file := wimble_tracker_slots.sv
mutant_9_edits := "        queue_frame[e]   <= '0;\n" ""
mutant_9_unit := wimble_tracker
mutant_9_parameters :=
mutant_9_sources :=

# 109: group_slot is loaded in every cycle, which matters only if grp_slot changes while a group is held;
# the covariance array holds it then, as the group slot check asserts in every testbench run, so the
# proof takes the estimator behind a register that holds grp_slot over the same window. eqcheck takes
# no assumption on an input, and where grp_slot holds the register passes it through unchanged.
mutant_109_file := wimble_estimator.sv
mutant_109_edits := "      group_slot <= grp_slot;\n" "" \
	"  // power byte and symbol level\n" "  always_ff @(posedge clk) begin\n    group_slot <= grp_slot;\n  end\n\n  // power byte and symbol level\n"
mutant_109_unit := wimble_estimator_held_slot
mutant_109_parameters := PAIRS=$(PAIRS)
mutant_109_sources := tests/mutant_proofs/wimble_estimator_held_slot.sv

# the same edit on group_symbol, which the register does not hold, is not equivalent; the proof must fail
mutant_109_symbol_file := wimble_estimator.sv
mutant_109_symbol_edits := "      group_symbol <= grp_symbol;\n" "" \
	"  // power byte and symbol level\n" "  always_ff @(posedge clk) begin\n    group_symbol <= grp_symbol;\n  end\n\n  // power byte and symbol level\n"
mutant_109_symbol_unit := wimble_estimator_held_slot
mutant_109_symbol_parameters := PAIRS=$(PAIRS)
mutant_109_symbol_sources := tests/mutant_proofs/wimble_estimator_held_slot.sv

# 107, caught by the ssb_sweep run, is not equivalent; the proof must fail on it
mutant_107_file := wimble_tracker_slots.sv
mutant_107_edits := "    merged_class   = (open_valid && !other_slot) ? open_class : '0;\n" "    merged_class   = '0;\n"
mutant_107_unit := wimble_tracker
mutant_107_parameters :=
mutant_107_sources :=

MUTANT_LIBS := $(KIT_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS)
mutant_liberty = $(subst ' ','$(comma) ',$(foreach lib,$(MUTANT_LIBS),'in/$(notdir $(lib))'))

.PHONY: mutant-proofs group-slot-check

# the proofs run side by side, each on its own threads
mutant-proofs: views
	$(MAKE) --no-print-directory -j $(words $(MUTANT_PROOFS)) --output-sync=target $(MUTANT_PROOFS:%=mutant-proof-%)

# the proof of 109 holds only while every testbench run keeps grp_slot as taken
mutant-proof-109: group-slot-check

group-slot-check:
	SIM="$(SIM)" PYTHON=$(PYTHON) OUT=$(MUTANT_DIR)/group_slot_check sh tests/mutant_proofs/run_group_slot_check.sh

mutant-proof-%: views
	rm -rf $(MUTANT_DIR)/$*
	mkdir -p $(MUTANT_DIR)/$*/rtl $(MUTANT_DIR)/$*/in/stages
	cp $(MUTANT_LIBS) $(MUTANT_DIR)/$*/in/

# mutated copy of the committed rtl
	cp $(RTL) $(mutant_$*_sources) $(MUTANT_DIR)/$*/rtl/
	$(PYTHON) scripts/replace_once.py $(MUTANT_DIR)/$*/rtl/$(mutant_$*_file) $(mutant_$*_edits)
	diff rtl/$(mutant_$*_file) $(MUTANT_DIR)/$*/rtl/$(mutant_$*_file) >$(MUTANT_DIR)/$*/mutant.diff; test $$? -eq 1

# reference from the committed rtl
	gatesyn ref --top $(mutant_$*_unit) $(foreach parameter,$(mutant_$*_parameters),-G $(parameter)) \
		$(foreach lib,$(MUTANT_LIBS),--lib $(lib)) --threads $(MUTANT_THREADS) \
		--findings $(MUTANT_DIR)/$*/ref_findings.txt -o $(MUTANT_DIR)/$*/in/ref.v $(RTL) $(mutant_$*_sources) \
		>$(MUTANT_DIR)/$*/ref.log 2>&1 || { tail -20 $(MUTANT_DIR)/$*/ref.log; exit 1; }

# mutated unit, synthesized with its stages as hints
	MUTANT_STAGES=$(MUTANT_DIR)/$*/in/stages \
	MUTANT_PARAMETERS="$(mutant_$*_parameters)" \
	SYNTH_THREADS=$(MUTANT_THREADS) \
	SYNTH_SLOW_LIB=$(KIT_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib \
	SYNTH_MACRO_LIBS="$(SRAM_LIBS)" \
	SYNTH_TECH_LEF=$(PLATFORM_LEF)/sky130_fd_sc_hd.tlef \
	SYNTH_CELL_LEF=$(PLATFORM_LEF)/sky130_fd_sc_hd_merged.lef \
	SYNTH_MACRO_LEFS="$(SRAM_LEFS)" \
	SYNTH_TOP=$(mutant_$*_unit) \
	SYNTH_RTL="$(addprefix $(MUTANT_DIR)/$*/rtl/,$(notdir $(RTL) $(mutant_$*_sources)))" \
	SYNTH_NETLIST=$(MUTANT_DIR)/$*/in/mutant.v \
	gatesyn tools/mutant_synth.tcl >$(MUTANT_DIR)/$*/synth.log 2>&1 || { tail -20 $(MUTANT_DIR)/$*/synth.log; exit 1; }

# eqcheck refuses a path through a link and inputs in its own folder; only exit 0 is a proof
	sed -e 's|@TOP@|$(mutant_$*_unit)|g' -e "s|@LIBERTY@|$(mutant_liberty)|" \
		-e 's|@THREADS@|$(MUTANT_THREADS)|' -e 's|@BUDGET@|$(MUTANT_BUDGET)|' tools/mutant_job.yaml >$(MUTANT_DIR)/$*/proof.yaml
	@cd $$(readlink -f $(MUTANT_DIR)/$*) && start=$$(date +%s) && \
	{ eqcheck --config proof.yaml >proof.out 2>&1; status=$$?; } ; \
	grep -h 'Verdict' proof.out | cut -c1-600; \
	echo "mutant $*: exit $$status after $$(( $$(date +%s) - start )) s"; \
	case $$status in \
	0) ;; \
	1) echo "mutant $*: not equivalent, see $(MUTANT_DIR)/$*/proof.log and proof.vcd"; exit 1 ;; \
	2) echo "mutant $*: no answer, see $(MUTANT_DIR)/$*/proof.out"; exit 1 ;; \
	*) tail -5 proof.out; echo "mutant $*: the check could not run"; exit 1 ;; \
	esac
