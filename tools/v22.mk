# ==============================================================================
# v22.mk
# Tool commands of release 2.3's port-timing change
# ==============================================================================

# The router changes the routed database of release 2.1's flow in five steps,
# each from the database of the step before, on a pinned thread count, as
# release 2.2 changed release 2.1's. The flow's last stage then writes the
# views and the GDS of the last step.
V22_BUILD   ?= build/v22
V22_THREADS := 8
V22_START   := $(V21_BUILD)/orfs/results/ihp-sg13g2/ceq/base/6_final.odb
V22_STEPS   := places clocks cells arrivals hold shift

V22_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
V22_SRAM     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
V22_LIBS     := $(V22_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist,\
    $(V22_SRAM)/$(macro)_slow_1p08V_125C.lib)
V22_LIBS_FAST := $(V22_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach macro,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist,\
    $(V22_SRAM)/$(macro)_fast_1p32V_m55C.lib)

# Hold repair moves no cell, sizes none down, leaves the clock tree and pads
# only the ends that miss
V22_HOLD_OPTIONS := -skip_cell_moves -skip_placing_again -skip_size_down -skip_remap -hold_missed_only

# Setup repair after the moves buffers and sizes up, and moves, removes and
# rebuilds nothing
V22_SETUP_OPTIONS  := -skip_cell_moves -skip_placing_again -skip_size_down -skip_buffer_removal -skip_remap \
  -skip_vt_swap -skip_last_gasp
V22_DESIGN_OPTIONS :=

# ------------------------------------------------------------------------------
# Interface list
# ------------------------------------------------------------------------------

# The interface logic of the routed database of release 2.1's flow and of
# release 2.0's in mode func, paired into flow/v22/interface_2.0.tcl, which is
# committed. Release 2.0's routed build is made by make v2-gds at commit
# 109e92f, whose RTL is release 2.0's, and given as V22_INTERFACE_REFERENCE.
V22_INTERFACE_REFERENCE ?= build/v2

.PHONY: v22-interface

v22-interface: v21-gds
	@mkdir -p $(V22_BUILD)/interface
	@test "$$(sha256sum < $(V22_INTERFACE_REFERENCE)/final.def | cut -c1-64)" = \
	  b7c84e832e745408c27be68c540f70fdfbfeea465293d2665c64e99008b84fc8 \
	  || { echo "v22-interface: $(V22_INTERFACE_REFERENCE) does not hold release 2.0's routed DEF"; exit 1; }
	for release in v2 v21; do \
	  build=$$(test $$release = v2 && echo $(V22_INTERFACE_REFERENCE) || echo $(V21_BUILD)); \
	  INTERFACE_DATABASE=$$build/orfs/results/ihp-sg13g2/ceq/base/6_final.odb INTERFACE_LIBS="$(V22_LIBS)" \
	    INTERFACE_SDC=constraints/ceq_func.sdc INTERFACE_PLACES=$(V22_BUILD)/interface/places_$$release.tsv \
	    INTERFACE_LIST=$(V22_BUILD)/interface/interface_$$release.tsv \
	    timeout 900 $(LAYOUT) -threads 2 -exit scripts/interface_logic.tcl > $(V22_BUILD)/interface/$$release.log 2>&1 \
	    || { tail -5 $(V22_BUILD)/interface/$$release.log; exit 1; }; \
	  grep "^interface_logic" $(V22_BUILD)/interface/$$release.log; \
	done
	python3 scripts/interface_pairs.py --list $(V22_BUILD)/interface/interface_v21.tsv \
	  --reference-list $(V22_BUILD)/interface/interface_v2.tsv --reference-places $(V22_BUILD)/interface/places_v2.tsv \
	  --reference-def $(V22_INTERFACE_REFERENCE)/final.def --start-def $(V21_BUILD)/final.def --out flow/v22/interface_2.0.tcl

# ------------------------------------------------------------------------------
# Steps of the change
# ------------------------------------------------------------------------------

