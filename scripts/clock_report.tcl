foreach name {TECH_DIR SDC_FUNC CLOCK_REPORT_INPUT CLOCK_REPORT_CORNER CLOCK_REPORT_PARASITICS CLOCK_REPORT_OUTPUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "clock_report: environment variable $name is not set"
    }
}
# The corner is slow, fast or typical; parasitics are placement,
# global_routing or a SPEF file
source $::env(TECH_DIR)/tech.tcl
set corner $::env(CLOCK_REPORT_CORNER)
set libraries [dict get [dict create slow $slow_libs fast $fast_libs typical $typical_libs] $corner]
foreach lib $libraries {
    read_liberty $lib
}
read_db $::env(CLOCK_REPORT_INPUT)
set ::clock_tree_built 1
set ::flow_scan_free 1
read_sdc $::env(SDC_FUNC)
set_case_analysis 0 [get_ports scan_en]
source $::env(TECH_DIR)/rc.tcl
set_wire_rc -clock -layer M5
set parasitics $::env(CLOCK_REPORT_PARASITICS)
if {$parasitics eq "placement" || $parasitics eq "global_routing"} {
    estimate_parasitics -$parasitics
} else {
    read_spef $parasitics
}
# A test case shifts a clock arrival or slows a clock net here
if {[info exists ::env(CLOCK_REPORT_CASE)] && $::env(CLOCK_REPORT_CASE) ne ""} {
    source $::env(CLOCK_REPORT_CASE)
}
# The SRAM lead is judged where a window is given, as "low high" in ps
set window {}
if {[info exists ::env(CLOCK_REPORT_LEAD_WINDOW)] && $::env(CLOCK_REPORT_LEAD_WINDOW) ne ""} {
    set window $::env(CLOCK_REPORT_LEAD_WINDOW)
    if {[llength $window] != 2 || ![string is double [lindex $window 0]] || ![string is double [lindex $window 1]]} {
        error "clock_report: CLOCK_REPORT_LEAD_WINDOW is not two numbers: $window"
    }
}
set report [open $::env(CLOCK_REPORT_OUTPUT) w]
puts $report "corner $corner, parasitics [file tail $parasitics], rising edge, derates included"

proc rise_arrival {pin} {
    return [get_property $pin arrival_max_rise]
}
proc pin_slew {pin} {
    return [get_property $pin slew_max]
}

# INSERTION DELAY AND SKEW
# Over the register clock pins of each clock; SRAMs are listed apart
puts $report ""
puts $report [format "%-11s %7s %9s %9s %9s %9s %11s" clock sinks min_ps mean_ps max_ps spread_ps max_slew_ps]
foreach clock {clk_core clk_fabric} {
    set arrivals {}
    set worst_slew 0.0
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] eq "fakeram7_128x64"} {
            continue
        }
        lappend arrivals [rise_arrival $pin]
        set worst_slew [expr {max($worst_slew, [pin_slew $pin])}]
    }
    set arrivals [lsort -real $arrivals]
    set sum 0.0
    foreach arrival $arrivals {
        set sum [expr {$sum + $arrival}]
    }
    puts $report [format "%-11s %7d %9.1f %9.1f %9.1f %9.1f %11.1f" $clock [llength $arrivals] [lindex $arrivals 0] \
        [expr {$sum / [llength $arrivals]}] [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}] \
        $worst_slew]
}
puts $report ""
puts $report "skew between related registers (setup view, uncertainty included):"
report_clock_skew -digits 1 > /tmp/clock_report_skew_[pid].txt
set skew_file [open /tmp/clock_report_skew_[pid].txt]
puts $report [string trimright [read $skew_file]]
close $skew_file
file delete /tmp/clock_report_skew_[pid].txt

