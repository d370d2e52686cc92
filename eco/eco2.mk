# Release 1.2: power recovery on the routed database of release 1.1
#
# The function is 1.1's. flow/eco_power.tcl resizes clock tree cells, takes out hold cells with
# slack to spare and downsizes logic on paths with setup slack, each within the floors below, and
# routes the changed nets incrementally. The flow's final stage then writes the views as flow
# variant eco2. doc/physical.rst, section Power recovery of release 1.2, derives the settings.

ECO2 := $(B)/eco2
ECO2_RESULTS := $(B)/orfs/results/ihp-sg13g2/mhd/eco2
ECO2_TYP_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(foreach m,$(SRAM_MACROS),$(KIT)/sg13g2_sram/lib/$(m)_typ_1p20V_25C.lib)

# Floors and caps of the stage, read against sign-off's parasitics
ECO2_SETUP_FLOOR ?= 0.6
ECO2_HOLD_FLOOR ?= 0.07
ECO2_HOLD_GUARD ?= 0.03
ECO2_HOLD_REPAIR ?= 0.06
ECO2_DATA_GUARD ?= 0.2
ECO2_CLOCK_STEPS ?= 2
ECO2_CLOCK_SLEW_CAP ?= 0.2
ECO2_INSERTION_CAP ?= 2.65
ECO2_SETTINGS = setup=$(ECO2_SETUP_FLOOR) hold=$(ECO2_HOLD_FLOOR) guard=$(ECO2_HOLD_GUARD) \
	repair=$(ECO2_HOLD_REPAIR) data=$(ECO2_DATA_GUARD) steps=$(ECO2_CLOCK_STEPS) \
	slew=$(ECO2_CLOCK_SLEW_CAP) insertion=$(ECO2_INSERTION_CAP)

# The full-load activity only adds power figures to the stage's log; no decision reads it
ECO2_SAIF ?=

.PHONY: eco2 eco2-final eco2-frozen

$(eval $(call key,eco2_power,flow/eco_power.tcl $(ECO1_RESULTS)/6_final.odb $(ECO1_RESULTS)/6_final.sdc,$(ECO1)/final.done,$(ECO2_SETTINGS) saif=$(ECO2_SAIF)))
$(ECO2)/power.done: $(K)/eco2_power.key
	rm -rf $(ECO2)/power && mkdir -p $(ECO2)/power $(ECO2_RESULTS)
	ECO_IN=$(ECO1_RESULTS)/6_final.odb ECO_SDC=$(ECO1_RESULTS)/6_final.sdc ECO_OUT=$(ECO2_RESULTS)/5_route.odb \
		ECO_DIR=$(ECO2)/power ECO_THREADS=$(THREADS) ECO_SETUP_FLOOR=$(ECO2_SETUP_FLOOR) \
		ECO_HOLD_FLOOR=$(ECO2_HOLD_FLOOR) ECO_HOLD_GUARD=$(ECO2_HOLD_GUARD) ECO_HOLD_REPAIR=$(ECO2_HOLD_REPAIR) \
		ECO_DATA_GUARD=$(ECO2_DATA_GUARD) ECO_CLOCK_STEPS=$(ECO2_CLOCK_STEPS) \
		ECO_CLOCK_SLEW_CAP=$(ECO2_CLOCK_SLEW_CAP) ECO_INSERTION_CAP=$(ECO2_INSERTION_CAP) \
		ECO_SAIF=$(ECO2_SAIF) ECO_SAIF_SCOPE=mhd_tb/dut \
		SLOW_LIB_FILES="$(SLOW_LIBS)" FAST_LIB_FILES="$(FAST_LIBS)" TYP_LIB_FILES="$(ECO2_TYP_LIBS)" \
		PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef \
		RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8" \
		$(PNR_EXE) -exit flow/eco_power.tcl > $(ECO2)/power/eco.log 2>&1 || (tail $(ECO2)/power/eco.log && false)
	grep "^eco" $(ECO2)/power/eco.log | tee $(ECO2)/power/summary.txt
	cp $(ECO1_RESULTS)/6_final.sdc $(ECO2_RESULTS)/5_route.sdc
	touch $@

