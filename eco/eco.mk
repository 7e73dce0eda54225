# ----------------------------------------------------------------------------
# eco.mk  Release 1.1 ECO on the routed layout of 1.0
# ----------------------------------------------------------------------------

ECO_DIR   := build/eco
ECO_SRC   := $(ECO_DIR)/src
ECO_FLOW  := $(ECO_DIR)/flow
ECO_SYNTH := $(ECO_DIR)/synth
ECO_PATCH := eco/late.patch
BASE_FLOW := build/flow

# The ECO's own build: the patched sources, their synthesis as the reference
# netlist, and the layout stages from the ECO round on
ECO_MAKE = $(MAKE) --no-print-directory DESIGN_JSON=eco/design.json SYNTH_DIR=$(ECO_SYNTH) FLOW_DIR=$(ECO_FLOW) \
    CHECKS_DIR=$(ECO_DIR)/checks HANDOFF_DIR=$(ECO_DIR)/handoff PROBES=$(ECO_SRC)/tb/tw_probes.sv \
    FLOORPLAN_DEF=$(BASE_FLOW)/pdn.def CENSUS_PLACED=$(BASE_FLOW)/place.v CENSUS_SYNTH=build/synth/$(TOP).v \
    SUMMARY_DOC=doc/timing_summary_1_1.rst ECO_SCRIPT=flow/late_eco.tcl \
    ECO_INPUTS="$(BASE_FLOW)/final.odb $(ECO_DIR)/late_eco_points.tcl $(ECO_DIR)/patch/tw_late_patch.v flow/late_eco.tcl" \
    ECO_ENV="ECO_BASE_DB=$(BASE_FLOW)/final.odb ECO_POINTS=$(ECO_DIR)/late_eco_points.tcl ECO_PATCH=$(ECO_DIR)/patch/tw_late_patch.v"

.PHONY: eco-src eco-synth eco-layout eco-checks eco-handoff eco-signoff eco-bench ci-eco test-eco-lef eco-timing-summary test-eco-bench test-eco-defer eco-picture

