# ==============================================================================
# ci_spares.tcl: spare groups whole, on their grid, taken only as listed
# ==============================================================================

set run_slack       1.0
set coverage_limit  15.0
set raster          0.5
set halo            1.0
set fabric_clock    hclk
set core_clock      clk_core
set flop_master     DFFHQNx1_ASAP7_75t_R

# Reach of a group from its grid point. A point on a macro or its halo has
# its group at the nearest free run beside it, about 15.5 um away.
set grid_reach      7.0
set macro_reach     16.0

set spare_masters {
  u_nand2_0  NAND2x1_ASAP7_75t_R
  u_nand2_1  NAND2x1_ASAP7_75t_R
  u_nor2_0   NOR2x1_ASAP7_75t_R
  u_nor2_1   NOR2x1_ASAP7_75t_R
  u_inv_0    INVx1_ASAP7_75t_R
  u_inv_1    INVx1_ASAP7_75t_R
  u_aoi22    AOI22x1_ASAP7_75t_R
  u_oai22    OAI22x1_ASAP7_75t_R
  u_xor2     XOR2x2_ASAP7_75t_R
  u_ao21     AO21x1_ASAP7_75t_R
  u_buf      BUFx2_ASAP7_75t_R
  u_dff_0    DFFHQNx1_ASAP7_75t_R
  u_dff_1    DFFHQNx1_ASAP7_75t_R
  u_tielo_0  TIELOx1_ASAP7_75t_R
  u_tielo_1  TIELOx1_ASAP7_75t_R
}

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] common common.tcl]

# The first groups of the top have a flop on the fabric clock. The points of
# the groups are the flow's, from the level's own settings.
set level [check_level]
set fabric_groups [dict get {tile {} top {0 1 2 3 4}} $level]

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

set database [latest_layout]
read_lefs
read_db $database
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
puts "check: $database at the $level level"

# ------------------------------------------------------------------------------
# Points of the groups
# ------------------------------------------------------------------------------

# A point on a macro or its halo has its group at the nearest free run, so
# it gets the wider reach
set die [$block getDieArea]
set core [$block getCoreArea]
set margin [expr {round($halo * $units)}]
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [micron [expr {[$box xMin] - $margin}]] [micron [expr {[$box yMin] - $margin}]] \
                           [micron [expr {[$box xMax] + $margin}]] [micron [expr {[$box yMax] + $margin}]]]
  }
}

# The grid over the level's spare region, in the order and with the
# changes that the level gives it: the tile keeps its grid, the top takes
# points over its own regions in place of it.
lassign [spare_region] region_left region_bottom region_right region_top
set pitch_x [expr {double($region_right - $region_left) / $spare_columns}]
set pitch_y [expr {double($region_top - $region_bottom) / $spare_rows}]
set grid_points {}
for {set row 0} {$row < $spare_rows} {incr row} {
  for {set column 0} {$column < $spare_columns} {incr column} {
    lappend grid_points [list [expr {round($region_left + ($column + 0.5) * $pitch_x)}] \
                              [expr {round($region_bottom + ($row + 0.5) * $pitch_y)}]]
  }
}
set points {}
foreach point [order_spare_points $grid_points] {
  set x [micron [lindex $point 0]]
  set y [micron [lindex $point 1]]
  set reach $grid_reach
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      set reach $macro_reach
    }
  }
  lappend points [list $x $y $reach]
}
set group_count [llength $points]

# ------------------------------------------------------------------------------
# Spare pins taken by a metal-only fix
# ------------------------------------------------------------------------------

