# SETTINGS
BUILD ?= build
TOOL_CPUS ?= 0-7
TOOL_THREADS ?= 8
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
FUNC_SDC ?= constraints/sbr_func.sdc
KIT_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SLOW_LIBS = $(KIT_LIB)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT_LIB)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
  $(KIT_LIB)/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib
PIN = taskset -c $(TOOL_CPUS)
empty :=
space := $(empty) $(empty)
comma := ,

# SYNTHESIS
SYNTH_DIR = $(BUILD)/$(DESIGN)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/synth.v
SYNTH_SDC = $(SYNTH_DIR)/synth.sdc

# The pipeline count and the file list are kept in files so that changing either rebuilds the netlist.
$(SYNTH_DIR)/num_pipes.txt: FORCE
	+$(call refresh,echo $(NUM_PIPES),$@)

$(SYNTH_DIR)/rtl_files.txt: FORCE
	+$(call refresh,echo $(RTL_FILES),$@)

$(SYNTH_NETLIST): $(call stamps,tools/synth.tcl $(RTL_FILES) $(FUNC_SDC)) $(SYNTH_DIR)/num_pipes.txt $(SYNTH_DIR)/rtl_files.txt
	mkdir -p $(SYNTH_DIR)
	$(PIN) gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl \
	  $(NUM_PIPES) $(SYNTH_DIR) $(FUNC_SDC) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 40 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(SYNTH_DIR)/synth.log

# Standard cells, with buffers and tie cells counted apart. Macros are left out.
$(SYNTH_DIR)/counts.txt: $(SYNTH_NETLIST)
	awk '$$1 ~ /^sg13g2_/ { n[$$1]++ } \
	  END { for (c in n) { all += n[c]; if (c ~ /_buf_|_tie/) spare += n[c] } \
	  if (!all) exit 1; print "cells", all; print "buffers_and_ties", spare; print "logic_cells", all - spare }' \
	  $< > $@
	cat $@

# PLACE AND ROUTE
# The layout scripts under flow/ take OpenROAD's commands and run as $(PNR) SCRIPT.
PNR = $(PIN) laypnr -exit

# SIMULATION
# Four-state runs of the testbench, as $(SIM) -f FILES.f --top TOP --seed N.
SIM = poppy sim

# EQUIVALENCE
# The checker refuses paths through links and inputs in its working folder,
# so it runs in the real build folder with the netlists one level below.
# An x of the RTL matches nothing extra (golden_x: free), so a value that the RTL
# leaves undefined and the netlist fixes shows as a difference.
EQUIV_DIR = $(BUILD)/$(DESIGN)
EQUIV_JOB = $(EQUIV_DIR)/equiv.yaml

# The job is written on every run, so it always holds the settings of the command line.
$(EQUIV_JOB): $(SYNTH_NETLIST) FORCE
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['synth/reference.v', 'synth/reference.v.boxes']" \
	  "  - ['synth/synth.v', 'synth/reference.v.boxes']" \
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
	  "report_json: equiv.json" \
	  "log_file: equiv.log" \
	  "threads: $(TOOL_THREADS)" \
	  "budget_wall_s: 1800" > $@

equiv: $(EQUIV_JOB)
	cd $(realpath $(EQUIV_DIR)) && $(PIN) eqcheck --config equiv.yaml

.PHONY: equiv FORCE

include tools/equiv.mk
include tools/mutants.mk
