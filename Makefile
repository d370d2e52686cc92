# mhd: synthesis and the physical flow

MHD_ROOT := $(abspath .)
FLOW_BUILD ?= build/flow
B := $(MHD_ROOT)/$(FLOW_BUILD)
K := $(B)/keys
THREADS ?= 4
LANES ?= -
PYTHON ?= python3
export PYTHONDONTWRITEBYTECODE = 1

include tools/tools.mk

RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
LEFS := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(foreach m,$(SRAM_MACROS),$(KIT)/sg13g2_sram/lef/$(m).lef)

FLOW_VARIANT := base
RESULTS := $(B)/orfs/results/ihp-sg13g2/mhd/$(FLOW_VARIANT)
FLOW = env MHD_ROOT=$(MHD_ROOT) MHD_BUILD=$(B) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(MHD_ROOT)/flow/config.mk WORK_HOME=$(B)/orfs FLOW_VARIANT=$(FLOW_VARIANT) \
	OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS)

.PHONY: sram-hold synth floorplan place cts route eco final report-place report-cts clock-report clock-report-fails picture signoff ci-checks ci-flow equiv check-floorplan check-floorplan-fails FORCE
FORCE:

# A stage's key holds a digest of its inputs' content and is rewritten only when that changes,
# so that a stage is redone when what it reads differs, not when a file is merely touched.
define key
$(K)/$(1).key: FORCE $(3)
	@mkdir -p $(K)
	@(cat $(2) | sha1sum; echo "$(4)") > $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@
endef

# Synthesis
$(eval $(call key,synth,$(RTL_FILES) constraints/func.sdc constraints/synth.sdc tools/synth.tcl,,LANES=$(LANES)))
$(B)/synth/mhd.v: $(K)/synth.key
	@test -n "$(RTL_FILES)" || (echo "no RTL files: design.json lists none" && false)
	mkdir -p $(B)/synth
	$(SYNTH_RUN) $(B)/synth constraints/func.sdc,constraints/synth.sdc $(LANES) $(RTL_FILES) > $(B)/synth/synth.log 2>&1 \
		|| (tail -20 $(B)/synth/synth.log && false)
	$(PYTHON) flow/cell_count.py $(B)/synth/cells.txt | tee $(B)/synth/count.txt
synth: $(B)/synth/mhd.v

# Floorplan: outline, macros, channels, pins, grid, scan flops
$(eval $(call key,floorplan,flow/floorplan.py flow/config.mk constraints/func.sdc constraints/flow.sdc flow/cut_rows.tcl flow/pdn.tcl flow/pdn_join.tcl flow/scan_swap.tcl flow/tracks.tcl flow/layers.tcl $(B)/synth/mhd.v,$(B)/synth/mhd.v))
$(B)/floorplan.done: $(K)/floorplan.key
	mkdir -p $(B)/floorplan $(RESULTS)
	$(PYTHON) flow/floorplan.py --netlist $(B)/synth/mhd.v $(foreach f,$(LEFS),--lef $(f)) \
		--tcl $(B)/floorplan/floorplan.tcl \
		--mk $(B)/floorplan/floorplan.mk --json $(B)/floorplan/plan.json | tee $(B)/floorplan/plan.txt
	cp $(B)/synth/mhd.v $(RESULTS)/1_2_yosys.v
	cat constraints/func.sdc constraints/flow.sdc > $(RESULTS)/1_2_yosys.sdc
	$(FLOW) do-1_synth do-floorplan
	touch $@
floorplan: $(B)/floorplan.done

# Placement, with the scan chains stitched after global placement, then setup repair
# The repaired database replaces the flow's 3_place.odb, so that the clock tree starts from it.
$(eval $(call key,place,flow/scan_stitch.tcl flow/dont_use.tcl flow/config.mk $(RESULTS)/2_floorplan.odb,$(B)/floorplan.done))
$(B)/place.done: $(K)/place.key
	$(FLOW) do-place
	$(FLOW) do-3_6_place_repair_timing
	cp $(RESULTS)/3_6_place_repair_timing.odb $(RESULTS)/3_place.odb
	touch $@
