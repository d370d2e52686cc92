# The 130 MHz grade: the 1.1 function synthesized at 7.69 ns and laid out anew on the 1.3 floorplan
#
# The outline, macros, channels, pins, root gates and grid come from the floorplan script run on the
# 1.0 synthesis, exactly as 1.0 to 1.3 have them; everything after the floorplan is the grade's own
# (flow/g130/config.mk). Timing is on the kit's Liberty 0.1.4 throughout.

G130 := $(B)/g130
G130_RESULTS := $(B)/orfs/results/ihp-sg13g2/mhd/g130
G130_SDC := constraints/g130/func.sdc
G130_FLOW = env MHD_ROOT=$(MHD_ROOT) MHD_BUILD=$(G130) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(MHD_ROOT)/flow/g130/config.mk WORK_HOME=$(B)/orfs FLOW_VARIANT=g130 \
	OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS)

.PHONY: g130-synth g130-floorplan g130-place g130-cts g130-route g130-eco g130-final g130

# Synthesis of the patched copy at 7.69 ns
$(eval $(call key,g130_synth,$(RTL_FILES) $(ECO1_PATCH) $(G130_SDC) constraints/synth.sdc tools/synth.tcl,$(ECO1_COPY)/rtl.done,LANES=$(LANES)))
$(G130)/synth/mhd.v: $(K)/g130_synth.key
	mkdir -p $(G130)/synth
	$(SYNTH_RUN) $(G130)/synth $(G130_SDC),constraints/synth.sdc $(LANES) $(ECO1_RTL) \
		> $(G130)/synth/synth.log 2>&1 || (tail -20 $(G130)/synth/synth.log && false)
	$(PYTHON) flow/cell_count.py $(G130)/synth/cells.txt | tee $(G130)/synth/count.txt
g130-synth: $(G130)/synth/mhd.v

# Floorplan: 1.3's, from the 1.0 synthesis
$(eval $(call key,g130_floorplan,flow/floorplan.py flow/config.mk flow/g130/config.mk $(G130_SDC) constraints/flow.sdc flow/cut_rows.tcl flow/pdn.tcl flow/pdn_join.tcl flow/scan_swap.tcl flow/tracks.tcl flow/layers.tcl $(B)/synth/mhd.v $(G130)/synth/mhd.v,$(B)/synth/mhd.v $(G130)/synth/mhd.v))
$(G130)/floorplan.done: $(K)/g130_floorplan.key
	mkdir -p $(G130)/floorplan $(G130_RESULTS)
	$(PYTHON) flow/floorplan.py --netlist $(B)/synth/mhd.v $(foreach f,$(LEFS),--lef $(f)) \
		--tcl $(G130)/floorplan/floorplan.tcl \
		--mk $(G130)/floorplan/floorplan.mk --json $(G130)/floorplan/plan.json > $(G130)/floorplan/plan.txt
	cp $(G130)/synth/mhd.v $(G130_RESULTS)/1_2_yosys.v
	cat $(G130_SDC) constraints/flow.sdc > $(G130_RESULTS)/1_2_yosys.sdc
	$(G130_FLOW) do-1_synth do-floorplan
	touch $@
g130-floorplan: $(G130)/floorplan.done

# Placement, scan stitching and repair
$(eval $(call key,g130_place,flow/scan_stitch.tcl flow/dont_use.tcl flow/config.mk flow/g130/config.mk $(G130_RESULTS)/2_floorplan.odb,$(G130)/floorplan.done))
$(G130)/place.done: $(K)/g130_place.key
	$(G130_FLOW) do-place
	$(G130_FLOW) do-3_6_place_repair_timing
	cp $(G130_RESULTS)/3_6_place_repair_timing.odb $(G130_RESULTS)/3_place.odb
	touch $@
g130-place: $(G130)/place.done

# Clock tree
$(eval $(call key,g130_cts,flow/clock_prepare.tcl flow/clock_taps.tcl flow/post_cts.tcl flow/config.mk flow/g130/config.mk $(G130_SDC) constraints/flow.sdc $(G130_RESULTS)/3_place.odb flow/g130/post_cts.tcl,$(G130)/place.done))
$(G130)/cts.done: $(K)/g130_cts.key
	$(G130_FLOW) do-cts
	touch $@
g130-cts: $(G130)/cts.done

# Routing
$(eval $(call key,g130_route,flow/route_layers.tcl flow/config.mk flow/g130/config.mk $(G130_RESULTS)/4_cts.odb,$(G130)/cts.done))
$(G130)/route.done: $(K)/g130_route.key
	$(G130_FLOW) do-route
	touch $@
