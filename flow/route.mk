# ROUTE STAGES
# Clock tree to fill, each stage from the database of the one before and
# redone by the content of its inputs, as the layout stages are
ROUTE_COMMON = $(LAYOUT_COMMON) flow/corners.tcl

.PHONY: route layout-cts layout-global-route layout-detail-route layout-finish clock-report clock-lead \
	clock-lead-cases route-picture route-check route-check-cases

route: layout-finish clock-report route-picture route-check

$(LAYOUT_STAMPS)/cts.md5: flow/cts.tcl flow/sram_branch.tcl flow/channel_regions.tcl flow/net_limits.tcl flow/margins.tcl $(LAYOUT_DIR)/5_place.odb $(LAYOUT_DIR)/scan_chains.txt $(ROUTE_COMMON)
$(LAYOUT_STAMPS)/global_route.md5: flow/global_route.tcl flow/sram_branch.tcl flow/channel_regions.tcl flow/net_limits.tcl flow/margins.tcl $(LAYOUT_DIR)/6_cts.odb $(ROUTE_COMMON)
$(LAYOUT_STAMPS)/detail_route.md5: flow/detail_route.tcl $(LAYOUT_DIR)/7_groute.odb $(ROUTE_COMMON)
$(LAYOUT_STAMPS)/finish.md5: flow/finish.tcl $(LAYOUT_DIR)/8_route.odb $(ROUTE_COMMON)

# The tree stage orders each chain again by clock leaf: scan_chains_cts.txt
# is the order of the routed design
$(LAYOUT_DIR)/6_cts.odb $(LAYOUT_DIR)/scan_chains_cts.txt &: $(LAYOUT_STAMPS)/cts.md5
	$(call layout_run,flow/cts.tcl,cts)

$(LAYOUT_DIR)/7_groute.odb: $(LAYOUT_STAMPS)/global_route.md5
	$(call layout_run,flow/global_route.tcl,global_route)

$(LAYOUT_DIR)/8_route.odb $(LAYOUT_DIR)/8_route.def $(LAYOUT_DIR)/8_route.spef &: $(LAYOUT_STAMPS)/detail_route.md5
	$(call layout_run,flow/detail_route.tcl,detail_route)

$(LAYOUT_DIR)/9_final.odb $(LAYOUT_DIR)/9_final.def &: $(LAYOUT_STAMPS)/finish.md5
	$(call layout_run,flow/finish.tcl,finish)

# GDS
# The kit's cell layouts merged into the final DEF by KLayout
PYTHON_EXE ?= python3

$(LAYOUT_DIR)/9_final.gds: $(LAYOUT_DIR)/9_final.def scripts/gds_merge.py $(TECH_DIR)/tech.tcl
	$(PYTHON_EXE) scripts/gds_merge.py $(PLATFORM_DIR)/KLayout/asap7.lyt $(TECH_DIR)/tech.tcl $< $@ \
		> $(LAYOUT_LOGS)/gds_merge.log 2>&1 || { tail -5 $(LAYOUT_LOGS)/gds_merge.log; exit 1; }

layout-cts: $(LAYOUT_DIR)/6_cts.odb
layout-global-route: $(LAYOUT_DIR)/7_groute.odb
layout-detail-route: $(LAYOUT_DIR)/8_route.odb
layout-finish: $(LAYOUT_DIR)/9_final.odb $(LAYOUT_DIR)/9_final.gds

# FLOORPLAN CHECK ON THE ROUTED DESIGN
# layout-check's floorplan and scan check on the finished design, with the
# tree stage's chain order, so that what the repairs after placement did to
# the SRAM pin channels, the chains and the spares is checked too. Each case
# of tests/cases/floorplan_routed, which hold for either outline, and of its
# folder for the cell's outline edits a copy of the finished database and
# must fail the check with the line of its .expect file.
ROUTE_CHECK_DIR = $(BUILD)/route_check
ROUTE_CHECK_INPUTS = $(LAYOUT_DIR)/9_final.odb $(LAYOUT_DIR)/scan_chains_cts.txt \
	$(LAYOUT_DIR)/reports/utilization_start.txt scripts/check_floorplan.tcl flow/channel_regions.tcl
ROUTE_CHECK_ENV = TECH_DIR=$(TECH_DIR) NETLIST=$(NETLIST) SDC_FUNC=$(SDC_FUNC) LAYOUT_THREADS=1 \
	CHECK_CHAINS=$(LAYOUT_DIR)/scan_chains_cts.txt CHECK_UTILIZATION_START=$(LAYOUT_DIR)/reports/utilization_start.txt
