# A small top in the floorplan of release 1.2 for the top rules of
# check_floorplan.tcl. It runs in a scratch tree whose build folder takes the
# stand-in partition views, because setup.tcl reads them from there.

# stand-in partition
# pins on the north edge, each with its timing against cclk where it has one
set partition_pins {
    cclk input clock
    rclk input clock
    core_rst_n input cclk
    ring_rst_n input none
    analysis_run input cclk
    buf_valid output cclk
    buf_sol output cclk
    buf_mark output cclk
    buf_reset output cclk
    buf_pop input cclk
    buf_flush input cclk
}
file mkdir build/flow/sdi_link

set lef [open build/flow/sdi_link/sdi_link.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO sdi_link\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE 1093.92 BY 616.56 ;"
set index 0
foreach {name direction timing} $partition_pins {
    set x [expr {500.16 + 4.8 * $index}]
    puts $lef "  PIN $name\n    DIRECTION [string toupper $direction] ;\n    USE SIGNAL ;\n    PORT\n      LAYER Metal4 ;"
    puts $lef [format "        RECT %.2f 615.56 %.2f 616.56 ;\n    END\n  END %s" [expr {$x - 0.1}] [expr {$x + 0.1}] $name]
    incr index
}
puts $lef "END sdi_link\n\nEND LIBRARY"
close $lef

foreach corner {slow fast} {
    set lib [open build/flow/sdi_link/sdi_link_$corner.lib w]
    puts $lib "library (sdi_link_$corner) {"
    puts $lib "  delay_model : table_lookup;\n  capacitive_load_unit (1,pF);\n  current_unit : \"1uA\";\n  leakage_power_unit : 1pW;"
    puts $lib "  pulling_resistance_unit : \"1kohm\";\n  time_unit : \"1ns\";\n  voltage_unit : \"1v\";"
    puts $lib "  nom_process : 1.0;\n  nom_temperature : 25.0;\n  nom_voltage : 1.2;"
    puts $lib "  cell (sdi_link) {\n    area : 674469.3;\n    is_macro_cell : true;"
    foreach {name direction timing} $partition_pins {
        puts $lib "    pin ($name) {\n      direction : $direction;"
        if {$direction eq "input"} {
            puts $lib "      capacitance : 0.005;"
        }
        if {$timing eq "clock"} {
            puts $lib "      clock : true;"
        } elseif {$timing eq "cclk" && $direction eq "input"} {
            foreach {type value} {setup_rising 0.2 hold_rising 0.05} {
                puts $lib "      timing () {\n        related_pin : \"cclk\";\n        timing_type : $type;"
                puts $lib "        rise_constraint (scalar) { values (\"$value\"); }\n        fall_constraint (scalar) { values (\"$value\"); }\n      }"
            }
        } elseif {$timing eq "cclk"} {
            puts $lib "      timing () {\n        related_pin : \"cclk\";\n        timing_type : rising_edge;"
            foreach table {cell_rise cell_fall rise_transition fall_transition} value {0.6 0.6 0.1 0.1} {
                puts $lib "        $table (scalar) { values (\"$value\"); }"
            }
            puts $lib "      }"
        }
        puts $lib "    }"
    }
    puts $lib "  }\n}"
    close $lib
}

set level badajoz
source flow/common/setup.tcl
source flow/common/pins.tcl
source scripts/floorplan_top_rules.tcl

proc fail {message} {
    error $message
}

# ports from the committed pin table
set ports [read_pin_table doc/integration_pins.rst]
set declared {}
dict for {name entry} $ports {
    set direction [lindex $entry 2]
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
        set width [expr {[dict exists $declared $base] ? max([lindex [dict get $declared $base] 1], $bit + 1) : $bit + 1}]
        dict set declared $base [list $direction $width]
    } else {
        dict set declared $name [list $direction 0]
    }
}

# cells
# each with its lower-left corner in um. Gates carry the plain numbered names
# of a synthesized netlist.
set places {}
set instances {}
set wires {}
set buses {}

