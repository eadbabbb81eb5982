# ==============================================================================
# handoff.mk
# Hand-off views of the routed block
# ==============================================================================

HANDOFF          ?= build/handoff
HANDOFF_FLOW     ?= build/flow
HANDOFF_RESULTS  ?= $(HANDOFF_FLOW)/orfs/results/ihp-sg13g2/ceq/base
HANDOFF_DATABASE ?= $(HANDOFF_RESULTS)/6_final.odb
HANDOFF_DEF      ?= $(HANDOFF_RESULTS)/6_final.def
HANDOFF_GDS      ?= $(HANDOFF_RESULTS)/6_final.gds
HANDOFF_SIGNOFF  ?= build/signoff/ceq
HANDOFF_DESIGN   ?= design.json
HANDOFF_VIEWS    ?= views
HANDOFF_THREADS  ?= 2
HANDOFF_RUN      ?=

# Timing against the sign-off, in ns
HANDOFF_TOLERANCE ?= 0.020

HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES   := func shift

HANDOFF_FILES := db/ceq.odb def/ceq.def gds/ceq.gds netlist/ceq.v lef/ceq.lef \
  $(foreach mode,$(HANDOFF_MODES),sdc/ceq_$(mode).sdc) \
  $(foreach corner,$(HANDOFF_CORNERS),lib/ceq_$(corner).lib spef/ceq_$(corner).spef)

.PHONY: handoff-bundle handoff-bundle-check handoff-bundle-views

handoff-bundle: $(HANDOFF)/manifest.txt
	@cat $<

$(HANDOFF)/manifest.txt: $(addprefix $(HANDOFF)/,$(HANDOFF_FILES)) flow/handoff_manifest.tcl
	HANDOFF=$(HANDOFF) HANDOFF_RUN="$(HANDOFF_RUN)" HANDOFF_FILES="$(HANDOFF_FILES)" \
	  HANDOFF_SOURCE_DATABASE=$(HANDOFF_DATABASE) tclsh flow/handoff_manifest.tcl

# ------------------------------------------------------------------------------
# Kit views by corner
# ------------------------------------------------------------------------------

HANDOFF_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
HANDOFF_SRAM     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
HANDOFF_RULES    := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
HANDOFF_MACROS   := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["macros"]))' $(HANDOFF_DESIGN))

HANDOFF_LEFS := $(HANDOFF_PLATFORM)/lef/sg13g2_tech.lef $(HANDOFF_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(foreach macro,$(HANDOFF_MACROS),$(HANDOFF_SRAM)/lef/$(macro).lef)

HANDOFF_CELLS_slow    := sg13g2_stdcell_slow_1p08V_125C
HANDOFF_CELLS_typical := sg13g2_stdcell_typ_1p20V_25C
HANDOFF_CELLS_fast    := sg13g2_stdcell_fast_1p32V_m40C
HANDOFF_SRAMS_slow    := slow_1p08V_125C
HANDOFF_SRAMS_typical := typ_1p20V_25C
HANDOFF_SRAMS_fast    := fast_1p32V_m55C

# The sign-off names each corner after its cell library
HANDOFF_SIGNOFF_slow    := slow_1p08V_125C
HANDOFF_SIGNOFF_typical := typ_1p20V_25C
HANDOFF_SIGNOFF_fast    := fast_1p32V_m40C

# Maximum and minimum wire capacitance of the kit's pattern rules, as the
# sign-off times the slow and fast corners
HANDOFF_CAPACITANCE_slow    := 1.12
HANDOFF_CAPACITANCE_typical := 1.0
HANDOFF_CAPACITANCE_fast    := 0.88

handoff_libs = $(HANDOFF_PLATFORM)/lib/$(HANDOFF_CELLS_$(1)).lib \
  $(foreach macro,$(HANDOFF_MACROS),$(HANDOFF_SRAM)/lib/$(macro)_$(HANDOFF_SRAMS_$(1)).lib)

# ------------------------------------------------------------------------------
# Database, layout and parasitics
# ------------------------------------------------------------------------------

# The layout is taken from the flow's results, which no rule here rebuilds.
# Run the layout first.

$(HANDOFF)/db/ceq.odb: $(HANDOFF_DATABASE)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/def/ceq.def: $(HANDOFF_DEF)
	@mkdir -p $(@D)
	cp $< $@

# The flow's GDS already holds the SRAM layouts
$(HANDOFF)/gds/ceq.gds: $(HANDOFF_GDS)
	@mkdir -p $(@D)
	cp $< $@

# OpenROAD extracts from the DEF and the kit's LEF, as the sign-off does
$(HANDOFF)/spef/ceq_%.spef: $(HANDOFF_DEF) flow/handoff_extract.tcl
	@mkdir -p $(@D) $(HANDOFF)/log
	HANDOFF_LEFS="$(HANDOFF_LEFS)" HANDOFF_DEF=$(HANDOFF_DEF) HANDOFF_RULES=$(HANDOFF_RULES) \
	  HANDOFF_CORNER=$* HANDOFF_CAPACITANCE_SCALE=$(HANDOFF_CAPACITANCE_$*) HANDOFF_SPEF=$@ \
	  timeout 1200 openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit flow/handoff_extract.tcl \
	  > $(HANDOFF)/log/extract_$*.log 2>&1 || { tail -5 $(HANDOFF)/log/extract_$*.log; rm -f $@; exit 1; }

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# Port delays against the bare clock, for measuring the tree's arrivals
$(HANDOFF)/work/ceq_func_clocks.sdc: constraints/ceq_func.sdc flow/handoff_sdc.tcl
	@mkdir -p $(@D)
	HANDOFF_SOURCE=$< HANDOFF_TARGET=$@ HANDOFF_ARRIVALS= tclsh flow/handoff_sdc.tcl

HANDOFF_ARRIVALS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/work/arrivals/$(corner).tsv)

