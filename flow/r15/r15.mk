# ----------------------------------------------------------------------------
# r15.mk  Release 1.5: the repaired RTL laid out anew
# ----------------------------------------------------------------------------
# The RTL of 1.4 with the repairs of eco/repair.patch is synthesized as for
# 1.3 and laid out by the stages and settings of the 1.4 base, spare groups
# included. One layout serves both grades: it is signed off at 900 MHz and
# at 800 MHz. Everything goes under build/r15.

R15_DIR      := build/r15
R15_SRC      := $(R15_DIR)/src
R15_SYNTH    := $(R15_DIR)/synth
R15_FLOW     := $(R15_DIR)/flow

R15_PATCHES  := eco/late.patch eco/now_guard.patch eco/now_guard_bench.patch eco/repair.patch eco/repair_bench.patch
R15_BASE     := $(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(wildcard tb/models/*.v)

R15_SETTINGS := flow/g900/settings.tcl flow/g900s/settings.tcl flow/g900s/spares.tcl
R15_COMMON   := $(G900_COMMON) flow/g900s/settings.tcl flow/g900s/spares.tcl

R15_MAKE = FLOW_RELEASE_SETTINGS="$(R15_SETTINGS)" \
    $(MAKE) --no-print-directory DESIGN_JSON=flow/r15/design.json SDC_DIR=constraints/g900 \
    SYNTH_DIR=$(R15_SYNTH) FLOW_DIR=$(R15_FLOW) \
    CHECKS_DIR=$(R15_DIR)/checks HANDOFF_DIR=$(R15_DIR)/handoff PROBES=$(R15_SRC)/tb/tw_probes.sv \
    SYNTH_ENV="$$(cat flow/g900/synth.env)" SYNTH_INPUTS=flow/g900/synth.env \
    SCRIPT_scan=flow/r12/scan.tcl SCRIPT_place=flow/r12/place.tcl SCRIPT_cts=flow/r12/cts.tcl SCRIPT_route=flow/r12/route.tcl \
    COMMON="$(R15_COMMON)" CHECK_SETTINGS=flow/g900s/check_settings.tcl \
    SUMMARY_DOC=doc/timing_summary_1_5.rst

.PHONY: r15-src r15-synth r15-place r15-cts r15-route r15-layout r15-checks r15-test-checks r15-handoff \
        r15-bench test-r15-bench r15-scan-shift r15-power-groups r15-paths r15-signoff ci-r15 ci-r15-bench \
        r15-timing-summary r15-picture

# ============================================================================
# Patched sources
# ============================================================================
# The frozen RTL and bench with the patches of 1.1, 1.4 and 1.5 applied in
# order, made anew whenever a patch or a file it applies to changes
$(R15_SRC)/patch.sum: $(R15_PATCHES) $(R15_BASE) FORCE
	$(stamp)

$(R15_SRC)/applied: $(R15_SRC)/patch.sum
	rm -rf $(R15_SRC)/rtl $(R15_SRC)/tb
	mkdir -p $(R15_SRC)
	cp -r rtl tb $(R15_SRC)/
	for patch in $(R15_PATCHES); do \
	    patch -d $(R15_SRC) -p1 --quiet --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

r15-src: $(R15_SRC)/applied

# ============================================================================
# Layout
# ============================================================================
r15-synth: r15-src
	$(R15_MAKE) synth

r15-place: r15-src
	$(R15_MAKE) place

r15-cts: r15-src
	$(R15_MAKE) cts

r15-route: r15-src
	$(R15_MAKE) route

r15-layout: r15-src
	$(R15_MAKE) gds views

# ============================================================================
# Checks
# ============================================================================
# The own layout checks of the 1.4 base; the floorplan check judges the
# spare groups as well
r15-checks: r15-layout
	$(R15_MAKE) -k check-trunk check-clock-slew check-floorplan-final check-vt check-utilization cell-census

# Each case breaks one thing in a copy of the placed DEF or of the func
# constraints that the grade's file sources; the floorplan check must fail
# on exactly the item the case names.
R15_CASES := $(wildcard tests/cases/*.sed) $(wildcard tests/cases/spares/*.sed)

r15-test-checks: $(R15_FLOW)/place.def
	@mkdir -p $(R15_FLOW)/cases/g900
	@for case in $(R15_CASES); do \
	    name=$$(basename $$case .sed); \
	    item=$$(sed -n 's/^# expect //p' $$case); \
	    def=$(R15_FLOW)/place.def; sdc="constraints/g900/func.sdc constraints/g900/shift.sdc"; \
	    case $$name in \
	        *.sdc) cp constraints/g900/func.sdc $(R15_FLOW)/cases/g900/func.sdc; \
	               sed -f $$case constraints/func.sdc > $(R15_FLOW)/cases/func.sdc; \
	               if cmp -s $(R15_FLOW)/cases/func.sdc constraints/func.sdc; then echo "r15-test-checks: $$name changes nothing"; exit 1; fi; \
	               sdc="$(R15_FLOW)/cases/g900/func.sdc constraints/g900/shift.sdc" ;; \
	        *) def=$(R15_FLOW)/cases/$$name; sed -f $$case $(R15_FLOW)/place.def > $$def; \
	           if cmp -s $$def $(R15_FLOW)/place.def; then echo "r15-test-checks: $$name changes nothing"; exit 1; fi ;; \
	    esac; \
	    if CHECK_DEF=$$def CHECK_FROZEN_DEF=$(R15_FLOW)/pdn.def \
	        CHECK_SPARES=$(R15_FLOW)/spares.tsv CHECK_SETTINGS=flow/g900s/check_settings.tcl CHECK_SDC="$$sdc" \
	        $(CHECK_RUN) checks/floorplan_check.tcl > $(R15_FLOW)/cases/$$name.log 2>&1; then \
	        echo "r15-test-checks: $$name passed the check, expected a failure of $$item"; exit 1; \
	    fi; \
	    if ! grep -q "^FAIL $$item " $(R15_FLOW)/cases/$$name.log; then \
	        echo "r15-test-checks: $$name did not fail $$item"; grep "^FAIL" $(R15_FLOW)/cases/$$name.log; exit 1; \
	    fi; \
	    echo "r15-test-checks: $$name fails $$item as expected: $$(grep -m1 "^FAIL $$item " $(R15_FLOW)/cases/$$name.log | cut -c1-150)"; \
	done

# The abstract of 1.5 must equal that of 1.0 but for its header
r15-handoff: r15-layout $(VIEW_DIR)/$(TOP).lef
	$(R15_MAKE) handoff
	python3 flow/lef_compare.py $(VIEW_DIR)/$(TOP).lef $(R15_DIR)/handoff/$(TOP).lef

# Shift through every chain of the final netlist, spare flops included
r15-scan-shift: r15-layout
	$(R15_MAKE) scan-shift SCAN_NETLIST=$(R15_FLOW)/final.v

R15_POWER := build/signoff/$(TOP)-15/power/instances.tsv
r15-power-groups: $(R15_FLOW)/final.odb
	@test -s $(R15_POWER) || { echo "r15-power-groups: $(R15_POWER) missing, run the 900 MHz sign-off first"; exit 1; }
	$(R15_MAKE) cell-census CENSUS_KINDS_OUT=$(R15_FLOW)/census_kinds.tsv
	python3 flow/power_groups.py $(R15_FLOW)/census_kinds.tsv $(R15_POWER) \
	    $(addprefix $(LEF_DIR)/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
	    asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_2048x39.lef fakeram7_256x32.lef) | tee $(R15_FLOW)/power_groups.txt
	python3 flow/vt_groups.py $(R15_FLOW)/census_kinds.tsv | tee $(R15_FLOW)/vt_groups.txt

# Setup at SS and hold at FF by path class, on the sign-off's extracted routes
R15_SPEF := build/signoff/$(TOP)-15/parasitics/SS.spef
r15-paths: $(R15_FLOW)/final.odb
	@test -s $(R15_SPEF) || { echo "r15-paths: $(R15_SPEF) missing, run the 900 MHz sign-off first"; exit 1; }
	CLOSURE_DB=$(R15_FLOW)/final.odb CLOSURE_SPEF=$(R15_SPEF) CLOSURE_SDC=constraints/g900/func.sdc \
	    CLOSURE_OUT=$(R15_FLOW)/closure_paths.json CLOSURE_SLACK_MAX=250 \
	    $(CHECK_RUN) flow/g900/closure_paths.tcl > $(R15_FLOW)/closure_paths.log 2>&1 \
	    || { tail -5 $(R15_FLOW)/closure_paths.log; exit 1; }
	python3 flow/g900/closure_paths.py $(R15_FLOW)/closure_paths.json | tee $(R15_FLOW)/closure_paths.txt
	CLOSURE_DB=$(R15_FLOW)/final.odb CLOSURE_SPEF=$(dir $(R15_SPEF))FF.spef CLOSURE_SDC=constraints/g900/func.sdc \
	    CLOSURE_CORNER=FF CLOSURE_DELAY=min CLOSURE_OUT=$(R15_FLOW)/closure_hold.json CLOSURE_SLACK_MAX=40 \
	    $(CHECK_RUN) flow/g900/closure_paths.tcl > $(R15_FLOW)/closure_hold.log 2>&1 \
	    || { tail -5 $(R15_FLOW)/closure_hold.log; exit 1; }
	python3 flow/g900/closure_paths.py $(R15_FLOW)/closure_hold.json | tee $(R15_FLOW)/closure_hold.txt

# ============================================================================
# Bench
# ============================================================================
R15_BENCH_MAKE = $(MAKE) --no-print-directory DESIGN_JSON=flow/r15/design.json \
    PROBES=$(R15_SRC)/tb/tw_probes.sv CHECKS_DIR=$(R15_DIR)/checks

# Every run of the bench with its RTL probes, and the reset X check
r15-bench: r15-src
	$(R15_BENCH_MAKE) probe-bench xprop

# The RTL of 1.4 keeps the faults that 1.5 repairs, so the runs that hold
# the repair tests must fail there, each on its own check, and every other
# run must pass.
R15_OLD_DIR  := $(R15_DIR)/bench_1_4
R15_OLD_RTL   = $(subst $(R15_SRC)/,$(R15_DIR)/src_1_4/,$(RTL_R15))
RTL_R15      := $(shell python3 -c "import json; print(' '.join(json.load(open('flow/r15/design.json'))['files']))")
R15_OLD_RUNS := $(shell awk '!/^\#/ && NF { print $$1 }' tests/cases/repair/expect.txt)

test-r15-bench: r15-src
	@rm -rf $(R15_DIR)/src_1_4 $(R15_OLD_DIR) $(R15_OLD_DIR).log
	@mkdir -p $(R15_DIR)/src_1_4
	@cp -r rtl tb $(R15_DIR)/src_1_4/
	@for patch in eco/late.patch eco/now_guard.patch; do \
	    patch -d $(R15_DIR)/src_1_4 -p1 --quiet --no-backup-if-mismatch < $$patch || exit 1; done
	@if $(R15_BENCH_MAKE) probe-bench RTL="$(R15_OLD_RTL)" CHECKS_DIR=$(R15_OLD_DIR) > $(R15_OLD_DIR).log 2>&1; then \
	    echo "test-r15-bench: the RTL of 1.4 passed the 1.5 bench"; exit 1; fi
	@failed=$$(sed -n 's/^probe-bench: \(.*\) failed.*/\1/p' $(R15_OLD_DIR).log | tr '\n' ' '); \
	if [ "$$failed" != "$(R15_OLD_RUNS) " ]; then \
	    tail -5 $(R15_OLD_DIR).log; echo "test-r15-bench: runs that failed on 1.4: $$failed, expected $(R15_OLD_RUNS)"; exit 1; fi
	@status=0; while read -r run pattern; do \
	    case $$run in '#'*|'') continue ;; esac; \
	    if grep -m1 -E "$$pattern" $(R15_OLD_DIR)/probe_bench/$$run.log | cut -c1-200; then :; else \
	        echo "test-r15-bench: $$run failed on 1.4 without '$$pattern'"; status=1; fi; \
	done < tests/cases/repair/expect.txt; \
	[ $$status -eq 0 ] && echo "test-r15-bench: the repair tests fail on the RTL of 1.4 as expected"; exit $$status

# ============================================================================
# Sign-off
# ============================================================================
# The routed layout and abstract of 1.0, which the sign-off's [frozen] table
# and the abstract comparison read, then the layout of 1.5, its sign-off at
# 900 MHz, the own checks, hand-off and bench, and its sign-off at 800 MHz
r15-signoff:
	$(MAKE) clean-flow
	$(MAKE) $(FLOW_DIR)/final.def $(VIEW_DIR)/$(TOP).lef
	rm -rf $(R15_DIR)
	$(MAKE) r15-layout
	signoff run signoff/$(TOP)_15.toml $(SIGNOFF_ARGS); status=$$?; \
	$(MAKE) r15-checks || status=1; \
	$(MAKE) r15-test-checks || status=1; \
	$(MAKE) r15-handoff || status=1; \
	$(MAKE) r15-bench test-r15-bench || status=1; \
	$(MAKE) r15-scan-shift || status=1; \
	$(MAKE) r15-power-groups || status=1; \
	$(MAKE) r15-paths || status=1; \
	signoff run signoff/$(TOP)_15_800.toml $(SIGNOFF_ARGS) || status=1; \
	exit $$status

# ============================================================================
# Continuous integration
# ============================================================================
# The sign-off's lock, design, bench, coverage and mutant checks on the
# patched copy
ci-r15-bench: r15-src
	signoff run signoff/$(TOP)_15.toml --only lock,design,bench,coverage,mutants --out $(R15_DIR)/signoff_ci

# The layout through placement with its log scan, floorplan check and its
# failure cases, early sign-off, and the equivalence of the placed netlist,
# spare flops included, with the patched RTL
ci-r15: r15-src
	$(R15_MAKE) flow-logs check-floorplan equiv
	$(MAKE) --no-print-directory r15-test-checks
	signoff run signoff/$(TOP)_15.toml --early $(R15_FLOW)/place.def --out build/signoff/$(TOP)-15-early

r15-timing-summary:
	$(R15_MAKE) timing-summary RUN=$(RUN)

r15-picture: $(R15_FLOW)/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$(R15_FLOW)/final.png openroad -exit -no_splash flow/picture.tcl \
	    > $(R15_FLOW)/picture.log 2>&1 || { tail -5 $(R15_FLOW)/picture.log; exit 1; }
	convert $(R15_FLOW)/final.png -resize 480x -colors 128 doc/layout_1_5.png
