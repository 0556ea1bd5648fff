# ECO COMPARISON
# The compare points of the patched netlist that differ from the release's, with registers paired by
# name; on the threads and wall time of the equivalence runs
ECO_DIFF_COMMAND = tclsh tools/eco_diff.tcl $(TECH_DIR) $(NETLIST) $(ECO_NETLIST) $(ECO_RELEASE_REGISTERS) \
	$(ECO_PATCHED_REGISTERS) $(ECO_WORK)/diff $(EQUIV_THREADS) $(EQUIV_WALL_S) $(ECO_POINTS)
ECO_DIFF_INPUTS = tools/eco_diff.tcl tools/eco.mk $(TECH_DIR)/tech.tcl
