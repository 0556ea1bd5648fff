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
	layout-utilization layout-check layout-check-cases layout-picture layout-stamp-force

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
# Over the outline when placement starts, then in each quarter once placed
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

# FLOORPLAN CHECK CASES
# Each must fail with the line of its .expect file. The outline's die case
# gives the utilization script a die of the other outline, and its start
# case gives the check a start report over the target. Each NAME.tcl of
# tests/cases/floorplan_routed/OUTLINE edits a copy of the placed database
# (route-check-cases runs the same cases on the finished one).
LAYOUT_CHECK_DIR = $(BUILD)/layout_check
LAYOUT_CHECK_CASES = $(sort $(wildcard tests/cases/floorplan_routed/$(OUTLINE)/*.tcl))
LAYOUT_DIE_CASE_l = tests/cases/layout_rectangular_die.def
LAYOUT_DIE_CASE_rectangle = tests/cases/layout_l_die.def
LAYOUT_START_CASE_l = tests/cases/layout_utilization_start_high.txt
LAYOUT_START_CASE_rectangle = tests/cases/layout_rectangle_start_high.txt
LAYOUT_CHECK_ENV = TECH_DIR=$(TECH_DIR) NETLIST=$(NETLIST) SDC_FUNC=$(SDC_FUNC) LAYOUT_THREADS=1 \
	CHECK_CHAINS=$(LAYOUT_DIR)/scan_chains.txt

layout-check-cases: $(LAYOUT_DIR)/5_place.odb $(LAYOUT_DIR)/scan_chains.txt $(LAYOUT_DIR)/reports/utilization_start.txt \
		scripts/check_floorplan.tcl scripts/utilization.tcl tests/utilization/apply_case.tcl $(TECH_FILES)
	@mkdir -p $(LAYOUT_CHECK_DIR)
	@passed=0; failed=0; \
	judge() { \
	    if [ ! -f $$3 ]; then \
	        echo "FAIL $$1: no $$3"; failed=$$((failed + 1)); \
	    elif [ $$4 -eq 0 ]; then \
	        echo "FAIL $$1: the check passed a bad input (log $$2)"; failed=$$((failed + 1)); \
	    elif grep -q -E -f $$3 $$2; then \
	        echo "pass $$1: $$(grep -m1 -E -f $$3 $$2)"; passed=$$((passed + 1)); \
	    else \
	        tail -5 $$2; echo "FAIL $$1: the check failed, but not as $$3 expects"; failed=$$((failed + 1)); \
	    fi; \
	}; \
	case=$(LAYOUT_DIE_CASE_$(OUTLINE)); name=$$(basename $$case .def); log=$(LAYOUT_CHECK_DIR)/$$name.log; \
	UTILIZATION_INPUT=$$case UTILIZATION_REPORT=$(LAYOUT_CHECK_DIR)/$$name.txt TECH_DIR=$(TECH_DIR) \
	    $(PNR) -threads 1 -exit scripts/utilization.tcl > $$log 2>&1; judge $$name $$log $${case%.def}.expect $$?; \
	case=$(LAYOUT_START_CASE_$(OUTLINE)); name=$$(basename $$case .txt); log=$(LAYOUT_CHECK_DIR)/$$name.log; \
	$(LAYOUT_CHECK_ENV) LAYOUT_DIR=$(LAYOUT_CHECK_DIR)/$$name CHECK_INPUT=$(LAYOUT_DIR)/5_place.odb \
	    CHECK_UTILIZATION_START=$$case $(PNR) -exit scripts/check_floorplan.tcl > $$log 2>&1; \
	judge $$name $$log $${case%.txt}.expect $$?; \
	for case in $(LAYOUT_CHECK_CASES); do \
	    name=$$(basename $$case .tcl); work=$(LAYOUT_CHECK_DIR)/$$name; log=$$work.log; \
	    rm -rf $$work $$work.odb; \
	    if ! CASE_DATABASE=$(LAYOUT_DIR)/5_place.odb CASE_SCRIPT=$$case CASE_OUTPUT=$$work.odb \
	            $(PNR) -threads 1 -exit tests/utilization/apply_case.tcl > $$log 2>&1; then \
	        echo "FAIL $$name: the case did not apply (log $$log)"; failed=$$((failed + 1)); \
	    else \
	        $(LAYOUT_CHECK_ENV) LAYOUT_DIR=$$work CHECK_INPUT=$$work.odb \
	            CHECK_UTILIZATION_START=$(LAYOUT_DIR)/reports/utilization_start.txt \
	            $(PNR) -exit scripts/check_floorplan.tcl >> $$log 2>&1; \
	        judge $$name $$log $${case%.tcl}.expect $$?; \
	    fi; \
	    rm -f $$work.odb; \
	done; \
	echo "cases: $$passed passed, $$failed failed"; test $$failed -eq 0 && test $$passed -gt 0

# PICTURE
# Placement and global-route congestion, drawn by OpenROAD from the DEF
$(LAYOUT_DIR)/5_place.png $(LAYOUT_DIR)/5_place_congestion.png &: $(LAYOUT_DIR)/5_place.def scripts/layout_picture.tcl
	TECH_DIR=$(TECH_DIR) PICTURE_DEF=$< PICTURE_PNG=$(LAYOUT_DIR)/5_place.png \
		CONGESTION_PNG=$(LAYOUT_DIR)/5_place_congestion.png QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -exit scripts/layout_picture.tcl > $(LAYOUT_LOGS)/picture.log 2>&1

layout-picture: $(LAYOUT_DIR)/5_place.png
