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

# One verdict line for a check: the rule with its figures, or the rule and
# the first few findings under it
proc verdict {findings rule {figures ""}} {
  if {$findings eq ""} {
    pass [expr {$figures eq "" ? $rule : "$rule, $figures"}]
    return
  }
  fail $rule
  foreach finding [lrange $findings 0 9] {
    puts "  $finding"
  }
  if {[llength $findings] > 10} {
    puts "  and [expr {[llength $findings] - 10}] more"
  }
}

# ------------------------------------------------------------------------------
# Layouts and geometry
# ------------------------------------------------------------------------------

# CHECK_DB, or else the latest stage from detailed placement on
proc latest_layout {} {
  if {[info exists ::env(CHECK_DB)]} {
    set database $::env(CHECK_DB)
  } else {
    set database ""
    foreach stage {3_place 4_cts 5_route 6_eco 7_final} {
      if {[file exists $::env(RESULTS_DIR)/$stage.odb]} {
        set database $::env(RESULTS_DIR)/$stage.odb
      }
    }
  }
  if {$database eq "" || ![file exists $database]} {
    error "no placed layout under $::env(RESULTS_DIR)"
  }
  return $database
}

proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Instance pins on a net other than the given one
proc other_pins {net iterm} {
  set pins {}
  foreach other [$net getITerms] {
    if {$other ne $iterm} {
      lappend pins $other
    }
  }
  return $pins
}
