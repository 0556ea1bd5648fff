set usage "usage: tclsh scripts/lef_pins.tcl LEF OUTPUT ?COMMITTED?"
if {[llength $argv] < 2 || [llength $argv] > 3} {
    puts stderr $usage
    exit 2
}
lassign $argv lef_path output_path committed_path

# The cell's outline, l or rectangle, from its layout settings
if {![info exists env(LAYOUT_SETTINGS)] || $env(LAYOUT_SETTINGS) eq ""} {
    puts "FAIL integration_pins: environment variable LAYOUT_SETTINGS is not set"
    exit 1
}
source $env(LAYOUT_SETTINGS)
set cell_outline $outline
if {$cell_outline ni {l rectangle}} {
    puts "FAIL integration_pins: outline $cell_outline in $env(LAYOUT_SETTINGS) is neither l nor rectangle"
    exit 1
}
set outline_name [expr {$cell_outline eq "l" ? "L" : "rectangle"}]

# A fault in the LEF or in the comparison ends the run with one line
proc fail {message} {
    puts "FAIL integration_pins: $message"
    exit 1
}

# Microns to integer database units and back
proc dbu {value} {
    return [expr {round($value * 1000.0)}]
}
proc um {value} {
    return [format %.3f [expr {$value / 1000.0}]]
}

# Thousands separated, one decimal, for areas
proc area_text {value} {
    regexp {^(\d+)(\.\d)$} [format %.1f $value] -> whole fraction
    while {[regsub {^(\d+)(\d{3})} $whole {\1,\2} whole]} {}
    return $whole$fraction
}

# READ THE LEF
if {[catch {open $lef_path} file]} {
    fail "cannot read $lef_path"
}
set lines [split [read $file] \n]
close $file

set macro ""
set macro_count 0
set section top
set pins {}
set obstructions {}
set outline {}
set number 0
foreach line $lines {
    incr number
    set text [string trim $line]
    if {$text eq "" || [string index $text 0] eq "#"} {
        continue
    }
    switch $section {
        top {
            if {[regexp {^MACRO\s+(\S+)$} $text -> macro]} {
                incr macro_count
                set section macro
            } elseif {[regexp {^(VERSION|BUSBITCHARS|DIVIDERCHAR)\s} $text] || $text in {UNITS {END UNITS} {END LIBRARY}}} {
            } elseif {[regexp {^DATABASE MICRONS (\d+) ;$} $text -> units]} {
                if {$units != 1000} {
                    fail "line $number: $units database units a micron, the script reads 1000"
                }
            } else {
                fail "line $number not understood: $text"
            }
        }
        macro {
            if {[regexp {^SIZE\s+(\S+)\s+BY\s+(\S+)\s*;$} $text -> width height]} {
                set size [list [dbu $width] [dbu $height]]
            } elseif {[regexp {^ORIGIN\s+(\S+)\s+(\S+)\s*;$} $text -> x y]} {
                if {[dbu $x] != 0 || [dbu $y] != 0} {
                    fail "line $number: origin ($x, $y), the script reads only (0, 0)"
                }
            } elseif {[regexp {^(FOREIGN|CLASS|SYMMETRY|SITE)\s} $text]} {
            } elseif {[regexp {^PIN\s+(\S+)$} $text -> pin]} {
                if {[dict exists $pins $pin]} {
                    fail "line $number: pin $pin is stated twice"
                }
                dict set pins $pin [dict create direction "" use SIGNAL shapes {}]
                set section pin
            } elseif {$text eq "OBS"} {
                set section obstruction
                set layer ""
            } elseif {$text eq "END $macro"} {
                set section top
            } else {
                fail "line $number not understood: $text"
            }
        }
        pin {
            if {[regexp {^DIRECTION\s+(\S+)\s*;$} $text -> direction]} {
                dict set pins $pin direction [string tolower $direction]
            } elseif {[regexp {^USE\s+(\S+)\s*;$} $text -> use]} {
                dict set pins $pin use $use
            } elseif {[regexp {^SHAPE\s} $text]} {
            } elseif {$text eq "PORT"} {
                set section port
                set layer ""
            } elseif {$text eq "END $pin"} {
                set section macro
            } else {
                fail "line $number not understood in pin $pin: $text"
            }
        }
        port {
            if {[regexp {^LAYER\s+(\S+)\s*;$} $text -> layer]} {
            } elseif {[regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;$} $text -> left bottom right top]} {
                if {$layer eq ""} {
                    fail "line $number: a shape of pin $pin before its layer"
                }
                dict with pins $pin {
                    lappend shapes [list $layer [dbu $left] [dbu $bottom] [dbu $right] [dbu $top]]
                }
            } elseif {$text eq "END"} {
                set section pin
            } else {
                fail "line $number not understood in pin $pin: $text"
            }
        }
        obstruction {
            if {[regexp {^LAYER\s+(\S+)\s*;$} $text -> layer]} {
            } elseif {[regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;$} $text -> left bottom right top]} {
                if {$layer eq ""} {
                    fail "line $number: an obstruction before its layer"
                }
                dict lappend obstructions $layer [list [dbu $left] [dbu $bottom] [dbu $right] [dbu $top]]
            } elseif {$layer eq "OVERLAP" && [regexp {^POLYGON\s+([-0-9.\s]+);$} $text -> coordinates]} {
                set outline {}
                foreach {x y} $coordinates {
                    lappend outline [list [dbu $x] [dbu $y]]
                }
            } elseif {$text eq "END"} {
                set section macro
            } else {
                fail "line $number not understood in the obstructions: $text"
            }
        }
    }
}
if {$macro_count != 1} {
    fail "$macro_count macros in $lef_path, the script reads one"
}
if {$section ne "top"} {
    fail "$lef_path ends inside a $section section"
}
if {![info exists size]} {
    fail "macro $macro has no SIZE"
}

