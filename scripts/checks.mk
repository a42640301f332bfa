include tools/simulation.mk
include scripts/gating.mk

# SETTINGS
CHECK_DIR = $(BUILD)/$(DESIGN)/checks
DAMAGED_CHECK_DIR = $(CHECK_DIR)/damaged
CHECK_STAGE ?= final
CHECK_DEF = $(LAYOUT_DIR)/$(CHECK_STAGE).def
CHECK_SDC = constraints/sbr_func.sdc
CHECK_CPUS ?= 8-11
CHECK_THREADS = 4
CHECK_PIN = taskset -c $(CHECK_CPUS)
PENDING = signoff/pending
# Rows of the derivative's own checks are keyed sbr3/CHECK/ITEM, since a colon names a sign-off check.
PENDING_PREFIX = $(if $(filter sbr,$(DESIGN)),,$(DESIGN)/)
CHECK_PYTHON = python3 -B

# Before the tree is built, clocks are ideal and parasitics are estimated from placement.
CHECK_CLOCKS = $(if $(filter placed stitched,$(CHECK_STAGE)),ideal,propagated)

# Sign-off extracts each corner apart (CORNER_*.spef, named by the kit's corners). Until it has run,
# the router's extraction of the final database, scaled to each corner, serves.
SIGNOFF_SPEF_DIR = $(BUILD)/signoff/$(DESIGN)/parasitics
check_spef = $(if $(filter placed stitched cts,$(CHECK_STAGE)),,$(or $(firstword $(wildcard $(SIGNOFF_SPEF_DIR)/$(1)_*.spef)),$(LAYOUT_DIR)/eco_$(1).spef))

# TARGETS
INSERTION_LIMIT_NS = 3.0
# Each ratio domain's mean register arrival, and that of its port registers, stays within this of
# release 1.x's, whose figures are committed as the reference.
MEAN_TOLERANCE_NS = 0.15
CLOCK_REFERENCE = runs/clock-arrival-1x-$(DESIGN).tsv
SKEW_LIMIT_NS = 0.6
UTILIZATION = 0.63
ASPECT = 1.5
TTI_IN_LIMIT = 5800
TTI_OUT_LIMIT = 960

# The outline is set from the placed area on the row grid, and the tree and repair add cells
# after it, so utilization is held to a band around its target rather than to one figure.
UTILIZATION_BAND = 0.02
ASPECT_TOLERANCE = 0.01
# The workload run of the last whole sign-off run prints the throughput figures.
BENCH_LOG ?= $(firstword $(wildcard $(BUILD)/signoff/$(DESIGN)/bench/run.test=workload.log $(BUILD)/signoff/$(DESIGN)/bench/run.test=workload$(comma)*.log))

# The checks take the design as it stands and never rebuild it.
require = for file in $(1); do test -f $$file || { echo "FAIL: $$file does not exist"; exit 2; }; done

# $(call timing_session,SCRIPT,CORNER,CLOCKS,SDC,OUT) runs one timing session for one corner.
timing_session = CORNER=$(2) CLOCKS=$(3) SDC=$(4) DEF=$(CHECK_DEF) SPEF=$(call check_spef,$(2)) LAYOUT_DIR=$(LAYOUT_DIR) \
  OUT=$(5) $(CHECK_PIN) $(OPENROAD) scripts/$(1).tcl > $(basename $(5)).log 2>&1
timing_run = $(timing_session) || { grep -v '^\[INFO' $(basename $(5)).log | tail -n 5; exit 2; }

# CROSS-DOMAIN TIMING
cross-domain:
	$(call require,$(CHECK_DEF))
	mkdir -p $(CHECK_DIR)
	$(call timing_run,cross_domain,slow,$(CHECK_CLOCKS),$(CHECK_SDC),$(CHECK_DIR)/cross_domain_slow.tsv)
	$(call timing_run,cross_domain,fast,$(CHECK_CLOCKS),$(CHECK_SDC),$(CHECK_DIR)/cross_domain_fast.tsv)
	$(CHECK_PYTHON) scripts/cross_domain.py --pending $(PENDING) --pending-prefix '$(PENDING_PREFIX)' --out $(CHECK_DIR)/cross_domain.rst \
	  $(CHECK_DIR)/cross_domain_slow.tsv $(CHECK_DIR)/cross_domain_fast.tsv

