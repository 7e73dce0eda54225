# ----------------------------------------------------------------------------
# bench.mk  Release 1.4 bench with probes, on 1.4 and 1.1 RTL
# ----------------------------------------------------------------------------

G900M_BENCH_MAKE = $(MAKE) --no-print-directory DESIGN_JSON=flow/g900m/design.json \
    PROBES=$(G900M_SRC)/tb/tw_probes.sv CHECKS_DIR=$(G900M_DIR)/checks

.PHONY: g900m-bench test-g900m-bench

# ============================================================================
# Bench on the 1.4 sources
# ============================================================================
# Every run of the patched bench with its RTL probes, and the reset X check
g900m-bench: g900m-src
	$(G900M_BENCH_MAKE) probe-bench xprop

# ============================================================================
# Bench on the 1.1 RTL
# ============================================================================
# The RTL of 1.1 takes every write to NOW, so the run now_guard must fail
# there with its mismatches printed, and every other run must pass.
G900M_OLD_DIR := $(G900M_DIR)/bench_1_1

test-g900m-bench: g900m-src eco-src
	@rm -rf $(G900M_OLD_DIR) $(G900M_OLD_DIR).log
	@if $(G900M_BENCH_MAKE) probe-bench RTL="$(ECO_RTL)" CHECKS_DIR=$(G900M_OLD_DIR) > $(G900M_OLD_DIR).log 2>&1; then \
	    echo "test-g900m-bench: the RTL of 1.1 passed the 1.4 bench"; exit 1; fi; \
	failed=$$(sed -n 's/^probe-bench: \(.*\) failed.*/\1/p' $(G900M_OLD_DIR).log | tr '\n' ' '); \
	if [ "$$failed" != "test_now_guard " ]; then \
	    tail -5 $(G900M_OLD_DIR).log; echo "test-g900m-bench: runs that failed on 1.1: $$failed, expected now_guard"; exit 1; fi; \
	grep -m1 "BENCH ERROR.*expected SLVERR" $(G900M_OLD_DIR)/probe_bench/test_now_guard.log | cut -c1-220 || { \
	    echo "test-g900m-bench: now_guard failed on 1.1 without a refusal mismatch"; exit 1; }; \
	echo "test-g900m-bench: now_guard fails on the RTL of 1.1 as expected"
