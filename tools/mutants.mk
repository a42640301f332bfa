# MUTANT PROOFS
# eqcheck takes no word-level candidate, so the mutated copy of the RTL is written as generic
# gates after bit blasting. The gates are proved against the reference of the mutated copy,
# then against the reference of the original RTL, and only exit 0 of both passes.
MUTANT_DIR = $(BUILD)/$(DESIGN)/mutants
MUTANT_BUDGET_S ?= 1200
MUTANT_LIB_FLAGS = $(addprefix --lib ,$(SLOW_LIBS))
MUTANT_ORIGINAL = $(MUTANT_DIR)/original/reference.v

$(MUTANT_ORIGINAL): $(call stamps,$(RTL_FILES)) $(SYNTH_DIR)/num_pipes.txt $(SYNTH_DIR)/rtl_files.txt
	mkdir -p $(dir $@)
	$(PIN) gatesyn ref --top sbr_top -G NUM_PIPES=$(NUM_PIPES) $(MUTANT_LIB_FLAGS) \
	  --findings $(dir $@)findings.txt -o $@ $(RTL_FILES) > $(dir $@)reference.log 2>&1 \
	  || { tail -n 20 $(dir $@)reference.log; exit 1; }

# Mutated copy
$(MUTANT_DIR)/%/patched: tests/mutants/%.patch $(call stamps,$(RTL_FILES))
	rm -rf $(MUTANT_DIR)/$*
	mkdir -p $(MUTANT_DIR)/$*/rtl
	cp $(RTL_FILES) $(MUTANT_DIR)/$*/rtl/
	patch -p1 --no-backup-if-mismatch -d $(MUTANT_DIR)/$* < $<
	touch $@

$(MUTANT_DIR)/%/reference.v: $(MUTANT_DIR)/%/patched
	cd $(MUTANT_DIR)/$* && $(PIN) gatesyn ref --top sbr_top -G NUM_PIPES=$(NUM_PIPES) $(MUTANT_LIB_FLAGS) \
	  --findings findings.txt -o reference.v $(RTL_FILES) > reference.log 2>&1 \
	  || { tail -n 20 reference.log; exit 1; }

$(MUTANT_DIR)/%/mutant.gates.v: $(MUTANT_DIR)/%/patched
	cd $(MUTANT_DIR)/$* && $(PIN) gatesyn --top sbr_top -G NUM_PIPES=$(NUM_PIPES) $(MUTANT_LIB_FLAGS) \
	  --same-polarity --registers keep --threads $(TOOL_THREADS) \
	  --dump blast=mutant.gates.v --stop-after blast $(RTL_FILES) > gates.log 2>&1 \
	  || { tail -n 20 gates.log; exit 1; }

# $(call mutant_job,GOLDEN,CANDIDATE,NAME) writes NAME.yaml in MUTANT_DIR.
mutant_job = printf '%s\n' \
  "input_paths:" \
  "  - ['$(1)', '$(1).boxes']" \
  "  - ['$(2)', '$(1).boxes']" \
  "verilog_design1_top: sbr_top" \
  "verilog_design2_top: sbr_top" \
  "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(SLOW_LIBS)))]" \
  "mode: replace" \
  "golden_x: free" \
  "coarse_cells: true" \
  "fine_cells: both" \
  "clock: [clk_core, hclk]" \
  "control_rule: off" \
  "constants: {scan_en: 0, test_mode: 0}" \
  "reset: {rst_core_n: 0, hresetn: 0}" \
  "reset_cycles: 4" \
  "report_json: $(3).json" \
  "log_file: $(3).log" \
  "trace_vcd: $(3).vcd" \
  "threads: $(TOOL_THREADS)" \
  "budget_wall_s: $(MUTANT_BUDGET_S)" > $(MUTANT_DIR)/$(3).yaml

# $(call mutant_check,NAME) runs NAME.yaml and keeps its exit status in NAME.status.
mutant_check = cd -P $(MUTANT_DIR) && { /usr/bin/time -f '%e s wall' -o $(1).time \
  $(PIN) eqcheck --config $(1).yaml > $(1).out 2>&1; echo $$? > $(1).status; }; \
  grep 'Verdict' $(1).log || tail -n 20 $(1).out; tail -n 1 $(1).time; echo "$(1): exit $$(cat $(1).status)"

# $(call mutant_status,NAME) is the exit status that NAME.yaml left.
mutant_status = $$(cat $(MUTANT_DIR)/$(1).status)

mutant-proof-%: $(MUTANT_ORIGINAL) $(MUTANT_DIR)/%/reference.v $(MUTANT_DIR)/%/mutant.gates.v
	$(call mutant_job,$*/reference.v,$*/mutant.gates.v,$*_gates)
	$(call mutant_check,$*_gates)
	$(call mutant_job,original/reference.v,$*/mutant.gates.v,$*_proof)
	$(call mutant_check,$*_proof)
	test "$(call mutant_status,$*_gates)" = 0 && test "$(call mutant_status,$*_proof)" = 0

# The bench catches this mutant. No answer or a refused job shows nothing, so only exit 1 passes.
MUTANT_CAUGHT = ahb_window_error_outside_window