# A false path between clk_half and clk_quarter removes paths that the design holds.
cross-domain-fails:
	$(call require,$(CHECK_DEF))
	mkdir -p $(DAMAGED_CHECK_DIR)
	cp $(CHECK_SDC) $(DAMAGED_CHECK_DIR)/false_path.sdc
	echo 'set_false_path -from [get_clocks clk_half] -to [get_clocks clk_quarter]' >> $(DAMAGED_CHECK_DIR)/false_path.sdc
	$(call timing_run,cross_domain,slow,$(CHECK_CLOCKS),$(DAMAGED_CHECK_DIR)/false_path.sdc,$(DAMAGED_CHECK_DIR)/cross_domain_slow.tsv)
	if $(CHECK_PYTHON) scripts/cross_domain.py --pending $(PENDING) --pending-prefix '$(PENDING_PREFIX)' --out $(DAMAGED_CHECK_DIR)/cross_domain.rst \
	  $(DAMAGED_CHECK_DIR)/cross_domain_slow.tsv > $(DAMAGED_CHECK_DIR)/cross_domain.log; then \
	  echo "cross-domain report passed an SDC with a false path between clk_half and clk_quarter"; exit 1; fi
	grep 'clk_half -> clk_quarter: the design has paths, but none is timed for setup' $(DAMAGED_CHECK_DIR)/cross_domain.log

# CLOCK LATENCY
# The figure that the port delays count from, for the integration notes: each clock's mean register
# latency midway between early and late, and the register nearest it, at the slow and fast corners.
clock-latency:
	$(call require,$(CHECK_DEF))
	mkdir -p $(CHECK_DIR)
	$(call timing_run,clock_latency,slow,propagated,$(CHECK_SDC),$(CHECK_DIR)/clock_latency_slow.tsv)
	$(call timing_run,clock_latency,fast,propagated,$(CHECK_SDC),$(CHECK_DIR)/clock_latency_fast.tsv)
	cat $(CHECK_DIR)/clock_latency_slow.tsv $(CHECK_DIR)/clock_latency_fast.tsv

# CLOCK ARRIVAL
clock-arrival:
	$(call require,$(CHECK_DEF))
	mkdir -p $(CHECK_DIR)
	$(call timing_run,clock_arrival,slow,propagated,$(CHECK_SDC),$(CHECK_DIR)/clock_arrival_slow.tsv)
	$(call timing_run,clock_arrival,fast,propagated,$(CHECK_SDC),$(CHECK_DIR)/clock_arrival_fast.tsv)
	$(CHECK_PYTHON) scripts/clock_arrival.py --insertion-limit $(INSERTION_LIMIT_NS) --skew-limit $(SKEW_LIMIT_NS) \
	  --reference $(CLOCK_REFERENCE) --mean-tolerance $(MEAN_TOLERANCE_NS) \
	  --pending $(PENDING) --pending-prefix '$(PENDING_PREFIX)' --out $(CHECK_DIR)/clock_arrival.rst --figures $(CHECK_DIR)/clock_figures.tsv \
	  $(CHECK_DIR)/clock_arrival_slow.tsv $(CHECK_DIR)/clock_arrival_fast.tsv

# The copy of the SDC lacks the clk_quarter definition that the rest of it uses, and the copy of
# the reference puts the clk_quarter register mean 0.2 ns later than the layout's.
clock-arrival-fails:
	$(call require,$(CHECK_DEF) $(CHECK_DIR)/clock_arrival_slow.tsv $(CHECK_DIR)/clock_arrival_fast.tsv $(CHECK_DIR)/clock_figures.tsv)
	mkdir -p $(DAMAGED_CHECK_DIR)
	sed '/create_generated_clock -name clk_quarter/,+1d' $(CHECK_SDC) > $(DAMAGED_CHECK_DIR)/no_quarter.sdc
	if $(call timing_session,clock_arrival,slow,propagated,$(DAMAGED_CHECK_DIR)/no_quarter.sdc,$(DAMAGED_CHECK_DIR)/clock_arrival_slow.tsv); then \
	  echo "clock arrival report ran without the clk_quarter definition"; exit 1; fi
	grep 'clock arrival report: could not run' $(DAMAGED_CHECK_DIR)/clock_arrival_slow.log
	awk -F'\t' -v OFS='\t' '$$1 == "mean_register_clk_quarter_ns" { $$2 += 0.2 } { print }' $(CHECK_DIR)/clock_figures.tsv \
	  > $(DAMAGED_CHECK_DIR)/late_reference.tsv
	if $(CHECK_PYTHON) scripts/clock_arrival.py --insertion-limit $(INSERTION_LIMIT_NS) --skew-limit $(SKEW_LIMIT_NS) \
	  --reference $(DAMAGED_CHECK_DIR)/late_reference.tsv --mean-tolerance $(MEAN_TOLERANCE_NS) --out $(DAMAGED_CHECK_DIR)/clock_arrival.rst \
	  $(CHECK_DIR)/clock_arrival_slow.tsv $(CHECK_DIR)/clock_arrival_fast.tsv > $(DAMAGED_CHECK_DIR)/clock_arrival_mean.log; then \
	  echo "clock arrival report passed a reference 0.2 ns later on clk_quarter"; exit 1; fi
	grep 'FAIL: clock_arrival/mean/clk_quarter/registers ' $(DAMAGED_CHECK_DIR)/clock_arrival_mean.log