place: $(B)/place.done

# Clock tree
$(eval $(call key,cts,flow/clock_prepare.tcl flow/clock_taps.tcl flow/post_cts.tcl flow/config.mk constraints/func.sdc constraints/flow.sdc $(RESULTS)/3_place.odb,$(B)/place.done))
$(B)/cts.done: $(K)/cts.key
	$(FLOW) do-cts
	touch $@
cts: $(B)/cts.done

# Routing
$(eval $(call key,route,flow/route_layers.tcl flow/config.mk $(RESULTS)/4_cts.odb,$(B)/cts.done))
$(B)/route.done: $(K)/route.key
	$(FLOW) do-route
	touch $@
route: $(B)/route.done

# ECO on the routed database
# The router's own result (5_3_fillcell.odb) stays as it is; the ECO writes 5_route.odb, which
# the final stage reads. It runs on every build and reports when it has nothing to fix.
ECO_HOLD_MARGIN ?= 0.05
FAST_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(foreach m,$(SRAM_MACROS),$(KIT)/sg13g2_sram/lib/$(m)_fast_1p32V_m55C.lib)
$(eval $(call key,eco,flow/eco.tcl $(RESULTS)/5_3_fillcell.odb $(RESULTS)/5_route.sdc,$(B)/route.done,margin=$(ECO_HOLD_MARGIN)))
$(B)/eco.done: $(K)/eco.key
	rm -rf $(B)/eco && mkdir -p $(B)/eco
	ECO_IN=$(RESULTS)/5_3_fillcell.odb ECO_SDC=$(RESULTS)/5_route.sdc ECO_OUT=$(RESULTS)/5_route.odb \
		ECO_DIR=$(B)/eco ECO_THREADS=$(THREADS) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
		SLOW_LIB_FILES="$(SLOW_LIBS)" FAST_LIB_FILES="$(FAST_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) \
		RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8" \
		$(PNR_EXE) -exit flow/eco.tcl > $(B)/eco/eco.log 2>&1 || (tail $(B)/eco/eco.log && false)
	grep "^eco" $(B)/eco/eco.log | tee $(B)/eco/summary.txt
	touch $@
eco: $(B)/eco.done

# Final database and GDS, copied to the names that the sign-off configuration reads
$(B)/final.done: $(B)/eco.done
	$(FLOW) do-finish
	$(FLOW) do-gds
	mkdir -p $(B)/final
	cp $(RESULTS)/6_final.def $(B)/final/mhd.def
	cp $(RESULTS)/6_final.gds $(B)/final/mhd.gds
	cp $(RESULTS)/6_final.v $(B)/final/mhd.v
	touch $@
final: $(B)/final.done

# Layout picture for the README, drawn by OpenROAD from the final DEF
PICTURE_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(LEFS)
picture: $(B)/final.done
	PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_DEF=$(B)/final/mhd.def PICTURE_PNG=$(MHD_ROOT)/doc/layout.png \
		QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/picture.tcl > $(B)/picture.log 2>&1 \
		|| (tail $(B)/picture.log && false)
	test -s doc/layout.png

# Placement timing at the slow corner, and its failing endpoints by unit
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SLOW_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach m,$(SRAM_MACROS),$(KIT)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)
report-place: $(B)/place.done
	mkdir -p $(B)/reports/place
	STAGE_DB=$(RESULTS)/3_place.odb STAGE_SDC=$(RESULTS)/3_place.sdc REPORT_DIR=$(B)/reports/place \
		SLOW_LIB_FILES="$(SLOW_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) \
		$(PNR_EXE) -exit flow/report_timing.tcl > $(B)/reports/place.log 2>&1 || (tail $(B)/reports/place.log && false)
	grep "^wns" $(B)/reports/place.log
	$(PYTHON) flow/triage.py $(B)/reports/place | tee $(B)/reports/place/triage.txt

