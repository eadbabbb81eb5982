# ==============================================================================
# eco.mk
# Metal-only change of release 1.0 into release 1.1
# ==============================================================================

ECO       ?= build/eco
ECO_PATCH := eco/status_reset.patch
ECO_RTL   := $(patsubst rtl/%,$(ECO)/rtl/%,$(RTL_FILES))

.PHONY: eco-rtl

# ------------------------------------------------------------------------------
# Patched copy of the RTL
# ------------------------------------------------------------------------------

# rtl/ stays at release 1.0, so that make rebuilds its database; the change is
# applied to a copy.
eco-rtl: $(ECO)/rtl/patched

$(ECO)/rtl/patched: $(RTL_FILES) $(ECO_PATCH)
	rm -rf $(ECO)/rtl
	mkdir -p $(ECO)/rtl
	cp $(RTL_FILES) $(ECO)/rtl/
	patch -p1 -d $(ECO) --no-backup-if-mismatch < $(ECO_PATCH)
	touch $@
