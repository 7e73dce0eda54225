# ----------------------------------------------------------------------------
# g900m.mk  Release 1.4: metal-only ECO on the 1.4 base
# ----------------------------------------------------------------------------

G900M_DIR   := build/g900m
G900M_SRC   := $(G900M_DIR)/src
G900M_SYNTH := $(G900M_DIR)/synth
G900M_FLOW  := $(G900M_DIR)/flow
BASE_DIR    := build/g900s
BASE_FLOW_DIR := $(BASE_DIR)/flow

NOW_RTL_PATCH   := eco/now_guard.patch
NOW_BENCH_PATCH := eco/now_guard_bench.patch

.PHONY: g900m-src g900m-synth g900m-layout ci-g900m g900m-checks g900m-handoff g900m-scan-shift g900m-signoff \
        g900m-timing-summary g900m-picture g900m-report g900m-equiv \
        g900m-cone-equiv test-g900m-cone-equiv cone-proof-case g900m-paths

# ============================================================================
# Patched sources
# ============================================================================
# The RTL and bench of 1.0 with the 1.1 patch, then the 1.4 RTL patch and
# the 1.4 bench patch, each applied on top of the one before
$(G900M_SRC)/patch.sum: $(ECO_PATCH) $(NOW_RTL_PATCH) $(NOW_BENCH_PATCH) $(ECO_BASE_FILES) FORCE
	$(stamp)

$(G900M_SRC)/applied: $(G900M_SRC)/patch.sum
	rm -rf $(G900M_SRC)/rtl $(G900M_SRC)/tb
	mkdir -p $(G900M_SRC)
	cp -r rtl tb $(G900M_SRC)/
	patch -d $(G900M_SRC) -p1 --quiet --no-backup-if-mismatch < $(ECO_PATCH)
	patch -d $(G900M_SRC) -p1 --quiet --no-backup-if-mismatch < $(NOW_RTL_PATCH)
	patch -d $(G900M_SRC) -p1 --quiet --no-backup-if-mismatch < $(NOW_BENCH_PATCH)
	touch $@

g900m-src: $(G900M_SRC)/applied

# ============================================================================
# Layout
# ============================================================================
# The change on the routed database of the base: the netlist edit on spare
# cells, the changed nets routed around every other net held as special
# wiring, and their wiring spliced back into the patched layout. The final
# stage, GDS and views then run as for every layout.
G900M_MAKE = FLOW_RELEASE_SETTINGS="$(NOW_SETTINGS)" \
    $(MAKE) --no-print-directory DESIGN_JSON=flow/g900m/design.json SDC_DIR=constraints/g900 \
    SYNTH_DIR=$(G900M_SYNTH) FLOW_DIR=$(G900M_FLOW) \
    CHECKS_DIR=$(G900M_DIR)/checks HANDOFF_DIR=$(G900M_DIR)/handoff PROBES=$(G900M_SRC)/tb/tw_probes.sv \
    SYNTH_ENV="$$(cat flow/g900/synth.env)" SYNTH_INPUTS=flow/g900/synth.env \
    COMMON="$(G900_COMMON) flow/g900s/settings.tcl flow/g900m/settings.tcl" CHECK_SETTINGS=flow/g900s/check_settings.tcl \
    CHECK_SPARES_ENV="CHECK_SPARES=$(BASE_FLOW_DIR)/spares.tsv CHECK_SPARES_USED=$(G900M_FLOW)/spares_used.txt" \
    FLOORPLAN_DEF=$(BASE_FLOW_DIR)/pdn.def CENSUS_PLACED=$(BASE_FLOW_DIR)/place.v CENSUS_SYNTH=$(BASE_DIR)/synth/$(TOP).v \
    SUMMARY_DOC=doc/timing_summary_1_4.rst ECO_SCRIPT=flow/g900m/now_eco.tcl \
    ECO_INPUTS="$(G900M_FLOW)/eco.def flow/g900m/now_eco.tcl" ECO_ENV="ECO_DEF=$(G900M_FLOW)/eco.def"

# The change's wires stay on these layers, so that the layers above keep
# their masks (release 1.4 change plan, section 3.4).
ECO_LAYERS    := M2-M5
ECO_TOP_LAYER := M5

