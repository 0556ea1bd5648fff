lassign $argv source target

# The slow corner's SPEF left out of the hand-off
file delete $target
puts "case: [file tail $target] not written"
