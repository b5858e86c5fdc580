yosys -import

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set period_ps [expr {$::env(SYNTH_PERIOD_PS)}]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
file mkdir $out

# libraries
set cell_lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set macro_libs [list $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
foreach macro [split [string trim [expr {[info exists ::env(SYNTH_MACROS)] ? $::env(SYNTH_MACROS) : ""}]]] {
    if {$macro eq ""} continue
    lappend macro_libs $sram_dir/lib/${macro}_slow_1p08V_125C.lib
}
read_liberty -lib -setattr liberty_cell $cell_lib
foreach lib $macro_libs {
    read_liberty -lib -setattr liberty_cell $lib
}

# pads, clock gates and delay cells stay out of mapping
set dont_use {}
foreach cell {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate*} {
    lappend dont_use -dont_use $cell
}

# elaboration
set slang_args [list --top $top --ignore-assertions]
foreach module [split [string trim [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : ""}]]] {
    if {$module eq ""} continue
    lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(SYNTH_FILES)
setattr -unset init
hierarchy -check -top $top

# A hardened level's instance carries the local parameters of its RTL, which
# no netlist reader of the back end accepts.
foreach module [split [string trim [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : ""}]]] {
    if {$module eq ""} continue
    foreach cell [tee -q -s result.string select -list t:$module] {
        set text [tee -q -s result.string dump $cell]
        foreach {line name} [regexp -all -inline {parameter \\(\S+)} $text] {
            setparam -unset $name $cell
        }
    }
}

# kit cells written into the RTL stay as they are
setattr -set keep 1 t:sg13g2_*

# generic synthesis
synth -top $top -flatten -booth -noabc -run :fine
synth -top $top -flatten -booth -noabc -run fine:check
opt -purge

# clock gates: each set of at least CLOCK_GATE_MIN flip-flops that share a
# clock and a load enable gets an integrated clock gate in place of its
# feedback multiplexers. The gate's test input is tied low here; the scan
# stitching connects it to the scan enable.
# The SPI registers stay ungated. They draw 0.03 mW in all, and in shift mode
# their clock comes through the SPI clock mux about 1 ns after the core
# registers that lead into them along the chains.
set gate_min [expr {[info exists ::env(SYNTH_CLOCK_GATE_MIN)] ? $::env(SYNTH_CLOCK_GATE_MIN) : 4}]
dffunmap -ce-only {w:u_core.u_spi.*} %ci1 {t:$_*DFF*_} %i
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size $gate_min
opt_clean

# flip-flops keep their register names
splitnets
yosys rename -wire t:*DFF*
dfflibmap -liberty $cell_lib {*}$dont_use
opt

# mapping for delay at the slow corner
set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell sg13g2_buf_4"
puts $handle "set_load 6.0"
close $handle
abc -script +strash\;dch\;map,-B,0.9\;topo\;stime,-c\;buffer,-c\;upsize,-c\;dnsize,-c \
    -liberty $cell_lib {*}$dont_use -constr $constraints -D $period_ps
setundef -zero
splitnets
opt_clean -purge

hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X

# reports
tee -o $out/synth_check.txt check
set stat_libs [list -liberty $cell_lib]
foreach lib $macro_libs {
    lappend stat_libs -liberty $lib
}
tee -o $out/synth_stat.txt stat {*}$stat_libs
tee -o $out/synth_stat_cells.txt stat {*}$stat_libs t:sg13g2_* t:sg13g2_IOPad* %d

# abc's buffers are removed at the floorplan, so size the outline without them
tee -o $out/synth_stat_no_buffers.txt stat {*}$stat_libs t:sg13g2_* t:sg13g2_IOPad* %d t:sg13g2_buf_* %d
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
