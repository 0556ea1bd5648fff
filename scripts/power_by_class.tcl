foreach name {POWER_SIGNOFF_DIR POWER_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "power_by_class: environment variable $name is not set"
    }
}
set signoff_dir $::env(POWER_SIGNOFF_DIR)
foreach file {report.json power/instances.tsv power/power.tcl power/ports.sdc activity/activity.tcl} {
    if {![file readable [file join $signoff_dir $file]]} {
        error "power_by_class: no file $file in $signoff_dir"
    }
}
package require json

# SIGN-OFF FIGURES
set channel [open [file join $signoff_dir report.json]]
set report_json [json::json2dict [read $channel]]
close $channel
set figure_names {power_mw internal_power_mw switching_power_mw leakage_power_mw clock_power_mw sequential_power_mw
    combinational_power_mw macro_power_mw}
if {![dict exists $report_json figures]} {
    error "power_by_class: report.json has no figures"
}
foreach name $figure_names {
    if {![dict exists $report_json figures $name] || ![string is double -strict [dict get $report_json figures $name]]} {
        error "power_by_class: report.json has no figure $name"
    }
    set figure($name) [dict get $report_json figures $name]
}
set cell_figure [expr {$figure(power_mw) - $figure(macro_power_mw)}]

# INSTANCES
# Each line of the sign-off's table: instance, cell, then internal,
# switching, leakage and total power in W
set channel [open [file join $signoff_dir power/instances.tsv]]
set header "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
if {[gets $channel line] < 0 || $line ne $header} {
    close $channel
    error "power_by_class: instances.tsv does not begin with the header '$header'"
}
set line_number 1
set instances {}
set table_sum(internal) 0.0
set table_sum(switching) 0.0
set table_sum(leakage) 0.0
set table_sum(cells) 0.0
while {[gets $channel line] >= 0} {
    incr line_number
    set fields [split $line \t]
    set numbers [lrange $fields 2 end]
    if {[llength $fields] != 6 || [lindex $fields 0] eq "" || [lindex $fields 1] eq "" ||
        [llength [lsearch -all -not -regexp $numbers {^[-+0-9.eE]+$}]] > 0 ||
        ![string is double -strict [lindex $numbers 0]] || ![string is double -strict [lindex $numbers 1]] ||
        ![string is double -strict [lindex $numbers 2]] || ![string is double -strict [lindex $numbers 3]]} {
        close $channel
        error "power_by_class: unparsed line $line_number of instances.tsv: $line"
    }
    lassign $fields name cell internal switching leakage total
    if {abs($internal + $switching + $leakage - $total) > 1e-9 + 1e-6 * abs($total)} {
        close $channel
        error "power_by_class: line $line_number of instances.tsv: the parts do not add up to the total: $line"
    }
    if {[info exists cell_of($name)]} {
        close $channel
        error "power_by_class: instance $name stands twice in instances.tsv"
    }
    set cell_of($name) $cell
    set power_of($name) [list [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}]]
    lappend instances $name
    set table_sum(internal) [expr {$table_sum(internal) + $internal * 1e3}]
    set table_sum(switching) [expr {$table_sum(switching) + $switching * 1e3}]
    set table_sum(leakage) [expr {$table_sum(leakage) + $leakage * 1e3}]
    if {![string match fakeram* $cell]} {
        set table_sum(cells) [expr {$table_sum(cells) + $total * 1e3}]
    }
}
close $channel
if {[llength $instances] == 0} {
    error "power_by_class: instances.tsv has no instances"
}

# The table must give the sign-off's figures: its standard cells the power
# less the macros' (whose figure adds macro_mw), and its parts the figures
proc within {value reference} {
    return [expr {abs($value - $reference) <= 0.001 * abs($reference) + 1e-9}]
}
if {![within $table_sum(cells) $cell_figure]} {
    error [format "power_by_class: standard cells in instances.tsv sum to %.4f mW, the figures give %.4f mW (power less macro), over 0.1%% apart" \
        $table_sum(cells) $cell_figure]
}
foreach part {internal switching leakage} {
    if {![within $table_sum($part) $figure(${part}_power_mw)]} {
        error [format "power_by_class: %s power in instances.tsv sums to %.4f mW, the figure is %.4f mW" \
            $part $table_sum($part) $figure(${part}_power_mw)]
    }
}

