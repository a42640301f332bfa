# ROUTED NETLIST EQUIVALENCE
# The routed netlist is proved against a reference written from the RTL without scan_out,
# because the RTL ties scan_out low and the netlist drives it from the chain ends.
# Both take scan_en and test_mode at 0, and an x of the RTL matches nothing extra (golden_x: free).
# The router's netlist holds no fill or decap cells.
FINAL_NETLIST = $(EQUIV_DIR)/layout/final.v
FINAL_EQUIV_DIR = $(EQUIV_DIR)/final_equiv
FINAL_REFERENCE = $(FINAL_EQUIV_DIR)/reference.v
DAMAGED_REGISTER = gen_pipe[0].u_pipe.u_gather.drain_request[0]

$(FINAL_REFERENCE): $(call stamps,$(RTL_FILES)) $(SYNTH_DIR)/num_pipes.txt $(SYNTH_DIR)/rtl_files.txt
	mkdir -p $(FINAL_EQUIV_DIR)
	$(PIN) gatesyn ref --top sbr_top -G NUM_PIPES=$(NUM_PIPES) $(addprefix --lib ,$(SLOW_LIBS)) \
	  --remove-port scan_out --findings $(FINAL_EQUIV_DIR)/reference_findings.txt -o $@ $(RTL_FILES) \
	  > $(FINAL_EQUIV_DIR)/reference.log 2>&1 || { tail -n 20 $(FINAL_EQUIV_DIR)/reference.log; exit 1; }

# The scan_out port becomes a wire of the copy, so the chain ends stay as loads.
$(FINAL_EQUIV_DIR)/final.v: $(FINAL_NETLIST)
	mkdir -p $(FINAL_EQUIV_DIR)
	perl -0p -e 's{^(module\s+sbr_top\s*\()([^;]*?)\);}{$$1 . join(",", grep { !/^\s*scan_out\s*$$/ } split(/,/, $$2)) . ");"}me' \
	  -e '  or die "no sbr_top header\n";' \
	  -e 's{^\s*output\s+(\[\d+:\d+\]\s*)?scan_out\s*;}{ wire $$1scan_out;}m or die "no scan_out output\n";' \
	  $< > $@.partial
	mv $@.partial $@

# Bank gate clones of the tree stage are merged back into their gates, once each clone is
# shown to be its gate's cell with inputs from the same nets through buffers. Left in, they have no
# partner in the reference, and the search ended without an answer after 1,553 s on the first
# sbr3 layout. The merged copy was proved in about a minute.
$(FINAL_EQUIV_DIR)/merged.v: $(FINAL_EQUIV_DIR)/final.v $(call stamps,scripts/merge_gate_clones.py)
	python3 -B scripts/merge_gate_clones.py $< --out $@.partial
	mv $@.partial $@

# The damaged copy has an inverter between the D pin of one gather register and its net.
$(FINAL_EQUIV_DIR)/damaged.v: $(FINAL_EQUIV_DIR)/merged.v
	REGISTER='$(DAMAGED_REGISTER)' perl -0p \
	  -e 's{(\\\Q$$ENV{REGISTER}\E\S*\s*\([^;]*?\.D\()\s*([^()]+?)\s*\)}{$$1damaged_d)} or die "no D pin on $$ENV{REGISTER}\n";' \
	  -e 'my $$net = $$2;' \
	  -e 's{\n wire }{\n wire damaged_d;\n wire };' \
	  -e 's{\nendmodule}{\n sg13g2_inv_1 damaged_inverter (.A($$net), .Y(damaged_d));\nendmodule};' \
	  $< > $@.partial
	grep -q 'damaged_inverter (.A(' $@.partial
	mv $@.partial $@