NOW_SETTINGS := flow/g900/settings.tcl flow/g900s/settings.tcl flow/g900m/settings.tcl
NOW_EDIT_ENV  = FLOW_BUILD=$(G900M_FLOW) FLOW_RELEASE_SETTINGS="$(NOW_SETTINGS)"

g900m-synth: g900m-src
	$(G900M_MAKE) synth

# The netlist edit: the patch's cells on the nearest free spares
$(G900M_FLOW)/now_edit.sum: $(BASE_FLOW_DIR)/final.odb eco/now_patch.v $(G900M_FLOW)/now_points.tcl flow/g900m/now_edit.tcl \
        $(G900_COMMON) flow/g900s/settings.tcl flow/g900m/settings.tcl FORCE
	$(stamp)

$(G900M_FLOW)/changed_nets.txt $(G900M_FLOW)/tap_loads.txt $(G900M_FLOW)/spares_used.txt: $(G900M_FLOW)/patched.def
$(G900M_FLOW)/patched.def: $(G900M_FLOW)/now_edit.sum
	$(NOW_EDIT_ENV) ECO_BASE_DB=$(BASE_FLOW_DIR)/final.odb ECO_PATCH=eco/now_patch.v ECO_POINTS=$(G900M_FLOW)/now_points.tcl \
	    $(PNR_RUN) flow/g900m/now_edit.tcl > $(G900M_FLOW)/now_edit.log 2>&1 || { tail -20 $(G900M_FLOW)/now_edit.log; exit 1; }
	@grep "^now_edit:" $(G900M_FLOW)/now_edit.log

# The nets of the base that the patch reads and cuts, by register name
$(G900M_FLOW)/now_points.sum: $(BASE_FLOW_DIR)/final.v flow/g900m/now_points.py FORCE
	$(stamp)

$(G900M_FLOW)/now_points.tcl: $(G900M_FLOW)/now_points.sum
	python3 flow/g900m/now_points.py $(BASE_FLOW_DIR)/final.v $@

# Every unchanged net held, the changed nets routed on the layers that the
# change may use, and the new wiring spliced into the patched DEF
$(G900M_FLOW)/held.sum: $(G900M_FLOW)/patched.def $(G900M_FLOW)/changed_nets.txt $(G900M_FLOW)/tap_loads.txt \
        flow/g900m/hold_nets.py FORCE
	$(stamp)

$(G900M_FLOW)/held.def: $(G900M_FLOW)/held.sum
	python3 flow/g900m/hold_nets.py $(G900M_FLOW)/patched.def $(G900M_FLOW)/changed_nets.txt $(G900M_FLOW)/tap_loads.txt \
	    $(ECO_TOP_LAYER) $(PLATFORM)/lef/asap7_tech_1x_201209.lef $@

$(G900M_FLOW)/held_routed.sum: $(G900M_FLOW)/held.def flow/g900m/route_held.tcl FORCE
	$(stamp)

$(G900M_FLOW)/held_routed.def: $(G900M_FLOW)/held_routed.sum
	$(NOW_EDIT_ENV) HELD_DEF=$(G900M_FLOW)/held.def HELD_ROUTED_DEF=$@ HELD_DRC=$(G900M_FLOW)/held_drc.rpt ECO_LAYERS=$(ECO_LAYERS) \
	    $(PNR_RUN) flow/g900m/route_held.tcl > $(G900M_FLOW)/route_held.log 2>&1 || { tail -20 $(G900M_FLOW)/route_held.log; exit 1; }
	@grep "^route_held:" $(G900M_FLOW)/route_held.log

$(G900M_FLOW)/splice.sum: $(G900M_FLOW)/patched.def $(G900M_FLOW)/held_routed.def flow/g900m/splice_routes.py FORCE
	$(stamp)

$(G900M_FLOW)/eco.def: $(G900M_FLOW)/splice.sum
	python3 flow/g900m/splice_routes.py $(G900M_FLOW)/patched.def $(G900M_FLOW)/held_routed.def \
	    $(G900M_FLOW)/changed_nets.txt $(G900M_FLOW)/tap_loads.txt $@

