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
# The 1.2 GHz grade draws more current, and its VSS drop along the south edge, 34 um from the nearest
# VSS bumps, passed the limit with M7 pairs every 10.8 um, so it takes them every 5.4 um (M7_PITCH).
set m7_pitch [expr {[info exists ::env(M7_PITCH)] ? $::env(M7_PITCH) : 10.8}]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.16 -pitch $m7_pitch -offset 2.0

# bump mesh
# Bumps stand 50 um apart for each rail, VDD at (12.5 + 50 i, 12.5 + 50 j) from the core corner and VSS
# 25 um further in both directions. Each rail has two 2 um straps (the widest that M8 and M9 allow)
# 3 um apart over its bumps on both layers, because a single strap of the thin M9 drops more than the
# budget between two bumps. A third strap between them would break the 1 um spacing of wide metal.
set bump_pitch 50.0
set bump_offset 12.5
set strap_shifts {-2.5 2.5}
foreach {net rail_offset} [list VDD $bump_offset VSS [expr {$bump_offset + $bump_pitch / 2}]] {
    foreach shift $strap_shifts {
        add_pdn_stripe -grid core -layer M8 -width 2.0 -pitch $bump_pitch -offset [expr {$rail_offset + $shift}] -nets $net
        add_pdn_stripe -grid core -layer M9 -width 2.0 -pitch $bump_pitch -offset [expr {$rail_offset + $shift}] -nets $net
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
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set bumps [open $stage_dir/bumps.txt w]
puts $bumps [format "core %.2f %.2f %.2f %.2f" [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
    [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
puts $bumps [format "straps %s" $strap_shifts]
foreach {net shift} {VDD 0.0 VSS 25.0} {
    for {set x [expr {[$core xMin] / double($dbu) + $bump_offset + $shift}]} {$x < [$core xMax] / double($dbu)} {set x [expr {$x + $bump_pitch}]} {
        for {set y [expr {[$core yMin] / double($dbu) + $bump_offset + $shift}]} {$y < [$core yMax] / double($dbu)} {set y [expr {$y + $bump_pitch}]} {
            puts $bumps [format "%s M9 %.2f %.2f" $net $x $y]
        }
    }
}
close $bumps

check_power_grid -net VDD
check_power_grid -net VSS
write_db $stage_dir/pdn.odb
