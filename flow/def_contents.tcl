# DEF CONTENTS
# Each component as {master x y orient status}; each net as the checksum and
# length of its routing, or "unrouted"
proc read_def {path} {
    set components [dict create]
    set nets [dict create]
    set file [open $path]
    set section ""
    set statement ""
    while {[gets $file line] >= 0} {
        set trimmed [string trim $line]
        if {$section eq ""} {
            if {[regexp {^COMPONENTS [0-9]+ ;} $trimmed]} {
                set section components
            } elseif {[regexp {^NETS [0-9]+ ;} $trimmed]} {
                set section nets
            }
            continue
        }
        if {[string match "END *" $trimmed]} {
            set section ""
            continue
        }
        append statement " " $trimmed
        if {[string index $trimmed end] ne ";"} {
            continue
        }
        if {$section eq "components"} {
            if {![regexp {^\s*- (\S+) (\S+) .*\+ (PLACED|FIXED|FIRM|LOCKED|COVER) \( (-?[0-9]+) (-?[0-9]+) \) (\S+)} \
                    $statement -> name master status x y orient]} {
                error "def_contents: unread component in $path: $statement"
            }
            dict set components $name [list $master $x $y $orient $status]
        } else {
            if {![regexp {^\s*- (\S+)} $statement -> name]} {
                error "def_contents: unread net in $path: [string range $statement 0 200]"
            }
            set routing [string first "+ ROUTED" $statement]
            if {$routing < 0} {
                dict set nets $name unrouted
            } else {
                set wires [string range $statement $routing end]
                dict set nets $name [list [zlib crc32 $wires] [string length $wires]]
            }
        }
        set statement ""
    }
    close $file
    if {[dict size $components] == 0 || [dict size $nets] == 0} {
        error "def_contents: no components or no nets in $path"
    }
    return [list $components $nets]
}
