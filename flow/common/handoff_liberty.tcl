set corner $::env(CORNER)

# libraries of one corner
set cell_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $cell_lib/sg13g2_stdcell_$cell_corner.lib
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist} {
    read_liberty $sram_lib/${macro}_$sram_corner.lib
}

# flat design
# the partition is read as its netlist in every copy, not as its timing
# model. Its own views are written with nominal wire capacitance and an ideal
# clock edge at its pins, and through them the link capture of this model
# came out up to 64 ps off the flat timing at the slow corner.
read_verilog build/flow/badajoz/final.v
read_verilog build/flow/sdi_link/final.v
link_design badajoz
if {[get_cells -quiet u_link0/*] eq ""} {
    error "the partitions are not linked from their netlist"
}
read_spef $::env(TOP_SPEF)
foreach link {0 1 2 3} {
    read_spef -path u_link$link $::env(PARTITION_SPEF)
}

# view constraints
# the functional constraints without set_driving_cell, because a driver on a
# clock port would put its delay into every arc and clock insertion of the
# model and the chip would count it again with its own. set_load goes too.
# The output tables take the load, and with the flat netlists OpenSTA left
# the 10 fF in the arcs as well, 33 ps too late at the slow corner. The scan
# ports stay timed, as in the flow.
set source [open sdc/badajoz_func.sdc]
set text [read $source]
close $source
regsub -all -line {^set_(driving_cell|load) .*$} $text {} text
set view_sdc $::env(WORK)/badajoz_${corner}_view.sdc
set target [open $view_sdc w]
puts $target $text
close $target
set clock_tree_built 1
set ::time_scan_paths 1
read_sdc $view_sdc

# partition exceptions
# taken over from the partition's constraints on its own ports, as in the
# project's flat timing
set source [open sdc/sdi_link_func.sdc]
foreach line [split [read $source] \n] {
    if {![regexp {^\s*set_(max_delay|min_delay|false_path|multicycle_path)\s} $line]} {
        continue
    }
    regsub -all {\[get_clocks lclk\]} $line {[get_clocks {lclk0 lclk1 lclk2 lclk3}]} line
    while {[regexp {\-(from|to) \[get_ports (\{[^\}]*\}|\S+)\]} $line match side ports]} {
        set pins {}
        foreach port [string trim $ports "{}"] {
            lappend pins u_link*/$port
        }
        set line [string map [list $match "-through \[get_pins {$pins}\]"] $line]
    }
    eval $line
}
close $source

# timing model of this corner alone
write_timing_model -library_name badajoz_$corner -cell_name badajoz $::env(OUT)
puts "handoff liberty done"
