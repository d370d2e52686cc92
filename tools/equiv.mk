# Equivalence of the placed netlist with the RTL
# Called from the Makefile with MHD_ROOT, B, RESULTS, RTL_FILES and LANES.

include $(MHD_ROOT)/tools/tools.mk

KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach m,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist,\
	$(KIT)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)
WORK := $(shell realpath -m $(B)/equiv)
# The reference takes the lane count that synthesis was given
LANES ?= -
LANES_FLAG := $(if $(filter-out -,$(LANES)),-G LANES=$(LANES))

.PHONY: equiv
equiv:
	mkdir -p $(WORK)/in
	cd $(MHD_ROOT) && $(SYNTH_REF) --top mhd $(foreach l,$(LIBS),--lib $(l)) --remove-port scan_out $(LANES_FLAG) \
		--findings $(WORK)/in/findings.txt -o $(WORK)/in/ref.v $(RTL_FILES) > $(WORK)/ref.log 2>&1
	STAGE_DB=$(RESULTS)/3_place.odb NETLIST=$(WORK)/placed.v $(PNR_EXE) -exit $(MHD_ROOT)/tools/write_netlist.tcl > $(WORK)/netlist.log 2>&1
	python3 $(MHD_ROOT)/tools/equiv.py --work $(WORK) --netlist $(WORK)/placed.v --hints $(B)/synth/hints $(foreach l,$(LIBS),--lib $(l))
	cd $(WORK) && $(EQUIV_RUN) --config job.yaml > run.log 2>&1; status=$$?; tail -5 run.log; \
		echo "equivalence exit $$status"; test $$status -eq 0