g130-route: $(G130)/route.done

# Reports at the slow corner on the kit's Liberty, with the triage of failing paths
G130_REPORT_LIBS = $(KIT_SLOW_LIBS)
.PHONY: g130-report-place g130-report-cts
g130-report-place: $(G130)/place.done
	mkdir -p $(G130)/reports/place
	STAGE_DB=$(G130_RESULTS)/3_place.odb STAGE_SDC=$(G130_RESULTS)/3_place.sdc REPORT_DIR=$(G130)/reports/place \
		SLOW_LIB_FILES="$(G130_REPORT_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) \
		$(PNR_EXE) -exit flow/report_timing.tcl > $(G130)/reports/place.log 2>&1 || (tail $(G130)/reports/place.log && false)
	grep "^wns" $(G130)/reports/place.log
	$(PYTHON) flow/triage.py $(G130)/reports/place | head -30 | tee $(G130)/reports/place/triage.txt

g130-report-cts: $(G130)/cts.done
	mkdir -p $(G130)/reports/cts
	STAGE_DB=$(G130_RESULTS)/4_cts.odb STAGE_SDC=$(G130_RESULTS)/4_cts.sdc REPORT_DIR=$(G130)/reports/cts \
		SLOW_LIB_FILES="$(G130_REPORT_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) \
		$(PNR_EXE) -exit flow/report_timing.tcl > $(G130)/reports/cts.log 2>&1 || (tail $(G130)/reports/cts.log && false)
	grep "^wns" $(G130)/reports/cts.log
	$(PYTHON) flow/triage.py $(G130)/reports/cts | head -30 | tee $(G130)/reports/cts/triage.txt

# The routed database on sign-off's parasitics and the kit's files, before the ECO stage
.PHONY: g130-probe-route
g130-probe-route: $(G130)/route.done
	$(call eco3_extract,$(G130_RESULTS)/5_route.odb,$(G130)/route_parasitics)
	$(call eco3_probe,$(G130_RESULTS)/5_route.odb,$(G130_RESULTS)/5_route.sdc,$(G130)/route_parasitics,$(G130)/reports/probe_route.log)

# Timing ECO on the routed database, on the kit's Liberty and sign-off's parasitics
# The 1.3 stage serves unchanged: clock cells above late sinks sized up, setup repaired by sizing
# under its floor, hold padded an end at a time, limits repaired, the changed nets rerouted.
G130_INSERTION_CAP ?= 2.62
G130_SETUP_FLOOR ?= 0.30
G130_HOLD_MARGIN ?= 0.08
G130_PORT_HOLD_MARGIN ?= 0.10
G130_ECO_SETTINGS = insertion=$(G130_INSERTION_CAP) slew=$(ECO3_CLOCK_SLEW_CAP) rounds=$(ECO3_CLOCK_ROUNDS) \
	gain=$(ECO3_CLOCK_GAIN) setup=$(G130_SETUP_FLOOR) hold=$(G130_HOLD_MARGIN) port=$(G130_PORT_HOLD_MARGIN) \
	shortfall=$(ECO3_BUFFER_SHORTFALL) delay=$(ECO3_DELAY_CELL)
$(eval $(call key,g130_eco,flow/eco_lib.tcl $(G130_RESULTS)/5_3_fillcell.odb $(G130_RESULTS)/5_route.sdc,$(G130)/route.done,$(G130_ECO_SETTINGS)))
$(G130)/eco.done: $(K)/g130_eco.key
	rm -rf $(G130)/eco && mkdir -p $(G130)/eco
	ECO_IN=$(G130_RESULTS)/5_3_fillcell.odb ECO_SDC=$(G130_RESULTS)/5_route.sdc ECO_OUT=$(G130_RESULTS)/5_route.odb \
		ECO_DIR=$(G130)/eco ECO_THREADS=$(THREADS) ECO_INSERTION_CAP=$(G130_INSERTION_CAP) \
		ECO_CLOCK_SLEW_CAP=$(ECO3_CLOCK_SLEW_CAP) ECO_CLOCK_ROUNDS=$(ECO3_CLOCK_ROUNDS) ECO_CLOCK_GAIN=$(ECO3_CLOCK_GAIN) \
		ECO_SETUP_FLOOR=$(G130_SETUP_FLOOR) ECO_HOLD_MARGIN=$(G130_HOLD_MARGIN) \
		ECO_PORT_HOLD_MARGIN=$(G130_PORT_HOLD_MARGIN) ECO_BUFFER_SHORTFALL=$(ECO3_BUFFER_SHORTFALL) \
		ECO_DELAY_CELL=$(ECO3_DELAY_CELL) \
		SLOW_LIB_FILES="$(KIT_SLOW_LIBS)" FAST_LIB_FILES="$(KIT_FAST_LIBS)" TYP_LIB_FILES="$(KIT_TYP_LIBS)" \
		DONT_USE_CELLS="$(ECO3_DONT_USE)" PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(TECH_LEF) \
		RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8" \
		$(PNR_EXE) -exit flow/eco_lib.tcl > $(G130)/eco/eco.log 2>&1 || (tail $(G130)/eco/eco.log && false)
	grep "^eco" $(G130)/eco/eco.log | tee $(G130)/eco/summary.txt
	touch $@
