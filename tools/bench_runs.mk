# OWN BENCH RUNS
# The testbench on the RTL outside sign-off, four-state with the kit's SRAM models and no timing.
BENCH_RUN_DIR = $(BUILD)/$(DESIGN)/bench_runs
BENCH_RUN_CPUS ?= 0-3
BENCH_RUN_THREADS ?= 4
BENCH_RUN_LIMIT_S ?= 120

# bench files, defines and plusargs of the design file
bench_json = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"].get("$(1)", [])))')
BENCH_RUN_FILES = $(call bench_json,files)
BENCH_RUN_DEFINES = $(addprefix +define+,$(call bench_json,defines))
BENCH_RUN_MODELS = $(filter $(SRAM_MODEL_DIR)/%,$(KIT_MODELS)) tb/models/sg13g2_slgcp_1.v

# Sign-off's runs all expect the same revision in ID[7:4].
BENCH_REVISION = $(patsubst +id_revision=%,%,$(sort $(filter +id_revision=%,$(call bench_json,plusargs))))
BENCH_ID = 0x534252$(BENCH_REVISION)$(NUM_PIPES)

BENCH_SIM = timeout $(BENCH_RUN_LIMIT_S) taskset -c $(BENCH_RUN_CPUS) $(SIM) --threads $(BENCH_RUN_THREADS) \
  -nospecify +define+FUNCTIONAL --top sbr_tb

bench_inputs = test -n "$(RTL_FILES)" -a -n "$(BENCH_RUN_FILES)" -a $(words $(BENCH_REVISION)) -eq 1 \
  || { echo "FAIL: $(DESIGN_JSON) gives no RTL, no bench files or not one +id_revision"; exit 2; }; \
  $(call require,$(RTL_FILES) $(BENCH_RUN_FILES) $(BENCH_RUN_MODELS))

# $(call bench_run,NAME,PLUSARGS) leaves NAME.log, and the exit and seconds in NAME.status.
bench_run = mkdir -p $(BENCH_RUN_DIR); start=$$(date +%s); \
  $(BENCH_SIM) $(BENCH_RUN_DEFINES) $(2) $(BENCH_RUN_MODELS) $(RTL_FILES) $(BENCH_RUN_FILES) \
    > $(BENCH_RUN_DIR)/$(1).log 2>&1; status=$$?; seconds=$$(($$(date +%s) - start)); \
  echo "$$status $$seconds" > $(BENCH_RUN_DIR)/$(1).status; \
  echo "$(1): exit $$status after $$seconds s, log $(BENCH_RUN_DIR)/$(1).log"; \
  grep -E '^(RUN|CHECK|BENCH)' $(BENCH_RUN_DIR)/$(1).log; \
  if [ $$status -eq 124 ]; then echo "FAIL: $(1) timed out after $(BENCH_RUN_LIMIT_S) s"; exit 2; fi

# MIXED TRAFFIC, SEED 5
# Sign-off's twelfth run is now the flag test, so this seed runs here.
bench-mixed-5:
	$(bench_inputs)
	$(call bench_run,mixed_5,+test=mixed +seed=5 +id_revision=$(BENCH_REVISION)); \
	  test $$status -eq 0 && grep -q '^BENCH PASS$$' $(BENCH_RUN_DIR)/mixed_5.log \
	  && grep -q '^RUN test=mixed seed=5 .*id_revision=$(BENCH_REVISION)$$' $(BENCH_RUN_DIR)/mixed_5.log \
	  || { echo "FAIL: mixed_5 did not pass"; grep -m 20 '^ERROR' $(BENCH_RUN_DIR)/mixed_5.log; exit 1; }

# REVISION 1 EXPECTED
# The bench must fail at ID and nowhere else: its only errors are the revision check after reset
# and the read-back of ID in the end checks. A time-out or a crash never counts as that failure.
# The simulator's own line for the bench's final error (ERROR: FILE:LINE) is left aside.
BENCH_ID_LINE = ^ERROR [0-9.]+ ns: ID reads $(BENCH_ID), revision $(BENCH_REVISION), expected revision 1$$
BENCH_READ_LINE = ^ERROR [0-9.]+ ns: read 0x0000 gave $(BENCH_ID), expected 0x5342521$(NUM_PIPES) \(mask 0xffffffff\)$$

bench-revision-1:
	$(bench_inputs)
	$(call bench_run,revision_1,+test=lengths +id_revision=1); \
	  test $$status -ne 0 && grep -q '^BENCH FAIL$$' $(BENCH_RUN_DIR)/revision_1.log \
	  || { echo "FAIL: revision_1 was expected to fail in the bench"; tail -n 20 $(BENCH_RUN_DIR)/revision_1.log; exit 1; }; \
	  grep -E '$(BENCH_ID_LINE)' $(BENCH_RUN_DIR)/revision_1.log \
	  || { echo "FAIL: revision_1 did not fail at the ID check"; exit 1; }; \
	  if grep '^ERROR ' $(BENCH_RUN_DIR)/revision_1.log | grep -Ev '$(BENCH_ID_LINE)|$(BENCH_READ_LINE)'; then \
	    echo "FAIL: revision_1 has errors beside ID"; exit 1; fi

.PHONY: bench-mixed-5 bench-revision-1