# POWER SESSION
# The sign-off's own inputs, as its power script names them: libraries, the
# final database, the typical extraction, port loads and the workload's
# activity. Paths inside the sign-off folder follow it if it has moved.
namespace eval ::so {}
set channel [open [file join $signoff_dir power/power.tcl]]
while {[gets $channel line] >= 0} {
    if {[regexp {^set ::so::(here|libs|odb|spef|annotate) } $line]} {
        eval $line
    }
}
close $channel
foreach name {here libs odb spef annotate} {
    if {![info exists ::so::$name]} {
        error "power_by_class: power.tcl sets no ::so::$name"
    }
}
set written_dir [file dirname $::so::here]
proc moved {path} {
    if {[string first $::written_dir/ $path] == 0} {
        return [file join $::signoff_dir [string range $path [string length $::written_dir/] end]]
    }
    return $path
}
foreach lib $::so::libs {
    read_liberty [moved $lib]
}
read_db [moved $::so::odb]
if {$::so::spef ne ""} {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER [moved $::so::spef]] 1]
    read_spef [moved $::so::spef]
    sta::set_path_divider /
}
set_cmd_units -time ns -capacitance pF -resistance kOhm
source [file join $signoff_dir power/ports.sdc]
source [moved $::so::annotate]

set block [ord::get_db_block]
proc plain_name {inst} {
    return [string map {\\ ""} [$inst getName]]
}
if {[llength [$block getInsts]] != [llength $instances]} {
    error "power_by_class: the database has [llength [$block getInsts]] instances, instances.tsv [llength $instances]"
}

# CLOCK TREE
# Buffers and inverters reached from the clock ports through buffers,
# inverters and clock gates
set queue {}
foreach port {clk_core clk_fabric} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "power_by_class: no clock port $port in the database"
    }
    lappend queue [$bterm getNet]
}
while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set output ""
        if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set output Y
        } elseif {[string match ICG* $master]} {
            set output GCLK
        }
        if {$output eq "" || [info exists in_tree([plain_name $inst])]} {
            continue
        }
        set in_tree([plain_name $inst]) 1
        set next [[$inst findITerm $output] getNet]
        if {$next ne "NULL"} {
            lappend queue $next
        }
    }
}

