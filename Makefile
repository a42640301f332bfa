# DESIGNS
# sbr is release 1.0, two pipelines. sbr3 is the three-pipeline derivative of the same RTL:
# make DESIGN=sbr3 TARGET builds and checks it in $(BUILD)/sbr3 with signoff/sbr3.toml.
DESIGN ?= sbr
# sbr3 carries spare cells (spare_cells in flow/sbr3.tcl), which a stage of their own fixes
# between the power grid and placement.
ifeq ($(DESIGN),sbr)
NUM_PIPES = 2
DESIGN_JSON = design.json
PLACE_FROM = pdn
LIMITS = signoff/sbr.limits.toml
else ifeq ($(DESIGN),sbr3)
NUM_PIPES = 3
DESIGN_JSON = designs/sbr3.json
PLACE_FROM = spares
LIMITS = signoff/sbr3.limits.toml
else
$(error DESIGN is sbr or sbr3, not '$(DESIGN)')
endif

include scripts/stamps.mk
include tools/tools.mk

# LAYOUT
LAYOUT_DIR = $(BUILD)/$(DESIGN)/layout
REPORT_DIR = $(LAYOUT_DIR)/reports
FLOW_SHARED = flow/settings.tcl flow/stage.tcl flow/plan.tcl $(wildcard flow/$(DESIGN).tcl)
SHIFT_SDC = constraints/sbr_shift.sdc
# The outline goal is the die_area_um2 goal of the design's own limits, or none where they set none.
OUTLINE_GOAL := $(shell python3 scripts/outline_goal.py $(LIMITS))
ifeq ($(OUTLINE_GOAL),)
$(error the outline goal could not be read from $(LIMITS))
endif
LAYOUT_ENV = LAYOUT_DIR=$(LAYOUT_DIR) REPORT_DIR=$(REPORT_DIR) NETLIST=$(SYNTH_NETLIST) SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) \
  OUTLINE_GOAL=$(OUTLINE_GOAL) DESIGN=$(DESIGN)
OPENROAD = openroad -no_init -no_splash -exit
VIEWER = timeout 600 openroad -gui -no_init -no_splash
SIGNOFF = signoff run signoff/$(DESIGN).toml

# Each stage reads the checkpoint of the one before and writes its own.
define run_stage
	mkdir -p $(REPORT_DIR)
	$(LAYOUT_ENV) $(PNR) flow/$(1).tcl > $(LAYOUT_DIR)/$(1).log 2>&1 || { tail -n 40 $(LAYOUT_DIR)/$(1).log; exit 1; }
endef

synth: $(SYNTH_NETLIST)

$(LAYOUT_DIR)/floorplan.odb: $(SYNTH_NETLIST) $(call stamps,flow/floorplan.tcl $(FLOW_SHARED) $(FUNC_SDC) $(LIMITS))
	$(call run_stage,floorplan)

$(LAYOUT_DIR)/scan.odb: $(LAYOUT_DIR)/floorplan.odb $(call stamps,flow/scan.tcl)
	$(call run_stage,scan)

$(LAYOUT_DIR)/pdn.odb: $(LAYOUT_DIR)/scan.odb $(call stamps,flow/pdn.tcl)
	$(call run_stage,pdn)

$(LAYOUT_DIR)/spares.odb: $(LAYOUT_DIR)/pdn.odb $(call stamps,flow/spares.tcl)
	$(call run_stage,spares)

$(LAYOUT_DIR)/placed.odb: $(LAYOUT_DIR)/$(PLACE_FROM).odb $(call stamps,flow/place.tcl)
	$(call run_stage,place)
	cat $(REPORT_DIR)/place_timing.rpt $(REPORT_DIR)/place_density.rpt

$(REPORT_DIR)/placed.png: $(LAYOUT_DIR)/placed.odb $(call stamps,flow/picture.tcl)
	QT_QPA_PLATFORM=offscreen STAGE=placed $(LAYOUT_ENV) $(VIEWER) flow/picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1

$(LAYOUT_DIR)/stitched.odb: $(LAYOUT_DIR)/placed.odb $(call stamps,flow/scan_stitch.tcl)
	$(call run_stage,scan_stitch)
	cat $(REPORT_DIR)/scan_chains.txt

