# ==============================================================================
# view_placement.tcl: placement script of the scripted registers
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] view_common.tcl]

set script [env_needed VIEW_PLACEMENT_OUTPUT]

read_final_layout

# ------------------------------------------------------------------------------
# Scripted registers
# ------------------------------------------------------------------------------

# The placement stage records the site of every register that it places by
# script, and only of those.
set groups [dict create]
set sites [dict create]
foreach inst [[block] getInsts] {
  if {[odb::dbDoubleProperty_find $inst slice_site_x] eq "NULL"} {
    continue
  }
  if {![$inst isPlaced]} {
    error "[plain_name $inst] is not placed"
  }
  dict set sites [$inst getName] [concat [$inst getLocation] [$inst getOrient]]
  dict lappend groups [scripted_group $inst] $inst
}
if {[dict size $groups] == 0} {
  error "no register of [env_needed STAGE_INPUT] has a recorded site"
}

# ------------------------------------------------------------------------------
# Script
# ------------------------------------------------------------------------------

set rule [string repeat = 78]
set section [string repeat - 78]
set prefix_name ${design}_prefix
set origin_name ${design}_origin
set place_name  ${design}_place
set lines [list \
  "# $rule" \
  "# [file tail $script]: sites of the registers placed by script" \
  "# $rule" \
  "" \
  "# Written by flow/view_placement.tcl from the final layout; do not edit." \
  "# Places every register that the block's own flow places by script on its" \
  "# final site, for a flat run that holds the block unmirrored. Sites are in" \
  "# um from the lower left corner of the die. In a flat run, set" \
  "# $prefix_name to the block's instance path with its divider and" \
  "# $origin_name to the die's corner first." \
  "" \
  "if {!\[info exists $prefix_name\]} {" \
  "  set $prefix_name \"\"" \
  "}" \
  "if {!\[info exists $origin_name\]} {" \
  "  set $origin_name {0 0}" \
  "}" \
  "" \
  "proc $place_name {name x y orientation} {" \
  "  global $prefix_name $origin_name" \
  "  lassign \$$origin_name origin_x origin_y" \
  "  place_inst -name \$$prefix_name\$name \\" \
  "    -location \[list \[expr {\$origin_x + \$x}\] \[expr {\$origin_y + \$y}\]\] \\" \
  "    -orientation \$orientation -status FIRM" \
  "}"]

set units [[block] getDbUnitsPerMicron]
foreach group [lsort -dictionary [dict keys $groups]] {
  lappend lines "" "# $section" "# $group" "# $section" ""
  set insts {}
  foreach inst [dict get $groups $group] {
    lappend insts [list [$inst getName] $inst]
  }
  foreach pair [lsort -dictionary -index 0 $insts] {
    lassign $pair name inst
    if {[string match {*[{}]*} $name]} {
      error "instance name $name cannot stand in braces"
    }
    lassign [$inst getLocation] x y
    lappend lines [format "%s {%s} %s %s %s" $place_name $name \
                     [expr {double($x) / $units}] [expr {double($y) / $units}] [$inst getOrient]]
  }
}

file mkdir [file dirname $script]
set handle [open $script w]
puts $handle [join $lines \n]
close $handle

# ------------------------------------------------------------------------------
# Script against the database
# ------------------------------------------------------------------------------

# Every register is moved off its site, then the written script must put
# each back exactly.
dict for {name site} $sites {
  set inst [[block] findInst $name]
  $inst setPlacementStatus PLACED
  $inst setLocation 0 0
  $inst setOrient [expr {[lindex $site 2] eq "R0" ? "MX" : "R0"}]
}
source $script
set misses 0
dict for {name site} $sites {
  set inst [[block] findInst $name]
  if {[concat [$inst getLocation] [$inst getOrient]] ne $site || [$inst getPlacementStatus] ne "FIRM"} {
    if {[incr misses] <= 10} {
      lassign [$inst getLocation] x y
      lassign $site site_x site_y orientation
      puts [format "view_placement: %s at %.3f %.3f um %s, not %.3f %.3f um %s" [plain_name $inst] \
              [micron $x] [micron $y] [$inst getOrient] [micron $site_x] [micron $site_y] $orientation]
    }
  }
}
if {$misses > 0} {
  file delete $script
  error "$script puts $misses of [dict size $sites] registers off their sites"
}
set counts [lmap group [lsort -dictionary [dict keys $groups]] { format "%s %d" $group [llength [dict get $groups $group]] }]
puts "view_placement: [dict size $sites] registers ([join $counts {, }]), each back on its final site from the script"
