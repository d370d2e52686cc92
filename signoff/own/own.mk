# The project's own checks: scan shift, reset from X and the power ratios

OWN_ROOT ?= $(abspath .)
OWN_BUILD := $(OWN_ROOT)/build/own
OWN_FLOW := $(OWN_ROOT)/build/flow
OWN_STAGES := $(OWN_FLOW)/orfs/results/ihp-sg13g2/mhd/base
OWN_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
OWN_THREADS ?= 4
OWN_PYTHON ?= python3
OWN_SCRIPTS := check-scan-shift check-reset-x check-power-ratios
OWN_PERIOD_NS ?= 8.51
OWN_FUNC_SDC ?= $(OWN_ROOT)/constraints/func.sdc
OWN_CHECKS += $(OWN_SCRIPTS)

OWN_DEFAULT_GOAL := $(.DEFAULT_GOAL)

include $(OWN_ROOT)/tools/own_sim.mk

.PHONY: own-checks own-checks-fail $(OWN_SCRIPTS) $(addsuffix -fails,$(OWN_SCRIPTS))
own-checks: $(OWN_SCRIPTS)
own-checks-fail: $(addsuffix -fails,$(OWN_SCRIPTS))

# Netlists
# The final database once the flow has written it, else the placed one, and the synthesized
# netlist that the flow placed. Each is copied first, so that a flow run in progress cannot
# change it between the checks. Only the flow's results are read, never its make targets.
OWN_FINAL := $(wildcard $(OWN_STAGES)/6_final.odb)
OWN_STAGE := $(if $(OWN_FINAL),final,placed)
OWN_STAGE_DB := $(if $(OWN_FINAL),$(OWN_FINAL),$(OWN_STAGES)/3_place.odb)
OWN_STAGE_SPEF := $(if $(OWN_FINAL),$(wildcard $(OWN_STAGES)/6_final.spef))
OWN_DB := $(OWN_BUILD)/$(OWN_STAGE)/stage.odb
OWN_NETLIST := $(OWN_BUILD)/$(OWN_STAGE)/mhd.v
OWN_SYNTH := $(OWN_BUILD)/synth/mhd.v

# The flow writes the final SPEF after the database, so an older SPEF belongs to an earlier run.
$(OWN_DB): $(OWN_STAGE_DB)
	$(if $(OWN_STAGE_SPEF),test ! $(OWN_STAGE_SPEF) -ot $< || (echo "$(OWN_STAGE_SPEF) is older than $<" && false))
	mkdir -p $(@D)
	cp $< $@
	$(if $(OWN_STAGE_SPEF),cp $(OWN_STAGE_SPEF) $(@D)/stage.spef)
	echo "$(OWN_STAGE) database of $$(date -r $< '+%F %T'), sha1 $$(sha1sum < $@ | cut -c1-12)" > $(@D)/stage.txt

$(OWN_NETLIST): $(OWN_DB)
	$(call own_write_netlist,$<,$@) > $(@D)/netlist.log 2>&1 || (tail $(@D)/netlist.log && false)

$(OWN_SYNTH): $(OWN_STAGES)/1_2_yosys.v
	mkdir -p $(@D)
	cp $< $@

