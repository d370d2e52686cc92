# Release 1.6: the second functional ECO, on the routed 1.3 database
#
# rtl/ stays as released. The 1.1 patch and then the 1.6 patch are applied to a copy in
# build/eco4, which is synthesized as 1.1 was. The cones of the registers that differ are copied
# from that synthesis into the 1.3 final database in rounds, as for 1.1, until the equivalence
# tool proves the database's netlist equal to the synthesis. The 1.3 timing stage then repairs
# clock insertion, setup and hold on the kit's Liberty 0.1.4 and sign-off's parasitics, and the
# flow's final stage writes the views as flow variant eco4.

ECO4_PATCH := eco/mhd_eco4.patch
ECO4_COPY := $(MHD_ROOT)/build/eco4
ECO4_RTL := $(addprefix $(ECO4_COPY)/,$(RTL_FILES))
ECO4 := $(B)/eco4
ECO4_RESULTS := $(B)/orfs/results/ihp-sg13g2/mhd/eco4
ECO4_ROUNDS ?= 12
ECO4_SDC := constraints/eco4_synth.sdc

.PHONY: eco4-rtl eco4-synth eco4-functional eco4 eco4-final eco4-frozen

# Patched copy of the RTL
$(eval $(call key,eco4_rtl,$(RTL_FILES) $(ECO1_PATCH) $(ECO4_PATCH),,))
$(ECO4_COPY)/rtl.done: $(K)/eco4_rtl.key
	rm -rf $(ECO4_COPY)/rtl
	mkdir -p $(ECO4_COPY)/rtl
	cp $(RTL_FILES) $(ECO4_COPY)/rtl/
	patch -p1 -d $(ECO4_COPY) < $(ECO1_PATCH)
	patch -p1 -d $(ECO4_COPY) < $(ECO4_PATCH)
	touch $@
eco4-rtl: $(ECO4_COPY)/rtl.done

# Synthesis of the copy, with 1.1's script and constraints
$(eval $(call key,eco4_synth,$(RTL_FILES) $(ECO1_PATCH) $(ECO4_PATCH) constraints/func.sdc constraints/synth.sdc $(ECO4_SDC) tools/synth.tcl,$(ECO4_COPY)/rtl.done,LANES=$(LANES)))
$(ECO4_COPY)/synth/mhd.v: $(K)/eco4_synth.key
	mkdir -p $(ECO4_COPY)/synth
	$(SYNTH_RUN) $(ECO4_COPY)/synth constraints/func.sdc,constraints/synth.sdc,$(ECO4_SDC) $(LANES) $(ECO4_RTL) \
		> $(ECO4_COPY)/synth/synth.log 2>&1 || (tail -20 $(ECO4_COPY)/synth/synth.log && false)
	$(PYTHON) flow/cell_count.py $(ECO4_COPY)/synth/cells.txt | tee $(ECO4_COPY)/synth/count.txt
eco4-synth: $(ECO4_COPY)/synth/mhd.v

# $(call eco_rounds,DIR,OLD,NEW,DB,SDC,PREFIX,ROUNDS,LIBS): functional ECO rounds on DB
# OLD is the synthesis that DB was laid out from, whose register and gate names DB keeps, and NEW
# the patched synthesis. The first round copies the cones that read a register which NEW no longer
# has, since the equivalence tool cannot pair the registers of the two syntheses while one is left
# over. Each later round adds the registers that the last proof named, and starts again from DB.
ECO_FILL_CELLS := sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
eco_rounds = rm -rf $(1) && mkdir -p $(1) && : > $(1)/changed.txt && \
	for round in $$(seq 1 $(7)); do \
		dir=$(1)/round$$round; mkdir -p $$dir; \
		$(PYTHON) flow/eco_cones.py --old $(2) --new $(3) --changed $(1)/changed.txt --prefix $(6) \
			$(foreach l,$(8),--lib $(l)) --tcl $$dir/patch.tcl --report $$dir/cones.txt || exit 1; \
		ECO_IN=$(4) ECO_SDC=$(5) ECO_PREFIX=$(6) ECO_PATCH=$$dir/patch.tcl ECO_DIR=$$dir ECO_OUT=$$dir/functional.odb \
			ECO_THREADS=$(THREADS) SLOW_LIB_FILES="$(8)" PLATFORM_DIR=$(PLATFORM_DIR) FILL_CELLS="$(ECO_FILL_CELLS)" \
			$(PNR_EXE) -exit flow/eco_functional.tcl > $$dir/functional.log 2>&1 || { tail $$dir/functional.log; exit 1; }; \
		grep "^eco functional" $$dir/functional.log; \
		$(call own_write_netlist,$$dir/functional.odb,$$dir/functional.v) > $$dir/netlist.log 2>&1 || exit 1; \
		$(PYTHON) tools/eco_equiv.py --golden $(3) --candidate $$dir/functional.v --work $$dir/equiv \
			--changed $(1)/changed.txt $(foreach l,$(8),--lib $(l)) --threads $(THREADS); status=$$?; \
		if [ $$status -eq 0 ]; then \
			cp $$dir/functional.odb $$dir/changes.txt $$dir/cones.txt $(1)/; \
			echo "equal to the patched synthesis after round $$round"; exit 0; \
		elif [ $$status -ne 1 ]; then exit 1; fi; \
	done; echo "still not equal after $(7) rounds"; exit 1

