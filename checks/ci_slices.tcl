# ==============================================================================
# ci_slices.tcl: slice registers on their sites after placement and repair
# ==============================================================================

set reach 1.0

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] common common.tcl]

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

# The slice registers, by name: each lane's bank-port, pipeline and
# accumulator registers, and the west port registers
proc is_slice_register {inst} {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
    return 0
  }
  regsub {\$_[A-Za-z0-9_]+$} [plain $inst] {} name
  regsub {\[\d+\]$} $name {} bus
  if {[regexp {^lane\[\d+\]\.[^.]+\.(.*)$} $bus -> inner]} {
    return [regexp {(^|\.)(bank|pipe|acc)_\w*_q$} $inner]
  }
  return [regexp {^(cap_valid|cap_data|coef_valid|coef_beat|coef_data|coef_commit)_q$} $bus]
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
  foreach inst [$block getInsts] {
    if {![is_slice_register $inst]} {
      continue
    }
    incr count
    set site_x [odb::dbDoubleProperty_find $inst slice_site_x]
    set site_y [odb::dbDoubleProperty_find $inst slice_site_y]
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