# SRAMS AGAINST THEIR DRIVING REGISTERS
# Lead is the registers' mean clock arrival less the SRAM's. Hold buffers are
# the buffers that hold repair put anywhere on the paths from the driving
# registers to the SRAM's inputs: when the nets at the pins were held out
# of repair, it put them one gate back, on the registers' outputs.
puts $report ""
puts $report [format "%-34s %9s %9s %9s %7s %9s %7s" sram registers reg_ps sram_ps lead_ps slew_ps hold_buffers]
set total_hold 0
set leads {}
foreach sram [get_cells -filter {ref_name == fakeram7_128x64} *] {
    set name [get_full_name $sram]
    set inputs [get_pins -of_objects $sram -filter {direction == input && name != clk}]
    set sum 0.0
    set count 0
    foreach cell [get_fanin -to $inputs -flat -only_cells -startpoints_only] {
        if {[regexp {^(DFF|SDF)} [get_property $cell ref_name]]} {
            set sum [expr {$sum + [rise_arrival [get_pins -of_objects $cell -filter {name == CLK}]]}]
            incr count
        }
    }
    set hold_buffers 0
    foreach cell [get_fanin -to $inputs -flat -only_cells] {
        if {[string match hold* [get_full_name $cell]]} {
            incr hold_buffers
        }
    }
    incr total_hold $hold_buffers
    if {$count == 0} {
        error "clock_report: no register drives $name"
    }
    set clock_pin [get_pins -of_objects $sram -filter {name == clk}]
    set mean [expr {$sum / $count}]
    set sram_arrival [rise_arrival $clock_pin]
    lappend leads [list $name [expr {$mean - $sram_arrival}]]
    puts $report [format "%-34s %9d %9.1f %9.1f %7.1f %9.1f %7d" $name $count $mean $sram_arrival \
        [expr {$mean - $sram_arrival}] [pin_slew $clock_pin] $hold_buffers]
}
puts $report "hold buffers at SRAM inputs: $total_hold"

# LEAD WINDOW
set misses 0
if {[llength $window] == 2} {
    lassign $window low high
    puts $report ""
    if {[llength $leads] == 0} {
        puts $report "FAIL sram_lead: no SRAM found"
        incr misses
    }
    foreach entry $leads {
        lassign $entry name lead
        if {$lead < $low || $lead > $high} {
            puts $report [format "FAIL sram_lead: %s leads by %.1f ps at %s, outside %g to %g" $name $lead $corner $low $high]
            incr misses
        }
    }
    if {$misses == 0} {
        set sorted [lsort -real [lmap entry $leads {lindex $entry 1}]]
        puts $report [format "PASS sram_lead: %d SRAMs lead by %.1f to %.1f ps at %s, within %g to %g" [llength $leads] \
            [lindex $sorted 0] [lindex $sorted end] $corner $low $high]
    }
}

