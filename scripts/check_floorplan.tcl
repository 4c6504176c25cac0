set level $::env(LEVEL)
source flow/common/setup.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set failures 0

# rules left out of a run on a generated database
set skipped {}
if {[info exists ::env(SKIP_RULES)]} {
    set skipped $::env(SKIP_RULES)
    puts "rules not checked: [join $skipped {, }]"
}

proc fail {message} {
    global failures
    incr failures
    puts "FAIL $message"
}

proc um {dbu} {
    return [ord::dbu_to_microns $dbu]
}

proc near {value target tolerance} {
    return [expr {abs($value - $target) <= $tolerance}]
}

# plan figures
# macros are listed by master, in the order of their instance names, with the
# lower-left corner and orientation of each
set halo 5.0
if {$level eq "sdi_link"} {
    set die {1093.92 616.56}
    set utilization {47.0 65.0}
    set max_layer Metal5
    set placements {
        RM_IHPSG13_2P_256x32_c2_bm_bist {{195.36 120.96 MX} {195.36 337.93 R0}}
    }
    set sides {
        south {link_data* lclk link_rst_n scan_in* scan_out*}
        north {cclk rclk core_rst_n ring_rst_n analysis_run ring_busy buf_* scan_en test_mode}
        west {ring_in_*}
        east {ring_out_*}
    }
    set keep_out {}
} else {
    set die {4492.32 2246.16}
    set utilization {47.0 65.0}
    set max_layer TopMetal1
    set placements {
        sdi_link {{14.88 10.08 R0} {1138.08 10.08 R0} {2261.28 10.08 R0} {3384.48 10.08 R0}}
        RM_IHPSG13_1P_1024x64_c2_bm_bist {{29.76 838.93 MX} {29.76 1750.14 R0}}
    }
    # the line buffers in the lower row face up, at a pitch of 729.6 um, and
    # in the upper row down, with wider gaps under the raster pins, both into
    # the central channel
    foreach index {0 1 2 3 4} {
        dict lappend placements RM_IHPSG13_2P_1024x32_c2_bm_bist [list [format %.2f [expr {858.24 + 729.6 * $index}]] 790.02 MX]
    }
    foreach x {834.24 1586.40 2338.56 3090.72 3796.32} {
        dict lappend placements RM_IHPSG13_2P_1024x32_c2_bm_bist [list $x 1750.14 R0]
    }
    set sides {
        south {link*_data* lclk* link*_rst_n}
        north {raster_*}
        west {cclk rclk core_rst_n ring_rst_n ring_in_* ring_out_* scan_en test_mode}
    }
    # the partition row with its plain channels holds no top cell
    set keep_out {0.0 0.0 4492.32 636.72}
}

# outline
set die_box [$block getDieArea]
set width [um [$die_box dx]]
set height [um [$die_box dy]]
if {![near $width [lindex $die 0] 0.01] || ![near $height [lindex $die 1] 0.01]} {
    fail "outline: die is $width x $height um, the plan has [join $die { x }] um"
}
if {$level eq "badajoz" && ![near [expr {$width / $height}] 2.0 0.02]} {
    fail "outline: the die is not a 2:1 rectangle"
}

# macro places and orientations
set macro_area 0.0
dict for {master places} $placements {
    set names {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend names [$inst getName]
        }
    }
    set names [lsort -dictionary $names]
    if {[llength $names] != [llength $places]} {
        fail "macros: [llength $names] instances of $master, the plan has [llength $places]"
        continue
    }
    foreach name $names place $places {
        set inst [$block findInst $name]
        set box [$inst getBBox]
        lassign $place x y orient
        if {![near [um [$box xMin]] $x 0.005] || ![near [um [$box yMin]] $y 0.005]} {
            fail "macros: $name at ([um [$box xMin]], [um [$box yMin]]), the plan has ($x, $y)"
        }
        if {[$inst getOrient] ne $orient} {
            fail "macros: $name stands in [$inst getOrient], the plan has $orient"
        }
        if {$master ne "sdi_link"} {
            set macro_area [expr {$macro_area + [um [$box getDX]] * [um [$box getDY]]}]
        }
    }
}

# keep-outs
# no standard cell within the halo of a macro or inside the partition row
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$inst getName] [expr {[um [$box xMin]] - $halo}] [expr {[um [$box yMin]] - $halo}] \
            [expr {[um [$box xMax]] + $halo}] [expr {[um [$box yMax]] + $halo}]]
    }
}
if {[llength $keep_out]} {
    lappend macro_boxes [list "partition row" {*}$keep_out]
}
set cell_area 0.0
set intruders 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set cell_area [expr {$cell_area + [um [$box getDX]] * [um [$box getDY]]}]
    foreach keep $macro_boxes {
        lassign $keep name x_min y_min x_max y_max
        if {[um [$box xMax]] > $x_min && [um [$box xMin]] < $x_max && [um [$box yMax]] > $y_min && [um [$box yMin]] < $y_max} {
            incr intruders
            if {$intruders <= 10} {
                fail "keep-out: [$inst getName] lies in the keep-out of $name"
            }
        }
    }
}
if {$intruders > 10} {
    fail "keep-out: [expr {$intruders - 10}] more cells in keep-outs"
}

