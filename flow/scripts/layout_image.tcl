set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Without the supply wires, at the width asked for. Signal and clock wires are drawn where
# SHOW_WIRES is 1, for a routed top.
set wires [expr {[info exists ::env(SHOW_WIRES)] && $::env(SHOW_WIRES)}]
save_image -width $::env(IMAGE_WIDTH) -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option [list Nets/Signal $wires] -display_option [list Nets/Clock $wires] $::env(IMAGE_FILE)
