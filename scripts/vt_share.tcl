# INPUT
foreach name {VT_INPUT VT_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "vt_share: environment variable $name is not set"
    }
}
set input $::env(VT_INPUT)
if {[file extension $input] eq ".odb"} {
    read_db $input
} else {
    source $::env(TECH_DIR)/tech.tcl
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    read_def $input
}
set block [ord::get_db_block]

# The specification's Vt mix: SLVT on at most 35% of the instances
set slvt_limit_pct 35.0

# COUNT BY MASTER SUFFIX
# Fillers, decaps and taps carry no logic and are left out of the share;
# the SRAMs have no flavour. Every other instance must be placed and carry
# one of the kit's suffixes.
set flavours {SL L R}
array set logic {SL 0 L 0 R 0}
array set physical {SL 0 L 0 R 0}
set macros 0
set unplaced {}
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master isBlock]} {
        incr macros
        continue
    }
    if {![$inst isPlaced]} {
        lappend unplaced [$inst getName]
    }
    if {![regexp {_ASAP7_75t_(SL|L|R)$} $master_name -> flavour]} {
        lappend unknown "[$inst getName] $master_name"
        continue
    }
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $master_name]} {
        incr physical($flavour)
    } else {
        incr logic($flavour)
    }
}
if {[llength $unplaced] > 0} {
    error "vt_share: [llength $unplaced] instances are not placed, such as [lindex $unplaced 0]"
}
if {[llength $unknown] > 0} {
    error "vt_share: [llength $unknown] instances have no Vt suffix, such as [lindex $unknown 0]"
}
set total 0
foreach flavour $flavours {
    incr total $logic($flavour)
}
if {$total == 0} {
    error "vt_share: no standard-cell instances in $input"
}
set taps 0
foreach inst [$block getInsts] {
    if {[string match TAPCELL* [[$inst getMaster] getName]]} {
        incr taps
    }
}
set slvt_pct [expr {100.0 * $logic(SL) / $total}]
set slvt_with_taps_pct [expr {100.0 * $logic(SL) / ($total + $taps)}]

# REPORT
set report [open $::env(VT_REPORT) w]
foreach flavour $flavours {
    puts $report [format "instances_%s %d" $flavour $logic($flavour)]
}
puts $report [format "instances_total %d" $total]
puts $report [format "physical_only %d" [expr {$physical(SL) + $physical(L) + $physical(R)}]]
puts $report [format "macros %d" $macros]
puts $report [format "slvt_share_pct %.2f" $slvt_pct]
puts $report [format "slvt_share_with_taps_pct %.2f" $slvt_with_taps_pct]
close $report
puts [format "vt_share: SLVT %d, LVT %d, RVT %d of %d logic instances (fillers, decaps, taps and %d SRAMs left out)" \
    $logic(SL) $logic(L) $logic(R) $total $macros]
if {$slvt_pct > $slvt_limit_pct} {
    puts [format "FAIL vt_share: SLVT is %.2f%% of the instances, over %.0f%%" $slvt_pct $slvt_limit_pct]
    exit 1
}
puts [format "PASS vt_share: SLVT is %.2f%% of the instances (%.2f%% with taps), at most %.0f%%" \
    $slvt_pct $slvt_with_taps_pct $slvt_limit_pct]
