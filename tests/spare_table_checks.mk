# SPARE TABLE OF THE METAL-ONLY ECO
# doc/spare_cells.csv is release 2.1's table: every spare and revision tie
# cell of the ECO's routed layout, with the ECO that uses each one and the
# register or net that it serves. It is written from the ECO's final
# database and the use file of its edit. A metal-only change moves and
# resizes no cell, so release 2.0's own layout must still give the table's
# rows on the columns that such a change keeps. Needs the ECO's variables of
# flow/eco_spare.mk, so it is included after that file.
ECO_NAME = 2.1
ECO_SPARE_TABLE_DB = $(ECO_HANDOFF_DIR)/9_final.odb
ECO_SPARE_TABLE_USE = $(ECO_METAL_WORK)/spares_used.txt
ECO_SPARE_TABLE_DIR = $(ECO_DIR)/checks/spare_table
ECO_SPARE_TABLE_INPUTS = $(ECO_SPARE_TABLE_DB) $(ECO_SPARE_TABLE_USE) $(ECO_METAL_PATCH) scripts/spare_table.tcl
# The RTL instance whose registers the patch's flops hold
ECO_PATCH_SCOPE = u_ahb_regs
ECO_SPARE_TABLE_ENV = SPARE_TABLE_ECO=$(ECO_NAME) SPARE_TABLE_ECO_USE=$(ECO_SPARE_TABLE_USE) \
	SPARE_TABLE_ECO_PATCH=$(ECO_METAL_PATCH) SPARE_TABLE_ECO_SCOPE=$(ECO_PATCH_SCOPE)

.PHONY: eco-spare-table eco-spare-table-check eco-spare-table-cases spare-table-check-2.0

eco-spare-table: $(ECO_SPARE_TABLE_INPUTS)
	$(ECO_SPARE_TABLE_ENV) SPARE_TABLE_INPUT=$(ECO_SPARE_TABLE_DB) SPARE_TABLE_OUTPUT=$(SPARE_TABLE) \
		$(PNR) -threads 1 -exit scripts/spare_table.tcl

# Arguments: folder, environment of the generation
define spare_table_check
	@mkdir -p $(1)
	@$(2) SPARE_TABLE_OUTPUT=$(1)/spare_cells.csv SPARE_TABLE_COMMITTED=$(SPARE_TABLE) \
		$(PNR) -threads 1 -exit scripts/spare_table.tcl > $(1)/check.log 2>&1; status=$$?; \
	grep -A20 -E '^(PASS|FAIL) spare_table' $(1)/check.log || tail -5 $(1)/check.log; \
	exit $$status
endef

eco-spare-table-check: $(ECO_SPARE_TABLE_INPUTS)
	$(call spare_table_check,$(ECO_SPARE_TABLE_DIR),$(ECO_SPARE_TABLE_ENV) SPARE_TABLE_INPUT=$(ECO_SPARE_TABLE_DB))

# Release 2.0's own table, with its ECO columns empty, against the committed
# one on the kept columns
spare-table-check-2.0: $(LAYOUT_DIR)/9_final.odb scripts/spare_table.tcl
	$(call spare_table_check,$(SPARE_TABLE_DIR)/release_2_0,SPARE_TABLE_INPUT=$< SPARE_TABLE_COLUMNS="$(SPARE_TABLE_KEPT)")

# The cases of flow/route.mk on the ECO's layout and use file
eco-spare-table-cases: $(ECO_SPARE_TABLE_INPUTS)
	$(call spare_table_cases,$(ECO_SPARE_TABLE_DB),$(ECO_SPARE_TABLE_DIR)/cases,eco.expect,$(ECO_SPARE_TABLE_ENV))

# PICTURE
# The area around the change: used spares labelled with their patch cells,
# the changed nets highlighted, other cells in outline; and the whole block
# with that area marked
ECO_PICTURE = $(ECO_METAL_DIR)/eco_$(subst .,_,$(ECO_NAME)).png
ECO_BLOCK_PICTURE = $(ECO_METAL_DIR)/eco_$(subst .,_,$(ECO_NAME))_block.png

$(ECO_PICTURE) $(ECO_BLOCK_PICTURE) &: $(ECO_METAL_DIR)/eco_final.def $(ECO_METAL_WORK)/changed_nets.txt \
		$(ECO_SPARE_TABLE_USE) scripts/eco_picture.tcl
	@mkdir -p $(ECO_METAL_LOGS)
	TECH_DIR=$(TECH_DIR) PICTURE_DEF=$(ECO_METAL_DIR)/eco_final.def PICTURE_CHANGED_NETS=$(ECO_METAL_WORK)/changed_nets.txt \
		PICTURE_SPARES_USED=$(ECO_SPARE_TABLE_USE) PICTURE_TITLE="Release $(ECO_NAME)" PICTURE_PNG=$(ECO_PICTURE) \
		PICTURE_BLOCK_PNG=$(ECO_BLOCK_PICTURE) QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -exit scripts/eco_picture.tcl > $(ECO_METAL_LOGS)/picture.log 2>&1 || \
		{ tail -5 $(ECO_METAL_LOGS)/picture.log; exit 1; }
	@grep '^eco_picture:' $(ECO_METAL_LOGS)/picture.log

eco-metal-picture: $(ECO_PICTURE)
