# Tools of the mhd flow; every other file names only the step

THREADS ?= 4

# Synthesis
SYNTH_RUN = TMPDIR=/tmp NUM_CORES=$(THREADS) gatesyn $(MHD_ROOT)/tools/synth.tcl
SYNTH_REF = gatesyn ref
# $(call synth_estimate,LOG): synthesis's own estimate of the clock and its latest path
synth_estimate = grep "FLOW-040\|FLOW-046" $(1)

# Place and route: the open flow's scripts on the router's engine
PNR_EXE = /usr/local/bin/laypnr

# Equivalence
EQUIV_RUN = eqcheck
