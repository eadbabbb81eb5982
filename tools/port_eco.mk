# ==============================================================================
# port_eco.mk
# Tool command of release 2.1's port cell trial change
# ==============================================================================

# The router moves release 2.1's port cells to release 2.0's places on its
# routed database and routes their nets again. A trial, whose GDS and
# views are not written.
V21_PORT_ECO         ?= build/v21-port-eco
V21_PORT_ECO_THREADS := 8

.PHONY: v21-port-eco

v21-port-eco: v21-gds
	rm -rf $(V21_PORT_ECO)
	mkdir -p $(V21_PORT_ECO)
	ECO_START=$(V21_BUILD)/orfs/results/ihp-sg13g2/ceq/base/6_final.odb ECO_WORK=$(V21_PORT_ECO) \
	  ECO_OUTPUT=$(V21_PORT_ECO)/6_final.odb \
	  timeout 1800 $(LAYOUT) -threads $(V21_PORT_ECO_THREADS) -exit flow/v21/port_eco.tcl > $(V21_PORT_ECO)/eco.log 2>&1 \
	  || { tail -20 $(V21_PORT_ECO)/eco.log; exit 1; }
	grep "^port_eco: \|ANT-000\|Number of violations" $(V21_PORT_ECO)/eco.log | tail -8
	ln -sf $(CURDIR)/$(V21_BUILD)/synth $(V21_PORT_ECO)/synth
	ln -sf $(CURDIR)/$(V21_BUILD)/final.gds $(V21_PORT_ECO)/final.gds