# POWER
# Sign-off's power on its window, split by group, clock stage, unit and pipeline from the
# per-instance table of a sign-off run (by default the design's last whole run).
POWER_RUN ?= $(BUILD)/signoff/$(DESIGN)
POWER_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(KIT_LIB)/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_typ_1p20V_25C.lib \
  $(KIT_LIB)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
power_breakdown = $(CHECK_PYTHON) scripts/power_breakdown.py --netlist $(LAYOUT_DIR)/final.v --liberty $(POWER_LIBS) \
  --instances $(POWER_RUN)/power/instances.tsv --title "$(DESIGN), power on the window"

power-breakdown:
	$(call require,$(LAYOUT_DIR)/final.v $(POWER_RUN)/power/instances.tsv $(POWER_RUN)/report.json)
	mkdir -p $(CHECK_DIR)
	$(power_breakdown) --report $(POWER_RUN)/report.json --out $(CHECK_DIR)/power_breakdown.rst --tsv $(CHECK_DIR)/power_breakdown.tsv

# The copy of the run's figures gives 1 mW more than its table sums to.
power-breakdown-fails:
	$(call require,$(LAYOUT_DIR)/final.v $(POWER_RUN)/power/instances.tsv $(POWER_RUN)/report.json)
	mkdir -p $(DAMAGED_CHECK_DIR)
	$(CHECK_PYTHON) -c 'import json, sys; report = json.load(open(sys.argv[1])); report["figures"]["power_mw"] += 1.0; \
	  json.dump(report, open(sys.argv[2], "w"))' $(POWER_RUN)/report.json $(DAMAGED_CHECK_DIR)/power_report.json
	if $(power_breakdown) --report $(DAMAGED_CHECK_DIR)/power_report.json --out $(DAMAGED_CHECK_DIR)/power_breakdown.rst \
	  --tsv $(DAMAGED_CHECK_DIR)/power_breakdown.tsv > $(DAMAGED_CHECK_DIR)/power_breakdown.log; then \
	  echo "power breakdown passed a power figure 1 mW over its table"; exit 1; fi
	grep 'FAIL: the table sums to' $(DAMAGED_CHECK_DIR)/power_breakdown.log

# Sign-off's power over the whole workload run, as 1.x recorded it, from a copy of the design's
# configuration and limits without the window and its goal. It is a figure for the record.
WHOLE_RUN_DIR = $(BUILD)/$(DESIGN)/whole_run

power-whole-run:
	$(call require,$(LAYOUT_DIR)/final.def)
	mkdir -p $(WHOLE_RUN_DIR) $(BUILD)/signoff
	$(CHECK_PYTHON) scripts/whole_run_config.py --config signoff/$(DESIGN).toml --out-dir $(WHOLE_RUN_DIR)
	$(SIGNOFF_PIN) signoff run $(WHOLE_RUN_DIR)/$(DESIGN).toml --only power --out $(BUILD)/signoff/$(DESIGN)-whole-run \
	  > $(BUILD)/signoff/$(DESIGN)-whole-run.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|ERROR) |^figures' $(BUILD)/signoff/$(DESIGN)-whole-run.log; \
	  test $$status -eq 0 && grep -q '^PASS  power ' $(BUILD)/signoff/$(DESIGN)-whole-run.log