# ============================================================================
# Patched sources
# ============================================================================
# A copy of the RTL and the bench of 1.0 with the patch applied, made anew
# whenever the patch or a file it applies to changes
ECO_BASE_FILES := $(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(wildcard tb/models/*.v)

$(ECO_SRC)/patch.sum: $(ECO_PATCH) $(ECO_BASE_FILES) FORCE
	$(stamp)

$(ECO_SRC)/applied: $(ECO_SRC)/patch.sum
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 --quiet --no-backup-if-mismatch < $(ECO_PATCH)
	touch $@

eco-src: $(ECO_SRC)/applied

eco-synth: eco-src
	$(ECO_MAKE) synth

# ============================================================================
# Patch logic
# ============================================================================
# The nets of 1.0 that the ECO taps and cuts, found from register names in
# the routed netlist, and the patch synthesized against their polarity
$(ECO_DIR)/late_eco_points.tcl $(ECO_DIR)/late_polarity.sv: $(BASE_FLOW)/final.v flow/late_eco_points.py
	@mkdir -p $(ECO_DIR)
	python3 flow/late_eco_points.py $(BASE_FLOW)/final.v $(ECO_DIR)/late_eco_points.tcl $(ECO_DIR)/late_polarity.sv \
	    > $(ECO_DIR)/late_eco_points.log || { tail -3 $(ECO_DIR)/late_eco_points.log; exit 1; }

$(ECO_DIR)/patch/tw_late_patch.v: $(ECO_DIR)/late_polarity.sv eco/late_patch.sv eco/late_patch.sdc $(SYNTH_SCRIPT)
	@mkdir -p $(@D)
	$(SYNTH_RUN) $(@D) eco/late_patch.sdc tw_late_patch $(ECO_DIR)/late_polarity.sv eco/late_patch.sv \
	    > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep "cells " $(@D)/synth.log | tail -1

# ============================================================================
# Layout
# ============================================================================
# The ECO round on the final database of 1.0, then the final stage, GDS and
# views as for 1.0
eco-layout: eco-synth $(BASE_FLOW)/final.odb $(ECO_DIR)/late_eco_points.tcl $(ECO_DIR)/patch/tw_late_patch.v
	$(ECO_MAKE) gds views

# The own layout checks on the ECO's layout; the floorplan is judged against
# the floorplan of 1.0, and the census against its placed netlist
eco-checks: eco-layout
	$(ECO_MAKE) -k check-trunk check-clock-slew check-floorplan-final check-vt check-utilization cell-census

# The abstract of the ECO's layout must equal that of 1.0 but for its header
eco-handoff: eco-layout
	$(ECO_MAKE) handoff
	python3 flow/lef_compare.py $(HANDOFF_DIR)/$(TOP).lef $(ECO_DIR)/handoff/$(TOP).lef

# A pin of the abstract moved by one grid step must fail the comparison
test-eco-lef: $(HANDOFF_DIR)/$(TOP).lef
	@mkdir -p $(ECO_DIR)/cases
	sed -f tests/cases/eco/pin_moved.sed $(HANDOFF_DIR)/$(TOP).lef > $(ECO_DIR)/cases/pin_moved.lef
	@if python3 flow/lef_compare.py $(HANDOFF_DIR)/$(TOP).lef $(ECO_DIR)/cases/pin_moved.lef > $(ECO_DIR)/cases/pin_moved.log 2>&1; then \
	    echo "test-eco-lef: a moved pin passed the comparison"; exit 1; fi
	@grep "^FAIL " $(ECO_DIR)/cases/pin_moved.log | head -2 && echo "test-eco-lef: pin_moved fails as expected"

# The patched bench with its RTL probes, and the reset and scan checks
eco-bench: eco-src
	$(ECO_MAKE) probe-bench xprop

# ============================================================================
# Sign-off
# ============================================================================
# After 1.0: the ECO's layout, its sign-off, the own checks and the hand-off
eco-signoff:
	rm -rf $(ECO_DIR)
	$(MAKE) eco-layout
	signoff run signoff/$(TOP)_eco.toml $(SIGNOFF_ARGS); status=$$?; \
	$(MAKE) eco-checks || status=1; \
	$(MAKE) eco-handoff || status=1; \
	$(MAKE) eco-bench || status=1; \
	$(ECO_MAKE) scan-shift SCAN_NETLIST=$(ECO_FLOW)/final.v || status=1; \
	exit $$status

# Continuous integration: the ECO configuration's lock, design and bench
# checks on the patched copy
ci-eco: eco-src
	signoff run signoff/$(TOP)_eco.toml --only lock,design,bench --out $(ECO_DIR)/signoff_ci

# Aging-derated timing of the ECO's layout, for example RUN=s12
eco-timing-summary:
	$(ECO_MAKE) timing-summary RUN=$(RUN)

# The patched bench on the RTL of 1.0: the new tests in review2 and edges
# must fail there with their mismatches printed, and every other run pass
BASE_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

test-eco-bench: eco-src
	@rm -rf $(ECO_DIR)/bench_1_0
	@if $(ECO_MAKE) probe-bench RTL="$(BASE_RTL)" CHECKS_DIR=$(ECO_DIR)/bench_1_0 > $(ECO_DIR)/bench_1_0.log 2>&1; then \
	    echo "test-eco-bench: the RTL of 1.0 passed the patched bench"; exit 1; fi; \
	failed=$$(sed -n 's/^probe-bench: \(.*\) failed.*/\1/p' $(ECO_DIR)/bench_1_0.log | tr '\n' ' '); \
	if [ "$$failed" != "test_edges test_review2 " ]; then \
	    tail -5 $(ECO_DIR)/bench_1_0.log; echo "test-eco-bench: runs that failed on 1.0: $$failed, expected edges and review2"; exit 1; fi; \
	for run in edges review2; do grep -m1 "BENCH ERROR.*late reads" $(ECO_DIR)/bench_1_0/probe_bench/test_$$run.log | cut -c1-220; done; \
	echo "test-eco-bench: edges and review2 fail on the RTL of 1.0 as expected"

# The patched bench on the patched RTL without the deferral rule: review2
# must fail there with a late mismatch, and every other run pass
ECO_RTL   := $(shell python3 -c "import json; print(' '.join(json.load(open('eco/design.json'))['files']))")
DEFER_DIR := $(ECO_DIR)/cases/no_defer_rule

test-eco-defer: eco-src
	@rm -rf $(DEFER_DIR) $(ECO_DIR)/bench_no_defer $(ECO_DIR)/bench_no_defer.log
	@mkdir -p $(DEFER_DIR)
	@cp $(ECO_RTL) $(DEFER_DIR)/
	@sed -f tests/cases/eco/no_defer_rule.sed $(ECO_SRC)/rtl/tw_expire.sv > $(DEFER_DIR)/tw_expire.sv
	@if cmp -s $(DEFER_DIR)/tw_expire.sv $(ECO_SRC)/rtl/tw_expire.sv; then echo "test-eco-defer: no_defer_rule changes nothing"; exit 1; fi
	@if $(ECO_MAKE) probe-bench RTL="$(addprefix $(DEFER_DIR)/,$(notdir $(ECO_RTL)))" CHECKS_DIR=$(ECO_DIR)/bench_no_defer \
	    > $(ECO_DIR)/bench_no_defer.log 2>&1; then \
	    echo "test-eco-defer: the patched bench passed without the deferral rule"; exit 1; fi; \
	failed=$$(sed -n 's/^probe-bench: \(.*\) failed.*/\1/p' $(ECO_DIR)/bench_no_defer.log | tr '\n' ' '); \
	if [ "$$failed" != "test_review2 " ]; then \
	    tail -5 $(ECO_DIR)/bench_no_defer.log; echo "test-eco-defer: runs that failed without the rule: $$failed, expected review2"; exit 1; fi; \
	grep -m1 "BENCH ERROR.*late reads" $(ECO_DIR)/bench_no_defer/probe_bench/test_review2.log | cut -c1-220 || { \
	    echo "test-eco-defer: review2 failed without a late mismatch"; exit 1; }; \
	echo "test-eco-defer: review2 fails without the deferral rule as expected"

# The README's map of the ECO's cells on the block
eco-picture: $(ECO_FLOW)/final.def $(BASE_FLOW)/final.def flow/eco_picture.py
	python3 flow/eco_picture.py $(ECO_FLOW)/final.def $(BASE_FLOW)/final.def doc/layout_1_1.png