# Timing and clock insertion after the tree
report-cts: $(B)/cts.done
	mkdir -p $(B)/reports/cts
	STAGE_DB=$(RESULTS)/4_cts.odb STAGE_SDC=$(RESULTS)/4_cts.sdc REPORT_DIR=$(B)/reports/cts \
		SLOW_LIB_FILES="$(SLOW_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) \
		$(PNR_EXE) -exit flow/report_timing.tcl > $(B)/reports/cts.log 2>&1 || (tail $(B)/reports/cts.log && false)
	grep "^wns" $(B)/reports/cts.log
	$(PYTHON) flow/triage.py $(B)/reports/cts | tee $(B)/reports/cts/triage.txt
	$(MAKE) --no-print-directory clock-report

# Clock insertion delay against the specification's limit, and the SRAM clock lead
INSERTION_LIMIT ?= 2.7
CLOCK_STAGE ?= 4_cts
clock-report: $(B)/cts.done
	mkdir -p $(B)/reports
	STAGE_DB=$(RESULTS)/$(CLOCK_STAGE).odb STAGE_SDC=$(RESULTS)/$(CLOCK_STAGE).sdc SLOW_LIB_FILES="$(SLOW_LIBS)" \
		STAGE_SPEF=$(if $(filter 6_final,$(CLOCK_STAGE)),$(RESULTS)/6_final.spef) \
		PLATFORM_DIR=$(PLATFORM_DIR) INSERTION_LIMIT=$(INSERTION_LIMIT) \
		$(PNR_EXE) -exit flow/clock_report.tcl > $(B)/reports/clock_$(CLOCK_STAGE).log 2>&1; status=$$?; \
		grep "^clock\|^macro\|^gate\|^insertion" $(B)/reports/clock_$(CLOCK_STAGE).log; test $$status -eq 0

# The clock report must fail a limit that no tree can meet
clock-report-fails:
	@if $(MAKE) --no-print-directory clock-report INSERTION_LIMIT=1.0; then \
		echo "the clock report passed a 1.0 ns limit"; false; \
	else echo "the clock report failed the 1.0 ns limit, as it must"; fi

# The placed DEF, for the early sign-off run
$(B)/placed.def: $(B)/place.done
	PNR_DB=$(RESULTS)/3_place.odb PNR_DEF=$@ $(PNR_EXE) -exit flow/write_def.tcl > $(B)/placed_def.log 2>&1 \
		|| (tail $(B)/placed_def.log && false)

# Checks of the placed design against the floorplan and scan targets
check-floorplan: $(B)/placed.def
	$(PYTHON) flow/check_floorplan.py --def $(B)/placed.def --plan $(B)/floorplan/plan.json \
		--config flow/config.mk $(foreach f,$(LEFS),--lef $(f)) --report $(B)/check_floorplan.txt

check-floorplan-fails:
	@if $(PYTHON) flow/check_floorplan.py --def tests/cases/bad_floorplan.def --plan tests/cases/bad_plan.json \
		--config flow/config.mk $(foreach f,$(LEFS),--lef $(f)) --report /tmp/mhd_bad_floorplan.txt; then \
		echo "check_floorplan passed a known bad floorplan"; false; \
	else echo "check_floorplan failed the known bad floorplan, as it must"; fi

# Equivalence of the placed netlist with the RTL
equiv: $(B)/place.done
	$(MAKE) -f tools/equiv.mk MHD_ROOT=$(MHD_ROOT) B=$(B) RESULTS=$(RESULTS) RTL_FILES="$(RTL_FILES)" LANES=$(LANES)

ci-checks: $(B)/place.done
	STAGE_DB=$(RESULTS)/3_place.odb SLOW_LIB_FILES="$(SLOW_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) \
		MHD_FUNC_SDC=$(MHD_ROOT)/constraints/func.sdc MHD_FLOW_SDC=$(MHD_ROOT)/constraints/flow.sdc \
		$(PNR_EXE) -exit flow/ci_checks.tcl > $(B)/ci_checks.log 2>&1; true
	$(PYTHON) flow/ci_checks.py $(B)/ci_checks.log

