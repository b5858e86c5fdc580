set level $::env(HANDOFF_LEVEL)
set out $::env(HANDOFF_OUT)
set folder [expr {$level eq "vtx_chip" ? $out : "$out/vtx_lane"}]
read_db $::env(HANDOFF_DB)

# physical-only cells
set fill {}
set silent {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { $inst getMaster }]] {
    set signals [llength [lmap pin [$master getMTerms] { if {[$pin getSigType] in {POWER GROUND}} continue; set pin }]]
    if {$signals > 0} continue
    lappend silent [$master getName]
    if {[$master getType] ne "PAD_POWER"} {
        lappend fill [$master getName]
    }
}
puts "without signal pins: [lsort $silent]"

# The supply netlist keeps the supply pads, which carry its only connections.
write_verilog -remove_cells $silent $folder/$level.v
write_verilog -include_pwr_gnd -remove_cells $fill $folder/$level.pg.v

if {$level eq "vtx_chip"} {
    write_abstract_lef -bloat_occupied_layers $out/vtx_chip.lef
}
