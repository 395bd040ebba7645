# ==============================================================================
# common.tcl: levels, west pin order and check verdicts
# ==============================================================================

# ------------------------------------------------------------------------------
# Levels
# ------------------------------------------------------------------------------

# The level that make names, the top where it names none
proc check_level {} {
  set level [expr {[info exists ::env(LEVEL)] && $::env(LEVEL) ne "" ? $::env(LEVEL) : "top"}]
  if {$level ni {tile top}} {
    error "LEVEL is $level, which is neither tile nor top"
  }
  return $level
}

# A check that concerns other levels says so and passes.
proc serve_levels {check levels} {
  set level [check_level]
  if {$level ni $levels} {
    puts "$check: N/A at the $level level"
    exit 0
  }
  return $level
}

# Constraints of a mode at the level, unless FUNC_SDC_FILE or SHIFT_SDC_FILE
# names others
proc level_sdc {mode} {
  set variable [string toupper $mode]_SDC_FILE
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    return $::env($variable)
  }
  set prefix [expr {[check_level] eq "tile" ? "tile_" : ""}]
  return constraints/$prefix$mode.sdc
}

# Number of copies of the tile at the top
set tile_copies 8

# The tile's view as the top reads it: its LEF among the macros, and the
# netlist, parasitics and Liberty written beside it
proc tile_view {suffix} {
  foreach lef [split $::env(MACRO_LEFS)] {
    if {[file tail $lef] eq "dpd_lane_tile.lef"} {
      set file [file rootname $lef]$suffix
      if {![file isfile $file]} {
        error "no tile view $file"
      }
      return $file
    }
  }
  error "no tile LEF among the macros' LEFs"
}

# Standard cells of the tile's final netlist by master, physical cells left out
proc tile_cells {} {
  set handle [open [tile_view .v]]
  set text [read $handle]
  close $handle
  set counts [dict create]
  foreach {- master} [regexp -all -inline -line {^\s*(\w+_ASAP7_75t_[A-Z]+)\s} $text] {
    if {![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      dict incr counts $master
    }
  }
  if {[dict size $counts] == 0} {
    error "no standard cells in [tile_view .v]"
  }
  return $counts
}

# ------------------------------------------------------------------------------
# West pins
# ------------------------------------------------------------------------------

# From the north end, in the neighbor's order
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

# A miss that signoff/pending lists under the project's own key, a word
# without a colon that names the check and the level (route-top-setup,
# capture-routes-top-length), is printed and does not fail. A missing
# pending file fails.
proc pending_keys {} {
  set file signoff/pending
  if {![file exists $file]} {
    error "no $file"
  }
  set keys {}
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^([a-z]+(?:-[a-z]+)*-(?:tile|top)-[a-z_]+)\s} $line -> key]} {
      lappend keys $key
    }
  }
  close $handle
  return $keys
}

proc miss {key message} {
  if {[lsearch -exact [pending_keys] $key] >= 0} {
    puts "pending ($key): $message"
  } else {
    fail $message
  }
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

# Routed layout for timing: one corner's libraries, the layout, the
# extracted parasitics and one mode's constraints with the tree built. The
# parasitics come first because the constraints count the port budgets from
# the mean clock arrival, which must include the wires.
proc read_timed_layout {libraries database sdc spef} {
  foreach file $libraries {
    read_liberty $file
  }
  read_lefs
  read_db $database
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}

# Clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    if {[$driver findITerm $input] eq "NULL"} {
      break
    }
    set net [[$driver findITerm $input] getNet]
  }
  return "unknown"
}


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
