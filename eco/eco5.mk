# Release 1.8: the third functional ECO, carried into both 1.7 layouts as a metal-only change
#
# rtl/ stays as released. The 1.1, 1.6 and 1.8 patches are applied to a copy in build/eco5,
# which is synthesized as 1.6 was, at 8.51 ns and at the grade's 7.69 ns. The 1.8 patch takes
# the asynchronous core reset off the registers at the coefficient memories' pins and off
# t_data. In both 1.7 layouts, flow/spares/metal.tcl moves those registers' reset pins onto
# spare inverters whose inputs are tied low (eco/eco5.tcl, eco/eco5_g130.tcl). The flow's final
# stage writes flow variant eco5 (117.5 MHz) or g130eco5 (the 130 MHz grade).

ECO5_PATCH := eco/mhd_eco5.patch
ECO5_COPY := $(MHD_ROOT)/build/eco5
ECO5_RTL := $(addprefix $(ECO5_COPY)/,$(RTL_FILES))
G130ECO5_COPY := $(B)/g130eco5

.PHONY: eco5-rtl eco5-synth g130eco5-synth

# Patched copy of the RTL
$(eval $(call key,eco5_rtl,$(RTL_FILES) $(ECO1_PATCH) $(ECO4_PATCH) $(ECO5_PATCH),,))
$(ECO5_COPY)/rtl.done: $(K)/eco5_rtl.key
	rm -rf $(ECO5_COPY)/rtl
	mkdir -p $(ECO5_COPY)/rtl
	cp $(RTL_FILES) $(ECO5_COPY)/rtl/
	patch -p1 -d $(ECO5_COPY) < $(ECO1_PATCH)
	patch -p1 -d $(ECO5_COPY) < $(ECO4_PATCH)
	patch -p1 -d $(ECO5_COPY) < $(ECO5_PATCH)
	touch $@
eco5-rtl: $(ECO5_COPY)/rtl.done

# Synthesis of the copy, with 1.6's script and constraints, for each grade
$(eval $(call key,eco5_synth,$(RTL_FILES) $(ECO1_PATCH) $(ECO4_PATCH) $(ECO5_PATCH) constraints/func.sdc constraints/synth.sdc $(ECO4_SDC) tools/synth.tcl,$(ECO5_COPY)/rtl.done,LANES=$(LANES)))
$(ECO5_COPY)/synth/mhd.v: $(K)/eco5_synth.key
	mkdir -p $(ECO5_COPY)/synth
	$(SYNTH_RUN) $(ECO5_COPY)/synth constraints/func.sdc,constraints/synth.sdc,$(ECO4_SDC) $(LANES) $(ECO5_RTL) \
		> $(ECO5_COPY)/synth/synth.log 2>&1 || (tail -20 $(ECO5_COPY)/synth/synth.log && false)
	$(PYTHON) flow/cell_count.py $(ECO5_COPY)/synth/cells.txt | tee $(ECO5_COPY)/synth/count.txt
eco5-synth: $(ECO5_COPY)/synth/mhd.v

$(eval $(call key,g130eco5_synth,$(RTL_FILES) $(ECO1_PATCH) $(ECO4_PATCH) $(ECO5_PATCH) $(G130_SDC) constraints/synth.sdc $(ECO4_SDC) tools/synth.tcl,$(ECO5_COPY)/rtl.done,LANES=$(LANES)))
$(G130ECO5_COPY)/synth/mhd.v: $(K)/g130eco5_synth.key
	mkdir -p $(G130ECO5_COPY)/synth
	$(SYNTH_RUN) $(G130ECO5_COPY)/synth $(G130_SDC),constraints/synth.sdc,$(ECO4_SDC) $(LANES) $(ECO5_RTL) \
		> $(G130ECO5_COPY)/synth/synth.log 2>&1 || (tail -20 $(G130ECO5_COPY)/synth/synth.log && false)
	$(PYTHON) flow/cell_count.py $(G130ECO5_COPY)/synth/cells.txt | tee $(G130ECO5_COPY)/synth/count.txt
g130eco5-synth: $(G130ECO5_COPY)/synth/mhd.v

