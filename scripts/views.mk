# SETTINGS
VIEWS_DIR = $(BUILD)/$(DESIGN)/views
VIEW_CPUS ?= 8-11
VIEW_THREADS = 4
VIEW_PIN = taskset -c $(VIEW_CPUS)
VIEW_ENV = LAYOUT_DIR=$(LAYOUT_DIR) VIEWS_DIR=$(VIEWS_DIR) THREADS=$(VIEW_THREADS)
VIEW_TOP = sbr_top

# The flow's extraction rules hold one nominal model. Sign-off times the slow
# corner with its capacitance 12% up and the fast corner with it 12% down, and
# the views follow it, so the models agree with the signed-off timing. The
# kit's own max and min rule sets would also move resistance by about 11%.
SLOW_RC = 1.0 1.12
FAST_RC = 1.0 0.88

# Router sessions run on the views' CPUs, and the layout they read keeps its own.
$(VIEWS_DIR)/$(VIEW_TOP).lef $(VIEWS_DIR)/$(VIEW_TOP).v $(VIEWS_DIR)/$(VIEW_TOP)_pg.v $(VIEWS_DIR)/nominal.spef \
  $(VIEWS_DIR)/$(VIEW_TOP)_slow.lib $(VIEWS_DIR)/$(VIEW_TOP)_fast.lib: private TOOL_CPUS = $(VIEW_CPUS)
$(VIEWS_DIR)/arrival_%.tsv: private TOOL_CPUS = $(VIEW_CPUS)

# LAYOUT VIEWS
# Netlists, abstract and the nominal extraction come from one session on the final database.
$(VIEWS_DIR)/$(VIEW_TOP).lef $(VIEWS_DIR)/$(VIEW_TOP).v $(VIEWS_DIR)/$(VIEW_TOP)_pg.v $(VIEWS_DIR)/nominal.spef &: \
  $(LAYOUT_DIR)/final.odb $(call stamps,flow/views.tcl flow/settings.tcl flow/stage.tcl)
	mkdir -p $(VIEWS_DIR)
	$(VIEW_ENV) $(PNR) flow/views.tcl > $(VIEWS_DIR)/views.log 2>&1 || { tail -n 20 $(VIEWS_DIR)/views.log; exit 1; }
	grep -E '^(abstract|obstruction)' $(VIEWS_DIR)/views.log

# $(call scale_spef,RESISTANCE CAPACITANCE) scales every resistor and capacitor of a SPEF.
scale_spef = awk -v resistance=$(word 1,$(1)) -v capacitance=$(word 2,$(1)) ' \
  /^\*D_NET/ { $$3 = sprintf("%.6g", $$3 * capacitance) } \
  /^\*(CAP|RES|CONN|END)/ { section = $$1 } \
  section == "*CAP" && /^[0-9]/ { $$NF = sprintf("%.6g", $$NF * capacitance) } \
  section == "*RES" && /^[0-9]/ { $$NF = sprintf("%.6g", $$NF * resistance) } \
  { print }'

$(VIEWS_DIR)/slow.spef: $(VIEWS_DIR)/nominal.spef
	$(call scale_spef,$(SLOW_RC)) $< > $@

$(VIEWS_DIR)/fast.spef: $(VIEWS_DIR)/nominal.spef
	$(call scale_spef,$(FAST_RC)) $< > $@

# TIMING MODELS
# The driving cells are left out, because the model would count the clock
# port's driver into every arc. The top that uses the model gives its own.
$(VIEWS_DIR)/func_model.sdc: $(call stamps,$(FUNC_SDC))
	mkdir -p $(VIEWS_DIR)
	grep -v '^set_driving_cell' $(FUNC_SDC) > $@
	! grep -q 'set_driving_cell' $@

$(VIEWS_DIR)/$(VIEW_TOP)_%.lib: $(LAYOUT_DIR)/final.odb $(VIEWS_DIR)/%.spef $(VIEWS_DIR)/func_model.sdc \
  $(call stamps,flow/timing_model.tcl flow/settings.tcl)
	CORNER=$* SDC=$(VIEWS_DIR)/func_model.sdc SPEF=$(VIEWS_DIR)/$*.spef $(VIEW_ENV) \
	  $(PNR) flow/timing_model.tcl > $(VIEWS_DIR)/timing_model_$*.log 2>&1 \
	  || { tail -n 20 $(VIEWS_DIR)/timing_model_$*.log; exit 1; }
	grep '^model:' $(VIEWS_DIR)/timing_model_$*.log

