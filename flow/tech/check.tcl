lassign $argv platform setup
if {$platform eq "" || $setup eq ""} {
    puts stderr "usage: tclsh flow/tech/check.tcl PLATFORM_DIR SETUP_DIR"
    exit 2
}
set platform [file normalize $platform]
set setup [file normalize $setup]
set passed 0
set failed 0

proc verdict {rule faults} {
    global passed failed
    if {[llength $faults]} {
        incr failed
        foreach fault [lrange $faults 0 9] { puts "FAIL $rule: $fault" }
        if {[llength $faults] > 10} { puts "FAIL $rule: and [expr {[llength $faults] - 10}] more" }
    } else {
        incr passed
        puts "pass $rule"
    }
}

# THE KIT, READ AFRESH
proc kit_value {name} {
    global platform
    set rules "include \$(PLATFORM_DIR)/config.mk\nprint-%: ; @echo \$(\$*)\n"
    string trim [exec make -s -f - PLATFORM_DIR=$platform {ASAP7_USE_VT=LVT SLVT} print-$name << $rules]
}

proc record {command args} { lappend ::recorded [list $command $args] }
proc record_commands {script} {
    set reader [interp create -safe]
    foreach command {set_layer_rc set_wire_rc make_tracks set_routing_layers} {
        interp alias $reader $command {} record $command
    }
    set ::recorded {}
    set file [open $script]
    $reader eval [read $file]
    close $file
    interp delete $reader
    return $::recorded
}

proc read_text {name} {
    set file [open $name rb]
    set data [read $file]
    close $file
    if {[string match *.gz $name]} { set data [zlib gunzip $data] }
    return $data
}

