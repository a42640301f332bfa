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

# Bank gate clones of the tree stage (sbr3) are merged back into their gates, once each clone is
# shown to be its gate's cell with inputs from the same nets through buffers. Left in, they have no
# partner in the reference, and the search ended without an answer after 1,553 s on the first
# sbr3 layout. The merged copy was proved in about a minute. sbr has no clones.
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

# $(call final_equiv_job,NETLIST,NAME[,REFERENCE]) writes NAME.yaml, which proves NETLIST of the
# folder below against REFERENCE there (reference.v by default).
final_equiv_job = printf '%s\n' \
  "input_paths:" \
  "  - ['final_equiv/$(or $(3),reference.v)', 'final_equiv/$(or $(3),reference.v).boxes']" \
  "  - ['final_equiv/$(1)', 'final_equiv/$(or $(3),reference.v).boxes']" \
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

# RELEASED REFERENCE OF AN ECO
# The ECO netlist against the released RTL must differ exactly at the registers that the ECO
# changes: the 24 can_tag registers and ahb_hrdata[4]. The whole proof stops at its first
# difference, so a sweep that pairs registers by name lists every point that differs. The same
# sweep against the patched RTL, which the whole proof shows equal, marks the points that differ
# only through the pairing, and those are set apart.
ifdef ECO_BASE
ECO_BASE_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(ECO_BASE).json"))["files"]))')
ECO_CHANGED_POINTS = eco/$(DESIGN)/changed_points.txt

$(FINAL_EQUIV_DIR)/released.v: $(call stamps,$(ECO_BASE_RTL))
	mkdir -p $(FINAL_EQUIV_DIR)
	$(PIN) gatesyn ref --top sbr_top -G NUM_PIPES=$(NUM_PIPES) $(addprefix --lib ,$(SLOW_LIBS)) \
	  --remove-port scan_out --findings $(FINAL_EQUIV_DIR)/released_findings.txt -o $@ $(ECO_BASE_RTL) \
	  > $(FINAL_EQUIV_DIR)/released.log 2>&1 || { tail -n 20 $(FINAL_EQUIV_DIR)/released.log; exit 1; }

# $(call sweep_job,REFERENCE,NAME) writes NAME.yaml, which sweeps merged.v against REFERENCE.
sweep_job = printf '%s\n' \
  "input_paths:" \
  "  - ['final_equiv/$(1)', 'final_equiv/$(1).boxes']" \
  "  - ['final_equiv/merged.v', 'final_equiv/$(1).boxes']" \
  "verilog_design1_top: sbr_top" \
  "verilog_design2_top: sbr_top" \
  "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(SLOW_LIBS)))]" \
  "mode: replace" \
  "registers: paired" \
  "search: points" \
  "golden_x: free" \
  "coarse_cells: true" \
  "clock: [clk_core, hclk]" \
  "control_rule: off" \
  "constants: {scan_en: 0, test_mode: 0}" \
  "reset: {rst_core_n: 0, hresetn: 0}" \
  "reset_cycles: 4" \
  "report_json: $(2).json" \
  "log_file: $(2).log" \
  "threads: $(TOOL_THREADS)" \
  "budget_wall_s: 1800" > $(EQUIV_DIR)/$(2).yaml

# A sweep that lists points ends with exit 2 and its list, and any other end fails.
run_sweep = cd $(realpath $(EQUIV_DIR)) && $(PIN) eqcheck --config $(1).yaml > $(1).out 2>&1; \
  status=$$?; grep 'Verdict' $(1).log || tail -n 20 $(1).out; \
  if [ $$status -ne 2 ] || ! grep -q 'points-left' $(1).json; then echo "$(1): exit $$status without a list of points"; exit 1; fi

equiv-released: $(FINAL_EQUIV_DIR)/released.v $(FINAL_REFERENCE) $(FINAL_EQUIV_DIR)/merged.v $(ECO_CHANGED_POINTS)
	$(call sweep_job,released.v,sweep_released)
	$(call run_sweep,sweep_released)
	$(call sweep_job,reference.v,sweep_patched)
	$(call run_sweep,sweep_patched)
	python3 -B tools/equiv_points.py $(EQUIV_DIR)/sweep_released.json $(FINAL_EQUIV_DIR)/released.v \
	  $(EQUIV_DIR)/sweep_patched.json $(FINAL_REFERENCE) --expect $(ECO_CHANGED_POINTS) --out $(EQUIV_DIR)/sweep_points.txt

# The comparison must fail on a list of changed points without ahb_hrdata[4].
equiv-released-fails: $(ECO_CHANGED_POINTS)
	$(call require,$(EQUIV_DIR)/sweep_released.json $(EQUIV_DIR)/sweep_patched.json)
	grep -v 'ahb_hrdata' $(ECO_CHANGED_POINTS) > $(EQUIV_DIR)/changed_points_short.txt
	if python3 -B tools/equiv_points.py $(EQUIV_DIR)/sweep_released.json $(FINAL_EQUIV_DIR)/released.v \
	  $(EQUIV_DIR)/sweep_patched.json $(FINAL_REFERENCE) --expect $(EQUIV_DIR)/changed_points_short.txt \
	  --out $(EQUIV_DIR)/sweep_points_short.txt > $(EQUIV_DIR)/changed_points_short.log; then \
	  echo "the points passed a list without ahb_hrdata[4]"; exit 1; fi
	grep 'differs, not expected: u_ahb.ahb_hrdata\[4\]' $(EQUIV_DIR)/changed_points_short.log
endif

.PHONY: equiv-released equiv-released-fails