g130-eco: $(G130)/eco.done

# Final database, GDS and netlist, under the names that the grade's sign-off configuration reads
$(G130)/final.done: $(G130)/eco.done
	$(G130_FLOW) do-finish
	$(G130_FLOW) do-gds
	mkdir -p $(G130)/final
	cp $(G130_RESULTS)/6_final.def $(G130)/final/mhd.def
	cp $(G130_RESULTS)/6_final.gds $(G130)/final/mhd.gds
	cp $(G130_RESULTS)/6_final.v $(G130)/final/mhd.v
	touch $@
g130-final: $(G130)/final.done
g130: g130-final

# The project's own checks on the grade's database, on the kit's files and sign-off's parasitics
G130_OWN_BUILD := $(MHD_ROOT)/build/own-g130
.PHONY: g130-own g130-parasitics g130-sram-hold g130-clock-report g130-clock-branches g130-own-scripts \
	g130-views g130-views-compare g130-picture
$(G130)/parasitics/slow.spef: $(G130)/final.done flow/extract.tcl
	$(call eco3_extract,$(G130_RESULTS)/6_final.odb,$(G130)/parasitics)
g130-parasitics: $(G130)/parasitics/slow.spef

g130-sram-hold: $(G130)/parasitics/slow.spef
	mkdir -p $(G130)/reports
	$(call eco3_sram,$(G130_RESULTS)/6_final.odb,$(G130)/parasitics,$(KIT_FAST_LIBS),$(KIT_SLOW_LIBS),$(G130)/reports)

g130-clock-report: $(G130)/parasitics/slow.spef
	mkdir -p $(G130)/reports
	$(call eco3_clock,$(G130_RESULTS)/6_final.odb,$(G130_RESULTS)/6_final.sdc,$(G130)/parasitics/slow.spef,$(KIT_SLOW_LIBS),$(G130)/reports/clock_6_final.log)

# Arrival of each root-gated branch and of the port registers against the mean, at slow and fast;
# the same report on 1.3 for comparison
# $(call clock_branches,DB,SDC,SPEF_DIR,DIR)
clock_branches = mkdir -p $(4) && for corner in slow fast; do \
		libs="$(KIT_FAST_LIBS)"; test $$corner = slow && libs="$(KIT_SLOW_LIBS)"; \
		STAGE_DB=$(1) STAGE_SDC=$(2) STAGE_SPEF=$(3)/$$corner.spef STAGE_CORNER=$$corner STAGE_LIB_FILES="$$libs" \
			$(PNR_EXE) -exit flow/clock_branches.tcl > $(4)/clock_branches_$$corner.log 2>&1 \
			|| { tail $(4)/clock_branches_$$corner.log; exit 1; }; \
		grep "^branch" $(4)/clock_branches_$$corner.log; \
	done

.PHONY: eco3-clock-branches
g130-clock-branches: $(G130)/parasitics/slow.spef
	$(call clock_branches,$(G130_RESULTS)/6_final.odb,$(MHD_ROOT)/$(G130_SDC),$(G130)/parasitics,$(G130)/reports)

eco3-clock-branches: $(ECO3)/parasitics/slow.spef
	$(call clock_branches,$(ECO3_RESULTS)/6_final.odb,$(MHD_ROOT)/constraints/func.sdc,$(ECO3)/parasitics,$(ECO3)/reports)

# The power ratios play the runs timed for 7.69 ns (200 us period, 2 MSPS). The sign-off bench
# keeps the 1.1 cycle counts, and g130-power-cycle-counts gives the ratios on those.
G130_OWN_SETTINGS = OWN_STAGES=$(G130_RESULTS) OWN_BUILD=$(G130_OWN_BUILD) OWN_PERIOD_NS=7.69 \
	OWN_FUNC_SDC=$(MHD_ROOT)/$(G130_SDC)
