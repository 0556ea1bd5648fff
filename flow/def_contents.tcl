# DEF CONTENTS
# Each component as {master x y orient status}; each net as the checksum and
# length of its routing with white space made single, or "unrouted". The
# file is read whole and cut at the statements' semicolons.
proc def_section {data keyword path} {
    if {![regexp -indices "\n$keyword \[0-9\]+ ;" $data header]} {
        error "def_contents: no $keyword section in $path"
    }
    set start [expr {[lindex $header 1] + 1}]
    set end [string first "\nEND $keyword" $data $start]
    if {$end < 0} {
        error "def_contents: $keyword section of $path has no end"
    }
    return [string range $data $start $end]
}

proc read_def {path} {
    set components [dict create]
    set nets [dict create]
    set file [open $path]
    set data [read $file]
    close $file
    foreach statement [split [def_section $data COMPONENTS $path] ";"] {
        set statement [string trim $statement]
        if {$statement eq ""} {
            continue
        }
        set words [split [regsub -all {\s+} $statement " "] " "]
        set place [lsearch -regexp $words {^(PLACED|FIXED|FIRM|LOCKED|COVER)$}]
        lassign [lrange $words $place [expr {$place + 5}]] status open x y close orient
        if {[lindex $words 0] ne "-" || $place < 3 || $open ne "(" || $close ne ")"
                || ![string is integer -strict $x] || ![string is integer -strict $y]} {
            error "def_contents: unread component in $path: [string range $statement 0 200]"
        }
        dict set components [lindex $words 1] [list [lindex $words 2] $x $y $orient $status]
    }
    foreach statement [split [def_section $data NETS $path] ";"] {
        set statement [string trim $statement]
        if {$statement eq ""} {
            continue
        }
        set name [lindex [split [string range $statement 0 1000] " \n"] 1]
        if {[string range $statement 0 1] ne "- " || $name eq ""} {
            error "def_contents: unread net in $path: [string range $statement 0 200]"
        }
        set routing [string first "+ ROUTED" $statement]
        if {$routing < 0} {
            dict set nets $name unrouted
        } else {
            set wires [regsub -all {\s+} [string range $statement $routing end] " "]
            dict set nets $name [list [zlib crc32 $wires] [string length $wires]]
        }
    }
    unset data
    if {[dict size $components] == 0 || [dict size $nets] == 0} {
        error "def_contents: no components or no nets in $path"
    }
    return [list $components $nets]
}
