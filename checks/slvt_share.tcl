# ==============================================================================
# slvt_share.tcl: SLVT share of the standard cells over the levels
# ==============================================================================

set slvt_limit 25.0
set flavours   {LVT L RVT R SLVT SL}

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] common common.tcl]

set level [check_level]

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$::env(RESULTS_DIR)/7_final.odb"}]
if {![file exists $database]} {
  error "no layout at $database"
}
read_lefs
read_db $database
set block [ord::get_db_block]
puts "check: $database at the $level level"

# ------------------------------------------------------------------------------
# Cells by flavour
# ------------------------------------------------------------------------------

# Fill, taps and decaps carry no logic and are left out. At the top every
# cell of the tile counts once for each copy.
proc flavour_of {name} {
  global flavours
  if {![regexp {_ASAP7_75t_([A-Z]+)$} $name -> suffix] || [lsearch -exact $flavours $suffix] % 2 != 1} {
    error "cell $name is of no known flavour"
  }
  return [lindex $flavours [expr {[lsearch -exact $flavours $suffix] - 1}]]
}

proc add_cells {column name count} {
  global counts
  set flavour [flavour_of $name]
  dict set counts $column $flavour [expr {[dict get $counts $column $flavour] + $count}]
}

set counts [dict create]
foreach {flavour suffix} $flavours {
  dict set counts $level $flavour 0
  dict set counts tile_copies $flavour 0
}
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  add_cells $level $name 1
}
if {$unplaced > 0} {
  error "$unplaced standard cells are not placed"
}
if {$level eq "top"} {
  puts "tile: [tile_view .v], $tile_copies copies"
  dict for {name count} [tile_cells] {
    add_cells tile_copies $name [expr {$tile_copies * $count}]
  }
}

set columns [expr {$level eq "top" ? {top tile_copies} : {tile}}]
set header [format "%-6s" flavour]
foreach column $columns {
  append header [format " %10s %8s" [string map {_ { }} $column] share]
}
if {$level eq "top"} {
  append header [format " %10s %8s" "all levels" share]
}
puts $header
set totals [dict create]
foreach column $columns {
  dict set totals $column [tcl::mathop::+ {*}[dict values [dict get $counts $column]]]
  if {[dict get $totals $column] == 0} {
    error "no standard cells counted for the [string map {_ { }} $column]"
  }
}
set all 0
foreach column $columns {
  incr all [dict get $totals $column]
}
foreach {flavour suffix} $flavours {
  set line [format "%-6s" $flavour]
  set sum 0
  foreach column $columns {
    set count [dict get $counts $column $flavour]
    incr sum $count
    append line [format " %10d %7.2f%%" $count [expr {100.0 * $count / [dict get $totals $column]}]]
  }
  if {$level eq "top"} {
    append line [format " %10d %7.2f%%" $sum [expr {100.0 * $sum / $all}]]
  }
  puts $line
}
set line [format "%-6s" total]
foreach column $columns {
  append line [format " %10d %8s" [dict get $totals $column] ""]
}
if {$level eq "top"} {
  append line [format " %10d" $all]
}
puts $line

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

# The budget is the block's, over every level. The tile holds most of the
# cells, so it keeps to the budget on its own as well.
set slvt 0
foreach column $columns {
  incr slvt [dict get $counts $column SLVT]
}
set share [expr {100.0 * $slvt / $all}]
set scope [expr {$level eq "top" ? "standard cells of both levels" : "standard cells of the tile"}]
if {$share > $slvt_limit} {
  puts [format "FAIL: SLVT is %.2f%% of %d %s, over the %.0f%% limit" $share $all $scope $slvt_limit]
  puts "slvt_share: 1 failure"
  exit 1
}
puts [format "pass: SLVT is %.2f%% of %d %s, limit %.0f%%" $share $all $scope $slvt_limit]
puts "slvt_share: SLVT share within the limit"
