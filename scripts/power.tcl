source scripts/flat_view.tcl

# activity of the run, from the testbench's own hierarchy
read_saif -scope dut $::env(SAIF)

with_output_to_variable annotation { report_activity_annotation }
set pins 0
set annotated 0
foreach line [split $annotation \n] {
    if {[regexp {^(\w+)\s+(\d+)$} $line -> origin count]} {
        incr pins $count
        if {$origin ne "unannotated"} {
            incr annotated $count
        }
    }
}
report_power -digits 6 > $::env(POWER_REPORT)
set report [open $::env(POWER_REPORT) a]
puts $report [format "annotated pins %.2f %% of %d" [expr {$pins ? 100.0 * $annotated / $pins : 0.0}] $pins]
close $report
puts $annotation
puts "power done"
