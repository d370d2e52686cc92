# Hand-off views of the final database, and their read-back

VIEWS = $(B)/views
VIEW_DB = $(RESULTS)/6_final.odb
VIEW_GDS = $(RESULTS)/6_final.gds
VIEW_CORNERS = slow typ fast
VIEW_MODES = func shift
VIEW_FILES = $(addprefix $(VIEWS)/,mhd.gds mhd.lef mhd.v $(foreach c,$(VIEW_CORNERS),mhd_$(c).spef mhd_$(c).lib) \
	$(foreach m,$(VIEW_MODES),mhd_$(m).sdc))

TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
VIEW_LIBS_slow = $(SLOW_LIBS)
VIEW_LIBS_typ = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(foreach m,$(SRAM_MACROS),$(KIT)/sg13g2_sram/lib/$(m)_typ_1p20V_25C.lib)
VIEW_LIBS_fast = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(foreach m,$(SRAM_MACROS),$(KIT)/sg13g2_sram/lib/$(m)_fast_1p32V_m55C.lib)

VIEW_RUN = $(PNR_EXE) -threads $(THREADS) -exit

# A folder with slow.spef, typ.spef and fast.spef (flow/extract.tcl, sign-off's parasitics) replaces
# the extraction of flow/views/layout.tcl, whose via resistances are the flow's lowered ones. Empty
# for releases 1.0 to 1.2, whose views keep the flow's extraction as released.
VIEW_PARASITICS =

# The views read the flow's final database and never rebuild it.
define need_final
@test -f $(VIEW_DB) -a -f $(VIEW_GDS) || (echo "no final database in $(RESULTS): run make final first" && false)
@mkdir -p $(VIEWS)/logs $(VIEWS)/work
endef

.PHONY: views views-check views-check-fails
views: $(VIEW_FILES)
	@ls -l $(VIEW_FILES)

$(VIEWS)/mhd.gds: $(wildcard $(VIEW_GDS))
	$(need_final)
	cp $(VIEW_GDS) $@

# Abstract, netlist and parasitics
$(addprefix $(VIEWS)/,mhd.lef mhd.v $(foreach c,$(VIEW_CORNERS),mhd_$(c).spef)) &: $(wildcard $(VIEW_DB)) flow/views/layout.tcl
	$(need_final)
	VIEW_DB=$(VIEW_DB) VIEW_DIR=$(VIEWS) VIEW_RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
		$(VIEW_RUN) flow/views/layout.tcl > $(VIEWS)/logs/layout.log 2>&1 || (tail $(VIEWS)/logs/layout.log && false)
	$(if $(VIEW_PARASITICS),for corner in $(VIEW_CORNERS); do cp $(VIEW_PARASITICS)/$$corner.spef $(VIEWS)/mhd_$$corner.spef; done)

# Constraints of each mode, at slow
VIEW_SDC_func = constraints/func.sdc
VIEW_SDC_shift = constraints/shift.sdc
.SECONDEXPANSION:
$(VIEWS)/mhd_%.sdc: $$(VIEW_SDC_$$*) flow/views/sdc.tcl $(VIEWS)/mhd_slow.spef
	$(need_final)
	VIEW_LIBS="$(SLOW_LIBS)" VIEW_DB=$(VIEW_DB) VIEW_SPEF=$(VIEWS)/mhd_slow.spef \
		VIEW_MODE_SDC=$(MHD_ROOT)/$(VIEW_SDC_$*) VIEW_SDC=$@ \
		$(VIEW_RUN) flow/views/sdc.tcl > $(VIEWS)/logs/sdc_$*.log 2>&1 || (tail $(VIEWS)/logs/sdc_$*.log && false)

# The models are written from the functional constraints without the input drivers. A driver
# would be counted into every arc of the model, the clock input's too, and the chip brings its own.
$(VIEWS)/work/mhd_func_model.sdc: $(VIEWS)/mhd_func.sdc
	mkdir -p $(VIEWS)/work
	grep -v '^set_driving_cell ' $< > $@

# Liberty models, one corner a session, because with several corners loaded a model takes
# clock-to-output times from the slow one
$(VIEWS)/mhd_%.lib: $(VIEWS)/work/mhd_func_model.sdc $(VIEWS)/mhd_%.spef flow/views/timing_model.tcl
	$(need_final)
	VIEW_CORNER=$* VIEW_LIBS="$(VIEW_LIBS_$*)" VIEW_DB=$(VIEW_DB) VIEW_SPEF=$(VIEWS)/mhd_$*.spef \
		VIEW_SDC=$(VIEWS)/work/mhd_func_model.sdc VIEW_LIB=$@ \
		$(VIEW_RUN) flow/views/timing_model.tcl > $(VIEWS)/logs/model_$*.log 2>&1 || (tail $(VIEWS)/logs/model_$*.log && false)

# Read-back
# Every check runs, and a failed one fails the target at the end.
VIEW_CHECK_LEFS = $(TECH_LEF) $(LEFS)

define check_netlist
@VIEW_CORNER=$(1) VIEW_LIBS="$(VIEW_LIBS_$(1))" VIEW_LEFS="$(VIEW_CHECK_LEFS)" VIEW_NETLIST=$(VIEWS)/mhd.v \
		VIEW_SPEF=$(VIEWS)/mhd_$(1).spef VIEW_SDC=$(VIEWS)/mhd_$(2).sdc \
		$(VIEW_RUN) flow/views/check_netlist.tcl > $(VIEWS)/logs/check_$(1)_$(2).log 2>&1 \
		&& grep "^timing" $(VIEWS)/logs/check_$(1)_$(2).log \
		|| (echo "FAIL  netlist at $(1) in $(2) mode, see $(VIEWS)/logs/check_$(1)_$(2).log"; touch $(VIEWS)/logs/check.failed)
