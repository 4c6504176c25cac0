set corner $::env(CORNER)
set view $::env(VIEW)

# libraries of one corner
# the flow platform's cell views, as in the flow and sign-off
set cell_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $cell_lib/sg13g2_stdcell_$cell_corner.lib

# design
# flat: both netlists with their parasitics, the partition in every copy.
# liberty: one instance of the top's timing model inside a wrapper that has
# the top's ports.
if {$view eq "flat"} {
    foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist} {
        read_liberty $sram_lib/${macro}_$sram_corner.lib
    }
    read_verilog $::env(TOP_NETLIST)
    read_verilog $::env(PARTITION_NETLIST)
    link_design badajoz
    if {[get_cells -quiet u_link0/*] eq ""} {
        error "the partitions are not linked from their netlist"
    }
    read_spef $::env(TOP_SPEF)
    foreach link {0 1 2 3} {
        read_spef -path u_link$link $::env(PARTITION_SPEF)
    }
} elseif {$view eq "liberty"} {
    read_liberty $::env(LIBERTY)
    read_verilog $::env(WRAPPER)
    link_design badajoz_view
    if {[get_cells -quiet u_view] eq "" || [get_property [get_cells u_view] ref_name] ne "badajoz"} {
        error "the wrapper does not hold the timing model"
    }
} else {
    error "unknown view $view"
}

# clocks
foreach link {0 1 2 3} {
    create_clock -name lclk$link -period 13.468 [get_ports lclk$link]
}
create_clock -name cclk -period 9.524 [get_ports cclk]
create_clock -name rclk -period 40.0 [get_ports rclk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 0.405 [get_clocks lclk*]
set_clock_uncertainty -setup 0.286 [get_clocks cclk]
set_clock_uncertainty -setup 1.2 [get_clocks rclk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# drive, load and mode
# the clock ports keep an ideal edge, as in the timing model
set clock_names {lclk0 lclk1 lclk2 lclk3 cclk rclk}
set data_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_names} {
        lappend data_inputs $port
    }
}
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $data_inputs
set_load 0.010 [all_outputs]
set_case_analysis 0 [get_ports {scan_en test_mode}]

# port budgets
# every delay counts from the ideal edge at the clock port. The project's
# constraints take the raster and ring budgets against a register near the
# mean clock arrival, which the timing model does not contain.
foreach link {0 1 2 3} {
    set_input_delay -clock lclk$link -max 10.868 [get_ports "link${link}_data\[*\]"]
    set_input_delay -clock lclk$link -min 2.4 [get_ports "link${link}_data\[*\]"]
}
set raster_outputs [get_ports {raster_data[*] raster_valid raster_line_start raster_frame_start}]
set_output_delay -clock cclk -max 3.8 $raster_outputs
set_output_delay -clock cclk -min 0.0 $raster_outputs
set_input_delay -clock cclk -max 3.8 [get_ports raster_ready]
set_input_delay -clock cclk -min 0.0 [get_ports raster_ready]
set_input_delay -clock rclk -max 20.0 [get_ports {ring_in_data[*] ring_in_valid}]
set_input_delay -clock rclk -min 0.0 [get_ports {ring_in_data[*] ring_in_valid}]
set_output_delay -clock rclk -max 20.0 [get_ports {ring_out_data[*] ring_out_valid}]
set_output_delay -clock rclk -min 0.0 [get_ports {ring_out_data[*] ring_out_valid}]

set ports [get_ports {link*_data[*] raster_* ring_in_* ring_out_*}]

proc report_ports {label} {
    global ports
    foreach port $ports {
        set name [get_full_name $port]
        puts [format "port %s %s %.4f %.4f" $label $name [get_property $port slack_max] [get_property $port slack_min]]
    }
}

# slack at each port
# the timing model carries no on-chip variation, because OpenSTA sets the
# derates aside while it writes one, so both views are timed without them.
# The flat view is then timed with the project's 5% as well, and both views
# again with the sign-off's driving cell on the clock ports.
report_ports plain
if {[info exists ::env(REPORT_DIR)] && $::env(REPORT_DIR) ne ""} {
    foreach check {max min} {
        report_checks -path_delay $check -through $ports -group_path_count 5 -format full_clock_expanded \
            > $::env(REPORT_DIR)/${view}_${corner}_$check.rpt
    }
}
if {$view eq "flat"} {
    set_timing_derate -early -cell_delay 0.95
    set_timing_derate -early -net_delay 0.95
    set_timing_derate -late -cell_delay 1.05
    set_timing_derate -late -net_delay 1.05
    report_ports ocv
    set_timing_derate -early 1.0
    set_timing_derate -late 1.0
}
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports $clock_names]
report_ports driven
puts "liberty ports done"
