# SETTINGS
# A metal-only ECO is checked against its base release (ECO_BASE): its spares against the committed
# plan, and its GDS against the base's GDS. A design without a base is checked against itself.
ECO_CHECK_BASE = $(or $(ECO_BASE),$(DESIGN))
ECO_PLAN ?= eco/$(DESIGN)/plan.tsv
ECO_DEF = $(LAYOUT_DIR)/final.def
BASE_GDS = $(BUILD)/$(ECO_CHECK_BASE)/layout/final.gds
ECO_GDS = $(LAYOUT_DIR)/final.gds
ECO_CHECK_DIR = $(BUILD)/$(DESIGN)/eco-checks
ECO_DAMAGED_DIR = $(ECO_CHECK_DIR)/damaged
XOR_THREADS = 4
XOR_TILE_UM = 250
MOVE_UM = 2.4
GDS_XOR = klayout -zz -r scripts/gds_xor.py -rd threads=$(XOR_THREADS) -rd tile=$(XOR_TILE_UM)

# The checks take the layouts as they stand and never rebuild them.
eco_require = for file in $(1); do test -f $$file || { echo "FAIL: $$file does not exist"; exit 2; }; done

# SPARE PLAN
check-spares-eco:
	$(call eco_require,$(ECO_PLAN) $(ECO_DEF))
	SPARE_PLAN=$(ECO_PLAN) DEF=$(ECO_DEF) $(LAYOUT_ENV) $(OPENROAD) scripts/check_spares.tcl

# A copy with one planned spare input back on its tie and one unlisted spare driving logic must fail
# on both, and the check must have run to its end.
check-spares-eco-fails:
	$(call eco_require,$(ECO_PLAN) $(ECO_DEF))
	mkdir -p $(ECO_DAMAGED_DIR)
	SPARE_PLAN=$(ECO_PLAN) DEF=$(ECO_DEF) OUT=$(ECO_DAMAGED_DIR)/spares.def $(LAYOUT_ENV) $(OPENROAD) scripts/damage_spares.tcl \
	  > $(ECO_DAMAGED_DIR)/damage_spares.log 2>&1 || { tail -n 20 $(ECO_DAMAGED_DIR)/damage_spares.log; exit 1; }
	grep '^damage: ' $(ECO_DAMAGED_DIR)/damage_spares.log
	if SPARE_PLAN=$(ECO_PLAN) DEF=$(ECO_DAMAGED_DIR)/spares.def $(LAYOUT_ENV) $(OPENROAD) scripts/check_spares.tcl \
	  > $(ECO_DAMAGED_DIR)/spares.log 2>&1; then echo "spare check passed the damaged copy"; exit 1; fi
	grep -E '^spare check: [0-9]+ failures$$' $(ECO_DAMAGED_DIR)/spares.log || { tail -n 20 $(ECO_DAMAGED_DIR)/spares.log; exit 1; }
	test $$(wc -l < $(ECO_DAMAGED_DIR)/spares.expected) -eq 2
	while IFS= read -r line; do grep -F -m 1 -e "$$line" $(ECO_DAMAGED_DIR)/spares.log || { echo "missing: $$line"; exit 1; }; \
	  done < $(ECO_DAMAGED_DIR)/spares.expected

# BASE LAYERS
# The ECO's GDS differs from the base's on Metal1-5 and Via1-4 alone.
base-layers:
	$(call eco_require,$(BASE_GDS) $(ECO_GDS))
	mkdir -p $(ECO_CHECK_DIR)
	$(GDS_XOR) -rd a=$(BASE_GDS) -rd b=$(ECO_GDS) -rd report=$(ECO_CHECK_DIR)/base_layers.txt > $(ECO_CHECK_DIR)/base_layers.log 2>&1; \
	  status=$$?; cat $(ECO_CHECK_DIR)/base_layers.log; exit $$status

# A copy of the ECO's GDS with one standard cell moved must fail on Activ, and the XOR must have run
# to its end (exit 1, not 2).
base-layers-fails:
	$(call eco_require,$(BASE_GDS) $(ECO_GDS))
	mkdir -p $(ECO_DAMAGED_DIR)
	klayout -zz -r scripts/move_cell_gds.py -rd gds=$(ECO_GDS) -rd out=$(ECO_DAMAGED_DIR)/moved.gds -rd dx=$(MOVE_UM) \
	  > $(ECO_DAMAGED_DIR)/moved.log 2>&1 || { tail -n 20 $(ECO_DAMAGED_DIR)/moved.log; exit 1; }
	grep '^move_cell_gds: ' $(ECO_DAMAGED_DIR)/moved.log
	$(GDS_XOR) -rd a=$(BASE_GDS) -rd b=$(ECO_DAMAGED_DIR)/moved.gds -rd report=$(ECO_DAMAGED_DIR)/moved_xor.txt \
	  > $(ECO_DAMAGED_DIR)/moved_xor.log 2>&1; status=$$?; \
	  if [ $$status -ne 1 ]; then tail -n 20 $(ECO_DAMAGED_DIR)/moved_xor.log; echo "the XOR ended $$status on the moved copy, not 1"; exit 1; fi
	grep -E '^Activ\.drawing +1/0 +base .* FAIL ' $(ECO_DAMAGED_DIR)/moved_xor.txt
	grep '^result: FAIL' $(ECO_DAMAGED_DIR)/moved_xor.txt

.PHONY: check-spares-eco check-spares-eco-fails base-layers base-layers-fails