g900m-layout: g900m-synth $(G900M_FLOW)/eco.def
	$(G900M_MAKE) gds views

# ============================================================================
# Checks
# ============================================================================
# The own layout checks of 1.3 on the layout of 1.4, the floorplan judged
# against the base's floorplan and spare list, with the spares that the
# change joined named
g900m-checks: g900m-layout
	$(G900M_MAKE) -k check-trunk check-clock-slew check-floorplan-final check-vt check-utilization cell-census

# The abstract of 1.4 must equal that of 1.0 but for its header
g900m-handoff: g900m-layout
	$(G900M_MAKE) handoff
	python3 flow/lef_compare.py $(HANDOFF_DIR)/$(TOP).lef $(G900M_DIR)/handoff/$(TOP).lef

# Equivalence of the final netlist with the RTL of 1.4, by the project's own
# check
g900m-equiv: g900m-layout
	$(G900M_MAKE) equiv EQUIV_NETLIST=$(G900M_FLOW)/final.v

# The next states that the sign-off's equivalence leaves undecided (release
# 1.4 run record, section 3): each register's cone in the final netlist is
# proved equal to its cone in the resynthesized reference by a SAT miter of
# the open synthesis tool. A case that turns one gate of a cone must fail.
CONE_REGISTERS := count_pulse[10]$$_SDFF_PP0_ ctx_error_pulse$$_SDFF_PP0_
CONE_DIR       := $(G900M_DIR)/cone_equiv
CONE_LIBS       = $(foreach vt,RVT LVT SLVT,$(foreach family,AO INVBUF OA SIMPLE,\
    $(firstword $(wildcard $(PLATFORM)/lib/NLDM/asap7sc7p5t_$(family)_$(vt)_SS_nldm_2*.lib.gz))))