# HAND-OFF SDC
# Each mode and corner is timed alone, as sign-off times it, to read the clock
# arrivals that the port budgets count from. The router picks the reference
# register by its own copy of the arrival procedure, which can land on another
# register than OpenSTA's and moves a budget by up to 3 ps.
$(VIEWS_DIR)/arrival_%.tsv: $(LAYOUT_DIR)/final.def $(VIEWS_DIR)/slow.spef $(VIEWS_DIR)/fast.spef \
  $(call stamps,scripts/handoff_sdc.tcl flow/settings.tcl $(FUNC_SDC) $(SHIFT_SDC))
	STEP=arrival CORNER=$(lastword $(subst _, ,$*)) SDC=constraints/sbr_$(firstword $(subst _, ,$*)).sdc \
	  DEF=$(LAYOUT_DIR)/final.def SPEF=$(VIEWS_DIR)/$(lastword $(subst _, ,$*)).spef \
	  LAYOUT_DIR=$(LAYOUT_DIR) OUT=$@ $(PNR) scripts/handoff_sdc.tcl > $(basename $@).log 2>&1 \
	  || { grep -v '^\[INFO' $(basename $@).log | tail -n 5; exit 1; }

ARRIVAL_FILES = $(foreach mode,func shift,$(foreach corner,slow fast,$(VIEWS_DIR)/arrival_$(mode)_$(corner).tsv))
.SECONDARY: $(ARRIVAL_FILES)

$(VIEWS_DIR)/sbr_%.sdc: $(VIEWS_DIR)/arrival_%_slow.tsv $(VIEWS_DIR)/arrival_%_fast.tsv \
  $(call stamps,scripts/handoff_sdc.tcl $(FUNC_SDC) $(SHIFT_SDC))
	STEP=write SDC=constraints/sbr_$*.sdc SLOW_ARRIVALS=$(VIEWS_DIR)/arrival_$*_slow.tsv \
	  FAST_ARRIVALS=$(VIEWS_DIR)/arrival_$*_fast.tsv OUT=$@ $(VIEW_PIN) tclsh scripts/handoff_sdc.tcl

VIEW_FILES = $(LAYOUT_DIR)/final.gds $(VIEWS_DIR)/$(VIEW_TOP).v $(VIEWS_DIR)/$(VIEW_TOP)_pg.v \
  $(VIEWS_DIR)/$(VIEW_TOP).lef $(VIEWS_DIR)/slow.spef $(VIEWS_DIR)/fast.spef \
  $(VIEWS_DIR)/$(VIEW_TOP)_slow.lib $(VIEWS_DIR)/$(VIEW_TOP)_fast.lib $(VIEWS_DIR)/sbr_func.sdc $(VIEWS_DIR)/sbr_shift.sdc

views: $(VIEW_FILES)

# The abstract and the models are committed for the chip team.
# Those of the derivative stand in views/sbr3.
COMMITTED_VIEWS = views$(if $(filter sbr,$(DESIGN)),,/$(DESIGN))

views-update: $(VIEWS_DIR)/$(VIEW_TOP).lef $(VIEWS_DIR)/$(VIEW_TOP)_slow.lib $(VIEWS_DIR)/$(VIEW_TOP)_fast.lib
	mkdir -p $(COMMITTED_VIEWS)
	cp $^ $(COMMITTED_VIEWS)/

# MODEL CHECK
# The models in a top of their own, timed with the hand-off SDC, against the
# flat block's port slacks, setup at the slow corner and hold at the fast one.
# The flat timing credits the clock path that an input's reference register
# shares with the gate or register behind the port, which a delay in the SDC
# can't hold, so the model reads can_ready up to that credit pessimistic (34 ps
# at the slow corner). Every other port agreed within 6 ps on two layouts, so
# 40 ps covers both.
MODEL_CHECK_DIR = $(VIEWS_DIR)/check
MODEL_TOLERANCE_PS = 40

# The flat block is timed in openroad. The router times a port delay with a
# reference pin unlike sign-off, taking the reference register's early arrival
# and a reconvergence credit for an output and no credit for an input, which
# put its flat slacks up to 0.23 ns off openroad's on these ports.
$(MODEL_CHECK_DIR)/flat_%.tsv: $(LAYOUT_DIR)/final.def $(VIEWS_DIR)/%.spef \
  $(call stamps,scripts/check_model.tcl flow/settings.tcl $(FUNC_SDC))
	mkdir -p $(MODEL_CHECK_DIR)
	STEP=flat CORNER=$* SDC=$(FUNC_SDC) DEF=$(LAYOUT_DIR)/final.def SPEF=$(VIEWS_DIR)/$*.spef \
	  LAYOUT_DIR=$(LAYOUT_DIR) OUT=$@ $(VIEW_PIN) $(OPENROAD) scripts/check_model.tcl > $(basename $@).log 2>&1 \
	  || { grep -v '^\[INFO' $(basename $@).log | tail -n 5; exit 2; }

