# ==============================================================================
# flow.mk
# Tool commands of the implementation flow
# ==============================================================================

SYNTHESIS   := gatesyn
LAYOUT      := laypnr
EQUIVALENCE := eqcheck

PLATFORM_DIR  := $(FLOW_HOME)/platforms/ihp-sg13g2
comma         := ,
SRAM_RELEASE  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
RTL_FILES     := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))

ORFS_RESULTS := $(BUILD)/orfs/results/ihp-sg13g2/ceq/base
# The skew bound and the slew aim (CTS_MAX_SLEW, where a release sets it) are
# options of laypnr's tree builder alone. CTS_ARGS takes the place of the
# tree's sizes, so they stand in it again; the values are the flow settings'.
LAYOUT_CTS_ARGS := -sink_clustering_size $$(CTS_CLUSTER_SIZE) -distance_between_buffers $$(CTS_BUF_DISTANCE) \
  -max_skew $$(CTS_MAX_SKEW) $$(if $$(CTS_MAX_SLEW),-max_slew $$(CTS_MAX_SLEW))

# Release 1.x takes flow/config.mk, and each later release names its own
# settings and the scripts that its stages hash
FLOW_CONFIG ?= flow/config.mk

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) \
  WORK_HOME=$(CURDIR)/$(BUILD)/orfs \
  CEQ_BUILD=$(CURDIR)/$(BUILD) \
  OPENROAD_EXE=$$(command -v $(LAYOUT)) \
  NUM_CORES=$(THREADS) \
  'CTS_ARGS=$(LAYOUT_CTS_ARGS)'

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# A stamp is rewritten only when the hash of its inputs changes, so a stage
# reruns on new content and never on a new date alone. The fourth argument
# names what must be built before the inputs can be hashed.
define content_stamp
$(BUILD)/stamps/$(1).sha: FORCE $(4)
	@mkdir -p $$(@D)
	@{ sha256sum $(2) | sed 's/ .*//'; echo '$(3)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "stamp: $(1) inputs changed"; fi
endef

FLOOR_SCRIPTS  ?= flow/config.mk flow/floorplan.tcl flow/scan_swap.tcl flow/macros.tcl \
                  flow/pdn.tcl flow/tracks.tcl flow/fastroute.tcl
PLACE_SCRIPTS  ?= flow/scan_stitch.tcl flow/v13/pins.tcl flow/v13/pins_1.0.tcl
RESIZE_SCRIPTS ?= flow/spares.tcl
CTS_SCRIPTS    ?= flow/clock_repair.tcl
GRT_SCRIPTS    ?= flow/edge_diodes.tcl
ROUTING_SCRIPT ?= flow/fastroute.tcl

$(eval $(call content_stamp,macros,flow/setup_macros.py $(DESIGN_JSON),$(shell ls $(SRAM_RELEASE)/lef $(SRAM_RELEASE)/lib $(SRAM_RELEASE)/gds | sha256sum | cut -c1-32)))
$(eval $(call content_stamp,synth,$(RTL_FILES) tools/synth.tcl constraints/ceq_func.sdc $(BUILD)/macros/macros.mk,$(THREADS),$(BUILD)/macros/macros.mk))
$(eval $(call content_stamp,floorplan,$(BUILD)/synth/ceq.v $(FLOOR_SCRIPTS) constraints/ceq_func.sdc,,$(BUILD)/synth/ceq.v))
$(eval $(call content_stamp,gplace,$(BUILD)/stamps/floorplan.sha $(PLACE_SCRIPTS),,$(BUILD)/floorplan.def))
$(eval $(call content_stamp,place,$(BUILD)/stamps/gplace.sha $(RESIZE_SCRIPTS),,$(BUILD)/gplace.def))
$(eval $(call content_stamp,cts,$(BUILD)/stamps/place.sha $(CTS_SCRIPTS),,$(BUILD)/placed.def))
$(eval $(call content_stamp,grt,$(BUILD)/stamps/cts.sha $(GRT_SCRIPTS),,$(BUILD)/cts.def))
$(eval $(call content_stamp,route,$(BUILD)/stamps/grt.sha,,$(BUILD)/reports/grt.txt))

.PHONY: FORCE
FORCE:

# ------------------------------------------------------------------------------
# Macro list
# ------------------------------------------------------------------------------

$(BUILD)/macros/macros.mk: $(BUILD)/stamps/macros.sha
	python3 flow/setup_macros.py $(DESIGN_JSON) $(BUILD)/macros

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

$(BUILD)/synth/ceq.v: $(BUILD)/stamps/synth.sha
	@mkdir -p $(BUILD)/synth
	$(SYNTHESIS) tools/synth.tcl $(DESIGN_JSON) constraints/ceq_func.sdc $(BUILD)/macros $(BUILD)/synth $(THREADS) \
	  > $(BUILD)/synth/synth.log 2>&1 || { tail -20 $(BUILD)/synth/synth.log; exit 1; }
	grep -E "FLOW-04[0-2]|^cells|^area" $(BUILD)/synth/synth.log

# ------------------------------------------------------------------------------
# Floorplan, macros, scan swap and power grid
# ------------------------------------------------------------------------------

$(BUILD)/floorplan.def: $(BUILD)/stamps/floorplan.sha
	rm -rf $(BUILD)/orfs
	$(ORFS) do-yosys do-1_synth do-floorplan
	EXPORT_DATABASE=$(ORFS_RESULTS)/2_floorplan.odb EXPORT_DEF=$@ \
	  $(LAYOUT) -exit flow/export.tcl > $(BUILD)/export_floorplan.log

# ------------------------------------------------------------------------------
# Global placement, pins and scan stitch
# ------------------------------------------------------------------------------

$(BUILD)/gplace.def: $(BUILD)/stamps/gplace.sha
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	EXPORT_DATABASE=$(ORFS_RESULTS)/3_3_place_gp.odb EXPORT_DEF=$@ EXPORT_NETLIST=$(BUILD)/gplace.v \
	  $(LAYOUT) -exit flow/export.tcl > $(BUILD)/export_gplace.log

# ------------------------------------------------------------------------------
# Repair and detailed placement
# ------------------------------------------------------------------------------

$(BUILD)/placed.def: $(BUILD)/stamps/place.sha
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	EXPORT_DATABASE=$(ORFS_RESULTS)/3_place.odb EXPORT_DEF=$@ EXPORT_NETLIST=$(BUILD)/placed.v \
	  $(LAYOUT) -exit flow/export.tcl > $(BUILD)/export_placed.log

# ------------------------------------------------------------------------------
# Clock trees and repair
# ------------------------------------------------------------------------------

$(BUILD)/cts.def: $(BUILD)/stamps/cts.sha
	$(ORFS) do-4_1_cts do-4_cts
	EXPORT_DATABASE=$(ORFS_RESULTS)/4_cts.odb EXPORT_DEF=$@ \
	  $(LAYOUT) -exit flow/export.tcl > $(BUILD)/export_cts.log

# ------------------------------------------------------------------------------
# Global route, repair and antennas
# ------------------------------------------------------------------------------

# Detailed routing starts only from a global route with no gcell edge over the
# adjusted capacity. The router's final congestion table gives the count; the
# overflow lines before it belong to its iterations.
$(BUILD)/reports/grt.txt: $(BUILD)/stamps/grt.sha
	@mkdir -p $(@D)
	$(ORFS) do-5_1_grt
	grep -h "^Total \|GRT-9038\|GRT-901[01]\|antenna\|ANT-\|^edge diodes\|^spares" $(BUILD)/orfs/logs/ihp-sg13g2/ceq/base/5_1_grt.log | tail -16 > $@.new
	cat $@.new
	grep "^Total " $@.new | tail -1 | awk '{ if ($$NF != 0) { print "global route: " $$NF " edges overflow"; exit 1 } }'
	mv $@.new $@

# ------------------------------------------------------------------------------
# Detailed route, fill, final views and GDS
# ------------------------------------------------------------------------------

$(ORFS_RESULTS)/6_final.def: $(BUILD)/stamps/route.sha
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(BUILD)/final.def: $(ORFS_RESULTS)/6_final.def
	$(ORFS) do-gds
	ln -f $(ORFS_RESULTS)/6_final.v $(BUILD)/final.v
	ln -f $(ORFS_RESULTS)/6_final.gds $(BUILD)/final.gds
	ln -f $(ORFS_RESULTS)/6_final.def $@

$(BUILD)/final.v $(BUILD)/final.gds: $(BUILD)/final.def

# ------------------------------------------------------------------------------
# Stage timing reports
# ------------------------------------------------------------------------------

$(BUILD)/reports/%_timing.txt: $(BUILD)/%.def flow/report_timing.tcl
	@mkdir -p $(@D)
	REPORT_MACROS=$(BUILD)/macros REPORT_DATABASE=$(ORFS_RESULTS)/$(REPORT_STAGE_$*).odb REPORT_SDC=constraints/ceq_func.sdc \
	  REPORT_PARASITICS=$(REPORT_PARASITICS_$*) REPORT_TREE=$(if $(filter placed,$*),0,1) \
	  $(LAYOUT) -exit flow/report_timing.tcl > $@.new 2>&1 || { tail -5 $@.new; exit 1; }
	grep -v "^read \|^\[INFO" $@.new > $@
	rm $@.new
	grep "worst slack\|negative slack\|skew\|latency" $@

REPORT_STAGE_placed      := 3_place
REPORT_STAGE_cts         := 4_cts
REPORT_STAGE_grt         := 5_1_grt
REPORT_STAGE_final       := 6_final
REPORT_PARASITICS_placed := placement
REPORT_PARASITICS_cts    := placement
REPORT_PARASITICS_grt    := global_routing
REPORT_PARASITICS_final  := extracted

$(BUILD)/grt.def: $(BUILD)/reports/grt.txt
	EXPORT_DATABASE=$(ORFS_RESULTS)/5_1_grt.odb EXPORT_DEF=$@ \
	  $(LAYOUT) -exit flow/export.tcl > $(BUILD)/export_grt.log

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

$(BUILD)/checks/libs.txt: $(BUILD)/macros/macros.mk
	@mkdir -p $(@D)
	{ echo $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib; cat $(BUILD)/macros/slow_libs.txt; } > $@

$(BUILD)/checks/flow.log: $(BUILD)/gplace.def $(BUILD)/checks/libs.txt scripts/check_flow.tcl scripts/check_grid.tcl \
                          constraints/ceq_func.sdc constraints/ceq_shift.sdc
	CHECK_DATABASE=$(ORFS_RESULTS)/2_floorplan.odb \
	  $(LAYOUT) -exit scripts/check_grid.tcl > $(BUILD)/checks/grid.log 2>&1 || { grep MISS $(BUILD)/checks/grid.log; exit 1; }
	CHECK_DATABASE=$(ORFS_RESULTS)/3_3_place_gp.odb CHECK_LIBS=$(BUILD)/checks/libs.txt \
	  CHECK_SDC="constraints/ceq_func.sdc constraints/ceq_shift.sdc" CHECK_OUT=$(BUILD)/checks \
	  $(LAYOUT) -exit scripts/check_flow.tcl > $@.new 2>&1 || { grep MISS $@.new | head -40; exit 1; }
	mv $@.new $@
	grep "^check_" $(BUILD)/checks/grid.log $@

$(BUILD)/checks/targets_%.log: $(BUILD)/%.def scripts/check_targets.tcl $(FLOW_CONFIG) $(ROUTING_SCRIPT)
	@mkdir -p $(@D)
	CHECK_DATABASE=$(ORFS_RESULTS)/2_floorplan.odb CHECK_STAGE=floorplan \
	  $(LAYOUT) -exit scripts/check_targets.tcl > $@.new 2>&1 || { grep MISS $@.new | head -40; exit 1; }
	CHECK_DATABASE=$(ORFS_RESULTS)/$(if $(filter gplace,$*),3_3_place_gp,3_place).odb CHECK_STAGE=placement \
	  CHECK_CONFIG=$(FLOW_CONFIG) CHECK_ROUTING=$(ROUTING_SCRIPT) \
	  $(LAYOUT) -exit scripts/check_targets.tcl >> $@.new 2>&1 || { grep MISS $@.new | head -40; exit 1; }
	mv $@.new $@
	grep "^check_" $@

$(BUILD)/checks/withdrawn.log: $(BUILD)/macros/macros.mk scripts/check_withdrawn.tcl
	@mkdir -p $(@D)
	CHECK_MACROS=$(BUILD)/macros CHECK_OUT=$(BUILD)/checks \
	  $(LAYOUT) -exit scripts/check_withdrawn.tcl > $@.new 2>&1 || { grep "MISS\|ERROR" $@.new; exit 1; }
	mv $@.new $@
	grep "^check_" $@

# ------------------------------------------------------------------------------
# Equivalence of the placed netlist
# ------------------------------------------------------------------------------

# eqcheck refuses paths through links and inputs in its working folder, so it
# runs in the real folder with its inputs one level below. Scan outputs come
# off both designs, and scan_en is held low.
EQ_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(shell cat $(BUILD)/macros/slow_libs.txt 2>/dev/null)

.PHONY: equivalence
equivalence: $(BUILD)/eqcheck/report.json

$(BUILD)/eqcheck/report.json: $(BUILD)/gplace.def tools/eqcheck.yaml.in
	rm -rf $(BUILD)/eqcheck
	mkdir -p $(BUILD)/eqcheck/in
	cp -r $(BUILD)/synth/stages $(BUILD)/eqcheck/in/stages
	$(SYNTHESIS) ref --top ceq $(addprefix --lib ,$(EQ_LIBS)) -o $(BUILD)/eqcheck/in/ref.v \
	  --findings $(BUILD)/eqcheck/in/ref.found --remove-port scan_out $(RTL_FILES) > $(BUILD)/eqcheck/ref.log 2>&1
	sed -e '/^ *scan_out,$$/d' -e 's/^ *output \[7:0\] scan_out;/ wire [7:0] scan_out;/' \
	  $(BUILD)/gplace.v > $(BUILD)/eqcheck/in/netlist.v
	! grep -q "output.*scan_out" $(BUILD)/eqcheck/in/netlist.v
	sed -e "s|@LIBS@|$(subst $(eval) ,$(comma) ,$(foreach lib,$(EQ_LIBS),'$(lib)'))|" -e "s|@THREADS@|$(THREADS)|" \
	  -e "s|@GOLDEN_X@|$(if $(shell grep -E '^(x|undriven|full_case|parallel_case) ' $(BUILD)/eqcheck/in/ref.found 2>/dev/null),dont_care,free)|" \
	  tools/eqcheck.yaml.in > $(BUILD)/eqcheck/job.yaml
	cd $$(realpath $(BUILD)/eqcheck) && $(EQUIVALENCE) --config job.yaml > run.log 2>&1 || { tail -5 run.log; exit 1; }
	grep Verdict $(BUILD)/eqcheck/run.log
