foreach name {TECH_DIR ECO_EDIT_DEF ECO_WORK ECO_ROUTED_DEF LAYOUT_THREADS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "eco_spare_route: environment variable $name is not set"
    }
}
source $::env(TECH_DIR)/tech.tcl
set_thread_count $::env(LAYOUT_THREADS)
set work $::env(ECO_WORK)

# SCRATCH DESIGN
# The edited design is read from its DEF into a session of its own, which
# routes the changed nets and is then dropped. The router moves wires of
# other nets to make way, whatever their wire type, so every other net is
# made special here, with its shapes as special wires, and is then fixed.
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $::env(ECO_EDIT_DEF)
set block [ord::get_db_block]

set changed [dict create]
set file [open $work/changed_nets.txt]
foreach line [split [string trim [read $file]] \n] {
    dict set changed [lindex $line 0] 1
}
close $file

# HELD NETS
set held 0
set held_shapes 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [string map {\\ ""} [$net getName]]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special [odb::dbSWire_create $net ROUTED]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set via_box [$via getBBox]
                set x [expr {[$shape xMin] - [$via_box xMin]}]
                set y [expr {[$shape yMin] - [$via_box yMin]}]
                odb::dbSBox_create $special $via $x $y NONE
            } else {
                odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                    [$shape xMax] [$shape yMax] NONE
            }
            incr held_shapes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "eco_spare_route: $held nets held as special wires, $held_shapes shapes; [dict size $changed] nets to route"

# ROUTE
# The release's layers and settings. M8 and M9 carry only the grid.
source $::env(TECH_DIR)/layers.tcl
set_routing_layers -signal M2-M7 -clock M5-M7
global_route -congestion_report_file $work/eco_groute_congestion.rpt -verbose
detailed_route -output_drc $work/eco_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
detailed_route -check_only -output_drc $work/eco_route_check.rpt
write_def $::env(ECO_ROUTED_DEF)
