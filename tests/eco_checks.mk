# PROJECT CHECKS ON THE ECO'D BLOCK
# The checks of tests/checks.mk and the SRAM clock lead, run again on the
# ECO'd block: its database with its chain file, the patched RTL and netlist,
# and the views written from that database. Each runs the release's own
# script through a make of its own with the ECO's inputs, so that the
# release's files and folders are never touched.
ECO_FINAL_DIR = $(ECO_DIR)/final
ECO_CHECKS_DIR = $(ECO_DIR)/checks
ECO_VIEWS_DIR = $(ECO_DIR)/views
ECO_FINAL_ODB = $(ECO_FINAL_DIR)/9_final.odb
ECO_ROUTE_ODB = $(ECO_FINAL_DIR)/8_route.odb
ECO_ROUTE_SPEF = $(ECO_FINAL_DIR)/8_route.spef
ECO_CHAINS = $(ECO_FINAL_DIR)/scan_chains_cts.txt
ECO_SUBMAKE = $(MAKE) --no-print-directory

.PHONY: eco-checks eco-scan-flush eco-vt-share eco-xcheck eco-checks-cases eco-clock-lead eco-clock-lead-cases \
	eco-equiv eco-equiv-routed eco-integration-pins-check eco-integration-pins-cases eco-views-check-lef-cases

eco-checks: eco-scan-flush eco-vt-share eco-xcheck eco-checks-cases

eco-scan-flush: $(ECO_FINAL_ODB) $(ECO_CHAINS)
	$(ECO_SUBMAKE) scan-flush CHECKS_DIR=$(ECO_CHECKS_DIR) CHECKS_DATABASE=$(ECO_FINAL_ODB) CHECKS_CHAINS=$(ECO_CHAINS)

eco-vt-share: $(ECO_FINAL_ODB)
	$(ECO_SUBMAKE) vt-share CHECKS_DIR=$(ECO_CHECKS_DIR) CHECKS_DATABASE=$(ECO_FINAL_ODB)

# The bench's file list is given whole: the release's RTL list names the
# sources that make copies, and must not change
eco-xcheck: $(ECO_RTL)
	$(ECO_SUBMAKE) xcheck CHECKS_DIR=$(ECO_CHECKS_DIR) \
	    XCHECK_BENCH="$(ECO_RTL) $(filter-out $(RTL),$(XCHECK_BENCH))"

# The cases that fail each check on a bad input, on the ECO's inputs where they take a layout
eco-checks-cases: $(ECO_FINAL_ODB) $(ECO_CHAINS)
	$(ECO_SUBMAKE) scan-flush-case vt-share-case xcheck-case CHECKS_DIR=$(ECO_CHECKS_DIR) \
	    CHECKS_DATABASE=$(ECO_FINAL_ODB) CHECKS_CHAINS=$(ECO_CHAINS)

# SRAM CLOCK LEAD
ECO_CLOCK_LEAD = CLOCK_LEAD_DIR=$(ECO_CHECKS_DIR)/clock_lead \
	CLOCK_LEAD_INPUTS="$(ECO_ROUTE_ODB) $(ECO_ROUTE_SPEF) scripts/clock_report.tcl $(SDC_FUNC) $(TECH_FILES)" \
	CLOCK_LEAD_ENV="TECH_DIR=$(TECH_DIR) SDC_FUNC=$(SDC_FUNC) CLOCK_REPORT_INPUT=$(ECO_ROUTE_ODB) \
	CLOCK_REPORT_CORNER=fast CLOCK_REPORT_PARASITICS=$(ECO_ROUTE_SPEF) CLOCK_REPORT_LEAD_WINDOW='$(CLOCK_LEAD_WINDOW)'"

eco-clock-lead: $(ECO_ROUTE_ODB) $(ECO_ROUTE_SPEF)
	$(ECO_SUBMAKE) clock-lead $(ECO_CLOCK_LEAD)

eco-clock-lead-cases: $(ECO_ROUTE_ODB) $(ECO_ROUTE_SPEF)
	$(ECO_SUBMAKE) clock-lead-cases $(ECO_CLOCK_LEAD)

