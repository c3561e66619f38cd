# HAND-OFF PACKAGE
# The package is written from the routed files of both levels, which are named
# by their absolute paths. No rule of the flow matches those names, so make
# never rebuilds a level from here, and a missing file stops the package.
HANDOFF          ?= build/handoff
HANDOFF_THREADS  ?= 2
HANDOFF_TIMEOUT  ?= 3600
HANDOFF_FROM     := $(abspath build/flow)
HANDOFF_LEVELS   := ldpc_engine ldpc_top
HANDOFF_CORNERS  := ss tt ff
HANDOFF_MODES    := func shift
HANDOFF_TECH_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

# One OpenROAD session on a level's final database: level, variables, script, log.
handoff_session = LEVEL=$(1) FLOW_OUT=build/flow/$(1) HANDOFF=$(HANDOFF) NUM_THREADS=$(HANDOFF_THREADS) $(2) \
  timeout $(HANDOFF_TIMEOUT) $(OPENROAD) -no_init -threads $(HANDOFF_THREADS) -exit $(3) \
  > $(HANDOFF)/logs/$(4).log 2>&1 || (tail -20 $(HANDOFF)/logs/$(4).log; exit 1)

handoff_database = $(HANDOFF_FROM)/$(1)/6_final.odb $(HANDOFF_FROM)/$(1)/6_final.spef
engine_views     = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/lib/ldpc_engine_$(corner).lib)
handoff_top_needs = $(if $(filter ldpc_top,$(1)),$(2))

# COPIES AND LEF
# One extraction serves every corner, as at sign-off, so the corners' SPEF
# files are hard links of one copy.
define handoff_level
$(HANDOFF)/gds/$(1).gds: $(HANDOFF_FROM)/$(1)/6_final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/netlist/$(1).v: $(HANDOFF_FROM)/$(1)/6_final.v
	@mkdir -p $$(@D)
	cp $$< $$@

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/spef/$(1)_$(corner).spef) &: $(HANDOFF_FROM)/$(1)/6_final.spef
	@mkdir -p $$(@D)
	cp $$< $(HANDOFF)/spef/$(1)_ss.spef
	ln -f $(HANDOFF)/spef/$(1)_ss.spef $(HANDOFF)/spef/$(1)_tt.spef
	ln -f $(HANDOFF)/spef/$(1)_ss.spef $(HANDOFF)/spef/$(1)_ff.spef

$(HANDOFF)/lef/$(1).lef: $(HANDOFF_FROM)/$(1)/6_final.odb flow/handoff_views.tcl flow/engine_lef.tcl flow/abstract_obs.py $(COMMON)
	@mkdir -p $$(@D) $(HANDOFF)/logs
	$(call handoff_session,$(1),VIEW=lef,flow/handoff_views.tcl,views_$(1)_lef)
endef

# SDC BY MODE
# The top's SDC is read with the engine linked by its views, so those come first.
define handoff_sdc
$(HANDOFF)/sdc/$(1)_$(2).sdc: $(call handoff_database,$(1)) constraints/$(1).sdc constraints/$(1)_driver.sdc \
  constraints/$(1)_$(2).sdc flow/handoff_sdc.tcl $(COMMON) $(call handoff_top_needs,$(1),$(engine_views))
	@mkdir -p $$(@D) $(HANDOFF)/logs
	$(call handoff_session,$(1),SIGNOFF_MODE=$(2),flow/handoff_sdc.tcl,sdc_$(1)_$(2))
endef

# TIMING MODELS
# One corner a session. The same session reports the clock arrival at the
# registers, and at the register that each mode's SDC counts from.
define handoff_view
$(HANDOFF)/lib/$(1)_$(2).lib $(HANDOFF)/reports/clock_arrival_$(1)_$(2).txt &: $(call handoff_database,$(1)) \
  constraints/$(1).sdc flow/handoff_views.tcl flow/top_backend.tcl $(COMMON) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/sdc/$(1)_$(mode).sdc) $(call handoff_top_needs,$(1),$(HANDOFF)/lib/ldpc_engine_$(2).lib)
	@mkdir -p $(HANDOFF)/lib $(HANDOFF)/reports $(HANDOFF)/logs
	$(call handoff_session,$(1),VIEW=$(2),flow/handoff_views.tcl,views_$(1)_$(2))
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,$(level),$(mode)))))
$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_view,$(level),$(corner)))))

