# SPARE TABLE CHECK
# doc/spare_cells.csv is the table of the routed layout: every spare, input
# tie and revision tie cell with its place and output net. A base-layer
# release has fresh spares, so the table is written only while every spare is
# free and the metal revision is 0. make spare-table-doc writes the committed
# table, and the check fails where a row of it differs from a fresh one on any
# column. The cases of flow/route.mk (make spare-table-cases) fail the same
# script on changed layouts.
SPARE_TABLE_CHECK_DIR = $(SPARE_TABLE_DIR)/check

.PHONY: spare-table-doc spare-table-check

spare-table-doc: $(LAYOUT_DIR)/9_final.odb scripts/spare_table.tcl
	SPARE_TABLE_INPUT=$< SPARE_TABLE_OUTPUT=$(SPARE_TABLE) $(PNR) -threads 1 -exit scripts/spare_table.tcl

spare-table-check: $(LAYOUT_DIR)/9_final.odb scripts/spare_table.tcl
	@mkdir -p $(SPARE_TABLE_CHECK_DIR)
	@SPARE_TABLE_INPUT=$< SPARE_TABLE_OUTPUT=$(SPARE_TABLE_CHECK_DIR)/spare_cells.csv SPARE_TABLE_COMMITTED=$(SPARE_TABLE) \
		$(PNR) -threads 1 -exit scripts/spare_table.tcl > $(SPARE_TABLE_CHECK_DIR)/check.log 2>&1; status=$$?; \
	grep -A20 -E '^(PASS|FAIL) spare_table' $(SPARE_TABLE_CHECK_DIR)/check.log || tail -5 $(SPARE_TABLE_CHECK_DIR)/check.log; \
	exit $$status
