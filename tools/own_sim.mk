# Simulator and router commands of the project's own checks (signoff/own/own.mk)

OWN_SIM_TIME_LIMIT ?= 1800
PNR_EXE ?= /usr/local/bin/laypnr

# $(call own_sim,TOP,FILES,ARGS): compile and run in four states, kit models without specify
# blocks, every run under a wall-clock limit
own_sim = timeout $(OWN_SIM_TIME_LIMIT) poppy sim --top $(1) -nospecify -DFUNCTIONAL \
	--threads $(OWN_THREADS) --cache $(OWN_BUILD)/sim_cache $(2) $(3)

# $(call own_sim_activity,SAIF,SCOPE,FROM_PS): SAIF of the nets under SCOPE from FROM_PS on
own_sim_activity = --activity $(1) --activity-scope $(2) --activity-from $(3)

# $(call own_sim_until,TO_PS,STATUS): end the run at TO_PS and record how it ended
own_sim_until = -timeout $(1) --status $(2) --status-ended

# $(call own_sim_stopped,STATUS): true when the run reached its end time rather than finishing,
# failing or crashing before it
own_sim_stopped = grep -q '^timeout ' $(1)

# $(call own_write_netlist,DB,NETLIST)
own_write_netlist = STAGE_DB=$(1) NETLIST=$(2) $(PNR_EXE) -exit $(OWN_ROOT)/tools/write_netlist.tcl

# $(call own_pnr_script,SCRIPT): an OpenROAD script on the router
own_pnr_script = $(PNR_EXE) -exit $(1)