# Metal-only edits, written from each grade's 1.7 final netlist by flow/spares/reset_plan.py and
# committed; eco5-plan writes them again, and eco5-plan-check finds them unchanged
ECO5 := $(B)/eco5
ECO5_RESULTS := $(B)/orfs/results/ihp-sg13g2/mhd/eco5
G130ECO5 := $(B)/g130eco5
G130ECO5_RESULTS := $(B)/orfs/results/ihp-sg13g2/mhd/g130eco5

.PHONY: eco5-plan eco5-plan-check eco5 g130eco5

# $(call eco5_plan,OLD,NEW,BASE,OUT)
eco5_plan = $(PYTHON) flow/spares/reset_plan.py --old $(1) --new $(2) --netlist $(3)/final/mhd.v \
	--def $(3)/final/mhd.def --prefix eco5 --out $(4)

eco5-plan: $(ECO5_COPY)/synth/mhd.v $(G130ECO5_COPY)/synth/mhd.v $(METAL)/final.done $(G130METAL)/final.done
	$(call eco5_plan,$(ECO4_COPY)/synth/mhd.v,$(ECO5_COPY)/synth/mhd.v,$(METAL),eco/eco5.tcl)
	$(call eco5_plan,$(G130ECO1)/synth/mhd.v,$(G130ECO5_COPY)/synth/mhd.v,$(G130METAL),eco/eco5_g130.tcl)

eco5-plan-check: $(ECO5_COPY)/synth/mhd.v $(G130ECO5_COPY)/synth/mhd.v $(METAL)/final.done $(G130METAL)/final.done
	mkdir -p $(ECO5)/plan
	$(call eco5_plan,$(ECO4_COPY)/synth/mhd.v,$(ECO5_COPY)/synth/mhd.v,$(METAL),$(ECO5)/plan/eco5.tcl)
	$(call eco5_plan,$(G130ECO1)/synth/mhd.v,$(G130ECO5_COPY)/synth/mhd.v,$(G130METAL),$(ECO5)/plan/eco5_g130.tcl)
	diff eco/eco5.tcl $(ECO5)/plan/eco5.tcl
	diff eco/eco5_g130.tcl $(ECO5)/plan/eco5_g130.tcl

# 117.5 MHz, on the 1.7 final database
$(eval $(call key,eco5_edit,flow/spares/metal.tcl eco/eco5.tcl $(METAL_RESULTS)/6_final.odb,$(METAL)/final.done,))
$(ECO5)/edit.done: $(K)/eco5_edit.key
	mkdir -p $(ECO5_RESULTS)
	$(call metal_edit,$(METAL_RESULTS)/6_final.odb,$(ECO5_RESULTS)/5_route.odb,$(ECO5),eco/eco5.tcl)
	cp $(METAL_RESULTS)/6_final.sdc $(ECO5_RESULTS)/5_route.sdc
	touch $@

$(ECO5)/final.done: $(ECO5)/edit.done $(ECO5_COPY)/synth/mhd.v
	$(FLOW) FLOW_VARIANT=eco5 do-finish
	$(FLOW) FLOW_VARIANT=eco5 do-gds
	cp $(ECO5_COPY)/synth/mhd.v $(ECO5_RESULTS)/1_2_yosys.v
	mkdir -p $(ECO5)/final
	cp $(ECO5_RESULTS)/6_final.def $(ECO5)/final/mhd.def
	cp $(ECO5_RESULTS)/6_final.gds $(ECO5)/final/mhd.gds
	cp $(ECO5_RESULTS)/6_final.v $(ECO5)/final/mhd.v
	touch $@
eco5: $(ECO5)/final.done

# 130 MHz grade, on its 1.7 final database
$(eval $(call key,g130eco5_edit,flow/spares/metal.tcl eco/eco5_g130.tcl $(G130METAL_RESULTS)/6_final.odb,$(G130METAL)/final.done,))
$(G130ECO5)/edit.done: $(K)/g130eco5_edit.key
	mkdir -p $(G130ECO5_RESULTS)
	$(call metal_edit,$(G130METAL_RESULTS)/6_final.odb,$(G130ECO5_RESULTS)/5_route.odb,$(G130ECO5),eco/eco5_g130.tcl)
	cp $(G130METAL_RESULTS)/6_final.sdc $(G130ECO5_RESULTS)/5_route.sdc
	touch $@

