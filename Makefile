TOP = implied_pricer

# CELL
# The L block by default; CELL=implied_pricer_rect builds the rectangular
# derivative from the same sources and stage scripts in its own folder
CELL ?= implied_pricer
include flow/cells/$(CELL).mk
# The outline (l or rectangle) from the layout settings picks the cell's
# own check cases; the locked limits that its configuration includes give
# the floorplan check the rectangle's die area goal
OUTLINE := $(shell sed -n 's/^set outline \([a-z]*\) *$$/\1/p' $(LAYOUT_SETTINGS))
ifeq ($(filter l rectangle,$(OUTLINE)),)
$(error $(LAYOUT_SETTINGS) sets no outline l or rectangle)
endif
SIGNOFF_LIMITS := $(shell sed -n 's/^include *= *"\(.*\)" *$$/\1/p' $(SIGNOFF_CONFIG))
export RTL_DEFINES LAYOUT_SETTINGS SIGNOFF_LIMITS
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7

RTL = $(sort $(wildcard rtl/*.v))
SDC_FUNC = constraints/implied_pricer_func.sdc
SDC_SHIFT = constraints/implied_pricer_shift.sdc

TECH_DIR = $(BUILD)/tech
SYNTH_DIR = $(BUILD)/synth
NETLIST = $(SYNTH_DIR)/$(TOP).v
EQUIV_DIR = $(BUILD)/equiv
EARLY_DIR = $(BUILD)/early
TEST_DIR = $(BUILD)/test
STAMPS = $(BUILD)/stamps
TECH_STAMP = $(STAMPS)/tech.md5
NETLIST_STAMP = $(STAMPS)/synth.md5
OPENROAD = openroad

.DEFAULT_GOAL := all

include tools/tools.mk

# Layout stages, where present
ifneq ($(wildcard flow/layout.mk),)
include flow/layout.mk
include flow/route.mk
include flow/views.mk
LAYOUT_TARGETS = layout equiv-placed layout-picture route views
LAYOUT_CI_TARGETS = layout equiv-placed utilization-case spare-cells-cases layout-check-cases
endif

.PHONY: all tech synth counts early equiv equiv-placed equiv-placed-cases test tech-check tech-cases unit function ci clean FORCE
.DELETE_ON_ERROR:

all: tech synth counts early equiv $(LAYOUT_TARGETS)

ci: test function synth counts early $(LAYOUT_CI_TARGETS)

# THE DERIVATIVE
# The L's build, views, CI and sign-off take the rectangular derivative along,
# built by the same targets in its own folder. CI runs its bench and takes its
# flow through placement, with the floorplan check, the early sign-off and the
# equivalence of its netlist, whose ID differs from the L's.
DERIVATIVE = implied_pricer_rect
DERIVATIVE_CI_TARGETS = function-bench synth early equiv $(LAYOUT_CI_TARGETS)

.PHONY: derivative-all derivative-views derivative-ci function-bench

ifeq ($(CELL),implied_pricer)
all: derivative-all
views: derivative-views
ci: derivative-ci
endif

derivative-all:
	$(MAKE) --no-print-directory CELL=$(DERIVATIVE) all

derivative-views:
	$(MAKE) --no-print-directory CELL=$(DERIVATIVE) views

derivative-ci:
	$(MAKE) --no-print-directory CELL=$(DERIVATIVE) $(DERIVATIVE_CI_TARGETS)

# CONTENT STAMPS
# A stage's stamp holds its command and the md5 of its inputs. The stamp is rewritten, and so the
# stage redone, only when that content changes, whatever the files' dates.
define content_stamp
	@mkdir -p $(@D)
	@{ echo '$(1)'; md5sum $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# TECHNOLOGY SET-UP
TECH_COMMAND = tclsh flow/tech/generate.tcl $(PLATFORM_DIR) $(TECH_DIR)
TECH_INPUTS = flow/tech/generate.tcl $(PLATFORM_DIR)/config.mk $(PLATFORM_DIR)/setRC.tcl \
              $(PLATFORM_DIR)/openRoad/make_tracks.tcl $(PLATFORM_DIR)/rcx_patterns.rules \
              $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
TECH_FILES = $(TECH_DIR)/tech.tcl $(TECH_DIR)/rc.tcl $(TECH_DIR)/tracks.tcl $(TECH_DIR)/layers.tcl

$(STAMPS)/tech.md5: FORCE
	$(call content_stamp,$(TECH_COMMAND),$(TECH_INPUTS))

$(TECH_FILES) &: $(STAMPS)/tech.md5
	$(TECH_COMMAND)

tech: $(TECH_FILES)

# SYNTHESIS
SYNTH_INPUTS = $(RTL) $(SDC_FUNC) $(TECH_DIR)/tech.tcl $(TECH_DIR)/rc.tcl $(SYNTH_TOOL_INPUTS)

$(STAMPS)/synth.md5: $(TECH_FILES) FORCE
	$(call content_stamp,$(SYNTH_COMMAND) defines: $(RTL_DEFINES),$(SYNTH_INPUTS))

$(NETLIST): $(STAMPS)/synth.md5
	@rm -rf $(SYNTH_DIR)/stages
	@mkdir -p $(SYNTH_DIR)
	$(SYNTH_COMMAND) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-04[0-2]' $(SYNTH_DIR)/synth.log

synth: $(NETLIST)

# CELLS BY UNIT
COUNTS_COMMAND = tclsh flow/unit_counts.tcl $(TECH_DIR) $(NETLIST) $(SYNTH_DIR)/unit_counts.txt

$(STAMPS)/counts.md5: $(NETLIST) FORCE
	$(call content_stamp,$(COUNTS_COMMAND),flow/unit_counts.tcl $(NETLIST) $(TECH_DIR)/tech.tcl)

$(SYNTH_DIR)/unit_counts.txt: $(STAMPS)/counts.md5
	$(COUNTS_COMMAND)

# Walker control by function
WALKER_PARTS_COMMAND = tclsh flow/walker_parts.tcl $(TECH_DIR) $(NETLIST) $(SYNTH_DIR)/walker_parts.txt

$(STAMPS)/walker_parts.md5: $(NETLIST) FORCE
	$(call content_stamp,$(WALKER_PARTS_COMMAND),flow/walker_parts.tcl $(NETLIST) $(TECH_DIR)/tech.tcl)

$(SYNTH_DIR)/walker_parts.txt: $(STAMPS)/walker_parts.md5
	$(WALKER_PARTS_COMMAND)

counts: $(SYNTH_DIR)/unit_counts.txt $(SYNTH_DIR)/walker_parts.txt

# EARLY SIGN-OFF
# Constraints, their exceptions and the taps in every mode and corner, on the placed DEF
EARLY_LAYOUT = $(BUILD)/layout/5_place.def
EARLY_COMMAND = signoff run $(SIGNOFF_CONFIG) --early $(EARLY_LAYOUT) --out $(EARLY_DIR)
EARLY_INPUTS = $(SIGNOFF_CONFIG) $(wildcard signoff/*.toml) $(wildcard design.json) $(SDC_FUNC) $(SDC_SHIFT) \
               $(EARLY_LAYOUT)

$(STAMPS)/early.md5: $(EARLY_LAYOUT) FORCE
	$(call content_stamp,$(EARLY_COMMAND),$(EARLY_INPUTS))

$(BUILD)/early.log: $(STAMPS)/early.md5
	@mkdir -p $(@D)
	$(EARLY_COMMAND) > $@.new 2>&1 || { tail -30 $@.new; exit 1; }
	@tail -3 $@.new
	@mv $@.new $@

early: $(BUILD)/early.log

# EQUIVALENCE
$(STAMPS)/equiv.md5: $(NETLIST) FORCE
	$(call content_stamp,$(EQUIV_COMMAND) defines: $(RTL_DEFINES),$(RTL) $(NETLIST) $(TECH_DIR)/tech.tcl $(EQUIV_TOOL_INPUTS))

$(BUILD)/equiv.log: $(STAMPS)/equiv.md5
	$(EQUIV_COMMAND) > $@.new 2>&1 || { tail -30 $@.new; exit 1; }
	@tail -3 $@.new
	@mv $@.new $@

equiv: $(BUILD)/equiv.log

# EQUIVALENCE OF THE PLACED NETLIST
# The netlist of the last database that CI builds, written from a copy of it and proved equal to the
# RTL; a case that edits a copy of that netlist must fail the proof
EQUIV_PLACED_DIR = $(BUILD)/equiv-placed
EQUIV_PLACED_LOG = $(BUILD)/equiv_placed.log
PLACED_NETLIST = $(EQUIV_PLACED_DIR)/$(TOP)_placed.v
PLACED_NETLIST_SCRIPT = flow/placed_netlist.tcl
PLACED_NETLIST_COMMAND = TECH_DIR=$(TECH_DIR) PLACED_DB=$(EQUIV_PLACED_DIR)/5_place.odb \
	PLACED_NETLIST=$(PLACED_NETLIST) $(PNR) -exit $(PLACED_NETLIST_SCRIPT)

$(STAMPS)/placed_netlist.md5: $(LAYOUT_DIR)/5_place.odb FORCE
	$(call content_stamp,$(PLACED_NETLIST_COMMAND),$(PLACED_NETLIST_SCRIPT) $(LAYOUT_DIR)/5_place.odb $(TECH_DIR)/tech.tcl)

$(PLACED_NETLIST): $(STAMPS)/placed_netlist.md5
	@mkdir -p $(EQUIV_PLACED_DIR)
	cp $(LAYOUT_DIR)/5_place.odb $(EQUIV_PLACED_DIR)/5_place.odb
	$(PLACED_NETLIST_COMMAND) > $(EQUIV_PLACED_DIR)/placed_netlist.log 2>&1 || \
		{ tail -20 $(EQUIV_PLACED_DIR)/placed_netlist.log; exit 1; }

$(STAMPS)/equiv_placed.md5: $(PLACED_NETLIST) $(NETLIST) FORCE
	$(call content_stamp,$(EQUIV_PLACED_COMMAND),$(RTL) $(PLACED_NETLIST) $(NETLIST) $(TECH_DIR)/tech.tcl $(EQUIV_PLACED_TOOL_INPUTS))

$(EQUIV_PLACED_LOG): $(STAMPS)/equiv_placed.md5
	$(EQUIV_PLACED_COMMAND) > $@.new 2>&1 || { tail -30 $@.new; exit 1; }
	@tail -3 $@.new
	@mv $@.new $@

equiv-placed: $(EQUIV_PLACED_LOG)

equiv-placed-cases: $(PLACED_NETLIST)
	$(EQUIV_CASES_COMMAND)

# TESTS
# The set-up's own check passes on the generated set-up, and fails on each loosened case of
# tests/cases/tech_setup: RULE.FILE.tcl is appended to FILE.tcl of a copy and must fail RULE.
TECH_CASES = $(sort $(wildcard tests/cases/tech_setup/*.tcl))

test: tech-check tech-cases unit xcheck xcheck-case vt-share-case stage-margins-cases

# Unit benches of the RTL, one seed each
UNIT_SEEDS = 1

unit:
	$(MAKE) -C tests/unit BUILD=$(abspath $(BUILD))/unit SEEDS="$(UNIT_SEEDS)"

# FUNCTION SIGN-OFF
# The locked limits, design.json, every run of the top-level bench, its coverage and mutants
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

function-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/function-bench

tech-check: $(TECH_FILES)
	tclsh flow/tech/check.tcl $(PLATFORM_DIR) $(TECH_DIR)

tech-cases: $(TECH_FILES)
	@test -n "$(TECH_CASES)" || { echo "no cases in tests/cases/tech_setup"; exit 1; }
	@passed=0; failed=0; \
	for case in $(TECH_CASES); do \
	    name=$$(basename $$case .tcl); rule=$${name%%.*}; file=$${name#*.}.tcl; \
	    copy=$(TEST_DIR)/tech_setup/$$name; \
	    rm -rf $$copy; mkdir -p $$copy; cp $(TECH_FILES) $$copy/; cat $$case >> $$copy/$$file; \
	    if tclsh flow/tech/check.tcl $(PLATFORM_DIR) $$copy > $$copy/check.txt 2>&1; then \
	        echo "FAIL $$name: the check passed a loosened set-up"; failed=$$((failed + 1)); \
	    elif grep -q "^FAIL $$rule:" $$copy/check.txt; then \
	        echo "pass $$name: $$(grep -m1 "^FAIL $$rule:" $$copy/check.txt)"; passed=$$((passed + 1)); \
	    else \
	        echo "FAIL $$name: the check failed, but not on $$rule"; failed=$$((failed + 1)); \
	    fi; \
	done; \
	echo "cases: $$passed passed, $$failed failed"; test $$failed -eq 0

clean:
	rm -rf $(TECH_DIR) $(SYNTH_DIR) $(EQUIV_DIR) $(BUILD)/equiv.log $(EQUIV_PLACED_DIR) $(EQUIV_PLACED_LOG) $(BUILD)/early.log $(EARLY_DIR) $(TEST_DIR) $(STAMPS)

# Project checks that sign-off does not make
include tests/checks.mk
include tests/revision_checks.mk

# ECO SOURCES
# The released RTL, bench and unit benches stay as they are. An ECO's
# patches in eco/ are applied to a copy in $(ECO_SRC), which the ECO's
# synthesis, benches and sign-off configuration read. ECO_NEW_RTL names the
# files that the patches add. With no patch in eco/, make eco-src stops.
ECO_DIR = $(BUILD)/eco
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_COPIED = $(RTL) $(sort $(wildcard tb/*.sv tb/models/*.v tests/unit/*))
ECO_NEW_RTL =
ECO_RTL = $(sort $(RTL:rtl/%=$(ECO_SRC)/rtl/%) $(addprefix $(ECO_SRC)/rtl/,$(ECO_NEW_RTL)))
ECO_SRC_STAMP = $(ECO_SRC)/patched.md5
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_NETLIST = $(ECO_SYNTH_DIR)/$(TOP).v

.PHONY: eco-src eco-synth

$(STAMPS)/eco_src.md5: FORCE
	$(call content_stamp,patch -p1,$(ECO_PATCHES) $(ECO_COPIED))

$(ECO_SRC_STAMP): $(STAMPS)/eco_src.md5
	@test -n "$(ECO_PATCHES)" || { echo "FAIL eco-src: no ECO patch in eco/"; exit 1; }
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	cp --parents -r $(ECO_COPIED) $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	    patch -s -p1 -d $(ECO_SRC) < $$patch || { echo "FAIL eco-src: $$patch does not apply"; exit 1; }; \
	done
	@for file in $(ECO_RTL); do test -f $$file || { echo "FAIL eco-src: no $$file"; exit 1; }; done
	cp $< $@

$(ECO_RTL): $(ECO_SRC_STAMP)

eco-src: $(ECO_SRC_STAMP)

# The patched RTL through the release's synthesis script
$(STAMPS)/eco_synth.md5: $(ECO_SRC_STAMP) $(TECH_FILES) FORCE
	$(call content_stamp,$(ECO_SYNTH_COMMAND),$(ECO_RTL) $(SDC_FUNC) $(TECH_DIR)/tech.tcl $(TECH_DIR)/rc.tcl $(SYNTH_TOOL_INPUTS))

$(ECO_NETLIST): $(STAMPS)/eco_synth.md5
	@rm -rf $(ECO_SYNTH_DIR)/stages
	@mkdir -p $(ECO_SYNTH_DIR)
	$(ECO_SYNTH_COMMAND) > $(ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-04[0-2]' $(ECO_SYNTH_DIR)/synth.log

eco-synth: $(ECO_NETLIST)

# ECO STAGES, VIEWS AND CHECKS
ifneq ($(wildcard flow/eco.mk),)
include flow/eco.mk
endif
include tests/eco_checks.mk
include flow/eco_views.mk
include tests/spare_table_checks.mk
include tests/power_area_checks.mk

# WHOLE SIGN-OFF
# From a clean checkout: every build to GDS and the views, then the sign-off
# command over every group beside the project's own checks on the routed
# layout. All parts run even when one fails; the target fails if any did.
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_THREADS ?= 8
SIGNOFF_FLAGS ?=
OWN_CHECKS = $(CELL_CHECKS) checks rc-correlation rc-correlation-cases equiv-placed-cases stage-margins stage-margins-cases \
    integration-pins-check integration-pins-cases views-check-lef-cases clock-lead clock-lead-cases \
    spare-table-check spare-table-cases revision-turn unit route-check-cases clock-slew clock-slew-case
# The power and area reports read the sign-off's own power, activity and
# layout, so they run once it has ended, on its report folder
AFTER_SIGNOFF_CHECKS = power-area power-area-cases

# Arguments: configuration, log folder, project checks, checks on the sign-off's report
define whole_signoff
	@mkdir -p $(2)
	@signoff run $(1) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(2)/report \
	    > $(2)/whole.log 2>&1 & run=$$!; \
	failed=""; \
	for check in $(3); do \
	    $(MAKE) --no-print-directory $$check > $(2)/$$check.log 2>&1 || failed="$$failed $$check"; \
	    tail -3 $(2)/$$check.log; \
	done; \
	wait $$run || failed="$$failed signoff"; \
	tail -1 $(2)/whole.log; \
	for check in $(4); do \
	    $(MAKE) --no-print-directory $$check POWER_AREA_SIGNOFF=$(2)/report > $(2)/$$check.log 2>&1 || \
	        failed="$$failed $$check"; \
	    tail -3 $(2)/$$check.log; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi
endef

.PHONY: signoff eco-unit

# Both cells are built first, then judged one after the other, the L first.
# Each cell's run goes on when the other's fails.
.PHONY: signoff-cell

signoff: all
	@status=0; \
	$(MAKE) --no-print-directory signoff-cell || status=1; \
	$(MAKE) --no-print-directory CELL=$(DERIVATIVE) signoff-cell || status=1; \
	exit $$status

signoff-cell:
	$(call whole_signoff,$(SIGNOFF_CONFIG),$(BUILD)/signoff/release,$(OWN_CHECKS),$(AFTER_SIGNOFF_CHECKS))

# An ECO's unit benches, from the patched copy of tests/unit
ECO_UNIT_TARGETS ?= all

eco-unit: $(ECO_SRC_STAMP)
	$(MAKE) -C $(ECO_SRC)/tests/unit BUILD=$(abspath $(ECO_DIR))/unit SEEDS="$(UNIT_SEEDS)" $(ECO_UNIT_TARGETS)
