# ==============================================================================
# v21.mk
# Release 2.1's RTL, flow, checks and pictures by name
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

# Release 2.1's RTL is release 2.0's with the patches of rtl/v21 applied in
# the order of their names
.PHONY: v21-rtl

v21-rtl: $(V21_BUILD)/rtl/patched

$(V21_BUILD)/rtl/patched: $(V2_RTL) $(V21_PATCHES)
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
                 flow/v2/macros.tcl flow/pdn.tcl flow/tracks.tcl flow/v2/fastroute.tcl" \
  PLACE_SCRIPTS="flow/v2/scan_stitch.tcl flow/scan_stitch.tcl flow/v21/pins.tcl flow/v21/pins_2.0.tcl" \
  RESIZE_SCRIPTS="flow/spares.tcl flow/v21/spares.tcl" CTS_SCRIPTS="flow/clock_repair.tcl flow/v21/clock_tree.tcl" \
  ROUTING_SCRIPT=flow/v2/fastroute.tcl

V21_STAGES := v21-synth v21-floorplan v21-place v21-cts v21-grt v21-route v21-gds v21-ci-flow v21-equivalence

.PHONY: $(V21_STAGES) v21-early v21-signoff

$(V21_STAGES): $(V21_BUILD)/rtl/patched $(V21_DESIGN)
	$(MAKE) --no-print-directory $(V21_FLOW) $(patsubst v21-%,%,$@)

# ------------------------------------------------------------------------------
# Early sign-off of the placed design
# ------------------------------------------------------------------------------

v21-early: $(V21_BUILD)/rtl/patched
	$(MAKE) --no-print-directory $(V21_FLOW) $(V21_BUILD)/placed.def
	signoff run signoff/ceq_v21.toml -j 8 --early $(V21_BUILD)/placed.def --out build/signoff/v21-early