# The CI subset: synthesis to placement, checked, proved equal to the RTL, and the placed DEF
ci-flow: $(B)/place.done $(B)/placed.def
	$(MAKE) ci-checks
	$(MAKE) check-floorplan
	$(MAKE) equiv
	@echo "placed DEF for the early sign-off run: $(FLOW_BUILD)/placed.def"

# Landing checks (the README's test command)
.PHONY: ci
ci:
	bash tests/ci.sh

# Testbench on the RTL, every run, outside the sign-off command
BENCH_BUILD ?= $(MHD_ROOT)/build/bench
SIM_MODELS := $(foreach m,512x64 256x64 64x64,$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_$(m)_c2_bm_bist.v) \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
BENCH_RUNS := $(shell $(PYTHON) -c 'import json; print(" ".join(r.replace(" ", ":") for r in json.load(open("tb/bench.json"))["plusargs"]))')

.PHONY: cases bench
cases:
	$(PYTHON) model/gen_cases.py
	$(PYTHON) model/gen_cases.py --release 1.1 --out eco/cases
	$(PYTHON) model/gen_cases.py --core-period-ns 7.69

# The operand isolation checks look inside the design, which the sign-off bench may not, so
# they are bound in only here.
$(BENCH_BUILD)/obj/Vmhd_tb: tb/mhd_tb.sv tb/mhd_isolation.sv $(RTL_FILES)
	@mkdir -p $(BENCH_BUILD)
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
		--top-module mhd_tb -Mdir $(BENCH_BUILD)/obj tb/mhd_tb.sv tb/mhd_isolation.sv $(RTL_FILES) $(SIM_MODELS) \
		> $(BENCH_BUILD)/build.log 2>&1 || (tail -20 $(BENCH_BUILD)/build.log && false)

# The same bench on release 1.6's patched copy of the RTL
RTL16_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("eco/design_eco4.json"))["files"]))')
BENCH16_BUILD ?= $(MHD_ROOT)/build/bench16
.PHONY: bench16-obj
bench16-obj:
	$(MAKE) --no-print-directory eco4-rtl
	$(MAKE) --no-print-directory $(BENCH16_BUILD)/obj/Vmhd_tb BENCH_BUILD=$(BENCH16_BUILD) RTL_FILES="$(RTL16_FILES)"

bench: $(BENCH_BUILD)/obj/Vmhd_tb
	@status=0; for run in $(BENCH_RUNS); do \
		args=$$(echo $$run | tr : ' '); log=$(BENCH_BUILD)/$$(echo $$run | tr -c 'a-z0-9=\n' _).log; \
		$< $$args +period_ns=8.51 > $$log 2>&1; \
		if grep -q '^BENCH PASS' $$log; then echo "pass  $$args"; else echo "FAIL  $$args, see $$log"; status=1; fi; \
	done; exit $$status

# Full sign-off: the layout from a clean build, the sign-off command, then the project's own checks.
# OWN_CHECKS lists make targets of the project's own scripts (power ratios, scan shift, four-state
# simulation); each is run after the sign-off command, and every one must pass.
OWN_CHECKS += clock-report clock-report-fails check-floorplan-fails sram-hold views views-check views-check-fails
SIGNOFF_ARGS ?= --record
include signoff/own/own.mk
# The current release, 1.8, at 117.5 MHz and as the 130 MHz grade, is built from a clean checkout
# (1.0 through the 1.1, 1.2, 1.3 and 1.6 ECOs, the grade from synthesis through its 1.6 ECO, each
# grade's 1.7 base with spares and its metal-only ECO, then 1.8's metal-only ECO on each) and
# judged: the sign-off command on both 1.8 configurations, one after the other in the background,
# while the own checks of each layout run in the foreground. Each earlier release is judged by its
# own target.
.PHONY: signoff-1.0 signoff-1.1 signoff-1.2 signoff-1.3 signoff-g130 signoff-1.6 signoff-1.6-g130 \
	signoff-1.7 signoff-1.7-g130 signoff-1.7-base signoff-1.7-base-g130 signoff-1.8 signoff-1.8-g130