# REGISTER CLOCK PINS
# The clock pin's share of a register's power: its internal power once no
# other pin of it toggles, each pin keeping its duty. Power of everything
# else must stay as the sign-off found it.
proc is_register {cell} {
    return [regexp {^(SDF|DFF|DHL|DLL)} $cell]
}
set without_activity {}
set register_insts {}
foreach inst [sta::network_leaf_instances] {
    set name [string map {\\ ""} [get_full_name $inst]]
    if {![is_register [get_property $inst ref_name]]} {
        continue
    }
    lappend register_insts $inst
    foreach pin [get_pins -of_objects $inst] {
        set pin_name [get_property $pin lib_pin_name]
        if {$pin_name eq "CLK" || [$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
            continue
        }
        if {![info exists ::so::activity($name.$pin_name)]} {
            lappend without_activity $name.$pin_name
            continue
        }
        sta::set_power_pin_activity $pin 0 [lindex $::so::activity($name.$pin_name) 1]
    }
}
if {[llength $without_activity] > 0} {
    error "power_by_class: [llength $without_activity] register pins have no activity, such as [lindex $without_activity 0]"
}
set scene [sta::cmd_scene]
set design [sta::design_power $scene]
set others_mw [expr {([lindex $design 3] - [lindex $design 7]) * 1e3}]
set others_table 0.0
foreach name $instances {
    if {![is_register $cell_of($name)]} {
        set others_table [expr {$others_table + [lindex $power_of($name) 3]}]
    }
}
if {![within $others_mw $others_table]} {
    error [format "power_by_class: with the registers' data held, the rest comes to %.4f mW here against %.4f mW in instances.tsv" \
        $others_mw $others_table]
}
foreach inst $register_insts {
    set name [string map {\\ ""} [get_full_name $inst]]
    set clock_pin_mw($name) [expr {[lindex [sta::instance_power $inst $scene] 0] * 1e3}]
}

# CLASSES
# Every instance in exactly one class, in this order of precedence
proc unit_of {name} {
    return [expr {[string first . $name] < 0 ? "top" : [lindex [split $name .] 0]}]
}
proc spare_group {name} {
    if {[regexp {^spare_(g\d\d)_} $name]} {
        return grid
    }
    if {[regexp {^spare_channel_} $name]} {
        return channel
    }
    return unit
}
set unknown {}
foreach name $instances {
    set cell $cell_of($name)
    set unit [unit_of $name]
    set detail ""
    if {[string match fakeram* $cell]} {
        set class macro
    } elseif {[regexp {^(FILLER|DECAP|TAPCELL)} $cell]} {
        set class taps_fill
    } elseif {[string match spare_* $name]} {
        set class spares
        if {![regexp {_(inv|buf|nand2|nor2|aoi21|oai21|xor2|mux|input_tie|tie_high|tie_low|fabric_flop|flop)_\d+$} $name -> kind]} {
            lappend unknown "$name ($cell)"
            continue
        }
        set detail [list [spare_group $name] $kind]
    } elseif {[string match ICG* $cell]} {
        set class clock_gates
    } elseif {[is_register $cell]} {
        set class registers
    } elseif {[info exists in_tree($name)]} {
        set class clock_tree
    } elseif {[regexp {^hold\d+$} $name]} {
        set class hold
    } elseif {$unit eq "top" && [regexp {^_\d+_$} $name]} {
        set class logic
    } elseif {$unit eq "top"} {
        if {![regexp {^([A-Za-z_]*[A-Za-z])_?\d+$} $name -> prefix] || [regexp {^clk|^sram_clock|^clock_branch|^clock_gate_buffer|_double$} $name]} {
            lappend unknown "$name ($cell)"
            continue
        }
        set class flow
        set detail $prefix
    } else {
        set class logic
    }
    set class_of($name) [list $class $detail]
}
if {[llength $unknown] > 0} {
    error "power_by_class: [llength $unknown] instances fit no class, such as [lindex $unknown 0]"
}

proc add {table key values} {
    upvar $table sums
    if {![info exists sums($key)]} {
        set sums($key) {0 0.0 0.0 0.0 0.0}
    }
    set sums($key) [lmap a $sums($key) b [concat 1 $values] {expr {$a + $b}}]
}
foreach name $instances {
    lassign $class_of($name) class detail
    lassign $power_of($name) internal switching leakage total
    set unit [unit_of $name]
    if {$class eq "macro"} {
        add by_class macro $power_of($name)
        continue
    }
    if {$class ne "taps_fill"} {
        add by_unit $unit $power_of($name)
    }
    if {$class eq "registers"} {
        set clock_part $clock_pin_mw($name)
        add by_class registers_clock [list $clock_part 0.0 0.0 $clock_part]
        add by_class registers_rest [list [expr {$internal - $clock_part}] $switching $leakage [expr {$total - $clock_part}]]
        add registers_by_unit $unit [list $clock_part [expr {$total - $clock_part}] 0.0 $total]
    } else {
        add by_class $class $power_of($name)
    }
    add by_class cells $power_of($name)
    switch $class {
        logic { add logic_by_unit $unit $power_of($name) }
        flow { add flow_by_prefix $detail $power_of($name) }
        spares {
            add spares_by_group [lindex $detail 0] $power_of($name)
            add spares_by_kind [lindex $detail 1] $power_of($name)
        }
    }
}
if {![within [lindex $by_class(cells) 4] $cell_figure]} {
    error [format "power_by_class: the classes sum to %.4f mW against %.4f mW" [lindex $by_class(cells) 4] $cell_figure]
}

# REPORT
set out [open $::env(POWER_REPORT) w]
puts $out "power at the sign-off's corner and workload, from [file tail $signoff_dir]/report.json and power/instances.tsv; mW"
puts $out ""
puts $out "figures of report.json"
foreach name $figure_names {
    puts $out [format "  %-24s %10.4f" $name $figure($name)]
}
puts $out [format "  %-24s %10.4f (power_mw - macro_power_mw); instances.tsv without macros %.4f" standard_cells_mw \
    $cell_figure $table_sum(cells)]

proc table {out title table first order} {
    upvar $table sums
    puts $out ""
    puts $out $title
    puts $out [format "%-40s %9s %10s %10s %10s %10s %7s" $first instances internal switching leakage total share_%]
    set keys [expr {$order eq "" ? [lsort -dictionary [array names sums]] : $order}]
    foreach key $keys {
        if {![info exists sums($key)] || $key eq "all" || $key eq "cells"} {
            continue
        }
        lassign $sums($key) count internal switching leakage total
        puts $out [format "%-40s %9d %10.4f %10.4f %10.4f %10.4f %7.2f" $key $count $internal $switching $leakage $total \
            [expr {100.0 * $total / $::cell_figure}]]
    }
}
set class_order {clock_tree clock_gates registers_clock registers_rest logic flow hold spares taps_fill}
table $out "standard cells by class (share of the standard cells' power); registers_clock: register internal power\
    with only the clock pin toggling" by_class class $class_order
lassign $by_class(cells) count internal switching leakage total
puts $out [format "%-40s %9d %10.4f %10.4f %10.4f %10.4f %7.2f" all $count $internal $switching $leakage $total \
    [expr {100.0 * $total / $cell_figure}]]
if {[info exists by_class(macro)]} {
    lassign $by_class(macro) count internal switching leakage total
    puts $out [format "%-40s %9d %10.4f %10.4f %10.4f %10.4f" "macros (in instances.tsv, without macro_mw)" $count \
        $internal $switching $leakage $total]
}
table $out "standard cells by unit, taps and fill left out (top: cells at top level)" by_unit unit ""
table $out "combinational logic by unit" logic_by_unit unit ""
table $out "cells added by the flow, by name prefix" flow_by_prefix prefix ""
table $out "spares by group (grid, SRAM channel or unit, as spare_cells.tcl names them)" spares_by_group group ""
table $out "spares by kind" spares_by_kind kind ""

puts $out ""
puts $out "registers by unit: clock pin part and the rest (data, output, leakage)"
puts $out [format "%-24s %9s %10s %10s %10s %9s" unit registers clock_pin rest total clock_%]
foreach unit [lsort -dictionary [array names registers_by_unit]] {
    lassign $registers_by_unit($unit) count clock_part rest zero total
    puts $out [format "%-24s %9d %10.4f %10.4f %10.4f %9.1f" $unit $count $clock_part $rest $total [expr {100.0 * $clock_part / $total}]]
}

puts $out ""
puts $out "against the sign-off's groups (spare flops are registers there)"
set tree_and_gates [expr {[lindex $by_class(clock_tree) 4] + [lindex $by_class(clock_gates) 4]}]
set registers_mw [expr {[lindex $by_class(registers_clock) 4] + [lindex $by_class(registers_rest) 4]}]
set spare_flops_mw 0.0
foreach kind {flop fabric_flop} {
    if {[info exists spares_by_kind($kind)]} {
        set spare_flops_mw [expr {$spare_flops_mw + [lindex $spares_by_kind($kind) 4]}]
    }
}
puts $out [format "  clock tree and clock gates     %10.4f   clock_power_mw         %10.4f" $tree_and_gates $figure(clock_power_mw)]
puts $out [format "  registers and spare flops      %10.4f   sequential_power_mw    %10.4f" [expr {$registers_mw + $spare_flops_mw}] \
    $figure(sequential_power_mw)]
puts $out [format "  all other standard cells       %10.4f   combinational_power_mw %10.4f" \
    [expr {$cell_figure - $tree_and_gates - $registers_mw - $spare_flops_mw}] $figure(combinational_power_mw)]
close $out

puts [format "power_by_class: %.4f mW of standard cells in %d classes; clock tree %.4f, clock gates %.4f, register clock pins %.4f mW" \
    $cell_figure [llength [array names by_class]] [lindex $by_class(clock_tree) 4] [lindex $by_class(clock_gates) 4] \
    [lindex $by_class(registers_clock) 4]]
