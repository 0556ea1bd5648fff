# ECO STAGES
# The patched RTL's change taken into a copy of the release's routed
# database, which stays as it is. The patch's endpoints come from a
# comparison of the two synthesized netlists, their cones from the patched
# one; the edit, placement of the new cells, their repair and the
# incremental global route run on the copy, then the detailed route, fill
# and GDS. Each stage is redone when the md5 of its inputs changes, as the
# layout stages are.
include tools/eco.mk

ECO_LAYOUT_DIR = $(ECO_DIR)/layout
ECO_WORK = $(ECO_DIR)/work
ECO_STAMPS = $(ECO_LAYOUT_DIR)/stamps
ECO_LOGS = $(ECO_LAYOUT_DIR)/logs
ECO_REPORTS = $(ECO_LAYOUT_DIR)/reports
ECO_ENV = TECH_DIR=$(TECH_DIR) NETLIST=$(ECO_NETLIST) SDC_FUNC=$(SDC_FUNC) \
	LAYOUT_DIR=$(ECO_LAYOUT_DIR) LAYOUT_THREADS=$(LAYOUT_THREADS)
ECO_COMMON = $(ROUTE_COMMON) flow/margins.tcl flow/net_limits.tcl

# The release's routed design and its extraction
ECO_START_DB = $(LAYOUT_DIR)/9_final.odb
ECO_START_DEF = $(LAYOUT_DIR)/9_final.def
ECO_START_SPEF = $(LAYOUT_DIR)/8_route.spef
ECO_START_CHAINS = $(LAYOUT_DIR)/scan_chains_cts.txt

# A stage's log, and its wall time in seconds beside it
define eco_run
	@mkdir -p $(ECO_LOGS)
	@start=$$(date +%s); \
	$(1) > $(ECO_LOGS)/$(2).log 2>&1 || { tail -20 $(ECO_LOGS)/$(2).log; exit 1; }; \
	echo "$(2) $$(($$(date +%s) - start))" > $(ECO_LOGS)/$(2).seconds
endef

.PHONY: eco eco-compare eco-edit eco-route eco-finish eco-report eco-picture

$(ECO_STAMPS)/%.md5: layout-stamp-force
	$(layout_stamp)

# COMPARISON
# The registers of each netlist and the functions of the release database's
# nets, each in a run of its own; the compare points of the patched
# netlist that differ from the release's; the patch, whose cones reuse the
# database's nets where they carry the same function
ECO_CONES = flow/eco_cones.tcl $(TECH_DIR)/tech.tcl
ECO_RELEASE_REGISTERS = $(ECO_WORK)/release_registers.txt
ECO_PATCHED_REGISTERS = $(ECO_WORK)/patched_registers.txt
ECO_SIGNATURES = $(ECO_WORK)/release_signatures.txt
ECO_POINTS = $(ECO_WORK)/eco_points.txt
ECO_PATCH = $(ECO_WORK)/eco_patch.txt

$(ECO_STAMPS)/release_registers.md5: $(ECO_CONES) $(NETLIST) | $(NETLIST_STAMP)
$(ECO_STAMPS)/patched_registers.md5: $(ECO_CONES) $(ECO_NETLIST)
$(ECO_STAMPS)/signatures.md5: $(ECO_CONES) $(ECO_START_DB)
$(ECO_STAMPS)/points.md5: $(ECO_DIFF_INPUTS) $(NETLIST) $(ECO_NETLIST) $(ECO_RELEASE_REGISTERS) $(ECO_PATCHED_REGISTERS)
$(ECO_STAMPS)/patch.md5: $(ECO_CONES) $(ECO_NETLIST) $(ECO_RELEASE_REGISTERS) $(ECO_POINTS) $(ECO_SIGNATURES)

$(ECO_RELEASE_REGISTERS): $(ECO_STAMPS)/release_registers.md5
	@mkdir -p $(ECO_WORK)
	$(call eco_run,TECH_DIR=$(TECH_DIR) ECO_CONES_NETLIST=$(NETLIST) ECO_CONES_OUTPUT=$@ \
		$(PNR) -exit flow/eco_cones.tcl,release_registers)

$(ECO_PATCHED_REGISTERS): $(ECO_STAMPS)/patched_registers.md5
	@mkdir -p $(ECO_WORK)
	$(call eco_run,TECH_DIR=$(TECH_DIR) ECO_CONES_NETLIST=$(ECO_NETLIST) ECO_CONES_OUTPUT=$@ \
		$(PNR) -exit flow/eco_cones.tcl,patched_registers)

$(ECO_SIGNATURES): $(ECO_STAMPS)/signatures.md5
	@mkdir -p $(ECO_WORK)
	$(call eco_run,TECH_DIR=$(TECH_DIR) ECO_CONES_DATABASE=$(ECO_START_DB) ECO_CONES_OUTPUT=$@ \
		$(PNR) -exit flow/eco_cones.tcl,signatures)

$(ECO_POINTS): $(ECO_STAMPS)/points.md5
	$(call eco_run,$(ECO_DIFF_COMMAND),points)
	@grep -c '^point' $@

