# HAND-OFF VIEWS
# From the finished layout: GDS, abstract LEF with the cell's outline,
# netlists, SDC by mode, and for each corner the extracted SPEF and a timing
# model, each corner in an OpenROAD session of its own
VIEWS_DIR ?= $(BUILD)/views
VIEWS_CORNERS = slow typical fast
VIEWS_THREADS ?= 4
VIEWS_LOGS = $(VIEWS_DIR)/logs
VIEWS_FINAL = $(LAYOUT_DIR)/9_final.odb
STA = sta
OPENROAD ?= openroad

# The views as the layout names them, after the top module. A cell that
# keeps that name hands them off as they are; any other cell builds them in
# a folder of their own, renames them into VIEWS_DIR, and compares the two.
ifeq ($(VIEWS_CELL),$(TOP))
VIEWS_BUILT_DIR ?= $(VIEWS_DIR)
else
VIEWS_BUILT_DIR ?= $(VIEWS_DIR)/as_built
endif
VIEWS_ENV = TECH_DIR=$(TECH_DIR) LAYOUT_DIR=$(LAYOUT_DIR) VIEWS_DIR=$(VIEWS_BUILT_DIR) VIEWS_THREADS=$(VIEWS_THREADS)
VIEWS_CHECK_ENV = TECH_DIR=$(TECH_DIR) LAYOUT_DIR=$(LAYOUT_DIR) VIEWS_DIR=$(VIEWS_DIR) VIEWS_CELL=$(VIEWS_CELL) \
	VIEWS_LIMITS=$(SIGNOFF_CONFIG:.toml=.limits.toml)

VIEWS_SUFFIXES = .gds .lef .v _pg.v _func.sdc _shift.sdc \
	$(foreach corner,$(VIEWS_CORNERS),_$(corner).lib _$(corner).spef) _scan_chains.txt
VIEWS_BUILT = $(addprefix $(VIEWS_BUILT_DIR)/$(TOP),$(VIEWS_SUFFIXES))
VIEWS = $(addprefix $(VIEWS_DIR)/$(VIEWS_CELL),$(VIEWS_SUFFIXES))
VIEWS_CHECKS = $(VIEWS_DIR)/check/lef.txt $(VIEWS_DIR)/check/liberty.txt
ifneq ($(VIEWS_CELL),$(TOP))
VIEWS_CHECKS += $(VIEWS_DIR)/check/rename.txt
endif

.PHONY: views rc-correlation rc-correlation-cases

views: $(VIEWS) $(VIEWS_CHECKS)

define views_run
	@mkdir -p $(VIEWS_LOGS)
	$(VIEWS_ENV) $(1) $(PNR) -exit $(2) > $(VIEWS_LOGS)/$(3).log 2>&1 || \
		{ tail -20 $(VIEWS_LOGS)/$(3).log; exit 1; }
endef

$(VIEWS_BUILT_DIR)/implied_pricer.gds: $(LAYOUT_DIR)/9_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_BUILT_DIR)/implied_pricer.lef $(VIEWS_BUILT_DIR)/implied_pricer.v $(VIEWS_BUILT_DIR)/implied_pricer_pg.v &: \
		$(VIEWS_FINAL) flow/views.tcl $(TECH_FILES)
	$(call views_run,,flow/views.tcl,views)

# The SDC of each mode as write_sdc resolves it on the final layout, port
# budgets included, so that it needs none of the flow's procedures
$(VIEWS_BUILT_DIR)/implied_pricer_%.sdc: constraints/implied_pricer_%.sdc $(VIEWS_FINAL) flow/views_sdc.tcl $(TECH_FILES)
	$(call views_run,VIEWS_MODE_SDC=$< VIEWS_SDC_OUTPUT=$@,flow/views_sdc.tcl,sdc_$*)

