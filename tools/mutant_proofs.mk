MUTANT_DIR ?= build/mutant_proofs
MUTANT_BUDGET ?= 3600
MUTANT_THREADS ?= 4
MUTANT_PROOFS ?= 9 9_framed 108 11 11_loaded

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

# 9 on the slot queue with the head's frame shown only while the head is valid: the tracker reads the
# frame only in its TRACE state, between taking a valid head and releasing it
mutant_9_framed_file := wimble_tracker_slots.sv
mutant_9_framed_edits := $(mutant_9_edits)
mutant_9_framed_unit := wimble_tracker_slots_framed
mutant_9_framed_parameters :=
mutant_9_framed_sources := tests/mutant_proofs/wimble_tracker_slots_framed.sv
# the slot queue has no scan enable to hold
mutant_9_framed_constants := none

# 9 at the slot queue's own ports, where the head's frame shows in every cycle, is not equivalent; the
# proof must fail on it
mutant_9_unmasked_file := wimble_tracker_slots.sv
mutant_9_unmasked_edits := $(mutant_9_edits)
mutant_9_unmasked_unit := wimble_tracker_slots
mutant_9_unmasked_parameters :=
mutant_9_unmasked_sources :=
mutant_9_unmasked_constants := none

# group_slot, mutant 109 of the draw on release 1.2's RTL: group_slot is loaded in every cycle, which matters only if grp_slot changes while a group is held;
# the covariance array holds it then, as the group slot check asserts in every testbench run, so the
# proof takes the estimator behind a register that holds grp_slot over the same window. eqcheck takes
# no assumption on an input, and where grp_slot holds the register passes it through unchanged.
mutant_group_slot_file := wimble_estimator.sv
mutant_group_slot_edits := "      group_slot <= grp_slot;\n" "" \
	"  // symbol level, from the held group in group order\n" "  always_ff @(posedge clk) begin\n    group_slot <= grp_slot;\n  end\n\n  // symbol level, from the held group in group order\n"
mutant_group_slot_unit := wimble_estimator_held_slot
mutant_group_slot_parameters := PAIRS=$(PAIRS)
mutant_group_slot_sources := tests/mutant_proofs/wimble_estimator_held_slot.sv

# the same edit on group_symbol, which the register does not hold, is not equivalent; the proof must fail
mutant_group_slot_symbol_file := wimble_estimator.sv
mutant_group_slot_symbol_edits := "      group_symbol <= grp_symbol;\n" "" \
	"  // symbol level, from the held group in group order\n" "  always_ff @(posedge clk) begin\n    group_symbol <= grp_symbol;\n  end\n\n  // symbol level, from the held group in group order\n"
mutant_group_slot_symbol_unit := wimble_estimator_held_slot
mutant_group_slot_symbol_parameters := PAIRS=$(PAIRS)
mutant_group_slot_symbol_sources := tests/mutant_proofs/wimble_estimator_held_slot.sv

# 108 (106 in the draw on the RTL of commit 4517707): a slot opened by a symbol of another slot takes the
# old slot's classes in place of zeros, but not their presence bits. The tracker reads a class only with its
# presence bit, so the proof takes the slot queue with each class shown only where its symbol is present;
# on the whole tracker the equivalence checker ended with no answer after 2,264 s
mutant_108_file := wimble_tracker_slots.sv
mutant_108_edits := "    merged_class   = (open_valid && !other_slot) ? open_class : '0;\n" "    merged_class   = open_valid ? open_class : '0;\n"
mutant_108_unit := wimble_tracker_slots_present
mutant_108_parameters :=
mutant_108_sources := tests/mutant_proofs/wimble_tracker_slots_present.sv
# the slot queue has no scan enable to hold
mutant_108_constants := none

# the same edit on the presence bits is not equivalent; the proof must fail on it
mutant_108_present_file := wimble_tracker_slots.sv
mutant_108_present_edits := "    merged_present = (open_valid && !other_slot) ? open_present : '0;\n" "    merged_present = open_valid ? open_present : '0;\n"
mutant_108_present_unit := wimble_tracker_slots_present
mutant_108_present_parameters :=
mutant_108_present_sources := tests/mutant_proofs/wimble_tracker_slots_present.sv
mutant_108_present_constants := none

# 91, caught by the tracker run (107 in the draw on release 1.2's RTL), is not equivalent; the proof must fail on it
mutant_91_file := wimble_tracker_slots.sv
mutant_91_edits := "    merged_class   = (open_valid && !other_slot) ? open_class : '0;\n" "    merged_class   = '0;\n"
mutant_91_unit := wimble_tracker
mutant_91_parameters :=
mutant_91_sources :=

# 11: the map's bank select keeps its value through a reset. The select's write enable is still
# reset, so the accesses that a stale select adds in reset and at the first edge after it are reads,
# whose data reach no output: the register unit takes rd_data only with rd_done, and every rd_done
# follows a read issued after the reset, which loads the macro's output anew. The proof takes the
# map with its read data shown only with rd_done, and a two-word memory model in place of each SRAM
# wrapper and its macro, since the checker compares macros as black boxes at their pins
mutant_11_file := wimble_map.sv
mutant_11_edits := "        bank_cs[bank] <= 1'b0;\n" ""
mutant_11_unit := wimble_map_observed
mutant_11_parameters :=
mutant_11_rtl := rtl/wimble_map.sv
mutant_11_sources := tests/mutant_proofs/wimble_map_observed.sv tests/mutant_proofs/wimble_sram_512x32_model.sv
# the map reads scan_en only at the wrappers' test pins, which the model leaves out
mutant_11_constants := none

