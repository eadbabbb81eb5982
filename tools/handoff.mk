# ==============================================================================
# handoff.mk
# Layout tool calls of the hand-off views
# ==============================================================================

HANDOFF_LAYOUT := laypnr -threads $(HANDOFF_THREADS) -exit

$(HANDOFF)/lef/ceq.lef: $(HANDOFF_DATABASE) flow/handoff_abstract.tcl
	@mkdir -p $(@D) $(HANDOFF)/log
	HANDOFF_DATABASE=$(HANDOFF_DATABASE) HANDOFF_LEF=$@ \
	  $(HANDOFF_LAYOUT) flow/handoff_abstract.tcl > $(HANDOFF)/log/abstract.log 2>&1 \
	  || { tail -5 $(HANDOFF)/log/abstract.log; exit 1; }

# One session for each corner extracts the SPEF and writes the model from it
$(HANDOFF)/lib/ceq_%.lib: $(HANDOFF_DATABASE) $(HANDOFF)/work/ceq_func_model.sdc flow/handoff_corner.tcl
	@mkdir -p $(@D) $(HANDOFF)/spef $(HANDOFF)/log
	HANDOFF_DATABASE=$(HANDOFF_DATABASE) HANDOFF_LIBS="$(call handoff_libs,$*)" \
	  HANDOFF_SDC=$(HANDOFF)/work/ceq_func_model.sdc HANDOFF_RULES=$(HANDOFF_RULES_$*) \
	  HANDOFF_SPEF=$(HANDOFF)/spef/ceq_$*.spef HANDOFF_LIBRARY=ceq_$* HANDOFF_LIBERTY=$@ \
	  $(HANDOFF_LAYOUT) flow/handoff_corner.tcl > $(HANDOFF)/log/corner_$*.log 2>&1 \
	  || { tail -5 $(HANDOFF)/log/corner_$*.log; exit 1; }

$(HANDOFF)/spef/ceq_%.spef: $(HANDOFF)/lib/ceq_%.lib
	@test -s $@
