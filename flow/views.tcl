# ==============================================================================
# views.tcl: abstract LEF and one corner's timing view
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

# One corner a session, or the fast view takes the slow corner's delays.
foreach file [env_needed VIEW_LIB_FILES] {
  read_liberty $file
}
read_lef [env_needed TECH_LEF]
foreach file [concat [env_needed SC_LEF] [env_needed MACRO_LEFS]] {
  read_lef $file
}
read_db [env_needed STAGE_INPUT]

# The view's constraints have no port drivers, which the model would count
# into every arc.
set ::clock_tree_built 1
read_sdc [env_needed VIEW_SDC]
set_propagated_clock [all_clocks]
source [env_needed SETRC_FILE]
extract_parasitics -ext_model_file [env_needed RCX_RULES]
write_spef $reports_dir/views.spef
read_spef $reports_dir/views.spef

set corner [string tolower [env_needed VIEW_CORNER]]
write_timing_model -library_name ${design}_$corner -cell_name $design [env_needed VIEW_LIB]
if {[info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
