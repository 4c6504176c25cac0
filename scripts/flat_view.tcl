set corner $::env(CORNER)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]

# libraries of one corner
# the standard cells' views are the flow platform's, which the flow and
# sign-off time with; the kit's own copy is a later revision whose delays
# differ by a few ps a cell (25 ps on a fast-corner hold path at the top).
# The SRAM views of the fast corner are characterized at -55 C
set cell_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $cell_lib/sg13g2_stdcell_$cell_corner.lib
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist} {
    read_liberty $sram_lib/${macro}_$sram_corner.lib
}

# netlists
# the partition is read as a netlist and not as its timing model, so that
# its own trees and registers are timed in place
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(PARTITION_NETLIST)
link_design badajoz
if {[get_cells -quiet u_link*] eq "" || [get_cells -quiet u_link0/*] eq ""} {
    error "the partitions are not linked from their netlist"
}

# parasitics
read_spef $::env(TOP_SPEF)
foreach link {0 1 2 3} {
    read_spef -path u_link$link $::env(PARTITION_SPEF)
}

# constraints on the built trees
set clock_tree_built 1
read_sdc sdc/badajoz_$mode.sdc

# partition exceptions
# the top's constraints see the partition as a block, so the crossings inside
# it and the exceptions on its own ports are taken over from the partition's
# constraints. Its lclk becomes lclk0 to lclk3, and a port becomes the
# matching pin of every copy, passed through instead of started from.
set source [open sdc/sdi_link_$mode.sdc]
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
    puts "flat exception: $line"
    eval $line
}

# release loop
# the partitions' registered head outputs, and the pop and flush inputs that
# the top drives from them within the same cycle
set release_heads [get_pins {u_link*/buf_valid u_link*/buf_sol u_link*/buf_status u_link*/buf_line* u_link*/buf_data*
    u_link*/buf_count* u_link*/buf_high u_link*/buf_reset u_link*/buf_mark}]
proc release_commands {link} {
    return [get_pins "u_link$link/buf_pop u_link$link/buf_flush"]
}

if {[info exists ::env(DOCTOR)] && $::env(DOCTOR) ne ""} {
    source $::env(DOCTOR)
}