$(ECO_PATCH): $(ECO_STAMPS)/patch.md5
	$(call eco_run,TECH_DIR=$(TECH_DIR) ECO_CONES_NETLIST=$(ECO_NETLIST) ECO_CONES_REFERENCE=$(ECO_RELEASE_REGISTERS) \
		ECO_CONES_POINTS=$(ECO_POINTS) ECO_CONES_SIGNATURES=$(ECO_SIGNATURES) ECO_CONES_OUTPUT=$@ \
		$(PNR) -exit flow/eco_cones.tcl,patch)
	@grep -E '^eco_cones: [0-9]+ new' $(ECO_LOGS)/patch.log

eco-compare: $(ECO_PATCH)

# EDIT
# New registers, cones, endpoints, sweep, placement, clocks, scan chains,
# repair of the patch and the incremental global route, on a copy
$(ECO_STAMPS)/edit.md5: flow/eco_edit.tcl $(ECO_COMMON) $(ECO_START_DB) $(ECO_START_SPEF) $(ECO_START_CHAINS) $(ECO_PATCH)

$(ECO_LAYOUT_DIR)/eco_groute.odb $(ECO_LAYOUT_DIR)/scan_chains_eco.txt $(ECO_WORK)/eco_edit.txt &: $(ECO_STAMPS)/edit.md5
	$(call eco_run,$(ECO_ENV) ECO_START_DB=$(ECO_START_DB) ECO_START_SPEF=$(ECO_START_SPEF) \
		ECO_PATCH=$(ECO_PATCH) ECO_CHAINS=$(ECO_START_CHAINS) ECO_WORK=$(ECO_WORK) \
		$(PNR) -exit flow/eco_edit.tcl,edit)
	@cat $(ECO_REPORTS)/timing_eco_start.txt $(ECO_REPORTS)/timing_eco_groute.txt

eco-edit: $(ECO_LAYOUT_DIR)/eco_groute.odb

# ROUTE
$(ECO_STAMPS)/route.md5: flow/eco_route.tcl $(ECO_COMMON) $(ECO_LAYOUT_DIR)/eco_groute.odb

$(ECO_LAYOUT_DIR)/eco_route.odb $(ECO_LAYOUT_DIR)/eco_route.def $(ECO_LAYOUT_DIR)/eco_route.spef &: $(ECO_STAMPS)/route.md5
	$(call eco_run,$(ECO_ENV) $(PNR) -exit flow/eco_route.tcl,route)
	@cat $(ECO_REPORTS)/eco_route_timing.txt

eco-route: $(ECO_LAYOUT_DIR)/eco_route.odb

# FILL AND GDS
$(ECO_STAMPS)/finish.md5: flow/eco_finish.tcl $(ECO_COMMON) $(ECO_LAYOUT_DIR)/eco_route.odb

$(ECO_LAYOUT_DIR)/eco_final.odb $(ECO_LAYOUT_DIR)/eco_final.def &: $(ECO_STAMPS)/finish.md5
	$(call eco_run,$(ECO_ENV) $(PNR) -exit flow/eco_finish.tcl,finish)

$(ECO_LAYOUT_DIR)/eco_final.gds: $(ECO_LAYOUT_DIR)/eco_final.def scripts/gds_merge.py $(TECH_DIR)/tech.tcl
	$(call eco_run,$(PYTHON_EXE) scripts/gds_merge.py $(PLATFORM_DIR)/KLayout/asap7.lyt $(TECH_DIR)/tech.tcl $< $@,gds)

eco-finish: $(ECO_LAYOUT_DIR)/eco_final.odb $(ECO_LAYOUT_DIR)/eco_final.gds

# REPORT
# Cells added, removed, resized and moved, nets rerouted, extracted setup and
# hold at SS and FF, the router's checks and the stage times; the target
# fails on a negative slack or a router violation. The proof of the ECO'd
# netlist against the patched RTL is eco-equiv-routed.
ECO_REPORT = $(ECO_REPORTS)/eco_report.txt

$(ECO_REPORT): flow/eco_report.tcl flow/def_contents.tcl $(ECO_START_DEF) $(ECO_LAYOUT_DIR)/eco_final.def $(ECO_LAYOUT_DIR)/eco_final.gds \
		$(ECO_LAYOUT_DIR)/eco_route.spef $(ECO_WORK)/eco_edit.txt
	tclsh flow/eco_report.tcl $(ECO_START_DEF) $(ECO_LAYOUT_DIR)/eco_final.def $(ECO_WORK)/eco_edit.txt \
		$(ECO_REPORTS) $(ECO_LOGS) $@.new
	@mv $@.new $@

eco-report: $(ECO_REPORT)

# The stages to the report; the picture is apart
eco: eco-report

# PICTURE
$(ECO_LAYOUT_DIR)/eco_final.png $(ECO_LAYOUT_DIR)/eco_final_congestion.png &: $(ECO_LAYOUT_DIR)/eco_final.def \
		scripts/layout_picture.tcl
	TECH_DIR=$(TECH_DIR) PICTURE_DEF=$< PICTURE_PNG=$(ECO_LAYOUT_DIR)/eco_final.png \
		CONGESTION_PNG=$(ECO_LAYOUT_DIR)/eco_final_congestion.png QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -exit scripts/layout_picture.tcl > $(ECO_LOGS)/picture.log 2>&1

eco-picture: $(ECO_LAYOUT_DIR)/eco_final.png
