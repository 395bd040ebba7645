# ==============================================================================
# scan.tcl: scan chains stitched by location
# ==============================================================================

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] "scan_[string map {/ _ . _ \[ _ \] _ \\ {}} [$inst getName]]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc is_sync_first_stage {inst} {
  return [string match *stage1_q [register_name $inst]]
}

# ------------------------------------------------------------------------------
# Chains by place
# ------------------------------------------------------------------------------

# The level gives the chain count, the axis along which the registers are cut
# into strips of equal count, and the direction of each chain's first run.
# A chain runs along one half of its strip and comes back along the other.
proc chain_strips {} {
  global chain_count chain_axis
  set index [expr {$chain_axis eq "x" ? 0 : 1}]
  set by_place {}
  foreach inst [registers] {
    lappend by_place [list [lindex [$inst getLocation] $index] $inst]
  }
  set by_place [lsort -integer -index 0 $by_place]

  set total   [llength $by_place]
  set base    [expr {$total / $chain_count}]
  set extra   [expr {$total % $chain_count}]
  set strips  {}
  set start   0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$base + ($chain < $extra ? 1 : 0)}]
    set strip {}
    foreach pair [lrange $by_place $start [expr {$start + $length - 1}]] {
      lappend strip [lindex $pair 1]
    }
    incr start $length
    lappend strips $strip
  }
  return $strips
}

proc strip_order {members} {
  global chain_axis chain_first_run
  set across [expr {$chain_axis eq "x" ? 0 : 1}]
  set along [expr {1 - $across}]
  set places [lsort -integer [lmap inst $members { lindex [$inst getLocation] $across }]]
  set middle [lindex $places [expr {[llength $places] / 2}]]
  set first {}
  set second {}
  foreach inst $members {
    set location [$inst getLocation]
    if {[lindex $location $across] < $middle} {
      lappend first [list [lindex $location $along] $inst]
    } else {
      lappend second [list [lindex $location $along] $inst]
    }
  }
  set back [expr {$chain_first_run eq "increasing" ? "decreasing" : "increasing"}]
  set order {}
  foreach pair [lsort -integer -$chain_first_run -index 0 $first] {
    lappend order [lindex $pair 1]
  }
  foreach pair [lsort -integer -$back -index 0 $second] {
    lappend order [lindex $pair 1]
  }
  return $order
}

# Within a chain the smaller clock domains come first, so a chain changes
# domain once at most.
set domain_of [dict create]
set domain_size [dict create]
foreach inst [registers] {
  set domain [clock_source $inst]
  dict set domain_of $inst $domain
  dict incr domain_size $domain
}
dict for {domain size} $domain_size {
  puts "scan: domain $domain, $size registers"
}

set chains {}
foreach strip [chain_strips] {
  set groups [dict create]
  foreach inst $strip {
    dict lappend groups [dict get $domain_of $inst] $inst
  }
  set members {}
  foreach domain [lsort -command {apply {{a b} {
      expr {[dict get $::domain_size $a] - [dict get $::domain_size $b]}
    }}} [dict keys $groups]] {
    lappend members {*}[strip_order [dict get $groups $domain]]
  }

  # A chain must not end on a synchronizer's first stage, whose output then
  # reaches a port through the crossing.
  set last [expr {[llength $members] - 1}]
  set swap $last
  while {$swap > 0 && [is_sync_first_stage [lindex $members $swap]]} {
    incr swap -1
  }
  if {$swap != $last} {
    set tail [lindex $members $last]
    lset members $last [lindex $members $swap]
    lset members $swap $tail
  }
  lappend chains $members
}
set chain_count [llength $chains]

# ------------------------------------------------------------------------------
# Segments of a hardened level
# ------------------------------------------------------------------------------

