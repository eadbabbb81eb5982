# ==============================================================================
# doc.mk
# Tables of the documents generated from the layout
# ==============================================================================

PIN_TABLE_OLD ?= build/eco-1.2/final.def
PIN_TABLE_NEW ?= build/v2/final.def

.PHONY: pin-table

# The routed DEFs come from make eco-1.2 and make v2-gds, whose layouts this
# target never rebuilds
pin-table:
	@test -f $(PIN_TABLE_OLD) || { echo "pin-table: $(PIN_TABLE_OLD) is missing, run make eco-1.2 first"; exit 1; }
	@test -f $(PIN_TABLE_NEW) || { echo "pin-table: $(PIN_TABLE_NEW) is missing, run make v2-gds first"; exit 1; }
	python3 scripts/pin_table.py $(PIN_TABLE_OLD) $(PIN_TABLE_NEW) -o doc/pins_v2.rst
