# ----------------------------------------------------------------------------
# checks.mk  Equivalence, scan shift and reset checks
# ----------------------------------------------------------------------------

include tools/checks_tools.mk

TOP          ?= timer_wheel
SYNTH_DIR    ?= build/synth
FLOW_DIR     ?= build/flow
DESIGN_JSON  ?= design.json
RTL          ?= $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")
CLOCKS       := $(shell python3 -c "import json; print(' '.join(c['port'] for c in json.load(open('$(DESIGN_JSON)'))['clocks']))")

CHECKS_DIR   ?= build/checks
PLATFORM     := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7

# Netlists under test, which the final netlist can replace
EQUIV_NETLIST ?= $(FLOW_DIR)/place.v
SCAN_NETLIST  ?= $(FLOW_DIR)/place.v

SCAN_OUTPUTS := scan_out
SCAN_HELD    := scan_en=0

.PHONY: equiv scan-shift xprop test-scan-shift test-xprop test-equiv probe-bench test-probe-bench checks-all

# ============================================================================
# Kit views
# ============================================================================
# Slow-corner libraries of all three Vt, memories last, as in synthesis
ASAP7_LIBS := $(foreach vt,RVT LVT SLVT,$(addprefix $(PLATFORM)/lib/NLDM/asap7sc7p5t_,\
    AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
    SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib)) \
    $(PLATFORM)/lib/NLDM/fakeram7_2048x39.lib $(PLATFORM)/lib/NLDM/fakeram7_256x32.lib

# The kit has cell models for RVT alone, read in place
CELL_MODELS  := $(sort $(wildcard $(PLATFORM)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)) \
                $(PLATFORM)/verilog/stdcell/empty.v
MACRO_MODELS := tb/models/fakeram7_2048x39.v tb/models/fakeram7_256x32.v
RTL_MODELS   := $(MACRO_MODELS) tb/models/ICGx1_ASAP7_75t_R.v

$(FLOW_DIR)/place.v: $(FLOW_DIR)/place.odb

define elapsed
echo "$(1) done in $$(( $$(date +%s) - $$start )) s"
endef

# ============================================================================
# Equivalence
# ============================================================================
EQUIV_DIR := $(CHECKS_DIR)/equiv

equiv: $(EQUIV_NETLIST) $(SYNTH_DIR)/$(TOP).v
	@mkdir -p $(EQUIV_DIR)/in
	@start=$$(date +%s); \
	python3 checks/drop_outputs.py $< $(EQUIV_DIR)/in/net.v $(SCAN_OUTPUTS) || exit 1; \
	$(EQUIV_CHECK) $(EQUIV_DIR) $(TOP) $(SYNTH_DIR) "$(CLOCKS)" "$(SCAN_OUTPUTS)" "$(SCAN_HELD)" \
	    "$(ASAP7_LIBS)" $(THREADS) $(EQUIV_BUDGET) $(RTL) > $(EQUIV_DIR)/equiv.log 2>&1; \
	status=$$?; cat $(EQUIV_DIR)/equiv.log; $(call elapsed,equiv); exit $$status