$(LAYOUT_DIR)/cts.odb: $(LAYOUT_DIR)/stitched.odb $(call stamps,flow/cts.tcl $(SHIFT_SDC))
	$(call run_stage,cts)
	cat $(REPORT_DIR)/cts_timing.rpt $(REPORT_DIR)/cts_insertion.rpt

$(LAYOUT_DIR)/routed.odb: $(LAYOUT_DIR)/cts.odb $(call stamps,flow/route.tcl)
	$(call run_stage,route)
	cat $(REPORT_DIR)/route_timing.rpt $(REPORT_DIR)/route_insertion.rpt

$(REPORT_DIR)/routed.png: $(LAYOUT_DIR)/routed.odb $(call stamps,flow/picture.tcl)
	QT_QPA_PLATFORM=offscreen STAGE=routed $(LAYOUT_ENV) $(VIEWER) flow/picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1

# The last repairs read the router's extraction of the routed database, and reroute only what they change.
$(LAYOUT_DIR)/eco.odb: $(LAYOUT_DIR)/routed.odb $(call stamps,flow/eco.tcl flow/scale_spef.awk)
	$(call run_stage,eco)
	cat $(REPORT_DIR)/eco_before_timing.rpt $(REPORT_DIR)/eco_timing.rpt $(REPORT_DIR)/eco_electrical.rpt

$(LAYOUT_DIR)/final.odb: $(LAYOUT_DIR)/eco.odb $(call stamps,flow/final.tcl)
	$(call run_stage,final)

