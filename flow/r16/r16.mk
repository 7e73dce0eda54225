# ----------------------------------------------------------------------------
# r16.mk  Release 1.6: the command path served at the expiry stage
# ----------------------------------------------------------------------------
# The RTL of 1.5 with eco/grant.patch is synthesized and laid out as
# 1.5 was, by the stages and settings of the 1.4 base, spare groups
# included. One layout serves both grades: it is signed off at 900 MHz and
# at 800 MHz. Everything goes under build/r16.

R16_DIR      := build/r16
R16_SRC      := $(R16_DIR)/src
R16_SYNTH    := $(R16_DIR)/synth
R16_FLOW     := $(R16_DIR)/flow

R16_PATCHES  := eco/late.patch eco/now_guard.patch eco/now_guard_bench.patch eco/repair.patch eco/repair_bench.patch \
                eco/grant.patch eco/grant_bench.patch
R16_BASE     := $(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(wildcard tb/models/*.v)

R16_SETTINGS := flow/g900/settings.tcl flow/g900s/settings.tcl flow/g900s/spares.tcl
R16_COMMON   := $(G900_COMMON) flow/g900s/settings.tcl flow/g900s/spares.tcl

R16_MAKE = FLOW_RELEASE_SETTINGS="$(R16_SETTINGS)" \
    $(MAKE) --no-print-directory DESIGN_JSON=flow/r16/design.json SDC_DIR=constraints/g900 \
    SYNTH_DIR=$(R16_SYNTH) FLOW_DIR=$(R16_FLOW) \
    CHECKS_DIR=$(R16_DIR)/checks HANDOFF_DIR=$(R16_DIR)/handoff PROBES=$(R16_SRC)/tb/tw_probes.sv \
    SYNTH_ENV="$$(cat flow/g900/synth.env)" SYNTH_INPUTS=flow/g900/synth.env \
    SCRIPT_scan=flow/r12/scan.tcl SCRIPT_place=flow/r12/place.tcl SCRIPT_cts=flow/r12/cts.tcl SCRIPT_route=flow/r12/route.tcl \
    COMMON="$(R16_COMMON)" CHECK_SETTINGS=flow/g900s/check_settings.tcl \
    SUMMARY_DOC=doc/timing_summary_1_6.rst

.PHONY: r16-src r16-synth r16-place r16-cts r16-route r16-layout r16-checks r16-test-checks r16-handoff \
        r16-bench test-r16-bench r16-scan-shift r16-power-groups r16-paths r16-signoff ci-r16 ci-r16-bench \
        r16-timing-summary r16-picture

# ============================================================================
# Patched sources
# ============================================================================
# The frozen RTL and bench with the patches of 1.1, 1.4, 1.5 and 1.6 applied in
# order, made anew whenever a patch or a file it applies to changes
$(R16_SRC)/patch.sum: $(R16_PATCHES) $(R16_BASE) FORCE
	$(stamp)

$(R16_SRC)/applied: $(R16_SRC)/patch.sum
	rm -rf $(R16_SRC)/rtl $(R16_SRC)/tb
	mkdir -p $(R16_SRC)
	cp -r rtl tb $(R16_SRC)/
	for patch in $(R16_PATCHES); do \
	    patch -d $(R16_SRC) -p1 --quiet --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

r16-src: $(R16_SRC)/applied

# ============================================================================
# Layout
# ============================================================================
r16-synth: r16-src
	$(R16_MAKE) synth

r16-place: r16-src
	$(R16_MAKE) place

r16-cts: r16-src
	$(R16_MAKE) cts

r16-route: r16-src
	$(R16_MAKE) route

r16-layout: r16-src
	$(R16_MAKE) gds views

# ============================================================================
# Checks
# ============================================================================
# The own layout checks of the 1.4 base; the floorplan check judges the
# spare groups as well
r16-checks: r16-layout
	$(R16_MAKE) -k check-trunk check-clock-slew check-floorplan-final check-vt check-utilization cell-census

# Each case breaks one thing in a copy of the placed DEF or of the func
# constraints that the grade's file sources; the floorplan check must fail
# on exactly the item the case names.
R16_CASES := $(wildcard tests/cases/*.sed) $(wildcard tests/cases/spares/*.sed)

r16-test-checks: $(R16_FLOW)/place.def
	@mkdir -p $(R16_FLOW)/cases/g900
	@for case in $(R16_CASES); do \
	    name=$$(basename $$case .sed); \
	    item=$$(sed -n 's/^# expect //p' $$case); \
	    def=$(R16_FLOW)/place.def; sdc="constraints/g900/func.sdc constraints/g900/shift.sdc"; \
	    case $$name in \
	        *.sdc) cp constraints/g900/func.sdc $(R16_FLOW)/cases/g900/func.sdc; \
	               sed -f $$case constraints/func.sdc > $(R16_FLOW)/cases/func.sdc; \
	               if cmp -s $(R16_FLOW)/cases/func.sdc constraints/func.sdc; then echo "r16-test-checks: $$name changes nothing"; exit 1; fi; \
	               sdc="$(R16_FLOW)/cases/g900/func.sdc constraints/g900/shift.sdc" ;; \
	        *) def=$(R16_FLOW)/cases/$$name; sed -f $$case $(R16_FLOW)/place.def > $$def; \
	           if cmp -s $$def $(R16_FLOW)/place.def; then echo "r16-test-checks: $$name changes nothing"; exit 1; fi ;; \
	    esac; \
	    if CHECK_DEF=$$def CHECK_FROZEN_DEF=$(R16_FLOW)/pdn.def \
	        CHECK_SPARES=$(R16_FLOW)/spares.tsv CHECK_SETTINGS=flow/g900s/check_settings.tcl CHECK_SDC="$$sdc" \
	        $(CHECK_RUN) checks/floorplan_check.tcl > $(R16_FLOW)/cases/$$name.log 2>&1; then \
	        echo "r16-test-checks: $$name passed the check, expected a failure of $$item"; exit 1; \
	    fi; \
	    if ! grep -q "^FAIL $$item " $(R16_FLOW)/cases/$$name.log; then \
	        echo "r16-test-checks: $$name did not fail $$item"; grep "^FAIL" $(R16_FLOW)/cases/$$name.log; exit 1; \
	    fi; \
	    echo "r16-test-checks: $$name fails $$item as expected: $$(grep -m1 "^FAIL $$item " $(R16_FLOW)/cases/$$name.log | cut -c1-160)"; \
	done

# The abstract of 1.6 must equal that of 1.0 but for its header
r16-handoff: r16-layout $(VIEW_DIR)/$(TOP).lef
	$(R16_MAKE) handoff
	python3 flow/lef_compare.py $(VIEW_DIR)/$(TOP).lef $(R16_DIR)/handoff/$(TOP).lef

# Shift through every chain of the final netlist, spare flops included
r16-scan-shift: r16-layout
	$(R16_MAKE) scan-shift SCAN_NETLIST=$(R16_FLOW)/final.v

R16_POWER := build/signoff/$(TOP)-16/power/instances.tsv
r16-power-groups: $(R16_FLOW)/final.odb
	@test -s $(R16_POWER) || { echo "r16-power-groups: $(R16_POWER) missing, run the 900 MHz sign-off first"; exit 1; }
	$(R16_MAKE) cell-census CENSUS_KINDS_OUT=$(R16_FLOW)/census_kinds.tsv
	python3 flow/power_groups.py $(R16_FLOW)/census_kinds.tsv $(R16_POWER) \
	    $(addprefix $(LEF_DIR)/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
	    asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_2048x39.lef fakeram7_256x32.lef) | tee $(R16_FLOW)/power_groups.txt
	python3 flow/vt_groups.py $(R16_FLOW)/census_kinds.tsv | tee $(R16_FLOW)/vt_groups.txt

# Setup at SS and hold at FF by path class, on the sign-off's extracted routes
R16_SPEF := build/signoff/$(TOP)-16/parasitics/SS.spef
r16-paths: $(R16_FLOW)/final.odb
	@test -s $(R16_SPEF) || { echo "r16-paths: $(R16_SPEF) missing, run the 900 MHz sign-off first"; exit 1; }
	CLOSURE_DB=$(R16_FLOW)/final.odb CLOSURE_SPEF=$(R16_SPEF) CLOSURE_SDC=constraints/g900/func.sdc \
	    CLOSURE_OUT=$(R16_FLOW)/closure_paths.json CLOSURE_SLACK_MAX=250 \
	    $(CHECK_RUN) flow/g900/closure_paths.tcl > $(R16_FLOW)/closure_paths.log 2>&1 \
	    || { tail -5 $(R16_FLOW)/closure_paths.log; exit 1; }
	python3 flow/g900/closure_paths.py $(R16_FLOW)/closure_paths.json | tee $(R16_FLOW)/closure_paths.txt
	CLOSURE_DB=$(R16_FLOW)/final.odb CLOSURE_SPEF=$(dir $(R16_SPEF))FF.spef CLOSURE_SDC=constraints/g900/func.sdc \
	    CLOSURE_CORNER=FF CLOSURE_DELAY=min CLOSURE_OUT=$(R16_FLOW)/closure_hold.json CLOSURE_SLACK_MAX=40 \
	    $(CHECK_RUN) flow/g900/closure_paths.tcl > $(R16_FLOW)/closure_hold.log 2>&1 \
	    || { tail -5 $(R16_FLOW)/closure_hold.log; exit 1; }
	python3 flow/g900/closure_paths.py $(R16_FLOW)/closure_hold.json | tee $(R16_FLOW)/closure_hold.txt

# ============================================================================
# Bench
# ============================================================================
R16_BENCH_MAKE = $(MAKE) --no-print-directory DESIGN_JSON=flow/r16/design.json \
    PROBES=$(R16_SRC)/tb/tw_probes.sv CHECKS_DIR=$(R16_DIR)/checks

# Every run of the bench with its RTL probes, and the reset X check
r16-bench: r16-src
	$(R16_BENCH_MAKE) probe-bench xprop

# The RTL of 1.5 keeps the faults that 1.6 mends, so the runs that hold the
# command_wait, write_order and axi_turns tests must fail there, each on its
# own check, and so must the runs in which the arbiter probe finds a pair
# moved out of its posting order. Every other run must pass.
R16_OLD_DIR  := $(R16_DIR)/bench_1_5
R16_OLD_RTL   = $(subst $(R16_SRC)/,$(R16_DIR)/src_1_5/,$(RTL_R16))
RTL_R16      := $(shell python3 -c "import json; print(' '.join(json.load(open('flow/r16/design.json'))['files']))")
R16_OLD_RUNS := $(shell awk '!/^\#/ && NF { print $$1 }' tests/cases/grant/expect.txt)

test-r16-bench: r16-src
	@rm -rf $(R16_DIR)/src_1_5 $(R16_OLD_DIR) $(R16_OLD_DIR).log
	@mkdir -p $(R16_DIR)/src_1_5
	@cp -r rtl tb $(R16_DIR)/src_1_5/
	@for patch in eco/late.patch eco/now_guard.patch eco/repair.patch; do \
	    patch -d $(R16_DIR)/src_1_5 -p1 --quiet --no-backup-if-mismatch < $$patch || exit 1; done
	@if $(R16_BENCH_MAKE) probe-bench RTL="$(R16_OLD_RTL)" CHECKS_DIR=$(R16_OLD_DIR) > $(R16_OLD_DIR).log 2>&1; then \
	    echo "test-r16-bench: the RTL of 1.5 passed the 1.6 bench"; exit 1; fi
	@failed=$$(sed -n 's/^probe-bench: \(.*\) failed.*/\1/p' $(R16_OLD_DIR).log | tr '\n' ' '); \
	if [ "$$failed" != "$(R16_OLD_RUNS) " ]; then \
	    tail -5 $(R16_OLD_DIR).log; echo "test-r16-bench: runs that failed on 1.5: $$failed, expected $(R16_OLD_RUNS)"; exit 1; fi
	@status=0; while read -r run pattern; do \
	    case $$run in '#'*|'') continue ;; esac; \
	    if grep -m1 -E "$$pattern" $(R16_OLD_DIR)/probe_bench/$$run.log | cut -c1-200; then :; else \
	        echo "test-r16-bench: $$run failed on 1.5 without '$$pattern'"; status=1; fi; \
	done < tests/cases/grant/expect.txt; \
	[ $$status -eq 0 ] && echo "test-r16-bench: the tests of the mends fail on the RTL of 1.5 as expected"; exit $$status

# ============================================================================
# Sign-off
# ============================================================================
# The routed layout and abstract of 1.0, which the sign-off's [frozen] table
# and the abstract comparison read, then the layout of 1.6, its sign-off at
# 900 MHz, the own checks, hand-off and bench, and its sign-off at 800 MHz
r16-signoff:
	$(MAKE) clean-flow
	$(MAKE) $(FLOW_DIR)/final.def $(VIEW_DIR)/$(TOP).lef
	rm -rf $(R16_DIR)
	$(MAKE) r16-layout
	signoff run signoff/$(TOP)_16.toml $(SIGNOFF_ARGS); status=$$?; \
	$(MAKE) r16-checks || status=1; \
	$(MAKE) r16-test-checks || status=1; \
	$(MAKE) r16-handoff || status=1; \
	$(MAKE) r16-bench test-r16-bench || status=1; \
	$(MAKE) r16-scan-shift || status=1; \
	$(MAKE) r16-power-groups || status=1; \
	$(MAKE) r16-paths || status=1; \
	signoff run signoff/$(TOP)_16_800.toml $(SIGNOFF_ARGS) || status=1; \
	exit $$status

# ============================================================================
# Continuous integration
# ============================================================================
# The sign-off's lock, design, bench, coverage and mutant checks on the
# patched copy
ci-r16-bench: r16-src
	signoff run signoff/$(TOP)_16.toml --only lock,design,bench,coverage,mutants --out $(R16_DIR)/signoff_ci

# The layout through placement with its log scan, floorplan check and its
# failure cases, early sign-off, and the equivalence of the placed netlist,
# spare flops included, with the patched RTL
ci-r16: r16-src
	$(R16_MAKE) flow-logs check-floorplan equiv
	$(MAKE) --no-print-directory r16-test-checks
	signoff run signoff/$(TOP)_16.toml --early $(R16_FLOW)/place.def --out build/signoff/$(TOP)-16-early

r16-timing-summary:
	$(R16_MAKE) timing-summary RUN=$(RUN)

r16-picture: $(R16_FLOW)/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$(R16_FLOW)/final.png openroad -exit -no_splash flow/picture.tcl \
	    > $(R16_FLOW)/picture.log 2>&1 || { tail -5 $(R16_FLOW)/picture.log; exit 1; }
	convert $(R16_FLOW)/final.png -resize 480x -colors 128 doc/layout_1_6.png
