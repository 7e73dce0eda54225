# ----------------------------------------------------------------------------
# Makefile  Synthesis and layout of timer_wheel through placement
# ----------------------------------------------------------------------------

include tools/tools.mk

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

.DELETE_ON_ERROR:

TOP       := timer_wheel
SYNTH_DIR := build/synth
FLOW_DIR  := build/flow
RTL       := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SDC       := constraints/flow.sdc constraints/func.sdc constraints/shift.sdc
COMMON    := flow/settings.tcl flow/common.tcl

# The layout scripts read the netlist that make built, also for SYNTH_DIR=elsewhere
export FLOW_NETLIST = $(SYNTH_DIR)/$(TOP).v

.PHONY: synth floorplan scan pdn place ci-flow check-floorplan test-checks picture layout-picture flow-logs reports clean-flow FORCE

synth:     $(SYNTH_DIR)/$(TOP).v
floorplan: $(FLOW_DIR)/floorplan.odb
scan:      $(FLOW_DIR)/scan.odb
pdn:       $(FLOW_DIR)/pdn.odb
place:     $(FLOW_DIR)/place.odb
picture:   $(FLOW_DIR)/place.png

# ============================================================================
# Content stamps
# ============================================================================
# A stage runs again when the checksum of its inputs changes, not their
# dates: the stamp is rewritten only when the sums differ.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define timed
	@mkdir -p $(FLOW_DIR); start=$$(date +%s.%N); \
	$(1) > $(2) 2>&1 || { tail -30 $(2); echo "$(3) failed, see $(2)"; exit 1; }; \
	echo "$(3) done in $$(echo "$$(date +%s.%N) - $$start" | bc) s" | tee -a $(FLOW_DIR)/../stage_times.txt
endef

$(SYNTH_DIR)/synth.sum: $(RTL) $(SDC) $(SYNTH_SCRIPT) design.json FORCE
	$(stamp)
$(FLOW_DIR)/floorplan.sum: $(SYNTH_DIR)/$(TOP).v flow/floorplan.tcl $(COMMON) $(SDC) FORCE
	$(stamp)
$(FLOW_DIR)/scan.sum: $(FLOW_DIR)/floorplan.odb flow/scan.tcl $(COMMON) FORCE
	$(stamp)
$(FLOW_DIR)/pdn.sum: $(FLOW_DIR)/scan.odb flow/pdn.tcl $(COMMON) FORCE
	$(stamp)
$(FLOW_DIR)/place.sum: $(FLOW_DIR)/pdn.odb flow/place.tcl $(COMMON) $(SDC) FORCE
	$(stamp)

# ============================================================================
# Stages
# ============================================================================
$(SYNTH_DIR)/$(TOP).v: $(SYNTH_DIR)/synth.sum
	$(call timed,$(SYNTH_RUN) $(SYNTH_DIR) constraints/flow.sdc $(TOP) $(RTL),$(SYNTH_DIR)/synth.log,synth)
	@python3 flow/vt_share.py $@ | tee $(SYNTH_DIR)/vt_share.txt

$(FLOW_DIR)/%.odb: $(FLOW_DIR)/%.sum
	@mkdir -p $(FLOW_DIR)
	$(call timed,$(PNR_RUN) flow/$*.tcl,$(FLOW_DIR)/$*.log,$*)

$(FLOW_DIR)/place.def: $(FLOW_DIR)/place.odb
$(FLOW_DIR)/pdn.def: $(FLOW_DIR)/pdn.odb

# ============================================================================
# Reports and checks
# ============================================================================
$(FLOW_DIR)/report_func.log: $(FLOW_DIR)/place.odb constraints/func.sdc flow/report.tcl
	REPORT_SDC=constraints/func.sdc $(PNR_RUN) flow/report.tcl > $@ 2>&1
$(FLOW_DIR)/report_shift.log: $(FLOW_DIR)/place.odb constraints/shift.sdc flow/report.tcl
	REPORT_SDC=constraints/shift.sdc $(PNR_RUN) flow/report.tcl > $@ 2>&1

