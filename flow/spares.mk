# Release 1.7, first stage: spare cells in the 1.6 layouts of both grades, on all layers
#
# flow/spares/plan.py plans the clusters from each grade's 1.6 final DEF, flow/spares/insert.tcl
# adds them to the 1.6 final database, and the flow's final stage writes the base as flow
# variant spares (117.5 MHz) or g130spares (the 130 MHz grade). The function stays 1.6's: the
# spares are unconnected, so the files.synth of both bases is 1.6's patched synthesis.

SPARES := $(B)/spares
SPARES_RESULTS := $(B)/orfs/results/ihp-sg13g2/mhd/spares
G130SPARES := $(B)/g130spares
G130SPARES_RESULTS := $(B)/orfs/results/ihp-sg13g2/mhd/g130spares
SPARES_TVALID := u_track_unit.u_port.t_valid$$_DFFE_PP0P_
# The chains of the lowest-match select behind each grade's worst setup end (runs/spares-1.rst)
SPARES_SELECT := eco4_cell_619,eco4_cell_628,eco4_cell_629,eco4_cell_630,eco4_cell_631,eco4_cell_632,eco4_cell_633,eco4_cell_634,eco4_cell_635,eco4_cell_636,eco4_cell_637,eco4_cell_638,eco4_cell_639
G130SPARES_SELECT := g130eco1_cell_320,g130eco1_cell_323,g130eco1_cell_324,g130eco1_cell_325,g130eco1_cell_327,g130eco1_cell_328,g130eco1_cell_329,g130eco1_cell_330,g130eco1_cell_331,g130eco1_cell_333,g130eco1_cell_334,g130eco1_cell_335,g130eco1_cell_336,g130eco1_cell_337,g130eco1_cell_339

.PHONY: spares-plan spares g130spares-plan g130spares

# The last cells before each grade's slow clock gate enable (runs/spares-1.rst)
SPARES_TAIL := eco4_cell_522,eco4_cell_644,eco4_cell_646,eco4_cell_652
G130SPARES_TAIL := g130eco1_cell_481,g130eco1_cell_602

# $(call spares_plan,DEF,DIR,SELECT,TAIL)
spares_plan = mkdir -p $(2) && $(PYTHON) flow/spares/plan.py --def $(1) --out $(2)/plan.tcl --table $(2)/plan.txt \
	--select $(3) --near '$(SPARES_TVALID)' --tail $(4)

# Tie nets of the grade's base that are routed a second time: the first route of
# spare_c25_tie2_net reads open in the sign-off command's extraction (run so-g130spares-1)
G130SPARES_REROUTE := spare_c25_tie2_net

# $(call spares_insert,IN,OUT,DIR,REROUTE)
spares_insert = rm -rf $(3)/insert && mkdir -p $(3)/insert && \
	SPARES_IN=$(1) SPARES_OUT=$(2) SPARES_DIR=$(3)/insert SPARES_PLAN=$(3)/plan.tcl SPARES_THREADS=$(THREADS) \
		SPARES_REROUTE="$(4)" \
		FILL_CELLS="$(ECO_FILL_CELLS)" $(PNR_EXE) -exit flow/spares/insert.tcl > $(3)/insert/insert.log 2>&1 \
		|| (tail $(3)/insert/insert.log && false); \
	grep "^spares" $(3)/insert/insert.log | tee $(3)/insert/summary.txt

# 117.5 MHz
$(eval $(call key,spares_plan,flow/spares/plan.py $(ECO4)/final/mhd.def,$(ECO4)/final.done,select=$(SPARES_SELECT) tail=$(SPARES_TAIL)))
$(SPARES)/plan.tcl: $(K)/spares_plan.key
	$(call spares_plan,$(ECO4)/final/mhd.def,$(SPARES),$(SPARES_SELECT),$(SPARES_TAIL))
spares-plan: $(SPARES)/plan.tcl

$(eval $(call key,spares_insert,flow/spares/insert.tcl $(SPARES)/plan.tcl $(ECO4_RESULTS)/6_final.odb,$(SPARES)/plan.tcl,))
$(SPARES)/insert.done: $(K)/spares_insert.key
	mkdir -p $(SPARES_RESULTS)
	$(call spares_insert,$(ECO4_RESULTS)/6_final.odb,$(SPARES_RESULTS)/5_route.odb,$(SPARES))
	cp $(ECO4_RESULTS)/6_final.sdc $(SPARES_RESULTS)/5_route.sdc
	touch $@

$(SPARES)/final.done: $(SPARES)/insert.done
	$(FLOW) FLOW_VARIANT=spares do-finish
	$(FLOW) FLOW_VARIANT=spares do-gds
	cp $(ECO4_COPY)/synth/mhd.v $(SPARES_RESULTS)/1_2_yosys.v
	mkdir -p $(SPARES)/final
	cp $(SPARES_RESULTS)/6_final.def $(SPARES)/final/mhd.def
	cp $(SPARES_RESULTS)/6_final.gds $(SPARES)/final/mhd.gds
	cp $(SPARES_RESULTS)/6_final.v $(SPARES)/final/mhd.v
	touch $@
spares: $(SPARES)/final.done

# 130 MHz grade
$(eval $(call key,g130spares_plan,flow/spares/plan.py $(G130ECO1)/final/mhd.def,$(G130ECO1)/final.done,select=$(G130SPARES_SELECT) tail=$(G130SPARES_TAIL)))
$(G130SPARES)/plan.tcl: $(K)/g130spares_plan.key
	$(call spares_plan,$(G130ECO1)/final/mhd.def,$(G130SPARES),$(G130SPARES_SELECT),$(G130SPARES_TAIL))
g130spares-plan: $(G130SPARES)/plan.tcl

$(eval $(call key,g130spares_insert,flow/spares/insert.tcl $(G130SPARES)/plan.tcl $(G130ECO1_RESULTS)/6_final.odb,$(G130SPARES)/plan.tcl,reroute=$(G130SPARES_REROUTE)))
$(G130SPARES)/insert.done: $(K)/g130spares_insert.key
	mkdir -p $(G130SPARES_RESULTS)
	$(call spares_insert,$(G130ECO1_RESULTS)/6_final.odb,$(G130SPARES_RESULTS)/5_route.odb,$(G130SPARES),$(G130SPARES_REROUTE))
	cp $(G130ECO1_RESULTS)/6_final.sdc $(G130SPARES_RESULTS)/5_route.sdc
	touch $@

$(G130SPARES)/final.done: $(G130SPARES)/insert.done
	$(G130_FLOW) FLOW_VARIANT=g130spares do-finish
	$(G130_FLOW) FLOW_VARIANT=g130spares do-gds
	cp $(G130ECO1)/synth/mhd.v $(G130SPARES_RESULTS)/1_2_yosys.v
	mkdir -p $(G130SPARES)/final
	cp $(G130SPARES_RESULTS)/6_final.def $(G130SPARES)/final/mhd.def
	cp $(G130SPARES_RESULTS)/6_final.gds $(G130SPARES)/final/mhd.gds
	cp $(G130SPARES_RESULTS)/6_final.v $(G130SPARES)/final/mhd.v
	touch $@
g130spares: $(G130SPARES)/final.done