# A case edits a copy of the netlist; the proof must then fail.
test-equiv: $(EQUIV_NETLIST) $(SYNTH_DIR)/$(TOP).v
	@for case in tests/cases/equiv/*.sed; do \
	    name=$$(basename $$case .sed); dir=$(CHECKS_DIR)/equiv_cases/$$name; \
	    mkdir -p $$dir/in; \
	    sed -f $$case $(EQUIV_NETLIST) > $$dir/netlist.v; \
	    if cmp -s $$dir/netlist.v $(EQUIV_NETLIST); then echo "test-equiv: $$name changes nothing"; exit 1; fi; \
	    python3 checks/drop_outputs.py $$dir/netlist.v $$dir/in/net.v $(SCAN_OUTPUTS) || exit 1; \
	    if $(EQUIV_CHECK) $$dir $(TOP) $(SYNTH_DIR) "$(CLOCKS)" "$(SCAN_OUTPUTS)" "$(SCAN_HELD)" \
	        "$(ASAP7_LIBS)" $(THREADS) $(EQUIV_BUDGET) $(RTL) > $$dir/equiv.log 2>&1; then \
	        echo "test-equiv: $$name passed, expected a failure"; exit 1; \
	    fi; \
	    expect=$$(sed -n 's/^# expect //p' $$case); \
	    grep -q -E "$$expect" $$dir/equiv.log || { tail -5 $$dir/equiv.log; echo "test-equiv: $$name did not fail with '$$expect'"; exit 1; }; \
	    echo "test-equiv: $$name fails as expected: $$(grep '^equiv: FAIL' $$dir/equiv.log)"; \
	done

# ============================================================================
# Scan shift
# ============================================================================
# $(call scan_shift,NETLIST,DIR): trace the chains, then shift through them.
# The low-Vt cells are renamed to their RVT twins, which have the same logic.
define scan_shift
	mkdir -p $(2); \
	python3 checks/scan_shift/chains.py $(1) $(2) > $(2)/chains.log 2>&1; status=$$?; cat $(2)/chains.log; \
	if [ $$status -eq 0 ]; then \
	    sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $(1) > $(2)/netlist.v && \
	    $(call SIM_NETLIST_RUN,scan_shift_tb,$(2),$(CELL_MODELS) $(MACRO_MODELS),$(2)/netlist.v checks/scan_shift/scan_shift_tb.sv) \
	        > $(2)/sim.log 2>&1; status=$$?; \
	    grep "^scan_shift:\|ERROR" $(2)/sim.log; \
	    if [ $$status -eq 0 ] && ! grep -q "^scan_shift: PASS" $(2)/sim.log; then \
	        echo "scan_shift: the simulation ended without a verdict, see $(2)/sim.log"; status=1; \
	    fi; \
	fi
endef

SCAN_DIR := $(CHECKS_DIR)/scan_shift/$(basename $(notdir $(SCAN_NETLIST)))

scan-shift: $(SCAN_NETLIST) checks/scan_shift/chains.py checks/scan_shift/scan_shift_tb.sv
	@start=$$(date +%s); \
	$(call scan_shift,$(SCAN_NETLIST),$(SCAN_DIR)); \
	$(call elapsed,scan-shift); \
	[ $$status -eq 0 ] || { echo "scan-shift: FAIL on $(SCAN_NETLIST), see $(SCAN_DIR)"; exit 1; }

# A case edits a copy of the netlist and names, on its expect line, the
# message that the check must give.
test-scan-shift: $(SCAN_NETLIST) checks/scan_shift/chains.py checks/scan_shift/scan_shift_tb.sv
	@for case in tests/cases/scan_shift/*.sed; do \
	    name=$$(basename $$case .sed); dir=$(CHECKS_DIR)/scan_shift_cases/$$name; \
	    mkdir -p $$dir; \
	    sed -f $$case $(SCAN_NETLIST) > $$dir/case.v; \
	    if cmp -s $$dir/case.v $(SCAN_NETLIST); then echo "test-scan-shift: $$name changes nothing"; exit 1; fi; \
	    ( $(call scan_shift,$$dir/case.v,$$dir); exit $$status ) > $$dir/check.log 2>&1 && { \
	        echo "test-scan-shift: $$name passed, expected a failure"; exit 1; }; \
	    expect=$$(sed -n 's/^# expect //p' $$case); \
	    grep -q -E "$$expect" $$dir/check.log || { cat $$dir/check.log; echo "test-scan-shift: $$name did not fail with '$$expect'"; exit 1; }; \
	    echo "test-scan-shift: $$name fails as expected: $$(grep -E -m1 "$$expect" $$dir/check.log)"; \
	done

# ============================================================================
# Reset from X
# ============================================================================
# $(call xprop,RTL,DIR)
define xprop
	mkdir -p $(2); \
	$(call SIM_RTL_RUN,xprop_tb,$(1) $(RTL_MODELS) checks/xprop/xprop_tb.sv) > $(2)/sim.log 2>&1; status=$$?; \
	grep "^xprop:\|ERROR" $(2)/sim.log; \
	if [ $$status -eq 0 ] && ! grep -q "^xprop: PASS" $(2)/sim.log; then \
	    echo "xprop: the simulation ended without a verdict, see $(2)/sim.log"; status=1; \
	fi
endef

XPROP_DIR := $(CHECKS_DIR)/xprop

xprop: $(RTL) $(RTL_MODELS) checks/xprop/xprop_tb.sv
	@start=$$(date +%s); \
	$(call xprop,$(RTL),$(XPROP_DIR)); \
	$(call elapsed,xprop); \
	[ $$status -eq 0 ] || { echo "xprop: FAIL, see $(XPROP_DIR)/sim.log"; exit 1; }

# A case edits the RTL file named on its file line, in a copy of the RTL.
test-xprop: $(RTL) $(RTL_MODELS) checks/xprop/xprop_tb.sv
	@for case in tests/cases/xprop/*.sed; do \
	    name=$$(basename $$case .sed); dir=$(CHECKS_DIR)/xprop_cases/$$name; \
	    file=$$(sed -n 's/^# file //p' $$case); \
	    file=$$(for source in $(RTL); do case $$source in */$$(basename $$file)) echo $$source ;; esac; done | head -1); \
	    [ -n "$$file" ] || { echo "test-xprop: $$name names no file of the RTL"; exit 1; }; \
	    rm -rf $$dir; mkdir -p $$dir/rtl; cp $(RTL) $$dir/rtl/; \
	    sed -f $$case $$file > $$dir/rtl/$$(basename $$file); \
	    if cmp -s $$dir/rtl/$$(basename $$file) $$file; then echo "test-xprop: $$name changes nothing"; exit 1; fi; \
	    rtl=$$(for source in $(RTL); do echo $$dir/rtl/$$(basename $$source); done); \
	    ( $(call xprop,$$rtl,$$dir); exit $$status ) > $$dir/check.log 2>&1 && { \
	        echo "test-xprop: $$name passed, expected a failure"; exit 1; }; \
	    expect=$$(sed -n 's/^# expect //p' $$case); \
	    grep -q -E "$$expect" $$dir/check.log || { cat $$dir/check.log; echo "test-xprop: $$name did not fail with '$$expect'"; exit 1; }; \
	    echo "test-xprop: $$name fails as expected: $$(grep -E -m1 "$$expect" $$dir/check.log)"; \
	done