# utilization
# the top is counted flat, with every cell and macro of each partition copy,
# over its whole core
if {"utilization" ni $skipped} {
    set core [$block getCoreArea]
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    set content [expr {$cell_area + $macro_area}]
    if {$level eq "badajoz"} {
        set copies 0
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] eq "sdi_link"} {
                incr copies
            }
        }
        set partition_area 0.0
        if {![info exists ::env(PARTITION_DB)] || ![file readable $::env(PARTITION_DB)]} {
            fail "utilization: no partition database to count the partitions' cells from (PARTITION_DB)"
        } else {
            set partition_db [odb::dbDatabase_create]
            odb::read_db $partition_db $::env(PARTITION_DB)
            foreach inst [[[$partition_db getChip] getBlock] getInsts] {
                set box [$inst getBBox]
                set partition_area [expr {$partition_area + [um [$box getDX]] * [um [$box getDY]]}]
            }
        }
        set content [expr {$content + $copies * $partition_area}]
    }
    set used [expr {100.0 * $content / $core_area}]
    puts [format "utilization: %.1f%%" $used]
    if {$used < [lindex $utilization 0] || $used > [lindex $utilization 1]} {
        fail [format "utilization: %.1f%%, the plan allows %s%% to %s%%" $used {*}$utilization]
    }
}

# pin sides
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set side ""
    dict for {edge patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set side $edge
            }
        }
    }
    if {$side eq "" && [string match scan_* $name]} {
        regexp {\[(\d+)\]} $name -> bit
        set side [expr {$level eq "sdi_link" || $bit < 16 ? "south" : "west"}]
    }
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
        fail "pins: $name is not placed"
        continue
    }
    set box [[lindex $pins 0] getBBox]
    set found [expr {[$box yMin] == [$die_box yMin] ? "south" : [$box yMax] == [$die_box yMax] ? "north" :
        [$box xMin] == [$die_box xMin] ? "west" : [$box xMax] == [$die_box xMax] ? "east" : "inside"}]
    if {$side eq ""} {
        fail "pins: $name has no side in the plan"
    } elseif {$found ne $side} {
        fail "pins: $name is on the $found edge, the plan has $side"
    }
}

# scan chains
# every flop is a scan flop on one of the level's chains, each chain keeps to
# one clock, chains of a clock differ by one flop at most, and no chain ends
# on a synchronizer's first stage. Buffers may stand anywhere on a chain.
set chain_clocks [dict get {
    sdi_link {0 lclk 1 lclk 2 cclk 3 rclk}
    badajoz {16 cclk 17 cclk 18 cclk 19 rclk}
} $level]
read_constraints

proc is_buffer {inst} {
    return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

# a chain passes buffers, and the AND with scan_en in front of each scan_out
proc passes {iterm} {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] ne "A"} {
        return 0
    }
    if {[is_buffer $inst]} {
        return 1
    }
    if {[string match sg13g2_and2_* [[$inst getMaster] getName]]} {
        set other [[$inst findITerm B] getNet]
        return [expr {$other ne "NULL" && [driving_root $other] eq [[[ord::get_db_block] findBTerm scan_en] getNet]}]
    }
    return 0
}

# the scan flops and scan_out ports that a net reaches through buffers
proc chain_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[passes $iterm]} {
            set out [[$inst findITerm X] getNet]
            if {$out ne "NULL"} {
                lappend found {*}[chain_loads $out]
            }
        } elseif {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend found $inst
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend found [$bterm getName]
        }
    }
    return $found
}

# the net that drives a pin, through buffers
proc driving_root {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set input [[$iterm getInst] findITerm A]
            if {$input ne "NULL" && [passes $input]} {
                set in [$input getNet]
                return [expr {$in eq "NULL" ? $net : [driving_root $in]}]
            }
        }
    }
    return $net
}

proc clock_of {inst} {
    set pin [get_pins "[plain_name $inst]/CLK"]
    return [join [lmap clock [get_property $pin clocks] {get_full_name $clock}] ,]
}

proc plain_name {object} {
    return [string map {\\ {}} [$object getName]]
}

