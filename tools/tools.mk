# SYNTHESIS
# One run of the whole design from tools/synth.tcl, on four threads
SYNTH = gatesyn
SYNTH_THREADS = 4
SYNTH_COMMAND = $(SYNTH) tools/synth.tcl $(TECH_DIR) $(SYNTH_DIR) $(SDC_FUNC) $(SYNTH_THREADS) $(RTL)
SYNTH_TOOL_INPUTS = tools/synth.tcl tools/tools.mk /opt/signoff/sdc.tcl
ECO_SYNTH_COMMAND = $(SYNTH) tools/synth.tcl $(TECH_DIR) $(ECO_SYNTH_DIR) $(SDC_FUNC) $(SYNTH_THREADS) $(ECO_RTL)

# EQUIVALENCE
# RTL against the synthesized netlist, guided by synthesis's stages; both clocks listed. The two quoted
# words are the inputs held at 0 and the outputs taken off both designs, none here.
EQUIV_THREADS = 4
EQUIV_WALL_S = 3000
EQUIV_COMMAND = tclsh tools/equiv.tcl $(TECH_DIR) $(NETLIST) $(SYNTH_DIR)/stages $(EQUIV_DIR) $(TOP) \
	$(EQUIV_THREADS) $(EQUIV_WALL_S) '' '' $(RTL)
EQUIV_TOOL_INPUTS = tools/equiv.tcl tools/tools.mk

# EQUIVALENCE OF THE PLACED NETLIST
# The same proof on the netlist written from the placed database, with the same hints. Scan is held
# off: scan_en at 0, so every scan flop takes D. scan_out, which the RTL ties low and the chains drive,
# is taken off both designs, as the tool has no way to leave an output uncompared. scan_in stays an
# input of both; with scan_en at 0 nothing reads it.
EQUIV_PLACED_HELD = scan_en
EQUIV_PLACED_REMOVED = scan_out
EQUIV_PLACED_COMMAND = tclsh tools/equiv.tcl $(TECH_DIR) $(PLACED_NETLIST) $(SYNTH_DIR)/stages \
	$(EQUIV_PLACED_DIR)/check $(TOP) $(EQUIV_THREADS) $(EQUIV_WALL_S) \
	'$(EQUIV_PLACED_HELD)' '$(EQUIV_PLACED_REMOVED)' $(RTL)

# Each case of tests/cases/equiv_placed edits a copy of the placed netlist, and the proof must fail
EQUIV_CASES_COMMAND = tclsh tools/equiv_placed.tcl $(TECH_DIR) $(PLACED_NETLIST) $(SYNTH_DIR)/stages \
	$(EQUIV_PLACED_DIR)/cases $(TOP) $(EQUIV_THREADS) $(EQUIV_WALL_S) \
	'$(EQUIV_PLACED_HELD)' '$(EQUIV_PLACED_REMOVED)' tests/cases/equiv_placed $(RTL)
EQUIV_PLACED_TOOL_INPUTS = tools/equiv.tcl tools/tools.mk

# LAYOUT AND SIMULATION
PNR = laypnr
SIM = poppy

# Four-state run of the RTL; the argument is a file list
XCHECK_SIM_COMMAND = $(SIM) sim --seed 1 --threads 1 --top xcheck_tb -f $(1)

# ECO EQUIVALENCE
# Release 1.1's patched RTL against its synthesized netlist, and against the netlist of the ECO'd
# database with scan held off as for the placed netlist
ECO_EQUIV_COMMAND = tclsh tools/equiv.tcl $(TECH_DIR) $(ECO_NETLIST) $(ECO_SYNTH_DIR)/stages \
	$(ECO_CHECKS_DIR)/equiv $(TOP) $(EQUIV_THREADS) $(EQUIV_WALL_S) '' '' $(ECO_RTL)
ECO_EQUIV_ROUTED_COMMAND = tclsh tools/equiv.tcl $(TECH_DIR) $(ECO_ROUTED_NETLIST) $(ECO_SYNTH_DIR)/stages \
	$(ECO_CHECKS_DIR)/equiv-routed/check $(TOP) $(EQUIV_THREADS) $(EQUIV_WALL_S) \
	'$(EQUIV_PLACED_HELD)' '$(EQUIV_PLACED_REMOVED)' $(ECO_RTL)

# METAL REVISION TURN
# The RTL with the revision turned, synthesized for its hints alone; a netlist with one revision bit
# turned, against an RTL list with the hints of its synthesis. Arguments: run folder name, hints
# folder, RTL files.
REVISION_SYNTH_COMMAND = $(SYNTH) tools/synth.tcl $(TECH_DIR) $(REVISION_DIR)/synth $(SDC_FUNC) $(SYNTH_THREADS) \
	$(REVISION_TURNED_RTL)
REVISION_EQUIV_COMMAND = tclsh tools/equiv.tcl $(TECH_DIR) $(REVISION_NETLIST) $(2) \
	$(REVISION_DIR)/$(1) $(TOP) $(EQUIV_THREADS) $(EQUIV_WALL_S) \
	'$(EQUIV_PLACED_HELD)' '$(EQUIV_PLACED_REMOVED)' $(3)