# The final stage writes the DEF and the routed netlist after its checkpoint.
$(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.v: $(LAYOUT_DIR)/final.odb ;

# The README's picture of the final layout, committed: doc/images/final.png for sbr and
# doc/images/sbr3/final.png for the derivative.
PICTURE_DIR = doc/images$(if $(filter sbr,$(DESIGN)),,/$(DESIGN))

picture: $(LAYOUT_DIR)/final.odb
	mkdir -p $(PICTURE_DIR)
	QT_QPA_PLATFORM=offscreen STAGE=final WIDTH=640 $(LAYOUT_ENV) REPORT_DIR=$(PICTURE_DIR) $(VIEWER) flow/picture.tcl \
	  > $(LAYOUT_DIR)/picture.log 2>&1 || { tail -n 20 $(LAYOUT_DIR)/picture.log; exit 1; }

# The GDS merge reads its file list from final_stream.txt, which the final stage writes.
$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/final.odb $(call stamps,flow/gds.py)
	klayout -zz -r flow/gds.py -rd stream=$(LAYOUT_DIR)/final_stream.txt -rd out=$@ \
	  > $(LAYOUT_DIR)/gds.log 2>&1 || { tail -n 20 $(LAYOUT_DIR)/gds.log; exit 1; }

floorplan: $(LAYOUT_DIR)/floorplan.odb
scan: $(LAYOUT_DIR)/scan.odb
pdn: $(LAYOUT_DIR)/pdn.odb
spares: $(LAYOUT_DIR)/spares.odb
place: $(LAYOUT_DIR)/placed.odb $(REPORT_DIR)/placed.png
scan-stitch: $(LAYOUT_DIR)/stitched.odb
cts: $(LAYOUT_DIR)/cts.odb
route: $(LAYOUT_DIR)/routed.odb $(REPORT_DIR)/routed.png
eco: $(LAYOUT_DIR)/eco.odb
final: $(LAYOUT_DIR)/final.odb
gds: $(LAYOUT_DIR)/final.gds

# FLOORPLAN CHECK
check-floorplan: $(LAYOUT_DIR)/placed.odb
	DEF=$(LAYOUT_DIR)/placed.def $(LAYOUT_ENV) $(OPENROAD) scripts/check_floorplan.tcl

# The check must fail on damaged copies: one with a buffer macro turned upside down,
# one where a register that feeds a context macro's input registers has an asynchronous reset,
# and one where a register that drives a macro pin has an asynchronous reset.
DAMAGED_DIR = $(BUILD)/$(DESIGN)/damaged

check-floorplan-fails: $(LAYOUT_DIR)/placed.odb
	DEF=$(LAYOUT_DIR)/placed.def OUT_DIR=$(DAMAGED_DIR) $(LAYOUT_ENV) $(OPENROAD) scripts/damage_floorplan.tcl \
	  > $(DAMAGED_DIR).log 2>&1 || { tail -n 20 $(DAMAGED_DIR).log; exit 1; }
	for copy in rotated reset feeder; do \
	  if DEF=$(DAMAGED_DIR)/$$copy.def $(LAYOUT_ENV) $(OPENROAD) scripts/check_floorplan.tcl > $(DAMAGED_DIR)/$$copy.log 2>&1; then \
	    echo "floorplan check passed the $$copy copy"; exit 1; fi; \
	done
	grep -m 1 'orientation R180, not R0' $(DAMAGED_DIR)/rotated.log
	grep -m 1 'whose RESET_B is not tied off' $(DAMAGED_DIR)/reset.log
	grep -m 1 'is fed through .* whose RESET_B is not tied off' $(DAMAGED_DIR)/feeder.log
	if DEF=$(DAMAGED_DIR)/spares.def $(LAYOUT_ENV) $(OPENROAD) scripts/check_spares.tcl > $(DAMAGED_DIR)/spares.log 2>&1; then \
	  echo "spare check passed the spares copy"; exit 1; fi
ifeq ($(PLACE_FROM),spares)
	grep -m 1 ', not fixed' $(DAMAGED_DIR)/spares.log
	grep -m 1 'is not tied by a spare tie cell' $(DAMAGED_DIR)/spares.log
	grep -m 1 ', not the mix' $(DAMAGED_DIR)/spares.log
	grep -m 1 'from the nearest spare group, over' $(DAMAGED_DIR)/spares.log
else
	grep -m 1 'in a design without spare cells' $(DAMAGED_DIR)/spares.log
endif

# SPARE CELLS
# The groups of the final layout: mix, fixed, tied, outputs open, and their reach.
check-spares: $(LAYOUT_DIR)/final.odb
	DEF=$(LAYOUT_DIR)/final.def $(LAYOUT_ENV) $(OPENROAD) scripts/check_spares.tcl

# SIGN-OFF
early: $(LAYOUT_DIR)/placed.odb
	$(SIGNOFF_PIN) $(SIGNOFF) --early $(LAYOUT_DIR)/placed.def --out $(BUILD)/signoff/$(DESIGN)-early

# A run with --only ends SIGNOFF PARTIAL even when a check fails, so the
# verdict and every check line are read back: only PASS, N/A and pending
# items may stand.
SIGNOFF_CPUS ?=
SIGNOFF_PIN = $(if $(SIGNOFF_CPUS),taskset -c $(SIGNOFF_CPUS))
signoff_only = $(SIGNOFF_PIN) $(SIGNOFF) --only $(1) --out $(BUILD)/signoff/$(DESIGN)-$(2) > $(BUILD)/signoff/$(DESIGN)-$(2).log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL|OPEN|N/A|ERROR) |^SIGNOFF' $(BUILD)/signoff/$(DESIGN)-$(2).log; \
	test $$status -eq 0 && ! grep -Eq '^(FAIL|ERROR) |^SIGNOFF (FAIL|ERROR)' $(BUILD)/signoff/$(DESIGN)-$(2).log

bench:
	mkdir -p $(BUILD)/signoff
	$(call signoff_only,lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants,bench)

# The routed layout against its constraints, macros, supplies, wiring and slack, as two runs side
# by side: the wiring check, whose tiles run one after another, and the rest.
route-checks: route-wiring route-timing

route-wiring: $(LAYOUT_DIR)/final.odb
	mkdir -p $(BUILD)/signoff
	$(call signoff_only,routing,route-wiring)

route-timing: $(LAYOUT_DIR)/final.odb
	mkdir -p $(BUILD)/signoff
	$(call signoff_only,sdc$(comma)constrained$(comma)exceptions$(comma)macros$(comma)grid$(comma)slack,route-timing)

# Every check of the sign-off command and the project's own, from a clean build, for every design
# by default. The flows of sbr and sbr3 run side by side on CPUs of their own, and their whole
# sign-off runs one at a time. SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_DESIGNS ?= sbr sbr3
SIGNOFF_FLAGS ?=