# $(call eco_timing,IN,SDC,OUT,DIR,INSERTION,SETUP,HOLD,PORT_HOLD): the 1.3 timing stage on a database
eco_timing = rm -rf $(4) && mkdir -p $(4) && \
	ECO_IN=$(1) ECO_SDC=$(2) ECO_OUT=$(3) ECO_DIR=$(4) ECO_THREADS=$(THREADS) ECO_INSERTION_CAP=$(5) \
		ECO_CLOCK_SLEW_CAP=$(ECO3_CLOCK_SLEW_CAP) ECO_CLOCK_ROUNDS=$(ECO3_CLOCK_ROUNDS) ECO_CLOCK_GAIN=$(ECO3_CLOCK_GAIN) \
		ECO_SETUP_FLOOR=$(6) ECO_HOLD_MARGIN=$(7) ECO_PORT_HOLD_MARGIN=$(8) \
		ECO_BUFFER_SHORTFALL=$(ECO3_BUFFER_SHORTFALL) ECO_DELAY_CELL=$(ECO3_DELAY_CELL) \
		SLOW_LIB_FILES="$(KIT_SLOW_LIBS)" FAST_LIB_FILES="$(KIT_FAST_LIBS)" TYP_LIB_FILES="$(KIT_TYP_LIBS)" \
		DONT_USE_CELLS="$(ECO3_DONT_USE)" PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(TECH_LEF) \
		RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules FILL_CELLS="$(ECO_FILL_CELLS)" \
		$(PNR_EXE) -exit flow/eco_lib.tcl > $(4)/eco.log 2>&1 || (tail $(4)/eco.log && false); \
	grep "^eco" $(4)/eco.log | tee $(4)/summary.txt

# Functional rounds on the 1.3 final database
$(eval $(call key,eco4_functional,flow/eco_cones.py flow/eco_functional.tcl tools/eco_equiv.py $(ECO4_COPY)/synth/mhd.v $(B)/synth/mhd.v $(ECO3_RESULTS)/6_final.odb,$(ECO4_COPY)/synth/mhd.v $(ECO3)/final.done,rounds=$(ECO4_ROUNDS)))
$(ECO4)/functional.done: $(K)/eco4_functional.key
	@$(call eco_rounds,$(ECO4)/functional,$(B)/synth/mhd.v,$(ECO4_COPY)/synth/mhd.v,$(ECO3_RESULTS)/6_final.odb,$(ECO3_RESULTS)/6_final.sdc,eco4,$(ECO4_ROUNDS),$(KIT_SLOW_LIBS))
	touch $@
eco4-functional: $(ECO4)/functional.done

# Timing repair with 1.3's stage and settings
$(eval $(call key,eco4_lib,flow/eco_lib.tcl $(ECO3_RESULTS)/6_final.sdc,$(ECO4)/functional.done,$(ECO3_SETTINGS)))
$(ECO4)/lib.done: $(K)/eco4_lib.key $(ECO4)/functional.done
	mkdir -p $(ECO4_RESULTS)
	$(call eco_timing,$(ECO4)/functional/functional.odb,$(ECO3_RESULTS)/6_final.sdc,$(ECO4_RESULTS)/5_route.odb,$(ECO4)/lib,$(ECO3_INSERTION_CAP),$(ECO3_SETUP_FLOOR),$(ECO3_HOLD_MARGIN),$(ECO3_PORT_HOLD_MARGIN))
	cp $(ECO3_RESULTS)/6_final.sdc $(ECO4_RESULTS)/5_route.sdc
	touch $@

