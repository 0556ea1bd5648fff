foreach name {GATING_DATABASE GATING_ACTIVITY GATING_RECORD GATING_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "register_gating: environment variable $name is not set"
    }
    if {$name ne "GATING_REPORT" && ![file readable $::env($name)]} {
        error "register_gating: no file $::env($name) ($name)"
    }
}

# ACTIVITY
# Toggle rate (transitions a second) and duty of each pin, as the sign-off's
# workload measured them on the final netlist. Every line that sets an
# activity must read as one; the loop at the end of the file is left.
set data_lines 0
set other_lines 0
set channel [open $::env(GATING_ACTIVITY)]
while {[gets $channel line] >= 0} {
    if {![string match {set "::so::activity(*} $line]} {
        incr other_lines
        continue
    }
    if {![regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> key rate duty] ||
        ![string is double -strict $rate] || ![string is double -strict $duty]} {
        close $channel
        error "register_gating: unparsed line of [file tail $::env(GATING_ACTIVITY)]: $line"
    }
    set toggle_rate([string map {\\ ""} $key]) $rate
    incr data_lines
}
close $channel
if {$data_lines == 0} {
    error "register_gating: no activity in [file tail $::env(GATING_ACTIVITY)]"
}
foreach port {clk_core clk_fabric} {
    if {![info exists toggle_rate($port)] || $toggle_rate($port) <= 0.0} {
        error "register_gating: no toggle rate of the clock port $port in [file tail $::env(GATING_ACTIVITY)]"
    }
    set frequency($port) [expr {$toggle_rate($port) / 2.0}]
}

# REGISTER RECORD
# Synthesis records each register it kept and the clock gate it put it
# behind; the layout must keep every one behind the same gate
set record_gate [dict create]
set channel [open $::env(GATING_RECORD)]
while {[gets $channel line] >= 0} {
    if {[string index $line 0] eq "#"} {
        continue
    }
    set fields [split $line \t]
    if {[llength $fields] != 6 || [lindex $fields 1] ni {kept removed}} {
        close $channel
        error "register_gating: unparsed line of [file tail $::env(GATING_RECORD)]: $line"
    }
    lassign $fields source fate instance pin polarity detail
    if {$fate ne "kept"} {
        continue
    }
    if {$detail eq "-"} {
        set gate ""
    } elseif {![regexp {^behind the clock gate (\S+)$} $detail -> gate]} {
        close $channel
        error "register_gating: unparsed line of [file tail $::env(GATING_RECORD)]: $line"
    }
    dict set record_gate [string map {/ .} $instance] [string map {/ .} $gate]
}
close $channel
if {[dict size $record_gate] == 0} {
    error "register_gating: no kept registers in [file tail $::env(GATING_RECORD)]"
}

# CLOCK PATHS
# Each register's clock pin is followed up through buffers and inverters to
# a clock gate or to the clock port
read_db $::env(GATING_DATABASE)
set block [ord::get_db_block]

proc plain_name {inst} {
    return [string map {\\ ""} [$inst getName]]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Returns {gate port}: the clock gate (or "") and the port at the root
proc clock_source {net} {
    set gate ""
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return [list $gate ""]
        }
        foreach bterm [$net getBTerms] {
            return [list $gate [$bterm getName]]
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return [list $gate ""]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            if {$gate eq ""} {
                set gate [plain_name $inst]
            }
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return [list $gate ""]
        }
    }
    return [list $gate ""]
}

set registers 0
set wrong_clock {}
set without_activity {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]} {
        continue
    }
    set name [plain_name $inst]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        lappend wrong_clock "$name (no clock net)"
        continue
    }
    lassign [clock_source [$clock_pin getNet]] gate port
    if {![info exists frequency($port)]} {
        lappend wrong_clock "$name (from '$port')"
        continue
    }
    set output ""
    foreach pin {QN Q} {
        if {[$inst findITerm $pin] ne "NULL" && [info exists toggle_rate($name.$pin)]} {
            set output $pin
            break
        }
    }
    if {$output eq "" || ![info exists toggle_rate($name.CLK)]} {
        lappend without_activity $name
        continue
    }
    if {[string match spare_* $name]} {
        set unit spares
    } elseif {[string first . $name] < 0} {
        set unit top
    } else {
        set unit [lindex [split $name .] 0]
    }
    incr registers
    set traced_gate($name) $gate
    set per_cycle [expr {$toggle_rate($name.$output) / $frequency($port)}]
    set clock_share [expr {$toggle_rate($name.CLK) / $toggle_rate($port)}]
    lappend unit_registers($unit) [list $gate $port $per_cycle $clock_share]
    if {$gate ne ""} {
        lappend gate_registers($gate) [list $port $per_cycle $clock_share]
    }
}
if {[llength $wrong_clock] > 0} {
    error "register_gating: [llength $wrong_clock] registers are not clocked through buffers and gates from a clock port,\
        such as [lindex $wrong_clock 0]"
}
if {[llength $without_activity] > 0} {
    error "register_gating: [llength $without_activity] registers have no activity at their clock pin or output,\
        such as [lindex $without_activity 0]"
}
if {$registers == 0} {
    error "register_gating: no registers in [file tail $::env(GATING_DATABASE)]"
}
set record_missing {}
set record_differs {}
dict for {name gate} $record_gate {
    if {![info exists traced_gate($name)]} {
        lappend record_missing $name
    } elseif {$traced_gate($name) ne $gate} {
        lappend record_differs "$name behind '$traced_gate($name)', recorded behind '$gate'"
    }
}
if {[llength $record_missing] > 0 || [llength $record_differs] > 0} {
    error "register_gating: of [dict size $record_gate] registers in [file tail $::env(GATING_RECORD)],\
        [llength $record_missing] are not in the layout and [llength $record_differs] are behind another gate,\
        such as [lindex [concat $record_missing $record_differs] 0]"
}

