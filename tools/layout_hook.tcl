# ============================================================================
# layout_hook.tcl: layout tool settings beyond OpenROAD's commands
# ============================================================================

# Every layout stage sources this file once its checkpoint is loaded.

# The top has about 5,000 um2 free after routing. At the tool's default price
# of speed (2.7% of area for 1% of the period) its repairs stopped with the
# routed stage 3.6 ps short of setup (R41), so there they may trade more area
# for slack. The tile keeps the default.
if {$::env(LEVEL) eq "top"} {
  set_opt_config -area_per_period 20
}