endef

views-check: $(VIEW_FILES)
	@rm -f $(VIEWS)/logs/check.failed
	@VIEW_DIR=$(VIEWS) VIEW_LEF=$(VIEWS)/mhd.lef VIEW_TECH_LEF=$(TECH_LEF) VIEW_WORK=$(VIEWS)/work \
		$(VIEW_RUN) flow/views/check_abstract.tcl > $(VIEWS)/logs/check_abstract.log 2>&1 \
		|| (echo "FAIL  abstract and models, see $(VIEWS)/logs/check_abstract.log"; touch $(VIEWS)/logs/check.failed)
	$(call check_netlist,slow,func)
	$(call check_netlist,slow,shift)
	$(call check_netlist,typ,func)
	$(call check_netlist,fast,func)
	@klayout -b -r flow/views/check_gds.py -rd gds=$(VIEWS)/mhd.gds -rd lef=$(VIEWS)/mhd.lef > $(VIEWS)/logs/check_gds.log 2>&1 \
		|| (echo "FAIL  GDS, see $(VIEWS)/logs/check_gds.log"; touch $(VIEWS)/logs/check.failed)
	@cd $(VIEWS)/logs && grep -h "^view" check_abstract.log check_slow_func.log check_slow_shift.log \
		check_typ_func.log check_fast_func.log check_gds.log | awk '!seen[$$2]++'
	@test ! -f $(VIEWS)/logs/check.failed

# The read-back must fail on constraints that source another file and on an abstract without supply pins
views-check-fails: $(VIEW_FILES)
	@mkdir -p $(VIEWS)/bad
	@(echo "source /opt/signoff/sdc.tcl"; cat $(VIEWS)/mhd_func.sdc) > $(VIEWS)/bad/mhd_func.sdc
	@sed '/^  PIN VDD/,/^  END VDD/d; /^  PIN VSS/,/^  END VSS/d' $(VIEWS)/mhd.lef > $(VIEWS)/bad/mhd.lef
	@if VIEW_CORNER=slow VIEW_LIBS="$(SLOW_LIBS)" VIEW_LEFS="$(VIEW_CHECK_LEFS)" VIEW_NETLIST=$(VIEWS)/mhd.v \
		VIEW_SPEF=$(VIEWS)/mhd_slow.spef VIEW_SDC=$(VIEWS)/bad/mhd_func.sdc \
		$(VIEW_RUN) flow/views/check_netlist.tcl > $(VIEWS)/bad/check_sdc.log 2>&1; then \
		echo "the read-back passed constraints that source another file"; false; \
	else echo "the read-back failed constraints that source another file, as it must: $$(grep '^Error' $(VIEWS)/bad/check_sdc.log)"; fi
	@if VIEW_DIR=$(VIEWS) VIEW_LEF=$(VIEWS)/bad/mhd.lef VIEW_TECH_LEF=$(TECH_LEF) VIEW_WORK=$(VIEWS)/bad \
		$(VIEW_RUN) flow/views/check_abstract.tcl > $(VIEWS)/bad/check_abstract.log 2>&1; then \
		echo "the read-back passed an abstract without supply pins"; false; \
	else echo "the read-back failed an abstract without supply pins, as it must: $$(grep '^Error' $(VIEWS)/bad/check_abstract.log)"; fi

# Read-back of a release's views under its own names (flow/views/release.py): the netlist with
# its slow parasitics and constraints, the GDS against the abstract, and every model
.PHONY: views-release-check
VIEW_RELEASE ?= $(VIEWS)/release
VIEW_NAME ?= mhd
views-release-check:
	@VIEW_CORNER=slow VIEW_LIBS="$(VIEW_LIBS_slow)" VIEW_LEFS="$(TECH_LEF) $(LEFS)" VIEW_NETLIST=$(VIEW_RELEASE)/$(VIEW_NAME).v \
		VIEW_SPEF=$(VIEW_RELEASE)/$(VIEW_NAME)_slow.spef VIEW_SDC=$(VIEW_RELEASE)/$(VIEW_NAME)_func.sdc \
		$(VIEW_RUN) flow/views/check_netlist.tcl > $(VIEW_RELEASE)/check_netlist.log 2>&1 \
		|| (tail $(VIEW_RELEASE)/check_netlist.log && false)
	@grep "^timing" $(VIEW_RELEASE)/check_netlist.log
	@klayout -b -r flow/views/check_gds.py -rd gds=$(VIEW_RELEASE)/$(VIEW_NAME).gds -rd lef=$(VIEW_RELEASE)/$(VIEW_NAME).lef \
		> $(VIEW_RELEASE)/check_gds.log 2>&1 || (tail $(VIEW_RELEASE)/check_gds.log && false)
	@grep "^view" $(VIEW_RELEASE)/check_gds.log
	@VIEW_MODELS="$(foreach c,$(VIEW_CORNERS),$(VIEW_RELEASE)/$(VIEW_NAME)_$(c).lib)" \
		$(VIEW_RUN) flow/views/read_models.tcl > $(VIEW_RELEASE)/read_models.log 2>&1 \
		|| (tail $(VIEW_RELEASE)/read_models.log && false)
	@grep "^view" $(VIEW_RELEASE)/read_models.log
