set level $::env(LEVEL)
source flow/common/setup.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set failures 0

proc fail {message} {
    global failures
    incr failures
    puts "FAIL $message"
}

# constraints that name nothing
# the constraints as sign-off reads them, with scan_en and test_mode held
sta::redirect_string_begin
set read_error [catch {
    read_constraints 0
    if {[info exists ::env(EXTRA_SDC)] && $::env(EXTRA_SDC) ne ""} {
        read_sdc $::env(EXTRA_SDC)
    }
} message]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {$read_error} {
    fail "constraints: $message"
}
foreach line [split $messages \n] {
    if {[regexp {not found} $line]} {
        fail "constraints: $line"
    }
}

# unconstrained endpoints
# a scan pin that nothing drives yet, and a scan output while any is left,
# belong to chains still to be stitched
set open_scan_pins {}
foreach inst [$block getInsts] {
    foreach pin_name {SCD SCE} {
        set iterm [$inst findITerm $pin_name]
        if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
            dict set open_scan_pins "[string map {\\ {}} [$inst getName]]/$pin_name" 1
        }
    }
}
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -multiple_clock
set report [sta::redirect_string_end]
set section ""
set unstitched 0
foreach line [split $report \n] {
    if {[regexp {^Warning: There (?:are|is) \d+ (.*)\.$} $line -> section]} {
        continue
    }
    set name [string trim $line]
    if {$name eq ""} {
        continue
    }
    if {[dict exists $open_scan_pins $name] || ([dict size $open_scan_pins] && [string match scan_out* $name])} {
        incr unstitched
        continue
    }
    # an endpoint reached only from an input bounded by set_max_delay counts
    # as timed, as in sign-off
    set pins [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $pins] == 1 && [llength [find_timing_paths -to $pins]] > 0} {
        continue
    }
    fail "timing: $section: $name"
}
puts "unstitched scan pins: $unstitched"

# macros
# every macro is fixed inside the core, on the manufacturing grid, in an
# orientation its LEF allows, and clear of every other macro
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set master [$inst getMaster]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        fail "macro $name is off the manufacturing grid"
    }
    set allowed {R0}
    if {[$master getSymmetryX]} { lappend allowed MX }
    if {[$master getSymmetryY]} { lappend allowed MY }
    if {[$master getSymmetryX] && [$master getSymmetryY]} { lappend allowed R180 }
    if {[$inst getOrient] ni $allowed} {
        fail "macro $name stands in [$inst getOrient], which its LEF does not allow"
    }
}
foreach first $macros {
    foreach second $macros {
        if {[$first getName] >= [$second getName]} {
            continue
        }
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fail "macros [$first getName] and [$second getName] overlap"
        }
    }
}
if {[catch {check_placement -verbose} message]} {
    fail "placement: $message"
}

# supplies
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            fail "supply: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        } elseif {[$net getSigType] ne $type} {
            fail "supply: [$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        fail "supply: $net grid: $message"
    }
}

if {$failures} {
    puts "check_place: $failures failures in $level"
    exit 1
}
puts "check_place: $level passed"
