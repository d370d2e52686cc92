# Release 1.7: the project's own checks on the four stages (the two bases with spares and the two
# metal-only ECOs), the views of the two releases, and the pictures
#
# For each stage S of spares, g130spares, metal and g130metal:
#   S-sram-hold S-clock-report S-own-scripts S-own-equiv   and S-own, which runs them all
# for the bases also S-check (spare coverage) and S-check-fails (the check fails bad inputs),
# for the grade's stages S-clock-branches, and for the two releases S-views, S-views-release
# (the views under the release's own names), S-views-compare (against 1.6) and S-picture-doc.

STRIP_LEFS := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef

# $(call own_equiv_stripped,NETLIST_DB,GOLDEN,DIR): the own register-pairing proof of a stage
# against 1.6's patched synthesis, on a copy of its netlist without the unused spare and tie
# cells, which that proof cannot pair (the sign-off command's equivalence check judges the
# netlist as it is)
own_equiv_stripped = rm -rf $(3) && mkdir -p $(3) && \
	$(call own_write_netlist,$(1),$(3)/final.v) > $(3)/netlist.log 2>&1 && \
	$(PYTHON) flow/spares/strip.py --lef $(STRIP_LEFS) $(3)/final.v $(3)/stripped.v && : > $(3)/changed.txt && \
	$(PYTHON) tools/eco_equiv.py --golden $(2) --candidate $(3)/stripped.v --work $(3)/work --changed $(3)/changed.txt \
		$(foreach l,$(KIT_SLOW_LIBS),--lib $(l)) --threads $(THREADS)

define release17_stage
# $(1) stage, $(2) results, $(3) golden synthesis, $(4) own settings, $(5) functional SDC
.PHONY: $(1)-parasitics $(1)-sram-hold $(1)-clock-report $(1)-own-scripts $(1)-own-equiv $(1)-own $(1)-picture
$(B)/$(1)/parasitics/slow.spef: $(B)/$(1)/final.done flow/extract.tcl
	$$(call eco3_extract,$(2)/6_final.odb,$(B)/$(1)/parasitics)
$(1)-parasitics: $(B)/$(1)/parasitics/slow.spef

$(1)-sram-hold: $(B)/$(1)/parasitics/slow.spef
	mkdir -p $(B)/$(1)/reports
	$$(call eco3_sram,$(2)/6_final.odb,$(B)/$(1)/parasitics,$$(KIT_FAST_LIBS),$$(KIT_SLOW_LIBS),$(B)/$(1)/reports)

$(1)-clock-report: $(B)/$(1)/parasitics/slow.spef
	mkdir -p $(B)/$(1)/reports
	$$(call eco3_clock,$(2)/6_final.odb,$(2)/6_final.sdc,$(B)/$(1)/parasitics/slow.spef,$$(KIT_SLOW_LIBS),$(B)/$(1)/reports/clock_6_final.log)

$(1)-own-scripts: $(B)/$(1)/final.done
	$$(MAKE) --no-print-directory check-scan-shift check-reset-x check-power-ratios OWN_STAGES=$(2) \
		OWN_BUILD=$(MHD_ROOT)/build/own-$(1) $(4)

$(1)-own-equiv: $(B)/$(1)/final.done
	@$$(call own_equiv_stripped,$(2)/6_final.odb,$(3),$(B)/$(1)/own-equiv)

$(1)-picture: $(B)/$(1)/final.done
	PICTURE_LEFS="$$(PICTURE_LEFS)" PICTURE_DEF=$(B)/$(1)/final/mhd.def PICTURE_PNG=$(B)/$(1)/layout.png \
		QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/picture.tcl > $(B)/$(1)/picture.log 2>&1 \
		|| (tail $(B)/$(1)/picture.log && false)
	test -s $(B)/$(1)/layout.png
endef

G130_OWN17 = OWN_PERIOD_NS=7.69 OWN_FUNC_SDC=$(MHD_ROOT)/$(G130_SDC) OWN_POWER_SUFFIX=$(G130_POWER_SUFFIX)
$(eval $(call release17_stage,spares,$(SPARES_RESULTS),$(ECO4_COPY)/synth/mhd.v,,constraints/func.sdc))
$(eval $(call release17_stage,g130spares,$(G130SPARES_RESULTS),$(G130ECO1)/synth/mhd.v,$(G130_OWN17),$(G130_SDC)))
$(eval $(call release17_stage,metal,$(METAL_RESULTS),$(ECO4_COPY)/synth/mhd.v,,constraints/func.sdc))
$(eval $(call release17_stage,g130metal,$(G130METAL_RESULTS),$(G130ECO1)/synth/mhd.v,$(G130_OWN17),$(G130_SDC)))