define cone_proof
	@rm -rf $(1) && mkdir -p $(1)/lib
	@for lib in $(CONE_LIBS); do zcat $$lib > $(1)/lib/$$(basename $$lib .gz); done
	@ls $(1)/lib/*.lib > $(1)/libraries.txt
	python3 flow/g900m/cone_equiv.py $(G900M_SYNTH)/$(TOP).v $(2) $(1) $(1)/libraries.txt $(foreach register,$(CONE_REGISTERS),'$(register)')
	@status=0; while read index register rest; do \
	    yosys -q -l $(1)/cone_$$index.log -s $(1)/cone_$$index.ys > /dev/null 2>&1; \
	    if grep -q "SAT proof finished - no model found: SUCCESS" $(1)/cone_$$index.log; then \
	        echo "cone_equiv: PASS $$register, its cones are equal"; \
	    else echo "cone_equiv: FAIL $$register, see $(1)/cone_$$index.log"; status=1; fi; \
	done < $(1)/cones.txt; exit $$status
endef

g900m-cone-equiv: $(G900M_FLOW)/final.v flow/g900m/cone_equiv.py
	$(call cone_proof,$(CONE_DIR),$(G900M_FLOW)/final.v)

test-g900m-cone-equiv: $(G900M_FLOW)/final.v flow/g900m/cone_equiv.py
	@mkdir -p $(CONE_DIR)_case
	@sed -f tests/cases/now/turned_xor.sed $(G900M_FLOW)/final.v > $(CONE_DIR)_case/final.v
	@if cmp -s $(CONE_DIR)_case/final.v $(G900M_FLOW)/final.v; then echo "test-g900m-cone-equiv: the case changes nothing"; exit 1; fi
	@if $(MAKE) --no-print-directory cone-proof-case > $(CONE_DIR)_case.log 2>&1; then \
	    echo "test-g900m-cone-equiv: a turned gate passed the proof"; exit 1; fi
	@grep "cone_equiv: FAIL" $(CONE_DIR)_case.log && echo "test-g900m-cone-equiv: the turned gate fails as expected"

cone-proof-case:
	$(call cone_proof,$(CONE_DIR)_case/run,$(CONE_DIR)_case/final.v)

# Shift through every chain of the final netlist: the spare flop that the
# change took keeps its place in its chain
g900m-scan-shift: g900m-layout
	$(G900M_MAKE) scan-shift SCAN_NETLIST=$(G900M_FLOW)/final.v

# Spares used and left by kind and region, the wire and vias changed on
# each layer against the base, and the map of the used spares
g900m-report: $(G900M_FLOW)/final.def flow/g900m/spare_report.py flow/g900m/layer_changes.py
	python3 flow/g900m/spare_report.py $(BASE_FLOW_DIR)/spares.tsv $(G900M_FLOW)/spares_used.txt \
	    | tee $(G900M_FLOW)/spare_report.txt
	python3 flow/g900m/layer_changes.py $(BASE_FLOW_DIR)/final.def $(G900M_FLOW)/final.def \
	    | tee $(G900M_FLOW)/layer_changes.txt

# Setup at SS and hold at FF of the paths through the used spares, on the
# sign-off's extracted routes
G900M_PARASITICS := build/signoff/$(TOP)-900m/parasitics
g900m-paths: $(G900M_FLOW)/final.odb flow/g900m/new_paths.tcl
	@test -s $(G900M_PARASITICS)/SS.spef || { echo "g900m-paths: $(G900M_PARASITICS)/SS.spef missing, run the 1.4 sign-off first"; exit 1; }
	NEW_DB=$(G900M_FLOW)/final.odb NEW_SPEF=$(G900M_PARASITICS)/SS.spef NEW_SDC=constraints/g900/func.sdc NEW_CORNER=SS \
	    NEW_DELAY=max NEW_SPARES=$(G900M_FLOW)/spares_used.txt $(CHECK_RUN) flow/g900m/new_paths.tcl \
	    > $(G900M_FLOW)/new_paths_setup.txt 2>&1 || { tail -5 $(G900M_FLOW)/new_paths_setup.txt; exit 1; }
	NEW_DB=$(G900M_FLOW)/final.odb NEW_SPEF=$(G900M_PARASITICS)/FF.spef NEW_SDC=constraints/g900/func.sdc NEW_CORNER=FF \
	    NEW_DELAY=min NEW_SPARES=$(G900M_FLOW)/spares_used.txt $(CHECK_RUN) flow/g900m/new_paths.tcl \
	    > $(G900M_FLOW)/new_paths_hold.txt 2>&1 || { tail -5 $(G900M_FLOW)/new_paths_hold.txt; exit 1; }
	@sed -n '/^Endpoint/,/^$$/p' $(G900M_FLOW)/new_paths_setup.txt | head -16
	@sed -n '/^Endpoint/,/^$$/p' $(G900M_FLOW)/new_paths_hold.txt | head -16

g900m-picture: $(G900M_FLOW)/final.def flow/g900m/spare_picture.py
	python3 flow/g900m/spare_picture.py $(G900M_FLOW)/final.def $(BASE_FLOW_DIR)/spares.tsv \
	    $(G900M_FLOW)/spares_used.txt doc/layout_1_4.png

# Aging-derated timing of the 1.4 layout, for example RUN=s24
g900m-timing-summary:
	$(G900M_MAKE) timing-summary RUN=$(RUN)

# ============================================================================
# Sign-off
# ============================================================================
# After the base: the change on its routed database, the sign-off with the
# base layers frozen, the own checks, the hand-off and the report of the
# spares and masks
g900m-signoff:
	rm -rf $(G900M_DIR)
	$(MAKE) g900m-layout
	signoff run signoff/$(TOP)_900m.toml $(SIGNOFF_ARGS); status=$$?; \
	$(MAKE) g900m-checks || status=1; \
	$(MAKE) g900m-handoff || status=1; \
	$(MAKE) g900m-bench || status=1; \
	$(MAKE) g900m-scan-shift || status=1; \
	$(MAKE) g900m-report || status=1; \
	$(MAKE) g900m-paths || status=1; \
	$(MAKE) g900m-cone-equiv test-g900m-cone-equiv || status=1; \
	exit $$status

# ============================================================================
# Continuous integration
# ============================================================================
# The 1.4 configuration's lock, design and bench checks on the patched copy
ci-g900m: g900m-src
	signoff run signoff/$(TOP)_900m.toml --only lock,design,bench --out $(G900M_DIR)/signoff_ci

include flow/g900m/bench.mk
