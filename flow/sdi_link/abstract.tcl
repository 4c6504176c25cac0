set level sdi_link
set corners [list $::env(CORNER)]
source flow/common/setup.tcl
read_db $build/place.odb

# the views are written without the ports' driving cell, which the timing
# model would otherwise count into every arc
set constraints [open sdc/sdi_link_func.sdc]
set text [read $constraints]
close $constraints
regsub -all -line {^set_driving_cell .*$} $text {} text
set view_sdc [open $build/abstract.sdc w]
puts $view_sdc $text
close $view_sdc
read_sdc $build/abstract.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name sdi_link_$::env(CORNER) -cell_name sdi_link $build/sdi_link_$::env(CORNER).lib
if {$::env(CORNER) eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/sdi_link_bloated.lef

    # TopMetal1 holds only the supply straps, which are pins, so its blanket
    # obstruction is dropped to let the top's straps lie on them
    set source [open $build/sdi_link_bloated.lef]
    set lines [split [read $source] \n]
    close $source
    set abstract [open $build/sdi_link.lef w]
    set in_obstruction 0
    set skip 0
    foreach line $lines {
        if {[string trim $line] eq "OBS"} {
            set in_obstruction 1
        } elseif {$in_obstruction && [string trim $line] eq "END"} {
            set in_obstruction 0
        }
        if {$in_obstruction && [regexp {^\s*LAYER (\S+)} $line -> layer]} {
            set skip [expr {$layer eq "TopMetal1"}]
        }
        if {!($in_obstruction && $skip)} {
            puts $abstract $line
        }
    }
    close $abstract
}
