# HAND-OFF COPY
# The release's view and check scripts read a layout folder by the release's
# file names: the ECO's results are copied into $(ECO_FINAL_DIR) under them
ECO_HANDOFF = $(ECO_FINAL_DIR)/9_final.odb $(ECO_FINAL_DIR)/9_final.def $(ECO_FINAL_DIR)/9_final.gds \
	$(ECO_FINAL_DIR)/8_route.odb $(ECO_FINAL_DIR)/8_route.def $(ECO_FINAL_DIR)/8_route.spef \
	$(ECO_FINAL_DIR)/scan_chains_cts.txt

.PHONY: eco-handoff

$(ECO_FINAL_DIR)/9_final.%: $(ECO_LAYOUT_DIR)/eco_final.%
	@mkdir -p $(@D)
	cp $< $@

$(ECO_FINAL_DIR)/8_route.%: $(ECO_LAYOUT_DIR)/eco_route.%
	@mkdir -p $(@D)
	cp $< $@

$(ECO_FINAL_DIR)/scan_chains_cts.txt: $(ECO_LAYOUT_DIR)/scan_chains_eco.txt
	@mkdir -p $(@D)
	cp $< $@

eco-handoff: $(ECO_HANDOFF)

# HAND-OFF VIEWS OF THE ECO'D BLOCK
# The views of the ECO'd block, written by the release's view scripts from the
# ECO'd database in $(ECO_FINAL_DIR), each corner in a session of its own
ECO_VIEWS_ENV = TECH_DIR=$(TECH_DIR) LAYOUT_DIR=$(ECO_FINAL_DIR) VIEWS_DIR=$(ECO_VIEWS_DIR) VIEWS_THREADS=$(VIEWS_THREADS)
ECO_VIEWS_LOGS = $(ECO_VIEWS_DIR)/logs
ECO_VIEWS = $(ECO_VIEWS_DIR)/implied_pricer.gds $(ECO_VIEWS_DIR)/implied_pricer.lef \
	$(ECO_VIEWS_DIR)/implied_pricer.v $(ECO_VIEWS_DIR)/implied_pricer_pg.v \
	$(ECO_VIEWS_DIR)/implied_pricer_func.sdc $(ECO_VIEWS_DIR)/implied_pricer_shift.sdc \
	$(foreach corner,$(VIEWS_CORNERS),$(ECO_VIEWS_DIR)/implied_pricer_$(corner).lib $(ECO_VIEWS_DIR)/implied_pricer_$(corner).spef) \
	$(ECO_VIEWS_DIR)/implied_pricer_scan_chains.txt
ECO_VIEWS_CHECKS = $(ECO_VIEWS_DIR)/check/lef.txt $(ECO_VIEWS_DIR)/check/liberty.txt

.PHONY: eco-views

eco-views: $(ECO_VIEWS) $(ECO_VIEWS_CHECKS)

define eco_views_run
	@mkdir -p $(ECO_VIEWS_LOGS)
	$(ECO_VIEWS_ENV) $(1) $(PNR) -exit $(2) > $(ECO_VIEWS_LOGS)/$(3).log 2>&1 || \
		{ tail -20 $(ECO_VIEWS_LOGS)/$(3).log; exit 1; }
endef

$(ECO_VIEWS_DIR)/implied_pricer.gds: $(ECO_FINAL_DIR)/9_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(ECO_VIEWS_DIR)/implied_pricer_scan_chains.txt: $(ECO_CHAINS)
	@mkdir -p $(@D)
	cp $< $@

$(ECO_VIEWS_DIR)/implied_pricer.lef $(ECO_VIEWS_DIR)/implied_pricer.v $(ECO_VIEWS_DIR)/implied_pricer_pg.v &: \
		$(ECO_FINAL_ODB) flow/views.tcl $(TECH_FILES)
	$(call eco_views_run,,flow/views.tcl,views)

$(ECO_VIEWS_DIR)/implied_pricer_%.sdc: constraints/implied_pricer_%.sdc $(ECO_FINAL_ODB) flow/views_sdc.tcl $(TECH_FILES)
	$(call eco_views_run,VIEWS_MODE_SDC=$< VIEWS_SDC_OUTPUT=$@,flow/views_sdc.tcl,sdc_$*)

$(ECO_VIEWS_DIR)/implied_pricer_%.lib $(ECO_VIEWS_DIR)/implied_pricer_%.spef &: $(ECO_FINAL_ODB) flow/views_corner.tcl \
		$(VIEWS_DIR)/work/timing_model.sdc $(TECH_FILES)
	$(call eco_views_run,VIEWS_CORNER=$* VIEWS_SDC=$(VIEWS_DIR)/work/timing_model.sdc,flow/views_corner.tcl,corner_$*)

$(ECO_VIEWS_DIR)/check/lef.txt: $(ECO_VIEWS_DIR)/implied_pricer.lef $(ECO_VIEWS_DIR)/implied_pricer.v flow/views_check_lef.tcl
	@mkdir -p $(@D)
	$(ECO_VIEWS_ENV) $(PNR) -exit flow/views_check_lef.tcl > $@.new 2>&1 || { grep -E '^FAIL|Error' $@.new; exit 1; }
	$(ECO_VIEWS_ENV) $(OPENROAD) -no_init -exit flow/views_check_lef.tcl >> $@.new 2>&1 || \
		{ grep -E '^FAIL|Error' $@.new; exit 1; }
	@grep '^views_check_lef' $@.new
	@mv $@.new $@

$(ECO_VIEWS_DIR)/check/liberty.txt: $(foreach corner,$(VIEWS_CORNERS),$(ECO_VIEWS_DIR)/implied_pricer_$(corner).lib) \
		$(ECO_VIEWS_DIR)/implied_pricer.v flow/views_check_liberty.tcl
	@mkdir -p $(@D)
	VIEWS_DIR=$(ECO_VIEWS_DIR) VIEWS_CORNERS="$(VIEWS_CORNERS)" $(STA) -no_init -exit flow/views_check_liberty.tcl \
		> $@.new 2>&1 || { grep -E '^FAIL|Error' $@.new; exit 1; }
	@grep -E '^views_check_liberty|latest' $@.new
	@mv $@.new $@
