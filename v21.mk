# ==============================================================================
# v21.mk
# Release 2.x's patched RTL and release 2.1's flow
# ==============================================================================

# A build folder of its own may take the patches of one recovery step alone
# (V21_PATCHES), with a design file of its own that names its copy of the RTL
V21_BUILD   ?= build/v21
V21_PATCHES ?= $(sort $(wildcard rtl/v21/*.patch))
V21_DESIGN  ?= $(if $(filter build/v21,$(V21_BUILD)),designs/ceq_v21.json,$(V21_BUILD)/design.json)
V2_RTL      := $(wildcard rtl/v2/*.sv)

# ------------------------------------------------------------------------------
# Patched copy of release 2.0's RTL
# ------------------------------------------------------------------------------

# Release 2.3's RTL is that of rtl/v2 with the patches of rtl/v21 applied in
# the order of their names
.PHONY: v21-rtl

v21-rtl: $(V21_BUILD)/rtl/patched

# The copy is made again whenever the sources or the list of patches change,
# also when a patch is taken out
$(V21_BUILD)/rtl.sha: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(V2_RTL) $(V21_PATCHES) | sed 's/ .*//'; echo '$(V21_PATCHES)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: release 2.3's RTL changed"; fi

$(V21_BUILD)/rtl/patched: $(V21_BUILD)/rtl.sha
	rm -rf $(V21_BUILD)/rtl
	mkdir -p $(V21_BUILD)/rtl/rtl/v2
	cp $(V2_RTL) $(V21_BUILD)/rtl/rtl/v2/
	for patch in $(V21_PATCHES); do \
	  patch -p1 -d $(V21_BUILD)/rtl --no-backup-if-mismatch < $$patch || exit 1; \
	done
	mv $(V21_BUILD)/rtl/rtl/v2/*.sv $(V21_BUILD)/rtl/
	rm -r $(V21_BUILD)/rtl/rtl
	touch $@

$(V21_BUILD)/design.json: designs/ceq_v21.json
	@mkdir -p $(@D)
	sed 's|"build/v21/rtl/|"$(V21_BUILD)/rtl/|' $< > $@

# ------------------------------------------------------------------------------
# Flow stages
# ------------------------------------------------------------------------------

# Release 2.0's floorplan, macros and power grid, with release 2.1's settings
# and its pins at release 2.0's places
V21_FLOW := BUILD=$(V21_BUILD) DESIGN_JSON=$(V21_DESIGN) THREADS=8 FLOW_CONFIG=flow/v21/config.mk \
  FLOOR_SCRIPTS="flow/v2/config.mk flow/v21/config.mk flow/v2/floorplan.tcl flow/scan_swap.tcl flow/macros.tcl \
                 flow/v2/macros.tcl flow/pdn.tcl flow/tracks.tcl flow/v21/fastroute.tcl" \
  PLACE_SCRIPTS="flow/v2/scan_stitch.tcl flow/scan_stitch.tcl flow/v21/pins.tcl flow/v21/pins_2.0.tcl \
                 $(if $(PORT_CELL_PLACES),flow/v21/port_buffers.tcl flow/v21/port_cells.tcl flow/v21/port_cells_2.0.tcl)" \
  RESIZE_SCRIPTS="flow/spares.tcl flow/v21/spares.tcl $(if $(PORT_CELL_PLACES),flow/v21/resize.tcl)" \
  CTS_SCRIPTS="flow/clock_repair.tcl flow/v21/clock_tree.tcl flow/v21/sizing.tcl" \
  ROUTING_SCRIPT=flow/v21/fastroute.tcl

V21_STAGES := v21-synth v21-floorplan v21-place v21-cts v21-grt v21-route v21-gds v21-ci-flow v21-equivalence

.PHONY: $(V21_STAGES)

$(V21_STAGES): $(V21_BUILD)/rtl/patched $(V21_DESIGN)
	$(MAKE) --no-print-directory $(V21_FLOW) $(patsubst v21-%,%,$@)

# ------------------------------------------------------------------------------
# Power split of a routed layout
# ------------------------------------------------------------------------------

# The power check's groups, the flip-flops by unit from its instance table and
# the clock tree's cells by level and purpose, for release 2.3's layout
# (power-split-2.3) or a step's build folder
.PHONY: power-split power-split-2.3

power-split-2.3:
	$(MAKE) --no-print-directory power-split POWER_BUILD=$(V22_BUILD) POWER_SIGNOFF=$(SIGNOFF_OUT)/ceq_v23 POWER_OUT=$(V22_BUILD)/power

power-split:
	@mkdir -p $(POWER_OUT)
	python3 scripts/power_units.py $(POWER_SIGNOFF)/power/instances.tsv --report $(POWER_SIGNOFF)/report.json \
	  > $(POWER_OUT)/units.txt
	cat $(POWER_OUT)/units.txt
	TREE_MACROS=$(POWER_BUILD)/macros TREE_DEF=$(POWER_BUILD)/final.def TREE_POWER=$(POWER_SIGNOFF)/power/instances.tsv \
	  TREE_LIST=$(POWER_OUT)/tree_cells.tsv openroad -no_init -no_splash -exit scripts/clock_tree.tcl \
	  > $(POWER_OUT)/tree.log 2>&1 || { grep "FAIL\|Error" $(POWER_OUT)/tree.log; exit 1; }
	sed -n '/^CLOCK TREE /,/^CLOCK TREE DONE/p' $(POWER_OUT)/tree.log | tee $(POWER_OUT)/tree.txt
	grep -q "^CLOCK TREE DONE" $(POWER_OUT)/tree.txt

# ------------------------------------------------------------------------------
# Own checks on the layout
# ------------------------------------------------------------------------------

# Each check takes the latest stage of the build
.PHONY: v21-checks test-status-v21

v21-checks: $(V21_BUILD)/rtl/patched
	$(MAKE) --no-print-directory -f checks/checks.mk check-withdrawn check-util check-read check-scan check-xprop \
	  FLOW_BUILD=$(V21_BUILD) CHECK_DESIGN=$(V21_DESIGN) CHECK_BUILD=build/checks-v21

# The status handshake test on release 2.3's RTL
test-status-v21: $(V21_BUILD)/rtl/patched
	$(MAKE) --no-print-directory test-status-v2 STATUS_V2_RTL=$(V21_BUILD)/rtl STATUS_V2_OUT=build/status/v21
