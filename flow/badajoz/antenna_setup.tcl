# antenna figures of the top's pins that check_antennas lacks, for the
# stages that repair antennas on the routed top (the antenna stage and the
# route repair after the clock ECO): the partition's gate areas, the macros'
# own ratios and the nets that a gate shares with a macro input. The
# partition's gate areas are kept in the database, so a later stage finds
# them there and checks them against the abstract.
# the partition's antenna properties
# the top was placed and routed with the partition's abstract as release 1.0
# had it, without antenna properties, so check_antennas saw no gate behind
# the partitions' inputs. Their gate and diffusion areas are given to the
# partition's master here from its antenna abstract, and the metal behind
# each pin is counted with the macros' own below.
set partition_lef $partition_views/sdi_link_antenna.lef
set partition_pins [dict create]
set lef [open $partition_lef]
set pin ""
while {[gets $lef line] >= 0} {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
        dict set partition_pins $pin {gate 0.0 diffusion 0.0}
    } elseif {$pin ne "" && [regexp {^\s*ANTENNAGATEAREA\s+(\S+)} $line -> value]} {
        dict set partition_pins $pin gate $value
    } elseif {$pin ne "" && [regexp {^\s*ANTENNADIFFAREA\s+(\S+)} $line -> value]} {
        dict set partition_pins $pin diffusion $value
    }
}
close $lef
set partition [[ord::get_db] findMaster sdi_link]
set gates 0
set kept 0
foreach mterm [$partition getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {![dict exists $partition_pins $name]} {
        error "$partition_lef has no pin $name"
    }
    set gate [dict get $partition_pins $name gate]
    set diffusion [dict get $partition_pins $name diffusion]
    if {[$mterm hasDefaultAntennaModel]} {
        if {$gate <= 0} {
            error "the partition's pin $name has antenna properties that its abstract lacks"
        }
        incr kept
        continue
    }
    if {$gate > 0} {
        [$mterm createDefaultAntennaModel] addGateAreaEntry $gate NULL
        incr gates
    }
    if {$diffusion > 0} {
        $mterm addDiffAreaEntry $diffusion NULL
    }
}
puts "antenna: $gates partition inputs given their gate area, $kept had it in the database"

# the macros' own ratio
# check_antennas counts none of the metal inside a macro, while the kit's
# deck counts it to the gate. Each input pin's ANTENNAMAXAREACAR is read from
# the macro's LEF (odb holds it, but its Tcl interface cannot return it) and
# added to the pin's ratio on every layer.
set pin_car [dict create]
set abstracts [list sdi_link $partition_lef]
foreach macro $macros {
    lappend abstracts $macro $sram_dir/lef/$macro.lef
}
foreach {macro path} $abstracts {
    set lef [open $path]
    set pin ""
    while {[gets $lef line] >= 0} {
        if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
            set input 0
            set car 0.0
        } elseif {$pin eq ""} {
            continue
        } elseif {[regexp {^\s*DIRECTION\s+INPUT\y} $line]} {
            set input 1
        } elseif {[regexp {^\s*ANTENNAMAXAREACAR\s+(\S+)} $line -> value]} {
            set car [expr {max($car, $value)}]
        } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
            if {$input && $car > 0} {
                dict set pin_car $macro $pin $car
            }
            set pin ""
        }
    }
    close $lef
    puts "antenna: [llength [dict keys [dict get $pin_car $macro]]] input pins of $macro with their own ratio"
}

# nets that a gate shares with a macro input
# on run L the kit's deck read such a gate up to 2.09 times the router's
# figure (place16035/A on net16035: 204.9 against 99.2 on Metal2), since the
# macro's gate joins its pin's metal only on Metal3
set shared_nets [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $pin_car $master]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [dict exists $pin_car $master [[$iterm getMTerm] getName]]} {
            dict set shared_nets [$net getName] 1
        }
    }
}
set shared_factor 2.1
puts "antenna: [dict size $shared_nets] nets on macro inputs"