# SCAN CHAINS
# Traced in the package's netlists, in the order of each level's chain report.
HANDOFF_SCAN := $(addprefix $(HANDOFF)/scan/,scan_chains.txt ldpc_top_chain_order.txt ldpc_engine_chain_order.txt)
$(HANDOFF_SCAN) &: $(HANDOFF)/netlist/ldpc_top.v $(HANDOFF)/netlist/ldpc_engine.v \
  $(HANDOFF_FROM)/ldpc_top/reports/scan_chains.txt $(HANDOFF_FROM)/ldpc_engine/reports/scan_chains.txt flow/handoff_scan.py
	@mkdir -p $(@D) $(HANDOFF)/logs
	$(PYTHON) flow/handoff_scan.py --top-netlist $(HANDOFF)/netlist/ldpc_top.v \
	  --top-chains $(HANDOFF_FROM)/ldpc_top/reports/scan_chains.txt --engine-netlist $(HANDOFF)/netlist/ldpc_engine.v \
	  --engine-chains $(HANDOFF_FROM)/ldpc_engine/reports/scan_chains.txt --out $(HANDOFF)/scan \
	  > $(HANDOFF)/logs/scan.log 2>&1 || (cat $(HANDOFF)/logs/scan.log; exit 1)

# APPROVED CELLS
$(HANDOFF)/cells/approved_cells.py: flow/cells/approved_cells.py
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/cells/approved_cells.cmd: flow/handoff.mk
	@mkdir -p $(@D)
	echo 'python3 approved_cells.py --kit $$FLOW_HOME/platforms/asap7/lib/NLDM --gds $$FLOW_HOME/platforms/asap7/gds --lef $$FLOW_HOME/platforms/asap7/lef --out lists' > $@

# README, MANIFEST AND CHECKSUMS
HANDOFF_FILES := $(HANDOFF_SCAN) $(HANDOFF)/cells/approved_cells.py $(HANDOFF)/cells/approved_cells.cmd \
  $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/gds/$(level).gds $(HANDOFF)/netlist/$(level).v $(HANDOFF)/lef/$(level).lef \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/lib/$(level)_$(corner).lib $(HANDOFF)/spef/$(level)_$(corner).spef) \
    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/sdc/$(level)_$(mode).sdc))

$(HANDOFF)/README.txt $(HANDOFF)/MANIFEST.txt $(HANDOFF)/SHA256SUMS &: $(HANDOFF_FILES) flow/handoff_package.py
	$(PYTHON) flow/handoff_package.py $(HANDOFF) --tech-lef $(HANDOFF_TECH_LEF) > $(HANDOFF)/logs/package.log 2>&1 \
	  || (cat $(HANDOFF)/logs/package.log; exit 1)
	@cat $(HANDOFF)/MANIFEST.txt

.PHONY: handoff handoff-check
handoff: $(HANDOFF)/SHA256SUMS

# READ-BACK
# A fresh sta session for each level and mode reads the package alone, with
# the kit. It has no prerequisites, so that it reads the package as it stands.
handoff-check:
	cd $(HANDOFF) && sha256sum --check --quiet SHA256SUMS
	@mkdir -p $(HANDOFF)/logs
	@for level in $(HANDOFF_LEVELS); do for mode in $(HANDOFF_MODES); do \
	  log=$(HANDOFF)/logs/check_$${level}_$$mode.log; \
	  echo "read-back $$level $$mode, log $$log"; \
	  HANDOFF=$(HANDOFF) CHECK_LEVEL=$$level CHECK_MODE=$$mode timeout $(HANDOFF_TIMEOUT) \
	    $(STA) -no_init -no_splash -threads 1 -exit flow/handoff_check.tcl > $$log 2>&1 \
	    || { tail -20 $$log; echo "HANDOFF READ-BACK FAIL $$level $$mode"; exit 1; }; \
	  grep "HANDOFF READ-BACK PASS" $$log || { tail -20 $$log; exit 1; }; \
	done; done
