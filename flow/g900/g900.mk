# ----------------------------------------------------------------------------
# g900.mk  Release 1.3: the 1.1 function laid out anew at the 900 MHz grade
# ----------------------------------------------------------------------------
# The patched sources of the 1.1 ECO (eco/eco.mk) are synthesized against
# the grade's layout constraints (constraints/g900) with the settings of
# synthesis in flow/g900/synth.env, and laid out by the stages of 1.2 with
# the settings of flow/g900/settings.tcl on top of those of 1.0 and 1.2.
# Everything goes under build/g900.

G900_DIR   := build/g900
G900_SYNTH := $(G900_DIR)/synth
G900_FLOW  := $(G900_DIR)/flow
G900_COMMON := $(R12_COMMON) flow/g900/settings.tcl

G900_MAKE = FLOW_RELEASE_SETTINGS=flow/g900/settings.tcl \
    $(MAKE) --no-print-directory DESIGN_JSON=flow/g900/design.json SDC_DIR=constraints/g900 \
    SYNTH_DIR=$(G900_SYNTH) FLOW_DIR=$(G900_FLOW) \
    CHECKS_DIR=$(G900_DIR)/checks HANDOFF_DIR=$(G900_DIR)/handoff PROBES=$(ECO_SRC)/tb/tw_probes.sv \
    SYNTH_ENV="$$(cat flow/g900/synth.env)" SYNTH_INPUTS=flow/g900/synth.env \
    SCRIPT_scan=flow/r12/scan.tcl SCRIPT_place=flow/r12/place.tcl SCRIPT_cts=flow/r12/cts.tcl SCRIPT_route=flow/r12/route.tcl \
    COMMON="$(G900_COMMON)" CHECK_SETTINGS=flow/g900/check_settings.tcl \
    SUMMARY_DOC=doc/timing_summary_1_3.rst

.PHONY: g900-synth g900-place g900-cts g900-layout g900-checks g900-handoff g900-bench g900-signoff ci-g900 \
        g900-timing-summary g900-picture g900-power-groups g900-scan-shift g900-paths

# ============================================================================
# Layout
# ============================================================================
g900-synth: eco-src
	$(G900_MAKE) synth

g900-place: eco-src
	$(G900_MAKE) place

g900-cts: eco-src
	$(G900_MAKE) cts

g900-layout: eco-src
	$(G900_MAKE) gds views

# ============================================================================
# Checks
# ============================================================================
# The own layout checks of 1.0 on the layout of 1.3, the floorplan judged
# against its own floorplan and the 1.3 limit of placed utilization
g900-checks: g900-layout
	$(G900_MAKE) -k check-trunk check-clock-slew check-floorplan-final check-vt check-utilization cell-census

# The abstract of 1.3 must equal that of 1.0 but for its header
g900-handoff: g900-layout
	$(G900_MAKE) handoff
	python3 flow/lef_compare.py $(HANDOFF_DIR)/$(TOP).lef $(G900_DIR)/handoff/$(TOP).lef

# The patched bench with its RTL probes, and the reset check, on the 1.3
# build's own copy
g900-bench: eco-src
	$(G900_MAKE) probe-bench xprop

# Shift through every chain of the 1.3 netlist
g900-scan-shift: g900-layout
	$(G900_MAKE) scan-shift SCAN_NETLIST=$(G900_FLOW)/final.v

# Power and cell area by group, from the sign-off's instance power of the
# 1.3 layout and the census of its kinds, and the flavours by group
G900_POWER := build/signoff/$(TOP)-900/power/instances.tsv
g900-power-groups: $(G900_FLOW)/final.odb
	@test -s $(G900_POWER) || { echo "g900-power-groups: $(G900_POWER) missing, run the 1.3 sign-off first"; exit 1; }
	$(G900_MAKE) cell-census CENSUS_KINDS_OUT=$(G900_FLOW)/census_kinds.tsv
	python3 flow/power_groups.py $(G900_FLOW)/census_kinds.tsv $(G900_POWER) \
	    $(addprefix $(LEF_DIR)/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
	    asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_2048x39.lef fakeram7_256x32.lef) | tee $(G900_FLOW)/power_groups.txt
	python3 flow/vt_groups.py $(G900_FLOW)/census_kinds.tsv | tee $(G900_FLOW)/vt_groups.txt

