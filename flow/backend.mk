ROUTE_THREADS ?= 8
BACKEND     := flow/backend.tcl $(COMMON) $(CELLS) $(SDC_FILE) $(SDC_DRIVER_FILE)
ASAP7       := $(FLOW_HOME)/platforms/asap7
CELL_GDS    := $(wildcard $(ASAP7)/gds/asap7sc7p5t_28_[LRS]*_220121a.gds)
GDS_LEFS    := $(ASAP7)/lef/asap7_tech_1x_201209.lef $(wildcard $(ASAP7)/lef/asap7sc7p5t_28_[LRS]*_1x_220121a.lef) \
               $(ASAP7)/lef/fakeram_256x128.lef $(ASAP7)/lef/fakeregfile_64x64.lef
ABSTRACT    := $(ENGINE_OUT)/abstract

# The top has stage scripts of its own, takes the engine's views from
# ENGINE_OUT and merges the engine's layout into its GDS. Until the routed
# engine exists, the engine cell stays empty in the top's GDS.
stage       = flow/$(if $(filter top,$(ROLE)),top_)$(1).tcl
GDS_EMPTY   := fake.*
ifeq ($(ROLE),top)
BACKEND     += constraints/ldpc_top_func.sdc flow/top_backend.tcl flow/scan.tcl flow/spef_scale.py flow/top_grt_scale.tcl $(ABSTRACT)/ldpc_engine.lef $(wildcard $(ABSTRACT)/ldpc_engine_*.lib)
GDS_LEFS    += $(abspath $(ABSTRACT)/ldpc_engine.lef)
MACRO_GDS   := $(wildcard $(ENGINE_OUT)/6_final.gds)
GDS_EMPTY   := fake.*$(if $(MACRO_GDS),,|ldpc_engine)
endif

.PHONY: tree cts grt route eco final gds views early-views cell-report backend

backend: final gds views cell-report

# CLOCK TREE
# The tree is built with SS alone, and the macro branch and the repairs follow
# in a session with both corners.
# TRUNK_LEAVES=1 (the default since T10) moves the registers that hang on
# trunk nets behind leaf buffers of their own (flow/backend.tcl).
TRUNK_LEAVES ?= 1
# PORT_LEAVES=1 (a trial, off by default) moves late port-register leaves to
# earlier taps.
PORT_LEAVES ?= 0
# GATE_CLUSTERS=1 clusters the clock gates near their leaves: the default at
# the top since T10, and off at the engine, where E14 gained nothing by it.
GATE_CLUSTERS ?= $(if $(filter top,$(ROLE)),1,0)
# CLOCK_MAX_WIRE_UM caps the clock wires that repair leaves, at the top only
# (flow/backend.tcl, run T11).
CLOCK_MAX_WIRE_UM ?= $(if $(filter top,$(ROLE)),100,0)
# LEAF_SPAN_UM moves a clock leaf buffer whose registers, with the buffer,
# spread wider than this to their centroid, and splits the wider ones in two
# (flow/backend.tcl, split_spread_leaves; 0 leaves them as the builder made
# them). 25 um at the engine and 40 um at the top, where the leaves of the
# port registers stay as built and are balanced against each other.
LEAF_SPAN_UM ?= $(if $(filter top,$(ROLE)),40,25)
tree: $(OUT)/5_1_tree.odb
$(OUT)/.tree.sha: $(OUT)/4_2_place.odb $(BACKEND) $(call stage,cts) FORCE
	$(stamp)
$(OUT)/5_1_tree.odb: $(OUT)/.tree.sha
	CTS_STEP=tree TRUNK_LEAVES=$(TRUNK_LEAVES) PORT_LEAVES=$(PORT_LEAVES) GATE_CLUSTERS=$(GATE_CLUSTERS) CLOCK_MAX_WIRE_UM=$(CLOCK_MAX_WIRE_UM) LEAF_SPAN_UM=$(LEAF_SPAN_UM) $(call openroad,$(call stage,cts),5_1_tree)

cts: $(OUT)/5_2_cts.odb
$(OUT)/5_2_cts.odb: $(OUT)/5_1_tree.odb $(BACKEND) $(call stage,cts)
	CTS_STEP=repair $(call openroad,$(call stage,cts),5_2_cts)
	@head -10 $(OUT)/reports/5_cts_timing.txt

# ROUTING
# Detailed routing starts only from a global route without overflow, and the
# route step stops there otherwise. The engine's global route buffers its
# long slow nets after the repair (LONG_NET_SLEW in flow/route.tcl, E23); the
# settings LONG_NET_SPACING and ROUTE_SLEW_MARGIN there are trials (E22), off
# by default. Each is read from the environment.
grt: $(OUT)/5_3_grt.odb
$(OUT)/.grt.sha: $(OUT)/5_2_cts.odb $(BACKEND) $(call stage,route) FORCE
	$(stamp)
$(OUT)/5_3_grt.odb: $(OUT)/.grt.sha
	ROUTE_STEP=global NUM_THREADS=$(ROUTE_THREADS) $(OPENROAD) -no_init -threads $(ROUTE_THREADS) -exit $(call stage,route) \
	  > $(OUT)/logs/5_3_grt.log 2>&1 || (tail -20 $(OUT)/logs/5_3_grt.log; exit 1)
	@head -11 $(OUT)/reports/5_grt_timing.txt

route: $(OUT)/5_4_route.odb
$(OUT)/5_4_route.odb: $(OUT)/5_3_grt.odb $(call stage,route)
	ROUTE_STEP=detail NUM_THREADS=$(ROUTE_THREADS) $(OPENROAD) -no_init -threads $(ROUTE_THREADS) -exit $(call stage,route) \
	  > $(OUT)/logs/5_4_route.log 2>&1 || (tail -20 $(OUT)/logs/5_4_route.log; exit 1)
	@tail -3 $(OUT)/reports/5_route_drc.txt