# A stage's database (CHECK_STAGE) with the activity of a sign-off run, to judge a change before
# routing. Cells that the run's netlist lacks take the activity that propagates to them.
power-estimate:
	$(call require,$(CHECK_DEF) $(POWER_RUN)/activity/activity.tcl)
	mkdir -p $(CHECK_DIR)
	DEF=$(CHECK_DEF) SDC=$(CHECK_SDC) ACTIVITY=$(POWER_RUN)/activity/activity.tcl OUT=$(CHECK_DIR)/power_$(CHECK_STAGE).tsv \
	  $(CHECK_PIN) $(OPENROAD) scripts/power_estimate.tcl > $(CHECK_DIR)/power_$(CHECK_STAGE).log 2>&1 \
	  || { grep -v '^\[' $(CHECK_DIR)/power_$(CHECK_STAGE).log | tail -n 5; exit 2; }
	tail -n 1 $(CHECK_DIR)/power_$(CHECK_STAGE).log

# TRUNK STAGES
# The stages from the clock port to the latest register of each clock, at the slow corner.
trunk-stages:
	$(call require,$(CHECK_DEF))
	mkdir -p $(CHECK_DIR)
	$(call timing_run,trunk_stages,slow,propagated,$(CHECK_SDC),$(CHECK_DIR)/trunk_stages_slow.tsv)
	column -t -s '	' $(CHECK_DIR)/trunk_stages_slow.tsv

# TARGETS
CHECK_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(KIT_LIB)/sg13g2_sram/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef \
  $(KIT_LIB)/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
TARGET_LIMITS = --utilization $(UTILIZATION) --utilization-band $(UTILIZATION_BAND) --aspect $(ASPECT) \
  --aspect-tolerance $(ASPECT_TOLERANCE) --insertion-limit $(INSERTION_LIMIT_NS) --skew-limit $(SKEW_LIMIT_NS) \
  --tti-in-limit $(TTI_IN_LIMIT) --tti-out-limit $(TTI_OUT_LIMIT) --pending $(PENDING) --pending-prefix '$(PENDING_PREFIX)'

targets:
	$(call require,$(CHECK_DEF))
	mkdir -p $(CHECK_DIR)
	$(CHECK_PYTHON) scripts/targets.py --def $(CHECK_DEF) --lef $(CHECK_LEFS) --arrival $(CHECK_DIR)/clock_figures.tsv \
	  $(if $(BENCH_LOG),--bench-log $(BENCH_LOG)) $(TARGET_LIMITS) --out $(CHECK_DIR)/targets.rst

# The copy of the layout ends inside its COMPONENTS section.
targets-fails:
	$(call require,$(CHECK_DEF))
	mkdir -p $(DAMAGED_CHECK_DIR)
	awk '/^COMPONENTS/ { inside = 1 } inside && ++count > 1000 { exit } { print }' $(CHECK_DEF) > $(DAMAGED_CHECK_DIR)/cut.def
	if $(CHECK_PYTHON) scripts/targets.py --def $(DAMAGED_CHECK_DIR)/cut.def --lef $(CHECK_LEFS) --arrival $(CHECK_DIR)/clock_figures.tsv \
	  $(TARGET_LIMITS) --out $(DAMAGED_CHECK_DIR)/targets.rst > $(DAMAGED_CHECK_DIR)/targets.log; then \
	  echo "targets passed a layout cut short"; exit 1; fi
	grep 'targets: could not run' $(DAMAGED_CHECK_DIR)/targets.log

# NETLISTS
# The hand-off netlist is simulated as it is, and an earlier stage is written from its DEF.
CHECK_NETLIST = $(if $(filter final,$(CHECK_STAGE)),$(LAYOUT_DIR)/final.v,$(CHECK_DIR)/$(CHECK_STAGE).v)
STAGE_NETLIST = $(filter $(CHECK_DIR)/%,$(CHECK_NETLIST))

$(CHECK_DIR)/%.v: $(LAYOUT_DIR)/%.def $(call stamps,scripts/write_netlist.tcl)
	mkdir -p $(CHECK_DIR)
	DEF=$< NETLIST_OUT=$@ LAYOUT_DIR=$(LAYOUT_DIR) $(CHECK_PIN) $(OPENROAD) scripts/write_netlist.tcl > $@.log 2>&1 \
	  || { tail -n 5 $@.log; exit 2; }

# SCAN SHIFT
CHAIN_MAP = $(REPORT_DIR)/scan_chains.txt
CHAIN_ORDER = $(REPORT_DIR)/scan_order.txt

