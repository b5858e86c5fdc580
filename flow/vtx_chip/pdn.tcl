set chip_build [expr {[info exists ::env(CHIP_BUILD)] ? $::env(CHIP_BUILD) : "build/vtx_chip"}]
read_db $chip_build/floorplan.odb

# supply pins of cells, SRAMs and lanes
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core ring and grid
# The ring is strapped to the core supply bus that runs through every pad cell and
# filler. pdngen makes these straps on the left and right edges only, and the top
# edge is strapped after it.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 3.0 -core_offsets 5.0 \
    -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0 -pitch 75.6 -offset 20.0 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 6.0 -pitch 75.6 -offset 20.0 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAMs: Metal5 straps across the Metal4 supply pins
# The lowest VDD strap sits at 6 um and the next at 36 um, both below the top of the
# VDD! pins (38.8 um), and the rest reach VDDARRAY!.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} \
    -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 4.0 -pitch 30.0 -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# lanes: their TopMetal1 supply pins are joined by the core's TopMetal2 straps
define_pdn_grid -name lane -macro -cells vtx_lane -voltage_domains CORE
add_pdn_connect -grid lane -layers {TopMetal1 TopMetal2}

pdngen

# top edge
# pdngen leaves it out because a vertical strap to the top pads would cross the
# other net's bus. The core's TopMetal1 VSS straps are extended into the VSS bus,
# which lies nearer the core, and a TopMetal2 strap joins the outer ring (VDD) to
# the TopMetal2 plate of each top VDD pad. The bus lies 160 to 178 um (VSS) and
# the plate 141.5 to 156.5 um inside the pad's outer edge. The strap is 28 um
# wide: TopMetal2 wider than 30 um needs slits (Slt.c.TM2, 40 um in run C6).
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die_top [[$block getDieArea] yMax]
set core [$block getCoreArea]

set top_metal1 [$tech findLayer TopMetal1]
set top_metal2 [$tech findLayer TopMetal2]
set pad_edge [expr {$die_top - round(140.0 * $dbu)}]
set vss [$block findNet VSS]
set vdd [$block findNet VDD]
set ends {}
foreach swire [$vss getSWires] {
    foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $top_metal1 || [$box getDX] > [$box getDY]} continue
        lappend ends [list [$box xMin] [$box xMax] [$box yMax]]
    }
}
set ring_top [tcl::mathfunc::max {*}[lmap end $ends {lindex $end 2}]]
set straps [odb::dbSWire_create $vss ROUTED]
set count 0
foreach end $ends {
    lassign $end left right top
    if {$top != $ring_top} continue
    odb::dbSBox_create $straps $top_metal1 $left $top $right [expr {$pad_edge - round(165.0 * $dbu)}] STRIPE
    incr count
}
puts "VSS: $count straps extended from $ring_top"
set ring_top 0
foreach swire [$vdd getSWires] {
    foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $top_metal2 || [$box getDX] < [$box getDY]} continue
        set ring_top [expr {max($ring_top, [$box yMax])}]
    }
}
set straps [odb::dbSWire_create $vdd ROUTED]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_IOPadVdd" || [lindex [$inst getLocation] 1] < [$core yMax]} continue
    set box [$inst getBBox]
    set middle [expr {([$box xMin] + [$box xMax]) / 2}]
    odb::dbSBox_create $straps $top_metal2 [expr {$middle - round(14.0 * $dbu)}] [expr {$ring_top - round(10.0 * $dbu)}] \
        [expr {$middle + round(14.0 * $dbu)}] [expr {$pad_edge - round(150.0 * $dbu)}] STRIPE
    puts "VDD strap to [$inst getName] from $ring_top"
}
check_power_grid -net VDD
check_power_grid -net VSS

write_db $chip_build/pdn.odb