# A metal-only fix names the spares that it takes in CHECK_SPARES. A build
# without one, as the head's, takes no spare, so every spare keeps its ties.
set list_kinds {register 1 reset 0 clock 1 tie 0 spare 2 signal 1}
set taken [dict create]
set taken_groups {}
set findings {}
set spares_list [env_or CHECK_SPARES ""]
if {$spares_list eq ""} {
  if {[env_or LAYOUT_BASE ""] ne ""} {
    lappend findings "this build of a fix on LAYOUT_BASE names no list of taken spares in CHECK_SPARES"
  }
} elseif {![file readable $spares_list]} {
  lappend findings "no list of taken spares at $spares_list"
} else {
  set handle [open $spares_list]
  set number 0
  foreach line [split [read $handle] "\n"] {
    incr number
    regsub {#.*$} $line {} line
    set words [regexp -all -inline {\S+} $line]
    if {$words eq ""} {
      continue
    }
    lassign $words name pin kind
    if {![dict exists $list_kinds $kind] || [llength $words] != 3 + [dict get $list_kinds $kind]
        || ![regexp {^spare\[(\d+)\]\.u_group\.\w+$} $name -> group]} {
      lappend findings "$spares_list:$number is no spare pin row: [string trim $line]"
    } elseif {[dict exists $taken $name/$pin]} {
      lappend findings "$spares_list:$number lists $name/$pin again"
    } else {
      dict set taken $name/$pin [lrange $words 2 end]
      if {$group ni $taken_groups} {
        lappend taken_groups $group
      }
    }
  }
  close $handle
}
set taken_groups [lsort -integer $taken_groups]
if {$spares_list eq ""} {
  verdict $findings "no list of taken spares in this build, so every spare keeps its ties"
} else {
  verdict $findings "$spares_list read" [expr {[dict size $taken] == 0 ? "no spare pin taken" :
    "[dict size $taken] pins in [join [lmap group $taken_groups { string cat spare\[$group\] }] {, }]"}]
}

# ------------------------------------------------------------------------------
# 1. Groups, cells and masters
# ------------------------------------------------------------------------------

set groups [dict create]
set findings {}
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  if {![string match {spare\[*} $name]} {
    continue
  }
  if {[regexp {^spare\[(\d+)\]\.u_group\.(\w+)$} $name -> group cell]
      && $group < $group_count && [dict exists $spare_masters $cell]} {
    dict set groups $group $cell $inst
  } else {
    lappend findings "$name is no cell of a spare group"
  }
}

set complete {}
for {set group 0} {$group < $group_count} {incr group} {
  if {![dict exists $groups $group]} {
    lappend findings "spare\[$group\] is missing"
    continue
  }
  set whole 1
  dict for {cell master} $spare_masters {
    set name "spare\[$group\].u_group.$cell"
    if {![dict exists $groups $group $cell]} {
      lappend findings "$name is missing"
      set whole 0
      continue
    }
    set inst [dict get $groups $group $cell]
    if {[[$inst getMaster] getName] ne $master} {
      lappend findings "$name is [[$inst getMaster] getName], not $master"
    }
    if {![$inst isPlaced]} {
      lappend findings "$name is not placed"
      set whole 0
    } elseif {[$inst getPlacementStatus] ni {FIXED LOCKED FIRM}} {
      lappend findings "$name is [$inst getPlacementStatus], not fixed"
    }
  }
  if {$whole} {
    lappend complete $group
  }
}
verdict $findings "$group_count spare groups of [dict size $spare_masters] cells, masters unchanged, placed and fixed"

# ------------------------------------------------------------------------------
# 2. Each group one run, in one row or in two neighbouring rows
# ------------------------------------------------------------------------------

# The flow splits a group into two runs in neighbouring rows only where its
# point lies in a strip narrower than the group, the top's port column.
set boxes [dict create]
set findings {}
foreach group $complete {
  set by_row [dict create]
  set x0 {}
  set x1 {}
  set y0 {}
  set y1 {}
  foreach inst [dict values [dict get $groups $group]] {
    set box [$inst getBBox]
    dict lappend by_row [$box yMin] $box
    lappend x0 [$box xMin]
    lappend x1 [$box xMax]
    lappend y0 [$box yMin]
    lappend y1 [$box yMax]
  }
  set box [list [tcl::mathfunc::min {*}$x0] [tcl::mathfunc::min {*}$y0] \
             [tcl::mathfunc::max {*}$x1] [tcl::mathfunc::max {*}$y1]]
  dict set boxes $group $box
  set rows [lsort -integer [dict keys $by_row]]
  if {[llength $rows] > 2} {
    lappend findings "spare\[$group\] spreads over [llength $rows] rows"
    continue
  }
  if {[llength $rows] == 2} {
    set row_height [[lindex [dict get $by_row [lindex $rows 0]] 0] dy]
    if {[lindex $rows 1] - [lindex $rows 0] != $row_height} {
      lappend findings "spare\[$group\] lies in two rows that are not neighbours"
      continue
    }
  }
  foreach row $rows {
    set cells [dict get $by_row $row]
    set width [tcl::mathop::+ {*}[lmap cell $cells { $cell dx }]]
    set left [tcl::mathfunc::min {*}[lmap cell $cells { $cell xMin }]]
    set right [tcl::mathfunc::max {*}[lmap cell $cells { $cell xMax }]]
    set span [micron [expr {$right - $left}]]
    if {$span > [micron $width] + $run_slack} {
      lappend findings [format "spare\[%d\] spans %.3f um for %.3f um of cells in one row" $group $span [micron $width]]
    }
  }
}
if {$complete eq ""} {
  lappend findings "no whole group to measure"
}
set widths [lmap box [dict values $boxes] { micron [expr {[lindex $box 2] - [lindex $box 0]}] }]
verdict $findings "every group one run in one row or two neighbouring rows" \
  [format "%.3f to %.3f um wide" [tcl::mathfunc::min {*}$widths Inf] [tcl::mathfunc::max {*}$widths 0]]

# ------------------------------------------------------------------------------
# 3. Grid
# ------------------------------------------------------------------------------

set centres [dict create]
dict for {group box} $boxes {
  lassign $box x0 y0 x1 y1
  dict set centres $group [list [micron [expr {($x0 + $x1) / 2.0}]] [micron [expr {($y0 + $y1) / 2.0}]]]
}

# Points within reach of each group, with the distance as a share of the reach
proc candidates {centres points} {
  set found [dict create]
  dict for {group centre} $centres {
    set list {}
    set index 0
    foreach point $points {
      set share [expr {[manhattan $centre $point] / [lindex $point 2]}]
      if {$share <= 1.0} {
        lappend list $index $share
      }
      incr index
    }
    dict set found $group $list
  }
  return $found
}

# Augmenting path from a group to a free point, over shares within the limit
proc augment {candidatesName group limit visitedName ownerName} {
  upvar $candidatesName candidates $visitedName visited $ownerName owner
  foreach {point share} [dict get $candidates $group] {
    if {$share > $limit || [info exists visited($point)]} {
      continue
    }
    set visited($point) 1
    if {![info exists owner($point)] || [augment candidates $owner($point) $limit visited owner]} {
      set owner($point) $group
      return 1
    }
  }
  return 0
}

# Groups left over by a one-to-one matching to points within the limit
proc match_within {candidates limit ownerName} {
  upvar $ownerName owner
  array unset owner
  set unmatched {}
  foreach group [dict keys $candidates] {
    array unset visited
    if {![augment candidates $group $limit visited owner]} {
      lappend unmatched $group
    }
  }
  return $unmatched
}

# The matching with the smallest largest share of the reach: that share and
# the group on each point, or no share, the groups left over at full reach
# and the group on each point
proc best_matching {candidates} {
  set limits {}
  dict for {group list} $candidates {
    foreach {point share} $list {
      lappend limits $share
    }
  }
  set limits [lsort -real -unique $limits]
  if {$limits eq ""} {
    return [list {} [dict keys $candidates] {}]
  }
  set unmatched [match_within $candidates [lindex $limits end] owner]
  if {$unmatched ne ""} {
    return [list {} $unmatched [array get owner]]
  }
  set best [list [lindex $limits end] [array get owner]]
  set low 0
  set high [expr {[llength $limits] - 2}]
  while {$low <= $high} {
    set middle [expr {($low + $high) / 2}]
    if {[match_within $candidates [lindex $limits $middle] owner] eq ""} {
      set best [list [lindex $limits $middle] [array get owner]]
      set high [expr {$middle - 1}]
    } else {
      set low [expr {$middle + 1}]
    }
  }
  return $best
}

lassign [best_matching [candidates $centres $points]] largest owners partial
set findings {}
set figures ""
if {[dict size $centres] != [llength $points]} {
  lappend findings "[dict size $centres] whole groups for [llength $points] grid points"
}
if {$largest eq ""} {
  foreach group $owners {
    set centre [dict get $centres $group]
    set nearest [lindex [lsort -real -index 0 [lmap point $points { list [manhattan $centre $point] {*}$point }]] 0]
    lappend findings [format "spare\[%s\] at (%.2f, %.2f) is left without a grid point in reach, nearest (%.2f, %.2f) at %.2f um, reach %.1f um" \
                        $group {*}$centre {*}[lrange $nearest 1 2] [lindex $nearest 0] [lindex $nearest 3]]
  }
  for {set point 0} {$point < [llength $points]} {incr point} {
    if {![dict exists $partial $point]} {
      lappend findings [format "grid point (%.2f, %.2f) is left without a group" {*}[lrange [lindex $points $point] 0 1]]
    }
  }
} else {
  set farthest {off {0 -} on {0 -}}
  foreach {point group} $owners {
    set side [expr {[lindex $points $point 2] == $macro_reach ? "on" : "off"}]
    set distance [manhattan [dict get $centres $group] [lindex $points $point]]
    if {$distance >= [lindex [dict get $farthest $side] 0]} {
      dict set farthest $side [list $distance $group]
    }
  }
  set figures [format "largest distance %.2f um (spare\[%s\]) off the macros, %.2f um (spare\[%s\]) on them" \
                 {*}[dict get $farthest off] {*}[dict get $farthest on]]
}
verdict $findings "groups matched one to one to the level's [llength $points] points, within $grid_reach um, or $macro_reach um where the point is on a macro or its halo" $figures

# ------------------------------------------------------------------------------
# 4. Connections
# ------------------------------------------------------------------------------

# Root of the core reset: the top's synchronizer behind its scan bypass, and
# in the tile the register that takes the top's reset at the pin, whose QN
# gives the reset inverted
if {$level eq "top"} {
  set reset_source u_core_reset.u_bypass/Y
  set reset_inverted 0
} else {
  set reset_source ""
  set reset_inverted 1
  foreach inst [$block getInsts] {
    if {[is_register $inst] && [register_name $inst] eq "rst_n_q"} {
      set reset_source [plain_name $inst]/QN
    }
  }
}

proc port_driven {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} {
      return 1
    }
  }
  return 0
}

