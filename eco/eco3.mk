# Release 1.3: the 1.2 layout timed on the kit's standard-cell Liberty, revision 0.1.4, and
# repaired by a timing ECO
#
# Releases 1.0 to 1.2 were timed with the flow platform's copy of the library (revision 0.1.3)
# and stay so. Everything below reads the kit's own files, in place. doc/physical.rst, section
# Library update of release 1.3, derives the settings.

ECO3 := $(B)/eco3
ECO3_RESULTS := $(B)/orfs/results/ihp-sg13g2/mhd/eco3
KIT_CELLS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell
KIT_SLOW_LIBS := $(KIT_CELLS)_slow_1p08V_125C.lib $(foreach m,$(SRAM_MACROS),$(KIT)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)
KIT_TYP_LIBS := $(KIT_CELLS)_typ_1p20V_25C.lib $(foreach m,$(SRAM_MACROS),$(KIT)/sg13g2_sram/lib/$(m)_typ_1p20V_25C.lib)
KIT_FAST_LIBS := $(KIT_CELLS)_fast_1p32V_m40C.lib $(foreach m,$(SRAM_MACROS),$(KIT)/sg13g2_sram/lib/$(m)_fast_1p32V_m55C.lib)

# $(call eco3_extract,DB,DIR): parasitics of a routed database as sign-off reads them
eco3_extract = mkdir -p $(2) && EXTRACT_DB=$(1) EXTRACT_DIR=$(2) TECH_LEF=$(TECH_LEF) \
	RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules $(PNR_EXE) -exit flow/extract.tcl > $(2)/extract.log 2>&1 \
	|| (tail $(2)/extract.log && false)

# $(call eco3_clock,DB,SDC,SPEF,LIBS,LOG): the own clock report
eco3_clock = STAGE_DB=$(1) STAGE_SDC=$(2) STAGE_SPEF=$(3) SLOW_LIB_FILES="$(4)" PLATFORM_DIR=$(PLATFORM_DIR) \
	INSERTION_LIMIT=$(INSERTION_LIMIT) $(PNR_EXE) -exit flow/clock_report.tcl > $(5) 2>&1; status=$$?; \
	grep "^clock\|^macro\|^gate\|^insertion" $(5); test $$status -eq 0

# $(call eco3_sram,DB,SPEF_DIR,FAST_LIBS,SLOW_LIBS,DIR): SRAM clock lead and input hold at fast and slow
eco3_sram = for corner in fast slow; do \
		libs="$(3)"; test $$corner = slow && libs="$(4)"; \
		STAGE_DB=$(1) STAGE_SDC=$(MHD_ROOT)/constraints/func.sdc STAGE_SPEF=$(2)/$$corner.spef \
			STAGE_CORNER=$$corner STAGE_LIB_FILES="$$libs" \
			$(PNR_EXE) -exit flow/sram_hold.tcl > $(5)/sram_hold_$$corner.log 2>&1 \
			|| { tail $(5)/sram_hold_$$corner.log; exit 1; }; \
		grep "^corner\|^sram" $(5)/sram_hold_$$corner.log; \
	done

# Library analysis of the 1.2 database
# The own clock report and SRAM hold on sign-off's parasitics, with both revisions, and the
# sign-off command's timing group on the kit's files.
LIB1 := $(B)/lib1
.PHONY: lib-analysis lib-analysis-signoff
lib-analysis: $(ECO2)/final.done
	$(call eco3_extract,$(ECO2_RESULTS)/6_final.odb,$(LIB1)/parasitics)
	@echo "own clock report, 0.1.3, the flow's SPEF"
	-$(call eco3_clock,$(ECO2_RESULTS)/6_final.odb,$(ECO2_RESULTS)/6_final.sdc,$(ECO2_RESULTS)/6_final.spef,$(SLOW_LIBS),$(LIB1)/clock_013_flow.log)
	@echo "own clock report, 0.1.3, sign-off's parasitics"
	-$(call eco3_clock,$(ECO2_RESULTS)/6_final.odb,$(ECO2_RESULTS)/6_final.sdc,$(LIB1)/parasitics/slow.spef,$(SLOW_LIBS),$(LIB1)/clock_013.log)
	@echo "own clock report, 0.1.4, sign-off's parasitics"
	-$(call eco3_clock,$(ECO2_RESULTS)/6_final.odb,$(ECO2_RESULTS)/6_final.sdc,$(LIB1)/parasitics/slow.spef,$(KIT_SLOW_LIBS),$(LIB1)/clock_014.log)
	@echo "SRAM lead and hold, 0.1.4, sign-off's parasitics"
	$(call eco3_sram,$(ECO2_RESULTS)/6_final.odb,$(LIB1)/parasitics,$(KIT_FAST_LIBS),$(KIT_SLOW_LIBS),$(LIB1))