# CLOCK NETWORK SLEW
# Every pin of each clock's network, walked net by net from its port: inputs
# and outputs of buffers and inverters, CLK and GCLK of clock gates, register
# and SRAM clock pins. A cell of any other kind on a clock net stops the
# report, as its pins would go unmeasured.
set block [ord::get_db_block]
set network_pins {}
foreach clock {clk_core clk_fabric} {
    set port [$block findBTerm $clock]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        error "clock_report: no net at the port $clock"
    }
    set nets [list [$port getNet]]
    set visited [dict create]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $visited [$net getName]]} {
            continue
        }
        dict set visited [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin_name [$inst getName]/[[$iterm getMTerm] getName]
            set output ""
            if {[[$inst getMaster] isBlock] && [[$iterm getMTerm] getName] eq "clk"} {
                set kind sram
            } elseif {[regexp {^(DFF|SDF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                set kind register
            } elseif {[regexp {^ICG} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                set kind gate
                set output GCLK
            } elseif {[regexp {^(INV|CKINV)} $master]} {
                set kind inverter
                set output Y
            } elseif {[regexp {^(BUF|HB)} $master]} {
                set kind buffer
                set output Y
            } else {
                error "clock_report: $pin_name ($master) on the clock net [$net getName] is not a buffer, inverter, clock gate, register or SRAM clock pin"
            }
            lappend network_pins [list $clock $kind $pin_name]
            if {$output ne ""} {
                set output_iterm [$inst findITerm $output]
                if {$output_iterm eq "NULL" || [$output_iterm getNet] eq "NULL"} {
                    continue
                }
                lappend network_pins [list $clock ${kind}_output [$inst getName]/$output]
                lappend nets [$output_iterm getNet]
            }
        }
    }
}
set pin_slews {}
foreach entry $network_pins {
    lassign $entry clock kind pin_name
    set pin [get_pins [string map {\\ ""} $pin_name]]
    if {[llength $pin] != 1} {
        error "clock_report: no timing pin for $pin_name"
    }
    set slew [pin_slew $pin]
    if {![string is double -strict $slew]} {
        error "clock_report: no slew at $pin_name"
    }
    lappend pin_slews [list $clock $kind [get_full_name $pin] $slew]
}
set pin_slews [lsort -real -decreasing -index 3 $pin_slews]
foreach clock {clk_core clk_fabric} {
    if {[llength [lsearch -all -index 1 [lsearch -all -inline -index 0 $pin_slews $clock] register]] == 0} {
        error "clock_report: the walk from $clock reached no register"
    }
}
set kind_names [dict create buffer "buffer input" buffer_output "buffer output" inverter "inverter input" \
    inverter_output "inverter output" gate "clock gate CLK" gate_output "clock gate GCLK" register "register clock" \
    sram "SRAM clock"]
puts $report ""
puts $report "slew at every pin of the clock network, by kind of pin:"
puts $report [format "%-11s %-16s %7s %9s  %s" clock kind pins worst_ps worst_pin]
foreach clock {clk_core clk_fabric} {
    dict for {kind kind_name} $kind_names {
        set entries [lsearch -all -inline -index 1 [lsearch -all -inline -index 0 $pin_slews $clock] $kind]
        if {[llength $entries] == 0} {
            continue
        }
        lassign [lindex $entries 0] clock kind worst_pin worst
        puts $report [format "%-11s %-16s %7d %9.1f  %s" $clock $kind_name [llength $entries] $worst $worst_pin]
    }
}
lassign [lindex $pin_slews 0] clock kind worst_pin worst_slew
puts $report ""
puts $report [format "worst slew in the clock network: %.1f ps at %s (%s)" $worst_slew $worst_pin [dict get $kind_names $kind]]
puts $report ""
puts $report "slew at every pin of the clock network, slowest first:"
puts $report [format "%9s  %-11s %-16s %s" slew_ps clock kind pin]
foreach entry $pin_slews {
    lassign $entry clock kind pin_name slew
    puts $report [format "%9.1f  %-11s %-16s %s" $slew $clock [dict get $kind_names $kind] $pin_name]
}
# The slew limit is judged where one is given, in ps, over every pin of the clock network
set slew_misses 0
if {[info exists ::env(CLOCK_REPORT_SLEW_LIMIT)] && $::env(CLOCK_REPORT_SLEW_LIMIT) ne ""} {
    set slew_limit $::env(CLOCK_REPORT_SLEW_LIMIT)
    if {![string is double -strict $slew_limit]} {
        error "clock_report: CLOCK_REPORT_SLEW_LIMIT is not a number: $slew_limit"
    }
    foreach entry $pin_slews {
        if {[lindex $entry 3] > $slew_limit} {
            incr slew_misses
        }
    }
    puts $report ""
    if {$slew_misses > 0} {
        puts $report [format "FAIL clock_slew: %d pins over %g ps at %s, worst %.1f ps at %s" $slew_misses $slew_limit $corner $worst_slew $worst_pin]
    } else {
        puts $report [format "PASS clock_slew: %d pins of the clock network at most %g ps at %s, worst %.1f ps at %s" \
            [llength $pin_slews] $slew_limit $corner $worst_slew $worst_pin]
    }
}
close $report
if {$misses > 0} {
    puts "clock_report: FAIL ($misses SRAM leads outside $window ps)"
    exit 1
}
if {$slew_misses > 0} {
    puts "clock_report: FAIL ($slew_misses clock pins over the slew limit)"
    exit 1
}
