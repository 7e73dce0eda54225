# ----------------------------------------------------------------------------
# Makefile  Synthesis and layout of timer_wheel through placement
# ----------------------------------------------------------------------------

include tools/tools.mk

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

.DELETE_ON_ERROR:

TOP         := timer_wheel
DESIGN_JSON ?= design.json
SYNTH_DIR   ?= build/synth
FLOW_DIR    ?= build/flow
RTL         := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")
# Constraints of the grade: SDC_DIR holds its flow, func and shift files,
# which may source those of the 800 MHz grade in constraints/
SDC_DIR   ?= constraints
SDC       := constraints/flow.sdc constraints/func.sdc constraints/shift.sdc \
             $(if $(filter-out constraints,$(SDC_DIR)),$(SDC_DIR)/flow.sdc $(SDC_DIR)/func.sdc $(SDC_DIR)/shift.sdc)
COMMON    ?= flow/settings.tcl flow/common.tcl

# Settings that the floorplan check judges by, where a release has its own
CHECK_SETTINGS ?=
CHECK_SETTINGS_ENV = $(if $(CHECK_SETTINGS),CHECK_SETTINGS=$(CHECK_SETTINGS))

# A layout made on another's database names that one's spare list, and the
# spares that its change joined
CHECK_SPARES_ENV ?=
# The floorplan check reads the constraints of the grade
CHECK_SDC_ENV = $(if $(filter-out constraints,$(SDC_DIR)),CHECK_SDC="$(SDC_DIR)/func.sdc $(SDC_DIR)/shift.sdc")

# Script of each layout stage; a release with stages of its own names them
SCRIPT_floorplan ?= flow/floorplan.tcl
SCRIPT_scan      ?= flow/scan.tcl
SCRIPT_pdn       ?= flow/pdn.tcl
SCRIPT_place     ?= flow/place.tcl
SCRIPT_cts       ?= flow/cts.tcl
SCRIPT_route     ?= flow/route.tcl
SCRIPT_final     ?= flow/final.tcl

# Settings of synthesis beyond its script, as NAME=VALUE words, and the
# file that holds them, whose content the synthesis stamp then counts
SYNTH_ENV    ?=
SYNTH_INPUTS ?=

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
# dates: the stamp is rewritten only when the sums differ. The sums go to a
# file of the shell's own, since the CI lanes check one stamp side by side.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new.$$$$; \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi
endef

define timed
	@mkdir -p $(FLOW_DIR); start=$$(date +%s.%N); \
	$(1) > $(2) 2>&1 || { tail -30 $(2); echo "$(3) failed, see $(2)"; exit 1; }; \
	echo "$(3) done in $$(echo "$$(date +%s.%N) - $$start" | bc) s" | tee -a $(FLOW_DIR)/../stage_times.txt
endef

$(SYNTH_DIR)/synth.sum: $(RTL) $(SDC) $(SYNTH_SCRIPT) $(DESIGN_JSON) $(SYNTH_INPUTS) FORCE
	$(stamp)
$(FLOW_DIR)/floorplan.sum: $(SYNTH_DIR)/$(TOP).v $(SCRIPT_floorplan) $(COMMON) $(SDC) FORCE
	$(stamp)
$(FLOW_DIR)/scan.sum: $(FLOW_DIR)/floorplan.odb $(SCRIPT_scan) $(COMMON) FORCE
	$(stamp)
$(FLOW_DIR)/pdn.sum: $(FLOW_DIR)/scan.odb $(SCRIPT_pdn) $(COMMON) FORCE
	$(stamp)
$(FLOW_DIR)/place.sum: $(FLOW_DIR)/pdn.odb $(SCRIPT_place) $(COMMON) $(SDC) FORCE
	$(stamp)

# ============================================================================
# Stages
# ============================================================================
$(SYNTH_DIR)/$(TOP).v: $(SYNTH_DIR)/synth.sum
	$(call timed,$(SYNTH_ENV) $(SYNTH_RUN) $(SYNTH_DIR) $(SDC_DIR)/flow.sdc $(TOP) $(RTL),$(SYNTH_DIR)/synth.log,synth)
	@python3 flow/vt_share.py $@ | tee $(SYNTH_DIR)/vt_share.txt