# Models: kit cells and the three SRAM macros, in their functional form
OWN_MODELS := $(OWN_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(foreach m,512x64 256x64 64x64,$(OWN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_$(m)_c2_bm_bist.v)
OWN_SIM_FILES := $(OWN_MODELS) $(OWN_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(OWN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# Scan shift
# $(call own_scan,NETLIST,DIR): chains traced from the netlist, then a pattern through each
own_scan = rm -rf $(2) && mkdir -p $(2) && \
	$(OWN_PYTHON) signoff/own/scan_chains.py --netlist $(1) --models $(OWN_MODELS) \
		--json $(2)/chains.json --plusargs $(2)/chains.args > $(2)/chains.txt 2>&1; \
	status=$$?; cat $(2)/chains.txt; test $$status -eq 0 && \
	{ $(call own_sim,scan_shift_tb,signoff/own/scan_shift_tb.sv $(1) $(OWN_SIM_FILES),$$(cat $(2)/chains.args)) \
		> $(2)/shift.log 2>&1; status=$$?; grep -E '^(chain [0-9]+: .* wrong|SCAN )' $(2)/shift.log; \
	test $$status -eq 0 && grep -q '^SCAN PASS' $(2)/shift.log; }

check-scan-shift: $(OWN_NETLIST)
	@cat $(OWN_BUILD)/$(OWN_STAGE)/stage.txt
	@$(call own_scan,$(OWN_NETLIST),$(OWN_BUILD)/scan)

check-scan-shift-fails:
	@if $(call own_scan,tests/cases/scan_shift/sce_tied_low.v,$(OWN_BUILD)/scan_fails); then \
		echo "the scan shift check passed a netlist with a scan enable tied low"; false; \
	elif grep -q '^SCAN FAIL' $(OWN_BUILD)/scan_fails/shift.log; then \
		echo "the scan shift check failed the bad netlist in simulation, as it must"; \
	else echo "the scan shift check stopped before simulating the bad netlist"; false; fi

# Reset from X
# Both resets from an X start, and the last microsecond of the run recorded for flops left X
OWN_RESET_END_NS := 4000
OWN_RESET_FROM_PS := 3000000
OWN_RESET_WINDOW_PS := 1000000

# $(call own_reset,NETLIST,DIR)
# The simulator's exit status is not used: the verdict wants the bench's pass line and a
# full window of activity, which a crash or a failed run does not leave.
own_reset = rm -rf $(2) && mkdir -p $(2) && \
	{ $(call own_sim,reset_x_tb,signoff/own/reset_x_tb.sv $(1) $(OWN_SIM_FILES),+end_ns=$(OWN_RESET_END_NS) \
		$(call own_sim_activity,$(2)/window.saif,reset_x_tb.dut,$(OWN_RESET_FROM_PS))) \
		> $(2)/sim.log 2>&1; true; } && \
	$(OWN_PYTHON) signoff/own/reset_x.py --netlist $(1) --models $(OWN_MODELS) --log $(2)/sim.log \
		--saif $(2)/window.saif --window-ps $(OWN_RESET_WINDOW_PS) --report $(2)/report.txt

check-reset-x: $(OWN_SYNTH) $(OWN_NETLIST)
	@cat $(OWN_BUILD)/$(OWN_STAGE)/stage.txt
	@status=0; \
	$(call own_reset,$(OWN_SYNTH),$(OWN_BUILD)/reset/synth) || status=1; \
	$(call own_reset,$(OWN_NETLIST),$(OWN_BUILD)/reset/$(OWN_STAGE)) || status=1; \
	exit $$status

check-reset-x-fails:
	@if $(call own_reset,tests/cases/reset_x/t_valid_no_reset.v,$(OWN_BUILD)/reset_fails); then \
		echo "the reset check passed a netlist whose t_valid has no reset"; false; \
	else echo "the reset check failed the bad netlist, as it must"; fi

# Power ratios
# Each bench run goes once in full on the netlist, which must pass and print its window,
# and once more with activity recorded over that window alone.
OWN_POWER := $(OWN_BUILD)/power
# A suffix picks the runs timed for another core clock (_130 plays idle_130 and so on)
OWN_POWER_SUFFIX ?=
OWN_POWER_RUNS := $(addsuffix $(OWN_POWER_SUFFIX),idle partial workload)
.PRECIOUS: $(OWN_POWER)/%.log $(OWN_POWER)/%.window $(OWN_POWER)/%.nets.saif $(OWN_POWER)/%.saif

$(OWN_POWER)/%.log: $(OWN_NETLIST) tb/mhd_tb.sv tests/cases/%/commands.hex
	@mkdir -p $(@D)
	@echo "bench run $* on the $(OWN_STAGE) netlist"
	@$(call own_sim,mhd_tb,tb/mhd_tb.sv $(OWN_NETLIST) $(OWN_SIM_FILES),+test=$* +period_ns=$(OWN_PERIOD_NS)) \
		> $@.new 2>&1 || (tail $@.new && false)
	@mv $@.new $@

$(OWN_POWER)/%.window: $(OWN_POWER)/%.log
	$(OWN_PYTHON) signoff/own/power_ratios.py window --log $< --out $@

$(OWN_POWER)/%.nets.saif: $(OWN_POWER)/%.window
	@rm -f $@ $(@D)/$*.status
	@echo "activity of $* over its window"
	@read from to < $< && \
	$(call own_sim,mhd_tb,tb/mhd_tb.sv $(OWN_NETLIST) $(OWN_SIM_FILES),+test=$* +period_ns=$(OWN_PERIOD_NS) \
		$(call own_sim_activity,$@,mhd_tb.dut,$$from) $(call own_sim_until,$$to,$(@D)/$*.status)) \
		> $(@D)/$*.activity.log 2>&1; \
	$(call own_sim_stopped,$(@D)/$*.status) || (tail $(@D)/$*.activity.log && false)

$(OWN_POWER)/%.saif: $(OWN_POWER)/%.nets.saif
	$(OWN_PYTHON) signoff/own/pin_activity.py --netlist $(OWN_NETLIST) --models $(OWN_MODELS) \
		--saif $< --scope mhd_tb/dut --out $@

$(OWN_POWER)/%.power: $(OWN_POWER)/%.saif $(OWN_DB) signoff/own/power.tcl
	@echo "power of $*"
	@OWN_DB=$(OWN_DB) OWN_SDC=$(OWN_FUNC_SDC) OWN_SAIF=$< OWN_SCOPE=mhd_tb/dut \
		OWN_SPEF=$(if $(OWN_STAGE_SPEF),$(OWN_BUILD)/$(OWN_STAGE)/stage.spef) \
		PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
		$(call own_pnr_script,signoff/own/power.tcl) > $@.new 2>&1 || (tail $@.new && false)
	@mv $@.new $@

check-power-ratios: $(foreach run,$(OWN_POWER_RUNS),$(OWN_POWER)/$(run).power)
	$(OWN_PYTHON) signoff/own/power_ratios.py ratios --idle $(OWN_POWER)/idle$(OWN_POWER_SUFFIX).power \
		--partial $(OWN_POWER)/partial$(OWN_POWER_SUFFIX).power --full $(OWN_POWER)/workload$(OWN_POWER_SUFFIX).power \
		--stage "$$(cat $(OWN_BUILD)/$(OWN_STAGE)/stage.txt)" --out $(OWN_POWER)/ratios$(OWN_POWER_SUFFIX).txt

check-power-ratios-fails:
	@mkdir -p $(OWN_BUILD)/power_fails
	@for case in over_limit truncated; do \
		dir=tests/cases/power_ratios/$$case; \
		if $(OWN_PYTHON) signoff/own/power_ratios.py ratios --idle $$dir/idle.power --partial $$dir/partial.power \
			--full $$dir/workload.power --stage $$case --out $(OWN_BUILD)/power_fails/$$case.txt; then \
			echo "the power ratio check passed the bad reports in $$dir"; exit 1; \
		else echo "the power ratio check failed the bad reports in $$dir, as it must"; fi; \
	done

# The includer keeps its own default goal
.DEFAULT_GOAL := $(OWN_DEFAULT_GOAL)