if {"chains" ni $skipped} {
    set scan_flops 0
    set plain 0
    set enable [[$block findBTerm scan_en] getNet]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_sdf* $master]} {
            incr scan_flops
            set sce [[$inst findITerm SCE] getNet]
            if {$sce eq "NULL" || [driving_root $sce] ne $enable} {
                fail "chains: [plain_name $inst] does not take scan_en"
            }
        } elseif {[string match sg13g2_df* $master]} {
            incr plain
        }
    }
    puts "scan flops: $scan_flops, plain flops: $plain"
    if {$plain} {
        fail "chains: $plain flops are not scan flops"
    }

    set chained 0
    set lengths {}
    set traced {}
    dict for {bit expected} $chain_clocks {
        set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
        set chain {}
        set end ""
        while {$net ne "NULL" && [llength $chain] <= $scan_flops} {
            set loads [chain_loads $net]
            if {[llength $loads] != 1} {
                fail "chains: chain $bit splits or stops after [llength $chain] flops"
                break
            }
            set next [lindex $loads 0]
            if {[string match scan_out* $next]} {
                set end $next
                break
            }
            lappend chain $next
            set net [[$next findITerm Q] getNet]
        }
        if {$end ne "scan_out\[$bit\]"} {
            fail "chains: chain $bit does not reach scan_out\[$bit\]"
        }
        set clocks [lsort -unique [lmap inst $chain {clock_of $inst}]]
        if {$clocks ne [list $expected]} {
            fail "chains: chain $bit mixes clocks {$clocks}, the plan has $expected"
        }

        # the register that drives scan_out, found from the port
        set root [driving_root [[$block findBTerm "scan_out\[$bit\]"] getNet]]
        foreach iterm [$root getITerms] {
            if {[$iterm isOutputSignal]} {
                set last [$iterm getInst]
                if {[regexp {\.stage1(\[\d+\])?(\$|$)} [plain_name $last]] || [regexp {\.stage1(\[\d+\])?$} [plain_name $root]]} {
                    fail "chains: chain $bit ends on the synchronizer's first stage [plain_name $last]"
                }
            }
        }
        dict lappend lengths $expected [llength $chain]
        dict set traced $bit [lmap inst $chain {plain_name $inst}]
        incr chained [llength $chain]
        puts "chain $bit: [llength $chain] flops on $expected"
    }
    if {$chained != $scan_flops} {
        fail "chains: [expr {$scan_flops - $chained}] scan flops are on no chain"
    }
    dict for {clock counts} $lengths {
        if {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts] > 1} {
            fail "chains: the $clock chains are not balanced ([join $counts {, }] flops)"
        }
    }

    # chain order file of the shift simulation
    set order_file $build/scan_chains.txt
    if {[info exists ::env(CHAIN_FILE)]} {
        set order_file $::env(CHAIN_FILE)
    }
    if {![file readable $order_file]} {
        fail "chains: no chain order file $order_file"
    } else {
        set listed {}
        set source [open $order_file]
        foreach line [split [read $source] \n] {
            if {[llength $line] == 3} {
                lassign $line bit position name
                dict lappend listed $bit $name
            }
        }
        close $source
        dict for {bit names} $traced {
            if {![dict exists $listed $bit] || [dict get $listed $bit] ne $names} {
                fail "chains: chain $bit differs from $order_file"
            }
        }
    }
}

# routing layers
set tech [ord::get_db_tech]
set max_level [[$tech findLayer $max_layer] getRoutingLevel]
if {[$block getMinRoutingLayer] != 2 || [$block getMaxRoutingLayer] != $max_level} {
    fail "layers: signals route on levels [$block getMinRoutingLayer] to [$block getMaxRoutingLayer], the plan has Metal2 to $max_layer"
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$bterm getSigType] in {POWER GROUND}} {
                if {$layer ne "TopMetal1"} {
                    fail "layers: supply pin [$bterm getName] on $layer, the plan has TopMetal1"
                }
            } elseif {[[$box getTechLayer] getRoutingLevel] > $max_level} {
                fail "layers: pin [$bterm getName] on $layer, above $max_layer"
            }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal2"} {
                fail "layers: [$net getName] has a TopMetal2 shape, which belongs to the chip"
                break
            }
        }
    }
}

# top rules from release 1.2
if {$level eq "badajoz"} {
    source scripts/floorplan_top_rules.tcl
    set rows [macro_rows]
    puts "rows: [join [lmap row $rows {format "%s y %.2f to %.2f, %d macros" [dict get $row name] [dict get $row bottom] [dict get $row top] [llength [dict get $row macros]]}] {; }]"
    if {[llength $rows] != 2} {
        fail "rows: the macros stand in [llength $rows] rows, the plan has two"
    } else {
        set partition_top [lindex $keep_out 3]
        set bands [floorplan_bands $rows $partition_top $halo]
        band_census $bands $rows
        release_loop [dict get $bands {release band}]
        crossing_rule $rows
        empty_region_report $rows $halo $partition_top 10.0
    }
    raster_registers 100.0
    set pin_table doc/integration_pins.rst
    if {[info exists ::env(PIN_TABLE)]} {
        set pin_table $::env(PIN_TABLE)
    }
    pin_table_rule $pin_table
}

if {$failures} {
    puts "check_floorplan: $failures failures in $level"
    exit 1
}
puts "check_floorplan: $level passed"