ROUTE_CHECK_CASES = $(sort $(wildcard tests/cases/floorplan_routed/*.tcl)) \
	$(sort $(wildcard tests/cases/floorplan_routed/$(OUTLINE)/*.tcl))

route-check: $(ROUTE_CHECK_INPUTS)
	@mkdir -p $(ROUTE_CHECK_DIR)
	@$(ROUTE_CHECK_ENV) LAYOUT_DIR=$(ROUTE_CHECK_DIR) CHECK_INPUT=$(LAYOUT_DIR)/9_final.odb \
		$(PNR) -exit scripts/check_floorplan.tcl > $(ROUTE_CHECK_DIR)/route_check.log 2>&1; status=$$?; \
	grep -E '^(FAULT|check: sram_channel|check_floorplan)' $(ROUTE_CHECK_DIR)/route_check.log || \
		tail -5 $(ROUTE_CHECK_DIR)/route_check.log; \
	exit $$status

route-check-cases: $(ROUTE_CHECK_INPUTS) tests/utilization/apply_case.tcl
	@test -n "$(ROUTE_CHECK_CASES)" || { echo "FAIL route-check-cases: no cases in tests/cases/floorplan_routed"; exit 1; }
	@mkdir -p $(ROUTE_CHECK_DIR)/cases
	@passed=0; failed=0; \
	for case in $(ROUTE_CHECK_CASES); do \
	    name=$$(basename $$case .tcl); work=$(ROUTE_CHECK_DIR)/cases/$$name; expect=$${case%.tcl}.expect; \
	    rm -rf $$work $$work.odb $$work.log; \
	    if [ ! -f $$expect ]; then \
	        echo "FAIL $$name: no $$expect"; failed=$$((failed + 1)); \
	    elif ! CASE_DATABASE=$(LAYOUT_DIR)/9_final.odb CASE_SCRIPT=$$case CASE_OUTPUT=$$work.odb \
	            $(PNR) -threads 1 -exit tests/utilization/apply_case.tcl > $$work.log 2>&1; then \
	        echo "FAIL $$name: the case did not apply (log $$work.log)"; failed=$$((failed + 1)); \
	    elif $(ROUTE_CHECK_ENV) LAYOUT_DIR=$$work CHECK_INPUT=$$work.odb \
	            $(PNR) -exit scripts/check_floorplan.tcl >> $$work.log 2>&1; then \
	        echo "FAIL $$name: the check passed a bad layout (log $$work.log)"; failed=$$((failed + 1)); \
	    elif grep -q -E -f $$expect $$work.log; then \
	        echo "pass $$name: $$(grep -m1 -E -f $$expect $$work.log)"; passed=$$((passed + 1)); \
	    else \
	        tail -5 $$work.log; echo "FAIL $$name: the check failed, but not as $$expect expects"; failed=$$((failed + 1)); \
	    fi; \
	    rm -f $$work.odb; \
	done; \
	echo "cases: $$passed passed, $$failed failed"; test $$failed -eq 0

# CLOCK REPORT
# Insertion delay, skew, SRAM lead and clock slew after the tree (placement
# estimates) and on the routed design (extracted), at each corner
CLOCK_CORNERS = slow fast typical
CLOCK_REPORTS = $(foreach corner,$(CLOCK_CORNERS),$(LAYOUT_DIR)/reports/clock_cts_$(corner).txt \
	$(LAYOUT_DIR)/reports/clock_route_$(corner).txt)

$(LAYOUT_DIR)/reports/clock_cts_%.txt: $(LAYOUT_DIR)/6_cts.odb scripts/clock_report.tcl
	TECH_DIR=$(TECH_DIR) SDC_FUNC=$(SDC_FUNC) CLOCK_REPORT_INPUT=$< CLOCK_REPORT_CORNER=$* \
		CLOCK_REPORT_PARASITICS=placement CLOCK_REPORT_OUTPUT=$@ \
		$(PNR) -exit scripts/clock_report.tcl > $(LAYOUT_LOGS)/clock_cts_$*.log 2>&1

$(LAYOUT_DIR)/reports/clock_route_%.txt: $(LAYOUT_DIR)/8_route.odb $(LAYOUT_DIR)/8_route.spef scripts/clock_report.tcl
	TECH_DIR=$(TECH_DIR) SDC_FUNC=$(SDC_FUNC) CLOCK_REPORT_INPUT=$< CLOCK_REPORT_CORNER=$* \
		CLOCK_REPORT_PARASITICS=$(LAYOUT_DIR)/8_route.spef CLOCK_REPORT_OUTPUT=$@ \
		$(PNR) -exit scripts/clock_report.tcl > $(LAYOUT_LOGS)/clock_route_$*.log 2>&1

clock-report: $(CLOCK_REPORTS)

# CLOCK-NETWORK SLEW
# Every pin of the clock network, on the routed and extracted layout at the
# slow and the typical corner, at most 60 ps (sign-off judges register clock
# pins at TT only). The case of tests/cases/clock_slew puts the smallest
# buffer on a leaf clock net and must fail.
CLOCK_SLEW_LIMIT = 60
CLOCK_SLEW_DIR = $(BUILD)/clock_slew
CLOCK_SLEW_CASE = tests/cases/clock_slew/leaf_buffer_too_small.tcl
CLOCK_SLEW_ENV = TECH_DIR=$(TECH_DIR) SDC_FUNC=$(SDC_FUNC) CLOCK_REPORT_INPUT=$(LAYOUT_DIR)/8_route.odb \
	CLOCK_REPORT_PARASITICS=$(LAYOUT_DIR)/8_route.spef CLOCK_REPORT_SLEW_LIMIT=$(CLOCK_SLEW_LIMIT)

.PHONY: sram-input-slack

# SRAM INPUT SLACK
# The worst setup and hold slack on the SRAM inputs at each corner, on the
# routed layout and its extraction in the func mode, with the report of each
# worst path, whose library setup and hold times show the SRAM's derated
# check. A report for the run record: sign-off judges the slack.
SRAM_SLACK_DIR = $(BUILD)/sram_input_slack
SRAM_SLACK_CORNERS = slow typical fast

sram-input-slack: $(LAYOUT_DIR)/9_final.odb $(LAYOUT_DIR)/8_route.spef scripts/sram_input_slack.tcl $(SDC_FUNC) $(TECH_FILES)
	@mkdir -p $(SRAM_SLACK_DIR)
	@for corner in $(SRAM_SLACK_CORNERS); do \
	    TECH_DIR=$(TECH_DIR) SRAM_SLACK_DATABASE=$(LAYOUT_DIR)/9_final.odb SRAM_SLACK_SPEF=$(LAYOUT_DIR)/8_route.spef \
	        SRAM_SLACK_SDC=$(SDC_FUNC) SRAM_SLACK_CORNER=$$corner SRAM_SLACK_OUTPUT=$(SRAM_SLACK_DIR)/$$corner.txt \
	        $(PNR) -threads 1 -exit scripts/sram_input_slack.tcl > $(SRAM_SLACK_DIR)/$$corner.log 2>&1 \
	        || { tail -5 $(SRAM_SLACK_DIR)/$$corner.log; echo "FAIL sram-input-slack: $$corner"; exit 1; }; \
	    sed -n 's/^worst/$(CELL) '$$corner' worst/p' $(SRAM_SLACK_DIR)/$$corner.txt; \
	done

.PHONY: clock-slew clock-slew-case

clock-slew: $(CLOCK_LEAD_INPUTS)
	@mkdir -p $(CLOCK_SLEW_DIR)
	@status=0; for corner in slow typical; do \
	    $(CLOCK_SLEW_ENV) CLOCK_REPORT_CORNER=$$corner CLOCK_REPORT_OUTPUT=$(CLOCK_SLEW_DIR)/clock_$$corner.txt \
	        $(PNR) -exit scripts/clock_report.tcl > $(CLOCK_SLEW_DIR)/clock_$$corner.log 2>&1 || status=1; \
	    grep -E '^(PASS|FAIL) clock_slew' $(CLOCK_SLEW_DIR)/clock_$$corner.txt 2>/dev/null || \
	        { tail -5 $(CLOCK_SLEW_DIR)/clock_$$corner.log; status=1; }; \
	done; exit $$status

clock-slew-case: $(CLOCK_LEAD_INPUTS) $(CLOCK_SLEW_CASE)
	@mkdir -p $(CLOCK_SLEW_DIR)/case
	@if $(CLOCK_SLEW_ENV) CLOCK_REPORT_CORNER=slow CLOCK_REPORT_CASE=$(CLOCK_SLEW_CASE) \
	        CLOCK_REPORT_OUTPUT=$(CLOCK_SLEW_DIR)/case/clock_slow.txt \
	        $(PNR) -exit scripts/clock_report.tcl > $(CLOCK_SLEW_DIR)/case/clock_slow.log 2>&1; then \
	    echo "FAIL clock-slew-case: the slew check passed a slowed clock net"; exit 1; \
	elif grep -q -E -f $(CLOCK_SLEW_CASE:.tcl=.expect) $(CLOCK_SLEW_DIR)/case/clock_slow.txt 2>/dev/null; then \
	    echo "pass clock-slew-case: $$(grep -m1 -E -f $(CLOCK_SLEW_CASE:.tcl=.expect) $(CLOCK_SLEW_DIR)/case/clock_slow.txt)"; \
	else \
	    tail -5 $(CLOCK_SLEW_DIR)/case/clock_slow.log; echo "FAIL clock-slew-case: the check failed, but not as expected"; exit 1; \
	fi

# SRAM CLOCK LEAD
# Every SRAM's lead on its driving registers, on the routed and extracted
# layout at the fast corner, where SRAM hold binds: the target fails on a
# lead outside the window. Each case of tests/cases/clock_lead shifts an
# SRAM's clock and must fail with the line of its .expect file.
CLOCK_LEAD_WINDOW = 40 60
CLOCK_LEAD_DIR = $(BUILD)/clock_lead
CLOCK_LEAD_INPUTS = $(LAYOUT_DIR)/8_route.odb $(LAYOUT_DIR)/8_route.spef scripts/clock_report.tcl $(SDC_FUNC) $(TECH_FILES)
CLOCK_LEAD_ENV = TECH_DIR=$(TECH_DIR) SDC_FUNC=$(SDC_FUNC) CLOCK_REPORT_INPUT=$(LAYOUT_DIR)/8_route.odb \
	CLOCK_REPORT_CORNER=fast CLOCK_REPORT_PARASITICS=$(LAYOUT_DIR)/8_route.spef \
	CLOCK_REPORT_LEAD_WINDOW="$(CLOCK_LEAD_WINDOW)"
CLOCK_LEAD_CASES = $(sort $(wildcard tests/cases/clock_lead/*.tcl))

clock-lead: $(CLOCK_LEAD_INPUTS)
	@mkdir -p $(CLOCK_LEAD_DIR)
	@$(CLOCK_LEAD_ENV) CLOCK_REPORT_OUTPUT=$(CLOCK_LEAD_DIR)/clock_lead.txt \
		$(PNR) -exit scripts/clock_report.tcl > $(CLOCK_LEAD_DIR)/clock_lead.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL) sram_lead' $(CLOCK_LEAD_DIR)/clock_lead.txt 2>/dev/null || tail -5 $(CLOCK_LEAD_DIR)/clock_lead.log; \
	exit $$status

clock-lead-cases: $(CLOCK_LEAD_INPUTS)
	@test -n "$(CLOCK_LEAD_CASES)" || { echo "no cases in tests/cases/clock_lead"; exit 1; }
	@mkdir -p $(CLOCK_LEAD_DIR)/cases
	@passed=0; failed=0; \
	for case in $(CLOCK_LEAD_CASES); do \
	    name=$$(basename $$case .tcl); report=$(CLOCK_LEAD_DIR)/cases/$$name.txt; expect=$${case%.tcl}.expect; \
	    rm -f $$report; \
	    if [ ! -f $$expect ]; then \
	        echo "FAIL $$name: no $$expect"; failed=$$((failed + 1)); \
	    elif $(CLOCK_LEAD_ENV) CLOCK_REPORT_CASE=$$case CLOCK_REPORT_OUTPUT=$$report \
	            $(PNR) -exit scripts/clock_report.tcl > $(CLOCK_LEAD_DIR)/cases/$$name.log 2>&1; then \
	        echo "FAIL $$name: the lead check passed a shifted clock"; failed=$$((failed + 1)); \
	    elif grep -q -E -f $$expect $$report 2>/dev/null; then \
	        echo "pass $$name: $$(grep -m1 -E -f $$expect $$report)"; passed=$$((passed + 1)); \
	    else \
	        echo "FAIL $$name: the check failed, but not as $$expect expects"; failed=$$((failed + 1)); \
	    fi; \
	done; \
	echo "cases: $$passed passed, $$failed failed"; test $$failed -eq 0

# PICTURE
$(LAYOUT_DIR)/9_final.png $(LAYOUT_DIR)/9_final_congestion.png &: $(LAYOUT_DIR)/9_final.def scripts/layout_picture.tcl
	TECH_DIR=$(TECH_DIR) PICTURE_DEF=$< PICTURE_PNG=$(LAYOUT_DIR)/9_final.png \
		CONGESTION_PNG=$(LAYOUT_DIR)/9_final_congestion.png QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -exit scripts/layout_picture.tcl > $(LAYOUT_LOGS)/route_picture.log 2>&1

route-picture: $(LAYOUT_DIR)/9_final.png

# SPARE TABLE
# doc/spare_cells.csv lists every spare, input tie and revision tie cell of
# the routed layout; its writer and check are in tests/spare_table_checks.mk.
# make spare-table writes a fresh table into the build folder. Each case
# NAME.tcl in tests/cases/spare_cells/table edits the layout as it is read,
# and its table must fail the comparison with the table of the unchanged
# layout with a line that NAME.expect matches.
SPARE_TABLE = doc/$(VIEWS_CELL:implied_pricer%=spare_cells%).csv
SPARE_TABLE_DIR = $(BUILD)/spare_table
SPARE_TABLE_CASES = $(sort $(wildcard tests/cases/spare_cells/table/*.tcl))

.PHONY: spare-table spare-table-cases

spare-table: $(LAYOUT_DIR)/9_final.odb scripts/spare_table.tcl
	SPARE_TABLE_INPUT=$< SPARE_TABLE_OUTPUT=$(SPARE_TABLE_DIR)/spare_cells.csv $(PNR) -threads 1 -exit scripts/spare_table.tcl

spare-table-cases: $(LAYOUT_DIR)/9_final.odb scripts/spare_table.tcl
	@test -n "$(SPARE_TABLE_CASES)" || { echo "FAIL spare-table-cases: no cases in tests/cases/spare_cells/table"; exit 1; }
	@mkdir -p $(SPARE_TABLE_DIR)/cases
	@SPARE_TABLE_INPUT=$< SPARE_TABLE_OUTPUT=$(SPARE_TABLE_DIR)/cases/reference.csv \
		$(PNR) -threads 1 -exit scripts/spare_table.tcl > $(SPARE_TABLE_DIR)/cases/reference.log 2>&1 || \
		{ tail -5 $(SPARE_TABLE_DIR)/cases/reference.log; exit 1; }
	@passed=0; failed=0; \
	for case in $(SPARE_TABLE_CASES); do \
	    name=$$(basename $$case .tcl); work=$(SPARE_TABLE_DIR)/cases/$$name; expect=$${case%.tcl}.expect; \
	    rm -f $$work.csv $$work.log; \
	    if [ ! -f $$expect ]; then \
	        echo "FAIL $$name: no $$expect"; failed=$$((failed + 1)); \
	    elif SPARE_TABLE_INPUT=$< SPARE_TABLE_CASE=$$case SPARE_TABLE_OUTPUT=$$work.csv \
	            SPARE_TABLE_COMMITTED=$(SPARE_TABLE_DIR)/cases/reference.csv \
	            $(PNR) -threads 1 -exit scripts/spare_table.tcl > $$work.log 2>&1; then \
	        echo "FAIL $$name: the check passed a changed layout (log $$work.log)"; failed=$$((failed + 1)); \
	    elif grep -q -E -f $$expect $$work.log; then \
	        echo "pass $$name: $$(grep -m1 -E -f $$expect $$work.log)"; passed=$$((passed + 1)); \
	    else \
	        tail -5 $$work.log; echo "FAIL $$name: the check failed, but not as $$expect expects"; failed=$$((failed + 1)); \
	    fi; \
	done; \
	echo "cases: $$passed passed, $$failed failed"; test $$failed -eq 0 && test $$passed -gt 0

# SPARE POWER
# The spare cells' own power at the typical corner on the routed and
# extracted layout, by kind
$(LAYOUT_DIR)/reports/spare_power.txt: $(LAYOUT_DIR)/8_route.odb $(LAYOUT_DIR)/8_route.spef scripts/spare_power.tcl
	TECH_DIR=$(TECH_DIR) SDC_FUNC=$(SDC_FUNC) POWER_DB=$(LAYOUT_DIR)/8_route.odb POWER_SPEF=$(LAYOUT_DIR)/8_route.spef \
		POWER_REPORT=$@ $(PNR) -exit scripts/spare_power.tcl > $(LAYOUT_LOGS)/spare_power.log 2>&1 || \
		{ tail -5 $(LAYOUT_LOGS)/spare_power.log; exit 1; }
	@tail -1 $@

.PHONY: spare-power
spare-power: $(LAYOUT_DIR)/reports/spare_power.txt
