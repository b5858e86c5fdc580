source [file dirname [info script]]/libs.tcl
read_db $chip_build/pdn.odb
read_sdc constraints/func.sdc
source $platform/setRC.tcl

# signals stay on Metal1 to Metal5
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# worst and total negative setup slack of each clock
proc report_clock_slack {title} {
    puts $title
    foreach group {clk rx_clk tx_clk spi_sclk asynchronous {path delay}} {
        if {[catch {find_timing_paths -path_group $group -path_delay max} paths] || ![llength $paths]} {
            continue
        }
        # each search frees the paths of the one before
        set worst [get_property [lindex $paths 0] slack]
        set total 0.0
        set failing [find_timing_paths -path_group $group -path_delay max -slack_max 0 \
            -group_path_count 100000 -endpoint_path_count 1]
        foreach path $failing {
            set total [expr {$total + [get_property $path slack]}]
        }
        puts [format "  %-12s worst %8.3f ns, total %10.3f ns, %d failing endpoints" \
            $group $worst $total [llength $failing]]
    }
}

# global placement around the fixed macros
# The density target sits a little above the 52% starting utilization, so the cells
# spread over the bands and leave room for scan, the clock tree and repair.
# Timing-driven mode is left off because it stops on an assertion in the resizer's
# rebuffering (RequiredCmp::requiredsSave) on this netlist.
global_placement -density 0.60 -routability_driven -pad_left 1 -pad_right 1

# scan chains
# Chain i enters on the rx_data[i] pad through a buffer, which keeps the chain's
# wire off the link capture, runs through both lanes and leaves on tx_data[i]
# through a test mux.
set block [ord::get_db_block]
set core [$block getCoreArea]
set buffer [[ord::get_db] findMaster sg13g2_buf_1]
set scan_heads {}
foreach index {0 1 2 3} {
    set pad_pin [[$block findInst u_pad_rx_data_$index] findITerm p2c]
    set head [odb::dbInst_create $block $buffer scan_in_buffer_$index]
    [$head findITerm A] connect [$pad_pin getNet]
    set net [odb::dbNet_create $block scan_in_$index]
    [$head findITerm X] connect $net
    $head setLocation [lindex [$pad_pin getAvgXY] 1] [$core yMin]
    $head setPlacementStatus PLACED
    lappend scan_heads $net
}
set scan_enable [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]

# Bands of ten rows keep the chains near the shortest tour of the flops. Row by
# row, they would cross the whole core about 350 times.
set scan_band [expr {10 * 3.78}]
source flow/lib/scan_stitch.tcl
source flow/lib/gate_clusters.tcl

# In functional mode the scan input of a chain's first flop is still timed from
# its rx_data pad, and a core flop there misses the link's crossing bound. The
# link capture flop of that pad, timed like its own data input, leads each chain
# instead: the falling-edge one on chain 0, whose other leaders fall too.
foreach index {0 1 2 3} head_net $scan_heads {
    set edge [expr {$index == 0 ? "fall" : "rise"}]
    set leader ""
    foreach inst [$block getInsts] {
        set name [string map {\\ ""} [$inst getName]]
        if {[string match "*u_link_rx.${edge}_data\\\[$index\\\]*" $name]} {
            set leader $inst
        }
    }
    if {$leader eq ""} {
        error "no link capture flop for chain $index"
    }
    set leader_input [$leader findITerm SCD]
    set leader_output [[$leader findITerm Q] getNet]
    set followers {}
    foreach iterm [$leader_output getITerms] {
        if {[$iterm getMTerm] ne "NULL" && ([[$iterm getMTerm] getName] eq "SCD" || [string match "scan_in*" [[$iterm getMTerm] getName]])} {
            lappend followers $iterm
        }
    }
    if {[llength $followers] != 1} {
        error "link capture flop of chain $index has [llength $followers] scan followers"
    }
    set predecessor [$leader_input getNet]
    if {$predecessor eq $head_net} {
        continue
    }
    set follower [lindex $followers 0]
    $follower disconnect
    $follower connect $predecessor
    set first {}
    foreach iterm [$head_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend first $iterm
        }
    }
    $leader_input disconnect
    $leader_input connect $head_net
    foreach iterm $first {
        $iterm disconnect
        $iterm connect $leader_output
    }
}

# The synthesized netlist has each test mux folded into a gate with test_mode,
# because scan_out was tied low. The gate gives way to a mux fed from the core's
# output register, so the functional path keeps its depth.
set mux [[ord::get_db] findMaster sg13g2_mux2_1]
set test_mode [[[$block findInst u_pad_test_mode] findITerm p2c] getNet]
foreach index {0 1 2 3} tail $scan_tails {
    set pad_net [[[$block findInst u_pad_tx_data_$index] findITerm c2p] getNet]
    foreach iterm [$pad_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set gate_output $iterm
        }
    }
    set gate [$gate_output getInst]
    set select [odb::dbInst_create $block $mux scan_out_mux_$index]
    $select setLocation {*}[$gate getLocation]
    $select setPlacementStatus PLACED
    set functional [$block findNet "tx_data_core\\\[$index\\\]"]
    if {$functional eq "NULL"} {
        puts "scan: tx_data_core\[$index\] not found, so the mux follows [$gate getName]"
        set functional [odb::dbNet_create $block tx_data_functional_$index]
        $gate_output disconnect
        $gate_output connect $functional
    } else {
        # the gate and an inverter that only it used
        set inputs {}
        foreach iterm [$gate getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $gate
        foreach net $inputs {
            set loads [$net getITerms]
            if {[llength $loads] == 1 && [llength [$net getBTerms]] == 0} {
                set driver [[lindex $loads 0] getInst]
                if {[string match sg13g2_inv_* [[$driver getMaster] getName]]} {
                    odb::dbInst_destroy $driver
                    odb::dbNet_destroy $net
                }
            }
        }
    }
    [$select findITerm S] connect $test_mode
    [$select findITerm A0] connect $functional
    [$select findITerm A1] connect $tail
    [$select findITerm X] connect $pad_net
}

# slew, capacitance and fanout repair on the placed wires
# The scan enable and test mode are freed for this, because repair skips a net
# held constant by case analysis, and unbuffered they reach every scan flop and
# every test mux.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

# setup repair at the slow corner
# The margin covers the loss from placement to the clock tree and routing.
report_clock_slack "before setup repair"
repair_timing -setup -setup_margin 0.1
report_clock_slack "after setup repair"

# Cells are not mirrored to shorten wires (optimize_mirroring), because its
# result depends on the checkout's path and a clean rebuild must repeat it.
detailed_placement
check_placement -verbose

# routing estimate
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -verbose -allow_congestion -congestion_report_file $reports/place_congestion.rpt

# reports at the slow corner
estimate_parasitics -global_routing
report_design_area
report_clock_slack "at global routing"
report_power
foreach group {clk rx_clk tx_clk spi_sclk asynchronous} {
    report_checks -path_delay max -path_group $group -group_path_count 3 -format end
}
report_checks -path_delay max -path_group clk -format full_clock_expanded -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $chip_build/place.odb
write_def $chip_build/place.def
