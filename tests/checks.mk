# PROJECT CHECKS
# Targets that sign-off does not measure: a scan shift through every chain of
# the routed netlist, a four-state run of the RTL from reset, the SLVT share
# and the utilization of each quarter. Each check has a bad input in
# tests/cases/ that it must fail, with the line in NAME.expect.
CHECKS_DIR = $(BUILD)/dft
CHECKS_THREADS ?= 3
CHECKS_DATABASE = $(LAYOUT_DIR)/9_final.odb
# Chain order of the routed design, as the clock-tree stage leaves it
CHECKS_CHAINS = $(LAYOUT_DIR)/scan_chains_cts.txt
VERILATOR ?= verilator
YOSYS ?= yosys

.PHONY: checks checks-ci checks-cases scan-flush scan-flush-case scan-flush-gate-case vt-share vt-share-case xcheck xcheck-case \
	utilization-case

# Whole checks on the routed layout, and those that need only the RTL, the
# set-up or the placed design
checks: scan-flush vt-share xcheck checks-cases
checks-ci: xcheck xcheck-case vt-share-case utilization-case
checks-cases: scan-flush-case scan-flush-gate-case vt-share-case xcheck-case utilization-case

# A case passes when its check exits non-zero and prints the expected line
# Arguments: name, command, log, expect file
define expect_failure
	@mkdir -p $(dir $(3))
	@test -f $(4) || { echo "FAIL $(1): no $(4)"; exit 1; }
	@if $(2) > $(3) 2>&1; then \
	    echo "FAIL $(1): the check passed a bad input (log $(3))"; exit 1; \
	elif grep -q -E -f $(4) $(3); then \
	    echo "pass $(1): $$(grep -m1 -E -f $(4) $(3))"; \
	else \
	    tail -5 $(3); echo "FAIL $(1): the check failed, but not as $(4) expects"; exit 1; \
	fi
endef

# SCAN FLUSH
# Cell models from the slow libraries, the routed netlist without physical
# cells, and a bench that shifts a pattern through all 16 chains at once
SCAN_BENCH = tests/scan/scan_flush_tb.sv tb/models/ICGx1_ASAP7_75t_L.v tb/models/fakeram7_128x64.v \
    tb/models/TIEHIx1_ASAP7_75t_L.v tb/models/TIELOx1_ASAP7_75t_L.v
