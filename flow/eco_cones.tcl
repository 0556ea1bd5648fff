foreach name {TECH_DIR ECO_CONES_OUTPUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "eco_cones: environment variable $name is not set"
    }
}
source $::env(TECH_DIR)/tech.tcl

# USES
# One run of the tool holds one design, so this script runs once for each use:
# - on a netlist alone, it lists the netlist's registers with their masters
#   and clock sources;
# - on a routed database (ECO_CONES_DATABASE), it lists the signature of the
#   function of every net that logic drives, over registers, ports and macro
#   pins;
# - on the patched netlist with the compare points that differ from the
#   release, it writes the patch: the new and changed endpoints, their fan-in
#   cones as cells and nets, and the new registers. A cone stops at a leaf:
#   a register, port or macro pin, or a net of the database with the same
#   signature, which the patch then reuses.
proc optional_file {name} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return ""
}
set database [optional_file ECO_CONES_DATABASE]
set points_file [optional_file ECO_CONES_POINTS]
set signatures_file [optional_file ECO_CONES_SIGNATURES]
if {$database eq "" && [optional_file ECO_CONES_NETLIST] eq ""} {
    error "eco_cones: neither ECO_CONES_NETLIST nor ECO_CONES_DATABASE is set"
}
if {$points_file ne "" && [optional_file ECO_CONES_REFERENCE] eq ""} {
    error "eco_cones: environment variable ECO_CONES_REFERENCE is not set"
}

# DESIGN
if {$database ne ""} {
    read_db $database
    set design_name [file tail $database]
} else {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    foreach lib $slow_libs {
        read_liberty $lib
    }
    read_verilog $::env(ECO_CONES_NETLIST)
    link_design implied_pricer
    set design_name [file tail $::env(ECO_CONES_NETLIST)]
}
set block [ord::get_db_block]

# NAMES
# A register goes by its name without the type suffix that synthesis adds,
# such as $_DFFE_PP_, which can change with its logic
proc plain_name {name} {
    return [string map {\\ ""} $name]
}
proc register_name {inst} {
    set name [plain_name [$inst getName]]
    regsub {\$_[A-Za-z0-9_]+_$} $name "" name
    return $name
}

# Logic function of a cell: its name without drive strength and threshold
proc cell_function {master_name} {
    if {[regexp {^(.+?)x(p[0-9]+|[0-9]+)[a-z]*_ASAP7_75t_[A-Z]+$} $master_name -> function]} {
        return $function
    }
    return $master_name
}

proc cell_kind {master} {
    set name [$master getName]
    if {[$master isBlock]} {
        return macro
    }
    if {[regexp {^(DFF|SDF)} $name]} {
        return register
    }
    if {[string match ICG* $name]} {
        return clock_gate
    }
    if {[string match TIEHI* $name]} {
        return tie_high
    }
    if {[string match TIELO* $name]} {
        return tie_low
    }
    return logic
}