# OUTLINE
# The OVERLAP polygon states the outline: six corners, the bounding box less
# one corner rectangle, the notch. The rectangle's outline is its SIZE; an
# OVERLAP polygon, where the LEF has one, must be that box.
if {$cell_outline eq "rectangle"} {
    set box_left 0
    set box_bottom 0
    lassign $size box_right box_top
    set box [list [list 0 0] [list $box_right 0] [list $box_right $box_top] [list 0 $box_top]]
    if {[llength $outline] > 0 && [lsort $outline] ne [lsort $box]} {
        fail "the OVERLAP polygon is not the rectangle of the SIZE [um [lindex $size 0]] by [um [lindex $size 1]]:\
[lmap point $outline {lmap value $point {um $value}}]"
    }
    set outline $box
    set notch {}
    set outline_area [expr {double($box_right) * $box_top / 1e6}]
} else {
    if {[llength $outline] != 6} {
        fail "no OVERLAP polygon of six corners in $macro, so no L outline"
    }
    set xs [lsort -integer -unique [lmap point $outline {lindex $point 0}]]
    set ys [lsort -integer -unique [lmap point $outline {lindex $point 1}]]
    if {[llength $xs] != 3 || [llength $ys] != 3} {
        fail "the OVERLAP polygon is not an L: [lmap point $outline {lmap value $point {um $value}}]"
    }
    lassign $xs box_left inner_x box_right
    lassign $ys box_bottom inner_y box_top
    if {[list $box_left $box_bottom] ne {0 0} || [list $box_right $box_top] ne $size} {
        fail "the OVERLAP polygon's box differs from the SIZE [um [lindex $size 0]] by [um [lindex $size 1]]"
    }
    set missing {}
    foreach x [list $box_left $box_right] {
        foreach y [list $box_bottom $box_top] {
            if {[list $x $y] ni $outline} {
                lappend missing [list $x $y]
            }
        }
    }
    if {[llength $missing] != 1 || [list $inner_x $inner_y] ni $outline} {
        fail "the OVERLAP polygon is not a box less one corner"
    }
    lassign [lindex $missing 0] corner_x corner_y
    set notch [list [expr {min($inner_x, $corner_x)}] [expr {min($inner_y, $corner_y)}] \
        [expr {max($inner_x, $corner_x)}] [expr {max($inner_y, $corner_y)}]]
    set notch_side [expr {$corner_y == $box_top ? "north" : "south"}][expr {$corner_x == $box_right ? "-east" : "-west"}]
    set outline_area [expr {(double($box_right) * $box_top - double([lindex $notch 2] - [lindex $notch 0]) * ([lindex $notch 3] - [lindex $notch 1])) / 1e6}]
}

proc overlaps_notch {left bottom right top} {
    if {[llength $::notch] == 0} {
        return 0
    }
    lassign $::notch notch_left notch_bottom notch_right notch_top
    return [expr {$left < $notch_right && $right > $notch_left && $bottom < $notch_top && $top > $notch_bottom}]
}
proc inside_box {left bottom right top} {
    return [expr {$left >= 0 && $bottom >= 0 && $right <= $::box_right && $top <= $::box_top}]
}

