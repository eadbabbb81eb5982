# ==============================================================================
# activity.mk
# Load activity of register stages and banks in the workload
# ==============================================================================

include tools/activity.mk

ACTIVITY_RELEASE ?= 2.0
ACTIVITY         ?= build/activity/$(ACTIVITY_RELEASE)
ACTIVITY_ROWS    := 50
ACTIVITY_KIT     := $(PDK_ROOT)/ihp-sg13g2/libs.ref
ACTIVITY_MONITOR := tests/power/stage_activity.sv tests/power/stage_binds.sv

# Release 2.1 runs its patched copy, and the monitors take the gated clocks of
# each patch that is applied
ifeq ($(ACTIVITY_RELEASE),2.1)
ACTIVITY_DESIGN  = designs/ceq_v21.json
ACTIVITY_RTL     = $(V21_BUILD)/rtl/patched
ACTIVITY_DEFINES = $(if $(filter %/10_stage_gates.patch,$(V21_PATCHES)),+define+STAGE_GATES) \
                   $(if $(filter %/20_bank_gates.patch,$(V21_PATCHES)),+define+BANK_GATES)
else
ACTIVITY_DESIGN  = designs/ceq_v2.json
ACTIVITY_RTL     = $(wildcard rtl/v2/*.sv)
ACTIVITY_DEFINES =
endif

.PHONY: stage-activity

# ------------------------------------------------------------------------------
# Stage and bank activity
# ------------------------------------------------------------------------------

# The locked testbench runs the workload with the monitors bound into the
# design. The table gives, for every stage and bank, the cycles in which it
# takes nothing new and those in which it is still clocked.
stage-activity: $(ACTIVITY_RTL)
	@mkdir -p $(ACTIVITY)
	{ echo +define+FUNCTIONAL; \
	  echo $(ACTIVITY_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v; \
	  echo $(ACTIVITY_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v; \
	  echo $(ACTIVITY_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v; \
	  python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	    print("\n".join(sys.argv[2] + "/sg13g2_sram/verilog/" + macro + ".v" for macro in design["macros"])); \
	    print("\n".join(design["files"] + design["bench"]["files"]))' $(ACTIVITY_DESIGN) $(ACTIVITY_KIT); \
	  for file in $(ACTIVITY_MONITOR); do echo $$file; done; } > $(ACTIVITY)/sources.f
	$(ACTIVITY_SIMULATOR) $(ACTIVITY_DEFINES) +test=workload > $(ACTIVITY)/workload.log 2>&1 \
	  || { tail -20 $(ACTIVITY)/workload.log; echo "stage-activity: the workload run failed"; exit 1; }
	python3 tests/power/stage_table.py $(ACTIVITY)/workload.log --rows $(ACTIVITY_ROWS) --out $(ACTIVITY)/stages.txt
