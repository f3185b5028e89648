source flow/setup.tcl
read_design

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Rails on M1 and M2 follow the rows. M5 and M7 straps run north and south over the whole core, so
# they cross the memories' M4 supply bars as well, and M6 ties them together.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# The 1.2 GHz grade draws more current, and with M7 pairs every 10.8 um its VSS drop along the south
# edge passed the limit, so it takes them every 5.4 um (M7_PITCH).
set m7_pitch [expr {[info exists ::env(M7_PITCH)] ? $::env(M7_PITCH) : 10.8}]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.16 -pitch $m7_pitch -offset 2.0

# bump mesh
# Bumps stand on one 50 um grid centred on the core, VDD where column plus row is even and VSS elsewhere,
# so a bump's four nearest neighbours belong to the other rail. Four pitches across the 244.24 um core
# and three up its 190.08 um leave 22.12 um to the west and east edges and 20.04 um to the south and north.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set bump_pitch 50.0
set bump_x [expr {fmod($core_width, $bump_pitch) / 2}]
set bump_y [expr {fmod($core_height, $bump_pitch) / 2}]

# Each column of bumps has two 2 um VDD straps (the widest that M8 and M9 allow) west of its centres and
# two VSS straps east of them on M9, 2.5 and 7.5 um off, and each row the same on M8 with VDD to the
# south, so every bump lands on two straps of its own rail on both layers. The straps stand 3 um apart,
# because pdngen drops a strap that comes within 2 um of another, twice the wide-metal spacing.
set strap_shifts {VDD {-7.5 -2.5} VSS {2.5 7.5}}
foreach {net shifts} $strap_shifts {
    foreach shift $shifts {
        add_pdn_stripe -grid core -layer M8 -width 2.0 -pitch $bump_pitch -offset [expr {$bump_y + $shift}] -nets $net
        add_pdn_stripe -grid core -layer M9 -width 2.0 -pitch $bump_pitch -offset [expr {$bump_x + $shift}] -nets $net
    }
}

# vias
# The M6 to M7 and M8 to M9 cuts take a wider pitch than pdngen's own, which breaks the via spacing rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# memories
define_pdn_grid -name memories -voltage_domains CORE -macro -default
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

# M8 and M9 resistance
# The platform gives M8 and M9 no resistance, which stops the drop analysis, so they take the values
# of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0.147
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0.147

# bump places for the drop analysis
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set bumps [open $stage_dir/bumps.txt w]
puts $bumps [format "core %.2f %.2f %.2f %.2f" $core_x $core_y [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
foreach {net shifts} $strap_shifts {
    puts $bumps "straps $net $shifts"
}
for {set column 0} {$bump_x + $column * $bump_pitch < $core_width} {incr column} {
    for {set row 0} {$bump_y + $row * $bump_pitch < $core_height} {incr row} {
        puts $bumps [format "%s M9 %.2f %.2f" [expr {($column + $row) % 2 ? "VSS" : "VDD"}] \
            [expr {$core_x + $bump_x + $column * $bump_pitch}] [expr {$core_y + $bump_y + $row * $bump_pitch}]]
    }
}
close $bumps

check_power_grid -net VDD
check_power_grid -net VSS
write_db $stage_dir/pdn.odb
