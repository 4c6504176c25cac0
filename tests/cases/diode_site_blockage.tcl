# The antenna diode site search on a small block with a hard placement
# blockage over part of its rows. The legalizer holds no site on a row that
# such a blockage covers, even in part, so a diode placed there fails
# check_placement with DPL-0033. The point asked for lies inside the
# blockage, two rows below a placed buffer; the diode must land clear of both.
# Run as: openroad -no_init -exit tests/cases/diode_site_blockage.tcl, from
# the checkout, with OUT naming a scratch folder. Exits 1 on a failure.
set out $::env(OUT)
file mkdir $out
set netlist [open $out/diode_site.v w]
puts $netlist "module diode_site(input a, output y);\n  sg13g2_buf_1 u0(.A(a), .X(y));\nendmodule"
close $netlist

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_verilog $out/diode_site.v
link_design diode_site
initialize_floorplan -die_area {0 0 60 60} -core_area {4.8 3.78 55.2 56.7} -site CoreSite
set block [ord::get_db_block]

# the blockage ends mid-row, at 20 um
odb::dbBlockage_create $block 0 0 [ord::microns_to_dbu 60] [ord::microns_to_dbu 20]
set buffer [$block findInst u0]
$buffer setOrient R0
$buffer setLocation [ord::microns_to_dbu 19.2] [ord::microns_to_dbu 22.68]
$buffer setPlacementStatus PLACED

source flow/common/pin_diodes.tcl
set master [[ord::get_db] findMaster sg13g2_antennanp]
lassign [diode_row_spans $block] rows taken height
set spot [diode_spot $rows $taken $height [ord::microns_to_dbu 30] [ord::microns_to_dbu 18] [$master getWidth] 3]
if {$spot eq ""} {
    puts "FAIL no site found"
    exit 1
}
lassign $spot at ry orient
set diode [odb::dbInst_create $block $master diode_0]
$diode setOrient $orient
$diode setLocation $at $ry
$diode setPlacementStatus FIRM
puts [format "diode at (%.2f, %.2f) %s" [ord::dbu_to_microns $at] [ord::dbu_to_microns $ry] $orient]
if {[catch {check_placement -verbose} message]} {
    puts "FAIL check_placement: $message"
    exit 1
}
puts "diode site: passed"