scan-shift: $(STAGE_NETLIST)
	$(call require,$(CHECK_NETLIST) $(CHAIN_MAP))
	mkdir -p $(CHECK_DIR)
	$(CHECK_PYTHON) scripts/scan_chains.py $(CHAIN_MAP) --out $(CHECK_DIR)/scan_chains.f
	$(call simulate_netlist,scan_shift_tb,$(CHECK_NETLIST) scripts/scan_shift_tb.sv,$(CHECK_DIR)/scan_chains.f,$(CHECK_DIR)/scan_shift.log) \
	  || { tail -n 20 $(CHECK_DIR)/scan_shift.log; exit 1; }
	grep -E '^(chain|SCAN SHIFT)' $(CHECK_DIR)/scan_shift.log
	grep -q '^SCAN SHIFT PASS' $(CHECK_DIR)/scan_shift.log

# The copy has the scan input of one flop in the middle of chain 12 tied low.
scan-shift-fails: $(STAGE_NETLIST)
	$(call require,$(CHECK_NETLIST) $(CHAIN_MAP) $(CHAIN_ORDER))
	mkdir -p $(DAMAGED_CHECK_DIR)
	$(CHECK_PYTHON) scripts/scan_chains.py $(CHAIN_MAP) --out $(DAMAGED_CHECK_DIR)/scan_chains.f
	$(CHECK_PYTHON) scripts/damage_netlist.py $(CHECK_NETLIST) --cut-chain $(CHAIN_ORDER) 12 --out $(DAMAGED_CHECK_DIR)/cut_chain.v
	if $(call simulate_netlist,scan_shift_tb,$(DAMAGED_CHECK_DIR)/cut_chain.v scripts/scan_shift_tb.sv,$(DAMAGED_CHECK_DIR)/scan_chains.f,$(DAMAGED_CHECK_DIR)/scan_shift.log); then \
	  echo "scan shift passed a netlist with chain 12 cut"; exit 1; fi
	grep -E '^chain 12 .*bits wrong' $(DAMAGED_CHECK_DIR)/scan_shift.log
	grep '^SCAN SHIFT FAIL' $(DAMAGED_CHECK_DIR)/scan_shift.log

# RESET
# The RTL, the synthesized netlist and the netlist of the stage are each run once, and all
# three are judged at the end. A run passes only on its pass line and a zero exit.
RESET_RUNS = rtl synth $(CHECK_STAGE)

reset-x: $(STAGE_NETLIST)
	$(call require,$(SYNTH_NETLIST) $(CHECK_NETLIST))
	mkdir -p $(CHECK_DIR)
	rm -f $(foreach run,$(RESET_RUNS),$(CHECK_DIR)/reset_x_$(run).log)
	$(call simulate_rtl,reset_x_tb,$(RTL_FILES) scripts/reset_x_tb.sv,$(CHECK_DIR)/reset_x_rtl.log); \
	  echo "exit $$?" >> $(CHECK_DIR)/reset_x_rtl.log
	$(call simulate_netlist,reset_x_tb,$(SYNTH_NETLIST) scripts/reset_x_tb.sv,,$(CHECK_DIR)/reset_x_synth.log); \
	  echo "exit $$?" >> $(CHECK_DIR)/reset_x_synth.log
	$(call simulate_netlist,reset_x_tb,$(CHECK_NETLIST) scripts/reset_x_tb.sv,,$(CHECK_DIR)/reset_x_$(CHECK_STAGE).log); \
	  echo "exit $$?" >> $(CHECK_DIR)/reset_x_$(CHECK_STAGE).log
	failed=0; for run in $(RESET_RUNS); do \
	  log=$(CHECK_DIR)/reset_x_$$run.log; \
	  if grep -q '^RESET X PASS' $$log && grep -qx 'exit 0' $$log; then echo "reset X on $$run: pass"; \
	  else echo "reset X on $$run: FAIL"; grep -iE 'unknown|error' $$log | head -n 5; failed=1; fi; \
	done; exit $$failed

# The copy leaves the data input of the dec_ready[0] register open.
reset-x-fails:
	$(call require,$(SYNTH_NETLIST))
	mkdir -p $(DAMAGED_CHECK_DIR)
	$(CHECK_PYTHON) scripts/damage_netlist.py $(SYNTH_NETLIST) --float 'dec_ready[0]' --out $(DAMAGED_CHECK_DIR)/open_input.v
	if $(call simulate_netlist,reset_x_tb,$(DAMAGED_CHECK_DIR)/open_input.v scripts/reset_x_tb.sv,,$(DAMAGED_CHECK_DIR)/reset_x.log); then \
	  echo "reset simulation passed a netlist whose dec_ready[0] register has an open input"; exit 1; fi
	grep -m 1 'dec_ready is unknown' $(DAMAGED_CHECK_DIR)/reset_x.log
	grep '^RESET X FAIL' $(DAMAGED_CHECK_DIR)/reset_x.log

