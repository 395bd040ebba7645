# ==============================================================================
# ci_route.tcl: routed layout clean, wired and meeting timing
# ==============================================================================

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$::env(RESULTS_DIR)/5_route.odb"}]
set drc_report [expr {[info exists ::env(CHECK_DRC)] ? $::env(CHECK_DRC) : "$::env(RESULTS_DIR)/reports/route/5_route_drc.rpt"}]

source [file join [file dirname [info script]] common common.tcl]

set level [check_level]
puts "check: $database at the $level level"

foreach file [list $database $drc_report] {
  if {![file exists $file]} {
    error "ci_route: no $file"
  }
}

# ------------------------------------------------------------------------------
# Router violations
# ------------------------------------------------------------------------------

set handle [open $drc_report]
set violations [regexp -all -line {^violation type:} [read $handle]]
close $handle
puts "router violations: $violations"
if {$violations > 0} {
  miss route-$level-drc "$violations router violations in $drc_report"
}

# ------------------------------------------------------------------------------
# Wiring
# ------------------------------------------------------------------------------

source [file join flow common.tcl]
set ::env(STAGE_INPUT) $database
load_stage 1

set unrouted 0
foreach net [[block] getNets] {
  set type [$net getSigType]
  if {$type eq "POWER" || $type eq "GROUND"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    if {$unrouted <= 10} {
      puts "unrouted: [$net getName]"
    }
  }
}
puts "unrouted signal nets: $unrouted"
if {$unrouted > 0} {
  fail "$unrouted signal nets carry no wire"
}

# ------------------------------------------------------------------------------
# Timing on extracted wires, both modes, both corners
# ------------------------------------------------------------------------------

extract_parasitics -ext_model_file [env_needed RCX_RULES]
file mkdir $::env(RESULTS_DIR)/reports/ci_route
set spef $::env(RESULTS_DIR)/reports/ci_route/ci_route.spef
write_spef $spef
read_spef $spef

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "worst setup slack %.1f ps, worst hold slack %.1f ps" $setup $hold]
if {$setup < 0} {
  miss route-$level-setup [format "setup slack %.1f ps" $setup]
}
if {$hold < 0} {
  miss route-$level-hold [format "hold slack %.1f ps" $hold]
}

if {$failures} {
  puts "ci_route: $failures failed"
  exit 1
}
puts "ci_route: routed layout clean, wired and meeting timing"
