# Release 1.6 of the 130 MHz grade: the second functional ECO on the grade's routed database
#
# The copy of the RTL with both patches (build/eco4/rtl) is synthesized as the grade was, at 7.69 ns,
# and its changed cones go into the grade's final database in the rounds of eco/eco4.mk. The grade's
# timing stage settings follow, and the final stage writes flow variant g130eco1.

G130ECO1 := $(B)/g130eco1
G130ECO1_RESULTS := $(B)/orfs/results/ihp-sg13g2/mhd/g130eco1
G130ECO1_ROUNDS ?= 12

.PHONY: g130eco1-synth g130eco1-functional g130eco1-eco g130eco1-final g130eco1 g130eco1-frozen

# Synthesis of the patched copy at 7.69 ns
$(eval $(call key,g130eco1_synth,$(RTL_FILES) $(ECO1_PATCH) $(ECO4_PATCH) $(G130_SDC) constraints/synth.sdc $(ECO4_SDC) tools/synth.tcl,$(ECO4_COPY)/rtl.done,LANES=$(LANES)))
$(G130ECO1)/synth/mhd.v: $(K)/g130eco1_synth.key
	mkdir -p $(G130ECO1)/synth
	$(SYNTH_RUN) $(G130ECO1)/synth $(G130_SDC),constraints/synth.sdc,$(ECO4_SDC) $(LANES) $(ECO4_RTL) \
		> $(G130ECO1)/synth/synth.log 2>&1 || (tail -20 $(G130ECO1)/synth/synth.log && false)
	$(PYTHON) flow/cell_count.py $(G130ECO1)/synth/cells.txt | tee $(G130ECO1)/synth/count.txt
g130eco1-synth: $(G130ECO1)/synth/mhd.v

# Functional rounds on the grade's final database, whose names are those of the grade's synthesis
$(eval $(call key,g130eco1_functional,flow/eco_cones.py flow/eco_functional.tcl tools/eco_equiv.py $(G130ECO1)/synth/mhd.v $(G130)/synth/mhd.v $(G130_RESULTS)/6_final.odb,$(G130ECO1)/synth/mhd.v $(G130)/final.done,rounds=$(G130ECO1_ROUNDS)))
$(G130ECO1)/functional.done: $(K)/g130eco1_functional.key
	@$(call eco_rounds,$(G130ECO1)/functional,$(G130)/synth/mhd.v,$(G130ECO1)/synth/mhd.v,$(G130_RESULTS)/6_final.odb,$(G130_RESULTS)/6_final.sdc,g130eco1,$(G130ECO1_ROUNDS),$(KIT_SLOW_LIBS))
	touch $@
g130eco1-functional: $(G130ECO1)/functional.done

# Timing repair with the grade's settings
$(eval $(call key,g130eco1_eco,flow/eco_lib.tcl $(G130_RESULTS)/6_final.sdc,$(G130ECO1)/functional.done,$(G130_ECO_SETTINGS)))
$(G130ECO1)/eco.done: $(K)/g130eco1_eco.key $(G130ECO1)/functional.done
	mkdir -p $(G130ECO1_RESULTS)
	$(call eco_timing,$(G130ECO1)/functional/functional.odb,$(G130_RESULTS)/6_final.sdc,$(G130ECO1_RESULTS)/5_route.odb,$(G130ECO1)/eco,$(G130_INSERTION_CAP),$(G130_SETUP_FLOOR),$(G130_HOLD_MARGIN),$(G130_PORT_HOLD_MARGIN))
	cp $(G130_RESULTS)/6_final.sdc $(G130ECO1_RESULTS)/5_route.sdc
	touch $@
g130eco1-eco: $(G130ECO1)/eco.done

# Final database, GDS and netlist, under the names that the grade's 1.6 sign-off configuration reads
$(G130ECO1)/final.done: $(G130ECO1)/eco.done
	$(G130_FLOW) FLOW_VARIANT=g130eco1 do-finish
	$(G130_FLOW) FLOW_VARIANT=g130eco1 do-gds
	cp $(G130ECO1)/synth/mhd.v $(G130ECO1_RESULTS)/1_2_yosys.v
	mkdir -p $(G130ECO1)/final
	cp $(G130ECO1_RESULTS)/6_final.def $(G130ECO1)/final/mhd.def
	cp $(G130ECO1_RESULTS)/6_final.gds $(G130ECO1)/final/mhd.gds
	cp $(G130ECO1_RESULTS)/6_final.v $(G130ECO1)/final/mhd.v
	touch $@
g130eco1-final: $(G130ECO1)/final.done
g130eco1: g130eco1-final