mutant-proof-fails: $(MUTANT_ORIGINAL) $(MUTANT_DIR)/$(MUTANT_CAUGHT)/reference.v $(MUTANT_DIR)/$(MUTANT_CAUGHT)/mutant.gates.v
	$(call mutant_job,$(MUTANT_CAUGHT)/reference.v,$(MUTANT_CAUGHT)/mutant.gates.v,$(MUTANT_CAUGHT)_gates)
	$(call mutant_check,$(MUTANT_CAUGHT)_gates)
	$(call mutant_job,original/reference.v,$(MUTANT_CAUGHT)/mutant.gates.v,$(MUTANT_CAUGHT)_proof)
	$(call mutant_check,$(MUTANT_CAUGHT)_proof)
	test "$(call mutant_status,$(MUTANT_CAUGHT)_gates)" = 0 && test "$(call mutant_status,$(MUTANT_CAUGHT)_proof)" = 1

# UNIT PROOFS
# A mutant can also be proved on the unit that holds it, with the unit's inputs free. A pass there
# holds in every pipeline of both designs, and the search is far smaller. The patches leave
# MUTATED at 1 by default in the unit, so the unit alone is the mutant.
UNIT_params_zero_steps_unflagged = sbr_rate_params
UNIT_spread_full_ignores_stream_one = sbr_spread
UNIT_FILES_sbr_rate_params = rtl/sbr_pkg.sv rtl/sbr_clock_gate.sv rtl/sbr_rate_params.sv
UNIT_FILES_sbr_spread = rtl/sbr_pkg.sv rtl/sbr_clock_gate.sv rtl/sbr_spread.sv
UNIT_CLOCK_sbr_rate_params = clk_core
UNIT_CLOCK_sbr_spread = clk_quarter

# $(call unit_job,UNIT,GOLDEN,CANDIDATE,NAME) writes NAME.yaml in MUTANT_DIR.
unit_job = printf '%s\n' \
  "input_paths:" \
  "  - ['$(2)', '$(2).boxes']" \
  "  - ['$(3)', '$(2).boxes']" \
  "verilog_design1_top: $(1)" \
  "verilog_design2_top: $(1)" \
  "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(SLOW_LIBS)))]" \
  "mode: replace" \
  "golden_x: free" \
  "coarse_cells: true" \
  "fine_cells: both" \
  "clock: [$(UNIT_CLOCK_$(1))]" \
  "constants: {scan_en: 0}" \
  "reset: {rst_n: 0}" \
  "reset_cycles: 4" \
  "report_json: $(4).json" \
  "log_file: $(4).log" \
  "trace_vcd: $(4).vcd" \
  "threads: $(TOOL_THREADS)" \
  "budget_wall_s: $(MUTANT_BUDGET_S)" > $(MUTANT_DIR)/$(4).yaml

# $(call unit_proof,NAME,STATUS) proves the unit of NAME and passes when the proof exits with STATUS.
define unit_proof
	$(if $(UNIT_$(1)),,$(error no unit is named for $(1)))
	mkdir -p $(MUTANT_DIR)/unit_$(UNIT_$(1))
	$(PIN) gatesyn ref --top $(UNIT_$(1)) $(MUTANT_LIB_FLAGS) -o $(MUTANT_DIR)/unit_$(UNIT_$(1))/reference.v \
	  $(UNIT_FILES_$(UNIT_$(1))) > $(MUTANT_DIR)/unit_$(UNIT_$(1))/reference.log 2>&1 \
	  || { tail -n 20 $(MUTANT_DIR)/unit_$(UNIT_$(1))/reference.log; exit 1; }
	cd $(MUTANT_DIR)/$(1) && $(PIN) gatesyn ref --top $(UNIT_$(1)) $(MUTANT_LIB_FLAGS) -o unit_reference.v \
	  $(UNIT_FILES_$(UNIT_$(1))) > unit_reference.log 2>&1 || { tail -n 20 unit_reference.log; exit 1; }
	cd $(MUTANT_DIR)/$(1) && $(PIN) gatesyn --top $(UNIT_$(1)) $(MUTANT_LIB_FLAGS) --same-polarity --registers keep \
	  --dump blast=unit.gates.v --stop-after blast $(UNIT_FILES_$(UNIT_$(1))) > unit_gates.log 2>&1 \
	  || { tail -n 20 unit_gates.log; exit 1; }
	$(call unit_job,$(UNIT_$(1)),$(1)/unit_reference.v,$(1)/unit.gates.v,$(1)_unit_gates)
	$(call mutant_check,$(1)_unit_gates)
	$(call unit_job,$(UNIT_$(1)),unit_$(UNIT_$(1))/reference.v,$(1)/unit.gates.v,$(1)_unit_proof)
	$(call mutant_check,$(1)_unit_proof)
	test "$(call mutant_status,$(1)_unit_gates)" = 0 && test "$(call mutant_status,$(1)_unit_proof)" = $(2)
endef

mutant-unit-proof-%: $(MUTANT_DIR)/%/patched
	$(call unit_proof,$*,0)

# Caught by the bench: steps_below_data inverted, which changes the systematic length.
UNIT_CAUGHT = params_minimum_carry_inverted
UNIT_params_minimum_carry_inverted = sbr_rate_params

mutant-unit-proof-fails: $(MUTANT_DIR)/$(UNIT_CAUGHT)/patched
	$(call unit_proof,$(UNIT_CAUGHT),1)

.PRECIOUS: $(MUTANT_DIR)/%/patched $(MUTANT_DIR)/%/reference.v $(MUTANT_DIR)/%/mutant.gates.v
.PHONY: mutant-proof-fails mutant-unit-proof-fails