# Pin at the root of a net, back through the design's buffers and inverters,
# and whether an odd count of inverters lies between
proc net_root {net} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set sources [net_drivers $net]
    if {[port_driven $net]} {
      return [list "port [[lindex [$net getBTerms] 0] getName]" $inverted]
    }
    if {[llength $sources] != 1} {
      return [list "" $inverted]
    }
    set driver [[lindex $sources 0] getInst]
    if {[is_spare $driver] || ![is_buffer_or_inverter [$driver getMaster]]} {
      return [list [pin_name [lindex $sources 0]] $inverted]
    }
    if {[string match *INV* [[$driver getMaster] getName]]} {
      set inverted [expr {!$inverted}]
    }
    set net NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL"} {
      return [list "" $inverted]
    }
  }
  return [list "" $inverted]
}

# Findings on one pin that the list takes, against its row
proc taken_findings {iterm row group} {
  global groups taken reset_source reset_inverted
  set name [pin_name $iterm]
  set net [$iterm getNet]
  set kind [lindex $row 0]
  set listed "listed as [join $row]"
  set output [$iterm isOutputSignal]
  if {$net eq "NULL"} {
    return [list "$name is unconnected, $listed"]
  }
  if {$output && $kind ni {spare signal}} {
    return [list "$name is an output, $listed"]
  }
  set sources [net_drivers $net]
  set single [expr {[llength $sources] == 1 && ![port_driven $net]}]
  set source [lindex $sources 0]
  set found {}
  switch $kind {
    register {
      if {!$single} {
        lappend found "$name is on [$net getName] with [llength $sources] drivers, $listed"
      } elseif {![is_register [$source getInst]] || [register_name [$source getInst]] ne [lindex $row 1]
                || [[$source getMTerm] getName] ne "QN"} {
        lappend found "$name is driven by [pin_name $source], $listed"
      }
    }
    reset {
      lassign [net_root $net] root inverted
      if {$reset_source eq "" || $root ne $reset_source || $inverted != $reset_inverted} {
        lappend found [format "%s comes from %s through %s count of inverters, not from %s through %s, %s" \
                         $name [expr {$root eq "" ? "no single driver" : $root}] \
                         [expr {$inverted ? "an odd" : "an even"}] \
                         [expr {$reset_source eq "" ? "the reset register" : $reset_source}] \
                         [expr {$reset_inverted ? "an odd count" : "an even count"}] $listed]
      }
    }
    clock {
      if {[[$iterm getMTerm] getSigType] ne "CLOCK"} {
        lappend found "$name is no clock pin, $listed"
      } elseif {[catch {clock_source [$iterm getInst]} port] || $port ne [lindex $row 1]} {
        lappend found "$name is clocked from $port, $listed"
      }
    }
    tie {
      set ties {}
      dict for {cell inst} [dict get $groups $group] {
        if {[string match TIELO* [[$inst getMaster] getName]]} {
          lappend ties [$inst findITerm L]
        }
      }
      if {!$single || $source ni $ties} {
        lappend found "$name is not on a tie of its own group, $listed"
      }
    }
    spare {
      set other [join [lrange $row 1 2] /]
      if {![dict exists $taken $other]} {
        lappend found "$name names $other, which is not listed"
      } elseif {![regexp {^spare\[(\d+)\]\.u_group\.(\w+)/(\w+)$} $other -> other_group other_cell other_pin]
                || ![dict exists $groups $other_group $other_cell]
                || [[dict get $groups $other_group $other_cell] findITerm $other_pin] eq "NULL"} {
        lappend found "$name names $other, which is no spare pin"
      } elseif {[[[dict get $groups $other_group $other_cell] findITerm $other_pin] getNet] ne $net} {
        lappend found "$name is not on the net of $other, $listed"
      }
      foreach pin [$net getITerms] {
        if {![is_spare [$pin getInst]] || ![dict exists $taken [pin_name $pin]]} {
          lappend found "$name shares [$net getName] with [pin_name $pin], which is not listed"
        }
      }
      if {!$single || [llength [$net getBTerms]] > 0} {
        lappend found "$name is on [$net getName] with [llength $sources] drivers and [llength [$net getBTerms]] ports"
      }
    }
    signal {
      if {$output} {
        set loads [other_pins $net $iterm]
        if {!$single || [llength [$net getBTerms]] > 0} {
          lappend found "$name shares [$net getName] with another driver or a port, $listed"
        }
        if {$loads eq ""} {
          lappend found "$name loads nothing, $listed"
        }
        foreach load $loads {
          if {[is_spare [$load getInst]]} {
            lappend found "$name loads the spare pin [pin_name $load], $listed"
          }
        }
      } elseif {!$single} {
        lappend found "$name is on [$net getName] with [llength $sources] drivers, $listed"
      } elseif {[is_spare [$source getInst]] || [string match TIE* [[[$source getInst] getMaster] getName]]} {
        lappend found "$name is driven by [pin_name $source], $listed"
      }
    }
  }
  return $found
}

