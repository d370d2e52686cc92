# mhd at 130 MHz in the flow, ihp-sg13g2: the 117.5 MHz settings, with the grade's own below

include $(MHD_ROOT)/flow/config.mk

# Netlist and constraints of the grade
export SDC_FILE = $(MHD_ROOT)/constraints/g130/func.sdc
export MHD_FUNC_SDC = $(MHD_ROOT)/constraints/g130/func.sdc

# The kit's standard-cell Liberty, revision 0.1.4, read in place
KIT_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell
export SLOW_LIB_FILES = $(KIT_CELLS)_slow_1p08V_125C.lib \
                        $(foreach m,$(SRAM_MACROS),$(KIT_SRAM)/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(KIT_CELLS)_fast_1p32V_m40C.lib \
                        $(foreach m,$(SRAM_MACROS),$(KIT_SRAM)/lib/$(m)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES = $(KIT_CELLS)_typ_1p20V_25C.lib \
                       $(foreach m,$(SRAM_MACROS),$(KIT_SRAM)/lib/$(m)_typ_1p20V_25C.lib)
export LIB_FILES = $(TYP_LIB_FILES)

# Clock tree and repair
G130_SETUP_MARGIN ?= 0.15
G130_CTS_SKEW ?= 0.15
export SETUP_SLACK_MARGIN = $(G130_SETUP_MARGIN)
export CTS_ARGS = -sink_clustering_size 8 -distance_between_buffers 300 -max_skew $(G130_CTS_SKEW)
export POST_CTS_TCL = $(MHD_ROOT)/flow/g130/post_cts.tcl