signoff:
	mkdir -p $(BUILD)
	rm -f $(BUILD)/build-*.pid
	$(foreach design,$(SIGNOFF_DESIGNS),$(MAKE) --no-print-directory DESIGN=$(design) \
	  TOOL_CPUS=$(CI_CPUS_$(design)) VIEW_CPUS=$(CI_CPUS_$(design)) gds views > $(BUILD)/build-$(design).log 2>&1 & \
	  echo $$! > $(BUILD)/build-$(design).pid;) \
	status=0; for design in $(SIGNOFF_DESIGNS); do \
	  wait $$(cat $(BUILD)/build-$$design.pid) || { status=1; tail -n 20 $(BUILD)/build-$$design.log; continue; }; \
	  $(MAKE) --no-print-directory DESIGN=$$design design-signoff || status=1; \
	done; exit $$status

design-signoff: gds views
	status=0; $(SIGNOFF) $(SIGNOFF_FLAGS) || status=1; \
	  $(MAKE) -k checks check-model || status=1; exit $$status

# CI
# Both designs run side by side. The flow of each and its wiring check, whose tiles run one after
# another, are its longest path: they run on CPUs of their own, and the flow keeps its fixed thread
# count. Every other target of design-test runs beside them on any CPU at a low priority, so
# that it takes only what the longest paths leave. Each design's log is printed when it ends.
CI_CPUS_sbr = 0-6
CI_CPUS_sbr3 = 7-14
CI_ALL_CPUS = 0-14
CI_DESIGNS = sbr sbr3
CI_JOBS = 10
CI_BACKGROUND_TARGETS = bench early check-floorplan check-floorplan-fails route-timing check-spares gating gating-fails \
  equiv-final gate-clones-fails

test:
	mkdir -p $(BUILD)
	for design in $(CI_DESIGNS); do \
	  $(MAKE) --no-print-directory test-$$design > $(BUILD)/test-$$design.log 2>&1 & \
	  echo $$! > $(BUILD)/test-$$design.pid; \
	done; \
	status=0; for design in $(CI_DESIGNS); do \
	  wait $$(cat $(BUILD)/test-$$design.pid) || { status=1; echo "CI: $$design FAILED"; }; \
	  echo "==== $$design"; cat $(BUILD)/test-$$design.log; \
	done; exit $$status

test-%:
	$(MAKE) --no-print-directory -j $(CI_JOBS) --output-sync=target DESIGN=$* TOOL_CPUS=$(CI_CPUS_$*) CHECK_CPUS=$(CI_CPUS_$*) \
	  SIGNOFF_CPUS=$(CI_CPUS_$*) BACKGROUND='nice -n 10 taskset -c $(CI_ALL_CPUS)' design-test

# With BACKGROUND set, the targets off the longest path run their commands under it.
BACKGROUND ?=
ifneq ($(strip $(BACKGROUND)),)
$(CI_BACKGROUND_TARGETS): private SIGNOFF_PIN = $(BACKGROUND)
$(CI_BACKGROUND_TARGETS): private PIN = $(BACKGROUND)
$(CI_BACKGROUND_TARGETS): private CHECK_PIN = $(BACKGROUND)
$(CI_BACKGROUND_TARGETS): private OPENROAD = $(BACKGROUND) openroad -no_init -no_splash -exit
endif

# The gating checks take the netlists as they stand. Within design-test they wait for them.
ifneq ($(filter design-test,$(MAKECMDGOALS)),)
gating: $(SYNTH_NETLIST) $(LAYOUT_DIR)/final.v
gating-fails: $(LAYOUT_DIR)/final.v
endif

design-test: bench place early check-floorplan check-floorplan-fails route-checks check-spares gating gating-fails equiv-final \
  gate-clones-fails

clean:
	rm -rf $(BUILD)/*

.PHONY: synth floorplan scan pdn spares place scan-stitch cts route eco final picture gds check-floorplan check-floorplan-fails check-spares early bench route-checks route-wiring route-timing signoff design-signoff test design-test clean

# PROJECT CHECKS
include scripts/checks.mk
include tools/bench_runs.mk

# HAND-OFF VIEWS
include scripts/views.mk