$(FLOW_DIR)/%.odb: $(FLOW_DIR)/%.sum
	@mkdir -p $(FLOW_DIR)
	$(call timed,$(PNR_RUN) $(SCRIPT_$*),$(FLOW_DIR)/$*.log,$*)

$(FLOW_DIR)/place.def: $(FLOW_DIR)/place.odb
$(FLOW_DIR)/pdn.def: $(FLOW_DIR)/pdn.odb

# ============================================================================
# Reports and checks
# ============================================================================
$(FLOW_DIR)/report_func.log: $(FLOW_DIR)/place.odb $(SDC) flow/report.tcl
	REPORT_SDC=$(SDC_DIR)/func.sdc $(PNR_RUN) flow/report.tcl > $@ 2>&1
$(FLOW_DIR)/report_shift.log: $(FLOW_DIR)/place.odb $(SDC) flow/report.tcl
	REPORT_SDC=$(SDC_DIR)/shift.sdc $(PNR_RUN) flow/report.tcl > $@ 2>&1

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
	CHECK_DEF=$< CHECK_FROZEN_DEF=$(FLOW_DIR)/pdn.def $(CHECK_SETTINGS_ENV) $(CHECK_SDC_ENV) $(CHECK_RUN) checks/floorplan_check.tcl 2>&1 \
	    | grep -v "^\[INFO ODB" | tee $(FLOW_DIR)/floorplan_check.log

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

# The early sign-off has a folder of its own, since CI runs it beside the
# sign-off's bench checks
ci-flow: flow-logs check-floorplan
	signoff run signoff/$(TOP).toml --early $(FLOW_DIR)/place.def --out build/signoff/$(TOP)-early

$(FLOW_DIR)/place.png: $(FLOW_DIR)/place.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ openroad -exit -no_splash flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1

# The README's picture: the placement, scaled down
layout-picture: $(FLOW_DIR)/place.png
	convert $< -resize 480x -colors 128 doc/layout.png

clean-flow:
	rm -rf $(FLOW_DIR) $(SYNTH_DIR) $(HANDOFF_DIR)

# ============================================================================
# Continuous integration
# ============================================================================
# The README's test command. Each part fails on its own, in two lanes that
# run side by side at CI_THREADS threads each, so that CI ends within about
# 20 minutes on an idle machine:
#   RTL and bench   the sign-off's lock, design, bench, coverage and mutant
#                   checks for 1.6, the bench with its RTL probes, the reset X
#                   check and the failure cases of these checks, the command
#                   wait test failing on the RTL of 1.5, and the repair tests
#                   of 1.5 failing on the RTL of 1.4
#   1.6 layout      the flow through placement, spares included, with its log
#                   scan, floorplan check and early sign-off, the equivalence
#                   of the placed netlist with the RTL, the scan shift, and the
#                   failure cases of the floorplan and scan checks
# The layouts and ECOs of 1.0 to 1.5 are outside CI and make signoff.
-include checks/checks.mk

.PHONY: ci ci-bench ci-lane-rtl ci-lane-layout

CI_THREADS ?= 6

ci-bench:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants

ci-lane-rtl:
	$(MAKE) -j1 ci-r16-bench r16-bench test-r16-bench test-r15-bench
	$(R16_BENCH_MAKE) -j1 test-probe-bench test-xprop

ci-lane-layout:
	$(MAKE) -j1 ci-r16
	$(R16_MAKE) -j1 scan-shift test-scan-shift

# The patched sources are made once, ahead of the lanes that read them
ci:
	$(MAKE) r15-src r16-src
	$(MAKE) -j2 --output-sync=recurse THREADS=$(CI_THREADS) ci-lane-rtl ci-lane-layout

# ============================================================================
# Back end
# ============================================================================
# Clock tree and repair, routing, the ECO round on the routed layout, and
# the hand-off views. Each stage reads the database of the one before.
VIEW_DIR     := $(FLOW_DIR)/views
VIEW_CORNERS := SS TT FF
VIEW_MODES   := func shift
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
       $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(TOP)_$(corner).lib) \
       $(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/$(TOP)_$(mode).sdc)

$(FLOW_DIR)/cts.sum: $(FLOW_DIR)/place.odb $(SCRIPT_cts) $(COMMON) $(SDC) FORCE
	$(stamp)
$(FLOW_DIR)/route.sum: $(FLOW_DIR)/cts.odb $(SCRIPT_route) $(COMMON) $(SDC) FORCE
	$(stamp)
