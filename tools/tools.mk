# Tools of the mhd flow; every other file names only the step

THREADS ?= 4

# Synthesis
SYNTH_RUN = TMPDIR=/tmp NUM_CORES=$(THREADS) gatesyn $(MHD_ROOT)/tools/synth.tcl
SYNTH_REF = gatesyn ref

# Place and route: the open flow's scripts on the router's engine
PNR_EXE = /usr/local/bin/laypnr

# Equivalence
EQUIV_RUN = eqcheck
