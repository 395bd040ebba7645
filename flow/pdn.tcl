# ==============================================================================
# pdn.tcl: power grid from M1 rails to the supply pins
# ==============================================================================

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
add_pdn_stripe  -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe  -grid core -layer M2 -width 0.018 -followpins
add_pdn_connect -grid core -layers {M1 M2}
add_core_straps

# ------------------------------------------------------------------------------
# Macro grid
# ------------------------------------------------------------------------------

set macro_cells {}
set block_cells {}
foreach inst [macros] {
  set name [[$inst getMaster] getName]
  if {$name in $block_masters} {
    lappend block_cells $name
  } else {
    lappend macro_cells $name
  }
}

# The grid's halo stops at the macros' north and south faces, so that the
# core straps reach the rails of the rows next to them.
if {$macro_cells ne ""} {
  define_pdn_grid -name macros -voltage_domains CORE -macro -cells [lsort -unique $macro_cells] \
    -halo {1.0 0.0 1.0 0.0}
  add_macro_straps
}

# Hardened levels bring their own grid up to their supply pins.
if {$block_cells ne ""} {
  add_block_grids
}

pdngen

# Where a macro's halo cuts a core M6 strap, the strap ends on an M7 strap
# and the generator adds two one-row via arrays at its edges inside the full
# array that is already there. They break the V6 spacing, so every via
# array that lies wholly inside another of the same via layer goes.
proc remove_nested_vias {} {
  set removed 0
  foreach net [[block] getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach wire [$net getSWires] {
      # Vias by layer and by their centre's 1 um square, so that each is
      # compared with those around it only
      set buckets [dict create]
      set square [expr {2 * [dbu 1.0]}]
      foreach box [$wire getWires] {
        if {![$box isVia]} {
          continue
        }
        set column [expr {([$box xMin] + [$box xMax]) / $square}]
        set row [expr {([$box yMin] + [$box yMax]) / $square}]
        dict lappend buckets [list [via_layer $box] $column $row] $box
      }
      set nested {}
      dict for {key boxes} $buckets {
        lassign $key layer column row
        set around {}
        foreach dx {-1 0 1} {
          foreach dy {-1 0 1} {
            set near [list $layer [expr {$column + $dx}] [expr {$row + $dy}]]
            if {[dict exists $buckets $near]} {
              lappend around {*}[dict get $buckets $near]
            }
          }
        }
        foreach inner $boxes {
          foreach outer $around {
            if {$inner eq $outer} {
              continue
            }
            if {[$inner xMin] >= [$outer xMin] && [$inner xMax] <= [$outer xMax]
                && [$inner yMin] >= [$outer yMin] && [$inner yMax] <= [$outer yMax]
                && ([$inner getDX] < [$outer getDX] || [$inner getDY] < [$outer getDY])} {
              lappend nested $inner
              break
            }
          }
        }
      }
      foreach box $nested {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
  puts "pdn: $removed via arrays inside others removed"
}

proc via_layer {box} {
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  return [[$via getBottomLayer] getName]
}

remove_nested_vias
