# ==============================================================================
# capture_routes.tcl: routes between the capture unit and the spine
# ==============================================================================

# The netlist shows the capture unit's registers reaching the spine only in
# the sequencer (read samples, half status, capture temperatures), and the
# sequencer's read requests, release and discard coming back to the capture
# registers and the capture banks' ports. Both directions are counted. The
# register file, which the capture unit's status and bus data also reach,
# lies in the south band and is left out. Release 3.1 registers each capture
# bank's clock gate enable a cycle early from the sequencer's next read
# enable, whose logic reaches those registers from about 140 more sequencer
# registers (259 connections in release 3.0, 403 in 3.1).
set capture_unit  u_capture
set spine_units   {u_basis u_gain u_sequencer}
set length_budget 270.0
set fewest        50
set most          500
set shown         10

# Scan data and scan enable of the kit's flops and clock gates, which serve
# the shift mode only
set test_pins {SI SE}

source [file join [file dirname [info script]] common common.tcl]
serve_levels capture_routes top
source [file join [file dirname [info script]] .. flow common.tcl]

# ------------------------------------------------------------------------------
# Layout and timing at SS
# ------------------------------------------------------------------------------

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$::env(RESULTS_DIR)/7_final.odb"}]
set spef     [file rootname $database].spef
set sdc      [level_sdc func]
foreach file [list $database $spef $sdc] {
  if {![file exists $file]} {
    error "capture_routes: no $file"
  }
}
puts "check: $database with $spef at the top level"

read_timed_layout [env_needed LIB_FILES] $database $sdc $spef
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------------------

proc unit_of {inst} {
  return [lindex [split [plain_name $inst] .] 0]
}

# Flops, clock gates and macros end the search in either direction.
proc is_storage {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] || [$master isBlock]}]
}

# Functional data inputs of a storage cell
proc data_inputs {inst} {
  global test_pins
  set found {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$iterm isInputSignal] && [$mterm getSigType] eq "SIGNAL" && [$mterm getName] ni $test_pins
        && [$iterm getNet] ne "NULL"} {
      lappend found $iterm
    }
  }
  return $found
}

