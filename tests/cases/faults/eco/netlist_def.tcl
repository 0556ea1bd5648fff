source build/tech/tech.tcl
foreach library $slow_libs {
    read_liberty $library
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_verilog build/eco/synth/implied_pricer.v
link_design implied_pricer

# Unplaced, where the sign-off reads the final layout
file mkdir build/eco/final
write_def build/eco/final/9_final.def
