# strengthen_slew making two edits in one call, a swap before an inserted
# buffer, as the top's route_fix stage must on the clock ECO's routes. Two
# drivers on a small placed block carry written routes of 1.5 pF (a
# sg13g2_buf_1, worst, so it is swapped first) and 0.6 pF (a sg13g2_nand2_1,
# which gets a buffer after it), far over the 1.0 ns transition limit. After a
# replace_cell the resizer refuses its next edit with EST-0104 unless the
# parasitics are estimated again. Both edits must be made, and the swap and
# the buffer must be in the database. Run as: openroad -no_init -exit
# tests/cases/strengthen_two_edits.tcl, from the checkout, with OUT naming a
# scratch folder and STRENGTHEN the strengthen script (default
# flow/common/strengthen.tcl). Exits 1 on a failure.
set out $::env(OUT)
file mkdir $out
set script flow/common/strengthen.tcl
if {[info exists ::env(STRENGTHEN)]} {
    set script $::env(STRENGTHEN)
}
set netlist [open $out/two_edits.v w]
puts $netlist "module two_edits(input a, input b, output y, output z);
  wire n1, n2;
  sg13g2_buf_1 u_buf(.A(a), .X(n1));
  sg13g2_nand2_1 u_nand(.A(a), .B(b), .Y(n2));
  sg13g2_buf_1 u_load1(.A(n1), .X(y));
  sg13g2_buf_1 u_load2(.A(n2), .X(z));
endmodule"
close $netlist

# the routes as an extraction would write them, lumped at the two ends
set spef [open $out/routes.spef w]
puts $spef {*SPEF "IEEE 1481-1998"
*DESIGN "two_edits"
*DATE "0"
*VENDOR "none"
*PROGRAM "strengthen_two_edits.tcl"
*VERSION "1"
*DESIGN_FLOW "NETLIST_TYPE_VERILOG"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY
}
foreach {net driver load cap} {n1 u_buf:X u_load1:A 1.5 n2 u_nand:Y u_load2:A 0.6} {
    set half [expr {$cap / 2.0}]
    puts $spef "*D_NET $net $cap\n*CONN\n*I $driver O\n*I $load I\n*CAP\n1 $driver $half\n2 $load $half\n*RES\n1 $driver $load 100\n*END\n"
}
close $spef
file copy -force $out/routes.spef $out/routes_slow.spef

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_verilog $out/two_edits.v
link_design two_edits
initialize_floorplan -die_area {0 0 60 60} -core_area {4.8 3.78 55.2 56.7} -site CoreSite
set block [ord::get_db_block]
foreach {name x} {u_buf 10.08 u_nand 20.16 u_load1 30.24 u_load2 40.32} {
    set inst [$block findInst $name]
    $inst setOrient R0
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu 22.68]
    $inst setPlacementStatus PLACED
}
set_max_transition 1.0 [current_design]
source $platform/setRC.tcl
estimate_parasitics -placement
read_spef -corner slow $out/routes_slow.spef
read_spef -corner fast $out/routes.spef

set build $out
source $script
if {[catch {strengthen_slew routes 0.05} result]} {
    puts "FAIL strengthen_slew stopped: $result"
    exit 1
}
puts "strengthen edits: $result"
set swapped [[$block findInst u_buf] getMaster]
# insert_buffer appends a number to the name that it is given
set inserted {}
foreach inst [$block getInsts] {
    if {[string match slew_buffer_1* [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_buf_8"} {
        lappend inserted [$inst getName]
    }
}
set driven [[[$block findInst u_load2] findITerm A] getNet]
set driver ""
foreach iterm [$driven getITerms] {
    if {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] getName]
    }
}
if {$result != 2 || [$swapped getName] ne "sg13g2_buf_2" || [llength $inserted] != 1 || $driver ne [lindex $inserted 0]} {
    puts "FAIL expected two edits, u_buf as sg13g2_buf_2 and one sg13g2_buf_8 driving u_load2 (found: $inserted, driver $driver)"
    exit 1
}
puts "strengthen two edits: passed"
