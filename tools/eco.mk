# ==============================================================================
# eco.mk
# Tool commands of the metal-only change
# ==============================================================================

ECO_THREADS ?= 4

# ------------------------------------------------------------------------------
# Synthesis of the patched copy
# ------------------------------------------------------------------------------

# The netlist that the change's equivalence check compares the layout with.
# The same script and settings as the release's synthesis.
$(ECO)/synth/ceq.v: $(ECO)/rtl/patched tools/synth.tcl constraints/ceq_func.sdc $(BUILD)/macros/macros.mk
	@mkdir -p $(ECO)/synth
	$(SYNTHESIS) tools/synth.tcl eco/design.json constraints/ceq_func.sdc $(BUILD)/macros $(ECO)/synth $(ECO_THREADS) \
	  > $(ECO)/synth/synth.log 2>&1 || { tail -20 $(ECO)/synth/synth.log; exit 1; }
	grep -E "FLOW-04[0-2]|^cells|^area" $(ECO)/synth/synth.log

# ------------------------------------------------------------------------------
# Change on the routed database
# ------------------------------------------------------------------------------

ECO_RESULTS := $(ECO)/orfs/results/ihp-sg13g2/ceq/eco
ECO_BASE    := $(ORFS_RESULTS)

ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(CURDIR)/$(ECO)/orfs \
  FLOW_VARIANT=eco \
  CEQ_BUILD=$(CURDIR)/$(BUILD) \
  OPENROAD_EXE=$$(command -v $(LAYOUT)) \
  NUM_CORES=$(ECO_THREADS)

$(eval $(call content_stamp,eco,$(BUILD)/final.def eco/status_eco.tcl flow/fastroute.tcl,$(ECO_THREADS),$(BUILD)/final.def))

# The router works on the release's routed database and saves one database
# after each step. The flow's last stage then writes the views and the GDS.
$(ECO_RESULTS)/6_1_fill.odb: $(BUILD)/stamps/eco.sha
	rm -rf $(ECO)/orfs $(ECO)/steps
	mkdir -p $(ECO_RESULTS) $(ECO)/steps
	cp $(ECO_BASE)/5_route.sdc $(ECO_BASE)/6_1_fill.sdc $(ECO_RESULTS)/
	ECO_START=$(ECO_BASE)/6_final.odb ECO_WORK=$(ECO)/steps ECO_OUTPUT=$@ \
	  $(LAYOUT) -threads $(ECO_THREADS) -exit eco/status_eco.tcl > $(ECO)/steps/eco.log 2>&1 \
	  || { tail -20 $(ECO)/steps/eco.log; exit 1; }
	grep "^eco: \|ANT-000\|Number of violations" $(ECO)/steps/eco.log | tail -16

$(ECO_RESULTS)/6_final.def: $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_ORFS) do-6_final.sdc do-6_report

$(ECO)/final.def: $(ECO_RESULTS)/6_final.def
	$(ECO_ORFS) do-gds
	ln -f $(ECO_RESULTS)/6_final.v $(ECO)/final.v
	ln -f $(ECO_RESULTS)/6_final.gds $(ECO)/final.gds
	ln -f $(ECO_RESULTS)/6_final.def $@

$(ECO)/final.v $(ECO)/final.gds: $(ECO)/final.def

# ------------------------------------------------------------------------------
# Release 1.2, on release 1.1's routed database
# ------------------------------------------------------------------------------

$(ECO_1_2)/synth/ceq.v: $(ECO_1_2)/rtl/patched tools/synth.tcl constraints/ceq_func.sdc $(BUILD)/macros/macros.mk
	@mkdir -p $(ECO_1_2)/synth
	$(SYNTHESIS) tools/synth.tcl eco/design_1.2.json constraints/ceq_func.sdc $(BUILD)/macros $(ECO_1_2)/synth $(ECO_THREADS) \
	  > $(ECO_1_2)/synth/synth.log 2>&1 || { tail -20 $(ECO_1_2)/synth/synth.log; exit 1; }
	grep -E "FLOW-04[0-2]|^cells|^area" $(ECO_1_2)/synth/synth.log

ECO_1_2_RESULTS := $(ECO_1_2)/orfs/results/ihp-sg13g2/ceq/eco

ECO_1_2_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(CURDIR)/$(ECO_1_2)/orfs \
  FLOW_VARIANT=eco \
  CEQ_BUILD=$(CURDIR)/$(BUILD) \
  OPENROAD_EXE=$$(command -v $(LAYOUT)) \
  NUM_CORES=$(ECO_THREADS)

$(eval $(call content_stamp,eco-1.2,$(ECO)/final.def eco/acknowledge_eco.tcl flow/fastroute.tcl,$(ECO_THREADS),$(ECO)/final.def))

$(ECO_1_2_RESULTS)/6_1_fill.odb: $(BUILD)/stamps/eco-1.2.sha
	rm -rf $(ECO_1_2)/orfs $(ECO_1_2)/steps
	mkdir -p $(ECO_1_2_RESULTS) $(ECO_1_2)/steps
	cp $(ECO_RESULTS)/5_route.sdc $(ECO_RESULTS)/6_1_fill.sdc $(ECO_1_2_RESULTS)/
	ECO_START=$(ECO_RESULTS)/6_final.odb ECO_WORK=$(ECO_1_2)/steps ECO_OUTPUT=$@ \
	  $(LAYOUT) -threads $(ECO_THREADS) -exit eco/acknowledge_eco.tcl > $(ECO_1_2)/steps/eco.log 2>&1 \
	  || { tail -20 $(ECO_1_2)/steps/eco.log; exit 1; }
	grep "^eco: \|ANT-000\|Number of violations" $(ECO_1_2)/steps/eco.log | tail -16

$(ECO_1_2_RESULTS)/6_final.def: $(ECO_1_2_RESULTS)/6_1_fill.odb
	$(ECO_1_2_ORFS) do-6_final.sdc do-6_report

$(ECO_1_2)/final.def: $(ECO_1_2_RESULTS)/6_final.def
	$(ECO_1_2_ORFS) do-gds
	ln -f $(ECO_1_2_RESULTS)/6_final.v $(ECO_1_2)/final.v
	ln -f $(ECO_1_2_RESULTS)/6_final.gds $(ECO_1_2)/final.gds
	ln -f $(ECO_1_2_RESULTS)/6_final.def $@

$(ECO_1_2)/final.v $(ECO_1_2)/final.gds: $(ECO_1_2)/final.def
