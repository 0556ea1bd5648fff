source [file join [file dirname [info script]] common.tcl]
read_stage pdn

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# FLOP SWAP
# A scan flop has other pins than its plain twin, so each flop is made anew
# under its own name, on its own nets and in its own group. SI stays open
# until the chains are stitched after global placement.
set swapped 0
set inverted 0
set kept_sync {}
set without_twin {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_flop $master]} {
        continue
    }
    set name [$inst getName]
    if {[is_sync_stage $name]} {
        lappend kept_sync $name
        continue
    }
    set twin_name [scan_twin [$master getName]]
    if {$twin_name eq ""} {
        lappend without_twin "$name [$master getName]"
        continue
    }
    set connections {}
    foreach iterm [$inst getITerms] {
        set signal [expr {[$iterm isInputSignal] || [$iterm isOutputSignal]}]
        if {$signal && [$iterm getNet] ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster $twin_name] $name]
    if {$group ne "NULL"} {
        $group addInst $scan_flop
    }
    foreach {pin net} $connections {
        if {$pin eq "Q"} {
            # DFFHQx4 has Q; its twin gives QN, turned back by an inverter
            set inverted_net [odb::dbNet_create $block "${name}_scan_qn"]
            [$scan_flop findITerm QN] connect $inverted_net
            regexp {_ASAP7_75t_(.*)$} $twin_name -> vt
            set inverter [$db findMaster INVx1_ASAP7_75t_$vt]
            set fix [odb::dbInst_create $block $inverter "${name}_scan_inverter"]
            [$fix findITerm A] connect $inverted_net
            [$fix findITerm Y] connect $net
            if {$group ne "NULL"} {
                $group addInst $fix
            }
            incr inverted
        } else {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
if {[llength $without_twin] > 0} {
    error "scan_swap: flops without a scan twin: $without_twin"
}
global_connect

# CLOCK GATES
# Each gate's test enable must be scan_en itself, so shift clocks every flop
set gates 0
set wrong_gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    incr gates
    if {[[$inst findITerm SE] getNet] ne $scan_enable} {
        lappend wrong_gates [$inst getName]
    }
}
if {[llength $wrong_gates] > 0} {
    error "scan_swap: clock gates whose SE is not scan_en: $wrong_gates"
}

set report [open $layout_dir/reports/scan_swap.txt w]
puts $report "scan_flops          $swapped"
puts $report "inverted_outputs    $inverted"
puts $report "clock_gates         $gates"
puts $report "synchronizer_flops  [llength $kept_sync]"
foreach name [lsort $kept_sync] {
    puts $report "  $name"
}
close $report
puts "scan_swap: $swapped scan flops, $inverted with an output inverter, [llength $kept_sync] synchronizer stages kept, $gates clock gates"

write_db $stage_db(scan_swap)
