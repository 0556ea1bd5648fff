# METAL REVISION TURN
# A copy of the routed database in which bit 0 of the metal revision is
# turned by moving its loads to the other tie cell of the pair, as a
# metal-only release would, with every cell left as it was. Its netlist must
# prove equal to the RTL with the revision's VALUE at 8'h01, guided by a
# synthesis of that RTL, and must fail against the RTL as it stands.
REVISION_DIR = $(BUILD)/revision
REVISION_NETLIST = $(REVISION_DIR)/$(TOP)_turned.v
REVISION_TURNED_AHB = $(REVISION_DIR)/rtl/ahb_regs.v
REVISION_TURNED_RTL = $(filter-out rtl/ahb_regs.v,$(RTL)) $(REVISION_TURNED_AHB)

.PHONY: revision-turn

$(REVISION_NETLIST): $(LAYOUT_DIR)/8_route.odb scripts/revision_turn.tcl
	@mkdir -p $(@D)
	cp $(LAYOUT_DIR)/8_route.odb $(REVISION_DIR)/8_route.odb
	TECH_DIR=$(TECH_DIR) REVISION_DB=$(REVISION_DIR)/8_route.odb REVISION_BIT=0 REVISION_NETLIST=$@ \
		$(PNR) -exit scripts/revision_turn.tcl > $(REVISION_DIR)/turn.log 2>&1 || { tail -5 $(REVISION_DIR)/turn.log; exit 1; }
	@rm -f $(REVISION_DIR)/8_route.odb
	@grep '^revision_turn:' $(REVISION_DIR)/turn.log

$(REVISION_TURNED_AHB): rtl/ahb_regs.v
	@mkdir -p $(@D)
	sed "s/\.VALUE (8'h00)/.VALUE (8'h01)/" $< > $@
	@grep -q "\.VALUE (8'h01)" $@ || { echo "FAIL revision-turn: no VALUE (8'h00) in $<"; rm -f $@; exit 1; }

revision-turn: $(REVISION_NETLIST) $(REVISION_TURNED_AHB) $(NETLIST)
	@rm -rf $(REVISION_DIR)/synth
	@$(REVISION_SYNTH_COMMAND) > $(REVISION_DIR)/synth.log 2>&1 || \
	    { tail -5 $(REVISION_DIR)/synth.log; echo "FAIL revision_turn: the turned RTL does not synthesize"; exit 1; }
	@$(call REVISION_EQUIV_COMMAND,turned,$(REVISION_DIR)/synth/stages,$(REVISION_TURNED_RTL)) > $(REVISION_DIR)/turned.log 2>&1 || \
	    { tail -5 $(REVISION_DIR)/turned.log; echo "FAIL revision_turn: the turned netlist is not the RTL with revision 0x01"; exit 1; }
	@echo "PASS revision_turn: the turned netlist equals the RTL with revision 0x01"
	@if $(call REVISION_EQUIV_COMMAND,unturned,$(SYNTH_DIR)/stages,$(RTL)) > $(REVISION_DIR)/unturned.log 2>&1; then \
	    echo "FAIL revision_turn case: the turned netlist passed against the RTL as it stands"; exit 1; \
	elif grep -q 'eqcheck exit 1 ' $(REVISION_DIR)/unturned/result.txt; then \
	    echo "pass revision_turn case: the turned netlist differs from the RTL as it stands"; \
	else \
	    tail -3 $(REVISION_DIR)/unturned.log; echo "FAIL revision_turn case: no difference found, nor a proof"; exit 1; \
	fi
