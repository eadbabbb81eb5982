# ==============================================================================
# handoff.mk
# Hand-off views of the routed block
# ==============================================================================

HANDOFF         ?= build/handoff
HANDOFF_FLOW    ?= build/flow
HANDOFF_RESULTS ?= $(HANDOFF_FLOW)/orfs/results/ihp-sg13g2/ceq/base
HANDOFF_DESIGN  ?= design.json
HANDOFF_THREADS ?= 4
HANDOFF_CORNERS ?= slow typical fast

# The routed database, GDS and netlist are taken from the flow's results,
# which no rule of the flow rebuilds from here. Run the layout first.
HANDOFF_DATABASE := $(HANDOFF_RESULTS)/6_final.odb

.PHONY: handoff

handoff: $(HANDOFF)/gds/ceq.gds $(HANDOFF)/lef/ceq.lef $(HANDOFF)/netlist/ceq.v \
         $(HANDOFF)/sdc/ceq_func.sdc $(HANDOFF)/sdc/ceq_shift.sdc \
         $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/lib/ceq_$(corner).lib $(HANDOFF)/spef/ceq_$(corner).spef)
	@cd $(HANDOFF) && ls -l gds lef lib netlist sdc spef | grep -v "^total"
	@grep -h "^handoff:" $(HANDOFF)/log/*.log

# ------------------------------------------------------------------------------
# Kit views by corner
# ------------------------------------------------------------------------------

HANDOFF_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
HANDOFF_SRAM     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
HANDOFF_RCX      := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx
HANDOFF_MACROS   := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["macros"]))' $(HANDOFF_DESIGN))

HANDOFF_CELLS_slow    := sg13g2_stdcell_slow_1p08V_125C
HANDOFF_CELLS_typical := sg13g2_stdcell_typ_1p20V_25C
HANDOFF_CELLS_fast    := sg13g2_stdcell_fast_1p32V_m40C
HANDOFF_SRAMS_slow    := slow_1p08V_125C
HANDOFF_SRAMS_typical := typ_1p20V_25C
HANDOFF_SRAMS_fast    := fast_1p32V_m55C

# The kit's pattern rules are the flow's own and the only set whose timing
# agrees with the routed reports. Its min, nom and max rules from Magic put the
# slow setup slack 9 ns lower, so all three corners take the pattern rules and
# differ in their Liberty alone.
HANDOFF_RULES_slow    := $(HANDOFF_RCX)/IHP_rcx_patterns.rules
HANDOFF_RULES_typical := $(HANDOFF_RCX)/IHP_rcx_patterns.rules
HANDOFF_RULES_fast    := $(HANDOFF_RCX)/IHP_rcx_patterns.rules

handoff_libs = $(HANDOFF_PLATFORM)/lib/$(HANDOFF_CELLS_$(1)).lib \
  $(foreach macro,$(HANDOFF_MACROS),$(HANDOFF_SRAM)/lib/$(macro)_$(HANDOFF_SRAMS_$(1)).lib)

# ------------------------------------------------------------------------------
# Copies
# ------------------------------------------------------------------------------

$(HANDOFF)/gds/ceq.gds: $(HANDOFF_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/netlist/ceq.v: $(HANDOFF_RESULTS)/6_final.v
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/sdc/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

# The timing models are written without the input drivers, which the model
# would otherwise count into every arc from an input
$(HANDOFF)/work/ceq_func_model.sdc: constraints/ceq_func.sdc
	@mkdir -p $(@D)
	grep -v "^set_driving_cell" $< > $@

# ------------------------------------------------------------------------------
# Abstract, parasitics and timing models
# ------------------------------------------------------------------------------

include tools/handoff.mk