SCAN_VFLAGS = --binary -j $(CHECKS_THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
	--top-module scan_flush_tb
SCAN_CASE = tests/cases/scan_flush/chain_7_skips_a_flop.tcl
# A clock gate before a flop of chain 7 with its test enable tied low in place of scan_en
SCAN_GATE_CASE = tests/cases/scan_flush/chain_7_gate_test_enable_tied_low.tcl

$(CHECKS_DIR)/cells.v: tests/scan/cell_models.tcl $(TECH_FILES)
	@mkdir -p $(@D)
	TMPDIR=/tmp TECH_DIR=$(TECH_DIR) SCAN_CELL_MODELS=$@ $(YOSYS) -q -c tests/scan/cell_models.tcl

$(CHECKS_DIR)/scan/final.v: $(CHECKS_DATABASE) tests/scan/netlist.tcl
	@mkdir -p $(@D)
	SCAN_DATABASE=$< SCAN_NETLIST=$@ $(PNR) -threads 1 -exit tests/scan/netlist.tcl > $(@D)/netlist.log 2>&1 || \
		{ tail -5 $(@D)/netlist.log; exit 1; }

$(CHECKS_DIR)/scan_case/final.v: $(CHECKS_DATABASE) $(CHECKS_CHAINS) tests/scan/netlist.tcl $(SCAN_CASE)
	@mkdir -p $(@D)
	SCAN_DATABASE=$< SCAN_NETLIST=$@ SCAN_CHAINS=$(CHECKS_CHAINS) SCAN_CASE=$(SCAN_CASE) \
		$(PNR) -threads 1 -exit tests/scan/netlist.tcl > $(@D)/netlist.log 2>&1 || \
		{ tail -5 $(@D)/netlist.log; exit 1; }

$(CHECKS_DIR)/scan_gate_case/final.v: $(CHECKS_DATABASE) $(CHECKS_CHAINS) tests/scan/netlist.tcl $(SCAN_GATE_CASE)
	@mkdir -p $(@D)
	SCAN_DATABASE=$< SCAN_NETLIST=$@ SCAN_CHAINS=$(CHECKS_CHAINS) SCAN_CASE=$(SCAN_GATE_CASE) \
		$(PNR) -threads 1 -exit tests/scan/netlist.tcl > $(@D)/netlist.log 2>&1 || \
		{ tail -5 $(@D)/netlist.log; exit 1; }

$(CHECKS_DIR)/%/obj/sim: $(CHECKS_DIR)/%/final.v $(CHECKS_DIR)/cells.v $(SCAN_BENCH)
	$(VERILATOR) $(SCAN_VFLAGS) -Mdir $(@D) -o sim $(SCAN_BENCH) $(CHECKS_DIR)/cells.v $< \
		> $(CHECKS_DIR)/$*/build.log 2>&1 || { grep -m5 %Error $(CHECKS_DIR)/$*/build.log; exit 1; }

scan-flush: $(CHECKS_DIR)/scan/obj/sim $(CHECKS_CHAINS)
	$< +chains=$(CHECKS_CHAINS) > $(CHECKS_DIR)/scan/run.log 2>&1 || { tail -20 $(CHECKS_DIR)/scan/run.log; exit 1; }
	@grep -E '^(chain|PASS)' $(CHECKS_DIR)/scan/run.log

scan-flush-case: $(CHECKS_DIR)/scan_case/obj/sim $(CHECKS_CHAINS)
	$(call expect_failure,scan-flush-case,$< +chains=$(CHECKS_CHAINS),$(CHECKS_DIR)/scan_case/run.log,$(SCAN_CASE:.tcl=.expect))

scan-flush-gate-case: $(CHECKS_DIR)/scan_gate_case/obj/sim $(CHECKS_CHAINS)
	$(call expect_failure,scan-flush-gate-case,$< +chains=$(CHECKS_CHAINS),$(CHECKS_DIR)/scan_gate_case/run.log,$(SCAN_GATE_CASE:.tcl=.expect))

# SLVT SHARE
vt-share: $(CHECKS_DATABASE)
	@mkdir -p $(CHECKS_DIR)
	VT_INPUT=$< VT_REPORT=$(CHECKS_DIR)/vt_share.txt TECH_DIR=$(TECH_DIR) $(PNR) -threads 1 -exit scripts/vt_share.tcl \
		> $(CHECKS_DIR)/vt_share.log 2>&1 || { tail -5 $(CHECKS_DIR)/vt_share.log; exit 1; }
	@grep -E '^(vt_share|PASS)' $(CHECKS_DIR)/vt_share.log

VT_CASE = tests/cases/vt_share/slvt_heavy.def

vt-share-case: $(TECH_FILES)
	$(call expect_failure,vt-share-case,VT_INPUT=$(VT_CASE) VT_REPORT=$(CHECKS_DIR)/vt_case/vt_share.txt \
		TECH_DIR=$(TECH_DIR) $(PNR) -threads 1 -exit scripts/vt_share.tcl,$(CHECKS_DIR)/vt_case/run.log,$(VT_CASE:.def=.expect))

# FOUR-STATE CHECK
# The RTL from unknown registers through the bench's reset sequence, idle
# inputs and a short stimulus. XCHECK_SIM_COMMAND (the simulator's command
# with a file list as its argument) comes from tools/tools.mk.
XCHECK_BENCH = $(RTL) tb/models/ICGx1_ASAP7_75t_L.v tb/models/fakeram7_128x64.v tb/models/TIEHIx1_ASAP7_75t_L.v \
    tb/models/TIELOx1_ASAP7_75t_L.v tests/xcheck/xcheck_tb.sv
XCHECK_CASE = tests/cases/xcheck/out_arbiter_valid_without_reset.patch

xcheck: $(XCHECK_BENCH)
	@test -n '$(call XCHECK_SIM_COMMAND,x)' || { echo "FAIL xcheck: XCHECK_SIM_COMMAND is not set"; exit 1; }
	@mkdir -p $(CHECKS_DIR)/xcheck
	@printf '%s\n' $(XCHECK_BENCH) > $(CHECKS_DIR)/xcheck/files.f
	$(call XCHECK_SIM_COMMAND,$(CHECKS_DIR)/xcheck/files.f) > $(CHECKS_DIR)/xcheck/run.log 2>&1 || \
		{ grep -E '^FAIL' $(CHECKS_DIR)/xcheck/run.log || tail -10 $(CHECKS_DIR)/xcheck/run.log; exit 1; }
	@grep -E '^PASS' $(CHECKS_DIR)/xcheck/run.log

# The case is a patch to a copy of the RTL
xcheck-case: $(XCHECK_BENCH) $(XCHECK_CASE)
	@test -n '$(call XCHECK_SIM_COMMAND,x)' || { echo "FAIL xcheck-case: XCHECK_SIM_COMMAND is not set"; exit 1; }
	@rm -rf $(CHECKS_DIR)/xcheck_case
	@mkdir -p $(CHECKS_DIR)/xcheck_case
	@cp -r rtl $(CHECKS_DIR)/xcheck_case/
	patch -s -p1 -d $(CHECKS_DIR)/xcheck_case < $(XCHECK_CASE)
	@printf '%s\n' $(addprefix $(CHECKS_DIR)/xcheck_case/,$(RTL)) $(filter-out $(RTL),$(XCHECK_BENCH)) \
		> $(CHECKS_DIR)/xcheck_case/files.f
	$(call expect_failure,xcheck-case,$(call XCHECK_SIM_COMMAND,$(CHECKS_DIR)/xcheck_case/files.f),$(CHECKS_DIR)/xcheck_case/run.log,$(XCHECK_CASE:.patch=.expect))

# UTILIZATION BY QUARTER
# The floorplan check holds each quarter of the placed design to its limit;
# the L's case moves the elbow's cells into the west arm of a copy, the
# rectangle's the south-west quarter's cells into the north-west one
UTILIZATION_CASE_l = tests/cases/utilization/west_arm_crowded.tcl
UTILIZATION_CASE_rectangle = tests/cases/utilization/rectangle/north_west_crowded.tcl
UTILIZATION_CASE = $(UTILIZATION_CASE_$(OUTLINE))
UTILIZATION_CASE_DB = $(CHECKS_DIR)/utilization_case/$(notdir $(UTILIZATION_CASE:.tcl=.odb))

$(UTILIZATION_CASE_DB): $(LAYOUT_DIR)/5_place.odb $(UTILIZATION_CASE) tests/utilization/apply_case.tcl
	@mkdir -p $(@D)
	CASE_DATABASE=$< CASE_SCRIPT=$(UTILIZATION_CASE) CASE_OUTPUT=$@ $(PNR) -threads 1 -exit tests/utilization/apply_case.tcl \
		> $(@D)/apply.log 2>&1 || { tail -5 $(@D)/apply.log; exit 1; }

# The case edits the placed database, so the check reads placement's chain order
utilization-case: $(UTILIZATION_CASE_DB) $(LAYOUT_DIR)/reports/utilization_start.txt $(LAYOUT_DIR)/scan_chains.txt
	$(call expect_failure,utilization-case,TECH_DIR=$(TECH_DIR) NETLIST=$(NETLIST) SDC_FUNC=$(SDC_FUNC) \
		LAYOUT_DIR=$(CHECKS_DIR)/utilization_case LAYOUT_THREADS=1 CHECK_INPUT=$(UTILIZATION_CASE_DB) \
		CHECK_CHAINS=$(LAYOUT_DIR)/scan_chains.txt CHECK_UTILIZATION_START=$(LAYOUT_DIR)/reports/utilization_start.txt \
		$(PNR) -exit scripts/check_floorplan.tcl,$(CHECKS_DIR)/utilization_case/run.log,$(UTILIZATION_CASE:.tcl=.expect))

# STAGE MARGINS
# Each stage of the run against flow/margins.tcl, the schedule that the
# stage scripts repair to. Each case in tests/cases/stage_margins is a report
# set, with a margins.tcl of its own where the schedule is the fault, and
# must fail with the line in NAME.expect.
STAGE_MARGINS_DIR = $(BUILD)/stage_margins
STAGE_MARGINS_CASES = $(sort $(patsubst %/,%,$(wildcard tests/cases/stage_margins/*/)))

.PHONY: stage-margins stage-margins-cases

stage-margins: $(LAYOUT_DIR)/8_route.odb
	tclsh scripts/stage_margins.tcl flow/margins.tcl $(LAYOUT_DIR)/reports

stage-margins-cases:
	@test -n "$(STAGE_MARGINS_CASES)" || { echo "FAIL stage-margins-cases: no cases in tests/cases/stage_margins"; exit 1; }
	@mkdir -p $(STAGE_MARGINS_DIR)
	@passed=0; failed=0; \
	for case in $(STAGE_MARGINS_CASES); do \
	    name=$$(basename $$case); log=$(STAGE_MARGINS_DIR)/$$name.log; margins=flow/margins.tcl; \
	    if [ -f $$case/margins.tcl ]; then margins=$$case/margins.tcl; fi; \
	    if [ ! -f $$case.expect ]; then \
	        echo "FAIL $$name: no $$case.expect"; failed=$$((failed + 1)); \
	    elif tclsh scripts/stage_margins.tcl $$margins $$case > $$log 2>&1; then \
	        echo "FAIL $$name: the check passed a bad report set (log $$log)"; failed=$$((failed + 1)); \
	    elif grep -q -E -f $$case.expect $$log; then \
	        echo "pass $$name: $$(grep -m1 -E -f $$case.expect $$log)"; passed=$$((passed + 1)); \
	    else \
	        echo "FAIL $$name: the check failed, but not as $$name.expect says (log $$log)"; failed=$$((failed + 1)); \
	    fi; \
	done; \
	echo "cases: $$passed passed, $$failed failed"; test $$failed -eq 0

# SPARE CELLS
# The floorplan check also holds the spares to the plan's count of each
# kind and to 25 um from every cell, and the metal revision's tie pairs to
# their place and to the RTL's VALUE. Each case of tests/cases/spare_cells
# edits a copy of the placed database and must fail the check with the line
# of its .expect file: those of tests/cases/spare_cells hold for either
# outline, those of its folder for the cell's outline only.
SPARE_CASES = $(sort $(wildcard tests/cases/spare_cells/*.tcl)) \
	$(sort $(wildcard tests/cases/spare_cells/$(OUTLINE)/*.tcl))
SPARE_CASES_DIR = $(CHECKS_DIR)/spare_cells

.PHONY: spare-cells-cases

spare-cells-cases: $(LAYOUT_DIR)/5_place.odb $(LAYOUT_DIR)/scan_chains.txt $(LAYOUT_DIR)/reports/utilization_start.txt \
		scripts/check_floorplan.tcl rtl/ahb_regs.v tests/utilization/apply_case.tcl
	@test -n "$(SPARE_CASES)" || { echo "FAIL spare-cells-cases: no cases in tests/cases/spare_cells"; exit 1; }
	@mkdir -p $(SPARE_CASES_DIR)
	@passed=0; failed=0; \
	for case in $(SPARE_CASES); do \
	    name=$$(basename $$case .tcl); work=$(SPARE_CASES_DIR)/$$name; expect=$${case%.tcl}.expect; \
	    rm -rf $$work $$work.odb $$work.log; \
	    if [ ! -f $$expect ]; then \
	        echo "FAIL $$name: no $$expect"; failed=$$((failed + 1)); \
	    elif ! CASE_DATABASE=$(LAYOUT_DIR)/5_place.odb CASE_SCRIPT=$$case CASE_OUTPUT=$$work.odb \
	            $(PNR) -threads 1 -exit tests/utilization/apply_case.tcl > $$work.log 2>&1; then \
	        echo "FAIL $$name: the case did not apply (log $$work.log)"; failed=$$((failed + 1)); \
	    elif TECH_DIR=$(TECH_DIR) NETLIST=$(NETLIST) SDC_FUNC=$(SDC_FUNC) LAYOUT_DIR=$$work LAYOUT_THREADS=1 \
	            CHECK_INPUT=$$work.odb CHECK_CHAINS=$(LAYOUT_DIR)/scan_chains.txt \
	            CHECK_UTILIZATION_START=$(LAYOUT_DIR)/reports/utilization_start.txt \
	            $(PNR) -exit scripts/check_floorplan.tcl >> $$work.log 2>&1; then \
	        echo "FAIL $$name: the check passed a bad placement (log $$work.log)"; failed=$$((failed + 1)); \
	    elif grep -q -E -f $$expect $$work.log; then \
	        echo "pass $$name: $$(grep -m1 -E -f $$expect $$work.log)"; passed=$$((passed + 1)); \
	    else \
	        tail -5 $$work.log; echo "FAIL $$name: the check failed, but not as $$expect expects"; failed=$$((failed + 1)); \
	    fi; \
	    rm -f $$work.odb; \
	done; \
	echo "cases: $$passed passed, $$failed failed"; test $$failed -eq 0