# SCAN ENABLE TIMING
SHIFT_CHECK_SDC = constraints/sbr_shift.sdc

scan-enable:
	$(call require,$(CHECK_DEF))
	mkdir -p $(CHECK_DIR)
	$(call timing_run,scan_enable,slow,propagated,$(SHIFT_CHECK_SDC),$(CHECK_DIR)/scan_enable_slow.tsv)
	$(call timing_run,scan_enable,fast,propagated,$(SHIFT_CHECK_SDC),$(CHECK_DIR)/scan_enable_fast.tsv)
	$(CHECK_PYTHON) scripts/scan_enable.py --out $(CHECK_DIR)/scan_enable.rst \
	  $(CHECK_DIR)/scan_enable_slow.tsv $(CHECK_DIR)/scan_enable_fast.tsv

# The damaged copy lets the tester change scan_en 39 ns into the 40 ns shift cycle.
scan-enable-fails:
	$(call require,$(CHECK_DEF))
	mkdir -p $(DAMAGED_CHECK_DIR)
	cp $(SHIFT_CHECK_SDC) $(DAMAGED_CHECK_DIR)/late_scan_enable.sdc
	echo 'set_input_delay {*}$$core_clock -max 39.0 [get_ports scan_en]' >> $(DAMAGED_CHECK_DIR)/late_scan_enable.sdc
	$(call timing_run,scan_enable,slow,propagated,$(DAMAGED_CHECK_DIR)/late_scan_enable.sdc,$(DAMAGED_CHECK_DIR)/scan_enable_slow.tsv)
	$(call timing_run,scan_enable,fast,propagated,$(DAMAGED_CHECK_DIR)/late_scan_enable.sdc,$(DAMAGED_CHECK_DIR)/scan_enable_fast.tsv)
	if $(CHECK_PYTHON) scripts/scan_enable.py --out $(DAMAGED_CHECK_DIR)/scan_enable.rst \
	  $(DAMAGED_CHECK_DIR)/scan_enable_slow.tsv $(DAMAGED_CHECK_DIR)/scan_enable_fast.tsv > $(DAMAGED_CHECK_DIR)/scan_enable.log; then \
	  echo "scan enable timing passed a scan_en that changes 39 ns into the shift cycle"; exit 1; fi
	grep -m 1 '^FAIL: slow setup fall: .* SCE pins miss' $(DAMAGED_CHECK_DIR)/scan_enable.log

# GATE CLONES
# The copy has the GATE pin of the first gate clone moved to the net of its SCE pin, so the
# clone check that comes before the equivalence proof must refuse to merge it.
gate-clones-fails: $(LAYOUT_DIR)/final.v
	mkdir -p $(DAMAGED_CHECK_DIR)
	perl -0p -e 's{(_clone\d+\s*\(\.GATE\()([^()]*?)(\),\s*\.SCE\()([^()]*?)(\))}{$$1$$4$$3$$4$$5} or die "no gate clone\n"' \
	  $< > $(DAMAGED_CHECK_DIR)/moved_gate.v
	if $(CHECK_PYTHON) scripts/merge_gate_clones.py $(DAMAGED_CHECK_DIR)/moved_gate.v --out $(DAMAGED_CHECK_DIR)/moved_gate_merged.v \
	  > $(DAMAGED_CHECK_DIR)/moved_gate.log; then echo "clone check merged a clone whose GATE was moved"; exit 1; fi
	grep -m 1 '^FAIL: .*_clone[0-9]*: GATE comes from' $(DAMAGED_CHECK_DIR)/moved_gate.log

checks: cross-domain clock-arrival targets scan-shift reset-x gating scan-enable check-spares power-breakdown
checks: bench-mixed-5 bench-revision-1
checks-fails: cross-domain-fails clock-arrival-fails power-breakdown-fails targets-fails scan-shift-fails reset-x-fails gating-fails scan-enable-fails \
  gate-clones-fails

.PHONY: clock-latency scan-enable scan-enable-fails cross-domain cross-domain-fails clock-arrival clock-arrival-fails power-breakdown power-breakdown-fails power-estimate power-whole-run targets targets-fails \
  scan-shift scan-shift-fails reset-x reset-x-fails trunk-stages gate-clones-fails checks checks-fails
