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
save_image -width 800 $::env(IMAGE)
