# ==============================================================================
# doc.mk
# Tables of the documents generated from the layout
# ==============================================================================

PIN_TABLE_OLD ?= build/eco-1.2/final.def
PIN_TABLE_NEW ?= build/v2/final.def

.PHONY: pin-table

# The routed DEFs of releases 1.2 and 2.0 come from make eco-1.2 and make
# v2-gds at commit 109e92f, and releases 1.3 and 2.3 keep their pins, so the
# table stands as generated there
pin-table:
	@test -f $(PIN_TABLE_OLD) || { echo "pin-table: $(PIN_TABLE_OLD) is missing, made by make eco-1.2 at commit 109e92f"; exit 1; }
	@test -f $(PIN_TABLE_NEW) || { echo "pin-table: $(PIN_TABLE_NEW) is missing, made by make v2-gds at commit 109e92f"; exit 1; }
	python3 scripts/pin_table.py $(PIN_TABLE_OLD) $(PIN_TABLE_NEW) -o doc/pins_v2.rst
