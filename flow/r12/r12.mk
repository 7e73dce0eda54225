# ----------------------------------------------------------------------------
# r12.mk  Release 1.2: the 1.1 function laid out anew on the outline of 1.0
# ----------------------------------------------------------------------------
# The patched sources of the 1.1 ECO (eco/eco.mk) are synthesized with the
# 1.2 settings of synthesis (flow/r12/synth.env) and laid out by the stages
# of 1.0, but for scan, placement and the clock tree, which release 1.2 has
# of its own (flow/r12), with the settings of flow/r12/settings.tcl on top
# of those of 1.0. Everything goes under build/r12.

R12_DIR   := build/r12
R12_SYNTH := $(R12_DIR)/synth
R12_FLOW  := $(R12_DIR)/flow
R12_COMMON := flow/settings.tcl flow/common.tcl flow/r12/settings.tcl flow/r12/common.tcl flow/r12/scan_order.tcl \
              flow/r12/area_recovery.tcl flow/utilization.tcl

R12_MAKE = $(MAKE) --no-print-directory DESIGN_JSON=eco/design.json SYNTH_DIR=$(R12_SYNTH) FLOW_DIR=$(R12_FLOW) \
    CHECKS_DIR=$(R12_DIR)/checks HANDOFF_DIR=$(R12_DIR)/handoff PROBES=$(ECO_SRC)/tb/tw_probes.sv \
    SYNTH_ENV="$$(cat flow/r12/synth.env)" SYNTH_INPUTS=flow/r12/synth.env \
    SCRIPT_scan=flow/r12/scan.tcl SCRIPT_place=flow/r12/place.tcl SCRIPT_cts=flow/r12/cts.tcl SCRIPT_route=flow/r12/route.tcl \
    COMMON="$(R12_COMMON)" CHECK_SETTINGS=flow/r12/check_settings.tcl \
    SUMMARY_DOC=doc/timing_summary_1_2.rst

.PHONY: r12-synth r12-place r12-layout r12-checks r12-handoff r12-bench r12-signoff ci-r12 r12-timing-summary \
        r12-picture r12-power-groups

# ============================================================================
# Layout
# ============================================================================
r12-synth: eco-src
	$(R12_MAKE) synth

r12-place: eco-src
	$(R12_MAKE) place

r12-layout: eco-src
	$(R12_MAKE) gds views

# ============================================================================
# Checks
# ============================================================================
# The own layout checks of 1.0 on the layout of 1.2, the floorplan judged
# against its own floorplan and the 1.2 limit of placed utilization
r12-checks: r12-layout
	$(R12_MAKE) -k check-trunk check-clock-slew check-floorplan-final check-vt check-utilization cell-census

# The abstract of 1.2 must equal that of 1.0 but for its header
r12-handoff: r12-layout
	$(R12_MAKE) handoff
	python3 flow/lef_compare.py $(HANDOFF_DIR)/$(TOP).lef $(R12_DIR)/handoff/$(TOP).lef

# The patched bench with its RTL probes, and the reset check, on the 1.2
# build's own copy
r12-bench: eco-src
	$(R12_MAKE) probe-bench xprop

# Power and cell area by group, from the sign-off's instance power of the
# 1.2 layout and the census of its kinds
R12_POWER := build/signoff/$(TOP)-r12/power/instances.tsv
LEF_DIR   := $(PLATFORM)/lef
r12-power-groups: $(R12_FLOW)/final.odb
	@test -s $(R12_POWER) || { echo "r12-power-groups: $(R12_POWER) missing, run the 1.2 sign-off first"; exit 1; }
	$(R12_MAKE) cell-census CENSUS_KINDS_OUT=$(R12_FLOW)/census_kinds.tsv
	python3 flow/power_groups.py $(R12_FLOW)/census_kinds.tsv $(R12_POWER) \
	    $(addprefix $(LEF_DIR)/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
	    asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_2048x39.lef fakeram7_256x32.lef) | tee $(R12_FLOW)/power_groups.txt

# ============================================================================
# Sign-off
# ============================================================================
# After 1.0 and the 1.1 ECO: the layout of 1.2, its sign-off, the own checks,
# the hand-off and the power by group
r12-signoff:
	rm -rf $(R12_DIR)
	$(MAKE) r12-layout
	signoff run signoff/$(TOP)_r12.toml $(SIGNOFF_ARGS); status=$$?; \
	$(MAKE) r12-checks || status=1; \
	$(MAKE) r12-handoff || status=1; \
	$(MAKE) r12-bench || status=1; \
	$(MAKE) r12-scan-shift || status=1; \
	$(MAKE) r12-power-groups || status=1; \
	exit $$status

# Continuous integration: the 1.2 flow through placement with its log scan,
# floorplan check and early sign-off, and the equivalence of the placed
# netlist with the patched RTL
ci-r12: eco-src
	$(R12_MAKE) flow-logs check-floorplan equiv
	signoff run signoff/$(TOP)_r12.toml --early $(R12_FLOW)/place.def

# Aging-derated timing of the 1.2 layout, for example RUN=s19
r12-timing-summary:
	$(R12_MAKE) timing-summary RUN=$(RUN)

# The README's picture of the 1.2 layout
r12-picture: $(R12_FLOW)/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$(R12_FLOW)/final.png openroad -exit -no_splash flow/picture.tcl \
	    > $(R12_FLOW)/picture.log 2>&1 || { tail -5 $(R12_FLOW)/picture.log; exit 1; }
	convert $(R12_FLOW)/final.png -resize 480x -colors 128 doc/layout_1_2.png

# Shift through every chain of the 1.2 netlist
.PHONY: r12-scan-shift
r12-scan-shift: r12-layout
	$(R12_MAKE) scan-shift SCAN_NETLIST=$(R12_FLOW)/final.v