# Setup paths at SS and hold paths at FF of the 1.3 layout by path class at
# the grade's clocks, on the sign-off's extracted routes (release 1.3
# closure plan, section 2)
G900_SPEF := build/signoff/$(TOP)-900/parasitics/SS.spef
g900-paths: $(G900_FLOW)/final.odb
	@test -s $(G900_SPEF) || { echo "g900-paths: $(G900_SPEF) missing, run the 1.3 sign-off first"; exit 1; }
	CLOSURE_DB=$(G900_FLOW)/final.odb CLOSURE_SPEF=$(G900_SPEF) CLOSURE_SDC=constraints/g900/func.sdc \
	    CLOSURE_OUT=$(G900_FLOW)/closure_paths.json CLOSURE_SLACK_MAX=250 \
	    $(CHECK_RUN) flow/g900/closure_paths.tcl > $(G900_FLOW)/closure_paths.log 2>&1 \
	    || { tail -5 $(G900_FLOW)/closure_paths.log; exit 1; }
	python3 flow/g900/closure_paths.py $(G900_FLOW)/closure_paths.json | tee $(G900_FLOW)/closure_paths.txt
	CLOSURE_DB=$(G900_FLOW)/final.odb CLOSURE_SPEF=$(dir $(G900_SPEF))FF.spef CLOSURE_SDC=constraints/g900/func.sdc \
	    CLOSURE_CORNER=FF CLOSURE_DELAY=min CLOSURE_OUT=$(G900_FLOW)/closure_hold.json CLOSURE_SLACK_MAX=40 \
	    $(CHECK_RUN) flow/g900/closure_paths.tcl > $(G900_FLOW)/closure_hold.log 2>&1 \
	    || { tail -5 $(G900_FLOW)/closure_hold.log; exit 1; }
	python3 flow/g900/closure_paths.py $(G900_FLOW)/closure_hold.json | tee $(G900_FLOW)/closure_hold.txt

# ============================================================================
# Sign-off
# ============================================================================
# After 1.0, the 1.1 ECO and 1.2: the layout of 1.3, its sign-off, the own
# checks, the hand-off, the power by group and the paths by class
g900-signoff:
	rm -rf $(G900_DIR)
	$(MAKE) g900-layout
	signoff run signoff/$(TOP)_900.toml $(SIGNOFF_ARGS); status=$$?; \
	$(MAKE) g900-checks || status=1; \
	$(MAKE) g900-handoff || status=1; \
	$(MAKE) g900-bench || status=1; \
	$(MAKE) g900-scan-shift || status=1; \
	$(MAKE) g900-power-groups || status=1; \
	$(MAKE) g900-paths || status=1; \
	exit $$status

# Continuous integration: the 1.3 flow through placement with its log scan,
# floorplan check and early sign-off, and the equivalence of the placed
# netlist with the patched RTL
ci-g900: eco-src
	$(G900_MAKE) flow-logs check-floorplan equiv
	signoff run signoff/$(TOP)_900.toml --early $(G900_FLOW)/place.def

# Aging-derated timing of the 1.3 layout, for example RUN=s22
g900-timing-summary:
	$(G900_MAKE) timing-summary RUN=$(RUN)

# The picture of the 1.3 layout
g900-picture: $(G900_FLOW)/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$(G900_FLOW)/final.png openroad -exit -no_splash flow/picture.tcl \
	    > $(G900_FLOW)/picture.log 2>&1 || { tail -5 $(G900_FLOW)/picture.log; exit 1; }
	convert $(G900_FLOW)/final.png -resize 480x -colors 128 doc/layout_1_3.png
