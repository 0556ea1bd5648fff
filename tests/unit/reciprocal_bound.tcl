set source [file normalize [file join [file dirname [info script]] .. .. rtl price_stage.v]]
if {$argc > 0} {
    set source [lindex $argv 0]
}
set handle [open $source r]
set text [read $handle]
close $handle

if {![regexp {localparam\s+SHIFT\s*=\s*(\d+)\s*;} $text -> shift]} {
    puts "FAIL no SHIFT in $source"
    exit 1
}

# table entries
set entries [regexp -all -inline {5'd(\d+)\s*:\s*reciprocal_next\s*=\s*40'd(\d+)\s*;} $text]
array set table {}
foreach {all count value} $entries {
    set table($count) $value
}

# product register width of the last stage
if {![regexp {wire\s+\[(\d+):0\]\s+product\s*;} $text -> product_msb]} {
    puts "FAIL no product width in $source"
    exit 1
}

# With m the reciprocal, k = SHIFT and e = m * n - 2^k, floor(X * m / 2^k) equals floor(X / n)
# for every X with e >= 0 and X * e < 2^k. The largest X is the offer sum n * (2^32 - 1) + n * 2^7 - 1.
# the top reciprocal byte's product register
if {![regexp {reg\s+\[(\d+):0\]\s+product_4\s*;} $text -> top_msb]} {
    puts "FAIL no product_4 width in $source"
    exit 1
}

set failures 0
set power [expr {1 << $shift}]
puts [format "%4s %14s %4s %14s %22s %s" n reciprocal e X_max "X_max * e / 2^k" result]
for {set n 4} {$n <= 20} {incr n} {
    if {![info exists table($n)]} {
        puts "FAIL n = $n has no table entry"
        incr failures
        continue
    }
    set m $table($n)
    set e [expr {$m * $n - $power}]
    set x_max [expr {$n * ((1 << 32) - 1) + $n * (1 << 7) - 1}]
    set result pass
    if {$e < 0} {
        set result "FAIL reciprocal below 2^k / n"
    } elseif {$x_max * $e >= $power} {
        set result "FAIL bound exceeded"
    } elseif {$m >= (1 << 40)} {
        set result "FAIL reciprocal wider than 40 bits"
    } elseif {$x_max * $m >= (1 << ($product_msb + 1))} {
        set result "FAIL product wider than [expr {$product_msb + 1}] bits"
    } elseif {$x_max * ($m >> 32) >= (1 << ($top_msb + 1))} {
        set result "FAIL top byte product wider than [expr {$top_msb + 1}] bits"
    }
    if {$result ne "pass"} {
        incr failures
    }
    puts [format "%4d %14s %4s %14s %22.6f %s" $n $m $e $x_max [expr {double($x_max) * $e / $power}] $result]
}

if {$failures != 0} {
    puts "reciprocal_bound: $failures of 17 entries FAIL ($source)"
    exit 1
}
puts "reciprocal_bound: all 17 entries exact for k = $shift ($source)"
exit 0
