# ==============================================================================
# common.tcl: neighbor's west pin order and check verdicts
# ==============================================================================

# West pins from the north end, in the neighbor's order
set west_order {coef_commit coef_valid coef_beat[2] coef_beat[1] coef_beat[0]}
for {set bit 143} {$bit >= 0} {incr bit -1} {
  lappend west_order "coef_data\[$bit\]"
}
lappend west_order cap_valid
for {set bit 63} {$bit >= 0} {incr bit -1} {
  lappend west_order "cap_data\[$bit\]"
}

# ------------------------------------------------------------------------------
# Verdicts
# ------------------------------------------------------------------------------

set failures 0
proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

proc pass {message} {
  puts "pass: $message"
}
