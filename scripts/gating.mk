# REGISTER CLOCK GATING
# The plan asks for 98% of the registers that have a load condition.
GATED_SHARE_MIN ?= 0.98
GATING_COUNT = $(CHECK_PIN) $(CHECK_PYTHON) scripts/gating_count.py --min-share $(GATED_SHARE_MIN)
GATING_DAMAGE_NETLIST ?= $(LAYOUT_DIR)/final.v
GENERATOR_GATE = ^\\?u_clkgen\.u_gate_(core|half|quarter)(\.|$$)

# Both netlists are counted before the verdict, so that a failure of one does not hide the other.
gating:
	$(call require,$(SYNTH_NETLIST) $(LAYOUT_DIR)/final.v)
	mkdir -p $(CHECK_DIR)
	status=0; \
	$(GATING_COUNT) $(SYNTH_NETLIST) --out $(CHECK_DIR)/gating_synth.rst || status=1; \
	$(GATING_COUNT) $(LAYOUT_DIR)/final.v --out $(CHECK_DIR)/gating_final.rst || status=1; \
	exit $$status

# The first copy has every bank gate removed and the loads of its GCLK net moved to its CLK net,
# so it must fall below the limit. The second has the SCE pin of the first bank gate tied low.
gating-fails:
	$(call require,$(GATING_DAMAGE_NETLIST))
	mkdir -p $(DAMAGED_CHECK_DIR)
	GENERATOR='$(GENERATOR_GATE)' $(CHECK_PIN) perl -0777 -p \
	  -e 'my (%source, %gate);' \
	  -e 'while (/\n[ \t]*sg13g2_s?lgcp_\d+\s+(\S+)\s*\(([^;]*)\);/g) {' \
	  -e '  my ($$name, $$pins) = ($$1, $$2);' \
	  -e '  next if $$name =~ /$$ENV{GENERATOR}/;' \
	  -e '  my ($$out) = $$pins =~ /\.GCLK\(\s*(\S+?)\s*\)/ or die "no GCLK net on $$name\n";' \
	  -e '  my ($$in) = $$pins =~ /\.CLK\(\s*(\S+?)\s*\)/ or die "no CLK net on $$name\n";' \
	  -e '  $$source{$$out} = $$in; $$gate{$$name} = 1;' \
	  -e '}' \
	  -e '%gate or die "no bank gate in the netlist\n";' \
	  -e 's{\n[ \t]*sg13g2_s?lgcp_\d+\s+(\S+)\s*\([^;]*\);}{$$gate{$$1} ? "" : $$&}ge;' \
	  -e 's{\(\s*([^\s(),]+)\s*\)}{my ($$all, $$old) = ($$&, $$1); my ($$net, $$hops) = ($$old, 0);' \
	  -e '  $$net = $$source{$$net} while exists $$source{$$net} && $$hops++ < 64;' \
	  -e '  $$net eq $$old ? $$all : "(" . $$net . ($$net =~ /^\\/ ? " )" : ")")}ge;' \
	  -e 'print STDERR scalar(keys %gate), " bank gates bypassed\n";' \
	  $(GATING_DAMAGE_NETLIST) > $(DAMAGED_CHECK_DIR)/bypassed_gates.v.partial
	mv $(DAMAGED_CHECK_DIR)/bypassed_gates.v.partial $(DAMAGED_CHECK_DIR)/bypassed_gates.v
	if $(GATING_COUNT) $(DAMAGED_CHECK_DIR)/bypassed_gates.v --out $(DAMAGED_CHECK_DIR)/gating_bypassed.rst \
	  > $(DAMAGED_CHECK_DIR)/gating_bypassed.log; then \
	  echo "gating count passed a netlist with its bank gates bypassed"; exit 1; fi
	grep '^FAIL: total gated share .* is below the limit' $(DAMAGED_CHECK_DIR)/gating_bypassed.log
	GENERATOR='$(GENERATOR_GATE)' TIE="1'b0" $(CHECK_PIN) perl -0777 -p \
	  -e 'my $$tied;' \
	  -e 's{(\n[ \t]*sg13g2_slgcp_\d+\s+(\S+)\s*\([^;]*?\.SCE\()\s*[^()]*?\s*\)}{my ($$all, $$head, $$name) = ($$&, $$1, $$2);' \
	  -e '  $$tied || $$name =~ /$$ENV{GENERATOR}/ ? $$all : do { $$tied = $$name; $$head . $$ENV{TIE} . ")" }}ge;' \
	  -e '$$tied or die "no bank gate with an SCE pin\n";' \
	  -e 'print STDERR "SCE of $$tied tied to $$ENV{TIE}\n";' \
	  $(GATING_DAMAGE_NETLIST) > $(DAMAGED_CHECK_DIR)/tied_sce.v.partial
	mv $(DAMAGED_CHECK_DIR)/tied_sce.v.partial $(DAMAGED_CHECK_DIR)/tied_sce.v
	if $(GATING_COUNT) $(DAMAGED_CHECK_DIR)/tied_sce.v --out $(DAMAGED_CHECK_DIR)/gating_tied.rst \
	  > $(DAMAGED_CHECK_DIR)/gating_tied.log; then \
	  echo "gating count passed a netlist with the SCE pin of a bank gate tied low"; exit 1; fi
	grep "^FAIL: bank gate .*: SCE is tied to 1'b0" $(DAMAGED_CHECK_DIR)/gating_tied.log

.PHONY: gating gating-fails