# The ECO round reads the routed database of this layout. A change made on
# another layout's database names its own inputs, script and settings.
ECO_INPUTS ?= $(FLOW_DIR)/route.odb flow/eco.tcl
ECO_SCRIPT ?= flow/eco.tcl
ECO_ENV    ?=
$(FLOW_DIR)/eco.sum: $(ECO_INPUTS) $(COMMON) $(SDC) FORCE
	$(stamp)
$(FLOW_DIR)/eco.odb: $(FLOW_DIR)/eco.sum
	$(call timed,$(ECO_ENV) $(PNR_RUN) $(ECO_SCRIPT),$(FLOW_DIR)/eco.log,eco)
$(FLOW_DIR)/final.sum: $(FLOW_DIR)/eco.odb $(SCRIPT_final) $(COMMON) $(SDC) FORCE
	$(stamp)

$(FLOW_DIR)/final.def $(FLOW_DIR)/final.v $(FLOW_DIR)/final.spef $(FLOW_DIR)/final.lef: $(FLOW_DIR)/final.odb

# GDS: the routed DEF streamed with the platform's layer map, the cells'
# layouts merged in as instances
$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.def flow/gds_merge.py
	klayout -zz -r flow/gds_merge.py -rd def_file=$(FLOW_DIR)/final.def -rd out=$@ -rd platform=$(PLATFORM) \
	    > $(FLOW_DIR)/gds.log 2>&1 || { tail -20 $(FLOW_DIR)/gds.log; exit 1; }
	@tail -3 $(FLOW_DIR)/gds.log

# Views: each corner's Liberty in a session of its own, timed from the
# func constraints, and the constraints of each mode as written at SS with
# the clocks' reference pins resolved. Both leave out the driving cells,
# which stand for the top's own drivers.
$(VIEW_DIR)/views_%.sdc: $(SDC_DIR)/%.sdc $(SDC) flow/sdc_flatten.py
	@mkdir -p $(@D)
	{ echo "# generated by make from $<, set_driving_cell left out"; \
	  python3 flow/sdc_flatten.py $< | grep -v '^\s*set_driving_cell'; } > $@
.SECONDARY: $(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/views_$(mode).sdc)

$(VIEW_DIR)/$(TOP)_%.lib: $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.spef $(VIEW_DIR)/views_func.sdc flow/views.tcl $(COMMON)
	VIEW_CORNER=$* VIEW_SDC=$(VIEW_DIR)/views_func.sdc VIEW_LIBERTY=$@ \
	    $(PNR_RUN) flow/views.tcl > $(VIEW_DIR)/views_$*.log 2>&1 || { tail -20 $(VIEW_DIR)/views_$*.log; exit 1; }

$(VIEW_DIR)/$(TOP)_%.sdc: $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.spef $(VIEW_DIR)/views_%.sdc flow/views.tcl $(COMMON)
	VIEW_CORNER=$(firstword $(VIEW_CORNERS)) VIEW_SDC=$(VIEW_DIR)/views_$*.sdc VIEW_CONSTRAINTS=$@ \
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
	CHECK_DEF=$< CHECK_SPEF=$(FLOW_DIR)/final.spef CHECK_SDC_DIR=$(SDC_DIR) CHECK_SHELL="$(CHECK_RUN)" $(CHECK_RUN) checks/clock_slew.tcl 2>&1 \
	    | grep -v "^\[INFO ODB" | tee $(FLOW_DIR)/clock_slew.log

check-vt: $(FLOW_DIR)/final.v
	python3 flow/vt_share.py $<

check-utilization: $(FLOW_DIR)/final.def
	UTIL_DEF=$< $(CHECK_RUN) flow/utilization.tcl 2>&1 | grep "^utilization"