.PHONY: g130spares-clock-branches g130metal-clock-branches
g130spares-clock-branches: $(G130SPARES)/parasitics/slow.spef
	$(call clock_branches,$(G130SPARES_RESULTS)/6_final.odb,$(MHD_ROOT)/$(G130_SDC),$(G130SPARES)/parasitics,$(G130SPARES)/reports)
g130metal-clock-branches: $(G130METAL)/parasitics/slow.spef
	$(call clock_branches,$(G130METAL_RESULTS)/6_final.odb,$(MHD_ROOT)/$(G130_SDC),$(G130METAL)/parasitics,$(G130METAL)/reports)

# Spare coverage of each base, and bad inputs that the check must fail: the 1.6 DEF, which has
# no spares, and the base without the pair beside t_valid
SPARES_LEF_ARGS = --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
spares_check = $(PYTHON) flow/spares/coverage.py --def $(1) $(SPARES_LEF_ARGS) --select $(2) --near '$(SPARES_TVALID)' \
	--report $(3)
spares_check_fails = mkdir -p $(3) && \
	if $(call spares_check,$(1),$(4),$(3)/no_spares.txt) > /dev/null; then \
		echo "the spare check passed a DEF without spares"; false; \
	else echo "the spare check failed the 1.6 DEF, as it must: $$(grep -m1 '^FAIL' $(3)/no_spares.txt)"; fi && \
	grep -v '^ *- spare_near_' $(2) > $(3)/no_near.def && \
	if $(call spares_check,$(3)/no_near.def,$(4),$(3)/no_near.txt) > /dev/null; then \
		echo "the spare check passed a base without the spares beside t_valid"; false; \
	else echo "the spare check failed a base without the spares beside t_valid, as it must: $$(grep -m1 '^FAIL' $(3)/no_near.txt)"; fi

.PHONY: spares-check spares-check-fails g130spares-check g130spares-check-fails
spares-check: $(SPARES)/final.done
	@$(call spares_check,$(SPARES)/final/mhd.def,$(SPARES_SELECT),$(SPARES)/coverage.txt)
spares-check-fails: $(SPARES)/final.done
	@$(call spares_check_fails,$(ECO4)/final/mhd.def,$(SPARES)/final/mhd.def,$(SPARES)/bad,$(SPARES_SELECT))
g130spares-check: $(G130SPARES)/final.done
	@$(call spares_check,$(G130SPARES)/final/mhd.def,$(G130SPARES_SELECT),$(G130SPARES)/coverage.txt)
g130spares-check-fails: $(G130SPARES)/final.done
	@$(call spares_check_fails,$(G130ECO1)/final/mhd.def,$(G130SPARES)/final/mhd.def,$(G130SPARES)/bad,$(G130SPARES_SELECT))

# The own scan check must still fail a spare flop that sits on a clock: one spare flop of the
# base's netlist gets the first scan flop's clock net
.PHONY: spares-scan-fails
spares-scan-fails: $(SPARES)/final.done
	@mkdir -p $(SPARES)/scan_fails
	@$(call own_write_netlist,$(SPARES_RESULTS)/6_final.odb,$(SPARES)/scan_fails/final.v) > $(SPARES)/scan_fails/netlist.log 2>&1
	@$(PYTHON) flow/spares/clock_a_spare.py $(SPARES)/scan_fails/final.v $(SPARES)/scan_fails/bad.v
	@if $(OWN_PYTHON) signoff/own/scan_chains.py --netlist $(SPARES)/scan_fails/bad.v --models $(OWN_MODELS) \
		--json $(SPARES)/scan_fails/chains.json --plusargs $(SPARES)/scan_fails/chains.args > $(SPARES)/scan_fails/chains.txt 2>&1; then \
		echo "the scan check passed a clocked spare flop off the chains"; false; \
	else echo "the scan check failed a clocked spare flop off the chains, as it must: $$(grep -m1 '^FAIL' $(SPARES)/scan_fails/chains.txt)"; fi

.PHONY: spares-own g130spares-own metal-own g130metal-own
spares-own:
	@status=0; for check in spares-check spares-check-fails spares-scan-fails spares-sram-hold spares-clock-report \
		spares-own-scripts spares-own-equiv; do $(MAKE) --no-print-directory $$check || status=1; done; test $$status -eq 0
g130spares-own:
	@status=0; for check in g130spares-check g130spares-check-fails g130spares-sram-hold g130spares-clock-report \
		g130spares-clock-branches g130spares-own-scripts g130spares-own-equiv; do \
		$(MAKE) --no-print-directory $$check || status=1; done; test $$status -eq 0
metal-own:
	@status=0; for check in metal-sram-hold metal-clock-report metal-own-scripts metal-own-equiv metal-views \
		metal-views-release metal-views-compare; do $(MAKE) --no-print-directory $$check || status=1; done; test $$status -eq 0
