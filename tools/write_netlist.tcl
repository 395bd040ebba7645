# ============================================================================
# write_netlist.tcl: netlist of a layout database, logic cells only
# ============================================================================

foreach library $::env(LIB_FILES) {
  read_liberty $library
}

read_db $::env(DATABASE)

# Taps, fillers and decaps carry no logic
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    foreach pattern $::env(PHYSICAL_CELLS) {
      if {[string match $pattern [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
}

write_verilog -remove_cells $physical $::env(NETLIST_OUTPUT)