# Instances of the final database by kind, against the synthesized and the
# placed netlists. An instance of no known kind fails the census.
.PHONY: cell-census
CENSUS_PLACED ?= $(FLOW_DIR)/place.v
CENSUS_SYNTH  ?= $(SYNTH_DIR)/$(TOP).v
cell-census: $(FLOW_DIR)/final.odb $(CENSUS_PLACED) $(CENSUS_SYNTH) flow/cell_census.tcl
	CENSUS_SYNTH=$(CENSUS_SYNTH) CENSUS_PLACED=$(CENSUS_PLACED) $(if $(CENSUS_KINDS_OUT),CENSUS_KINDS=$(CENSUS_KINDS_OUT)) \
	    $(PNR_RUN) flow/cell_census.tcl 2>&1 | grep -v "^\[INFO ODB" \
	    | tee $(FLOW_DIR)/cell_census.log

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
# Hand-off
# ============================================================================
# The views that a top level takes, gathered in one folder, and their read-
# back: the abstract in the router against the routed DEF, the GDS against
# the outline, the netlist with each mode's constraints in the router, and
# each corner's Liberty in static timing against the block's own timing at
# its ports, which must agree to within ARC_TOLERANCE ps.
HANDOFF_DIR     ?= build/handoff
HANDOFF_CHECK   := $(HANDOFF_DIR)/check
HANDOFF_FILES   := $(TOP).gds $(TOP).v $(TOP).lef $(TOP).spef \
                   $(foreach corner,$(VIEW_CORNERS),$(TOP)_$(corner).lib) \
                   $(foreach mode,$(VIEW_MODES),$(TOP)_$(mode).sdc)
# A top applies its late cell derate to the whole clock-to-output arc,
# wires included, which the block derates less: the view reads up to 4 ps
# later there.
ARC_TOLERANCE   := 5
SUMMARY_DIR     := $(FLOW_DIR)/summary
SUMMARY_DOC     ?= doc/timing_summary.rst
SUMMARY_FIGURES := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(SUMMARY_DIR)/$(mode)_$(corner).txt))
COMMIT          ?= $(shell git rev-parse --short HEAD)

.PHONY: handoff handoff-check test-handoff-checks timing-summary

handoff: handoff-check
	@echo "handoff: $(words $(HANDOFF_FILES)) views in $(HANDOFF_DIR), listed in $(HANDOFF_DIR)/manifest.txt"

$(HANDOFF_DIR)/$(TOP).gds: $(FLOW_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF_DIR)/%: $(VIEW_DIR)/%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/manifest.txt: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FILES))
	{ echo "# $(TOP) hand-off views from $(FLOW_DIR), commit $(COMMIT)$$(git diff --quiet HEAD || echo ' with local changes')"; \
	  cd $(HANDOFF_DIR) && sha256sum $(HANDOFF_FILES); } > $@

# Read-back commands, each into a log that ends in PASS or FAIL lines
HANDOFF_SCRIPTS := flow/handoff_lef.tcl flow/handoff_gds.py flow/handoff_netlist.tcl flow/handoff_ports.tcl \
                   flow/handoff_arcs.py
lef_check = HANDOFF_LEF=$(1) HANDOFF_DEF=$(FLOW_DIR)/final.def $(PNR_RUN) flow/handoff_lef.tcl > $(2) 2>&1
gds_check = klayout -zz -r flow/handoff_gds.py -rd gds=$(1) -rd def_file=$(FLOW_DIR)/final.def -rd top=$(TOP) > $(2) 2>&1
sdc_check = HANDOFF_MODE=$(1) HANDOFF_NETLIST=$(HANDOFF_DIR)/$(TOP).v HANDOFF_SDC=$(2) \
	$(PNR_RUN) flow/handoff_netlist.tcl > $(3) 2>&1
# Port timing of one side at one corner into a table:
# $(call port_timing,SIDE,CORNER,TABLE[,LIBERTY])
port_timing = HANDOFF_SIDE=$(1) HANDOFF_CORNER=$(2) HANDOFF_DIR=$(HANDOFF_DIR) \
	HANDOFF_SDC=$(HANDOFF_DIR)/$(TOP)_func.sdc HANDOFF_OUT=$(3) $(if $(4),HANDOFF_LIBERTY=$(4)) \
	$(PNR_RUN) flow/handoff_ports.tcl > $(basename $(3)).log 2>&1
# A log without a verdict fails
verdicts = grep "^\(PASS\|FAIL\) " $(1) || { tail -5 $(1); echo "FAIL $(2) no verdict in $(1)"; status=1; }