proc signal_iterms {inst direction} {
    set iterms {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {$direction eq "input" && [$iterm isInputSignal]} {
            lappend iterms $iterm
        } elseif {$direction eq "output" && [$iterm isOutputSignal]} {
            lappend iterms $iterm
        }
    }
    return [lsort -command {apply {{a b} {string compare [[$a getMTerm] getName] [[$b getMTerm] getName]}}} $iterms]
}

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# SIGNATURES
# The function of a net as three checksums, 96 bits in all, of a canonical
# text: its leaf, or the logic function of its driving cell over the
# signatures of that cell's inputs. Buffers are looked through, and the
# inputs of symmetric functions sorted, so that a netlist and the database
# built from it agree where their logic is the same.
set symmetric_functions {AND2 AND3 AND4 AND5 OR2 OR3 OR4 OR5 NAND2 NAND3 NAND4 NOR2 NOR3 NOR4 XOR2 XNOR2 MAJ MAJI}
proc digest {text} {
    return [format %08x%08x%08x [zlib crc32 $text] [zlib crc32 [string reverse $text]] [zlib adler32 $text]]
}
proc net_signature {net} {
    if {$net eq "NULL"} {
        return "undriven"
    }
    set id [$net getId]
    if {[info exists ::signature($id)]} {
        return $::signature($id)
    }
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} {
        set bterms [$net getBTerms]
        set result [expr {[llength $bterms] > 0 ? "port:[[lindex $bterms 0] getName]" : "undriven"}]
        set ::signature($id) $result
        return $result
    }
    set inst [$driver getInst]
    set pin [[$driver getMTerm] getName]
    switch [cell_kind [$inst getMaster]] {
        register { set result "register:[register_name $inst]:$pin" }
        macro { set result "macro:[plain_name [$inst getName]]:$pin" }
        clock_gate { set result "clock_gate:[plain_name [$inst getName]]" }
        tie_high { set result "constant:1" }
        tie_low { set result "constant:0" }
        default {
            set function [cell_function [[$inst getMaster] getName]]
            set inputs [signal_iterms $inst input]
            if {[regexp {^(BUF|HB[0-9])$} $function] && [llength $inputs] == 1} {
                set result [net_signature [[lindex $inputs 0] getNet]]
            } else {
                set parts {}
                foreach iterm $inputs {
                    lappend parts [net_signature [$iterm getNet]]
                }
                if {$function in $::symmetric_functions} {
                    set parts [lsort $parts]
                } else {
                    set parts [lmap iterm $inputs part $parts {string cat [[$iterm getMTerm] getName] = $part}]
                }
                set result [digest "$function.${pin}([join $parts ,])"]
            }
        }
    }
    set ::signature($id) $result
    return $result
}

# Clock source of a clock pin: the port, through buffers and inverters, or
# the clock gate that drives it
proc clock_source {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq "NULL"} {
            return "none"
        }
        set driver [driver_iterm $net]
        if {$driver eq "NULL"} {
            set bterms [$net getBTerms]
            if {[llength $bterms] > 0} {
                return "port:[[lindex $bterms 0] getName]"
            }
            return "none"
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[cell_kind $master] eq "clock_gate"} {
            return "clock_gate:[plain_name [$inst getName]]"
        }
        if {![regexp {^(BUF|INV|HB|CKINV)} [$master getName]]} {
            return "logic:[plain_name [$inst getName]]"
        }
        set net [[lindex [signal_iterms $inst input] 0] getNet]
    }
    return "none"
}

# DATABASE SIGNATURES
# Each function that logic drives in the database, with the net that carries
# it nearest its driving gate: behind no buffer, where there is such a net
if {$database ne ""} {
    array set chosen {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isDoNotTouch]} {
            continue
        }
        set driver [driver_iterm $net]
        if {$driver eq "NULL" || [cell_kind [[$driver getInst] getMaster]] ne "logic"} {
            continue
        }
        set value [net_signature $net]
        if {![regexp {^[0-9a-f]{24}$} $value]} {
            continue
        }
        set behind_buffer [regexp {^(BUF|HB[0-9])$} [cell_function [[[$driver getInst] getMaster] getName]]]
        if {![info exists chosen($value)] || ([lindex $chosen($value) 1] && !$behind_buffer)} {
            set chosen($value) [list [plain_name [$net getName]] $behind_buffer]
        }
    }
    set output [open $::env(ECO_CONES_OUTPUT) w]
    puts $output "# net signature and name of $design_name, written by flow/eco_cones.tcl"
    foreach value [lsort [array names chosen]] {
        puts $output [list net $value [lindex $chosen($value) 0]]
    }
    close $output
    puts "eco_cones: [array size chosen] functions of logic in $design_name"
    exit 0
}