lib-analysis-signoff: $(ECO2)/final.done
	signoff run signoff/mhd_eco3.toml -D build=$(FLOW_BUILD) -D stage=eco2 --only timing --out $(LIB1)/signoff \
		> $(LIB1)/signoff.log 2>&1; status=$$?; tail -3 $(LIB1)/signoff.log; test $$status -eq 0

# $(call eco3_probe,DB,SDC,SPEF_DIR,LOG): hold, setup, limits and late clock sinks on the kit's files
eco3_probe = PROBE_DB=$(1) PROBE_SDC=$(2) PROBE_SPEF_DIR=$(3) SLOW_LIB_FILES="$(KIT_SLOW_LIBS)" \
	TYP_LIB_FILES="$(KIT_TYP_LIBS)" FAST_LIB_FILES="$(KIT_FAST_LIBS)" \
	$(PNR_EXE) -exit flow/lib_probe.tcl > $(4) 2>&1 || (tail $(4) && false); grep "^probe" $(4)

.PHONY: lib-probe
lib-probe: $(ECO2)/final.done
	$(call eco3_probe,$(ECO2_RESULTS)/6_final.odb,$(ECO2_RESULTS)/6_final.sdc,$(LIB1)/parasitics,$(LIB1)/probe.log)

# Settings of the stage, read against sign-off's parasitics
ECO3_INSERTION_CAP ?= 2.62
ECO3_CLOCK_SLEW_CAP ?= 0.2
ECO3_CLOCK_ROUNDS ?= 3
ECO3_CLOCK_GAIN ?= 0.002
ECO3_SETUP_FLOOR ?= 0.30
ECO3_HOLD_MARGIN ?= 0.06
ECO3_PORT_HOLD_MARGIN ?= 0.10
ECO3_BUFFER_SHORTFALL ?= 0.02
ECO3_DELAY_CELL ?= sg13g2_dlygate4sd1_1
# The platform's and the flow's cells that repairs may not use
ECO3_DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dfrbp_1 sg13g2_dfrbpq_1 \
	sg13g2_dfrbpq_2 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1
ECO3_SETTINGS = insertion=$(ECO3_INSERTION_CAP) slew=$(ECO3_CLOCK_SLEW_CAP) rounds=$(ECO3_CLOCK_ROUNDS) \
	gain=$(ECO3_CLOCK_GAIN) setup=$(ECO3_SETUP_FLOOR) hold=$(ECO3_HOLD_MARGIN) port=$(ECO3_PORT_HOLD_MARGIN) \
	shortfall=$(ECO3_BUFFER_SHORTFALL) delay=$(ECO3_DELAY_CELL)

.PHONY: eco3 eco3-final eco3-frozen