handoff-check: $(HANDOFF_DIR)/manifest.txt $(FLOW_DIR)/final.def $(HANDOFF_SCRIPTS)
	@mkdir -p $(HANDOFF_CHECK)
	@status=0; \
	$(call lef_check,$(HANDOFF_DIR)/$(TOP).lef,$(HANDOFF_CHECK)/lef.log) || status=1; \
	$(call verdicts,$(HANDOFF_CHECK)/lef.log,lef); \
	$(call gds_check,$(HANDOFF_DIR)/$(TOP).gds,$(HANDOFF_CHECK)/gds.log) || status=1; \
	$(call verdicts,$(HANDOFF_CHECK)/gds.log,gds); \
	for mode in $(VIEW_MODES); do \
	    $(call sdc_check,$$mode,$(HANDOFF_DIR)/$(TOP)_$$mode.sdc,$(HANDOFF_CHECK)/constraints_$$mode.log) || status=1; \
	    $(call verdicts,$(HANDOFF_CHECK)/constraints_$$mode.log,constraints); \
	done; \
	for corner in $(VIEW_CORNERS); do \
	    for side in block view; do \
	        $(call port_timing,$$side,$$corner,$(HANDOFF_CHECK)/ports_$${side}_$$corner.tsv) || { \
	            tail -5 $(HANDOFF_CHECK)/ports_$${side}_$$corner.log; \
	            echo "FAIL arcs $$corner: the $$side timing did not run"; status=1; continue 2; }; \
	    done; \
	    python3 flow/handoff_arcs.py $$corner $(HANDOFF_CHECK)/ports_block_$$corner.tsv \
	        $(HANDOFF_CHECK)/ports_view_$$corner.tsv $(ARC_TOLERANCE) > $(HANDOFF_CHECK)/arcs_$$corner.txt 2>&1 || status=1; \
	    $(call verdicts,$(HANDOFF_CHECK)/arcs_$$corner.txt,arcs); \
	done; \
	if [ $$status = 0 ]; then echo "handoff-check: all passed"; else echo "handoff-check: failed"; fi; \
	exit $$status

# Bad copies of the views and of the timing summary's figures, one fault
# each, from the sed and KLayout scripts in tests/cases/handoff. The view is
# named by the case's own suffix (.lef, .gds, .sdc, .lib, .summary), and
# each case must fail on the item that it names.
test-handoff-checks: $(HANDOFF_DIR)/manifest.txt $(FLOW_DIR)/final.def $(HANDOFF_SCRIPTS) $(SUMMARY_FIGURES) \
                     flow/timing_summary.py
	@mkdir -p $(HANDOFF_CHECK)/cases
	@$(call port_timing,block,SS,$(HANDOFF_CHECK)/cases/ports_block_SS.tsv) || { \
	    tail -5 $(HANDOFF_CHECK)/cases/ports_block_SS.log; echo "test-handoff-checks: the block timing did not run"; exit 1; }
	@for case in tests/cases/handoff/*; do \
	    name=$$(basename $$case); name=$${name%.*}; \
	    item=$$(sed -n 's/^# expect //p' $$case); \
	    dir=$(HANDOFF_CHECK)/cases; \
	    result=$$dir/$$name.log; \
	    case $$name in \
	        *.lef) view=$(HANDOFF_DIR)/$(TOP).lef ;; \
	        *.gds) view=$(HANDOFF_DIR)/$(TOP).gds ;; \
	        *.sdc) view=$(HANDOFF_DIR)/$(TOP)_func.sdc ;; \
	        *.lib) view=$(HANDOFF_DIR)/$(TOP)_SS.lib; result=$$dir/$$name.arcs ;; \
	        *.summary) view=$(SUMMARY_DIR) ;; \
	        *) echo "test-handoff-checks: $$name names no view"; exit 1 ;; \
	    esac; \
	    case $$case in \
	        *.summary.sed) mkdir -p $$dir/$$name; \
	                       for figures in $(SUMMARY_FIGURES); do sed -f $$case $$figures > $$dir/$$name/$${figures##*/}; done ;; \
	        *.sed) sed -f $$case $$view > $$dir/$$name ;; \
	        *.py) klayout -zz -r $$case -rd gds=$$view -rd out=$$dir/$$name > $$dir/$$name.edit.log 2>&1 ;; \
	    esac; \
	    if diff -rq -x '*.log' -x '*.sdc' -x '*.rst' $$view $$dir/$$name > /dev/null; then \
	        echo "test-handoff-checks: $$name changes nothing"; exit 1; fi; \
	    case $$name in \
	        *.lef) $(call lef_check,$$dir/$$name,$$result) ;; \
	        *.gds) $(call gds_check,$$dir/$$name,$$result) ;; \
	        *.sdc) $(call sdc_check,func,$$dir/$$name,$$result) ;; \
	        *.lib) $(call port_timing,view,SS,$$dir/$$name.tsv,$$dir/$$name) \
	                   && python3 flow/handoff_arcs.py SS $$dir/ports_block_SS.tsv $$dir/$$name.tsv \
	                          $(ARC_TOLERANCE) > $$result 2>&1 ;; \
	        *.summary) python3 flow/timing_summary.py --run case --commit case --build $(FLOW_DIR) \
	                       $$dir/$$name $$dir/$$name/timing_summary.rst > $$result 2>&1 ;; \
	    esac; \
	    if [ $$? = 0 ]; then echo "test-handoff-checks: $$name passed the read-back, expected a failure of $$item"; exit 1; fi; \
	    if ! grep -q "^FAIL $$item " $$result; then \
	        echo "test-handoff-checks: $$name did not fail $$item"; grep "^FAIL" $$result; exit 1; fi; \
	    echo "test-handoff-checks: $$name fails $$item as expected: $$(grep -m1 "^FAIL $$item " $$result | cut -c1-150)"; \
	done

