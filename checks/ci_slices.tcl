# ==============================================================================
# ci_slices.tcl: slice registers on their sites after placement and repair
# ==============================================================================

set reach        1.0
set west_count   214

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] common common.tcl]

set level [check_level]

# ------------------------------------------------------------------------------
# Layouts
# ------------------------------------------------------------------------------

# Every stage from detailed placement on, as far as the flow has gone
if {[info exists ::env(CHECK_DB)]} {
  set databases [list $::env(CHECK_DB)]
} else {
  set databases {}
  foreach stage {3_place 4_cts 5_route 6_eco 7_final} {
    set file $::env(RESULTS_DIR)/$stage.odb
    if {[file exists $file]} {
      lappend databases $file
    }
  }
}
if {$databases eq ""} {
  error "no placed layout under $::env(RESULTS_DIR)"
}

read_lefs

proc plain {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# The slice registers, by name: in the tile the lane's bank-port, pipeline
# and accumulator registers, at the top the west port registers. A register
# of another name that the placement script gave a site is held to it too.
proc is_slice_register {inst} {
  global level
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
    return 0
  }
  regsub {\$_[A-Za-z0-9_]+$} [plain $inst] {} name
  regsub {\[\d+\]$} $name {} bus
  if {$level eq "tile"} {
    return [regexp {^u_lane\.(.*\.)?(bank|pipe|acc)_\w*_q$} $bus]
  }
  return [regexp {^(cap_valid|cap_data|coef_valid|coef_beat|coef_data|coef_commit)_q$} $bus]
}

# West port that a west port register takes
proc west_port {inst} {
  regsub {\$_[A-Za-z0-9_]+$} [plain $inst] {} name
  regexp {^(\w+)_q(\[\d+\])?$} $name -> port bit
  return $port$bit
}

# ------------------------------------------------------------------------------
# Sites
# ------------------------------------------------------------------------------

foreach database $databases {
  if {[ord::get_db_block] ne "NULL"} {
    odb::dbChip_destroy [[ord::get_db] getChip]
  }
  read_db $database
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set count 0
  set worst 0.0
  set misses 0
  set west {}
  foreach inst [$block getInsts] {
    set site_x [odb::dbDoubleProperty_find $inst slice_site_x]
    set site_y [odb::dbDoubleProperty_find $inst slice_site_y]
    set named [is_slice_register $inst]
    if {!$named && ($site_x eq "NULL" || $site_y eq "NULL")} {
      continue
    }
    incr count
    if {$named && $level eq "top"} {
      lappend west [list [west_port $inst] [lindex [$inst getLocation] 1]]
    }
    if {$site_x eq "NULL" || $site_y eq "NULL"} {
      if {[incr misses] <= 10} {
        fail "$database: [plain $inst] has no recorded site"
      }
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {hypot(double($x) / $units - [$site_x getValue], double($y) / $units - [$site_y getValue])}]
    set worst [expr {max($worst, $distance)}]
    if {$distance > $reach} {
      if {[incr misses] <= 10} {
        fail [format "%s: %s lies %.3f um from its site" $database [plain $inst] $distance]
      }
    }
  }
  # West port registers of the top in the neighbor's order from the north
  if {$level eq "top"} {
    set order [lmap entry [lsort -integer -decreasing -index 1 $west] { lindex $entry 0 }]
    if {[llength $west] != $west_count} {
      fail "$database: [llength $west] west port registers, not $west_count"
    } elseif {$order ne $west_order} {
      set index 0
      while {[lindex $order $index] eq [lindex $west_order $index]} {
        incr index
      }
      fail "$database: west port registers out of pin order from position $index from the north:\
            [lindex $order $index] where [lindex $west_order $index] belongs"
    } else {
      puts "pass: $database: $west_count west port registers in pin order"
    }
  }

  if {$count == 0} {
    fail "$database: no slice registers found"
  } elseif {$misses == 0} {
    puts [format "pass: %s: %d slice registers, farthest %.3f um from its site" $database $count $worst]
  } else {
    fail "$database: $misses of $count slice registers off their sites"
  }
}

if {$failures > 0} {
  puts "ci_slices: $failures failures"
  exit 1
}
puts "ci_slices: every slice register within $reach um of its site"
