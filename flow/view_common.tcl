# ==============================================================================
# view_common.tcl: final layout as the view scripts read it
# ==============================================================================

# Kept out of common.tcl, so that a change here reruns the views alone and
# no layout stage.

# Libraries of one corner only, or a view takes another corner's delays
proc read_final_layout {{libraries {}}} {
  foreach file $libraries {
    read_liberty $file
  }
  read_lefs
  read_db [env_needed STAGE_INPUT]
}