reports: $(FLOW_DIR)/report_func.log $(FLOW_DIR)/report_shift.log
	@grep -h "^report:\|worst slack\|^tns" $^

# Log messages that name an unconstrained endpoint, a constraint that
# matches nothing, an illegal macro or an unconnected supply
FLOW_LOGS = $(addprefix $(FLOW_DIR)/,floorplan.log scan.log pdn.log place.log report_func.log report_shift.log)

flow-logs: reports
	@for log in $(FLOW_LOGS); do test -s $$log || { echo "flow-logs: $$log missing"; exit 1; }; done
	@grep -v '^#' $(FLOW_FAULTS) | grep -v '^$$' > $(FLOW_DIR)/faults.pattern
	@grep -E -H -f $(FLOW_DIR)/faults.pattern $(FLOW_LOGS); status=$$?; \
	case $$status in \
	    0) echo "flow-logs: faults found"; exit 1 ;; \
	    1) echo "flow-logs: clean" ;; \
	    *) echo "flow-logs: search failed"; exit 1 ;; \
	esac

check-floorplan: $(FLOW_DIR)/place.def $(FLOW_DIR)/pdn.def
	CHECK_DEF=$< CHECK_FROZEN_DEF=$(FLOW_DIR)/pdn.def $(CHECK_RUN) checks/floorplan_check.tcl 2>&1 | grep -v "^\[INFO ODB" | tee $(FLOW_DIR)/floorplan_check.log