set findings {}
set seen {}
set untaken [expr {$spares_list eq "" ? "" : ", and the list does not take it"}]
foreach group [dict keys $groups] {
  set ties {}
  dict for {cell inst} [dict get $groups $group] {
    if {[string match TIELO* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm L] getNet]
      if {$net ne "NULL"} {
        lappend ties $net
      }
    }
  }
  dict for {cell inst} [dict get $groups $group] {
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND}} {
        continue
      }
      set key "spare\[$group\].u_group.$cell/$pin"
      if {[dict exists $taken $key]} {
        lappend seen $key
        lappend findings {*}[taken_findings $iterm [dict get $taken $key] $group]
        continue
      }
      if {$type eq "CLOCK"} {
        continue
      }
      if {[$iterm isOutputSignal] && $pin eq "L"} {
        if {$net eq "NULL"} {
          continue
        }
        foreach load [other_pins $net $iterm] {
          if {[lsearch -exact [dict values [dict get $groups $group]] [$load getInst]] < 0} {
            lappend findings "$key drives [pin_name $load]"
          }
        }
        if {[llength [$net getBTerms]] > 0} {
          lappend findings "$key drives a port"
        }
      } elseif {[$iterm isOutputSignal]} {
        if {$net ne "NULL" && ([llength [other_pins $net $iterm]] > 0 || [llength [$net getBTerms]] > 0)} {
          lappend findings "$key is loaded (net [$net getName])$untaken"
        }
      } elseif {$net eq "NULL" || $net ni $ties} {
        lappend findings "$key is not on a tie of its own group$untaken"
      }
    }
  }
}
dict for {key row} $taken {
  if {$key ni $seen} {
    lappend findings "$key, listed as [join $row], is no pin of a spare cell"
  }
}
if {[dict size $groups] == 0} {
  lappend findings "no spare cells"
}
if {$spares_list eq ""} {
  verdict $findings "every spare output unloaded, every spare input on a tie of its own group"
} else {
  verdict $findings "every listed spare pin connected as listed, every other spare output unloaded and input on a tie of its own group"
}

