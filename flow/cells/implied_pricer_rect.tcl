# OUTLINE
# A 1.5:1 rectangle with the decoder abutting its east edge. Release 4.0's
# netlist gave a core height of 146.88 um for 52% at the start of
# placement; it was fixed before the first route.
set outline rectangle
set frozen_core_height 146.88

# SRAM PIN CHANNELS
# Both bank rows start at the east edge and keep the L's channel width,
# which holds a pair's wrapper cells and input registers
set sram_channel 13.824

# PINS
# Spacing along an edge: every eighth M4 or M5 track
set pin_spacing 0.384
