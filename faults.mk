# ==============================================================================
# faults.mk
# Deliberate test changes run on a copy
# ==============================================================================

W16         ?= build/w16
W16_PATCH   := tests/faults/w16_mantissa_reset.patch
W16_THREADS ?= 8

.PHONY: w16-gatesim

# ------------------------------------------------------------------------------
# Mantissa gates without their reset term
# ------------------------------------------------------------------------------

# The copy is cloned from the last commit, patched and synthesized as release
# 2.0. It takes release 2.0's routed layout unchanged, so only the runs on the
# synthesized netlist and the RTL carry the change, and those on the final
# netlist are the control. The target passes when no run sees the change.
w16-gatesim:
	test -f $(V2_BUILD)/final.def || { echo "w16-gatesim: no layout of release 2.0, run make v2-gds first"; exit 1; }
	rm -rf $(W16)
	git clone --quiet . $(W16)
	patch -p1 -d $(W16) --no-backup-if-mismatch < $(W16_PATCH)
	$(MAKE) --no-print-directory -C $(W16) $(V2_FLOW) THREADS=$(W16_THREADS) synth
	cp $(V2_BUILD)/final.def $(V2_BUILD)/final.gds $(W16)/build/v2/
	cd $(W16) && signoff run signoff/ceq_v2.toml --only bench,gatesim -j $(W16_THREADS) -v