# $(call final_equiv_job,NETLIST,NAME) writes NAME.yaml, which proves NETLIST of the folder below.
final_equiv_job = printf '%s\n' \
  "input_paths:" \
  "  - ['final_equiv/reference.v', 'final_equiv/reference.v.boxes']" \
  "  - ['final_equiv/$(1)', 'final_equiv/reference.v.boxes']" \
  "verilog_design1_top: sbr_top" \
  "verilog_design2_top: sbr_top" \
  "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(SLOW_LIBS)))]" \
  "mode: replace" \
  "golden_x: free" \
  "coarse_cells: true" \
  "clock: [clk_core, hclk]" \
  "control_rule: off" \
  "constants: {scan_en: 0, test_mode: 0}" \
  "reset: {rst_core_n: 0, hresetn: 0}" \
  "reset_cycles: 4" \
  "hints: [synth/stages]" \
  "report_json: $(2).json" \
  "log_file: $(2).log" \
  "threads: $(TOOL_THREADS)" \
  "budget_wall_s: 1800" > $(EQUIV_DIR)/$(2).yaml

equiv-final: $(FINAL_REFERENCE) $(FINAL_EQUIV_DIR)/merged.v
	$(call final_equiv_job,merged.v,equiv_final)
	cd $(realpath $(EQUIV_DIR)) && $(PIN) eqcheck --config equiv_final.yaml > equiv_final.out 2>&1; \
	  status=$$?; grep 'Verdict' equiv_final.log || tail -n 20 equiv_final.out; \
	  echo "equivalence of the routed netlist: exit $$status"; exit $$status

# Only a verdict of not equivalent counts, because no answer or a refused job shows nothing.
equiv-final-fails: $(FINAL_REFERENCE) $(FINAL_EQUIV_DIR)/damaged.v
	$(call final_equiv_job,damaged.v,equiv_damaged)
	cd $(realpath $(EQUIV_DIR)) && $(PIN) eqcheck --config equiv_damaged.yaml > equiv_damaged.out 2>&1; \
	  status=$$?; grep 'Verdict' equiv_damaged.log || tail -n 20 equiv_damaged.out; \
	  if [ $$status -ne 1 ]; then echo "damaged netlist: exit $$status, not 1 (not equivalent)"; exit 1; fi

.PHONY: equiv-final equiv-final-fails

# EARLIER RTL
# A change that must leave every register and port as it was (operand isolation) is proved by
# synthesizing the RTL of an earlier commit and proving that netlist against the reference of
# the current RTL, with the same job as the synthesized netlist's.
RTL_BEFORE ?= c9e2d3b
BEFORE_DIR = $(EQUIV_DIR)/before
BEFORE_RTL_FILES = $(addprefix $(BEFORE_DIR)/src/,$(RTL_FILES))

$(BEFORE_DIR)/synth/synth.v: $(call stamps,tools/synth.tcl $(FUNC_SDC))
	rm -rf $(BEFORE_DIR)
	mkdir -p $(BEFORE_DIR)/src $(BEFORE_DIR)/synth
	git archive $(RTL_BEFORE) rtl | tar -x -C $(BEFORE_DIR)/src
	$(PIN) gatesyn --run-record $(BEFORE_DIR)/synth/run.json tools/synth.tcl \
	  $(NUM_PIPES) $(BEFORE_DIR)/synth $(FUNC_SDC) $(BEFORE_RTL_FILES) > $(BEFORE_DIR)/synth/synth.log 2>&1 \
	  || { tail -n 40 $(BEFORE_DIR)/synth/synth.log; exit 1; }

equiv-before: $(EQUIV_JOB) $(BEFORE_DIR)/synth/synth.v
	sed -e 's|synth/synth.v|before/synth/synth.v|; s|hints: \[synth/stages\]|hints: [before/synth/stages]|' \
	  -e 's|equiv.json|equiv_before.json|; s|equiv.log|equiv_before.log|' $(EQUIV_JOB) > $(EQUIV_DIR)/equiv_before.yaml
	grep -q "before/synth/synth.v" $(EQUIV_DIR)/equiv_before.yaml
	cd $(realpath $(EQUIV_DIR)) && $(PIN) eqcheck --config equiv_before.yaml > equiv_before.out 2>&1; \
	  status=$$?; grep 'Verdict' equiv_before.log || tail -n 20 equiv_before.out; \
	  echo "equivalence of the RTL of $(RTL_BEFORE) with the current RTL: exit $$status"; exit $$status

.PHONY: equiv-before