# POST-ROUTE ECO
# Setup and hold are repaired on the routed database's own extraction by
# threshold-voltage swaps, which keep every wire. With ECO_REROUTE=1 (a trial
# at the top, not yet part of the release), what is left then gets buffers and
# delay cells, and the changed nets are routed again on the route's thread
# count; a session that ends with status 3 found a pin without an access point
# and is run again (flow/eco.tcl). ECO_REROUTE=full (trial E21) routes the
# whole level again after the buffers instead. The top's engine views are an
# input.
ECO_REROUTE ?= 0
eco: $(OUT)/5_5_eco.odb
$(OUT)/5_5_eco.odb: $(OUT)/5_4_route.odb flow/eco.tcl $(BACKEND)
	ECO_STEP=extract $(call openroad,flow/eco.tcl,5_5_eco_extract)
	rm -f $(OUT)/reports/5_eco_unroutable_pins.txt
	for attempt in 1 2 3 4 5; do \
	  ECO_STEP=swap ECO_REROUTE=$(ECO_REROUTE) NUM_THREADS=$(ROUTE_THREADS) \
	    $(OPENROAD) -no_init -threads $(ROUTE_THREADS) -exit flow/eco.tcl > $(OUT)/logs/5_5_eco.log 2>&1; \
	  status=$$?; [ $$status -eq 3 ] || break; \
	  cp $(OUT)/logs/5_5_eco.log $(OUT)/logs/5_5_eco_attempt$$attempt.log; \
	done; \
	[ $$status -eq 0 ] || { tail -20 $(OUT)/logs/5_5_eco.log; exit 1; }
	@head -9 $(OUT)/reports/5_eco_timing.txt; tail -1 $(OUT)/reports/5_eco_timing.txt

# FILL AND FINAL FILES
final: $(OUT)/6_final.odb
$(OUT)/6_final.odb $(OUT)/6_final.def $(OUT)/6_final.v $(OUT)/6_final.spef &: $(OUT)/5_5_eco.odb $(call stage,finish)
	$(call openroad,$(call stage,finish),6_final)
	@head -11 $(OUT)/reports/6_final_timing.txt

# The technology file names its LEFs relative to the DEF's folder, so the DEF
# is given by its real path, or the GDS loses its vias with only a warning.
# Neither macro has a layout in the kit, and both stay empty cells.
gds: $(OUT)/6_final.gds
$(OUT)/6_final.gds: $(OUT)/6_final.def $(MACRO_GDS)
	@mkdir -p $(OUT)/objects
	$(KLAYOUT_PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7)/KLayout/asap7.lyt \
	  --output $(OUT)/objects/klayout.lyt --lef-files $(GDS_LEFS) --reference-dir $(realpath $(OUT))
	GDS_ALLOW_EMPTY='$(GDS_EMPTY)' klayout -zz -rd design_name=$(LEVEL) -rd in_def=$(realpath $(OUT))/6_final.def \
	  -rd in_files="$(CELL_GDS) $(MACRO_GDS)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(OUT)/objects/klayout.lyt \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(OUT)/logs/6_gds.log 2>&1 \
	  || (tail -20 $(OUT)/logs/6_gds.log; exit 1)
	@! grep -i "warning.*via\|error" $(OUT)/logs/6_gds.log

# ENGINE VIEWS
# Each corner's Liberty is written in a session of its own. The files keep the
# names that the placement-time abstract has, so one stamp stands for them.
views: $(ABSTRACT)/.views
$(ABSTRACT)/.views: $(ENGINE_OUT)/6_final.odb $(ENGINE_OUT)/6_final.spef flow/views.tcl flow/engine_lef.tcl $(COMMON) constraints/ldpc_engine.sdc
	@mkdir -p $(ABSTRACT)
	for view in lef ss tt ff; do \
	  LEVEL=ldpc_engine VIEW=$$view SDC_FILE=constraints/ldpc_engine.sdc $(OPENROAD) -no_init -exit flow/views.tcl \
	    > $(ENGINE_OUT)/logs/6_views_$$view.log 2>&1 || { tail -20 $(ENGINE_OUT)/logs/6_views_$$view.log; exit 1; }; \
	done
	touch $@

# EARLY ENGINE VIEWS
# Views of the engine after its global route, for a top run that starts while
# the engine is in detailed routing. They go to a folder of their own, which
# the top then takes as ENGINE_OUT.
EARLY_OUT ?= build/flow/ldpc_engine_early
ifneq ($(abspath $(EARLY_OUT)),$(abspath $(ENGINE_OUT)))
early-views: $(EARLY_OUT)/abstract/.views
$(EARLY_OUT)/abstract/.views: $(ENGINE_OUT)/5_3_grt.odb flow/views.tcl flow/engine_lef.tcl $(COMMON) constraints/ldpc_engine.sdc
	@mkdir -p $(EARLY_OUT)/abstract $(EARLY_OUT)/logs
	pids=; for view in lef ss tt ff; do \
	  LEVEL=ldpc_engine VIEW=$$view VIEW_SOURCE=5_3_grt VIEW_DIR=$(EARLY_OUT)/abstract FLOW_OUT=$(ENGINE_OUT) \
	    SDC_FILE=constraints/ldpc_engine.sdc $(OPENROAD) -no_init -exit flow/views.tcl \
	    > $(EARLY_OUT)/logs/views_$$view.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || { tail -20 $(EARLY_OUT)/logs/views_*.log; exit 1; }; done
	touch $@
endif

# CELL LIST CHECK
cell-report: $(OUT)/6_final.odb
	$(PYTHON) flow/cells/cell_report.py $< --out $(OUT)/reports/6_cells.txt
