# LAYOUT STAGES
# Floorplan to detailed placement, each stage from the database of the one
# before. A stage is redone when the md5 of its inputs changes: its stamp is
# rewritten only then, so time stamps alone start nothing.
LAYOUT_DIR ?= $(BUILD)/layout
LAYOUT_THREADS ?= 6
LAYOUT_LOGS = $(LAYOUT_DIR)/logs
LAYOUT_STAMPS = $(LAYOUT_DIR)/stamps
LAYOUT_ENV = TECH_DIR=$(TECH_DIR) NETLIST=$(NETLIST) SDC_FUNC=$(SDC_FUNC) \
	LAYOUT_DIR=$(LAYOUT_DIR) LAYOUT_THREADS=$(LAYOUT_THREADS)
LAYOUT_COMMON = flow/common.tcl $(LAYOUT_SETTINGS) $(SDC_FUNC) /opt/signoff/sdc.tcl \
	$(TECH_DIR)/tech.tcl $(TECH_DIR)/rc.tcl $(TECH_DIR)/tracks.tcl $(TECH_DIR)/layers.tcl

define layout_stamp
	@mkdir -p $(@D)
	@md5sum $(filter-out layout-stamp-force,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define layout_run
	@mkdir -p $(LAYOUT_LOGS)
	$(LAYOUT_ENV) $(PNR) -exit $(1) > $(LAYOUT_LOGS)/$(2).log 2>&1 || \
		{ tail -20 $(LAYOUT_LOGS)/$(2).log; exit 1; }
endef

.PHONY: layout layout-floorplan layout-pdn layout-scan-swap layout-scan-stitch layout-place \
	layout-utilization layout-check layout-picture layout-stamp-force

layout: layout-place layout-utilization layout-check

layout-stamp-force:

# Stamps take the tech set-up and the netlist from their own rules first
$(LAYOUT_STAMPS)/floorplan.md5: flow/floorplan.tcl flow/pins_release_1_0.txt $(NETLIST) $(LAYOUT_COMMON) | $(TECH_STAMP) $(NETLIST_STAMP)
$(LAYOUT_STAMPS)/pdn.md5: flow/pdn.tcl $(LAYOUT_DIR)/1_floorplan.odb $(LAYOUT_COMMON)
$(LAYOUT_STAMPS)/scan_swap.md5: flow/scan_swap.tcl $(LAYOUT_DIR)/2_pdn.odb $(LAYOUT_COMMON)
$(LAYOUT_STAMPS)/scan_stitch.md5: flow/scan_stitch.tcl flow/spare_cells.tcl $(LAYOUT_DIR)/3_scan_swap.odb $(LAYOUT_COMMON)
$(LAYOUT_STAMPS)/place.md5: flow/place.tcl flow/channel_regions.tcl flow/net_limits.tcl flow/margins.tcl $(LAYOUT_DIR)/4_scan_stitch.odb $(LAYOUT_COMMON)
$(LAYOUT_STAMPS)/%.md5: layout-stamp-force
	$(layout_stamp)

$(LAYOUT_DIR)/1_floorplan.odb: $(LAYOUT_STAMPS)/floorplan.md5
	$(call layout_run,flow/floorplan.tcl,floorplan)

$(LAYOUT_DIR)/2_pdn.odb: $(LAYOUT_STAMPS)/pdn.md5
	$(call layout_run,flow/pdn.tcl,pdn)

$(LAYOUT_DIR)/3_scan_swap.odb: $(LAYOUT_STAMPS)/scan_swap.md5
	$(call layout_run,flow/scan_swap.tcl,scan_swap)

$(LAYOUT_DIR)/4_scan_stitch.odb $(LAYOUT_DIR)/scan_chains.txt &: $(LAYOUT_STAMPS)/scan_stitch.md5
	$(call layout_run,flow/scan_stitch.tcl,scan_stitch)

$(LAYOUT_DIR)/5_place.odb $(LAYOUT_DIR)/5_place.def &: $(LAYOUT_STAMPS)/place.md5
	$(call layout_run,flow/place.tcl,place)

layout-floorplan: $(LAYOUT_DIR)/1_floorplan.odb
layout-pdn: $(LAYOUT_DIR)/2_pdn.odb
layout-scan-swap: $(LAYOUT_DIR)/3_scan_swap.odb
layout-scan-stitch: $(LAYOUT_DIR)/4_scan_stitch.odb
layout-place: $(LAYOUT_DIR)/5_place.odb

# UTILIZATION
# Over the L when placement starts, then in each quarter once placed
$(LAYOUT_DIR)/reports/utilization_start.txt: $(LAYOUT_DIR)/3_scan_swap.odb scripts/utilization.tcl
	UTILIZATION_INPUT=$< UTILIZATION_REPORT=$@ TECH_DIR=$(TECH_DIR) $(PNR) -exit scripts/utilization.tcl

$(LAYOUT_DIR)/reports/utilization_place.txt: $(LAYOUT_DIR)/5_place.odb scripts/utilization.tcl
	UTILIZATION_INPUT=$< UTILIZATION_REPORT=$@ TECH_DIR=$(TECH_DIR) $(PNR) -exit scripts/utilization.tcl

layout-utilization: $(LAYOUT_DIR)/reports/utilization_start.txt $(LAYOUT_DIR)/reports/utilization_place.txt

# FLOORPLAN AND SCAN CHECK
layout-check: $(LAYOUT_DIR)/5_place.odb $(LAYOUT_DIR)/scan_chains.txt $(LAYOUT_DIR)/reports/utilization_start.txt
	$(LAYOUT_ENV) CHECK_INPUT=$(LAYOUT_DIR)/5_place.odb CHECK_CHAINS=$(LAYOUT_DIR)/scan_chains.txt \
		CHECK_UTILIZATION_START=$(LAYOUT_DIR)/reports/utilization_start.txt \
		$(PNR) -exit scripts/check_floorplan.tcl

# PICTURE
# Placement and global-route congestion, drawn by OpenROAD from the DEF
$(LAYOUT_DIR)/5_place.png $(LAYOUT_DIR)/5_place_congestion.png &: $(LAYOUT_DIR)/5_place.def scripts/layout_picture.tcl
	TECH_DIR=$(TECH_DIR) PICTURE_DEF=$< PICTURE_PNG=$(LAYOUT_DIR)/5_place.png \
		CONGESTION_PNG=$(LAYOUT_DIR)/5_place_congestion.png QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -exit scripts/layout_picture.tcl > $(LAYOUT_LOGS)/picture.log 2>&1

layout-picture: $(LAYOUT_DIR)/5_place.png
