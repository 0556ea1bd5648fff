# METAL-ONLY ECO
# Release 2.1: the gate-level patch in eco/dropped_again.v, wired from spare
# cells of release 2.0's routed and filled database, which stays as it is.
# The edit rewires spares and the revision tie on a copy, a scratch session
# routes only the nets whose pins changed, their wires are spliced into the
# edited DEF, and the database made from it is extracted and streamed. Each
# stage is redone when the md5 of its inputs changes.
ECO_METAL_DIR = $(ECO_DIR)/metal
ECO_METAL_WORK = $(ECO_METAL_DIR)/work
ECO_METAL_LOGS = $(ECO_METAL_DIR)/logs
ECO_METAL_STAMPS = $(ECO_METAL_DIR)/stamps
ECO_METAL_REPORTS = $(ECO_METAL_DIR)/reports
ECO_METAL_PATCH = eco/dropped_again.v
ECO_REVISION_BIT = 0
ECO_METAL_START_DB = $(LAYOUT_DIR)/9_final.odb
ECO_METAL_START_DEF = $(LAYOUT_DIR)/9_final.def
ECO_METAL_ENV = TECH_DIR=$(TECH_DIR) NETLIST=$(NETLIST) SDC_FUNC=$(SDC_FUNC) LAYOUT_DIR=$(ECO_METAL_DIR) \
	LAYOUT_THREADS=$(LAYOUT_THREADS) ECO_WORK=$(ECO_METAL_WORK)

# A stage's log, and its wall time in seconds beside it
define eco_metal_run
	@mkdir -p $(ECO_METAL_LOGS) $(ECO_METAL_WORK)
	@start=$$(date +%s); \
	$(1) > $(ECO_METAL_LOGS)/$(2).log 2>&1 || { tail -20 $(ECO_METAL_LOGS)/$(2).log; exit 1; }; \
	echo "$(2) $$(($$(date +%s) - start))" > $(ECO_METAL_LOGS)/$(2).seconds
endef

.PHONY: eco-metal eco-metal-edit eco-metal-route eco-metal-finish eco-metal-report eco-handoff eco-metal-picture

$(ECO_METAL_STAMPS)/%.md5: layout-stamp-force
	$(layout_stamp)

$(ECO_METAL_STAMPS)/edit.md5: flow/eco_spares.tcl $(ECO_METAL_PATCH) $(ECO_METAL_START_DB) $(TECH_DIR)/tech.tcl
$(ECO_METAL_STAMPS)/route.md5: flow/eco_spare_route.tcl $(ECO_METAL_DIR)/edit.def $(ECO_METAL_WORK)/changed_nets.txt \
	$(TECH_DIR)/tech.tcl $(TECH_DIR)/layers.tcl
$(ECO_METAL_STAMPS)/splice.md5: flow/eco_splice.tcl $(ECO_METAL_DIR)/edit.def $(ECO_METAL_DIR)/routed_nets.def \
	$(ECO_METAL_WORK)/changed_nets.txt
$(ECO_METAL_STAMPS)/finish.md5: flow/eco_spare_finish.tcl flow/corners.tcl $(ECO_METAL_DIR)/spliced.def \
	$(ECO_METAL_WORK)/spares_used.txt $(LAYOUT_COMMON)

# EDIT
# Spares chosen by query, their ties cut, the patch and the revision bit
# wired; the changed nets lose their wires
$(ECO_METAL_DIR)/edit.odb $(ECO_METAL_DIR)/edit.def $(ECO_METAL_WORK)/changed_nets.txt $(ECO_METAL_WORK)/spares_used.txt &: \
		$(ECO_METAL_STAMPS)/edit.md5
	$(call eco_metal_run,$(ECO_METAL_ENV) ECO_START_DB=$(ECO_METAL_START_DB) ECO_PATCH=$(ECO_METAL_PATCH) \
		ECO_REVISION_BIT=$(ECO_REVISION_BIT) ECO_EDIT_DB=$(ECO_METAL_DIR)/edit.odb \
		ECO_EDIT_DEF=$(ECO_METAL_DIR)/edit.def $(PNR) -exit flow/eco_spares.tcl,edit)
	@grep '^eco_spares:' $(ECO_METAL_LOGS)/edit.log

eco-metal-edit: $(ECO_METAL_DIR)/edit.def