# Data inputs of storage cells that the given output reaches through
# combinational cells
proc reached_inputs {output} {
  set found {}
  set frontier [list [$output getNet]]
  set seen [dict create]
  while {$frontier ne ""} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL" || [dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      foreach sink [$net getITerms] {
        if {![$sink isInputSignal]} {
          continue
        }
        set inst [$sink getInst]
        if {[is_storage $inst]} {
          if {$sink in [data_inputs $inst]} {
            lappend found $sink
          }
          continue
        }
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal]} {
            lappend next [$iterm getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return $found
}

# Storage cells whose outputs reach the given input through combinational
# cells
proc reaching_storage {input} {
  set found {}
  set frontier [list [$input getNet]]
  set seen [dict create]
  while {$frontier ne ""} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL" || [dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      foreach driver [net_drivers $net] {
        set inst [$driver getInst]
        if {[is_storage $inst]} {
          lappend found $inst
          continue
        }
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            lappend next [$iterm getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return $found
}

# Each connection is a launching cell and a capturing pin, keyed by name.
set connections [dict create]
foreach inst [$block getInsts] {
  if {[unit_of $inst] ne $capture_unit || ![is_storage $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach sink [reached_inputs $iterm] {
        if {[unit_of [$sink getInst]] in $spine_units} {
          dict set connections "[plain_name $inst] [pin_name $sink]" [list "to spine" $inst $sink]
        }
      }
    }
  }
  foreach sink [data_inputs $inst] {
    foreach source [reaching_storage $sink] {
      if {[unit_of $source] in $spine_units} {
        dict set connections "[plain_name $source] [pin_name $sink]" [list "to capture" $source $sink]
      }
    }
  }
}

# Count against the specification's figure of about 105 nets
set count [dict size $connections]
if {$count == 0} {
  fail "no connection between $capture_unit and [join $spine_units {, }] in $database"
  puts "capture_routes: $failures failures"
  exit 1
} elseif {$count < $fewest || $count > $most} {
  fail "$count connections between $capture_unit and the spine, outside $fewest to $most"
} else {
  pass "$count connections between $capture_unit and the spine, within $fewest to $most"
}

# ------------------------------------------------------------------------------
# Tile column A
# ------------------------------------------------------------------------------

# The column of tiles next to the capture column, south to north. A route
# takes the regions of that column's span in which its horizontal wire or
# one of its cells lies.
set tiles {}
foreach inst [macros_of dpd_lane_tile] {
  lappend tiles [list [[$inst getBBox] xMin] [[$inst getBBox] yMin] $inst]
}
set column_x [tcl::mathfunc::min {*}[lmap tile $tiles { lindex $tile 0 }]]
set column_a {}
foreach tile [lsort -integer -index 1 $tiles] {
  if {[lindex $tile 0] == $column_x} {
    lappend column_a [lindex $tile 2]
  }
}
if {[llength $column_a] != 4} {
  error "capture_routes: tile column A holds [llength $column_a] tiles, not 4"
}
set column_box [[lindex $column_a 0] getBBox]
set column_left  [$column_box xMin]
set column_right [$column_box xMax]
set edges [lmap tile $column_a { list [[$tile getBBox] yMin] [[$tile getBBox] yMax] }]

proc region_at {y} {
  global edges
  if {$y < [lindex $edges 0 0]} {
    return south
  }
  if {$y > [lindex $edges 3 1]} {
    return north
  }
  for {set index 0} {$index < 4} {incr index} {
    lassign [lindex $edges $index] bottom top
    if {$y >= $bottom && $y <= $top} {
      return tile$index
    }
    if {$index < 3 && $y > $top && $y < [lindex $edges [expr {$index + 1}] 0]} {
      return [expr {$index == 1 ? "channel" : "gap$index[expr {$index + 1}]"}]
    }
  }
  error "capture_routes: no region at y $y"
}

# ------------------------------------------------------------------------------
# Wires
# ------------------------------------------------------------------------------

# A net's wire as a graph of its segment ends in database units, layers
# aside. The router starts branches inside other segments, so every segment
# is split at the ends that lie on it.
set graphs [dict create]
proc net_graph {net} {
  global graphs
  if {[dict exists $graphs $net]} {
    return [dict get $graphs $net]
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "capture_routes: net [$net getName] carries no wire"
  }
  set segments {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous ""
  for {set op [$decoder next]} {$op != $odb::dbWireDecoder_END_DECODE} {set op [$decoder next]} {
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                     $odb::dbWireDecoder_VWIRE]} {
      set previous ""
    } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$previous ne "" && $point ne $previous} {
        lappend segments [concat $previous $point]
      }
      set previous $point
    }
  }
  odb::delete_dbWireDecoder $decoder

  set nodes [dict create]
  foreach segment $segments {
    lassign $segment x0 y0 x1 y1
    dict set nodes "$x0 $y0" {}
    dict set nodes "$x1 $y1" {}
  }
  set edges [dict create]
  set length 0
  foreach segment $segments {
    lassign $segment x0 y0 x1 y1
    incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set on {}
    foreach node [dict keys $nodes] {
      lassign $node x y
      if {$x >= min($x0, $x1) && $x <= max($x0, $x1) && $y >= min($y0, $y1) && $y <= max($y0, $y1)} {
        lappend on [list [expr {abs($x - $x0) + abs($y - $y0)}] $node]
      }
    }
    set on [lsort -integer -index 0 -unique $on]
    for {set index 1} {$index < [llength $on]} {incr index} {
      set a [lindex $on [expr {$index - 1}] 1]
      set b [lindex $on $index 1]
      set step [expr {[lindex $on $index 0] - [lindex $on [expr {$index - 1}] 0]}]
      dict lappend edges $a [list $b $step]
      dict lappend edges $b [list $a $step]
    }
  }
  dict set graphs $net [list $length $edges]
  return [list $length $edges]
}

# Segment ends on a pin of the net
proc pin_nodes {edges iterm} {
  set box [$iterm getBBox]
  set found {}
  foreach node [dict keys $edges] {
    lassign $node x y
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      lappend found $node
    }
  }
  if {$found eq ""} {
    error "capture_routes: no wire of net [[$iterm getNet] getName] ends on [pin_name $iterm]"
  }
  return $found
}