# Edges of the outline: {name axis position from to}, where axis x is a
# vertical edge at x = position spanning y from..to
set edges {}
set corners [llength $outline]
for {set index 0} {$index < $corners} {incr index} {
    lassign [lindex $outline $index] x0 y0
    lassign [lindex $outline [expr {($index + 1) % $corners}]] x1 y1
    if {$x0 == $x1} {
        set name [expr {$x0 == $box_left ? "west" : $x0 == $box_right ? "east" : "notch"}]
        lappend edges [list $name x $x0 [expr {min($y0, $y1)}] [expr {max($y0, $y1)}]]
    } elseif {$y0 == $y1} {
        set name [expr {$y0 == $box_bottom ? "south" : $y0 == $box_top ? "north" : "notch"}]
        lappend edges [list $name y $y0 [expr {min($x0, $x1)}] [expr {max($x0, $x1)}]]
    } else {
        fail "the OVERLAP polygon has a slanted edge"
    }
}

# Nearest edge of a shape inside the outline, within 0.2 um (the notch keep-out
# gap): {edge gap from to} with the shape's span along the edge
proc shape_edge {left bottom right top} {
    set best {}
    foreach edge $::edges {
        lassign $edge name axis position from to
        if {$axis eq "x"} {
            set gap [expr {min(abs($left - $position), abs($right - $position))}]
            set along [list $bottom $top]
        } else {
            set gap [expr {min(abs($bottom - $position), abs($top - $position))}]
            set along [list $left $right]
        }
        if {[lindex $along 0] < $from || [lindex $along 1] > $to || $gap > 200} {
            continue
        }
        if {$best eq "" || $gap < [lindex $best 1]} {
            set best [list $edge $gap {*}$along]
        }
    }
    return $best
}

# Bus bits as ranges, high to low: [76:40], or [5], [3:0]
proc bit_ranges {bits} {
    set bits [lsort -integer -decreasing $bits]
    set ranges {}
    set high [lindex $bits 0]
    set low $high
    foreach bit [lrange $bits 1 end] {
        if {$bit == $low - 1} {
            set low $bit
            continue
        }
        lappend ranges [expr {$high == $low ? "\[$high\]" : "\[$high:$low\]"}]
        set high $bit
        set low $bit
    }
    lappend ranges [expr {$high == $low ? "\[$high\]" : "\[$high:$low\]"}]
    return [join $ranges {, }]
}

proc edge_position {edge} {
    lassign $edge name axis position
    return "$axis [um $position]"
}
proc span_text {edge froms tos} {
    set axis [expr {[lindex $edge 1] eq "x" ? "y" : "x"}]
    return "$axis [um [tcl::mathfunc::min {*}$froms]] to [um [tcl::mathfunc::max {*}$tos]]"
}
proc csv_row {args} {
    return "   [join [lmap field $args {string cat \" $field \"}] {, }]"
}

# SIGNAL PINS
# Interfaces by port prefix, in the order of the tables
set interfaces {
    upd_ {decoder link}
    imp_ {trigger link}
    ahb_ AHB-Lite
    clk_ {clocks and resets}
    rst_ {clocks and resets}
    scan_ scan
}
set interface_order {{decoder link} {trigger link} AHB-Lite {clocks and resets} scan}
set signal_count 0
set pin_sizes {}
foreach pin [lsort -dictionary [dict keys $pins]] {
    set use [dict get $pins $pin use]
    set shapes [dict get $pins $pin shapes]
    if {[llength $shapes] == 0} {
        fail "pin $pin has no shape"
    }
    if {$use in {POWER GROUND}} {
        continue
    }
    if {$use ne "SIGNAL" && $use ne "CLOCK"} {
        fail "pin $pin has USE $use, the script reads SIGNAL, CLOCK, POWER and GROUND"
    }
    if {[llength $shapes] != 1} {
        fail "pin $pin has [llength $shapes] shapes, the script reads one a signal pin"
    }
    set direction [dict get $pins $pin direction]
    if {$direction eq ""} {
        fail "pin $pin has no direction"
    }
    set interface ""
    dict for {prefix name} $interfaces {
        if {[string match $prefix* $pin]} {
            set interface $name
        }
    }
    if {$interface eq ""} {
        fail "pin $pin belongs to no interface of the tables"
    }
    lassign [lindex $shapes 0] layer left bottom right top
    if {![inside_box $left $bottom $right $top] || [overlaps_notch $left $bottom $right $top]} {
        fail "pin $pin lies outside the $outline_name: [um $left] [um $bottom] [um $right] [um $top]"
    }
    set found [shape_edge $left $bottom $right $top]
    if {$found eq ""} {
        fail "pin $pin is on no edge of the $outline_name: [um $left] [um $bottom] [um $right] [um $top]"
    }
    lassign $found edge gap from to
    lassign $edge edge_name axis position
    set along [expr {$to - $from}]
    set across [expr {$axis eq "x" ? $right - $left : $top - $bottom}]
    dict set pin_sizes "[um $along] um along the edge and [um $across] um deep" 1
    if {![regexp {^(.*)\[(\d+)\]$} $pin -> base bit]} {
        set base $pin
        set bit ""
    }
    set key [list $interface $base $edge_name $layer $direction]
    set group_edge($key) $edge
    lappend group_bits($key) $bit
    lappend group_gaps($key) $gap
    lappend group_froms($key) $from
    lappend group_tos($key) $to
    set key [list $interface $edge_name $layer [edge_position $edge]]
    set summary_edge($key) $edge
    lappend summary_froms($key) $from
    lappend summary_tos($key) $to
    incr signal_count
}
if {$signal_count == 0} {
    fail "no signal pin in $macro"
}

