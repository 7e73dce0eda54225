# ----------------------------------------------------------------------------
# tools.mk  Tools of the flow and their options
# ----------------------------------------------------------------------------

THREADS      ?= 8

# Synthesis
SYNTH        = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_RUN    = THREADS=$(THREADS) $(SYNTH) $(SYNTH_SCRIPT)

# Place and route: OpenROAD scripts, run by this tool
PNR          = laypnr
PNR_RUN      = PNR_HOOKS=tools/pnr_hooks.tcl $(PNR) -threads $(THREADS) -no_splash -exit

# Own layout checks that the router runs as written for OpenROAD
CHECK_RUN    = $(PNR) -threads $(THREADS) -no_splash -exit

# Simulation and equivalence
SIM          = poppy
SIM_RUN      = $(SIM) sim
EQUIV        = eqcheck
EQUIV_RUN    = $(EQUIV) --config

# Messages in the layout logs that stop the flow, one pattern a line
FLOW_FAULTS  = tools/flow_faults.txt