g130eco1-frozen: $(G130ECO1)/eco.done
	$(PYTHON) flow/eco_frozen.py --changes $(G130ECO1)/functional/changes.txt --changes $(G130ECO1)/eco/changes.txt \
		--toml signoff/mhd_g130_eco1.toml

# The project's own checks on the grade's 1.6 database, as for the grade
G130ECO1_OWN_BUILD := $(MHD_ROOT)/build/own-g130eco1
.PHONY: g130eco1-own g130eco1-parasitics g130eco1-sram-hold g130eco1-clock-report g130eco1-clock-branches \
	g130eco1-own-scripts g130eco1-views g130eco1-views-compare g130eco1-picture g130eco1-picture-doc
$(G130ECO1)/parasitics/slow.spef: $(G130ECO1)/final.done flow/extract.tcl
	$(call eco3_extract,$(G130ECO1_RESULTS)/6_final.odb,$(G130ECO1)/parasitics)
g130eco1-parasitics: $(G130ECO1)/parasitics/slow.spef

g130eco1-sram-hold: $(G130ECO1)/parasitics/slow.spef
	mkdir -p $(G130ECO1)/reports
	$(call eco3_sram,$(G130ECO1_RESULTS)/6_final.odb,$(G130ECO1)/parasitics,$(KIT_FAST_LIBS),$(KIT_SLOW_LIBS),$(G130ECO1)/reports)

g130eco1-clock-report: $(G130ECO1)/parasitics/slow.spef
	mkdir -p $(G130ECO1)/reports
	$(call eco3_clock,$(G130ECO1_RESULTS)/6_final.odb,$(G130ECO1_RESULTS)/6_final.sdc,$(G130ECO1)/parasitics/slow.spef,$(KIT_SLOW_LIBS),$(G130ECO1)/reports/clock_6_final.log)

g130eco1-clock-branches: $(G130ECO1)/parasitics/slow.spef
	$(call clock_branches,$(G130ECO1_RESULTS)/6_final.odb,$(MHD_ROOT)/$(G130_SDC),$(G130ECO1)/parasitics,$(G130ECO1)/reports)

G130ECO1_OWN_SETTINGS = OWN_STAGES=$(G130ECO1_RESULTS) OWN_BUILD=$(G130ECO1_OWN_BUILD) OWN_PERIOD_NS=7.69 \
	OWN_FUNC_SDC=$(MHD_ROOT)/$(G130_SDC)
g130eco1-own-scripts: $(G130ECO1)/final.done
	$(MAKE) --no-print-directory check-scan-shift check-reset-x check-power-ratios $(G130ECO1_OWN_SETTINGS) \
		OWN_POWER_SUFFIX=$(G130_POWER_SUFFIX)

g130eco1-views: $(G130ECO1)/final.done $(G130ECO1)/parasitics/slow.spef
	$(MAKE) --no-print-directory views views-check views-check-fails RESULTS=$(G130ECO1_RESULTS) VIEWS=$(G130ECO1)/views \
		SLOW_LIBS="$(KIT_SLOW_LIBS)" VIEW_LIBS_slow="$(KIT_SLOW_LIBS)" VIEW_LIBS_typ="$(KIT_TYP_LIBS)" \
		VIEW_LIBS_fast="$(KIT_FAST_LIBS)" VIEW_PARASITICS=$(G130ECO1)/parasitics VIEW_SDC_func=$(G130_SDC)

# The abstract must stay the grade's pin by pin, and the models keep its ports and arcs
g130eco1-views-compare: g130eco1-views g130-views
	$(PYTHON) flow/views/compare_lef.py $(G130)/views/mhd.lef $(G130ECO1)/views/mhd.lef
	@for corner in slow typ fast; do \
		echo "the grade to its 1.6 at $$corner"; \
		$(PYTHON) flow/views/compare_models.py $(G130)/views/mhd_$$corner.lib $(G130ECO1)/views/mhd_$$corner.lib || exit 1; \
	done

g130eco1-own:
	@status=0; for check in g130eco1-sram-hold g130eco1-clock-report g130eco1-clock-branches g130eco1-own-scripts \
		g130eco1-views g130eco1-views-compare; do \
		$(MAKE) --no-print-directory $$check || status=1; done; test $$status -eq 0

# Layout picture, written into the build; g130eco1-picture-doc puts it in place of the README's
g130eco1-picture: $(G130ECO1)/final.done
	PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_DEF=$(G130ECO1)/final/mhd.def PICTURE_PNG=$(G130ECO1)/layout.png \
		QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/picture.tcl > $(G130ECO1)/picture.log 2>&1 \
		|| (tail $(G130ECO1)/picture.log && false)
	test -s $(G130ECO1)/layout.png

g130eco1-picture-doc: g130eco1-picture
	cp $(G130ECO1)/layout.png doc/layout_g130.png