$(eval $(call key,eco3_lib,flow/eco_lib.tcl $(ECO2_RESULTS)/6_final.odb $(ECO2_RESULTS)/6_final.sdc,$(ECO2)/final.done,$(ECO3_SETTINGS)))
$(ECO3)/lib.done: $(K)/eco3_lib.key
	rm -rf $(ECO3)/lib && mkdir -p $(ECO3)/lib $(ECO3_RESULTS)
	ECO_IN=$(ECO2_RESULTS)/6_final.odb ECO_SDC=$(ECO2_RESULTS)/6_final.sdc ECO_OUT=$(ECO3_RESULTS)/5_route.odb \
		ECO_DIR=$(ECO3)/lib ECO_THREADS=$(THREADS) ECO_INSERTION_CAP=$(ECO3_INSERTION_CAP) \
		ECO_CLOCK_SLEW_CAP=$(ECO3_CLOCK_SLEW_CAP) ECO_CLOCK_ROUNDS=$(ECO3_CLOCK_ROUNDS) ECO_CLOCK_GAIN=$(ECO3_CLOCK_GAIN) \
		ECO_SETUP_FLOOR=$(ECO3_SETUP_FLOOR) ECO_HOLD_MARGIN=$(ECO3_HOLD_MARGIN) \
		ECO_PORT_HOLD_MARGIN=$(ECO3_PORT_HOLD_MARGIN) ECO_BUFFER_SHORTFALL=$(ECO3_BUFFER_SHORTFALL) \
		ECO_DELAY_CELL=$(ECO3_DELAY_CELL) \
		SLOW_LIB_FILES="$(KIT_SLOW_LIBS)" FAST_LIB_FILES="$(KIT_FAST_LIBS)" TYP_LIB_FILES="$(KIT_TYP_LIBS)" \
		DONT_USE_CELLS="$(ECO3_DONT_USE)" PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(TECH_LEF) \
		RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8" \
		$(PNR_EXE) -exit flow/eco_lib.tcl > $(ECO3)/lib/eco.log 2>&1 || (tail $(ECO3)/lib/eco.log && false)
	grep "^eco" $(ECO3)/lib/eco.log | tee $(ECO3)/lib/summary.txt
	cp $(ECO2_RESULTS)/6_final.sdc $(ECO3_RESULTS)/5_route.sdc
	touch $@

# Final database, GDS and netlist, under the names that the release's sign-off configuration reads
$(ECO3)/final.done: $(ECO3)/lib.done
	$(FLOW) FLOW_VARIANT=eco3 do-finish
	$(FLOW) FLOW_VARIANT=eco3 do-gds
	cp $(ECO1_COPY)/synth/mhd.v $(ECO3_RESULTS)/1_2_yosys.v
	mkdir -p $(ECO3)/final
	cp $(ECO3_RESULTS)/6_final.def $(ECO3)/final/mhd.def
	cp $(ECO3_RESULTS)/6_final.gds $(ECO3)/final/mhd.gds
	cp $(ECO3_RESULTS)/6_final.v $(ECO3)/final/mhd.v
	touch $@
eco3-final: $(ECO3)/final.done
eco3: eco3-final

# Removed cells, if the stage took any out, go into the except list of the release's [frozen] table
eco3-frozen: $(ECO3)/lib.done
	$(PYTHON) flow/eco_frozen.py --changes $(ECO3)/lib/changes.txt --toml signoff/mhd_eco3.toml

# The project's own checks on the 1.3 database, on the kit's files and sign-off's parasitics
ECO3_OWN_BUILD := $(MHD_ROOT)/build/own-eco3
.PHONY: eco3-own eco3-parasitics eco3-sram-hold eco3-clock-report eco3-probe eco3-own-scripts eco3-views
$(ECO3)/parasitics/slow.spef: $(ECO3)/final.done flow/extract.tcl
	$(call eco3_extract,$(ECO3_RESULTS)/6_final.odb,$(ECO3)/parasitics)
eco3-parasitics: $(ECO3)/parasitics/slow.spef

eco3-sram-hold: $(ECO3)/parasitics/slow.spef
	mkdir -p $(ECO3)/reports
	$(call eco3_sram,$(ECO3_RESULTS)/6_final.odb,$(ECO3)/parasitics,$(KIT_FAST_LIBS),$(KIT_SLOW_LIBS),$(ECO3)/reports)

eco3-clock-report: $(ECO3)/parasitics/slow.spef
	mkdir -p $(ECO3)/reports
	$(call eco3_clock,$(ECO3_RESULTS)/6_final.odb,$(ECO3_RESULTS)/6_final.sdc,$(ECO3)/parasitics/slow.spef,$(KIT_SLOW_LIBS),$(ECO3)/reports/clock_6_final.log)

eco3-probe: $(ECO3)/parasitics/slow.spef
	mkdir -p $(ECO3)/reports
	$(call eco3_probe,$(ECO3_RESULTS)/6_final.odb,$(ECO3_RESULTS)/6_final.sdc,$(ECO3)/parasitics,$(ECO3)/reports/probe.log)

