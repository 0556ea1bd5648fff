source [file join [file dirname [info script]] common.tcl]
read_stage floorplan

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1, doubled on M2 as in the kit's grid, M5 and M6 straps, then an
# M7 to M9 mesh that carries the block's supply pins. The rails are fed by
# the via stacks under the M5 straps, which set most of the drop: M5 at half
# the kit's 5.4 um pitch and M7 at 5.4 um cut the placed design's estimated
# drop from 1.5% to 0.8% of the supply.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default V6 and V8 arrays break the cut spacing rules; these pitches clear them
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM GRID
# The core's M5 straps cross every SRAM (OBS reaches M4 only); this grid drops
# the vias from them onto the SRAM's M4 supply pins.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram7_128x64} \
    -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen -failed_via_report $layout_dir/reports/pdn_failed_vias.rpt

# CHECKS
# Every SRAM supply pin must touch a via from the grid
set block [ord::get_db_block]
set unconnected {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach net_name {VDD VSS} {
        set net [$block findNet $net_name]
        set touched 0
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {![$wire isVia]} {
                    continue
                }
                set box [$inst getBBox]
                if {[$wire xMin] >= [$box xMin] && [$wire xMax] <= [$box xMax] &&
                    [$wire yMin] >= [$box yMin] && [$wire yMax] <= [$box yMax]} {
                    set touched 1
                    break
                }
            }
            if {$touched} {
                break
            }
        }
        if {!$touched} {
            lappend unconnected "[$inst getName]/$net_name"
        }
    }
}
if {[llength $unconnected] > 0} {
    error "pdn: SRAM supply pins without a via: $unconnected"
}
check_power_grid -net VDD
check_power_grid -net VSS

write_db $stage_db(pdn)