G130_POWER_SUFFIX := _130
g130-own-scripts: $(G130)/final.done
	$(MAKE) --no-print-directory check-scan-shift check-reset-x check-power-ratios $(G130_OWN_SETTINGS) \
		OWN_POWER_SUFFIX=$(G130_POWER_SUFFIX)

.PHONY: g130-power-cycle-counts
g130-power-cycle-counts: $(G130)/final.done
	$(MAKE) --no-print-directory check-power-ratios $(G130_OWN_SETTINGS)

g130-views: $(G130)/final.done $(G130)/parasitics/slow.spef
	$(MAKE) --no-print-directory views views-check views-check-fails RESULTS=$(G130_RESULTS) VIEWS=$(G130)/views \
		SLOW_LIBS="$(KIT_SLOW_LIBS)" VIEW_LIBS_slow="$(KIT_SLOW_LIBS)" VIEW_LIBS_typ="$(KIT_TYP_LIBS)" \
		VIEW_LIBS_fast="$(KIT_FAST_LIBS)" VIEW_PARASITICS=$(G130)/parasitics VIEW_SDC_func=$(G130_SDC)

# The drop-in promise: the grade's abstract against 1.3's, and the models' ports and arcs
g130-views-compare: g130-views eco3-views
	$(PYTHON) flow/views/compare_lef.py $(ECO3)/views/mhd.lef $(G130)/views/mhd.lef
	@for corner in slow typ fast; do \
		echo "1.3 to the grade at $$corner"; \
		$(PYTHON) flow/views/compare_models.py $(ECO3)/views/mhd_$$corner.lib $(G130)/views/mhd_$$corner.lib || exit 1; \
	done

g130-own:
	@status=0; for check in g130-sram-hold g130-clock-report g130-clock-branches g130-own-scripts g130-views g130-views-compare; do \
		$(MAKE) --no-print-directory $$check || status=1; done; test $$status -eq 0

g130-picture: $(G130)/final.done
	PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_DEF=$(G130)/final/mhd.def PICTURE_PNG=$(MHD_ROOT)/doc/layout_g130.png \
		QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/picture.tcl > $(G130)/picture.log 2>&1 \
		|| (tail $(G130)/picture.log && false)
	test -s doc/layout_g130.png

# The abstract comparison must fail an abstract with one pin moved
.PHONY: compare-lef-fails
compare-lef-fails:
	@mkdir -p /tmp/mhd_compare_lef
	@sed 's/RECT 2072.14 700.1 2072.64 700.4/RECT 2072.14 702.2 2072.64 702.5/' tests/cases/compare_lef/grade.lef \
		> /tmp/mhd_compare_lef/moved_pin.lef
	@if $(PYTHON) flow/views/compare_lef.py tests/cases/compare_lef/grade.lef /tmp/mhd_compare_lef/moved_pin.lef; then \
		echo "the abstract comparison passed a moved pin"; false; \
	else echo "the abstract comparison failed the moved pin, as it must"; fi

# The CI subset of the grade: synthesis to placement, checked, proved equal to the patched RTL
.PHONY: ci-flow-g130
$(G130)/placed.def: $(G130)/place.done
	PNR_DB=$(G130_RESULTS)/3_place.odb PNR_DEF=$@ $(PNR_EXE) -exit flow/write_def.tcl > $(G130)/placed_def.log 2>&1 \
		|| (tail $(G130)/placed_def.log && false)

ci-flow-g130: $(G130)/placed.def
	STAGE_DB=$(G130_RESULTS)/3_place.odb SLOW_LIB_FILES="$(KIT_SLOW_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) \
		MHD_FUNC_SDC=$(MHD_ROOT)/$(G130_SDC) MHD_FLOW_SDC=$(MHD_ROOT)/constraints/flow.sdc \
		$(PNR_EXE) -exit flow/ci_checks.tcl > $(G130)/ci_checks.log 2>&1; true
	$(PYTHON) flow/ci_checks.py $(G130)/ci_checks.log
	$(PYTHON) flow/check_floorplan.py --def $(G130)/placed.def --plan $(G130)/floorplan/plan.json \
		--config flow/config.mk $(foreach f,$(LEFS),--lef $(f)) --report $(G130)/check_floorplan.txt
	$(MAKE) -f tools/equiv.mk MHD_ROOT=$(MHD_ROOT) B=$(G130) RESULTS=$(G130_RESULTS) RTL_FILES="$(ECO1_RTL)" LANES=$(LANES)
	@echo "placed DEF for the grade's early sign-off run: $(FLOW_BUILD)/g130/placed.def"

