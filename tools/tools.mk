# SYNTHESIS
# One run of the whole design from tools/synth.tcl, on four threads
SYNTH = gatesyn
SYNTH_THREADS = 4
SYNTH_COMMAND = $(SYNTH) tools/synth.tcl $(TECH_DIR) $(SYNTH_DIR) $(SDC_FUNC) $(SYNTH_THREADS) $(RTL)
SYNTH_TOOL_INPUTS = tools/synth.tcl tools/tools.mk /opt/signoff/sdc.tcl

# EQUIVALENCE
# RTL against the synthesized netlist, guided by synthesis's stages; both clocks listed
EQUIV_THREADS = 4
EQUIV_WALL_S = 3000
EQUIV_COMMAND = tclsh tools/equiv.tcl $(TECH_DIR) $(SYNTH_DIR) $(EQUIV_DIR) $(TOP) $(EQUIV_THREADS) $(EQUIV_WALL_S) $(RTL)
EQUIV_TOOL_INPUTS = tools/equiv.tcl tools/tools.mk

# LAYOUT AND SIMULATION
PNR = laypnr
SIM = poppy

# Four-state run of the RTL; the argument is a file list
XCHECK_SIM_COMMAND = $(SIM) sim --seed 1 --threads 1 --top xcheck_tb -f $(1)
