# ----------------------------------------------------------------------------
# checks_tools.mk  Tools and options of the design checks
# ----------------------------------------------------------------------------

# Equivalence of a netlist with the RTL, in a job of its own folder
EQUIV_CHECK   = tools/equiv_check.sh
EQUIV_BUDGET ?= 600

# Four-state simulation with a fixed seed
SIM_CHECK     = $(SIM_RUN) --threads $(THREADS) --seed 1 --timescale 1ns/1ps

# $(call SIM_RTL_RUN,TOP,FILES)
SIM_RTL_RUN     = $(SIM_CHECK) --top $(1) $(2)

# Gate level without timing, with the cell and macro models as libraries
# $(call SIM_NETLIST_RUN,TOP,INCLUDE_DIR,MODELS,FILES)
SIM_NETLIST_RUN = $(SIM_CHECK) -nospecify --top $(1) -I $(2) $(addprefix -v ,$(3)) $(4)

# Two-state build of the testbench with its RTL probes, run once a plusarg
SIM_BENCH_BUILD = $(SIM) verilate --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-SYMRSVDWORD