proc cell {master name x y connections} {
    global places instances wires buses declared
    dict set places $name [list $x $y]
    set pins {}
    foreach {pin net} $connections {
        lappend pins ".$pin\($net\)"
        if {![regexp {\[} $net] && ![dict exists $declared $net] && ![dict exists $buses $net]} {
            dict set wires $net 1
        }
    }
    lappend instances "    $master \\$name ([join $pins {, }]);"
}

proc flop {name x y clock reset data output} {
    set connections [list CLK $clock SCE scan_en RESET_B $reset Q $output]
    if {$data ne ""} {
        lappend connections D $data
    }
    cell sg13g2_sdfrbpq_1 $name $x $y $connections
}

# partitions and macros
foreach link {0 1 2 3} {
    cell sdi_link u_link$link 0 0 [list cclk cclk rclk rclk core_rst_n core_rst_sync_n ring_rst_n ring_rst_sync_n \
        buf_valid buf_valid_$link buf_sol buf_sol_$link buf_mark buf_mark_$link buf_reset buf_reset_$link \
        buf_pop buf_pop_$link buf_flush buf_flush_$link]
}
foreach index {0 1 2 3 4 5 6 7 8 9} {
    dict set buses lb${index}_dout 32
    cell RM_IHPSG13_2P_1024x32_c2_bm_bist u_line_buffer.u_lb$index.u_macro 0 0 [list A_CLK cclk B_CLK cclk B_DOUT lb${index}_dout]
}
foreach index {0 1} {
    cell RM_IHPSG13_1P_1024x64_c2_bm_bist u_error_map.u_em$index.u_macro 0 0 [list A_CLK cclk]
}

# reset synchronizers beside the west pins
cell sg13g2_tiehi _600_ 40.32 1319.22 {L_HI tie_high}
flop u_ring.u_core_reset.stage1 60.0 1319.22 cclk core_rst_n tie_high core_stage1
flop u_ring.u_core_reset.stage2 80.16 1319.22 cclk core_rst_n core_stage1 core_stage2
cell sg13g2_or2_1 _601_ 100.32 1319.22 {A core_stage2 B test_mode X core_rst_sync_n}
flop u_ring.u_ring_reset.stage1 60.0 1330.56 rclk ring_rst_n tie_high ring_stage1
flop u_ring.u_ring_reset.stage2 80.16 1330.56 rclk ring_rst_n ring_stage1 ring_stage2
cell sg13g2_or2_1 _602_ 100.32 1330.56 {A ring_stage2 B test_mode X ring_rst_sync_n}

# release loop over the partitions' pins
set y 702.24
cell sg13g2_nand2_1 _100_ 1130.4 $y {A buf_valid_0 B buf_valid_1 Y ready_low}
cell sg13g2_nand2_1 _101_ 3376.8 $y {A buf_valid_2 B buf_valid_3 Y ready_high}
cell sg13g2_nor2_1 _102_ 2253.6 $y {A ready_low B ready_high Y release_ready}
cell sg13g2_nand2_1 _103_ 2256.48 [expr {$y + 3.78}] {A release_ready B running Y pop_n}
flop u_release.running 2240.16 [expr {$y + 7.56}] cclk core_rst_sync_n release_ready running
foreach link {0 1 2 3} {
    set x [expr {14.88 + 1123.2 * $link + 540.0}]
    cell sg13g2_inv_1 _11${link}_ $x $y [list A pop_n Y buf_pop_$link]
    cell sg13g2_nor2_1 _12${link}_ [expr {$x + 4.8}] $y [list A buf_reset_$link B running Y buf_flush_$link]
}

# crossings of the lower row: a register over LB0, a register through the
# gap between LB0 and LB1, and a partition output into the channel
flop u_release.take_valid 1200.0 $y cclk core_rst_sync_n pop_n take_valid
flop u_lb_write.take_q 1200.0 1300.32 cclk core_rst_sync_n take_valid take_q
flop u_release.pair_valid 1555.2 $y cclk core_rst_sync_n buf_sol_0 pair_valid
cell sg13g2_buf_1 _300_ 1564.8 979.02 {A pair_valid X pair_valid_gap}
flop u_lb_write.pair_q 1555.2 1300.32 cclk core_rst_sync_n pair_valid_gap pair_q
flop u_lb_write.sol_q 1700.16 1300.32 cclk core_rst_sync_n buf_sol_1 sol_q

# ring registers on rclk either side of the lower row
flop u_ring.node_q 120.0 1319.22 rclk ring_rst_sync_n ring_in_valid ring_request
flop u_ring.link_q 300.0 $y rclk ring_rst_sync_n ring_request ring_link

# read capture beside LB0's outputs, and the channel's crossings of the upper row
flop u_lb_read.capture_q 1200.0 1190.7 cclk core_rst_sync_n {lb0_dout[0]} beat_valid
flop u_lb_read.stall_q 2240.16 1700.16 cclk core_rst_sync_n ready stall

# raster registers under their pins, in four staggered lines
set die_top 2246.16
set index 0
dict for {name entry} $ports {
    if {![regexp {^raster_} $name]} {
        continue
    }
    set x [expr {[lindex $entry 3] - 8.4}]
    set y [expr {2180.43 + 7.56 * ($index % 4)}]
    regsub -all {[\[\]]} $name {} register
    if {$name eq "raster_ready"} {
        cell sg13g2_buf_1 _400_ [expr {$x + 8.4}] [expr {$y + 30.24}] {A raster_ready X ready_buffered}
        flop u_raster_out.ready_q $x $y cclk core_rst_sync_n ready_buffered ready
    } elseif {$name eq "raster_valid"} {
        flop u_raster_out.valid_q $x $y cclk core_rst_sync_n beat_valid $name
    } else {
        flop u_raster_out.$register $x $y cclk core_rst_sync_n "" $name
    }
    incr index
}

# netlist
set netlist build/flow/badajoz/floorplan_top.v
file mkdir [file dirname $netlist]
set target [open $netlist w]
puts $target "module badajoz ([join [dict keys $declared] {, }]);"
dict for {name entry} $declared {
    lassign $entry direction width
    puts $target "    $direction [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]$name;"
}
dict for {bus width} $buses {
    puts $target "    wire \[[expr {$width - 1}]:0\] $bus;"
}
foreach wire [dict keys $wires] {
    puts $target "    wire $wire;"
}
puts $target [join $instances \n]
puts $target "endmodule"
close $target

read_verilog $netlist
link_design badajoz

# floorplan as in the flow
initialize_floorplan -die_area {0 0 4492.32 2246.16} -core_area {1.92 3.78 4489.92 2241.54} -site CoreSite
make_layer_tracks 3.28
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
foreach link {0 1 2 3} {
    place_macro -macro_name u_link$link -location [list [expr {14.88 + 1123.2 * $link}] 10.08] -orientation R0 -exact
}
foreach index {0 1 2 3 4} upper_x {834.24 1586.40 2338.56 3090.72 3796.32} {
    set x [expr {858.24 + 729.6 * $index}]
    place_macro -macro_name u_line_buffer.u_lb$index.u_macro -location [list $x 790.02] -orientation MX -exact
    place_macro -macro_name u_line_buffer.u_lb[expr {$index + 5}].u_macro -location [list $upper_x 1750.14] -orientation R0 -exact
}
place_macro -macro_name u_error_map.u_em0.u_macro -location {29.76 838.93} -orientation MX -exact
place_macro -macro_name u_error_map.u_em1.u_macro -location {29.76 1750.14} -orientation R0 -exact

set block [ord::get_db_block]
dict for {name place} $places {
    set inst [$block findInst $name]
    if {![[$inst getMaster] isBlock]} {
        lassign $place x y
        $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
        $inst setPlacementStatus PLACED
    }
}

dict for {name entry} $ports {
    lassign $entry edge layer direction along
    switch $edge {
        south { set location [list $along 0.0]; set size {0.2 1.0} }
        north { set location [list $along $die_top]; set size {0.2 1.0} }
        west { set location [list 0.0 $along]; set size {1.0 0.2} }
        east { set location [list 4492.32 $along]; set size {1.0 0.2} }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
}

write_db $::env(OUTPUT_DB)
