# ==============================================================================
# views.tcl: abstract LEF and one corner's timing view
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] view_common.tcl]

read_final_layout [env_needed VIEW_LIB_FILES]

# The view's constraints have no port drivers, which the model would count
# into every arc.
set ::clock_tree_built 1
read_sdc [env_needed VIEW_SDC]
set_propagated_clock [all_clocks]
source [env_needed SETRC_FILE]
read_spef [env_needed VIEW_SPEF]

set corner [string tolower [env_needed VIEW_CORNER]]
write_timing_model -library_name ${design}_$corner -cell_name $design [env_needed VIEW_LIB]
if {[info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
