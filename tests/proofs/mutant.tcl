# writes MODULE_mutant with one survivor's change and reads it into yosys
set number [lindex $argv 0]
set table [expr {$argc > 1 ? [lindex $argv 1] : "mutants.tcl"}]
source $table

if {![dict exists $mutants $number]} {
    error "no change for survivor $number in $table"
}
lassign [dict get $mutants $number] file module edits

set handle [open $file]
set text [read $handle]
close $handle

# every edit must match exactly once, or the copy could equal the original
foreach {old new} $edits {
    set count 0
    set start 0
    while {[set found [string first $old $text $start]] >= 0} {
        incr count
        set start [expr {$found + [string length $old]}]
    }
    if {$count != 1} {
        error "survivor $number: '$old' occurs $count times in $file"
    }
    set text [string map [list $old $new] $text]
}

set renamed [regsub -all -- "module $module " $text "module ${module}_mutant "]
if {$renamed eq $text} {
    error "survivor $number: module $module not found in $file"
}

set output ${module}_mutant.v
set handle [open $output w]
puts -nonewline $handle $renamed
close $handle
yosys read_verilog -formal $output