# the same select without its reset as a register with no reset at all, which loads its input in reset
mutant_11_loaded_file := wimble_map.sv
mutant_11_loaded_edits := "        bank_cs[bank] <= 1'b0;\n" "" \
	"        bank_cs[bank] <= write_select | read_select;\n" "" \
	"    always_ff @(posedge clk) begin\n      if (write_select) begin\n" \
	"    always_ff @(posedge clk) begin\n      bank_cs[bank] <= write_select | read_select;\n    end\n\n    always_ff @(posedge clk) begin\n      if (write_select) begin\n"
mutant_11_loaded_unit := wimble_map_observed
mutant_11_loaded_parameters :=
mutant_11_loaded_rtl := rtl/wimble_map.sv
mutant_11_loaded_sources := $(mutant_11_sources)
mutant_11_loaded_constants := none

# mutant 11 at the map's own ports, where rd_data shows in every cycle: the stale reads change it until
# the next read, so the proof must fail on it
mutant_11_unmasked_file := wimble_map.sv
mutant_11_unmasked_edits := $(mutant_11_edits)
mutant_11_unmasked_unit := wimble_map
mutant_11_unmasked_parameters :=
mutant_11_unmasked_rtl := rtl/wimble_map.sv
mutant_11_unmasked_sources := tests/mutant_proofs/wimble_sram_512x32_model.sv
mutant_11_unmasked_constants := none

# the select and its write enable both kept through a reset let a write that the reset cut short
# complete; not equivalent, so the proof must fail on it
mutant_11_write_file := wimble_map.sv
mutant_11_write_edits := "        bank_cs[bank] <= 1'b0;\n        bank_we[bank] <= 1'b0;\n" ""
mutant_11_write_unit := wimble_map_observed
mutant_11_write_parameters :=
mutant_11_write_rtl := rtl/wimble_map.sv
mutant_11_write_sources := $(mutant_11_sources)
mutant_11_write_constants := none

# the RTL that a proof reads: all of it, unless a mutant names its own files
mutant_rtl = $(or $(mutant_$*_rtl),$(RTL))

# inputs held constant in each proof: scan_en at 0, unless a mutant names others or none
mutant_constants = $(if $(filter none,$(mutant_$*_constants)),,$(or $(mutant_$*_constants),scan_en: 0))

MUTANT_LIBS := $(KIT_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS)
mutant_liberty = $(subst ' ','$(comma) ',$(foreach lib,$(MUTANT_LIBS),'in/$(notdir $(lib))'))

.PHONY: mutant-proofs group-slot-check

# the proofs run side by side, each on its own threads
mutant-proofs: views
	$(MAKE) --no-print-directory -j $(words $(MUTANT_PROOFS)) --output-sync=target $(MUTANT_PROOFS:%=mutant-proof-%)

# the group_slot proof holds only while every testbench run keeps grp_slot as taken
mutant-proof-group_slot: group-slot-check

group-slot-check:
	SIM="$(SIM)" PYTHON=$(PYTHON) OUT=$(MUTANT_DIR)/group_slot_check sh tests/mutant_proofs/run_group_slot_check.sh

mutant-proof-%: views
	rm -rf $(MUTANT_DIR)/$*
	mkdir -p $(MUTANT_DIR)/$*/rtl $(MUTANT_DIR)/$*/in/stages
	cp $(MUTANT_LIBS) $(MUTANT_DIR)/$*/in/

# mutated copy of the committed rtl
	cp $(mutant_rtl) $(mutant_$*_sources) $(MUTANT_DIR)/$*/rtl/
	$(PYTHON) scripts/replace_once.py $(MUTANT_DIR)/$*/rtl/$(mutant_$*_file) $(mutant_$*_edits)
	diff rtl/$(mutant_$*_file) $(MUTANT_DIR)/$*/rtl/$(mutant_$*_file) >$(MUTANT_DIR)/$*/mutant.diff; test $$? -eq 1

# reference from the committed rtl
	gatesyn ref --top $(mutant_$*_unit) $(foreach parameter,$(mutant_$*_parameters),-G $(parameter)) \
		$(foreach lib,$(MUTANT_LIBS),--lib $(lib)) --threads $(MUTANT_THREADS) \
		--findings $(MUTANT_DIR)/$*/ref_findings.txt -o $(MUTANT_DIR)/$*/in/ref.v $(mutant_rtl) $(mutant_$*_sources) \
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
	SYNTH_RTL="$(addprefix $(MUTANT_DIR)/$*/rtl/,$(notdir $(mutant_rtl) $(mutant_$*_sources)))" \
	SYNTH_NETLIST=$(MUTANT_DIR)/$*/in/mutant.v \
	gatesyn tools/mutant_synth.tcl >$(MUTANT_DIR)/$*/synth.log 2>&1 || { tail -20 $(MUTANT_DIR)/$*/synth.log; exit 1; }

# eqcheck refuses a path through a link and inputs in its own folder; only exit 0 is a proof
	sed -e 's|@TOP@|$(mutant_$*_unit)|g' -e "s|@LIBERTY@|$(mutant_liberty)|" \
		-e 's|@THREADS@|$(MUTANT_THREADS)|' -e 's|@BUDGET@|$(MUTANT_BUDGET)|' -e 's|@CONSTANTS@|$(mutant_constants)|' \
		tools/mutant_job.yaml >$(MUTANT_DIR)/$*/proof.yaml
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
