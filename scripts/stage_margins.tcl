lassign $argv margins_file reports
if {$argc != 2} {
    puts stderr "usage: tclsh scripts/stage_margins.tcl MARGINS_TCL REPORTS_DIR"
    exit 2
}
puts "stage_margins: reports of $reports against $margins_file"
set failed 0

proc fail {message} {
    puts "FAIL $message"
    incr ::failed
}

# MARGINS
# The schedule is read in a safe interpreter, so that it can only set values
set stages {place cts global_route detail_route}
array set margin {}
set reader [interp create -safe]
if {[catch {
    set file [open $margins_file]
    set text [read $file]
    close $file
    $reader eval $text
    if {[$reader eval {array exists stage_margin}]} {
        array set margin [$reader eval {array get stage_margin}]
    }
} message]} {
    fail "margins: $margins_file cannot be read: $message"
}
interp delete $reader
foreach key [lsort [array names margin]] {
    lassign [split $key ,] stage kind
    if {$stage ni $stages || $kind ni {setup hold} || $key eq "place,hold"} {
        fail "margins: stage_margin($key) is not a stage margin"
        unset margin($key)
    } elseif {![string is double -strict $margin($key)] || $margin($key) < 0} {
        fail "margins: stage_margin($key) is '$margin($key)', not a number of ps at or above 0"
        unset margin($key)
    }
}
foreach stage $stages {
    if {![info exists margin($stage,setup)]} {
        fail "margins: no stage_margin($stage,setup) in $margins_file"
    }
}

# REPORTS
# Every line of a report must be read; an empty or missing report fails
set number {-?[0-9]+(?:\.[0-9]+)?}
set stage_line "^(\\S+) +cells +(\[0-9\]+) +area_um2 +$number +layout: wns ($number) tns $number hold ($number)\
    +func: wns ($number) tns $number hold ($number)$"

proc report_lines {name} {
    set path [file join $::reports $name]
    if {![file isfile $path]} {
        error "no report $name"
    }
    set file [open $path]
    set text [read $file]
    close $file
    set lines {}
    foreach line [split $text \n] {
        if {[string trim $line] ne ""} {
            lappend lines $line
        }
    }
    if {[llength $lines] == 0} {
        error "report $name is empty"
    }
    return $lines
}

# One line from report_stage (flow/corners.tcl): worst setup and hold over
# the slow and fast corners, as repaired (layout, scan_en free) and as func
# mode reads them (scan_en at 0)
proc stage_figures {stage} {
    set name timing_$stage.txt
    set found 0
    set index 0
    foreach line [report_lines $name] {
        incr index
        if {![regexp $::stage_line $line -> reported cells layout_setup layout_hold func_setup func_hold]} {
            error "unparsed line $index of $name: $line"
        }
        if {$reported ne $stage} {
            error "$name reports the stage $reported"
        }
        incr found
    }
    if {$found != 1} {
        error "$found stage lines in $name"
    }
    return [dict create cells $cells layout [dict create setup $layout_setup hold $layout_hold] \
        func [dict create setup $func_setup hold $func_hold]]
}

# Placement writes its own figures (flow/place.tcl): place_wns.rpt as
# repaired and place_func_wns.rpt with scan_en at 0, clocks ideal
proc place_figures {} {
    set figures [dict create]
    foreach {view name} {layout place_wns.rpt func place_func_wns.rpt} {
        set found [dict create]
        set index 0
        foreach line [report_lines $name] {
            incr index
            if {[regexp "^worst slack max ($::number)$" $line -> value]} {
                set kind setup
            } elseif {[regexp "^worst slack min ($::number)$" $line -> value]} {
                set kind hold
            } elseif {[regexp "^tns max ($::number)$" $line -> value]} {
                set kind tns
            } else {
                error "unparsed line $index of $name: $line"
            }
            if {[dict exists $found $kind]} {
                error "two lines of $kind in $name"
            }
            dict set found $kind $value
        }
        if {![dict exists $found setup]} {
            error "no line 'worst slack max' in $name"
        }
        dict set figures $view [dict remove $found tns]
    }
    return $figures
}

array set figures {}
foreach stage {place tree cts groute_first global_route detail_route} {
    if {[catch {
        if {$stage eq "place"} {
            set figures($stage) [place_figures]
        } else {
            set figures($stage) [stage_figures $stage]
        }
    } message]} {
        fail "$stage: $message"
    }
}

# ONE RUN
# Global route starts from the tree's database and the detailed route adds
# no cell, so a report left from another run shows in the cell counts
foreach {before after} {cts groute_first global_route detail_route} {
    if {[info exists figures($before)] && [info exists figures($after)]} {
        set cells_before [dict get $figures($before) cells]
        set cells_after [dict get $figures($after) cells]
        if {$cells_before != $cells_after} {
            fail "$after: $cells_after cells against $cells_before in timing_$before.txt, so the reports are not of one run"
        }
    }
}

# STAGES AGAINST THEIR MARGINS
# The worse of the two views counts. The detailed route closes at zero
# whatever the schedule says.
proc judge {stage kind} {
    if {![info exists ::figures($stage)]} {
        return
    }
    if {[info exists ::margin($stage,$kind)]} {
        set limit $::margin($stage,$kind)
    } elseif {$stage eq "detail_route"} {
        set limit 0
    } else {
        return
    }
    set views {}
    set worst ""
    foreach view {layout func} {
        set value [dict get $::figures($stage) $view $kind]
        lappend views [format "%s %+.1f" $view $value]
        if {$worst eq "" || $value < $worst} {
            set worst $value
        }
    }
    set text [format "%s %s: %+.1f ps (%s), margin %g ps" $stage $kind $worst [join $views ", "] $limit]
    if {$stage eq "detail_route"} {
        append text ", route closes at 0 or better"
    }
    if {$worst < $limit || ($stage eq "detail_route" && $worst < 0)} {
        fail $text
    } else {
        puts "pass $text"
    }
}
foreach stage $stages {
    judge $stage setup
    if {$stage ne "place"} {
        judge $stage hold
    }
}

# LOSS TO THE NEXT STAGE
# From the end of a stage to the first figures of the next, before its
# repair: the measure that the schedule is derived from. Reported only.
foreach {stage next} {place tree cts groute_first global_route detail_route} {
    if {![info exists figures($stage)] || ![info exists figures($next)]} {
        continue
    }
    set parts {}
    foreach kind {setup hold} {
        if {$stage eq "place" && $kind eq "hold"} {
            continue
        }
        set loss ""
        foreach view {layout func} {
            set view_loss [expr {[dict get $figures($stage) $view $kind] - [dict get $figures($next) $view $kind]}]
            if {$loss eq "" || $view_loss > $loss} {
                set loss $view_loss
            }
        }
        set part [format "%s %+.1f ps" $kind $loss]
        if {[info exists margin($stage,$kind)] && $loss > $margin($stage,$kind)} {
            append part [format " (over the %g ps margin)" $margin($stage,$kind)]
        }
        lappend parts $part
    }
    puts "loss $stage to $next: [join $parts {, }]"
}

if {$failed > 0} {
    puts "FAIL stage_margins: [expr {$failed == 1 ? "one item" : "$failed items"}] failed"
    exit 1
}
puts "PASS stage_margins: [llength $stages] stages at or above their margins, the route at or above zero"