# A level may give a chain a segment inside a hardened block, as a list of
# the instance, its scan input and output pins and their clock domain. The
# segment goes between the two neighbours in the chain that are nearest its
# pins, both in its domain, so that the chain's ends stay at the scan ports.
# A synchronizer's first stage must feed only flops of its own clock, so the
# segment never follows one (the core reset's first stage once stood
# nearest a tile's scan input).
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {inst point} {
  lassign [$inst getLocation] x y
  return [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
}

proc segment_place {members segment} {
  global domain_of
  lassign $segment inst in_pin out_pin domain
  set in_point [pin_centre [$inst findITerm $in_pin]]
  set out_point [pin_centre [$inst findITerm $out_pin]]
  set best ""
  set best_cost ""
  for {set index 1} {$index < [llength $members]} {incr index} {
    set previous [lindex $members [expr {$index - 1}]]
    set current [lindex $members $index]
    if {[dict get $domain_of $previous] ne $domain || [dict get $domain_of $current] ne $domain
        || [is_sync_first_stage $previous]} {
      continue
    }
    set cost [expr {[distance $previous $in_point] + [distance $current $out_point]}]
    if {$best eq "" || $cost < $best_cost} {
      set best $index
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    error "no place for the segment of [plain_name $inst] between two registers on $domain"
  }
  return $best
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------

set lockup [[ord::get_db] findMaster $lockup_master]
set lockups 0
set report [open $reports_dir/scan_chains.rpt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set changes 0

  # Chain input
  set scan_in [[block] findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL"} {
    error "no port scan_in\[$chain\]"
  }
  set in_net [$scan_in getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create [block] "scan_in\[$chain\]"]
    $scan_in connect $in_net
  }
  [[lindex $members 0] findITerm SI] connect $in_net

  # The block's segment, whose input the netlist ties low until now
  set segment [chain_segment $chain]
  set segment_index ""
  if {$segment ne ""} {
    set segment_index [segment_place $members $segment]
  }

  # Links, with a lockup latch on the launching clock where the domain changes
  for {set index 1} {$index < [llength $members]} {incr index} {
    set previous [lindex $members [expr {$index - 1}]]
    set current [lindex $members $index]
    set net [output_net $previous QN]
    if {$index eq $segment_index} {
      lassign $segment inst in_pin out_pin
      set block_in [$inst findITerm $in_pin]
      $block_in disconnect
      $block_in connect $net
      set net [output_net $inst $out_pin]
    } elseif {[dict get $domain_of $previous] ne [dict get $domain_of $current]} {
      incr changes
      set latch [odb::dbInst_create [block] $lockup "scan_lockup_$chain"]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      lassign [$previous getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      set net [output_net $latch Q]
      incr lockups
    }
    [$current findITerm SI] connect $net
  }
  if {$changes > 1} {
    error "scan chain $chain changes clock domain $changes times"
  }

  # Chain output: the port is tied low in the netlist until now
  set scan_out [[block] findBTerm "scan_out\[$chain\]"]
  if {$scan_out eq "NULL"} {
    error "no port scan_out\[$chain\]"
  }
  set out_net [output_net [lindex $members end] QN]
  set port_net [$scan_out getNet]
  set driver ""
  if {$port_net ne "NULL"} {
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
  }
  if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    [$driver findITerm A] connect $out_net
  } else {
    if {$port_net ne "NULL"} {
      $scan_out disconnect
    }
    $scan_out connect $out_net
  }

  puts $report [format "chain %2d  length %4d  domain changes %d  first %s  last %s  segment %s" $chain \
                  [llength $members] $changes [plain_name [lindex $members 0]] [plain_name [lindex $members end]] \
                  [expr {$segment eq "" ? "none" : "[plain_name [lindex $segment 0]] after [expr {$segment_index}]"}]]
}
close $report

# Tie cells left without loads, but for the revision cells, whose unused
# half a metal-only change may take
foreach inst [[block] getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]] || [is_revision $inst] || [is_spare $inst]} {
    continue
  }
  set loaded 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      set loaded 1
    }
  }
  if {!$loaded} {
    odb::dbInst_destroy $inst
  }
}

set lengths [lmap chain $chains { llength $chain }]
puts "scan: $chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] registers, $lockups lockup latches"
