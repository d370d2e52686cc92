# Release 1.1: functional ECO on the signed-off 1.0 database
#
# rtl/ stays as released. The patch is applied to a copy in build/eco1, which is synthesized
# as 1.0 was. The registers whose next state differs come from an equivalence run of the two
# syntheses; their cones are copied from the new synthesis into the 1.0 database, the gates
# left without loads are swept, and only new cells are placed and routed. Each round is
# checked for equivalence with the new synthesis, and any register that still differs joins
# the list for the next round. The 1.0 stage-by-stage ECO then repairs timing with extracted
# parasitics, and the flow's final stage writes the views as flow variant eco1.

ECO1_PATCH := eco/mhd_eco1.patch
ECO1_COPY := $(MHD_ROOT)/build/eco1
ECO1_RTL := $(addprefix $(ECO1_COPY)/,$(RTL_FILES))
ECO1 := $(B)/eco1
ECO1_RESULTS := $(B)/orfs/results/ihp-sg13g2/mhd/eco1
ECO1_ROUNDS ?= 5
ECO1_LIBS := $(SLOW_LIBS)

.PHONY: eco1-rtl eco1-synth eco1 eco1-final

# Patched copy of the RTL
$(eval $(call key,eco1_rtl,$(RTL_FILES) $(ECO1_PATCH),,))
$(ECO1_COPY)/rtl.done: $(K)/eco1_rtl.key
	rm -rf $(ECO1_COPY)/rtl
	mkdir -p $(ECO1_COPY)/rtl
	cp $(RTL_FILES) $(ECO1_COPY)/rtl/
	patch -p1 -d $(ECO1_COPY) < $(ECO1_PATCH)
	touch $@
eco1-rtl: $(ECO1_COPY)/rtl.done

# Synthesis of the copy, with the release's script and constraints
$(eval $(call key,eco1_synth,$(RTL_FILES) $(ECO1_PATCH) constraints/func.sdc constraints/synth.sdc tools/synth.tcl,$(ECO1_COPY)/rtl.done,LANES=$(LANES)))
$(ECO1_COPY)/synth/mhd.v: $(K)/eco1_synth.key
	mkdir -p $(ECO1_COPY)/synth
	$(SYNTH_RUN) $(ECO1_COPY)/synth constraints/func.sdc,constraints/synth.sdc $(LANES) $(ECO1_RTL) \
		> $(ECO1_COPY)/synth/synth.log 2>&1 || (tail -20 $(ECO1_COPY)/synth/synth.log && false)
	$(PYTHON) flow/cell_count.py $(ECO1_COPY)/synth/cells.txt | tee $(ECO1_COPY)/synth/count.txt
eco1-synth: $(ECO1_COPY)/synth/mhd.v

# Functional ECO rounds on the 1.0 final database
ECO1_ENV = ECO_IN=$(RESULTS)/6_final.odb ECO_SDC=$(RESULTS)/6_final.sdc ECO_THREADS=$(THREADS) \
	SLOW_LIB_FILES="$(SLOW_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) \
	FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8"
$(eval $(call key,eco1_functional,flow/eco_cones.py flow/eco_functional.tcl tools/eco_equiv.py $(ECO1_COPY)/synth/mhd.v $(B)/synth/mhd.v $(RESULTS)/6_final.odb,$(ECO1_COPY)/synth/mhd.v $(B)/final.done,rounds=$(ECO1_ROUNDS)))
$(ECO1)/functional.done: $(K)/eco1_functional.key
	rm -rf $(ECO1)/functional
	mkdir -p $(ECO1)/functional
	$(PYTHON) tools/eco_equiv.py --golden $(ECO1_COPY)/synth/mhd.v --candidate $(B)/synth/mhd.v \
		--work $(ECO1)/functional/synth_equiv --changed $(ECO1)/functional/changed.txt \
		$(foreach l,$(ECO1_LIBS),--lib $(l)) --threads $(THREADS); test $$? -eq 1
	@for round in $$(seq 1 $(ECO1_ROUNDS)); do \
		dir=$(ECO1)/functional/round$$round; mkdir -p $$dir; \
		$(PYTHON) flow/eco_cones.py --old $(B)/synth/mhd.v --new $(ECO1_COPY)/synth/mhd.v \
			--changed $(ECO1)/functional/changed.txt $(foreach l,$(ECO1_LIBS),--lib $(l)) \
			--tcl $$dir/patch.tcl --report $$dir/cones.txt || exit 1; \
		$(ECO1_ENV) ECO_PATCH=$$dir/patch.tcl ECO_DIR=$$dir ECO_OUT=$$dir/functional.odb \
			$(PNR_EXE) -exit flow/eco_functional.tcl > $$dir/functional.log 2>&1 || { tail $$dir/functional.log; exit 1; }; \
		grep "^eco functional" $$dir/functional.log; \
		$(call own_write_netlist,$$dir/functional.odb,$$dir/functional.v) > $$dir/netlist.log 2>&1 || exit 1; \
		$(PYTHON) tools/eco_equiv.py --golden $(ECO1_COPY)/synth/mhd.v --candidate $$dir/functional.v \
			--work $$dir/equiv --changed $(ECO1)/functional/changed.txt \
			$(foreach l,$(ECO1_LIBS),--lib $(l)) --threads $(THREADS); status=$$?; \
		if [ $$status -eq 0 ]; then \
			cp $$dir/functional.odb $(ECO1)/functional/functional.odb; \
			cp $$dir/changes.txt $$dir/cones.txt $(ECO1)/functional/; \
			echo "eco1: equivalent to the patched RTL's synthesis after round $$round"; \
			touch $@; exit 0; \
		elif [ $$status -ne 1 ]; then exit 1; fi; \
	done; echo "eco1: still not equivalent after $(ECO1_ROUNDS) rounds"; exit 1

