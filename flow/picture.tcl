# ==============================================================================
# picture.tcl: layout picture from a DEF, for OpenROAD's viewer
# ==============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeram_32x46} {
  read_lef $platform_dir/lef/$macro.lef
}
# The tile's abstract, at the top
foreach lef [expr {[info exists ::env(PICTURE_LEFS)] ? $::env(PICTURE_LEFS) : {}}] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set show_power   [expr {[info exists ::env(PICTURE_POWER)] && $::env(PICTURE_POWER)}]
set show_wires   [expr {[info exists ::env(PICTURE_WIRES)] && $::env(PICTURE_WIRES)}]
set resolution   [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.1}]
set options      [list "Nets/Power" $show_power "Nets/Ground" $show_power "Nets/Signal" $show_wires \
                      "Nets/Clock" $show_wires "Instances/Physical/Fill cell" false]
set arguments {}
foreach {name value} $options {
  lappend arguments -display_option [list $name $value]
}
save_image -resolution $resolution {*}$arguments $::env(PICTURE_PNG)