g130metal-own:
	@status=0; for check in g130metal-sram-hold g130metal-clock-report g130metal-clock-branches g130metal-own-scripts \
		g130metal-own-equiv g130metal-views g130metal-views-release g130metal-views-compare pin-arc-fails; do \
		$(MAKE) --no-print-directory $$check || status=1; done; test $$status -eq 0

# Views of the two releases, read back, then copied under the release's names with headers that
# name it, and read back again under those names
.PHONY: metal-views g130metal-views metal-views-release g130metal-views-release metal-views-compare g130metal-views-compare
metal-views: $(METAL)/final.done $(METAL)/parasitics/slow.spef
	$(MAKE) --no-print-directory views views-check views-check-fails RESULTS=$(METAL_RESULTS) VIEWS=$(METAL)/views \
		SLOW_LIBS="$(KIT_SLOW_LIBS)" VIEW_LIBS_slow="$(KIT_SLOW_LIBS)" VIEW_LIBS_typ="$(KIT_TYP_LIBS)" \
		VIEW_LIBS_fast="$(KIT_FAST_LIBS)" VIEW_PARASITICS=$(METAL)/parasitics
g130metal-views: $(G130METAL)/final.done $(G130METAL)/parasitics/slow.spef
	$(MAKE) --no-print-directory views views-check views-check-fails RESULTS=$(G130METAL_RESULTS) VIEWS=$(G130METAL)/views \
		SLOW_LIBS="$(KIT_SLOW_LIBS)" VIEW_LIBS_slow="$(KIT_SLOW_LIBS)" VIEW_LIBS_typ="$(KIT_TYP_LIBS)" \
		VIEW_LIBS_fast="$(KIT_FAST_LIBS)" VIEW_PARASITICS=$(G130METAL)/parasitics VIEW_SDC_func=$(G130_SDC)

# $(call views_release,VIEWS,NAME,TITLE)
views_release = $(PYTHON_EXE) flow/views/release.py --views $(1) --name $(2) --title "$(3)" --out $(1)/release && \
	$(MAKE) --no-print-directory views-release-check VIEWS=$(1) VIEW_RELEASE=$(1)/release VIEW_NAME=$(2) \
		SLOW_LIBS="$(KIT_SLOW_LIBS)" VIEW_LIBS_slow="$(KIT_SLOW_LIBS)"
metal-views-release: metal-views
	@$(call views_release,$(METAL)/views,mhd_1.7,mhd release 1.7, 117.5 MHz (8.51 ns), metal-only ECO on the base with spares)
g130metal-views-release: g130metal-views
	@$(call views_release,$(G130METAL)/views,mhd_1.7_g130,mhd release 1.7, 130 MHz grade (7.69 ns), metal-only ECO on the base with spares)

# The abstract must stay 1.6's pin by pin and the models keep its ports and arcs. The grade's
# t_valid must leave within 20 ps of the grade's 1.5 model at slow.
metal-views-compare: metal-views eco4-views
	$(PYTHON) flow/views/compare_lef.py $(ECO4)/views/mhd.lef $(METAL)/views/mhd.lef
	@for corner in slow typ fast; do echo "1.6 to 1.7 at $$corner"; \
		$(PYTHON) flow/views/compare_models.py $(ECO4)/views/mhd_$$corner.lib $(METAL)/views/mhd_$$corner.lib || exit 1; done
g130metal-views-compare: g130metal-views g130eco1-views g130-views
	$(PYTHON) flow/views/compare_lef.py $(G130ECO1)/views/mhd.lef $(G130METAL)/views/mhd.lef
	@for corner in slow typ fast; do echo "the grade's 1.6 to 1.7 at $$corner"; \
		$(PYTHON) flow/views/compare_models.py $(G130ECO1)/views/mhd_$$corner.lib $(G130METAL)/views/mhd_$$corner.lib || exit 1; done
	$(PYTHON) flow/views/pin_arc.py --pin t_valid --within 0.020 $(G130)/views/mhd_slow.lib $(G130METAL)/views/mhd_slow.lib

# The t_valid comparison must fail the grade's 1.6 model, whose t_valid leaves later
.PHONY: pin-arc-fails
pin-arc-fails: g130eco1-views g130-views
	@if $(PYTHON) flow/views/pin_arc.py --pin t_valid --within 0.020 $(G130)/views/mhd_slow.lib $(G130ECO1)/views/mhd_slow.lib; then \
		echo "the t_valid comparison passed the grade's 1.6 model"; false; \
	else echo "the t_valid comparison failed the grade's 1.6 model, as it must"; fi

.PHONY: metal-picture-doc g130metal-picture-doc
metal-picture-doc: metal-picture
	cp $(METAL)/layout.png doc/layout.png
g130metal-picture-doc: g130metal-picture
	cp $(G130METAL)/layout.png doc/layout_g130.png