$(G130ECO5)/final.done: $(G130ECO5)/edit.done $(G130ECO5_COPY)/synth/mhd.v
	$(G130_FLOW) FLOW_VARIANT=g130eco5 do-finish
	$(G130_FLOW) FLOW_VARIANT=g130eco5 do-gds
	cp $(G130ECO5_COPY)/synth/mhd.v $(G130ECO5_RESULTS)/1_2_yosys.v
	mkdir -p $(G130ECO5)/final
	cp $(G130ECO5_RESULTS)/6_final.def $(G130ECO5)/final/mhd.def
	cp $(G130ECO5_RESULTS)/6_final.gds $(G130ECO5)/final/mhd.gds
	cp $(G130ECO5_RESULTS)/6_final.v $(G130ECO5)/final/mhd.v
	touch $@
g130eco5: $(G130ECO5)/final.done

.PHONY: eco5-paths g130eco5-paths
eco5-paths: $(ECO5)/final.done
	@$(call metal_paths,$(ECO5_RESULTS),$(ECO5))
g130eco5-paths: $(G130ECO5)/final.done
	@$(call metal_paths,$(G130ECO5_RESULTS),$(G130ECO5))

# The project's own checks on both 1.8 layouts, as for 1.7 (flow/release17.mk)
$(eval $(call release17_stage,eco5,$(ECO5_RESULTS),$(ECO5_COPY)/synth/mhd.v,,constraints/func.sdc))
$(eval $(call release17_stage,g130eco5,$(G130ECO5_RESULTS),$(G130ECO5_COPY)/synth/mhd.v,$(G130_OWN17),$(G130_SDC)))

.PHONY: g130eco5-clock-branches
g130eco5-clock-branches: $(G130ECO5)/parasitics/slow.spef
	$(call clock_branches,$(G130ECO5_RESULTS)/6_final.odb,$(MHD_ROOT)/$(G130_SDC),$(G130ECO5)/parasitics,$(G130ECO5)/reports)

# Views of both releases under their own names, and their comparison with 1.7's: the abstract
# pin by pin, the models' ports and arcs, and the grade's t_valid against its 1.5 model
.PHONY: eco5-views g130eco5-views eco5-views-release g130eco5-views-release eco5-views-compare g130eco5-views-compare
eco5-views: $(ECO5)/final.done $(ECO5)/parasitics/slow.spef
	$(MAKE) --no-print-directory views views-check views-check-fails RESULTS=$(ECO5_RESULTS) VIEWS=$(ECO5)/views \
		SLOW_LIBS="$(KIT_SLOW_LIBS)" VIEW_LIBS_slow="$(KIT_SLOW_LIBS)" VIEW_LIBS_typ="$(KIT_TYP_LIBS)" \
		VIEW_LIBS_fast="$(KIT_FAST_LIBS)" VIEW_PARASITICS=$(ECO5)/parasitics
g130eco5-views: $(G130ECO5)/final.done $(G130ECO5)/parasitics/slow.spef
	$(MAKE) --no-print-directory views views-check views-check-fails RESULTS=$(G130ECO5_RESULTS) VIEWS=$(G130ECO5)/views \
		SLOW_LIBS="$(KIT_SLOW_LIBS)" VIEW_LIBS_slow="$(KIT_SLOW_LIBS)" VIEW_LIBS_typ="$(KIT_TYP_LIBS)" \
		VIEW_LIBS_fast="$(KIT_FAST_LIBS)" VIEW_PARASITICS=$(G130ECO5)/parasitics VIEW_SDC_func=$(G130_SDC)
eco5-views-release: eco5-views
	@$(call views_release,$(ECO5)/views,mhd_1.8,mhd release 1.8, 117.5 MHz (8.51 ns), metal-only ECO on the 1.7 layout)
g130eco5-views-release: g130eco5-views
	@$(call views_release,$(G130ECO5)/views,mhd_1.8_g130,mhd release 1.8, 130 MHz grade (7.69 ns), metal-only ECO on the 1.7 layout)