# $(call model_slacks,DIR,MODEL,CORNER) times one model in its top. This runs in
# sta, because the router's timer finds no internal pin of a Liberty cell, and the
# generated clocks go on those.
model_slacks = STEP=model CORNER=$(3) MODEL=$(2) HANDOFF_SDC=$(VIEWS_DIR)/sbr_func.sdc \
  LAYOUT_DIR=$(LAYOUT_DIR) WORK_DIR=$(1) OUT=$(1)/model_$(3).tsv $(VIEW_PIN) sta -no_init -no_splash -exit scripts/check_model.tcl \
  > $(1)/model_$(3).log 2>&1 || { grep -v '^\[INFO' $(1)/model_$(3).log | tail -n 5; exit 2; }

compare_models = python3 -B scripts/check_model.py --flat-slow $(MODEL_CHECK_DIR)/flat_slow.tsv \
  --flat-fast $(MODEL_CHECK_DIR)/flat_fast.tsv --model-slow $(1)/model_slow.tsv --model-fast $(1)/model_fast.tsv \
  --tolerance-ps $(MODEL_TOLERANCE_PS)

check-model: $(MODEL_CHECK_DIR)/flat_slow.tsv $(MODEL_CHECK_DIR)/flat_fast.tsv $(VIEWS_DIR)/sbr_func.sdc \
  $(VIEWS_DIR)/$(VIEW_TOP)_slow.lib $(VIEWS_DIR)/$(VIEW_TOP)_fast.lib
	$(call model_slacks,$(MODEL_CHECK_DIR),$(VIEWS_DIR)/$(VIEW_TOP)_slow.lib,slow)
	$(call model_slacks,$(MODEL_CHECK_DIR),$(VIEWS_DIR)/$(VIEW_TOP)_fast.lib,fast)
	$(call compare_models,$(MODEL_CHECK_DIR)) > $(MODEL_CHECK_DIR)/check.txt; status=$$?; \
	  cat $(MODEL_CHECK_DIR)/check.txt; exit $$status

# The damaged copy of the slow model times the canceller ports from clk_core, as a
# writer that knows no generated clocks would.
DAMAGED_MODEL_DIR = $(MODEL_CHECK_DIR)/damaged

check-model-fails: $(MODEL_CHECK_DIR)/flat_slow.tsv $(MODEL_CHECK_DIR)/flat_fast.tsv $(VIEWS_DIR)/sbr_func.sdc \
  $(VIEWS_DIR)/$(VIEW_TOP)_slow.lib $(VIEWS_DIR)/$(VIEW_TOP)_fast.lib
	mkdir -p $(DAMAGED_MODEL_DIR)
	sed 's/related_pin : "clk_quarter";/related_pin : "clk_core";/' $(VIEWS_DIR)/$(VIEW_TOP)_slow.lib \
	  > $(DAMAGED_MODEL_DIR)/$(VIEW_TOP)_slow.lib
	! cmp -s $(VIEWS_DIR)/$(VIEW_TOP)_slow.lib $(DAMAGED_MODEL_DIR)/$(VIEW_TOP)_slow.lib
	$(call model_slacks,$(DAMAGED_MODEL_DIR),$(DAMAGED_MODEL_DIR)/$(VIEW_TOP)_slow.lib,slow)
	$(call model_slacks,$(DAMAGED_MODEL_DIR),$(VIEWS_DIR)/$(VIEW_TOP)_fast.lib,fast)
	if $(call compare_models,$(DAMAGED_MODEL_DIR)) > $(DAMAGED_MODEL_DIR)/check.txt; then \
	  echo "model check passed a model whose canceller ports are timed from clk_core"; exit 1; fi
	grep -m 1 '^can outputs, setup at slow: can_.* runs from clk_core to clk_quarter in the model, from clk_quarter to clk_quarter' \
	  $(DAMAGED_MODEL_DIR)/check.txt
	grep '^MODEL CHECK FAIL' $(DAMAGED_MODEL_DIR)/check.txt

.PHONY: views views-update check-model check-model-fails

# PIN TABLE
# The integration notes include the table, which is committed.
pin-table: $(LAYOUT_DIR)/final.def
	python3 -B scripts/pin_table.py $< --out doc/$(if $(filter sbr,$(DESIGN)),,$(DESIGN)_)pins.rst

.PHONY: pin-table