# ------------------------------------------------------------------------------
# 5. Flops: cell, scan, clocks and the fabric groups
# ------------------------------------------------------------------------------

# Clock port behind a flop's clock pin, with a ~ for an odd count of
# inverters, or "no port"
proc clock_port {inst} {
  if {[catch {clock_source $inst} port]} {
    return "no port"
  }
  return $port
}

set findings {}
set clocks [dict create]
foreach group [dict keys $groups] {
  foreach cell {u_dff_0 u_dff_1} {
    if {![dict exists $groups $group $cell]} {
      continue
    }
    set inst [dict get $groups $group $cell]
    set name "spare\[$group\].u_group.$cell"
    if {[[$inst getMaster] getName] ne $flop_master} {
      lappend findings "$name is [[$inst getMaster] getName], not $flop_master"
    }
    foreach pin {SI SE} {
      if {[$inst findITerm $pin] ne "NULL"} {
        lappend findings "$name has a scan pin $pin"
      }
    }
    set output [$inst findITerm QN]
    if {$output eq "NULL"} {
      lappend findings "$name has no QN"
    } elseif {![dict exists $taken $name/QN] && [$output getNet] ne "NULL"
              && [llength [other_pins [$output getNet] $output]] > 0} {
      lappend findings "$name/QN is loaded, so it may be on a chain"
    } elseif {[$output getNet] ne "NULL"} {
      foreach load [other_pins [$output getNet] $output] {
        if {[[$load getMTerm] getName] eq "SI"} {
          lappend findings "$name/QN drives the scan input [pin_name $load]"
        }
      }
    }
    set wanted [expr {$cell eq "u_dff_1" && $group in $fabric_groups ? $fabric_clock : $core_clock}]
    set port [clock_port $inst]
    dict incr clocks $port
    if {$port ne $wanted} {
      lappend findings "$name is clocked from $port, not $wanted"
    }
  }
}