eco5-views-compare: eco5-views metal-views
	$(PYTHON) flow/views/compare_lef.py $(METAL)/views/mhd.lef $(ECO5)/views/mhd.lef
	@for corner in slow typ fast; do echo "1.7 to 1.8 at $$corner"; \
		$(PYTHON) flow/views/compare_models.py $(METAL)/views/mhd_$$corner.lib $(ECO5)/views/mhd_$$corner.lib || exit 1; done
g130eco5-views-compare: g130eco5-views g130metal-views g130-views
	$(PYTHON) flow/views/compare_lef.py $(G130METAL)/views/mhd.lef $(G130ECO5)/views/mhd.lef
	@for corner in slow typ fast; do echo "the grade's 1.7 to 1.8 at $$corner"; \
		$(PYTHON) flow/views/compare_models.py $(G130METAL)/views/mhd_$$corner.lib $(G130ECO5)/views/mhd_$$corner.lib || exit 1; done
	$(PYTHON) flow/views/pin_arc.py --pin t_valid --within 0.020 $(G130)/views/mhd_slow.lib $(G130ECO5)/views/mhd_slow.lib

.PHONY: eco5-picture-doc g130eco5-picture-doc
eco5-picture-doc: eco5-picture
	cp $(ECO5)/layout.png doc/layout.png
g130eco5-picture-doc: g130eco5-picture
	cp $(G130ECO5)/layout.png doc/layout_g130.png

# No register at a coefficient memory's pins or at t_data has the asynchronous core reset, on
# each final netlist; the check must fail both 1.7 netlists
# $(call pin_resets_fails,NETLIST,DIR)
pin_resets_fails = mkdir -p $(2) && \
	if { $(call pin_resets_netlist,$(1),$(2)/check); } > $(2)/check.log 2>&1; then \
		echo "the pin reset check passed $(1), whose pin registers have the core reset"; false; \
	elif grep '^FAIL pin resets: ' $(2)/check/report.txt 2> /dev/null | grep -v ': cannot check: '; then \
		echo "the pin reset check failed 1.7's netlist, as it must"; \
	else tail $(2)/check.log; echo "the pin reset check came to no verdict on $(1)"; false; fi

.PHONY: eco5-pin-resets g130eco5-pin-resets eco5-pin-resets-fails g130eco5-pin-resets-fails
eco5-pin-resets: $(ECO5)/final.done
	@$(call pin_resets_netlist,$(ECO5)/final/mhd.v,$(ECO5)/pin-resets)
g130eco5-pin-resets: $(G130ECO5)/final.done
	@$(call pin_resets_netlist,$(G130ECO5)/final/mhd.v,$(G130ECO5)/pin-resets)
eco5-pin-resets-fails: $(METAL)/final.done
	@$(call pin_resets_fails,$(METAL)/final/mhd.v,$(ECO5)/pin-resets-fails)
g130eco5-pin-resets-fails: $(G130METAL)/final.done
	@$(call pin_resets_fails,$(G130METAL)/final/mhd.v,$(G130ECO5)/pin-resets-fails)

.PHONY: eco5-own g130eco5-own
eco5-own:
	@status=0; for check in eco5-plan-check eco5-pin-resets eco5-pin-resets-fails pin-resets-rtl pin-resets-rtl-fails \
		eco5-sram-hold eco5-clock-report eco5-own-scripts eco5-own-equiv eco5-views eco5-views-release \
		eco5-views-compare; do $(MAKE) --no-print-directory $$check || status=1; done; test $$status -eq 0
g130eco5-own:
	@status=0; for check in g130eco5-pin-resets g130eco5-pin-resets-fails g130eco5-sram-hold g130eco5-clock-report \
		g130eco5-clock-branches g130eco5-own-scripts g130eco5-own-equiv g130eco5-views g130eco5-views-release \
		g130eco5-views-compare pin-arc-fails; do $(MAKE) --no-print-directory $$check || status=1; done; test $$status -eq 0

