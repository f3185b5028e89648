set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory {fakeram7_2048x39 fakeram7_256x256 fakeram_256x128} {
    read_lef $platform/lef/$memory.lef
}
read_def $::env(DEF_FILE)

# picture of the routed block
# The supply straps would cover the cells and signal wires, so they are left out.
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 800}]
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)