# South band of the top: from the core's south edge to the halo of the
# lowest tile. The tile has no fabric groups.
set band_top {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dpd_lane_tile"} {
    lappend band_top [expr {[[$inst getBBox] yMin] - round($halo * $units)}]
  }
}
if {$fabric_groups eq ""} {
} elseif {$band_top eq ""} {
  lappend findings "no tile bounds the south band"
} else {
  set band_top [tcl::mathfunc::min {*}$band_top]
  foreach group $fabric_groups {
    if {[dict exists $boxes $group]} {
      lassign [dict get $boxes $group] x0 y0 x1 y1
      if {$y0 < [$core yMin] || $y1 > $band_top} {
        lappend findings [format "spare\[%d\] at y %.2f to %.2f um is outside the south band (%.2f to %.2f um)" \
                            $group [micron $y0] [micron $y1] [micron [$core yMin]] [micron $band_top]]
      }
    }
  }
}

# The south band's points nearest the middle of the south edge. A tie for
# the last place admits either point, but every point nearer than the tie
# must hold a fabric group.
set middle [micron [expr {([$die xMin] + [$die xMax]) / 2.0}]]
set south {}
set index 0
foreach point $points {
  if {$band_top ne "" && [lindex $point 1] < [micron $band_top]} {
    lappend south [list $index [expr {abs([lindex $point 0] - $middle)}]]
  }
  incr index
}
if {[llength $south] < [llength $fabric_groups]} {
  lappend findings "[llength $south] points in the south band for [llength $fabric_groups] fabric groups"
}
set south [lsort -real -index 1 $south]
set last_distance [expr {$south eq "" ? 0.0 : [lindex $south [expr {min([llength $south], [llength $fabric_groups]) - 1}] 1]}]
set fabric_points {}
set nearer_points {}
foreach entry [expr {$fabric_groups eq "" ? {} : $south}] {
  lassign $entry index distance
  if {$distance <= $last_distance + 0.001} {
    if {$distance < $last_distance - 0.001} {
      lappend nearer_points [llength $fabric_points]
    }
    lappend fabric_points [lindex $points $index]
  }
}
set fabric_centres [dict create]
foreach group $fabric_groups {
  if {[dict exists $centres $group]} {
    dict set fabric_centres $group [dict get $centres $group]
  } else {
    lappend findings "spare\[$group\] is not whole, so its place is not checked"
  }
}
if {[dict size $fabric_centres] > 0} {
  lassign [best_matching [candidates $fabric_centres $fabric_points]] fabric_largest fabric_owners
  if {$fabric_largest eq ""} {
    foreach group $fabric_owners {
      lappend findings [format "spare\[%s\] at (%.2f, %.2f) is on none of the south band's points nearest the middle" \
                          $group {*}[dict get $centres $group]]
    }
  } else {
    foreach index $nearer_points {
      if {![dict exists $fabric_owners $index]} {
        lappend findings [format "no fabric group on the south band's point (%.2f, %.2f)" {*}[lindex $fabric_points $index]]
      }
    }
  }
}
if {[dict size $clocks] == 0} {
  lappend findings "no spare flops"
}
verdict $findings [expr {$fabric_groups eq "" ? "spare flops unchanged, off the chains and on their clock" :
  "spare flops unchanged, off the chains and on their clocks, fabric groups on the south band's points nearest the middle"}] \
  "[join [lmap {port count} $clocks { list $count on $port }] {, }]"

