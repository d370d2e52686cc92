# Pin resets: no asynchronous reset on the registers at the coefficient memories' pins and at t_data

PIN_RESETS_YOSYS ?= yosys
PIN_RESETS_BUILD := $(MHD_ROOT)/build/pin-resets
PIN_RESETS_SCRIPT := $(MHD_ROOT)/signoff/own/pin_resets.py
PIN_RESETS_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PIN_RESETS_LIBERTY := $(PIN_RESETS_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(foreach m,512x64 256x64 64x64,$(PIN_RESETS_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_$(m)_c2_bm_bist_typ_1p20V_25C.lib)
PIN_RESETS_READ_LIBERTY := $(foreach f,$(PIN_RESETS_LIBERTY),read_liberty -lib $(f);)

.PHONY: pin-resets-rtl pin-resets-rtl-fails

# Netlist to JSON, then the check
# $(call pin_resets_json,DIR,YOSYS COMMANDS,NAME)
pin_resets_json = rm -rf $(1) && mkdir -p $(1) && \
	{ $(PIN_RESETS_YOSYS) -q -l $(1)/yosys.log -p '$(PIN_RESETS_READ_LIBERTY) $(2) write_json $(1)/mhd.json' \
		> /dev/null 2>&1 || { tail $(1)/yosys.log; false; }; } && \
	$(PYTHON) $(PIN_RESETS_SCRIPT) --json $(1)/mhd.json $(addprefix --liberty ,$(PIN_RESETS_LIBERTY)) \
		--name '$(3)' --report $(1)/report.txt

# $(call pin_resets_rtl,FILES,DIR)
# Memories are mapped to flops before techmap so that no word-level cell is left.
pin_resets_rtl = $(call pin_resets_json,$(2),read_slang --top mhd $(1); hierarchy -top mhd; proc; flatten; \
	opt -fast; memory; opt_clean; techmap; opt_clean;,RTL $(patsubst $(MHD_ROOT)/%,%,$(patsubst %/,%,$(sort $(dir $(1))))))

# $(call pin_resets_netlist,NETLIST,DIR)
pin_resets_netlist = $(call pin_resets_json,$(2),read_verilog $(1); hierarchy -top mhd;,$(patsubst $(MHD_ROOT)/%,%,$(1)))

# Release 1.8 passes, release 1.7 fails
pin-resets-rtl: $(MHD_ROOT)/build/eco5/rtl.done
	@$(call pin_resets_rtl,$(addprefix $(MHD_ROOT)/build/eco5/,$(RTL_FILES)),$(PIN_RESETS_BUILD)/rtl18)

# A crash of yosys or of the script leaves no verdict, so only the FAIL line counts.
pin-resets-rtl-fails: $(MHD_ROOT)/build/eco4/rtl.done
	@mkdir -p $(PIN_RESETS_BUILD); \
	if { $(call pin_resets_rtl,$(addprefix $(MHD_ROOT)/build/eco4/,$(RTL_FILES)),$(PIN_RESETS_BUILD)/rtl17); } \
		> $(PIN_RESETS_BUILD)/rtl17.log 2>&1; then \
		echo "the pin reset check passed release 1.7's RTL, whose pin registers have the core reset"; false; \
	elif grep '^FAIL pin resets: ' $(PIN_RESETS_BUILD)/rtl17/report.txt 2> /dev/null | grep -v ': cannot check: '; then \
		echo "the pin reset check failed release 1.7's RTL, as it must"; \
	else tail $(PIN_RESETS_BUILD)/rtl17.log; \
		echo "the pin reset check came to no verdict on release 1.7's RTL"; false; fi
