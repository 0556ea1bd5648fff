# POWER AND AREA
# Measurements of a routed build: power by class and unit from a sign-off
# report, cells and area added after synthesis by stage and cause,
# registers by clock gating under the workload's activity, and setup slack
# by unit at the slow corner. POWER_AREA_BUILD is the build folder (synth,
# tech, layout with its logs) and POWER_AREA_SIGNOFF the sign-off's output
# folder for the same layout (report.json, power, activity, layout,
# parasitics). Each script has bad inputs in tests/cases/power_area that it
# must fail, with the line in NAME.expect.
TOP ?= implied_pricer
BUILD ?= build
PNR ?= laypnr
OPENROAD ?= openroad
SDC_FUNC ?= constraints/implied_pricer_func.sdc
POWER_AREA_BUILD ?= $(BUILD)
POWER_AREA_SIGNOFF ?= $(POWER_AREA_BUILD)/signoff/base
POWER_AREA_DIR ?= $(BUILD)/power_area
POWER_AREA_THREADS ?= 4
POWER_AREA_TECH = $(POWER_AREA_BUILD)/tech
POWER_AREA_LAYOUT = $(POWER_AREA_BUILD)/layout
POWER_AREA_NETLIST = $(POWER_AREA_BUILD)/synth/$(TOP).v
POWER_AREA_CASES = tests/cases/power_area

.PHONY: power-area power-by-class cells-by-cause register-gating slack-by-unit power-area-cases \
	power-by-class-cases cells-by-cause-cases register-gating-cases slack-by-unit-cases

power-area: power-by-class cells-by-cause register-gating slack-by-unit

# Arguments: name, command, log; the report's summary line is printed
define power_area_run
	@mkdir -p $(POWER_AREA_DIR)
	@$(2) > $(3) 2>&1 || { grep -E '^Error' $(3) || tail -5 $(3); echo "FAIL $(1) (log $(3))"; exit 1; }
	@grep -E '^$(1):' $(3)
endef

# A case passes when its script exits non-zero and prints the line of its
# .expect file. The shell sets name, log, expect and status (passed or
# failed) before it, and counts passed and failed.
POWER_AREA_VERDICT = \
	if [ ! -f $$expect ]; then \
	    echo "FAIL $$name: no $$expect"; failed=$$((failed + 1)); \
	elif [ $$status = passed ]; then \
	    echo "FAIL $$name: the script passed a bad input (log $$log)"; failed=$$((failed + 1)); \
	elif grep -q -E -f $$expect $$log; then \
	    echo "pass $$name: $$(grep -m1 -E -f $$expect $$log)"; passed=$$((passed + 1)); \
	else \
	    tail -5 $$log; echo "FAIL $$name: the script failed, but not as $$(basename $$expect) expects"; \
	    failed=$$((failed + 1)); \
	fi

# POWER BY CLASS
# Runs the sign-off's power session again to split the registers' power,
# which takes about ten minutes
POWER_BY_CLASS_COMMAND = POWER_SIGNOFF_DIR=$(1) POWER_REPORT=$(2) \
	$(OPENROAD) -no_splash -no_init -threads $(POWER_AREA_THREADS) -exit scripts/power_by_class.tcl

power-by-class:
	$(call power_area_run,power_by_class,$(call POWER_BY_CLASS_COMMAND,$(POWER_AREA_SIGNOFF),$(POWER_AREA_DIR)/power_by_class.txt),$(POWER_AREA_DIR)/power_by_class.log)

# Each case NAME.FILE stands in for FILE (report.json or instances.tsv) in
# a folder that links the sign-off's other inputs
POWER_CASES = $(sort $(wildcard $(POWER_AREA_CASES)/power_*.report.json $(POWER_AREA_CASES)/power_*.instances.tsv))
POWER_CASE_INPUTS = report.json power/instances.tsv power/power.tcl power/ports.sdc activity/activity.tcl

