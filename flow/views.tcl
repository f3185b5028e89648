set ::clock_tree_built 1
source flow/setup.tcl
read_db $::env(INPUT_DB)

set top $::env(DESIGN_TOP)
set corner $::env(CORNERS)
set out $::env(VIEWS_DIR)

# parasitics of this corner
source $::platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/${top}_$corner.spef

# constraints without the neighbours' drivers
# write_timing_model would count the clock port's driving cell into every arc, so the views are written
# from the functional constraints with set_driving_cell left out.
proc set_driving_cell {args} {}
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# timing model
write_timing_model -library_name ${top}_$corner $out/${top}_$corner.lib

# abstract, once
if {$corner eq "slow"} {
    write_abstract_lef $out/$top.lef
}
