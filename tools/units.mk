# ==============================================================================
# units.mk
# Synthesis with every module kept, counted by unit
# ==============================================================================

UNIT_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(shell grep -E '512x64|256x32|64x64' $(BUILD)/macros/slow_libs.txt 2>/dev/null)

.PHONY: units-1.3 units-v2 unit-table

# Release 1.3's RTL stands in rtl, and release 2.3's base in rtl/v2
units-1.3: $(BUILD)/macros/macros.mk
	$(MAKE) --no-print-directory unit-table UNIT_DESIGN=design.json UNIT_OUT=build/units-1.3

units-v2: $(BUILD)/macros/macros.mk
	$(MAKE) --no-print-directory unit-table UNIT_DESIGN=designs/ceq_v2.json UNIT_OUT=build/units-v2

unit-table:
	@mkdir -p $(UNIT_OUT)
	$(SYNTHESIS) tools/synth_units.tcl $(UNIT_DESIGN) constraints/ceq_func.sdc $(BUILD)/macros $(UNIT_OUT) $(THREADS) \
	  > $(UNIT_OUT)/synth.log 2>&1 || { tail -20 $(UNIT_OUT)/synth.log; exit 1; }
	python3 scripts/unit_cells.py $(UNIT_OUT)/ceq.v $(addprefix --lib ,$(UNIT_LIBS)) > $(UNIT_OUT)/units.txt
	cat $(UNIT_OUT)/units.txt