$(HANDOFF)/sdc/ceq_%.sdc: constraints/ceq_%.sdc $(HANDOFF_ARRIVALS) flow/handoff_sdc.tcl
	@mkdir -p $(@D) $(HANDOFF)/log
	HANDOFF_SOURCE=$< HANDOFF_TARGET=$@ HANDOFF_ARRIVALS="$(HANDOFF_ARRIVALS)" \
	  tclsh flow/handoff_sdc.tcl > $(HANDOFF)/log/sdc_$*.log 2>&1 || { cat $(HANDOFF)/log/sdc_$*.log; exit 1; }
	grep "within" $(HANDOFF)/log/sdc_$*.log

# The timing models are written without the input drivers, which the model
# would otherwise count into every arc from an input
$(HANDOFF)/work/ceq_func_model.sdc: $(HANDOFF)/sdc/ceq_func.sdc
	grep -v "^set_driving_cell" $< > $@

# ------------------------------------------------------------------------------
# Comparison with the sign-off
# ------------------------------------------------------------------------------

# A fresh timer session reads the bundle's netlist, a corner's SPEF, the kit's
# Liberty and the constraints of a mode. The model of each corner is timed
# alone, in mode func, with the same budgets as numbers from its clock port.
handoff-bundle-check: $(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),handoff-check-$(mode)-$(corner)) \
  handoff-check-model-$(corner))

handoff_check = $(call handoff_check_inputs,$(1),$(2),$(3)) \
  timeout 900 sta -no_init -no_splash -threads $(HANDOFF_THREADS) -exit flow/handoff_timing.tcl \
  > $(HANDOFF)/check/$(1)_$(2)_$(3).log 2>&1 || { grep "^handoff_timing\|Error\|FAIL" $(HANDOFF)/check/$(1)_$(2)_$(3).log; \
  echo "HANDOFF TIMING FAIL: $(1) in mode $(2) at $(3)"; exit 1; }

handoff_check_inputs = HANDOFF_VIEW=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_LIBS="$(call handoff_libs,$(3))" \
  HANDOFF_NETLIST=$(HANDOFF)/netlist/ceq.v HANDOFF_SPEF=$(HANDOFF)/spef/ceq_$(3).spef \
  HANDOFF_MODEL=$(HANDOFF)/lib/ceq_$(3).lib HANDOFF_DEF=$(HANDOFF)/def/ceq.def HANDOFF_WORK=$(HANDOFF)/work \
  HANDOFF_SIGNOFF_REPORT=$(HANDOFF_SIGNOFF)/report.json HANDOFF_SIGNOFF_TIMING=$(HANDOFF_SIGNOFF)/timing \
  HANDOFF_SIGNOFF_CORNER=$(HANDOFF_SIGNOFF_$(3)) HANDOFF_TOLERANCE=$(HANDOFF_TOLERANCE)

handoff_check_netlist = $(HANDOFF)/netlist/ceq.v $(HANDOFF)/def/ceq.def $(HANDOFF)/spef/ceq_$(1).spef

handoff-check-func-%: $(call handoff_check_netlist,%) $(HANDOFF)/sdc/ceq_func.sdc
	@mkdir -p $(HANDOFF)/check
	@HANDOFF_SDC=$(HANDOFF)/sdc/ceq_func.sdc $(call handoff_check,netlist,func,$*)
	grep "^handoff_timing\|^HANDOFF TIMING" $(HANDOFF)/check/netlist_func_$*.log

handoff-check-shift-%: $(call handoff_check_netlist,%) $(HANDOFF)/sdc/ceq_shift.sdc
	@mkdir -p $(HANDOFF)/check
	@HANDOFF_SDC=$(HANDOFF)/sdc/ceq_shift.sdc $(call handoff_check,netlist,shift,$*)
	grep "^handoff_timing\|^HANDOFF TIMING" $(HANDOFF)/check/netlist_shift_$*.log

# The input drivers stay in, since the model was written without them
$(HANDOFF)/work/ceq_func_at_%.sdc: constraints/ceq_func.sdc $(HANDOFF_ARRIVALS) flow/handoff_sdc.tcl
	HANDOFF_SOURCE=$< HANDOFF_TARGET=$@ HANDOFF_ARRIVALS="$(HANDOFF_ARRIVALS)" HANDOFF_MODEL_CORNER=$* \
	  tclsh flow/handoff_sdc.tcl > /dev/null

handoff-check-model-%: $(HANDOFF)/lib/ceq_%.lib $(call handoff_check_netlist,%) $(HANDOFF)/work/ceq_func_at_%.sdc
	@mkdir -p $(HANDOFF)/check
	@HANDOFF_SDC=$(HANDOFF)/work/ceq_func_at_$*.sdc $(call handoff_check,model,func,$*)
	grep "^handoff_timing\|^HANDOFF TIMING" $(HANDOFF)/check/model_func_$*.log

# ------------------------------------------------------------------------------
# Committed views
# ------------------------------------------------------------------------------

handoff-bundle-views: $(HANDOFF)/lef/ceq.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/lib/ceq_$(corner).lib)
	@mkdir -p $(HANDOFF_VIEWS)
	cp $^ $(HANDOFF_VIEWS)/

# ------------------------------------------------------------------------------
# Abstract, arrivals, timing models and netlist
# ------------------------------------------------------------------------------

include tools/handoff.mk