# ROUTE
# Only the changed nets, in a scratch session that holds every other wire
$(ECO_METAL_DIR)/routed_nets.def: $(ECO_METAL_STAMPS)/route.md5
	$(call eco_metal_run,$(ECO_METAL_ENV) ECO_EDIT_DEF=$(ECO_METAL_DIR)/edit.def \
		ECO_ROUTED_DEF=$@ $(PNR) -exit flow/eco_spare_route.tcl,route)
	@grep -E '^eco_spare_route:|DRT-0199' $(ECO_METAL_LOGS)/route.log

eco-metal-route: $(ECO_METAL_DIR)/routed_nets.def

$(ECO_METAL_DIR)/spliced.def: $(ECO_METAL_STAMPS)/splice.md5
	$(call eco_metal_run,tclsh flow/eco_splice.tcl $(ECO_METAL_DIR)/edit.def $(ECO_METAL_DIR)/routed_nets.def \
		$(ECO_METAL_WORK)/changed_nets.txt $@,splice)

# FINISH
# The database made from the spliced DEF, its checker, extraction and timing
$(ECO_METAL_DIR)/eco_final.odb $(ECO_METAL_DIR)/eco_final.def $(ECO_METAL_DIR)/eco_final.spef &: \
		$(ECO_METAL_STAMPS)/finish.md5
	$(call eco_metal_run,$(ECO_METAL_ENV) ECO_SPLICED_DEF=$(ECO_METAL_DIR)/spliced.def \
		ECO_FINAL_DB=$(ECO_METAL_DIR)/eco_final.odb ECO_FINAL_DEF=$(ECO_METAL_DIR)/eco_final.def \
		ECO_FINAL_SPEF=$(ECO_METAL_DIR)/eco_final.spef $(PNR) -exit flow/eco_spare_finish.tcl,finish)
	@cat $(ECO_METAL_REPORTS)/timing_eco_final.txt

$(ECO_METAL_DIR)/eco_final.gds: $(ECO_METAL_DIR)/eco_final.def scripts/gds_merge.py $(TECH_DIR)/tech.tcl
	$(call eco_metal_run,$(PYTHON_EXE) scripts/gds_merge.py $(PLATFORM_DIR)/KLayout/asap7.lyt $(TECH_DIR)/tech.tcl $< $@,gds)

eco-metal-finish: $(ECO_METAL_DIR)/eco_final.odb $(ECO_METAL_DIR)/eco_final.gds

# REPORT
# Fails on a changed cell, a net outside the edit with new wires, a
# negative slack or a router violation
ECO_METAL_REPORT = $(ECO_METAL_REPORTS)/eco_report.txt

$(ECO_METAL_REPORT): flow/eco_spare_report.tcl flow/def_contents.tcl $(ECO_METAL_START_DEF) \
		$(ECO_METAL_DIR)/eco_final.def $(ECO_METAL_DIR)/eco_final.gds
	tclsh flow/eco_spare_report.tcl $(ECO_METAL_START_DEF) $(ECO_METAL_DIR)/eco_final.def $(ECO_METAL_WORK) \
		$(ECO_METAL_REPORTS) $(ECO_METAL_LOGS) $@.new
	@mv $@.new $@

eco-metal-report: $(ECO_METAL_REPORT)
	@grep -E '^(PASS|FAIL) eco_spare_report' $<

# HAND-OFF COPY
# The release's view and check scripts read a layout folder by the release's
# file names. The ECO's routed database is also its final one: it starts
# from the filled design and adds no fill.
ECO_HANDOFF_DIR = $(ECO_DIR)/final
ECO_HANDOFF = $(ECO_HANDOFF_DIR)/9_final.odb $(ECO_HANDOFF_DIR)/9_final.def $(ECO_HANDOFF_DIR)/9_final.gds \
	$(ECO_HANDOFF_DIR)/8_route.odb $(ECO_HANDOFF_DIR)/8_route.def $(ECO_HANDOFF_DIR)/8_route.spef \
	$(ECO_HANDOFF_DIR)/scan_chains_cts.txt

$(ECO_HANDOFF_DIR)/9_final.%: $(ECO_METAL_DIR)/eco_final.%
	@mkdir -p $(@D)
	cp $< $@

$(ECO_HANDOFF_DIR)/8_route.%: $(ECO_METAL_DIR)/eco_final.%
	@mkdir -p $(@D)
	cp $< $@

# The chains are release 2.0's: the used spare flop keeps its place on its chain
$(ECO_HANDOFF_DIR)/scan_chains_cts.txt: $(LAYOUT_DIR)/scan_chains_cts.txt
	@mkdir -p $(@D)
	cp $< $@

eco-handoff: $(ECO_HANDOFF)

eco-metal: eco-metal-report eco-handoff