# REGISTERS
array set register_clock {}
array set register_master {}
array set register_instance {}
array set instance_register {}
foreach inst [$block getInsts] {
    if {[cell_kind [$inst getMaster]] eq "register"} {
        set name [register_name $inst]
        set register_master($name) [[$inst getMaster] getName]
        set register_instance($name) [plain_name [$inst getName]]
        set instance_register([plain_name [$inst getName]]) $inst
        set register_clock($name) [clock_source [[$inst findITerm CLK] getNet]]
    }
}
puts "eco_cones: [array size register_clock] registers in $design_name"

if {$points_file eq ""} {
    set output [open $::env(ECO_CONES_OUTPUT) w]
    puts $output "# register name, instance, master, clock source of $design_name, written by flow/eco_cones.tcl"
    foreach name [lsort [array names register_clock]] {
        puts $output [list register $name $register_instance($name) $register_master($name) $register_clock($name)]
    }
    close $output
    exit 0
}

# RELEASE REGISTERS
array set old_clock {}
set file [open $::env(ECO_CONES_REFERENCE)]
while {[gets $file line] >= 0} {
    if {[lindex $line 0] eq "register"} {
        lassign $line - name instance master clock
        set old_clock($name) $clock
    }
}
close $file
if {[array size old_clock] == 0} {
    error "eco_cones: $::env(ECO_CONES_REFERENCE) lists no registers"
}
set new_registers {}
foreach name [lsort [array names register_clock]] {
    if {![info exists old_clock($name)]} {
        lappend new_registers $name
    }
}
set reclocked {}
foreach name [array names register_clock] {
    if {[info exists old_clock($name)] && $old_clock($name) ne $register_clock($name)} {
        lappend reclocked "$name ($old_clock($name) -> $register_clock($name))"
    }
}
if {[llength $reclocked] > 0} {
    error "eco_cones: registers with another clock, which the ECO does not handle: $reclocked"
}

# ENDPOINTS
# Each compare point that differs names a register's data input
# (INSTANCE:data), an output port, or an input pin of a macro or clock gate
# (INSTANCE.PIN); each becomes {status kind name pin net}
set changed {}
set file [open $points_file]
while {[gets $file line] >= 0} {
    if {[lindex $line 0] ne "point"} {
        continue
    }
    set point [lindex $line 1]
    if {[regexp {^(.+):data$} $point -> instance_name]} {
        if {![info exists instance_register($instance_name)]} {
            error "eco_cones: point $point names no register of the netlist"
        }
        set inst $instance_register($instance_name)
        set name [register_name $inst]
        set status [expr {[info exists old_clock($name)] ? "changed" : "new"}]
        lappend changed [list $status register $name D [[$inst findITerm D] getNet]]
    } elseif {[$block findBTerm $point] ne "NULL"} {
        lappend changed [list changed port $point - [[$block findBTerm $point] getNet]]
    } elseif {[regexp {^(.+)\.([^.]+)$} $point -> instance_name pin]} {
        set inst NULL
        foreach candidate [$block getInsts] {
            if {[plain_name [$candidate getName]] eq $instance_name} {
                set inst $candidate
                break
            }
        }
        if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL" || [cell_kind [$inst getMaster]] ni {macro clock_gate}} {
            error "eco_cones: point $point names no macro or clock-gate pin of the netlist"
        }
        lappend changed [list changed [cell_kind [$inst getMaster]] $instance_name $pin [[$inst findITerm $pin] getNet]]
    } else {
        error "eco_cones: unread point $point"
    }
}
close $file
if {[llength $changed] == 0} {
    error "eco_cones: $points_file lists no points"
}
set listed [lmap entry $changed {lindex $entry 2}]
foreach name $new_registers {
    if {$name ni $listed} {
        error "eco_cones: new register $name is not among the points that differ"
    }
}

