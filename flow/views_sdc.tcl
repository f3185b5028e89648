set ::clock_tree_built 1
source flow/setup.tcl
read_db $::env(INPUT_DB)

# constraints of one mode, with port budgets on the built tree
source $::platform/setRC.tcl
read_spef $::env(SPEF)
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
write_sdc $::env(VIEWS_DIR)/$::env(DESIGN_TOP)_$::env(MODE).sdc
