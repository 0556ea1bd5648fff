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
