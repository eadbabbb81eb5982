# ==============================================================================
# checks.mk
# Targets of the project's own sign-off checks
# ==============================================================================

CHECK_BUILD   ?= build/checks
CHECK_THREADS ?= 4
FLOW_BUILD    ?= build/flow
FLOW_RESULTS  ?= $(FLOW_BUILD)/orfs/results/ihp-sg13g2/ceq/base
CHECK_DESIGN  ?= design.json

include tools/checks.mk

.PHONY: checks check-scan check-xprop check-read check-util check-clocks check-withdrawn check-diodes check-views

checks: check-withdrawn check-util check-read check-scan check-xprop check-clocks check-diodes check-views

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

# Each default is the latest stage that the flow has written
latest = $(firstword $(wildcard $(1)) $(lastword $(1)))

SCAN_NETLIST    ?= $(call latest,$(FLOW_BUILD)/final.v $(FLOW_RESULTS)/6_final.v $(FLOW_BUILD)/placed.v)
XPROP_NETLIST   ?= $(call latest,$(FLOW_BUILD)/final.v $(FLOW_RESULTS)/6_final.v $(FLOW_BUILD)/synth/ceq.v)
READ_NETLIST    ?= $(call latest,$(FLOW_BUILD)/final.v $(FLOW_RESULTS)/6_final.v $(FLOW_BUILD)/placed.v $(FLOW_BUILD)/synth/ceq.v)
UTIL_DEF        ?= $(FLOW_BUILD)/floorplan.def
CLOCK_DATABASE  ?= $(call latest,$(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/4_cts.odb)
WITHDRAWN_FILES ?= $(wildcard $(FLOW_BUILD)/synth/ceq.v $(FLOW_BUILD)/*.v $(FLOW_BUILD)/*.def $(FLOW_RESULTS)/6_final.v $(FLOW_RESULTS)/6_final.def)

SCAN_CHAIN_CLOCKS ?= clk clk clk clk clk clk clk pclk
XPROP_CLOCKS      ?= 60000
READ_CLOCKS       ?= 4
UTIL_TARGET       ?= 56
UTIL_TOLERANCE    ?= 1
CLOCK_CORNERS     ?= slow fast
CLOCK_SDC         ?= constraints/ceq_func.sdc
CLOCK_SPEF_DIR    ?= build/handoff/spef

# ------------------------------------------------------------------------------
# Kit views
# ------------------------------------------------------------------------------

KIT_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_CELLS    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
KIT_SRAM     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACROS       := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["macros"]))' $(CHECK_DESIGN))

CELL_LIB_slow  := $(KIT_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CELL_LIB_fast  := $(KIT_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
MACRO_LIB_slow := slow_1p08V_125C
MACRO_LIB_fast := fast_1p32V_m55C
corner_libs = $(CELL_LIB_$(1)) $(foreach macro,$(MACROS),$(KIT_SRAM)/lib/$(macro)_$(MACRO_LIB_$(1)).lib)

CHECK_LEFS := $(KIT_PLATFORM)/lef/sg13g2_tech.lef $(KIT_PLATFORM)/lef/sg13g2_stdcell.lef \
              $(foreach macro,$(MACROS),$(KIT_SRAM)/lef/$(macro).lef)

$(CHECK_BUILD)/cell_models.f: $(CHECK_DESIGN)
	@mkdir -p $(@D)
	{ echo +define+FUNCTIONAL; \
	  echo $(KIT_CELLS)/verilog/sg13g2_udp.v; \
	  echo $(KIT_CELLS)/verilog/sg13g2_stdcell.v; \
	  echo $(KIT_SRAM)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v; \
	  for macro in $(MACROS); do echo $(KIT_SRAM)/verilog/$$macro.v; done; } > $@

# ------------------------------------------------------------------------------
# Scan shift through every chain
# ------------------------------------------------------------------------------

check-scan: $(CHECK_BUILD)/cell_models.f
	@mkdir -p $(CHECK_BUILD)/scan
	CHECK_LIBS="$(call corner_libs,slow)" CHECK_NETLIST=$(SCAN_NETLIST) CHECK_CHAIN_CLOCKS="$(SCAN_CHAIN_CLOCKS)" \
	  CHECK_OUT=$(CHECK_BUILD)/scan/chains.args \
	  sta -no_init -no_splash -exit checks/scan_chains.tcl > $(CHECK_BUILD)/scan/chains.log 2>&1 \
	  || { grep "MISS\|Error" $(CHECK_BUILD)/scan/chains.log; echo "SCAN SHIFT FAIL: chains of $(SCAN_NETLIST) not traced"; exit 1; }
	grep "^scan_chains: chain" $(CHECK_BUILD)/scan/chains.log
	$(call check_simulate,scan_shift_tb,$(SCAN_NETLIST) checks/scan_shift_tb.sv,$$(cat $(CHECK_BUILD)/scan/chains.args),$(CHECK_BUILD)/scan/shift.log) \
	  || { tail -12 $(CHECK_BUILD)/scan/shift.log; exit 1; }
	grep "^SCAN SHIFT PASS" $(CHECK_BUILD)/scan/shift.log

# ------------------------------------------------------------------------------
# Unknown outputs after reset
# ------------------------------------------------------------------------------

# XPROP_EXPECT=P4 runs a netlist that must show P4 instead: it passes only when
# the simulation reaches its verdict, with unknown status reads while the core
# is held in reset and no unknown output but status reads.
XPROP_EXPECT ?=

check-xprop: $(CHECK_BUILD)/cell_models.f
	@mkdir -p $(CHECK_BUILD)/xprop
ifeq ($(XPROP_EXPECT),)
	$(call check_simulate,xprop_tb,$(XPROP_NETLIST) checks/xprop_tb.sv,+clocks=$(XPROP_CLOCKS),$(CHECK_BUILD)/xprop/xprop.log) \
	  || { tail -12 $(CHECK_BUILD)/xprop/xprop.log; exit 1; }
	grep "^XPROP PASS" $(CHECK_BUILD)/xprop/xprop.log
else ifeq ($(XPROP_EXPECT),P4)
	$(call check_simulate,xprop_tb,$(XPROP_NETLIST) checks/xprop_tb.sv,+clocks=$(XPROP_CLOCKS),$(CHECK_BUILD)/xprop/xprop.log) \
	  && { echo "XPROP: P4 not shown, the netlist passed"; exit 1; } || true
	grep -E "XPROP FAIL: .*, [1-9][0-9]* in status reads while the core is held in reset, [0-9]+ in later status reads and 0 elsewhere$$" \
	  $(CHECK_BUILD)/xprop/xprop.log || { tail -12 $(CHECK_BUILD)/xprop/xprop.log; echo "XPROP: P4 not shown"; exit 1; }
else
	$(error XPROP_EXPECT=$(XPROP_EXPECT) names no known fault)
endif

# ------------------------------------------------------------------------------
# Chip-buffer read stages
# ------------------------------------------------------------------------------

check-read:
	@mkdir -p $(CHECK_BUILD)
	CHECK_LIBS="$(call corner_libs,slow)" CHECK_NETLIST=$(READ_NETLIST) CHECK_READ_CLOCKS=$(READ_CLOCKS) \
	  sta -no_init -no_splash -exit checks/read_latency.tcl > $(CHECK_BUILD)/read_latency.log 2>&1 \
	  || { grep "^read_latency\|Error\|FAIL" $(CHECK_BUILD)/read_latency.log; exit 1; }
	grep "operand\|^READ LATENCY" $(CHECK_BUILD)/read_latency.log

# ------------------------------------------------------------------------------
# Starting utilization
# ------------------------------------------------------------------------------

check-util:
	@mkdir -p $(CHECK_BUILD)
	CHECK_LEFS="$(CHECK_LEFS)" CHECK_DEF=$(UTIL_DEF) CHECK_TARGET=$(UTIL_TARGET) \
	  CHECK_TOLERANCE=$(UTIL_TOLERANCE) \
	  openroad -no_init -no_splash -exit checks/utilization.tcl > $(CHECK_BUILD)/utilization.log 2>&1 \
	  || { grep "^utilization\|Error\|ERROR\|FAIL" $(CHECK_BUILD)/utilization.log; exit 1; }
	grep "^utilization\|^UTILIZATION" $(CHECK_BUILD)/utilization.log

# ------------------------------------------------------------------------------
# Clock insertion delay and skew
# ------------------------------------------------------------------------------

check-clocks: $(addprefix check-clocks-,$(CLOCK_CORNERS))

check-clocks-%:
	@mkdir -p $(CHECK_BUILD)/clocks
	CHECK_DATABASE=$(CLOCK_DATABASE) CHECK_CORNER=$* CHECK_LIBS="$(call corner_libs,$*)" CHECK_SDC=$(CLOCK_SDC) \
	  CHECK_RC=$(KIT_PLATFORM)/setRC.tcl CHECK_SPEF=$(CLOCK_SPEF_DIR)/ceq_$*.spef \
	  CHECK_OUT=$(CHECK_BUILD)/clocks/$*.txt \
	  $(call check_layout,checks/clock_report.tcl,$(CHECK_BUILD)/clocks/$*.log) \
	  || { grep "ERROR\|Error\|FAIL" $(CHECK_BUILD)/clocks/$*.log; echo "CLOCK REPORT FAIL: corner $*"; exit 1; }
	cat $(CHECK_BUILD)/clocks/$*.txt
	grep "^CLOCK REPORT" $(CHECK_BUILD)/clocks/$*.log

# ------------------------------------------------------------------------------
# Antenna diodes at the inputs
# ------------------------------------------------------------------------------

check-diodes:
	@mkdir -p $(CHECK_BUILD)
	CHECK_DATABASE=$(CLOCK_DATABASE) $(call check_layout,checks/edge_diodes.tcl,$(CHECK_BUILD)/edge_diodes.log) \
	  || { grep "MISS\|ERROR\|Error\|FAIL" $(CHECK_BUILD)/edge_diodes.log | head -20; exit 1; }
	grep "^edge_diodes: [0-9]\|^EDGE DIODES" $(CHECK_BUILD)/edge_diodes.log

# ------------------------------------------------------------------------------
# Withdrawn SRAM shape
# ------------------------------------------------------------------------------

check-withdrawn:
	python3 checks/no_withdrawn_macro.py $(WITHDRAWN_FILES)

# ------------------------------------------------------------------------------
# Hand-off views against the layout
# ------------------------------------------------------------------------------

VIEWS_BUNDLE ?= build/handoff
VIEWS_DIODES ?= 1
VIEWS_RTL    ?= rtl/ceq.sv

check-views:
	python3 checks/views.py --def $(VIEWS_BUNDLE)/def/ceq.def --lef $(VIEWS_BUNDLE)/lef/ceq.lef \
	  --netlist $(VIEWS_BUNDLE)/netlist/ceq.v --rtl $(VIEWS_RTL) --gds $(VIEWS_BUNDLE)/gds/ceq.gds \
	  $(foreach macro,$(MACROS),--macro $(macro)) \
	  $(foreach corner,slow typical fast,--lib $(VIEWS_BUNDLE)/lib/ceq_$(corner).lib) \
	  $(foreach lef,$(filter-out %_tech.lef,$(CHECK_LEFS)),--cell-lef $(lef)) \
	  $(if $(filter 1,$(VIEWS_DIODES)),--input-diodes)

# ------------------------------------------------------------------------------
# Drop-in for an earlier release
# ------------------------------------------------------------------------------

# A bundle of make handoff against the committed views of the release that it
# replaces. The arrivals are release 2.0's clock report on its routed design.
DROPIN_BUNDLE        ?= build/handoff-2.1
DROPIN_VIEWS         ?= views/2.0
DROPIN_LEF           ?= $(DROPIN_BUNDLE)/lef/ceq.lef
DROPIN_LIB_DIR       ?= $(DROPIN_BUNDLE)/lib
DROPIN_DATABASE      ?= $(DROPIN_BUNDLE)/db/ceq.odb
DROPIN_SPEF_DIR      ?= $(DROPIN_BUNDLE)/spef
DROPIN_SDC           ?= constraints/ceq_func.sdc
DROPIN_BUILD         ?= build/checks-dropin
DROPIN_THREADS       ?= 2
DROPIN_MODEL_CORNERS ?= slow typical fast
DROPIN_SHOW_PINS     ?= pe_last
DROPIN_ARRIVALS      ?= clk:slow:3.041 clk:fast:1.264 pclk:slow:1.157 pclk:fast:0.508

DROPIN_ARRIVAL_TOLERANCE     ?= 0.050
DROPIN_ARC_TOLERANCE         ?= 0.050
DROPIN_CAPACITANCE_TOLERANCE ?= 10

DROPIN_REGISTERS              ?=
DROPIN_REFERENCE_ARRIVALS_DIR ?= views/2.0/arrivals

DROPIN_ARRIVAL_CORNERS := $(sort $(foreach figure,$(DROPIN_ARRIVALS),$(word 2,$(subst :, ,$(figure)))))

.PHONY: check-abstract check-arrivals check-register-arrivals check-models reference-arrivals-2.0

check-abstract:
	@mkdir -p $(DROPIN_BUILD)
	python3 checks/abstract_compare.py --reference $(DROPIN_VIEWS)/ceq.lef --abstract $(DROPIN_LEF) \
	  --antenna-report $(DROPIN_BUILD)/antenna.tsv

# A corner whose clock report fails leaves no report, so its figures count as
# missing. Each report also writes the arrival of every register for
# check-register-arrivals.
dropin_clock_report = echo "clock report of $(DROPIN_DATABASE) at corner $(1)"; \
  CHECK_DATABASE=$(DROPIN_DATABASE) CHECK_CORNER=$(1) CHECK_LIBS="$(call corner_libs,$(1))" \
  CHECK_SDC=$(DROPIN_SDC) CHECK_RC=$(KIT_PLATFORM)/setRC.tcl CHECK_SPEF=$(DROPIN_SPEF_DIR)/ceq_$(1).spef \
  CHECK_OUT=$(DROPIN_BUILD)/arrivals/$(1).txt CHECK_REGISTER_ARRIVALS=$(DROPIN_BUILD)/arrivals/$(1).tsv \
  timeout 1200 $(CHECK_LAYOUT) -threads $(DROPIN_THREADS) -exit checks/clock_report.tcl \
  > $(DROPIN_BUILD)/arrivals/$(1).log 2>&1 \
  || { rm -f $(DROPIN_BUILD)/arrivals/$(1).txt $(DROPIN_BUILD)/arrivals/$(1).tsv; \
       grep "ERROR\|Error\|FAIL" $(DROPIN_BUILD)/arrivals/$(1).log | head -5; \
       echo "arrivals: clock report of corner $(1) failed"; };

check-arrivals:
	@mkdir -p $(DROPIN_BUILD)/arrivals
	rm -f $(DROPIN_BUILD)/arrivals/*.txt $(DROPIN_BUILD)/arrivals/*.tsv
	@$(foreach corner,$(DROPIN_ARRIVAL_CORNERS),$(call dropin_clock_report,$(corner)))
	python3 checks/arrival_compare.py --reference $(DROPIN_ARRIVALS) --tolerance $(DROPIN_ARRIVAL_TOLERANCE) \
	  $(foreach corner,$(DROPIN_ARRIVAL_CORNERS),--report $(corner) $(DROPIN_BUILD)/arrivals/$(corner).txt)

# Reads the register files of the last check-arrivals with the same
# DROPIN_BUILD, so it runs after that target and does not start it again
check-register-arrivals:
	@test -n "$(DROPIN_REGISTERS)" || { echo "REGISTER ARRIVALS FAIL: no register list, set DROPIN_REGISTERS"; exit 1; }
	python3 checks/register_arrival_compare.py --registers $(DROPIN_REGISTERS) \
	  $(foreach corner,$(DROPIN_ARRIVAL_CORNERS),--reference $(corner) $(DROPIN_REFERENCE_ARRIVALS_DIR)/$(corner).tsv \
	    --measured $(corner) $(DROPIN_BUILD)/arrivals/$(corner).tsv)

# ------------------------------------------------------------------------------
# Reference arrivals of release 2.0
# ------------------------------------------------------------------------------

# Every register's clock arrival on release 2.0's routed design, from its
# hand-off bundle. The bundle is built by make handoff-2.0 at commit 109e92f,
# whose RTL is release 2.0's, and the files written here are committed as
# views/2.0/arrivals.
REFERENCE_2_0_BUNDLE   ?= build/handoff-2.0
REFERENCE_2_0_ARRIVALS ?= build/reference-arrivals-2.0

reference_clock_report = echo "clock report of $(REFERENCE_2_0_BUNDLE)/db/ceq.odb at corner $(1)"; \
  CHECK_DATABASE=$(REFERENCE_2_0_BUNDLE)/db/ceq.odb CHECK_CORNER=$(1) CHECK_LIBS="$(call corner_libs,$(1))" \
  CHECK_SDC=$(DROPIN_SDC) CHECK_RC=$(KIT_PLATFORM)/setRC.tcl CHECK_SPEF=$(REFERENCE_2_0_BUNDLE)/spef/ceq_$(1).spef \
  CHECK_OUT=$(REFERENCE_2_0_ARRIVALS)/$(1).txt CHECK_REGISTER_ARRIVALS=$(REFERENCE_2_0_ARRIVALS)/$(1).tsv \
  timeout 1200 $(CHECK_LAYOUT) -threads $(DROPIN_THREADS) -exit checks/clock_report.tcl \
  > $(REFERENCE_2_0_ARRIVALS)/$(1).log 2>&1 \
  || { rm -f $(REFERENCE_2_0_ARRIVALS)/$(1).txt $(REFERENCE_2_0_ARRIVALS)/$(1).tsv; \
       grep "ERROR\|Error\|FAIL" $(REFERENCE_2_0_ARRIVALS)/$(1).log | head -5; \
       echo "REFERENCE ARRIVALS FAIL: clock report of corner $(1)"; exit 1; }; \
  grep "^CLOCK REPORT" $(REFERENCE_2_0_ARRIVALS)/$(1).log;

reference-arrivals-2.0:
	@test -f $(REFERENCE_2_0_BUNDLE)/db/ceq.odb || { echo "REFERENCE ARRIVALS FAIL: no $(REFERENCE_2_0_BUNDLE)/db/ceq.odb, run make handoff-2.0"; exit 1; }
	@mkdir -p $(REFERENCE_2_0_ARRIVALS)
	rm -f $(REFERENCE_2_0_ARRIVALS)/*.txt $(REFERENCE_2_0_ARRIVALS)/*.tsv
	@$(foreach corner,$(DROPIN_ARRIVAL_CORNERS),$(call reference_clock_report,$(corner)))

check-models:
	python3 checks/model_compare.py --arc-tolerance $(DROPIN_ARC_TOLERANCE) \
	  --capacitance-tolerance $(DROPIN_CAPACITANCE_TOLERANCE) $(foreach pin,$(DROPIN_SHOW_PINS),--show-pin $(pin)) \
	  $(foreach corner,$(DROPIN_MODEL_CORNERS),--corner $(corner) $(DROPIN_VIEWS)/ceq_$(corner).lib $(DROPIN_LIB_DIR)/ceq_$(corner).lib)