signoff:
	$(MAKE) eco5 LANES=$(LANES) THREADS=$(THREADS)
	$(MAKE) g130eco5 LANES=$(LANES) THREADS=$(THREADS)
	@status=0; \
		( signoff run signoff/mhd_eco5.toml -D build=$(FLOW_BUILD) $(SIGNOFF_ARGS) > $(B)/eco5/signoff.log 2>&1; echo $$? > $(B)/eco5/signoff.rc; \
		  signoff run signoff/mhd_g130_eco5.toml -D build=$(FLOW_BUILD) $(SIGNOFF_ARGS) > $(B)/g130eco5/signoff.log 2>&1; echo $$? > $(B)/g130eco5/signoff.rc ) & runs=$$!; \
		$(MAKE) --no-print-directory eco5-own LANES=$(LANES) THREADS=$(THREADS) || status=1; \
		$(MAKE) --no-print-directory g130eco5-own LANES=$(LANES) THREADS=$(THREADS) || status=1; \
		wait $$runs; test "$$(cat $(B)/eco5/signoff.rc)" = 0 || status=1; test "$$(cat $(B)/g130eco5/signoff.rc)" = 0 || status=1; \
		tail -3 $(B)/eco5/signoff.log; tail -3 $(B)/g130eco5/signoff.log; \
		test $$status -eq 0

# $(call signoff_stage,CONFIG,DIR,TARGET,OWN)
signoff_stage = $(MAKE) $(3) LANES=$(LANES) THREADS=$(THREADS) && \
	{ signoff run signoff/$(1).toml -D build=$(FLOW_BUILD) $(SIGNOFF_ARGS) > $(B)/$(2)/signoff.log 2>&1; status=$$?; \
	tail -3 $(B)/$(2)/signoff.log; $(MAKE) --no-print-directory $(4) LANES=$(LANES) THREADS=$(THREADS) || status=1; \
	test $$status -eq 0; }

signoff-1.8:
	$(call signoff_stage,mhd_eco5,eco5,eco5,eco5-own)
signoff-1.8-g130:
	$(call signoff_stage,mhd_g130_eco5,g130eco5,g130eco5,g130eco5-own)
signoff-1.7:
	$(call signoff_stage,mhd_metal,metal,metal,metal-own)
signoff-1.7-g130:
	$(call signoff_stage,mhd_g130_metal,g130metal,g130metal,g130metal-own)
signoff-1.7-base:
	$(call signoff_stage,mhd_spares,spares,spares,spares-own)
signoff-1.7-base-g130:
	$(call signoff_stage,mhd_g130_spares,g130spares,g130spares,g130spares-own)

signoff-1.6:
	$(MAKE) eco4 LANES=$(LANES) THREADS=$(THREADS)
	signoff run signoff/mhd_eco4.toml -D build=$(FLOW_BUILD) $(SIGNOFF_ARGS) > $(B)/eco4/signoff.log 2>&1; status=$$?; \
		tail -3 $(B)/eco4/signoff.log; \
		$(MAKE) --no-print-directory eco4-own LANES=$(LANES) THREADS=$(THREADS) || status=1; \
		test $$status -eq 0

signoff-1.6-g130:
	$(MAKE) g130eco1 LANES=$(LANES) THREADS=$(THREADS)
	signoff run signoff/mhd_g130_eco1.toml -D build=$(FLOW_BUILD) $(SIGNOFF_ARGS) > $(B)/g130eco1/signoff.log 2>&1; status=$$?; \
		tail -3 $(B)/g130eco1/signoff.log; \
		$(MAKE) --no-print-directory g130eco1-own LANES=$(LANES) THREADS=$(THREADS) || status=1; \
		test $$status -eq 0

signoff-1.3:
	$(MAKE) eco3 LANES=$(LANES) THREADS=$(THREADS)
	signoff run signoff/mhd_eco3.toml -D build=$(FLOW_BUILD) $(SIGNOFF_ARGS) > $(B)/eco3/signoff.log 2>&1; status=$$?; \
		tail -3 $(B)/eco3/signoff.log; \
		$(MAKE) --no-print-directory eco3-own LANES=$(LANES) THREADS=$(THREADS) || status=1; \
		test $$status -eq 0

