set level $::env(LEVEL)
set mode $::env(MODE)
set corners {slow typ fast}
source flow/common/setup.tcl
set_thread_count $::env(THREADS)
read_db $build/final.odb

# parasitics before the constraints
# at_mean_arrival picks its reference registers while the constraints are
# read, from the built trees at every corner loaded here
foreach corner $corners {
    read_spef -corner $corner $::env(SPEF_DIR)/${level}_$corner.spef
}

# constraints of one mode as the built trees resolve them
set clock_tree_built 1
read_sdc sdc/${level}_$mode.sdc
set written $::env(WORK)/${level}_${mode}_written.sdc
write_sdc -no_timestamp $written

# the project's derates
# write_sdc merges the cell and net derates into one untyped command, which
# would derate the timing checks as well when read back, so the project's own
# commands are written in its place
set source [open sdc/${level}_$mode.sdc]
set derates [lsearch -all -inline -regexp [split [read $source] \n] {^set_timing_derate }]
close $source
if {[llength $derates] == 0} {
    error "sdc/${level}_$mode.sdc has no set_timing_derate"
}

# notes for chip integration
set notes {}
dict set notes create_clock {# clocks at the block's own ports. The chip defines its clocks at their
# sources with its own uncertainty and does not copy create_clock or
# set_clock_uncertainty.}
dict set notes set_input_delay {# port budgets, the block's share of each path through its ports. The chip
# meets them with its own paths and does not copy them. The reference pins
# are the block's registers nearest its mean clock arrival at the slow,
# typical and fast corners.}
dict set notes set_max_delay {# exceptions of the block's own crossings and asynchronous inputs. They are
# kept wherever the block's netlist is timed.}
dict set notes set_load {# stand-ins for the chip's loads and drivers at every port, not copied}
dict set notes set_case_analysis {# mode}
dict set notes set_timing_derate {# on-chip variation of the block's sign-off. The Liberty views are written
# without it.}
set aliases {set_output_delay set_input_delay set_false_path set_max_delay set_driving_cell set_load}

set source [open $written]
set lines [split [string trimright [read $source] \n] \n]
close $source
set target [open $::env(OUT) w]
set derates_written 0
foreach line $lines {
    if {[string match #* $line]} {
        continue
    }
    set command [lindex [split $line] 0]
    if {[dict exists $aliases $command]} {
        set command [dict get $aliases $command]
    }
    if {$command eq "set_timing_derate"} {
        if {!$derates_written} {
            puts $target [dict get $notes set_timing_derate]
            puts $target [join $derates \n]
            set derates_written 1
        }
        continue
    }
    if {[dict exists $notes $command]} {
        puts $target [dict get $notes $command]
        dict unset notes $command
    }
    puts $target $line
}
if {!$derates_written} {
    puts $target [dict get $notes set_timing_derate]
    puts $target [join $derates \n]
}
close $target
puts "handoff sdc done"