# Each case breaks one thing in a copy of the placed DEF or of the func
# constraints; the check must fail on exactly the item the case names.
test-checks: $(FLOW_DIR)/place.def $(FLOW_DIR)/pdn.def
	@mkdir -p $(FLOW_DIR)/cases
	@for case in tests/cases/*.sed; do \
	    name=$$(basename $$case .sed); \
	    item=$$(sed -n 's/^# expect //p' $$case); \
	    def=$(FLOW_DIR)/place.def; sdc="constraints/func.sdc constraints/shift.sdc"; \
	    case $$name in \
	        *.def) def=$(FLOW_DIR)/cases/$$name; sed -f $$case $(FLOW_DIR)/place.def > $$def ;; \
	        *.sdc) sdc=$(FLOW_DIR)/cases/$$name; sed -f $$case constraints/func.sdc > $$sdc ;; \
	    esac; \
	    if CHECK_DEF=$$def CHECK_FROZEN_DEF=$(FLOW_DIR)/pdn.def CHECK_SDC="$$sdc" $(CHECK_RUN) checks/floorplan_check.tcl > $(FLOW_DIR)/cases/$$name.log 2>&1; then \
	        echo "test-checks: $$name passed the check, expected a failure of $$item"; exit 1; \
	    fi; \
	    if ! grep -q "^FAIL $$item " $(FLOW_DIR)/cases/$$name.log; then \
	        echo "test-checks: $$name did not fail $$item"; grep "^FAIL" $(FLOW_DIR)/cases/$$name.log; exit 1; \
	    fi; \
	    echo "test-checks: $$name fails $$item as expected"; \
	done

ci-flow: flow-logs check-floorplan
	signoff run signoff/$(TOP).toml --early $(FLOW_DIR)/place.def

$(FLOW_DIR)/place.png: $(FLOW_DIR)/place.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ openroad -exit -no_splash flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1

# The README's picture: the placement, scaled down
layout-picture: $(FLOW_DIR)/place.png
	convert $< -resize 480x -colors 128 doc/layout.png

clean-flow:
	rm -rf $(FLOW_DIR) $(SYNTH_DIR)

# ============================================================================
# Continuous integration
# ============================================================================
# The README's test command. Each part fails on its own: the sign-off's
# design, bench, coverage and mutant checks, the flow through placement with
# its log scan, floorplan check and early sign-off, the equivalence of the
# placed netlist with the RTL, the reset X check, the scan shift, and the
# failure cases of the project's own checks.
-include checks/checks.mk

.PHONY: ci ci-bench

ci-bench:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants

ci: ci-bench ci-flow equiv xprop test-xprop scan-shift test-scan-shift test-checks

# ============================================================================
# Back end
# ============================================================================
# Clock tree and repair, routing, the ECO round on the routed layout, and
# the hand-off views. Each stage reads the database of the one before.
VIEW_DIR     := $(FLOW_DIR)/views
VIEW_CORNERS := SS TT FF
PLATFORM     := $(FLOW_HOME)/platforms/asap7
CASES_DIR    := $(FLOW_DIR)/cases

# The layout scripts write where make looks, also for FLOW_DIR=elsewhere
export FLOW_BUILD = $(FLOW_DIR)

.PHONY: cts route eco final gds views check-trunk check-clock-slew check-vt check-utilization \
        test-backend-checks signoff

cts:   $(FLOW_DIR)/cts.odb
route: $(FLOW_DIR)/route.odb
eco:   $(FLOW_DIR)/eco.odb
final: $(FLOW_DIR)/final.odb
gds:   $(FLOW_DIR)/final.gds
views: $(VIEW_DIR)/$(TOP).lef $(VIEW_DIR)/$(TOP).v $(VIEW_DIR)/$(TOP).spef \
       $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(TOP)_$(corner).lib $(VIEW_DIR)/$(TOP)_$(corner).sdc)

$(FLOW_DIR)/cts.sum: $(FLOW_DIR)/place.odb flow/cts.tcl $(COMMON) $(SDC) FORCE
	$(stamp)
$(FLOW_DIR)/route.sum: $(FLOW_DIR)/cts.odb flow/route.tcl $(COMMON) $(SDC) FORCE
	$(stamp)
$(FLOW_DIR)/eco.sum: $(FLOW_DIR)/route.odb flow/eco.tcl $(COMMON) $(SDC) FORCE
	$(stamp)
$(FLOW_DIR)/final.sum: $(FLOW_DIR)/eco.odb flow/final.tcl $(COMMON) $(SDC) FORCE
	$(stamp)

$(FLOW_DIR)/final.def $(FLOW_DIR)/final.v $(FLOW_DIR)/final.spef $(FLOW_DIR)/final.lef: $(FLOW_DIR)/final.odb

# GDS: the routed DEF streamed with the platform's layer map, the cells'
# layouts merged in as instances
$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.def flow/gds_merge.py
	klayout -zz -r flow/gds_merge.py -rd def_file=$(FLOW_DIR)/final.def -rd out=$@ -rd platform=$(PLATFORM) \
	    > $(FLOW_DIR)/gds.log 2>&1 || { tail -20 $(FLOW_DIR)/gds.log; exit 1; }
	@tail -3 $(FLOW_DIR)/gds.log

# Views: each corner's Liberty in a session of its own, timed from the
# func constraints without their driving cells
$(VIEW_DIR)/views.sdc: constraints/func.sdc
	@mkdir -p $(@D)
	{ echo "# generated by make from constraints/func.sdc, set_driving_cell left out"; \
	  grep -v '^\s*set_driving_cell' $<; } > $@

$(VIEW_DIR)/$(TOP)_%.lib $(VIEW_DIR)/$(TOP)_%.sdc: $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.spef $(VIEW_DIR)/views.sdc flow/views.tcl $(COMMON)
	VIEW_CORNER=$* VIEW_SDC=$(VIEW_DIR)/views.sdc VIEW_DIR=$(VIEW_DIR) \
	    $(PNR_RUN) flow/views.tcl > $(VIEW_DIR)/views_$*.log 2>&1 || { tail -20 $(VIEW_DIR)/views_$*.log; exit 1; }

$(VIEW_DIR)/$(TOP).lef: $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.lef $(FLOW_DIR)/final.def flow/lef_notch.py
	@mkdir -p $(@D)
	python3 flow/lef_notch.py $(FLOW_DIR)/final.lef $(FLOW_DIR)/final.def $@
$(VIEW_DIR)/$(TOP).v: $(FLOW_DIR)/final.odb
	@mkdir -p $(@D)
	cp $(FLOW_DIR)/final.v $@
$(VIEW_DIR)/$(TOP).spef: $(FLOW_DIR)/final.odb
	@mkdir -p $(@D)
	cp $(FLOW_DIR)/final.spef $@

# ============================================================================
# Back-end checks
# ============================================================================
check-trunk: $(FLOW_DIR)/final.def
	CHECK_DEF=$< $(CHECK_RUN) checks/trunk_layers.tcl 2>&1 | grep -v "^\[INFO ODB" | tee $(FLOW_DIR)/trunk_layers.log

check-clock-slew: $(FLOW_DIR)/final.def $(FLOW_DIR)/final.spef
	CHECK_DEF=$< CHECK_SPEF=$(FLOW_DIR)/final.spef CHECK_SHELL="$(CHECK_RUN)" $(CHECK_RUN) checks/clock_slew.tcl 2>&1 \
	    | grep -v "^\[INFO ODB" | tee $(FLOW_DIR)/clock_slew.log

check-vt: $(FLOW_DIR)/final.v
	python3 flow/vt_share.py $<

check-utilization: $(FLOW_DIR)/final.def
	UTIL_DEF=$< $(CHECK_RUN) flow/utilization.tcl 2>&1 | grep "^utilization"

# Bad inputs in tests/cases/backend: a clk port wire net moved down to M3,
# and the smallest buffer at the head of the clk tree. Each check must fail
# on its case.
test-backend-checks: $(FLOW_DIR)/final.def $(FLOW_DIR)/final.spef
	@mkdir -p $(CASES_DIR)
	sed -f tests/cases/backend/trunk_on_m3.sed $(FLOW_DIR)/final.def > $(CASES_DIR)/trunk_on_m3.def
	@if CHECK_DEF=$(CASES_DIR)/trunk_on_m3.def $(CHECK_RUN) checks/trunk_layers.tcl > $(CASES_DIR)/trunk_on_m3.log 2>&1; then \
	    echo "test-backend-checks: trunk_on_m3 passed the trunk check"; exit 1; fi
	@grep "^FAIL trunk_layers .* M3 " $(CASES_DIR)/trunk_on_m3.log | cut -c1-200 \
	    && echo "test-backend-checks: trunk_on_m3 fails as expected"
	@if CHECK_DEF=$(FLOW_DIR)/final.def CHECK_SPEF=$(FLOW_DIR)/final.spef CHECK_CORNER=SS CHECK_MODE=func \
	    CHECK_EDIT=tests/cases/backend/weak_clock_driver.tcl \
	    $(CHECK_RUN) checks/clock_slew.tcl > $(CASES_DIR)/weak_clock_driver.log 2>&1; then \
	    echo "test-backend-checks: weak_clock_driver passed the clock slew check"; exit 1; fi
	@grep "^FAIL SS func .* over" $(CASES_DIR)/weak_clock_driver.log | cut -c1-200 \
	    && echo "test-backend-checks: weak_clock_driver fails as expected"

# ============================================================================
# Sign-off
# ============================================================================
# Every stage from a clean tree to the GDS and the views, then the sign-off
# and the project's own checks. SIGNOFF_ARGS=--record renews
# runs/signoff.csv.
SIGNOFF_ARGS ?=
signoff:
	$(MAKE) clean-flow
	$(MAKE) gds views
	signoff run signoff/$(TOP).toml $(SIGNOFF_ARGS); status=$$?; \
	$(MAKE) check-trunk check-clock-slew check-floorplan-final check-vt check-utilization || status=1; \
	$(MAKE) xprop scan-shift SCAN_NETLIST=$(FLOW_DIR)/final.v || status=1; \
	exit $$status

check-floorplan-final: $(FLOW_DIR)/final.def $(FLOW_DIR)/pdn.def
	CHECK_DEF=$< CHECK_FROZEN_DEF=$(FLOW_DIR)/pdn.def $(CHECK_RUN) checks/floorplan_check.tcl 2>&1 \
	    | grep -v "^\[INFO ODB" | tee $(FLOW_DIR)/floorplan_check_final.log