# SUPPLY PINS
# Straps grouped by layer, width and extent
set supply_rows {}
set supply_count 0
foreach pin [lsort [dict keys $pins]] {
    set use [dict get $pins $pin use]
    if {$use ni {POWER GROUND}} {
        continue
    }
    incr supply_count
    set straps {}
    foreach shape [dict get $pins $pin shapes] {
        lassign $shape layer left bottom right top
        if {![inside_box $left $bottom $right $top] || [overlaps_notch $left $bottom $right $top]} {
            fail "a shape of supply pin $pin lies outside the $outline_name: [um $left] [um $bottom] [um $right] [um $top]"
        }
        if {$top - $bottom >= $right - $left} {
            set key [list $layer vertical [expr {$right - $left}] $bottom $top]
            dict lappend straps $key [expr {($left + $right) / 2.0}]
        } else {
            set key [list $layer horizontal [expr {$top - $bottom}] $left $right]
            dict lappend straps $key [expr {($bottom + $top) / 2.0}]
        }
    }
    set ordered [lsort -real -index 0 [lmap key [dict keys $straps] {
        list [tcl::mathfunc::min {*}[dict get $straps $key]] $key
    }]]
    foreach key [lmap entry $ordered {lindex $entry 1}] {
        lassign $key layer orientation width from to
        set centres [lsort -real [dict get $straps $key]]
        set steps {}
        for {set index 1} {$index < [llength $centres]} {incr index} {
            lappend steps [expr {round([lindex $centres $index] - [lindex $centres [expr {$index - 1}]])}]
        }
        set steps [lsort -integer -unique $steps]
        if {[llength $steps] == 0} {
            set pitch ""
        } elseif {[llength $steps] == 1} {
            set pitch [um [lindex $steps 0]]
        } else {
            set pitch "[um [lindex $steps 0]] to [um [lindex $steps end]]"
        }
        set across [expr {$orientation eq "vertical" ? "x" : "y"}]
        set along [expr {$orientation eq "vertical" ? "y" : "x"}]
        lappend supply_rows [csv_row $pin [string tolower $use] $layer $orientation [llength $centres] [um $width] $pitch \
            "$across [um [lindex $centres 0]] to [um [lindex $centres end]]" "$along [um $from] to [um $to]"]
    }
}
if {$supply_count == 0} {
    fail "no supply pin in $macro"
}

# OBSTRUCTIONS
# Coverage of the outline on each layer; the OVERLAP layer only states the outline
set covered_whole {}
set covered_part {}
dict for {layer boxes} $obstructions {
    set area 0.0
    foreach box $boxes {
        lassign $box left bottom right top
        if {![inside_box $left $bottom $right $top] || [overlaps_notch $left $bottom $right $top]} {
            fail "an obstruction on $layer lies outside the $outline_name: [um $left] [um $bottom] [um $right] [um $top]"
        }
        set area [expr {$area + double($right - $left) * ($top - $bottom) / 1e6}]
    }
    if {abs($area - $outline_area) < 1e-3} {
        lappend covered_whole $layer
    } else {
        lappend covered_part "$layer ([format %.1f [expr {100.0 * $area / $outline_area}]]%)"
    }
}

# Metal layers in a row as one range: M1 to M9
proc layer_list {layers} {
    set metals [lsort -integer [lmap layer [lsearch -all -inline -regexp $layers {^M\d+$}] {string range $layer 1 end}]]
    set others [lsearch -all -inline -not -regexp $layers {^M\d+$}]
    set text {}
    if {[llength $metals] > 0} {
        if {[lindex $metals end] - [lindex $metals 0] + 1 == [llength $metals] && [llength $metals] > 1} {
            lappend text "M[lindex $metals 0] to M[lindex $metals end]"
        } else {
            lappend text {*}[lmap metal $metals {string cat M $metal}]
        }
    }
    return [join [concat $text $others] {, }]
}