# Final database, GDS and netlist, under the names that the release's sign-off configuration reads
$(ECO4)/final.done: $(ECO4)/lib.done
	$(FLOW) FLOW_VARIANT=eco4 do-finish
	$(FLOW) FLOW_VARIANT=eco4 do-gds
	cp $(ECO4_COPY)/synth/mhd.v $(ECO4_RESULTS)/1_2_yosys.v
	mkdir -p $(ECO4)/final
	cp $(ECO4_RESULTS)/6_final.def $(ECO4)/final/mhd.def
	cp $(ECO4_RESULTS)/6_final.gds $(ECO4)/final/mhd.gds
	cp $(ECO4_RESULTS)/6_final.v $(ECO4)/final/mhd.v
	touch $@
eco4-final: $(ECO4)/final.done
eco4: eco4-final

# Cells that the functional rounds or the timing stage took out go into the except list
eco4-frozen: $(ECO4)/lib.done
	$(PYTHON) flow/eco_frozen.py --changes $(ECO4)/functional/changes.txt --changes $(ECO4)/lib/changes.txt \
		--toml signoff/mhd_eco4.toml

# The project's own checks on the 1.6 database, on the kit's files and sign-off's parasitics
ECO4_OWN_BUILD := $(MHD_ROOT)/build/own-eco4
.PHONY: eco4-own eco4-parasitics eco4-sram-hold eco4-clock-report eco4-own-scripts eco4-views eco4-views-compare
$(ECO4)/parasitics/slow.spef: $(ECO4)/final.done flow/extract.tcl
	$(call eco3_extract,$(ECO4_RESULTS)/6_final.odb,$(ECO4)/parasitics)
eco4-parasitics: $(ECO4)/parasitics/slow.spef

eco4-sram-hold: $(ECO4)/parasitics/slow.spef
	mkdir -p $(ECO4)/reports
	$(call eco3_sram,$(ECO4_RESULTS)/6_final.odb,$(ECO4)/parasitics,$(KIT_FAST_LIBS),$(KIT_SLOW_LIBS),$(ECO4)/reports)

eco4-clock-report: $(ECO4)/parasitics/slow.spef
	mkdir -p $(ECO4)/reports
	$(call eco3_clock,$(ECO4_RESULTS)/6_final.odb,$(ECO4_RESULTS)/6_final.sdc,$(ECO4)/parasitics/slow.spef,$(KIT_SLOW_LIBS),$(ECO4)/reports/clock_6_final.log)

eco4-own-scripts: $(ECO4)/final.done
	$(MAKE) --no-print-directory check-scan-shift check-reset-x check-power-ratios \
		OWN_STAGES=$(ECO4_RESULTS) OWN_BUILD=$(ECO4_OWN_BUILD)

eco4-views: $(ECO4)/final.done $(ECO4)/parasitics/slow.spef
	$(MAKE) --no-print-directory views views-check views-check-fails RESULTS=$(ECO4_RESULTS) VIEWS=$(ECO4)/views \
		SLOW_LIBS="$(KIT_SLOW_LIBS)" VIEW_LIBS_slow="$(KIT_SLOW_LIBS)" VIEW_LIBS_typ="$(KIT_TYP_LIBS)" \
		VIEW_LIBS_fast="$(KIT_FAST_LIBS)" VIEW_PARASITICS=$(ECO4)/parasitics

# The abstract must stay 1.3's pin by pin, and the models keep 1.3's ports and arcs
eco4-views-compare: eco4-views eco3-views
	$(PYTHON) flow/views/compare_lef.py $(ECO3)/views/mhd.lef $(ECO4)/views/mhd.lef
	@for corner in slow typ fast; do \
		echo "1.3 to 1.6 at $$corner"; \
		$(PYTHON) flow/views/compare_models.py $(ECO3)/views/mhd_$$corner.lib $(ECO4)/views/mhd_$$corner.lib || exit 1; \
	done

eco4-own:
	@status=0; for check in eco4-sram-hold eco4-clock-report eco4-own-scripts eco4-views eco4-views-compare; do \
		$(MAKE) --no-print-directory $$check || status=1; done; test $$status -eq 0

# Layout picture, written into the build; eco4-picture-doc puts it in place of the README's
.PHONY: eco4-picture eco4-picture-doc
eco4-picture: $(ECO4)/final.done
	PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_DEF=$(ECO4)/final/mhd.def PICTURE_PNG=$(ECO4)/layout.png \
		QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/picture.tcl > $(ECO4)/picture.log 2>&1 \
		|| (tail $(ECO4)/picture.log && false)
	test -s $(ECO4)/layout.png

eco4-picture-doc: eco4-picture
	cp $(ECO4)/layout.png doc/layout.png