checks-all: xprop scan-shift equiv test-xprop test-scan-shift

# ============================================================================
# Testbench with its RTL probes
# ============================================================================
# The sign-off's bench may not reach inside the design, so the probes of
# tb/tw_probes.sv run here: every run of the bench, built with the probes
# bound into the RTL, with +probes, which fails a run where any is missing.
BENCH_FILES  := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['bench']['files']))")
BENCH_PERIOD := $(shell python3 -c "import json; print(json.load(open('$(DESIGN_JSON)'))['clocks'][0]['period_ns'])")
PROBES       ?= tb/tw_probes.sv
PROBE_DIR    := $(CHECKS_DIR)/probe_bench

# $(call probe_bench,RTL,DIR)
define probe_bench
mkdir -p $(2); status=0; \
$(SIM_BENCH_BUILD) --top-module tw_tb -Mdir $(2)/obj -o tb $(1) $(RTL_MODELS) \
    $(BENCH_FILES) $(PROBES) > $(2)/build.log 2>&1 || { tail -5 $(2)/build.log; echo "probe-bench: build failed"; status=1; }; \
if [ $$status -eq 0 ]; then \
    python3 -c "import json; print('\n'.join(json.load(open('$(DESIGN_JSON)'))['bench']['plusargs']))" > $(2)/plusargs.txt; \
    while read -r args; do \
        name=$$(echo $$args | tr -d '+' | tr ' =' '__'); \
        timeout 120 $(2)/obj/tb $$args +probes +period_ns=$(BENCH_PERIOD) > $(2)/$$name.log 2>&1; \
        if grep -q "^BENCH PASS" $(2)/$$name.log && ! grep -q "^BENCH FAIL" $(2)/$$name.log \
           && grep -q "^probe: level-3" $(2)/$$name.log; then \
            echo "probe-bench: $$name passed"; \
        else \
            grep -m3 "BENCH ERROR\|BENCH FAIL" $(2)/$$name.log; echo "probe-bench: $$name failed, see $(2)/$$name.log"; status=1; \
        fi; \
    done < $(2)/plusargs.txt; \
fi
endef

probe-bench: $(RTL) $(BENCH_FILES) $(PROBES)
	@start=$$(date +%s); \
	$(call probe_bench,$(RTL),$(PROBE_DIR)); \
	$(call elapsed,probe-bench); \
	[ $$status -eq 0 ] || { echo "probe-bench: FAIL"; exit 1; }

# A case edits the RTL file named on its file line, in a copy of the RTL.
test-probe-bench: $(RTL) $(BENCH_FILES) $(PROBES)
	@for case in tests/cases/probes/*.sed; do \
	    name=$$(basename $$case .sed); dir=$(CHECKS_DIR)/probe_cases/$$name; \
	    file=$$(sed -n 's/^# file //p' $$case); \
	    file=$$(for source in $(RTL); do case $$source in */$$(basename $$file)) echo $$source ;; esac; done | head -1); \
	    [ -n "$$file" ] || { echo "test-probe-bench: $$name names no file of the RTL"; exit 1; }; \
	    rm -rf $$dir; mkdir -p $$dir/rtl; cp $(RTL) $$dir/rtl/; \
	    sed -f $$case $$file > $$dir/rtl/$$(basename $$file); \
	    if cmp -s $$dir/rtl/$$(basename $$file) $$file; then echo "test-probe-bench: $$name changes nothing"; exit 1; fi; \
	    rtl=$$(for source in $(RTL); do echo $$dir/rtl/$$(basename $$source); done); \
	    ( $(call probe_bench,$$rtl,$$dir); exit $$status ) > $$dir/check.log 2>&1 && { \
	        echo "test-probe-bench: $$name passed, expected a failure"; exit 1; }; \
	    expect=$$(sed -n 's/^# expect //p' $$case); \
	    grep -q -r -E "$$expect" $$dir/*.log || { tail $$dir/check.log; echo "test-probe-bench: $$name did not fail with '$$expect'"; exit 1; }; \
	    echo "test-probe-bench: $$name fails as expected: $$(grep -h -E -m1 "$$expect" $$dir/*.log | head -1)"; \
	done
