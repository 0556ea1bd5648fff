foreach name {SPARE_TABLE_INPUT SPARE_TABLE_OUTPUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "spare_table: environment variable $name is not set"
    }
}
proc fail {message} {
    puts "FAIL spare_table: $message"
    exit 1
}
proc read_lines {path} {
    if {[catch {open $path} file]} {
        fail "cannot read $path"
    }
    set lines [split [read $file] \n]
    close $file
    return $lines
}

# ECO INPUTS
# Without them the table is release 2.0's and its ECO columns are empty. An
# ECO gives its name (release 2.1 is 2.1), the use file that its edit wrote
# (spare, cell, group, patch cell, distance), its patch netlist and the RTL
# instance whose registers the patch's flops hold. A patch flop u_NAME holds
# the register NAME of that instance.
set eco_inputs {SPARE_TABLE_ECO SPARE_TABLE_ECO_USE SPARE_TABLE_ECO_PATCH SPARE_TABLE_ECO_SCOPE}
set given [lmap name $eco_inputs { expr {[info exists ::env($name)] && $::env($name) ne ""} }]
set eco ""
set release 2.0
set revision_expected 0
set uses [dict create]
set patch_cells [dict create]
if {[lsearch $given 1] >= 0} {
    if {[lsearch $given 0] >= 0} {
        fail "an ECO's table needs all of $eco_inputs"
    }
    set eco $::env(SPARE_TABLE_ECO)
    if {![regexp {^(\d+)\.(\d+)$} $eco -> major revision_expected]} {
        fail "ECO name $eco is not a release number such as 2.1"
    }
    set release $eco
    set scope $::env(SPARE_TABLE_ECO_SCOPE)

    # Patch cells by name, with their cell
    set text [regsub -all {//[^\n]*} [join [read_lines $::env(SPARE_TABLE_ECO_PATCH)] \n] ""]
    foreach {match master name pins} [regexp -all -inline {\n\s*(\w+_ASAP7_75t_[LRS]+)\s+(\w+)\s*\(([^;]*)\);} $text] {
        dict set patch_cells $name $master
    }
    if {[dict size $patch_cells] == 0} {
        fail "no cells in $::env(SPARE_TABLE_ECO_PATCH)"
    }

    set line_number 0
    foreach line [read_lines $::env(SPARE_TABLE_ECO_USE)] {
        incr line_number
        if {[string trim $line] eq ""} {
            continue
        }
        if {[llength $line] != 5 || ![string is double -strict [lindex $line 4]]} {
            fail "line $line_number of $::env(SPARE_TABLE_ECO_USE) is not spare, cell, group, patch cell, distance: $line"
        }
        lassign $line spare master group cell distance
        if {[dict exists $uses $spare]} {
            fail "$spare is used twice in $::env(SPARE_TABLE_ECO_USE)"
        }
        if {![dict exists $patch_cells $cell]} {
            fail "$spare stands for $cell, which is not a cell of $::env(SPARE_TABLE_ECO_PATCH)"
        }
        if {[dict get $patch_cells $cell] ne $master} {
            fail "$spare is a $master, but patch cell $cell is a [dict get $patch_cells $cell]"
        }
        dict set uses $spare [list $master $group $cell]
    }
    set placed [lmap use [dict values $uses] { lindex $use 2 }]
    foreach cell [dict keys $patch_cells] {
        if {$cell ni $placed} {
            fail "patch cell $cell has no spare in $::env(SPARE_TABLE_ECO_USE)"
        }
    }
}

read_db $::env(SPARE_TABLE_INPUT)
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "no design in $::env(SPARE_TABLE_INPUT)"
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]
if {[info exists ::env(SPARE_TABLE_CASE)] && $::env(SPARE_TABLE_CASE) ne ""} {
    source $::env(SPARE_TABLE_CASE)
}

# Output net of a cell, or open where nothing reads it
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            return [string map {\\ ""} [$net getName]]
        }
    }
    return open
}

# A spare is free while every input but scan and clock is on its group's tie
# net and its output drives nothing but, for a flop, the next scan input
proc is_free {inst tie_net} {
    set chain [expr {[string match SDF* [[$inst getMaster] getName]] ? 2 : 1}]
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $pin ni {SE SI CLK} && $net ne $tie_net} {
            return 0
        }
        if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > $chain} {
            return 0
        }
    }
    return 1
}