# Aging-derated timing of the final layout, one session for each mode and
# corner, gathered into doc/timing_summary.rst. RUN names the run whose
# layout it is, for example RUN=s09.
$(SUMMARY_DIR)/%.txt: $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.spef $(SDC) flow/timing_summary.tcl $(COMMON)
	@mkdir -p $(@D)
	SUMMARY_MODE=$(word 1,$(subst _, ,$*)) SUMMARY_CORNER=$(word 2,$(subst _, ,$*)) SUMMARY_OUT=$@ SUMMARY_SDC_DIR=$(SDC_DIR) \
	    $(PNR_RUN) flow/timing_summary.tcl > $(SUMMARY_DIR)/$*.log 2>&1 || { tail -5 $(SUMMARY_DIR)/$*.log; exit 1; }

timing-summary: $(SUMMARY_FIGURES) flow/timing_summary.py
	@test -n "$(RUN)" || { echo "timing-summary: name the run, for example RUN=s09"; exit 1; }
	python3 flow/timing_summary.py --run $(RUN) --commit $(COMMIT) --build $(FLOW_DIR) \
	    $(SUMMARY_DIR) $(SUMMARY_DIR)/$(notdir $(SUMMARY_DOC))
	cp $(SUMMARY_DIR)/$(notdir $(SUMMARY_DOC)) $(SUMMARY_DOC)

# ============================================================================
# Sign-off
# ============================================================================
# Every stage of release 1.6 from a clean tree to the GDS and the views,
# then its sign-off at 900 MHz with the project's own checks, the hand-off
# views with their read-back and the bench, then its sign-off at 800 MHz
# (flow/r16/r16.mk). SIGNOFF_ARGS=--record renews runs/signoff.csv.
SIGNOFF_ARGS ?=
signoff:
	$(MAKE) r16-signoff

FLOORPLAN_DEF ?= $(FLOW_DIR)/pdn.def
check-floorplan-final: $(FLOW_DIR)/final.def $(FLOORPLAN_DEF)
	CHECK_DEF=$< CHECK_FROZEN_DEF=$(FLOORPLAN_DEF) $(CHECK_SETTINGS_ENV) $(CHECK_SDC_ENV) $(CHECK_SPARES_ENV) $(CHECK_RUN) checks/floorplan_check.tcl 2>&1 \
	    | grep -v "^\[INFO ODB" | tee $(FLOW_DIR)/floorplan_check_final.log

# ============================================================================
# Release 1.1
# ============================================================================
include eco/eco.mk

# ============================================================================
# Release 1.2
# ============================================================================
include flow/r12/r12.mk

# ============================================================================
# Release 1.3
# ============================================================================
include flow/g900/g900.mk

# ============================================================================
# Release 1.4
# ============================================================================
include flow/g900s/g900s.mk
include flow/g900m/g900m.mk

# ============================================================================
# Release 1.5
# ============================================================================
include flow/r15/r15.mk

# ============================================================================
# Release 1.6
# ============================================================================
include flow/r16/r16.mk