# When a core reset can leave the registers at the coefficient memories' pins with a mix of next
# states in the cycle in which a window write issues, and whether the coefficient clock gate has
# closed before the edge that would write them (design review rows 129 and 130), at slow
# $(call reset_window,RESULTS,STAGE[,EXTRA_TCL])
reset_window = mkdir -p $(2)/reports && { RW_DB=$(1)/6_final.odb RW_SDC=$(1)/6_final.sdc RW_EXTRA=$(3) \
	RW_SPEF=$(2)/parasitics/slow.spef RW_LIB_FILES="$(KIT_SLOW_LIBS)" RW_OUT=$(2)/reports/reset_window.rpt \
	$(PNR_EXE) -exit flow/reset_window.tcl > $(2)/reports/reset_window.log 2>&1 \
	|| { grep '^FAIL' $(2)/reports/reset_window.log; tail -5 $(2)/reports/reset_window.log; false; }; } && \
	grep '^group\|^reset window\|^coefficient clock gate' $(2)/reports/reset_window.log

.PHONY: eco5-reset-window g130eco5-reset-window
eco5-reset-window: $(ECO5)/parasitics/slow.spef
	@$(call reset_window,$(ECO5_RESULTS),$(ECO5))
g130eco5-reset-window: $(G130ECO5)/parasitics/slow.spef
	@$(call reset_window,$(G130ECO5_RESULTS),$(G130ECO5))

# The report must fail when a pin register's D pin has no path from core_rst_n
.PHONY: eco5-reset-window-fails
eco5-reset-window-fails: $(ECO5)/parasitics/slow.spef
	@mkdir -p $(ECO5)/reset-window-bad && RW_DB=$(ECO5_RESULTS)/6_final.odb RW_DAMAGED_DB=$(ECO5)/reset-window-bad/6_final.odb \
		$(PNR_EXE) -exit flow/reset_window_damage.tcl > $(ECO5)/reset-window-bad/damage.log 2>&1 \
		|| { tail -5 $(ECO5)/reset-window-bad/damage.log; false; }
	@cp $(ECO5_RESULTS)/6_final.sdc $(ECO5)/reset-window-bad/6_final.sdc
	@mkdir -p $(ECO5)/reset-window-bad/parasitics && cp $(ECO5)/parasitics/slow.spef $(ECO5)/reset-window-bad/parasitics/
	@if ( $(call reset_window,$(ECO5)/reset-window-bad,$(ECO5)/reset-window-bad) ) > $(ECO5)/reset-window-bad/run.log 2>&1; then \
		echo "the reset window report passed a database with a cut D pin"; false; \
	elif grep '^FAIL reset window: no path' $(ECO5)/reset-window-bad/reports/reset_window.log; then \
		echo "the reset window report failed the cut D pin, as it must"; \
	else echo "the reset window report stopped for another reason, see $(ECO5)/reset-window-bad/reports/reset_window.log"; false; fi

# The report must fail when the clear of the coefficient clock gate's enable comes too late to
# close the gate before the edge after a mix: the bad input adds 9 ns to the wire from the enable
# register to the gate (flow/reset_window_slow_gate.tcl), on the unchanged 1.8 database
.PHONY: eco5-reset-window-gate-fails
eco5-reset-window-gate-fails: $(ECO5)/parasitics/slow.spef
	@mkdir -p $(ECO5)/reset-window-gate-bad/parasitics && cp $(ECO5)/parasitics/slow.spef $(ECO5)/reset-window-gate-bad/parasitics/
	@if ( $(call reset_window,$(ECO5_RESULTS),$(ECO5)/reset-window-gate-bad,flow/reset_window_slow_gate.tcl) ) \
		> $(ECO5)/reset-window-gate-bad/run.log 2>&1; then \
		echo "the reset window report passed a gate whose clear comes 9 ns late"; false; \
	elif grep '^FAIL reset window: the coefficient clock gate may pass an edge after the first' $(ECO5)/reset-window-gate-bad/reports/reset_window.log \
		&& grep '^FAIL reset window: the coefficient clock gate may pass the edge after a mix' $(ECO5)/reset-window-gate-bad/reports/reset_window.log; then \
		echo "the reset window report failed the late gate clear, as it must"; \
	else echo "the reset window report stopped for another reason, see $(ECO5)/reset-window-gate-bad/reports/reset_window.log"; false; fi
