set level $::env(LEVEL)
set corners [list $::env(CORNER)]
source flow/common/setup.tcl

# the views of the final layout, or with VIEW_DIR those of the layout that
# the final stage finished in that folder
if {[info exists ::env(VIEW_DIR)]} {
    set build $::env(VIEW_DIR)
}
read_db $build/final.odb

# the views are written without the ports' driving cell, which the timing
# model would otherwise count into every arc, and with the built trees. The
# scan ports are left free, as in the flow, because with scan_en held low
# the scan outputs' gates are constant and the views would have no arc to
# scan_out, which left those top ports untimed.
set constraints [open sdc/${level}_func.sdc]
set text [read $constraints]
close $constraints
regsub -all -line {^set_driving_cell .*$} $text {} text
set view_sdc [open $build/abstract.sdc w]
puts $view_sdc $text
close $view_sdc
set clock_tree_built 1
set ::time_scan_paths 1
read_sdc $build/abstract.sdc
source $platform/setRC.tcl
read_spef $build/final.spef

write_timing_model -library_name ${level}_$::env(CORNER) -cell_name $level $build/${level}_$::env(CORNER).lib
if {$::env(CORNER) ne "slow"} {
    exit
}
write_abstract_lef -bloat_occupied_layers $build/${level}_bloated.lef

# TopMetal1 obstruction
# in the partition TopMetal1 holds only the supply straps, which are pins, so
# its blanket obstruction is dropped to let the top's straps lie on them. The
# top also routes signals on TopMetal1 and keeps it.
set source [open $build/${level}_bloated.lef]
set lines [split [read $source] \n]
close $source
set abstract [open $build/${level}_new.lef w]
set in_obstruction 0
set skip 0
foreach line $lines {
    if {[string trim $line] eq "OBS"} {
        set in_obstruction 1
    } elseif {$in_obstruction && [string trim $line] eq "END"} {
        set in_obstruction 0
    }
    if {$in_obstruction && [regexp {^\s*LAYER (\S+)} $line -> layer]} {
        set skip [expr {$level eq "sdi_link" && $layer eq "TopMetal1"}]
    }
    if {!($in_obstruction && $skip)} {
        puts $abstract $line
    }
}
close $abstract