signoff-g130:
	$(MAKE) g130 LANES=$(LANES) THREADS=$(THREADS)
	signoff run signoff/mhd_g130.toml -D build=$(FLOW_BUILD) $(SIGNOFF_ARGS) > $(B)/g130/signoff.log 2>&1; status=$$?; \
		tail -3 $(B)/g130/signoff.log; \
		$(MAKE) --no-print-directory g130-own LANES=$(LANES) THREADS=$(THREADS) || status=1; \
		test $$status -eq 0

signoff-1.2:
	$(MAKE) eco2 LANES=$(LANES) THREADS=$(THREADS)
	signoff run signoff/mhd_eco2.toml -D build=$(FLOW_BUILD) $(SIGNOFF_ARGS) > $(B)/eco2/signoff.log 2>&1; status=$$?; \
		tail -3 $(B)/eco2/signoff.log; \
		$(MAKE) --no-print-directory eco2-own LANES=$(LANES) THREADS=$(THREADS) || status=1; \
		test $$status -eq 0

signoff-1.0:
	$(MAKE) final LANES=$(LANES) THREADS=$(THREADS)
	signoff run signoff/mhd.toml -D build=$(FLOW_BUILD) $(SIGNOFF_ARGS) > $(B)/signoff.log 2>&1; status=$$?; tail -3 $(B)/signoff.log; \
		for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check LANES=$(LANES) CLOCK_STAGE=6_final || status=1; done; \
		test $$status -eq 0

signoff-1.1:
	$(MAKE) eco1 LANES=$(LANES) THREADS=$(THREADS)
	signoff run signoff/mhd_eco1.toml -D build=$(FLOW_BUILD) $(SIGNOFF_ARGS) > $(B)/eco1/signoff.log 2>&1; status=$$?; \
		tail -3 $(B)/eco1/signoff.log; \
		$(MAKE) --no-print-directory eco1-own LANES=$(LANES) THREADS=$(THREADS) || status=1; \
		test $$status -eq 0

# SRAM clock lead and input hold at each corner, on the final database
sram-hold: $(B)/final.done
	mkdir -p $(B)/reports
	for corner in fast slow; do \
		libs="$(FAST_LIBS)"; test $$corner = slow && libs="$(SLOW_LIBS)"; \
		STAGE_DB=$(RESULTS)/6_final.odb STAGE_SDC=$(MHD_ROOT)/constraints/func.sdc STAGE_SPEF=$(RESULTS)/6_final.spef \
			STAGE_CORNER=$$corner STAGE_LIB_FILES="$$libs" \
			$(PNR_EXE) -exit flow/sram_hold.tcl > $(B)/reports/sram_hold_$$corner.log 2>&1 \
			|| { tail $(B)/reports/sram_hold_$$corner.log; exit 1; }; \
		grep "^corner\|^sram" $(B)/reports/sram_hold_$$corner.log; \
	done

# Hand-off views and the mutant check of the operand isolation assertion
include flow/views.mk
include tb/isolation.mk
include tb/counts.mk
include tb/reads.mk
include tb/resets.mk
include tb/codes.mk
include tb/placed.mk
include tb/sweep.mk

# Release 1.1: the functional ECO on the 1.0 database
include eco/eco1.mk

# Release 1.2: power recovery on the 1.1 database
include eco/eco2.mk

# Release 1.3: timing ECO on the 1.2 database for the kit's current library
include eco/eco3.mk
include eco/eco4.mk

# The 130 MHz grade, laid out anew on the 1.3 floorplan
include flow/g130.mk
include flow/g130_eco1.mk
include flow/spares.mk
include flow/metal.mk
include flow/release17.mk
include signoff/own/pin_resets.mk
include eco/eco5.mk

# Proofs and checks for the mutants that the sign-off benches leave
include tests/formal/mutants.mk

# Proof that a coefficient-window request never waits on the pulse schedule
include tests/formal/window.mk
