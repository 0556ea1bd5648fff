# OUTLINE
# The L: a 1.5:1 box less its north-east quarter, where the decoder sits.
# Its core height was fixed with the RTL at release 1.0's freeze.
set outline l
set frozen_core_height 170.64

# SRAM PIN CHANNELS
# Empty: three channels share what each arm leaves beside its five banks
set sram_channel ""

# PINS
# Release 1.0's pin placer chose each pin's place on the west and south
# edges, and the pins were frozen with the outline
set frozen_pins flow/pins_release_1_0.txt