# EQUIVALENCE
# The patched RTL against its synthesized netlist, and against the netlist
# of the ECO'd database with scan held off
ECO_ROUTED_NETLIST = $(ECO_CHECKS_DIR)/equiv-routed/$(TOP)_routed.v

$(STAMPS)/eco_equiv.md5: $(ECO_NETLIST) FORCE
	$(call content_stamp,$(ECO_EQUIV_COMMAND),$(ECO_RTL) $(ECO_NETLIST) $(TECH_DIR)/tech.tcl $(EQUIV_TOOL_INPUTS))

$(ECO_CHECKS_DIR)/equiv.log: $(STAMPS)/eco_equiv.md5
	@mkdir -p $(@D)
	$(ECO_EQUIV_COMMAND) > $@.new 2>&1 || { tail -30 $@.new; exit 1; }
	@tail -3 $@.new
	@mv $@.new $@

eco-equiv: $(ECO_CHECKS_DIR)/equiv.log

$(ECO_ROUTED_NETLIST): $(ECO_ROUTE_ODB) $(PLACED_NETLIST_SCRIPT)
	@mkdir -p $(@D)
	TECH_DIR=$(TECH_DIR) PLACED_DB=$(ECO_ROUTE_ODB) PLACED_NETLIST=$@ $(PNR) -exit $(PLACED_NETLIST_SCRIPT) \
		> $(@D)/netlist.log 2>&1 || { tail -20 $(@D)/netlist.log; exit 1; }

$(STAMPS)/eco_equiv_routed.md5: $(ECO_ROUTED_NETLIST) $(ECO_NETLIST) FORCE
	$(call content_stamp,$(ECO_EQUIV_ROUTED_COMMAND),$(ECO_RTL) $(ECO_ROUTED_NETLIST) $(ECO_NETLIST) $(TECH_DIR)/tech.tcl $(EQUIV_PLACED_TOOL_INPUTS))

$(ECO_CHECKS_DIR)/equiv_routed.log: $(STAMPS)/eco_equiv_routed.md5
	$(ECO_EQUIV_ROUTED_COMMAND) > $@.new 2>&1 || { tail -30 $@.new; exit 1; }
	@tail -3 $@.new
	@mv $@.new $@

eco-equiv-routed: $(ECO_CHECKS_DIR)/equiv_routed.log

# PIN TABLES AND LEF
# The ECO keeps every pin, so the committed tables must equal those of the ECO's LEF
eco-integration-pins-check: $(ECO_VIEWS_DIR)/implied_pricer.lef
	$(ECO_SUBMAKE) integration-pins-check INTEGRATION_DIR=$(ECO_CHECKS_DIR)/integration INTEGRATION_LEF=$<

eco-integration-pins-cases: $(ECO_VIEWS_DIR)/implied_pricer.lef
	$(ECO_SUBMAKE) integration-pins-cases INTEGRATION_DIR=$(ECO_CHECKS_DIR)/integration INTEGRATION_LEF=$<

# CLOCK REPORT
# Insertion delay, skew, SRAM lead and slew at every clock-network pin of the
# ECO'd block, extracted, at each corner
ECO_CLOCK_REPORTS = $(foreach corner,$(CLOCK_CORNERS),$(ECO_CHECKS_DIR)/clock/clock_route_$(corner).txt)

.PHONY: eco-clock-report

$(ECO_CHECKS_DIR)/clock/clock_route_%.txt: $(ECO_ROUTE_ODB) $(ECO_ROUTE_SPEF) scripts/clock_report.tcl
	@mkdir -p $(@D)
	TECH_DIR=$(TECH_DIR) SDC_FUNC=$(SDC_FUNC) CLOCK_REPORT_INPUT=$(ECO_ROUTE_ODB) CLOCK_REPORT_CORNER=$* \
		CLOCK_REPORT_PARASITICS=$(ECO_ROUTE_SPEF) CLOCK_REPORT_OUTPUT=$@ \
		$(PNR) -exit scripts/clock_report.tcl > $(@D)/clock_route_$*.log 2>&1 || { tail -5 $(@D)/clock_route_$*.log; exit 1; }

eco-clock-report: $(ECO_CLOCK_REPORTS)
	@grep -h -i -E 'worst|slew' $(ECO_CLOCK_REPORTS) | head -12
