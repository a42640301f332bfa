# ECO BENCH
# Patched and released benches on the patched RTL and on routed netlists, four-state with the kit's
# models and no timing. Netlists are taken as they stand. An expected failure passes only on a
# failed bench with its lines in the log, never on a time-out or a crash.
ifdef ECO_BASE
ECO_BENCH_DIR = $(BUILD)/$(DESIGN)/eco_bench
ECO_NETLIST ?= $(BUILD)/$(DESIGN)/layout/final.v
ECO_BASE_NETLIST ?= $(BUILD)/$(ECO_BASE)/layout/final.v
ECO_BASE_JSON = designs/$(ECO_BASE).json
ECO_SIM_CPUS ?= 0-3
ECO_SIM_THREADS ?= 4
ECO_SIM_LIMIT_S ?= 300
ECO_FLAG_TEST = +test=flag_sequence
# The released bench stops at the ID check, before any test runs.
ECO_OLD_TEST = +test=lengths
ECO_ID = 0x5342521$(NUM_PIPES)
ECO_PIPES = $(shell seq 0 $$(($(NUM_PIPES) - 1)))

# bench files and defines of a design file
eco_json_bench = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(1)"))["bench"]["$(2)"]))')
ECO_BENCH_FILES = $(call eco_json_bench,$(DESIGN_JSON),files)
ECO_BASE_BENCH_FILES = $(call eco_json_bench,$(ECO_BASE_JSON),files)
ECO_DEFINES = $(addprefix +define+,$(call eco_json_bench,$(DESIGN_JSON),defines))
ECO_SRAM_MODELS = $(filter $(SRAM_MODEL_DIR)/%,$(KIT_MODELS))
ECO_GATE_MODEL = $(ECO_SOURCE_DIR)/tb/models/sg13g2_slgcp_1.v

ECO_SIM = timeout $(ECO_SIM_LIMIT_S) taskset -c $(ECO_SIM_CPUS) poppy sim --threads $(ECO_SIM_THREADS) \
  -nospecify +define+FUNCTIONAL --top sbr_tb

# $(call eco_run,NAME,FILES,PLUSARGS): log, exit and seconds
eco_run = mkdir -p $(ECO_BENCH_DIR); start=$$(date +%s); \
  $(ECO_SIM) $(3) $(2) > $(ECO_BENCH_DIR)/$(1).log 2>&1; status=$$?; \
  echo "$$status $$(($$(date +%s) - start))" > $(ECO_BENCH_DIR)/$(1).status; \
  echo "$(1): exit $$status after $$(($$(date +%s) - start)) s, log $(ECO_BENCH_DIR)/$(1).log"; \
  grep -E '^(RUN|CHECK|BENCH)' $(ECO_BENCH_DIR)/$(1).log; \
  if [ $$status -eq 124 ]; then echo "FAIL: $(1) timed out after $(ECO_SIM_LIMIT_S) s"; exit 2; fi

# exit 0 and the pass line
eco_pass = test $$status -eq 0 && grep -q '^BENCH PASS' $(ECO_BENCH_DIR)/$(1).log \
  || { echo "FAIL: $(1) did not pass"; grep -m 20 '^ERROR' $(ECO_BENCH_DIR)/$(1).log; exit 1; }

# nonzero exit and the fail line
eco_failed = test $$status -ne 0 && grep -q '^BENCH FAIL' $(ECO_BENCH_DIR)/$(1).log \
  || { echo "FAIL: $(1) was expected to fail in the bench"; tail -n 20 $(ECO_BENCH_DIR)/$(1).log; exit 1; }

# Patched bench on the patched RTL.
eco-bench-rtl: $(ECO_SOURCE_DIR)/patched.txt
	$(call require,$(RTL_FILES) $(ECO_BENCH_FILES) $(ECO_GATE_MODEL))
	$(call eco_run,rtl,$(ECO_SRAM_MODELS) $(ECO_GATE_MODEL) $(RTL_FILES) $(ECO_BENCH_FILES),$(ECO_DEFINES) $(ECO_FLAG_TEST)); \
	  $(call eco_pass,rtl)

# Patched bench on the ECO netlist.
eco-bench-netlist: $(ECO_SOURCE_DIR)/patched.txt
	$(call require,$(ECO_NETLIST) $(ECO_BENCH_FILES))
	$(call eco_run,netlist,$(KIT_MODELS) $(ECO_NETLIST) $(ECO_BENCH_FILES),$(ECO_FLAG_TEST)); \
	  $(call eco_pass,netlist)

# Released bench on the ECO netlist, stopped by ID.
eco-bench-old-on-eco:
	$(call require,$(ECO_NETLIST) $(ECO_BASE_BENCH_FILES))
	$(call eco_run,old_on_eco,$(KIT_MODELS) $(ECO_NETLIST) $(ECO_BASE_BENCH_FILES),$(ECO_OLD_TEST)); \
	  $(call eco_failed,old_on_eco); \
	  grep -m 1 '^ERROR .*: ID reads $(ECO_ID)$$' $(ECO_BENCH_DIR)/old_on_eco.log \
	  || { echo "FAIL: old_on_eco did not fail on ID $(ECO_ID)"; exit 1; }

# Patched bench, revision 0, on the released netlist. The only errors are each pipeline's first
# wrong tag, at the first beat of its flagged second TTI, and that TTI's count.
ECO_TAG_LINE = ^ERROR [0-9.]+ ns: pipe $$pipe TTI 2 beat 0: can_tag 0x35, model 0x00, first beat of the flagged TTI on pipe $$pipe \(
ECO_TAG_COUNT = ^ERROR [0-9.]+ ns: pipe $$pipe TTI 2: can_tag differs from the model on 960 of 960 beats$$

eco-bench-new-on-old: $(ECO_SOURCE_DIR)/patched.txt
	$(call require,$(ECO_BASE_NETLIST) $(ECO_BENCH_FILES))
	$(call eco_run,new_on_old,$(KIT_MODELS) $(ECO_BASE_NETLIST) $(ECO_BENCH_FILES),$(ECO_FLAG_TEST) +id_revision=0); \
	  $(call eco_failed,new_on_old); \
	  errors=$(ECO_BENCH_DIR)/new_on_old.errors; rest=$(ECO_BENCH_DIR)/new_on_old.rest; \
	  grep '^ERROR ' $(ECO_BENCH_DIR)/new_on_old.log > $$errors; cp $$errors $$rest; \
	  for pipe in $(ECO_PIPES); do \
	    grep -E "$(ECO_TAG_LINE)" $$errors \
	      || { echo "FAIL: new_on_old shows no wrong tag at the first beat of the flagged TTI on pipe $$pipe"; exit 1; }; \
	    grep -Ev "$(ECO_TAG_LINE)|$(ECO_TAG_COUNT)" $$rest > $$rest.next; mv $$rest.next $$rest; \
	  done; \
	  if [ -s $$rest ]; then echo "FAIL: new_on_old has other errors:"; head -n 20 $$rest; exit 1; fi

else
eco-bench-rtl eco-bench-netlist eco-bench-old-on-eco eco-bench-new-on-old:
	@echo "FAIL: $@ runs on an ECO design, such as DESIGN=sbr3-eco1, not $(DESIGN)"; exit 2
endif

.PHONY: eco-bench-rtl eco-bench-netlist eco-bench-old-on-eco eco-bench-new-on-old