# Timing repair with extracted parasitics, as in the 1.0 flow's ECO stage. The stage extracts
# nominal RC, and sign-off times setup at slow with 1.12 times that capacitance, which cost the
# new backlog path 0.36 ns in the first ECO run; so new paths are repaired up to a margin.
ECO1_SETUP_MARGIN ?= 0.5
$(ECO1)/timing.done: $(ECO1)/functional.done flow/eco.tcl
	rm -rf $(ECO1)/timing && mkdir -p $(ECO1)/timing $(ECO1_RESULTS)
	ECO_IN=$(ECO1)/functional/functional.odb ECO_SDC=$(RESULTS)/5_route.sdc ECO_OUT=$(ECO1_RESULTS)/5_route.odb \
		ECO_DIR=$(ECO1)/timing ECO_THREADS=$(THREADS) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO1_SETUP_MARGIN) \
		SLOW_LIB_FILES="$(SLOW_LIBS)" FAST_LIB_FILES="$(FAST_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) \
		RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8" \
		$(PNR_EXE) -exit flow/eco.tcl > $(ECO1)/timing/eco.log 2>&1 || (tail $(ECO1)/timing/eco.log && false)
	grep "^eco" $(ECO1)/timing/eco.log | tee $(ECO1)/timing/summary.txt
	cp $(RESULTS)/5_route.sdc $(ECO1_RESULTS)/5_route.sdc
	touch $@

# Final database, GDS and netlist, under the names that the ECO's sign-off configuration reads
$(ECO1)/final.done: $(ECO1)/timing.done
	$(FLOW) FLOW_VARIANT=eco1 do-finish
	$(FLOW) FLOW_VARIANT=eco1 do-gds
	cp $(ECO1_COPY)/synth/mhd.v $(ECO1_RESULTS)/1_2_yosys.v
	mkdir -p $(ECO1)/final
	cp $(ECO1_RESULTS)/6_final.def $(ECO1)/final/mhd.def
	cp $(ECO1_RESULTS)/6_final.gds $(ECO1)/final/mhd.gds
	cp $(ECO1_RESULTS)/6_final.v $(ECO1)/final/mhd.v
	touch $@
eco1-final: $(ECO1)/final.done
eco1: eco1-final

# The project's own checks on the ECO database: SRAM lead and hold, clock insertion delay,
# scan shift through every chain, reset from X, power ratios, and the hand-off views with their
# read-back. Each writes under the ECO's folder and never into the 1.0 build's.
ECO1_OWN_BUILD := $(MHD_ROOT)/build/own-eco1
.PHONY: eco1-own eco1-sram-hold eco1-clock-report eco1-own-scripts eco1-views
eco1-sram-hold: $(ECO1)/final.done
	mkdir -p $(ECO1)/reports
	for corner in fast slow; do \
		libs="$(FAST_LIBS)"; test $$corner = slow && libs="$(SLOW_LIBS)"; \
		STAGE_DB=$(ECO1_RESULTS)/6_final.odb STAGE_SDC=$(MHD_ROOT)/constraints/func.sdc STAGE_SPEF=$(ECO1_RESULTS)/6_final.spef \
			STAGE_CORNER=$$corner STAGE_LIB_FILES="$$libs" \
			$(PNR_EXE) -exit flow/sram_hold.tcl > $(ECO1)/reports/sram_hold_$$corner.log 2>&1 \
			|| { tail $(ECO1)/reports/sram_hold_$$corner.log; exit 1; }; \
		grep "^corner\|^sram" $(ECO1)/reports/sram_hold_$$corner.log; \
	done

eco1-clock-report: $(ECO1)/final.done
	mkdir -p $(ECO1)/reports
	STAGE_DB=$(ECO1_RESULTS)/6_final.odb STAGE_SDC=$(ECO1_RESULTS)/6_final.sdc SLOW_LIB_FILES="$(SLOW_LIBS)" \
		STAGE_SPEF=$(ECO1_RESULTS)/6_final.spef PLATFORM_DIR=$(PLATFORM_DIR) INSERTION_LIMIT=$(INSERTION_LIMIT) \
		$(PNR_EXE) -exit flow/clock_report.tcl > $(ECO1)/reports/clock_6_final.log 2>&1; status=$$?; \
		grep "^clock\|^macro\|^gate\|^insertion" $(ECO1)/reports/clock_6_final.log; test $$status -eq 0

eco1-own-scripts: $(ECO1)/final.done
	$(MAKE) --no-print-directory check-scan-shift check-reset-x check-power-ratios \
		OWN_STAGES=$(ECO1_RESULTS) OWN_BUILD=$(ECO1_OWN_BUILD)

eco1-views: $(ECO1)/final.done
	$(MAKE) --no-print-directory views views-check views-check-fails RESULTS=$(ECO1_RESULTS) VIEWS=$(ECO1)/views

eco1-own:
	@status=0; for check in eco1-sram-hold eco1-clock-report eco1-own-scripts eco1-views; do \
		$(MAKE) --no-print-directory $$check || status=1; done; test $$status -eq 0

# Layout picture for the README, from the ECO's final DEF
.PHONY: eco1-picture
eco1-picture: $(ECO1)/final.done
	PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_DEF=$(ECO1)/final/mhd.def PICTURE_PNG=$(MHD_ROOT)/doc/layout.png \
		QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/picture.tcl > $(ECO1)/picture.log 2>&1 \
		|| (tail $(ECO1)/picture.log && false)
	test -s doc/layout.png
