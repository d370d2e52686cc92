# mhd in the flow, ihp-sg13g2

export DESIGN_NAME = mhd
export DESIGN_NICKNAME = mhd
export PLATFORM = ihp-sg13g2

MHD_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
MHD_BUILD ?= $(MHD_ROOT)/build/flow
KIT_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist

# Netlist and constraints come from the project's own synthesis step
export VERILOG_FILES = $(MHD_BUILD)/synth/mhd.v
export SDC_FILE = $(MHD_ROOT)/constraints/func.sdc
export MHD_FUNC_SDC = $(MHD_ROOT)/constraints/func.sdc
export MHD_FLOW_SDC = $(MHD_ROOT)/constraints/flow.sdc

# Views
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MACROS),$(KIT_SRAM)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAM_MACROS),$(KIT_SRAM)/gds/$(m).gds)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach m,$(SRAM_MACROS),$(KIT_SRAM)/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach m,$(SRAM_MACROS),$(KIT_SRAM)/lib/$(m)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(foreach m,$(SRAM_MACROS),$(KIT_SRAM)/lib/$(m)_typ_1p20V_25C.lib)
export LIB_FILES = $(TYP_LIB_FILES)

# Floorplan
# Outline, macros, channels and pins come from flow/floorplan.py.
-include $(MHD_BUILD)/floorplan/floorplan.mk
export MACRO_PLACEMENT_TCL = $(MHD_BUILD)/floorplan/floorplan.tcl
# Channels are soft blockages of the floorplan's own; the macros keep only a thin halo.
export MACRO_PLACE_HALO = 2 2
export TAPCELL_TCL = $(MHD_ROOT)/flow/cut_rows.tcl
export MAKE_TRACKS = $(MHD_ROOT)/flow/tracks.tcl
export FASTROUTE_TCL = $(MHD_ROOT)/flow/layers.tcl
export PDN_TCL = $(MHD_ROOT)/flow/pdn.tcl
export POST_PDN_TCL = $(MHD_ROOT)/flow/pdn_join.tcl
export POST_FLOORPLAN_TCL = $(MHD_ROOT)/flow/scan_swap.tcl
export SKIP_REPAIR_TIE_FANOUT = 1
export REMOVE_ABC_BUFFERS = 0
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(MHD_ROOT)/flow/scan_stitch.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(MHD_ROOT)/flow/dont_use.tcl
export DONT_USE_CELLS += sg13g2_dfrbp_1 sg13g2_dfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1

# Clock tree and repair
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.0
# Leaves of eight for the kit's fan-out limit. Repeaters 300 um apart halve the levels of the
# stock spacing, and the skew bound stops the builder from spending skew on data paths.
export CTS_ARGS = -sink_clustering_size 8 -distance_between_buffers 300 -max_skew 0.3
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(MHD_ROOT)/flow/clock_prepare.tcl
export POST_CTS_TCL = $(MHD_ROOT)/flow/post_cts.tcl

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(MHD_ROOT)/flow/route_layers.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
