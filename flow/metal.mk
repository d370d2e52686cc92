# Release 1.7, second stage: the metal-only ECO on each grade's base with spares
#
# flow/spares/metal.tcl applies the grade's edits (eco/metal.tcl, eco/metal_g130.tcl) to the
# base's final database: it connects spare cells, ties the inputs of a cell left without a
# function and reroutes only the touched nets. No cell is added, removed, moved or resized. The
# flow's final stage writes flow variant metal (117.5 MHz) or g130metal (the 130 MHz grade).

METAL := $(B)/metal
METAL_RESULTS := $(B)/orfs/results/ihp-sg13g2/mhd/metal
G130METAL := $(B)/g130metal
G130METAL_RESULTS := $(B)/orfs/results/ihp-sg13g2/mhd/g130metal

.PHONY: metal g130metal

# $(call metal_edit,IN,OUT,DIR,EDITS)
metal_edit = rm -rf $(3)/edit && mkdir -p $(3)/edit && \
	METAL_IN=$(1) METAL_OUT=$(2) METAL_DIR=$(3)/edit METAL_EDITS=$(4) METAL_THREADS=$(THREADS) \
		$(PNR_EXE) -exit flow/spares/metal.tcl > $(3)/edit/metal.log 2>&1 || (tail $(3)/edit/metal.log && false); \
	grep "^metal" $(3)/edit/metal.log | tee $(3)/edit/summary.txt

# 117.5 MHz
$(eval $(call key,metal_edit,flow/spares/metal.tcl eco/metal.tcl $(SPARES_RESULTS)/6_final.odb,$(SPARES)/final.done,))
$(METAL)/edit.done: $(K)/metal_edit.key
	mkdir -p $(METAL_RESULTS)
	$(call metal_edit,$(SPARES_RESULTS)/6_final.odb,$(METAL_RESULTS)/5_route.odb,$(METAL),eco/metal.tcl)
	cp $(SPARES_RESULTS)/6_final.sdc $(METAL_RESULTS)/5_route.sdc
	touch $@

$(METAL)/final.done: $(METAL)/edit.done
	$(FLOW) FLOW_VARIANT=metal do-finish
	$(FLOW) FLOW_VARIANT=metal do-gds
	cp $(ECO4_COPY)/synth/mhd.v $(METAL_RESULTS)/1_2_yosys.v
	mkdir -p $(METAL)/final
	cp $(METAL_RESULTS)/6_final.def $(METAL)/final/mhd.def
	cp $(METAL_RESULTS)/6_final.gds $(METAL)/final/mhd.gds
	cp $(METAL_RESULTS)/6_final.v $(METAL)/final/mhd.v
	touch $@
metal: $(METAL)/final.done

# 130 MHz grade
$(eval $(call key,g130metal_edit,flow/spares/metal.tcl eco/metal_g130.tcl $(G130SPARES_RESULTS)/6_final.odb,$(G130SPARES)/final.done,))
$(G130METAL)/edit.done: $(K)/g130metal_edit.key
	mkdir -p $(G130METAL_RESULTS)
	$(call metal_edit,$(G130SPARES_RESULTS)/6_final.odb,$(G130METAL_RESULTS)/5_route.odb,$(G130METAL),eco/metal_g130.tcl)
	cp $(G130SPARES_RESULTS)/6_final.sdc $(G130METAL_RESULTS)/5_route.sdc
	touch $@

$(G130METAL)/final.done: $(G130METAL)/edit.done
	$(G130_FLOW) FLOW_VARIANT=g130metal do-finish
	$(G130_FLOW) FLOW_VARIANT=g130metal do-gds
	cp $(G130ECO1)/synth/mhd.v $(G130METAL_RESULTS)/1_2_yosys.v
	mkdir -p $(G130METAL)/final
	cp $(G130METAL_RESULTS)/6_final.def $(G130METAL)/final/mhd.def
	cp $(G130METAL_RESULTS)/6_final.gds $(G130METAL)/final/mhd.gds
	cp $(G130METAL_RESULTS)/6_final.v $(G130METAL)/final/mhd.v
	touch $@
g130metal: $(G130METAL)/final.done

# Own setup report of a routed stage at the slow corner, on sign-off's kind of parasitics:
# the worst paths and the 200 worst ends (flow/spares/paths.tcl), for judging an ECO's edits
# before a sign-off run.
# $(call metal_paths,RESULTS,DIR)
metal_paths = $(call eco3_extract,$(1)/6_final.odb,$(2)/parasitics) && \
	PATHS_DB=$(1)/6_final.odb PATHS_SDC=$(1)/6_final.sdc PATHS_SPEF=$(2)/parasitics/slow.spef \
		PATHS_OUT=$(2)/paths.rpt SLOW_LIB_FILES="$(KIT_SLOW_LIBS)" $(PNR_EXE) -exit flow/spares/paths.tcl \
		> $(2)/paths.log 2>&1 || (tail $(2)/paths.log && false); \
	grep "^paths" $(2)/paths.log; awk '/group core_clk/{f=1} f' $(2)/paths.rpt.ends | sed -n 6,10p

.PHONY: spares-paths g130spares-paths metal-paths g130metal-paths
spares-paths: $(SPARES)/final.done
	@$(call metal_paths,$(SPARES_RESULTS),$(SPARES))
g130spares-paths: $(G130SPARES)/final.done
	@$(call metal_paths,$(G130SPARES_RESULTS),$(G130SPARES))
metal-paths: $(METAL)/final.done
	@$(call metal_paths,$(METAL_RESULTS),$(METAL))
g130metal-paths: $(G130METAL)/final.done
	@$(call metal_paths,$(G130METAL_RESULTS),$(G130METAL))