# Final database, GDS and netlist, under the names that the release's sign-off configuration reads
$(ECO2)/final.done: $(ECO2)/power.done
	$(FLOW) FLOW_VARIANT=eco2 do-finish
	$(FLOW) FLOW_VARIANT=eco2 do-gds
	cp $(ECO1_COPY)/synth/mhd.v $(ECO2_RESULTS)/1_2_yosys.v
	mkdir -p $(ECO2)/final
	cp $(ECO2_RESULTS)/6_final.def $(ECO2)/final/mhd.def
	cp $(ECO2_RESULTS)/6_final.gds $(ECO2)/final/mhd.gds
	cp $(ECO2_RESULTS)/6_final.v $(ECO2)/final/mhd.v
	touch $@
eco2-final: $(ECO2)/final.done
eco2: eco2-final

# The removed hold cells go into the except list of the release's [frozen] table
eco2-frozen: $(ECO2)/power.done
	$(PYTHON) flow/eco_frozen.py --changes $(ECO2)/power/changes.txt --toml signoff/mhd_eco2.toml

# The project's own checks on the 1.2 database, each in the ECO's folder
ECO2_OWN_BUILD := $(MHD_ROOT)/build/own-eco2
.PHONY: eco2-own eco2-sram-hold eco2-clock-report eco2-own-scripts eco2-views
eco2-sram-hold: $(ECO2)/final.done
	mkdir -p $(ECO2)/reports
	for corner in fast slow; do \
		libs="$(FAST_LIBS)"; test $$corner = slow && libs="$(SLOW_LIBS)"; \
		STAGE_DB=$(ECO2_RESULTS)/6_final.odb STAGE_SDC=$(MHD_ROOT)/constraints/func.sdc STAGE_SPEF=$(ECO2_RESULTS)/6_final.spef \
			STAGE_CORNER=$$corner STAGE_LIB_FILES="$$libs" \
			$(PNR_EXE) -exit flow/sram_hold.tcl > $(ECO2)/reports/sram_hold_$$corner.log 2>&1 \
			|| { tail $(ECO2)/reports/sram_hold_$$corner.log; exit 1; }; \
		grep "^corner\|^sram" $(ECO2)/reports/sram_hold_$$corner.log; \
	done

eco2-clock-report: $(ECO2)/final.done
	mkdir -p $(ECO2)/reports
	STAGE_DB=$(ECO2_RESULTS)/6_final.odb STAGE_SDC=$(ECO2_RESULTS)/6_final.sdc SLOW_LIB_FILES="$(SLOW_LIBS)" \
		STAGE_SPEF=$(ECO2_RESULTS)/6_final.spef PLATFORM_DIR=$(PLATFORM_DIR) INSERTION_LIMIT=$(INSERTION_LIMIT) \
		$(PNR_EXE) -exit flow/clock_report.tcl > $(ECO2)/reports/clock_6_final.log 2>&1; status=$$?; \
		grep "^clock\|^macro\|^gate\|^insertion" $(ECO2)/reports/clock_6_final.log; test $$status -eq 0

eco2-own-scripts: $(ECO2)/final.done
	$(MAKE) --no-print-directory check-scan-shift check-reset-x check-power-ratios \
		OWN_STAGES=$(ECO2_RESULTS) OWN_BUILD=$(ECO2_OWN_BUILD)

eco2-views: $(ECO2)/final.done
	$(MAKE) --no-print-directory views views-check views-check-fails RESULTS=$(ECO2_RESULTS) VIEWS=$(ECO2)/views

eco2-own:
	@status=0; for check in eco2-sram-hold eco2-clock-report eco2-own-scripts eco2-views; do \
		$(MAKE) --no-print-directory $$check || status=1; done; test $$status -eq 0

# Layout picture for the README, from the 1.2 final DEF
.PHONY: eco2-picture
eco2-picture: $(ECO2)/final.done
	PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_DEF=$(ECO2)/final/mhd.def PICTURE_PNG=$(MHD_ROOT)/doc/layout.png \
		QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/picture.tcl > $(ECO2)/picture.log 2>&1 \
		|| (tail $(ECO2)/picture.log && false)
	test -s doc/layout.png