# Shortest way along the wire from the driving pin to the given sink, in
# database units, and the regions of the column's span that its horizontal
# steps enter
proc wire_route {driver sink} {
  global column_left column_right
  lassign [net_graph [$driver getNet]] - edges
  set distance [dict create]
  set before [dict create]
  foreach node [pin_nodes $edges $driver] {
    dict set distance $node 0
  }
  set targets [pin_nodes $edges $sink]
  set open [dict keys $distance]
  set done [dict create]
  while {$open ne ""} {
    set best ""
    foreach node $open {
      if {$best eq "" || [dict get $distance $node] < [dict get $distance $best]} {
        set best $node
      }
    }
    set open [lsearch -all -inline -not -exact $open $best]
    dict set done $best 1
    if {[dict exists $edges $best]} {
      foreach edge [dict get $edges $best] {
        lassign $edge next step
        set reach [expr {[dict get $distance $best] + $step}]
        if {![dict exists $done $next] && (![dict exists $distance $next] || $reach < [dict get $distance $next])} {
          if {![dict exists $distance $next]} {
            lappend open $next
          }
          dict set distance $next $reach
          dict set before $next $best
        }
      }
    }
  }
  set end ""
  foreach node $targets {
    if {[dict exists $distance $node] && ($end eq "" || [dict get $distance $node] < [dict get $distance $end])} {
      set end $node
    }
  }
  if {$end eq ""} {
    error "capture_routes: the wire of [[$driver getNet] getName] does not join [pin_name $driver] to [pin_name $sink]"
  }
  set regions {}
  for {set node $end} {[dict exists $before $node]} {set node [dict get $before $node]} {
    lassign $node x1 y1
    lassign [dict get $before $node] x0 y0
    if {$y0 == $y1 && max($x0, $x1) > $column_left && min($x0, $x1) < $column_right} {
      lappend regions [region_at $y0]
    }
  }
  return [list [dict get $distance $end] $regions]
}

# ------------------------------------------------------------------------------
# Routes and slack
# ------------------------------------------------------------------------------

# The worst setup path of each connection gives its slack, its nets and its
# cells. Its route is the wire along that path from the launching output to
# the capturing input, repeaters included: on each net the shortest way from
# the driver to the next pin of the path. The whole wire of those nets is
# reported beside it, since a net with several sinks has branches that the
# path does not take.
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# Side of a cell against tile column A
proc side_of {inst} {
  global column_left column_right
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$x < $column_left} {
    return west
  }
  return [expr {$x > $column_right ? "east" : "A"}]
}