# ROWS
# Spares by name, spare_GROUP_KIND_N; the revision pairs by bit. A spare in
# the use file must be wired and every other spare free.
set failures {}
set kinds {inv buf nand2 nor2 aoi21 oai21 xor2 mux input_tie tie_high tie_low flop fabric_flop}
set pattern "^spare_(.+?)_([join $kinds |])_\\d+\$"
set rows {}
set pairs [dict create]
set revision_count 0
set found_uses {}
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    set master [[$inst getMaster] getName]
    set use ""
    if {[regexp {^u_ahb_regs\.u_revision\.g_bit\[(\d+)\]\.u_tie_(high|low)$} $name -> bit side]} {
        set group revision_bit_$bit
        set kind revision_$side
        dict set pairs $bit $side $inst
        incr revision_count
    } elseif {![regexp $pattern $name -> group kind]} {
        continue
    } elseif {$kind ne "input_tie"} {
        set tie_net [$block findNet spare_${group}_tie]
        if {$tie_net eq "NULL"} {
            lappend failures "$name has no tie net spare_${group}_tie"
        }
        set free [is_free $inst $tie_net]
        if {[dict exists $uses $name]} {
            lappend found_uses $name
            lassign [dict get $uses $name] use_master use_group cell
            if {$use_master ne $master || $use_group ne $group} {
                lappend failures "$name is a $master of group $group, but the use file has a $use_master of group $use_group"
            }
            if {$free} {
                lappend failures "$name is used for $cell, but the layout leaves it free"
            } elseif {[string match SDF* $master]} {
                set register $cell
                if {![regexp {^u_(\w+)$} $cell -> register]} {
                    lappend failures "patch flop $cell is not named u_REGISTER"
                }
                set use "register $scope.$register"
            } elseif {[output_net $inst] eq "open"} {
                lappend failures "$name is used for $cell, but its output drives nothing"
            } else {
                set use "$cell drives [output_net $inst]"
            }
        } elseif {!$free} {
            lappend failures "$name is wired, but release $release does not use it"
        }
    }
    if {![$inst isPlaced]} {
        fail "$name is not placed"
    }
    lassign [$inst getLocation] x y
    lappend rows [list $group $name $kind $master [format %.3f [expr {$x / $dbu}]] \
        [format %.3f [expr {$y / $dbu}]] [$inst getOrient] [output_net $inst] [expr {$use eq "" ? "" : $eco}] $use]
}
if {[llength $rows] == $revision_count} {
    fail "no spare cells in $::env(SPARE_TABLE_INPUT)"
}
if {$revision_count != 16} {
    fail "$revision_count revision tie cells in $::env(SPARE_TABLE_INPUT), not 16"
}
foreach spare [dict keys $uses] {
    if {$spare ni $found_uses} {
        lappend failures "the use file names $spare, which is no spare of the layout"
    }
}

# METAL REVISION
# Each bit is the cell of its pair that drives the bit's loads; the revision
# must be the release's own (0 for release 2.0, 1 for 2.1)
set revision 0
set turned {}
foreach bit [lsort -integer [dict keys $pairs]] {
    set drivers {}
    foreach side {high low} {
        if {![dict exists $pairs $bit $side]} {
            lappend failures "revision bit $bit has no tie-$side cell"
        } elseif {[output_net [dict get $pairs $bit $side]] ne "open"} {
            lappend drivers $side
        }
    }
    if {[llength $drivers] != 1} {
        lappend failures "revision bit $bit is driven by [llength $drivers] cells of its pair, not 1"
    } elseif {$drivers eq "high"} {
        set revision [expr {$revision | (1 << $bit)}]
        lappend turned $bit
    }
}
if {$revision != $revision_expected} {
    lappend failures [format "the layout's metal revision is 0x%02x, not 0x%02x as release %s has it" \
        $revision $revision_expected $release]
}
if {$eco ne ""} {
    set rows [lmap row $rows {
        if {[regexp {^revision_bit_(\d+)$} [lindex $row 0] -> bit] && $bit in $turned} {
            lset row 8 $eco
            lset row 9 "ID bit $bit = 1"
        }
        set row
    }]
}
if {[llength $failures] > 0} {
    foreach failure $failures {
        puts "FAIL spare_table: $failure"
    }
    exit 1
}