# The timing models are written from the functional SDC without
# set_driving_cell, which write_timing_model counts into every arc
$(VIEWS_BUILT_DIR)/work/timing_model.sdc: $(SDC_FUNC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@
	@! grep -q 'set_driving_cell' $@

$(VIEWS_BUILT_DIR)/implied_pricer_%.lib $(VIEWS_BUILT_DIR)/implied_pricer_%.spef &: $(VIEWS_FINAL) flow/views_corner.tcl \
		$(VIEWS_BUILT_DIR)/work/timing_model.sdc $(TECH_FILES)
	$(call views_run,VIEWS_CORNER=$* VIEWS_SDC=$(VIEWS_BUILT_DIR)/work/timing_model.sdc,flow/views_corner.tcl,corner_$*)

# READ-BACK CHECKS
# The hand-off's LEF in a fresh session of the flow's tool and of OpenROAD
# itself, against the netlist's ports and the layout's outline; every
# Liberty in OpenSTA against the ports, with clock to output growing from
# the fast corner to the slow one
$(VIEWS_DIR)/check/lef.txt: $(VIEWS_DIR)/$(VIEWS_CELL).lef $(VIEWS_DIR)/$(VIEWS_CELL).v flow/views_check_lef.tcl
	@mkdir -p $(@D)
	$(VIEWS_CHECK_ENV) $(PNR) -exit flow/views_check_lef.tcl > $@.new 2>&1 || { grep -E '^FAIL|Error' $@.new; exit 1; }
	$(VIEWS_CHECK_ENV) $(OPENROAD) -no_init -exit flow/views_check_lef.tcl >> $@.new 2>&1 || \
		{ grep -E '^FAIL|Error' $@.new; exit 1; }
	@grep '^views_check_lef' $@.new
	@mv $@.new $@

# Each case NAME.tcl in tests/cases/views_check_lef changes a copy of the
# LEF, and the LEF check must fail on it with a line that NAME.expect
# matches. Those cases hold for either outline; the rectangle's own rules
# have theirs in tests/cases/views_check_lef_rectangle.
VIEWS_LEF_CASE_DIRS = tests/cases/views_check_lef
ifeq ($(shell sed -n 's/^set outline //p' $(LAYOUT_SETTINGS)),rectangle)
VIEWS_LEF_CASE_DIRS += tests/cases/views_check_lef_rectangle
endif
VIEWS_LEF_CASES = $(sort $(foreach dir,$(VIEWS_LEF_CASE_DIRS),$(wildcard $(dir)/*.tcl)))

.PHONY: views-check-lef-cases

views-check-lef-cases: $(VIEWS_DIR)/$(VIEWS_CELL).lef $(VIEWS_DIR)/$(VIEWS_CELL).v flow/views_check_lef.tcl
	@test -n "$(VIEWS_LEF_CASES)" || { echo "FAIL views-check-lef-cases: no cases in $(VIEWS_LEF_CASE_DIRS)"; exit 1; }
	@passed=0; failed=0; \
	for case in $(VIEWS_LEF_CASES); do \
	    name=$$(basename $$case .tcl); work=$(VIEWS_DIR)/cases/$$name; expect=$${case%.tcl}.expect; \
	    rm -rf $$work; mkdir -p $$work; ln -s $(abspath $(VIEWS_DIR)/$(VIEWS_CELL).v) $$work/$(VIEWS_CELL).v; \
	    if [ ! -f $$expect ]; then \
	        echo "FAIL $$name: no $$expect"; failed=$$((failed + 1)); \
	    elif ! tclsh $$case $(VIEWS_DIR)/$(VIEWS_CELL).lef $$work/$(VIEWS_CELL).lef > $$work/case.log 2>&1; then \
	        echo "FAIL $$name: the case did not apply (log $$work/case.log)"; failed=$$((failed + 1)); \
	    elif $(VIEWS_CHECK_ENV) VIEWS_DIR=$$work $(PNR) -exit flow/views_check_lef.tcl > $$work/check.txt 2>&1; then \
	        echo "FAIL $$name: the check passed a changed LEF ($$work/check.txt)"; failed=$$((failed + 1)); \
	    elif grep -q -E -f $$expect $$work/check.txt; then \
	        echo "pass $$name: $$(grep -m1 -E -f $$expect $$work/check.txt)"; passed=$$((passed + 1)); \
	    else \
	        grep -E '^FAIL|Error' $$work/check.txt | head -5; \
	        echo "FAIL $$name: the check failed, but not as $$expect expects"; failed=$$((failed + 1)); \
	    fi; \
	done; \
	echo "cases: $$passed passed, $$failed failed"; test $$failed -eq 0

$(VIEWS_DIR)/check/liberty.txt: $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(VIEWS_CELL)_$(corner).lib) \
		$(VIEWS_DIR)/$(VIEWS_CELL).v flow/views_check_liberty.tcl
	@mkdir -p $(@D)
	VIEWS_DIR=$(VIEWS_DIR) VIEWS_CELL=$(VIEWS_CELL) VIEWS_CORNERS="$(VIEWS_CORNERS)" $(STA) -no_init -exit flow/views_check_liberty.tcl \
		> $@.new 2>&1 || { grep -E '^FAIL|Error' $@.new; exit 1; }
	@grep -E '^views_check_liberty|latest' $@.new
	@mv $@.new $@

# RC CORRELATION
# Global-route estimate against the OpenRCX SPEF of the routed design, on
# the same database: wire capacitance of the signal nets and data path
# delay of the 200 worst setup paths at the slow corner, each within 5%
RC_DIR ?= $(BUILD)/rc
RC_ENV = TECH_DIR=$(TECH_DIR) RC_DATABASE=$(LAYOUT_DIR)/8_route.odb RC_SPEF=$(LAYOUT_DIR)/8_route.spef \
	RC_SDC=$(SDC_FUNC) RC_THREADS=$(VIEWS_THREADS)
RC_INPUTS = $(LAYOUT_DIR)/8_route.odb $(LAYOUT_DIR)/8_route.spef scripts/rc_correlation.tcl $(SDC_FUNC) $(TECH_FILES)

$(RC_DIR)/rc_correlation.txt: $(RC_INPUTS)
	@mkdir -p $(RC_DIR)
	$(RC_ENV) RC_REPORT=$@.new $(PNR) -exit scripts/rc_correlation.tcl > $(RC_DIR)/rc_correlation.log 2>&1 || \
		{ cat $@.new 2>/dev/null || tail -20 $(RC_DIR)/rc_correlation.log; exit 1; }
	@cat $@.new
	@mv $@.new $@

rc-correlation: $(RC_DIR)/rc_correlation.txt

# The script fails on each case of tests/cases/rc_correlation: FIGURE.NAME.tcl
# changes the estimate's RC and must fail the figure FIGURE
RC_CASES = $(sort $(wildcard tests/cases/rc_correlation/*.tcl))

rc-correlation-cases: $(RC_INPUTS)
	@test -n "$(RC_CASES)" || { echo "no cases in tests/cases/rc_correlation"; exit 1; }
	@mkdir -p $(RC_DIR)/cases
	@passed=0; failed=0; \
	for case in $(RC_CASES); do \
	    name=$$(basename $$case .tcl); figure=$${name%%.*}; report=$(RC_DIR)/cases/$$name.txt; \
	    rm -f $$report; \
	    if $(RC_ENV) RC_ADJUST=$$case RC_REPORT=$$report $(PNR) -exit scripts/rc_correlation.tcl \
	            > $(RC_DIR)/cases/$$name.log 2>&1; then \
	        echo "FAIL $$name: the correlation passed a changed estimate"; failed=$$((failed + 1)); \
	    elif grep -q "^FAIL $$figure:" $$report 2>/dev/null; then \
	        echo "pass $$name: $$(grep -m1 "^FAIL $$figure:" $$report)"; passed=$$((passed + 1)); \
	    else \
	        echo "FAIL $$name: the script failed, but not on $$figure"; failed=$$((failed + 1)); \
	    fi; \
	done; \
	echo "cases: $$passed passed, $$failed failed"; test $$failed -eq 0

# SCAN CHAIN ORDER
# The order that the clock-tree stage leaves, with the inversion count at
# every position, for the tester's patterns
$(VIEWS_BUILT_DIR)/implied_pricer_scan_chains.txt: $(LAYOUT_DIR)/scan_chains_cts.txt
	@mkdir -p $(@D)
	cp $< $@

# RENAMED VIEWS
# A cell named other than the top module takes its name in the views
# alone: the GDS top cell by KLayout, and in the text views the name where
# it stands whole (LEF MACRO, FOREIGN and END, netlist module, SPEF
# *DESIGN, SDC current_design, Liberty cell and the library named after it)
ifneq ($(VIEWS_CELL),$(TOP))
$(VIEWS_DIR)/$(VIEWS_CELL).gds: $(VIEWS_BUILT_DIR)/$(TOP).gds flow/views_rename_gds.py
	@mkdir -p $(VIEWS_LOGS)
	$(PYTHON_EXE) flow/views_rename_gds.py $(TOP) $(VIEWS_CELL) $< $@ > $(VIEWS_LOGS)/rename_gds.log 2>&1 || \
		{ cat $(VIEWS_LOGS)/rename_gds.log; exit 1; }

$(VIEWS_DIR)/$(VIEWS_CELL)%: $(VIEWS_BUILT_DIR)/$(TOP)% flow/views_rename.tcl
	@mkdir -p $(@D)
	tclsh flow/views_rename.tcl $(TOP) $(VIEWS_CELL) $< $@
endif

# RENAME CHECK
# Each renamed view against the view as built: the text views line by line
# with the new name put back where it stands whole, the GDS by KLayout's
# layout comparison with the top cell's name put back. Any other
# difference, or a missing file, fails. The target checks the files as
# they are and builds none.
VIEWS_RENAME_TEXT = $(filter-out .gds,$(VIEWS_SUFFIXES))

define views_rename_check
	@if [ "$(VIEWS_CELL)" = "$(TOP)" ]; then \
	    echo "FAIL views-rename-check: cell $(CELL) keeps the name $(TOP) in its views; nothing is renamed"; exit 1; fi
	@mkdir -p $(VIEWS_DIR)/check
	@status=0; \
	tclsh flow/views_rename_check.tcl $(TOP) $(VIEWS_CELL) \
	    $(foreach suffix,$(VIEWS_RENAME_TEXT),$(VIEWS_BUILT_DIR)/$(TOP)$(suffix) $(VIEWS_DIR)/$(VIEWS_CELL)$(suffix)) \
	    > $(1) 2>&1 || status=1; \
	$(PYTHON_EXE) flow/views_rename_check_gds.py $(TOP) $(VIEWS_CELL) \
	    $(VIEWS_BUILT_DIR)/$(TOP).gds $(VIEWS_DIR)/$(VIEWS_CELL).gds >> $(1) 2>&1 || status=1; \
	grep -E '^FAIL|^views_rename_check|Error|Traceback' $(1); exit $$status
endef

.PHONY: views-rename-check views-rename-cases

views-rename-check:
	$(call views_rename_check,$(VIEWS_DIR)/check/rename_now.txt)

$(VIEWS_DIR)/check/rename.txt: $(VIEWS_BUILT) $(VIEWS) flow/views_rename_check.tcl flow/views_rename_check_gds.py
	$(call views_rename_check,$@.new)
	@mv $@.new $@

# Each case VIEW.NAME.tcl or VIEW.NAME.py in tests/cases/views_rename edits
# a copy of one renamed view: VIEW is its suffix, lef for .lef or slow_lib
# for _slow.lib. The check of that copy against the view as built must fail
# with a line that NAME's .expect matches.
VIEWS_RENAME_CASES = $(sort $(wildcard tests/cases/views_rename/*.tcl tests/cases/views_rename/*.py))

views-rename-cases: flow/views_rename_check.tcl flow/views_rename_check_gds.py
	@test "$(VIEWS_CELL)" != "$(TOP)" || { echo "FAIL views-rename-cases: cell $(CELL) keeps the name $(TOP)"; exit 1; }
	@test -n "$(VIEWS_RENAME_CASES)" || { echo "FAIL views-rename-cases: no cases in tests/cases/views_rename"; exit 1; }
	@passed=0; failed=0; \
	for case in $(VIEWS_RENAME_CASES); do \
	    name=$$(basename $${case%.*}); view=$${name%%.*}; expect=$${case%.*}.expect; \
	    case $$view in *_*) suffix=_$${view%_*}.$${view##*_};; *) suffix=.$$view;; esac; \
	    built=$(VIEWS_BUILT_DIR)/$(TOP)$$suffix; renamed=$(VIEWS_DIR)/$(VIEWS_CELL)$$suffix; \
	    work=$(VIEWS_DIR)/cases/rename/$$name; copy=$$work/$(VIEWS_CELL)$$suffix; \
	    case $$case in *.py) run="$(PYTHON_EXE)";; *) run=tclsh;; esac; \
	    case $$suffix in .gds) check="$(PYTHON_EXE) flow/views_rename_check_gds.py";; *) check="tclsh flow/views_rename_check.tcl";; esac; \
	    rm -rf $$work; mkdir -p $$work; \
	    if [ ! -f $$expect ]; then \
	        echo "FAIL $$name: no $$expect"; failed=$$((failed + 1)); \
	    elif [ ! -f $$renamed ] || [ ! -f $$built ]; then \
	        echo "FAIL $$name: no view $$renamed or $$built to edit"; failed=$$((failed + 1)); \
	    elif ! $$run $$case $$renamed $$copy > $$work/case.log 2>&1; then \
	        echo "FAIL $$name: the case did not apply (log $$work/case.log)"; failed=$$((failed + 1)); \
	    elif $$check $(TOP) $(VIEWS_CELL) $$built $$copy > $$work/check.txt 2>&1; then \
	        echo "FAIL $$name: the check passed a changed view ($$work/check.txt)"; failed=$$((failed + 1)); \
	    elif grep -q -E -f $$expect $$work/check.txt; then \
	        echo "pass $$name: $$(grep -m1 -E -f $$expect $$work/check.txt)"; passed=$$((passed + 1)); \
	    else \
	        grep -E '^FAIL|Error|Traceback' $$work/check.txt | head -5; \
	        echo "FAIL $$name: the check failed, but not as $$expect expects"; failed=$$((failed + 1)); \
	    fi; \
	done; \
	echo "cases: $$passed passed, $$failed failed"; test $$failed -eq 0

# INTEGRATION PIN TABLES
# doc/integration_pins.rst holds the outline and pin tables of the built
# LEF. The check fails when the committed file differs from fresh tables.
# Each case NAME.tcl in tests/cases/integration_pins changes a copy of the
# LEF, and the comparison must fail on it with a line that NAME.expect matches.
INTEGRATION_DIR ?= $(BUILD)/integration
INTEGRATION_LEF ?= $(VIEWS_DIR)/$(VIEWS_CELL).lef
INTEGRATION_PINS = doc/$(VIEWS_CELL:implied_pricer%=integration_pins%).rst
INTEGRATION_CASES = $(sort $(wildcard tests/cases/integration_pins/*.tcl tests/cases/integration_pins/$(OUTLINE)/*.tcl))

.PHONY: integration-pins integration-pins-check integration-pins-cases

integration-pins: $(INTEGRATION_LEF) scripts/lef_pins.tcl
	tclsh scripts/lef_pins.tcl $(INTEGRATION_LEF) $(INTEGRATION_PINS)

integration-pins-check: $(INTEGRATION_LEF) scripts/lef_pins.tcl
	tclsh scripts/lef_pins.tcl $(INTEGRATION_LEF) $(INTEGRATION_DIR)/integration_pins.rst $(INTEGRATION_PINS)

# Each case is compared with the tables of the unchanged LEF, so that it
# fails on its own change whatever the committed file holds
integration-pins-cases: $(INTEGRATION_LEF) scripts/lef_pins.tcl
	@test -n "$(INTEGRATION_CASES)" || { echo "FAIL integration-pins-cases: no cases in tests/cases/integration_pins"; exit 1; }
	@mkdir -p $(INTEGRATION_DIR)/cases
	tclsh scripts/lef_pins.tcl $(INTEGRATION_LEF) $(INTEGRATION_DIR)/cases/reference.rst
	@passed=0; failed=0; \
	for case in $(INTEGRATION_CASES); do \
	    name=$$(basename $$case .tcl); work=$(INTEGRATION_DIR)/cases/$$name; expect=$${case%.tcl}.expect; \
	    rm -f $$work.lef $$work.rst $$work.log; \
	    if [ ! -f $$expect ]; then \
	        echo "FAIL $$name: no $$expect"; failed=$$((failed + 1)); \
	    elif ! tclsh $$case $(INTEGRATION_LEF) $$work.lef > $$work.log 2>&1; then \
	        echo "FAIL $$name: the case did not apply (log $$work.log)"; failed=$$((failed + 1)); \
	    elif tclsh scripts/lef_pins.tcl $$work.lef $$work.rst $(INTEGRATION_DIR)/cases/reference.rst >> $$work.log 2>&1; then \
	        echo "FAIL $$name: the check passed a changed LEF (log $$work.log)"; failed=$$((failed + 1)); \
	    elif grep -q -E -f $$expect $$work.log; then \
	        echo "pass $$name: $$(grep -m1 -E -f $$expect $$work.log)"; passed=$$((passed + 1)); \
	    else \
	        tail -5 $$work.log; echo "FAIL $$name: the check failed, but not as $$expect expects"; failed=$$((failed + 1)); \
	    fi; \
	done; \
	echo "cases: $$passed passed, $$failed failed"; test $$failed -eq 0