# REPORT
# Q/cycle: Q toggles a cycle of the register's own clock; under 0.5, the
# register takes an unchanged value in most cycles. Clock share: the clock
# pin's toggles against its port's, so the share of cycles a gate lets pass.
set report [open $::env(GATING_REPORT) w]
puts $report "registers by clock gating, [file tail $::env(GATING_DATABASE)] traced from each clock pin; activity of the workload\
    ([file tail $::env(GATING_ACTIVITY)], $data_lines pins)"
puts $report [format "workload clocks: clk_core %.2f MHz, clk_fabric %.2f MHz (half the toggle rates of the ports)" \
    [expr {$frequency(clk_core) / 1e6}] [expr {$frequency(clk_fabric) / 1e6}]]
puts $report "spares: the spare flops of the spare cell groups, at top level; top: other registers at top level"
puts $report "every one of the [dict size $record_gate] registers in synthesis's record ([file tail $::env(GATING_RECORD)])\
    is in the layout, behind the gate recorded there"
puts $report ""
puts $report "by unit: gated = behind a clock gate; free = clocked straight from the tree; Q/cycle = Q toggles per clock cycle"
puts $report [format "%-16s %9s %7s %7s %7s %11s %10s %10s %10s %10s" unit registers gated gated_% free \
    gated_clock free_Q<0.5 free_Q<0.1 free_Q<.01 free_Q=0]
set totals {0 0 0 0 0 0 0}
set clock_share_sum 0.0
foreach unit [lsort -dictionary [array names unit_registers]] {
    set counts {0 0 0 0 0 0 0}
    set share_sum 0.0
    foreach entry $unit_registers($unit) {
        lassign $entry gate port per_cycle clock_share
        set row [list 1 [expr {$gate ne ""}] [expr {$gate eq ""}]]
        if {$gate eq ""} {
            lappend row [expr {$per_cycle < 0.5}] [expr {$per_cycle < 0.1}] [expr {$per_cycle < 0.01}] [expr {$per_cycle == 0.0}]
        } else {
            lappend row 0 0 0 0
            set share_sum [expr {$share_sum + $clock_share}]
        }
        set counts [lmap a $counts b $row {expr {$a + $b}}]
    }
    set totals [lmap a $totals b $counts {expr {$a + $b}}]
    set clock_share_sum [expr {$clock_share_sum + $share_sum}]
    lassign $counts count gated free low tenth hundredth never
    puts $report [format "%-16s %9d %7d %7.1f %7d %11s %10d %10d %10d %10d" $unit $count $gated [expr {100.0 * $gated / $count}] \
        $free [expr {$gated > 0 ? [format %.3f [expr {$share_sum / $gated}]] : "-"}] $low $tenth $hundredth $never]
}
lassign $totals count gated free low tenth hundredth never
puts $report [format "%-16s %9d %7d %7.1f %7d %11s %10d %10d %10d %10d" all $count $gated [expr {100.0 * $gated / $count}] \
    $free [expr {$gated > 0 ? [format %.3f [expr {$clock_share_sum / $gated}]] : "-"}] $low $tenth $hundredth $never]
puts $report "gated_clock: mean share of cycles in which the gated registers' clock pins toggle"

puts $report ""
puts $report "by clock gate: registers behind it, the share of cycles it lets pass, and its registers' Q toggles per cycle"
puts $report [format "%-44s %-10s %9s %11s %9s %10s" gate clock registers clock_share Q/cycle Q<0.5]
foreach gate [lsort -dictionary [array names gate_registers]] {
    set entries $gate_registers($gate)
    set share [expr {[tcl::mathop::+ 0.0 {*}[lmap entry $entries {lindex $entry 2}]] / [llength $entries]}]
    set load [expr {[tcl::mathop::+ 0.0 {*}[lmap entry $entries {lindex $entry 1}]] / [llength $entries]}]
    set gate_low 0
    foreach entry $entries {
        if {[lindex $entry 1] < 0.5} {
            incr gate_low
        }
    }
    puts $report [format "%-44s %-10s %9d %11.3f %9.3f %10d" $gate [lindex $entries 0 0] [llength $entries] $share $load $gate_low]
}
close $report

puts [format "register_gating: %d registers, %d behind clock gates (%.1f%%), %d free, %d of them with Q toggling in under half the cycles" \
    $count $gated [expr {100.0 * $gated / $count}] $free $low]
