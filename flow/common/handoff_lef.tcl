set level $::env(LEVEL)
set corners slow
source flow/common/setup.tcl
set_thread_count $::env(THREADS)
read_db $build/final.odb

# abstract
# every layer that holds a shape is blocked whole, pins aside
set bloated $::env(WORK)/${level}_bloated.lef
write_abstract_lef -bloat_occupied_layers $bloated

# supply pins
# the pins are written anew from all TopMetal1 of the supply nets, the top's
# straps and the partitions'. write_abstract_lef takes them from the supply
# ports, whose shapes start at y = 629.92 um above the partition row, and
# leaves the straps below under the obstruction, out of reach of the chip's
# TopMetal2 vias.
proc microns {values} {
    set found {}
    foreach value $values {
        lappend found [format %.3f [ord::dbu_to_microns $value]]
    }
    return $found
}

set block [ord::get_db_block]
set straps {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal1"} {
                dict lappend straps [$net getName] [microns [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]]
            }
        }
    }
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "[$inst getName]/[$mterm getName] is not connected"
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne "TopMetal1"} {
                    continue
                }
                if {[$inst getOrient] ne "R0"} {
                    error "[$inst getName] stands in [$inst getOrient], only R0 is handled"
                }
                lassign [$inst getOrigin] x y
                dict lappend straps [$net getName] [microns [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                    [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]]
            }
        }
    }
}

set source [open $bloated]
set lines [split [string trimright [read $source] \n] \n]
close $source
set abstract [open $::env(OUT) w]
set pin ""
set skip 0
foreach line $lines {
    if {[regexp {^  PIN (\S+)$} $line -> name]} {
        set pin $name
    }
    if {[dict exists $straps $pin]} {
        if {[string trim $line] eq "PORT"} {
            set skip 1
        }
        if {$line eq "  END $pin"} {
            puts $abstract "    PORT"
            puts $abstract "      LAYER TopMetal1 ;"
            foreach rect [dict get $straps $pin] {
                puts $abstract "        RECT  [join $rect { }] ;"
            }
            puts $abstract "    END"
            dict unset straps $pin
        }
    }
    if {!$skip} {
        puts $abstract $line
    }
    if {$skip && [string trim $line] eq "END"} {
        set skip 0
    }
}
close $abstract
if {[dict size $straps]} {
    error "supply nets [dict keys $straps] have no pin in the abstract"
}
puts "handoff lef done"