power-by-class-cases:
	@test -n "$(POWER_CASES)" || { echo "FAIL power-by-class-cases: no cases in $(POWER_AREA_CASES)"; exit 1; }
	@passed=0; failed=0; \
	for case in $(POWER_CASES); do \
	    name=$$(basename $$case); name=$${name%%.*}; file=$$(basename $$case | cut -d. -f2-); \
	    folder=$(POWER_AREA_DIR)/cases/$$name; log=$$folder.log; expect=$(POWER_AREA_CASES)/$$name.expect; \
	    rm -rf $$folder; mkdir -p $$folder/power $$folder/activity; \
	    for input in $(POWER_CASE_INPUTS); do ln -s $(abspath $(POWER_AREA_SIGNOFF))/$$input $$folder/$$input; done; \
	    target=$$(cd $$folder && find . -name $$file -printf '%P\n'); \
	    if [ -z "$$target" ]; then echo "FAIL $$name: $$file is no input of the script"; failed=$$((failed + 1)); continue; fi; \
	    rm $$folder/$$target; cp $$case $$folder/$$target; \
	    if $(call POWER_BY_CLASS_COMMAND,$$folder,$$folder.txt) > $$log 2>&1; then status=passed; else status=failed; fi; \
	    $(POWER_AREA_VERDICT); \
	done; \
	echo "power-by-class cases: $$passed passed, $$failed failed"; test $$failed -eq 0

# CELLS BY CAUSE
# Each case NAME.tcl edits the instance lists after they are read
CELLS_BY_CAUSE_COMMAND = TECH_DIR=$(POWER_AREA_TECH) CELLS_NETLIST=$(POWER_AREA_NETLIST) \
	CELLS_LAYOUT_DIR=$(POWER_AREA_LAYOUT) CELLS_LOG_DIR=$(POWER_AREA_LAYOUT)/logs CELLS_REPORT=$(1) CELLS_CASE=$(2) \
	$(PNR) -threads 1 -exit scripts/cells_by_cause.tcl
CELLS_CASES = $(sort $(wildcard $(POWER_AREA_CASES)/cells_*.tcl))

cells-by-cause:
	$(call power_area_run,cells_by_cause,$(call CELLS_BY_CAUSE_COMMAND,$(POWER_AREA_DIR)/cells_by_cause.txt,),$(POWER_AREA_DIR)/cells_by_cause.log)

cells-by-cause-cases:
	@test -n "$(CELLS_CASES)" || { echo "FAIL cells-by-cause-cases: no cases in $(POWER_AREA_CASES)"; exit 1; }
	@mkdir -p $(POWER_AREA_DIR)/cases
	@passed=0; failed=0; \
	for case in $(CELLS_CASES); do \
	    name=$$(basename $$case .tcl); log=$(POWER_AREA_DIR)/cases/$$name.log; expect=$${case%.tcl}.expect; \
	    if $(call CELLS_BY_CAUSE_COMMAND,$(POWER_AREA_DIR)/cases/$$name.txt,$$case) > $$log 2>&1; then \
	        status=passed; else status=failed; fi; \
	    $(POWER_AREA_VERDICT); \
	done; \
	echo "cells-by-cause cases: $$passed passed, $$failed failed"; test $$failed -eq 0

# REGISTERS BY CLOCK GATING
# On the sign-off's final database, whose netlist the workload ran, with
# synthesis's register record; a case NAME.activity.tcl or
# NAME.registers.txt stands in for the activity file or the record
REGISTER_GATING_COMMAND = GATING_DATABASE=$(POWER_AREA_SIGNOFF)/layout/final.odb GATING_ACTIVITY=$(1) \
	GATING_RECORD=$(2) GATING_REPORT=$(3) \
	$(OPENROAD) -no_splash -no_init -threads $(POWER_AREA_THREADS) -exit scripts/register_gating.tcl
GATING_ACTIVITY = $(POWER_AREA_SIGNOFF)/activity/activity.tcl
GATING_RECORD = $(POWER_AREA_BUILD)/synth/registers.txt
GATING_CASES = $(sort $(wildcard $(POWER_AREA_CASES)/gating_*.activity.tcl $(POWER_AREA_CASES)/gating_*.registers.txt))

