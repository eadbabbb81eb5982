# ==============================================================================
# Makefile
# Build targets of the equalizer
# ==============================================================================

BUILD       ?= build/flow
DESIGN_JSON ?= design.json
THREADS     ?= 8

.PHONY: all synth floorplan place ci-flow early picture

all: place

include tools/flow.mk

# ------------------------------------------------------------------------------
# Flow stages
# ------------------------------------------------------------------------------

synth: $(BUILD)/synth/ceq.v

floorplan: $(BUILD)/floorplan.def

place: $(BUILD)/placed.def $(BUILD)/reports/placed_timing.txt $(BUILD)/checks/targets_placed.log picture

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

ci-flow: $(BUILD)/checks/withdrawn.log $(BUILD)/checks/flow.log $(BUILD)/checks/targets_gplace.log \
         $(BUILD)/eqcheck/report.json

early: $(BUILD)/placed.def
	signoff run signoff/ceq.toml --early $(BUILD)/placed.def --out build/signoff/early

# ------------------------------------------------------------------------------
# Layout picture
# ------------------------------------------------------------------------------

picture: $(BUILD)/ceq_placed.png

$(BUILD)/ceq_placed.png: $(BUILD)/placed.def flow/picture.tcl
	PICTURE_MACROS=$(BUILD)/macros PICTURE_DEF=$(BUILD)/placed.def PICTURE_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $(BUILD)/picture.log 2>&1
