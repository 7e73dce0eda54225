# ----------------------------------------------------------------------------
# g900s.mk  Release 1.4 base: the 1.3 layout with spare cell groups
# ----------------------------------------------------------------------------
# The patched sources of 1.1 are synthesized as for 1.3 and laid out by the
# 1.3 stages and settings, with spare groups placed and fixed after global
# placement (flow/g900s/spares.tcl). Everything goes under build/g900s.

G900S_DIR      := build/g900s
G900S_SYNTH    := $(G900S_DIR)/synth
G900S_FLOW     := $(G900S_DIR)/flow
G900S_SETTINGS := flow/g900/settings.tcl flow/g900s/settings.tcl flow/g900s/spares.tcl
G900S_COMMON   := $(G900_COMMON) flow/g900s/settings.tcl flow/g900s/spares.tcl

G900S_MAKE = FLOW_RELEASE_SETTINGS="$(G900S_SETTINGS)" \
    $(MAKE) --no-print-directory DESIGN_JSON=flow/g900/design.json SDC_DIR=constraints/g900 \
    SYNTH_DIR=$(G900S_SYNTH) FLOW_DIR=$(G900S_FLOW) \
    CHECKS_DIR=$(G900S_DIR)/checks HANDOFF_DIR=$(G900S_DIR)/handoff PROBES=$(ECO_SRC)/tb/tw_probes.sv \
    SYNTH_ENV="$$(cat flow/g900/synth.env)" SYNTH_INPUTS=flow/g900/synth.env \
    SCRIPT_scan=flow/r12/scan.tcl SCRIPT_place=flow/r12/place.tcl SCRIPT_cts=flow/r12/cts.tcl SCRIPT_route=flow/r12/route.tcl \
    COMMON="$(G900S_COMMON)" CHECK_SETTINGS=flow/g900s/check_settings.tcl \
    SUMMARY_DOC=doc/timing_summary_1_4_base.rst

.PHONY: g900s-synth g900s-place g900s-cts g900s-layout g900s-checks g900s-test-checks g900s-handoff g900s-bench \
        g900s-scan-shift g900s-power-groups g900s-paths g900s-signoff ci-g900s g900s-picture g900s-timing-summary \
        g900s-spare-plan

# ============================================================================
# Layout
# ============================================================================
g900s-synth: eco-src
	$(G900S_MAKE) synth

g900s-place: eco-src
	$(G900S_MAKE) place

g900s-cts: eco-src
	$(G900S_MAKE) cts

g900s-layout: eco-src
	$(G900S_MAKE) gds views

# ============================================================================
# Spare plan
# ============================================================================
# The cells that the 1.1 ECO added, as spare cells, and the reach, area and
# leakage of one group of the settings (1.4 spare cell plan, sections 2 to 4)
SPARE_BEFORE ?= build/flow/final.v
SPARE_AFTER  ?= build/eco/flow/final.v
SPARE_GROUP  = $(shell tclsh <<< 'source flow/g900s/settings.tcl; \
    foreach {master count tie} $$spare_mix { puts -nonewline "$$count*$$master " }; puts [join $$spare_ties]')

g900s-spare-plan: $(SPARE_BEFORE) $(SPARE_AFTER) flow/g900s/spare_mix.py flow/g900s/spare_reach.py flow/g900s/settings.tcl
	@mkdir -p $(G900S_DIR)
	python3 flow/g900s/spare_mix.py $(SPARE_BEFORE) $(SPARE_AFTER) | tee $(G900S_DIR)/spare_mix.txt
	python3 flow/g900s/spare_reach.py --period $$(python3 -c "import json; \
	    print(1000 * next(c['period_ns'] for c in json.load(open('flow/g900/design.json'))['clocks'] if c['port'] == 'clk'))") \
	    $(SPARE_GROUP) | tee $(G900S_DIR)/spare_reach.txt

# ============================================================================
# Checks
# ============================================================================
# The own layout checks of 1.3 on the base; the floorplan check judges the
# spare groups as well
g900s-checks: g900s-layout
	$(G900S_MAKE) -k check-trunk check-clock-slew check-floorplan-final check-vt check-utilization cell-census