register-gating:
	$(call power_area_run,register_gating,$(call REGISTER_GATING_COMMAND,$(GATING_ACTIVITY),$(GATING_RECORD),$(POWER_AREA_DIR)/register_gating.txt),$(POWER_AREA_DIR)/register_gating.log)

register-gating-cases:
	@test -n "$(GATING_CASES)" || { echo "FAIL register-gating-cases: no cases in $(POWER_AREA_CASES)"; exit 1; }
	@mkdir -p $(POWER_AREA_DIR)/cases
	@passed=0; failed=0; \
	for case in $(GATING_CASES); do \
	    name=$$(basename $$case); name=$${name%%.*}; log=$(POWER_AREA_DIR)/cases/$$name.log; \
	    expect=$(POWER_AREA_CASES)/$$name.expect; activity=$(GATING_ACTIVITY); record=$(GATING_RECORD); \
	    case $$case in *.activity.tcl) activity=$$case;; *.registers.txt) record=$$case;; esac; \
	    if $(call REGISTER_GATING_COMMAND,$$activity,$$record,$(POWER_AREA_DIR)/cases/$$name.txt) > $$log 2>&1; then \
	        status=passed; else status=failed; fi; \
	    $(POWER_AREA_VERDICT); \
	done; \
	echo "register-gating cases: $$passed passed, $$failed failed"; test $$failed -eq 0

# SLACK BY UNIT
# The routed database with the detailed-route stage's extraction; a case
# NAME.spef or NAME.sdc stands in for the extraction or the constraints
SLACK_BY_UNIT_COMMAND = TECH_DIR=$(POWER_AREA_TECH) SLACK_DATABASE=$(POWER_AREA_LAYOUT)/8_route.odb SLACK_SPEF=$(1) \
	SLACK_SDC=$(2) SLACK_REPORT=$(3) SLACK_THREADS=$(POWER_AREA_THREADS) $(PNR) -exit scripts/slack_by_unit.tcl
SLACK_SPEF = $(POWER_AREA_LAYOUT)/8_route.spef
SLACK_SPEF_CASES = $(sort $(wildcard $(POWER_AREA_CASES)/slack_*.spef))
SLACK_SDC_CASES = $(sort $(wildcard $(POWER_AREA_CASES)/slack_*.sdc))

slack-by-unit:
	$(call power_area_run,slack_by_unit,$(call SLACK_BY_UNIT_COMMAND,$(SLACK_SPEF),$(SDC_FUNC),$(POWER_AREA_DIR)/slack_by_unit.txt),$(POWER_AREA_DIR)/slack_by_unit.log)

slack-by-unit-cases:
	@test -n "$(SLACK_SPEF_CASES)" -a -n "$(SLACK_SDC_CASES)" || { echo "FAIL slack-by-unit-cases: no cases in $(POWER_AREA_CASES)"; exit 1; }
	@mkdir -p $(POWER_AREA_DIR)/cases
	@passed=0; failed=0; \
	for case in $(SLACK_SPEF_CASES) $(SLACK_SDC_CASES); do \
	    name=$$(basename $$case); name=$${name%.*}; log=$(POWER_AREA_DIR)/cases/$$name.log; \
	    expect=$(POWER_AREA_CASES)/$$name.expect; spef=$(SLACK_SPEF); sdc=$(SDC_FUNC); \
	    case $$case in *.spef) spef=$$case;; *.sdc) sdc=$$case;; esac; \
	    if $(call SLACK_BY_UNIT_COMMAND,$$spef,$$sdc,$(POWER_AREA_DIR)/cases/$$name.txt) > $$log 2>&1; then \
	        status=passed; else status=failed; fi; \
	    $(POWER_AREA_VERDICT); \
	done; \
	echo "slack-by-unit cases: $$passed passed, $$failed failed"; test $$failed -eq 0

power-area-cases: power-by-class-cases cells-by-cause-cases register-gating-cases slack-by-unit-cases