# Each case of tests/cases/eco_spare_report makes a copy of the ECO's DEF or
# reports with one fault, which the report must fail with the line of its
# .expect file
ECO_METAL_REPORT_CASES = $(sort $(wildcard tests/cases/eco_spare_report/*.tcl))

.PHONY: eco-metal-report-cases

eco-metal-report-cases: flow/eco_spare_report.tcl flow/def_contents.tcl $(ECO_METAL_START_DEF) $(ECO_METAL_DIR)/eco_final.def
	@test -n "$(ECO_METAL_REPORT_CASES)" || { echo "FAIL eco-metal-report-cases: no cases"; exit 1; }
	@passed=0; failed=0; \
	for case in $(ECO_METAL_REPORT_CASES); do \
	    name=$$(basename $$case .tcl); work=$(ECO_METAL_DIR)/cases/$$name; expect=$${case%.tcl}.expect; \
	    rm -rf $$work; mkdir -p $$work; \
	    if [ ! -f $$expect ]; then \
	        echo "FAIL $$name: no $$expect"; failed=$$((failed + 1)); \
	    elif ! tclsh $$case $(ECO_METAL_DIR)/eco_final.def $$work/eco_final.def $(ECO_METAL_REPORTS) $$work/reports \
	            > $$work/case.log 2>&1; then \
	        echo "FAIL $$name: the case did not apply (log $$work/case.log)"; failed=$$((failed + 1)); \
	    elif tclsh flow/eco_spare_report.tcl $(ECO_METAL_START_DEF) $$work/eco_final.def $(ECO_METAL_WORK) \
	            $$work/reports $(ECO_METAL_LOGS) $$work/report.txt > $$work/check.log 2>&1; then \
	        echo "FAIL $$name: the report passed a changed ECO"; failed=$$((failed + 1)); \
	    elif grep -q -E -f $$expect $$work/report.txt; then \
	        echo "pass $$name: $$(grep -m1 -E -f $$expect $$work/report.txt)"; passed=$$((passed + 1)); \
	    else \
	        tail -3 $$work/check.log; echo "FAIL $$name: the report failed, but not as $$expect expects"; failed=$$((failed + 1)); \
	    fi; \
	    rm -f $$work/eco_final.def; \
	done; \
	echo "cases: $$passed passed, $$failed failed"; test $$failed -eq 0

# Each case of tests/cases/eco_spares writes a copy of the patch netlist with
# one fault, on which the edit must stop with the line of its .expect file
ECO_SPARES_CASES = $(sort $(wildcard tests/cases/eco_spares/*.tcl))

.PHONY: eco-spares-cases

eco-spares-cases: flow/eco_spares.tcl $(ECO_METAL_PATCH) $(ECO_METAL_START_DB)
	@test -n "$(ECO_SPARES_CASES)" || { echo "FAIL eco-spares-cases: no cases"; exit 1; }
	@passed=0; failed=0; \
	for case in $(ECO_SPARES_CASES); do \
	    name=$$(basename $$case .tcl); work=$(ECO_METAL_DIR)/spares_cases/$$name; expect=$${case%.tcl}.expect; \
	    rm -rf $$work; mkdir -p $$work/work; \
	    if [ ! -f $$expect ]; then \
	        echo "FAIL $$name: no $$expect"; failed=$$((failed + 1)); \
	    elif ! tclsh $$case $(ECO_METAL_PATCH) $$work/patch.v > $$work/case.log 2>&1; then \
	        echo "FAIL $$name: the case did not apply (log $$work/case.log)"; failed=$$((failed + 1)); \
	    elif $(ECO_METAL_ENV) ECO_WORK=$$work/work ECO_START_DB=$(ECO_METAL_START_DB) ECO_PATCH=$$work/patch.v \
	            ECO_REVISION_BIT=$(ECO_REVISION_BIT) ECO_EDIT_DB=$$work/edit.odb ECO_EDIT_DEF=$$work/edit.def \
	            $(PNR) -exit flow/eco_spares.tcl > $$work/edit.log 2>&1; then \
	        echo "FAIL $$name: the edit took a faulty patch"; failed=$$((failed + 1)); \
	    elif grep -q -E -f $$expect $$work/edit.log; then \
	        echo "pass $$name: $$(grep -m1 -E -f $$expect $$work/edit.log)"; passed=$$((passed + 1)); \
	    else \
	        tail -3 $$work/edit.log; echo "FAIL $$name: the edit stopped, but not as $$expect expects"; failed=$$((failed + 1)); \
	    fi; \
	    rm -f $$work/edit.odb $$work/edit.def; \
	done; \
	echo "cases: $$passed passed, $$failed failed"; test $$failed -eq 0