# ------------------------------------------------------------------------------
# 6. Reach over the standard-cell area
# ------------------------------------------------------------------------------

# Farthest raster point from the given groups, as its distance, x and y. A
# Manhattan distance transform on a raster of row pitch by at most the raster
# step is seeded at the groups' boxes. The pass across rows measures from the
# near edge of a group's row, half a pitch short of its centre.
proc farthest_point {boxes} {
  global core rows row_pitch row_count column_count step pitch left far keepouts
  set seeds [dict create]
  dict for {group box} $boxes {
    lassign $box x0 y0 x1 y1
    dict lappend seeds [expr {($y0 - [$core yMin]) / $row_pitch}] [list [micron $x0] [micron $x1]]
  }
  set empty [lrepeat $column_count $far]
  set grid {}
  for {set row 0} {$row < $row_count} {incr row} {
    if {![dict exists $seeds $row]} {
      lappend grid $empty
      continue
    }
    set line $empty
    foreach span [dict get $seeds $row] {
      lassign $span x0 x1
      set first [expr {max(0, int(floor(($x0 - $left) / $step - 0.5)))}]
      set last [expr {min($column_count - 1, int(ceil(($x1 - $left) / $step - 0.5)))}]
      for {set column $first} {$column <= $last} {incr column} {
        set x [expr {$left + ($column + 0.5) * $step}]
        set distance [expr {max(0.0, $x0 - $x, $x - $x1)}]
        if {$distance < [lindex $line $column]} {
          lset line $column $distance
        }
      }
    }
    for {set column 1} {$column < $column_count} {incr column} {
      set carried [expr {[lindex $line [expr {$column - 1}]] + $step}]
      if {$carried < [lindex $line $column]} {
        lset line $column $carried
      }
    }
    for {set column [expr {$column_count - 2}]} {$column >= 0} {incr column -1} {
      set carried [expr {[lindex $line [expr {$column + 1}]] + $step}]
      if {$carried < [lindex $line $column]} {
        lset line $column $carried
      }
    }
    lappend grid $line
  }

  set reach [lrepeat $row_count $empty]
  for {set column 0} {$column < $column_count} {incr column} {
    set edge $far
    for {set row 0} {$row < $row_count} {incr row} {
      set own [lindex $grid $row $column]
      lset reach $row $column [expr {min($own, $edge + $pitch)}]
      set edge [expr {min($own - $pitch / 2, $edge + $pitch)}]
    }
    set edge $far
    for {set row [expr {$row_count - 1}]} {$row >= 0} {incr row -1} {
      set own [lindex $grid $row $column]
      if {$edge + $pitch < [lindex $reach $row $column]} {
        lset reach $row $column [expr {$edge + $pitch}]
      }
      set edge [expr {min($own - $pitch / 2, $edge + $pitch)}]
    }
  }

  # Largest figure over the raster points inside the rows, off the macros
  # and their halos
  set worst -1.0
  set worst_at {}
  foreach placement_row $rows {
    set box [$placement_row getBBox]
    set row [expr {([$box yMin] - [$core yMin]) / $row_pitch}]
    set row_y [micron [expr {[$core yMin] + ($row + 0.5) * $row_pitch}]]
    set first [expr {max(0, int(ceil(([micron [$box xMin]] - $left) / $step - 0.5)))}]
    set last [expr {min($column_count - 1, int(floor(([micron [$box xMax]] - $left) / $step - 0.5)))}]
    for {set column $first} {$column <= $last} {incr column} {
      set x [expr {$left + ($column + 0.5) * $step}]
      set covered 0
      foreach keepout $keepouts {
        lassign $keepout x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $row_y > $y0 && $row_y < $y1} {
          set covered 1
          break
        }
      }
      if {$covered} {
        continue
      }
      set distance [lindex $reach $row $column]
      if {$distance > $worst} {
        set worst $distance
        set worst_at [list [expr {$left + ($column + 0.5) * $step}] [micron [expr {[$core yMin] + ($row + 0.5) * $row_pitch}]]]
      }
    }
  }
  return [list $worst {*}$worst_at]
}