# Power split and slack profile of a routed database, from the own full-load window
# (make power-split for 1.1; POWER_SPLIT_BUILD=$(MHD_ROOT)/build/own-eco2 for 1.2)

POWER_SPLIT_BUILD ?= $(MHD_ROOT)/build/own-eco1
POWER_SPLIT_DB ?= $(POWER_SPLIT_BUILD)/final/stage.odb
POWER_SPLIT_SPEF ?= $(POWER_SPLIT_BUILD)/final/stage.spef
POWER_SPLIT_NETLIST ?= $(POWER_SPLIT_BUILD)/final/mhd.v
POWER_SPLIT_SAIF ?= $(POWER_SPLIT_BUILD)/power/workload.saif
POWER_SPLIT_SCOPE ?= mhd_tb/dut
POWER_SPLIT_SDC ?= $(MHD_ROOT)/constraints/func.sdc
POWER_SPLIT_DIR ?= $(POWER_SPLIT_BUILD)/split
POWER_SPLIT_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(foreach m,$(SRAM_MACROS),$(KIT)/sg13g2_sram/verilog/$(m).v)
# Timing reads the libraries that the flow and sign-off read
POWER_SPLIT_LIBS_slow ?= $(SLOW_LIBS)
POWER_SPLIT_LIBS_fast ?= $(FAST_LIBS)

.PHONY: power-split
power-split: $(POWER_SPLIT_DIR)/power_split.txt
	@cat $(POWER_SPLIT_DIR)/inputs.txt $<

# Power at the typical corner, one line an instance
$(POWER_SPLIT_DIR)/instances.tsv: $(POWER_SPLIT_DB) $(POWER_SPLIT_SPEF) $(POWER_SPLIT_SAIF) flow/power_split.tcl
	@mkdir -p $(@D)
	SPLIT_DB=$(POWER_SPLIT_DB) SPLIT_SDC=$(POWER_SPLIT_SDC) SPLIT_SPEF=$(POWER_SPLIT_SPEF) \
		SPLIT_SAIF=$(POWER_SPLIT_SAIF) SPLIT_SCOPE=$(POWER_SPLIT_SCOPE) SPLIT_OUT=$@.new \
		$(PNR_EXE) -exit flow/power_split.tcl > $(@D)/power.log 2>&1 || (tail $(@D)/power.log && false)
	@mv $@.new $@

# Worst slack through each cell: setup at slow, hold at fast
$(POWER_SPLIT_DIR)/slack_%.tsv: $(POWER_SPLIT_DB) $(POWER_SPLIT_SPEF) flow/slack_profile.tcl
	@mkdir -p $(@D)
	PROFILE_DB=$(POWER_SPLIT_DB) PROFILE_SDC=$(POWER_SPLIT_SDC) PROFILE_SPEF=$(POWER_SPLIT_SPEF) \
		PROFILE_CORNER=$* PROFILE_LIBS="$(POWER_SPLIT_LIBS_$*)" PROFILE_OUT=$@.new \
		$(PNR_EXE) -exit flow/slack_profile.tcl > $(@D)/slack_$*.log 2>&1 || (tail $(@D)/slack_$*.log && false)
	@mv $@.new $@
	@grep "^worst" $(@D)/slack_$*.log

# Tables by class, unit, slack and master
$(POWER_SPLIT_DIR)/power_split.txt: $(POWER_SPLIT_DIR)/instances.tsv $(POWER_SPLIT_DIR)/slack_slow.tsv \
		$(POWER_SPLIT_DIR)/slack_fast.tsv $(POWER_SPLIT_NETLIST) flow/power_split.py
	$(PYTHON) flow/power_split.py --power $< --netlist $(POWER_SPLIT_NETLIST) --models $(POWER_SPLIT_MODELS) \
		--setup $(@D)/slack_slow.tsv --hold $(@D)/slack_fast.tsv > $@.new
	@mv $@.new $@
	@for file in $(POWER_SPLIT_DB) $(POWER_SPLIT_SPEF) $(POWER_SPLIT_SAIF) $(POWER_SPLIT_NETLIST); do \
		echo "$$file of $$(date -r $$file '+%F %T'), sha1 $$(sha1sum < $$file | cut -c1-12)"; \
	done > $(@D)/inputs.txt