# Cell name -> list of output functions, from every Liberty file given.
proc liberty_cells {files} {
    set cells [dict create]
    foreach name $files {
        set text [read_text $name]
        set starts [regexp -all -inline -indices {\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $text]
        set count [expr {[llength $starts] / 2}]
        for {set i 0} {$i < $count} {incr i} {
            lassign [lindex $starts [expr {2 * $i + 1}]] from to
            set cell [string range $text $from $to]
            set body_end [expr {$i + 1 < $count ? [lindex $starts [expr {2 * $i + 2}] 0] : [string length $text]}]
            set body [string range $text $to $body_end]
            set functions [lmap {all function} [regexp -all -inline {\mfunction\s*:\s*"([^"]*)"} $body] { string trim $function }]
            dict set cells $cell $functions
        }
    }
    return $cells
}

proc option {words name} {
    set at [lsearch -exact $words $name]
    if {$at < 0} { return "" }
    lindex $words [expr {$at + 1}]
}

proc barred {cell patterns} {
    foreach pattern $patterns { if {[string match $pattern $cell]} { return 1 } }
    return 0
}

proc is_buffer {functions} {
    expr {[llength $functions] == 1 && [regexp {^\(?[A-Z][A-Z0-9]*\)?$} [lindex $functions 0]]}
}

proc layer_number {name} {
    if {![regexp {^M([0-9]+)$} $name -> number]} { return -1 }
    return $number
}

set kit_dont_use [kit_value DONT_USE_CELLS]
set kit_rc [record_commands $platform/setRC.tcl]
set kit_tracks [record_commands [kit_value MAKE_TRACKS]]

set kit_libs {}
foreach flavour {LVT RVT SLVT} {
    foreach file [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_${flavour}_SS_nldm_*.lib*] { lappend kit_libs $file }
}
set kit_cells [liberty_cells $kit_libs]
if {[dict size $kit_cells] < 100} {
    puts "FAIL kit: only [dict size $kit_cells] cells read from the kit's Liberty files"
    exit 1
}

# Sheet resistance of M8 and M9 from the extraction rules, which setRC.tcl leaves out.
set rcx_lines [split [read_text [kit_value RCX_RULES]] \n]
set kit_upper {}
for {set i 0} {$i < [llength $rcx_lines]} {incr i} {
    if {[regexp {^Metal ([0-9]+) RESOVER 0\s*$} [lindex $rcx_lines $i] -> number] && $number in {8 9}} {
        dict set kit_upper M$number [lindex [lindex $rcx_lines [expr {$i + 2}]] 3]
    }
}

# THE SET-UP, AS THE FLOW SOURCES IT
foreach name {tech.tcl rc.tcl tracks.tcl layers.tcl} {
    if {![file exists $setup/$name]} {
        puts "FAIL files: $setup/$name is missing"
        exit 1
    }
}
set reader [interp create -safe]
$reader eval [read_text $setup/tech.tcl]
set names {tech_lef cell_lefs macro_lefs slow_libs fast_libs typical_libs dont_use tap_cell tie_cells hold_buffer
           hold_buffers clock_buffers clock_root_buffer site signal_layers clock_layers power_layers fill_cells vt_flavours}
set missing {}
foreach name $names {
    if {[$reader eval [list info exists $name]]} {
        set $name [$reader eval [list set $name]]
    } else {
        lappend missing $name
    }
}
interp delete $reader
verdict variables [lmap name $missing { string cat "tech.tcl sets no $name" }]
if {[llength $missing]} {
    puts "check: $passed passed, $failed failed"
    exit 1
}
set setup_rc [record_commands $setup/rc.tcl]
set setup_tracks [record_commands $setup/tracks.tcl]
set setup_layers [record_commands $setup/layers.tcl]

# DON'T-USE
# Every cell that the kit bars is barred here too.
set faults {}
dict for {cell functions} $kit_cells {
    if {[barred $cell $kit_dont_use] && ![barred $cell $dont_use]} { lappend faults "$cell is barred by the kit and free here" }
}
verdict dont_use_superset $faults

# Scan flops, clock gates and the flops without a scan twin stay barred from the optimizer.
set faults {}
dict for {cell functions} $kit_cells {
    if {[regexp {^(SDF|ICG|DFFHQx4|DFFLQx4)} $cell] && ![barred $cell $dont_use]} { lappend faults "$cell is free" }
}
verdict dont_use_scan_and_gates $faults

# VT
set faults {}
foreach flavour $vt_flavours { if {$flavour ni {L SL}} { lappend faults "flavour $flavour is not LVT or SLVT" } }
if {[lindex $vt_flavours 0] ne "L"} { lappend faults "the first flavour is [lindex $vt_flavours 0], not LVT" }
dict for {cell functions} $kit_cells {
    if {[regexp {^(DFF|SDF)} $cell] && ![string match *_ASAP7_75t_L $cell] && ![barred $cell $dont_use]} {
        if {[regexp {_ASAP7_75t_(SL|L)$} $cell -> flavour] && $flavour in $vt_flavours} { lappend faults "flop $cell is free and not LVT" }
    }
}
verdict vt $faults

# LIBERTY AND LEF LISTS
set macro_lib $platform/lib/NLDM/fakeram7_128x64.lib
set faults {}
foreach {list corner} {slow_libs WC fast_libs BC typical_libs TC} {
    set files [set $list]
    set kit_files [concat [kit_value ${corner}_NLDM_LIB_FILES] [list $macro_lib]]
    foreach file $files {
        if {$file ni $kit_files} { lappend faults "$list holds $file, not the kit's $corner file" }
        if {![file exists $file]} { lappend faults "$list: $file is missing" }
        if {[regexp {_(LVT|SLVT|RVT|SRAM)_} $file -> flavour] && [string map {VT ""} $flavour] ni $vt_flavours} {
            lappend faults "$list: $file is of flavour $flavour"
        }
    }
    if {![string match *_LVT_* [lindex $files 0]]} { lappend faults "$list begins with [lindex $files 0], not an LVT file" }
    if {[lindex $files end] ne $macro_lib} { lappend faults "$list does not end with the macro's view" }
    foreach file [lrange $kit_files 0 end-1] {
        if {[regexp {_(LVT|SLVT)_} $file] && $file ni $files} { lappend faults "$list lacks the kit's $file" }
    }
}
if {$tech_lef ne [kit_value TECH_LEF]} { lappend faults "tech_lef is $tech_lef, not the kit's" }
set kit_cell_lefs [concat [kit_value SC_LEF] [kit_value ADDITIONAL_LEFS]]
if {$cell_lefs ne $kit_cell_lefs} { lappend faults "cell_lefs differ from the kit's $kit_cell_lefs" }
if {$macro_lefs ne [list $platform/lef/fakeram7_128x64.lef]} { lappend faults "macro_lefs is $macro_lefs" }
verdict views $faults

# CELL LISTS
set faults {}
set kit_ties [list [kit_value TIEHI_CELL_AND_PORT] [kit_value TIELO_CELL_AND_PORT]]
if {$tie_cells ne $kit_ties} { lappend faults "tie cells $tie_cells differ from the kit's $kit_ties" }
verdict tie_cells $faults

proc buffer_faults {list cells flavours} {
    global kit_cells dont_use
    set faults {}
    if {![llength $cells]} { lappend faults "$list is empty" }
    foreach cell $cells {
        if {![dict exists $kit_cells $cell]} { lappend faults "$list: $cell is not a cell of the kit"; continue }
        if {![is_buffer [dict get $kit_cells $cell]]} { lappend faults "$list: $cell is not a buffer" }
        if {[barred $cell $dont_use]} { lappend faults "$list: $cell is barred by the don't-use list" }
        if {![regexp {_ASAP7_75t_([A-Z]+)$} $cell -> flavour] || $flavour ni $flavours} { lappend faults "$list: $cell is not of flavour $flavours" }
    }
    return $faults
}
set faults [buffer_faults hold_buffers $hold_buffers $vt_flavours]
if {$hold_buffer ni $hold_buffers} { lappend faults "hold_buffer $hold_buffer is not in hold_buffers" }
verdict hold_buffers $faults
verdict clock_buffers [buffer_faults clock_buffers [concat $clock_buffers [list $clock_root_buffer]] {L}]

set faults {}
if {$tap_cell ne [kit_value TAP_CELL_NAME]} { lappend faults "tap cell $tap_cell is not the kit's" }
if {$site ne [kit_value PLACE_SITE]} { lappend faults "site $site is not the kit's" }
foreach cell $fill_cells { if {$cell ni [kit_value FILL_CELLS]} { lappend faults "fill cell $cell is not the kit's" } }
verdict tap_site_fill $faults

# LAYERS
proc range_faults {name range low high} {
    set faults {}
    if {[llength $range] != 2} { return [list "$name is $range, not two layers"] }
    lassign [lmap layer $range { layer_number $layer }] bottom top
    if {$bottom < 0 || $top < 0} { return [list "$name $range names a layer that is not a metal"] }
    if {$bottom > $top} { lappend faults "$name $range runs downward" }
    if {$bottom < [layer_number $low] || $top > [layer_number $high]} { lappend faults "$name $range leaves the kit's $low to $high" }
    if {$top > 7} { lappend faults "$name $range reaches above M7" }
    return $faults
}
set faults [range_faults signal_layers $signal_layers [kit_value MIN_ROUTING_LAYER] [kit_value MAX_ROUTING_LAYER]]
lappend faults {*}[range_faults clock_layers $clock_layers [kit_value MIN_CLK_ROUTING_LAYER] [kit_value MAX_ROUTING_LAYER]]
if {$power_layers ne {M8 M9}} { lappend faults "power layers are $power_layers, not M8 and M9" }
set routing [lsearch -all -inline -index 0 $setup_layers set_routing_layers]
if {[llength $routing] != 1} {
    lappend faults "layers.tcl has [llength $routing] set_routing_layers commands, not one"
} else {
    set words [lindex $routing 0 1]
    if {[option $words -signal] ne [join $signal_layers -]} { lappend faults "layers.tcl routes signals on [option $words -signal]" }
    if {[option $words -clock] ne [join $clock_layers -]} { lappend faults "layers.tcl routes clocks on [option $words -clock]" }
}
verdict layers $faults

# TRACKS
# Each layer keeps the kit's tracks: every grid here has the offsets of one of the kit's on that layer and a
# pitch equal to it or a whole multiple, and every grid of the kit has such a match here.
proc tracks_by_layer {commands} {
    set found [dict create]
    foreach entry $commands {
        lassign $entry command words
        if {$command ne "make_tracks"} continue
        dict lappend found [lindex $words 0] $words
    }
    return $found
}
proc same_grid {line kit_line} {
    foreach axis {x y} {
        set kit_pitch [option $kit_line -${axis}_pitch]
        set pitch [option $line -${axis}_pitch]
        if {![string is double -strict $pitch] || $pitch < $kit_pitch - 1e-9} { return 0 }
        if {[option $line -${axis}_offset] != [option $kit_line -${axis}_offset]} { return 0 }
        set ratio [expr {$pitch / $kit_pitch}]
        if {abs($ratio - round($ratio)) > 1e-6} { return 0 }
    }
    return 1
}
set kit_by_layer [tracks_by_layer $kit_tracks]
set setup_by_layer [tracks_by_layer $setup_tracks]
set faults {}
dict for {layer kit_lines} $kit_by_layer {
    if {![dict exists $setup_by_layer $layer]} { lappend faults "no tracks on $layer"; continue }
    set lines [dict get $setup_by_layer $layer]
    foreach kit_line $kit_lines {
        set match 0
        foreach line $lines { if {[same_grid $line $kit_line]} { set match 1 } }
        if {!$match} { lappend faults "$layer lacks the kit's tracks $kit_line" }
    }
}
dict for {layer lines} $setup_by_layer {
    if {![dict exists $kit_by_layer $layer]} { lappend faults "tracks on $layer, which the kit's script has none on"; continue }
    foreach line $lines {
        set match 0
        foreach kit_line [dict get $kit_by_layer $layer] { if {[same_grid $line $kit_line]} { set match 1 } }
        if {!$match} { lappend faults "$layer: $line is not on a grid of the kit's" }
    }
}
verdict tracks $faults

# R AND C
# Per layer, via and wire class, no value below the kit's.
proc rc_table {commands} {
    set table [dict create]
    foreach entry $commands {
        lassign $entry command words
        if {$command eq "set_layer_rc"} {
            set key [expr {[option $words -layer] ne "" ? [option $words -layer] : "via [option $words -via]"}]
        } elseif {$command eq "set_wire_rc"} {
            set key [expr {"-clock" in $words ? "clock wires" : "signal wires"}]
        } else continue
        foreach {value flag} {resistance -resistance capacitance -capacitance} {
            if {[option $words $flag] ne ""} { dict set table $key $value [option $words $flag] }
        }
    }
    return $table
}
set kit_table [rc_table $kit_rc]
dict for {layer resistance} $kit_upper { dict set kit_table $layer resistance $resistance }
set setup_table [rc_table $setup_rc]
set faults {}
if {[dict size $kit_table] < 10} { lappend faults "only [dict size $kit_table] entries read from the kit's RC" }
dict for {key values} $kit_table {
    dict for {value kit_figure} $values {
        if {![dict exists $setup_table $key $value]} { lappend faults "$key has no $value"; continue }
        set figure [dict get $setup_table $key $value]
        if {![string is double -strict $figure]} { lappend faults "$key $value $figure is no number"; continue }
        if {$figure < $kit_figure * (1 - 1e-9)} { lappend faults "$key $value $figure is below the kit's $kit_figure" }
    }
}
verdict rc $faults

puts "check: $passed passed, $failed failed"
exit [expr {$failed > 0}]