eco3-own-scripts: $(ECO3)/final.done
	$(MAKE) --no-print-directory check-scan-shift check-reset-x check-power-ratios \
		OWN_STAGES=$(ECO3_RESULTS) OWN_BUILD=$(ECO3_OWN_BUILD)

# The views carry sign-off's parasitics, one scaled file a corner, so that the models' clock arrivals
# are those that sign-off and the own clock report read
eco3-views: $(ECO3)/final.done $(ECO3)/parasitics/slow.spef
	$(MAKE) --no-print-directory views views-check views-check-fails RESULTS=$(ECO3_RESULTS) VIEWS=$(ECO3)/views \
		SLOW_LIBS="$(KIT_SLOW_LIBS)" VIEW_LIBS_slow="$(KIT_SLOW_LIBS)" VIEW_LIBS_typ="$(KIT_TYP_LIBS)" \
		VIEW_LIBS_fast="$(KIT_FAST_LIBS)" VIEW_PARASITICS=$(ECO3)/parasitics

# What changes for a chip that times with 0.1.3: the 1.3 models made with the platform's 0.1.3
# files on the same parasitics, beside the 0.1.4 ones, and the 1.2 models beside the 1.3 ones
.PHONY: eco3-views-013 eco3-views-compare
eco3-views-013: $(ECO3)/final.done $(ECO3)/parasitics/slow.spef
	$(MAKE) --no-print-directory views RESULTS=$(ECO3_RESULTS) VIEWS=$(ECO3)/views013 VIEW_PARASITICS=$(ECO3)/parasitics

eco3-views-compare: eco3-views-013 eco2-views
	@for corner in slow typ fast; do \
		echo "1.3 at $$corner, 0.1.3 to 0.1.4 (the same database and parasitics)"; \
		$(PYTHON) flow/views/compare_models.py $(ECO3)/views013/mhd_$$corner.lib $(ECO3)/views/mhd_$$corner.lib || exit 1; \
		echo "1.2 (0.1.3, the flow's parasitics) to 1.3 (0.1.4, sign-off's) at $$corner"; \
		$(PYTHON) flow/views/compare_models.py $(ECO2)/views/mhd_$$corner.lib $(ECO3)/views/mhd_$$corner.lib || exit 1; \
	done

# Power by cell class on the own checks' copy of the 1.3 database, slacks on the kit's files
.PHONY: eco3-power-split
eco3-power-split:
	$(MAKE) --no-print-directory power-split POWER_SPLIT_BUILD=$(ECO3_OWN_BUILD) \
		POWER_SPLIT_LIBS_slow="$(KIT_SLOW_LIBS)" POWER_SPLIT_LIBS_fast="$(KIT_FAST_LIBS)"

eco3-own:
	@status=0; for check in eco3-sram-hold eco3-clock-report eco3-own-scripts eco3-views; do \
		$(MAKE) --no-print-directory $$check || status=1; done; test $$status -eq 0

# Layout picture for the README, from the 1.3 final DEF
.PHONY: eco3-picture
eco3-picture: $(ECO3)/final.done
	PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_DEF=$(ECO3)/final/mhd.def PICTURE_PNG=$(MHD_ROOT)/doc/layout.png \
		QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/picture.tcl > $(ECO3)/picture.log 2>&1 \
		|| (tail $(ECO3)/picture.log && false)
	test -s doc/layout.png

# The master check must fail a netlist with a master that neither revision has
.PHONY: lib-compare lib-compare-fails
lib-compare: $(ECO2)/final.done
	mkdir -p $(LIB1)
	$(PYTHON) flow/lib_compare.py $(ECO2)/final/mhd.v > $(LIB1)/lib_compare.txt; status=$$?; \
		grep "^Master check" $(LIB1)/lib_compare.txt; test $$status -eq 0

lib-compare-fails:
	@if $(PYTHON) flow/lib_compare.py tests/cases/lib_compare/bad_master.v > /tmp/mhd_lib_compare_bad.txt; then \
		echo "the master check passed a netlist with an unknown master"; false; \
	else echo "the master check failed the unknown master, as it must"; fi