# $(1) step, $(2) the database it starts from, $(3) the step's own inputs,
# $(4) the mode's constraints, $(5) the folder of the start's extracted
# parasitics
define v22_step
$(V22_BUILD)/stamps/$(1).sha: FORCE $(2) $(3)
	@mkdir -p $$(@D)
	@{ sha256sum $(2) $(3) constraints/ceq_func.sdc flow/v22/eco.tcl flow/v22/interface_2.0.tcl flow/v21/fastroute.tcl | sed 's/ .*//'; \
	  echo '$(V22_THREADS)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "stamp: change step $(1) inputs changed"; fi

$(V22_BUILD)/steps/$(1).odb: $(V22_BUILD)/stamps/$(1).sha
	@mkdir -p $(V22_BUILD)/steps
	ECO_STEP=$(1) ECO_START=$(2) ECO_WORK=$(V22_BUILD)/steps ECO_OUTPUT=$$@ ECO_LIBS="$(V22_LIBS)" \
	  ECO_LIBS_FAST="$(V22_LIBS_FAST)" ECO_SDC=constraints/ceq_$(or $(4),func).sdc \
	  ECO_PLAN=$(V22_BUILD)/plan ECO_HOLD_OPTIONS="$(V22_HOLD_OPTIONS)" ECO_SPEF="$(5)" \
  ECO_SETUP_OPTIONS="$(V22_SETUP_OPTIONS)" ECO_DESIGN_OPTIONS="$(V22_DESIGN_OPTIONS)" \
	  timeout 3600 $(LAYOUT) -threads $(V22_THREADS) -exit flow/v22/eco.tcl > $(V22_BUILD)/steps/$(1).log 2>&1 \
	  || { rm -f $$@; tail -20 $(V22_BUILD)/steps/$(1).log; exit 1; }
	grep "^eco: \|ANT-000\|Number of violations" $(V22_BUILD)/steps/$(1).log | tail -8
endef

$(eval $(call v22_step,places,$(V22_START),))
$(eval $(call v22_step,clocks,$(V22_BUILD)/steps/places.odb,))
$(eval $(call v22_step,cells,$(V22_BUILD)/steps/clocks.odb,))
$(eval $(call v22_step,arrivals,$(V22_BUILD)/steps/cells.odb,flow/v22/arrivals.tcl $(V22_BUILD)/plan/arrivals.tsv))
$(eval $(call v22_step,hold,$(V22_BUILD)/steps/arrivals.odb,flow/v22/hold.tcl $(V22_BUILD)/extract/arrivals/spef.sha,func,$(V22_BUILD)/extract/arrivals/spef))
$(eval $(call v22_step,shift,$(V22_BUILD)/steps/hold.odb,flow/v22/hold.tcl constraints/ceq_shift.sdc $(V22_BUILD)/extract/hold/spef.sha,shift,$(V22_BUILD)/extract/hold/spef))

# ------------------------------------------------------------------------------
# Last stage
# ------------------------------------------------------------------------------

# The flow's last stage writes the reports, the netlist, the DEF and the GDS
# of the last step's database, with release 2.1's settings and macros
V22_RESULTS := $(V22_BUILD)/orfs/results/ihp-sg13g2/ceq/v22
V22_BASE    := $(V21_BUILD)/orfs/results/ihp-sg13g2/ceq/base

V22_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/v21/config.mk \
  WORK_HOME=$(CURDIR)/$(V22_BUILD)/orfs \
  FLOW_VARIANT=v22 \
  CEQ_BUILD=$(CURDIR)/$(V21_BUILD) \
  OPENROAD_EXE=$$(command -v $(LAYOUT)) \
  NUM_CORES=$(V22_THREADS)

$(V22_RESULTS)/6_final.def: $(V22_BUILD)/steps/shift.odb
	rm -rf $(V22_BUILD)/orfs
	mkdir -p $(V22_RESULTS)
	cp $(V22_BASE)/5_route.sdc $(V22_BASE)/6_1_fill.sdc $(V22_RESULTS)/
	cp $< $(V22_RESULTS)/6_1_fill.odb
	$(V22_ORFS) do-6_final.sdc do-6_report

$(V22_BUILD)/final.def: $(V22_RESULTS)/6_final.def
	$(V22_ORFS) do-gds
	ln -f $(V22_RESULTS)/6_final.v $(V22_BUILD)/final.v
	ln -f $(V22_RESULTS)/6_final.gds $(V22_BUILD)/final.gds
	ln -f $(V22_RESULTS)/6_final.def $@
	ln -sfn $(CURDIR)/$(V21_BUILD)/synth $(V22_BUILD)/synth

$(V22_BUILD)/final.v $(V22_BUILD)/final.gds: $(V22_BUILD)/final.def
