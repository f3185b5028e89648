# libraries of the slow corner, as the sign-off's power figure is taken there
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]] 0]
    }
}
foreach memory {fakeram7_2048x39 fakeram7_256x256 fakeram_256x128} {
    read_liberty $lib_dir/$memory.lib
}

read_verilog $::env(NETLIST)
link_design $::env(DESIGN_TOP)
read_spef $::env(SPEF)
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

# the sign-off's activity of the functional workload
# The file sets each pin's toggle density and duty as the sign-off's gate-level run of the workload
# measured them, in its own namespace.
namespace eval ::so {}
source $::env(ACTIVITY)

set out $::env(OUT_DIR)
file mkdir $out

# power of every cell
set table [open $out/cells.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w"
proc plain {name} {
    return [string map {\\ {}} $name]
}

foreach inst [get_cells *] {
    puts $table [join [list [plain [get_full_name $inst]] [get_property $inst ref_name] {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $table

# loads of every cell output, for the unit of each gate
set table [open $out/loads.tsv w]
foreach inst [get_cells *] {
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || $net eq "NULL"} {
            continue
        }
        set loads {}
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            lappend loads [plain [get_full_name [get_cells -of_objects $load]]]/[get_property $load lib_pin_name]
        }
        foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] {
            lappend loads [plain [get_full_name $port]]
        }
        puts $table [join [concat [list [plain [get_full_name $inst]]] $loads] \t]
    }
}
close $table

# register clock pins
# With the data, scan and output pins of every flop held still, what remains of a flop's internal power
# is that of its clock pin.
set flops {}
foreach inst [get_cells *] {
    if {[regexp {^(SDF|DFF|DHL|DLL|ASYNC)} [get_property $inst ref_name]]} {
        lappend flops $inst
        foreach pin [get_pins -of_objects $inst] {
            if {[get_property $pin lib_pin_name] ni {CLK}} {
                set_power_activity -pins $pin -activity 0 -duty 0
            }
        }
    }
}
set table [open $out/clock_pins.tsv w]
puts $table "instance\tinternal_w"
foreach inst $flops {
    puts $table [plain [get_full_name $inst]]\t[lindex [sta::instance_power $inst [sta::cmd_scene]] 0]
}
close $table
puts "power breakdown: [llength $flops] flops"