# TABLE
if {$eco eq ""} {
    set title "# Generated by make spare-table (scripts/spare_table.tcl) from release 2.0's routed layout. Do not edit."
} else {
    set title "# Generated by make eco-spare-table (scripts/spare_table.tcl) from release $eco's routed layout\
and its spare use file. Do not edit."
}
set columns {name kind cell x_um y_um orient group output eco use}
set lines [list $title [join $columns ,]]
foreach row [lsort -dictionary -index 1 $rows] {
    lassign $row group name kind cell x y orient output eco_name use
    lappend lines [join [list $name $kind $cell $x $y $orient $group $output $eco_name $use] ,]
}
set text [join $lines \n]\n

# WRITE, AND COMPARE WITH THE GIVEN FILE
file mkdir [file dirname $::env(SPARE_TABLE_OUTPUT)]
set file [open $::env(SPARE_TABLE_OUTPUT) w]
puts -nonewline $file $text
close $file
set input_ties [llength [lsearch -all -index 2 $rows input_tie]]
set spares [expr {[llength $rows] - $revision_count - $input_ties}]
set summary "$spares spares ([dict size $uses] used), $input_ties input ties, $revision_count revision ties,\
revision [format 0x%02x $revision]"
if {![info exists ::env(SPARE_TABLE_COMMITTED)] || $::env(SPARE_TABLE_COMMITTED) eq ""} {
    puts "spare_table: $summary to $::env(SPARE_TABLE_OUTPUT)"
    exit 0
}
set committed_path $::env(SPARE_TABLE_COMMITTED)
set committed [read_lines $committed_path]
set fresh [split $text \n]

# Whole lines by default. With SPARE_TABLE_COLUMNS only those columns are
# compared, row by row under the name, and the title is not.
if {![info exists ::env(SPARE_TABLE_COLUMNS)] || $::env(SPARE_TABLE_COLUMNS) eq ""} {
    set differences {}
    for {set index 0} {$index < max([llength $committed], [llength $fresh])} {incr index} {
        if {[lindex $committed $index] ne [lindex $fresh $index]} {
            lappend differences $index
        }
    }
    if {[llength $differences] > 0} {
        puts "FAIL spare_table: $committed_path is not the table of $::env(SPARE_TABLE_INPUT), [llength $differences] lines differ"
        foreach index [lrange $differences 0 9] {
            puts "  line [expr {$index + 1}] from the layout: [lindex $fresh $index]"
            puts "  line [expr {$index + 1}] in [file tail $committed_path]: [lindex $committed $index]"
        }
        exit 1
    }
    puts "PASS spare_table: $committed_path is the table of $::env(SPARE_TABLE_INPUT) ($summary)"
    exit 0
}
proc table_rows {lines compared path} {
    set lines [lsearch -all -inline -not -regexp $lines {^(#|$)}]
    set header [split [lindex $lines 0] ,]
    set indexes {}
    foreach column [concat name $compared] {
        set index [lsearch -exact $header $column]
        if {$index < 0} {
            fail "no column $column in $path"
        }
        lappend indexes $index
    }
    set rows [dict create]
    foreach line [lrange $lines 1 end] {
        set fields [split $line ,]
        if {[llength $fields] != [llength $header]} {
            fail "[llength $fields] fields, not [llength $header], in $path: $line"
        }
        set values [lmap index $indexes { lindex $fields $index }]
        if {[dict exists $rows [lindex $values 0]]} {
            fail "two rows of [lindex $values 0] in $path"
        }
        dict set rows [lindex $values 0] [join $values ,]
    }
    return $rows
}
set compared [lsearch -all -inline -not -exact $::env(SPARE_TABLE_COLUMNS) name]
set committed_rows [table_rows $committed $compared $committed_path]
set fresh_rows [table_rows $fresh $compared $::env(SPARE_TABLE_OUTPUT)]
set differences {}
dict for {name values} $fresh_rows {
    if {![dict exists $committed_rows $name]} {
        lappend differences "from the layout only: $values"
    } elseif {[dict get $committed_rows $name] ne $values} {
        lappend differences "from the layout: $values" "in [file tail $committed_path]: [dict get $committed_rows $name]"
    }
}
dict for {name values} $committed_rows {
    if {![dict exists $fresh_rows $name]} {
        lappend differences "in [file tail $committed_path] only: $values"
    }
}
set columns_text "columns [join [concat name $compared] {, }]"
if {[llength $differences] > 0} {
    puts "FAIL spare_table: $committed_path differs from the table of $::env(SPARE_TABLE_INPUT) on $columns_text"
    foreach difference [lrange $differences 0 19] {
        puts "  $difference"
    }
    exit 1
}
puts "PASS spare_table: $committed_path has the rows of $::env(SPARE_TABLE_INPUT) on $columns_text ($summary)"