# The grade's constraints differ from 1.3's only in the period and the APB to core bound
.PHONY: g130-constraints g130-constraints-fails
g130-constraints:
	@bash flow/check_grade_sdc.sh constraints/func.sdc $(G130_SDC) 7.69

g130-constraints-fails:
	@mkdir -p /tmp/mhd_grade_sdc
	@sed 's/-max 4.3 \$$track_out/-max 3.9 $$track_out/' $(G130_SDC) > /tmp/mhd_grade_sdc/func.sdc
	@if bash flow/check_grade_sdc.sh constraints/func.sdc /tmp/mhd_grade_sdc/func.sdc 7.69; then \
		echo "the constraint comparison passed a changed output budget"; false; \
	else echo "the constraint comparison failed the changed output budget, as it must"; fi

# Analysis of the grade (runs/grade-1.rst): the 1.3 database at 7.69 ns on sign-off's parasitics,
# the grade's netlist placed with ideal clocks, and the grade's final database, each with the
# failing or nearest paths by cause and the worst slack of each path class
G130_ANALYSIS := $(G130)/analysis
g130_paths = PATHS_DB=$(1) PATHS_SPEF=$(2) PATHS_SDC=$(3) PATHS_LIBS="$(KIT_SLOW_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) \
	PATHS_OUT=$(4) PATHS_SLACK_MAX=1.5 $(PNR_EXE) -exit flow/grade_paths.tcl > $(4).log 2>&1 || (tail $(4).log && false); \
	grep "^paths\|^class\|^sram\|^synchronizer" $(4).log | tee $(4)/classes.txt; \
	$(PYTHON) flow/grade_triage.py $(4)/paths.txt --below 0 > $(4)/failing.txt; \
	$(PYTHON) flow/grade_triage.py $(4)/paths.txt --below 1.5 > $(4)/triage.txt; head -20 $(4)/failing.txt

.PHONY: g130-analysis g130-paths
g130-analysis: $(ECO3)/parasitics/slow.spef $(G130)/place.done
	mkdir -p $(G130_ANALYSIS)/eco3 $(G130_ANALYSIS)/placed
	@echo "1.3 at 7.69 ns, slow, sign-off's parasitics"
	$(call g130_paths,$(ECO3_RESULTS)/6_final.odb,$(ECO3)/parasitics/slow.spef,$(MHD_ROOT)/$(G130_SDC),$(G130_ANALYSIS)/eco3)
	@echo "the grade's netlist placed, ideal clocks"
	$(call g130_paths,$(G130_RESULTS)/3_place.odb,,$(G130_RESULTS)/3_place.sdc,$(G130_ANALYSIS)/placed)
	$(call synth_estimate,$(G130)/synth/synth.log)

g130-paths: $(G130)/parasitics/slow.spef
	mkdir -p $(G130_ANALYSIS)/final
	$(call g130_paths,$(G130_RESULTS)/6_final.odb,$(G130)/parasitics/slow.spef,$(MHD_ROOT)/$(G130_SDC),$(G130_ANALYSIS)/final)

# Metastability of the synchronizers' flop in simulation (runs/mtbf-1.rst), about 20 minutes on 4 cores
.PHONY: mtbf
mtbf:
	mkdir -p $(B)/mtbf
	$(PYTHON) flow/mtbf/metastability.py --jobs 4 | tee $(B)/mtbf/result.txt

# Power by cell class on the own checks' copy of the grade's database
.PHONY: g130-power-split
g130-power-split:
	$(MAKE) --no-print-directory power-split POWER_SPLIT_BUILD=$(G130_OWN_BUILD) POWER_SPLIT_SDC=$(MHD_ROOT)/$(G130_SDC) \
		POWER_SPLIT_SAIF=$(G130_OWN_BUILD)/power/workload$(G130_POWER_SUFFIX).saif \
		POWER_SPLIT_LIBS_slow="$(KIT_SLOW_LIBS)" POWER_SPLIT_LIBS_fast="$(KIT_FAST_LIBS)"

# Two GDS files shape by shape (GDS_A, GDS_B), for a rebuilt release against the one judged
.PHONY: compare-gds
compare-gds:
	$(PYTHON_EXE) flow/compare_gds.py $(GDS_A) $(GDS_B)