set results {}
dict for {key connection} $connections {
  lassign $connection direction launch sink
  set from [get_cells -quiet [$launch getName]]
  set to   [get_pins -quiet "[[$sink getInst] getName]/[escaped [[$sink getMTerm] getName]]"]
  if {$from eq "" || $to eq ""} {
    fail "the timer finds no [expr {$from eq "" ? [plain_name $launch] : [pin_name $sink]}]"
    continue
  }
  set paths [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] != 1} {
    fail "no timed setup path from [plain_name $launch] to [pin_name $sink]"
    continue
  }
  set slack [get_property [lindex $paths 0] slack]
  if {![string is double -strict $slack]} {
    fail "slack '$slack' from [plain_name $launch] to [pin_name $sink] is no number"
    continue
  }
  set pins {}
  foreach point [get_property [lindex $paths 0] points] {
    set iterm [lindex [sta::sta_to_db_pin [get_property $point pin]] 0]
    if {$iterm eq "" || $iterm eq "NULL"} {
      error "capture_routes: path point [get_full_name [get_property $point pin]] is no instance pin"
    }
    lappend pins $iterm
  }
  if {[[lindex $pins 0] getInst] ne $launch || [lindex $pins end] ne $sink} {
    error "capture_routes: the path from [plain_name $launch] to [pin_name $sink] has other ends"
  }
  set route 0
  set whole 0
  set regions {}
  set cells 0
  for {set index 0} {$index < [llength $pins] - 1} {incr index} {
    set pin [lindex $pins $index]
    if {![$pin isOutputSignal]} {
      continue
    }
    lassign [wire_route $pin [lindex $pins [expr {$index + 1}]]] length net_regions
    incr route $length
    incr whole [lindex [net_graph [$pin getNet]] 0]
    lappend regions {*}$net_regions
    if {[$pin getInst] ne $launch} {
      incr cells
    }
  }
  foreach pin $pins {
    set box [[$pin getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$x > $column_left && $x < $column_right} {
      lappend regions [region_at [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set crossing [expr {$regions eq "" ? "none" : [join [lsort -unique $regions] +]}]
  lappend results [list [expr {double($route) / $units}] $slack $crossing $cells $direction \
                        [plain_name $launch] [pin_name $sink] [expr {double($whole) / $units}] \
                        "[side_of $launch]/[side_of [$sink getInst]]"]
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set results [lsort -real -decreasing -index 0 $results]
set report_dir $::env(RESULTS_DIR)/reports/capture_routes
file mkdir $report_dir
set report [open $report_dir/connections.txt w]
puts $report "$database, setup slack at SS with $spef"
puts $report [format "%-10s %8s %8s %8s %-14s %-10s %5s  %s" direction route "nets" slack "column A" ends cells \
                "launch -> capture"]
foreach result $results {
  lassign $result length slack crossing cells direction launch sink whole ends
  puts $report [format "%-10s %8.1f %8.1f %8.1f %-14s %-10s %5d  %s -> %s" \
                  $direction $length $whole $slack $crossing $ends $cells $launch $sink]
}
close $report

# Summary by direction
proc median {values} {
  set values [lsort -real $values]
  set middle [expr {[llength $values] / 2}]
  if {[llength $values] % 2} {
    return [lindex $values $middle]
  }
  return [expr {([lindex $values [expr {$middle - 1}]] + [lindex $values $middle]) / 2.0}]
}

proc summary_column {results} {
  set column [dict create count [llength $results]]
  if {$results eq ""} {
    return $column
  }
  dict set column longest [format %.1f [tcl::mathfunc::max {*}[lmap result $results { lindex $result 0 }]]]
  dict set column median  [format %.1f [median [lmap result $results { lindex $result 0 }]]]
  dict set column nets    [format %.1f [tcl::mathfunc::max {*}[lmap result $results { lindex $result 7 }]]]
  dict set column slack   [format %.1f [tcl::mathfunc::min {*}[lmap result $results { lindex $result 1 }]]]
  foreach result $results {
    dict incr column "column A: [lindex $result 2]"
    dict incr column "ends, launch/capture: [lindex $result 8]"
  }
  return $column
}

if {$results ne ""} {
  set columns [list all [summary_column $results]]
  foreach direction {"to spine" "to capture"} {
    lappend columns $direction [summary_column [lsearch -all -inline -index 4 -exact $results $direction]]
  }
  set rows {count longest median nets slack}
  foreach {name column} $columns {
    foreach key [lsort [dict keys $column]] {
      if {$key ni $rows} {
        lappend rows $key
      }
    }
  }
  set labels [dict create count "connections" longest "longest route (um)" median "median route (um)" \
                nets "longest sum of whole nets (um)" slack "worst setup slack at SS (ps)"]
  puts "capture_routes summary, $database:"
  puts [format "  %-36s %10s %10s %10s" "" all "to spine" "to capture"]
  foreach row $rows {
    set label [expr {[dict exists $labels $row] ? [dict get $labels $row] : $row}]
    set cells [lmap {name column} $columns { expr {[dict exists $column $row] ? [dict get $column $row] : 0} }]
    puts [format "  %-36s %10s %10s %10s" $label {*}$cells]
  }
  puts "  longest routes:"
  puts [format "    %8s %8s %-14s  %s" route slack "column A" "launch -> capture"]
  foreach result [lrange $results 0 [expr {$shown - 1}]] {
    lassign $result length slack crossing cells direction launch sink
    puts [format "    %8.1f %8.1f %-14s  %s -> %s" $length $slack $crossing $launch $sink]
  }
  puts "  every connection: $report_dir/connections.txt"
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

set long {}
set late {}
foreach result $results {
  lassign $result length slack crossing cells direction launch sink
  if {$length > $length_budget} {
    lappend long [format "%.1f um via %s: %s -> %s" $length $crossing $launch $sink]
  }
  if {$slack < 0} {
    lappend late [list $slack [format "%.1f ps over %.1f um: %s -> %s" $slack $length $launch $sink]]
  }
}
if {$results ne ""} {
  if {$long eq ""} {
    pass [format "every route within %.0f um, longest %.1f um" $length_budget [lindex $results 0 0]]
  } else {
    miss capture-routes-top-length [format "%d of %d routes over %.0f um, longest %.1f um" \
                                      [llength $long] $count $length_budget [lindex $results 0 0]]
    foreach line [lrange $long 0 [expr {$shown - 1}]] {
      puts "  $line"
    }
  }
  if {$late eq ""} {
    pass "every connection meets setup at SS, worst [dict get [lindex $columns 1] slack] ps"
  } else {
    miss capture-routes-top-slack [format "%d of %d connections miss setup at SS, worst %s ps" \
                                     [llength $late] $count [dict get [lindex $columns 1] slack]]
    foreach entry [lrange [lsort -real -index 0 $late] 0 [expr {$shown - 1}]] {
      puts "  [lindex $entry 1]"
    }
  }
}

if {$failures > 0} {
  puts "capture_routes: $failures failures"
  exit 1
}
puts "capture_routes: every route between the capture unit and the spine within its length and slack"