# CONES
# Cells of the changed and new cones, down to their leaves; each net of a
# cone is named by the patched netlist, each leaf by what drives it
array set cone_cell {}
array set leaf {}
array set database_net {}
set reused 0
if {$signatures_file ne ""} {
    set file [open $signatures_file]
    while {[gets $file line] >= 0} {
        if {[lindex $line 0] eq "net"} {
            set database_net([lindex $line 1]) [lindex $line 2]
        }
    }
    close $file
    if {[array size database_net] == 0} {
        error "eco_cones: $signatures_file lists no nets"
    }
}
proc collect_cone {net} {
    if {$net eq "NULL"} {
        return
    }
    set id [$net getId]
    if {[info exists ::visited($id)]} {
        return
    }
    set ::visited($id) 1
    set driver [driver_iterm $net]
    set net_name [plain_name [$net getName]]
    if {$driver eq "NULL"} {
        set bterms [$net getBTerms]
        if {[llength $bterms] > 0} {
            set ::leaf($net_name) [list port [[lindex $bterms 0] getName] -]
        } else {
            set ::leaf($net_name) [list undriven - -]
        }
        return
    }
    set inst [$driver getInst]
    set pin [[$driver getMTerm] getName]
    switch [cell_kind [$inst getMaster]] {
        register {
            set ::leaf($net_name) [list register [register_name $inst] $pin]
        }
        macro {
            set ::leaf($net_name) [list macro [plain_name [$inst getName]] $pin]
        }
        clock_gate {
            error "eco_cones: a cone reaches the output of clock gate [$inst getName]"
        }
        tie_high {
            set ::leaf($net_name) [list constant 1 -]
        }
        tie_low {
            set ::leaf($net_name) [list constant 0 -]
        }
        default {
            set value [net_signature $net]
            if {[info exists ::database_net($value)]} {
                set ::leaf($net_name) [list net $::database_net($value) -]
                incr ::reused
                return
            }
            set inst_name [plain_name [$inst getName]]
            if {![info exists ::cone_cell($inst_name)]} {
                set connections {}
                foreach iterm [concat [signal_iterms $inst input] [signal_iterms $inst output]] {
                    if {[$iterm getNet] ne "NULL"} {
                        lappend connections [[$iterm getMTerm] getName] [plain_name [[$iterm getNet] getName]]
                    }
                }
                set ::cone_cell($inst_name) [list [[$inst getMaster] getName] $connections]
                foreach iterm [signal_iterms $inst input] {
                    collect_cone [$iterm getNet]
                }
            }
        }
    }
}
foreach entry $changed {
    collect_cone [lindex $entry 4]
}
set counts [dict create new 0 changed 0]
foreach entry $changed {
    dict incr counts [lindex $entry 0]
}

# PATCH
set output [open $::env(ECO_CONES_OUTPUT) w]
puts $output "# Patch of $design_name against the release, written by flow/eco_cones.tcl"
puts $output "# endpoint status kind name pin net; register name instance master clock;"
puts $output "# cell name master {pin net ...}; leaf net kind name pin, kind register, port, macro, constant or net"
foreach entry $changed {
    lassign $entry status kind name pin net
    puts $output [list endpoint $status $kind $name $pin [plain_name [$net getName]]]
}
foreach name $new_registers {
    puts $output [list register $name $register_instance($name) $register_master($name) $register_clock($name)]
}
foreach name [lsort [array names cone_cell]] {
    puts $output [list cell $name {*}$cone_cell($name)]
}
foreach net_name [lsort [array names leaf]] {
    puts $output [list leaf $net_name {*}$leaf($net_name)]
}
close $output

# Cells of the cones by function
array set by_function {}
foreach name [array names cone_cell] {
    incr by_function([cell_function [lindex $cone_cell($name) 0]])
}
puts "eco_cones: [dict get $counts new] new and [dict get $counts changed] changed endpoints,\
    [llength $new_registers] new registers,\
    [array size cone_cell] cone cells, [array size leaf] leaves, $reused of them nets of the database"
puts "eco_cones: cone cells by function: [lmap name [lsort [array names by_function]] {string cat $name " " $by_function($name)}]"
foreach entry $changed {
    lassign $entry status kind name pin
    puts "eco_cones: $status $kind $name $pin"
}