# TABLES
set out {}
lappend out ".. Generated by make integration-pins (scripts/lef_pins.tcl) from the block's LEF. Do not edit."
lappend out ""
lappend out ".. csv-table:: Outline in the LEF"
lappend out "   :header: \"Item\", \"Value\""
lappend out "   :widths: 40, 60"
lappend out ""
lappend out [csv_row "bounding box" "[um $box_right] x [um $box_top] um"]
if {$cell_outline eq "l"} {
    lappend out [csv_row "notch, $notch_side" "from ([um [lindex $notch 0]], [um [lindex $notch 1]]) to ([um [lindex $notch 2]], [um [lindex $notch 3]]) um"]
}
lappend out [csv_row "area of the $outline_name" "[area_text $outline_area] um2"]
lappend out [csv_row "obstructed over the whole $outline_name" [layer_list $covered_whole]]
if {[llength $covered_part] > 0} {
    lappend out [csv_row "obstructed in part" [join $covered_part {, }]]
}
lappend out ""
lappend out ".. csv-table:: Supply pins in the LEF"
lappend out "   :header: \"Pin\", \"Use\", \"Layer\", \"Straps\", \"Count\", \"Width (um)\", \"Pitch (um)\", \"Centres (um)\", \"Extent (um)\""
lappend out ""
lappend out {*}$supply_rows
lappend out ""
lappend out ".. csv-table:: Signal pins by interface and edge"
lappend out "   :header: \"Interface\", \"Edge\", \"At (um)\", \"Layer\", \"Pins\", \"Span (um)\""
lappend out ""
foreach interface $interface_order {
    foreach key [lsort -dictionary [array names summary_edge]] {
        lassign $key key_interface edge_name layer
        if {$key_interface ne $interface} {
            continue
        }
        set edge $summary_edge($key)
        lappend out [csv_row $interface $edge_name [edge_position $edge] $layer [llength $summary_froms($key)] \
            [span_text $edge $summary_froms($key) $summary_tos($key)]]
    }
}
lappend out ""
lappend out ".. csv-table:: Signal pins by port"
lappend out "   :header: \"Interface\", \"Port\", \"Direction\", \"Edge\", \"Layer\", \"Span (um)\", \"Gap (um)\""
lappend out ""
foreach interface $interface_order {
    foreach key [lsort -dictionary [array names group_edge]] {
        lassign $key key_interface base edge_name layer direction
        if {$key_interface ne $interface} {
            continue
        }
        set bits $group_bits($key)
        set port [expr {[lindex $bits 0] eq "" ? $base : "$base[bit_ranges $bits]"}]
        set gap [join [lmap value [lsort -integer -unique $group_gaps($key)] {um $value}] { to }]
        set edge $group_edge($key)
        lappend out [csv_row $interface $port $direction "$edge_name, [edge_position $edge]" $layer \
            [span_text $edge $group_froms($key) $group_tos($key)] $gap]
    }
}
lappend out ""
lappend out "The LEF holds $signal_count signal pins and $supply_count supply pins. Each signal pin is one\
rectangle, [join [dict keys $pin_sizes] { or }]. The gap is the distance from the pin to the edge of the $outline_name."
set text [join $out \n]\n

# WRITE, AND COMPARE WITH THE GIVEN FILE
file mkdir [file dirname $output_path]
set file [open $output_path w]
puts -nonewline $file $text
close $file
if {$committed_path eq ""} {
    puts "integration_pins: $signal_count signal and $supply_count supply pins from $lef_path to $output_path"
    exit 0
}
if {[catch {open $committed_path} file]} {
    fail "cannot read $committed_path"
}
set committed [split [read $file] \n]
close $file
set fresh [split $text \n]
set differences {}
for {set index 0} {$index < max([llength $committed], [llength $fresh])} {incr index} {
    if {[lindex $committed $index] ne [lindex $fresh $index]} {
        lappend differences $index
    }
}
if {[llength $differences] > 0} {
    puts "FAIL integration_pins: $committed_path is not the table of $lef_path, [llength $differences] lines differ"
    foreach index [lrange $differences 0 9] {
        puts "  line [expr {$index + 1}] from the LEF: [string trim [lindex $fresh $index]]"
        puts "  line [expr {$index + 1}] in [file tail $committed_path]: [string trim [lindex $committed $index]]"
    }
    exit 1
}
puts "PASS integration_pins: $committed_path is the table of $lef_path ($signal_count signal and $supply_count supply pins)"