set rows [$block getRows]
if {$rows eq "" || [dict size $boxes] == 0} {
  fail "no rows or no whole group to measure the reach from"
} else {
  set row_pitch [[[lindex $rows 0] getSite] getHeight]
  set row_count [expr {int(round(double([$core dy]) / $row_pitch))}]
  set column_count [expr {int(ceil([micron [$core dx]] / $raster))}]
  set step [expr {[micron [$core dx]] / $column_count}]
  set pitch [micron $row_pitch]
  set left [micron [$core xMin]]
  set far 1e9

  # A taken group still counts for the limit, because the limit holds the
  # base layers' grid and placement, which a metal fix keeps. The figure
  # without the taken groups is the reach left for the next fix, which may
  # lie beyond the limit, so it is printed for information only.
  lassign [farthest_point $boxes] worst x y
  set figure [format "farthest point of the standard-cell area, at (%.2f, %.2f), lies %.2f um from a group, limit %.1f um, raster %.3f x %.3f um" \
                $x $y $worst $coverage_limit $step $pitch]
  set untaken_boxes [dict remove $boxes {*}$taken_groups]
  if {$taken_groups ne "" && [dict size $untaken_boxes] > 0} {
    lassign [farthest_point $untaken_boxes] worst_left x y
    append figure [format ", and %.2f um at (%.2f, %.2f) from a group that the fix leaves untaken" $worst_left $x $y]
  }
  if {$worst > $coverage_limit} {
    fail $figure
  } else {
    pass $figure
  }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$failures > 0} {
  puts "ci_spares: $failures failures"
  exit 1
}
if {$spares_list eq ""} {
  puts "ci_spares: every spare group whole, on its grid point and unconnected"
} else {
  puts "ci_spares: every spare group whole and on its grid point, the listed pins connected and every other spare unconnected"
}
