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

# The level gives each chain's input net and its clock domain, which is
# empty for a port. A chain that enters from a register takes that domain
# first.
set chains {}
set chain 0
foreach strip [chain_strips] {
  set entry_domain [lindex [chain_input $chain] 1]
  set groups [dict create]
  foreach inst $strip {
    dict lappend groups [dict get $domain_of $inst] $inst
  }
  set domains [lsort -command {apply {{a b} {
      expr {[dict get $::domain_size $a] - [dict get $::domain_size $b]}
    }}} [dict keys $groups]]
  if {$entry_domain ne ""} {
    if {$entry_domain ni $domains} {
      error "scan chain $chain enters on $entry_domain, which its strip lacks"
    }
    set domains [concat [list $entry_domain] [lsearch -all -inline -not -exact $domains $entry_domain]]
  }
  set members {}
  foreach domain $domains {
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
  incr chain
}
set chain_count [llength $chains]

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
  set in_net [lindex [chain_input $chain] 0]
  [[lindex $members 0] findITerm SI] connect $in_net

  # Links, with a lockup latch on the launching clock where the domain changes
  for {set index 1} {$index < [llength $members]} {incr index} {
    set previous [lindex $members [expr {$index - 1}]]
    set current [lindex $members $index]
    set net [output_net $previous QN]
    if {[dict get $domain_of $previous] ne [dict get $domain_of $current]} {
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

  puts $report [format "chain %2d  length %4d  domain changes %d  first %s  last %s" $chain \
                  [llength $members] $changes [plain_name [lindex $members 0]] [plain_name [lindex $members end]]]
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
