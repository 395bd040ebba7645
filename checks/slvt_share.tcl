# ==============================================================================
# slvt_share.tcl: SLVT share of the final layout's standard cells
# ==============================================================================

set slvt_limit 25.0
set flavours   {LVT L RVT R SLVT SL}

source [file join [file dirname [info script]] .. flow common.tcl]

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
puts "check: $database"

# ------------------------------------------------------------------------------
# Cells by flavour
# ------------------------------------------------------------------------------

# Fill, taps and decaps carry no logic and are left out.
set counts [dict create]
foreach {flavour suffix} $flavours {
  dict set counts $flavour 0
}
set unplaced 0
set unknown {}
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
  if {![regexp {_ASAP7_75t_([A-Z]+)$} $name -> suffix] || [lsearch -exact $flavours $suffix] % 2 != 1} {
    lappend unknown $name
    continue
  }
  dict incr counts [lindex $flavours [expr {[lsearch -exact $flavours $suffix] - 1}]]
}

set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
  error "no standard cells in $database"
}
if {$unknown ne ""} {
  error "cells of no known flavour: [lsort -unique $unknown]"
}
if {$unplaced > 0} {
  error "$unplaced standard cells are not placed"
}

puts [format "%-6s %8s %8s" flavour cells share]
dict for {flavour count} $counts {
  puts [format "%-6s %8d %7.2f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
puts [format "%-6s %8d" total $total]

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

set share [expr {100.0 * [dict get $counts SLVT] / $total}]
if {$share > $slvt_limit} {
  puts [format "FAIL: SLVT is %.2f%% of %d standard cells, over the %.0f%% limit" $share $total $slvt_limit]
  puts "slvt_share: 1 failure"
  exit 1
}
puts [format "pass: SLVT is %.2f%% of %d standard cells, limit %.0f%%" $share $total $slvt_limit]
puts "slvt_share: SLVT share within the limit"
