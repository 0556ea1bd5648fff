source [file join [file dirname [info script]] common.tcl]
read_stage scan_swap

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# FIRST GLOBAL PLACEMENT
# Only to learn where the flops go; the placement stage places again from here
global_placement -density $place_density

# CLOCK DOMAINS
# Follow each flop's clock back through clock gates and buffers to its port
proc clock_port {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master_name [[$inst getMaster] getName]
        if {[string match ICG* $master_name]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[is_buffer [$inst getMaster]]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
        if {$net eq "NULL"} {
            return ""
        }
    }
    return ""
}

# Clock gate that feeds a flop, or its clock port for an ungated flop. The
# tree builds each gate's branch apart, so neighbours on two branches are
# clocked apart by up to the tree's spread.
proc clock_branch {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        if {![is_buffer [$inst getMaster]]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return ""
        }
    }
    return ""
}

# SPARE CELLS
# Placed and fixed before the stitch, so that the spare flops join the
# chains of their clock by location
source [file join [file dirname [info script]] spare_cells.tcl]

set die [$block getDieArea]
set span [expr {max([$die dx], [$die dy])}]
array set domain_flops {clk_core {} clk_fabric {}}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {![info exists domain_flops($clock)]} {
        error "scan_stitch: [$inst getName] is clocked from '$clock', not clk_core or clk_fabric"
    }
    set box [$inst getBBox]
    set x [expr {int(1023.0 * ([$box xCenter] - [$die xMin]) / $span)}]
    set y [expr {int(1023.0 * ([$box yCenter] - [$die yMin]) / $span)}]
    # Falling-edge flops come first in their chain, so that a shift moves each bit once
    set edge_rank [expr {[string match SDFL* [[$inst getMaster] getName]] ? 0 : 1}]
    set branch [clock_branch [[$inst findITerm CLK] getNet]]
    lappend domain_flops($clock) [list $edge_rank [hilbert_index $x $y] $inst $branch]
    lappend branch_x($branch) $x
    lappend branch_y($branch) $y
}

# ORDER
# A shift path between two clock branches needs hold buffers for the skew
# between them, so each chain runs through one branch before the next:
# branches by the curve's index of their centre, flops of a branch by their
# own index
proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
foreach branch [array names branch_x] {
    set branch_index($branch) [hilbert_index [expr {int([mean $branch_x($branch)])}] \
        [expr {int([mean $branch_y($branch)])}]]
}
foreach clock [array names domain_flops] {
    set ordered {}
    foreach item $domain_flops($clock) {
        lappend ordered [linsert $item 0 $branch_index([lindex $item 3])]
    }
    set ordered [lsort -integer -index 2 $ordered]
    set ordered [lsort -index 4 $ordered]
    set ordered [lsort -integer -index 0 $ordered]
    set domain_flops($clock) [lmap item $ordered {lrange $item 1 end}]
}

# CHAINS
# Fifteen chains share the clk_core flops in equal pieces of that order;
# chain 15 holds the clk_fabric flops
set chains {}
set core_flops $domain_flops(clk_core)
set core_count [llength $core_flops]
set core_chains 15
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $core_count / $core_chains}]
    set last [expr {($chain + 1) * $core_count / $core_chains - 1}]
    lappend chains [list clk_core [lrange $core_flops $first $last]]
}
lappend chains [list clk_fabric $domain_flops(clk_fabric)]

# STITCH
# SI takes the previous flop's QN; the scan flops invert in shift (QN = !SI)
set order [open $layout_dir/scan_chains.txt w]
puts $order "# chain position instance clock inversions"
set summary {}
set chain 0
foreach entry $chains {
    lassign $entry clock flops
    set flops [lsort -integer -index 0 $flops]
    if {[llength $flops] == 0} {
        error "scan_stitch: chain $chain has no flops"
    }
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set position 0
    foreach item $flops {
        set inst [lindex $item 2]
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        }
        set previous [$output getNet]
        incr position
        puts $order "$chain $position [string map {\\ ""} [$inst getName]] $clock $position"
    }

    # The RTL ties scan_out low behind a port buffer: that buffer now takes the
    # chain's last flop
    set port [$block findBTerm "scan_out\[$chain\]"]
    set driver [net_driver [$port getNet]]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set tie_net [[[$driver getInst] findITerm A] getNet]
        [[$driver getInst] findITerm A] connect $previous
    } else {
        set tie_net NULL
        if {$driver ne "NULL"} {
            set tie_net [$driver getNet]
            $driver disconnect
        }
        regexp {_ASAP7_75t_(.*)$} [[$inst getMaster] getName] -> vt
        set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_$vt] "scan_out_buffer_$chain"]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect [$port getNet]
    }
    # Remove a tie cell left without loads
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
    }
    lappend summary [list $chain $clock [llength $flops]]
    incr chain
}
close $order
global_connect

# BALANCE
set lengths [lmap item [lrange $summary 0 [expr {$core_chains - 1}]] {lindex $item 2}]
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set spread [expr {100.0 * ($longest - $shortest) / $longest}]
set report [open $layout_dir/reports/scan_stitch.txt w]
foreach item $summary {
    puts $report "chain [lindex $item 0] [lindex $item 1] [lindex $item 2]"
}
puts $report "core_chain_spread_pct [format %.2f $spread]"
close $report
puts "scan_stitch: [llength $summary] chains, clk_core chains $shortest to $longest flops, clk_fabric chain [lindex $summary end 2] flops"
if {$spread > 5.0} {
    error "scan_stitch: clk_core chains differ by [format %.1f $spread]%, over 5%"
}

write_db $stage_db(scan_stitch)
