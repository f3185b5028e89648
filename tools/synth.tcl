set out $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)

# slow corner libraries, one Vt after the other, the macros last
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
read_liberty [list $lib_dir/fakeram7_2048x39.lib $lib_dir/fakeram7_256x256.lib $lib_dir/fakeram_256x128.lib]

# wires of the process
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef [list $lef_dir/asap7_tech_1x_201209.lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
    $lef_dir/fakeram7_2048x39.lef $lef_dir/fakeram7_256x256.lef $lef_dir/fakeram_256x128.lef]
flow_source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# cells
# The platform's fractional sizes stay out for congestion. DFFHQx4 has no scan twin, the scan flops
# come in after the floorplan, and ICGx1 is the only clock gate with its test enable pin on the list.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# registers as written
# The register policy keep holds every register of the RTL under its name with its stored polarity, so that
# the sign-off register check and the equivalence check pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# clock gating, one level below the stagger gates
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 4

# module names stay on the cells of a flat netlist, for the floorplan regions
set_keep_hierarchy -all -across

# design
read_rtl -top $::env(DESIGN_TOP) {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# stagger gates
# The RTL clocks every flop from the first group. The gates of the other three clock nothing until the
# scan step moves flops onto them, so they are kept.
set_dont_touch [get_cells u_clock_control/u_stagger_*]

# effort, medium unless SYNTH_EFFORT names another; the 1.2 GHz grade builds at high
set effort [expr {[info exists ::env(SYNTH_EFFORT)] ? $::env(SYNTH_EFFORT) : "medium"}]
synthesize -effort $effort -stages $out/stages

report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
write_register_record $out/registers.tsv
write_netlist -flat -paths $out/$::env(DESIGN_TOP).v