# Each case breaks the spares in a copy of the placed DEF; the floorplan
# check must fail on exactly the item the case names.
g900s-test-checks: $(G900S_FLOW)/place.def
	@mkdir -p $(G900S_FLOW)/cases
	@for case in tests/cases/spares/*.sed; do \
	    name=$$(basename $$case .sed); \
	    item=$$(sed -n 's/^# expect //p' $$case); \
	    def=$(G900S_FLOW)/cases/$$name; \
	    sed -f $$case $(G900S_FLOW)/place.def > $$def; \
	    if cmp -s $$def $(G900S_FLOW)/place.def; then echo "g900s-test-checks: $$name changes nothing"; exit 1; fi; \
	    if CHECK_DEF=$$def CHECK_FROZEN_DEF=$(G900S_FLOW)/pdn.def \
	        CHECK_SPARES=$(G900S_FLOW)/spares.tsv CHECK_SETTINGS=flow/g900s/check_settings.tcl \
	        CHECK_SDC="constraints/g900/func.sdc constraints/g900/shift.sdc" \
	        $(CHECK_RUN) checks/floorplan_check.tcl > $(G900S_FLOW)/cases/$$name.log 2>&1; then \
	        echo "g900s-test-checks: $$name passed the check, expected a failure of $$item"; exit 1; \
	    fi; \
	    if ! grep -q "^FAIL $$item " $(G900S_FLOW)/cases/$$name.log; then \
	        echo "g900s-test-checks: $$name did not fail $$item"; grep "^FAIL" $(G900S_FLOW)/cases/$$name.log; exit 1; \
	    fi; \
	    echo "g900s-test-checks: $$name fails $$item as expected: $$(grep -m1 "^FAIL $$item " $(G900S_FLOW)/cases/$$name.log | cut -c1-150)"; \
	done

# The abstract of the base must equal that of 1.0 but for its header
g900s-handoff: g900s-layout
	$(G900S_MAKE) handoff
	python3 flow/lef_compare.py $(HANDOFF_DIR)/$(TOP).lef $(G900S_DIR)/handoff/$(TOP).lef

g900s-bench: eco-src
	$(G900S_MAKE) probe-bench xprop

# Shift through every chain of the final netlist, spare flops included
g900s-scan-shift: g900s-layout
	$(G900S_MAKE) scan-shift SCAN_NETLIST=$(G900S_FLOW)/final.v

G900S_POWER := build/signoff/$(TOP)-900s/power/instances.tsv
g900s-power-groups: $(G900S_FLOW)/final.odb
	@test -s $(G900S_POWER) || { echo "g900s-power-groups: $(G900S_POWER) missing, run the base's sign-off first"; exit 1; }
	$(G900S_MAKE) cell-census CENSUS_KINDS_OUT=$(G900S_FLOW)/census_kinds.tsv
	python3 flow/power_groups.py $(G900S_FLOW)/census_kinds.tsv $(G900S_POWER) \
	    $(addprefix $(LEF_DIR)/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
	    asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_2048x39.lef fakeram7_256x32.lef) | tee $(G900S_FLOW)/power_groups.txt
	python3 flow/vt_groups.py $(G900S_FLOW)/census_kinds.tsv | tee $(G900S_FLOW)/vt_groups.txt

# Setup at SS and hold at FF by path class, on the sign-off's extracted routes
G900S_SPEF := build/signoff/$(TOP)-900s/parasitics/SS.spef
g900s-paths: $(G900S_FLOW)/final.odb
	@test -s $(G900S_SPEF) || { echo "g900s-paths: $(G900S_SPEF) missing, run the base's sign-off first"; exit 1; }
	CLOSURE_DB=$(G900S_FLOW)/final.odb CLOSURE_SPEF=$(G900S_SPEF) CLOSURE_SDC=constraints/g900/func.sdc \
	    CLOSURE_OUT=$(G900S_FLOW)/closure_paths.json CLOSURE_SLACK_MAX=250 \
	    $(CHECK_RUN) flow/g900/closure_paths.tcl > $(G900S_FLOW)/closure_paths.log 2>&1 \
	    || { tail -5 $(G900S_FLOW)/closure_paths.log; exit 1; }
	python3 flow/g900/closure_paths.py $(G900S_FLOW)/closure_paths.json | tee $(G900S_FLOW)/closure_paths.txt
	CLOSURE_DB=$(G900S_FLOW)/final.odb CLOSURE_SPEF=$(dir $(G900S_SPEF))FF.spef CLOSURE_SDC=constraints/g900/func.sdc \
	    CLOSURE_CORNER=FF CLOSURE_DELAY=min CLOSURE_OUT=$(G900S_FLOW)/closure_hold.json CLOSURE_SLACK_MAX=40 \
	    $(CHECK_RUN) flow/g900/closure_paths.tcl > $(G900S_FLOW)/closure_hold.log 2>&1 \
	    || { tail -5 $(G900S_FLOW)/closure_hold.log; exit 1; }
	python3 flow/g900/closure_paths.py $(G900S_FLOW)/closure_hold.json | tee $(G900S_FLOW)/closure_hold.txt

# ============================================================================
# Sign-off
# ============================================================================
g900s-signoff:
	rm -rf $(G900S_DIR)
	$(MAKE) g900s-layout
	signoff run signoff/$(TOP)_900s.toml $(SIGNOFF_ARGS); status=$$?; \
	$(MAKE) g900s-checks || status=1; \
	$(MAKE) g900s-test-checks || status=1; \
	$(MAKE) g900s-handoff || status=1; \
	$(MAKE) g900s-bench || status=1; \
	$(MAKE) g900s-scan-shift || status=1; \
	$(MAKE) g900s-power-groups || status=1; \
	$(MAKE) g900s-paths || status=1; \
	exit $$status

# Continuous integration: the base through placement with its log scan,
# floorplan check and early sign-off, and the equivalence of the placed
# netlist, spare flops included, with the patched RTL
ci-g900s: eco-src
	$(G900S_MAKE) flow-logs check-floorplan equiv
	signoff run signoff/$(TOP)_900s.toml --early $(G900S_FLOW)/place.def

g900s-timing-summary:
	$(G900S_MAKE) timing-summary RUN=$(RUN)

g900s-picture: $(G900S_FLOW)/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$(G900S_FLOW)/final.png openroad -exit -no_splash flow/picture.tcl \
	    > $(G900S_FLOW)/picture.log 2>&1 || { tail -5 $(G900S_FLOW)/picture.log; exit 1; }
	convert $(G900S_FLOW)/final.png -resize 480x -colors 128 doc/layout_1_4_base.png
